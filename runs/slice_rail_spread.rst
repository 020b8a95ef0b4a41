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

Second round
------------

The repair stage now runs in two rounds, each a variant of its own with its final report and
GDS (``make -f flow/slice.mk slice-rail slice-eco``, ``flow/enq_slice/eco.tcl``):

- ``rail``: setup repair to 0 ps and the clock buffers moved, hold left alone. This is the
  round above. Its result was kept and renamed, not run again: with these settings
  (``ECO_SPREAD = 1``, margins 0 and -1000 ps) the script takes the same steps as before.
- ``eco``: setup and hold repair to 5 ps on the first round's route and OpenRCX extraction,
  where the moved tree and its new wires are seen; nothing is moved (``ECO_SPREAD = 0``). The
  hold margin leaves room for the 4 to 6 ps by which hold inside a block reads worse in flat
  timing than alone, a figure from the sign-off tool's closing notes, not measured here.

Run of 2026-12-22/23 on 4 threads, 91 min for the script (``build/enq_slice/eco.log``): 186
setup endpoints under 5 ps at SS, repaired by 190 threshold-voltage swaps and one resize; 205
hold endpoints under 5 ps, repaired by 211 hold buffers (all on the scan paths' SI pins; the
worst was ``u_inq.entry_data[2246]`` above); 402 cells changed and 836 nets routed again (36 of
them for a wire end on a gcell line); the router's fourth round ended with 0 violations.

Flow report on OpenRCX (``build/enq_slice/eco_stage.rpt``):

=====================  ===========================  ===========================
item                    rail (first round)           eco (second round)
=====================  ===========================  ===========================
setup, SS               -3.3 ps, 29 endpoints        +4.6 ps
hold, SS                +2.6 ps                      +21.8 ps
hold, FF                -16.8 ps, 108 endpoints      +4.3 ps
setup, FF               +68.7 ps                     +69.8 ps
cells                   38,880                       39,091 (SLVT 19.4%)
clock mean, SS          261.7 ps                     261.7 ps
register skew, SS/FF    47.4 / 40.3 ps               48.2 / 40.9 ps
=====================  ===========================  ===========================

Sign-off
--------

``signoff run signoff/enq_slice.toml -j 7 --record`` on the second round (run of 2026-12-23,
26 min; figures in runs/signoff.csv). A first start ended slack on the pending row
``enq_slice:slack`` alone, since nothing failed under it any more; the row was removed and the
run started again. Its verdict::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS enq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  =====================================================
item                    sign-off, second round
=====================  =====================================================
setup                   +5.3 ps at SS (func), +48.5 TT, +69.9 FF
hold                    +4.3 ps at FF, +11.1 TT, +21.8 SS (func and shift)
static drop             0.478% worst (3.35 mV), from the slice's M6 pins
power                   47.87 mW (SRAMs on their typical view: an estimate)
cell area, wire         6,467.3 um2, 324,012 um
=====================  =====================================================

The scan shift on the repaired netlist (``make scan-shift-slice``) passes: one chain of 7,579
flops, every bit shifted as traced. The hand-off views were written from this route, one
session a corner (``make -f flow/slice.mk slice-views``): clock insertion 264.3 ps at SS,
214.3 ps at TT and 187.7 ps at FF (the top's runs so far read 253.1 ps from the slice's
global route).

Own checks on this route
------------------------

- Stage margins (``make -f flow/checks.mk checks-margins``, now on the database that the views
  and their SPEF come from): 110, 105 and 70 ps cover 98.3%, 100% and 100% of the 1,000 worst
  endpoints (slack 3.3 to 64.8 ps at sign-off); 99, 76 and 47 ps would cover 95%. PASS.
- Cell lists on the synthesized netlist and this route's netlist: 0 cells off the production
  list, 0 clock-net misses (15 clock gates, 1,509 buffers and inverters on ``clk_q``). PASS.
- Layer RC (``checks-rc``) reads the route before the repair stage, as before: M6
  capacitance 10.9% under OpenRCX on 2,696 um in 312 nets, FAIL, the pending row
  ``rc_correlation``.

Rebuilt on a new machine
------------------------

The slice was built again from committed files on a machine with an empty build folder, with
``make slice-place slice-cts slice-grt`` and then ``make slice-route slice-final slice-rail
slice-eco slice-views`` (7 threads to the final stage, 4 for both repair rounds). Every stage
report gave this record's figures again: the route before repair -11.3 ps at SS on 64
endpoints, the first round -3.3 ps on 29 with -16.8 ps of hold at FF on 108, and the second
round +4.6 ps of setup at SS, hold +21.8 ps at SS and +4.3 ps at FF, 39,091 cells. The
router's last round on the second round's route ended with no violation. ``signoff run
signoff/enq_slice.toml -j 4`` on that route (not recorded) ended ``SIGNOFF PASS enq_slice: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``.

Open
----

- The top's runs so far were placed on views written from the slice's global route; the
  hand-off views of this route (``make -f flow/slice.mk slice-views``, one session a corner)
  are what the next top pass reads.
