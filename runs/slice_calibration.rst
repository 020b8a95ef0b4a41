Slice: layer table and stage margins for the next pass
======================================================

The RC correlation on the first routed slice put the layer table's M2 capacitance 6.4%
below OpenRCX's fit (0.1482 against 0.1583 fF/um), with every other layer within 3.4%
and every resistance within 0.2%. M2 carries the cells' pin hookups among their own M1 and
M2 shapes, which the table's pattern (a neighbour one free track away on each side) leaves
out. ``flow/platform/make_platform.py`` now scales the pattern's M2 figure by 1.068, which
raises the signal estimate before routing from 0.1595 to 0.1629 fF/um.

The margin correlation on the same slice found that the stage margins of 40, 40 and 10 ps
covered 19%, 52% and 40% of the 1,000 worst endpoints, and that 100, 81 and 55 ps would
cover 95%. The slice's configuration now sets those figures. They were measured with the
old table, whose estimate lay further from the extraction, so they are likely to be on
the safe side, and both correlations must be measured again on the next routed slice.

The two changes together were run through placement and the tree on the slice's
synthesized netlist, on 4 threads and a copy of the technology set-up, against the first
pass (7 threads). Timing is at SS on placement parasitics, with ideal clocks at placement.

==============================  ==================  ==================
figure                          first pass          new table, margins
==============================  ==================  ==================
placed: setup WNS (ps)          +40.0               +63.2
placed: cells, SLVT             29,749, 16.6%       29,816, 19.0%
placed: cell area (um2)         5,378               5,404
tree: setup WNS (ps)            +13.3               +6.0
tree: hold WNS, SS and FF (ps)  -18.9, -27.9        -9.2, -22.4
tree: cells, SLVT               38,478, 13.6%       38,412, 15.7%
tree: cell area (um2)           6,379               6,394
tree: skew at SS (ps)           37.8                43.1
==============================  ==================  ==================

At placement the repair reached 63 ps of its 100 ps margin, and after the tree 6 ps of its
81, on an estimate that is now nearer the extraction. The global-route stage of this trial
was still repairing toward its 55 ps margin when this record was written, and the trial was
not routed, so neither correlation has been measured with the new settings.

Second pass
-----------

Both settings then went into the second pass, which rebuilt the slice from synthesis with
``make -f flow/slice.mk slice-place slice-cts slice-grt slice-route slice-final`` on 7
threads. The setup repair after the tree and at global route now stops after 1,000 moves,
because at global route the worst slack had stood still from move 771 to move 2,521 before
that limit. Timing is at SS on each stage's parasitics (OpenRCX after routing).

==============================  ==================  ==================
figure                          first pass          second pass
==============================  ==================  ==================
placed: setup WNS (ps)          +40.0               +63.2
tree: setup WNS (ps)            +13.3               +6.0
tree: hold WNS SS, FF (ps)      -18.9, -27.9        -9.2, -22.4
global route: setup WNS (ps)    not recorded        -3.2 (11 endpoints)
global route: hold SS, FF (ps)  not recorded        -15.9, -17.5
routed: setup WNS (ps)          -48.5 (77)          -38.8 (35)
routed: setup TNS (ps)          -897                -415.3
routed: hold WNS SS, FF (ps)    -26.6, -37.2        -15.8, -18.3
routed: cells, SLVT             38,610, 13.5%       39,227, 17.5%
router violations               0                   0 (seven rounds)
detailed route                  1 h 19 min          2 h 05 min, beside the top's route
==============================  ==================  ==================

The new margins bought about 10 ps at the routed slice and halved the failing endpoints,
but setup still misses. The setup repair at global route stopped at 32.4 ps in its own
figures against its 55 ps margin, the stage's report after the hold repair gave -3.2 ps,
and the extraction another 35.6 ps less.

The RC correlation on the second pass's routed slice (``make checks-rc``) fails on M6
alone.

