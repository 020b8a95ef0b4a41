Ossetta-ENQ integration notes
=============================

``enq_top`` is the producer-port enqueue front end of a server processor's hardware queue
manager, built in ASAP7 for a queue clock of 1.1 GHz. The block is L-shaped and leaves the
northeast quarter of its bounding square to the scheduler. It holds eight copies of the
hardened slice ``enq_slice`` beside its own logic. What is seen at the ports is specified
in the Ossetta-ENQ interface, and the structure, floorplan and budgets are derived in the
Ossetta-ENQ plan. The targets are those of the statement of work (Targets).

The block is not signed off at either level. Every open item stands under Open items below
with its figure and the run record that holds it.

Outline
-------

The outline is the lower-left three quarters of a square of side 2Q, and the die is a
six-vertex polygon in the database. Rows, pins, the power grid and the routes stop at the
notch edges, and no cell, wire, pin or supply shape of the block lies in the notch. The
derivation of Q from the slice, the strips and the channels is in the plan (Floorplan).
Coordinates are in um from the lower-left corner of the bounding square.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run record
   * - Q
     - 304.56
     - runs/top_placement.rst
   * - bounding square
     - 609.12 x 609.12
     - runs/top_placement.rst
   * - area of the L
     - 278,270 um2
     - runs/top_placement.rst
   * - vertices, counterclockwise
     - (0, 0), (609.12, 0), (609.12, 304.56), (304.56, 304.56), (304.56, 609.12),
       (0, 609.12)
     - 
   * - notch (the scheduler)
     - x 304.56 to 609.12, y 304.56 to 609.12
     - 
   * - slice outline, eight copies
     - 91.206 x 224.10
     - runs/slice_placement.rst

The slots of the eight slices and their orientations are listed in the plan (Floorplan,
Slots). The slice routes signals on M1 to M6 and the top on M2 to M7. M8 and M9 carry
supply only, as a mesh over the whole L.

Pins
----

Every signal pin lies on a die edge, wholly inside the die, on the layer's routing tracks:
M4 along the vertical edges and M5 along the horizontal ones. A pin is 0.2 um deep and
0.024 um wide. The supply pins are the M9 straps (see Power grid).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
     - Pins
     - Span (um)
     - Pitch (um)
   * - west
     - M4
     - ``wr_valid``, ``wr_port``, ``wr_data``, ``wr_ready``, ``cr_valid``, ``cr_port``,
       from the south
     - 523
     - y 46.2 to 271.7
     - 0.432
   * - south, below the front end
     - M5
     - ``clk_f``, ``rst_f_n``, ``ahb_*``, from the west
     - 88
     - x 4.0 to 37.4
     - 0.384
   * - south, below W1
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 22
     - x 107.1 to 115.2
     - 0.384
   * - south, below the channel W2|E0
     - M5
     - ``clk_q``, ``rst_q_n``
     - 2
     - x 300.5 and 300.9
     - 0.384
   * - notch south edge (y 304.56)
     - M5
     - drain groups of ports 0 to 4
     - 5 x 174
     - below
     - 0.192
   * - notch west edge (x 304.56)
     - M4
     - drain groups of ports 5 to 7
     - 3 x 174
     - below
     - 0.192

A drain group holds, in order from its start, ``dr_valid[k]``, ``dr_ready[k]``, the eight
bits of ``dr_qid``, the 128 bits of ``dr_data``, the four bits of ``nt_valid`` and the 32
bits of ``nt_qid`` of port ``k``. Slice ``k`` serves port ``k``.

.. list-table::
   :header-rows: 1

   * - Port
     - Slice (slot)
     - Edge
     - Span (um)
   * - 0
     - W1
     - notch south
     - x 305.6 to 338.8
   * - 1
     - W2
     - notch south
     - x 339.9 to 373.2
   * - 2
     - E0
     - notch south
     - x 385.0 to 418.2
   * - 3
     - E1
     - notch south
     - x 486.2 to 519.4
   * - 4
     - E2
     - notch south
     - x 574.7 to 607.9
   * - 5
     - N0
     - notch west
     - y 541.6 to 574.8
   * - 6
     - N1
     - notch west
     - y 507.2 to 540.4
   * - 7
     - N2
     - notch west
     - y 305.6 to 338.8

