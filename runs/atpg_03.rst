atpg_03: production test of release 2.0 on its own routed netlist
=================================================================

Release 2.0 is a new layout of release 1.1's design, so its production test is made again on the new routed netlist, with release 1.3's generator, limits and grading rules unchanged. The pattern set, the STIL file, the report, the hand-off test description, the replays, the untestable check and both grades read release 2.0's views and chain description through the release variables of the Makefile's ATPG block, and the STIL file and the test description go into ``build/v2/views``. Every figure below comes from the working build of the frozen flow (commit c85a631, DEF sha256 ``d4099bee6a6d4b9e…``), whose routed netlist ``6_final.v`` has sha256 ``0337e1ff6fdfa043…``, view netlist ``56f26a327387625e…`` and chain description ``27bb706969d833b9…``. Run full12 made the same set again from a clean checkout (below).

Fault list
----------

=====================  ===========  ==========  ===========  ==========
faults                 release 1.3              release 2.0
---------------------  -----------------------  -----------------------
class                  uncollapsed  collapsed   uncollapsed  collapsed
=====================  ===========  ==========  ===========  ==========
all                    518,410      328,944     510,268      328,112
proved redundant (RE)  (28,227 collapsed)       31,608       28,718
=====================  ===========  ==========  ===========  ==========

The chains hold the same 12,335 cells, 770 to 771 a chain. Release 2.0 is synthesized afresh from the patched RTL and carries 2,297 hold cells and 631 clock-tree buffers against release 1.1's 3,868 and 705, so its gate mix differs.

Pattern set
-----------

``make atpg-patterns`` ran on CPUs 0 to 11 with 8 threads and seed 1, the thread count of the make default, so that ``make signoff`` makes the same set, in 1,522 s beside a sign-off run::

    [    33.8 s] random: 7872 patterns, 165222 of 203999 DT (80.99%) (12.4 s)
    [  1485.0 s] top-off: 38777 targets, 17258 given to the generator (AB 110, RE 3107, SAT 10231, UB 1674, UM 1459, UN 8, UO 669), 4592 patterns, 31788 DT, 0 left untried by the budget (1450.5 s)
    [  1509.3 s] compaction: 6070 kept in forward order (8.3 s)
    [  1520.8 s] final grading: 6072 patterns, 197010 of 203999 DT in capture, 24653 more by the integrity shift (10.7 s)
    [  1520.9 s] redundancy check: none of the 25611 faults proved redundant is detected
    [  1520.9 s] untestable check: none of the 6917 faults the generator proved untestable is detected

The set has 6,072 patterns (2 chain integrity, 1,686 random, 4,384 deterministic), ``patterns.txt`` sha256 ``8441571ace1433cc…``, ``status.txt`` ``2035d7ec070e4d4c…`` and the STIL file ``507fbb8cf3d0cdd9…``. It takes 4,688,362 tester cycles (46.9 ms at 100 MHz), against 4,891,031 for release 1.3's 6,310 patterns.

Scan-path faults over the tester's shift
----------------------------------------

``make serial-grade`` ran with 8 threads on CPUs 0 to 11 in 754 s. Its targets are the 2,402 scan-path faults that the status leaves undetected: 1,995 SP-ND, 391 UB, 11 RE and 5 PT. It unloaded 452 patterns before 300 in a row detected nothing new::

    serial-patterns faults 2402 dt 1485 pt 515 nd 402 graded 452 last_pattern 451 stopped_by_rule 1 words 39 heavy_faults 9 gated_flops 6919 captures 17316 node_cycles 257658300360 setup_seconds 1.30 seconds 753.87

1,485 collapsed faults (1,600 uncollapsed) move from SP-ND to SP-TS, against 1,275 in release 1.3. The ingress slots give 777 targets, 393 SG-PT and 384 SG-ND, as in release 1.3, since their functional data come from ``in_data``. None of the 11 RE faults is detected in shift. ``make serial-grade-record GRADE_UPDATE=1`` wrote ``atpg/grades/serial.txt`` with the checksums of the view netlist and ``patterns.txt``. The grade draws its curve with matplotlib, which was installed on this machine by hand, since no project file installs it.

Memory BIST on the macro pins
-----------------------------

``make bist-grade`` ran on release 2.0's routed netlist and chain description, 1,296 runs of one compile with three simulator processes on CPUs 12 to 14. The verdicts are those of release 1.3 pin for pin: 4,256 of 4,316 macro-pin faults credited under both read models, the 20 ``clk`` faults and the 20 ``ce_in`` and ``we_in`` faults stuck at 0 with an unknown readout, 10 ``we_in`` stuck at 1 detected under the write-through model alone, and 10 ``ce_in`` stuck at 1 with no difference. ``make bist-grade-record GRADE_UPDATE=1`` wrote ``atpg/grades/bist.txt`` with the checksum of the new routed netlist. The grade's cross-check on the release RTL and its bad case::

    bist check: 120 agree, 0 disagree
    bist check: 118 agree, 2 disagree
    bist-grade-bad: the check refused both spoiled claims

Coverage
--------

``make atpg-report`` read both new records, whose checksums match the build::

    faults 510268 uncollapsed, 328112 collapsed
    scan test: fault coverage 86.88%, test coverage 97.02% (collapsed)
    production test, estimate: fault coverage 88.18%, test coverage 98.47% (collapsed)
    moved to MB by its grade: 4256 (MP 4256)
    moved to SP-TS by its grade: 1485 (SP-ND 1485)

