Ossetta-ENQ design review
=========================

The plan was reviewed three times by reviewers who had no part in it and were given only
the requirements and the plan. Each finding below is a case that was worked through to a
failure on paper. The last column names the test or run that shows the case on the
design as built.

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
     - A credit-based drain, in which an 8-entry buffer per port at the top alone sees
       ``dr_ready``, and the slice reads only against credits that cover the loop.
     - bench runs ``drain_stalls`` and ``overflow`` pass after the credit loop was
       shortened to eight edges, and ``spread`` holds one line per cycle
   * - R4
     - A fabric reset alone in mid-access broke the AHB handshake. The held address,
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
       records), and flat timing of the third pass's routed top (Flat timing across the
       hierarchy), which fails on the overflowed route; open until flat timing passes
   * - R6
     - The strips were too thin for the drains. The north strip beside N2 needed 131%
       of its derated tracks.
     - serious
     - Slice reshaped, strips widened, bus north over N0 on M7, W1's drain through a
       seam channel, and a track budget for every strip and channel.
     - track budget in the plan (every strip and channel at most 69%). The top's
       global routes so far overflowed (Top: global-route overflow by region), so this
       row stays open.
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
       sign-off model. Read data is captured in the cycle after the read.
     - bench run ``random_workload``, which writes about 40 elements to each queue
       on average, so most queues wrap their 32 slots
   * - R9
     - The top's own cell count was understated.
     - minor
     - Counted at the first synthesis and the planned size corrected.
     - first synthesis, at about 47,500 own cells, and the corrected sizes in the plan
   * - R10
     - One scan chain pair cannot serve two clock domains when chains stay within one.
     - minor
     - ``scan_in`` and ``scan_out`` are vectors, one chain per slice and one per top
       clock domain.
     - scan shift simulation through every chain (``make scan-shift-slice``,
       ``make scan-shift-top``), run on the second pass's slice and the third pass's top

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
     - bench runs ``reset_q`` and ``reset_f`` pass, while timing of the reset nets at
       sign-off has not been run yet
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
     - top floorplan (seam 12 um, notch strip 34.46 um). The seam overflowed in three
       passes (Top: global-route overflow by region) and is answered by the third
       review's T1 to T3.

Third review
------------

The third review took the revised clocking (slice clock pin on the north edge, trunk
through the W2|E0 channel and the seam), the 30 ps input hold budget of the slice, the
strip caps, the router's layers, the sizes and the flow set-up. Delays are estimates from
the kit's Liberty tables and the layer table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - W1's drain buffer (about 650 um2) has no rows near its pins. The seam's 20% cap
       admits 322 um2 in its whole length, and the notch strip's 45% cap was already
       taken by five drain buffers.
     - high
     - The notch strip's cap rises to 55%. The placer spread the buffer over 310 um, and a
       placement region made the global placer diverge. Each drain buffer now needs a
       planned block of rows, held while the rest is placed.
     - fourth top pass (Top: fourth pass, strip caps and the new trunk), open
   * - T2
     - The notch strip's figures came from the first outline. At Q = 304.56 it has
       31.3 um of rows (about 9,500 um2), not 7,200 um2.
     - medium
     - The strip table gives 9,500 um2, and the cap is set by script from the outline.
     - plan, Track budget
   * - T3
     - N2's drain buffer alone fills the notch-west strip at its 50% cap (5.8 x 224.1 um
       of rows).
     - medium
     - The cap spread N2's buffer up to the north strip (143 x 331 um). Its registers are
       now held in the notch-west strip beside N2's pins.
     - fourth top pass (Top: fourth pass, strip caps and the new trunk), open
   * - T4
     - The tree estimates the trunk as single-width M5, while it is drawn twice as wide.
       The slice pins are reached in about 393 ps at SS estimated and 317 ps routed, so
       delay stages set on the estimate leave 30 to 40 ps of skew after routing.
     - medium
     - Open. The skew is measured at global route and in flat timing before the delay
       stages are set on routed parasitics.
     - fourth top pass at global route, and flat timing
   * - T5
     - The unbuffered rises in the channels add about 39 ps of wire delay each that does
       not scale with the corner, so taps balanced at SS spread by 33 to 58 ps at FF.
     - medium
     - The rise to the north strip now takes a gap with rows (the notch-west strip),
       so it is buffered. Balance is set at SS, and FF skew is reported after the tree.
     - fourth top pass, tree stage at both corners
   * - T6
     - The hold budget's table had no row for on-chip variation (about -28 ps at FF on
       the unshared clock paths).
     - medium
     - The row is in the table, and the top's wire and delay cells must give at least
       25 ps; the slice's views make the top's hold repair enforce it.
     - plan, Timing budgets, and flat timing at FF
   * - T7
     - The setup budget gave the top register 70 ps, an LVT figure. An RVT scan flop
       takes about 110 ps at SS, which left 17 to 30 ps for detour.
     - medium
     - The table now gives 110 ps, leaving 37 ps over the 430 ps wire plan.
     - plan, Timing budgets
   * - T8
     - The planned sizes lie at or below the synthesized counts, before the tree and
       repair cells.
     - medium
     - The top's 45,000 counts its own cells at synthesis, buffers and ties aside, as the
       size check does; placed counts are reported beside it.
     - size check at both levels
   * - T9
     - The margin correlation reads only the slice's margin names, so a later block
       cannot use it unchanged.
     - medium
     - The script takes the block's prefix (``--prefix``, ``SLICE_`` by default).
     - ``make checks-margins``
   * - T10
     - Nothing in the flow holds SLVT under 35% once a block may not extend the
       dont-use list.
     - medium
     - The share is counted on each routed database (``make checks-slvt``), 14.3% over
       the chip in the third pass.
     - ``make checks-slvt``
   * - T11
     - Naming M1 for global routing depends on the router's fault, and a corrected
       router would route on M1.
     - medium
     - The top's global-route stage now stops unless M2 carries wires and M1 none. It
       stops on the third pass's route, which used no M2.
     - post-global-route check of the top
   * - T12
     - The estimate of signal wires before routing (M2 to M4) gave a 300 um bus wire
       272 ps where it routes in about 123 ps on M4 to M7, so placement repair
       over-buffers the top.
     - low
     - The top estimates its signal wires on M4 to M7.
     - fourth top pass, placement
   * - T13
     - Several strip figures date from the first outline (north strip 102.9 um, not
       87.8), and N0's clock pin faces the front end, not the seam.
     - low
     - Figures corrected where the fourth pass uses them. The trunk's west branch runs
       along the front end's top rows to N0.
     - plan, Floorplan

