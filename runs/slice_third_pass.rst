Slice: third pass
=================

The third pass of ``enq_slice`` took the clock pin to the middle of the north edge, SLVT
BUFx12 cells for its tree, a minimum input delay of 30 ps from the top in both modes, the
layer table's M6 capacitance scaled by 0.875 to OpenRCX, stage margins of 110, 105 and
70 ps, and the dont-use list in the placement repair's session. It ran from synthesis to
GDS with ``make -f flow/slice.mk slice-place slice-cts slice-grt slice-route slice-final`` on
7 threads.

The placement stage ran twice: its repair hook was changed after the run had recorded its
inputs, so the bookkeeping removed the first result when the tree stage began. Both runs
used the same hook.

Figures
-------

Each stage's report times both corners on the flow's parasitics (placement estimate,
global routes, OpenRCX for the final stage).

=========================  ===========  ===========  ===========  ===========  ====================
figure                      placed       tree         global       routed       second pass, routed
                                                      route
=========================  ===========  ===========  ===========  ===========  ====================
setup at SS (ps)            +40.6        +24.3        -8.5         -11.3        -38.8
endpoints failing at SS     0            0            48           64           28
hold at SS (ps)             +22.2        +10.3        +15.6        +21.6        -14.5
hold at FF (ps)             -16.3        +9.7         +9.6         +4.9         -17.7
clock mean at SS (ps)       ideal        280.0        288.4        258.1        not compared
register skew at SS (ps)    ideal        29.0         30.4         36.1         not compared
cells                       29,829       38,031       38,870       38,870       not compared
SLVT share                  17.8%        17.6%        18.8%        18.8%        17.5%
=========================  ===========  ===========  ===========  ===========  ====================

Hold at the input-port registers, which missed by up to 17.7 ps at FF in the second pass,
is met at every stage from the tree on, with the 30 ps budget that the top now carries. The
tree with the clock pin on the north edge and SLVT buffers gave a mean of 258.1 ps at SS
once routed, near the plan's 250 ps.

Detailed routing ended with no violation after seven rounds (14,625, 2,631, 1,982, 53, 1,
1, 0) in 1 h 29 min, against 2 h 05 min in the second pass. Stage times: global placement
6 min 33 s, tree 19 min, global route with its repair 24 min, final report 4 min.

The routed netlist passes the cell-list check (``make -f flow/checks.mk checks-cells`` with
``CELLS_NETLISTS`` naming it). It contains no cell off the production list, and only clock
cells on the clock nets (1,509 buffers and inverters and 15 clock gates). The second pass's
routed netlist had 71 lowest-drive buffers from the placement repair.

Sign-off of the route before repair
-----------------------------------

``signoff run signoff/enq_slice.toml -D variant=base -j 4`` on this route (not recorded)
found slack open on setup alone, -10.1 ps at SS on 41 endpoints (``in_data[399]`` to
``s0_data[399]``), with every hold item met at SS, TT and FF. Electrical fails on slew
(119, 109 and 194 pins over 320 ps at SS, TT and FF, worst 391.8 ps at SS), as the second
pass's route did before its repair. Lock, design, size, structure, equivalence, placement,
macros, grid, routing, LVS, parasitics, corners, crossings, bench, coverage, clocks, sdc
and rtl pass. The run had not finished its DRC, drop and remaining checks when this record
was written.

Repair stage
------------

The repair stage (``make -f flow/slice.mk slice-eco`` on 4 threads, its detailed route
1 h 24 min) inserted 10 buffers for slew on the routed estimate and resized 66 cells (63 of
them a threshold-voltage swap), and the changed nets were routed again to no violation
(149, 128, 0). The flow's report on OpenRCX:

=========================  ==============  ==============
figure                      routed          repaired
=========================  ==============  ==============
setup at SS (ps)            -11.3           +0.4
endpoints failing at SS     64              0
hold at SS / FF (ps)        +21.6 / +4.9    +22.6 / +4.5
cells                       38,870          38,880
SLVT share                  18.8%           19.0%
=========================  ==============  ==============

A full sign-off run of the repaired slice (``signoff run signoff/enq_slice.toml -j 8``)
reported, before it was stopped::

    PASS  electrical   13 of 13 items passed, 280 s
    PASS  parasitics   3 of 3 items passed, 281 s
    PASS  corners      11 of 11 items passed, 296 s
    FAIL  slack        36 of 37 items passed, 298 s
            fail pending/*: nothing fails under the pending row enq_slice:slack: remove the row
    PASS  crossings    2 of 2 items passed, 320 s

Every setup, hold, pulse-width and slew item of both modes and all three corners passed.
The slack check failed only because the pending row for the slice's slack no longer had a
miss under it. The row was removed and the full run started again at the end of this
pass. Its first checks read::

    PASS  parasitics   3 of 3 items passed, 224 s
    PASS  electrical   13 of 13 items passed, 226 s
    PASS  slack        36 of 36 items passed, 232 s
    PASS  corners      11 of 11 items passed, 235 s
    PASS  crossings    2 of 2 items passed, 261 s

together with lock, placement, grid, size, structure and design. That run did not finish.

Recorded sign-off of the repaired route
---------------------------------------

``signoff run signoff/enq_slice.toml -j 7 --record`` on the repaired route fails on the
static drop alone::

    FAIL  ir           1 of 2 items passed, 1611 s
            fail drop/VSS: 0.55771 % (at most 0.5), 3.9 mV at clkbuf_leaf_207_clk_q_regs (25.65, 5.94)
    SIGNOFF FAIL enq_slice (not signed off): 27 passed; failed: ir; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Every other check passes, DRC, LVS, mutants, gate simulation and power (47.8 mW) among
them. Setup slack is +0.6 ps and hold slack +4.5 ps. Only 13 nodes exceed the limit, all on
the VSS rail at y 5.94 um between x 23.7 and 26.1 um. Three leaf buffers of the input
registers' clock (``clkbuf_leaf_206``, ``207`` and ``209``, BUFx12 SLVT) sit in one row
there within 4 um, between two VSS straps on M5 5.4 um apart, beside hold buffers of the
input ports. The second pass's slice, whose tree used RVT buffers, read 0.48%. Of the
slice's 879 clock buffers, 269 share a rail segment (a row rail between two M5 straps)
with another.

The flow's own drop analysis (``analyze_power_grid`` on the same database, with the tool's
default activity) puts the worst VSS node elsewhere (0.36% at (47.8, 44.8)), since it does
not see the bench's activity at the input registers. The repair stage therefore moves
every clock buffer that shares a rail segment with another to a segment of its own, four
or more rows away, and routes its nets again (``flow/enq_slice/eco.tcl``).

The RC and margin correlations on this route are recorded in Slice: layer table and stage
margins for the next pass (Third pass).
