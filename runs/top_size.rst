Top: cell count against the size limit
=======================================

Sign-off's size check counts the cells of the top's own synthesized netlist, buffers and
tie cells aside, against 1.5 times the planned 30,000. On the netlist synthesized in the
second pass (on the slice's tree-stage views) it passes by 22 cells::

    signoff run signoff/enq_top.toml --only size -j 2 -D slice_views=build/enq_top/slice_view
    pass cells: 44978 cells (at most 45000), buffers and ties aside; 30000 planned
    figures: synth_cells=48098 logic_cells=44978 registers=15889

The earlier figure of about 47,500 counted the whole netlist with its buffers, so the
pending row kept for it is removed. Between syntheses whose RTL differs elsewhere,
unchanged units moved by about 100 cells, so the margin is thin.

Where the cells go
------------------

Each logic cell was given to the unit whose registers or ports it drives (a script on the
synthesized netlist, whose total equals the check's 44,978):

=================  ==========  ===========  ======  ===========  =========  =======
unit               flops       clock gates  AND-OR  other logic  inverters  counted
=================  ==========  ===========  ======  ===========  =========  =======
front end          2,133       2            2,320   3,503        1,118      9,076
drop counters      528         16           584     1,837        36         3,001
overflow counters  976         16           1,084   4,464        299        6,839
configuration      928         32           1,093   2,123        115        4,291
bus repeaters      1,064       2            0       41           1,581      2,688
drain buffers (8)  9,952       64           3,356   2,609        2,211      18,192
notification       288         0            0       32           288        608
reset stages       20          0            1       1            5          27
shared             0           0            0       25           231        256
total              15,889      132          8,438   14,635       5,884      44,978
=================  ==========  ===========  ======  ===========  =========  =======

The drain buffers' flops follow from the specification (eight credits in seven entries and
the output register, and the arrival register). Most of the 5,884 inverters follow from the
kit's scan flop, which has only an inverted output, so an inverter is left wherever a
register drives another register, a port or a slice pin directly. The configuration read
multiplexer (2,945 cells) and the front end's queue-type lookup (3,214) are binary
multiplexer trees as the RTL writes them. ABC_AREA = 1 (47,333) and hierarchical
synthesis (46,497) made the count larger.

A change for the next RTL revision
----------------------------------

Three changes were synthesized with the flow's script on a copy of the RTL:

- the drain entries and output register, the bus repeaters' payload and the F1 line held
  inverted, so that neither side of each register needs an inverter (41,401 cells);
- the configuration read as an AND-OR over the decoded address (43,207);
- the queue-type lookup as an AND-OR over the decoded queue number (43,600).

Together they gave 38,234 cells, with the same 15,889 flops and 7,372 um2 of cell area
against 7,887. The bench passed 12 of 12 runs on that copy (throughput 1.000 on both
traffic patterns, write latency 7), and a Yosys equivalence proof of each changed module
against the current RTL passed (it treats every clock gate as open, which holds because the
gating is the same in both). On the synthesized netlists without wires at SS, the
type-lookup path lost 27 ps of its 336 ps of slack and the other changed paths moved by
7 ps or less.

The change is not applied. The RTL is frozen and the check passes, and applying it would
start the top again from synthesis. Mutants, coverage, gate simulation, the four-state run,
scan shift and the sign-off logic checks were not run on it, and it was not placed.
