full10: make signoff of release 1.3 from a clean checkout, SIGNOFF PASS
=======================================================================

We cloned commit 82e5ccd into an empty folder beside the project and ran ``make signoff`` there, with ``build/`` an empty link to a folder of its own. It synthesized the frozen RTL, ran the release-1.0 layout to GDS and wrote its views, applied the patches of ``eco/`` to copies, ran the ECO on the release-1.0 routed database, ran the ECO configuration's whole sign-off and our own checks on the ECO's layout, and then made the pattern set from the routed netlist with the pinned limits, read the committed grade records against its netlist and patterns, wrote the STIL file and the test description into ``build/eco/views``, read the STIL back, ran the untestable check and replayed the set on the routed netlist. It took 120 minutes, beside the CI dry run ci8, the grades' cross-checks and, for its last half hour, the release run rel5.

The release-1.0 DEF and the ECO's DEF are byte for byte those of run full9 (sha256 ``ee23fca5852f9d88…`` and ``9d6c6f717856cd61…``), the sign-off report's 141 figures equal full9's but for the run time of one simulation, and the record check found the 23 figures of run eco_01 again, so release 1.3's layout is release 1.1's. The worst paths that ``make signoff`` writes equal those of run full9.

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 83 s
    PASS  size         2 of 2 items passed, 94 s
    PASS  structure    7 of 7 items passed, 109 s
    PASS  grid         7 of 7 items passed, 147 s
    PASS  design       14 of 14 items passed, 166 s
    PASS  bench        16 of 16 items passed, 264 s
    PASS  frozen       5 of 5 items passed, 585 s
    PASS  coverage     3 of 3 items passed, 618 s
    PASS  equiv        6 of 6 items passed, 646 s
    PASS  parasitics   3 of 3 items passed, 700 s
    PASS  electrical   25 of 25 items passed, 703 s
    PASS  slack        84 of 84 items passed, 752 s
    PASS  macros       11 of 11 items passed, 758 s
    PASS  corners      17 of 17 items passed, 771 s
    PASS  gatesim      24 of 24 items passed, 783 s
    PASS  crossings    9 of 9 items passed, 890 s
    PASS  rtl          6 of 6 items passed, 936 s
    PASS  lvs          7 of 7 items passed, 974 s
    PASS  power        4 of 4 items passed, 1556 s
    PASS  mutants      2 of 2 items passed, 1927 s
    PASS  drc          3 of 3 items passed, 1986 s
    PASS  routing      6 of 6 items passed, 1996 s
    PASS  ir           2 of 2 items passed, 2300 s
    PASS  exceptions   3 of 3 items passed, 2313 s
    PASS  constrained  33 of 33 items passed, 2314 s
    PASS  clocks       32 of 32 items passed, 2315 s
    PASS  sdc          43 of 43 items passed, 2316 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 119 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tre_slice-eco: 31 passed; not applicable: antenna, rebuilt, levels

Our own checks on the ECO's layout, from the same run::

    netlist tap_reset: BENCH PASS
    RESET X PASS
    BIST TAP PASS 3992 core cycles, 10 macros
    SCAN SHIFT PASS 16 chains, 769 to 774 cells
    SCAN CAPTURE PASS
    IR PASS: worst drop 1.20% within 3%, 0 unjoined macro supply pieces, all listed
    SLVT PASS
    check_floorplan: PASS (32 items)
    LEF PINS PASS: every pin has the same name, layer and shapes in the LEF and the DEF
    MODEL PASS: 19 figure groups of .../eco/views/tre_slice_slow.lib within 3.0 ps of the block
    HOLD MODE shift: 2961 links, worst hold 7.96 ps
    flow_extraction   12236    0.88    2.89    4.06    9.17    7.96
    own checks of the ECO passed

The pattern run, on CPUs 4 to 11 with 8 threads and the limits of the make include, wrote the same ``patterns.txt`` and ``status.txt`` as record atpg_02 (sha256 ``daaed7ab9cdaf408…`` and ``68051d16bcd6fec1…``) in 1,873 s, and the same STIL file. The report took both grade records, whose checksums name this build's netlists and patterns::

    [  1872.1 s] untestable check: none of the 6657 faults the generator proved untestable is detected
    STIL: 6310 patterns, 4891031 tester cycles, 48910.31 us at 100 MHz, written to /work/full10/build/eco/views/tre_slice.stil
    faults 518410 uncollapsed, 328944 collapsed
    scan test: fault coverage 87.10%, test coverage 97.09% (collapsed)
    production test, estimate: fault coverage 88.40%, test coverage 98.54% (collapsed)
    moved to MB by its grade: 4256 (MP 4256)
    moved to SP-TS by its grade: 1275 (SP-ND 1275)
    untestable check: none of 30741 faults called untestable (RE 28227, UB 1628, UM 208, UN 8, UO 670) is detected by build/atpg/patterns/patterns.txt

The STIL file read back into exactly the pattern set (``ROUNDTRIP PASS 6310 patterns``), and the replay on the routed netlist, 8 jobs for the parallel load::

    replay parallel: patterns 6310 failed 0 compared 76772525 mismatches 0 unknown 0 masked_known 0 load_errors 0, 1627 s, 258 ms a pattern
    REPLAY PASS parallel
    replay serial: patterns 18 failed 0 compared 218924 mismatches 0 unknown 0 masked_known 0 load_errors 0, 20 s, 1111 ms a pattern
    REPLAY PASS serial
    pattern checks passed

One of the eight parallel jobs ran about six times slower than the others for part of the run, while its memory grew past 8 GB beside the release run and our cross-checks, so the replay took 1,627 s against full9's 1,253 s.

The test description in ``build/eco/views`` (sha256 ``a6f17cffdb3f3ae1…``) names ``tre_slice.stil``, its checksum, 6,310 patterns and 48.91 ms of tester time, and gives the production test's steps and tester times, its coverage with and without the BIST credit (98.54% and 97.09% collapsed test coverage) and the BIST step's port conditions and fault-free figures. Record atpg_02 holds the grades, the coverage by class and unit, the derivative's costs, the forced-fault cross-check and the RTL replays, all on the same netlist and patterns.