These spans are where ``flow/enq_top/pins.tcl`` places the pins on the frozen outline, and
the abstract of the third pass carries the same. The plan's tables (Floorplan, Routes and
Pins) give the drain spans and the spans of the test and queue-clock pins at the first
outline (Q = 297.0), and the script moves them with the slots.

Clocks and modes
----------------

The two clocks are asynchronous to each other. Their only crossings are the AHB
handshake of the configuration unit and its read data, described in the plan (Top level
and configuration).

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Uncertainty, setup and hold
     - Loads
   * - ``clk_q``
     - south edge, x 300.5
     - 909 ps (1.1 GHz)
     - 27.3 ps, 8 ps
     - eight slice clock pins, the top's queue-side registers and clock gates
   * - ``clk_f``
     - south edge, x 4.0
     - 1,250 ps (800 MHz)
     - 37.5 ps, 8 ps
     - the fabric side of the configuration unit

The root of ``clk_q`` is a buffer in the first row above its pin, below the channel
between W2 and E0. Each slice takes its clock at the middle of its north edge, so both rows
face their clock pins to the seam. From the root, ``flow/enq_top/clock_tree.tcl`` builds a
trunk of fixed SLVT buffers that rises in the channel to the seam, repeated in an island of
eight rows half way up it (``flow/enq_top/clock_island.tcl``), and branches west and east to a
tap beside each slice clock pin, and, from a register root beside the root, a second trunk
to taps for the top's registers and clock gates, grouped by region (a gate of 100 sinks or
more on a tap of its own), that reaches them without crossing a slice. The tree
builder makes the leaf trees below the taps, and ``flow/enq_top/post_cts.tcl`` pads the
taps with delay stages up to the latest arrival, with the slice's own insertion read from
its slow timing view. ``clk_f`` has a leaf tree of its own from its pin. Only clock gates,
buffers and inverters are on clock nets.

The statement of work (Targets) allows 600 ps of queue-clock insertion and 100 ps of skew
across the hierarchy, which the plan (Clocks and reset) divides between the slice and the
top. The signed-off slice's hand-off views carry 281.4 ps of it at SS, 226.9 ps at TT and
197.2 ps at FF to its latest register (runs/slice_fifth_pass.rst). Flat timing of the routed top of the third pass
measured 578.2 to 1,090.2 ps of insertion and 512.0 ps of skew at SS (runs/flat_timing.rst),
so neither limit is met.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``, ``test_mode``
     - Port delays
     - Constraints
   * - ``func``
     - ``clk_q`` 909 ps, ``clk_f`` 1,250 ps
     - 0, 0
     - the budgets below
     - ``constraints/enq_top.func.sdc``, ``constraints/enq_slice.func.sdc``
   * - ``shift``
     - both 10 ns (100 MHz), from separate tester channels, with 300 ps of setup and 8 ps
       of hold uncertainty
     - 1, 1
     - 2,000 ps on every port
     - ``constraints/enq_top.shift.sdc``, ``constraints/enq_slice.shift.sdc``

Every corner is timed with 5% on-chip variation on cells and nets. In both modes the
clock crossings are bounded at 900 ps without clock latency and have no hold check, as
the comments of the constraints explain.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Path to the logic
   * - ``rst_q_n``
     - ``clk_q``
     - ``u_rst_sync_q`` (two asynchronous-reset flops and one plain flop), then one plain
       register for each unit of the top and one shared by all eight slices, which register
       it again beside their pin
   * - ``rst_f_n``
     - ``clk_f``
     - ``u_rst_sync_f`` (two asynchronous-reset flops and two plain flops). The AHB slave
       also reads the second asynchronous flop, so that it can hold an address phase that
       arrives before the fabric side leaves reset

Both resets are active low. They are asserted asynchronously at the pin and reach the
logic, which resets synchronously, on clock edges. A domain enters reset within four rising
edges of its clock after the pin falls and leaves it within eight after the pin rises, and a
pin must stay low for at least four cycles of its clock. Because the slices share one reset
register, every slice leaves reset in the same cycle. In test mode the synchronizers pass
the pins straight through, so the tester controls reset. In the functional mode the reset
pins are bounded at 900 ps into their synchronizers and have no hold check.

