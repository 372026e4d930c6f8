full16: release 2.4's make signoff from a clean checkout
========================================================

``make signoff`` ran on a clean clone of commit c7c2c85 with ``build/`` empty (a fresh folder under ``/var/cache``), beside the CI dry run ci16, in 37 minutes. It built release 2.2's layout from its patched RTL, ran the crosstalk ECO of ``crosstalk/`` on its routed database, finished the layout, ran the whole sign-off, our own checks and the crosstalk analysis, and beside them made the pattern set, its report from the committed grade records, its STIL and test description, and the checks of the set. It ended with exit 0. Run full15 did the same on 57fe4cc, before the drivers' BIST grade, in 34 minutes with the same results.

The DEF (sha256 ``a9cf8a86f59dae52…``), the pattern set (``patterns.txt`` ``1483363f940636a3…``) and the STIL file (``19fd98f433378baf…``) are byte for byte those of the working build on which the ECO's trials, the grades and the sign-off record ran.

Sign-off
--------

::

    SIGNOFF PASS tre_slice-v24: 31 passed; not applicable: antenna, rebuilt, levels
    figures: ... cell_area_um2=9493.1 ... power_mw=70.016 period_ns=1.25 setup_slack_ns=0.071972 hold_slack_ns=0.011306

The clone stood beside the locked limits, so the lock check ran. The goals hold: cell area 9,493.1 um2 under 9,502, power 70.016 mW not over 70.15, setup at SS +72 ps in ``func`` and ``bist`` against 60 ps, and 1.829 cycles a descriptor in ``stress`` against 2.0. The frozen check against release 2.2's DEF passes with 23 cells added, none removed, 2,581 resized and 107 moved. Mutants: 27 of 30 and 20 of 20 caught. The record check compared 23 figures with ``runs/signoff.csv``.

Own checks and crosstalk
------------------------

=============================================  ==================================================================
check                                          result
=============================================  ==================================================================
BIST through the TAP, all ten macros           3,992 core cycles, pass
scan shift, scan capture                       16 chains of 776 to 777 cells, 4,496 observe bits, 0 mismatches
IR at 1.25 times the larger load               1.08% (VDD, storm)
SLVT share                                     5.26% (3,350 of 63,665 cells), against 3.44% on release 2.2
floorplan and scan                             32 items pass, longest hop 52.5 um
views                                          models within 1.26, 0.58 and 0.42 ps, pins and outline as release 1.1's
hold margin                                    worst excess 9.67 ps within 12 ps
hold cells                                     2,345 cells, 145.5 um2 (target of 157.5 um2 met), 23 from the ECO
equivalence with release 2.2's RTL             equivalent
release 2.1's and the mends' runs              all pass
crosstalk                                      setup with coupling +1.1 and +4.3 ps, hold +2.6 ps, no net flagged
=============================================  ==================================================================

Pattern checks
--------------

::

    untestable check: none of 34038 faults called untestable (RE 31356, UB 1650, UM 340, UN 9, UO 683) is detected
    report: build/atpg/v2.4/driver_bad/bist-driver.txt:337: fault 14 is DT, which a MB grade cannot move
    replay parallel: patterns 6348 failed 0 compared 77836535 mismatches 0 unknown 0
    replay serial: patterns 18 failed 0 compared 221194 mismatches 0 unknown 0

A ``--release`` run started beside the replay was stopped by the kernel for lack of memory, since the replay's ten simulator processes took about 3.5 GB each, and was run again after it (run rel9).
