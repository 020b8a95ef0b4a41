Top: floorplan, synthesis and first placement
=============================================

These runs took ``enq_top`` from the first full RTL to detailed placement with
``make -f flow/top.mk top-place`` on 6 threads, on slice views written from the slice's
placed database of run 5 (outline 88.722 x 224.1 um). Timing is at SS with estimated
parasitics, 5% OCV and 3% setup uncertainty, on ideal clocks.

Outline
-------

The installed OpenROAD takes a polygonal die, so the L is the database's die and core.
Rows, pins, the power grid and the router's guides stop at the notch edges without
blockages of their own. ``report_design_area`` still divides by the core's bounding
box (352,836 um2 against 264,627 um2 for the L), so utilization figures from it are low
by a quarter. With the slice at 88.722 um the width bound (three slices, two 10 um
channels and the notch-west strip) set Q = 297.0 um (plan, Floorplan).

Synthesis
---------

============================================  ============  ======  ========================
run                                           own cells     flops   floorplan WNS after repair
============================================  ============  ======  ========================
first RTL, platform adder map (FAx1 chains)   45,418        15,653  -456 ps (-896 before)
first RTL, no adder map                       46,744        15,654  -35 ps
counters reworked                             47,514        15,850  +1.0 ps
============================================  ============  ======  ========================

The ripple adders of the platform's map made the drop and overflow counters miss by
896 ps before any wire, so the top leaves ``ADDER_MAP_FILE`` empty, as the slice does.
The eight drain buffers hold 9,952 of the flops. The count is three times the first
plan and above the 45,000 that the size check allows (listed in signoff/pending).

Placement
---------

The placer's routability mode did not converge on this floorplan. It spread every bus
net over the slices, where the top has M7 alone, and reported
``GPL-0042 Number of overflowed tiles: 737409 (67.92%)`` while inflating cells for over
ten minutes. The top places with ``GPL_ROUTABILITY_DRIVEN = 0`` and is judged by the
global route.

=====================================================  ========  =========  =========
run                                                    WNS (ps)  TNS (ps)   endpoints
=====================================================  ========  =========  =========
density 0.55, rows 2 um from the slices                -70.0     -6,907
rows 6 um from the slices, density 0.40, no seam rows  -592      large      1,944
wire-length driven, density 0.65                       -615      -50,333    453
timing driven, density 0.55, rows 5 um from the sides  -22.0     -43.2      5
=====================================================  ========  =========  =========

In the second run the single queue-reset register drove every synchronous reset of the
top, and the timing-driven weights pulled the drain buffers toward it
(``g_port[1].u_drain`` spread over x 5 to 445 um). In the third, the north drain buffers
were split 200 um between the seam and the north strip. The last run placed 52,871
cells (16,010 sequential, 8,230 buffers, no SLVT) and 11,641 taps. Its remaining
misses::

    nt_valid[23] (output)                                   -22.0 ps
    nt_qid[173] (output)                                    -14.1 ps
    u_front.u_ovf.g_count[0].u_count.u_icg.u_cell/ENA       -3.7 ps
    u_front.g_drop[7].u_count.low[15]/D                     -3.1 ps

The two outputs belong to N0, whose notification register sits by the slice, 250 um from
its pins. Nothing yet holds each drain buffer and notification register beside its pin
group.

The first placement's two-round global route overflowed on 112,979 gcell edges, 72,451
on M3 and 24,897 on M2, mostly over slices, where the top has no horizontal track::

    M2             2897740        508151           17.54%             3 /  0 / 24897
    M3             3707350        698178           18.83%             0 /  9 / 72451
    Total         15697834       2172605           13.84%             7 / 19 / 112979

Rows now stop 5 um from the slices' sides so that channels carry wires only. The global
routes of the later placements did not finish within their time limits, so the overflow
of the placed top is not known.

Slice views
-----------

Written from the placed slice before its clock tree, the view first carried the
unbuffered clock-gate nets as 801 ps of insertion (1,689 ps with the clock port's
driver), and a rerun of the top's placement on those views missed by 1.58 ns at every
slice input::

    u_slice5/clk_q (enq_slice)
       -1689.1 -807.4   macro clock tree delay
              -1584.8   slack (VIOLATED)

The views are now written without a clock driver and with zero insertion while the
slice has no tree, so the top is placed on ideal clocks at both levels.

Not run or open at this point: the top's global route and strip budget as measured, the
scan-enable buffer tree (31,889 SE and SI pins unbuffered in functional mode, 2.2 us of
slew), the shift mode at sign-off, and the reset distribution (one register drives every
top reset through 890 ps of buffer tree).

Units held in their floorplan places
------------------------------------

This run placed the top on the slice outline of run 6 (91.206 um, so Q = 304.56 um and a
die of 609.12 um on a side) with each unit held in a box beside its pins: the front end in
its slot, each drain buffer with its notification registers (1,288 cells) by its pin
group, and the repeaters where the bus leaves the front end and turns east in the north
strip. OpenROAD fences did not serve. Made before global placement, each region's placer
counted everything outside it as fixed and diverged::

    [INFO GPL-0019] Utilization:                    -0.461 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Made after global placement, they left about 20,000 unnamed gates for the legalizer to
push out, which had not finished after 7 minutes. The units' named cells were instead
laid out in their boxes and fixed for global placement, then freed. The result was worse
than without boxes:

================================================  ========  ========  =============
step                                              WNS (ps)  TNS (ps)  GR overflow
================================================  ========  ========  =============
legalization                                      -588.4    -5,795.6
setup repair                                      -344.9    -799.5
two-round global route                            -470.5              240,921 edges
================================================  ========  ========  =============

Two causes were read from the paths and the congestion report. The hold junction sat in
the front end's box, about 500 um from E2 (``u_slice4/hold`` through 8 buffers and an OR4
to ``stall``, arriving at 1,194 ps), while the plan puts it where the arms meet. The north
row is also mirrored, so N0's and N1's drain pins face the seam while their buffers sat by
the notch's west edge, 250 um up and 280 um east. Their nets crossed N1 and N2 diagonally,
where the top has no horizontal track, and nearly all overflowing gcells lie over the
north row (N2 9,425, N0 7,758, N1 1,381, the south row 129). The measured use of the
notch-west strip was 95% against the plan's 20%, because N2's drain buffer filled it.
The boxes were therefore not kept in the flow. The next floorplan must put the junction
register at the meeting of the arms, keep each north drain's arrival register beside its
slice, and budget the north drains' route to the notch in the strips.

Placement on the final slice outline
------------------------------------

With the views written again (no clock driver, zero insertion before the slice's tree)
and without unit boxes, the top was placed on the slice outline of run 6 (Q = 304.56 um,
die 609.12 um on a side, 278,270 um2 in the L) with the committed flow
(``make -f flow/top.mk top-place``, 6 threads). Before the flow's setup repair the worst
endpoint was a drop counter (-194.7 ps, 1,175 endpoints), and after it the report read::

    cells 52850 (sequential 16010, buffers 8209), taps 12511
    SLVT 0 of 52850 cells, 0.0%
    worst slack max -2.8
    tns max -4.2

The worst endpoints are the 0.9 ns crossing bound on the configuration write data (from
the fabric-side holding register) and two counters reset from the single queue-reset
register, each within 3 ps. Its global route has not been run. The picture of the placed
top (runs/pictures/enq_top_placed.png) now shows the later placement on the routed slice's
views (Top: first pass to GDS).
