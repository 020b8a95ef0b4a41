Top: north-row drain registers held at placement (trial)
========================================================

The north row is placed MX, so the drain and notification pins of N0, N1 and N2 lie on
each slice's east edge from 17.4 to 34.1 um above the seam (y 299.5 to 316.2 um, or LEF
y 190.0 to 206.7 um on the 224.1 um edge), while the drain and notification ports of N0
and N1 are on the notch's west edge in the north strip, from y 507.2 um. Each port's
drain buffer holds one arrival register, seven entries and one output register per bit
of its 136-bit word, and the notification registers are single output registers at the
ports. These trials change where the north drain buffers and the north bus repeater are
held during global placement, and judge the result at placement, after the clock tree
and after global routing, on 3 threads.

Cause
-----

In the placed top of the last full run, the arrival registers of N0 and N1 sat with the
rest of their drain buffers at the notch's west edge, far from the slice pins that feed
them. Distances are from each slice pin to the register it feeds:

=====  =====================  =====================  ===========  ===========
port   slice (slot)           arrival registers at   mean (um)    worst (um)
=====  =====================  =====================  ===========  ===========
0      W1                     x 198, y 274           42.9         76.8
5      N0                     x 220, y 538           357.9        424.2
6      N1                     x 237, y 506           241.0        320.6
7      N2                     x 303, y 298           27.5         66.4
=====  =====================  =====================  ===========  ===========

The north drain pins lie in the vertical channels, which have no rows, so the first
buffer on each of these nets sat in the seam or further away, and the slice's own output
stage drove the wire up to it. The global route guides of that run give the drain pin
nets of ports 5 and 6 a mean of 144.1 and 113.6 um (longest 881.2 and 843.0 um), against
17.5 to 51.7 um for the other six ports. The worst arrival path at SS on global-route
parasitics spent 1,962.7 ps on one such net, from ``u_slice5/dr_data[66]`` to a buffer
placed 172 um east of the pin in the seam (x 263.1, y 272.4)::

     1  151.0  833.9 ^ u_slice5/dr_data[66] (enq_slice)
     1 1962.7 2796.6 ^ place23860/Y (BUFx12f_ASAP7_75t_R)
     1  110.0 2906.6 ^ wire26349/Y (BUFx16f_ASAP7_75t_R)
     1  104.5 3011.0 ^ place23859/Y (BUFx6f_ASAP7_75t_R)

The notification registers of N0 and N1 are held at their ports, 474 to 484 um and 338 to
350 um from the slice pins, and their pin nets show the same pattern (mean 112.3 and
137.1 um, longest 836.8 and 555.8 um).

The drains are not the largest item on those parasitics, though. Grouped by endpoint,
the failures after global routing were:

==========================================  =========  ==========  ============
endpoints                                   count      worst (ps)  total (ns)
==========================================  =========  ==========  ============
north bus into N0 to N2 (``in_data``)       665        -923.0      -124.9
south bus into E1 and E2 (``in_data``)      808        -193.9      -51.0
drain arrival registers                     37         -1,447.7    -16.5
notification registers (``nt_qid``)         16         -1,429.3    -13.0
drain output registers (``out_data``)       13         -1,060.2    -11.0
==========================================  =========  ==========  ============

The north bus repeater (``u_rep_north``) sat in the front end (centroid x 67, y 206 um),
so each of its 528 registers drove the same bit of all three north slices across N0 and
the north strip, up to about 500 um. After the tree, the worst setup endpoints were the
functional budgets of ``scan_in`` into the far slices (-307.5 ps at N2), which these
trials do not change.

Between that run and these trials the top was rebuilt on the routed slice's hand-off
views (slice clock insertion 283.3 ps in the slow view, against 201.6 ps before), and its
placed, tree and global-route databases were replaced. The trials use the same hand-off
views with the earlier synthesized netlist and floorplan, and are compared below with
the flow's own run on those views (8 threads), which is the baseline for every figure.

Changes
-------

Both changes are in the pre-placement hook (``pin_registers.tcl``), which already holds
the drain and notification output registers beside their pins. Held cells are FIRM
during global placement and are released for legalization and repair by the
post-placement hook (``global_placed.tcl``).

- The arrival registers of N0 and N1 (137 each, found from the slice's ``dr_*`` pins
  through up to three cells) are held in the seam rows below the slice's east edge,
  16 rows deep, in columns running west from the edge. N2's are left free, since they
  already sit in the notch's west strip beside its pins.
