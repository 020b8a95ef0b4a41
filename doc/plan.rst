Ossetta-ENQ plan
================

Ossetta-ENQ is the producer-port enqueue front end of a server processor's hardware
queue manager, built in ASAP7 for 1.1 GHz. It takes 64-byte lines from the mesh bridge,
validates each 16-byte element against its producer port's configuration, and stores
the valid elements in 256 hardware queues held in 32 single-port SRAM banks. Eight drain
ports deliver the queues to the scheduler. The ports and registers are specified in the
Ossetta-ENQ interface document; this plan gives the structure, the derivation of the
main sizes, the floorplan, the clocking and the power grid.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Planned cells
   * - ``enq_top``
     - front end (``enq_front``), configuration (``enq_cfg``), bus repeaters, junction
       register, drain buffers, notification retiming, reset stages
     - 15,000 own (see Sizes)
   * - ``enq_slice`` (8 copies, hardened)
     - input registers, input queue, allocation (``enq_alloc``), bank arbitration and
       replay (``enq_bank_arb``), drain arbiter, four ``enq_sram_256x128`` banks
     - 24,000 each

Pipeline
--------

Edges are counted from the edge at which a line is accepted.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Work
   * - 0
     - F0
     - input register beside the west pins, two-entry skid; ``wr_ready`` from a register
   * - 1
     - F1
     - split into lanes; look up the port's range and each lane's queue type
   * - 2
     - F2, bus register
     - compare, drop and count failures, issue the credit, decode the per-slice lane
       valids, launch the bus
   * - 3
     - bus repeater
     - one register stage in each arm
   * - 4
     - slice S0
     - slice input registers beside the bus pins
   * - 5
     - S1, ``enq_alloc``
     - input queue head (the S0 line itself when the queue is empty); slots from the
       tail pointers, which are read and updated in the same cycle
   * - 6
     - S2, ``enq_bank_arb``
     - one winner per bank among replay, drain read and new elements; SRAM input registers
   * - 7
     - SRAM
     - element written; slice notification registers loaded
   * - 8
     - top
     - notification retiming register; the notification is sampled at edge 9

Without contention an element is written at edge 7, one edge inside the limit of 8, and
every slice has the same depth, far arm included. The notification offset seen at the
ports is 2 edges (edge 7 to edge 9), and the testbench subtracts it when it measures
write latency.

Slice
-----

Allocation
  Each local queue keeps a 6-bit tail (slot and wrap) and a 6-bit head, the slot that
  the drain frees next. Lane ``i`` of the line at the head of the input queue gets slot
  ``tail[q]`` plus the number of earlier lanes of the same line with the same queue, and
  each tail advances by the number of its lanes in the same cycle. An element whose
  queue already holds 32 elements is dropped and reported on ``ovf_valid``. A line is
  allocated whole or not at all.

Banks and replay
  Slot ``s`` of queue ``q`` lives in bank ``s mod 4`` at address ``{q, s[4:2]}``. Each bank
  takes one access a cycle. The oldest replay entry goes first, then the drain read,
  then the new elements in lane order. A replay head that is not next in its queue
  requests no bank. Age is the order in which lines entered S2, the lower lane first
  within a line. A new element that loses its bank, or that must
  wait for an older element of its queue, goes into its lane's replay FIFO of
  ``REPLAY_DEPTH`` entries. Only the head of each FIFO competes, and heads are ordered by
  a short line sequence number.

Order
  A slot is written only when every earlier slot of its queue has been written or is
  written in the same cycle. A replay head writes only when its slot equals the queue's
  written pointer. A new element writes only when the first slot of its queue in the
  line equals the written pointer and every earlier lane of the line with the same
  queue also writes in that cycle. The oldest pending element is always a FIFO head
  whose predecessor is written, and it has the highest priority on its bank, so at
  least one replay entry is written in every cycle in which replay is not empty.