A queue reset alone discards every line and element held in the block without credit,
notification or count, empties every queue and returns the registers and counters to their
reset values. ``wr_ready``, ``cr_valid``, every ``dr_valid`` and every ``nt_valid`` are low
from the fourth ``clk_q`` edge after the pin falls until the domain leaves reset, and
``wr_ready`` rises only once every slice is out of reset. Credits of lines accepted before
the reset and not yet returned are never returned, so the bridge must count them as lost.
The fabric side keeps running and answers ERROR until it has seen the queue domain leave
reset, within 16 ``clk_f`` cycles.

A fabric reset alone leaves the write, credit, drain and notification traffic and the
register contents unchanged. The AHB responses during and after it, and the cases where an
access overlaps either reset, are specified in the interface (Resets of one domain).

Port budgets
------------

The port budgets are those of the statement of work (Targets), given below as maximum
delays. The write channel and credits have the larger delays because the mesh bridge is
remote, and the drain and notification ports the smaller because the scheduler is
adjacent. Every minimum delay at the top is 0 ps. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - write channel
     - ``wr_valid``, ``wr_port``, ``wr_data`` in, ``wr_ready`` out
     - ``clk_q``
     - 410
     - 455
   * - credits
     - ``cr_valid``, ``cr_port``
     - ``clk_q``
     - 
     - 455
   * - drain
     - ``dr_ready`` in, ``dr_valid``, ``dr_data``, ``dr_qid`` out
     - ``clk_q``
     - 365
     - 365
   * - notifications
     - ``nt_valid``, ``nt_qid``
     - ``clk_q``
     - 
     - 365
   * - configuration
     - ``ahb_*``
     - ``clk_f``
     - 625
     - 625
   * - scan, functional mode only
     - ``scan_in`` and ``scan_out`` bits 0 to 8
     - ``clk_q``
     - 91
     - 91
   * - 
     - ``scan_in`` and ``scan_out`` bit 9
     - ``clk_f``
     - 125
     - 125

The scan ports carry no data in the functional mode and nothing outside samples them
there, so that mode gives them a tenth of their clock's period outside the block, and the
long chain wires from the far slices do not steer the placement of the functional logic
(``constraints/enq_top.func.sdc``). The shift mode holds them to its 2,000 ps budget.
The locked limits bind the other budgets to the port prefixes ``wr_``, ``cr_``, ``dr_``,
``nt_`` and ``ahb_``, so no other port may start with one of these prefixes.

Each delay counts from the clock at the register nearest the mean clock arrival of the
block's registers, once the tree is built (runs/slice_route.rst). A budget therefore assumes
that the chip clocks the register beyond the pin at the same time as the block's own port
registers. In the top's first sign-off run the sdc check passes, but the port registers
spread 289.3 ps at SS against the 45.45 ps allowed, and output hold misses by 49.8 ps at FF
on ``nt_qid`` (runs/top_signoff.rst).

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice's budgets follow from the top's cycle. Every slice port is registered beside its
pin, and every slice input comes from a top register. Of the 909 ps period, 27 ps of setup
uncertainty and about 150 ps inside the slice leave 730 ps outside, which is the slice's
maximum input and output delay on every data port in the functional mode. On the top's side the
same path keeps 100 ps for skew across the hierarchy, 55 ps for on-chip variation on the
unshared clock and 70 ps for the top register, which leaves 507 ps for the top's wire and
buffers, of which the top plans 430 ps. The table is in the plan (Timing budgets). In the
shift mode every slice data port has 2,000 ps. The slice's minimum output delay is 0 ps.

