# Ossetta-ENQ

Ossetta-ENQ is the producer-port enqueue front end of a server processor's hardware
queue manager, built in ASAP7 for 1.1 GHz with OpenROAD-flow-scripts and its own Tcl
hooks. It accepts 64-byte lines of four queue elements from the mesh bridge, validates
each element against its producer port's configuration, and stores the valid ones in
256 hardware queues held in 32 single-port SRAMs, from which eight drain ports feed the
scheduler. The top level `enq_top` is an L-shaped block with eight copies of the
hardened slice `enq_slice`, each owning 32 queues and four `fakeram_256x128` banks.

![Routed slice, fifth pass after its repair stage (make -f flow/slice.mk slice-image-routed)](runs/pictures/enq_slice_routed.png)

The design is **not signed off**: the slice is, the top is not. The delivered slice RTL
(fifth pass, `REPLAY_DEPTH` 4), routed and repaired on its routed database in three rounds,
ends **SIGNOFF PASS** in the recorded sign-off (runs/slice_fifth_pass.rst,
runs/signoff.csv), with setup +0.3 ps at SS and hold met at every corner; its core is 61.1%
used after placement against 54%, a listed miss. That sign-off ran the testbench as it was
before the AHB carry-sweep and slow-queue-clock cases (runs/mutants.rst). On the current
testbench the bench, coverage and mutant groups pass at both levels (signoff run --only);
gate-level simulation of the current testbench has not been run. The top's latest recorded sign-off, on the
twenty-seventh run after the third round of its repair, ends SIGNOFF OPEN: 25 groups pass
and routing, lvs, slack and electrical stay open on their pending rows
(runs/top_twentyseventh_run.rst, runs/signoff.csv). The twenty-seventh top run, rebuilt from
its floorplan on the signed-off slice's hand-off views, was detailed-routed to 15
violations and then repaired on its routed database in three rounds (make -f flow/top.mk
top-eco top-eco2 top-eco3). The third, with the top's grid built again with more M8 and M9
straps, meets hold at every corner, the resets' removal in the shift mode, the drop limit
(1.44% on VDD and 1.46% on VSS) and port skew, and ends with 2 M2 spacing markers at slice
7's east edge. It misses setup by 696.4 ps at SS on its OpenRCX extraction, leaves 646 pins
over the slew limit, and its clock reaches 722.6 ps of insertion and 122.0 ps of skew across
the hierarchy. Its worst paths are long nets beside slice 5 whose wire runs on M2 to M5 in
the channels between the slices, and its worst slew misses are on nets of that kind.
The top's global-route stage now lifts the long nets to M5 and M6 and leaves hold to the
repair on the routed database: on one trial tree, built on views from the slice's own global
route, its full reroute had no overflow, no detour and setup -71.9 ps at SS, against
-1,168.4 ps with the earlier settings (runs/top_grt_stage_trials.rst). No top has been
detail-routed with these settings. runs/index.rst lists every run with its record.

What failed is listed in signoff/pending and in the run records. Figures that cross the SRAM
rest on its typical view alone and are estimates. Each figure below names the run or check
that produced it.

## RTL freeze

