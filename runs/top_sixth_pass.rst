Top: sixth pass, placement that legalizes
==========================================

The sixth pass builds the top in ``build/top_p6`` on 8 threads, on the views of the slice's
global route (``SLICE_VIEW_DB`` pointing at a copy of its ``5_1_grt.odb``). It keeps the fifth
pass's drain blocks and 2.4 um placer bins and changes three things, each found on the
placement of this pass:

- the global placer stops at an overflow of 0.12 (``GLOBAL_PLACEMENT_ARGS``);
- port 7's block in the notch-west strip takes two and one register per row in turn;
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
buffers of ``dr_data`` stand within 0.01 um there. The density force does not part a pile,
since a pile's own field is zero where it stands. A fixed-cell count found no two held cells
overlapping, so no part of the overflow is fixed. Each drain block in the notch strip has
about 357 um2 of free area at the target density against 58 to 98 um2 of cells in it, so the
piles have room close by. The placer therefore stops at 0.12 and leaves the piles to the
detailed placer.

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

Open
----

- The ``stall`` reduction over all eight slices' ``hold`` outputs crosses the die; its repair
  buffers are too far apart (255 ps for one stage).
- Tree and global route of this placement: see below when recorded.
