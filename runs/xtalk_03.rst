xtalk_03: crosstalk on release 2.0's layout, and the repairs tried against it
============================================================================

``make crosstalk`` (method, threshold and bounds in run xtalk_01) ran on release 2.0's final layout as ``make v2-crosstalk`` in the working build, the layout that run full12 rebuilt byte for byte. The router's own lines of the sessions are in the tools folder's crosstalk log excerpt.

Results
-------

Worst slack in ps, from ``build/v2/crosstalk/crosstalk.txt``, beside release 1.1's (run xtalk_01):

======== ====== ===== ============ ================= ============ =================
mode     corner check release 2.0  release 2.0       release 1.1  release 1.1
                      plain        with coupling     plain        with coupling
======== ====== ===== ============ ================= ============ =================
func     SS     setup 75.8         -173.3            61.4         -193.3
func     FF     hold  12.3         5.4               9.3          -0.3
bist     SS     setup 75.8         -170.5            61.4         -185.7
bist     FF     hold  12.3         8.7               9.3          5.5
shift    SS     setup 4379.2       4295.1            4392.0       4336.8
shift    FF     hold  12.3         5.6               9.3          -0.3
capture  SS     setup 3694.6       3389.7            3743.9       3454.7
capture  FF     hold  12.3         5.6               9.3          -0.3
======== ====== ===== ============ ================= ============ =================

The worst change at one end is 397.9 ps, on the setup path to ``u_sequencer.s1_row[4]`` D in ``func``. The worst end with coupling is ``u_probe.g_job[6].saved[38]`` D, on a path that meets by more than 75 ps plainly. As on release 1.1, these paths run through strings of repair inverters and buffers whose nets are mostly coupled wire.

The hold bound now holds in every mode, and so does the glitch bound: the router flags no net ahead of a set or reset pin, a clock pin, a clock-gate enable or a macro input at either corner. It flags data nets by their timing windows (578 at SS, 1,205 at FF, the worst driven by ``rebuffer3009/Y`` into ``u_sequencer._07861_/C2``, with no figure), which the bound does not cover. Nets at the four kinds of pin, none flagged and so none judged beyond the router's threshold: 4 at set or reset pins, 478 at clock pins, 91 at clock-gate enables and 1,113 at macro inputs.

The six nets of release 1.1
---------------------------

The worst of release 1.1's six, driven by ``rebuffer8258/Y`` from the core reset synchronizer's output inverter into bank 0's read-data gates (run xtalk_01, 0.87 of the supply at SS), came into the router's reset class only because the ECO hung the TAP's new asynchronous resets behind it. Release 2.0 is synthesized anew, so its cells carry other names. Its gates that combine the same read-data bits of bank 0 take their control from nets driven by repair inverters of its own, and the router flags none of them at either corner, nor any other reset-class net. The other five of release 1.1's nets were never named by the router and have no figures on either layout.

Repairs tried against the delay bound
-------------------------------------

The delay bound fails in ``func`` and ``bist``, and the job asks for the cause to be fixed in the flow. The router's coupling-aware timing, switched on with only its crosstalk terms as in the analysis, was given to its own repairs in two ways, each on a full layout of the release-2.0 flow:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - repairs timed with the crosstalk terms
     - cell area, um2
     - setup at SS
     - hold cells
   * - none (layout of the same settings)
     - 9,455.5
     - +73 ps plain
     - 2,823
   * - every stage from the floorplan on
     - 10,190.2
     - +24 ps with coupling
     - not counted
   * - the routed repair alone
     - 9,568.5
     - -477 ps with coupling
     - 4,740

Timing every stage with the terms closes the bound only to +24 ps and costs 735 um2 of cells, far over the release's area gate of 9,502 um2, with power to match. The routed repair alone cannot reach it. Neither was taken, so the delay bound in ``func`` and ``bist`` stays failed on release 2.0 and is listed in README. The spacing and layer cures that the router suggests for thrown nets were not tried one by one. ``make signoff`` runs the analysis after our own checks and prints its verdict, without gating the release, since the release's gates are the sign-off goals and release 1.1's checks.

What was not run
----------------

The analysis reads the router's extraction of the routed wires at one set of extraction rules for both corners. Nets under the router's glitch threshold, which it does not state, are not judged.
