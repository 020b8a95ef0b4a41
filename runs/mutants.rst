Mutants: current draws and the bench cases that answer them
===========================================================

``signoff run --only mutants`` draws 30 mutants over every module of a level and 20 more
in its control logic. The twelve bench runs must catch 26 of 30 (85%) and 14 of 20 (70%).
The draw follows the text of each expression. It moved when the queue reset got one
second-stage register per unit and ``enq_rst_sync`` got its ``TIMED_STAGES`` parameter,
so both levels were drawn again on the frozen RTL. The first draws, on the bench as first
written, missed the first bar at both levels (slice 25 of 30, top 22 of 30), and the phases
added after them brought both levels over the bars.

Results
-------

Both levels were drawn on the bench before and after the cases below, with ``-j 3``
while another large job held most of the machine. No RTL changed between the runs, so
each level got the same draw both times.

=====  ======  ==================  ==================  ===============  =======
level  bench   all                 control             survivors        time
=====  ======  ==================  ==================  ===============  =======
slice  before  29 of 30 (96.7%)    20 of 20 (100%)     5                223 s
slice  after   29 of 30 (96.7%)    20 of 20 (100%)     5                238 s
top    before  28 of 30 (93.3%)    18 of 20 (90%)      17, 25, 90, 92   895 s
top    after   30 of 30 (100%)     19 of 20 (95%)      90               676 s
=====  ======  ==================  ==================  ===============  =======

At the slice, 6 mutants were set aside by rule and drawn again, because each changes
only idle RAM pins, unused reads, word order or scan mode. At the top, mutant 20
(``ram_ce`` of slice 6, bank 0, stuck at 1 in the notification term, where ``ram_we``
already implies it) was proved equivalent and replaced. The top draw reported these
survivors on the bench before the new cases::

    note: survivor 17 (all): rtl/enq_bank_arb.sv:135: 'request_first && (request_bank == head_bank[h])' stuck at 1 in '~(request_first && (request_bank == head_bank[h]))', in the logic of u_slice7.u_alloc.replay_free
    note: survivor 25 (all): rtl/enq_replay.sv:56: 'writer_valid[c] && (writer_queue[c] == entry_queue[e]) && (writer_next[c] == entry_slot[e])' stuck at 1, in the logic of u_slice1.u_bank_arb.gen_lane[2].u_replay.follows
    note: survivor 90 (control): rtl/enq_bank_arb.sv:186: 'queues[e] == s2_queue[i]' stuck at 0, in the logic of u_slice6.u_bank_arb.in_order
    note: survivor 92 (control): rtl/enq_cfg.sv:135: '~(|{recent, request_sync})' stuck at 1 in 'q_ready | ~(|{recent, request_sync})', in the logic of u_cfg.q_ready

The twelve runs now take about 5.2 s together (wall time of the bench check at the top).
``replay_room`` runs 17,768 cycles instead of 14,768, and ``reset_q`` 3,075 instead of
2,654. Coverage stays at 100% of lines and of branches at both levels (slice 371 and 87,
top 596 and 161).

Cases added
-----------

Each case follows the replay rules of the plan (Slice) and the rules of the interface on
order, write latency and resets (Queues and storage, Notifications, Resets of one domain).
Each one was run against the mutant that it answers.

=====================  ===========  ===========================================================  =======
case                   run          check                                                        mutant
=====================  ===========  ===========================================================  =======
freed replay entry     replay_room  Lane ``l`` holds one entry, which writes alone on its bank   17
                                    while the line in S2 also uses lane ``l``. The next line
                                    on lane ``l`` is taken at once, and its element is written
                                    exactly 7 cycles after acceptance. Every slice, every lane.
head waits for queue   replay_room  The element at the head of lane ``l`` (1 to 3) must wait     25
                                    for the element before it in its queue, which is in lane
                                    0 and loses its bank to older elements for three cycles.
                                    Every slice.
queue reset during a   reset_q      A queue reset falls at 40 points of a write, from the start  92
write                               of its data phase to about two ``clk_f`` cycles after its
                                    OKAY, in functional mode and, with a 4-cycle reset, in test
                                    mode. The points are a tenth of a cycle apart from 3.1 to
                                    5.9 cycles into the data phase, where the acknowledge and
                                    the reset race. The write must end with ERROR if the pin
                                    falls before its third data-phase edge, and may end either
                                    way later. The register must read as reset after every
                                    point.
=====================  ===========  ===========================================================  =======

