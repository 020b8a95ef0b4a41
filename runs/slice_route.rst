Slice: scan, clock tree, routing and hand-off views
===================================================

These runs took ``enq_slice`` from the placed database through scan stitching, the clock
tree, global and detailed routing, fill and GDS, with ``make -f flow/slice.mk slice-place
slice-cts slice-grt slice-route slice-final`` and then ``slice-views``, on 7 threads. Timing
is at SS (0.63 V, 100 C) and FF with the generated layer RC, 5% OCV on cells and nets,
10% on the SRAM, 27.3 ps of setup and 8 ps of hold uncertainty, and port delays counted
from the mean clock arrival once the tree is built. The SRAM has a typical view only, so
every figure that crosses it is an estimate. Stage figures come from
``flow/common/report_stage.tcl`` on each stage's database (placement parasitics, global
route parasitics, or OpenRCX on the routed database).

Scan chain
----------

``flow/common/scan_stitch.tcl`` runs after global placement. It traces each scan flop's
clock pin back through buffers, inverters and clock gates to its source, leaves off flops
whose D is reached from another clock's register, and orders the chain's flops in a
serpentine through bands of about sqrt(3 x area / flops) width. The serpentine is closed
into a ring and opened at the hop that suits the ports, with the port hops weighed twenty
times, so that a chain whose ports stand side by side ends next to its output.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - chain 0, ``scan_in`` to ``scan_out`` on ``clk_q``
     - 7,579 flops
   * - chain length
     - 9,563 um (1.26 um a hop)
   * - first flop from ``scan_in``, last flop from ``scan_out``
     - 2 um, 3.5 um
   * - crossings left off
     - none in the slice
   * - run time
     - 11 s


The RTL's constant on ``scan_out`` (a TIELO after synthesis) is removed, and the last
flop's QN drives the port through a BUFx3, and ``scan_in`` gets a BUFx3 of its own. The
order is written to ``3_scan_chains.txt`` beside the database, one line per flop (chain
index, instance name), and copied to ``build/enq_slice/enq_slice_scan_chains.txt`` and the
views. On the top's placed database the same script, with chains 8 and 9, stitched 15,751
flops on ``clk_q`` and 49 on ``clk_f`` and left 74 crossing flops off (25 s). The chain
inverts at each flop, since SDFH has QN only.

Clock tree
----------

The tree is built of BUFx12 (LVT) only, with clock wires estimated on M5 (the generated
layer table already gives clocks M5's R and C) and routed on M4 to M6. The four SRAM clock
pins are taken off ``clk_q`` before the tree and each is hung afterwards on the nearest leaf
net of the ungated register tree (4.9 to 8.5 um from its driving buffer), so that the tree
builder does not put them on a macro tree of their own. The constraints are read again
after the tree (``::clock_tree_built``), so port delays count from the mean arrival, and
setup is then repaired to the clock-tree margin and hold to HOLD_SLACK_MARGIN (10 ps),
with every clock-tree net held out of both repairs.

Run 2 (final), at the clock-tree stage, placement parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - register pins
     - min
     - mean
     - max, SRAM pins included
     - skew
     - port registers from the mean
   * - SS
     - 7,579
     - 283.3 ps
     - 298.8 ps
     - 321.1 ps
     - 37.8 ps
     - 11.1 ps at most
   * - FF
     - 7,579
     - 163.0 ps
     - 173.4 ps
     - 188.5 ps
     - 25.6 ps
     - 11.7 ps at most


The SRAM clock pins arrive at 303.8 to 321.1 ps at SS (177.2 to 188.5 at FF), up to 22 ps
after the register mean. The tree builder still puts the 15 clock gates on a macro tree of
their own and balances it against the register tree with delay buffers, which accounts for
two of the eight stages on the register side. Two other tree settings were tried on the
same placement, in a scratch session, and judged by the port paths:

.. list-table::
   :header-rows: 1

   * - tree
     - SS mean
     - SS skew
     - input-port hold at FF, median
     - input-port setup at SS, min
   * - BUFx12, default clustering (kept)
     - 299.0 ps
     - 43.9 ps
     - -25.5 ps
     - 8.5 ps
   * - BUFx24
     - 294.8 ps
     - 44.5 ps
     - -33.2 ps
     - -0.7 ps
   * - BUFx12, clusters of 30 within 60 um
     - 289.7 ps
     - 36.5 ps
     - -37.5 ps
     - 12.8 ps


Hold at the input ports
-----------------------

Every input port is registered next to its pin, and its hold is checked with a minimum input
delay of 0 counted from the reference register that ``at_mean_arrival`` picks. The data then
leaves with that register's early clock (5% under) and is caught with the port register's late
clock (5% over), and OpenSTA gives no reconvergence credit for a reference pin. On the tree
that was kept, with ``in_data[5]`` at FF after the clock-tree repair:
::


    155.7  155.7   clock network delay (propagated)       reference, early
      0.0  155.7 v input external delay
     16.7  173.1 v hold4616/Y (BUFx4_ASAP7_75t_R)
      9.6  182.7 v input470/Y (BUFx3_ASAP7_75t_L)
    196.9  196.9   clock network delay (propagated)       s0_data[5], late
     -27.5   slack (VIOLATED)

Of the 41.2 ps between the two clocks, about 18 ps is the derate on 170 ps of latency and
about 24 ps is the skew at FF between the south port registers and the reference, which is
only 10 ps at SS. Hold buffers that fix FF cost twice their delay in SS setup, which these
paths (about 44 ps at SS after the tree) do not have, so ``repair_timing`` left 535 input ports
failing at FF and 534 at SS. Moving the port registers' leaf buffers one level up the tree,
or sizing them and their parents to BUFx24, made FF hold worse in a scratch session (-34 and
-31 ps median), because the larger loads slowed the branches they joined.

Routing and sign-off
--------------------

Detailed routing on M2 to M6 ended with no violation after four rounds (14,830, 2,687,
1,901, 73, 0) in 1 h 19 min on 7 threads (16.3 GB), and the antenna check found none.
The first ``signoff run signoff/enq_slice.toml`` on that database (before its ECO) gave
SIGNOFF FAIL with these checks failing, and every other check passing or not applicable
(DRC 0, LVS clean, static drop 0.42% against the slice's 0.5% share, 46.4 mW on the
workload):

.. list-table::
   :header-rows: 1

   * - check
     - item
     - result
   * - slack
     - setup, func, SS
     - -48.5 ps, ``u_bank_arb.gen_lane[2].u_replay.head_queue[1]`` to
       ``u_bank_arb.ram_wdata[134]``, on 77 of 15,725 endpoints
   * - slack
     - hold, func, SS, TT and FF
     - -15.4, -23.9 and -29.6 ps at the input-port registers (348, 534 and 534 endpoints)
   * - electrical
     - slew, every mode and corner
     - 58 to 86 pins over 320 ps, worst 404.5 ps at FF (wide multiplexer selects)
   * - record
     - run
     - no row for the slice in runs/signoff.csv yet

An ECO on the routed database for the setup and slew misses was started after this run,
and its result is not in this record. The input hold misses are explained above. The
project's own checks on this database gave a utilization of 55.6% of the core after
placement (60.7% routed, by sign-off's count), SLVT at 13.5%, the layer table's M2
capacitance 6.4% below OpenRCX (limit 5%), and the stage margins short of the 95% cover
(100, 81 and 55 ps needed against 40, 40 and 10).
