Slice: clock buffers spread over the rail segments
===================================================

The recorded sign-off of the repaired third-pass slice failed on the static drop alone: VSS
0.558% against 0.5% under three SLVT leaf clock buffers on one rail segment between two M5
straps. The repair stage (``flow/enq_slice/eco.tcl``) now moves every clock buffer that shares
a rail segment with an earlier one to a free site four or more rows up or down. This record
is its first route and the checks run on it.

Route built again
-----------------

The build cache was empty, so the slice was built again from the committed files on 7 threads
(``make -f flow/slice.mk slice-place slice-cts slice-grt slice-route slice-final``, run of
2026-12-22). Every figure equals the third pass: routed with 0 violations in 89 min of
detailed routing, setup -11.3 ps at SS on 64 endpoints, hold +21.6 ps SS and +4.9 ps FF,
38,870 cells, clock mean 258.1 ps at SS with a skew of 36.1 ps
(``build/enq_slice/final_stage.rpt``).

Repair stage
------------

``make -f flow/slice.mk slice-eco`` on 4 threads: 10 buffers for slew, then the setup repair,
then 273 of 879 clock buffers moved to rail segments of their own; the moved cells' nets were
routed again (``build/enq_slice/eco_stage.rpt``, flow report on OpenRCX):

=====================  ===========================  ===========================
item                    third pass, repaired         this route
=====================  ===========================  ===========================
setup, SS               +0.4 ps                      -3.3 ps, 29 endpoints
hold, SS                +22.6 ps                     +2.6 ps
hold, FF                +4.5 ps                      -16.8 ps, 108 endpoints
clock mean, SS          258.1 ps                     261.7 ps
register skew, SS       36.1 ps (before repair)      47.4 ps
register skew, FF       25.5 ps (before repair)      40.3 ps
=====================  ===========================  ===========================

The FF hold misses are scan paths from one register's QN to the next one's SI, whose capture
clock now arrives up to 40 ps after the launch clock (157.6 against 197.2 ps at the worst);
the setup misses are input ports into the ``s0_data`` registers, as before. The stage moves the
clock buffers after its timing repair, so no repair saw the moved tree.

Static drop
-----------

``signoff run signoff/enq_slice.toml --only ir`` on this route: VDD 0.47% and VSS 0.48%
against 0.5%, both passing (worst 3.26 and 3.33 mV); the check then asks for the pending row
``enq_slice:ir`` to be removed. Spreading the clock buffers cures the drop.

Sign-off's timing on this route (``signoff run signoff/enq_slice.toml --only
slack,electrical,clocks``): setup -2.8 ps at SS on 20 input-port endpoints (``in_data`` to
``s0_data``); hold -16.8 ps at FF on 108 endpoints and -9.9 ps at TT on 9, the scan paths
above, in both modes; electrical passes, 13 of 13 items. The pending row ``enq_slice:ir``
gives way to ``enq_slice:slack``.

Open
----

- Move the clock buffers before the timing repair and let the hold repair see the moved tree
  (the stage times on the route's extraction, which does not follow a moved cell's nets), then
  route and sign off the slice in full with ``--record``.
- The slice's views for the top are still written from its global route.
