hold_04: hold mended at its causes on release 2.0's new layout
==============================================================

Run hold_03 counted release 1.1's 3,868 hold cells (315.03 um2) and found that macro inputs and scan hops hold 80% of their area. Release 2.0 is a new layout of the same design, built from the patched RTL's synthesis by the flow in ``layout/``, which reuses release 1.0's settings and hooks and replaces those that caused the cells. Each change below was judged by the hold cells that the tree's and global routing's repairs put in, before any detailed routing, and the layouts that met every gate were routed. All layouts here were built at 8 threads in the working build.

Causes and fixes
----------------

*Macro inputs.* A macro's clock came from the net that feeds its unit's leaf, through a buffer of its own, while the registers that launch into it sit behind clock gates and are clocked earlier. Every macro input then needed delay for the SRAMs' flat 50 ps hold time (1,957 cells in release 1.1). ``layout/macro_clocks.tcl`` now times each macro at the tree stage with its buffer on the present net and on each of up to three nets above it, reading the worst setup into the macro, the worst setup out of it and the worst hold at its inputs. It takes the first level whose hold reaches 20 ps while both setup sides keep 60 ps, or as much setup as any level gives. On the final layout the ten macros moved up 0, 1 or 2 levels, and their input hold at the tree stage went from between -5.9 and +12.5 ps to between +4.8 and +50.0 ps:

.. list-table:: Macro clocks of the final layout at the tree stage, ps (placement estimate)
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - macro
     - level
     - setup in, out at level 0
     - setup in, out at the level taken
     - input hold at level 0, at the level taken
   * - ``g_bank[0]``
     - 1
     - 199.4, 149.8
     - 179.1, 173.9
     - 5.2, 20.3
   * - ``g_bank[1]``
     - 1
     - 212.9, 190.1
     - 190.5, 216.5
     - 5.5, 20.5
   * - ``g_bank[2]``
     - 1
     - 329.9, 196.7
     - 280.0, 261.9
     - -5.6, 31.3
   * - ``g_bank[3]``
     - 2
     - 233.7, 132.0
     - 179.4, 197.2
     - -2.7, 28.2
   * - ``g_bank[4]``
     - 2
     - 208.6, 169.3
     - 144.6, 247.2
     - -1.0, 39.6
   * - ``g_bank[5]``
     - 0
     - 66.0, 64.9
     - 66.0, 64.9
     - 4.8, 4.8
   * - ``g_ctx[0]``
     - 2
     - 335.9, 329.6
     - 268.3, 402.1
     - -1.2, 30.8
   * - ``g_ctx[1]``
     - 2
     - 291.0, 309.5
     - 206.4, 417.4
     - -5.9, 50.0
   * - ``g_ctx[2]``
     - 1
     - 243.2, 201.0
     - 211.2, 243.4
     - 12.5, 27.1
   * - ``g_ctx[3]``
     - 1
     - 254.1, 201.7
     - 219.0, 246.4
     - 9.3, 24.2

Bank 5 stays at its level, since one level up would leave 40 ps of setup into it. The ten macro clock buffers are release 1.0's; the move adds no cell.

*Scan hops.* Release 1.0 regrouped its chains in stretches of 32 cells, and every stretch that ended inside a leaf left a leaf change behind it (3,042 changes). Every hop with a hold cell joins two leaves: the capture leaf's late derate and the launch leaf's early derate act on the clock path that the two leaves do not share, and behind a clock gate that path is longest. ``layout/scan_regroup.tcl`` now keeps each leaf's cells on a chain together, as a group for each pass of the old chain through the leaf, orders the groups along the old chain, and takes each next group from the six ahead by the hop length, the groups skipped, the capture leaf's lateness and the clock path that the two leaves do not share. A chain whose groups would need a hop past the 55 um bridging limit takes its groups in the old order. On the final layout the chains change leaf 2,203 times, against 8,025 as stitched, with no chain kept in its old order and the longest hop 54.3 um.

*Delay cells.* Release 1.0's routed repair ran without the flow's barred list and placed 284 HB cells that the other stages could not. Allowing the HB cells everywhere (first layout of this run) made port buffers, rebuffers and slew buffers of them at placement, whose weak drive left setup 416 ps short at the tree. The barred list is now release 1.0's in every stage, and each hold repair lifts it for the HB cells alone: the tree's and global routing's through ``layout/hold_cells.tcl``, which runs setup repair and then hold repair in calls of their own, and the routed repair (``tools/route_repair.tcl``) in a hold pass of its own that adds no other buffer. The HB cells' slew and drive are judged by sign-off's electrical check, their pin access by its DRC and LVS, on this layout (run full12).

