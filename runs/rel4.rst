rel4: the release run of release 1.2, SIGNOFF PASS
===================================================

``signoff run signoff/tre_slice_eco.toml --release --out build/signoff/rel4`` ran on the build of run full9 (commit 7820b78), in its clean checkout beside the project, so the lock was compared too. Release 1.2 keeps release 1.1's layout and configuration, and nothing may be open at a release. Nothing was. It ran beside the last of full9's own checks and its pattern run, and took 31 minutes.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 442 s
    PASS  drc          3 of 3 items passed, 1476 s
    PASS  ir           2 of 2 items passed, 1674 s
    PASS  clocks       32 of 32 items passed, 1748 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 145 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tre_slice-eco: 31 passed; not applicable: antenna, rebuilt, levels

The figures equal those of run full9: setup slack +0.068 ns at SS, hold slack +0.008 ns at FF, 9,502.1 um2 of cells.