The slice's minimum input delay is 30 ps on every input in both modes: the top drives
each slice input no earlier than 30 ps after the mean clock arrival at the slice's
registers. The top's launching register is balanced to the latest slice register, and the
clock-to-output of a scan flop alone is 32.9 ps at FF with the early derate, so the budget
is met wherever the top register is not clocked before the slice's mean; elsewhere the top
adds delay cells. The slice's timing views carry the budget as each input's least hold
requirement (the mean clock arrival plus 30 ps), so the top's hold repair and its sign-off
enforce it. The derivation is in the plan (Timing budgets). With a minimum input delay of
0 ps, the second pass's slice missed hold at its input-port registers by 18.2 ps at FF
(runs/slice_eco.rst, runs/slice_port_hold.rst).

The paths across the boundary are timed flat with both levels' parasitics by
``make -f flow/checks.mk checks-flat-timing-slow checks-flat-timing-fast``. On the routed
top of the third pass they missed setup by 3,910.0 ps on nets that the single routing round
left broken, and hold by 406.7 ps at SS on the north drains (runs/flat_timing.rst).

Power grid
----------

The slice has M1 and M2 rails and M5 and M6 straps, with M5 straps over the SRAMs to reach
their M4 supply pins. Its supply pins are its M6 straps. The top repeats those layers in its
own cell areas and adds a mesh of M7, M8 and M9 over the whole L. Its supply pins, ``VDD``
and ``VSS``, are the M9 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Where
     - Straps
     - Joins
   * - M1, M2
     - rows of the top and of the slices
     - 0.018 um rails on every row
     - cell supply pins
   * - M5
     - the top's cell areas, 2 um short of every slice
     - 0.12 um, a pair every 5.4 um
     - M2 and M6
   * - M6
     - the top's cell areas, 2 um short of every slice
     - 0.288 um, a pair every 5.4 um
     - M7
   * - M7
     - the whole L, over the slices
     - 0.544 um, a pair every 10.8 um
     - the slices' and the top's M6 straps, with a cut pitch of 0.078 um
   * - M8
     - the whole L, horizontal
     - 1.44 um, a pair every 5 um
     - M7
   * - M9
     - the whole L, vertical
     - 1.44 um, a pair every 5 um
     - M8 with a cut pitch of 0.114 um, and the bumps

The grid is written in ``flow/enq_top/pdn.tcl``, and the kit's rules set the two wider cut
pitches. They also limit M8 and M9 to 2 um of width and 1 um of spacing, so those layers carry
many narrow straps rather than a few wide ones. The package is a flip-chip with bumps on a staggered 50 um pitch for each net,
under 16 um pads. ``make -f flow/top.mk top-bumps`` writes the feed points from the top's
floorplan database to ``signoff/enq_top.bumps.toml``, which the top's sign-off
configuration includes. Bump columns are 12.5 um apart and alternate between the nets, each
on an M9 strap of its net. Each bump stands on every other column of its net, rows of one net
are 50 um apart and alternate rows move by one column. The file as committed holds 108
``VDD`` bumps (rows at y 25, 75 and so on to 575, straps at x 18.75 + 25n) and 105 ``VSS``
bumps (rows at y 50 to 600, straps at x 6.25 + 25n). Each bump feeds its strap at five
points 3.2 um apart under its pad, which gives 540 and 525 feed points. None lies in the
notch. A chip bump map that differs from these bumps needs the top's drop analysed again.

