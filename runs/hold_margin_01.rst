hold_margin_01: the margin check fails on release 1.1's layout
=============================================================

The routed repair pads hold on the flow's own extraction, so it is only as
good as that extraction's agreement with sign-off's. ``make hold-parasitics``
used to time ``shift`` alone and pass whenever it printed its figures, and
nobody compared those figures with the repair's margin. It now times
``func``, ``bist``, ``shift`` and ``capture`` at FF, one session a mode, and
fails when the worst excess of the flow's extraction over sign-off's, over
every mode and every end within 40 ps of hold under sign-off, is larger than
the hold margin of the layout's routed repair.

The margin is read from the layout's own record. The repair logs of
releases 1.0 and 1.1 did not hold it: the repair command was not echoed,
and none of the repair's messages gives the margin. Both
routed repairs (``tools/route_eco.tcl``, ``tools/eco_route.tcl``) now echo
their command line into the log, and ``tools/messages.tcl`` reads
``-hold_margin`` back from it. Where a layout went through several repairs,
the smallest margin counts, since the ECO's repair at 10 ps touched its own
nets alone and every other end was last repaired by release 1.0 at 6 ps.

How it was run
--------------

Release 1.0 and the ECO were built again on this branch (``make flow-route``
then ``make eco-route``, 2 threads), so that their repair logs echo the
margins. Both DEFs, the ECO's SPEF and its netlist are byte for byte those
of the working build, and the DEFs' sha256 (``ee23fca5852f9d88…`` and
``9d6c6f717856cd61…``) are those of runs full9 and full10, so this is
release 1.1's layout. Sign-off's FF SPEF is that of the ECO's sign-off run
in the working build, linked into this build's ``build/signoff/tre_slice-eco``.
``make hold-parasitics-1.1-fails`` then ran the check on commit 7090789 and
passed, because the check failed on its margin. The four sessions took 66 s.

::

    routed repair margin 6 in .../build/flow/logs/asap7/tre_slice/base/5_2_route_repair.log
    routed repair margin 10 in .../build/eco/flow/logs/asap7/tre_slice/base/5_9_eco.log
    worst end u_ingress.g_slot[2].word[4]$_DFF_P_/D in shift: flow's extraction 38.55 ps, sign-off 29.38 ps, excess 9.17 ps
    routed repair hold margin 6.00 ps
    HOLD PARASITICS FAIL: the flow's extraction reads hold 9.17 ps better than sign-off's at u_ingress.g_slot[2].word[4]$_DFF_P_/D in shift, above the routed repair's margin of 6.00 ps
    release 1.1's layout fails the margin check, as it must

Figures by mode
---------------

Excess is each model's hold slack minus sign-off's at the same end, in ps.
Above zero the model reads hold better than sign-off.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 10 10 10 10 18

   * - mode
     - model
     - ends
     - mean
     - p99
     - p99.9
     - worst
     - sign-off worst hold
   * - func
     - flow's extraction
     - 12,533
     - 0.91
     - 3.08
     - 4.34
     - 8.83
     - 7.96
   * - bist
     - flow's extraction
     - 12,084
     - 0.85
     - 2.44
     - 3.95
     - 8.83
     - 7.96
   * - shift
     - flow's extraction
     - 12,731
     - 0.92
     - 3.13
     - 4.91
     - 9.17
     - 7.96
   * - capture
     - flow's extraction
     - 12,731
     - 0.92
     - 3.13
     - 4.91
     - 9.17
     - 7.96
   * - every mode
     - placement estimate
     - 
     - 0.14 to 0.19
     - 5.83 to 6.14
     - 11.33 to 14.12
     - 24.94
     -
   * - every mode
     - global-route estimate
     -
     - 0.95 to 0.99
     - 7.33 to 7.54
     - 15.38 to 16.04
     - 32.68
     -

Shift and capture read the same, as sign-off's own hold reports do. Four
ends exceed 6 ps, the ``D`` pins of word 4 in ingress slots 0 to 2 and of
word 33 in slot 3 (two of them in ``func`` and ``bist``). Their hold slack
under sign-off is 25.6 ps or more and under the flow's extraction 31.9 ps or
more, so none of them came near the repair. The failure says that the
repair's margin is smaller than the spread of the two extractions, not that
an end misses hold: sign-off's own worst hold, +8.0 ps in every mode (run
full9), still covers the layout, and this run reads 7.96 ps on sign-off's
extraction.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - released check (``hold-parasitics-released``)
     - this check
   * - modes
     - ``shift``
     - ``func``, ``bist``, ``shift``, ``capture``
   * - ends compared in ``shift``
     - 12,236, within 40 ps under both models
     - 12,731, within 40 ps under sign-off
   * - flow's extraction, worst and p99.9 in ``shift``
     - 9.17, 4.06
     - 9.17, 4.91
   * - placement and global-route estimates, worst in ``shift``
     - 12.42, 16.04
     - 24.94, 30.52
   * - routed repair margin
     - not read
     - 6 ps, from the repair log
   * - verdict on release 1.1's layout
     - passes
     - fails

The released check took the ends within 40 ps under each model and under
sign-off and compared those that both held, so an end that a model read
above 40 ps was dropped however far below it sign-off read. Taking the
window on sign-off's slack and reading each model at the same end brings in
about 500 more ends in ``shift`` and doubles the worst excess of the two
estimates. The flow's extraction keeps its worst end at 9.17 ps, 1.5 ps
under the old window's edge. The
released check, run on the same inputs under its new name, gave eco_01's
figures again (12,236 ends, 9.17 and 4.06 ps) and passed.

The check was also seen to fail on the same layout with the working build's
repair logs, written before the repairs echoed their command line (``5_2_route_repair.log
holds no command line of a routed repair, so its hold margin is unknown``),
and on a sign-off SPEF that does not exist.

What is left
------------

- The echo changes the routed repair scripts, which the routed stages of
  release 1.0 and of the ECO depend on, so an existing build runs them
  again from global routing. The layouts come out byte for byte the same.
  Logs written before this change carry no margin, and the check fails on
  them.
- Release 1.1's margin of 6 ps is not raised here, since its layout is
  frozen and signed off. A layout that should pass needs a routed margin
  above about 9.2 ps, or an extraction in the repair that agrees better with
  sign-off's.
- The libraries are those of the released check, the platform's whole FF set
  with its stand-in flop libraries and second SIMPLE RVT release, so that the
  figures compare with runs hold_02 and eco_01.
- Release 2.0's layout was not checked. Its repair log must come from the
  echoing scripts, or the check fails for want of a margin.
