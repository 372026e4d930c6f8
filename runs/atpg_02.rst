atpg_02: production test of release 1.3 on release 1.1's routed netlist
=======================================================================

Release 1.3 keeps release 1.1's layout and grades the production test as the tester runs it: chain integrity, the scan patterns with their shift, and memory BIST through the TAP. We made the pattern set with raised generator limits, graded the scan-path faults over the tester's shift and the macro-pin faults through the BIST run, and cross-checked every grade in the simulator. The routed netlist is release 1.1's (``tre_slice.v`` sha256 ``1b989de957eba1b4…``, with its physical cells ``6_final.v`` sha256 ``30bc8baf25476243…``), the same as in record atpg_01. The figures below come from the working build w13 unless they name another run, and run full10, the clean-checkout ``make signoff`` of release 1.3, made the same netlist, patterns, status and STIL file, whose checksums the report compared with both grade records.

Generator limits and the pattern set
------------------------------------

Release 1.2 left 244 collapsed faults aborted (AB). 133 of them had stopped at the solver's effort limit in cones of 22,000 to 36,000 nodes, and 106 had not been tried because their cones (122,000 to 193,000 nodes) were above the cone limit. A trial of the generator on those 244 alone, with ten times the effort and the cone limit above the largest cone, decided 169 of them in 10 minutes on 8 threads. The make include now pins these limits:

==========================  ===========  ===========
limit                       release 1.2  release 1.3
==========================  ===========  ===========
detection effort (solver)   2,000,000    20,000,000
redundancy miter effort     5,000,000    50,000,000
cone of one target (nodes)  100,000      250,000
==========================  ===========  ===========

The pattern run on CPUs 4 to 11 with 8 threads and seed 1 took 1,702 s::

    [    44.6 s] random: 10688 patterns, 168920 of 205117 DT (82.35%) (18.7 s)
    [  1654.5 s] top-off: 36197 targets, 16356 given to the generator (AB 111, RE 3006, SAT 9588, UB 1682, UM 1291, UN 8, UO 670), 4284 patterns, 29457 DT, 0 left untried by the budget (1609.4 s)
    [  1687.5 s] compaction: 6308 kept in forward order (10.4 s)
    [  1701.2 s] final grading: 6310 patterns, 198377 of 205117 DT in capture, 24564 more by the integrity shift (12.5 s)
    [  1701.2 s] redundancy check: none of the 25221 faults proved redundant is detected
    [  1701.3 s] untestable check: none of the 6657 faults the generator proved untestable is detected

The set has 6,310 patterns (2 chain integrity, 2,193 random, 4,115 deterministic), ``patterns.txt`` sha256 ``daaed7ab9cdaf408…`` and ``status.txt`` sha256 ``68051d16bcd6fec1…``, and the STIL file sha256 ``b387caff6ca8ce91…``. Run full10 made the set again from a clean checkout of 82e5ccd, with the engine as the branches of the two grades left it, on the same CPUs and thread count, in 1,873 s beside other work, and wrote byte-identical ``patterns.txt``, ``status.txt`` and STIL file. The two runs give one pattern set.

Against release 1.2's status, the raised limits moved 163 aborted faults to proved redundant (RE), which leave the denominator by the same miter as before, with every unknown free and every sink observed, 6 to detected and 3 to needing a functional input (UB). 11 faults that release 1.2's set detected on the way are aborted in release 1.3's, since the new set's patterns differ and the generator did not decide them at the new limit either. 83 collapsed faults stay aborted, all at the detection effort limit in cones of 120,000 to 193,000 nodes, and count as not detected. The generator spent 1,610 s in the top-off against 1,156 s for release 1.2.

Scan-path faults over the tester's shift
----------------------------------------

