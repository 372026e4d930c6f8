rel3: the release run of release 1.1, SIGNOFF PASS
===================================================

``signoff run signoff/tre_slice_eco.toml --release`` ran on the build of run full8 (commit 746f065), in its clean checkout beside the project, so the lock was compared too. Nothing may be open at a release, and nothing was.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 461 s
    PASS  drc          3 of 3 items passed, 1135 s
    PASS  ir           2 of 2 items passed, 1221 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 90 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tre_slice-eco: 31 passed; not applicable: antenna, rebuilt, levels

It took 25 minutes. A first attempt was killed by the kernel for lack of memory 19 minutes in, during the DRC windows, with every check up to LVS passed. Its cause was not found. The second attempt ran with nothing beside it and used at most 25 GB of the machine's 47.

Worst paths
-----------

From ``make worst-paths`` on this run's reports. They equal those of runs full8 and eco_01.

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
