hold_02: hold repair fixed at its causes, 8,995 to 3,574 buffers
================================================================

Run hold_01 found what route_05's 8,995 hold buffers mend: 6,129 sit on scan
hops, 2,405 on functional paths into flops and macro inputs, 361 on data
ports and 100 on chain ports. Almost every scan hop with a buffer joined
cells of two different clock leaves, and route_05 had raised the repair
margin from 10 to 20 ps for one miss of 0.5 ps on ``in_data[29]`` in shift
and capture. We fixed three causes, each where it arises.

Causes and fixes
----------------

*Chain order.* The chains are stitched by placement before the tree
exists, so 8,755 of the 12,300 hops joined cells of two leaves. Once the
tree is built, ``flow/scan_regroup.tcl`` reorders each chain in stretches
of 32 cells so that the cells of one leaf follow each other, keeping the
TAP's cells, the lockup and each chain's last cell in place and no new hop
over the 55 um bridging limit. That left 3,042 leaf changes on route_07.
With the old constraints and the old 20 ps margin, regrouping alone (run
h1, on route_05's placement) cut the tree stage's hold buffers from 7,675
to 2,857 and the scan-hop buffers at global route from 6,040 to 1,570.

*Port budgets.* Sign-off times the data ports against ``scan_clk`` in shift
and capture, at the tester's half period, but the flow's constraints timed
them against ``clk`` alone, whose mean arrival is 100 ps earlier at SS. The
flow's constraints now give every data port the test-mode budget against
``scan_clk`` as well. The reset ports reach the outputs in test mode only
through the bypass that sign-off holds off by case analysis, so a false
path from ``rst_n`` and ``trst_n`` to ``scan_clk`` keeps that bypass out of
the output budgets (a first run without it read -4.3 ns on ``rst_n`` to
``in_ready``).

*Margins.* ``make hold-parasitics`` times hold at FF under each of the
flow's wire models and under sign-off's extraction, end by end. On
route_05 (shift constraints, the ends within 40 ps, sign-off's FF SPEF of
run full4):

::

    model              ends    mean     p99   p99.9   worst  signoff_min
    placement         13154    0.16    7.92   13.72   19.99     8.37
    global_route      13220    0.36    6.39    9.51   19.30     8.37
    flow_extraction   13163    0.82    2.74    4.25    5.17     8.37

A positive excess means that the model reads hold better than sign-off.
Placement and global-route repair now pad hold to 10 ps, the 99.9th
percentile of the global-route excess. The ends that the tail leaves short
are mended on the extracted routes: between detailed routing and the fill
cells, the routed repair (``tools/route_eco.tcl``) repairs hold to 6 ps on
the flow's own extraction, above its worst excess of 5.2 ps, and routes
only the nets that it changed. On route_07 that stage found 5.75 ps,
added 225 hold buffers and ended at 9.3 ps.

Before and after
----------------

route_05 is the layout that full4 signed off. route_07 is the same RTL
with the BIST compare through the bypass (which moves no hold path), the
three fixes and the macro grid's smaller halo, signed off as full5, and
built again from a clean checkout as full6. The hold figures come from
``make hold-report`` on each layout with that run's FF parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - route_05 (full4)
     - route_07 (full5)
   * - hold buffers
     - 8,995
     - 3,574
   * - of them on scan hops, chain ports, functional paths, data ports
     - 6,129, 100, 2,405, 361
     - 910, 101, 2,077, 486
   * - hold buffer area
     - 730.1 um2
     - 297.2 um2
   * - logic cells, cell area
     - 68,151, 9,922.4 um2
     - 62,745, 9,499.4 um2
   * - worst hold at FF, func and bist
     - +14.7 ps
     - +8.0 ps
   * - worst hold at FF, shift and capture
     - +11.5 ps
     - +8.0 ps
   * - setup at SS, func and bist
     - +67.3 ps
     - +67.8 ps
   * - setup at SS, shift
     - +4.390 ns
     - +4.400 ns
   * - setup at SS, capture
     - +3.950 ns
     - +3.867 ns

Cell area fell by 4.3%, and every mode stays met. The data-port buffers
rose from 361 to 486, since the ports now carry the hold that sign-off
reads against ``scan_clk``. On route_07 the parasitics comparison reads a
worst flow-extraction excess of 9.2 ps at one end (99.9th percentile
4.1 ps), above the 5.2 ps of route_05. Sign-off's worst hold, 8.0 ps, still
has the margin, but the routed repair's 6 ps is set from one layout's
figure and should be checked against each new layout's.

What is left
------------

The remaining 910 scan-hop buffers all sit on hops between two leaves:
stretches of 32 cells leave a leaf change wherever a stretch ends inside a
leaf. Of the functional ends, 852 are macro inputs, whose need rests on
the flat 50 ps hold time of the SRAMs' typical-only timing view, and the
rest are register-to-register paths between leaves. The buffers of the
three repair rounds (tree, global route, routed repair) were not told
apart in the final layout, and run h1 read the tree stage's log only.
