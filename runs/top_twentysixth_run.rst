Top, twenty-sixth run: on the signed-off slice's hand-off views
===============================================================

The twenty-sixth run rebuilds the top from synthesis with the twenty-fifth run's flow (the
M7 screen outside N0's column included), on the hand-off views of the signed-off fifth-pass
slice after its repair stage's third round (runs/slice_fifth_pass.rst). It was run with
``make -f flow/top.mk top-slice-view top-synth top-floorplan top-place top-cts top-grt`` on 8
threads (run of 2026-12-25), RTL of commit 7a7d49e.

Figures to global route
-----------------------

======================================  ======================  ======================
figure, SS unless named                 twenty-fifth run        twenty-sixth run
======================================  ======================  ======================
slice views                             fifth pass, global      fifth pass, hand-off
                                        route                   (signed off)
placed, worst setup                     +0.9 ps (24th run)      -3.8 ps
tree, setup (placement estimate)        not read                -21.1 ps (26)
tree, hold FF (placement estimate)      not read                -47.8 ps (2,544)
repair's incremental routes, setup      -105.2 ps               -135.1 ps
global-route stage time                 not read                934 s
CUGR overflow, reroute                  not read                8
guide map: wire overflow (edges)        17 (54), 3 on M7        25 (55), 0 on M7
setup on the handed-on route            -462.8 ps (64)          -237.7 ps (44)
setup SS, total                         -2,067.8 ps             -1,413.8 ps
setup FF                                -132.7 ps               +15.4 ps
hold SS / FF                            -1.0 / -2.3 ps          +9.0 / -3.1 ps (15)
north-bus nets around N0                not read                45 of 428
cells after global route                62,241                  63,835
======================================  ======================  ======================

Placement took about 9 minutes, the tree 8 min 24 s and the global-route stage 15 min 34 s.
The stage's hold repair inserted 596 buffers. The guide map's overflow is on M2 (22 units),
M3 (1) and M4 (2, at the slices' pins), none on M5 to M7. The track budget passes in every
strip and channel.

The worst path on the handed-on route is one north-bus bit, ``u_front.bus_data[391]`` to
``u_rep_north.out_data[391]`` (-237.7 ps). After its BUFx24 (``wire21505``, 102.6 fF of load)
the wire to the next buffer takes 677.4 ps, so the reroute sent it on a long way again, and
the north repeater's register is clocked 62.4 ps before the front end's (522.7 against
585.1 ps). The next endpoints miss by 74.5 ps or less: port 7's drain output registers, the
configuration block's read data, two front-end type registers and two clock-gate enables.
The stage report's clock line reads a mean of 566.7 ps at SS over the top's registers, and
a spread of 313.0 to 603.1 ps that takes in the eight slices' clock pins, which lead by the
slices' own trees. The flat figure across the hierarchy is the flat timing check's, not run
on this route.

Detailed routing, stopped
-------------------------

Since the route overflowed by 25 units and only one endpoint missed by more than 74.5 ps,
the twenty-sixth run's global route was detailed-routed (``make -f flow/top.mk top-route``,
8 threads, peak 28.9 GB). It was stopped during the tenth round, after about 2 h 45 min, because its
count of violations had levelled off in the hundreds and much of what was left is drawn
geometry that no round of the router can change. There is therefore no routed database,
final stage or sign-off of this run.

==============  ====================  ===========
round           violations after it   time
==============  ====================  ===========
0               24,959                35 min
1               4,052                 51 min
2               2,889                 24 min
3               986                   15 min
4               711                   6 min
5               623                   4 min
6               563                   4 min
7               529                   4 min
8               497                   4 min
==============  ====================  ===========

The router's report after round 5 (``5_route_drc.rpt-5.rpt``, 623 markers) was read by type,
layer and place:

- About 300 ``Rect Only`` markers on M2 to M6, all on nets with the ``clock_trunk`` wide-wire
  rule: trunk nets between BUFx24 trunk buffers (``net21885`` at x 300.9 um, y 157.7 um) and
  the short nets between the delay chain's BUFx4 cells (``net22015``, ``net22059``). The wide
  wire's jogs at pin access leave shapes that are not rectangles, which the kit's rect-only
  layers forbid. The rule is applied to the delay chains as well as to the trunk.
- About 180 markers at the die's west edge (x 0.2 to 0.4 um) on M4: ``wr_data`` input pins
  shorted to VSS, with end-of-line and spacing markers beside them. The first M5 straps lie
  at x 0.24 um (VSS) and 0.43 um (VDD), and their via stacks down to the rails leave M4
  landing shapes at each rail's height. A pin on an M4 track at a rail's height
  (``wr_data[388]`` at y 216.0 um, the VSS rail at 215.991 to 216.009 um) meets that shape
  within 0.05 um of the pin's end, so it cannot leave the pin on its own layer.
- About 85 shorts on M5 and M6 where the port-7 drain's nets enter ``u_slice7``'s pins
  (x 293.4 um, y 315.6 um).
- The rest are scattered spacing and end-of-line markers.

The first two causes are fixed geometry: the pin placement (or the straps' offset from the
die's edge) and the wide-wire rule's nets need to change before the top is routed again.
