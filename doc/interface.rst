Ossetta-ENQ interface
=====================

Ossetta-ENQ (``enq_top``) accepts 64-byte lines from the mesh bridge, checks each of
the four 16-byte elements of a line against the configuration of the producer port
that wrote it, and stores every valid element in one of 256 hardware queues. Eight
drain ports, one for each group of 32 queues, deliver the stored elements to the
scheduler. Each stored element is also reported on the notification ports. The
configuration registers are accessed over a 32-bit AHB-Lite slave on the fabric clock.

This document gives everything that can be seen at the ports of ``enq_top``, and is
the reference from which the testbench is written. Internal ports of the hardened
slice ``enq_slice`` are listed at the end for integration.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_q``
     - in
     - queue clock, 1.1 GHz (909 ps). Every port except ``ahb_*`` is timed to its rising edge.
   * - ``clk_f``
     - in
     - fabric clock, 800 MHz (1250 ps), asynchronous to ``clk_q``. Times the ``ahb_*`` ports.
   * - ``rst_q_n``
     - in
     - queue-domain reset, active low. Asserted asynchronously, released synchronously inside.
   * - ``rst_f_n``
     - in
     - fabric-domain reset, active low. Asserted asynchronously, released synchronously inside.

Either clock may run below its rated frequency, but a domain may be reset alone only while
both clocks run at their rated frequencies. The AHB wait figures and the 16 cycles of
``clk_f`` in which the fabric side sees the end of a queue reset hold at the rated
frequencies. ``clk_f`` may stop while no AHB transfer is in progress, and the queue side and
its ports keep running.

Each reset is synchronized in its own domain, and both its assertion and its release
reach the logic on clock edges. The logic of a domain enters reset within four rising
edges of its clock after the reset pin falls, and leaves it within eight rising edges
after the pin rises. A reset pin must stay low for at least four cycles of its clock.

Element format
--------------

A line carries four elements. Lane ``i`` (0 to 3) is ``wr_data[128*i+127:128*i]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [7:0]
     - queue ID
     - target queue, 0 to 255. Bits [7:5] select the slice and drain port, bits [4:0] the queue within it.
   * - [9:8]
     - type
     - 0 ordered, 1 atomic, 2 unordered, 3 directed
   * - [127:10]
     - payload
     - stored and delivered unchanged

The whole element, queue ID and type included, is stored and delivered.

Write channel and credits
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``wr_valid``
     - in
     - 1
     - a line is offered
   * - ``wr_ready``
     - out
     - 1
     - the block can accept a line, driven from a register
   * - ``wr_port``
     - in
     - 4
     - producer port of the line, 0 to 15
   * - ``wr_data``
     - in
     - 512
     - four elements, lane 0 in the low bits
   * - ``cr_valid``
     - out
     - 1
     - one pulse for each accepted line
   * - ``cr_port``
     - out
     - 4
     - producer port of the line that the credit belongs to

A line is accepted at a rising edge of ``clk_q`` at which ``wr_valid`` and ``wr_ready``
are both high. ``wr_ready`` does not depend on ``wr_valid``. The bridge must hold
``wr_valid``, ``wr_port`` and ``wr_data`` stable from the cycle in which it raises
``wr_valid`` until the line is accepted. ``wr_ready`` falls when the block cannot take
more lines, and an offered line then simply waits. Once accepted, a line is never lost
except by the drops described below or by a queue-domain reset.

Every accepted line returns exactly one credit, whether or not its elements are stored.
Credits are returned in acceptance order, each as a one-cycle pulse of ``cr_valid``
with the line's port on ``cr_port``. The credit of a line accepted at edge A is sampled
at edge A+3 at the earliest, and later when the block is applying backpressure.

Validation
----------

Each element is checked against the configuration of the line's port ``p``:

* the queue ID lies within ``PORT_RANGE[p]``, that is ``BASE <= qid <= LIMIT``
  (a range with ``BASE > LIMIT`` is empty, so every element of that port fails),
* the type field equals the configured type of the queue, ``QUEUE_TYPE`` for ``qid``.

An element that fails either check is dropped, and ``DROP_COUNT[p]`` increases by one.
The other elements of the line are handled normally.

Queues and storage
------------------

