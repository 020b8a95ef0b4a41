Slice: repair on the routed database
====================================

The repair stage starts from the routed slice (``base/6_final.odb``) and its OpenRCX
extraction, and is run with ``make -f flow/slice.mk slice-eco`` on 4 threads. It repairs slew
and setup with the resizer against the extracted parasitics, legalizes the new and resized
cells with every other cell locked, takes up the wires of the nets that must be routed again,
and runs the detailed router incrementally. The flow's final report and GDS then run as
``FLOW_VARIANT=eco``. Hold is not repaired in this stage, since the misses are at the
input-port registers and a hold buffer there costs about twice its FF gain in SS setup.

Repair
------

The resizer worked from the SPEF of the base run, so the new buffers' nets carry no wire
parasitics until the final extraction. Its own figures:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``repair_design``
     - 5 slew violations found, 4 buffers inserted on 5 nets
   * - ``repair_timing -setup``
     - WNS -48.5 to +1.0 ps, TNS -1,098.8 to 0 ps (77 endpoints); 23 cells resized (6 up,
       17 VT), 4 buffers, 2 clones, 4 pin swaps
   * - legalization
     - 29 cells changed, 10.7 um moved in all, 4.7 um at most
   * - wires taken up
     - 146 nets, 72 on changed cells and 74 that meet a pin on a gcell line

DRT-1231 in the incremental route
---------------------------------

The earlier version of the stage stopped twice in the third round of the detailed router:
::

    [INFO FLW-0950] 64 cells changed, 3353 nets rerouted
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_bank_arb.gen_lane\[2\].u_replay.head_data\[78\]$_DFF_P_/SI does not have access point

The pin is the SI of an SDFHx1, which has an M2 shape from x = 44.909 to 45.032 um. Its net
(``net6759``, driven by ``hold6768``) was not changed by the repair, and its wire from the
base route reaches the pin with an M2 segment that ends at x = 45.030 um. That is exactly a
gcell line (79 x 570 nm). The router's worker boxes are aligned to gcells and shift from
round to round, and in the third round one of them starts on that line. The worker finds
the wire end inside its box and counts SI as a pin of the net, but every access point of SI
lies west of the line, outside the box, and the router stops. Pin access itself was
complete (no pin without an access point), and no cell next to the flop was new or moved.
Its neighbours are the NAND2x1 ``_32722_`` and a DECAPx4 filler. The wire was most likely
left by one of the base route's last rounds, after which no box started on that line, so
the base route did not hit it.

Fix
---

Before the route, ``flow/enq_slice/eco.tcl`` now decodes every kept signal wire and takes up
each net whose wire meets one of its own pins exactly on a gcell line, so that the router
connects it again at an access point. On this database there are 74 such nets, ``net6759``
among them. The earlier teardown of every net within 2 um of a changed cell (3,353 nets) was
dropped, and only the nets of new, resized and moved cells are taken up. The first round of
the router then ended with 1,521 violations instead of 8,238.

Results
-------