During both replay cases the slice's drain is stalled with a full buffer, so no drain read
takes a bank and the order of bank writes follows from the replay rules alone. The bench
holds the expected latency for chosen queues and compares it when their next notification
is sampled. Mutant 92 is caught only in test mode. In functional mode the synchronizer's two
extra stages keep the configuration unit in reset until the fabric side has dropped its
request, for every reset of legal length at the specified clock periods, so mutant 92
cannot act there.

The same cases in the top draw after the change, before the reset case was widened (see
Not checked)::

    17: BENCH FAIL queue 243: element written 8 cycles after its line was accepted, expected 7 (test replay_room, cycle 17079, 15541435)
    25: BENCH FAIL queue 50: notifications on banks 0001, slots 19 to 19 need banks 1000 (test replay_room, cycle 14966, 13618605)
    92: BENCH FAIL drain 7 queue 241: got 0000173cd0a773662f9b4c50de3298f1, expected 00001721e20c731d90bd60707a227cf1 (port 11, accepted at cycle 2085) (test reset_q, cycle 2105, 1915095)

Mutant 92 shows as a wrong element because the write to ``PORT_RANGE[11]`` is performed
after the reset, and the next lines of port 11 are checked against the new range.

Survivors left
--------------

Slice 5 and top 90 are equivalent to the design by the argument below. The tool's proofs
did not decide them. The slice's proof stops with ``No output failed in 4 frames`` and
``Reached local conflict limit (500)``, and the top's runs out of time.

Allocation takes a line only when, on every lane that the line uses, the entries in use
plus the element of the line in S2, less an entry freed in this cycle, stay below
``REPLAY_DEPTH`` (2). An entry counts as freed only when its head is alone on its bank
with no drain read ahead of it, and such a head always wins its bank. So in every cycle in
which lane ``l`` has an element in S2, lane ``l`` holds at most one replay entry. Entries
fill from entry 0, so its entry 1 is then empty.

* Slice 5 (``~valid[e]`` stuck at 1 in the push term of entry 1 of lane 2) differs from
  the design only when lane 2 pushes without a pop while both of its entries are full. A
  push needs an element of lane 2 in S2, and entry 1 is then empty.
* Top 90 (slice 6, the in-order check of lane ``l`` against its own entry 1 never
  matching) differs only while that entry is valid. The check is used only while lane
  ``l`` has an element in S2, when entry 1 is empty. The mutated netlist compares entry 1
  of a lane's FIFO with the S2 queue of the same lane.

Not checked
-----------

The bench cannot see whether the queue side has performed a write, so from the third
data-phase edge on it accepts either response and relies on the register reading as reset
afterwards. Only writes to ``PORT_RANGE`` are swept. Reads and counter writes across a queue
reset are not. The simulation has no metastability, so the acknowledge and the ready status
always cross to the fabric side in the same cycle when they change together. In hardware
either can arrive first, which decides only between OKAY and ERROR, and the specification
allows both.

In the bench check of ``signoff run signoff/enq_top.toml --only lock,design,bench`` after
the sweep was added, ``reset_q`` ran 6,768 cycles (3,075 before) and the 40 points of each
mode ended as follows.

==========  =====  =======================  ========================
mode        ERROR  OKAY after the pin fell  OKAY before the pin fell
==========  =====  =======================  ========================
functional  18     20                       2
test        25     13                       2
==========  =====  =======================  ========================

A mutant draw on this bench (``signoff run signoff/enq_top.toml --only mutants`` with
``-j 2``, 1,084 s) again caught 30 of 30 and 19 of 20, with 90 the only survivor. Mutant 92
now fails at the first point in test mode, because the write is performed after the reset::

    92: BENCH FAIL AHB read of 02c gave 00000b00, expected 0000ff00 (test reset_q, cycle 4057, 3691563)

Replay path at REPLAY_DEPTH 4
-----------------------------

The repaired replay path (``enq_bank_arb``, ``enq_replay``) changed the draw at both levels.
Run on it as first committed, with the bench of that time, the slice kept six survivors
(1, 13, 16, 99, 107, 108) and the top five (17, 91, 93, 96, 101), all in the new chaining
and link logic. Each is a write that should follow another in the same cycle and comes a
cycle late, or not at all. Two groups of directed cases were added to ``replay_room``, once
for every slice, with that slice's drain shut so that the bank writes follow from the
replay rules alone. ``replay_chains`` checks how many elements of a queue its next
notification covers after chained losers, a new element behind a sure head, a link that
counts down with another lane's pops, and a push behind three entries. ``replay_links``
adds a follower kept off its bank, links to losers of the line's own lanes, a chain in
every queue of the slice followed by a drain of each half of the slice, and a link at
slot 0. Each of the eleven survivors except the top's 17 and 93 was run alone on the
mutated netlist and failed with the new cases (``queue N: 1 elements written in one cycle,
expected 2`` or an element never written).