- The north bus repeater (528 registers, found from the north slices' ``in_*`` pins) is
  held in the north strip, each register above the middle one of its three loads, in
  rows stacked up from the strip's lower edge (15 rows).

Held this way (run A), the arrival registers drew the entries and the queue state
away from the output registers. Port 5's entries went to the notch strip above E0
(centroid x 328, y 283 um), with its queue state at x 338, y 289 um and its output
registers at x 300, y 556 um, and port 6's queue state was split between the front end
and the north strip. The select of the output multiplexer then crossed up to 300 um, so
placement before repair missed on ``count`` to ``out_data`` (112 endpoints, -231.6 ps,
total -21.1 ns), the clock tree's latest register came out at 1,083.5 ps (877 delay stages,
against 853.3 ps and 499 in the baseline), and legalization after the tree's hold repair
failed::

    [INFO DPL-0034] Detailed placement failed on the following 302 instances:
    [ERROR DPL-0036] Detailed placement failed.

The 302 cells were 120 hold buffers, 118 repair buffers, 30 arrival registers (29 of
port 6, one of port 0), 25 entry registers of ports 6 and 0 and a few clock-tree cells.
Ports 6 and 0 are the two drain buffers that this change put side by side in the seam
above W1 (N1's held arrival registers and W1's own drain).

Run B therefore also holds the seven entries of each word beside its output register,
in columns west of the output columns (952 registers per port in 14 columns). The entries
are found from each held arrival register's loads through up to four cells, and a word
is skipped unless exactly one of those loads is a held output register. Only the
arrival word crosses from the seam to the notch's west edge, from one top register to
others, as the pipeline intends.

Results
-------

