Top: global route
=================

The top has M7 alone over the slices (their abstracts block M1 to M6, and M8 and M9 carry
supply only), so every wire that crosses a slice must be vertical and on M7. These runs
route the placed top of the final outline (Q = 304.56 um) on 3 to 6 threads.

FastRoute's layer assignment
----------------------------

Two rounds of the stock router on the first placement overflowed on 144,829 edges, nearly
all on M3, while M7 was almost unused::

    M3             4035073        829686           20.56%             0 /  7 / 124705
    M7             1885272         45684            2.42%             0 /  4 / 495
    Total         17085414       2354473           13.78%            10 / 18 / 144829

The congestion report put the worst of it over N0 (vertical) and over W1 (horizontal).
At the middle of N0, 275 nets cross the slice, which is the north bus on its way to the
north strip as planned, and the guides put 251 of them on M3 and 4 on M7, although M3 has
no capacity over a slice. Restricting the signal layers to M4 to M7 moved them to M5 (260
nets) rather than to M7 (73), and 40 further rounds of rip-up had reached round 15 after
25 minutes without a report of progress, so the run was stopped. The cut demand stays
within budget everywhere (see below), so the fault lies with the layer assignment, not
with the floorplan.

CUGR
----

OpenROAD's second global router (``global_route -use_cugr``) routes in three dimensions.
On the same placement it put 238 of the 262 nets at N0's middle on M7, finished in
1 min 20 s, and left 14,590 units of wire overflow on 6,777 nets (by its own measure, as
it writes no congestion report). The top's flow now routes with CUGR
(``GLOBAL_ROUTE_ARGS``).

With the scan chains stitched and scan_en buffered, the next placement left 17,702 units
on 8,282 nets. A map of guide density over capacity, layer by layer, put the remaining
overflow on M3 and M4 in three places: the seam, hottest where the W1 to W2 channel meets
it (CUGR's own bottleneck at x 196.7, y 271.3), the front end, and the north strip. The
strip and channel budget measured on the guides was met at every cut::

    region                        width   demand capacity    use
    south strip at W1|W2           46.0      695     1194    58%
    seam at W2                     12.0      267      311    86%
    north strip at N1             102.9      842     2671    32%
    M7 over N0                     91.2      234      955    25%
    channel N0|N1                  10.0      119      253    47%
    notch west strip at N2         10.9       90      276    33%

(use is demand over 75% of derated capacity, so 86% is 64% of the derated tracks.)

The seam's overflow came from cells, not from wires crossing it. Its 8 um of rows held
W1's drain buffer and parts of the drain buffers of W2 and of the north row, whose pin
and local wiring filled M2 to M4 beside the channel mouths. The north drain buffers sat
between their slices' drain pins and the notch and were spread over the seam, the
notch-west strip and the north strip, so that some of their nets crossed N1 and N2
horizontally, where the top has no track.

Floorplan changes
-----------------

Three changes went into the next placements, each against a cause above:

- The second queue-reset stage is now one register beside each unit (RTL), after the
  placed top showed a single reset register driving every top reset through 760 ps of
  buffers.
- The 1,384 drain and notification output registers are held beside their pins during
  global placement (``pin_registers.tcl``) and released for legalization. The north row's
  drain buffers then sat in the north strip beside the notch's west edge (centroids at
  x 276 and 281 um, y 549 and 517 um) instead of spread between the seam and the strip.
- Global placement left a cell in the notch, which it counts as free space, 26 um from
  the nearest row, and legalization failed (``DPL-0036``). Cells found in the notch are
  now moved to its nearer edge before legalization. A detailed-placement reach of
  1,200 um, tried first, had not finished legalizing after 11 minutes and was dropped.

Taking the rows out of the seam as well, so that it carried wires only, made the route
worse: W1's drain buffer then had no rows near its pins and spread from the front end to
the notch strip, setup before repair fell to -527 ps, and CUGR left 28,727 units of
overflow against 17,702. The seam keeps its 8 um of rows.

In the flow
-----------

In the flow's global-route stage on the top with its clock tree, CUGR left 11,113 units
of overflow on 8,878 nets, and the stage then stopped in the parasitic estimate::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_47016_/Y' and net
    'g_port\[6\].u_drain.arrival_word\[44\]' at grid (304095, 473955): found route to 6 pins, expected 7

That driver stood against the notch's west edge, so the rows were stopped 1.08 um short
of it. On the next placement the stage stopped in the same way in ``repair_design``, on a
net in the seam (``g_port[0].u_drain.arrival_word[99]`` at x 261.9, y 273.9 um), after
13,045 units of overflow on 9,803 nets, so the edge was not the cause. CUGR leaves some
overflowing nets unfinished. The top now skips the repair after global routing
(``SKIP_INCREMENTAL_REPAIR``) and goes to detailed routing from the post-tree repair.
Raising the flow's thread count from 5 to 8 for that stage changed the recorded settings
of every stage, so the whole top was rebuilt from synthesis.

The rebuilt top with the repair skipped routed globally (13,045 units of overflow on
9,803 nets, the same as before), and its strip and channel budget, measured on the
flow's guides, was met at every cut, the seam at W2 at 99% of its 75% share::

    seam at W2                     12.0      309      311    99%
    M7 over N0                     91.2      243      955    25%
    channel N0|N1                  10.0      124      253    49%
    track budget: every strip and channel within 75% of derated capacity

Timing on the global-route parasitics was far worse than after the tree (setup -2,062.7 ps
at SS on 1,873 endpoints against -307.5 ps on placement parasitics, and hold -161.5 ps at
SS and -137.2 ps at FF). The worst paths run through nets that CUGR left overflowing or
detoured, which is why the route goes on to detailed routing rather than to a repair on
these parasitics. Detailed routing of this database (6 rounds at most) had not finished
when this record was written.
