Top, twenty-third run: the repaired RTL through global route
============================================================

The twenty-third run rebuilds the top from synthesis on the repaired RTL: the AHB slave
holds an address phase that arrives in the first clk_f edges after ``rst_f_n`` rises, and
the slices carry the repaired replay path at ``REPLAY_DEPTH`` 4. The flow is the
twenty-second run's. The slice views were written by ``make -f flow/top.mk
top-slice-view`` from the fourth-pass slice's tree-stage database, since its global route
had not finished when the run started (``make -f flow/top.mk top-place top-cts top-grt``,
8 threads, run of 2026-12-24). Its RTL is that of commit 5a22a56 with the fabric-reset hold;
``enq_bank_arb.sv`` was rewritten afterwards in form only.

Figures
-------

======================================  ======================  ======================
figure, SS unless named                 twenty-second run       twenty-third run
======================================  ======================  ======================
slice views                             signed-off slice        fourth pass, tree
placed, worst setup                     not compared            -4.8 ps
tree, setup (placement estimate)        -51.8 ps                -20.3 ps (17)
tree, hold FF (placement estimate)      not compared            -54.2 ps (2,791)
global-route stage time                 935 s                   1,200 s
CUGR overflow, reroute                  3                       6
guide map: wire overflow (edges)        468 (435), 457 on M7    118 (139), 94 on M7
setup on the handed-on route            -75.1 ps (39)           -143.4 ps (70)
setup SS, total                         -1,443.2 ps             -1,554.0 ps
setup FF                                +180.3 ps               +158.5 ps
hold SS / FF                            +1.7 / -7.3 ps          +14.3 / -4.0 ps (2)
cells after global route                62,478                  62,173
======================================  ======================  ======================

The tree stage's hold misses at FF are those of the placement estimate, on which the tree
is not balanced, as in the runs before (runs/top_seventeenth_run.rst). On the handed-on
route hold misses at FF on two endpoints.

The worst setup paths on the handed-on route are two of the front end's overflow event
registers, reached from the front end's reset register through a cloned buffer whose net
the full reroute detours (303.7 ps on one buffer, then 168.0 ps of wire into the register),
followed by the north repeater's clock gate enable (-93.1 ps), as in the twenty-second run.
No failing path runs through the AHB slave's new hold registers or the slices' ports. Which
nets the full reroute detours still changes from run to run (runs/top_seventeenth_run.rst).

Hand-off constraints
--------------------

The functional SDC that ``flow/enq_top/views.tcl`` writes for integration (corner ``none``)
was written from this run's placed database twice, with the script as it stands and with
its ``unset -nocomplain ::env(FLOW_SCAN_FREE)`` line taken out, which is how the script
read before. With the line, the written SDC holds ``set_case_analysis 0`` on ``scan_en``;
without it, it holds none, and ``scan_en`` is named only in the port list. The Liberty
views are written in the same session order, after the same line.

The guide map (``make -f flow/checks.mk guide-map`` on this run's database and guides)
counts 118 units of wire overflow on 139 edges: 94 on M7, 22 on M2 and one on M4 at a macro
pin. The M7 scale of 1.25 for the router still overfills M7's real tracks by an amount that
changes from route to route (22, 457 and 94 units in the twenty-first to twenty-third
runs). M7 guides of this route, by gcell:

.. image:: pictures/top_twentythird_run_grt_m7.png

Not run
-------

Detailed routing, the final stage and sign-off were not run: the route overflows and
setup misses by 143.4 ps.
