Ossetta-ENQ design review
=========================

The plan was reviewed twice by reviewers who had no part in it and were given only the
requirements and the plan. Each finding below is a case that was worked through to a
failure on paper. The last column names the test or run that
shows the case on the design as built, and is kept current as those land.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The replay room check ignored the line already in S2. With two replay entries
       a lane, lines A, B and C to twelve fresh queues of one slice, all aiming at bank
       0, lose to each other and C finds its lane full. A slot is lost, the queue's
       written pointer never passes the hole, and the queue then drops everything.
     - serious
     - S1 allocates only when every lane the line uses keeps one entry free, counting
       the entries in use, one more for the S2 line, less those freed in the cycle,
       all from registered state.
     - pipeline model (fails without the S2 term, passes with it); bench run
       ``replay_room`` passes
   * - R2
     - The backpressure threshold was one line short. Lines launched in the cycles
       before the junction register stops the bus still arrive, and the sixth line of
       a stalled slice is lost after its credit was returned.
     - serious
     - The threshold is derived from the stage count (4 lines, see the plan) and the
       input queue holds 7 lines.
     - message model (fails at threshold 3, passes at 4); bench run ``hold_stall``
       passes
   * - R3
     - The drain ready loop was longer than its buffering. The slice saw a falling
       ``dr_ready`` two cycles late and sent three more elements into a one-entry
       stage.
     - serious
     - Credit-based drain: an 8-entry buffer per port at the top alone sees
       ``dr_ready``, and the slice reads only against credits that cover the loop.
     - bench runs ``drain_stalls`` and ``overflow`` pass, after the credit loop was
       shortened to eight edges; ``spread`` holds one line per cycle
   * - R4
     - A fabric reset alone in mid-access broke the AHB handshake: the held address,
       data and request toggle were cleared while the queue side was still
       synchronizing, so a write could land with cleared data or repeat.
     - serious
     - Four-phase level handshake, holding registers without reset, one action per
       rising request, ERROR while the queue domain is in reset.
     - bench runs ``reset_f`` and ``reset_q`` pass
   * - R5
     - The hold path did not fit the boundary budgets once skew and OCV were counted.
     - serious
     - Hold is registered once more at the junction of the arms, the front end is
       stalled through clock-gate enables, and the slice ports are registered with
       about 150 ps inside the slice.
     - placed timing at SS of both levels with the slice's 730 ps port budgets (run
       records); flat timing after routing not run yet
   * - R6
     - The strips were too thin for the drains: the north strip beside N2 needed 131%
       of its derated tracks.
     - serious
     - Slice reshaped, strips widened, bus north over N0 on M7, W1's drain through a
       seam channel, and a track budget for every strip and channel.
     - track budget in the plan (every strip and channel at most 69%); the top's
       global route has not completed yet, so this row stays open
   * - R7
     - Write latency read from notifications included their own register stages.
     - minor
     - The notification offset (2 edges) is specified and subtracted by the bench.
     - bench figure ``write_latency_cycles`` is 7 for slices 0, 2, 4 and 7
   * - R8
     - The kit's SRAM model ORs each write into the old word, so a reused slot reads
       old data ORed with new in the project's own simulations.
     - minor
     - The project's simulations use an overwrite model of the macro, which is also its
       sign-off model; read data is captured in the cycle after the read.
     - bench run ``random_workload``, which writes about 40 elements to each queue
       on average, so most queues wrap their 32 slots
   * - R9
     - The top's own cell count was understated.
     - minor
     - Counted at the first synthesis and the planned size corrected.
     - first synthesis: about 47,500 own cells; the plan's sizes are corrected
   * - R10
     - One scan chain pair cannot serve two clock domains when chains stay within one.
     - minor
     - ``scan_in`` and ``scan_out`` are vectors, one chain per slice and one per top
       clock domain.
     - scan shift simulation (not built yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Reset asserted asynchronously into logic with synchronous reset. The
       synchronizer output falls at any moment, so one flop (the drain buffer's read
       pointer) can take the reset a cycle before another (``dr_valid``), and the
       scheduler takes a wrong element, or an output goes metastable. Simulation
       resets everything together and STA has no arrival to check.
     - serious
     - ``enq_rst_sync`` follows its two asynchronous stages with two plain flops, and
       all logic is reset from the last one, so both reset edges are clocked and timed.
     - bench runs ``reset_q`` and ``reset_f`` pass; timing of the reset nets at
       sign-off not run yet
   * - S2
     - Stalling the front end by clock gating repeats lines and credits. With the bus
       register gated and its valids left high, the repeater and S0 copy the line in
       every stalled cycle and overrun the input queue, ``cr_valid`` returns extra
       credits, and a frozen ``wr_ready`` lets lines in that nothing captures.
     - serious
     - Only the payload registers of F1, F2 and the bus are gated. The valids,
       ``cr_valid``, ``wr_ready`` and the skid run on the free clock, and the bus valids
       and ``cr_valid`` are low while the front end is stalled.
     - message model (fails with gated valids); bench run ``hold_stall`` passes
   * - S3
     - The first outline left no seam between the rows for W1's drain (about 174
       wires, 8.6 um of tracks) and no rows beside the notch for the drain buffers of
       E0 to E2.
     - serious
     - The outline includes a seam channel between the rows and a strip along the
       notch edges for the drain buffers, and the top is placed and globally routed
       before the outline is frozen.
     - top floorplan (seam 12 um, notch strip 26.9 um); the top's global route has not
       completed yet, so this row stays open
