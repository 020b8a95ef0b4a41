Mutants: first draws and the bench phases that answered them
============================================================

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more in control
logic at each level; the bars are 26 of 30 and 14 of 20. The first draws, on the bench
as first written, missed the first bar at both levels:

========  ==================  ===================  ===============================
level     all                 control              survivors
========  ==================  ===================  ===============================
slice     25 of 30 (83.3%)    17 of 20             5, 18, 21, 24, 30; 98, 101, 107
top       22 of 30 (73.3%)    16 of 20             2, 8, 9, 11, 17, 24, 25, 28; 90, 92, 98, 99
========  ==================  ===================  ===============================

Each survivor was read at its line and answered by a check or a phase inside the
existing twelve runs, written from the interface: a drain port pauses for at most one
cycle at a time; an uncontended element is written in exactly 7 cycles; replayed
elements on one bank are written oldest first; lines of 2 to 4 lanes meet queues that
hold 28 to 31 elements; overflow drops pass through a filled input queue from ports
with bit 1 clear; counters are preloaded just below the carry into their upper half;
each slice in turn is blocked for 80 lines; and queue resets land during AHB writes.
The same draws then gave:

========  ===========================================  ===========
level     all                                          control
========  ===========================================  ===========
slice     29 of 30                                     20 of 20
top       28 of 30, one more proved equal              18 of 20
========  ===========================================  ===========

The slice draw was last run on the bench before its final three edits (a second queue
reset loop, counter preloads, comments); the top draw on the final bench but for
comments. The twelve runs take about 6.4 s together.

Survivors left, with the reason no test at the ports shows them:

* slice 5 (a push into a full lane-2 replay FIFO): the room rule never lets a push meet
  a full FIFO without a pop, so the state cannot be reached.
* top 90 (slice 6, the in-order check against lane ``l``'s own second entry): by the same
  rule lane ``l`` holds at most one entry whenever it has an element in S2.
* top 17 (slice 7, a replay head never counted as freed): it only delays admission by a
  cycle now and then, and the specification gives no cycle-exact admission rule.
* top 25 (slice 1, lane 2's second replay entry always ready): a port test should exist
  but has not been written; it needs that entry behind an element of another queue while
  its own predecessor still waits in another lane.
* top 92 (the fabric side's guard after a queue reset): the timing that exposes it was
  not found.
