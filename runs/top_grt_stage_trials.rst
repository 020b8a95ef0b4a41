Top: layer capacities and hold repair of the global-route stage
================================================================

The twenty-seventh run misses setup on long nets whose wire runs on M2 to M5 in the channels
and strips, and the layer study (runs/top_layer_study.rst) found that M5 and M6 at their full
tracks, with M2 at 0.4, lift those nets but cost about 2,000 hold buffers and leave detoured
nets. These trials ran the global-route stage three times on one tree stage built at the
current flow, and changed nothing else.

The top was built through its tree stage in a work folder of its own (``make -f flow/top.mk
TOP_WORK=... top-slice-view top-synth top-floorplan top-place top-cts``, 8 threads) on slice
views written from the slice's own global route (``top-slice-view`` without hand-off views),
since the slice's rebuild from the committed files was still routing. Its figures are
therefore not those of a top on the signed-off slice's hand-off views. Each trial then ran
``top-grt`` (8 threads) from the same tree stage, the third in a copy of the work folder;
the stage hash kept synthesis to the tree and ran only the global-route stage. Two settings of
the stage were added for the trials (flow/enq_top/config.mk):

- ``TOP_LAYER_ADJUST_GRT``: capacity adjustments of the global-route stage alone, as layer and
  adjustment pairs, applied after the tree stage's own (flow/enq_top/global_route_layers.tcl,
  which the stage's first route and its full reroute source). The tree is balanced and routed
  with the tree stage's settings, so it stays as built.
- ``TOP_HOLD_REPAIR_GRT``: 0 leaves out the stage's hold repair, which runs on the incremental
  routes of the repair, and leaves hold to the repair on the routed database.

Tree stage: 64,739 cells; setup -11.2 ps at SS (3 endpoints) and +222.3 ps at FF; hold -3.5 ps
at SS and -29.3 ps at FF (1,257 endpoints); clk_q mean 540.6 ps at SS at the top's registers.

Figures
-------

All on the handed-on full reroute and its estimate (``grt_stage.rpt``, ``estimate_parasitics
-global_routing``), SS unless named. Long nets are nets with more than 100 um of guides;
detours are nets of at most four pins whose guides exceed 2.5 times their pins'
half-perimeter plus 40 um (``flow/common/guide_layers.py``, run on each stage's database and
guides).

=======================================  =====================  =====================  =====================
figure                                   committed              M2 0.4, M5 and M6 0    the same, without
                                         settings               with hold repair       the hold repair
=======================================  =====================  =====================  =====================
setup SS, worst (endpoints)              -1,168.4 (84)          -597.1 (100)           -71.9 (97)
setup SS, total                          -18,089.3              -3,768.5               -1,318.1
setup FF, worst (endpoints)              -289.7 (18)            -254.1 (6)             +153.0
hold SS, worst (endpoints)               -13.0 (2)              +9.1                   -1.5 (1)
hold FF, worst (endpoints)               -24.0 (6)              -21.0 (239)            -40.8 (1,311)
hold buffers of the stage's repair       1,005                  1,695                  none
cells                                    65,917                 66,494                 64,799
CUGR wire overflow, first route          5                      3                      3
CUGR wire overflow, full reroute         14                     1                      0
long nets, M2 / M3 / M4                  24.7 / 18.1 / 19.4%    15.2 / 13.8 / 19.9%    15.2 / 13.7 / 20.0%
long nets, M5 / M6 / M7                  9.9 / 6.8 / 21.1%      16.6 / 15.9 / 18.6%    16.7 / 16.0 / 18.5%
detoured nets                            20                     6                      0
track budget (75% of derated capacity)   pass                   pass                   pass
clk_q mean at the registers, SS          549.7 ps               542.7 ps               543.9 ps
=======================================  =====================  =====================  =====================

Committed settings
------------------

The worst endpoint is the scan input of ``g_port[7].u_drain.g_entry[6].word[23]``, whose
data come from the next flop of the chain through 44 hold buffers in a row (2,577.3 ps of
arrival). The stage's hold repair began with that pin at -729.4 ps on the incremental routes
of its repair and ended it at -711.9 ps, having inserted 1,005 buffers in all; on the full
reroute the same pin holds by +797.0 ps at FF and +1,576.1 ps at SS (a probe session on the
stage's database). The misses that the repair chased exist only on the incremental routes,
which the stage does not hand on, and its buffers then cost setup on the full route: 7 of the
84 failing endpoints run through one of them, among them the worst. The D pins of the same
entry (-978.5 and -959.8 ps) are fed by 15 of port 7's drain input nets (``in_data`` and
``in_qid``) that run 583 to 655 um of guides on pins 82 to 95 um apart:
15 of the table's 20 detours. The twenty-eighth run, with the same settings on the hand-off
views, read -725.0 ps on port 7's ``out_data[86]``.

With M5 and M6 at their full tracks and M2 at 0.4
-------------------------------------------------

The long nets move as in the layer study's trial: 16.6% of their wire on M5 and 15.9% on M6.
The stage's hold repair found 1,695 endpoints, the worst ``u_slice2/in_port[0]`` at -23.2 ps,
all at the slices' inputs, and inserted 1,695 buffers; the repair's incremental routes then
read -28.6 ps of setup and +9.2 ps of hold. On the full reroute setup reads -597.1 ps at SS on
port 4's ``arrival_word[61]``, and the next five endpoints (-443.2 to -258.7 ps) are the same
port's ``arrival_word`` bits; after them the worst is ``stall`` at -80.4 ps. Their nets are
the 6 detours: port 4's drain nets from ``u_slice4``'s ``dr_data`` pins to hold buffers of
the stage at x 588 to 590 um, y 272 um, north of the slice, with 609 to 623 um of guides on
pins 42 to 59 um apart, and one net between two such buffers (629 um on 35 um). This is the
failure of the layer study's trial, with port 4's drain in place of E2's.

The same, with the hold repair left out
---------------------------------------

The repair's incremental routes read -28.6 ps of setup and -23.2 ps of hold, and the full
reroute handed on -71.9 ps at SS, on port 7's ``out_data[104]`` and its neighbours, the north
repeater's ``out_data[489]`` and clock gate enable, and port 5's drain. Setup is met at FF.
The long nets carry 16.7% of their wire on M5 and 16.0% on M6, 32.7% together against 16.7%,
and no net is detoured. The full reroute leaves no wire overflow, and the track budget passes
in every strip and channel. Hold misses at FF on 1,311 endpoints, by 40.8 ps at most and
9,692.7 ps in all; the tree stage left 1,257 endpoints at -29.3 ps.

Adopted
-------

The flow takes the third setting (flow/enq_top/config.mk): ``TOP_LAYER_ADJUST_GRT`` is
``M2 0.4 M5 0 M6 0`` and ``TOP_HOLD_REPAIR_GRT`` is 0. Of the three it alone hands on a route
with no overflow, no detour and setup within 71.9 ps, the condition for a detailed route. Its
1,311 hold misses at FF go to the repair on the routed database, which places and routes its
buffers on the detailed route and its extraction; the detour test of that repair takes up a
net that its buffers draw around. The hold repair of the stage stays in the flow behind
``TOP_HOLD_REPAIR_GRT=1``.

Not run
-------

Detailed routing, extraction and sign-off of any of these routes; the routed database's
repair of the 1,311 hold misses; the same trials on the signed-off slice's hand-off views;
the guide map of these routes; whether the figures repeat, since each setting ran once.