Replay room
  The head line is allocated only when, on every lane that it uses, the entries in use,
  plus one if the line now in S2 uses that lane, less the entries that replay
  arbitration frees in this cycle, leave one free. All terms come from registered
  state, so a replay FIFO never overflows and a line is not held back for an entry that
  is freed in the same cycle.

Drain
  A round-robin arbiter over the queues whose next unread slot is written issues one
  read a cycle against a credit. There is one pending read per slice, so the issued
  pointer of a queue is its head plus the pending read. The read competes for its bank
  in S2 and the head advances when it wins; the slot can be allocated again from the
  next cycle. A read that lost its bank in one cycle takes it in the next ahead of the
  replay heads, so a drain port pauses for at most one cycle at a time. The oldest
  replayed element can then wait one cycle in two, and still leaves replay within
  2 x 4 x ``REPLAY_DEPTH`` cycles. The read data is captured in the cycle after the read,
  because the kit model drives X on a cycle without ``ce_in``.

Backpressure
------------

Lines that cannot be allocated wait in the slice input queue of ``INQ_DEPTH`` lines. The
slice registers ``hold`` when its free entries after an edge fall to ``HOLD_THRESHOLD``
or below. The top ORs the eight holds into the junction register one edge later, and
the front end launches nothing at the edge after that. A line launched onto the bus at
edge ``j`` reaches S0 at ``j+2`` and the input queue at ``j+3``. When a slice decides at
edge ``k``, the lines launched at ``k-2``, ``k-1``, ``k`` and ``k+1`` can still arrive,
so the threshold is 4. The free count drops by at most one line an edge, so when hold
rises there are at least 4 free entries. An added repeater stage adds one line to the
threshold.

``INQ_DEPTH`` is 7: hold then rises only once three lines wait, so short allocation
stalls do not stop the bus, while the queue costs 7 x 532 bits of clock-gated flops a
slice.

Only the payload registers of F1, F2 and the bus are clock gated by the stall. The
valids, ``cr_valid``, ``wr_ready`` and the skid run on the free clock, and the bus valids
and ``cr_valid`` are low in every stalled cycle, so a stalled line is never repeated on
the bus and no credit is returned twice.

Drain credits
-------------

A slice sends an element to the top only against a credit from that port's drain
buffer, which alone sees ``dr_ready``. The loop, in edges from a read issue: request
register (0), SRAM input register (1), SRAM read (2), slice output register (3), top
buffer (4), earliest pop (5), top credit register (5), slice credit input register (6),
credit counter (7). A credit is therefore reusable 7 edges after it was spent, and 7
credits sustain one element per cycle. ``DRAIN_CREDITS`` is 8, and the drain buffer has
8 entries for each port, so it never overflows whatever ``dr_ready`` does.

Top level and configuration
---------------------------

``enq_front`` holds F0 to F2, the drop counters and the credit output, and counts the
slices' overflow reports per port. ``enq_cfg`` is the AHB-Lite slave on ``clk_f``. The
configuration registers and counters are on ``clk_q``, because validation reads them
every cycle. Each access crosses by a four-phase request and acknowledge handshake on
levels, through two-flop synchronizers. The fabric-side address, data and direction
holding registers have no reset, and the queue side acts once on each rising request, so
a fabric reset in mid-access completes the access whole or drops it whole. A queue-side
status flop is low in reset and rises only when the synchronized request is low; the
fabric side answers ERROR while its copy of that status is low.

Clocks and reset
----------------

``clk_q`` enters on the south edge. A trunk built by script at the top balances the eight
slice clock pins and the top's registers. The budget is 300 ps of insertion inside the
slice and 300 ps at the top, for at most 600 ps in all and at most 100 ps of skew across
the hierarchy. SRAM clock pins hang on the register tree, not on a separate macro
tree. ``clk_f`` has its own tree. Clock gates (``enq_icg``, the kit ICG with its test
enable tied to ``scan_en``) gate the input queue, the replay entries, the front end's
payload registers and the drain buffer entries. Only clock gates, buffers and inverters
are allowed on clock nets.

