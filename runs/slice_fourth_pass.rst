Slice, fourth pass: the repaired replay path at REPLAY_DEPTH 4
===============================================================

The slice's replay path was repaired for two throughput faults that the bench runs
``spread`` and ``same_queue`` now check. A replay head that follows another lane's ready
head, and a new element that follows a replay head sure to be written, are written in the
same cycle, and ``REPLAY_DEPTH`` went from 2 to 4 (the plan, Order and Sizes). This is the
first layout of that RTL, built with ``make -f flow/slice.mk slice-place slice-cts
slice-grt`` on 7 threads (run of 2026-12-24), in the third pass's floorplan and flow. It was
synthesized from the RTL of commit 5a22a56; ``enq_bank_arb.sv`` was rewritten afterwards in
form only, so that Icarus elaborates it, and this pass was not run again on that text.

Synthesis
---------

The first form of the chaining compared slots directly and cost about 205 ps of wire-free
slack at synthesis. The delivered form records, for each replay entry, the lane and place
of the element before it, so the chain is known from registers.

=====================  ======================  ======================
figure                  third pass (depth 2)    fourth pass (depth 4)
=====================  ======================  ======================
cells at synthesis      29,796                  35,828
area at synthesis       10,158.6 um2            11,038.6 um2
=====================  ======================  ======================

Figures by stage
----------------

Each stage's report times both corners on the flow's parasitics (placement estimate,
then global routes). An earlier form of the same change placed at -111.5 ps on 1,065
endpoints, and the tree stage's repair started from -282.2 ps at a replay entry's
clock-gate enable. That run was stopped in the tree stage and the form replaced.

=========================  ===========  ===========  ===========  ======================
figure                      placed       tree         global       third pass, global
                                                      route        route
=========================  ===========  ===========  ===========  ======================
setup at SS (ps)            +12.4        -26.1        -24.1        -8.5
endpoints failing at SS     0            4            4            48
hold at SS (ps)             +22.5        +12.9        +12.5        +15.6
hold at FF (ps)             -16.1        +9.7         +9.7         +9.6
clock mean at SS (ps)       ideal        292.4        not read     288.4
register skew at SS (ps)    ideal        34.8         not read     30.4
cells                       35,822       45,989       46,198       38,870
SLVT share                  14.4%        15.7%        17.2%        18.8%
=========================  ===========  ===========  ===========  ======================

The four failing endpoints after the tree are the input ports ``in_valid[0]`` to
``in_valid[3]`` into ``s0_valid``: the launch is referred to the mean clock arrival
(321.3 ps at the global route) and these registers are clocked at 272.7 ps, so the input
budget loses about 49 ps. The third pass missed on the same kind of input path and closed
it in its repair stage. The global route leaves no overflow on any layer (CUGR report:
M2 40.5%, M3 52.7%, M4 21.2%, M5 27.5%, M6 0.9%).

The placed slice (``make -f flow/slice.mk slice-image``), with the SRAM columns on both
sides and the standard cells between and above them:

.. image:: pictures/slice_fourth_pass_placed.png

Core use
--------

``make -f flow/slice.mk slice-check-floorplan`` fails on this pass. The core is 60.1%
used after global placement and 60.9% after the placement repair, against the 54% of the
requirements (the check allows 4 points). The outline was sized at 54% for depth 2 and is
frozen. Depth 3 would save half of the added replay entries but measured 0.996
lines per cycle on spread traffic with one lane a line to one queue, and depths 1 and 2
miss the figure further (the plan, Sizes).

Not run
-------

Detailed routing was started (``make -f flow/slice.mk slice-route slice-final``, 7 threads)
and stopped 80% into its second optimization round (1,978 violations) after 47 minutes, so
there is no routed database. The final stage, the two repair rounds, the hand-off views and
``signoff run`` were not run on this pass. The slice's
recorded SIGNOFF PASS (runs/slice_rail_spread.rst) is of the depth-2 RTL.
