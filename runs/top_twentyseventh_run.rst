Top, twenty-seventh run: the twenty-sixth run's marker causes removed at their source
=====================================================================================

The twenty-sixth run's detailed route levelled off near 500 violations, most of them fixed
geometry (runs/top_twentysixth_run.rst). The twenty-seventh run changes the flow at those
causes and rebuilds the top from its floorplan on the same slice views (the signed-off
fifth-pass slice's hand-off views) with ``make -f flow/top.mk top-place top-cts top-grt
top-route`` on 8 threads (run of 2026-12-25). Synthesis was kept, since its inputs did not
change.

Changes
-------

- West and notch-west pins (``flow/enq_top/pins.tcl``): an M4 pin goes to the nearest track
  whose centre lies at least 0.048 um from a rail (half a wire, half the via stack's M4 shape
  and the M4 spacing), since the M5 straps reach the rails through via stacks whose M4 shapes
  stand at each rail's height. In the run's floorplan none of the 1,045 M4 pins lies within
  0.048 um of a rail.
- Trunk rule (``flow/enq_top/clock_tree.tcl``): ``clock_trunk`` keeps twice the default
  spacing on M2 to M7 but doubles the width on M7 alone. The kit marks M2 to M6 rect-only
  (``LEF58_RECTONLY``), and a wide wire meeting a default-width via or pin there makes an
  L-shaped union: the twenty-sixth run's markers on the trunk nets were boxes 0.024 to
  0.048 um across at the ends and joints of the wide M4 and M5 segments.
- Delay chains (``flow/enq_top/post_cts.tcl``): ``insert_buffer`` gives a new buffer's output
  net the rule of the net it was inserted on, so all 204 nets between delay-chain cells of the
  twenty-sixth run carried the trunk's rule (read from its global-route database). The chains'
  nets now keep the default rule.

Figures to global route
-----------------------

======================================  ======================  ======================
figure, SS unless named                 twenty-sixth run        twenty-seventh run
======================================  ======================  ======================
placed, worst setup                     -3.8 ps                 -2.6 ps
tree, setup (placement estimate)        -21.1 ps                +0.7 ps
tree, hold FF (placement estimate)      -47.8 ps (2,544)        -41.0 ps (2,120)
repair's incremental routes, setup      -135.1 ps               -103.4 ps
CUGR overflow, reroute                  8                       5
guide map: wire overflow (edges)        25 (55), 0 on M7        31 (84), 2 on M7
setup on the handed-on route            -237.7 ps (44)          -506.6 ps (54)
setup SS, total                         -1,413.8 ps             -3,164.0 ps
setup FF                                +15.4 ps                -229.0 ps (4)
hold SS / FF                            +9.0 / -3.1 ps (15)     +10.2 / -5.1 ps (3)
clk_q at the top's registers, mean      566.7 ps                680.6 ps
cells after global route                63,835                  66,176
======================================  ======================  ======================

The tree stage read 304 delay stages (26.0 ps each) and balanced the registers and slices to
581.3 to 632.2 ps on its own global route of the tree, against a latest register of 607.8 ps
behind one gate tap (1,088 sinks) before the chains. The stage times were longer than in the
twenty-sixth run (tree 11 min, global route 20 min) because the top's function checks ran
beside them on 4 cores.

The clock's mean at the top's registers rose by 113.9 ps. The trunk now runs at the default
width on M4 and M5, where the twenty-sixth run's ran at twice the width, which halves a
wire's resistance (M4: 0.018 kohm and 0.17 fF a um at the default width), so each repeated
span of up to 150 um has about twice the wire delay it had. The
trunk's insertion is therefore open again (see below).

Setup on the handed-on route misses on seven detoured nets. Among the nets of at most four
pins, the guides of seven are longer than 2.5 times their pins' half-perimeter plus 40 um:
``g_port[4].u_drain.in_data[13]`` and ``[10]`` (613 um of guides, mostly M3, between E2's
pins and hold buffers placed in the seam above E2), ``g_port[7].u_drain.in_qid[3]``,
``g_port[0].u_drain.in_qid[2]``, and three nets into port 7's ``out_data`` registers
(``net16924``, ``net16925``, ``net16938``, about 530 um of guides on 170 um). The worst paths
are those nets: ``u_slice4/dr_data[13]`` to ``arrival_word[13]`` (-506.6 ps, 1,127.9 ps on the
hold buffer's wire) and port 7's ``out_data[106]`` and ``[107]`` (-493.4 and -382.1 ps, 529.8
and 449.5 ps on the last wire). The guide map's overflow is on M2 (27 units), M3 (1) and M7
(2); the track budget passes in every strip and channel.

Detailed route
--------------

The global route was detailed-routed as handed on (``make -f flow/top.mk top-route``, 8
threads): its overflow was small, and its setup misses come from seven detoured nets, which
a repair on the routed database is to take up (Repair stage on the routed database, below). The router's count of violations
after each round:

==============  ====================  ====================
round           twenty-sixth run      twenty-seventh run
==============  ====================  ====================
0               24,959                22,874
1               4,052                 2,542
2               2,889                 1,943
3               986                   163
4               711                   105
5               623                   94
8               497                   53
18              stopped               36
36                                    18
last (64th)                           15
==============  ====================  ====================

Round 0 took 45 minutes, round 1 about 50; from round 6 on each took 1 to 6 minutes, and the
router ended 4 h 44 min after it started, at 15 violations, 1,548,137 um of wire and 768,708 vias. The round-5 report holds 94 markers: 80 shorts of top nets
with ``u_slice`` blockages on M5 and M6 at the slices' drain-port pins, 7 shorts with
supply straps, and 7 others. None is a ``Rect Only`` marker and none lies at the west edge:
both causes removed above are gone. The 15 markers left at the end (``5_route_drc.rpt``) are
all shorts with the slices' blockages on M5 and M6 (10 at ``u_slice7``, 3 at ``u_slice4``, 2
at ``u_slice2``), on nets into the drain blocks of ports 2, 4 and 7 (``in_data``,
``in_qid``) and two hold-buffer nets beside them. Read from the routed database
(``odb::dbWireDecoder`` on five of the nets), each such net leaves the slice's east-edge M4
pin eastward and rises to M5 outside the slice, but runs its long vertical leg on an M7 track
at or just inside the slice's outline (0.01 to 0.44 um west of its east edge), since the
slice's abstract leaves M7 free. The via from that track down to M6 then lands inside the
slice's M6 blockage, which covers the whole slice. The nets run 30 to 35 um north to hold
buffers in the seam above the south row (ports 2 and 4), or about 150 um north to port 7's
drain registers in the notch-west strip. Beside slice 7 these are the gcell columns along the
notch's west edge (x 295 to 304 um), where the twenty-fourth run's guide map found M7 beyond
its tracks. The likely cause is thus the demand for vertical tracks beside the slices' east
edges rather than the pins themselves; the other columns' use was not read. A cure in the flow
(such drain registers and hold buffers placed beside their slice's pins, or a screen of the
M7 tracks over the slices' outer 0.5 um) is open; the repair stage below takes these nets up
and routes them again.

Routed timing on the extraction
-------------------------------

``make -f flow/top.mk top-route-report`` (OpenRCX on ``5_route.odb``, 8 threads):

======================================  ========================================
figure                                  twenty-seventh run, routed
======================================  ========================================
setup SS                                -547.9 ps (114 endpoints, total -6,540.6 ps)
setup FF                                -208.1 ps (5)
hold SS                                 +2.3 ps
hold FF                                 -20.1 ps (201, total -1,082.4 ps)
clk_q at the top's registers, SS        mean 632.7 ps, 397.4 to 691.8 ps with the
                                        slices' clock pins
cells                                   66,176
======================================  ========================================

The three worst endpoints are port 7's ``out_data[107]``, ``[106]`` and ``[120]`` registers,
behind the detoured nets ``net16924``, ``net16925`` and ``net16938`` (539.5, 502.7 and 473.7 ps
on the last wire). Next come ``arrival_word[131]`` of port 7 (-378.8 ps) and
``u_front.u_ovf.event_valid`` bits (-243.0 ps and less).

Repair stage on the routed database
-----------------------------------

``make -f flow/top.mk top-eco`` (``flow/enq_top/eco.tcl``, 8 threads) ran on ``5_route.odb``
and its extraction, with the detailed router's last report (15 markers) as ``ECO_ROUTE_DRC``
and a reach of 2 um. It took up 162 nets before the repair: the two nets that the detour
test found (port 4's ``in_data[13]`` and ``[10]``, wires spanning 330 um on pins 56 to 59 um
apart) and 160 nets at the markers (the marker nets and every net on a pin of the same slice
within 2 um of a marker).

Three tries came before the stage ran through:

- With the block still counted as routed, the resizer rebuilt each net it changed from the
  global router's routes, which on a routed database are the CUGR guides kept in it, and
  stopped with RSZ-0074 on ``_02984_`` (port 7's ``head[5]``) after 20 moves.
- Holding such a net and running the repair again (as after the global-route stage) stopped on
  the next one, ``net20598``, a second time, since its driver was still resized.
- A full FastRoute route before the repair routed no net: the global router skips nets that
  have wires.

The stage now destroys the wires of the taken-up nets first and disconnects and reconnects one
pin of each, so that the incremental global route routes them afresh. The block then no
longer counts as routed (``design_is_routed`` 0), and the resizer prices the nets it changes
on the placement estimate, with every other net on the extraction (read again after the
estimate). The repair resized 149 cells, inserted 34 buffers and cloned 2 for setup, and
inserted 116 hold buffers; on its own estimate setup ended at -378.8 ps
(``arrival_word[131]`` of port 7). 915 cells changed and 2,256 nets were routed again (222 of
them ended on a gcell line at a pin). The detailed router went from 9,526 violations after
round 0 to 1,676, 1,536, 71, then 50 by round 6, 37 by round 21, 19 by round 43, and ended
at 16 after round 64 (3 h 48 min, peak 36.0 GB). The flow's final report and GDS followed as
the variant ``eco``.

======================================  ======================  ======================
figure, OpenRCX                         routed (base)           after the repair (eco)
======================================  ======================  ======================
setup SS                                -547.9 ps (114)         -553.6 ps (74)
setup SS, total                         -6,540.6 ps             -5,159.3 ps
setup FF                                -208.1 ps (5)           -205.5 ps (6)
hold SS                                 +2.3 ps                 +12.9 ps
hold FF                                 -20.1 ps (201)          -3.3 ps (67)
clk_q at the top's registers, SS mean   632.7 ps                632.5 ps
detailed-route violations               15                      16
cells                                   66,176                  66,965
======================================  ======================  ======================

Hold at FF and the two port 4 nets improved (``arrival_word[13]`` from -167.8 to -88.0 ps,
``arrival_word[10]`` from -100.0 to -27.6 ps). The worst setup paths did not. The
three port 7 nets were not taken up, since the detour test measures a wire's bounding box
and not its length: ``net16925`` runs from ``place16926`` at y 497 um to ``out_data[107]`` at
y 328 um, 169 um apart on the same column, on 517 um of wire, 259 um of it on M3 (read from
the repaired database), and reads 536.6 ps on that wire. The buffer stands at the far end of
the net from its register. The 16 markers are the same kind as before the repair: M6
shorts with the slices' blockages at the east edges of slices 7 (12), 4 (2) and 2 (2), on
the same nets, so routing them again with their neighbours did not remove the cause
described above.

The detour test now also counts a wire's length. Run alone on the routed database
(``5_route.odb``), it finds all seven nets that the global route had detoured: port 7's
``net16924``, ``net16925`` and ``net16938`` (511 to 521 um of wire on pins 163 to 170 um
apart), port 7's ``in_qid[3]`` (523.0 um on 155.7 um), port 0's ``in_qid[2]`` (611.1 um on
214.5 um) and port 4's ``in_data[10]`` and ``[13]``. The repair stage has not been run again
with it.

The repaired top's final layout (``make -f flow/top.mk top-image-routed``, from the variant
``eco``'s ``6_final.def``, scaled down), the notch at the upper right:

.. image:: pictures/top_twentyseventh_repaired.png
   :width: 600

Checks on the repaired top
--------------------------

Sign-off's checks ran on the repaired top (``signoff/enq_top.toml``, variant ``eco``) with
``--only`` and an output folder of their own, so they are no sign-off and were not recorded:
the layout, logic and timing groups on 7 cores (32 minutes; the command ended ``SIGNOFF
FAIL`` for them), and ``drc`` beside them on 7 more. The function groups (lock, design,
bench, coverage, mutants) passed on the same RTL in a run of the day before and were not
repeated, nor was ``gatesim``.

=============  ========  ============================================================
check          result    what failed, as the check gave it
=============  ========  ============================================================
size           PASS
structure      PASS
crossings      PASS
placement      PASS
equiv          PASS
rtl            PASS
grid           PASS
macros         PASS
corners        PASS
power          PASS      446.6 mW; each slice counts with the 49.2 mW of its own run
exceptions     PASS
constrained    PASS
sdc            PASS
frozen         N/A       nothing frozen
antenna        N/A       the kit has no antenna rules
parasitics     FAIL      1 of 67,780 loaded nets without full parasitics: ``net21991``
lvs            OPEN      ``net21991`` open: ``clk_q_trunk21992/Y`` does not reach
                         ``clk_q_delay22007/A``; 3,272 n-wells without a tap (the
                         slices' own wells, as listed); no short
slack          OPEN      setup -553.6 ps SS (73 endpoints), -345.4 ps TT (11), -205.5 ps
                         FF (6), all worst at port 7's ``out_data[107]``; hold -3.0 ps
                         at FF (67, ``u_rep_south`` into ``u_slice1``); removal in the
                         shift mode -97.1 ps at SS from ``rst_q_n`` to its synchronizer's
                         first stage
electrical     OPEN      slew over 320 ps on 3,087 pins at SS (2,674 TT, 2,836 FF), worst
                         2.216 ns at port 7's ``arrival_word[131]``
clocks         OPEN      clk_q port-register skew 52.1 ps at SS against 45.45 ps (282 of
                         2,570 port registers)
ir             OPEN      drop 2.54% on VDD and 2.75% on VSS against 2.0%, worst at
                         ``u_slice5`` and ``u_slice7``
routing        OPEN      16 M6 shorts with the slices' blockages (the router's 16
                         markers), the open ``net21991`` and 2 M7 minimum-area markers
                         on it; 4 of 7 items pass
levels         FAIL      the slice's whole runs are on the GDS that the top carries;
                         what failed is the stale pending row that said otherwise
goals          ERROR     the goals read figures of the bench, which this run left out
drc            OPEN      2 markers of M7.W.3 (a horizontal M7 width that is an even
                         multiple of the minimum) at x 300.88 um, y 43.82 and 44.02 um,
                         on the 745 windows the deck drew (57 minutes); 3 of 4 items
                         pass (the third pass had 1,722 markers in 20 rules)
=============  ========  ============================================================

The two M7.W.3 markers lie where a wire jogs horizontally on M7, at the width that
``clock_trunk`` doubles there; which net they are on was not read. The open clock net
``net21991`` is a trunk net to two delay-chain cells. The repair stage did
not touch it (it is not in the stage's log), so it is the route's own; why the router left it
open was not read. The slew misses were not repaired: the top's repair stage repairs setup and
hold only, while the slice's also runs ``repair_design`` on the routed database. Of the 3,087
pins at SS, 2,214 are inputs of unnamed logic cells, 377 are ``u_rep_south`` and
``u_rep_north`` output registers and 143 port arrival registers. The drop, 31.0% on VDD in the
third pass when the straps ended one rail short of the slices' halo, is now 2.5 to 2.8%.
The project's well-tap check (``make -f flow/checks.mk checks-wells``), which stands in for
the part of lvs that does not see the slices' taps, passed on the repaired top's GDS: 4,823
n-well regions, each with an n tap.

Flat timing (``make -f flow/checks.mk checks-flat-timing``) on the repaired top and the slice's
hand-off netlist and extraction, at SS: setup -553.6 ps over 182 endpoints, clk_q insertion
580.4 ps (the top's ``skid_head[476]``) to 717.8 ps (inside ``u_slice3``) against 600 ps,
skew 137.4 ps against 100 ps; at FF, setup -262.0 ps over 6 endpoints, hold -2.5 ps over 30
and skew 100.0 ps, at the limit, which the check counts as a miss. At both corners it reports
the one net without parasitics. The scan
shift through the top's ten chains (``make scan-shift-top``) passed: 86,646 flops shift every
bit as traced; the 74 flops on no chain are the top's crossing receivers in ``u_cfg``, as before.

Second repair round (variant eco2)
----------------------------------

``make -f flow/top.mk top-eco2`` ran the repair stage again on the first round's result
(``eco/6_final.odb``, its extraction and its router's 16 markers; 12 threads, the router
stopped after round 40), with the stage as at commit aa0475e. Before this run the stage
gained a slew and capacitance repair (``repair_design`` with the signal wire resistance
tripled, as in the slice's stage), a test for open nets (a driver whose net the extraction
leaves partly unannotated), M7 screens over the outer 1 um of each slice's east edge while it
routes, the setup repair without buffer removal, and a second legalization with a reach over
the die for a cell that finds no site.

Two tries came before the stage ran through. The first screened all three pin edges of each
slice and took up 573 nets with M7 under the north and south screens, which run across M7;
the screens now keep to the edges along M7. The same try stopped in the setup repair with
GRT-0703 at its second buffer removal, after the slew repair. The second try stopped in
legalization on ``wire34361``, a slew buffer at x 192.5 um, y 399.0 um in the full strip
between slices 6 and 7.

Before the repair the stage took up the seven detoured nets (the length test now finds port
7's three output-register nets), 150 nets at the 16 markers, the open clock trunk net
``net21991`` and 10 nets with M7 wire under the screens. The slew repair found 980
nets over the limit and inserted 1,492 buffers in 952 of them. The setup repair inserted 16
buffers, resized 207 cells and cloned one. The hold repair found 945 endpoints below its
10 ps margin and inserted 906 buffers. 542 new cells were moved off the slices, 2,600 cells
changed and 4,994 nets were routed again. The router went from 46,902 violations after round
0 to 1,979, 1,326 and 23, then 10 by round 6, 4 by round 15 and 2 from round 22 to round 40
(1 h 57 min, peak 35.6 GB, 1,600,194 um of wire and 818,532 vias).

======================================  ======================  ======================
figure, OpenRCX                         first round (eco)       second round (eco2)
======================================  ======================  ======================
setup SS                                -553.6 ps (74)          -674.6 ps (215)
setup SS, total                         -5,159.3 ps             -23,412.4 ps
setup FF                                -205.5 ps (6)           -369.2 ps (24)
hold SS                                 +12.9 ps                +20.8 ps
hold FF                                 -3.3 ps (67)            -16.8 ps (6)
pins over the slew limit, SS            3,138                   652
clk_q at the top's registers, SS mean   632.5 ps                633.7 ps
detailed-route violations               16                      2
cells                                   66,965                  69,389
======================================  ======================  ======================

The screens removed the M6 shorts: the two markers left are M2 spacing markers where port 7's
``in_data[127]`` meets ``u_slice7``'s east edge (x 293.526 um, y 310.45 and 321.29 um). The
open net was routed. The slew misses fell from 3,138 to 652 pins, but setup got worse, and
the worst paths show why. They run from ``front_rst_n`` to ``u_front.u_ovf.event_valid``
bits through pairs of new slew buffers that stand at both ends of a 230 um span beside slice
5's east edge: ``wire33083`` at y 277.6 um drives 292.7 um of wire to ``wire33082`` at y
508.7 um (318.6 ps on that stage), and ``wire33070`` drives 424.8 um to ``wire33069`` (671.5
ps). The resizer placed such buffers along each net's estimated route, which runs over the
slice, and the stage then moves a new cell more than 20 um inside a slice past the nearer of
its north and south edges (``off_slices.tcl``). The worst slews are port 5's drain nets, such
as ``in_data[25]``, 475.3 um of wire from ``u_slice5/dr_data[25]`` at y 313 um to a slew
buffer moved to y 510.6 um (2.18 ns at ``wire34499/A``). Of the 1,443 buffers named ``wire`` that the round
added, 14 drive a wire longer than twice their pins' half-perimeter plus 40 um. Read with
``report_checks`` on the variant ``eco2`` and its extraction at SS, 149 of the 215 failing
endpoints have a path through a buffer that the slew repair added, and 205 a stage of over
150 ps; the endpoints are ``u_rep_north.out_data`` (76), ``u_front.u_ovf.part_q`` (56),
drain-port registers (46) and others.

A trial moved such cells sideways instead, past the nearer of a slice's east and west edges
when that edge was nearer, and stopped the stage after legalization with the repair priced
on the placement estimate (``ECO_TRIAL=1``, commit 300bc58, 4 threads, on the first round's
result). It moved 534 cells into the channels, 17 of them found no site near x 193 um, y 399
um, and the estimate read setup -208.3 ps, hold -28.9 ps and 834 new cells on nets whose
pins span more than 100 um. The second round's routed placement, priced the same way, reads
-3.4 ps, -59.7 ps and 738. The move was therefore not kept. That estimate does not see the
second round's worst paths either (-3.4 ps on it, -674.6 ps on the extraction), so the
trial does not show whether the move would help on the route.

The layout of the second round (``make -f flow/top.mk top-image-routed``, from the variant
``eco2``'s ``6_final.def``, scaled down):

.. image:: pictures/top_twentyseventh_second_repair.png
   :width: 600

Checks on the second round
--------------------------

Sign-off's checks ran on the variant ``eco2`` with ``--only`` and output folders of their own,
so they are no sign-off and were not recorded: the layout, logic and timing groups on 7 cores
(32 minutes) and ``drc`` beside them on 7 more. The function groups and ``gatesim`` were not run.

=============  ========  ============================================================
check          result    what failed, as the check gave it
=============  ========  ============================================================
size           PASS
structure      PASS
crossings      PASS
placement      PASS
equiv          PASS
rtl            PASS
grid           PASS
macros         PASS
corners        PASS
power          PASS      449.6 mW
exceptions     PASS
constrained    PASS
sdc            PASS
levels         PASS
frozen         N/A       nothing frozen
antenna        N/A       the kit has no antenna rules
clocks         FAIL      only on the stale pending row: clk_q port-register skew is
                         38.8 ps at SS against 45.45 ps (52.1 ps after the first round)
parasitics     FAIL      only on the stale pending row: every loaded net has full
                         parasitics
lvs            OPEN      3,272 n-wells without a tap (the slices' own wells, as listed);
                         no open, no short
slack          OPEN      setup -674.6 ps SS (215 endpoints), -490.0 ps TT (48), -369.2
                         ps FF (24), all worst at ``u_front.u_ovf.event_valid[26]``;
                         hold -12.0 ps at FF (6, ``scan_in[2]`` into ``u_slice2``) and
                         -0.8 ps at TT (1); removal in the shift mode -105.4 ps at SS
                         from ``rst_q_n`` to its synchronizer's first stage
electrical     OPEN      slew over 320 ps on 638 pins at SS (550 TT, 561 FF), worst
                         2.184 ns at ``wire34499/A``
ir             OPEN      drop 2.55% on VDD and 2.75% on VSS against 2.0%, worst at
                         ``u_slice5`` and ``u_slice7``
routing        OPEN      2 M2 spacing markers (port 7's ``in_data[127]`` at
                         ``u_slice7``'s east edge); 5 of 6 items pass
drc            FAIL      only on the stale pending row: no marker on the 745 windows the
                         deck drew (58 minutes); the first round's 2 M7.W.3 markers
                         were on a 128 nm M7 segment of the clock_trunk net
                         ``net21967`` at x 300.88 um, read from its database
=============  ========  ============================================================

The command ended SIGNOFF FAIL for these groups, on the three stale pending rows, which are
now removed. The project's well-tap check (``make -f flow/checks.mk checks-wells``) passed on
the second round's GDS: 4,823 n-well regions, each with an n tap. Flat timing (``make -f
flow/checks.mk checks-flat-timing``) at SS: setup -674.7 ps over 321 endpoints, clk_q
insertion 594.6 ps (the top's ``u_ovf.part_q[178]``) to 722.4 ps (inside ``u_slice3``),
skew 127.8 ps; at FF, setup -369.2 ps over 27 endpoints, hold -1.4 ps over 24, skew 105.5 ps.
The scan shift through the top's ten chains (``make scan-shift-top``) passed, with the 74
crossing receivers of ``u_cfg`` on no chain as before. The hand-off views were written from
the second round (``make -f flow/top.mk top-views``).

Where the failing paths' wires run
----------------------------------

The second round's failing paths were read again for the layers of their long nets. Of the 211
nets with more than 150 um of wire on the paths to the 215 failing endpoints at SS, read from
the variant ``eco2``'s database, the wire (73.4 mm in all) runs 18.6% on M2, 31.9% on M3, 13.7%
on M4, 18.7% on M5, 4.9% on M6 and 12.3% on M7. A slice blocks M1 to M6, so these nets run in
the 10 um channels between the slices and in the strips, where M2 and M3 have 46 and 36 ohm a
um against 12.5 on M7. The worst stages show it: ``wire33070`` drives 424.8 um to
``wire33069`` (671.5 ps on that stage) up the channel between slices 5 and 6. On the twenty-
seventh run's global route the same ``u_ovf.event_valid`` paths read -102.7 ps, on its routed
extraction -243.0 ps.

Grid with more M8 and M9 straps
-------------------------------

The kit allows M8 and M9 at most 2 um wide and 1 um apart, so the top's grid
(``flow/enq_top/pdn.tcl``) now repeats them every 5 um at 1.44 um, where it had one strap of
each net every 25 um at 1.6 um. The bumps' straps stay where they were (``VDD`` at x 18.75 +
25n, ``VSS`` at 6.25 + 25n), and ``scripts/bump_sources.tcl``, which now picks its columns on a
12.5 um lattice from the first ``VSS`` strap, writes the committed feed points unchanged from
either grid. The repair stage now starts from the routed database with its grid built again
from that script (``flow/enq_top/eco_grid.tcl``, in a session of its own, since pdngen stops
with ORD-2008 once the netlist's timing is loaded). On the second round's database the rebuilt
grid has the same shapes on M1 to M7 and 120 and 121 straps on each of M8 and M9 where there
were 24 and 25.

Sign-off's drop check alone (``--only ir``) on the second round's database with the grid built
again this way read 1.44% on ``VDD`` and 1.46% on ``VSS``, against 2.55% and 2.75% with the old
grid and the limit of 2.0%.

Third repair round (variant eco3)
---------------------------------

``make -f flow/top.mk top-eco3`` ran the repair stage a third time on the second round's
result (10 threads), with the rebuilt grid, without the slew repair (``ECO_SLEW_REPAIR=0``),
since on the second round it only added buffers at the ends of spans over the slices, and with
a last hold repair in which the resets' removal at the synchronizers' first stages is timed as
the shift mode times it. The functional mode gives ``rst_q_n`` and ``rst_f_n`` no input delay
and no hold check, so that repair sets both as the shift constraints do. OpenSTA cannot unset
an input delay with a reference pin, so the stage writes its SDC before it.

The stage took up 29 detoured nets (port 5's drain nets ``g_port[5].u_drain.in_data``, 462 to
481 um of wire on pins 201 to 214 um apart) and 43 nets at the 2 markers. It found no open net
and no net under the screens. The setup repair found 273 endpoints and inserted 62 buffers,
resized 460 cells (393 by threshold voltage), cloned 2 and swapped pins on 87; on its own
estimate the worst slack went from -674.6 to -139.3 ps. The hold repair found 417 endpoints
below its 10 ps margin and inserted 420 buffers. The removal repair found the four first
stages at -106.7, -106.0, -20.5 and -20.2 ps and inserted 6 buffers, after which they read
+20.5, +20.8, +14.3 and +14.5 ps. One slew buffer of the second round, ``wire33064``, found no
site within the placer's default reach and was placed by the wider one. 916 cells changed and
1,952 nets were routed again. The router went from 12,543 violations after round 0 to 882, 772
and 8, and from round 15 on to 2 (2 h 8 min, peak 37.1 GB, 822,076 vias).

======================================  ======================  ======================
figure, OpenRCX                         second round (eco2)     third round (eco3)
======================================  ======================  ======================
setup SS                                -674.6 ps (215)         -696.4 ps (182)
setup SS, total                         -23,412.4 ps            -17,024.9 ps
setup FF                                -369.2 ps (24)          -377.1 ps (24)
hold SS                                 +20.8 ps                +22.3 ps
hold FF                                 -16.8 ps (6)            +8.6 ps
clk_q at the top's registers, SS mean   633.7 ps                638.4 ps
detailed-route violations               2                       2
cells                                   69,389                  69,879
======================================  ======================  ======================

Hold is met at both corners. The worst setup paths are the second round's, with the same long
nets: ``front_rst_n`` to ``u_front.u_ovf.event_valid[26]`` through ``wire33083`` (291.8 um) and
``wire33070`` (424.5 um). The setup repair priced the nets it changed on the placement estimate,
which does not see their route through the channels, so its -139.3 ps did not survive the
route. Those two nets carry no M7: ``net33082`` (after ``wire33083``) runs 166 um on M5, 86 um on
M3 and 39 um on M2 and M4, ``net33069`` (after ``wire33070``) 228 um on M5, 133 um on M4 and 63
um on M2, M3 and M6. The 2 M2 spacing markers remain where port 7's ``in_data[127]`` meets ``u_slice7``'s
east edge (x 293.526 um, y 319.13 and 323.03 um).

Checks on the third round
-------------------------

``signoff run signoff/enq_top.toml -j 8 --record`` ran on the variant ``eco3`` (70 minutes,
``drc`` the longest at 4,199 s) and ended SIGNOFF OPEN: 25 groups pass, and routing, lvs,
slack and electrical stay open on their pending rows. Its figures are in runs/signoff.csv.

=============  ========  ============================================================
check          result    what it gave
=============  ========  ============================================================
lock to sdc    PASS      lock, design, bench, coverage, mutants, gatesim, size,
                         structure, crossings, placement, equiv, rtl, grid, macros,
                         power (450.6 mW), parasitics, corners, exceptions,
                         constrained, clocks, sdc
ir             PASS      1.44% on ``VDD`` and 1.46% on ``VSS`` from the bumps
drc            PASS      no judged marker on the 745 windows the deck drew
levels, goals  PASS
slack          OPEN      setup -696.4 ps at SS (182 endpoints), -502.5 ps at TT (43),
                         -377.1 ps at FF (24), all worst at
                         ``u_front.u_ovf.event_valid[26]``; hold and removal met in both
                         modes at every corner
electrical     OPEN      646 (SS), 556 (TT) and 559 (FF) pins over the 320 ps slew
                         limit, worst 2.189 ns at ``wire34499/A``
routing        OPEN      the 2 M2 spacing markers at ``u_slice7``'s east edge
lvs            OPEN      no open and no short; the 3,272 n-wells of the slices that the
                         check reads without their taps
=============  ========  ============================================================

The project's own checks on the same database: the well taps (``make -f flow/checks.mk
checks-wells``) pass, 4,823 n-well regions each with an n tap; the summed drop (``make -f
flow/checks.mk checks-ir``) passes, 1.819% on ``VDD`` and 1.825% on ``VSS`` with the slice's
0.381% and 0.362%, against 2.5%. The scan shift that ``make scan-shift-top`` ran beside these
checks, and that passed, was of the second round's netlist: its netlist selection named eco2,
eco and base and not eco3. The third round's netlist has not been shifted. Flat timing
(``make -f flow/checks.mk checks-flat-timing``) at SS: setup -696.5 ps over 279 endpoints, hold +5.3 ps, clk_q insertion 600.6 ps (the top's
``u_ovf.part_q[178]``) to 722.6 ps (inside ``u_slice3``), skew 122.0 ps; at FF setup -377.1
ps over 26 endpoints, hold +0.8 ps, insertion 397.8 to 498.2 ps and skew 100.3 ps, 0.3 ps
over the limit. The hand-off views were written from the third round (``make -f
flow/top.mk top-views``).

The layout of the third round (``make -f flow/top.mk top-image-routed``, scaled down), where
the M8 and M9 straps every 5 um cover the die:

.. image:: pictures/top_twentyseventh_third_repair.png
   :width: 600

Not run
-------

A repair of setup and slew on the long nets in the channels, which needs their route on M6
and M7 and so a new route of the top, and of the clock's insertion and skew across the
hierarchy, which needs a new tree. The 2 M2 markers at ``u_slice7``'s east edge were not read
beyond the router's report. The scan shift through the third round's netlist, which ``make
scan-shift-top`` now reads.
