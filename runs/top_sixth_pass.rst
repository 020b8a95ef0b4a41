Top: sixth pass, placement that legalizes
==========================================

The sixth pass builds the top in ``build/top_p6`` on 8 threads, on the views of the slice's
global route (``SLICE_VIEW_DB`` pointing at a copy of its ``5_1_grt.odb``). It keeps the fifth
pass's drain blocks and 2.4 um placer bins and changes three things, each found on the
placement of this pass:

- the global placer stops at an overflow of 0.12 (``GLOBAL_PLACEMENT_ARGS``; replaced by
  coarser bins, below);
- port 7's block in the notch-west strip takes two and one register per row in turn (taken
  back after the tree stage, below);
- repair buffers that land in the notch are moved to its nearer edge before legalization
  (``off_slices.tcl``).

Why global placement stood at 0.12
----------------------------------

The diagnosis ran on a copy of the top built on the slice's floorplan views
(``build/top_dbg``), from its ``3_2_place_iop.odb``, on 4 threads, without the timing-driven
mode. With the timing-driven mode that build stops in the placer's first timing iteration
with ``RSZ-2008`` (``buffering pin input70/Y: wire step options empty``), also with
``GPL_KEEP_OVERFLOW = 0``; on the global-route views below it does not. The cause is not
known.

============================  =====================  ===================  ==============
global placement run           overflow               iteration            wire length
============================  =====================  ===================  ==============
target 0.10                    0.1158, then flat      850 to 2,320         2.54e6 to 3.75e6
                               0.100                  2,329                3.76e6
target 0.12                    0.1199                 547                  1.81e6
============================  =====================  ===================  ==============

At the 0.12 stop, 1,425 cells stand in 151 piles of five or more within 0.05 um of one point
(147 um2), up to 110 at (342.75, 296.50) in port 0's block; 57 output inverters and port
buffers of ``dr_data`` stand within 0.01 um there. A fixed-cell count found no two held cells
overlapping. Each drain block in the notch strip has about 357 um2 of free area at the target
density against 58 to 98 um2 of cells in it. This pass first took the piles for the cause and
stopped the placer at 0.12; the cause found later is below ("What holds the overflow up").

Detailed placement of that trial failed on seven cells (``DPL-0036``):

- six repair buffers (BUFx16f) of nets across the notch lay in the notch, which has no rows;
  they are now moved past its nearer edge before legalization, like cells over a slice;
- one of port 7's registers at (301.2, 436.0): in the notch-west strip's 4.86 um of rows,
  two registers in every row filled 56% of the row length, and with the drain's read logic
  the cells in 54 um of strip came to 77% of the row length. Its rows now take two and one
  register in turn (42%); the block ends higher.

The sixth pass's placement
--------------------------

On the slice's global-route views, with the timing-driven mode (run of 2026-12-22,
``make -f flow/top.mk top-place``, log of 8 threads):

- global placement: 36,172 movable cells of 5,541 um2 and 23,350 held; its two timing
  iterations inserted 6,611 and 1,284 buffers; it stopped at iteration 454, overflow 0.1196,
  wire length 1.41e6 (the fifth pass reached 3.7e6);
- 849 cells moved out of the notch after global placement, 137 off the slices and 1,125 out of
  the notch before legalization (repair buffers);
- legalization passed: mean displacement 0.3 um, largest 111.6 um, legalized wire length
  1.46e6 um;
- placed (``build/top_p6/placed_timing.rpt``): 53,137 cells (16,021 registers, 7,410
  buffers), setup -185.1 ps, TNS -608.8 ps on ideal clocks. The worst path runs from
  ``u_slice4/hold`` (slot E2) across the die to ``stall`` (1,034 ps arrival, two repair
  buffers at 255 and 178 ps); next come port 7's read paths from ``head`` to ``out_data``
  (-79.1 ps), which now span a taller block;
- strips (``strip_report.tcl``): notch strip 34.1%, notch-west strip 52.6%, seam 15.8%,
  front end 18.0%, north strip 4.9%, no cell in a channel or over a slice.

.. image:: pictures/top_sixth_pass_placed.png
   :width: 600

Tree
----

``make -f flow/top.mk top-cts`` on that placement (``build/top_p6/cts_stage.rpt``, placement
parasitics): 65,175 cells, 8,516 hold buffers inserted against 10,635 endpoints that missed.
The slice views give 253.1 ps of insertion; the latest register lies at 900.0 ps behind one
gate tap of 2,176 sinks, and 499 delay stages bring the other taps to it.