Timing is at SS with 5% OCV on placement parasitics (ideal clocks at placement, the
tree's clocks after it) and on global-route parasitics after global routing, and hold
at SS and FF. Drain pin nets are the mean guide length of the nets that the drain pins
of N0 and N1 drive.

==========================================  ==============  ============  ===============
                                            baseline        run A         run B
==========================================  ==============  ============  ===============
placed, before repair: WNS (ps)             -232.8          -315.6        -312.8
placed, before repair: TNS (ps), endpoints  -924.4, 11      -23,018, 136  -1,089, 12
placed: WNS (ps)                            -167.9          -243.6        -240.9
placed: TNS (ps)                            -468.1          -888.6        -419.6
HPWL after detailed placement (um)          1,171,085       1,248,505     1,231,006
tree: registers and slices (ps)             808 to 869      988 to 1,098  788 to 865
tree: delay stages, hold buffers            499, 11,584     877, 1,709    488, 10,265
tree: setup WNS (ps)                        -186.0          not reached   -253.4
tree: setup TNS (ps), endpoints             -5,135, 83      not reached   -5,164, 88
tree: hold WNS at SS, FF (ps)               -4.2, -62.2     not reached   -80.0, -58.1
route: drain pin nets, ports 5, 6 (um)      142.4, 112.5    not reached   47.0, 45.8
route: setup WNS (ps)                       -2,716.4        not reached   -6,740.5
route: setup TNS (ns), endpoints            -141.1, 528     not reached   -1,876.9, 1,848
route: hold WNS at SS, FF (ps)              -199.9, -234.9  not reached   -86.6, -121.9
CUGR overflow (units, nets)                 13,778, 8,992   not reached   62,347, 14,667
guide length (um)                           1,503,258       not reached   1,885,688
seam at W2 (share used)                     98%             not reached   116%
channel W1|W2 (share used)                  28%             not reached   73%
==========================================  ==============  ============  ===============

Run B did what was intended at placement. The arrival registers of N0 and N1 sat 38.4
and 38.5 um on average from their pins (357.9 and 241.0 um before), port 5's entries
beside its output registers (x 289 and 300 um, y 555 um), and the bus repeater in the
north strip (centroid x 147, y 512 um). Placement and the tree came out close to the
baseline in total (-419.6 against -468.1 ps placed, -5,164 against -5,135 ps after the
tree). The worse WNS at both stages is the ``scan_out[7]`` budget, and the tree's worst
hold is the shift path described below. After global routing, the nets driven by the
drain pins of ports 5 and 6 were 47.0 and 45.8 um long on average, against 142.4 and
112.5 um in the baseline.

Global routing was far worse, though. CUGR left 62,347 units of overflow on 14,667 nets,
the seam at W2 went over its share (361 tracks of 311), and the channel W1|W2 rose from
28% to 73%::

    seam at W2                     12.0      361      311   116%
    channel W1|W2                  10.0      184      253    73%
    Error: track_budget.tcl, 79 track budget: seam at W2 above 75% of derated capacity

Both holds sent wires into the seam. All 512 data inputs of the held bus repeater are
driven from cells in the seam, so the bus now enters the seam before it crosses the
north row (CUGR's bottleneck is at x 111.7, y 271.3 um, in the seam above W1), and M7
over N0 carries 63 tracks where it carried 250. The 274 arrival words start in the seam
and leave it for the notch's west edge. Nets further on were detoured as well. A net from
a buffer in the notch's west strip (x 299.5, y 404.1 um) to an entry
inverter and output multiplexer at x 272, y 529 um got 1,366 um of guide through the
front end and the south strip. Whether the held entry columns (full density, 14 columns
beside the output registers) add local congestion there was not checked. Of the 1,848
failing endpoints, 1,085 are entries of ports 5 and 6, and the worst paths run through
such nets::

     2  106.2  986.2 v g_port[6].u_drain.arrival_word[68]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1   76.5 1062.7 v place23762/Y (BUFx6f_ASAP7_75t_R)
     2 1101.8 2164.5 v place23761/Y (BUFx12f_ASAP7_75t_R)
     7 5807.5 7972.0 ^ _46853_/Y (INVx2_ASAP7_75t_R)

The north bus into the slices no longer failed after routing, but the path into the
held repeater did (269 endpoints, worst -2,680.8 ps), and so did the south repeater
(95 endpoints), whose wires share the south strip with the detours. The two holds were
not run apart, so their shares of the overflow are not known.

Neither change is for the flow as it stands. Holding the N0 and N1 arrival registers
beside their pins fixes the nets that the slices drive, but every row near those pins is
in the seam, which had no track to spare (98% of its share in the baseline), and the
repeater's hold pulls the bus into the same seam. A trial that holds these registers at
the north end of the channels N0|N1 and N1|N2, the plan's route for these drains, was
not run. The channel N0|N1 carried 108 tracks of its 253-track share in the baseline,
and N0 alone has 137 drain and 36 notification pins.

What failed or was not checked
------------------------------

- Run A stopped in the clock-tree stage (``DPL-0036``) and has no tree or global-route
  figures.
- The baseline is the flow's own run on the same slice views, but it was synthesized on
  them, while both trials reuse the netlist and floorplan synthesized on the earlier
  views (53,943 and 53,385 placed cells against 54,559), and it ran on 8 threads, the
  trials on 3.
- The worst placed path of both trials and of the baseline is the functional budget of
  ``scan_out[7]`` from N2, 73 ps worse in the trials. No change here addresses it.
- Hold at SS after the tree is worse in run B (-80.0 ps on 309 endpoints, against
  -4.2 ps on 5). The worst is a shift path into an arrival register of port 0 (W1,
  whose drain buffer sits in the seam at the W1|W2 channel), whose clock arrives 188 ps
  after the launching entry's. The hold paths were not grouped further.
- A run with only N0's arrival registers held (N1's left free) was started and stopped
  during global placement, to stay within the memory left on the machine.
- Detailed routing was not run. The notification registers were not moved.

Orientation of the north row
----------------------------

In the slice's LEF the clock pin (x 46.416, y 0), the bus pins (x 18.864 to 72.36, y 0),
``scan_in``, ``hold`` and the overflow pins are all on the south edge, while the drain
and notification pins are on the east edge at y 190.0 to 206.7 um, 17.4 um below the
north edge. Clock and bus pins therefore always face the same way, and the drain pins
face the opposite end.

- MX (as placed) puts the clock and bus pins on the north edge, facing the north strip,
  and the drain pins on the east edge 17 to 34 um above the seam.
- R0 puts the clock and bus pins on the south edge, facing the seam, and the drain pins
  on the east edge at y 472.1 to 488.8 um, 17 to 34 um below the north strip.
- R180 is MX with the drain pins on the west edge, and MY is R0 with the drain pins on
  the west edge.

No orientation puts both the clock pin and the drain pins toward the seam. R0 would
bring the clock pins to the seam, where the trunk reaches them without crossing a slice
(estimated at 150 to 250 ps less insertion in Top: clock trees),
and the drain pins of N0 and N1 nearer their ports, but it would also bring the bus
pins, ``scan_in``, ``scan_out``, ``hold`` and the overflow pins of all three slices to
the seam. The bus would then have to run along the seam (12 um, already at 98% of its
share at W2) instead of north over N0 on M7 and east in the north strip, and N2's drain
pins would move away from its ports at the notch corner.