``enq_bank_arb.sv`` was then rewritten in form only (rows of ``lane_link`` through a
local), which moved part of the draw. The draws on the current RTL and bench
(``--only mutants,coverage``, -j 3 and -j 4):

=====  ==================  ==================  =====================================
level  all                 control             survivors
=====  ==================  ==================  =====================================
slice  30 of 30 (100%)     19 of 20 (95%)      99 (``push_link_place`` after a tail link)
top    29 of 30 (96.7%)    19 of 20 (95%)      18 (the former 17), 93
=====  ==================  ==================  =====================================

Coverage is 100% of lines and branches at both levels. The surviving mutants are not
shown equivalent. The top's 18 (a ``head_next`` bit of the chained written pointer in slice
0) survives the case that chains every queue of that slice and drains it afterwards, and
why has not been found. The top's 93 and the slice's 99 both need a loser whose predecessor
sits at the tail of another lane, in a case that the directed cases do not build yet.

Tail links and lane 0 chains
----------------------------

The three survivors were located in the mutated netlists. Slice 99 and top 93 both sit in
the first step of the place selection for lane 2, the one that tests the tail of lane 0.
Slice 99 inverts bit 1 of the place whenever lane 2 is linked to that tail and no later
step overrides it, and top 93 (slice 7) inverts the queue compare of the same step. No
case linked lane 2 to the tail of lane 0, only to heads and to losers of its own line.
Top 18 is bit 3 of the lane 0 head's next slot in the chained written pointer of local
queue 25 of slice 0. The netlist name ``head_next[3]`` is bit 3 of the packed vector,
which belongs to lane 0, not lane 3. ``chain_every_queue`` chained only lane 3, and the one
lane 0 chain (``link_at_slot_zero``) uses queue 0 of each slice.

Two groups of cases were added to ``replay_room``, in every slice and with that slice's
drain shut:

* ``tail_link``: two lines on three lanes leave four older entries on one bank, lane g
  (0, 1 or 3) then takes one or two elements of other queues and slot s of queue q, and
  lane 2 brings slot s + 1. That element waits linked to place 1 or 2 of lane g, so that
  each place bit is wrong in one direction or the other for some case. It must be written
  in the same cycle as slot s. The pointer after it has bit 3 clear, and q is not written
  again before the drain reads it.
* ``chain_every_queue`` also runs with the chained head on lane 0. There, slot s waits at
  the lane 3 head behind an older lane j entry, and slot s + 1 arrives on lane 0 in the
  next line, linked to that head. Each queue of the slice is chained this way once, with
  bit 3 clear in the pointer after it, and each half of the slice is drained before the
  other half is written.

To keep the run short, ``chain_every_queue`` now moves every queue of a half to its start
slot first, on the banks in turn, so that the other queues of one case lie on the bank of
the next. Its cases then run three cycles apart instead of 30. ``queue_on_bank`` no longer
waits when it moves nothing. ``replay_room`` now runs 44,660 cycles instead of 53,092, so
the 60,000-cycle watchdog stays. The bench check reads 12 of 12 at both levels, in 59 s at
the slice and 58 s at the top with ``-j 4`` (build included). The twelve runs take 5.3 s
together at the slice and 7.9 s at the top, and ``replay_room`` takes 2.0 s and 3.6 s
(2.5 s at the slice before). It counts 760 chained writes, against 456 before.

The cases in the draws after the change::

    99: BENCH FAIL queue 1: 1 elements written in one cycle, expected 2 (test replay_room, cycle 41366, 37642605)
    18: BENCH FAIL drain 0 delivered queue 255 of another slice (test replay_room, cycle 25380, 23095345)
    93: BENCH FAIL queue 225: 1 elements written in one cycle, expected 2 (test replay_room, cycle 43942, 39986765)

Mutant 18 shows as an element of another slice because the drain reads eight slots past
the written ones. The draw did not move, since no RTL changed. The "before" rows were
drawn on the bench of the previous record (``--only mutants``, ``-j 4`` at the slice,
``-j 3`` at the top). The "after" rows come from ``--only mutants,coverage`` with ``-j 4``
on the bench with the new cases.

=====  ======  ==================  ==================  ==========  =====
level  bench   all                 control             survivors   time
=====  ======  ==================  ==================  ==========  =====
slice  before  30 of 30 (100%)     19 of 20 (95%)      99          193 s
slice  after   30 of 30 (100%)     20 of 20 (100%)     none        206 s
top    before  29 of 30 (96.7%)    19 of 20 (95%)      18, 93      782 s
top    after   30 of 30 (100%)     20 of 20 (100%)     none        488 s
=====  ======  ==================  ==================  ==========  =====

