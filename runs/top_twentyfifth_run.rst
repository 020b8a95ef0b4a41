Top, twenty-fifth run: the M7 screen as a full stage
====================================================

The twenty-fifth run repeats the twenty-fourth run's tree and global-route stages with M7
screened to its real tracks outside N0's column (runs/top_m7_capacity.rst), the tree stage's
clock routing included: ``make -f flow/top.mk top-cts top-grt`` on 8 threads (run of
2026-12-25), on the twenty-fourth run's placement and slice views.

=====================================  ======================  ======================
figure, SS unless named                twenty-fourth run       twenty-fifth run
=====================================  ======================  ======================
repair's incremental routes, setup     -377.4 ps               -105.2 ps
guide map: wire overflow (edges)       150 (165)               17 (54)
of it on M7 (edges)                    134 (131)               3 (3)
setup on the handed-on route           -83.7 ps (65)           -462.8 ps (64)
setup SS, total                        -1,489.4 ps             -2,067.8 ps
setup FF                               +175.4 ps               -132.7 ps
hold SS / FF                           +18.8 / +3.0 ps         -1.0 / -2.3 ps
cells after global route               62,393                  62,241
=====================================  ======================  ======================

The screen takes the M7 overflow off the handed-on route, and the track budget passes in every
strip and channel. Setup does not follow: three north-bus bits into the north repeater miss by
462.8, 331.6 and 199.8 ps, the worst with 655.9 ps of wire after its last repeater (a BUFx24),
which the full reroute sent on a detour. The next endpoints (the front end's overflow event
registers, port 7's drain outputs) miss by 87.4 ps or less, as in the twenty-fourth run.
Which nets the full reroute detours still changes from route to route
(runs/top_grt_reroute.rst).

Not run
-------

Which way the three bus bits went was not read from their guides. Detailed routing, the final
stage and sign-off were not run.
