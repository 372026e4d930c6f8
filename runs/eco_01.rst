eco_01: the TAP reset ECO on the release-1.0 routed layout
===========================================================

Release 1.1 changes one thing: ``trst_n`` low puts the TAP in Test-Logic-Reset at once, with ``tck`` stopped too (run tap_trst_01 has the case). The RTL change clears the TAP's state, ``tap_reset_reg``, instruction and control registers asynchronously from the synchronizer's output. It was made as an ECO on the release-1.0 routed database, which ``make`` rebuilds from the frozen RTL and scripts.

How the ECO is made
-------------------

``make eco-layout`` runs these steps, each from committed files:

1. ``eco/tap_reset_rtl.patch`` is applied to a copy of ``rtl/``, and synthesis maps the patched RTL with the release's own script.
2. ``eco/eco_cones.py`` walks back from the data, set and reset pins of the eleven changed registers of the new netlist to registers and ports, looking through buffers, and writes the 45 gates in between with their connections. Registers are matched by RTL name, since gate and net names differ between the two syntheses.
3. ``eco/tap_reset_layout.tcl`` opens the release's ``6_final.odb`` and replaces each old SDFHx1 by a DFFASRHQNx1 under its new RTL name, in the same place and on the same clock leaf, output net and chain position. No scan flop of the kit has set or reset pins, so each new flop takes its scan input through an AO22 multiplexer on its old ``SE`` and ``SI`` nets, with one inverter for the enable. The new cones are copied in, and every old gate that no longer drives a pin is swept (33 gates and 2 repair buffers).
4. Every unchanged cell is locked. The router's edit session places the new cells in the free sites around the TAP and routes the nets whose pins changed. The routed repair then works on those nets alone, with every other cell and net under ``dont_touch``, to a hold margin of 10 ps on the router's extraction. Fill cells are laid again, and the flow writes the final DEF, netlist, SPEF and GDS.

The margin of 10 ps is set from the measured excess of the router's extraction over sign-off's at FF, end by end (``make hold-parasitics``, shift constraints). On the release-1.0 layout the worst excess was 9.17 ps and the 99.9th percentile 4.06 ps, over the 6 ps that the release's routed repair took from route_05. On the ECO's layout the figures are the same (9.17 ps and 4.06 ps over 12,236 ends), so 10 ps covers every end. The release's own margin of 6 ps is left as it is, since the release layout is frozen and sign-off reads its worst hold at +8.0 ps.

What went wrong on the way
--------------------------

- The first layout copied the synchronizer's test-mode multiplexer from the new netlist, where synthesis had mapped it as an OA222 with a consensus term. Through that term the raw ``trst_n`` reached the eleven reset pins with ``test_mode`` low, and sign-off's crossing check failed (``trst_n to u_tap.control[0]: stage 1 of 2 must feed one flip-flop``). The reset pins now take the release layout's synchronizer output, named in ``eco/eco.mk``, whose multiplexer blocks ``trst_n`` when ``test_mode`` is low. Equivalence and sign-off's own proofs cover the substitution.
- The new flops were first created with plain brackets in their names, where the database keeps them escaped. Timing then found 23 nets around them unannotated (the parasitics check failed on ``_06070_``, ``eco_net_47`` and 21 more). The names are now escaped as the netlist reader leaves them.
- A hold buffer of the routed repair landed between a scan multiplexer and its flop, and the chain tracer stopped there. The patched tracer (``eco/scan_chain_scripts.patch``) follows buffers on that stretch, and the floorplan check counts a flop behind such a multiplexer as a scan cell.

Figures
-------

The frozen check compares the ECO's layout with the release's routed DEF:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - figure
     - ECO
     - bound in ``signoff/tre_slice_eco.toml``
   * - cells added
     - 78
     - 90: 45 cone gates, 11 flops, 11 multiplexers, 1 enable inverter, 10 hold buffers
   * - cells removed
     - 46
     - 46, each named in ``frozen.except``
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 142
     - 160

The router's edit session takes out every fill cell and ``filler_placement`` lays them again (107,673), which the frozen check does not count. Pins, pin order and the outline are unchanged. The chains keep their order and lengths (769 to 774 cells, longest hop 57.4 um), and the eleven flops stay on chain 0 where the old ones were, ahead of the lockup latch.

Worst slack of the whole sign-off in every mode, release 1.0 (run full6) against the ECO's whole sign-off run in the working build (this run, SIGNOFF PASS with 30 checks passed, recorded with ``--record``):

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 36

   * - figure
     - full6
     - eco_01
     - note
   * - setup at SS, func and bist
     - +0.068 ns
     - +0.068 ns
     - ``free_ready`` into ``u_free.head[14]``, unchanged
   * - setup at SS, shift
     - +4.400 ns
     - +4.400 ns
     - unchanged
   * - setup at SS, capture
     - +3.867 ns
     - +3.755 ns
     - now into the new flop ``u_tap.state[1]`` through its scan multiplexer
   * - hold at FF, every mode
     - +0.008 ns
     - +0.008 ns
     - an observe flop into a bank word, unchanged
   * - the ECO's own ends, hold at FF
     -
     - +0.036 ns
     - scan multiplexer into ``u_tap.instruction[2]`` in shift and capture
   * - the ECO's own ends, removal at FF
     -
     - +0.069 ns
     - synchronizer into the reset pin of ``u_tap.control[0]``
   * - the ECO's own ends, setup and recovery at SS
     -
     - +3.75 ns, +19.7 ns
     - capture, and the reset pins in func

The routed repair found 18 ends under 10 ps on the router's extraction among the touched nets, added 10 hold buffers and left 7 that it could not mend on the nets it may change. Which ends those 7 are was not written out. Sign-off's worst hold at FF is still release 1.0's own path at +0.008 ns, and the ECO's own ends read +0.036 ns at worst. The router also warned of 6 nets ahead of reset pins or macro inputs that switching neighbours could flip (RSZ-9971, worst ``net8258`` in bank 0 at 0.87 of the supply). They are release-1.0 nets that the ECO keeps as they were, and sign-off judges no crosstalk, so this stays listed as open.

Equivalence of the ECO's routed netlist with the patched RTL (``make eco-equiv``): EQUIVALENT, with ``scan_en`` and ``test_mode`` at 0 and the ten macros compared at their pins. Sign-off's ``equiv`` and ``rtl`` checks pass on the same netlist.

Worst paths
-----------

From ``make worst-paths`` on this run's reports.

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