*Routed repair margin.* The flow's extraction read hold up to 9.17 ps better than sign-off's on release 1.1's layout, against its 6 ps routed margin (run hold_margin_01). The routed repair now pads hold to 12 ps, and ``make hold-parasitics`` judges that margin against the excess measured on the same layout in every mode, as part of ``make signoff``.

*Scan ports and TAP.* Two changes keep the new layout's interface and chains as release 1.1's. The scan ports keep release 1.1's places (the stitcher reads them from the pin reference), and the TAP's registers are gathered to their median place before the chains are stitched: one placement pulled 14 bits of the DR shift register 68 um up the west edge, where no core cell may bridge chain 0's TCK part (49 of 134 TAP cells moved on the final layout).

*Scan of the TAP's asynchronous-reset registers.* Release 1.1's ECO put the eleven TAP registers that clear at once under ``trst_n`` on chain 0 by hand, each behind a scan multiplexer, since no scan flop of the kit has a set or reset pin. A layout made from the sources does the same by a step of its own: ``layout/scan_mux.tcl`` puts an AO22 multiplexer named ``scan_mux_<n>`` in front of every flop with an asynchronous set or reset, the reset synchronizers' four flops aside, with one shared inverter of ``scan_en``, and ``layout/scan_scripts.patch`` lets copies of release 1.0's stitcher, chain tracer, scan-enable tree and floorplan check take the multiplexed flops as scan cells. Release 1.0's own scripts are unchanged::

    Scan mux: 11 multiplexers added, 4 registers with set or reset kept: u_reset_sync_core.stage1$_DFF_PN0_, u_reset_sync_core.stage2$_DFF_PN0_, u_reset_sync_tck.stage1$_DFF_PN0_, u_reset_sync_tck.stage2$_DFF_PN0_
    scan_cells_on_chains               12335 of 12335 all                    pass
    other_registers                    0              0                      pass

The floorplan check failed once without the step, on a placement of the same flow with release 1.0's swap alone, with the eleven TAP registers off the chains (``other_registers 11``, 12 of 32 items failing). On the final layout the eleven sit in chain 0's TCK part ahead of its one lockup latch, and our scan shift simulation passes on the routed netlist (16 chains, 770 to 771 cells).

*Reset multiplexers.* Synthesis of the patched RTL builds each reset synchronizer's test-mode multiplexer with a consensus term, through which the raw ``trst_n`` reaches the TAP's asynchronous resets past the synchronizer. A first full sign-off of the new layout failed its crossings check on it, and the timing models' ``tdo`` arc was 10 ns off. ``layout/reset_mux.tcl`` takes the term out (the same function, as release 1.1's multiplexer), and both checks pass.

Before and after
----------------

