Top: fifth pass, drain blocks and the global placer's bins
==========================================================

The fifth pass holds every drain buffer's registers in a planned block of rows
(``flow/enq_top/drain_blocks.tcl``): ports 0 to 4 side by side in the notch strip, port 7
in two columns of the notch-west strip, ports 5 and 6 in the north strip. It also moves
each slice by whole M4 and M5 pitches, so that its pins share a routing cell with the slice
edge (``flow/enq_top/slices.tcl``), and puts the repair after global route back in. It runs
in ``build/top_p5`` on 8 threads. It has not reached the tree stage.

Global placement diverged
-------------------------

With the eight blocks held, the global placer holds 23,350 instances and moves 36,172 of
5,541 um2 (6.7% of the free core). Its overflow fell to 0.37 and then the wire length grew
from 1.1e6 to 2.7e7 while the overflow swung between 0.4 and 0.6 (run of 2026-12-22 on the
slice's global-route views, ``build/top_p5``, 3_3_place_gp)::

    [INFO GPL-0028] Bin count (X, Y):        1024 ,   1024
    [INFO GPL-0029] Bin size (W * H):       0.595 *  0.593 um
          330 |   0.4595 |  1.142719e+06 |   -5.90% |  1.72e-06 |
          390 |   0.3388 |  4.478310e+06 |  +32.78% |  2.23e-05 |
          600 |   0.4532 |  2.486499e+07 |   +1.23% |  8.29e-03 |
          840 |   0.5491 |  2.742534e+07 |   +3.45% |  4.68e+00 |

The earlier attempt of this pass on the slice's first views did the same, and so did runs
without the notch-strip and notch-west caps, at a target density of 0.70, and without the
timing-driven mode (build folders of that machine, not kept).

Two causes were found and one is fixed:

- Port 7's columns overlapped notification output registers (``nt_qid``, y 333 to 338 um
  and on), whose pins share
  the notch's west edge with port 7's: the block skipped only its own output registers. A
  check of the held cells (pairs that overlap, cells off every row) counted 102
  overlaps before the fix (a pair counts once for each 0.27 um band it shares) and none
  after. Port 7's block now skips every register already
  held in its columns, and ends at y 468.9 um instead of 462.0. This alone did not stop
  the divergence.
- The placer sizes its bins from the movable cells' average area. With the registers held,
  that average is 0.153 um2, and the bins came to 0.6 um, finer than the 3.2 um columns
  of the blocks. The same placement from the same database, on 4 threads:

=========================  ====================  ===========================================
bins (size)                 overflow at the end   wire length
=========================  ====================  ===========================================
1,024 (0.6 um), flow       0.43, swinging         1.1e6 to 2.7e7, stopped
512 (1.2 um)               0.225 from iteration   4.6e6 at iteration 2,190, stopped
                           1,980 on
256 (2.4 um)               0.100 (target) at      1.11e6 at the start, 1.75e6 at overflow
                           iteration 2,340        0.11, 3.7e6 at the end
=========================  ====================  ===========================================

At 256 bins no movable cell lies over a slice after global placement and 7 lie in the
notch, which the flow's hook moves to its edge. The top now sets
``GLOBAL_PLACEMENT_ARGS = -bin_grid_count 256``.

Open
----

- At 256 bins the overflow stood at 0.107 to 0.110 for about 1,800 iterations, while the
  density penalty grew by 1e20 and the wire length doubled. Some 590 um2 of cells found no
  free bin; where they sit has not been located. Judge the legalized placement's wire
  length and the strips' density (``strip_report.tcl``) before the tree stage.
- The placement with both fixes was started at the end of this pass (``make -f flow/top.mk
  top-place``) and its result is not recorded.
- Tree, global route, detailed route and sign-off of this pass have not run.

The slice's third pass reproduced on a new machine
--------------------------------------------------

The build cache was empty at the start of this pass, so the slice was built again from the
committed files on 7 threads. Every stage figure came out as in the third pass: tree +24.3
ps setup and hold +10.3 ps SS and +9.7 ps FF, global route -8.5 ps, routed -11.3 ps at SS
on 64 endpoints with hold +21.6 ps SS and +4.9 ps FF, 38,870 cells, clock mean 258.1 ps
(``build/enq_slice/final_stage.rpt``). Its repair stage, with the new spreading of the clock
buffers over the rail segments, has not run on it.
