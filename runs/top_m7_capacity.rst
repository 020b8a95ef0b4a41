Top: M7 capacity outside N0
===========================

M7 is the top's only vertical layer over the slices, and the global router sees it with its
capacity scaled by 1.25 (``pre_global_route.tcl``), so that CUGR's pricing lets the north bus
cross N0 on M7 instead of going around it (runs/top_seventeenth_run.rst). The guide map judges
M7 against its real tracks. On the twenty-fourth run's handed-on route it counted 150 units of
wire overflow on 165 edges, 134 of them on M7 (131 edges) and none over N0. This record finds
where that overflow lies and keeps the scale to N0's column. All trials started from copies of
the twenty-fourth run's databases, with the flow's variables, on 6 threads.

Cause
-----

The M7 overflow lies in a few gcell columns along the notch's west edge, in channel W2|E0 and
the notch-west strip (x 295.0 to 304.1 um). It runs in long vertical stretches (56 edges in a row
at x 303.5 um, 31 at x 295.5 um), each with 10 wires on a gcell column of 9 tracks, or 11 on a
few. The wires are W2's drain (``g_port[1].u_drain.in_data``) and notifications
(``slice_nt_qid[32]`` to ``[63]``) running north to the notch, and port 7's drain beside the
notch-west strip. One edge lies in the front end and one in the north strip. Over-capacity
edges as the guide map's edge counts list them (x and y of the edge in um, wires, tracks, the
first nets on it)::

    303.525 251.370 10 9.00 g_port[1].u_drain.in_data[37] g_port[1].u_drain.in_data[40] ...
    294.975 330.030 10 9.00 _01033_ g_port[7].u_drain.in_data[100] g_port[7].u_drain.in_data[37] ...

The router saw 11.25 tracks on these columns and priced 10 wires as cheap. The scale serves
only over N0, where the bus has no other vertical layer. Elsewhere it raises M7's capacity
beyond its tracks.

CUGR reads no region adjustment. A bare route of the tree with
``set_global_routing_region_adjustment {293.62 45.89 305.52 506.42} -layer M7 -adjustment 0.9``
wrote guides identical byte for byte to the route without it. As read in the OpenROAD source,
CUGR builds its capacities from the tracks, less the block's routing obstructions and the
shapes of cells and supply wires, times the layer adjustment.

Fix
---

``pre_global_route.tcl`` now screens M7 for the route. In every gcell column outside N0's
column, a fifth of the M7 tracks, rounded up, get a routing obstruction 2 nm wide over the die's
height. With the scale of 1.25, a column of 9 tracks then counts 8.75 and one of 8 counts 7.5,
never more than its tracks. N0's column (x up to N0's east edge, 91.5 um) keeps the scale over
the whole height, since the bus also rises on M7 through the front end below N0. The screen is
removed once the route is done, at the top of ``post_global_route.tcl`` and after the route in
``reroute.tcl``, so that no later stage and no written database sees it.

A first screen started at the seam and left the front end at the real tracks. Its bare route
and its full stage put no wire over M7's tracks, but on both netlists a north-bus bit went
around N0 (``net19175``, 621.9 um of guides for 308.9 um, against 376.8 um without the screen).

Figures
-------

Bare CUGR route of the twenty-fourth run's tree (``4_cts.odb``), the same pin access for all:

=========================================  ==============  =====================
bare route of the tree                     flow            screen from the seam
=========================================  ==============  =====================
CUGR total wire overflow                   8               3
guide map: wire overflow (edges)           188 (185)       19 (48)
of it on M7 (edges)                        175 (141)       0
M7 wire crossings                          527,609         419,903
north-bus nets around N0 (of 433)          48              50
=========================================  ==============  =====================

The full grt stage (route, repair and reroute, 22 minutes) was run with the first screen. Its
repair read -125.0 ps on its incremental routes, against -377.4 ps in the twenty-fourth run.

==========================================  ======================  ======================
handed-on route, SS unless named            twenty-fourth run       stage, screen from seam
==========================================  ======================  ======================
CUGR total wire overflow, reroute           3                       5
guide map: wire overflow (edges)            150 (165)               10 (21)
of it on M7 (edges)                         134 (131)               0
north-bus nets around N0 (of 433)           44                      44
setup, worst (endpoints)                    -83.7 ps (65)           -520.3 ps (72)
setup, total                                -1,489.4 ps             -3,555.3 ps
setup FF                                    +175.4 ps               -263.7 ps
hold SS / FF                                +18.8 / +3.0 ps         +7.7 / -1.9 ps (3)
cells                                       62,393                  62,754
==========================================  ======================  ======================

The stage's worst paths are three bits of E2's drain (``g_port[4].u_drain.in_data[101]``:
628.7 um of guides, 442 um of it on M3, against 33.6 um in the twenty-fourth run) and one
north-bus bit (``net21415``, 605.9 um for 235.7 um).

Each repaired netlist was then routed again in a session like the stage's reroute
(``reroute.tcl``) with each hook, and read by the stage's timing report and the guide map:

========================================  ==================  ==================  ==================
full reroute, SS                          flow                screen from seam    N0's column kept
========================================  ==================  ==================  ==================
twenty-fourth run's netlist: setup        -83.7 ps (stage)    -376.1 ps           -47.4 ps
M7 overflow in the guide map (edges)      134 (131)           0                   0
all layers (edges)                        150 (165)           8 (21)              16 (48)
north-bus nets around N0                  44                  46                  39
netlist of the screened stage: setup      -88.5 ps            -520.3 ps (stage)   -527.7 ps
M7 overflow in the guide map (edges)      46 (45)             0                   1 (1)
all layers (edges)                        58 (78)             10 (21)             11 (21)
north-bus nets around N0                  44                  44                  42
========================================  ==================  ==================  ==================

With N0's column kept, M7 stays within its tracks but for one edge in the front end, inside N0's
column (x 55.0 um, y 119.1 um, 10 wires on 9 tracks), which the flow's own route of that netlist
also overfills. The north bus keeps to N0. Setup splits: the twenty-fourth run's netlist improves
from -83.7 to -47.4 ps, and the other netlist loses 439 ps on two bits of E2's drain
(``g_port[4].u_drain.arrival_word[113]`` and ``[90]``), which went round by channel E1|E2 on M3,
as in the seventeenth and nineteenth runs. The screen moves about a fifth of M7's wire onto M3
and M5 (M3 crossings 619,277 and 678,771 on the two handed-on routes).

M7 guides of the reroute of the twenty-fourth run's netlist with N0's column kept, by gcell
(guide map, against the real tracks):

.. image:: pictures/top_m7_capacity_grt_m7.png

One more reroute of the screened stage's netlist also left the east strip (x 599.1 um and up)
unscreened. Setup came back to -88.1 ps with no drain detour, but M7 then ran 18 units over its
tracks on 18 edges, 17 of them in the east strip (x 604.5 um, y 252.5 to 261.6 um), where E2's drain
rises to port 4's drain block. On that netlist the east strip's vertical tracks bind: E2's drain
either overfills M7 there or goes around. This variant is not taken.

Not run
-------

The full grt stage was not run with the committed screen (N0's column kept), only its reroutes
above, so this record gives no handed-on route for it. Setup on one of the two netlists is
worse than without the screen. The east strip's capacity for E2's drain (port 4's drain block
or E2's drain pins) is the open question. Detailed routing, the final stage and sign-off were
not run.
