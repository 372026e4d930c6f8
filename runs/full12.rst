full12: make signoff of release 2.0 from a clean checkout, SIGNOFF PASS
=======================================================================

We cloned commit 3bf8f07 into an empty folder beside the project and ran ``make signoff`` there, with ``build/`` an empty link to a folder of its own. It applied the ECO's patches to copies of the RTL and testbench, synthesized the patched RTL, laid release 2.0 out to GDS with the flow of ``layout/`` and wrote its views, ran the whole sign-off of ``signoff/tre_slice_v2.toml`` and our own checks on the layout, and then ran the crosstalk analysis. Beside them it made the pattern set with release 1.3's pinned limits, read the committed grade records against its netlist and patterns, wrote the STIL file and the test description into ``build/v2/views``, read the STIL back, ran the untestable check and replayed the set on the routed netlist. It took 44 minutes, for its last half hour beside the release run rel6.

Run full11, on commit f7493ac, had gone the same way to SIGNOFF PASS, but its IR check read release 1.0's bump file, which only a build of release 1.0 writes, and failed for want of it. Commit 3bf8f07 points the check at the bump file of release 2.0's own flow, whose places are the same. The DEF of both runs is byte for byte that of the working build (sha256 ``d4099bee6a6d4b9e…``), on which the grades, the crosstalk analysis and record hold_04 ran, and the record check found the 23 figures of that build's sign-off again.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  bench        16 of 16 items passed, 87 s
    PASS  design       14 of 14 items passed, 150 s
    PASS  crossings    9 of 9 items passed, 221 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  macros       11 of 11 items passed, 312 s
    PASS  equiv        6 of 6 items passed, 312 s
    PASS  rtl          6 of 6 items passed, 389 s
    PASS  parasitics   3 of 3 items passed, 417 s
    PASS  lvs          7 of 7 items passed, 418 s
    PASS  electrical   25 of 25 items passed, 418 s
    PASS  corners      17 of 17 items passed, 422 s
    PASS  slack        84 of 84 items passed, 424 s
    PASS  gatesim      24 of 24 items passed, 604 s
    PASS  power        4 of 4 items passed, 745 s
    PASS  routing      6 of 6 items passed, 844 s
    PASS  drc          3 of 3 items passed, 864 s
    PASS  mutants      2 of 2 items passed, 919 s
    PASS  ir           2 of 2 items passed, 1058 s
    PASS  exceptions   3 of 3 items passed, 1154 s
    PASS  constrained  33 of 33 items passed, 1155 s
    PASS  clocks       32 of 32 items passed, 1155 s
    PASS  sdc          43 of 43 items passed, 1156 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 40 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tre_slice-v2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Our own checks, from the run's log::

    netlist tap_reset: BENCH PASS
    RESET X PASS
    BIST TAP PASS 3992 core cycles, 10 macros
    SCAN SHIFT PASS 16 chains, 770 to 771 cells
    FIGURE scan_capture patterns 4 macros 10 observe_bits 1124 compared 4496 mismatches 0 unknown 0 of 49340
    IR PASS: worst drop 1.06% within 3%, 0 unjoined macro supply pieces, all listed
    FIGURE slvt_share_pct 2.82 (1705 of 60451 cells, limit 25%)
    check_floorplan: PASS (32 items)
    LEF PINS PASS: every pin has the same name, layer and shapes in the LEF and the DEF
    FIGURE model_difference_ps_slow 0.82
    FIGURE model_difference_ps_typical 0.57
    FIGURE model_difference_ps_fast 0.43
    LEF PIN MATCH PASS: outline and 741 shapes of 306 pins as in the reference
    HOLD PARASITICS PASS: worst excess 5.55 ps within the routed repair's margin of 12.00 ps
    FIGURE hold_cells 2297
    FIGURE hold_cell_area_target_um2 157.51 (half of release 1.1's 315.03 um2 in 3868 cells, run hold_03): met
    Verdict: EQUIVALENT (exit 0)
    own checks of release 2.0 passed

The crosstalk analysis then printed its verdict, which does not gate the release (run xtalk_03)::

    CROSSTALK FAIL: func_SS setup: slack -173.3 ps with coupling at u_probe.g_job[6].saved[38]$_DFFE_PP_/D
    CROSSTALK FAIL: bist_SS setup: slack -170.5 ps with coupling at u_probe.g_job[6].saved[38]$_DFFE_PP_/D
    crosstalk analysis of release 2.0 failed its bounds (listed, not a release gate)

The pattern set is byte for byte that of record atpg_03 (``patterns.txt`` ``8441571ace1433cc…``, STIL ``507fbb8cf3d0cdd9…``), made in 1,488 s of generator time, and the report accepted both committed grade records::

    scan test: fault coverage 86.88%, test coverage 97.02% (collapsed)
    production test, estimate: fault coverage 88.18%, test coverage 98.47% (collapsed)
    ROUNDTRIP PASS 6072 patterns, 16 chains of 770 to 771 cells
    untestable check: none of 31396 faults called untestable (RE 28718, UB 1621, UM 380, UN 8, UO 669) is detected by build/atpg/patterns/patterns.txt
    replay parallel: patterns 6072 failed 0 compared 73854787 mismatches 0 unknown 0 masked_known 0 load_errors 0, 745 s, 123 ms a pattern
    replay serial: patterns 18 failed 0 compared 219717 mismatches 0 unknown 0 masked_known 0 load_errors 0, 8 s, 444 ms a pattern
    pattern checks passed

The release run rel6 (``signoff run signoff/tre_slice_v2.toml --release --out build/signoff/rel6``) on the same build ended in ``SIGNOFF PASS tre_slice-v2: 30 passed; not applicable: frozen, antenna, rebuilt, levels`` in 18 minutes, with nothing open. Its first attempt, beside this run's pattern replay and crosstalk sessions, was stopped by the kernel for lack of memory and was run again alone.

Worst paths
-----------

``make worst-paths`` wrote these from the run's sign-off reports.

Times are in ns. Launch and capture are the clock latencies at the register pins, or at the
reference pin of a port delay, and the required side keeps the report's signs. The reports list
no input pins, so each stage's delay includes the net in front of it, and the data column holds
cells and nets together.

Setup at SS, func
~~~~~~~~~~~~~~~~~

From ``timing/func/SS/setup.rpt``, 20 paths in the groups asynchronous (5), path delay (5), clk (5), tck (5).

==============  ===========================  =====  ======  ======  =========  ======  =====  =======  =======  ======  =============
Startpoint      Endpoint                     Group  Slack   Launch  External   Data    Cells  Capture  Uncert.  CRPR    Check
==============  ===========================  =====  ======  ======  =========  ======  =====  =======  =======  ======  =============
``free_ready``  ``u_free.head[24]$_DFF_P_``  clk    0.0821  0.3902  in 0.6800  0.3677  12     0.3284   -0.0300  0.0000  setup -0.0284
``free_ready``  ``u_free.head[6]$_DFF_P_``   clk    0.0824  0.3902  in 0.6800  0.3634  12     0.3266   -0.0300  0.0000  setup -0.0306
``free_ready``  ``u_free.head[9]$_DFF_P_``   clk    0.0824  0.3902  in 0.6800  0.3644  12     0.3265   -0.0300  0.0000  setup -0.0294
``free_ready``  ``u_free.head[30]$_DFF_P_``  clk    0.0825  0.3902  in 0.6800  0.3633  12     0.3263   -0.0300  0.0000  setup -0.0303
``free_ready``  ``u_free.head[12]$_DFF_P_``  clk    0.0828  0.3902  in 0.6800  0.3634  12     0.3259   -0.0300  0.0000  setup -0.0295
==============  ===========================  =====  ======  ======  =========  ======  =====  =======  =======  ======  =============

Setup at SS, bist
~~~~~~~~~~~~~~~~~

From ``timing/bist/SS/setup.rpt``, 20 paths in the groups asynchronous (5), path delay (5), clk (5), tck (5).

==============  ===========================  =====  ======  ======  =========  ======  =====  =======  =======  ======  =============
Startpoint      Endpoint                     Group  Slack   Launch  External   Data    Cells  Capture  Uncert.  CRPR    Check
==============  ===========================  =====  ======  ======  =========  ======  =====  =======  =======  ======  =============
``free_ready``  ``u_free.head[24]$_DFF_P_``  clk    0.0821  0.3902  in 0.6800  0.3677  12     0.3284   -0.0300  0.0000  setup -0.0284
``free_ready``  ``u_free.head[6]$_DFF_P_``   clk    0.0824  0.3902  in 0.6800  0.3634  12     0.3266   -0.0300  0.0000  setup -0.0306
``free_ready``  ``u_free.head[9]$_DFF_P_``   clk    0.0824  0.3902  in 0.6800  0.3644  12     0.3265   -0.0300  0.0000  setup -0.0294
``free_ready``  ``u_free.head[30]$_DFF_P_``  clk    0.0825  0.3902  in 0.6800  0.3633  12     0.3263   -0.0300  0.0000  setup -0.0303
``free_ready``  ``u_free.head[12]$_DFF_P_``  clk    0.0828  0.3902  in 0.6800  0.3634  12     0.3259   -0.0300  0.0000  setup -0.0295
==============  ===========================  =====  ======  ======  =========  ======  =====  =======  =======  ======  =============

Hold at FF, func
~~~~~~~~~~~~~~~~

From ``timing/func/FF/hold.rpt``, 15 paths in the groups asynchronous (5), clk (5), tck (5).

======================================================  ================================================  =====  ======  ======  ========  ======  =====  =======  =======  =======  ===========
Startpoint                                              Endpoint                                          Group  Slack   Launch  External  Data    Cells  Capture  Uncert.  CRPR     Check
======================================================  ================================================  =====  ======  ======  ========  ======  =====  =======  =======  =======  ===========
``g_bank[3].u_bank.u_sram.observe_ce$_DFF_P_``          ``g_bank[3].u_bank.g_slot[3].row[7]$_DFF_P_``     clk    0.0120  0.1798            0.0372  1      0.2082   0.0080   -0.0192  hold 0.0080
``g_bank[4].u_bank.g_slot[3].word[104]$_DFF_P_``        ``g_bank[4].u_bank.g_slot[2].word[107]$_DFF_P_``  clk    0.0136  0.1776            0.0448  1      0.2137   0.0080   -0.0196  hold 0.0066
``g_bank[4].u_bank.g_slot[1].word[95]$_DFF_P_``         ``g_bank[4].u_bank.g_slot[0].word[98]$_DFF_P_``   clk    0.0148  0.1777            0.0435  1      0.2114   0.0080   -0.0196  hold 0.0065
``g_bank[5].u_bank.g_slot[0].row[1]$_DFF_P_``           ``g_bank[5].u_bank.g_slot[1].row[1]$_DFF_P_``     clk    0.0150  0.1848            0.0436  1      0.2190   0.0080   -0.0203  hold 0.0066
``g_bank[1].u_bank.u_sram.observe_wdata[102]$_DFF_P_``  ``g_bank[1].u_bank.g_slot[3].word[111]$_DFF_P_``  clk    0.0155  0.1821            0.0422  1      0.2139   0.0080   -0.0199  hold 0.0068
======================================================  ================================================  =====  ======  ======  ========  ======  =====  =======  =======  =======  ===========

Hold at FF, bist
~~~~~~~~~~~~~~~~

From ``timing/bist/FF/hold.rpt``, 15 paths in the groups asynchronous (5), clk (5), tck (5).

======================================================  ================================================  =====  ======  ======  ========  ======  =====  =======  =======  =======  ===========
Startpoint                                              Endpoint                                          Group  Slack   Launch  External  Data    Cells  Capture  Uncert.  CRPR     Check
======================================================  ================================================  =====  ======  ======  ========  ======  =====  =======  =======  =======  ===========
``g_bank[3].u_bank.u_sram.observe_ce$_DFF_P_``          ``g_bank[3].u_bank.g_slot[3].row[7]$_DFF_P_``     clk    0.0120  0.1798            0.0372  1      0.2082   0.0080   -0.0192  hold 0.0080
``g_bank[4].u_bank.g_slot[3].word[104]$_DFF_P_``        ``g_bank[4].u_bank.g_slot[2].word[107]$_DFF_P_``  clk    0.0136  0.1776            0.0448  1      0.2137   0.0080   -0.0196  hold 0.0066
``g_bank[4].u_bank.g_slot[1].word[95]$_DFF_P_``         ``g_bank[4].u_bank.g_slot[0].word[98]$_DFF_P_``   clk    0.0148  0.1777            0.0435  1      0.2114   0.0080   -0.0196  hold 0.0065
``g_bank[5].u_bank.g_slot[0].row[1]$_DFF_P_``           ``g_bank[5].u_bank.g_slot[1].row[1]$_DFF_P_``     clk    0.0150  0.1848            0.0436  1      0.2190   0.0080   -0.0203  hold 0.0066
``g_bank[1].u_bank.u_sram.observe_wdata[102]$_DFF_P_``  ``g_bank[1].u_bank.g_slot[3].word[111]$_DFF_P_``  clk    0.0155  0.1821            0.0422  1      0.2139   0.0080   -0.0199  hold 0.0068
======================================================  ================================================  =====  ======  ======  ========  ======  =====  =======  =======  =======  ===========

Hold at FF, shift
~~~~~~~~~~~~~~~~~

From ``timing/shift/FF/hold.rpt``, 10 paths in the groups scan_clk (5), tck (5).

======================================================  ================================================  ========  ======  ======  ========  ======  =====  =======  =======  =======  ===========
Startpoint                                              Endpoint                                          Group     Slack   Launch  External  Data    Cells  Capture  Uncert.  CRPR     Check
======================================================  ================================================  ========  ======  ======  ========  ======  =====  =======  =======  =======  ===========
``g_bank[3].u_bank.u_sram.observe_ce$_DFF_P_``          ``g_bank[3].u_bank.g_slot[3].row[7]$_DFF_P_``     scan_clk  0.0120  0.2361            0.0372  1      0.2717   0.0080   -0.0265  hold 0.0080
``g_bank[4].u_bank.g_slot[3].word[104]$_DFF_P_``        ``g_bank[4].u_bank.g_slot[2].word[107]$_DFF_P_``  scan_clk  0.0136  0.2339            0.0447  1      0.2772   0.0080   -0.0268  hold 0.0066
``g_bank[4].u_bank.g_slot[1].word[95]$_DFF_P_``         ``g_bank[4].u_bank.g_slot[0].word[98]$_DFF_P_``   scan_clk  0.0148  0.2340            0.0435  1      0.2749   0.0080   -0.0268  hold 0.0065
``g_bank[5].u_bank.g_slot[0].row[1]$_DFF_P_``           ``g_bank[5].u_bank.g_slot[1].row[1]$_DFF_P_``     scan_clk  0.0150  0.2411            0.0435  1      0.2825   0.0080   -0.0275  hold 0.0066
``g_bank[1].u_bank.u_sram.observe_wdata[102]$_DFF_P_``  ``g_bank[1].u_bank.g_slot[3].word[111]$_DFF_P_``  scan_clk  0.0155  0.2384            0.0422  1      0.2774   0.0080   -0.0271  hold 0.0068
======================================================  ================================================  ========  ======  ======  ========  ======  =====  =======  =======  =======  ===========

Hold at FF, capture
~~~~~~~~~~~~~~~~~~~

From ``timing/capture/FF/hold.rpt``, 10 paths in the groups scan_clk (5), tck (5).

======================================================  ================================================  ========  ======  ======  ========  ======  =====  =======  =======  =======  ===========
Startpoint                                              Endpoint                                          Group     Slack   Launch  External  Data    Cells  Capture  Uncert.  CRPR     Check
======================================================  ================================================  ========  ======  ======  ========  ======  =====  =======  =======  =======  ===========
``g_bank[3].u_bank.u_sram.observe_ce$_DFF_P_``          ``g_bank[3].u_bank.g_slot[3].row[7]$_DFF_P_``     scan_clk  0.0120  0.2361            0.0372  1      0.2717   0.0080   -0.0265  hold 0.0080
``g_bank[4].u_bank.g_slot[3].word[104]$_DFF_P_``        ``g_bank[4].u_bank.g_slot[2].word[107]$_DFF_P_``  scan_clk  0.0136  0.2339            0.0447  1      0.2772   0.0080   -0.0268  hold 0.0066
``g_bank[4].u_bank.g_slot[1].word[95]$_DFF_P_``         ``g_bank[4].u_bank.g_slot[0].word[98]$_DFF_P_``   scan_clk  0.0148  0.2340            0.0435  1      0.2749   0.0080   -0.0268  hold 0.0065
``g_bank[5].u_bank.g_slot[0].row[1]$_DFF_P_``           ``g_bank[5].u_bank.g_slot[1].row[1]$_DFF_P_``     scan_clk  0.0150  0.2411            0.0435  1      0.2825   0.0080   -0.0275  hold 0.0066
``g_bank[1].u_bank.u_sram.observe_wdata[102]$_DFF_P_``  ``g_bank[1].u_bank.g_slot[3].word[111]$_DFF_P_``  scan_clk  0.0155  0.2384            0.0422  1      0.2774   0.0080   -0.0271  hold 0.0068
======================================================  ================================================  ========  ======  ======  ========  ======  =====  =======  =======  =======  ===========
