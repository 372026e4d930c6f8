full9: make signoff of release 1.2 from a clean checkout, SIGNOFF PASS
======================================================================

We cloned commit 7820b78 into an empty folder beside the project and ran ``make signoff`` there, with ``build/`` an empty link to a folder of its own. It synthesized the frozen RTL, ran the release-1.0 layout to GDS and wrote its views, applied the patches of ``eco/`` to copies, ran the ECO on the release-1.0 routed database, ran the ECO configuration's whole sign-off and our own checks on the ECO's layout, and then made the pattern set from the routed netlist, wrote the STIL file and the test description into ``build/eco/views``, read the STIL back and replayed it on the routed netlist. It took 95 minutes, with the forced-fault cross-check of record atpg_01 running beside it on 4 or 5 of the 15 cores and the release run rel4 beside its last hour.

The release-1.0 DEF and the ECO's DEF of this run are byte for byte those of the rebuild in record atpg_01 (sha256 ``ee23fca5852f9d88…`` and ``9d6c6f717856cd61…``), and the sign-off's record check found the 23 figures of run eco_01 again, so release 1.2's layout is release 1.1's. Full8's own files are no longer on the machine, so the DEFs were not compared with it byte for byte.

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 91 s
    PASS  size         2 of 2 items passed, 106 s
    PASS  structure    7 of 7 items passed, 124 s
    PASS  grid         7 of 7 items passed, 142 s
    PASS  bench        16 of 16 items passed, 212 s
    PASS  design       14 of 14 items passed, 279 s
    PASS  coverage     3 of 3 items passed, 387 s
    PASS  electrical   25 of 25 items passed, 400 s
    PASS  parasitics   3 of 3 items passed, 411 s
    PASS  slack        84 of 84 items passed, 436 s
    PASS  macros       11 of 11 items passed, 442 s
    PASS  corners      17 of 17 items passed, 452 s
    PASS  frozen       5 of 5 items passed, 455 s
    PASS  equiv        6 of 6 items passed, 556 s
    PASS  crossings    9 of 9 items passed, 594 s
    PASS  gatesim      24 of 24 items passed, 606 s
    PASS  lvs          7 of 7 items passed, 753 s
    PASS  rtl          6 of 6 items passed, 827 s
    PASS  power        4 of 4 items passed, 918 s
    PASS  routing      6 of 6 items passed, 1198 s
    PASS  mutants      2 of 2 items passed, 1248 s
    PASS  drc          3 of 3 items passed, 1268 s
    PASS  ir           2 of 2 items passed, 1407 s
    PASS  exceptions   3 of 3 items passed, 1444 s
    PASS  constrained  33 of 33 items passed, 1444 s
    PASS  clocks       32 of 32 items passed, 1444 s
    PASS  sdc          43 of 43 items passed, 1445 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 95 s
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
    routed netlist against the patched RTL: equivalent
    own checks of the ECO passed

The pattern run, on CPUs 4 to 11 with 8 threads, wrote the same ``patterns.txt`` and ``status.txt`` as record atpg_01 (sha256 ``d7c0f9816472740d…`` and ``70afbf5ffbd13b35…``) in 1,415 s, and the same STIL file::

    [  1413.5 s] final grading: 6337 patterns, 198382 of 205117 DT in capture, 24564 more by the integrity shift (14.1 s)
    faults 518410 uncollapsed, 328944 collapsed
    fault coverage 86.72%, test coverage 96.61% (collapsed)
    fault coverage 90.25%, test coverage 97.07% (uncollapsed)
    tester cycles 4911956, 49.120 ms at 100 MHz shift
    STIL /work/full9/build/eco/views/tre_slice.stil sha256 11e8739df0bb8a10e7f2888e096a69e77436db510510271460d40962e22e1ad3 patterns 6337

The test description in ``build/eco/views`` names ``tre_slice.stil``, its checksum, 6,337 patterns and 49.12 ms of tester time. The STIL file read back into exactly the pattern set, and the replay on the routed netlist, 8 jobs for the parallel load::

    replay parallel: patterns 6337 failed 0 compared 77099874 mismatches 0 unknown 0 masked_known 0 load_errors 0, 1253 s, 198 ms a pattern
    REPLAY PASS parallel
    replay serial: patterns 18 failed 0 compared 219034 mismatches 0 unknown 0 masked_known 0 load_errors 0, 12 s, 667 ms a pattern
    REPLAY PASS serial
    pattern checks passed

