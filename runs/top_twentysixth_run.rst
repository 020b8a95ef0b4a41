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
