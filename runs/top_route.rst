Top: first pass to GDS
======================

The top was rebuilt from synthesis on the routed slice's hand-off views and taken through
its clock tree, global and detailed routing, fill and GDS, on 8 threads. Timing is at SS
with 5% OCV unless a corner is named.

Slice views
-----------

The earlier top runs, recorded in the placement, clock-tree and global-route records, read
slice views written from the slice's first clock tree, not from the routed slice. The
routed slice's LEF places pins differently (the first that differ, on the east edge, lie
0.53 um higher), its slow view has 283.3 ps of clock insertion against 201.6 ps, and the
earlier views had no GDS to merge. A top routed to the old pins would have opened every one
of those nets once the routed slice's GDS was merged, so its route was stopped and the top
rebuilt after ``make -f flow/top.mk top-slice-view``, which copies the routed slice's LEF,
Liberty and GDS. The stage bookkeeping rebuilt synthesis and everything after it, since the
views' content is part of every stage's inputs. ``make signoff`` runs ``top-slice-view``
first. The slice's later repair (Slice: repair on the routed database) keeps its pins, and
this top carries the views from before it.

Stages
------

=====================================  ==================  ==================
figure                                 earlier views       routed slice views
=====================================  ==================  ==================
placed cells (sequential)              about 54,000        54,559 (16,021)
placed setup WNS (ps)                  -238.5              -167.9
tree: registers and slices (ps)        775 to 874          808 to 869
tree: delay stages, hold buffers       not recorded        499, 11,584
tree: setup WNS, TNS (ps)              -307.5, -29,999     -186.0, -5,135
tree: hold WNS, SS and FF (ps)         -173.8, -151.3      -4.2, -62.2
global route: CUGR overflow            13,045 on 9,803     13,778 on 8,992
global route: setup WNS, TNS           -2,062.7 ps, -243   -2,716.4 ps, -141
                                       ns                  ns
global route: hold WNS, SS and FF      -161.5, -137.2      -199.9, -234.9
seam at W2 (share of its budget)       99%                 98%
=====================================  ==================  ==================

.. image:: pictures/enq_top_placed.png
   :width: 60%

The picture shows cell density of the placed top on these views. Placement took 10 min
19 s, the tree 16 min and global routing 14 min 22 s. On the global route's parasitics
528 endpoints fail setup, led by the arrival registers of port 5 (-2,716 ps), the overflow
event register of the front end (-2,639 ps) and ``nt_qid`` (-2,206 ps), on nets that CUGR
detoured around its overflow. Holding the north drains' arrival registers beside their
slices, tried against this run, made the route worse, as recorded in Top: north-row drain
registers held at placement (trial).

Detailed routing
----------------

The first round of the detailed router took 1 h 40 min on 8 threads (26.9 GB) and ended
with 18,914 violations. The second round had done a tenth of its work with 16,681
violations after 15 min, so six rounds would have run far past a working day::

    [INFO DRT-0199]   Number of violations = 18914.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 16681 violations.
        elapsed time = 00:15:06, memory = 26868.95 (MB).

That route was stopped, and the flow now stops after the first round while global routing
overflows, so that the top reaches GDS and sign-off with its violations listed. The
router counts its rounds from 0 and runs the last one named. With
``DETAILED_ROUTE_END_ITERATION = 1`` it ran the first round again (the same 18,914
violations, about 1 h 35 min) and went on into the second, so it was stopped once more and
the setting is now 0. Detailed routing with this overflow and a setup miss of 2.7 ns on the
global route goes against the flow's own rule, and is done only so that the first pass
has a GDS.

The last route, the final stage and the top's sign-off run were started on 11 threads by
the flow's own makefile (``NUM_CORES=11``, stage bookkeeping bypassed), to reach GDS
sooner. A database made this way is not what ``make top-route`` at 8 threads repeats, and
the bookkeeping rebuilds the route at the next ``make``.

Sign-off so far
---------------

The top's function checks ran on their own while the route ran (``signoff run
signoff/enq_top.toml --only lock,design,bench,coverage,mutants``, 2 cores): lock, design,
bench (16 of 16 items), coverage (100% of 596 lines and 161 branches) and mutants (30 of
30, and 19 of 20 in control logic) pass. The route's single round, the final stage and the
other sign-off groups (timing, layout and logic with ``--record``; power, drop and gate
simulation; LVS; DRC) had been started but had not finished when this record was written,
so the top has no GDS, no hand-off views, no routed picture and no flat timing yet.

Second pass
-----------

In the second pass the top was placed on views written from the slice's tree-stage database
and routed globally as recorded in Top: the seam at global route. Its single
detailed-routing round (``make -f flow/top.mk top-route``, 8 threads, beside the slice's
route on 7) took 2 h 10 min and 27.4 GB and ended with 18,111 violations (18,914 in the
first pass)::

    [INFO DRT-0199]   Number of violations = 18111.
    Elapsed time: 2:09:55[h:]min:sec. CPU time: user 48757.31 sys 1726.12 (647%). Peak memory: 27401552KB.

The final stage was then started with the routed slice's GDS copied beside the top's slice
views. The stage bookkeeping counted the GDS lists of the merge as inputs of synthesis,
which the flow's variable table describes without a stage, so it removed every result of
the top from synthesis on, the routed database among them, and the final stage was
stopped. The GDS lists now belong to the final stage (``flow/common/stage_hash.py``). The
second pass therefore has no routed top, GDS, views or sign-off run either.

Third pass
----------

The third pass placed the top on the hand-off views of the second pass's routed slice
(before its repair stage), without the seam hold (Top: the seam at global route), and took
it to GDS on 8 threads. The single detailed-routing round ended with 18,634 violations::

    [INFO DRT-0199]   Number of violations = 18634.
    Elapsed time: 1:27:08[h:]min:sec. CPU time: user 36467.61 sys 1523.13 (726%). Peak memory: 27713832KB.

The final stage then stopped in the flow's final report, which deletes every routing
obstruction before it writes the DEF::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

The 30 obstructions of the top are the notch of the L-shaped die, one for each layer, which
odb creates for a polygonal die and never lets go. A hook before the final report
(``flow/enq_top/final_report.tcl``) now leaves system obstructions in place, and the stage
ran through extraction, netlist, DEF and the merged GDS (199 MB). The flow's report on the
OpenRCX extraction, with the slices by their slow and fast views:

=====================================  ===================
figure                                 routed, third pass
=====================================  ===================
setup WNS SS (ps), endpoints           -3,607.0, 1,300
hold WNS SS / FF (ps)                  -394.6 / -361.5
hold endpoints at FF                   3,903
clk_q at registers, mean (ps)          778.6
clk_q at registers and slices (ps)     340.2 to 1,090.2
cells (buffers)                        70,090 (23,674)
=====================================  ===================

The worst setup path leaves ``u_rep_north.out_data[317]`` through an INVx3 whose net takes
3,777 ps, one of the nets that the round left with violations. The clock pins of N1 and N2
now arrive at 319 and 345 ps, where the tree stage put every slice pin at 515 ps or later,
as explained in Top: queue-clock insertion across the hierarchy. The trunk nets were
estimated as signal nets, so once routed the north slices arrive early against the delay
chains that were sized for them. The hand-off views of the routed top were written one
corner a session (``make -f flow/top.mk top-views``), and the routed picture is drawn from
the final DEF.

.. image:: pictures/enq_top_routed.png
   :width: 60%