==========  ====================================  ====================================
corner       setup                                 hold
==========  ====================================  ====================================
SS           -310.9 ps, TNS -8,370.8 ps, 98         -3.9 ps on 6 endpoints
FF           -64.4 ps on 1 endpoint                 -71.9 ps, TNS -2,447.2 ps, 209
==========  ====================================  ====================================

Of the 98 endpoints that miss setup at SS, 95 are port 7's: the clock-gate enables of its eight
entries and its output gate (-287.9 to -306.9 ps) and its ``out_data`` registers (down to
-268.2 ps); the others are ``stall`` (-310.9 ps) and two in the front end's overflow unit. Port
7's block had grown to 303 um (y 284.3 to 587.5 um) with one register in every second row: its
read paths and the clock gates, whose subtrees now span the block, miss. That change is taken
back; the seventh pass keeps two registers in every row and lets the detailed placer reach 400
rows (108 um) instead of 100, since the strip above the block is free.

Global route
------------

``make -f flow/top.mk top-grt`` stopped in the repair after global routing (``RSZ-0074``, a
hold buffer's net found to 5 of 6 pins) on a route that overflowed: CUGR left 11,548 units of
wire overflow on 12,869 nets (third pass 12,755). The same route without the repair
(``build/grt_A``, ``SKIP_INCREMENTAL_REPAIR = 1``, 8 threads) was mapped with
``make -f flow/checks.mk guide-map``. Overflow by region and layer, in units of gcell demand
over derated capacity, from the guides:

==================  ======  =====  =====  =====  =====  ===  ======
region              M2      M3     M4     M5     M6     M7   total
==================  ======  =====  =====  =====  =====  ===  ======
notch strip         18,079  8,576  5,221  660    1,431  133  34,100
notch-west strip    739     7,366  148    1,626  69     456  10,403
front end           5,369   1,440  10     4      1      0    6,825
over the south row  477     1,048  1,146  3,050  430    36   6,187
north strip         2,389   1,111  99     91     149    47   3,885
seam                1,063   313    360    111    182    40   2,068
south strip         921     120    16     1      6      0    1,065
over N0             0       51     56     558    14     0    679
channels            0       364    110    157    7      30   668
==================  ======  =====  =====  =====  =====  ===  ======

The worst gcells lie on M2 at x 376 to 382 um and 418 to 426 um, y 274 to 293 um: the last
columns of ports 1 and 2's blocks (x0 + 11 x 3.2 um), which held four registers each and were
otherwise free. The global placer stacked the read logic there (the piles above), and the
detailed placer packed each pile into the nearest sites at full density. The notch strip's
blocks of ports 0 to 2, side by side from x 306.6 to 423.8 um, stand out over the whole M2
picture; the blocks of ports 3 and 4, with free strip between them, much less.

.. image:: pictures/top_sixth_pass_grt_m2.png
   :width: 600

Changes for the seventh pass, each from the findings above:

- drain blocks at a column pitch of 4.0 um (3.2), and as few rows as fill the columns evenly
  (93 rows of 12 columns for ports 0 to 4), so that no block keeps a free lane;
- piles of five or more cells spread on a 1.0 um by two-row grid before legalization
  (``piles.tcl``, from ``off_slices.tcl``);
- port 7 back to two registers in every row, with the detailed placer's reach at 400 rows.

What holds the overflow up
--------------------------

A seventh run with the changes above (``build/top_p7``) stood at overflow 0.1235 and reached
0.12 only at iteration 2,266, at a wire length of 3.42e6; the detailed placer then spread 7,712
cells of 870 piles, and the legalized wire length was 3.52e6. It was stopped in the tree stage.
So the plateau moves with the blocks and the piles form while it holds:

- From the placement at overflow 0.25 (the floorplan-view copy, no timing-driven mode) only 2
  piles of 12 cells stood. Restarted from there the placer stood again at 0.135, so the piles
  are a result, not the cause.
- With ``set_debug_level GPL overflow 1`` on that restart, the last iterations list 4,853 bins
  over the target, 827.6 um2 in all, of which 287.6 um2 lie in bins without a movable cell. The
  worst are the output-register rows below the notch's south edge: a bin at (404.5, 299.8) of
  port 2 shows 4.78 um2 of held cells against 3.10 um2 allowed (0.55 of 5.64 um2). The placer's
  overflow counts held standard cells at their full area against the target density, so a bin
  that the held registers fill beyond 55% can never come under it, and the placer goes on
  raising its density penalty.
- Held standard cells over the target, counted for the held set of this pass
  (``build/gp_diag/bins.tcl``): 898.8 um2 at 512 bins a side, 159.8 um2 at 256, 0.5 um2 at 128.
  The overflow stood at 0.225 at 512 and at 0.12 at 256 (fifth pass and above), the finer the
  higher.
- At 128 bins (4.76 um) the same placement reaches the target of 0.10 at iteration 391, wire
  length 1.25e6, with 4 piles of 23 cells left.

The top therefore places on 128 bins with the stock target of 0.10. The stop at 0.12 is gone;
the spreading of piles before legalization stays, since a few still form.

Placement on 128 bins
---------------------

``make -f flow/top.mk top-place`` in ``build/top_p8`` on the slice's global-route views, 8
threads, with the timing-driven mode, 4.0 um drain columns, port 7 two a row and the detailed
placer's reach at 400 rows (run of 2026-12-22):

- global placement reached overflow 0.0973 at iteration 391, wire length 1.19e6; its timing
  iterations inserted 6,670 and 1,261 buffers;
- 485 cells moved out of the notch after global placement, 91 off the slices and 1 out of the
  notch before legalization; no pile was left to spread;
- legalization passed, largest displacement 39.9 um, legalized wire length 1.23e6 (sixth pass
  1.46e6, seventh 3.52e6);
- placed (``build/top_p8/placed_timing.rpt``): 52,237 cells, setup -100.5 ps, TNS -109.8 ps on
  4 endpoints, the worst still ``u_slice4/hold`` to ``stall`` (a 248 ps repair-buffer stage);
- strips: notch strip 32.9%, notch-west strip 56.3%, seam 14.5%, front end 18.1%.

.. image:: pictures/top_eighth_run_placed.png
   :width: 600

Tree and global route on 128 bins
---------------------------------

``make -f flow/top.mk top-cts top-grt`` on that placement, with ``SKIP_INCREMENTAL_REPAIR = 1``
on the command line so that a route that still overflows can be judged (the repair stopped on
the sixth pass's route):

- tree (``build/top_p8/cts_stage.rpt``, placement parasitics): 63,179 cells, 7,675 hold
  buffers; latest register 799.4 ps behind one gate tap (sixth pass 900.0), 323 delay stages,
  the top's registers and slice pins at 747.1 to 815.3 ps; setup -189.7 ps at SS on 52
  endpoints (the ``stall`` path first), hold -2.1 ps at SS and -55.3 ps at FF on 124;
- global route: CUGR leaves 225 units of wire overflow (sixth pass 11,548). On the guide map
  431 units on 586 gcell edges are over, 414 of them on M5, in the box over the south row
  (269 edges) and over N0 (74); the notch strip has no edge over. The strip and channel budget
  passes (every cut within 75% of derated capacity, channel N0|N1 the fullest at 57%);
- setup on global-route parasitics without the repair: -2,844.7 ps at SS on 1,809 endpoints,
  1,517 of them the slices' ``in_data`` pins (391 into E2, 311 E1, 215 E0, 104 W2, 16 W1, 175 N2,
  161 N1, 144 N0) and 75 in the front end's overflow unit; the worst are the north bus
  (``u_rep_north`` to N0, N1 and N2). One such net,
  ``north_data[232]``, has guides of about 120 um on M2 and 115 um on M4 and only 45 um on M7,
  and its inverter reads 3,104 ps. Hold -48.4 ps at SS, -34.4 ps at FF.

.. image:: pictures/top_eighth_run_grt_m2.png
   :width: 600

Open
----

- The bus into the slices at global route: its nets read up to -2.8 ns without the repair
  after global routing, and a north-bus net takes M2 and M4 in the strips rather than M7.
  The repair itself, run on the same tree (``build/grt_B``, 8 threads, the flow's
  ``SKIP_INCREMENTAL_REPAIR = 0``), stopped again with ``RSZ-0074``: a hold buffer's net to
  the D pins of port 7's eight entries of bit 9 (x 299.5 to 302.6 um, y 292 to 295 um) was
  routed to 6 of its 7 pins. Port 7's block fills the notch-west strip's 4.86 um of rows, where
  the guide map counts 1,970 units over on M2 and M3; the block needs room beyond the strip.
- The last 414 units of M5 overflow over the south row and N0: whether the router sees the
  slices' M5 as blocked there has not been checked.
- The ``stall`` reduction over all eight slices' ``hold`` outputs crosses the die (-100.5 ps
  placed, -189.7 ps after the tree); its repair buffers are too far apart.
- Queue-clock insertion about 750 to 815 ps after the tree against 600.