Each queue holds up to 32 elements. An element that passes validation is given the
next slot of its queue in acceptance order. Elements of one line are taken in lane
order, so two or more lanes of one line that name the same queue get consecutive slots,
lane 0 first. An element whose queue already holds 32 elements is dropped and
``OVF_COUNT[p]`` of the line's port increases by one. A queue holds an element from the
moment it is given a slot until the drain has read it from the bank. Elements that
have been read into the drain buffer no longer count. While ``dr_ready[s]`` is low, port
``s`` reads ahead until its buffer holds eight elements or its queues are empty, so
such elements can number up to eight, and with the drain port stalled a queue can
have up to 40 elements between the buffer and the slots. Whether a queue is full
therefore depends on drain timing, and a test of the limit must wait until the drain
has settled.

After a queue-domain reset every queue is empty and its next element takes slot 0,
which lies in bank 0.

Every queue delivers its elements in acceptance order, lane order within a line, and
without loss or duplication. This holds across producer ports, so two ports that write
to one queue have their elements ordered by the acceptance order of their lines.

Drain ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``dr_valid``
     - out
     - 8
     - bit ``s``: drain port ``s`` presents an element
   * - ``dr_ready``
     - in
     - 8
     - bit ``s``: the scheduler takes the element of port ``s``
   * - ``dr_data``
     - out
     - 1024
     - ``dr_data[128*s+127:128*s]``: the element of port ``s``
   * - ``dr_qid``
     - out
     - 64
     - ``dr_qid[8*s+7:8*s]``: its queue ID, equal to bits [7:0] of the element

Drain port ``s`` delivers the elements of queues ``32*s`` to ``32*s+31``. An element is
transferred at a rising edge of ``clk_q`` at which ``dr_valid[s]`` and ``dr_ready[s]``
are both high. While ``dr_valid[s]`` is high and ``dr_ready[s]`` low, the element and
its queue ID stay unchanged. ``dr_valid`` and the data are driven from registers, and
``dr_ready`` may change in any cycle. With ``dr_ready[s]`` held high, port ``s``
delivers one element per cycle while any of its queues holds elements that have been
written. An element written into its bank at edge W in slice ``s``, with no other traffic
in that slice, is transferred at edge W+6 when ``dr_ready[s]`` is high. A drain read loses
its bank to an older element waiting for the same bank at most once in a row, so the port
can pause for one cycle at a time, never for two cycles in a row once its buffer has run
dry.

The queues of one port are served round robin, one element per turn. The interleaving
of different queues on one port is otherwise free. Order within a queue is as stated
above.

Notifications
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``nt_valid``
     - out
     - 32
     - bit ``4*s+b``: an element was written into bank ``b`` of slice ``s``
   * - ``nt_qid``
     - out
     - 256
     - ``nt_qid[8*(4*s+b)+7:8*(4*s+b)]``: queue ID of that element

Each stored element is written into one of the four banks of its slice (bank = slot
mod 4) and reported exactly once, in the cycle that follows the write by the fixed
notification offset of two edges. An element written into its bank at edge W is
sampled on ``nt_valid`` at edge W+2. The elements of one queue are written, and so
notified, in slot order. Dropped elements are not notified. Notifications carry no
handshake.

The write latency of an element is the number of edges from its line's acceptance to
its bank write. Measured at the ports it is the edge at which its notification is
sampled, less the acceptance edge, less the notification offset of 2. Without
contention for its bank or queue the write latency is 7, and it is at most 8 for every
slice.

Throughput
----------

With every ``dr_ready`` high, the block accepts one line per cycle when the four
elements of each line go to four different slices, and at least 0.8 lines per cycle on
uniform random traffic over all 256 queues, measured after the first 100 lines.

Configuration registers (AHB-Lite)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``ahb_hsel``
     - in
     - 1
   * - ``ahb_haddr``
     - in
     - 12
   * - ``ahb_htrans``
     - in
     - 2
   * - ``ahb_hwrite``
     - in
     - 1
   * - ``ahb_hsize``
     - in
     - 3
   * - ``ahb_hwdata``
     - in
     - 32
   * - ``ahb_hready``
     - in
     - 1
   * - ``ahb_hrdata``
     - out
     - 32
   * - ``ahb_hreadyout``
     - out
     - 1
   * - ``ahb_hresp``
     - out
     - 1

