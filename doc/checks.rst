tre_slice checks of our own
===========================

The sign-off command judges function, logic, timing, layout and the decks. The checks below cover what it does not measure. Each prints its figure, fails on a missing input or an unparsed result, and was seen to fail once on a bad input, as the last column says.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - check
     - make target
     - what it requires
     - seen to fail on
   * - reference model
     - ``model-check``
     - the model's self-checks pass and the committed cases equal what the model writes
     - a copy of the model with the first plan's probe pair (b(E') and b(E') - 1), which loses the long-segment case, and an edited case file
   * - placed-design gate
     - ``place-checks``
     - no constraint that names nothing, no unconstrained endpoint, every macro placed inside the core on grid without overlap, every supply pin on its net
     - an SDC naming two ports that do not exist, a clocks-only SDC (12,948 unconstrained endpoints), a bank moved 4 um onto its neighbour, and a DEF without the VDD connection
   * - floorplan and scan
     - ``flow-check``
     - utilization within 2 points of 52%, die sides on the 100 um period at 4:1, macro sides and orientations, channels of 18 um or more, pins on their edges, M7 as the top signal layer, taps in every channel row, 16 chains within 3% with no hop over 60 um
     - a DEF with bank 2 flipped and ``in_data[5]`` on the south edge (5 items fail)
   * - floorplan and scan of release 2.0
     - ``v2-floorplan-check``
     - the same items on release 2.0's layout, with the patched copy of the check that counts a flop with an asynchronous set or reset behind its scan multiplexer as a scan cell, so that no register is off the chains but the four reset-synchronizer flops and the ``tdo`` latch
     - release 2.0's placement without the multiplexer step (eleven TAP registers off the chains, 12 items fail), and a release-2.0 layout whose TAP was pulled apart (a 68.1 um hop in chain 0)
   * - four-state reset
     - ``reset-x``
     - a netlist run from unknown state shows ``in_ready``, ``out_valid``, ``free_valid`` and ``tdo`` known during and after each reset, and ``in_ready`` high after the sweep
     - a netlist whose ``test_mode`` buffer has an undriven input
   * - BIST through the TAP
     - ``bist-tap``
     - on a netlist, the instruction codes, register lengths, start value and status layout are read from the test description, and a BIST start through MBIST_CTRL reads back done and pass, with every fail bit clear, from MBIST_STATUS within 50,000 core cycles
     - a flow-context macro model with one read bit stuck at 1 (the four flow-context fail bits read 1), and a test description with the MBIST_STATUS code changed to 1010 (no done within 50,000 core cycles)
   * - scan shift
     - ``scan-shift``
     - a pseudo-random pattern shifted through all 16 chains of a stitched netlist comes out of each after exactly its length in the test description, with the chain's inversion
     - the first stitched netlist, whose chain 0 had a lockup latch ahead of a falling-edge cell, and a test description with the inversion of chain 5 flipped (64 mismatches)
   * - scan capture
     - ``scan-capture``
     - on a netlist with macro models that read unknown, four patterns loaded from the test description and captured once: every observe flop of every macro holds the value of the register that drives its pin, and no cell unloads an unknown
     - a netlist with the read-data bypass of the six table banks cut by ``tests/netlist/cut_read_bypass.py`` (427 unknown bits against 5 on the intact netlist), and a netlist with one observe flop's D tied low (2 mismatches)
   * - assertions from a random start
     - ``tb-random-NAME``
     - a testbench run from random register and memory contents passes, with every RTL assertion quiet until its clock domain has seen a reset and holding from then on
     - a table bank whose write queue reports full only at five entries (``stress``: the overflow assertion of ``tre_table_bank`` fires at 11.6 us from three random starts)
   * - SLVT share
     - ``scripts/slvt_share.tcl``
     - at most 25% of the cells are SLVT
     - a netlist with a third of its cells turned SLVT (35.08%)
   * - static IR drop
     - ``ir``
     - each rail of the routed layout drops at most 3% at 1.25 times the storm and the BIST load, with each 256x128 at 4 mW and each 256x64 at 2 mW, fed over every bump's pad footprint. Cell activity comes from the routed netlist: the workload run's storm window and March C- of a BIST run through the TAP, both made by ``make ir``, and every signal net must have a figure. Every macro supply pin shape must meet a strap or via, or be listed with its reason in ``scripts/ir_unjoined.txt``
     - a DEF without the M8 and M9 straps (a feed point on no wire), one feed point a rail (52.86%), a list without one of the ten unjoined pieces, and a storm SAIF without the probe unit's nets (10,019 nets without activity)
   * - abstract LEF pins
     - ``views-lef-check``
     - every pin of ``tre_slice.lef`` has the name, layers and rectangles of the routed DEF's pin, signal and supply pins alike, and the macro size equals the die
     - a LEF with ``in_data[5]`` moved by one M5 track (0.144 um), made by ``views-check-bad``, and a LEF with ``tdo`` renamed
   * - pins and outline of release 2.0
     - ``v2-lef-match``
     - the abstract LEF of release 2.0 has the outline and every pin shape, with its name, direction, use and layer, of release 1.1's abstract, as a committed table of that LEF holds them (``layout/reference``, written by ``scripts/lef_pins.py table``), so that integration takes the new views without a change
     - the new LEF with ``in_data[5]`` moved by one M5 track (``v2-lef-match-bad``), and a first layout of release 2.0 whose scan ports stood at its own chains' ends (32 shapes moved)
   * - pins and outline of release 2.1
     - ``v21-lef-match``
     - the same comparison with release 1.1's abstract on release 2.1's LEF
     - the rule is release 2.0's (``v21-lef-match-bad`` moves ``in_data[5]`` by one M5 track)
   * - runs of held context writes
     - ``v21-hold-bench``
     - release 2.1's eleven runs of held context writes pass in Verilator and in the four-state simulator, with no failed RTL assertion in the four-state log, which that simulator reports and runs on. ``hold_rate`` requires no table write-back that takes a port cycle of its own, no cycle in which S1 holds on the queue's count with the port idle, and at most 2.0 cycles a descriptor
     - release 2.0's RTL (``hold_rate`` counts 540 write-backs of their own, and six more runs fail), mutants of release 2.1's RTL (S1's hold counting held slots, a hold limit of 4, the job end ignored, the job counts not reset, a 1-bit count, and the sign-off draw's surviving mutant of the count's saturation, 92 write-backs of their own), and an RTL copy whose hold-limit assertion fires while the bench still ends with BENCH PASS
   * - pins and outline of release 2.2
     - ``v22-lef-match``
     - the same comparison with release 1.1's abstract on release 2.2's LEF
     - the rule is release 2.0's (``v22-lef-match-bad`` moves ``in_data[5]`` by one M5 track)
   * - runs of the mends, and release 2.1's runs on release 2.2
     - ``v22-mend-bench``, ``v22-hold-bench``
     - release 2.2's five runs of its mends (``flush_row255``, ``aging_wrap``, ``tdo_trst`` and ``status_reset`` at 6 and 10 table banks, ``command_skew`` at 6) and release 2.1's eleven runs of held context writes pass in Verilator and in the four-state simulator, with no failed RTL assertion in the four-state log (*Release 2.2 mends and their testbench runs* in ``mend/``)
     - release 2.1's RTL, on which ``make v22-mend-before`` requires every run of the mends to end in BENCH FAIL, at 6 and 10 banks
   * - timing models
     - ``views-lib-check``
     - at SS, TT and FF, every setup, hold and clock-to-output figure of the model lies within 3 ps of the routed block's own timing from the same SPEF, libraries and constraints without drivers, and neither has an arc that the other lacks. As in the model, setup and hold count the block's derates and clock-to-output does not, and the resets are timed as recovery checks. Setup and hold agree to 0.01 ps, and the output tables, which are linear between load points up to 80 fF apart, leave up to 1.1 ps at SS, so 3 ps passes a sound model while a wrong corner (200 ps) or a missing SPEF (361 ps) fails
     - a slow model with the early ``out_valid`` clock-to-output arc 10 ps late, made by ``views-check-bad``, and the slow model that the views script wrote before it read its SPEF back (up to 361 ps off, on ``rst_n``)
   * - hold cells by stage and cause
     - ``hold-report``
     - every cell of the routed layout that the placed design lacks has exactly one kind (hold, clock tree, scan-enable tree, setup buffer or logic, design buffer, port buffer, fill, tie or ECO edit) and the stage that put it in, each stage's new hold cells number what its log says its hold repair inserted, and a hold cell that a later stage took out is among the buffers that stage's log removed. Each hold cell is then classed by the path it mends (macro input, scan hop, chain port, register to register, data port), by clock leaf and by the mode whose hold binds, each mode timed in a session of its own on sign-off's FF parasitics, and its area and its power in the sign-off run are tabled by stage and cause
     - a final database with one hold cell renamed, one given an inverter in place of its delay cell, and one renamed as a setup buffer (``hold-report-bad``): each refused, naming the cell. Also a SPEF path that does not exist, a mode table without its end line and a table line with a field cut off
   * - wire models against sign-off's extraction
     - ``hold-parasitics``
     - in ``func``, ``bist``, ``shift`` and ``capture``, each timed at FF in a session of its own, every end within 40 ps of hold under sign-off's FF extraction is timed also under the placement estimate, the global-route estimate and the flow's extraction, and the mean, 99th and 99.9th percentile and worst excess of each are printed by mode. The worst excess of the flow's extraction over sign-off's, over every mode and end, must not exceed the hold margin of the layout's routed repair, read from the command line that the repair echoes into its log (the smallest where the layout went through several repairs), or for release 1.0's repair, which did not echo it, from the flow configuration that it ran with. A log without that line and without a configuration fails
     - release 1.1's layout, whose worst excess is above release 1.0's margin of 6 ps (``hold-parasitics-1.1-fails``, run hold_margin_01), and the same layout with repair logs written before the repair echoed its command line
   * - crosstalk
     - ``crosstalk``
     - on a routed layout, setup at SS and hold at FF in every mode stay met once the router's coupling terms slow late edges and hasten early ones, and no net that the router flags ahead of a set or reset pin, a clock pin or a macro input peaks at half the supply or more. Nets under the router's own threshold, and clock-gate enables, are not judged (run xtalk_01). Release 2.0's ``make signoff`` runs it on the new layout after our own checks and prints its verdict without gating the release, since its delay bound fails there too (run xtalk_03). Release 2.1's runs it the same way: its delay bound was to gate the release, and fails after three fixes at cause, each routed and measured (run xtalk_04), so it is printed beside the gates. The summary counts, at each corner, the nets at the four kinds of pin that the router leaves under its threshold
     - release 1.0's layout with one flop's reset pin hung on a long reset-tree net (0.83 of the supply, ``crosstalk-bad``), and release 1.1's layout itself (-193.3 ps setup in ``func`` and 0.87 of the supply)
   * - pattern generator and fault simulator
     - ``atpg-test``
     - on small scan circuits, the model, fault list, serial and capture grades, unloads and the generator's tests and classes equal brute-force answers or the committed ones, and every test cube the generator writes detects its fault in our simulator
     - a circuit with wrong expected grades (``bad_full_adder``), two generator cases with a wrong answer (``sat_wrong``), and the brute-force comparison with a planted wrong answer (3 disagreements)
   * - pattern run
     - ``atpg-patterns``
     - the integrity loads agree with the test description's cells and polarities, every test of the generator is confirmed by the simulator, no fault proved redundant or untestable is detected by any pattern, and compaction keeps the detected set
     - a fault list with one detected fault marked redundant
   * - STIL writer and reader
     - ``stil-test``, ``stil-roundtrip``
     - the STIL file reads back into exactly the patterns it was written from, and the reader refuses what it does not know
     - 19 damaged STIL files and pattern sets, each refused with its own message
   * - pattern replay on the routed netlist
     - ``replay``
     - every pattern of the STIL file loaded in parallel, captured and unloaded on the routed netlist, and the integrity patterns with the first and last eight ATPG patterns shifted through the scan ports at the test description's timing, with no mismatch, no unknown on an unmasked bit and no load error. Masked bits that simulate to a known value are counted
     - a STIL file with one expected bit inverted (``replay-bad``): both modes fail on exactly that bit
   * - forced-fault cross-check
     - ``fault-check``
     - a sample of faults drawn with a fixed seed from every class, each forced on one pin of the routed netlist: a fault claimed detected mismatches on the pattern that claims it, serially for scan-path faults, and a fault claimed undetected mismatches on no pattern
     - a copy of the claims with one detected fault marked undetected and one undetected fault marked detected (``fault-check-bad``, run on release 1.3's set): both refused
   * - untestable claims
     - ``atpg-untestable-check``
     - no fault that the status calls untestable (RE, UB, UM, UN, UO) is detected by the written patterns in our fault simulator
     - a status with one detected fault marked RE (``atpg-untestable-check-bad``): refused by name
   * - memory BIST grade
     - ``bist-grade``, ``bist-grade-check``
     - every macro-pin fault forced on its own pin wire in a copy of the macro model and run through the TAP on the routed netlist under a read-old and a write-through model; the copy sees exactly the model's accesses in the fault-free run; a shared run is judged fault by fault only if done is read in time and no macro without a fault shows a bit; a sample of 120 faults forced again alone on the release RTL agrees with every verdict and own fail bit
     - a grade with one detected fault marked undetected and one undetected marked detected (``bist-grade-bad``): both refused, exactly
   * - serial grade of the tester's shift
     - ``serial-grade``, ``fault-check-serial``
     - the undetected scan-path faults simulated over the patterns in the tester's order, chain state carried over, until 300 patterns in a row detect nothing new; a sample of newly detected and undetected faults shifted through the scan ports of the routed netlist over the same patterns agrees with every claim
     - a grade with two claims flipped (``fault-check-serial-bad``): both refused, and the engine's wrong-answer case (``bad_tester_order``)
   * - grade records
     - ``bist-grade-record``, ``serial-grade-record``, ``atpg-report``
     - a grade run gives exactly the committed record, and the report takes a record only with the checksums of the netlist and patterns of the build
     - a record given another netlist: refused
   * - pattern replay on the RTL
     - ``rtl-replay``, ``rtl-replay-mutant``
     - the patterns loaded into the RTL registers of the chain cells match every unload bit that the RTL knows, and every bit with the functional inputs filled with 0, 1 or random values; the mutant of bank 1's bypass bit 118 mismatches
     - a pattern set with one expected bit inverted, and a test description with a chain cell renamed (``rtl-replay-bad``)

   * - testbench run on a netlist
     - ``eco-tb-netlist``
     - one run of the patched testbench (``tap_reset`` in the ECO's checks) ends with BENCH PASS on a gate-level netlist in the four-state simulator, cells without delay
     - the release-1.0 routed netlist, where the case with ``tck`` stopped fails (run tap_trst_01)
   * - worst paths
     - ``worst-paths``
     - prints the five worst setup paths at SS in ``func`` and ``bist`` and the five worst hold paths at FF in every mode of a whole sign-off run, for its run record. It judges no slack, and fails on a missing folder or report and on any line that it cannot place
     - a run folder that does not exist, and a ``func`` SS setup report cut inside its sixth path

Release 1.1 runs the same checks on the ECO's layout (``make eco-own-checks``): the ``tap_reset`` run on the routed netlist, the reset check, BIST through the TAP, scan shift and capture from the ECO's own test description, the IR check, the SLVT share, the floorplan and scan check on the routed DEF, the view checks, the hold reports, the equivalence of the routed netlist with the patched RTL and the worst paths of the ECO's sign-off run. The own checks of releases 1.0 to 1.3 compare the wire models as those releases did, in ``shift`` alone and without a verdict on the margin (``make hold-parasitics-released``). The chains of the ECO's layout are traced by a patched copy of the tracer that knows the scan multiplexers of the new flops. It was seen to fail on the first ECO layout, where a hold buffer stood between a multiplexer and its flop (chain 0 not traced), and the floorplan check of the ECO failed once with the eleven new flops counted as registers off the chains, before its patched copy learned their multiplexers (run eco_01).

The netlist runs read the chains and the TAP instructions from the test description (``tre_slice_test.json``), through includes that ``scripts/test_description_svh.py`` writes for each testbench, so they prove the file that is handed over. The bad inputs of the last three rows are made from the routed netlist and the test description as follows, each then run with the target's ``SCAN_NETLIST``, ``TEST_DESCRIPTION`` or ``BIST_TAP_MODELS`` pointing at the copy.

.. code-block:: sh

   # read-data bypass of the table banks tied to its service value
   python3 tests/netlist/cut_read_bypass.py build/flow/results/asap7/tre_slice/base/6_final.v bad_bypass.v

   # observe flop of bank 2, address bit 5, with D tied low
   sed '/g_bank\[2\]\.u_bank\.u_sram\.observe_addr\[5\]\$_DFF_P_/,/;$/ s/\.D([^)]*)/.D(1'\''b0)/' \
       build/flow/results/asap7/tre_slice/base/6_final.v > bad_observe.v

   # chain 5 with its inversion flipped, and MBIST_STATUS on an unused code
   python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); c=d["chains"][5]; c["output_inverted"]=not c["output_inverted"]; json.dump(d,open(sys.argv[2],"w"))' \
       build/views/tre_slice_test.json bad_chain.json
   python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); [i.update(code="1010") for i in d["tap"]["instructions"] if i["name"]=="MBIST_STATUS"]; json.dump(d,open(sys.argv[2],"w"))' \
       build/views/tre_slice_test.json bad_status.json

   # flow-context model with read bit 5 stuck at 1
   sed 's/rd_out <= mem\[addr_in\];/rd_out <= mem[addr_in] | 64'\''h20;/' rtl/models/fakeram_256x64.v > fakeram_256x64_stuck.v

The cut script ties only the bypass cells whose select is a net of the ``test_mode`` buffer tree. In the flow-context wrappers synthesis merged the bypass into the read multiplexer of S2, so those four are not cut, and the run shows the failure on the six table banks.

On the routed layout of run route_05 the capture run failed. Every observe flop held the value of its driving register (4,496 of 4,496 bits), but the BIST fail flop of a wrapper unloaded an unknown whenever the pattern loaded ``bist_check`` high and the fail bit and ``bist_clear`` low, because the BIST compare read the macro directly and not through the bypass (5 unknown bits in 4 patterns, 13 in 16, all of them fail flops). The compare now reads through the bypass, and on the next layout the run passes with no unknown bit.

The bad table bank of the random-start row is made as below and replaces ``rtl/tre_table_bank.v`` in the testbench's file list (``build/tb/files.f``) before ``make tb-random-stress TB_RANDOM_SEED=1`` (and seeds 2 and 3).

.. code-block:: sh

   sed "s/entries >= 3'd4;/entries >= 3'd5;/" rtl/tre_table_bank.v > bad_bank.v

Release 1.2 adds the checks of the pattern set. ``make signoff`` runs the pattern run, the STIL read-back and both replays on the routed netlist. The forced-fault cross-check and the RTL replays are make targets of their own, run on the same netlist and patterns and recorded (record atpg_01).

Release 1.3 adds the untestable check to ``make signoff``, and the two grades of the production test with their cross-checks. The grades take longer together than the 20 minutes on 8 CPUs that would put them inside ``make signoff``, so they run as targets of their own on a build with the release's netlist and patterns, and their records are committed. ``make signoff`` reads the records and refuses one made on another netlist or pattern set (record atpg_02).
