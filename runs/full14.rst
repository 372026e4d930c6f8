full14: release 2.2's make signoff from a clean checkout
========================================================

``make signoff`` ran on a clean clone of commit a962a5e with ``build/`` empty (a fresh folder under ``/var/cache``), in 45 minutes (2,711 s). It synthesized release 2.2's patched RTL, laid it out to GDS by release 2.0's flow with ``layout/config22.mk`` and release 2.2's constraint files, ran the whole sign-off, our own checks and the crosstalk analysis, and beside them made the pattern set, its report from the committed grade records, its STIL and test description, and the checks of the set. It ended with exit 0.

The synthesized netlist (sha256 ``34703278882a9aa8…``), the DEF (``e17770b79f3eb22e…``), the pattern set (``patterns.txt`` ``52025a6cb8e5e9c0…``) and the STIL file (``48f966ba1f5c4889…``) are byte for byte those of the working build on which the grades and the sign-off record ran, so the committed grade records and ``runs/signoff.csv`` fit this build.

Sign-off
--------

::

    SIGNOFF PASS tre_slice-v22: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    figures: ... bench_stress_cycles_per_descriptor=1.829 ... cell_area_um2=9478.7 ... power_mw=69.965 period_ns=1.25 setup_slack_ns=0.071972 hold_slack_ns=0.011804

The clone stood outside the folder that holds the locked limits, so the lock check did not apply here; the ``--release`` run on this build (rel8) ran it. The goals hold: cell area 9,478.7 um2 under 9,502, power 69.965 mW not over 70.15, setup at SS +72 ps in ``func`` and ``bist`` against 60 ps, and 1.829 cycles a descriptor in ``stress`` against 2.0. The exceptions check finds every one of the 20 exceptions matching a path. Mutants: 27 of 30 and 20 of 20 caught. Coverage: 99.3% of lines and 96.5% of branches. The record check compared 23 figures with ``runs/signoff.csv``.

Own checks
----------

=============================================  ==================================================================
check                                          result
=============================================  ==================================================================
``tap_reset`` on the routed netlist            BENCH PASS
reset X                                        RESET X PASS
BIST through the TAP, all ten macros           3,992 core cycles, pass
scan shift                                     16 chains, 776 to 777 cells
scan capture                                   4,496 observe bits, 0 mismatches, 0 unknown
IR at 1.25 times the larger load               1.08% (VDD, storm)
SLVT share                                     3.44% (2,188 of 63,642 cells)
floorplan and scan                             32 items pass, longest hop 52.5 um
views                                          LEF pins as the DEF, models within 1.26, 0.58 and 0.43 ps
pins and outline against release 1.1           741 shapes of 306 pins, the same
hold margin                                    worst excess 9.31 ps within 12 ps
hold cells                                     2,322 cells, 143.9 um2 (target of 157.5 um2 met)
equivalence with release 2.2's RTL             equivalent
release 2.1's runs of held context writes      22 of 22 pass
runs of the mends                              18 of 18 pass
=============================================  ==================================================================

Crosstalk
---------

The analysis ran after our own checks and printed its failure beside the gates::

    CROSSTALK FAIL: func_SS setup: slack -279.3 ps with coupling at u_probe.p3_data_hi[46]$_DFF_P_/D
    CROSSTALK FAIL: func_FF hold: slack -7.1 ps with coupling at u_flow_ctx.g_ctx[0].u_sram.u_macro/wd_in[37]
    CROSSTALK FAIL: bist_SS setup: slack -275.4 ps with coupling at u_probe.p3_data_hi[46]$_DFF_P_/D
    CROSSTALK FAIL: shift_FF hold: slack -7.1 ps with coupling at u_flow_ctx.g_ctx[0].u_sram.u_macro/wd_in[37]
    CROSSTALK FAIL: capture_FF hold: slack -7.1 ps with coupling at u_flow_ctx.g_ctx[0].u_sram.u_macro/wd_in[37]
    crosstalk analysis of release 2.2 failed its bounds (listed, not a release gate)

The router also flags one net of the clock tree at FF (``clknet_0_u_egress__0647_``), with no figure, and leaves the other 1,871 nets at reset, clock, clock-gate enable and macro-input pins under its threshold.

Production test
---------------

The pattern generator ran in 1,608 s beside the sign-off run and made the set of record atpg_05 again. The report accepted both grade records against this netlist and set::

    scan test: fault coverage 86.37%, test coverage 97.05% (collapsed)
    production test, estimate: fault coverage 87.63%, test coverage 98.47% (collapsed)
    ROUNDTRIP PASS 6309 patterns, 16 chains of 776 to 777 cells
    replay parallel: patterns 6309 failed 0 compared 77360409 mismatches 0 unknown 0 masked_known 0 load_errors 0, 659 s, 104 ms a pattern
    replay serial: patterns 18 failed 0 compared 220856 mismatches 0 unknown 0 masked_known 0 load_errors 0, 6 s, 333 ms a pattern
    pattern checks passed

Worst paths
-----------

Setup at SS, the same in ``func`` and ``bist`` (``make worst-paths``), and hold at FF in ``func``:

==============  ===========================  ======
Startpoint      Endpoint                     Slack
==============  ===========================  ======
``out_ready``   ``u_egress.head[99]``        0.0720
``out_ready``   ``u_egress.head[7]``         0.0720
``free_ready``  ``u_free.head[8]``           0.0731
==============  ===========================  ======

=================================================  ==================================================  ======
Startpoint                                         Endpoint                                            Slack
=================================================  ==================================================  ======
``u_ingress.g_slot[2].word[71]``                   ``u_ingress.g_slot[2].word[73]``                    0.0118
``g_bank[0].u_bank.u_sram.observe_wdata[68]``      ``g_bank[0].u_bank.g_slot[0].word[98]``             0.0118
``u_sequencer.s1_word[68]``                        ``u_sequencer.staged_word[70]``                     0.0119
=================================================  ==================================================  ======

The worst setup paths come in from ``out_ready`` and ``free_ready`` at their budgets, through 11 to 13 cells to the egress and free queues' head registers.

Not run
-------

``make signoff`` does not run the grades, the forced-fault cross-check or the RTL replays, which read or make their records on the working build (record atpg_05).