The slave follows AMBA 3 AHB-Lite. A transfer starts with an address phase in which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. NONSEQ and SEQ transfers
are handled alike. IDLE and BUSY transfers, and cycles without ``ahb_hsel``, get a
zero-wait OKAY. Only word transfers are supported. A transfer with ``ahb_hsize`` other
than 2, with ``ahb_haddr[1:0]`` not zero, or to an address that is not in the map below,
gets an ERROR response and changes nothing.

The registers are held in the queue domain. Every access crosses into it and back, so
``ahb_hreadyout`` stays low for several cycles of ``clk_f`` before an OKAY response. At
the rated clock frequencies the data phase of an OKAY transfer, from the cycle after its
address phase to the cycle in which ``ahb_hreadyout`` is high, lasts 7 cycles of ``clk_f``
for a read and 9 for a write (6 and 8 of them with ``ahb_hreadyout`` low). A read whose
address phase is sampled n edges after the edge at which the previous transfer completed
(n = 0 to 2) takes up to 3 - n cycles more, and a write sampled at that edge up to one
more.

An ERROR response takes the two cycles that AHB-Lite prescribes (``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high). An ERROR for the size, the alignment, the address
or a queue domain in reset begins in the first data-phase cycle. An access cut short by a
queue reset ends with ERROR after its wait cycles.

.. list-table:: Register map (byte addresses)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000 + 4p, p = 0 to 15
     - ``PORT_RANGE[p]``
     - read/write
     - 0x0000FF00
     - [7:0] ``BASE``, [15:8] ``LIMIT``, with [31:16] read as zero
   * - 0x100 + 4w, w = 0 to 15
     - ``QUEUE_TYPE[w]``
     - read/write
     - 0x00000000
     - bits [2i+1:2i] hold the type of queue 16w+i
   * - 0x200 + 4p, p = 0 to 15
     - ``DROP_COUNT[p]``
     - read/write
     - 0
     - elements of port ``p`` dropped by validation, 32 bits, wrapping
   * - 0x300 + 4p, p = 0 to 15
     - ``OVF_COUNT[p]``
     - read/write
     - 0
     - elements of port ``p`` dropped because the queue was full, 32 bits, wrapping

After reset every port may write every queue, and every queue is of type ordered.
A write to a counter loads the written value. An event that would change a counter in
the cycle in which the counter is written is lost.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two or more lanes of one line to one queue
     - consecutive slots in lane order, with no stall. Lines with two, three or four lanes
       to one queue are accepted at one line per cycle, measured after the first 100 lines,
       also while that slice's drain port reads the queue. An element whose bank the drain
       read takes is written in a later cycle, still in slot order, and lanes beyond the
       queue's 32 slots are dropped as overflow.
   * - back-to-back lines to one queue
     - slots in acceptance order, with no stall
   * - a write and a drain read on one bank in one cycle
     - The drain read goes before a new element, which waits. An element already
       waiting goes before the drain read unless the read lost its bank in the
       previous cycle. Order within every queue is kept.
   * - two elements on one bank in one cycle
     - the older element goes first, and the other waits in its lane's replay entry
   * - a line whose queue becomes full within the line
     - the earlier lanes take the remaining slots, the later ones are dropped
   * - configuration write during traffic
     - Lines accepted after the write has completed on the AHB side are checked
       against the new value. Lines accepted while the access is in progress may be
       checked against either value, element by element within a line, and the choice
       is free. A line whose credit has not been returned when the access begins may
       also be checked against either value.
   * - counter write while drops occur
     - the written value is loaded, and drops in that same queue-clock cycle are not
       counted
   * - AHB access while the queue domain is in reset
     - ERROR with no effect, except that an access in progress when the reset asserts
       may end with OKAY if the queue side has already performed it. The registers hold
       their reset values afterwards in either case (see below).
   * - ``rst_f_n`` during an AHB access
     - the access is either performed whole or not at all, and its response is lost

Resets of one domain
--------------------

**Queue domain alone** (``rst_q_n`` low, ``rst_f_n`` high). Every line and element held
in the block is discarded without credit, notification or count, every queue is
emptied, and the registers and counters return to their reset values. ``wr_ready``,
``cr_valid``, every ``dr_valid`` and every ``nt_valid`` are low from the fourth
``clk_q`` edge after ``rst_q_n`` falls until the queue domain leaves reset. ``wr_ready``
rises only once every slice is out of reset, and it is high within eight rising edges of
``clk_q`` after ``rst_q_n`` rises. The credits of lines accepted before the reset and not
yet returned are not returned.

