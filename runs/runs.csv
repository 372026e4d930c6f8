run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth_8,2026-12-20,5158f7f,synthesis,0.024,,,,,9354,54533,eight table banks; synthesis estimate at 1.25 ns; 14354 registers
synth_6,2026-12-20,828efb2,synthesis,0.018,,,,,8065,47315,six table banks; synthesis estimate at 1.25 ns; 12308 registers
place_01,2026-12-20,efc0d8d,global placement,,,,,,,,stopped in the scan stitch; 144 observe flops lost in the floorplan sweep
place_02,2026-12-20,efc0d8d,global placement,,,,,,,,stopped: bank-slice regions behind the platform's 10 um macro halo (GPL-0301)
place_02b,2026-12-20,efc0d8d,global placement,-0.326,-617.003,-0.009,0.0978,,10081.5,69801,2 um halo and slice regions; chains 846 to 850; longest hop 49.8 um; utilization 62.4%
place_03,2026-12-20,f659ae6,global placement,-0.186,-29.328,-0.009,0.0960,,10360.3,72235,netlist of 53137 cells; chains 888 to 891; longest hop 49.6 um; lockup ahead of the falling-edge TAP cell; utilization 63.1%
place_04,2026-12-20,cf04882,global placement,-0.249,-38.635,-0.010,0.0957,,8864.0,62189,six banks (47315 cells); chains 769 each; longest hop 46.6 um; density 0.38; utilization 51.8%; floorplan check passes
scan_01,2026-12-20,09a44ff,detailed placement,-0.061,-0.118,-0.010,0.0902,,9024.5,63563,tdo from a latch; one lockup (chain 0 after 33 tck cells); tie net off scan_out[0] renamed; shift check passes 16 chains of 770 to 771
cts_01,2026-12-20,09a44ff,clock tree,0.033,0.000,0.010,,,,,skew limit 40 ps; clk latency 371 to 395 ps; macros on their slices' leaves; scan_en tree of 5 levels; 5445 hold buffers
route_01,2026-12-20,09a44ff,GDS,0.054,0.000,,1359,0,,,overflow in tracks; platform's 25% global-route reserve; congestion in the corridors above and below the macros
route_02,2026-12-20,09a44ff,GDS,0.025,0.000,0.007,9,0,9976.3,72696,overflow in tracks; 10% reserve on M2 M4 M6; routed in 69 s; shift check passes on the routed netlist
full1,2026-12-20,09a44ff,sign-off,-4.839,,0.008,9,0,9803.2,66757,SIGNOFF FAIL on route_02; func +0.035 ns at SS and hold +0.008 ns at FF; test-mode misses from the rst_n and scan_en bounds; clock slew 116 ps at TT; 13 unbuffered scan outputs; IR 0.42%; 34 min
route_03,2026-12-20,200a7a7,GDS,0.023,0.000,0.009,3,0,9885.2,71201,netlist without P2's row compares; a buffer on each scan output; shift check passes on the routed netlist; not signed off
ir_01,2026-12-20,f6bdd2c,IR at placement,,,,,,,,static drop 1.01% on VDD in the storm at 1.25 times (79.2 mW) and 0.79% in BIST; default activity; macros at their estimates
place_05,2026-12-20,f6bdd2c,detailed placement,-0.061,-0.121,-0.010,0.0902,,9025.7,63579,CI run on the frozen RTL at 3 threads; -0.133 ns at global placement; chains of 770 to 771; longest hop 54.5 um; floorplan check, placed gate, equivalence and early sign-off pass
route_04,2026-12-20,a868741,GDS,0.024,0.000,0.004,1,0,9787.6,70360,each macro clocked by a buffer of its own beside its leaf; worst register clock slew 30.9 ps at TT on the flow's parasitics (route_03: 99.8 ps); timing sign-off: func +0.038 ns at SS; hold -0.0005 ns at FF in shift and capture on in_data[29]
route_05,2026-12-20,a868741,GDS,0.057,0.000,0.015,2,0,10095.6,74090,hold repaired to 20 ps (was 10); 8995 hold buffers (route_04: 6086); worst register clock slew 31.5 ps at TT on the flow's parasitics; shift check passes 16 chains of 770 to 771
full2,2026-12-20,a868741,sign-off,0.067,,0.012,2,0,9922.4,68151,SIGNOFF FAIL on route_05; every mode met at SS and FF; clock slew 30.7 ps at TT (0 of 12341 pins over); skew 29 ps; port skew 17 ps; IR 0.48%; left: stale reset crossing entry for the test modes and the record; 48 min on 8 cores
full3,2026-12-20,9c8a3cf,sign-off,0.067,0.000,0.012,2,0,9922.4,68151,recorded run on route_05; every check passes but record on its own pending row; clock slew 30.7 ps; IR 0.48%
full4,2026-12-20,736912a,sign-off,0.067,0.000,0.012,2,0,9922.4,68151,SIGNOFF PASS on route_05: 29 checks passed; record within its bounds; none pending
hold_01,2026-12-20,a69d99e,hold report,,,0.0115,,,730.1,8995,route_05's hold buffers by cause: 6129 on scan hops (all but 44 between two clock leaves); 2405 functional; 361 data ports; 100 chain ports
h1,2026-12-20,49d89ef,global route,,,,,,,3630,route_05's placement with chains regrouped by clock leaf after the tree; old margin of 20 ps; hold buffers 2857 at the tree (route_05: 7675) and 773 at global route; scan-hop buffers at global route 1570 (route_05: 6040)
route_06,2026-12-20,775fea2,GDS,0.059,0.000,0.010,2,0,9660.9,68362,regrouped chains; test-mode port budgets in the flow; hold margin 10 ps; 3551 hold buffers; timing sign-off: setup +0.064 ns at SS; hold +0.0103 ns at FF; scan shift and capture pass
ir_02,2026-12-20,95d1617,IR on the routed layout,,,,,,,,workload storm and March C- activity from netlist simulation; macros set to 4 and 2 mW (the old script drew 20.1 mW for a printed 63.4 mW); route_05 1.22%; ten unjoined macro stripes joined by a 0.5 um macro-grid halo (0 left on route_07: 1.20%)
stress_01,2026-12-20,49d89ef,testbench trace,,,,,,,,stress run at 2.034 cycles a descriptor: 492 port cycles of flow-context macro 2 go to context write-backs of table releases; bound stated in the specification
route_07,2026-12-20,95d1617,GDS,0.065,0.000,0.009,2,0,9672.5,68684,route_06 with the macro grid's halo at 0.5 um above and below; routed repair found 5.75 ps and added 225 hold buffers; 3574 hold buffers in all; chains of 769 to 774
full5,2026-12-21,95d1617,sign-off,0.068,0.000,0.008,2,0,9499.4,62745,SIGNOFF PASS on route_07 with --record; 28 checks passed; clock slew 35.5 ps; skew 31 ps; IR 0.46%; 21 min
ci4,2026-12-21,b41e1c3,CI dry run,,,,,,,,.ci/run on a clean clone with an empty HOME: make test passes in 15 min (beside a sign-off run); mutants 29 of 30 in 147 s; placed netlist equivalent
full6,2026-12-21,7ab4ed7,sign-off,0.068,0.000,0.008,2,0,9499.4,62745,make signoff from a clean checkout with build/ empty: synthesis; layout to GDS (same DEF as route_07); views; SIGNOFF PASS with 28 checks passed (lock not applicable outside the project's parent); own checks pass: reset X; BIST through the TAP 3992 cycles; scan shift 769 to 774; capture 0 mismatches 0 unknown; IR 1.20%; SLVT 3.5%; floorplan; views within 1.19 ps; hold report 3574 buffers; 47 min
rel1,2026-12-21,7ab4ed7,sign-off --release,0.068,0.000,0.008,2,0,9499.4,62745,signoff run --release on the build of full6: SIGNOFF PASS with 28 checks passed; nothing open; 31 min
full7,2026-12-21,1204653,sign-off,0.068,0.000,0.008,2,0,9499.4,62745,make signoff from a clean checkout inside the project's parent: same layout as full6; SIGNOFF PASS with 29 checks passed (lock included); own checks pass; 36 min
rel2,2026-12-21,1204653,sign-off --release,0.068,0.000,0.008,2,0,9499.4,62745,signoff run --release on the build of full7: SIGNOFF PASS with 29 checks passed; 30 min
ci5,2026-12-21,8b0a719,CI dry run,,,,,,,,.ci/run on a clean clone with an empty HOME: make test passes in 18 min beside a sign-off run; the ECO's design description and patched testbench pass
tap_trst_01,2026-12-21,30216df,testbench,,,,,,,,tap_reset with tck stopped: BENCH FAIL on the release-1.0 RTL (both simulators) and on the release-1.0 routed netlist; BENCH PASS on the patched RTL
eco_01,2026-12-21,b99d942,ECO and sign-off,0.068,0.000,0.008,,0,9502.1,62777,TAP reset ECO on the release-1.0 routed database in the working build: 78 cells added; 46 removed; 0 moved; 0 resized; 142 nets rerouted; SIGNOFF PASS with 30 checks passed (--record); own checks pass but the floorplan check (fixed by the chain scripts patch); tap_reset passes on the routed netlist; routed netlist equivalent to the patched RTL
full8,2026-12-21,746f065,sign-off,0.068,0.000,0.008,,0,9502.1,62777,make signoff of release 1.1 from a clean checkout inside the project's parent with build/ empty: release-1.0 DEF identical to full6; ECO DEF identical to eco_01; SIGNOFF PASS with 31 checks passed (lock; frozen; goals; faults; record included); own checks of the ECO pass: tap_reset on the routed netlist; reset X; BIST through the TAP 3992 cycles; scan shift 769 to 774; capture 0 mismatches 0 unknown; IR 1.20%; SLVT 3.5%; floorplan; views within 1.19 ps; equivalence; 45 min
rel3,2026-12-21,746f065,sign-off --release,0.068,0.000,0.008,,0,9502.1,62777,signoff run signoff/tre_slice_eco.toml --release on the build of full8: SIGNOFF PASS with 31 checks passed; nothing open; 25 min; a first attempt was killed for lack of memory during drc
ci6,2026-12-21,f913131,CI dry run,,,,,,,,.ci/run on a clean clone with an empty HOME and the machine otherwise idle: make test passes in 7 min; mutants 29 of 30; the ECO's design description and patched testbench pass; placed netlist equivalent
atpg_01,2026-12-21,7820b78,stuck-at patterns,,,,,,,,pattern run on release 1.1's routed netlist rebuilt into an empty build/ (same DEFs and netlist as full9): 518410 faults uncollapsed and 328944 collapsed; 6337 patterns; test coverage 96.61% and fault coverage 86.72% collapsed; 49.1 ms at 100 MHz; 21 min at 8 threads and identical on a second run; replay 0 mismatches; forced-fault cross-check of 240 faults; RTL replay clean and the bypass-bit mutant caught
full9,2026-12-21,7820b78,sign-off,0.068,0.000,0.008,,0,9502.1,62777,make signoff of release 1.2 from a clean checkout with build/ empty: both DEFs identical to atpg_01's rebuild; SIGNOFF PASS with 31 checks passed; own checks of the ECO pass; pattern run identical to atpg_01 (same patterns.txt; status.txt and STIL); STIL read back; replay of 6337 patterns by parallel load and 18 serially with 0 mismatches and 0 unknown; 95 min
rel4,2026-12-21,7820b78,sign-off --release,0.068,0.000,0.008,,0,9502.1,62777,signoff run signoff/tre_slice_eco.toml --release on the build of full9: SIGNOFF PASS with 31 checks passed; nothing open; 31 min
ci7,2026-12-21,e815f95,CI dry run,,,,,,,,.ci/run on a clean clone with an empty HOME beside the forced-fault cross-check: make test passes in 14 min; the pattern generator's and STIL tests pass and their wrong-answer cases fail; mutants 29 of 30; placed netlist equivalent; a first try on 927d69d failed in the reference model's case check; which took the new STIL case folder for one of its own
atpg_02,2026-12-21,82e5ccd,stuck-at patterns and production test grades,,,,,,,,release 1.3 on release 1.1's routed netlist: generator limits raised (AB 244 to 83; 163 to RE); 6310 patterns; serial grade of the tester's shift 1275 scan-path faults more; BIST grade 4256 of 4316 macro-pin faults under both read models; scan test 97.09% and production test 98.54% (estimate) collapsed test coverage; forced-fault cross-check of the capture; serial and BIST claims; RTL replay clean and the bypass-bit mutant caught in 1220 patterns
full10,2026-12-21,82e5ccd,sign-off,0.068,0.000,0.008,,0,9502.1,62777,make signoff of release 1.3 from a clean checkout with build/ empty: both DEFs identical to full9's; SIGNOFF PASS with 31 checks passed; own checks of the ECO pass; pattern set byte for byte atpg_02's; both grade records accepted; STIL read back; untestable check passes; replay of 6310 patterns by parallel load and 18 serially with 0 mismatches and 0 unknown; 120 min
ci8,2026-12-21,82e5ccd,CI dry run,,,,,,,,.ci/run on a clean clone with an empty HOME beside run full10: make test passes in 20 min; the new tester-order self-tests pass and their wrong-answer case fails; a first try that also cleared the environment failed for want of FLOW_HOME (the cell models came out empty and the circuit tests failed)
rel5,2026-12-21,82e5ccd,sign-off --release,0.068,0.000,0.008,,0,9502.1,62777,signoff run signoff/tre_slice_eco.toml --release on the build of full10: SIGNOFF PASS with 31 checks passed; nothing open; 32 min
ci10,2026-12-21,5c44b19,CI dry run,,,,,,,,.ci/run on a clean clone of the release-1.3 commit with an empty HOME on an idle machine: make test passes in 6 min; the generator's, SAT, circuit and STIL self-tests pass and their wrong-answer cases fail; placed netlist equivalent; floorplan check passes
hold_margin_01,2026-12-21,7090789,hold margin check,,,0.008,,,,,make hold-parasitics-1.1-fails on release 1.1's layout rebuilt on this branch (DEFs identical to full9) with the working build's ECO sign-off FF SPEF: func bist shift capture timed at FF one session each; worst excess of the flow's extraction over sign-off's 9.17 ps at u_ingress.g_slot[2].word[4] D in shift and capture (8.83 in func and bist) against the routed repair margin of 6 ps read from its log; HOLD PARASITICS FAIL as expected; sign-off's worst hold 7.96 ps on the same SPEF; 66 s
hold_03,2026-12-22,c72c92a,hold report,,,0.008,,,315.0,3868,release 1.1's layout from a fresh make release-1.1 (ECO sign-off PASS): census of the stage databases finds 3868 hold cells (2135 tree; 1498 global route; 225 routed repair; 10 ECO) of 3574 BUF and 294 HB; 315.03 um2; 0.122 mW or 0.17% of 70.15 mW at the sign-off workload; 1957 on macro inputs; 1174 scan hops; 101 chain ports; 140 register paths; 496 data ports; 295 barred HB cells outside the delay-cell policy; median slack without the hold cells 9.3 ps at macro inputs and 12.9 ps on scan hops against -33.3 ps at data ports; three spoiled databases refused
xtalk_01,2026-12-22,1a8c1b2,crosstalk analysis,-0.193,,-0.0003,,,,,make crosstalk on release 1.1's routed layout: setup at SS and hold at FF in 4 modes with the router's coupling terms; WNS and hold are the coupled figures (plain +0.061 and +0.009); worst change 461 ps; func and bist setup and func/shift/capture hold fail; router flags 6 nets ahead of reset pins at SS (4 at FF) and names one (driver rebuffer8258/Y) at 0.87 of the supply against a bound of 0.5; release 1.0 flags none; make crosstalk-bad fails on the spoiled release-1.0 copy at 0.83
xtalk_02,2026-12-22,1a8c1b2,crosstalk analysis,-0.240,,0.006,,,,,make crosstalk on release 2.0's first routed layout (build/v2); coupled figures (plain +0.071 and +0.013); worst change 386 ps; func and bist setup fail with coupling; hold passes in every mode; the router flags no net ahead of reset pins at SS or FF
hold_04,2026-12-22,c85a631,hold recovery,0.082,0.000,0.012,,0,141.1,2297,release 2.0's new layout in the working build: macro clocks planned from both setup sides (macro-input hold cells 1957 to 150); chains regrouped by whole leaves ordered by shared clock path (2203 leaf changes against 3042); HB cells barred but for each hold repair in every stage; routed hold margin 12 ps against a measured worst excess of 5.55 ps; 2297 hold cells and 141.1 um2 against 3868 and 315.0 (target of half met); 0.09% of power; SIGNOFF PASS with --record: cell area 9213.1 um2; 69.74 mW; setup +0.082 ns
xtalk_03,2026-12-22,c85a631,crosstalk analysis,-0.173,,0.005,,,,,make v2-crosstalk on release 2.0's final layout: setup with coupling -173.3 ps in func and -170.5 ps in bist (fails; 75.8 ps plainly; worst change 397.9 ps); hold with coupling +5.4 ps; no reset; clock; enable or macro-input net flagged; repairs with the crosstalk terms tried in every stage (10190 um2; +24 ps) and in the routed repair alone (-477 ps); neither taken
atpg_03,2026-12-22,f7493ac,stuck-at patterns and production test grades,,,,,,,,release 2.0's routed netlist: 6072 patterns (46.9 ms); serial grade 1485 scan-path faults more; BIST grade 4256 of 4316 under both read models; scan test 97.02% and production test 98.47% (estimate) collapsed test coverage; 0.07 points under release 1.3's; BIST cross-check 120 agree and its bad case refused; RTL replay clean and the bypass-bit mutant caught in 1174 patterns; capture and serial forced-fault checks not run to a verdict
ci11,2026-12-22,f7493ac,CI dry run,,,,,,,,.ci/run on a clean clone of the release-2.0 commit with an empty HOME beside run full11: make test passes in 12 min; the generator's; SAT; circuit and STIL self-tests pass and their wrong-answer cases fail; placed netlist equivalent; floorplan check passes
full11,2026-12-22,f7493ac,sign-off,0.082,0.000,0.012,,0,9213.1,60451,make signoff of release 2.0 from a clean checkout with build/ empty: DEF identical to the working build's (d4099bee); SIGNOFF PASS with 30 checks passed (record included); own checks failed on one: the IR check read release 1.0's bump file; which a clean release-2.0 build does not make (fixed in 3bf8f07); every other own check passed; stopped before its pattern checks ended
full12,2026-12-22,3bf8f07,sign-off,0.082,0.000,0.012,,0,9213.1,60451,make signoff of release 2.0 from a clean checkout with build/ empty: DEF identical to the working build's (d4099bee); SIGNOFF PASS with 30 checks passed (record included); own checks pass: tap_reset; reset X; BIST through the TAP 3992 cycles; scan shift 770 to 771; capture 0 mismatches; IR 1.06%; SLVT 2.8%; floorplan; views within 0.82 ps; pins and outline as release 1.1's; hold margin 5.55 within 12 ps; hold cells 2297 (target met); equivalence; pattern set byte for byte atpg_03's; both grade records accepted; replay of 6072 patterns and 18 serially with 0 mismatches; crosstalk reported failing setup (not a gate); 44 min
rel6,2026-12-22,3bf8f07,sign-off --release,0.082,0.000,0.012,,0,9213.1,60451,signoff run signoff/tre_slice_v2.toml --release on the build of full12: SIGNOFF PASS with 30 checks passed; nothing open; 18 min; a first attempt beside full12's pattern replay and crosstalk sessions was stopped by the kernel for lack of memory
ci12,2026-12-22,5a01821,CI dry run,,,,,,,,.ci/run on a clean clone of the release-2.0 commit with an empty HOME on an otherwise idle machine: make test passes in 6 min; the self-tests pass and their wrong-answer cases fail; placed netlist equivalent; floorplan check passes
place_05,2026-12-22,ccaa96c,layout,0.070,0.000,0.014,1,0,9474.3,64069,release 2.1's layouts: the first at release 2.0's settings read 70.204 mW in sign-off (gate 70.15) with 788 clock buffers against 631; a clock-tree slew aim of 50 ps gave 69.83 mW; the ports placed as release 1.1's abstract (8de54a8) give the released layout: 70.081 mW; 9474.3 um2; setup +70 ps; placement setup of the write path's ends -23.1 ps at S1 against +40.6 on release 2.0
stress_02,2026-12-22,4c6bafe,testbench,,,,,,,,release 2.1's RTL: stress 1.829 cycles a descriptor (2.0: 2.034); seeds 2 to 6 1.810 to 1.821; hold_rate 1.800 with no write-back of its own and no idle hold; far-ahead 1.926 (1.929) with its 64 flows on macro 1; workload 1.637 against 1.626 at seed 1 (missed; eight-seed means equal)
xtalk_04,2026-12-22,aafdb91,crosstalk,,,,,,,,delay bound missed on release 2.1 after three fixes at cause routed and measured on its layout (layers with spacing and drivers -284.7 ps; drivers with spacing -229.7 ps; every long driver sized -164.2 ps over the area and power gates) and seven on release 2.0's; released layout -244.2 ps in func and -220.0 in bist; hold and glitch bounds hold; 1802 nets under the router's threshold at each corner
atpg_04,2026-12-22,a3799a5,production test,,,,,,,,release 2.1's pattern set: 6222 patterns; 48.3 ms; scan test 97.09% and production test 98.51% collapsed (2.0: 97.02% and 98.47%); serial grade 1647 faults over 1844 patterns; BIST grade 4256 of 4316 as release 2.0; BIST cross-check 120 agree
full13,2026-12-22,a3799a5,sign-off,0.070,0.000,0.014,,0,9474.3,64069,make signoff of release 2.1 from a clean checkout with build/ empty: DEF identical to the working build's (8e67bf28); SIGNOFF PASS with 30 checks passed (record included); stress 1.829; own checks pass: tap_reset; reset X; BIST through the TAP 3992 cycles; scan shift 774 to 775; capture 0 mismatches; IR 1.01%; SLVT 5.4%; floorplan; views within 1.18 ps; pins and outline as release 1.1's; hold margin 6.72 within 12 ps; hold cells 3217 (target not met); equivalence; 22 runs of held context writes; pattern set byte for byte atpg_04's; both grade records accepted; replay of 6222 patterns and 18 serially with 0 mismatches; crosstalk reported failing setup (missed after xtalk_04); 38 min
rel7,2026-12-22,a3799a5,sign-off --release,0.070,0.000,0.014,,0,9474.3,64069,signoff run signoff/tre_slice_v21.toml --release on the build of full13: SIGNOFF PASS with 30 checks passed; nothing open; 20 min beside the forced-fault cross-check
ci13,2026-12-22,4b58e7f,CI dry run,,,,,,,,.ci/run on a clean clone of the commit that records full13 with an empty HOME: make test passes in 8 min with release 2.1's lock; design; bench; coverage and mutants through the sign-off command; placed netlist equivalent; floorplan check passes
fault_04,2026-12-22,389f915,forced-fault cross-check,,,,,,,,release 2.1's set on its routed netlist: capture and integrity 239 agree (6 possibly) in 2068 s after two starts stopped by the memory guard beside full13; serial grade 41 agree (6 SG-PT possibly) over 1844 patterns in the tester's order; BIST 120 agree; FAULT CHECK PASS in both parts
place_06,2026-12-23,c46cc2c,layout,0.072,0.000,0.012,4,0,9478.7,63642,release 2.2's layouts: with the age as a 17-bit difference behind the macro data 9527.5 um2 and 70.182 mW (both goals missed); with the stamp compared to the ends of the due range 9478.7 um2; 69.965 mW; setup +72 ps; release 2.1's constraints kept and its DEF rebuilt byte for byte (8e67bf28)
mend_01,2026-12-23,c46cc2c,testbench,,,,,,,,the runs of release 2.2's mends: each ends in BENCH FAIL on release 2.1 at 6 and 10 banks (make v22-mend-before); all 18 pass on release 2.2 in both simulators; release 2.1's 12 bench runs and 11 runs of held context writes pass on the new RTL
atpg_05,2026-12-23,c44d51a,production test,,,,,,,,release 2.2's pattern set: 6309 patterns; 49.1 ms; scan test 97.05% and production test 98.47% collapsed (2.1: 97.09% and 98.51%; not below 2.0); serial grade 1435 faults over 634 patterns; BIST grade 4256 of 4316 as release 2.1; 120 alone runs agree with the shared ones
full14,2026-12-23,a962a5e,sign-off,0.072,0.000,0.012,,0,9478.7,63642,make signoff of release 2.2 from a clean checkout with build/ empty: synthesis and DEF identical to the working build's (34703278; e17770b7); SIGNOFF PASS with 29 checks passed (lock not applicable outside the project's folder; record included); stress 1.829; own checks pass: tap_reset; reset X; BIST through the TAP 3992 cycles; scan shift 776 to 777; capture 0 mismatches; IR 1.08%; SLVT 3.4%; floorplan; views within 1.26 ps; pins and outline as release 1.1's; hold margin 9.31 within 12 ps; hold cells 2322 (target met); equivalence; 22 runs of held context writes; 18 runs of the mends; pattern set byte for byte atpg_05's; both grade records accepted; replay of 6309 patterns and 18 serially with 0 mismatches; crosstalk reported failing setup and hold; 45 min
rel8,2026-12-23,a962a5e,sign-off --release,0.072,0.000,0.012,,0,9478.7,63642,signoff run signoff/tre_slice_v22.toml --release on the build of full14 (clone moved beside the locked limits): SIGNOFF PASS with 30 checks passed; lock included; 22 min beside ci14
ci14,2026-12-23,b7c177c,CI dry run,,,,,,,,.ci/run on a clean clone of the commit that records full14 with an empty HOME: make test passes in 17 min beside rel8 with the lock, design, bench, coverage and mutants of releases 2.1 and 2.2 through the sign-off command; placed netlist equivalent; floorplan check passes
ci15,2026-12-23,ae3ac75,CI dry run,,,,,,,,.ci/run on a clean clone of release 2.3's documents commit with an empty HOME: make test passes in 11 min with the lock, design, bench, coverage and mutants of releases 2.1 and 2.2 through the sign-off command; placed netlist equivalent; floorplan check passes
fault_05,2026-12-23,a962a5e,forced-fault cross-check,,,,,,,,release 2.2's set on the build of full14: capture and integrity 239 agree (6 possibly) in 2225 s; serial grade 40 agree (5 possibly) over 634 patterns in the tester's order in 1109 s; FAULT CHECK PASS in both parts; BIST 120 agree on the working build
xtalk_05,2026-12-23,e95b562,crosstalk ECO,0.072,0.000,0.011,,0,9493.1,63665,crosstalk ECO on release 2.2's routed layout: root of u_egress's gated clock spaced by the tree's rule; routed repair with coupling in func then bist; setup with coupling -279.3/-275.4 to +1.1/+4.3 ps; hold with coupling -7.1 to +2.6 ps; no net flagged; 23 hold buffers; 2581 cells resized; trials of aims -190 to 0 ps recorded; extraction ahead of the clock net's route gave 2710 buffers and was dropped
full15,2026-12-23,57fe4cc,sign-off,0.072,0.000,0.011,,0,9493.1,63665,make signoff of release 2.4 from a clean checkout before the drivers' BIST grade: DEF identical to the working build's (a9cf8a86); SIGNOFF PASS with 31 checks (lock and record included); own checks pass; crosstalk analysis passes; pattern checks pass; 34 min
atpg_06,2026-12-23,c7c2c85,production test,,,,,,,,release 2.4's pattern set: 6348 patterns; 49.4 ms; serial grade 1440 over 891 patterns; BIST grade 4256 of 4316; drivers' BIST grade 330 of 340 UM faults; scan test 97.04% (open; 1.3: 97.09%); production test 98.58% (1.3: 98.54%); attempts at the scan test: serial grade over 6091 patterns +16 on 2.2; seed 2 -9 capture +10 serial; aborted targets at 5x limit 97.085% estimate
full16,2026-12-23,c7c2c85,sign-off,0.072,0.000,0.011,,0,9493.1,63665,make signoff of release 2.4 from a clean checkout with build/ empty: DEF identical to the working build's (a9cf8a86); SIGNOFF PASS with 31 checks (lock and record included); own checks pass (BIST 3992 cycles; IR 1.08%; SLVT 5.3%; hop 52.5 um; models within 1.26 ps; hold margin 9.67 within 12 ps; hold cells 2345 met; equivalence; runs of held writes and mends); crosstalk analysis passes; pattern set byte for byte the working build's; three grade records accepted; spoiled drivers' record refused; replay of 6348 patterns and 18 serially with 0 mismatches; 37 min
ci16,2026-12-23,c7c2c85,CI dry run,,,,,,,,.ci/run on a clean clone of release 2.4's commit with an empty HOME: make test passes in 12 min beside full16
rel9,2026-12-23,c7c2c85,sign-off --release,0.072,0.000,0.011,,0,9493.1,63665,signoff run signoff/tre_slice_v24.toml --release on the build of full16 beside the locked limits: SIGNOFF PASS with 31 checks passed; 11 min; the scan test coverage stays open in signoff/pending
