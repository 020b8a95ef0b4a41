# Ossetta-ENQ

Ossetta-ENQ is the producer-port enqueue front end of a server processor's hardware
queue manager, built in ASAP7 for 1.1 GHz with OpenROAD-flow-scripts and its own Tcl
hooks. It accepts 64-byte lines of four queue elements from the mesh bridge, validates
each element against its producer port's configuration, and stores the valid ones in
256 hardware queues held in 32 single-port SRAMs, from which eight drain ports feed the
scheduler. The top level `enq_top` is an L-shaped block with eight copies of the
hardened slice `enq_slice`, each owning 32 queues and four `fakeram_256x128` banks.

![Routed slice](runs/pictures/enq_slice_routed.png)

The design is **not signed off**. The slice has been taken through scan, its clock tree,
routing, GDS and a scripted repair on its routed database twice. Its latest full
`signoff run` (second pass, repaired) ends SIGNOFF OPEN: every check passes but slack,
where hold misses by up to 18.2 ps at the input-port registers (runs/slice_eco.rst). The
top, built in a third pass on the views of the slice's route, has a GDS after a single
detailed-routing round that leaves 18,634 violations. Its first full sign-off run ends
SIGNOFF FAIL (19 passed): slack, slew, clocks, routing, DRC (1,722 markers), LVS (shorts),
levels and structure fail, and power and drop can't run on the locked SRAM power
(runs/top_signoff.rst). Its global route overflows in the seam between the slice rows
(runs/top_seam.rst), and clk_q insertion across the hierarchy is 1,090 ps against 600
(runs/flat_timing.rst). What failed is listed in signoff/pending and in the run records.
Figures that cross the SRAM rest on its typical view alone and are estimates.
Each figure below names the run or check that produced it.

## RTL freeze

The RTL is frozen as of commit 4c213f8, its last change. From then on an RTL change needs a reason from a
report, a review or a failing test, named in its commit. The outline is fixed with it:
the slice is 91.206 x 224.1 um, its core sized at 54% utilization from synthesis, and the
top's L is 609.12 um on a side less the 304.56 um notch, derived in the plan from the
slice, the strips and the channels.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| queue clock, slice | 1.1 GHz (909 ps) at SS, 0.63 V, 100 C | second pass, routed and repaired, sign-off (SIGNOFF OPEN): setup +1.9 ps at SS; hold -15.5 ps at SS and -18.2 ps at FF on input-port registers (530 at FF); DRC 0, LVS clean, no slew miss | runs/slice_eco.rst |
| queue and fabric clocks, top | 1.1 GHz and 800 MHz at SS | third pass, on the routed slice's views: placed -158.9 ps, tree -185.4 ps, global route -2,759.1 ps; routed after one detailed round (18,634 router violations), sign-off: setup -3,607 ps at SS, hold -394.6 ps at SS and -361.5 ps at FF | runs/top_seam.rst, runs/top_route.rst |
| throughput, lines to different slices | 1 line per cycle | 1.000 | bench run `spread` |
| throughput, uniform random traffic | at least 0.8 lines per cycle | 1.000 | bench run `random_workload` |
| write latency without contention | at most 8 cycles | 7 (slices 0, 2, 4 and 7) | bench run `latency` |
| bench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 mutants; 90% of lines and branches | 12 of 12 runs; slice 29 of 30 and 20 of 20, top 30 of 30 and 19 of 20 (the two left equivalent by a written argument); 100% and 100% at both levels | runs/mutants.rst, CI |
| scan shift through every chain | every bit of every chain | slice final netlist (second pass): 7,579 flops, PASS; routed top (third pass) with the slices' final netlists: ten chains (8 x 7,579, 15,762, 49), PASS; 74 crossing receivers of the top are on no chain | `make scan-shift-slice`, `make scan-shift-top` |
| four-state reset run | no control output unknown after reset | PASS: 700 clk_q and 508 clk_f edges with traffic, each reset alone in mid-traffic | `make xcheck` |
| skew and insertion across the hierarchy | at most 100 ps and 600 ps | not met. Flat timing of the routed top (third pass): insertion 578.2 to 1,090.2 ps and skew 512.0 ps at SS, 377.9 to 809.3 ps and 431.4 ps at FF. The reworked trunk now in the flow gave 731.5 ps at SS at the tree stage and a latest register at 768.3 ps at global route (928.2 before), not yet routed in detail | runs/flat_timing.rst, runs/top_clock_insertion.rst |
| slice utilization | 54% | core sized at 54%; 60% after global route with repair and hold buffers | runs/slice_route.rst |
| SLVT share | at most 35% of instances | slice 17.5% (second pass, routed), top 0% (third pass, routed), 14.3% over the chip | `make checks-slvt` |
| channels between slices | at most 12 um | 10 um channels, 12 um seam | doc/plan.rst, Floorplan |
| top global route | no overflow | not met: third pass, CUGR leaves 12,755 units of overflow on 9,866 nets after the tree, 1,339 of them in the seam (guide map); every strip and channel cut within budget, the seam at 98% | runs/top_seam.rst, runs/top_global_route.rst |
| planned size | slice 24,000 cells, top 30,000 (sign-off allows 1.5 times) | slice 29,792 at synthesis, 39,237 routed and repaired (second pass); top 44,978 counted cells at synthesis (buffers and ties aside), 22 under the limit | doc/plan.rst, Sizes; runs/top_size.rst |
| static IR drop | at most 2.5% (0.5% slice, 2.0% top) | slice 0.481% (second pass, repaired); top not measured: sign-off stops on the SRAM's power figure, since the SRAMs are not macros of the top's layout (signoff/pending) | runs/slice_eco.rst |
| layer RC against OpenRCX | within 5% on the routed slice | not met on the second routed slice: M6 capacitance 14.3% high on 2,486 um of wire; M2 (scaled by 1.068) +4.3%, M3 to M5 within 3.3%, R within 0.1% | `make checks-rc`, runs/slice_calibration.rst |
| stage setup margins | cover 95% of the 1,000 worst endpoints | not met on the second routed slice: 100, 81 and 55 ps covered 79.1%, 84.0% and 89.2% (first pass, 40, 40 and 10 ps: 19%, 52% and 40%); 107, 103 and 68 ps would cover 95% | `make checks-margins`, runs/slice_calibration.rst |

