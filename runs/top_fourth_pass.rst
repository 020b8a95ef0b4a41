Top: fourth pass, strip caps and the new trunk
==============================================

The fourth pass put the overflow census (Top: global-route overflow by region) and the
third review into the top: density caps on the strips, the north drains' arrival registers
at the channels' north ends, the north repeater's registers below N0, M2 for the global
router, the scan ports off the functional budget, the new queue-clock trunk, and the
slice's views from the tree stage of its third pass (clock pin on the north edge, 30 ps
input hold budget). It ran on 8 threads in ``build/top_t1``, on the views written from
``build/enq_slice/results/asap7/enq_slice/base/4_cts.odb`` of the slice's third pass. It did
not reach global routing.

Placement
---------

The first attempt held the north repeater's registers in a placement region. The global
placer diverged at once::

    [INFO GPL-0015] Region area:                  6944.960 um^2
    [INFO GPL-0017] Fixed instances area:       100958.014 um^2
    [INFO GPL-0019] Utilization:                    -0.185 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The registers are now placed by script below N0 and held during global placement, as the
drain output registers are. The second attempt stalled in the detailed placer, single
threaded, for over 17 minutes where it took 1.5 before. The detailed placer treats every
blockage that is not soft as a hard one, so the strips' caps left it no sites for the cells
in them. The caps now guide the global placer only and are removed after it (FLW-0961).

With that, the global placer honoured the caps. Cell density by region after global
placement, and after legalization and repair (``flow/enq_top/strip_report.tcl``):

====================  ==========  ===========  ==================  ====================
region                 rows um2    cap          global placement    placed (third pass)
====================  ==========  ===========  ==================  ====================
seam                     2,596      20%          10.5%               17.5% (39%)
notch strip              9,549      55%          25.8%               26.4%
notch-west strip         1,100      50%          13.1%               19.2% (67%)
south strip             26,358      none          4.3%                4.6%
north strip             30,246      none          5.2%                5.4%
front end               21,976      none         16.4%               16.5%
====================  ==========  ===========  ==================  ====================

The placed top met setup at SS on placement parasitics (+14.1 ps, third pass -158.9 ps),
with 52,623 cells, 16,021 of them flops, and no SLVT cell.

Clock tree
----------

The trunk (66 buffers) reached the slice clock pins at 355.3 to 383.3 ps on placement
parasitics, about 100 ps of it in the unrepeated rise of 275 um through the channel W2|E0.
The slices' view carries 253.1 ps of insertion, so the slices' latest registers came at
about 636 ps. The tree stage then failed::

    post_cts: 35 taps, latest register 1194.3 ps, earliest tap group 163.8 ps
    post_cts: 1122 delay stages
    post_cts: clk_q registers and slices from 792.2 to 1205.8 ps, late arrivals
    [INFO RSZ-0032] Inserted 13888 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

With the seam capped and the notch-west strip capped, the global placer had spread W1's
and N2's drain buffers far from their pins. Each drain entry's gated clock then reached
136 registers over hundreds of micrometres::

    g_port[7].u_drain.g_entry[5].u_icg.u_cell   sinks 136  span 143.3 x 331.0  (188.5,276.2)-(331.8,607.2)
    g_port[0].u_drain.g_entry[5].u_icg.u_cell   sinks 136  span 309.2 x 108.3  (0.6,173.3)-(309.9,281.6)

The delay stages bring every tap to the latest register, so those trees set the whole
clock 560 ps late, and hold between the delayed and undelayed groups could not be repaired.

Second and third attempts
-------------------------

With port 0's drain registers held at the notch strip's west end and the notch-west strip
uncapped, the detailed placer failed on 555 repair buffers of the resizing step::

    [INFO DPL-0034] Detailed placement failed on the following 555 instances:
    [INFO DPL-0035]  place48366

All of them lay over N2 (x 200 to 300 um, y 380 to 440 um), further from any row than the
placer's reach of 27 um. The resizing step buffers long nets along their estimated routes,
which cross the slices. A hook then moved every cell over a slice past the nearer of its
north and south edges before legalization. It moved 6,342 cells, legalization passed, and
setup at SS fell to -1,182.8 ps on 1,133 endpoints at the start of the placement repair,
which was stopped. Only cells more than 20 um inside a slice are now moved.

Fourth attempt
--------------

Port 0's registers were held at the notch strip's west end (1,115 in columns of 3.2 um,
x 305.6 to 344.0 um) and port 7's in two columns of the notch-west strip (y 284.3 to
462.0 um), with the notch-west cap back at 50% and only cells more than 20 um inside a
slice moved (1,966). Legalization passed in 2 min 21 s. Setup at SS stood at -361.2 ps on 186
endpoints (``g_port[1].u_drain.out_data[21]``) when the placement repair began, and the
repair reported no progress in 20 minutes. The run was stopped there. The held ports were
compact, but port 1's drain buffer, whose place at the notch corner port 0 now took, spread
over the whole top::

    g_port[1].u_drain.g_entry[3].u_icg.u_cell   sinks 136  span 540.2 x 489.5  (2.3,118.0)-(542.5,607.5)

Strip densities after legalization: seam 19.4%, notch strip 27.4%, notch-west strip 64.1%
(its held registers), south strip 2.4%, north strip 5.6%.

What followed
-------------

Holding one drain buffer moves the next one out of its place, so every drain buffer needs
a planned block of rows of its own: ports 0 to 4 side by side along the notch strip from
the notch corner eastward, port 7 in the notch-west strip, ports 5 and 6 in the north
strip at their arrival registers, each held while the rest is placed, with the strips'
caps counting them. That is the next pass's placement, and it has not run.

Earlier changes kept from these attempts: the caps guide the global placer only, cells deep
inside a slice are moved before legalization, the tree stage lists its ten latest tap
groups, and the scan ports keep a tenth of the period in the functional mode, since
sign-off's constraint check wants every budget above zero. The global route check that M2
carries wires and M1 none stops on the third pass's global route, which used no M2::

    [INFO FLW-0959] global route: 0 guides on M2 and 0 on M1 longer than 1.2 um
    [ERROR FLW-0960] global route: signal wires must use M2 and not M1

Not run in this pass: global and detailed routing, flat timing, sign-off.
