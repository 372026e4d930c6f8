hold_03: every hold cell of release 1.1's layout, by stage and cause
===================================================================

Release 1.1's layout carries the hold cells of four repairs: the tree stage, global route, the routed repair of release 1.0 and the ECO's own routed repair. ``make hold-report`` used to count BUF and DLY cells named ``hold*`` in the final database, so it missed the HB cells of both routed repairs. It now starts from a census of the stage databases, and then classes, measures and prices every hold cell it finds. The figures here come from a fresh ``make release-1.1`` build of the main working tree, whose ECO sign-off ended in SIGNOFF PASS (worst setup +0.068 ns at SS, worst hold +0.008 ns at FF, as in run full9).

Method
------

The census reads every stage's database and takes as new in a stage the cells that the stage before it lacks: 4_cts against 3_place, 5_1_grt against 4_cts, 5_2_route (written after the routed repair) against 5_1_grt, release 1.0's 6_final against 5_2_route, and the ECO's 6_final against release 1.0's. Every cell of the final layout that the placed design lacks must match exactly one kind by its name and master: hold cell, clock tree, scan-enable tree, setup buffer, rebuilt setup logic, design buffer, port buffer, fill, tie, or a cell that the ECO's own record lists as added. Any other cell fails the report. Each stage's new hold cells must number what the stage's log reports its hold repair inserted, and a hold cell that a later stage took out must be among the buffers that that stage's log reports removed. The stages and logs are make variables, so the same target serves the release-2.0 layout with its extra detailed-route stage and no ECO.

The census's hold cells then go through the four timing sessions at FF as before, one mode each on sign-off's FF parasitics, and each cell takes the cause of the sink behind it with the least hold slack: macro input, scan hop, chain port (scan ports and the lockup latch), register to register, or data port. Its area comes from its master, and its power from the instance table of the sign-off run (functional workload, TT, extracted parasitics). The switching that a hold cell's input pin adds to the net that drives it is booked to the driving cell in that table, so we add it as half the pin's capacitance times 0.7 V squared times the pin's transition density in the run's activity.

For the slack before repair, ``make hold-slack`` opens the final layout once a mode, takes out exactly the 3,868 hold cells with ``remove_buffers`` (the list is checked to be complete first, since an empty list takes out every buffer), estimates every wire from placement with the flow's wire values, and times each end that the hold cells served. Each end counts in the mode of its least slack. The slack is split into its terms: the data delay from the launch clock at the start register's clock pin (clock-to-Q included), the skew (capture clock less launch clock), the capture cell's hold time (50 ps for a macro pin), the 8 ps uncertainty and the CRPR credit. The derate share is the slack with the constraints' derates less the slack with none.

Count
-----

.. list-table:: Hold cells of release 1.1, by the stage that put them in and by cause
   :header-rows: 1
   :widths: 20 12 12 12 12 12 12

   * - stage
     - macro input
     - scan hop
     - chain port
     - register
     - data port
     - total
   * - tree
     - 1,283
     - 319
     - 78
     - 46
     - 409
     - 2,135
   * - global route
     - 674
     - 640
     - 23
     - 78
     - 83
     - 1,498
   * - routed repair
     - 0
     - 215
     - 0
     - 9
     - 1
     - 225
   * - ECO
     - 0
     - 0
     - 0
     - 7
     - 3
     - 10
   * - all
     - 1,957
     - 1,174
     - 101
     - 140
     - 496
     - 3,868
   * - area, um2
     - 167.33
     - 85.31
     - 8.70
     - 11.36
     - 42.33
     - 315.03
   * - power, mW
     - 0.0449
     - 0.0359
     - 0.0000
     - 0.0030
     - 0.0381
     - 0.1220

The power row is each cell's own power plus its input pin's switching (0.1049 and 0.0171 mW). By stage the area is 182.91 um2 at the tree, 118.35 at global route, 13.12 in the routed repair and 0.66 in the ECO. Every stage's count equals its log's::

    stage            log ins.  log resz.     db new      removed    master chg.
    tree                 2135         10       2135            0           8985
    global_route         1498        710       1498            0           5879
    routed_repair         225         60        225            0             60
    eco                    10          0         10            0              0