Each reset is synchronized in its own domain by ``enq_rst_sync``: two flops with
asynchronous reset, then two plain flops, from which all logic is reset, so that both
edges of every reset are clocked and timed. The queue reset reaches the slices through
registered stages of equal depth, so that every slice leaves reset in the same cycle.
In test mode the synchronizer passes the reset pin through.

Registers use synchronous reset, because the kit's scan flops have none. Scan chains
stay within one clock domain: one for each slice, one for the top's ``clk_q`` registers
and one for its ``clk_f`` registers.

Timing budgets
--------------

.. list-table:: Register-to-register path between a slice and the top
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 909
   * - setup uncertainty, 3%
     - 27
   * - clock skew across the hierarchy
     - 100
   * - OCV on the unshared clock paths, 5% of up to 550 ps
     - 55
   * - inside the slice, between its pin and its port register
     - 150
   * - top register clock-to-output and setup
     - 70
   * - left for the top's wire and buffers
     - 507

The slice's port delays are 730 ps (909 less 27 of uncertainty less about 150 inside).
The top plans its wires between a top register and a slice pin at 430 ps, keeping about
75 ps of the remainder as margin for the 5% late derate on the wire and for detour.

Power grid
----------

The slice has M1 and M2 rails along its rows and M5 and M6 straps, with M5 straps over
the SRAMs to reach their M4 supply pins. Its supply pins are the M6 straps. The top has
the same structure in its own cell areas, and an M8 and M9 mesh over the whole L that is
joined to the slices' M6 straps through M7. Nothing of the grid enters the notch.

The package is a flip-chip with bumps on a staggered 50 um pitch for each net, under
16 um pads. For the drop analysis each bump is a set of source points on the M9 straps
that lie under its pad.

The static drop limit of 2.5% of the supply is shared between the levels, since their
drops add: 0.5% inside the slice, measured from its M6 pins, and 2.0% at the top, from
the bumps to the slice pins and the top's own cells. Every 256x128 macro is counted at
5 mW, as the specification requires.

Models
------

Two Murphi models, run by ``make model`` with rumur, check the ordering and flow-control
rules above before and beside the RTL. Each runs at the smallest size at which requests
collide, and a model that would run past five minutes is cut down.

The message model holds the front end (F0 with its skid, F1, the bus register and the
credit issue), one repeater, S0, the input queue with ``hold`` and the junction
register. Allocation may stall in any cycle and any other slice may raise ``hold`` in
any cycle. It shows that with a threshold of 4 and 7 entries the input queue and F0
never overflow, every line is allocated once and in order, and every line returns one
credit, in order. A threshold of 3 overflows the input queue, and valid bits on the
gated clock repeat a line and its credit, as the derivation and the second review say.
Two repeaters need a threshold of 5 and pass with 8 entries.

The pipeline model holds one slice from S1 to the drain read with every table: tails,
written, issued and head pointers, the S2 line, the replay FIFOs, the read register and
the bank contents. It runs with 2 lanes, 2 or 4 banks, 2 or 3 queues of 4 slots and
``REPLAY_DEPTH`` 1 and 2. It checks one access per bank per cycle, every write at its
queue's written pointer, no write over an unread slot, reads in slot order with the data
written, no replay overflow, and that the oldest replayed element writes in every cycle.
Leaving out the S2 term of the room rule overflows replay at both depths (review finding
R1). Under the plan's first priority a drain read lost its bank to replay writes
several cycles in a row, which led to the hold-over rule above; the model passes with
it.

What the models leave out: 4 lanes, 32 slots and depths 3 and 4 rest on the argument
above, not on a run; the 3-queue run at depth 2 checks progress by the oldest-writes
assertion rather than full liveness; the SRAM's one-edge delay, notifications, the top
drain buffer and its credit loop, validation and resets are outside both models. Each
counterexample is a run of the testbench (``hold_stall`` and ``replay_room``).
