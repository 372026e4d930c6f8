xtalk_01: crosstalk on release 1.1's routed layout
==================================================

Sign-off's timing carries no crosstalk term and it looks for no glitches. When the release-1.1 ECO was repaired on its extracted wires, the router warned of six nets ahead of reset pins that switching neighbours could flip (run eco_01). ``make crosstalk`` now measures both effects on a routed layout with the router's own figures, and fails where they break a bound. This run is that analysis on release 1.1's ``6_final.odb`` as ``make release-1.1`` rebuilds it, with the scripts of commit ``1a8c1b2``. The router's own lines of these sessions are in the tools folder's crosstalk log excerpt.

How it is measured
------------------

*Delay.* One session a mode and corner: setup at SS and hold at FF in ``func``, ``bist``, ``shift`` and ``capture``, each with the corner's view libraries (less the platform's stand-in flop libraries and the second SIMPLE RVT release, as the hold report reads them), the mode's constraints, propagated clocks and the router's exact extraction of the routed wires. Every timed end is taken three times: plainly, with the router's coupling terms on, and with them off again. With a factor of two, the coupling terms slow a late edge by its net's share of coupled wire and by the neighbours whose timing windows meet it, and hasten an early edge by that share, its input slew and the gate. The router's other sign-off factors (its 1.04 share on late data, clocks that follow the tree, port delays that grow) stay off, so the third pass must give back the plain slacks. It does to 0.0 ps at every end, and the session fails if it does not. The difference is therefore crosstalk alone. Recovery and removal checks count with setup and hold. The analysis fails where a slack with coupling is negative.

*Glitches.* The router's routed repair ends by reporting the nets that switching neighbours can throw. We run it with every cell and net kept, so it changes nothing, with exact extraction (its quick reading counts most couplings as ground) and with the coupling terms on, at SS and at FF. These sessions use the layout's own constraints, which leave ``test_mode`` and ``scan_en`` free. Each mode's case analysis holds the reset tree constant, and the router then takes those nets for quiet: with the ``func`` or ``shift`` constraints it flagged none of the six. The router reports, for each class of net, how many it flags and the worst one by name:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - class
     - what the router gives
   * - nets ahead of set or reset pins
     - count, worst net, its peak as a share of the supply
   * - nets into macro pins
     - count and one net, no figure
   * - clock-tree nets
     - count, no net, no figure (needs the coupling terms on)
   * - data nets, by timing windows
     - count and one net, no figure
   * - clock-gate enables
     - no class of their own

Only the first and the last but one of these classes occurred in these runs. The session reads the forms of the others too, and fails on a message of this family that it does not know. Its class of nets ahead of reset pins reaches further up the fan-in of a set or reset pin than the last net: the worst net below drives no such pin itself. It gives no threshold, in its help or its messages. It says that a flagged net could flip, and the lowest figure it named in these runs is 0.82 of the supply, so its threshold lies at or below that. A net under its threshold is not reported, so it is not judged.

*Bound.* A flagged net fails when its peak reaches 0.5 of the supply, the input threshold of every cell library of the kit, where the load can take the glitch for a change of level. A net that the router flags without a figure counts as failing, since it says the net can flip its pin.

*Counts.* For each of the four kinds we count the nets that reach such a pin directly (asynchronous set and reset pins, register and macro clock pins, clock-gate ``ENA`` and ``SE`` pins, other macro inputs), and report how many the router did not flag.

Results
-------

Worst slack in ps, from ``build/crosstalk/rel11/crosstalk.txt``:

======== ====== ===== ====== ============= ===================== ===============================================
mode     corner check plain  with coupling worst change at an end worst end with coupling
======== ====== ===== ====== ============= ===================== ===============================================
func     SS     setup 61.4   -193.3        461.4                 ``g_bank[0].u_bank.occupied[57]`` D
func     FF     hold  9.3    -0.3          120.7                 ``u_flow_ctx.g_ctx[2].u_sram.u_macro/wd_in[0]``
bist     SS     setup 61.4   -185.7        453.8                 ``g_bank[0].u_bank.occupied[57]`` D
bist     FF     hold  9.3    5.5           126.7                 ``g_bank[0].u_bank.g_slot[2].word[97]`` SI
shift    SS     setup 4392.0 4336.8        416.7                 ``u_egress.head[24]`` D
shift    FF     hold  9.3    -0.3          120.4                 ``u_flow_ctx.g_ctx[2].u_sram.u_macro/wd_in[0]``
capture  SS     setup 3743.9 3454.7        424.5                 ``u_tap.state[1]`` D
capture  FF     hold  9.3    -0.3          122.0                 ``u_flow_ctx.g_ctx[2].u_sram.u_macro/wd_in[0]``
======== ====== ===== ====== ============= ===================== ===============================================

