Top: global-route overflow by region
====================================

The third pass left 12,755 units of global-route overflow after the old trunk and 13,656
after the trunk of the clock trials (``build/top_control``, same placement). Both totals
were rebuilt from the database and the route guides by the router's own counting rules,
and every unit was placed in a region and a layer. No placement or routing was run for
this record.

How the router counts
---------------------

CUGR's ``Total wire overflow`` adds, for every gcell edge on M2 to M7, the wires that
cross the edge beyond its capacity. Gcells are 0.57 um. Each net counts once per edge it
crosses, and vias and pin patches do not count. Capacity is the tracks on the edge less
those blocked by pins, the slices' obstructions, supply wires and the notch, times 0.75
(the platform's layer derate of 0.25). One unit is one wire too many over 0.57 um.

==========================  ==========  ============
run                          router      rebuilt
==========================  ==========  ============
third pass, old trunk         12,755      12,756.0
third pass, trunk trials      13,656      13,656.2
==========================  ==========  ============

::

    Total wire overflow:   13656
    Min resource:          -8.20701754385965
    Bottleneck:            (3, 338, 476)

The bottleneck is M4 at x 192.7, y 271.3, where the channel W1|W2 meets the seam.

Two findings change the budget. No signal net used M2 (0 of 2.67 million wire edges),
because this OpenROAD compares the lowest signal layer one level too high in CUGR (fixed
upstream in OpenROAD pull request 10421), so the strips had M4 and M6 alone for horizontal
wires, as the plan had budgeted, and M2's 17.0 derated tracks per um stood idle. Measured
against the tracks before the derate, the same wires overflow by only 3,382 units.

Where it lies
-------------

The slice abstract leaves a band of 1.057 um along each slice's seam side open on M1 to
M6, counted here with the seam or strip beside it.

==================================  ======  =======  =======  =======  =====  ========
region                                M3      M4       M5       M6      M7     total
==================================  ======  =======  =======  =======  =====  ========
seam                                  14.3  5,657.7      0    2,508.2    0.2   8,180.4
north strip                            2.0  1,050.9      0      300.0    0     1,352.9
south strip                            0      753.3      0      299.2    0     1,052.5
over slices, bus pin rows             70.0      0    1,897        0      0     1,967
over slices, drain pin columns         3.5    687        1.8      6      0       698
over slices, inside                    0       16        0        4      0        20
notch strip                            0      116.9      0.2     52.8    0       169.9
notch-west strip                      54.3     23.6      2.5     20.5    1.0     101.9
channels N0|N1 and N1|N2              47.0     23.0      0        2.2    0        72.2
front end, other channels, edges       2.5     27.5      0       11.0    0        41.0
total                                193.6  8,356.0  1,901.5  3,203.9    1.2  13,656.2
==================================  ======  =======  =======  =======  =====  ========

The 2,665 units over the slices' pin rows and columns are an effect of the grid. Where a
0.48 um pin's centre falls in the gcell behind a gcell boundary that lies inside the
slice's obstruction, every wire to that pin crosses one edge of no capacity. The drain
edges of W1, W2, E1 and N1 clear their gridline and show none. Inside the slices the
router has no capacity on M2 to M6, and no guide on M1 or M2. FastRoute's earlier M3 run
over N0 is gone, and the north bus crosses N0 on M7.

Causes
------

Seam (8,180 units). Its worst cut, at x 211, carries 427 wires against 336 derated M4
and M6 tracks (127%), where the plan counted 174. 97% of its units are on nets with a pin
in the seam. W1's drain buffer with its wires accounts for 3,304 units (1,115 of port 0's
1,253 registers lie along the seam), and the drains of N0 and N1 for 1,738 and 1,262. Of
their outputs, 158 and 134 have their first load, a repair buffer, in the seam, the only
rows near those pins::

    g_port[5].u_drain.in_data[105]: N0 pin (91.0, 305.1) -> place23762 (298.8, 291.2)
      -> wire26039 (298.8, 371.7) -> place23761 (263.1, 508.8) -> arrival_word[105] (257.2, 531.8)

The seam holds 4,886 cells, 1,018 um2 in 2,616 um2 of rows (39%), at 5.8 pins per um2.
Removing from this route the wires of the north drains and of W1's buffer and drain
leaves 45 units in the seam. Even spread evenly over every cut, M4 and M6 would still
overflow there by 3,240 units, but with M2 they would not.

North and south strips (1,353 and 1,052 units). Their worst cuts stand at 34% and 73%
with cells at 5% and 2%. The bus trunks hug the slices' pin rows (y 40 to 46 in the south
strip, y 506 to 520 in the north strip).

Channels N0|N1 and N1|N2 carry 402 and 366 wires against 248 and 231 M5 and M7 tracks and
live on M3. 214 north-bus wires pass N0|N1 at y 400, since 398 of the north repeater's 529
registers sat in the front end at the channel's mouth.

Notch-west strip. Its rows are 67% filled, with 630 registers of port 7 and 392 of port 6.

What followed
-------------

The strips are capped by partial placement blockages (seam 20%, notch strip 45%,
notch-west strip 50%), the north drains' arrival registers are held at the north ends of
their channels, the north repeater's registers are held over N0, and global routing names
M1 as the lowest signal layer so that the router takes M2 (plan, Track budget). The pin
grid effect is not yet answered. Moving the rows by 0.048 um steps so that each pin shares
its gcell with the slice edge would clear it. The guide map (``make guide-map``) now
applies the derate and reports this edge count beside its own.
