# Ossetta-ENQ

Ossetta-ENQ is the producer-port enqueue front end of a server processor's hardware
queue manager, built in ASAP7 for 1.1 GHz with OpenROAD-flow-scripts and its own Tcl
hooks. It accepts 64-byte lines of four queue elements from the mesh bridge, validates
each element against its producer port's configuration, and stores the valid ones in
256 hardware queues held in 32 single-port SRAMs, from which eight drain ports feed the
scheduler. The top level `enq_top` is an L-shaped block with eight copies of the
hardened slice `enq_slice`, each owning 32 queues and four `fakeram_256x128` banks.

![Placed slice](runs/pictures/enq_slice_placed.png)

The design is **not signed off**. It has been taken through placement at both levels;
clock trees, routing, GDS and the sign-off runs of every group are still to come. The
figures below name the run or check that produced them.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| queue clock, slice | 1.1 GHz (909 ps) at SS, 0.63 V, 100 C | placed: WNS +34.3 ps, TNS 0, ideal clocks (run 6) | runs/slice_placement.rst |
| queue and fabric clocks, top | 1.1 GHz and 800 MHz at SS | placed: WNS -2.8 ps, TNS -4.2 ps, ideal clocks, on the final slice outline | runs/top_placement.rst |
| throughput, lines to different slices | 1 line per cycle | 1.000 | bench run `spread` |
| throughput, uniform random traffic | at least 0.8 lines per cycle | 1.000 | bench run `random_workload` |
| write latency without contention | at most 8 cycles | 7 (slices 0, 2, 4 and 7) | bench run `latency` |
| bench and mutants | every run passes; 26 of 30 and 14 of 20 mutants caught | 12 of 12 runs; slice 29 of 30 and 20 of 20, top 28 of 30 and 18 of 20 | runs/mutants.rst |
| slice utilization | 54% | core sized at 54% from synthesis; 56% after placement with repair buffers (run 6) | runs/slice_placement.rst |
| SLVT share | at most 35% of instances | slice 16.2%, top 0% after placement | runs/ |
| channels between slices | at most 12 um | 10 um channels, 12 um seam | doc/plan.rst, Floorplan |
| planned size | slice 24,000 cells, top 15,000 | slice 29,796 at synthesis (REPLAY_DEPTH 2); top about 47,500 | doc/plan.rst, Sizes |
| top global route | no overflow | not met: 112,979 overflowing edges (first placement), 240,921 with units held in boxes | runs/top_placement.rst |
| skew and insertion across the hierarchy | at most 100 ps and 600 ps | not measured yet (no clock tree) | |
| static IR drop | at most 2.5% (0.5% slice, 2.0% top) | not measured yet | |
| layer RC against OpenRCX | within 5% on the routed slice | not measured yet (nothing routed) | |
| stage setup margins | cover 95% of the 1,000 worst endpoints | not measured yet | |

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed at /opt/signoff) | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts in `$FLOW_HOME`, with the installed asap7 platform | synthesis, floorplan, placement and the later stages |
| Yosys with read_slang, OpenROAD, OpenSTA | run by the flow |
| Verilator | the testbench, through `signoff` |
| rumur (Debian package) | the Murphi models, `make model` |
| Python 3 with PyYAML | flow bookkeeping |

## Use

| Command | What it does |
|---|---|
| `make ci` | the CI checks: function checks and mutants at both levels, beside the slice flow through global placement with its checks and the early constraint checks at both levels; `.ci/run` calls it. A clean run took about 30 minutes (9 passed, 0 failed), against an aim of 20 |
| `make bench` | lock, design and bench checks at both levels |
| `make model` | both Murphi models (about five minutes, outside CI) |
| `make -f flow/slice.mk slice-place` | the slice through placement, into build/enq_slice |
| `make -f flow/top.mk top-place` | the top through placement, into build/enq_top |

Results go to build/, which is never committed. A stage is rebuilt when the content of
its inputs changes, not their dates.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench, reference model and the macro's overwrite model |
| model/ | Murphi models |
| constraints/ | SDC for each level and mode |
| flow/ | technology set-up generator, flow settings and hooks for each level |
| scripts/ | CI runner and the floorplan check |
| designs/, signoff/ | design descriptions and sign-off configurations |
| doc/ | specification, plan and review table |
| runs/ | run table, run records and layout pictures |
