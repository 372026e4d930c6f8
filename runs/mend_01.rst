mend_01: the runs of release 2.2's mends, on release 2.1 and on release 2.2
===========================================================================

Five faults of release 2.1's RTL were reported with the inputs that show them, each legal by *tre_slice interface*. Each mend is a patch of its own in ``mend/`` (*Release 2.2 mends and their testbench runs*), and each has a testbench run written from the interface that must fail on release 2.1 and pass on release 2.2. Four runs work at the ports and join the sign-off bench's copy, and ``command_skew`` holds one synchronizer back from inside the design in a copy of its own. The runs take the table bank count from ``+define+TRE_TB_BANKS``. The runs on release 2.2 below are those of the released RTL, with the aging mend's due-range compare, on the working build, with the bench pinned to four CPUs.

On release 2.1
--------------

``make v22-mend-before`` builds the bench on release 2.1's RTL at 6 and 10 banks and requires every run to end in BENCH FAIL::

    release 2.1 before flush_row255: BENCH FAIL: ... BIST flush, rows 254 and 255 of every bank: handle 50000017 (flow 75 seq 0047f00a len 100 flags 000000) not freed
    release 2.1 before10 flush_row255: BENCH FAIL: ... handle 50000027 (flow 83 seq 084fe80a len 100 flags 000000) not freed
    release 2.1 before aging_wrap: BENCH FAIL: ... AGE_LIMIT ffc0 at one tick a cycle: 24 of 24 rows not evicted within 1,024 cycles of reaching it ...
    release 2.1 before10 aging_wrap: BENCH FAIL: ... 24 of 24 rows not evicted within 1,024 cycles of reaching it ...
    release 2.1 before tdo_trst: BENCH FAIL: ... tdo 1 1 ns after trst_n fell with tck stopped high in Shift-DR of BYPASS, expected 0
    release 2.1 before10 tdo_trst: BENCH FAIL: (the same)
    release 2.1 before status_reset: BENCH FAIL: ... MBIST_STATUS captured 0000000000000001 with rst_n falling 3.44 ns before Capture-DR was left, expected the run's 0000000000000011 or zeros
    release 2.1 before10 status_reset: BENCH FAIL: (the same)
    release 2.1 skew command_skew: BENCH FAIL: ... start a cycle after abort: in_ready fell 21 cycles after MBIST_CTRL took 11
    every run of the mends fails on release 2.1

The handle lost in the flush is the one in row 255 of the last bank, bank 5 with 6 banks and bank 9 with 10. Each run stops at its first failing case. The later cases were each seen to fail on release 2.1 in scratch builds that skipped the cases before them: both further cases of ``flush_row255`` (a handle not freed), ``aging_wrap`` at ``AGE_LIMIT`` 0xFFFF (8 of 8 rows not evicted), and ``command_skew`` with the abort a cycle late (``in_ready`` fell). The case of ``command_skew`` with both synchronizers together passes on release 2.1, as the specification says. The check of ``aging_wrap`` against an eviction before the age is reached was seen to fail only in a scratch build that wrote a lower limit than it checked.

On release 2.2
--------------

``make v22-mend-bench`` passes all 18 runs (the four port runs at 6 and 10 banks and ``command_skew`` at 6, each in Verilator and in the four-state simulator). ``make v22-bench`` passes release 2.1's twelve sign-off runs and the four port runs in both simulators, ``make v22-hold-bench`` release 2.1's eleven runs of held context writes, and the sign-off command's bench, coverage and mutants pass on the sign-off copy (``make v22-bench-signoff``).

The cycles of each run are the same in both simulators. Verilator's own wall time of each, in the own checks of the released RTL (machine loaded with the grades):

=================  =========================  ======================
run                cycles (6 / 10 banks)      Verilator (6 / 10)
=================  =========================  ======================
``flush_row255``   14,831 / 14,895            0.22 / 0.19 s
``aging_wrap``     71,403 / 71,402            0.90 / 0.99 s
``tdo_trst``       3,975 / 3,975              0.06 / 0.07 s
``status_reset``   65,591 / 65,591            0.88 / 0.80 s
``command_skew``   23,015 (6 banks)           0.40 s
=================  =========================  ======================

In ``status_reset`` all twelve timings read the run's status (0000000000000011), since the TAP's synchronized ``done`` stays 1 for two ``tck`` edges, 40 ns, and the window ends 3.4 ns before the capture. In ``command_skew`` the measured gap between the two synchronizer outputs is +1, -1 and 0 cycles in its three cases, so a force that did not take would be caught.

The figures of the aging mend's two forms (a 17-bit difference, then a compare with the ends of the due range) and of their layouts are in run place_06.