Record atpg_01 holds the class table, the figures by unit and for the reset logic, the groups short of the 98% bar, the forced-fault cross-check and the RTL replays, all on the same netlist and patterns.

Worst paths
-----------

From ``make worst-paths`` on this run's reports, written by ``make signoff`` itself. They equal those of run full8.

Times are in ns. Launch and capture are the clock latencies at the register pins, or at the
reference pin of a port delay, and the required side keeps the report's signs. The reports list
no input pins, so each stage's delay includes the net in front of it, and the data column holds
cells and nets together.

Setup at SS, func
^^^^^^^^^^^^^^^^^

From ``timing/func/SS/setup.rpt``, 20 paths in the groups asynchronous (5), path delay (5), clk (5), tck (5).

==============  ===========================  =====  ======  ======  =========  ======  =====  =======  =======  ======  =============
Startpoint      Endpoint                     Group  Slack   Launch  External   Data    Cells  Capture  Uncert.  CRPR    Check
==============  ===========================  =====  ======  ======  =========  ======  =====  =======  =======  ======  =============
``free_ready``  ``u_free.head[14]$_DFF_P_``  clk    0.0678  0.3585  in 0.6800  0.3858  12     0.3025   -0.0300  0.0000  setup -0.0305
``free_ready``  ``u_free.head[5]$_DFF_P_``   clk    0.0680  0.3585  in 0.6800  0.3870  12     0.3039   -0.0300  0.0000  setup -0.0303
``free_ready``  ``u_free.head[27]$_DFF_P_``  clk    0.0692  0.3585  in 0.6800  0.3843  12     0.3025   -0.0300  0.0000  setup -0.0305
``free_ready``  ``u_free.head[30]$_DFF_P_``  clk    0.0695  0.3585  in 0.6800  0.3839  12     0.3024   -0.0300  0.0000  setup -0.0306
``free_ready``  ``u_free.head[11]$_DFF_P_``  clk    0.0696  0.3585  in 0.6800  0.3853  12     0.3036   -0.0300  0.0000  setup -0.0302
==============  ===========================  =====  ======  ======  =========  ======  =====  =======  =======  ======  =============

Setup at SS, bist
^^^^^^^^^^^^^^^^^

From ``timing/bist/SS/setup.rpt``, 20 paths in the groups asynchronous (5), path delay (5), clk (5), tck (5).

==============  ===========================  =====  ======  ======  =========  ======  =====  =======  =======  ======  =============
Startpoint      Endpoint                     Group  Slack   Launch  External   Data    Cells  Capture  Uncert.  CRPR    Check
==============  ===========================  =====  ======  ======  =========  ======  =====  =======  =======  ======  =============
``free_ready``  ``u_free.head[14]$_DFF_P_``  clk    0.0678  0.3585  in 0.6800  0.3858  12     0.3025   -0.0300  0.0000  setup -0.0305
``free_ready``  ``u_free.head[5]$_DFF_P_``   clk    0.0680  0.3585  in 0.6800  0.3870  12     0.3039   -0.0300  0.0000  setup -0.0303
``free_ready``  ``u_free.head[27]$_DFF_P_``  clk    0.0692  0.3585  in 0.6800  0.3843  12     0.3025   -0.0300  0.0000  setup -0.0305
``free_ready``  ``u_free.head[30]$_DFF_P_``  clk    0.0695  0.3585  in 0.6800  0.3839  12     0.3024   -0.0300  0.0000  setup -0.0306
``free_ready``  ``u_free.head[11]$_DFF_P_``  clk    0.0696  0.3585  in 0.6800  0.3853  12     0.3036   -0.0300  0.0000  setup -0.0302
==============  ===========================  =====  ======  ======  =========  ======  =====  =======  =======  ======  =============

Hold at FF, func
^^^^^^^^^^^^^^^^

