atpg_01: stuck-at patterns of release 1.2 on release 1.1's routed netlist
=========================================================================

We rebuilt release 1.1's layout into an empty ``build/`` (``make flow-final`` and ``make eco-views``), made the pattern set from its routed netlist with ``make atpg-patterns`` and checked it with the targets below. The routed netlist has sha256 ``1b989de957eba1b4…``, and run full9, the clean-checkout ``make signoff`` of release 1.2, made the same netlist and the same ``patterns.txt`` and ``status.txt`` (sha256 ``d7c0f9816472740d…`` and ``70afbf5ffbd13b35…``), so the cross-check and the RTL replays of this record stand for that build.

Fault list
----------

The netlist model (``atpg/netlist_model.py``) reads the routed netlist and the chain description, builds the capture cycle under the test constants (``test_mode`` 1, ``scan_en`` 0, ``rst_n`` and ``trst_n`` 1) and checks every chain cell against the description. The two reset synchronizers settle to constants with the resets held high, and the macros' read data and the functional inputs are unknown. Fill, tap and decap cells (113,612) are left out.

=====================  ===========  ==========
faults                 uncollapsed  collapsed
=====================  ===========  ==========
all                    518,410      328,944
logic (graded)         422,239      241,720
scan path              58,118       51,121
clock network          27,850       26,168
macro pins             4,316        4,316
tied                   3,439        3,179
blocked by ties        2,294        2,286
unused                 154          154
=====================  ===========  ==========

A cell-local miter (``atpg/local_redundancy.py``) then proved 25,221 representatives redundant, where one net feeds two pins of a cell, in 70 s.

Pattern run
-----------

Seed 1 and 8 threads on CPUs 4 to 11, 1,271 s in all::

    [     3.5 s] targets: capture 216499 scan_path_in_capture 13182 serial 37939, 25221 proved redundant beforehand (2.1 s)
    [    21.1 s] serial: 36178 of 37939 scan path faults SP-DT (16.0 s)
    [    29.6 s] serial: 24564 of 229681 capture targets already shown by the integrity shift (8.1 s)
    [    55.5 s] random: 10688 patterns, 168920 of 205117 DT (82.35%) (24.4 s)
    [  1212.4 s] top-off: 36197 targets, 16385 given to the generator (AB 294, RE 2843, SAT 9612, UB 1678, UM 1280, UN 8, UO 670), 4333 patterns, 29462 DT, 0 left untried by the budget (1156.3 s)
    [  1239.1 s] compaction: 15021 capture patterns, 6395 kept in reverse order (25.2 s)
    [  1253.0 s] compaction: 6335 kept in forward order (13.1 s)
    [  1269.6 s] final grading: 6337 patterns, 198382 of 205117 DT in capture, 24564 more by the integrity shift (15.6 s)

A second run with the same seed and thread count, on other CPUs and beside other work, took 1,732 s and wrote byte-identical ``patterns.txt`` and ``status.txt``. The run checks its own answers: every test of the generator was confirmed by the fault simulator, and none of the 25,221 locally redundant faults nor the 6,479 faults the generator proved untestable is detected by any pattern.

Classes and coverage
--------------------

From ``make atpg-report``. Fault coverage counts over all faults, test coverage over all but the four undetectable classes (unused, tied, blocked by ties and proved redundant).

=========  =========  ===========  ==========================================================
class      collapsed  uncollapsed  meaning
=========  =========  ===========  ==========================================================
DT         210,172    384,258      detected by capture patterns (24,564 by the integrity shift)
SP-DT      36,178     42,263       scan path, detected by the integrity shift
SP-CA      12,774     13,542       scan path that leaves shifting alone, detected in capture
CK-DT      26,131     27,786       clock network, detected by the integrity shift
PT         1,137      1,239        possibly detected, seen only as unknown
UM         208        676          blocked by the macros' unknown read data
MP         4,316      4,316        macro pins
UB         1,625      3,867        needs a functional input
UO         670        1,671        seen only at a functional output
UN         8          16           needs a flop outside the chains
AB         244        378          aborted at the generator's pinned limits
SP-ND      1,761      1,897        scan path, not shown by the integrity shift
CK-ND      37         64           clock network, not detected
UU         154        154          unused (undetectable)
TI         3,179      3,439        tied (undetectable)
BL         2,286      2,294        blocked by ties (undetectable)
RE         28,064     30,550       proved redundant (undetectable)
=========  =========  ===========  ==========================================================