Release 1.2 graded the scan-path faults by a serial simulation of the two integrity patterns alone, which left 1,761 collapsed faults SP-ND: nearly all scan-enable pins of scan cells stuck at 0, which take a cell's functional data during the shift, and that data is unknown while the chain state is. ``make serial-grade`` now simulates the patterns in the order the tester applies them, as the STIL file gives it: the test setup, the integrity patterns, then every ATPG pattern with its load overlapping the previous unload and its capture cycle in between, the chain state carried over from pattern to pattern in each faulty copy, the functional inputs and the macros' read data unknown, and ``tms`` and ``tdi`` as each capture gives them. It is a mode of our own fault simulator that runs 64 faulty copies of the design in a word, each word at its own pace. A fault counts as detected only at an unmasked unload bit whose faulty value is known and differs from the expected one, and a fault that shows only unknowns there is possibly detected (SG-PT) and counts as not detected. Gated flops whose clock enable is unknown follow the cell's own primitive, which also turns the flop unknown when its data change under an unknown clock.

The targets are every scan-path fault that the status leaves undetected, 2,169 collapsed: the 1,761 SP-ND, 392 UB, 12 RE and 4 PT on the scan path. The grade stops once 300 patterns in a row detect nothing new. On release 1.3's set it unloaded 896 patterns (0 to 895), in 2,610 s on CPUs 4 to 11 with 8 threads, beside other work, and the last new detection came at pattern 595::

    serial-patterns faults 2169 dt 1275 pt 488 nd 406 graded 896 last_pattern 895 stopped_by_rule 1 words 35 heavy_faults 8 gated_flops 6919 captures 29078 node_cycles 293075834526 setup_seconds 2.05 seconds 2609.52

==============  ========  ========
unloaded        detected  new
==============  ========  ========
1               21        21
2               166       145
5               1,169     1,003
10              1,210     41
20              1,228     18
50              1,243     15
100             1,260     17
200             1,264     4
500             1,274     10
896             1,275     1
==============  ========  ========

.. figure:: atpg_02_serial_curve.png
   :width: 70%

   Scan-path faults detected against patterns unloaded, release 1.3's set, drawn by ``atpg/serial_grade.py`` from the grade's curve.

======  =======  ======  ======  ======
claim   targets  SG-DT   SG-PT   SG-ND
======  =======  ======  ======  ======
SP-ND   1,761    1,275   484     2
UB      392      0       0       392
RE      12       0       0       12
PT      4        0       4       0
all     2,169    1,275   488     406
======  =======  ======  ======  ======

1,275 collapsed faults (1,383 uncollapsed) move from SP-ND to SP-TS. Most fall in the third integrity-to-ATPG load, where the chains first hold known data. The 484 possibly detected ones and the 392 UB ones sit mostly in the ingress slots (392 SG-PT and 384 SG-ND of the 778 targets there), whose functional data come from ``in_data``, which stays unknown on the tester. None of the 12 faults that the generator proved untestable in capture is detected in shift, so no such fault has to be counted apart. The same grade of release 1.2's set stopped at pattern 912 with the same 1,275 detected.

The grade's record, ``atpg/grades/serial.txt``, lists the 1,275 faults with their first detecting pattern, chain and unload position, and the checksums of the netlist and patterns.

Memory BIST on the macro pins
-----------------------------

``make bist-grade`` forces every macro-pin fault in a simulation of the BIST run through the TAP on the routed netlist (``6_final.v``), following the test description's sequence: core reset, MBIST_CTRL with start data 01, MBIST_STATUS polled every 8 idle TCK cycles. The other ports are held as the test description now requires (``in_valid`` low, ``out_ready`` and ``free_ready`` high, ``test_mode``, ``scan_en`` and ``scan_clk`` low, ``clk`` at 800 MHz and ``tck`` at 50 MHz). An input-pin fault is a force on a wire of its own inside a generated copy of the macro model, so only that pin of that instance sticks and never the net, the clock net above all. In the fault-free run the copy and the unchanged model see the same accesses on all ten macros under both read models (2,987 on each bank and 3,129 on each context macro).

