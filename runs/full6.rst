full6: make signoff from a clean checkout, SIGNOFF PASS
=======================================================

We cloned commit 7ab4ed7 into an empty folder and ran ``make signoff``
there, with ``build/`` empty. It synthesized the RTL, ran the layout to
GDS, wrote the hand-off views, ran the whole sign-off and then our own
checks, in 47 minutes on the machine's 15 cores, with a CI dry run beside it for its first 15 minutes. The layout is bit for bit
the one that run full5 recorded (route_07, the same ``6_final.def``), and
the sign-off figures equal full5's, so ``runs/signoff.csv`` was not
recorded again.

::

    PASS  bench        16 of 16 items passed, 162 s
    PASS  mutants      2 of 2 items passed, 1524 s
    PASS  drc          3 of 3 items passed, 1565 s
    PASS  ir           2 of 2 items passed, 1898 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    RESET X PASS
    BIST TAP PASS 3992 core cycles, 10 macros
    SCAN SHIFT PASS 16 chains, 769 to 774 cells
    FIGURE scan_capture patterns 4 macros 10 observe_bits 1124 compared 4496 mismatches 0 unknown 0 of 49340
    IR PASS: worst drop 1.20% within 3%, 0 unjoined macro supply pieces, all listed
    FIGURE slvt_share_pct 3.53 (2218 of 62745 cells, limit 25%)
    check_floorplan: PASS (32 items)
    LEF PINS PASS: every pin has the same name, layer and shapes in the LEF and the DEF
    MODEL PASS: 19 figure groups of .../tre_slice_slow.lib within 3.0 ps of the block
    FIGURE hold_buffers 3574
    own checks passed

The lock check has nothing to compare in a clone that stands outside the
project's parent folder, so it reads not applicable here. It passed in the
working tree before the clone (``signoff lock``) and in run full5.

Beside full4
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - full4 (route_05)
     - full6 (route_07)
   * - checks passed
     - 29
     - 28 (lock not applicable)
   * - setup at SS, func and bist
     - +0.067 ns
     - +0.068 ns
   * - setup at SS, capture
     - +3.95 ns
     - +3.87 ns
   * - hold at FF, every mode
     - +0.0115 ns
     - +0.0080 ns
   * - clock-pin slew at TT
     - 30.7 ps
     - 35.5 ps
   * - clock skew, port skew
     - 29 ps, 17 ps
     - 31 ps, 17 ps
   * - IR drop, sign-off workload
     - 0.48%
     - 0.46%
   * - IR drop of our check, 1.25 times
     - 1.30% (default activity)
     - 1.20% (simulated activity)
   * - placed cells, cell area
     - 68,151, 9,922.4 um2
     - 62,745, 9,499.4 um2
   * - hold buffers
     - 8,995
     - 3,574
   * - synthesized cells, as sign-off counts them
     - 48,948
     - 48,118
   * - mutants
     - 27 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - power on the workload at TT
     - 70.3 mW
     - 70.1 mW
   * - scan chains
     - 770 to 771
     - 769 to 774

The clock slew rose by 5 ps and stays well inside 60 ps. Nothing failed,
and no pending row was needed. The hold report and the parasitics
comparison ran as part of the own checks, on sign-off's FF parasitics of
this run (run hold_02).