The worst change is 461.4 ps, on the setup path from ``u_sequencer.staged_row[5]`` to ``g_bank[0].u_bank.occupied[57]`` in ``func``, which meets by 268 ps plainly. It runs through eight repair inverters and buffers whose nets hold 12 to 35 fF of wire each, 60 to 90 % of it coupled to neighbours that switch in the same window. The hold misses are one path: ``u_flow_ctx.g_ctx[2].g_slot[3].saved[0]`` through two gates to ``wd_in[0]`` of flow-context macro 2, which meets by 30.3 ps plainly and misses by 0.3 ps once its early edges are hastened. In ``bist`` the pin takes the BIST's write bit instead and keeps 55 ps with coupling. These path figures come from one-off sessions on the same layout with the same settings.

Nets flagged by the router, from the same summary:

====== ================================ ======= ========================= ============
corner class                            flagged worst named: driver pin   peak
====== ================================ ======= ========================= ============
SS     ahead of set or reset pins       6       ``rebuffer8258/Y``        0.87 supply
FF     ahead of set or reset pins       4       ``rebuffer8258/Y``        0.86 supply
SS     data nets, by timing windows     742     ``rebuffer5578/Y``        none given
FF     data nets, by timing windows     1512    ``rebuffer5578/Y``        none given
====== ================================ ======= ========================= ============

No net into a macro pin and no clock-tree net was flagged at either corner. Nets of the four kinds at their pins, and those the router did not flag (at SS, and at FF where it differs):

================== ==== =================================
kind               nets not flagged, not judged
================== ==== =================================
set or reset pin   7    at least 1 (at least 3 at FF)
clock pin          549  549
clock-gate enable  95   95
macro input        1115 1115
================== ==== =================================

``make crosstalk`` fails on release 1.1 with seven lines: setup with coupling in ``func`` and ``bist``, hold with coupling in ``func``, ``shift`` and ``capture``, and the reset-tree net at SS and at FF::

    CROSSTALK FAIL: func_SS setup: slack -193.3 ps with coupling at g_bank[0].u_bank.occupied[57]$_DFFE_PP_/D
    CROSSTALK FAIL: func_FF hold: slack -0.3 ps with coupling at u_flow_ctx.g_ctx[2].u_sram.u_macro/wd_in[0]
    CROSSTALK FAIL: glitch SS: reset net driven by rebuffer8258/Y, 0.87 of the supply, bound 0.5

The six nets of release 1.1
---------------------------

The router finds the same six nets at SS (four at FF) and names the worst as before. By its pins it is the net driven by ``rebuffer8258/Y`` (INVx2), which is fed from the core reset synchronizer's output inverter ``u_reset_sync_core._08_``. It reaches 23 loads: ``A2`` and ``A3`` of the AO32 gates ``_18227_``, ``_18232_``, ``_18680_``, ``_18694_``, ``_18702_``, ``_18713_``, ``g_bank[0].u_bank._1377_``, ``_1380_`` and ``_1416_``, ``B2`` of ``_18228_`` and ``_18230_``, and ``A`` of ``rebuffer8220``, ``rebuffer8221`` and ``rebuffer8230``. The AO32 gates combine bank 0's read data. Its peak is 0.87 of the supply at SS and 0.86 at FF. The repair called it ``net8258``. The router names none of the other five, so they have neither pins nor figures here.

On release 1.0's layout the same net has the same wires, and the router flags no net of this class at either corner (``make crosstalk-glitch`` passes there). What the ECO changed is what lies behind the net. A one-off query of the database finds the ECO's eleven new set and reset pins of the TAP (``u_tap.state``, ``instruction``, ``control`` and ``tap_reset_reg``) in its combinational fan-out on release 1.1 and none on release 1.0, so the ECO made it a net ahead of reset pins. The same driver and load pins on release 2.0's layout will get their figures when that layout is analysed.