The RTL is frozen as of commit 4c213f8. From then on an RTL change needs a reason from a
report, a review or a failing test, named in its commit. The outline is fixed with it:
the slice is 91.206 x 224.1 um, its core sized at 54% utilization from synthesis at
`REPLAY_DEPTH` 2, and the
top's L is 609.12 um on a side less the 304.56 um notch, derived in the plan from the
slice, the strips and the channels.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| queue clock, slice | 1.1 GHz (909 ps) at SS, 0.63 V, 100 C | met, with 0.3 ps to spare at SS: recorded sign-off of the fifth pass after the repair stage's third round, setup +0.3 ps at SS (`ram_wdata[31]`), +53.3 ps at TT, +69.8 ps at FF; hold +11.5 ps at SS, +9.3 ps at TT, +4.4 ps at FF; electrical passes, worst slew 319.6 ps at FF. The second round alone missed setup by 6.5 ps at SS on two SRAM write-data registers | runs/slice_fifth_pass.rst, runs/signoff.csv |
| queue and fabric clocks, top | 1.1 GHz and 800 MHz at SS | not met. Twenty-seventh run after the third round of its repair on the routed database (variant eco3), recorded sign-off on OpenRCX: setup -696.4 ps at SS (182 endpoints), -502.5 ps at TT (43), -377.1 ps at FF (24), all worst at `u_front.u_ovf.event_valid[26]`; hold and removal met in both modes at every corner. After the second round (variant eco2): setup -674.6 ps at SS, hold -12.0 ps at FF, removal in the shift mode -105.4 ps at SS. Third pass, recorded sign-off: setup -3,607 ps at SS | runs/index.rst, runs/top_signoff.rst, runs/top_twentyseventh_run.rst, runs/top_twentysixth_run.rst |
| throughput, lines to different slices | 1 line per cycle | 1.000 on random spread traffic; 1.000 on the fixed pattern of lane i to queue 64i + [0, 1, 3, 2][n mod 4] (0.769 at `REPLAY_DEPTH` 2) | bench run `spread` |
| throughput, uniform random traffic | at least 0.8 lines per cycle | 1.000 | bench run `random_workload` |
| write latency without contention | at most 8 cycles | 7 (slices 0, 2, 4 and 7) | bench run `latency` |
| lines with several lanes to one queue | no stall | 1.000 lines per cycle with one, two, three and four lanes to one queue while its drain port reads | bench run `same_queue` |
| bench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 mutants; 90% of lines and branches | 12 of 12 runs at both levels; slice 30 of 30 and 19 of 20, with survivor 105 equivalent to the design by the argument in runs/mutants.rst (the tool's proof stops undecided); top 30 of 30 and 20 of 20, no survivors; 100% and 100% at both levels (`--only mutants,coverage` on the current testbench) | runs/mutants.rst, CI |
| scan shift through every chain | every bit of every chain | slice netlist after the repair stage's third round (the signed-off route): one chain of 8,853 flops, PASS; at `REPLAY_DEPTH` 2 the chain had 7,579; routed top, twenty-seventh run: not run on the third round of its repair (variant eco3), the round that sign-off judges and the views are written from; the second round's netlist (eco2) with the slices' final netlists: ten chains (8 x 8,853, 15,762, 60), PASS; 74 crossing receivers of the top are on no chain | `make scan-shift-slice`, `make scan-shift-top`, runs/top_twentyseventh_run.rst |
| four-state reset run | no control output unknown after reset | PASS: 700 clk_q and 508 clk_f edges with traffic, each reset alone in mid-traffic | `make xcheck` |
| skew and insertion across the hierarchy | at most 100 ps and 600 ps | not met. Flat timing of the twenty-seventh run after the third round of its repair at SS: insertion 600.6 ps (the top's registers) to 722.6 ps (inside `u_slice3`), skew 122.0 ps; the slices' registers 643.9 to 722.6 ps; at FF skew 100.3 ps. Twenty-second run, on its global route: spread 68.0 ps, insertion 648.5 ps | runs/top_seventeenth_run.rst, runs/flat_timing.rst, runs/top_twentyseventh_run.rst |
| slice utilization | 54% | not met at `REPLAY_DEPTH` 4: 60.3% after global placement, 61.1% after the placement repair (fifth pass; core sized at 54% for depth 2); listed in signoff/pending | `make -f flow/slice.mk slice-check-floorplan`, runs/slice_fifth_pass.rst, doc/plan.rst |
| SLVT share | at most 35% of instances | slice 18.8% (third pass, routed), top 0% (third pass, routed), 3.4% after the tree of the thirteenth run (its SLVT clock buffers), 14.3% over the chip (second-pass slice) | `make checks-slvt`, runs/slice_third_pass.rst |
| channels between slices | at most 12 um | 10 um channels, 12 um seam | doc/plan.rst, Floorplan |
| outline (die area, bounding box) | slice at most 20,440 um2, top at most 371,030 um2 | slice 91.206 x 224.1 um = 20,439 um2; top 609.12 x 609.12 um = 371,027 um2 (the L 278,270 um2) | doc/plan.rst, Floorplan |
| cell lists | only production cells, only clock cells on clock nets | slice synthesized and after the repair stage's third round: PASS (0 off the list, 0 clock-net misses; run on the two slice netlists alone, since the top has no routed netlist at present); top third pass routed and synthesized: PASS; the second-pass slice had 71 lowest-drive buffers from its placement repair | `make -f flow/checks.mk checks-cells` |
| top global route | no overflow | not met on a top built on the slice's hand-off views. The global-route stage's current settings (M5 and M6 at their full tracks, M2 at 0.4, hold left to the routed database) handed on a full reroute with no wire overflow and no detoured net, setup -71.9 ps at SS, on one trial tree built on views from the slice's own global route; with the earlier settings the same tree left 14 units and read -1,168.4 ps (runs/top_grt_stage_trials.rst). Twenty-eighth run, with the new grid and clock trunk, 7 units of CUGR overflow after the full reroute and setup -725.0 ps at SS on that route (runs/top_twentyeighth_run.rst); twenty-seventh run, on the signed-off slice's hand-off views, after the repair and the full reroute, 5 units of CUGR overflow and 31 on 84 edges in the guide map (27 on M2, 1 on M3, 2 on M7), with setup -506.6 ps at SS on that route (twenty-sixth run: 8 units, 25 on 55 edges, -237.7 ps). The flow screens M7 to its real tracks outside N0's column for the router; before the screen the twenty-fourth run left 150 units, 134 on M7, and the twenty-fifth, with it, 17 units, 3 on M7 | runs/top_grt_stage_trials.rst, runs/top_twentyseventh_run.rst, runs/top_twentysixth_run.rst, runs/top_twentyfifth_run.rst, runs/top_twentyfourth_run.rst, runs/top_m7_capacity.rst, `make -f flow/checks.mk guide-map` |
| planned size | slice 36,000 cells, top 45,000 own (sign-off allows 48,000 and 90,000) | slice 36,302 at synthesis (`REPLAY_DEPTH` 4, fifth pass, 302 over the plan; 29,796 at depth 2), 38,870 routed (third pass, depth 2); top 44,978 counted cells at synthesis (buffers and ties aside), 52,623 placed (fourth pass) | doc/plan.rst, Sizes; runs/top_size.rst |
| static IR drop | at most 2.5% (0.5% slice, 2.0% top) | slice met: 0.381% on VDD and 0.362% on VSS in the recorded sign-off of the fifth pass (repair stage's third round), with each clock buffer on a rail segment of its own; top met: twenty-seventh run after the third round of its repair, with M8 and M9 straps every 5 um (recorded sign-off), from its bumps, 1.44% on VDD and 1.46% on VSS (2.55% and 2.75% with one strap of each net every 25 um, second round); whole block met: 1.819% on VDD and 1.825% on VSS, the sum of both levels (`make -f flow/checks.mk checks-ir`) | runs/slice_fifth_pass.rst, runs/top_signoff.rst, runs/top_twentyseventh_run.rst |
| layer RC against OpenRCX | within 5% on the routed slice | not met on the third routed slice: M6 capacitance 10.9% low on 2,696 um of wire (second pass 14.3% high, unscaled); M2 to M5 within 3.3%, R within 0.2% | `make checks-rc`, runs/slice_calibration.rst |
| stage setup margins | cover 95% of the 1,000 worst endpoints | met on the signed-off slice (fifth pass, repair stage's third round, its SPEF): 110, 105 and 70 ps cover 99.0%, 100% and 100%; 88, 55 and 32 ps would cover 95% | `make -f flow/checks.mk checks-margins`, runs/slice_fifth_pass.rst |

## Sign-off

`signoff run signoff/NAME.toml` is the project's sign-off; only SIGNOFF PASS is signed
off. The project's own scripts cover what it does not judge: the scan shift simulation
(`make scan-shift-slice scan-shift-top`), the four-state reset run in Icarus (`make
xcheck`), and flat timing, utilization and channels, SLVT share and the two correlations
(`make checks`), the cell lists and the well taps. Open items stand in signoff/pending, one
line each. One row there is partly the command's own: at the top, lvs counts the slices'
3,272 n-wells (twenty-seventh run) without the taps inside them, while every n-well of the merged GDS touches a
tap (runs/top_lvs_wells.rst); `make -f flow/checks.mk checks-wells` stands in for that
item. The top's drop is fed from the bumps of the plan, whose feed points `make -f
flow/top.mk top-bumps` writes to signoff/enq_top.bumps.toml from the top's grid.

Known weaknesses found so far and not yet settled:

- The AHB slave holds an address phase that arrives in the first clk_f edges after
  `rst_f_n` rises, and tells that window from reset by the synchronizer's second
  asynchronous flop. It relies on the master driving IDLE while `rst_f_n` is low, as
  AHB-Lite requires: a master that does not gets `ahb_hreadyout` low for up to three edges
  during reset and then OKAY with no effect. If the pin falls again two to four edges
  after a transfer was held, `ahb_hreadyout` can go metastable for one cycle while the
  master is in reset.
- A replay head follows another lane's head in the same cycle only where its predecessor's
  lane and place were recorded at push time (another lane's head or tail, or a loser of
  its own line). With four lanes a predecessor in the middle of another lane's FIFO is not
  recorded, and that head then waits until it is ready. This loses throughput in that case
  only. The pipeline model has two lanes and depths up to 2, where the records are always
  exact, so the recorded lane and place are checked only by the testbench at four lanes
  and depth 4.
- Not every queue is written last by a chained replay head on lane 1 or lane 2 before a
  drain reads it, so a stuck bit of those lanes' chained written pointer could survive a
  mutant draw other than the project's (runs/mutants.rst).
- The testbench runs AHB accesses with both clocks at their rated frequencies and with
  `clk_q` at a tenth of its rated frequency. `clk_f` below its rated frequency and other
  ratios are not run, and the simulation has no metastability at the configuration unit's
  crossings.
- While a queue fills and its drain port reads, the testbench accepts either outcome for an
  element that arrives with 32 or more undelivered: it checks delivery order and that every
  dropped element is counted, not which elements are dropped.
- `REPLAY_DEPTH` 4 raises the slice's core use to 60.3% after global placement in the
  frozen outline, against the 54% of the requirements. Depths 2 and 3 fit (55.8% and
  58.0%) but take fewer than one line per cycle on spread traffic, so the miss stands in
  signoff/pending as `slice_utilization` with its figures. The floorplan check (`make -f
  flow/slice.mk slice-check-floorplan`, and CI's) reports a utilization outside 54% plus or
  minus 4 points as a listed miss when that row gives the measured figure, and fails on any
  other figure; the utilization check of `make checks` fails on it.
- The signed-off slice meets setup at SS by 0.3 ps, on `ram_wdata[31]`, from the same replay
  head slot as the two registers that its repair stage's third round buffered; a replay
  entry's clock-gate enable follows at +2.0 ps (flow report on OpenRCX). Any change to its
  route can take that back, and the third round buffers only stages that drive a single load
  (runs/slice_fifth_pass.rst).
- The top's clock reaches the slices' registers at 628.0 to 654.3 ps on the fifteenth run's
  global route (limit 600), balanced there to the latest gate tap's group (624.3 ps on the tree
  stage's own route, 1,088 sinks). The tree stage's report still reads the placement estimate,
  on which this tree spreads 399.4 to 688.0 ps (runs/top_fifteenth_run.rst). Before it, the clock reached its latest group at 673.1 ps after the tree on placement
  parasitics (fourteenth run, SLVT tree with the trunk's rise repeated in an island of rows;
  thirteenth 709.6, twelfth 785.9; limit 600), behind a north drain's gate tap reached at
  417.3 ps, with about 256 ps below it. The trunk's BUFx24 stages cost about 33 ps each, and
  the trunk is routed mostly on M4 and M5; a trial that held the clock nets to M6 and M7 moved
  the tree builder's nets up with it and overflowed more (330 units against 195)
  (runs/top_clock_insertion.rst). On the
  worst bus path of the tenth run's global route the north repeater's register is clocked
  347.5 ps after N2's clock pin. On a trial tree the trunk took about 540 ps to the north
  drains' taps and their leaf trees about 260 ps more (runs/top_grt_repair.rst,
  runs/top_grt_reroute.rst, runs/top_sixth_pass.rst), and the delay stages
  balance cell delay against wire, so FF skew is expected to differ from SS (design review
  T4, T5).
- The global placer's overflow counts held cells at full area against its target density.
  The top's 4.8 um bins keep the held registers under it; denser held blocks or finer bins
  bring the stall back (runs/top_sixth_pass.rst).
- The top's repair after global routing is the project's own step, since this OpenROAD's
  resizer stops on CUGR's routes in two ways: RSZ-0074 where a route does not reach a pin's
  gcell, and GRT-0265 after repair_timing removes a buffer. Nets under 20 um are held out of
  its slew repair, nets that stop it out of the whole repair, and it removes no buffer. Its
  setup repair swaps no pins, since it stopped on signal 11 at the same move in two runs
  (runs/top_grt_repair.rst, runs/top_grt_reroute.rst).
- The repaired netlist is routed again from scratch in a session of its own, because the
  repair's incremental routes are not held to capacity and a second route in one session
  counts the first route's demand again. The full route does not reproduce the routes that the
  repair saw: about one net in ten of those over 50 um gets guides over 1.5 times its span on
  every CUGR route read, and which nets get them changes between routes. On the twelfth
  run's reroute the worst nets loop out of the south strip below the south row by way of the
  front end, the seam and a channel, up to ten times their span (825 um of guides on a net of
  115 um half-perimeter), and setup reads -1,039.7 ps; why the router takes such loops was
  not read from its source. The fourteenth run, with half the hold buffers, has no such loop
  on its worst paths and reads -206.0 ps, its worst net running 616 um of guides on 257 um
  (runs/top_grt_reroute.rst).
- The top's hold is repaired in the tree stage on the placement estimate for the data nets
  with the tree's delays from its own global route annotated as SDF (the clock alone), and
  finished after global routing. The data nets' placement estimate is shorter than their
  routes, so that repair inserts about a fifth more hold buffers than one on the route (6,580
  against 5,525 in the database, nineteenth and eighteenth runs). On the plain placement
  estimate the tree is not balanced, and the tree stage's own report, which reads it, shows
  hold misses that the route does not have (runs/top_seventeenth_run.rst). The global-route
  stage leaves hold to the repair on the routed database (`TOP_HOLD_REPAIR_GRT=0`): on one
  trial tree its hold repair, on the incremental routes of its repair, began at -729.4 ps on a
  scan input that holds by +797.0 ps at FF on the full reroute, inserted 1,005 buffers, 44 of
  them on that input, and the path then missed setup by 1,168.4 ps; with M5 and M6 at their
  full tracks its 1,695 buffers north of slice 4 drew six of port 4's drain nets into 609 to
  629 um detours. Without it the full reroute misses hold at FF on 1,311 endpoints, by 40.8 ps
  at most, which the routed database's repair has not yet been run on
  (runs/top_grt_stage_trials.rst).
- The full reroute that the top's global-route stage hands on gives a few dozen nets long
  detours, and which nets changes from route to route: -169.9 ps at SS in the eighteenth run
  and -548.1 ps in the nineteenth, against -132.7 and -199.2 ps on the repair's own routes.
  The worst were E2's drain pins into the hold buffers at the foot of port 4's drain block
  (32.4 um of half-perimeter, 636.7 um of guides), which the twentieth run's block position
  took off the failing paths, and the north bus and N0's outputs, which go around N0 (47 to
  72 of about 490 bus nets in the sixteenth to twentieth runs; 57 in the twenty-first, which
  scales M7's capacity by 1.25 for the router's pricing, none of them on a failing path). A second repair on the reroute and
  another full route made it worse (-854.6 ps), and a scale of 2 overflowed M7's real tracks
  by 10,027 units; the scale of 1.25 left 22 units on M7 beside N2 in the twenty-first run and
  457 units, most over the south row, in the twenty-second. The twenty-second run's worst
  paths are the north repeater's clock gate enable (-75.1 ps) and port 7's output registers
  (runs/top_seventeenth_run.rst).
- The trunk is not held to M6 and M7: the router takes its clock nets from the timer, and
  cutting the timer's clock network at the taps for the route did not change them
  (runs/top_fifteenth_run.rst).
- Global placement in the timing-driven mode stopped with RSZ-2008 on a copy of the top built
  on the slice's floorplan views; on its global-route views it runs. The cause is not known.
- The strips' density caps act on the global placer only; legalization and repair may
  fill the seam again, and 6,342 repair buffers over the slices had to be moved to their
  edges before legalization in the fourth pass.
- The top's route is not yet clean. The twenty-seventh run's detailed route ends with 15
  shorts where nets into the drain blocks of ports 2, 4 and 7 run north on an M7 track over a
  slice's east edge and drop to M6 inside the slice's blockage. The repair stage screens M7
  over the outer 1 um of those edges while it routes, and its second and third rounds end with
  2 M2 spacing markers instead, where port 7's `in_data[127]` meets slice 7's east edge. The route
  stage itself has no such screen, and the drain registers and hold buffers still stand 30
  to 150 um north of the slices' pins (runs/top_twentyseventh_run.rst).
- The repair stage's slew repair places its buffers along each net's estimated route, and
  for a net that runs over a slice the stage then moves them past the slice's north or south
  edge. In the second round this put buffer pairs at both ends of 230 um spans beside slice
  5 and left port 5's drain nets with up to 475 um of wire on one buffer: setup fell from
  -553.6 to -674.6 ps at SS, and 638 pins at SS stay over the 320 ps slew limit (3,087 before).
  A trial that moved such buffers into the channel beside the slice instead (commit 300bc58,
  `ECO_TRIAL=1`, which stops the stage after legalization) was not better on the placement
  estimate, which does not see these paths either. The third round leaves the slew repair out
  (646 pins at SS).
- The top's long nets run low. Of the 211 nets with over 150 um of wire on the second round's
  failing paths, 83% of the wire is on M2 to M5 in the channels and strips, where M2 and M3
  have three to four times M7's resistance, and the two worst nets of the third round carry
  no M7. The repair stage prices the nets it changes on the placement estimate, which does not
  see this: its setup repair read -139.3 ps in the third round, and the extraction after the
  route -696.4 ps. The global route's layer assignment is where this has to change. The
  global-route stage now gives M5 and M6 their full tracks and M2 0.4 of its tracks
  (`TOP_LAYER_ADJUST_GRT`); on one trial tree that put 32.7% of the long nets' wire on M5 and
  M6, against 16.7%, and the full reroute read -71.9 ps at SS (runs/top_grt_stage_trials.rst).
  No top built with it has been detail-routed.
- The top's repair stage runs its setup repair without buffer removal: after the slew repair,
  the second removal stopped with GRT-0703 when the global router joined the two nets' routes.
- The top's repair stage meets the resets' removal at the synchronizers' first stages by a hold
  repair with the shift mode's input delay and hold check set on `rst_q_n` and `rst_f_n`.
  OpenSTA cannot unset an input delay with a reference pin, so the stage writes its SDC before
  that repair, and the constraints stay set in its session after it.
- Sign-off's drc judges 745 of the top's 3,721 windows. On the second repair round it finds no
  marker there; after the first round it found 2 markers of M7.W.3 on a 128 nm M7 segment of
  the clock_trunk net `net21967` at x 300.88 um, which that round's route had drawn.
- The twenty-seventh run's route left one clock trunk net, `net21991`, open between
  `clk_q_trunk21992/Y` and `clk_q_delay22007/A`, and the router reported no violation on it;
  why was not read. The repair stage now takes up a net that its extraction leaves partly
  unannotated, and its second round routed this one.
- The top's clock trunk is twice as wide as the default on M7 alone, since M2 to M6 allow
  rectangles only; on the twenty-seventh run's global route the clock's mean at the top's
  registers is 680.6 ps at SS (566.7 ps in the twenty-sixth run, with the trunk twice as wide
  on M2 to M7), against 600 ps of insertion across the hierarchy.
- The top's trunk was reworked after the twenty-seventh run, whose routed top predates it
  (runs/top_clock_rework.rst). On a global route of the new tree, in a separate checkout, every
  register reads 476.1 to 573.8 ps at SS, the spread is 97.6 ps at SS and 90.5 ps at FF, and
  the port registers lie 63.7 ps from the mean at SS, over the 45.45 ps limit. The new tree has
  not been detail-routed.
- The global router's use of M2 rests on naming M1 as the lowest signal layer, a
  workaround for a router fault; the stage stops if M1 carries wires or M2 none.
- The M6 capacitance of the layer table is not settled by the slice, which has under 1% of
  its wire on M6.
- The slice's views in the top of the third pass came from its route before the repair
  stage, so the top's GDS carried a slice GDS other than the one the slice's sign-off
  judged.

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed at /opt/signoff) | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts in `$FLOW_HOME`, with the installed asap7 platform | synthesis to GDS at both levels |
| Yosys with read_slang, OpenROAD (FastRoute, CUGR, TritonRoute, OpenRCX), OpenSTA | run by the flow and the checks |
| Verilator | the testbench and the scan shift simulation |
| Icarus Verilog 13 or later | the four-state reset run; the Debian package (12.0) leaves the kit clock gate's delayed signals undriven, and the script then fails |
| rumur (Debian package) | the Murphi models, `make model` |
| Python 3 with PyYAML | flow bookkeeping and checks |

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs, in parallel lanes: bench, mutants and coverage at both levels, the four-state run, the cell-list self-test, the slice flow through global placement with its checks, the floorplan and scan-chain check, and the early checks at both levels; `.ci/run` calls it. The lanes' steps, timed one by one, add to about 1,070 s on 15 cores (the earlier serial lanes took 1,247 to 1,767 s in CI); a full run of the new script has not been timed yet |
| `make bench`, `make coverage`, `make xcheck` | function checks, coverage, four-state reset run |
| `make model` | both Murphi models (about five minutes, outside CI) |
| `make -f flow/slice.mk slice-place slice-cts slice-grt slice-route slice-final slice-rail slice-eco slice-fix slice-views` | the slice to GDS, a scripted repair on its routed database in three rounds (the last buffers the worst stage of each endpoint still below zero), and its hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC, GDS) in build/enq_slice/views |
| `make -f flow/top.mk top-slice-view top-place top-cts top-grt top-route top-eco top-eco2 top-eco3 top-views` | the top on the slice's views, to GDS after three rounds of repair on its routed database, and its hand-off views in build/enq_top/views; every stage copies the slice's views first (`top-final` gives the route's own final stage, variant base) |
| `make -f flow/top.mk top-route-report top-eco top-eco2 top-eco3` | the routed top's timing on its OpenRCX extraction, then a scripted repair on the routed database in three rounds, each on the previous one's result (flow/enq_top/eco.tcl): the grid built again from flow/enq_top/pdn.tcl (flow/enq_top/eco_grid.tcl); slew and capacitance (left out in the third round); setup and hold with the clock network held; the resets' removal as the shift mode times it; new cells legalized in place; their nets, every detoured or open net, the nets at the detailed router's remaining markers and those under M7 screens over the slices' pin edges routed again. Each round writes the final report and GDS as the variant eco, eco2 and eco3. The views, the layout pictures, the checks and the scan shift read the variant that the level's sign-off configuration names (eco3 at the top, fix at the slice), through flow/common/final_round.mk; `TOP_VARIANT=NAME` or `SLICE_VARIANT=NAME` selects another. The recorded third round was built in steps: the twenty-seventh run's route with the flow at commit 3f75543, then the first round at 9824b00, the second at aa0475e and the third at 30fb8de (runs/top_twentyseventh_run.rst). No single commit rebuilds it, since from 30fb8de on the floorplan builds the grid that the third round builds again, and from 4e34094 on the tree is the reworked one of the twenty-eighth run, on whose route no round has run |
| `make -f flow/top.mk top-bumps` | the bumps' feed points for sign-off's drop analysis, written to signoff/enq_top.bumps.toml from the top's grid |
| `make signoff` | both levels from a clean checkout to GDS and views, sign-off of each, then `make checks`, `make scan-shift-slice`, `make scan-shift-top` and `make xcheck`; it fails when a sign-off or any of these fails (hours) |
| `make checks`, `make scan-shift-slice`, `make scan-shift-top` | the project's own layout checks (flat timing, utilization and channels, SLVT, RC and margin correlation, cell lists, well taps) and the scan shift simulation |
| `make views` | hand-off views of both levels: build/enq_slice/views and build/enq_top/views, each with GDS, abstract LEF, Liberty at slow, typical and fast, netlist, SPEF at slow and fast (the kit's one extraction corner), SDC of the func and shift modes |
| `make guide-map` | the use of each routing layer by gcell from the route guides, as pictures and a report (GUIDE_MAP_DB names the database; the top's global route by default) |
| `make guide-layers` | the layers of the nets with over 100 um of guides, in all and by region, and the detoured nets of at most four pins, from the same guides |

Results go to build/, which is never committed. A stage is rebuilt when the content of
its inputs changes, not their dates.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench, reference model, the macro's overwrite model, the four-state bench |
| model/ | Murphi models |
| constraints/ | SDC for each level and mode |
| flow/ | technology set-up generator, flow settings and hooks for each level, own checks |
| scripts/ | CI runner, floorplan and scan-chain check, own checks and simulations |
| designs/, signoff/ | design descriptions, sign-off configurations and the pending list |
| doc/ | specification, plan, review table and integration notes |
| runs/ | run table, run records and layout pictures |