The 3,868 cells are 3,574 BUF, 251 HB1xp67, 42 HB2xp67 and one HB4xp67. The 285 HB cells that the README gave for release 1.0 are 284 hold cells and the port buffer ``input46``, which the routed repair resized from BUF to HB2xp67 among its 60 resized cells (the other 59 are tree and global-route hold cells). ``input46`` is a port buffer of placement, so it is not counted as a hold cell, but it stands among the barred cells. The report lists 295 barred cells outside the delay-cell policy, all HB cells of the two routed repairs, since release 1.1's flow bars ``*xp*_ASAP7*`` in every stage (``HOLD_DELAY_POLICY`` is empty).

The hold cells draw 0.122 mW at the sign-off workload, 0.17% of the block's 70.15 mW and 0.81% of the 15.14 mW that the block draws besides its macros. The chain-port cells draw 0.018 uW in all, mostly leakage, since the workload runs the functional mode with ``scan_in`` tied low. The share leaves out the extra wire that a driving net runs to its hold cell, glitches, and the shift and BIST modes.

Slack before repair
-------------------

::

    cause          ends  untimed     min     p10  median     p90     max  below 0 below 10
    macro_input     852        0    -8.4     0.9     9.3    19.9    40.2       72      459
    scan_hop       1081        0    -9.4     6.4    12.9    17.9    37.5       18      281
    chain_port       16        0   -59.5   -58.8   -57.2   -53.8   -24.5       16       16
    register        894        0  -165.7    26.8    62.2    71.2    88.1        3        7
    data_port       385        0   -44.5   -38.6   -33.3   -16.3    36.0      375      380

    cause          slack    data    skew hold t. uncert.    CRPR  derate with hold
    macro_input      9.3    86.7    33.5    50.0     8.0    15.9   -12.0      40.0
    scan_hop        12.9    41.7    29.4     6.3     8.0    15.7    -9.6      27.2
    chain_port     -57.2     1.4    42.6     7.7     8.0    -0.0   -25.3      33.8
    register        62.2    83.5    28.9     0.6     8.0    15.9   -11.3      91.8
    data_port      -33.3    18.6    42.1     2.0     8.0    -0.0   -25.8      35.4

All figures are in ps, medians in the second table. The data and chain ports need their cells: the ports' minimum input delay counts from the mean clock arrival, their capture flops see the clock a median 42 ps later, and the derates take another 25 ps. The macro inputs hold the largest share of the area. Without their hold cells those ends would keep a median 9.3 ps, just under the flow's 10 ps margin, and 72 of the 852 would fail, mostly because the macros' flat 50 ps hold time meets 34 ps of skew. Yet with the hold cells in, the median on the same estimated wires is 40.0 ps. The scan hops show the same pattern at a smaller scale (12.9 ps without, 27.2 ps with). Most of the macro-input and scan-hop cells were put in at the tree stage and at global route, so that excess is where the recovery target of half the area (157.51 um2) will have to come from. This run did not find why those repairs overshoot.

Failing case
------------

``make hold-report-bad`` spoils a copy of the ECO's final database three ways and runs the census on each, which must fail and name the cell::

    HOLD UNKNOWN spare_hold14971 HB2xp67_ASAP7_75t_R (kinds matched: none)
    HOLD UNKNOWN hold14971 INVx1_ASAP7_75t_R (kinds matched: none)
    HOLD FAIL: stage eco took out 1 hold cells (hold14314), its log reports 0 buffers removed
    hold-report-bad: the census refused every spoiled layout and named the spoiled cell

The three copies have a hold cell renamed, the same cell given an inverter, and another hold cell renamed as a setup buffer (``rebuffer900000``). The table step also refused a sign-off folder without the run's activity (``HOLD FAIL: missing .../activity/activity.tcl: the sign-off run's activity is needed``).

What was not checked
--------------------

The slack before repair is read on the final layout's tree, sizing and placement with estimated wires, which is not what each repair saw at its own stage. Run hold_02 found that the placement estimate reads hold up to 7.9 ps better than sign-off at the 99th percentile. The release-1.0 configuration (``make release-1.0``) was not run, so its own-checks call of ``hold-report`` was timed and counted here but had no sign-off power to read. The ECO's own-checks call was run alone, with the main build's folders, not inside ``eco-own-checks``. On the release-2.0 layout the census was run only through global route, the stages that exist so far, where it counts 907 and 2,223 hold cells and found HB cells among the setup buffers. The release-2.0 layout's routed stages and its ``HOLD_BARRED`` list were not tried. A hold cell renamed as a setup buffer in a stage whose log reports removed buffers of its own (global route removes 712) would pass the census, as long as that log's removals cover it.