The failing case
----------------

``make crosstalk-bad`` must fail. It takes release 1.0's layout, on which the glitch bound passes, hangs the ``RESETN`` pin of one new flop on the same net in the router's edit session (the router places and routes it, with no violations left), and runs the glitch sessions on that copy. The router then flags that one net, at 0.83 of the supply at SS and 0.82 at FF, and the analysis fails on it::

    CROSSTALK FAIL: glitch SS: reset net driven by rebuffer8258/Y, 0.83 of the supply, bound 0.5
    CROSSTALK FAIL: glitch FF: reset net driven by rebuffer8258/Y, 0.82 of the supply, bound 0.5

Release 1.1 itself also fails both bounds, so the analysis has been seen to fail on a real layout as well.

Release 2.0's layout
--------------------

The same ``make crosstalk`` ran on release 2.0's first routed layout as the release-2.0 flow built it (``build/v2``), copied before the analysis, with ``XTALK_ODB`` and ``XTALK_OUT`` set on the command line:

======== ====== ===== ====== ============= ===================== ====================================
mode     corner check plain  with coupling worst change at an end worst end with coupling
======== ====== ===== ====== ============= ===================== ====================================
func     SS     setup 71.0   -239.7        386.1                 ``u_sequencer.entry_taken[0]`` D
func     FF     hold  13.3   6.0           147.0                 ``g_bank[4]`` macro ``wd_in[23]``
bist     SS     setup 71.0   -230.5        378.9                 ``u_sequencer.entry_taken[0]`` D
bist     FF     hold  13.3   8.5           147.0                 ``u_ingress.g_slot[1].word[9]`` D
shift    SS     setup 4374.8 4322.7        369.0                 ``u_egress.head[90]`` D
shift    FF     hold  13.3   6.0           147.0                 ``g_bank[4]`` macro ``wd_in[23]``
capture  SS     setup 3667.8 3369.2        381.0                 ``u_tap.state[0]`` D
capture  FF     hold  13.3   6.0           147.0                 ``g_bank[4]`` macro ``wd_in[23]``
======== ====== ===== ====== ============= ===================== ====================================

It fails on setup with coupling in ``func`` and ``bist`` only. The router flags no net ahead of set or reset pins at either corner (648 data nets by timing windows at SS, 1362 at FF), so the glitch bound passes. Release 2.0 comes from its own synthesis, so cell names do not carry over. The gates that take the same read-data bits of bank 0 (``rd_out`` 85, 103, 104, 109, 112 and 114) get their control from three nets driven by ``rebuffer8492/Y``, ``rebuffer8493/Y`` and ``rebuffer8494/Y``, with 33 to 37 pins each. A one-off query finds no set or reset pin in their fan-out, so the router does not class them as reset nets and gives them no figure.

What it does not cover
----------------------

* The router names only the worst net of each class. Five of the six nets ahead of reset pins at SS (three of four at FF) have no pins and no figure, and the 742 and 1512 data nets flagged by timing windows have one name and no figure.
* Nets under the router's threshold are not reported and not judged: at least 1,760 of the 1,766 nets at the four kinds of pin.
* Clock-gate enables have no class in the router's report, so none of their 95 nets is judged.
* Nets into macro pins and clock-tree nets would be flagged without a figure. None was flagged here.
* A glitch is judged on the flagged net alone, not as it passes through gates, and a glitch on a data net that is sampled at a clock edge is judged only through the delay bound.
* The glitch sessions use the layout's constraints, not each mode's, so no mode's case analysis quiets a net.
* The kit's extraction rules hold one corner, so SS and FF use the same wires. The factor of two on coupling is the router's, and sign-off has no figure to hold it against.

Nothing was fixed in this run. The setup misses need the late chains to bank 0's ``occupied`` bits spaced or shielded, or buffered in shorter stages. The hold miss at ``wd_in[0]`` of flow-context macro 2 needs a few ps more on the early side. The reset-tree net needs a stronger driver or more room. These stay open, as do the five unnamed nets.
