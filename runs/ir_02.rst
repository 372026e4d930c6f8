ir_02: IR drop on the routed layout with the workload's activity, 1.22%
=========================================================================

``make ir`` now judges the routed layout (``6_final.def`` with its SPEF) and
takes the cells' switching activity from two simulations of the routed
netlist, in place of a global toggle rate. Both simulations run in the
four-state simulator with the kit's cell models, as the reset and BIST
checks do, and ``make ir`` builds them from the netlist itself. The check
runs in the router. The layout is route_05, the one that full4 signed off.

Activity
--------

The storm is the testbench's ``workload`` run from ``storm_start_ns`` to
``storm_end_ns``. The BIST load is March C- of a ``bist_tap_tb`` run through
the TAP, taken from the first to the last cycle in which all ten macros are
enabled at once. That window leaves out the flush, which enables the table
banks alone, and the closing sweep, which writes the flow-context macros
alone. A window module beside each bench prints the window and ends the run
at its end. The simulator writes its SAIF from a given time onward, so each
run goes twice: the first finds the window, the second writes the SAIF from
its start, and make fails unless the second run prints the same window.

.. list-table::
   :header-rows: 1

   * - load
     - window (ps)
     - cycles
     - toggles a net a cycle, data nets
     - all nets
     - nets unknown throughout
     - simulation, window and SAIF runs
   * - reordering storm
     - 690,625 to 6,801,875
     - 4,889
     - 0.0775
     - 0.0897
     - 7,901 of 72,017
     - 7 s and 48 s
   * - BIST on all ten macros
     - 1,380,625 to 4,580,625
     - 2,560
     - 0.0022
     - 0.0140
     - 32,130 of 72,017
     - 4 s and 7 s

Data nets are those below 1.5 toggles a cycle, which leaves out the clock
nets. The storm's data nets toggle 0.078 times a cycle, well under the 0.2
that ir_01 assumed, and BIST moves little beyond the controller, the shared
BIST port and the clocks. A net that stays unknown in the four-state run
(mostly data registers that the run never loads and the logic behind them)
counts as quiet. The simulator's SAIF names nets, so the check gives each
net's toggle rate and high time to every pin on it (269,843 pins) and fails
when a signal net of the layout has no figure.

Macro power
-----------

The solver takes a power set on an instance in place of the timer's, not on
top of it. ir_01 set each macro to its estimate less the timer's own figure
for it, so every macro lost that figure: in the router's run on the placed
DEF the table banks drew 1.67 mW and the flow-context macros -0.35 mW each, and the whole storm
load came to 20.1 mW where the check printed 63.4 mW. Its check of the
solver's total had made the same mistake, so it passed. The macros now get
4 mW and 2 mW, the timer's macro figure is taken out of the cell power, and
the solver's total must equal cells plus macros. The spreading of
high-fanout nets is gone, since the routed netlist has its clock tree.

Results
-------

All figures are at 1.25 times each load, on the routed DEF, in the router.
The first column is the ir_01 script on the same DEF.

.. list-table::
   :header-rows: 1

   * -
     - ir_01 script, 0.2 and 0.05 toggles
     - this run, simulated activity
   * - storm load drawn
     - 45.1 mW (68.4 mW printed)
     - 49.4 mW (17.4 cells, 32.0 macros)
   * - BIST load drawn
     - 32.2 mW (55.1 mW printed)
     - 41.0 mW (9.0 cells, 32.0 macros)
   * - VDD, storm
     - 1.17%
     - 1.04%
   * - VSS, storm
     - 1.30%
     - 1.22%
   * - VDD, BIST
     - 0.90%
     - 0.98%
   * - VSS, BIST
     - 1.12%
     - 1.20%

::

    Activity storm: storm.saif under tre_tb/dut, 4889 cycles of 1250 ps, 69513 nets, 269843 pins, 0.0897 toggles a net a cycle, 0.0775 on nets below 1.5
    Load storm: cells 17.41 mW, macros 32.00 mW (estimates), total 49.41 mW, checked at 61.77 mW
    IR VDD storm: worst drop 5.8 mV at the load, 7.3 mV at 1.25 times, worst cell clkbuf_leaf_299__08675_ at 382.3200 8.3700
    IR VSS storm: worst drop 6.9 mV at the load, 8.6 mV at 1.25 times, worst cell FILLER_339_7009 at 380.1600 92.8800
    Activity bist: bist.saif under bist_tap_tb/dut, 2560 cycles of 1250 ps, 69513 nets, 269843 pins, 0.0140 toggles a net a cycle, 0.0022 on nets below 1.5
    Load bist: cells 9.01 mW, macros 32.00 mW (estimates), total 41.01 mW, checked at 51.26 mW
    Larger load: storm
    FIGURE ir_drop_pct 1.22
    IR PASS: worst drop 1.22% within 3%, 10 unjoined macro supply pieces, all listed

The storm is the larger load, and the worst drop, 1.22% on VSS against the
specification's 3%, lies at the east end of the strip, outside the last
column of bumps, as in ir_01. The BIST load is only 17% smaller, because the
macros' 32 mW dominate both, and it is still judged on its own, since it
draws more of its current near the macros. ``make ir`` takes 83 s on one core from
a clean build folder: 55 s for the two storm runs (48 s of it in the run that
writes the SAIF), 11 s for the two BIST runs and 18 s for the solve.

Solvers
-------

We compared the router's solver and the open tool's (OpenROAD's grid
analysis) on the same grid, feed points and resistances (the kit's layer and
via values, with 0.01 kohm/um on M8 and M9), each time with the same power
set on every instance. The two timers were compared on their own first: on
the placed DEF at 0.2 toggles a cycle both give the macros 23.3 mW and the
design 53.1 and 53.3 mW.

