rel5: the release run of release 1.3, SIGNOFF PASS
===================================================

``signoff run signoff/tre_slice_eco.toml --release --out build/signoff/rel5`` ran on the build of run full10 (commit 82e5ccd), in its clean checkout beside the project, so the lock was compared too. Release 1.3 keeps release 1.1's layout and configuration, and nothing may be open at a release. Nothing was. It ran beside the replay of full10's pattern set and the forced-fault cross-check of record atpg_02, and took 32 minutes.

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 91 s
    PASS  size         2 of 2 items passed, 96 s
    PASS  structure    7 of 7 items passed, 115 s
    PASS  grid         7 of 7 items passed, 131 s
    PASS  bench        16 of 16 items passed, 235 s
    PASS  design       14 of 14 items passed, 313 s
    PASS  coverage     3 of 3 items passed, 490 s
    PASS  frozen       5 of 5 items passed, 528 s
    PASS  macros       11 of 11 items passed, 601 s
    PASS  parasitics   3 of 3 items passed, 660 s
    PASS  electrical   25 of 25 items passed, 664 s
    PASS  equiv        6 of 6 items passed, 671 s
    PASS  slack        84 of 84 items passed, 708 s
    PASS  corners      17 of 17 items passed, 727 s
    PASS  crossings    9 of 9 items passed, 786 s
    PASS  lvs          7 of 7 items passed, 896 s
    PASS  gatesim      24 of 24 items passed, 978 s
    PASS  power        4 of 4 items passed, 1263 s
    PASS  rtl          6 of 6 items passed, 1269 s
    PASS  routing      6 of 6 items passed, 1349 s
    PASS  drc          3 of 3 items passed, 1536 s
    PASS  mutants      2 of 2 items passed, 1579 s
    PASS  exceptions   3 of 3 items passed, 1741 s
    PASS  constrained  33 of 33 items passed, 1742 s
    PASS  clocks       32 of 32 items passed, 1742 s
    PASS  sdc          43 of 43 items passed, 1743 s
    PASS  ir           2 of 2 items passed, 1797 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 105 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tre_slice-eco: 31 passed; not applicable: antenna, rebuilt, levels

The figures equal those of runs full9 and full10: setup slack +0.068 ns at SS, hold slack +0.008 ns at FF, 9,502.1 um2 of cells.