## Sign-off

`signoff run signoff/NAME.toml` is the project's sign-off; only SIGNOFF PASS is signed
off. The project's own scripts cover what it does not judge: the scan shift simulation
(`make scan-shift-slice scan-shift-top`), the four-state reset run in Icarus (`make
xcheck`), and flat timing, utilization and channels, SLVT share and the two correlations
(`make checks`). Open items stand in signoff/pending, one line each. Two rows there are
the command's own: at the top, power and drop stop on the locked SRAM power figure, since
the SRAMs are macros of the slice's layout and not of the top's. No own drop analysis of the
top stands in for them yet. The top's drop is
fed from the bumps of the plan, whose feed points `make -f flow/top.mk top-bumps` writes
to signoff/enq_top.bumps.toml from the top's grid.

Known weaknesses found so far and not yet settled:

- The top's own synthesized netlist passes the size check by 22 cells (44,978 against
  45,000), a margin that a later synthesis can lose. A change that stores the drain
  entries, the repeaters and the F1 line inverted and writes two multiplexers as AND-OR
  gave 38,234 on a copy of the RTL and is not applied (runs/top_size.rst).
- The top of the third pass, its flat timing and its sign-off carry the slice's route
  before its repair stage. The repaired slice keeps every pin, but its views have not been
  written yet (`make -f flow/slice.mk slice-views`), and writing them rebuilds the top.
- The top's tree sizes its delay chains on a trunk estimated as signal wires, and once
  routed the north slices arrive early against them (hold -406.7 ps at the north drains in
  flat timing). The trunk now in the flow marks its nets as clock nets and is 99 ps faster at
  the tree stage and brings hold at global route from -185.4 to -44.4 ps at FF, but has not
  been routed in detail yet (runs/top_clock_insertion.rst).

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
| `make ci` | what CI runs: bench, mutants and coverage at both levels, the four-state run, the slice flow through global placement with its checks, the floorplan and scan-chain check, and the early checks at both levels; `.ci/run` calls it. Clean runs in a fresh clone took 27 and 33 minutes (12 passed, 0 failed each) while the layout flows ran beside them, against an aim of 20 |
| `make bench`, `make coverage`, `make xcheck` | function checks, coverage, four-state reset run |
| `make model` | both Murphi models (about five minutes, outside CI) |
| `make -f flow/slice.mk slice-place slice-cts slice-grt slice-route slice-final slice-eco slice-views` | the slice to GDS, a scripted repair on its routed database, and its hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC, GDS) in build/enq_slice/views |
| `make -f flow/top.mk top-slice-view top-place top-cts top-grt top-route top-final top-views` | the top on the slice's views, to GDS and its hand-off views in build/enq_top/views; every stage copies the slice's views first |
| `make -f flow/top.mk top-bumps` | the bumps' feed points for sign-off's drop analysis, written to signoff/enq_top.bumps.toml from the top's grid |
| `make signoff` | both levels from a clean checkout to GDS and views, then sign-off of each (hours) |
| `make checks`, `make scan-shift-slice`, `make scan-shift-top` | the project's own layout checks and the scan shift simulation |
| `make guide-map` | the use of each routing layer by gcell from the route guides, as pictures and a report (GUIDE_MAP_DB names the database; the top's global route by default) |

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
| doc/ | specification, plan and review table |
| runs/ | run table, run records and layout pictures |