::

    layer    wire um   nets     R flow      R RCX    diff     C flow      C RCX    diff
    M2      50575.2  36505      29.71      29.75   -0.1%     0.1583     0.1518   +4.3%
    M3     130925.7  36896      31.29      31.29   +0.0%     0.1605     0.1659   -3.3%
    M4      53489.4  11273      18.04      18.01   +0.1%     0.1699     0.1675   +1.4%
    M5      58988.3   3290      18.99      18.99   +0.0%     0.1658     0.1684   -1.6%
    M6       2485.8    311      11.88      11.87   +0.1%     0.1525     0.1334  +14.3%
    RC correlation: FAIL (M6 C +14.3%, limit 5%)

The scaled M2 figure now lies 4.3% above the fit, within the limit. M6 carries 2,486 um
of wire in 311 nets, and its fit rests on that little wire. Over all nets the flow's
figures give 48,256 fF against OpenRCX's 52,207 fF, 7.6% less, although every layer but
M6 is within 4.3%, so part of the capacitance that the extraction finds is not in the
per-layer figures (the fitted via capacitance, up to 0.04 fF a cut on V3 and V4, among
it). Neither was looked into further.

The stage margin correlation on the same slice (``make checks-margins``) fails, though far
less than in the first pass::

    stage   margin     p50     p90     p95     p99     max  covered  missing
    place    100.0    92.1   103.2   106.1   160.2   180.3    79.1%        0
    cts       81.0    35.9    87.8   102.7   136.7   149.6    84.0%        0
    grt       55.0     2.4    57.3    67.3    94.8   105.6    89.2%        0
    stage margins: FAIL (SLICE_SETUP_MARGIN_PLACE 100 ps covers 79.1%, 107 ps needed; ...)

107, 103 and 68 ps would cover 95%. They are not set, since the repairs reached only 63, 6
and 32 ps of the present margins, so a larger margin would lengthen the stages without
buying slack. Narrowing the estimate (the 7.6% of capacitance above) is the better lever.

The timing group of sign-off on this route (``signoff run signoff/enq_slice.toml -D
variant=base --only timing``, where ``variant`` chooses the routed database before or after
the repair stage) is open on slack and electrical, and passes corners, parasitics, clocks,
sdc, constrained and exceptions.

====================================  ========================  ========================
figure                                first pass, repaired      second pass, routed
====================================  ========================  ========================
setup WNS, SS (ps), endpoints         -35.3, 49                 -38.8, 28
hold WNS SS / TT / FF (ps)            -15.9 / -24.7 / -29.9     -14.5 / -17.1 / -17.7
hold endpoints at FF                  534                       522
pins over the 320 ps slew limit       74 / 67 / 94              225 / 198 / 236
worst slew (ps)                       399.3 (FF)                433.6 (FF)
====================================  ========================  ========================

The second pass has had no repair stage yet, so its slew misses are those of a route
without it.

The other groups on the same route passed: ``--only function`` (design, bench, coverage,
gate simulation and mutants) and ``--only layout,decks,logic`` (placement, macros, grid,
routing, power 47.3 mW, IR drop 0.478% against the slice's 0.5%, DRC, LVS, size,
equivalence, RTL match, structure and crossings, with frozen and antenna not applicable).
With the timing group, every check of a full run except lock, record and the project group
ran on this route in three runs, and only slack and electrical are open. The drop is 0.06
points above the first pass's 0.42% and within 0.022 points of its limit.

Third pass
----------

The third pass's routed slice (Slice: third pass) was measured with the layer
table's M6 capacitance scaled by 0.875 and margins of 110, 105 and 70 ps.

