Top: floorplan, synthesis and first placement
=============================================

These runs took ``enq_top`` from the first full RTL to detailed placement with
``make -f flow/top.mk top-place`` on 6 threads, on slice views written from the slice's
placed database of run 5 (outline 88.722 x 224.1 um). Timing is at SS with estimated
parasitics, 5% OCV and 3% setup uncertainty, on ideal clocks.

Outline
-------

The installed OpenROAD takes a polygonal die, so the L is the database's die and core:
rows, pins, the power grid and the router's guides stop at the notch edges without
blockages of their own. ``report_design_area`` still divides by the core's bounding
box (352,836 um2 against 264,627 um2 for the L), so utilization figures from it are low
by a quarter. With the slice at 88.722 um the width bound (three slices, two 10 um
channels and the notch-west strip) set Q = 297.0 um; the derivation is in the plan.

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

The placer's routability mode did not converge on this floorplan: it spread every bus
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

Not run or open: the top's placement on the slice outline of run 6 (91.206 um), its
global route and strip budget as measured, the scan-enable buffer tree (31,889 SE and
SI pins unbuffered in functional mode, 2.2 us of slew), the shift mode at sign-off, and
the reset distribution (one register drives every top reset; 890 ps of buffer tree).
