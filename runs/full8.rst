full8: make signoff of release 1.1 from a clean checkout, SIGNOFF PASS
======================================================================

We cloned commit 746f065 into an empty folder beside the project and ran ``make signoff`` there, with ``build/`` an empty link to a folder of its own. It synthesized the frozen RTL, ran the release-1.0 layout to GDS and wrote its views, applied the patches of ``eco/`` to copies, synthesized the patched RTL, ran the ECO on the release-1.0 routed database, wrote the ECO's views, ran the ECO configuration's whole sign-off and then our own checks on the ECO's layout. It took 45 minutes on the machine's 15 cores.

The release-1.0 DEF of this run is byte for byte that of run full6, so the frozen RTL and scripts rebuild release 1.0, and the ECO's DEF is byte for byte that of run eco_01.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 329 s
    PASS  slack        84 of 84 items passed, 613 s
    PASS  frozen       5 of 5 items passed, 629 s
    PASS  mutants      2 of 2 items passed, 828 s
    PASS  drc          3 of 3 items passed, 1425 s
    PASS  ir           2 of 2 items passed, 1618 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 108 s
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
    eqcheck: Verdict: EQUIVALENT (exit 0)
    own checks of the ECO passed

The faults check planted ``tests/faults/tap_state_sync_reset.patch``, which gives the TAP state and ``tap_reset_reg`` back their synchronous reset, and the bench failed on it, as it must. The record check compared 23 figures with those that run eco_01 recorded, and all agree. The figures are those of run eco_01, whose record sets them beside release 1.0's.

Not run here: the release-1.0 configuration's own sign-off and checks, which ``make release-1.0`` runs and run full7 passed on the same release-1.0 layout. ``make hold-report`` counts BUF and DLY cells named ``hold*`` only, so its 3,574 leaves out the HB delay cells that the routed repairs placed (285 in release 1.0 and 10 in the ECO).

Worst paths
-----------

From ``make worst-paths`` on this run's reports, written by ``make signoff`` itself. They equal those of run eco_01.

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