``make -f flow/checks.mk checks-rc``::

    layer    wire um   nets     R flow      R RCX    diff     C flow      C RCX    diff
    M2      49884.9  36171      29.71      29.76   -0.2%     0.1583     0.1591   -0.5%
    M3     129927.4  36599      31.29      31.29   -0.0%     0.1605     0.1659   -3.3%
    M4      53611.6  11119      18.04      18.01   +0.1%     0.1699     0.1650   +3.0%
    M5      59754.1   3238      18.99      18.99   +0.0%     0.1658     0.1694   -2.1%
    M6       2696.1    312      11.88      11.87   +0.1%     0.1334     0.1497  -10.9%
    RC correlation: FAIL (M6 C -10.9%, limit 5%)

M6 now reads 10.9% low, where the second pass read the unscaled figure 14.3% high. The fit
for M6 moved from 0.1334 to 0.1497 fF/um between two routes of the same slice, on 2,486
and 2,696 um of wire (under 1% of the slice's wire, fitted alongside the vias), so the
slice does not settle M6 to within 5%. The mean of the two fits (0.142 fF/um, a scale of
0.93 on the pattern) is the next setting. It was not applied in this pass, since it would
have restarted every stage of both levels. Every other layer is within 3.3%, and R within
0.2%. Over all nets the flow's figures give 7.5% less capacitance than OpenRCX.

``make -f flow/checks.mk checks-margins`` (OpenRCX parasitics of the routed slice)::

    stage   margin     p50     p90     p95     p99     max  covered  missing
    place    110.0    90.7   103.0   105.2   109.8   121.3    99.1%        0
    cts      105.0    30.4    66.4    73.4    85.4    90.7   100.0%        0
    grt       70.0     7.2    37.9    42.2    52.0    57.7   100.0%        0
    stage margins: PASS (every margin covers at least 95% of the 1000 worst endpoints)

The margins now cover the slack lost to the routed slice. The repairs still stop short
of them: setup at SS was +40.6 ps after placement (margin 110), +24.3 ps after the tree
(105) and -8.5 ps after global routing (70), so the routed slice misses setup by 11.3 ps
and needs its repair stage.

M6 fit interval
---------------

The RC check was run again on the repaired route (``RC_DB`` set to the repair stage's
``6_final.odb``), and its per-net table resampled by ``scripts/rc_bootstrap.py`` (1,000
draws of the nets with replacement, seed 7, the check's own least squares)::

    M6       2706.6    316      11.88      11.87   +0.1%     0.1334     0.1490  -10.5%
    RC correlation: FAIL (M6 C -10.5%, limit 5%)

    column      fit       p5      p50      p95  half 90%
    M2       0.1585   0.1508   0.1587   0.1660      4.8%
    M3       0.1659   0.1639   0.1659   0.1679      1.2%
    M4       0.1652   0.1606   0.1650   0.1695      2.7%
    M5       0.1695   0.1659   0.1695   0.1731      2.1%
    M6       0.1490   0.1391   0.1488   0.1597      6.9%

On the route before repair the M6 interval is 0.1401 to 0.1603 (fit 0.1497). The 90%
interval of M6 is wider than the 5% limit, so this slice cannot decide M6 to within 5%
whatever the table says, and the check stays failed. The spread comes from per-net
scatter on few nets (316 nets, about 20% residual either way), not from collinearity
(variance inflation 1.30 against the other columns). Removing one net
(``u_bank1.rdata[75]``) moves the fit by 1.6%. The second pass's 0.1334 lies 1.9 standard
errors from the third pass's fit, which sampling scatter alone can explain. That route's
database no longer exists, so it was not resampled.

Against the fits of the third pass's two routes, the unscaled figure (0.1525) reads +2.3%
and +1.9%, the present 0.875 scale -10.5% and -10.9%, and the planned 0.93 -4.8% and
-5.3%. The 0.875 scale rested on a single fit. The next build of the layer table drops the
M6 scale; it has not been applied, since it restarts both levels. The script stops with
exit 2 on an empty or truncated SPEF or net table, a missing SPEF and a SPEF from another
route (six cases run).