From ``timing/func/FF/hold.rpt``, 15 paths in the groups asynchronous (5), clk (5), tck (5).

=====================================================  =====================================================  =====  ======  ======  ========  ======  =====  =======  =======  =======  ===========
Startpoint                                             Endpoint                                               Group  Slack   Launch  External  Data    Cells  Capture  Uncert.  CRPR     Check
=====================================================  =====================================================  =====  ======  ======  ========  ======  =====  =======  =======  =======  ===========
``g_bank[0].u_bank.u_sram.observe_wdata[63]$_DFF_P_``  ``g_bank[0].u_bank.g_slot[2].word[97]$_DFF_P_``        clk    0.0080  0.1670            0.0405  1      0.1962   0.0080   -0.0116  hold 0.0070
``g_bank[0].u_bank.u_sram.observe_wdata[64]$_DFF_P_``  ``g_bank[0].u_bank.g_slot[1].word[104]$_DFF_P_``       clk    0.0106  0.1672            0.0428  1      0.1967   0.0080   -0.0116  hold 0.0063
``g_bank[5].u_bank.u_sram.observe_we$_DFF_P_``         ``g_bank[5].u_bank.pending_generation[14]$_DFFE_PP_``  clk    0.0108  0.1719            0.0370  1      0.2005   0.0080   -0.0180  hold 0.0076
``g_bank[0].u_bank.u_sram.observe_wdata[45]$_DFF_P_``  ``g_bank[0].u_bank.g_slot[2].word[106]$_DFF_P_``       clk    0.0108  0.1671            0.0416  1      0.1950   0.0080   -0.0116  hold 0.0065
``g_bank[4].u_bank.u_sram.observe_addr[5]$_DFF_P_``    ``g_bank[4].u_bank.g_slot[2].word[76]$_DFF_P_``        clk    0.0109  0.1739            0.0359  1      0.1953   0.0080   -0.0123  hold 0.0080
=====================================================  =====================================================  =====  ======  ======  ========  ======  =====  =======  =======  =======  ===========

Hold at FF, bist
^^^^^^^^^^^^^^^^

From ``timing/bist/FF/hold.rpt``, 15 paths in the groups asynchronous (5), clk (5), tck (5).

=====================================================  =====================================================  =====  ======  ======  ========  ======  =====  =======  =======  =======  ===========
Startpoint                                             Endpoint                                               Group  Slack   Launch  External  Data    Cells  Capture  Uncert.  CRPR     Check
=====================================================  =====================================================  =====  ======  ======  ========  ======  =====  =======  =======  =======  ===========
``g_bank[0].u_bank.u_sram.observe_wdata[63]$_DFF_P_``  ``g_bank[0].u_bank.g_slot[2].word[97]$_DFF_P_``        clk    0.0080  0.1670            0.0405  1      0.1962   0.0080   -0.0116  hold 0.0070
``g_bank[0].u_bank.u_sram.observe_wdata[64]$_DFF_P_``  ``g_bank[0].u_bank.g_slot[1].word[104]$_DFF_P_``       clk    0.0106  0.1672            0.0428  1      0.1967   0.0080   -0.0116  hold 0.0063
``g_bank[5].u_bank.u_sram.observe_we$_DFF_P_``         ``g_bank[5].u_bank.pending_generation[14]$_DFFE_PP_``  clk    0.0108  0.1719            0.0370  1      0.2005   0.0080   -0.0180  hold 0.0076
``g_bank[0].u_bank.u_sram.observe_wdata[45]$_DFF_P_``  ``g_bank[0].u_bank.g_slot[2].word[106]$_DFF_P_``       clk    0.0108  0.1671            0.0416  1      0.1950   0.0080   -0.0116  hold 0.0065
``g_bank[4].u_bank.u_sram.observe_addr[5]$_DFF_P_``    ``g_bank[4].u_bank.g_slot[2].word[76]$_DFF_P_``        clk    0.0109  0.1739            0.0359  1      0.1953   0.0080   -0.0123  hold 0.0080
=====================================================  =====================================================  =====  ======  ======  ========  ======  =====  =======  =======  =======  ===========

Hold at FF, shift
^^^^^^^^^^^^^^^^^

