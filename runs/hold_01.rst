hold_01: what the hold buffers of route_05 fix
==============================================

route_05 repaired hold to a margin of 20 ps at the fast corner and came out
with 8,995 hold buffers (``hold<N>``, BUFx2 and BUFx4), 13% of the logic
cells. Before we change the margin or the tree, we want to know which paths
those buffers sit on and why each path needed them. ``make hold-report``
answers that for a routed database. It follows every chain of hold buffers
back to its driver and forward to its sinks, looking through the plain
repeaters on the way, and times each link from a chain's first buffer to a
sink at FF in the four modes, one session a mode.

The run below is on the route_05 layout (``6_final.odb`` of commit a868741)
with the parasitics that sign-off run full4 extracted at FF on the same
layout, the stock FF cell libraries and the mode constraints of
``constraints/``::

    make hold-report HOLD_SPEF=build/signoff/full4/parasitics/FF.spef

It takes about a minute on one core and 0.85 GB. The worst hold slack per
mode agrees with full4's own FF reports to 0.2 ps (func and bist 14.73 ps
against 14.7 ps, shift and capture 11.66 ps against 11.5 ps). full4 reads the SEQ
libraries with the clock gates' ``when`` conditions removed, which we do
not.

Classes
-------

A chain's class comes from its driver and sink: a scan hop runs from a
flop's Q or QN to the next cell's SI, a chain port from ``scan_in`` or a
lockup latch into a chain, a functional path into a flop's D or a macro
input, and a data port path from an input port other than ``scan_in`` or to
an output port. A sink that is logic takes the endpoint of its worst hold
path. A buffer whose tree serves several sinks counts once, in the class of
the sink with the least hold slack over the four modes. 61 buffers have
sinks of two classes.

==================================  ========  =========  =========  =================
class                               buffers   area um2   endpoints  slack without (ps)
==================================  ========  =========  =========  =================
scan hop                            6,129     482.0      5,376      +11.4
chain port (``scan_in`` to cell)    100       8.3        16         -53.1
functional D or macro input         2,405     207.8      1,941      +10.4
data port                           361       32.0       379        -47.6
other (``scan_en``, resets)         0         0          0
total                               8,995     730.1      7,712
==================================  ========  =========  =========  =================

The hold buffers are 13.2% of the 68,151 logic cells and 7.4% of their
9,922.4 um2. The last column is the median of each endpoint's slack less
the delay on its worst path from its chain's first buffer to the sink. It
estimates the slack that the path would have without its buffers, and it
is somewhat low, because it also takes off the wire, and on data ports the
input buffer, that would stay.

Scan hops
---------

Two thirds of the buffers sit on scan hops. Their clock skew is small: the
end cell's clock arrives between -15.6 ps and +17.8 ps of the start cell's
(median +0.6 ps), although 5,332 of the 5,376 hops run between two leaves.
Without their buffers only 270 hops would be under zero, and 5,348 would be
under the 20 ps margin. So these buffers are bought by the margin, not by
sign-off's own limit. The SI hold check also binds alike in all four modes,
because the library gives SI an unconditional hold check next to the ones
conditioned on SE, so a constraint on the shift mode alone would not remove
them.

The 20 ps margin is there mainly for the data ports, which shift and
capture time against ``scan_clk`` at its mean arrival. That class is small
(361 buffers), and its paths really need the buffers (a median of -48 ps
without them). A fix at the cause would give the layout's constraints the
test-mode port budgets against ``scan_clk`` and repair at 10 ps again. At 10 ps, route_04 had 6,086
hold buffers and missed hold only on a data port, ``in_data[29]`` in shift
and capture (-0.5 ps).

Functional paths
----------------

Of the 1,941 functional endpoints, 1,021 are macro inputs (write data and
address), 920 are flop D pins. The fakeram model gives every macro input a
flat 50 ps hold time, and the macro's own clock buffer arrives 5.4 ps later
than the launching flops' leaves (median, up to 26 ps). 844 of the 1,033
macro links would fail without their buffers. These figures rest on the
typical-only macro model and are estimates. Three of the functional
endpoints are the first stages of the TAP-to-core synchronizers, timed from
``tck`` to ``scan_clk`` in shift and capture: the ``tck`` leaves arrive at
38 ps and the core's at 251 ps, and the three carry 60 buffers with 134 ps
of slack left.

Clock leaf and binding mode
---------------------------

The report's tables, buffers / endpoints::

    By class and clock leaf of the worst path, buffers / endpoints
    class                                     same leaf       other leaf      other clock      no register
    scan hop (flop Q/QN to SI)              44 / 44        6085 / 5332         0 / 0            0 / 0
    lockup latch and chain ports             0 / 0            0 / 0            0 / 0          100 / 16
    functional D or macro input              4 / 9         2337 / 1926        60 / 3            4 / 3
    data port                                0 / 0            0 / 0            0 / 0          361 / 379

    By binding mode (least hold slack, ties within 1.0 ps joined by +) and class, buffers / endpoints
    mode                             scan hop     chain port   functional D      data port          other
    func+bist+shift+capture      6129 / 5376       0 / 0         74 / 116        6 / 7          0 / 0
    shift+capture                   0 / 0        100 / 16        65 / 8        355 / 372        0 / 0
    bist+shift+capture              0 / 0          0 / 0          5 / 15         0 / 0          0 / 0
    func+shift+capture              0 / 0          0 / 0       2261 / 1800       0 / 0          0 / 0
    bist                            0 / 0          0 / 0          0 / 2          0 / 0          0 / 0

Modes whose slack lies within 1 ps of the least all bind, since a link timed
on the same tree in several modes has the same slack in each of them. The
leaf relation is that of the first binding mode's worst path.

Checks and what was not checked
-------------------------------

The report fails when an input is missing, when a mode's session ends
without its last line, or on a line it can't parse. It was seen to fail on
a SPEF path that does not exist (``HOLD FAIL: missing input``), on a copy
of the shift table without its end line, on one with a field cut off a
line, and on a bist table whose first row names another buffer.

Not checked: the slack without buffers is an estimate from one timing
session, not a repair run at another margin. Each link is timed through its
chain's first buffer only, so a path that enters the chain further down is
not seen. The skew is the mean of early and late arrival with the 5% OCV
derates. No lockup latch or ``scan_out`` path carries a hold buffer in this
layout, so those branches of the classing have not met a real case.
