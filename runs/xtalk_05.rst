xtalk_05: the crosstalk ECO on release 2.2's routed layout
==========================================================

Release 2.2's layout was made anew for its mends, and no crosstalk fix was tried on it. ``make v22-crosstalk`` on it (the DEF of run full14) reads::

    func      SS  setup   plain  71.9   coupled -279.3   u_probe.p3_data_hi[46]$_DFF_P_/D
    func      FF  hold    plain  12.1   coupled   -7.1   u_flow_ctx.g_ctx[0].u_sram.u_macro/wd_in[37]
    bist      SS  setup   plain  71.9   coupled -275.4   u_probe.p3_data_hi[46]$_DFF_P_/D
    [WARNING CTS-0998] Switching neighbours could throw 1 net(s) of the clock tree so far that sign-off may refuse them at any period, first clknet_0_u_egress__0647_.

Release 2.1's layout read -244.2 and -220.0 ps, hold +9.6 ps with coupling and no net flagged.

Cause
-----

Few ends carry the miss. With coupling, 6 ends of ``func`` are under -244 ps, 25 under -200 ps and 2,516 under -150 ps, and 8 ends of ``bist`` under -220 ps. The 14 ends that miss hold with coupling, or keep under 5 ps, are all write-data pins of flow-context macro 0, fed from ``g_slot[*].saved`` through two cells, against the macro's 50 ps hold time. The flagged net is the root of the gated clock of ``u_egress``: a BUFx8 drives 122 um of wire to seven leaf buffers, and it carries no spacing rule, since the tree builder gives its double-spacing rule (``CTS_NDR_0``) only to the root nets of the free-running trees.

The layout's own repairs timed every stage plainly, and the routed repair left the worst paths with the weak drivers and long coupled wires that run xtalk_04 found on release 2.1. That run also showed that the router's repair reaches the bound only where it counts coupling, and that doing so at every stage costs far more area and power than the gates allow. Here the repair that counts coupling runs once, on the routed layout, where it sees only the ends that miss.

The ECO
-------

``crosstalk/eco.tcl`` runs on release 2.2's final database in one session a mode, with the views' libraries of both corners, the mode's constraints and the router's extraction, as the analysis times it:

1. ``func``: the flagged clock net takes the tree's spacing rule and is routed again. Then the router's routed repair runs with only its crosstalk terms on, aiming at no negative setup slack and 2 ps of hold, with no buffering of nets for noise alone and no gate cloning.
2. ``bist``: the same repair, for the memory paths that ``func`` leaves out.

Each session fills the rows again and writes the database. The flow then finishes the layout and writes the GDS as for release 2.2 (``make v24-route``).

Trials
------

Each trial ran on release 2.2's final database with 4 threads, timing ``func`` only. Setup and hold are the session's own worst slacks with coupling after the repair. The aims are in ps.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 14 10 24

   * - trial
     - setup aim
     - setup with coupling, ps
     - hold with coupling, ps
     - cells added
     - note
   * - release 2.2
     -
     - -279.3
     - -7.1
     -
     -
   * - sizing and threshold swaps only, 3 rounds
     - -190
     - -188.0
     - 2.6
     - 42
     - 23 hold buffers
   * - every move but gate cloning, 3 rounds
     - -190
     - -182.2
     - 2.6
     - 42
     - ``bist`` -175.0
   * - the same, 4 and 5 rounds
     - -120, -40
     - -279.3
     - -7.1
     - 0
     - each round undone whole: the first lost total slack
   * - with ``-all_gains``, 4 rounds
     - -160
     - -153.4
     - 2.6
     - 53
     -
   * - clock net spaced, 3 rounds
     - -190
     - -201.3
     - 2.5
     - 37
     -
   * - clock net spaced, ``-all_gains``, 6 rounds
     - -120
     - -104.6
     - 2.5
     - 132
     - ``bist`` -98.7, no net flagged
   * - the same, 8 rounds
     - -60
     - -50.1
     - 2.5
     - 183
     - 0.019 mW more in the cells
   * - the same, 12 rounds
     - 0
     - +1.1
     - 2.6
     - 376
     - ``bist`` -76.6, 0.052 mW more in the cells
   * - then ``bist``
     - 0
     - ``bist`` +4.3
     - 3.1
     - 1
     - the ECO

Power is the sum over the cells in sign-off's power run of each trial's DEF, against release 2.2's 37.965 mW in the same sum.

The first sessions loaded the design with the flow's own loading. It reads the port budgets before the tree counts as built and takes the platform's whole library list, so its slacks did not match the analysis' and were dropped.

The order of steps matters. With the extraction ahead of the clock net's new route, the repair took another course: round 5 gained little, and round 7, which the router lets change as many cells as it needs, met the aim with 2,710 buffers and 7,433 resized cells (4,205 of them to a faster threshold voltage), 7,013 instances more with the new fill. That ran the same at 4 and 8 threads. With the trial's order the ECO gives the trial's result round for round, at 4 threads.

Result
------

``make v24-route`` ran the ECO in the working build on CPUs 11 to 14 and finished the layout, and ``make v24-crosstalk`` read the final database::

    func      SS      setup      76.7       1.1     362.4  u_sequencer.entry_taken[0]$_DFF_P_/D
    func      FF       hold      12.1       2.6     127.8  u_flow_ctx.g_ctx[0].u_sram.u_macro/wd_in[55]
    bist      SS      setup      76.7       4.3     359.8  u_sequencer.entry_taken[0]$_DFF_P_/D
    bist      FF       hold      12.1       3.1     127.8  u_ingress.g_slot[3].word[20]$_DFF_P_/SI
    shift     FF       hold      12.1       2.6     127.8  u_flow_ctx.g_ctx[0].u_sram.u_macro/wd_in[55]
    capture   FF       hold      12.1       2.6     127.8  u_flow_ctx.g_ctx[0].u_sram.u_macro/wd_in[55]
    UNDER THRESHOLD FF 1872 of 1872 nets at the four kinds of pin
    CROSSTALK PASS

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - with the delay of switching neighbours
     - release 2.1
     - release 2.2
     - release 2.4
   * - setup at SS, ``func`` / ``bist``, ps
     - -244.2 / -220.0
     - -279.3 / -275.4
     - +1.1 / +4.3
   * - hold at FF, worst mode, ps
     - +9.6
     - -7.1
     - +2.6
   * - nets flagged at reset, clock, clock-gate enable and macro-input pins
     - none
     - one clock net at FF
     - none
   * - plain setup at SS on the router's extraction, ps
     - 72.1
     - 71.9
     - 76.7

Sign-off's comparison with release 2.2's DEF counts 23 cells added, the hold buffers of the repair (22 for the 20 ends under 2 ps at the write-data pins of flow-context macro 0 and one at a scan input of ``u_ingress``), none removed, 2,581 resized, most of them to a faster threshold voltage along the paths that cross the strip, 107 moved and 10,517 nets routed anew. No other net is flagged at either corner, and the router leaves every one of the 1,872 nets at the four kinds of pin under its threshold, which it does not state, so none of them is judged beyond it. Sign-off on the working build read 9,493.1 um2 of cells, 70.016 mW, +72.0 ps of setup at SS and +11.3 ps of hold at FF, within every gate. Runs full15 and full16 rebuilt this DEF byte for byte from clean checkouts, with the same figures.

What was not run
----------------

The ECO times ``func`` and ``bist``; ``shift`` and ``capture`` are judged by the analysis after it. Each setting was measured on one layout.
