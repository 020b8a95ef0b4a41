# Ossetta-ENQ

Ossetta-ENQ is the producer-port enqueue front end of a server processor's hardware
queue manager, built in ASAP7 for 1.1 GHz with OpenROAD-flow-scripts and its own Tcl
hooks. It accepts 64-byte lines of four queue elements from the mesh bridge, validates
each element against its producer port's configuration, and stores the valid ones in
256 hardware queues held in 32 single-port SRAMs, from which eight drain ports feed the
scheduler. The top level `enq_top` is an L-shaped block with eight copies of the
hardened slice `enq_slice`, each owning 32 queues and four `fakeram_256x128` banks.

![Routed slice](runs/pictures/enq_slice_routed.png)

The design is **not signed off**. The slice was taken through scan, its clock tree,
routing, GDS, a scripted repair on its routed database and a full `signoff run` in the
first pass (SIGNOFF FAIL: slack and slew open, recorded in runs/signoff.csv, every other
check passing). The second pass rebuilt both levels from synthesis with the calibrated
layer table and the slice's new stage margins. The slice was routed again (sign-off by
groups: only slack and slew open). The top, placed on views written from the slice's
tree-stage database, was routed globally and for one detailed round, whose database a
stage-bookkeeping fault (now fixed) then removed, so the top has no GDS yet. Its global
route overflows in the seam between the slice rows (runs/top_seam.rst). What failed is listed in signoff/pending and in the run
records. Figures that cross the SRAM rest on its typical view alone and are estimates.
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
| queue clock, slice | 1.1 GHz (909 ps) at SS, 0.63 V, 100 C | first pass, routed and repaired, sign-off: setup -35.3 ps at SS (49 endpoints), hold -29.9 ps at FF (534 input-port registers); DRC 0, LVS clean. Second pass, routed (flow's OpenRCX report): setup -38.8 ps (35 endpoints), hold -15.8 ps SS and -18.3 ps FF | runs/slice_eco.rst, runs/slice_calibration.rst |
| queue and fabric clocks, top | 1.1 GHz and 800 MHz at SS | second pass, on the slice's tree-stage views: placed -172.5 ps; after the tree -171.2 ps setup, -63.9 ps hold at FF; on global-route parasitics -1,751.5 ps, where a detoured trunk net brings clk_q to 2,152.7 ps | runs/top_seam.rst |
| throughput, lines to different slices | 1 line per cycle | 1.000 | bench run `spread` |
| throughput, uniform random traffic | at least 0.8 lines per cycle | 1.000 | bench run `random_workload` |
| write latency without contention | at most 8 cycles | 7 (slices 0, 2, 4 and 7) | bench run `latency` |
| bench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 mutants; 90% of lines and branches | 12 of 12 runs; slice 29 of 30 and 20 of 20, top 30 of 30 and 19 of 20 (the two left equivalent by a written argument); 100% and 100% at both levels | runs/mutants.rst, CI |
| scan shift through every chain | every bit of every chain | slice final netlist: 7,579 flops, PASS; top after its tree with the slices' final netlists: ten chains (8 x 7,579, 15,762, 49), PASS; 74 crossing receivers of the top are on no chain | `make scan-shift-slice`, `make scan-shift-top` |
| four-state reset run | no control output unknown after reset | PASS: 700 clk_q and 508 clk_f edges with traffic, each reset alone in mid-traffic | `make xcheck` |
| skew and insertion across the hierarchy | at most 100 ps and 600 ps | after the top's tree (first pass, routed slice's views): registers and slices from 808 to 869 ps at SS; second pass: top registers at a mean of 794.7 ps, latest 861.3 ps; insertion not met | runs/top_route.rst, runs/top_seam.rst |
| slice utilization | 54% | core sized at 54%; 60% after global route with repair and hold buffers | runs/slice_route.rst |
| SLVT share | at most 35% of instances | second pass: slice 17.5% (routed), top 0% (placed), 14.9% over the chip | `make checks-slvt` |
| channels between slices | at most 12 um | 10 um channels, 12 um seam | doc/plan.rst, Floorplan |
| top global route | no overflow | not met: second pass, CUGR leaves 13,093 units of overflow on 9,398 nets after the tree, the real overflow in the seam (guide map); every strip and channel cut within budget, the seam at 98% | runs/top_seam.rst, runs/top_global_route.rst |
| planned size | slice 24,000 cells, top 30,000 (sign-off allows 1.5 times) | slice 29,796 at synthesis, 38,610 routed; top 44,978 counted cells at synthesis (buffers and ties aside), 22 under the limit | doc/plan.rst, Sizes; runs/top_size.rst |
| static IR drop | at most 2.5% (0.5% slice, 2.0% top) | slice 0.42% (first pass, repaired), 0.478% (second pass, routed); top fed from the plan's bumps, not measured yet | runs/slice_eco.rst, runs/slice_calibration.rst |
| layer RC against OpenRCX | within 5% on the routed slice | not met on the second routed slice: M6 capacitance 14.3% high on 2,486 um of wire; M2 (scaled by 1.068) +4.3%, M3 to M5 within 3.3%, R within 0.1% | `make checks-rc`, runs/slice_calibration.rst |
| stage setup margins | cover 95% of the 1,000 worst endpoints | not met on the second routed slice: 100, 81 and 55 ps covered 79.1%, 84.0% and 89.2% (first pass, 40, 40 and 10 ps: 19%, 52% and 40%); 107, 103 and 68 ps would cover 95% | `make checks-margins`, runs/slice_calibration.rst |

## Sign-off

`signoff run signoff/NAME.toml` is the project's sign-off; only SIGNOFF PASS is signed
off. The project's own scripts cover what it does not judge: the scan shift simulation
(`make scan-shift-slice scan-shift-top`), the four-state reset run in Icarus (`make
xcheck`), and flat timing, utilization and channels, SLVT share and the two correlations
(`make checks`). Open items stand in signoff/pending, one line each. The top's drop is
fed from the bumps of the plan, whose feed points `make -f flow/top.mk top-bumps` writes
to signoff/enq_top.bumps.toml from the top's grid.

Known weaknesses found so far and not yet settled:

- The top's own synthesized netlist passes the size check by 22 cells (44,978 against
  45,000), a margin that a later synthesis can lose. A change that stores the drain
  entries, the repeaters and the F1 line inverted and writes two multiplexers as AND-OR
  gave 38,234 on a copy of the RTL and is not applied (runs/top_size.rst).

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