The fabric side keeps running during a queue reset. An AHB transfer that starts while the
queue domain is in reset, or before the fabric side has seen it leave reset, gets an ERROR
response and has no effect. The fabric side sees the end of a queue reset within 16 cycles
of ``clk_f``, and from then on accesses complete with OKAY.

The fabric side learns of a queue reset only through a synchronizer, so an access in
progress when ``rst_q_n`` falls may already have been performed by the queue side. A
transfer that starts after ``rst_q_n`` falls but before the fabric side has seen the reset
is handled as one in progress when ``rst_q_n`` falls. An access that the queue side has
not performed when the reset reaches it ends with ERROR and has no effect. A write whose
``rst_q_n`` falls before the third rising edge of ``clk_f`` in its data phase has not yet
left the fabric side, and always ends this way. An access that the queue side has already
performed ends with OKAY or ERROR, depending on whether its acknowledge or the reset
reaches the fabric side first, and a register that it wrote returns to its reset value
with all the others. No access is performed after the reset has reached the queue side.
Software therefore finds every register at its reset value after a queue reset, whatever
the response of an access that overlapped it.

**Fabric domain alone** (``rst_f_n`` low, ``rst_q_n`` high). Traffic on the write,
credit, drain and notification ports continues unchanged, and the registers keep their
values. From the fourth rising edge of ``clk_f`` after ``rst_f_n`` falls until it rises,
``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. A transfer whose address phase is
sampled at any ``clk_f`` edge after ``rst_f_n`` rises is performed, with ``ahb_hreadyout``
low until it has been. A transfer sampled at the k-th edge after the rise (k = 1 to 4) waits 5 - k cycles more than the figures in
Configuration registers, and one more when the fabric reset synchronizer resolves late. An
access in progress when the reset asserts is performed whole or not at all.

No port accepts a transfer while the logic behind it is in reset.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     - test mode, in which the reset synchronizers are bypassed, low in functional mode
   * - ``scan_in``
     - in
     - 10
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - scan chain outputs

Chains 0 to 7 run through slices 0 to 7, chain 8 through the top level's ``clk_q``
registers and chain 9 through its ``clk_f`` registers. Chains are stitched after
synthesis, so in the RTL ``scan_out`` is driven low. ``scan_en`` and ``test_mode`` must
be low in functional operation.

Slice ports
-----------

The hardened slice ``enq_slice`` is instantiated eight times (``u_slice0`` to
``u_slice7``). Its ports are registered next to their pins, on ``clk_q`` alone.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk_q``
     - in
     - 1
     - queue clock
   * - ``rst_q_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset stages. ``in_valid`` and
       ``dr_credit`` are taken from the second ``clk_q`` edge at which ``rst_q_n`` is high.
   * - ``in_valid``
     - in
     - 4
     - lane ``i`` carries a valid element for this slice
   * - ``in_port``
     - in
     - 16
     - producer port of lane ``i`` in bits [4i+3:4i]
   * - ``in_data``
     - in
     - 512
     - the four elements of the bus
   * - ``hold``
     - out
     - 1
     - the input queue is near full, and the top stops the bus
   * - ``ovf_valid``
     - out
     - 4
     - lane ``i`` element was dropped because its queue was full. Every dropped lane of
       one line is reported in the same cycle.
   * - ``ovf_port``
     - out
     - 16
     - its producer port
   * - ``dr_valid``
     - out
     - 1
     - an element for the top's drain buffer
   * - ``dr_credit``
     - in
     - 1
     - one pulse returns one drain buffer entry. The slice holds eight credits after reset
       and sends an element only against one. Each cycle with ``dr_credit`` high returns
       one, at most one for each element sent.
   * - ``dr_data``
     - out
     - 128
     - the element
   * - ``dr_qid``
     - out
     - 8
     - its queue ID
   * - ``nt_valid``
     - out
     - 4
     - bit ``b``: an element was written into bank ``b``
   * - ``nt_qid``
     - out
     - 32
     - its queue ID in bits [8b+7:8b]
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 1
     - scan chain input
   * - ``scan_out``
     - out
     - 1
     - scan chain output