==========================================  =========  =========  ===========  ===========
test                                        test %     fault %    test %       fault %
                                            collapsed  collapsed  uncollapsed  uncollapsed
==========================================  =========  =========  ===========  ===========
release 1.3 scan test                       97.09      87.10      97.41        90.51
release 1.3 production test (estimate)      98.54      88.40      98.29        91.33
release 2.0 scan test                       97.02      86.88      97.55        90.39
release 2.0 production test (estimate)      98.47      88.18      98.45        91.22
==========================================  =========  =========  ===========  ===========

Both collapsed test coverages fall 0.07 points below release 1.3's, so release 2.0 misses the job's requirement that they not fall, by about 200 collapsed faults each. Uncollapsed, both rise (scan test 97.55% against 97.41%, production test 98.45% against 98.29%). The production test stays over the 98% bar, as an estimate resting on the macro models. By class, collapsed, against record atpg_02:

======  ===========  ===========  ======  ===========  ===========
class   scan 1.3     scan 2.0     change  prod. 1.3    prod. 2.0
======  ===========  ===========  ======  ===========  ===========
DT      210,167      208,900      -1,267  210,167      208,900
SP-DT   36,178       35,921       -257    36,178       35,921
SP-CA   12,774       12,763       -11     12,774       12,763
CK-DT   26,131       25,996       -135    26,131       25,996
SP-TS   1,275        1,485        +210    1,275        1,485
MB      0            0            0       4,256        4,256
PT      1,137        1,132        -5      1,137        1,132
UM      208          380          +172    208          380
MP      4,316        4,316        0       60           60
UB      1,628        1,621        -7      1,628        1,621
UO      670          669          -1      670          669
UN      8            8            0       8            8
AB      83           72           -11     83           72
SP-ND   486          510          +24     486          510
CK-ND   37           38           +1      37           38
UU      154          152          -2      154          152
TI      3,179        3,318        +139    3,179        3,318
BL      2,286        2,113        -173    2,286        2,113
RE      28,227       28,718       +491    28,227       28,718
all     328,944      328,112      -832    328,944      328,112
======  ===========  ===========  ======  ===========  ===========

Eight classes move by more than 50 faults.

- DT (-1,267) and RE (+491). The fault list is 832 collapsed faults shorter, with 1,571 fewer hold cells and 74 fewer clock-tree buffers, and 491 more faults are proved redundant: 390 more by the local redundancy check (25,611 against 25,221) and 101 more by the generator (3,107 against 3,006). Both shrink the detected class.
- SP-DT (-257) and SP-TS (+210). The integrity shift detects fewer scan-path faults, nearly all scan-enable pins stuck at 0, which show in that shift only where a cell's functional data differ from its scan data, so they follow the chains' new order. The serial grade recovers 210 more of them than in release 1.3, and SP-ND rises by 24.
- CK-DT (-135). The clock network has fewer cells.
- UM (+172). Not traced cell by cell on this layout. On a trial layout of the same flow, 300 of 332 UM faults sat on cells that drive a macro input pin alone, hold cells and repair buffers, whose faults act as the pin's own, but which the BIST grade does not take, since the fault model keeps them apart from the macro-pin class.
- TI (+139) and BL (-173). Together they fall by 34. On the trial layout the shift came from the AO32 gates that select test data around the macros under ``test_mode``, where the new synthesis put ``test_mode`` on another input.

The 0.07-point fall comes from these moves: fewer detected faults on the cells that the new layout no longer has, and more faults left blocked by the macros. Raising it back would need the BIST grade to credit the cells that drive a macro pin alone, which the pinned rules do not, or a layout with fewer such cells.

Checks
------

The STIL file reads back into exactly ``patterns.txt``, and ``make atpg-untestable-check`` passes. The replay of the whole set on the routed netlist and of 18 patterns through the scan ports ran in run full12 (README). The replays on the RTL:

``make rtl-replay rtl-replay-mutant`` replayed the set on the release RTL (``rtl/`` with the ECO's patch), with the chain cells mapped to its 12,335 register bits:

=============================  ==========  ==========  ========  ========================
RTL, functional inputs         compared    mismatches  unknown   result
=============================  ==========  ==========  ========  ========================
release, unknown               73,854,787  0           128,279   no mismatch
release, filled with 0         73,854,787  0           0         pass
release, filled with 1         73,854,787  0           0         pass
release, filled at random      73,854,787  0           0         pass
mutant (bank 1 bit 118)        73,854,787  1,186       128,279   caught in 1,174 patterns
=============================  ==========  ==========  ========  ========================

As in release 1.3, the unknowns of the first row come from four-state arithmetic on the unknown ``out_ready`` and ``free_ready``, and the filled runs leave none.

Not run or not covered
----------------------

- The forced-fault cross-check of the capture and integrity claims (240 faults) and of the serial grade's claims did not run to a verdict on release 2.0's set. On a trial layout of the flow, the capture part had reached 61,765 of its 152,845 jobs when it was stopped, and the whole check takes several hours of the machine beside the other runs, more than this job had left. The BIST grade's cross-check did run (120 agree). The bad cases of the forced-fault checks ran on release 1.3's set only.
- Both collapsed coverages fall 0.07 points below release 1.3's (above).
- Transition faults are not graded, the BIST grade is zero-delay on uncharacterized macro models, and the 40 macro-pin faults with an unknown readout are not credited, all as in release 1.3.
- The UM faults on cells that drive a macro input pin alone are not credited by the BIST grade, although BIST would see them as the macro pin's own faults.