The fault-free run reads status 0000000000000011 (done and pass) 3,408 core cycles after the Update-DR of the start, and the whole sequence takes 249 TCK cycles. A fault counts as detected where the readout differs from that at a known bit: ``pass`` clear, a fail bit set, or done not read by 4,408 core cycles (the fault-free count and an allowance of 1,000). An unknown readout bit counts as not detected. Each fault runs under a read-old-word model (the kit's, which returns the old word on a write cycle) and a write-through model (read data equal to the write data on a write cycle), and is credited only where both detect it.

``make bist-conditions`` shows why the port levels matter, fault-free on the read-old model:

==============================================  ================  ====  =====================
ports during the run                            status            done  core cycles to done
==============================================  ================  ====  =====================
as the test description gives them              0000000000000011  yes   3,408
``out_ready`` and ``free_ready`` low            0000000000000011  yes   3,408
``in_valid`` high                               0000000000000011  yes   3,408
``in_valid`` high, both ready inputs low        0000000000000000  no    stopped at 50,000
==============================================  ================  ====  =====================

The core grants the macros only once its pipeline and its output queues are empty, so with traffic accepted and both output streams stalled the BIST never starts.

The ``clk``, ``ce_in`` and ``we_in`` faults (60) run alone. The ``addr_in``, ``wd_in`` and ``rd_out`` faults share runs of one fault per macro, at most ten a run, and each is judged on its own macro's fail bit. A shared run counts only if done is read in time, every status bit of a macro without a fault reads 0, no own fail bit reads unknown and ``pass`` agrees with the own bits; no run failed those conditions. Two simulations back the sharing: the 120 alone runs of the ``clk``, ``ce_in`` and ``we_in`` faults changed no other macro's bit and never delayed done, and a sample of 60 shared-kind faults (one ``addr_in``, ``wd_in`` and ``rd_out`` fault of each stuck value on each macro) run alone under both models gave the shared verdicts and own fail bits, with no other macro's bit touched. The grade took 1,296 runs of one compile, 2,389 s on CPUs 0 to 3 with four simulator processes, in the last of three runs from a fresh folder, whose verdicts equal the first two fault for fault. ``make bist-grade-record`` wrote the committed record again from it.

=======  ======  ========  ===========  ============  ==============================================================
pin      faults  credited  DT read-old  DT write-thr  left, and why
=======  ======  ========  ===========  ============  ==============================================================
clk      20      0         0            0             20 unknown readout: the macro never sees an edge
ce_in    20      0         0            0             10 unknown readout (stuck at 0), 10 no difference (stuck at 1)
we_in    20      0         0            10            10 unknown readout (stuck at 0), 10 write-through only (stuck at 1)
addr_in  160     160       160          160
wd_in    2,048   2,048     2,048        2,048
rd_out   2,048   2,048     2,048        2,048
all      4,316   4,256     4,256        4,266         60
=======  ======  ========  ===========  ============  ==============================================================

Every bank has 528 of its 534 pin faults credited and every context macro 272 of its 278, the same six misses on each. The only pin whose verdict differs between the models is ``we_in`` stuck at 1 (10 faults): every read then also writes, the read-old model returns the expected old word, and the write-through model returns the written bit, which the following read elements of March C- catch. It is not credited. With ``ce_in`` stuck at 1 the extra enables fall on cycles with ``we_in`` low, so March C- sees nothing. Every run, detected or not, read done at 3,408 core cycles, so no fault was found by a late done.

The 40 faults with an unknown readout (``clk`` stuck at 0 or 1, ``ce_in`` and ``we_in`` stuck at 0) leave the array and the read data at their unknown power-up value. On a part, any fixed content would fail either the r0 or the r1 reads, so these faults are very likely caught, but the four-state simulation cannot show it and the grade does not credit them. ``make bist-power-up`` runs the 60 ``clk``, ``ce_in`` and ``we_in`` faults again alone, outside the grade, with the copy's array and read data filled with all zeros and then all ones: the 30 faults of ``clk`` stuck at 0 or 1 and ``ce_in`` stuck at 0 fail the BIST from either word, ``we_in`` stuck at 0 stays unknown, and ``ce_in`` and ``we_in`` stuck at 1 show no difference. ``we_in`` stuck at 0 stays unknown because the model clears its whole array on any access with an unknown enable or address, reads included, and the fault-free run makes two such accesses on every macro before the BIST starts. A part would keep its power-up word through those reads, so that fault too would most likely fail. The model was not changed to show it.

The BIST credit and every figure that includes it are estimates, since the verdicts rest on the macros' simulation models, which are not characterized.

The grade's record, ``atpg/grades/bist.txt``, lists the 4,256 credited faults with the checksum of the netlist they were graded on and the fault-free figures. ``make bist-grade-record`` writes it again from a grade run and fails if it differs from the committed file.

Coverage
--------

``make atpg-report`` gives two coverages over the same fault list (518,410 faults, 328,944 collapsed): the scan test, which is chain integrity and the scan patterns with the serial grade of their shift, and the production test, which adds memory BIST. A fault moved from a not-detected class only where a simulation saw it: 1,275 from SP-ND to SP-TS by the serial grade and 4,256 from MP to MB by the BIST grade. Possibly detected faults (PT) count as not detected::

    faults 518410 uncollapsed, 328944 collapsed
    scan test: fault coverage 87.10%, test coverage 97.09% (collapsed)
    production test, estimate: fault coverage 88.40%, test coverage 98.54% (collapsed)
    moved to MB by its grade: 4256 (MP 4256)
    moved to SP-TS by its grade: 1275 (SP-ND 1275)

==========================================  ============  ============  ============  ============
test                                        test %        fault %       test %        fault %
                                            collapsed     collapsed     uncollapsed   uncollapsed
==========================================  ============  ============  ============  ============
release 1.2, integrity and scan patterns    96.61         86.72         97.07         90.25
release 1.3 scan test                       97.09         87.10         97.41         90.51
release 1.3 production test (estimate)      98.54         88.40         98.29         91.33
==========================================  ============  ============  ============  ============

The 98% bar is judged on the production test, which meets it collapsed (98.54%) and uncollapsed (98.29%), as an estimate, since 4,256 of its detected faults rest on the macros' simulation models. The scan test alone stays under the bar.

By class, collapsed:

======  ==========  ==========  ===============================================================
class   scan test   production  meaning
======  ==========  ==========  ===============================================================
DT      210,167     210,167     detected by capture patterns
SP-DT   36,178      36,178      scan path, detected by the chain-integrity shift
SP-CA   12,774      12,774      scan path that leaves shifting alone, detected in capture
CK-DT   26,131      26,131      clock network, detected by the chain-integrity shift
SP-TS   1,275       1,275       scan path, detected over the tester's shift of the scan patterns
MB      0           4,256       macro pin, detected by memory BIST (estimate)
PT      1,137       1,137       possibly detected, seen only as unknown
UM      208         208         blocked by the macros
MP      4,316       60          macro pins not detected
UB      1,628       1,628       needs a functional input
UO      670         670         seen only at a functional output
UN      8           8           needs a flop outside the chains
AB      83          83          aborted at the generator's limits
SP-ND   486         486         scan path, not detected
CK-ND   37          37          clock network, not detected
UU      154         154         unused (undetectable)
TI      3,179       3,179       tied (undetectable)
BL      2,286       2,286       blocked by ties (undetectable)
RE      28,227      28,227      proved redundant (undetectable)
======  ==========  ==========  ===============================================================

By unit, production test, collapsed (the scan test differs only in the macro pins of the banks and the flow-context macros):

==========  ======  ========  =======  ======  =============================================
unit        faults  detected  fault %  test %  largest groups not detected
==========  ======  ========  =======  ======  =============================================
bank0 to 5  21,510  19,283    89.27    99.17   112 to 117 PT, 10 to 34 UM, 6 MP each
            to      to        to       to
            21,763  19,546    89.82    99.27
flow_ctx    25,807  23,492    91.03    98.43   243 PT, 82 UM, 24 MP
probe       69,898  59,693    85.40    99.96   12 AB, 10 SP-ND
sequencer   63,287  57,153    90.31    99.95   27 AB
egress      15,396  13,361    86.78    97.77   258 UO, 22 UB
config      9,402   9,242     98.30    100.00
ingress     4,264   2,476     58.07    58.08   1,375 UB, 388 SP-ND
free        3,219   2,860     88.85    96.33   66 UO, 25 UB
scan        1,576   1,545     98.03    98.03   23 SP-ND
reset_sync  1,394   498       35.72    74.89   149 PT, 8 UN, 8 CK-ND
clock       1,366   1,339     98.02    98.02   27 CK-ND
mbist       1,252   1,205     96.25    98.85   14 UM
tap         868     806       92.86    98.17   13 UO
ports       608     75        12.34    12.40   328 UO, 198 UB
aging       440     425       96.59    100.00
reset       106     98        92.45    100.00
sync        87      85        97.70    100.00
==========  ======  ========  =======  ======  =============================================

The reset groups of record atpg_01 are unchanged (the same counts in every group).

Groups left, and a future derivative
------------------------------------

The production test leaves 4,317 collapsed faults undetected. What each remedy would take and what it would raise, counted on this record's classes:

.. list-table::
   :header-rows: 1
   :widths: 30 30 22 18

   * - remedy
     - cells and ports
     - faults it can reach
     - test coverage, scan / production
   * - wrapper cells on the functional ports
     - 262 wrapper cells (99 input bits, 163 output bits), each a scan flop and a multiplexer, and 262 more chain cells (about 17 more shift cycles a pattern)
     - 1,628 UB, 670 UO, and the 388 SP-ND of the ingress slots, whose shift data come from ``in_data``
     - 98.00 / 99.45
   * - a test-mode gate on each macro read bit
     - 1,024 two-input gates, one per read bit of the ten macros
     - 988 PT in the banks, the flow-context wrapper and the queues, and 208 UM
     - 97.50 / 98.94
   * - the reset-synchronizer flops onto the chains
     - 4 scan flops, with their asynchronous inputs held in test mode
     - 149 PT, 8 UN and 8 CK-ND of the synchronizers
     - 97.15 / 98.59
   * - all three
     -
     - 4,045
     - 98.47 / 99.91

The figures assume that a remedy detects every fault it can reach, so they are upper bounds. The rest is 83 faults aborted at the new limits (a still larger limit), 29 clock-network faults (a clock-gate test with the functional clock held) and the 60 macro-pin faults that the BIST grade does not credit.

Checks
------

``make atpg-untestable-check``, which ``make signoff`` now runs, grades every fault that the status calls untestable (RE, UB, UM, UN, UO) on the written ``patterns.txt``::

    untestable check: none of 30741 faults called untestable (RE 28227, UB 1628, UM 208, UN 8, UO 670) is detected by build/atpg/patterns/patterns.txt

``make atpg-untestable-check-bad`` marks the first fault detected in capture (fault 14) RE in a copy of the status, and the check refused it by name::

    CONTRADICTED fault 14: status RE, detected by pattern 2
    untestable check: FAILED: 1 of 30742 faults called untestable (RE 28228, UB 1628, UM 208, UN 8, UO 670) are detected

Replay on the routed netlist, from the STIL file, in run full10 (``make signoff``), 8 jobs for the parallel load::

    replay parallel: patterns 6310 failed 0 compared 76772525 mismatches 0 unknown 0 masked_known 0 load_errors 0, 1627 s, 258 ms a pattern
    replay serial: patterns 18 failed 0 compared 218924 mismatches 0 unknown 0 masked_known 0 load_errors 0, 20 s, 1111 ms a pattern

The serial replay shifted the two integrity patterns and patterns 2 to 9 and 6,302 to 6,309 through the scan ports. The STIL file read back into exactly ``patterns.txt`` (``ROUNDTRIP PASS 6310 patterns``).

The forced-fault cross-check of the capture and integrity claims (``make fault-check``'s first step, seed 1, 240 faults from 21 strata, 4 capture parts and 1 serial part on CPUs 0 to 3) ran on release 1.3's set::

    stratum sampled agree disagree possibly missing
    AB 2 2 0 0 0
    CK-DT 23 23 0 0 0
    DT 143 143 0 0 0
    DT/integrity_shift 6 6 0 0 0
    DT/scan_path 14 14 0 0 0
    PT 2 2 0 2 0
    PT/scan_path 2 2 0 2 0
    RE 2 2 0 0 0
    SP-DT 30 30 0 0 0
    SP-ND 2 2 0 2 0
    ...
    fault check: sample 240, claimed undetected 24 replayed on 6308 capture patterns, capture jobs 151549 (87456 taken from the fault-free capture), serial runs 88, tester-order runs 0, agree 240, disagree 0, missing 0, possibly 6, fault-free capture patterns 6308 clean of 6308
    FAULT CHECK PASS

Every claim agrees. The six faults reported as possibly detected are claims of PT and SP-ND, and the simulator saw what those classes say: unknowns on unmasked bits and no mismatch. The run did not go through in one piece. Its first pass ended with 28 faults missing, because three of the four capture parts had been stopped within a minute of their start by a memory guard of another job on the machine, and one of them was stopped again later by our own guard while the release run needed the memory. The stopped parts ran again with the same bench, command and jobs, one of them split in two halves at a pattern boundary, and the judgement read the complete logs of all parts.

``make fault-check-bad`` ran on release 1.3's own set this time. It marks one detected fault of the sample undetected and one blocked fault detected at the other's pattern in a copy of the claims, and the check refused exactly those two::

    DISAGREE fault 315553 u_flow_ctx.g_ctx[1].u_sram._0647_/B2 stuck-at-1 (flow_ctx, claim DT pattern 4464): pattern 4464 unloads as expected
    DISAGREE fault 2051 _15941_/A stuck-at-1 (sequencer, claim ND): 1 capture patterns mismatch, first 4464 (56 bits)
    fault-check-bad: the check refused both spoiled claims

The serial grade's cross-check (``make fault-check-serial``, which ``make fault-check`` now runs) shifts sampled faults through the scan ports of the routed netlist in the simulator, over exactly the patterns that the grade shifted and in the tester's order, from chains full of unknowns, with the fault forced from the test setup on. "Exact" covers, for each fault, the first pattern with a mismatching unload bit, its first mismatching shift cycle and chain, the number of mismatching bits in that pattern, and the number of unknown bits at unmasked positions over every pattern unloaded; a fault claimed undetected must mismatch in none of the patterns. A fault-free run over the same patterns must unload exactly as the STIL file expects.

- 30 newly detected faults, drawn from every claim class and every band of first detecting patterns (0, 1, 2, 3 to 9, 10 to 99 and later, the latest at pattern 595): 30 of 30 agree exactly, and the fault-free run over all 896 patterns is clean (10,899,174 bits, 0 mismatches, 0 unknown). 28 of the jobs ran in ``make fault-check-serial``. The fault-free run and the jobs up to patterns 211 and 595 were stopped there by a memory guard, since a long job of the simulator grows to several gigabytes, and ran again with the same bench and command, and the judgement read the logs of both.
- 10 faults left undetected, 2 from each claim class with an SG-ND verdict (2 RE, 2 SP-ND) and 6 UB, with 2 more detected ones that the draw adds, each over all 896 patterns (``make fault-check-serial`` with the draw limited to SG-ND, 3 parts on CPUs 12 to 14)::

      stratum sampled agree disagree possibly missing
      SG-DT/SP-ND 2 2 0 0 0
      SG-ND/RE 2 2 0 0 0
      SG-ND/SP-ND 2 2 0 0 0
      SG-ND/UB 6 6 0 0 0
      fault check: sample 12, ..., tester-order runs 12 through pattern 895, agree 12, disagree 0, missing 0, possibly 0

  The draw left out the SG-PT faults, whose runs carry unknowns through the chains and grow to 6 to 20 GB each in the simulator, which the machine could not hold beside the release run. One job (``u_probe.p2_bucket2[1]``, scan enable stuck at 0) was stopped twice for memory and ran a third time alone. Three SG-PT faults of release 1.2's grade were replayed over all 913 of its patterns and agree exactly, but none of release 1.3's.

On the first version of the grade, a forced-fault run of 40 faults over 12 patterns found 10 faults with fewer unknown unload bits in the grade than in the simulator, and one with two mismatches more. The simulator's cell primitive turns a clock-gated flop unknown when its enable is unknown at the edge and its data change while the clock stays unknown, which the grade's cycle model had kept known. The grade now applies the cell's rule in capture and in shift (6,919 gated flops), and all 40 agree bit for bit. ``make fault-check-serial-bad`` marks one detected fault of the sample undetected and one undetected fault detected in a copy of the grade, and the check refused exactly those two, on release 1.2's grade (64154 and 54401, with a clean fault-free run over 913 patterns). It was not repeated on release 1.3's grade.

The BIST grade's cross-check (``make bist-grade-check``, which ``make fault-check`` now runs) forces a sample of 120 macro-pin faults, both stuck values on each of the six pin kinds of each of the ten macros, alone on the release RTL (``rtl/`` with the ECO's patch), on the same pin wire of the same macro copy inside the RTL's own macro instance, under both read models::

    bist check: 120 agree, 0 disagree

Every detection agrees with the grade's verdict and with the fail bit of its own macro, and the 60 misses of the sample are the six of the grade on each macro, for the reasons given above. The RTL serves only as the other representation of this check. It stands for the gates at the macro pins because the routed netlist's equivalence proof, under the BIST run's ``scan_en`` and ``test_mode``, compares all 1,134 macro input pins as matched compare points and shares the 1,024 read-data bits as free variables (``tools/logs/eqcheck_routed_macro_pins.txt``). Three four-state differences touch the run. For ``clk`` stuck at 0 or 1 and ``ce_in`` and ``we_in`` stuck at 0 the gates read the fail and pass bits as unknown, while the RTL reads a clean pass, because the wrapper's ``if (bist_check && mismatch)`` takes an unknown condition as false; both count as not detected, and the RTL alone would hide these faults. Before the BIST starts the RTL makes one more unknown access on each context macro, which the first March element overwrites. The RTL raises ``in_ready`` one core cycle later, so its start shift begins at core cycle 317 against 316, and the count from the start update to done is the same 3,408.

``make bist-grade-bad`` marks one detected fault of the sample undetected and one undetected fault detected in a copy of the grade, and the check refused exactly those two::

    DISAGREE 131936 g_bank[2].u_bank.u_sram.u_macro/clk stuck-at-0: old: grade DT own 1, RTL ND own 0; through: grade DT own 1, RTL ND own 0; final: grade DT-BIST, RTL no-difference
    DISAGREE 316772 u_flow_ctx.g_ctx[1].u_sram.u_macro/wd_in[60] stuck-at-0: old: grade ND own 0, RTL DT own 1; through: grade ND own 0, RTL DT own 1; final: grade no-difference, RTL DT-BIST
    bist check: 118 agree, 2 disagree

The record check was seen failing too: a grade with one credited fault turned to no difference made ``make bist-grade-record`` stop on the difference from the committed record.

Replay on the RTL (``make rtl-replay rtl-replay-mutant rtl-replay-fill-ready``), with the chain cells mapped to 12,335 RTL register bits:

=============================  ==========  ==========  ========  ========================
RTL, functional inputs         compared    mismatches  unknown   result
=============================  ==========  ==========  ========  ========================
release, unknown               76,772,525  0           161,566   no mismatch
release, filled with 0         76,772,525  0           0         pass
release, filled with 1         76,772,525  0           0         pass
release, filled at random      76,772,525  0           0         pass
release, only ready inputs 1   76,772,525  0           2,271     no mismatch
mutant (bank 1 bit 118)        76,772,525  1,239       161,566   caught in 1,220 patterns
=============================  ==========  ==========  ========  ========================

Record atpg_01 left the RTL's unknowns in the port queues untraced. With only ``out_ready`` and ``free_ready`` set to 1 and every other functional input unknown, all 159,295 unknowns of the egress and free-notice queues (``head``, ``count``, ``port_valid`` and ``full``) go, and the 2,271 left sit in ``u_ingress.count`` and ``u_ingress.ready``, behind ``in_valid``. The cause is the RTL's four-state arithmetic, not a difference from the gates. With ``out_ready`` unknown, ``pop = out_ready && (count != 0)`` is unknown whenever the queue holds an entry. The RTL then computes ``count + staged - pop`` as a wholly unknown word, since a Verilog operator with one unknown operand bit gives every bit unknown, while the netlist's adder knows the bits in which both outcomes agree. In the same way the RTL reads ``slot_word[next_read*128 +: 128]`` with a partly unknown index as all unknown, where the gates' multiplexer tree gives every bit in which the candidate slots agree. ``port_valid``, ``full`` and the head copy follow from those. The ingress queue does the same behind ``in_valid``. ``make rtl-replay-bad`` failed on a pattern set with one expected bit inverted and stopped the map on a test description with a chain cell renamed.

Record atpg_01 gave 4,911,955 tester cycles for release 1.2, where the STIL writer and the integration notes give 4,911,956. The record's figure came from an earlier version of the report script, whose setup count was one cycle short. Both now count 9 cycles of ``test_setup``, and this record takes its figures from the report and the STIL file of the run: 4,891,031 tester cycles for release 1.3, 1,557 of them for the integrity step and 4,889,474 for the scan patterns, 48.9 ms in all at 100 MHz.

The self-tests (``make atpg-test``, ``make stil-test``) pass, and each wrong-answer case fails, the new tester-order cases among them.

Not run or not covered
----------------------

- Transition faults. Capture is one pulse of the 10 ns shift clock.
- The BIST grade is zero-delay and rests on two read models of uncharacterized macros. Its 40 faults with an unknown readout are not credited, although any fixed power-up content would fail them on a part.
- Shared BIST runs were checked against alone runs for a sample of 60 shared-kind faults under both models, not for all 4,256.
- The serial grade stops at the rule (300 patterns in a row with nothing new), so faults that only a later pattern would show stay SP-ND or SG-PT. Its cross-check replays a sample, not every claim.
- The forced-fault samples hold 240 capture and integrity claims, 42 serial-grade claims and 120 BIST claims of 328,944 representatives, and the RTL mutant run has one mutant.
- The grades and the cross-check ran on the working build w13 and the builds of the two grades, whose netlist and patterns have the checksums of run full10's, and not inside ``make signoff``.
- The generator's own capture simulation keeps a clock-gated flop known where its enable is unknown, as the serial grade did before the cross-check found it. Its detection claims could be optimistic for faults that leave a clock-gate enable unknown. The capture sample of the forced-fault check found no such case, and the generator was left unchanged for this release.
- The derivative's figures are upper bounds on the classes of this record. No remedy was designed or simulated.