``make hold-report`` on release 1.1's layout (run hold_03) and on release 2.0's final layout (``make v2-hold-report``, with release 2.0's sign-off run for the power), hold cells by stage and cause:

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 12 12 12

   * - stage
     - macro input
     - scan hop
     - chain port
     - register
     - data port
     - total
   * - tree, 1.1 / 2.0
     - 1,283 / 129
     - 319 / 353
     - 78 / 33
     - 46 / 35
     - 409 / 140
     - 2,135 / 690
   * - global route, 1.1 / 2.0
     - 674 / 7
     - 640 / 658
     - 23 / 12
     - 78 / 229
     - 83 / 96
     - 1,498 / 1,002
   * - routed repair, 1.1 / 2.0
     - 0 / 14
     - 215 / 539
     - 0 / 4
     - 9 / 42
     - 1 / 6
     - 225 / 605
   * - ECO, 1.1
     - 0
     - 0
     - 0
     - 7
     - 3
     - 10
   * - all, 1.1 / 2.0
     - 1,957 / 150
     - 1,174 / 1,550
     - 101 / 49
     - 140 / 306
     - 496 / 242
     - 3,868 / 2,297
   * - area um2, 1.1 / 2.0
     - 167.33 / 9.00
     - 85.31 / 90.98
     - 8.70 / 3.72
     - 11.36 / 19.01
     - 42.33 / 18.36
     - 315.03 / 141.06

::

    FIGURE hold_cells 2297
    FIGURE hold_cell_area_um2 141.06
    FIGURE hold_cell_power_share_pct 0.09
    FIGURE hold_barred_outside_policy 0
    FIGURE hold_cell_area_target_um2 157.51 (half of release 1.1's 315.03 um2 in 3868 cells, run hold_03): met

The census finds every stage's count equal to its log (690, 1,002 and 605), no hold cell taken out later, and no barred cell outside the policy: the hold cells are 2,291 HB cells (2,050 HB1, 93 HB2, 60 HB3, 88 HB4) and 6 BUF cells, and no HB cell serves anything but hold. The hold cells take 0.0616 mW, 0.09% of the block's 69.74 mW, against 0.122 mW in release 1.1. Worst hold at FF on sign-off's parasitics is 12.0 ps in every mode.

The macro fix took the macro-input cells from 1,957 to 150. The data-port cells fell from 496 to 242 with the port budgets unchanged, for reasons this run did not isolate. The scan-hop cells did not fall: the whole-leaf groups cut the leaf changes, but the hops that remain join leaves that share little of their clock path, and the HB1 cell, the smallest delay cell, gives about 17 ps where many hops lack only a few. The cells that fixes added elsewhere: none for the macros (their ten clock buffers are release 1.0's), 11 scan multiplexers and one inverter for the TAP's asynchronous-reset registers, the same one lockup latch, and 631 clock-tree buffers against release 1.1's 705.

The hold margin of the routed repair, 12 ps, stands against a worst excess of the flow's extraction over sign-off's of 5.55 ps on this layout (``make hold-parasitics``, every mode)::

    FIGURE hold_model_excess_max_flow_extraction 5.55
    FIGURE routed_hold_margin 12.00
    HOLD PARASITICS PASS: worst excess 5.55 ps within the routed repair's margin of 12.00 ps

What was not done
-----------------

The register-to-register paths between leaves were left to repair: the tree's leaves and skew targets were not set from the paths that need hold. The routed repair times hold on the router's extraction with a margin, not on parasitics made as sign-off makes them. Each fix's gain is read from whole layouts, which differ beyond the change, and was not measured alone.

Attempts
--------

Each layout below differs from the one before in the change named, and all were routed. Figures are the final layout's hold cells and their area, its cell area, and setup at SS on the flow's extraction.

.. list-table::
   :header-rows: 1
   :widths: 46 20 14 14

   * - layout
     - hold cells, um2
     - cell area, um2
     - setup
   * - release 1.1 (runs hold_03, full9)
     - 3,868, 315.03
     - 9,502.1
     - +65 ps
   * - HB cells in every stage, whole-leaf groups
     - 3,183, 197.5 after global route
     - not routed
     - -416 ps at the tree
   * - HB for hold alone, setup margin 60 ps
     - 3,764, 226.5
     - 9,585.2
     - +90 ps
   * - groups by shared clock path, setup margin 20 ps
     - 3,247, 202.5
     - 9,496.2
     - +71 ps
   * - macro setup floor 60 ps, hold aim 20 ps
     - 2,823, 173.8
     - 9,455.5
     - +73 ps
   * - hold margin 4 ps before routing
     - 3,648, 225.3
     - not read
     - +71 ps
   * - macro hold aim 35 ps, four levels
     - 3,086, 193.8
     - 9,526.3
     - +73 ps
   * - scan ports at release 1.1's places
     - 2,566, 156.9
     - 9,513.6
     - +72 ps
   * - setup margin 5 ps before routing
     - 3,144, 192.0
     - 9,480.8
     - +73 ps
   * - a TAP placement region
     - 5,465, 334.0
     - 9,641.7
     - +72 ps
   * - reset multiplexers, TAP gathered (final)
     - 2,297, 141.1
     - 9,386.3
     - +72 ps

On the final layout the tree stage's repairs put in 690 hold cells, global routing's 1,002 and the routed repair 605, against 2,135, 1,498 and 225 in release 1.1.

Lowering the hold margin before routing to 4 ps moved the cells into the later repairs, which put in more of them, and was set back. Two layouts that met the hold target missed a gate: scan ports at release 1.1's places read 70.233 mW and 9,513.6 um2 at sign-off, and a power recovery at global routing (not listed) gave 9,521.6 um2. The setup margin before routing was then cut from 20 to 5 ps, which gave 70.045 mW. The layouts differ beyond each change, since placement moves with any change of the netlist or its scripts, so the table shows what each layout measured, not the gain of one change alone.