Both columns are ``signoff run signoff/enq_slice.toml``, the first on ``base/6_final`` and
the second on ``eco/6_final`` (run with ``--record``, which wrote runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - figure
     - before (base)
     - after (eco)
   * - setup WNS, func, SS
     - -48.5 ps
     - -35.3 ps
   * - setup, endpoints and TNS, func, SS
     - 77, -897.1 ps
     - 49, -652.2 ps
   * - hold WNS, func, SS / TT / FF
     - -15.4 / -24.7 / -29.6 ps
     - -15.9 / -24.7 / -29.9 ps
   * - hold endpoints, SS / FF
     - 348 / 534
     - 386 / 534
   * - slew over 320 ps, SS / TT / FF
     - 60 / 58 / 86 pins, worst 404.5 ps
     - 74 / 67 / 94 pins, worst 399.3 ps
   * - router violations, DRC deck, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - IR drop, power
     - 0.42%, 46.4 mW
     - 0.42%, 46.4 mW
   * - detailed route
     - 1 h 19 min on 7 threads, 16.3 GB
     - 1 h 39 min on 4 threads (pin access 12 min 40 s, rounds 0 and 1 about 33 min each),
       17.4 GB at most

The verdict is SIGNOFF FAIL, with slack and electrical open (signoff/pending) and every
other check passing or not applicable. The run's record check failed only on the pending
row kept for the missing record, which has since been removed.

What is left
------------

Setup improved by 13 ps and lost 28 endpoints, but the bank arbiter's write-data path still
misses (``head_queue[4]`` to ``ram_wdata[208]``). Hold at the input-port registers was left
alone, as planned. The routed top still carries the views of the slice before this repair.

Slew got worse. Every pin over the limit is a load of one of four nets, three of them
driven by the BUFx16f repeaters that the stage itself inserted. An OpenROAD session set up
as the stage is, with the extraction read per corner, gives exactly sign-off's slews
(386.1 ps at SS and 399.3 ps at FF at ``_29406_/B1``), so the corner, Liberty, derates and
parasitics are not the cause. ``repair_design`` takes the failing nets from the extraction
but places repeaters by its own Steiner estimate, and on these wide multiplexer selects
that estimate is far low:

==================================  =========
slew at ``_29406_/B1`` (net11887)   FF
==================================  =========
Steiner estimate                    154.9 ps
global-route estimate               282.2 ps
extraction, as sign-off             399.3 ps
==================================  =========

The net runs 209 um for a 64 um half-perimeter. The repeaters were placed where the
estimate reached the limit, and their new nets carried no wire parasitics (EST-0027) until
sign-off. On the repaired database ``repair_design`` flags the same four nets but inserts
nothing.

``eco.tcl`` now triples the signal wire resistance for ``repair_design`` alone (the
estimate was 2.6 and 2.3 times low on the two worst nets) and restores it before the setup
repair. In repair-only runs without routing, this put 4 BUFx16f on the four nets of the
repaired database and 5 on five nets of the base, and left no pin over 320 ps on the
estimate. Those counts carry no wire parasitics on the new nets, so they show the trend,
not a pass. The stage has not been routed and extracted with the change. Other settings
were tried in the same way and dropped: a slew margin of 20 ps (21 buffers elsewhere,
net11887 unchanged), a maximum wire length of 40 um (2,460 buffers, 2% more area), and
parasitics from placement (the nets flagged, nothing inserted).

Second pass
-----------

The stage ran again, with the tripled wire resistance for ``repair_design``, on the
second pass's routed slice (``make -f flow/slice.mk slice-eco``, 4 threads, 1 h 22 min in
all, of which 1 h 07 min detailed route, 17.0 GB at most)::

  [INFO RSZ-0034] Found 9 slew violations.
  [INFO RSZ-0038] Inserted 10 buffers in 9 nets.
  [INFO RSZ-0051] Resized 14 instances: 0 up, 0 up match, 0 down, 14 VT
  [INFO DRT-0199]   Number of violations = 0.

79 nets whose wires met a pin on a gcell line were taken up and routed again, and the
router ended clean in its fourth round (1,329, 159, 132 and 0 violations). The full
sign-off run on ``eco/6_final`` (``signoff run signoff/enq_slice.toml --record``):

====================================  ========================  ========================
figure                                second pass, routed       second pass, repaired
====================================  ========================  ========================
setup WNS, SS (ps), endpoints         -38.8, 28                 +1.9, 0
hold WNS SS / TT / FF (ps)            -14.5 / -17.1 / -17.7     -15.5 / -17.8 / -18.2
hold endpoints at FF                  522                       530
pins over the 320 ps slew limit       225 / 198 / 236           none
cells                                 39,227                    39,237
IR drop, power                        0.478%, 47.3 mW           0.481%, 47.3 mW
DRC, LVS, router violations           pass, pass, 0             pass, pass, 0
====================================  ========================  ========================

Setup and slew now pass at every corner, and electrical passes with them. The run's verdict
was SIGNOFF FAIL only because the pending row for electrical had nothing left under it. With
the row removed, the same run gave::

  SIGNOFF OPEN enq_slice (not signed off): 26 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Hold at the input-port registers is the slice's one open item. The top of the third pass
was built on the hand-off views of the route before this repair, since the repair moves no
pin and the top's stages were already running.
