atpg_05: production test of release 2.2 on its own routed netlist
=================================================================

Release 2.2 is a new layout of the RTL of its mends, so its production test is made again on its routed netlist, with release 1.3's generator, limits and grading rules unchanged. Its build folders and grade records are release 2.2's own (``build/atpg/v2.2``, ``atpg/grades/v2.2``). Every figure below comes from the working build of the released flow, whose DEF (sha256 ``e17770b79f3eb22e…``) run full14 made again from a clean checkout. Its routed netlist ``6_final.v`` has sha256 ``38f298684b4549a2…`` and the view netlist ``686780981ece404e…``.

Fault list
----------

=====================  ===========  ==========  ===========  ==========
faults                 release 2.1              release 2.2
---------------------  -----------------------  -----------------------
class                  uncollapsed  collapsed   uncollapsed  collapsed
=====================  ===========  ==========  ===========  ==========
all                    530,198      335,613     529,760      335,606
=====================  ===========  ==========  ===========  ==========

The chains hold 12,431 cells, 776 to 777 a chain. Release 2.2 carries 34 more registers than release 2.1 and 2,322 hold cells against 3,217, so its fault list is about as long.

Pattern set
-----------

``make atpg-patterns`` ran on CPUs 4 to 11 with 8 threads and seed 1, the make defaults that ``make signoff`` uses::

    [  1461.6 s] top-off: 39053 targets, 17834 given to the generator (AB 115, RE 3406, SAT 10522, UB 1703, UM 1396, UN 9, UO 683), 4602 patterns, 31763 DT, 0 left untried by the budget (1424.3 s)
    [  1488.4 s] compaction: 6307 kept in forward order (8.9 s)
    [  1501.4 s] final grading: 6309 patterns, 200859 of 208149 DT in capture, 24787 more by the integrity shift (12.4 s)
    [  1501.5 s] redundancy check: none of the 27951 faults proved redundant is detected
    [  1501.5 s] untestable check: none of the 7197 faults the generator proved untestable is detected

The set has 6,309 patterns (2 chain integrity, 1,910 random, 4,397 deterministic), ``patterns.txt`` sha256 ``52025a6cb8e5e9c0…`` and STIL ``48f966ba1f5c4889…``. It takes 4,909,186 tester cycles (49.1 ms at 100 MHz), against 4,829,054 for release 2.1's 6,222 patterns, and masks 1,066,770 of 78,427,179 unload bits.

Scan-path faults over the tester's shift
----------------------------------------

``make serial-grade SERIAL_THREADS=8`` ran on CPUs 4 to 11 in 976 s. It unloaded 634 patterns before 300 in a row detected nothing new, the last new one at pattern 333, where release 2.1's stopped at 1,543::

    serial-patterns faults 2427 dt 1435 pt 582 nd 410 graded 634 last_pattern 633 stopped_by_rule 1 words 39 heavy_faults 6 gated_flops 6943 captures 23441 node_cycles 247451006628 setup_seconds 1.42 seconds 976.12

1,435 collapsed faults move from SP-ND to SP-TS, against 1,647 in release 2.1 and 1,485 in release 2.0. The grade's curve was not drawn for this release.

Memory BIST on the macro pins
-----------------------------

``make bist-grade`` ran 1,296 rows on release 2.2's routed netlist with three simulator processes on CPUs 12 to 14 in 1,737 s. The fault-free run reads done 3,408 core cycles after the start, as in release 2.1, so the done limit stays at 4,408. The verdicts are release 2.1's pin for pin: 4,256 of 4,316 macro-pin faults credited under both read models, 40 with an unknown readout, 10 ``we_in`` stuck at 1 detected under the write-through model alone and 10 with no difference. The 120 faults run alone agree with the shared runs.

Coverage
--------

The report read both new records, whose checksums match the build, and ``make atpg-compare`` held it against release 2.0's figures::

    faults 529760 uncollapsed, 335606 collapsed
    scan test: fault coverage 86.37%, test coverage 97.05% (collapsed)
    production test, estimate: fault coverage 87.63%, test coverage 98.47% (collapsed)
    release 2.2's collapsed test coverage is not below release 2.0's

Both are 0.04 points under release 2.1's (97.09% and 98.51%) and under release 1.3's (97.09% and 98.54%, by 0.04 and 0.07 points). Seven classes move by more than 50 collapsed faults against release 2.0:

=======  ============  ============  ============  ==================================================================
class    release 2.0   release 2.1   release 2.2   cause
=======  ============  ============  ============  ==================================================================
DT       208,900       213,637       212,709       the larger netlist than release 2.0's; fewer hold cells than release 2.1's
RE       28,718        30,779        31,357        more faults proved redundant on the larger netlist
CK-DT    25,996        26,408        26,492        the clock tree and 34 more clock pins
SP-DT    35,921        (not listed)  36,276        more scan cells and their scan paths
SP-CA    12,763        12,882        12,937        more scan cells, whose scan-path faults capture also shows
UM       380           216           312           faults blocked by the macros, with the mends' logic at the banks' inputs
SP-ND    510           (not listed)  578           the serial grade credits fewer scan-path faults than release 2.1's
=======  ============  ============  ============  ==================================================================

The causes are read from the class totals and the netlists' cell counts; the faults were not traced one by one.

Forced-fault cross-check
------------------------

After the release was marked, ``make fault-check CPUS=0-7 SERIAL_THREADS=8`` ran on the build of run full14, whose netlist and pattern set are the working build's byte for byte. The capture and integrity part replayed its 239 sampled faults, 24 of them claimed undetected, on the 6,307 capture patterns in 2,225 s::

    fault check: sample 239, claimed undetected 24 replayed on 6307 capture patterns, capture jobs 151525 (74132 taken from the fault-free capture), serial runs 87, tester-order runs 0, agree 239, disagree 0, missing 0, possibly 6, fault-free capture patterns 6307 clean of 6307, 2225 s
    FAULT CHECK PASS

The serial part ran the serial grade again in that build and shifted 40 sampled faults of it (30 SG-DT, 5 SG-ND, 5 SG-PT) through the scan ports in the tester's order, over every pattern up to 633, in 1,109 s::

    fault check: sample 40, claimed undetected 0 replayed on 6307 capture patterns, capture jobs 0 (0 taken from the fault-free capture), serial runs 0, tester-order runs 40 through pattern 633, agree 40, disagree 0, missing 0, possibly 5
    FAULT CHECK PASS

The possible ones are claims of PT, SP-ND and SG-PT faults whose forced runs show only unknowns where the claim expects them. The make target then stopped at the BIST part, which needs the BIST grade's own results and that build had only read its record, so ``make bist-grade-check`` ran on the working build, where the grade ran::

    bist check: 120 agree, 0 disagree

Every claim class, capture and integrity, serial and BIST, has reached its verdict on release 2.2, with no disagreement.

What was not run
----------------

The RTL replays (``make rtl-replay rtl-replay-mutant``) were not run on release 2.2's set. Transition faults are not graded, as before.