The static drop limit of 2.5% on ``VDD`` and on ``VSS`` is shared between the levels, since
their drops add. Every 256x128 macro is counted at 5 mW.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured from
     - Result
     - Run record
   * - ``enq_slice``
     - 0.5%
     - its M6 supply pins
     - 0.381% VDD, 0.362% VSS, 49.2 mW (fifth pass, repair stage's third round, recorded sign-off)
     - runs/slice_fifth_pass.rst
   * - ``enq_top``
     - 2.0%
     - the bumps, to the slice pins and the top's own cells
     - 1.44% on VDD and 1.46% on VSS, 450.6 mW (twenty-seventh run after the third round of
       its repair, recorded sign-off)
     - runs/top_twentyseventh_run.rst
   * - whole block
     - 2.5%
     - the bumps, to every cell
     - 1.819% on VDD and 1.825% on VSS, the sum of both levels (``make -f flow/checks.mk
       checks-ir``)
     - runs/top_twentyseventh_run.rst

The flow's own drop analysis is left out at the top, because the platform gives the M8 and
M9 straps no resistance (PSM-0021), so only sign-off judges the top's drop.

Scan and test mode
------------------

Every flop is swapped for a scan flop, except the asynchronous-reset stages of the reset
synchronizers. Chains stay within one clock domain, so no lock-up latch is needed.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Run record
   * - 0 to 7
     - ``scan_in[k]``, ``scan_out[k]``, through slice ``k``
     - ``clk_q``
     - 8,853 each (``REPLAY_DEPTH`` 4; 7,579 at depth 2)
     - runs/slice_fifth_pass.rst
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_q``
     - 15,751 (placed top)
     - runs/slice_route.rst
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``clk_f``
     - 49 (placed top)
     - runs/slice_route.rst

``flow/enq_slice/scan_swap.tcl`` runs after the floorplan at both levels (the top sources it
from ``flow/enq_top/scan.tcl``). It replaces every ``DFFHQNx`` with the ``SDFHx`` of the
same drive and threshold, ties SI to ``scan_en`` until the chains are stitched, and stops
the flow if any other flop is left without a scan flop. ``flow/common/scan_stitch.tcl``
stitches the chains after global placement, in order of location. It leaves off every flop
whose D is reached from a register of the other clock, which at the top left 74 crossing
receivers on no chain (runs/slice_route.rst). The chain inverts at every flop, since the
scan flop has an inverted output only. The order of every chain, one flop a line, is written
with the hand-off views.

In the shift mode ``scan_en`` and ``test_mode`` are high. ``scan_en`` makes every scan flop
take SI and opens every clock gate, since the gates' test enable is tied to it.
``test_mode`` passes the reset pins through the synchronizers. Both must be low in
functional operation, where sign-off holds them at 0. The scan shift simulation
(``make scan-shift-slice``, ``make scan-shift-top``) shifts through every chain of the
netlists of the round that sign-off judges. It passes on the slice's hand-off netlist. The
top's hand-off netlist has not been shifted; the netlist of the round before it passes.

SRAM model
----------

Each slice holds four ``fakeram_256x128`` from the installed kit, 32 in the block. The kit
gives this macro one typical Liberty view only. The slice's slow and fast corners read that
same view, with its cell delays derated by 10% either way, so every timing figure on a path
into or out of an SRAM is an estimate. The slice's ports are registered, so its boundary
arcs do not pass through an SRAM. The macro's power is counted at 5 mW, as the statement of
work (Targets) requires, and the slice's power and drop figures rest on that figure.

The kit's Verilog model of the macro ORs each write into the old word and drives X on a read
in a cycle without ``ce_in``. The project's simulations and sign-off use the overwrite model
``tb/models/fakeram_256x128.sv``, named in both sign-off configurations, and the slice
captures read data in the cycle after the read (plan, Slice). The kit has no layout for the
macro, so the slice's and the top's GDS carry none, and the macro's layout must be merged
at the chip.

Hand-off views
--------------

``make -f flow/top.mk top-views`` writes the top's views from its routed database, one
corner at a time, and ``make -f flow/slice.mk slice-views`` writes the slice's.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Note
   * - abstract
     - ``enq_top.lef``
     - every occupied layer is blocked over the bounding square (see Known limits)
   * - timing
     - ``enq_top_slow.lib``, ``enq_top_typical.lib``, ``enq_top_fast.lib``
     - from the OpenRCX parasitics, with the slices by their own views
   * - parasitics
     - ``enq_top_slow.spef``, ``enq_top_fast.spef``
     - one extraction, since the kit has one set of extraction rules
   * - netlist, layout
     - ``enq_top.v``, ``enq_top.gds``
     - the slices' GDS is merged, without SRAM layout
   * - constraints
     - ``enq_top.sdc``
     - functional mode only (the shift mode is in ``constraints/enq_top.shift.sdc``)
   * - scan
     - ``enq_top_scan_chains.txt``
     - chain index and instance name of every flop, in chain order

Known limits
------------

- The signed-off slice (SIGNOFF PASS, recorded) is the delivered ``REPLAY_DEPTH`` 4 RTL after
  the repair stage's third round, with setup +0.3 ps at SS. Its hand-off views are written
  from that route, one session a corner, with no driving cell on any port
  (runs/slice_fifth_pass.rst). The top runs recorded so far were placed on earlier views of
  the slice.
- The top was detailed-routed in a single round, which left 18,634 violations, so its
  timing, slew, shorts and rule checks are those of an unfinished route
  (runs/top_route.rst, runs/top_signoff.rst).
- Queue-clock insertion misses its limit. The fifteenth run balances the top's tree on a
  global route of itself rather than on the placement estimate, on which the fourteenth
  tree had spread 62.4 ps and then 189.1 ps on its route. On the fifteenth run's global route
  the top's registers are clocked at 585.8 to 643.0 ps and the slices' registers at 628.0 to
  654.3 ps at SS (spread 68.5 ps, limit 100; insertion limit 600), with the slice's views
  from its global route (runs/top_fifteenth_run.rst, runs/top_clock_insertion.rst).
- Global routing of the top, repaired and routed again from scratch, now leaves 16 units of
  CUGR overflow (39 in the guide map) since the slices stand 0.288 um further from their
  gcell boundaries; before, 409 of about 420 units lay on the M5 edges into the slices' bus
  pin gcells. Setup on the full reroute is -1,641.3 ps at SS against -117.5 ps on the
  repair's own routes, whose 10,993 units of overflow rule them out: the reroute loops a few
  nets around about 1,200 hold buffers that the tree stage's repair packed below the south
  row's pins, working on the placement estimate on which the tree is not balanced. With hold
  repaired after global routing instead (sixteenth run), the reroute overflows by 5 units and
  setup reads -362.0 ps, on north-bus nets routed around N0 on M2 and M3
  (runs/top_fifteenth_run.rst, runs/top_grt_reroute.rst). With hold repaired in the tree
  stage on the clock delays of the tree's own global route (nineteenth run) the stage takes
  1,140 s instead of 2,228 s and hands on hold +9.4 ps at SS and -7.3 ps at FF; setup on the
  full reroute reads -548.1 ps (eighteenth run -169.9 ps), since which nets the reroute
  detours changes from route to route. With port 4's drain block off the east strip
  (twentieth run) E2's drain leaves the failing paths and the reroute reads -475.2 ps; with
  M7's capacity scaled by 1.25 for the router's pricing (twenty-first run) the north bus
  leaves them too, and the reroute reads -95.3 ps at SS and +143.4 ps at FF, hold +7.1 ps
  at SS and -1.7 ps at FF, with 25 units of overflow in the guide map, 22 of them on M7
  beside N2. With port 7's control registers beside its pins (twenty-second run) the reroute
  reads -75.1 ps at SS, but overfills M7 by 457 units, most over the south row
  (runs/top_seventeenth_run.rst).
- The abstract of the third pass blocks every layer over the whole bounding square, notch
  included. A chip floorplan must take the L from these notes or from the GDS, not from the
  abstract.
- The layer RC table misses its correlation limit on M6 alone, which the slice does not
  settle; the stage margins meet theirs (runs/slice_calibration.rst).
- Sign-off's lvs at the top reports 3,136 n-wells without a tap. Every n-well of the
  merged GDS touches a tap, so these are the slices' own wells counted without the taps
  inside them (runs/top_lvs_wells.rst).

Open items
----------

Each row of ``signoff/pending`` is copied here with its figure as it stood when these notes
were last revised. The last column names the run records that hold the figures.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Key
     - Figure
     - Run record
   * - ``top_global_route_overflow``
     - twenty-second top run (runs/top_seventeenth_run.rst), hold repaired in the tree stage
       on the route's clock, M7 scaled by 1.25 for the router, port 7's control registers
       beside its pins: after the repair and the full reroute CUGR leaves 3 units of
       overflow, but the guide map counts 468 on 435 edges, 457 of them on M7, most over
       the south row (twenty-first run 25, 22 on M7); setup on that route is -75.1 ps at SS
       (twenty-first run -95.3 ps), so the route is not yet fit for detailed routing
     - runs/top_seventeenth_run.rst, runs/top_fifteenth_run.rst
   * - ``rc_correlation``
     - repaired third-pass slice: M6 capacitance 10.5% below OpenRCX's fit (limit
       5%), table 0.1334 against 0.1490 fF/um on 2,707 um of wire in 316 nets; the
       fit's own 90% interval is 0.139 to 0.160 (6.9% either way, bootstrap over
       nets), so this slice cannot decide M6 to 5%; the unscaled 0.1525 reads +2.3%,
       and dropping the 0.875 scale restarts both levels; M2 to M5 within 3.3%, R
       within 0.2%
     - runs/slice_calibration.rst
   * - ``flat_timing``
     - routed top of the third pass, flat in sta: setup -3,910.0 ps at SS and
       -2,708.8 ps at FF on nets the single routing round left broken; hold -406.7 ps
       at SS and -361.5 ps at FF at the north drains' arrival registers; clk_q
       insertion 578.2 to 1,090.2 ps at SS (limit 600) and skew 512.0 ps at SS, 431.4
       ps at FF (limit 100)
     - runs/flat_timing.rst
   * - ``enq_top:ir``
     - third pass, from the bumps: VDD drop 31.0% (217 mV) and VSS 2.68% against
       2.0%, all but 7 of the 674 nodes over 2% on the rails of the row just below
       the south slices (y 44.01 um), whose M5 straps ended one rail short at the 2
       um halo of the slices' grid; the halo is now 1 um, not yet rerun
     - runs/top_signoff.rst
   * - ``enq_top:electrical``
     - routed top of the third pass: 1,112 (SS), 943 (TT) and 872 (FF) pins over the
       320 ps slew limit, worst 6.69 ns at place23594/A, on nets that the single
       detailed-routing round left broken or detoured
     - runs/top_signoff.rst
   * - ``enq_top:slack``
     - routed top of the third pass (one routing round, 18,634 violations): setup
       -3,607 ps at SS on 1,300 endpoints (u_rep_north.out_data[317] into the north
       slices); hold -394.6 ps at SS and -361.5 ps at FF (3,348 endpoints), mostly
       the north drains into their arrival registers; output hold -49.8 ps at FF on
       nt_qid (555 of 1,434 outputs); removal -26.8 ps at SS in shift mode from
       rst_f_n to its synchronizer's first stage
     - runs/top_signoff.rst
   * - ``enq_top:clocks``
     - routed top of the third pass: clk_q port-register skew 289.3 ps at SS against
       45.45 ps (1,004 of 2,570 port registers), since the output registers sit on
       taps up to 1,068 ps against a mean of 779 ps; clock-pin slew 89.2 ps at TT
       against 60 ps on 55 pins of the drain entries' gated clocks
     - runs/top_signoff.rst
   * - ``enq_top:lvs``
     - routed top of the third pass: 547 shorts left by the single detailed-routing
       round (signal, clock and supply nets); and 3,136 n-wells reported without a
       tap, which are the slices' own wells: every n-well of the merged GDS touches a
       tap, the slices' as in the slice alone (runs/top_lvs_wells.rst), so that part
       is the check's at this level (tool: the slices' taps are not seen), with make
       checks-wells standing in
     - runs/top_signoff.rst, runs/top_lvs_wells.rst
   * - ``enq_top:routing``
     - routed top of the third pass: the router's rule check fails 37 of 41 items
       after its single round, among them 2,553 end-of-line keep-out markers on M2,
       749 cut-spacing markers on V3 and 412 on V4, many between clock leaf nets and
       the supply straps
     - runs/top_route.rst, runs/top_signoff.rst
   * - ``enq_top:drc``
     - routed top of the third pass: 1,722 markers in 20 rules that stock blocks keep
       clean, on 745 of the die's 3,721 windows, mostly M4 bends and spacing (439,
       342 and 422) where the single detailed-routing round left violations
     - runs/top_signoff.rst
   * - ``enq_top:levels``
     - the slice's run on the GDS merged into the third pass's top is a group run
       (PARTIAL); its full runs are on the repaired route, whose GDS the top does not
       carry yet
     - runs/top_signoff.rst
