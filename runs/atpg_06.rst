atpg_06: production test of release 2.4, and the attempts at its coverage
=========================================================================

Release 2.4 is release 2.2's routed layout with the crosstalk ECO (run xtalk_05), whose 23 hold buffers and 2,581 resized cells change the netlist, so its production test is made again on it with release 1.3's generator, limits and grading rules. Every figure below comes from the working build, whose DEF (sha256 ``a9cf8a86f59dae52…``) runs full15 and full16 made again from clean checkouts. Record atpg_05 gave release 2.2's production test at 97.05% (scan test) and 98.47% (production test), under release 1.3's 97.09% and 98.54%.

Pattern set and grades
----------------------

``make atpg-patterns`` ran with 8 threads and seed 1::

    [  1231.2 s] top-off: 39081 targets, 17852 given to the generator (AB 115, RE 3405, SAT 10513, UB 1703, UM 1424, UN 9, UO 683), 4629 patterns, 31774 DT, 0 left untried by the budget (1198.0 s)
    [  1263.0 s] final grading: 6348 patterns, 200874 of 208181 DT in capture, 24787 more by the integrity shift (8.8 s)

The set has 6,348 patterns (2 chain integrity, 1,915 random, 4,431 deterministic) in 4,939,528 tester cycles (49.4 ms). The fault list has 529,852 faults, 335,638 collapsed. A first run gave the same figures, and its folder was emptied when a later make step rebuilt the model from a netlist whose date had moved, so the set was made twice.

The serial grade (``make serial-grade SERIAL_THREADS=8``) stopped after 891 patterns, the last new detection at pattern 590, and credits 1,440 scan-path faults (release 2.2: 1,435 over 634). The BIST grade ran 1,296 rows with three simulator processes in 1,345 s and gives release 2.2's verdicts: 4,256 of 4,316 macro-pin faults credited, the done limit 4,408 core cycles.

Faults blocked by the macros
----------------------------

Release 2.2's 312 faults of class UM, against release 2.1's 216, are all output faults of 156 cells whose only path to a flop or port ends at one macro input pin: 127 hold buffers and 29 repair buffers. Release 2.1's 216 are 212 faults of repair buffers and 4 of hold buffers. The rise therefore comes from hold buffers just ahead of the macro pins, not from the mends' logic, as record atpg_05 gave it. Release 2.4 has 340, with the ECO's 22 hold buffers at the write-data pins of flow-context macro 0.

Capture never observes a macro input, and the fault list keeps these faults apart from the pin's own fault, so the macro-pin grade did not reach them. Memory BIST drives the pin through them, though. ``make bist-driver-grade`` (``atpg/bist_drivers.py``) selects every UM fault whose only sink is one macro input pin, forces it on its netlist net and runs the BIST sequence alone under both read models of the macros, 680 runs on release 2.4:

======================  =========================================================
pin                     verdict
======================  =========================================================
``addr_in``             48 detected
``wd_in``               282 detected
``ce_in``               2 no difference, 2 unknown readout
``we_in``               3 unknown readout, 3 write-through only
======================  =========================================================

The 330 detected under both models go into ``atpg/grades/v2.4/bist-driver.txt``, and the report moves them, and only faults of class UM, into the production test. ``make bist-driver-report-bad`` adds a detected fault to a copy of the record and sees the report refuse it::

    report: build/atpg/v2.4/driver_bad/bist-driver.txt:337: fault 14 is DT, which a MB grade cannot move

Coverage
--------

======================================  ==============  ==============  ==============
collapsed test coverage                 release 1.3     release 2.2     release 2.4
======================================  ==============  ==============  ==============
scan test                               97.09%          97.05%          97.04%
production test, an estimate            98.54%          98.47%          98.58%
======================================  ==============  ==============  ==============

The production test meets its target with the drivers' credit, and would read 98.47% without it. The scan test stays 0.046 points under release 1.3's, 141 faults of a denominator of 298,698.

Attempts at the scan test's coverage
------------------------------------

The scan test misses by scan-path faults that the tester's shift does not show (the serial credit depends on the data that each pattern set shifts, and release 2.1's set gave 1,647) and by targets that the generator gives up on.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - attempt
     - faults
     - scan test
     - time
   * - serial grade of release 2.2's set with a stop rule of 1,500 patterns, 6,091 graded, last new detection at pattern 4,590
     - 1,451 against 1,435
     - 97.05%
     - 6,586 s on 7 threads
   * - seed 2 of the generator on release 2.4, its serial grade with the stop rule of 300
     - 9 fewer in capture (200,865), 10 more serial (1,450 over 1,036 patterns)
     - 97.04%, from the class totals
     - 983 s and 1,227 s
   * - release 2.2's 93 aborted targets at five times the detection limit (100 million), 78 new patterns
     - 93 more detected
     - 97.085%, an estimate
     - 420 s

The third was graded on its 93 targets alone, not through a whole pattern run, and even so it falls one fault short of rounding to 97.09%. A whole run with that limit would change the set, and its serial and BIST grades would have to be made again, so it was not taken. The serial grade is paced by one word of six slow faults, so more threads do not shorten it, and the stop rule of 1,500 runs nearly the whole set, about two hours. The other undetected classes (UB, UO, UN, UM, RE) are proofs under the test protocol, and no budget or limit changes them: the budget left no target untried.

What was not run
----------------

The forced-fault cross-check and the RTL replays were not run on release 2.4's set. Transition faults are not graded.