One mutant was proved equivalent and replaced at each level. Coverage after the change is
100% of lines and branches at both levels (slice 471 lines and 104 branches, top 705 and
186). Not every queue is written last by a chained head on lane 1 or lane 2, so a stuck
bit of those lanes' chained pointer can still survive in a queue that no case chains last
before a drain.

AHB reads against the clock ratio and the counters' carry
---------------------------------------------------------

A read's data crosses to the fabric side in a register of the configuration unit's queue
side. That register loads from the addressed register in each cycle of the access there,
and the access stays there while a counter's carry is in flight, so its last load is an
exact value. The fabric side takes it once the acknowledge has crossed. Two cases of the
``ahb`` run check what a read returns where the timing of that load matters. They follow
the interface's register map and its Clocks and resets paragraph, by which either clock
may run below its rated frequency.

=================  =================================================================
case               check
=================  =================================================================
carry sweep        Port 8 drops every element. ``DROP_COUNT[8]`` is written 2 to 160
                   counts below the carry into its upper half, in steps of 2, and
                   read in the next transfer, 80 times. Each read must lie between
                   the written value and the written value plus the elements of the
                   lines accepted from 10 cycles before the write on. At least one
                   read must come before the carry and one after it, or the run fails
                   as a test fault.
slow queue clock   ``clk_q`` runs at a tenth of its rated frequency (9.09 ns), and
                   every register is written with a value of its own and read back,
                   each read after an access to another register. ``clk_q`` then
                   returns to 0.909 ns for the rest of the run.
=================  =================================================================

In the ``ahb`` run on the RTL, 20 of the 80 reads of the sweep come after the carry, and
2,000 lines are accepted in 2,249 cycles. The run now takes 6,963 cycles of ``clk_q`` and
14 us simulated (3,815 cycles and 3 us before), 0.73 s of wall time against 0.34 s.
``make bench-top`` and ``make bench-slice`` pass 12 of 12 runs.

Both cases were run against a copy of the RTL with the load enable of that register
inverted (``if (!(busy_q))``, so that it loads only while no access is on the queue side).
The bench was built with Verilator as the bench check builds it and run with
``+test=ahb``::

    BENCH FAIL DROP_COUNT[8] written 0000ffd2 and read during drops gave 00000002, expected 0000ffd2 to 00010056 (test ahb, cycle 4011, 3650313)

The sweep sees that fault only when the carry falls in the one ``clk_q`` cycle before the
fabric side takes the data. With its failure printed instead of stopping the run, 3 of
its 80 reads gave a value that the counter never held (00000002, 00000002 and 00000000).
With the sweep left out of a copy of the bench, the slow queue clock case fails on its
own, at its first read, with the value of the access before it::

    BENCH FAIL AHB read of 000 gave 03000f00, expected 00008000 (test ahb, cycle 4291, 11217813)

At the rated clocks and with no carry, the inverted enable returns a later value of the
same register, which the interface does not rule out for a counter and which is the same value for
every other register. ``clk_f`` below its rated frequency is not run.

Draws on the current testbench
------------------------------

``signoff run CONFIG --only mutants,coverage`` with the two cases above, the top with
``-j 6`` and the slice with ``-j 4`` side by side; the slice's draw was run once more alone
(``--only mutants``, ``-j 4``, 272 s) with the same outcome.

=====  ==================  ==================  =========  =====  ==================
level  all                 control             survivors  time   coverage
=====  ==================  ==================  =========  =====  ==================
slice  30 of 30 (100%)     19 of 20 (95%)      105        338 s  471 of 471 lines,
                                                                 104 of 104 branches
top    30 of 30 (100%)     20 of 20 (100%)     none       480 s  705 of 705 lines,
                                                                 186 of 186 branches
=====  ==================  ==================  =========  =====  ==================

At the top, one mutant was proved equivalent and replaced. The slice's survivor::

    note: survivor 105 (control): rtl/enq_bank_arb.sv:244: '|same_queue[i]' stuck at 0 in '~(|same_queue[i])', in the logic of u_bank_arb.follow_head

Its proof stops with ``No output failed in 4 frames`` and ``Reached local conflict limit
(500)``. The mutant is equivalent to the design, so no output can show it.
``follow_head[i]`` is read only in ``candidate[i]``, through the term ``in_order[i] |
follow_head[i] | (|same_queue[i])``. The mutant drops the factor ``~(|same_queue[i])`` from
``follow_head[i]``, which changes it only while ``|same_queue[i]`` is high, and the term is
then high through its third operand in both. Run alone on the draw's mutated netlist with
the testbench as it was before the two cases above, mutant 105 passes all twelve runs too.
