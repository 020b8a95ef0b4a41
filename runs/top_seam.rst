Top: the seam at global route
=============================

In the second pass the top was rebuilt from synthesis on slice views written from the
slice's tree-stage database (``make -f flow/top.mk top-slice-view top-place top-cts top-grt
SLICE_VIEW_DB=...``, slow-view insertion 283.4 ps), on 8 threads. Timing is at SS with 5%
OCV unless a corner is named. The tree's figures are on placement parasitics and the global
route's on its own.

=======================================  ==========================
figure                                   second pass
=======================================  ==========================
placed setup WNS, TNS (ps)               -172.5, -387.5
tree: cells (buffers)                    69,785 (23,364)
tree: setup WNS (ps), endpoints          -171.2, 89
tree: hold WNS SS, FF (ps)               -31.3, -63.9
tree: hold endpoints at FF               1,224
tree: clk_q at registers, mean (ps)      794.7, latest 861.3
tree: slice clock pins (ps)              from 516.3
global route: CUGR overflow              13,093 units on 9,398 nets
global route: setup WNS (ps), endpoints  -1,751.5, 926
global route: hold WNS SS (ps)           -1,418.2
global route: clk_q latest arrival (ps)  2,152.7
seam at W2 (share of its budget)         98%
=======================================  ==========================

Where it overflows
------------------

The guide map (``make guide-map``) counts the nets of each gcell and layer against the
tracks that macros, pins and straps leave. Real overflow lies in the seam, with 787 units
on M4 and 126 on M6 of the seam's 937, and the worst gcells at x 193.8 to 200.6 um, y 279.3
to 280.4 um (158% to 178% on M4 and M6), where the channel W1|W2 meets the seam below N1's
corner. The map's overflow over the slices (5,150 units over the south row, 1,023 over N0)
sits in the gcells of the slices' pins, which it counts as blocked, and is not the
router's.

.. image:: pictures/enq_top_grt_m4.png
   :width: 60%

Of the 489 nets whose M4 or M6 guides run more than 20 um along the seam east of x 195,
322 are repeater nets of port 0's drain buffer, 76 are drain-buffer inputs and 35 are
notifications. Port 0 (W1) has its buffer in the seam, and its multiplexer drives the
output registers at the notch's south edge across 50 to 150 um of seam:

=====  ======================  ======================  ======================
port   arrival registers       entries                 output registers
=====  ======================  ======================  ======================
0      x 196.9, y 274.3        x 225.2, y 276.0        x 319.0, y 301.1
5      x 218.2, y 533.6        x 265.3, y 542.7        x 300.1, y 555.6
6      x 236.3, y 502.5        x 289.9, y 501.9        x 300.3, y 521.2
=====  ======================  ======================  ======================

The drains of N0 and N1 (ports 5 and 6) leave their slices' east edges 17 to 34 um above
the seam, and their buffers sit in the north strip, as planned. Their wires were buffered
through the seam and the notch corner instead of up the channels N0|N1 and N1|N2. N0's
``dr_data[12]`` runs to a repeater at x 313, y 302, and its guide is 1,045 um long through
the south strip. A clock trunk net from a tap in the seam (x 277, y 276) to the delay
cells of a tap in the north strip (x 277, y 537, 276 um apart) got a 1,061 um guide the
same way, which is where the 2,152.7 ps of clock arrival on the global route's parasitics
comes from, and with it most of the setup and hold misses at that stage.

Hold buffers
------------

The tree stage's hold repair left 11,699 hold buffers, counted on the tree database by
the pin they drive and by region:

================  ======  =====  ============
region            cells   flops  hold buffers
================  ======  =====  ============
front end         35,643  5,311  3,831
notch strip       18,479  5,733  4,462
north strip       10,648  2,329  1,270
notch-west strip  5,198   1,077  871
seam              4,281   1,191  1,003
south strip       5,922   266    34
other             2,131   115    228
================  ======  =====  ============

6,406 of them drive a scan input (SI), 2,513 a register's D, 1,290 another hold buffer and
the rest logic inputs. The shift path from one register to the next in a chain needs hold
repair wherever the two sit on leaves of the tree that arrive apart, so most of these
buffers follow from the clock tree's skew, and the 1,003 in the seam add to its load.

Seam hold trial
---------------

The third pass rebuilt the top from synthesis on the routed slice's hand-off views and ran
placement, the tree and global route twice from the same floorplan, once with
``TOP_SEAM_HOLD_PLACE = 1`` (flow/enq_top/seam_hold.tcl) and once without. The hook holds
the 1,115 other registers of port 0's drain buffer in the notch strip below its output
registers (101 rows of 0.27 um from y 272.5 um, columns of 2.0 um from x 305.6 um, filled
bit by bit), and the 136 arrival registers of each of N0 and N1 in ten columns in the north
strip's lowest rows above the channels N0|N1 (x 96.2 um) and N1|N2 (x 197.4 um). All are
released for legalization, as the output registers are::

  [INFO FLW-0952] seam hold: 1115 registers of port 0 held in the notch strip, x 305.6 to 329.6, y 272.5 to 300.0 (101 rows)
  [INFO FLW-0953] seam hold: 136 arrival registers of port 5 held at x 96.2, y 508.4 and up
  [INFO FLW-0953] seam hold: 136 arrival registers of port 6 held at x 197.4, y 508.4 and up

The run without the hook gave the same figures on 4 and on 8 threads.

=======================================  ===============  ===============
figure                                   seam hold        without
=======================================  ===============  ===============
placed setup WNS, TNS (ps)               -140.7, -350.2   -158.9, -481.6
tree: cells (buffers)                    65,876 (19,535)  70,090 (23,674)
tree: setup WNS (ps), endpoints          -204.4, 87       -185.4, 96
tree: hold WNS SS, FF (ps)               -53.4, -74.1     -30.8, -70.6
tree: clk_q at registers, mean (ps)      795.1            792.8
CUGR overflow                            13,444 units     12,755 units
CUGR nets with overflow                  10,543           9,866
guide map: seam (units)                  1,615            1,339
guide map: notch strip (units)           694              107
guide map: notch-west strip (units)      306              190
guide map: north strip (units)           192              150
seam at W2 (share of its budget)         82%              98%
global route: setup WNS (ps), endpoints  -5,905.4, 1,684  -2,759.1, 881
global route: hold WNS SS (ps)           -1,557.7         -139.6
global route: clk_q latest arrival (ps)  2,014.7          928.2
=======================================  ===============  ===============

Packed into 22 um of the notch strip, port 0's buffer overflowed M4 there (614 of the strip's
694 units), and the drain wires of W1 that now run along the seam to it raised the seam's
M4 overflow from 1,180 to 1,319 units. The worst path at global route runs from N1's
``ovf_port[13]`` through one repeater net of 6,260 ps, a guide that CUGR detoured. The hook
stays in the flow, switched off (``TOP_SEAM_HOLD_PLACE = 0``), and the top was routed without
it. With the routed slice's views the seam's overflow without the hook (1,339 units) is above
the second pass's 937 on the tree-stage views, so the seam remains the top's congestion.
