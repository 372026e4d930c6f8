place_06: first layouts of release 2.2
======================================

Release 2.2 is release 2.1's flow (``layout/config21.mk``, through ``layout/config22.mk``) run on the RTL of the five mends (``mend/``). Three layouts were made on the working build, each from synthesis to GDS with 8 threads, and judged in sign-off with ``--only placement,power,parasitics,slack,goals`` (the bench figures are not measured there, so the goal check reads them as missing).

The path from ``trst_n`` to ``tdo``
-----------------------------------

The first layout, on release 2.1's constraints, read -3,842 ps at global route on one path: ``trst_n`` through the TAP's reset synchronizer and the new gate behind the ``tdo`` latch to ``tdo``, timed against the budget of ``tdo``, which counts from the falling edge of ``tck``. The run was stopped there. With that path cut, synthesis reported the release of the reset into ``tdo`` as the latest path of ``tck`` (a launch on the rising edge into the budget of the falling one, 275 ps short). Neither path can move ``tdo`` while the tester strobes it, so ``constraints/tdo_reset.sdc`` voids both, each with its reason, and an RTL assertion checks the second in every simulation. Release 2.2 reads that file through constraints of its own, since a change to release 2.1's constraint files changed release 2.1's synthesized netlist (50,034 cells to 50,041). With them restored, release 2.1's netlist and layout rebuild byte for byte (netlist sha256 ``2ebb3655775f854c…``, DEF ``8e67bf28de23c11f…``).

The age check
-------------

Synthesis of the mends with the age taken as a 17-bit difference (``NOW`` less the stamp) compared with ``AGE_LIMIT``:

======================  ============  ================  ================
figure                  release 2.1   2.2, difference   2.2, due range
======================  ============  ================  ================
cells                   50,034        49,735            50,006
registers               12,401        12,435            12,435
area (synthesis)        18,440.2      18,430.3          18,441.1
estimated slack         +10 ps        -35 ps            -74 ps ideal, +10 ps with the trees
latest path             S1 to S2      macro data to     P3 to P1
                                      ``pending_live``
======================  ============  ================  ================

The 34 new registers are the stamp's bit 16 in every slot of the six banks' write queues (24), the command pair and its longer settle count (7), the flush check flop, bit 16 of ``NOW`` and the staged word's bit (synthesis's count by unit). The difference behind the macro data became the latest path. Its layout:

============================  ================  ================  ================
figure                        release 2.1       2.2, difference   2.2, due range
============================  ================  ================  ================
cell area                     9,474.3 um2       9,527.5 um2       9,478.7 um2
power                         70.081 mW         70.182 mW         69.965 mW
setup at SS                   +70 ps            +69 ps            +72 ps
hold at FF                    +14 ps            +11 ps            +12 ps
cells                         69,844            70,748            69,417
hold cells                    3,217             3,763             (below)
clock buffers, leaves         773, 606          1,003, 822        (below)
clock latency                 360 to 382 ps     433 to 461 ps     356 to 382 ps
============================  ================  ================  ================

The figures of release 2.1 are its rebuilt layout, with its sign-off figures of run full13. The layout with the difference failed the area goal by 25.5 um2 and the power goal by 0.032 mW. Against release 2.1, by unit in sign-off's instance power, the growth sat in the repair's buffers (+0.115 mW, 791 more), the clock tree (+0.023 mW, 230 more buffers, 73 ps more latency) and hold cells (+0.019 mW, 546 more), while the units that the mends touch moved by 0.02 mW in all (``u_aging``, ``u_mbist``, ``u_config``, the banks). The routed repair worked on the macro-data path in every bank, and the placement that it left split the clock tree's leaves finer.

The configuration unit now derives from its registers the range of stamps that are due (``NOW`` + 1 to ``NOW`` - ``AGE_LIMIT`` on the 17-bit circle), and each bank compares the stamp with both ends, which is the same test with a compare and no subtraction behind the macro data (*tre_slice specification*, Aging and eviction). Synthesis then names a path of the probe unit as its latest, as in release 2.1, and the layout comes back to release 2.1's size: 9,478.7 um2, 69.965 mW, +72 ps, with a clock tree of 662 leaves and 356 to 382 ps of latency. The runs of the mends, the sign-off bench's 16 runs and release 2.1's 11 runs of held context writes pass on this RTL in both simulators. This is release 2.2's layout; its full figures are those of its sign-off.