.. list-table::
   :header-rows: 1

   * - controlled run (VDD unless named)
     - router
     - open tool
   * - ten macros at their estimates (32 mW), every feed point, worst and average drop
     - 4.02 and 0.91 mV
     - 3.11 and 0.87 mV
   * - the same from one feed point
     - 122 mV
     - 124 mV
   * - M8 and M9 resistance doubled
     - 5.73 mV (+43%)
     - 4.31 mV (+39%)
   * - via resistance doubled
     - 4.74 mV (+18%)
     - 3.81 mV (+23%)
   * - storm currents of this check, every feed point, VDD and VSS
     - 5.83 and 6.86 mV
     - 7.24 and 8.91 mV
   * - one cell at 1 mW, every other instance near 0, worst and average drop
     - 80 and 0.07 mV
     - 60 and 1.41 mV
   * - the same without ``func.sdc`` read
     - 80 and 0.07 mV
     - 346 and 138 mV
   * - ir_01's instance powers (placed DEF, one feed point), every instance set
     - 77.3 mV
     - 98.0 mV
   * - the same powers as ir_01's script set them, the rest from the timer
     - 77.3 mV
     - 229 mV

So the grids are alike. From one feed point, where the long path along the
strip dominates, the two agree within 2%, and both follow the M8, M9 and via
resistances in the same proportion, so feed points, layer resistances, vias,
macro pins and units are taken alike. With identical currents the worst drops
differ by up to 30%, the router's higher for the macros alone and the open
tool's for the storm. The factor of up to four in ir_01 came from the load
that the script built: with the same instance powers the open tool read 229 mV
when the script set some and left the rest to its timer, and 98 mV when every
instance was set. Its result also moves with the SDC when every power is set,
which a resistive solve must not do, and one cell of 1 mW lifts its whole
grid by 1.41 mV on average, against 0.87 mV for all the macros' 32 mW. That
points to current drawn that its report does not count. The router draws
exactly the power that it reports, and its figures do not move with the SDC.

The limit is therefore read from the router's solver, which the check runs
in. For the record, the open tool's figures for this check's storm currents
are 1.29% on VDD and 1.59% on VSS at 1.25 times the load, also well within 3%.
Each open-tool solve takes 70 to 290 s against the router's 1.5 to 15 s, so the
open tool is not run by the check.

Unjoined macro supply metal
---------------------------

The check now finds every shape of every macro supply pin that no wire or
via of its net touches, on the shape's own layer, and fails on any shape
that ``scripts/ir_unjoined.txt`` does not list with a reason. The routed
layout has ten, all M4 pin stripes of the flow-context macros where the two
macros of a stack face each other (four on VDD, six on VSS). The stacks are
1.2 um apart, and the macro grid's 2 um halo around each macro cuts the M5
straps of its neighbour. The VDD straps over the lower macro of a stack end
at 49.77 um and those over the upper one begin at 52.99 um (VSS at 49.44 and
53.38 um), short of the stripes within 2 um of the gap. Each stripe is a shape of the same LEF port as the 54 that
the straps join, so the macro joins it internally, and the list says so.

A macro-grid halo of 0.5 um above and below, with 2 um kept at the sides,
joins them all. On a copy of the floorplan database (``2_3_floorplan_tapcell``)
the grid generator then leaves no unjoined piece and no warning, where the
present script leaves the ten pieces and two warnings of rails without vias
above the upper flow-context macros. With the macros alone at their
estimates, the drop on that copy is the same either way (4.02 mV on VDD and
4.38 mV on VSS), which also shows that the pieces carried no current that
mattered. The change went into the next layout, route_07, and the list is empty.

On route_07
-----------

With the 0.5 um halo the check finds no unjoined piece on route_07, and the
storm is still the larger load (``make ir`` on the layout of run full5)::

    FIGURE unjoined_macro_pieces 0
    Load storm: cells 17.15 mW, macros 32.00 mW (estimates), total 49.15 mW, checked at 61.44 mW
    Load bist: cells 8.92 mW, macros 32.00 mW (estimates), total 40.92 mW, checked at 51.15 mW
    FIGURE ir_drop_pct_VDD_storm 0.96
    FIGURE ir_drop_pct_VSS_storm 1.20
    FIGURE ir_drop_pct_VDD_bist 0.89
    FIGURE ir_drop_pct_VSS_bist 1.14
    IR PASS: worst drop 1.20% within 3%, 0 unjoined macro supply pieces, all listed

The router's DRC and sign-off's deck passed the new grid (full5: 0
violations).

Failing inputs
--------------

A list without the last of the ten pieces (``head -n -1
scripts/ir_unjoined.txt > short.txt``, then ``make ir IR_UNJOINED=short.txt``)
fails, with exit status 2 from make::

    Unjoined VSS u_flow_ctx.g_ctx\[3\].u_sram.u_macro M4 267.888 52.608 284.512 52.704: not listed
    IR FAIL: 1 unjoined macro supply pieces are not listed in short.txt

A storm SAIF with the probe unit's nets taken out (``grep -v u_probe``, put
with the BIST SAIF in ``bad_activity``, then ``make ir
IR_ACTIVITY=bad_activity``) fails before the solve::

    No activity for net clknet_0_u_probe__01275_
    IR FAIL: 10019 nets of the layout have no activity in bad_activity/storm.saif

The script run on its own, before make has made the activity files, fails
with ``IR FAIL: missing input`` and the SAIF's path, and a scope
that names no instance of the file (``IR_SCOPE_storm=tre_tb/bench``) fails
with ``has no net under tre_tb/bench``.

Not checked
-----------

The simulations run without delays, so glitch power is left out, and nets
that stay unknown count as quiet. Both loads still rest on the estimated
macro power, at the typical corner only. Current density is not judged.
