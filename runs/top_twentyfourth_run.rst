Top, twenty-fourth run: the twenty-third run's flow on the fifth-pass slice
===========================================================================

The twenty-fourth run rebuilds the top from synthesis with the twenty-third run's flow, on
slice views written by ``make -f flow/top.mk top-slice-view`` from the fifth-pass slice's
global route (runs/slice_fifth_pass.rst). It was run with ``make -f flow/top.mk top-synth
top-floorplan top-place top-cts top-grt`` on 8 threads (run of 2026-12-25), RTL of commit
7a7d49e.

Figures
-------

======================================  ======================  ======================
figure, SS unless named                 twenty-third run        twenty-fourth run
======================================  ======================  ======================
slice views                             fourth pass, tree       fifth pass, global route
placed, worst setup                     -4.8 ps                 +0.9 ps
tree, setup (placement estimate)        -20.3 ps (17)           -24.5 ps (20)
tree, hold FF (placement estimate)      -54.2 ps (2,791)        -46.4 ps (2,942)
repair's incremental routes, setup      -49.0 ps                -377.4 ps
global-route stage time                 1,200 s                 1,001 s
CUGR overflow, reroute                  6                       8
guide map: wire overflow (edges)        118 (139), 94 on M7     150 (165), 134 on M7
setup on the handed-on route            -143.4 ps (70)          -83.7 ps (65)
setup SS, total                         -1,554.0 ps             -1,489.4 ps
setup FF                                +158.5 ps               +175.4 ps
hold SS / FF                            +14.3 / -4.0 ps (2)     +18.8 / +3.0 ps
cells after global route                62,173                  62,393
======================================  ======================  ======================

The worst path on the handed-on route is again the north repeater's clock gate enable
(-83.7 ps). It launches from a front-end bus register clocked at 574.7 ps, crosses the north
strip through an AND5x1 that takes 284.3 ps, and is captured at the gate's clock pin, which
the tree reaches at 412.2 ps because the gate sits above its own branch. Next come port 7's
drain output registers (-79.3 ps), whose head select fans out through three buffers to 78
loads, captured 79.4 ps earlier than launched. The track budget passes in every strip and
channel (M7 over N0 52% of derated capacity). The guide map puts no M7 overflow over N0. The
M7 overflow lies in the notch's west strip (89 units in that box), channel W2|E0 (65), over
the south row (65) and the seam (15), where the router's M7 scale of 1.25 is not needed.

.. image:: pictures/top_twentyfourth_run_grt_m7.png

Not run
-------

Detailed routing, the final stage and sign-off were not run: the route overflows on M7 and
setup misses by 83.7 ps.