::

    fault coverage 86.72%, test coverage 96.61% (collapsed)
    fault coverage 90.25%, test coverage 97.07% (uncollapsed)

Tied faults come from ``test_mode`` (3,079), the held resets and the settled synchronizers (63), and 37 tie cells of the netlist; blocked faults almost all from ``test_mode`` (2,273). ``make atpg-report`` lists every source.

By unit (collapsed):

==========  ======  ========  =======  ======  ==================================================
unit        faults  detected  fault %  test %  largest groups not detected
==========  ======  ========  =======  ======  ==================================================
bank0 to 5  21,510  18,660    86.55    95.95   534 macro pins, about 115 PT and 55 to 98 SP-ND each
            to      to        to       to
            21,763  18,956    87.16    96.32
flow_ctx    25,807  22,381    86.72    93.78   1,112 macro pins, 243 PT, 82 UM
probe       69,898  59,343    84.90    99.15   358 SP-ND, 148 AB
sequencer   63,287  56,927    89.95    99.51   232 SP-ND, 49 AB
egress      15,396  13,254    86.09    96.99   258 UO, 114 SP-ND
config      9,402   9,240     98.28    99.98
ingress     4,264   2,474     58.02    58.03   1,375 UB, 390 SP-ND
free        3,219   2,828     87.85    95.25   66 UO, 33 SP-ND, 25 UB
scan        1,576   1,437     91.18    91.18   131 SP-ND
reset_sync  1,394   498       35.72    74.89   149 PT, 8 UN, 8 CK-ND
clock       1,366   1,339     98.02    98.02   27 CK-ND
mbist       1,252   1,200     95.85    98.44   14 UM
tap         868     802       92.40    97.69   13 UO
ports       608     75        12.34    12.40   328 UO, 198 UB
aging       440     425       96.59    100.00
reset       106     98        92.45    100.00
sync        87      84        96.55    98.82
==========  ======  ========  =======  ======  ==================================================

Patterns and tester time: 6,337 patterns (2 chain integrity, 2,167 random, 4,168 deterministic), 78,166,895 unload bits of which 1,067,021 are masked, and 4,911,955 tester cycles, 49.1 ms at the 100 MHz shift.

Resets
------

The groups come from ``atpg/fault_groups.py`` on the model, uncollapsed:

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 30

   * - group
     - faults
     - detected
     - test %
     - not detected
   * - reset-register outputs and their buffer trees
     - 4,792
     - 4,769
     - 99.87
     - 3 PT, 3 UB (17 RE)
   * - logic behind the reset registers
     - 35,366
     - 35,148
     - 99.98
     - 3 PT, 3 UB (212 RE)
   * - ``rst_n`` to the reset registers
     - 110
     - 48
     - 88.89
     - 55 TI, 1 BL, 6 UN
   * - gates on ``in_ready``, ``out_valid``, ``free_valid``
     - 70
     - 13
     - 30.95
     - 23 TI, 5 BL, 29 UO
   * - TAP logic behind ``trst_n``
     - 94
     - 32
     - 62.75
     - 37 TI, 6 BL, 6 UN, 13 UO
   * - reset-synchronizer flops outside the chains
     - 40
     - 0
     - 0.00
     - 16 TI, 6 BL, 10 UN, 8 CK-ND

Groups short of 98%
-------------------

Test coverage is 96.61%, under the usual bar of 98%. The 10,006 collapsed faults not detected, by cause, with what would raise each group:

- 4,316 macro pins (MP). The macros are black boxes, and a fault on a pin itself shows only inside the macro. Memory BIST tests the macros, and an observe flop on each input pin's own branch would take the input side.
- 1,761 scan-path faults that the two integrity patterns do not show (SP-ND): 1,627 scan-enable pins of scan cells stuck at 0 and 131 branches of the scan-enable tree. 390 of them sit in the ingress slots, whose data inputs come from ``in_data``. A serial grade of more patterns than the two integrity ones, or a known value on those cells' data inputs in shift, would raise them.
- 1,625 faults that need a functional input (UB), mostly the ingress slots and the port buffers, and 670 seen only at a functional output (UO). A wrapper cell on each functional port would take them, or a chip-level test.
- 1,137 faults seen only as unknowns (PT) and 208 blocked by the macros' read data (UM), in the banks, the flow-context wrapper and the reset synchronizers. A test-mode gate on each macro read bit would break those unknowns.
- 244 faults aborted at the generator's pinned limits (AB), mostly in the probe unit. A larger limit would decide them.
- 37 clock-network faults (CK-ND), 8 faults that need the synchronizer flops (UN).

Checks
------

Replay on the routed netlist, from the STIL file (sha256 ``11e8739df0bb8a10…``, 6,337 patterns, 163 MB) through the data that ``atpg/stil.py`` makes from it, at 2 jobs::

    replay parallel: patterns 6337 failed 0 compared 77099874 mismatches 0 unknown 0 masked_known 0 load_errors 0, 1353 s, 214 ms a pattern
    REPLAY PASS parallel

The serial replay shifted the two integrity patterns and patterns 2 to 9 and 6,329 to 6,336 through the scan ports at the test description's timing: 219,034 ``scan_out`` bits compared, 0 mismatches, 0 unknown, 0 masked bits known. The compared bits equal the unmasked unload bits of the pattern set, and all 1,067,021 masked bits simulate to unknown, so the generator's masks are no wider than the four-state netlist needs. ``make replay-bad`` inverts one expected bit of pattern 2 in a copy of the STIL file, and both modes failed on exactly that bit (chain 5, position 770). Two runs by hand saw the other counters fire: one known expected bit turned to X gave one masked bit known in both modes, and one masked bit turned to L gave one unknown on an unmasked bit, which fails the replay.

The STIL file reads back into exactly ``patterns.txt`` (``ROUNDTRIP PASS 6337 patterns``).

Forced-fault cross-check (``make fault-check``, seed 1, 240 faults from 21 strata, 4 capture parts and 1 serial part on 4 CPUs)::

    fault sample: 240 faults from 21 strata, 24 claimed undetected, seed 1, in build/atpg/check/run/sample.txt
    POSSIBLY fault 19385 _18353_/B1 stuck-at-1 (bank5, claim PT pattern 10): unknown only in 238 patterns, first 10
    POSSIBLY fault 103659 g_bank[1].u_bank.u_sram._1155_/B1 stuck-at-1 (bank1, claim PT pattern 2480): unknown only in 2 patterns, first 2480
    POSSIBLY fault 335999 u_ingress.g_slot[1].u_gate.u_icg/SE stuck-at-1 (ingress, claim PT pattern 2): unknown only in 5522 patterns, first 2
    POSSIBLY fault 336975 u_ingress.g_slot[2].u_gate.u_icg/SE stuck-at-1 (ingress, claim PT pattern 4): unknown only in 5566 patterns, first 4
    POSSIBLY fault 437334 u_probe.p3_bucket1[3]$_DFF_P_/SE stuck-at-0 (probe, claim SP-ND): serial start X unknown only in pattern [0, 1]
    POSSIBLY fault 515260 u_sequencer.staged_context[24]$_DFF_P_/SE stuck-at-0 (sequencer, claim SP-ND): serial start X unknown only in pattern [0, 1]
    fault check: sample 240, claimed undetected 24 replayed on 6335 capture patterns, capture jobs 152197 (88390 taken from the fault-free capture), serial runs 88, agree 240, disagree 0, missing 0, possibly 6, fault-free capture patterns 6335 clean of 6335, 1316 s
    FAULT CHECK PASS