From ``timing/shift/FF/hold.rpt``, 10 paths in the groups scan_clk (5), tck (5).

=====================================================  =====================================================  ========  ======  ======  ========  ======  =====  =======  =======  =======  ===========
Startpoint                                             Endpoint                                               Group     Slack   Launch  External  Data    Cells  Capture  Uncert.  CRPR     Check
=====================================================  =====================================================  ========  ======  ======  ========  ======  =====  =======  =======  =======  ===========
``g_bank[0].u_bank.u_sram.observe_wdata[63]$_DFF_P_``  ``g_bank[0].u_bank.g_slot[2].word[97]$_DFF_P_``        scan_clk  0.0080  0.2217            0.0405  1      0.2580   0.0080   -0.0187  hold 0.0070
``g_bank[0].u_bank.u_sram.observe_wdata[64]$_DFF_P_``  ``g_bank[0].u_bank.g_slot[1].word[104]$_DFF_P_``       scan_clk  0.0106  0.2218            0.0429  1      0.2585   0.0080   -0.0187  hold 0.0063
``g_bank[5].u_bank.u_sram.observe_we$_DFF_P_``         ``g_bank[5].u_bank.pending_generation[14]$_DFFE_PP_``  scan_clk  0.0108  0.2266            0.0370  1      0.2624   0.0080   -0.0251  hold 0.0076
``g_bank[0].u_bank.u_sram.observe_wdata[45]$_DFF_P_``  ``g_bank[0].u_bank.g_slot[2].word[106]$_DFF_P_``       scan_clk  0.0108  0.2218            0.0416  1      0.2568   0.0080   -0.0187  hold 0.0065
``g_bank[4].u_bank.u_sram.observe_addr[5]$_DFF_P_``    ``g_bank[4].u_bank.g_slot[2].word[76]$_DFF_P_``        scan_clk  0.0109  0.2286            0.0359  1      0.2571   0.0080   -0.0195  hold 0.0080
=====================================================  =====================================================  ========  ======  ======  ========  ======  =====  =======  =======  =======  ===========

Hold at FF, capture
^^^^^^^^^^^^^^^^^^^

From ``timing/capture/FF/hold.rpt``, 10 paths in the groups scan_clk (5), tck (5).

=====================================================  =====================================================  ========  ======  ======  ========  ======  =====  =======  =======  =======  ===========
Startpoint                                             Endpoint                                               Group     Slack   Launch  External  Data    Cells  Capture  Uncert.  CRPR     Check
=====================================================  =====================================================  ========  ======  ======  ========  ======  =====  =======  =======  =======  ===========
``g_bank[0].u_bank.u_sram.observe_wdata[63]$_DFF_P_``  ``g_bank[0].u_bank.g_slot[2].word[97]$_DFF_P_``        scan_clk  0.0080  0.2217            0.0405  1      0.2580   0.0080   -0.0187  hold 0.0070
``g_bank[0].u_bank.u_sram.observe_wdata[64]$_DFF_P_``  ``g_bank[0].u_bank.g_slot[1].word[104]$_DFF_P_``       scan_clk  0.0106  0.2218            0.0429  1      0.2585   0.0080   -0.0187  hold 0.0063
``g_bank[5].u_bank.u_sram.observe_we$_DFF_P_``         ``g_bank[5].u_bank.pending_generation[14]$_DFFE_PP_``  scan_clk  0.0108  0.2266            0.0370  1      0.2624   0.0080   -0.0251  hold 0.0076
``g_bank[0].u_bank.u_sram.observe_wdata[45]$_DFF_P_``  ``g_bank[0].u_bank.g_slot[2].word[106]$_DFF_P_``       scan_clk  0.0108  0.2218            0.0416  1      0.2568   0.0080   -0.0187  hold 0.0065
``g_bank[4].u_bank.u_sram.observe_addr[5]$_DFF_P_``    ``g_bank[4].u_bank.g_slot[2].word[76]$_DFF_P_``        scan_clk  0.0109  0.2286            0.0359  1      0.2571   0.0080   -0.0195  hold 0.0080
=====================================================  =====================================================  ========  ======  ======  ========  ======  =====  =======  =======  =======  ===========