The sample holds every class present: 143 faults detected in capture, 6 detected by the integrity shift, 14 scan-path faults detected in capture, 30 SP-DT and 23 CK-DT faults replayed serially (clock faults from a chain of zeros and from a chain of ones), and 24 faults claimed undetected (2 each of AB, CK-ND, PT, PT and RE on the scan path, RE, SP-ND and UB, 1 each of the other classes), each forced on all 6,335 capture patterns and, where it lies on the scan path, serially. Every claim agrees, with no disagreement to explain. The six faults reported as possibly detected are claims of PT and SP-ND, and the replay saw exactly what those classes say: unknowns on unmasked bits and no mismatch. The two SP-ND faults, scan-enable pins stuck at 0, show unknowns from the unknown start state of the serial run, which is why the two integrity patterns leave them undetected.

Each input-pin fault is forced on a wire of its own inside a copy of the cell's model, so only that pin of that instance sticks, and each output-pin or port fault on the net it drives. The capture jobs force the chain flops to the load and take one capture pulse; a job whose site already holds the stuck value in the fault-free capture, or whose fault changes no chain flop's data input and reaches no clock, set or reset, takes the fault-free capture instead (88,390 jobs), which the bench was seen to give identical results with and without on 215 jobs. The macro models ignore their inputs, so the one macro-pin fault of the sample holds trivially.

``make fault-check-bad`` copies the claims with one detected fault marked undetected and one undetected fault marked detected, and the check refused both, on a set of 1,748 random patterns made while the generator's set was not yet there. It was not repeated on the release's patterns, where the undetected replay takes about 25 minutes on one core.

Earlier runs of the check did not reach the end. One on 4 cores was stopped at 58% of its jobs for lack of time, and two were stopped by a memory guard of ours, which ends the check when free memory falls under 2.5 GB and later 1.5 GB, while run full9 ran its DRC and its 8-job replay beside them. None of them had found a disagreement. The run above had 9 cores after full9 ended, beside the CI dry run ci7 for its first 11 minutes, and took 22 minutes.

Replay on the RTL (``make rtl-replay rtl-replay-mutant``), with the chain cells mapped to 12,335 RTL register bits:

=============================  ==========  ===========  ========  ====================
RTL, functional inputs         compared    mismatches   unknown   result
=============================  ==========  ===========  ========  ====================
release, unknown               77,099,874  0            162,390   no mismatch
release, filled with 0         77,099,874  0            0         pass
release, filled with 1         77,099,874  0            0         pass
release, filled at random      77,099,874  0            0         pass
mutant (bank 1 bit 118)        77,099,874  1,229        162,390   caught in 1,214 patterns
=============================  ==========  ===========  ========  ====================

The unknowns of the RTL with unknown inputs all sit in the port queues behind ``out_ready`` and ``free_ready`` (``u_egress.head`` 114,815 bits, ``u_free.head`` 29,185, and their counts, valid and full flags), which the RTL's four-state simulation leaves unknown where the netlist's gates give known values. We did not trace why. With the inputs filled the RTL knows every bit and matches. ``make rtl-replay-bad`` failed on a pattern set with one expected bit inverted and stopped the map on a test description with a chain cell renamed, as it must.

The self-tests (``make atpg-test``, ``make stil-test``) pass, and each of their wrong-answer cases fails.

Not run or not covered
----------------------

- Transition faults. Capture is one pulse of the 10 ns shift clock.
- The serial grade runs only the two integrity patterns, as the protocol has it, so scan-path faults that only a varied shift state would show stay SP-ND.
- The forced-fault cross-check samples 240 of 328,944 representatives, and the RTL mutant run has one mutant.
- The check that no fault proved untestable by the generator is detected has not been seen to fail on a bad input, since the generator could not be made to give a wrong answer there cheaply. The redundancy check has (a detected fault marked redundant fails the run).
