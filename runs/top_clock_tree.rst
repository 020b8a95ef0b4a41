Top: clock trees
================

``clk_q`` enters on the south edge below W2 and must reach the eight slice clock pins and
about 3,200 top registers and 132 clock gates, balanced so that every slice pin plus the
slice's own insertion meets the top's registers. The trials below ran on copies of the
placed top in plain OpenROAD sessions that repeat the flow's clock-tree stage step by
step, on stand-in slice views carrying 300 ps of insertion at SS and 195 ps at FF. Figures
are at SS with placement parasitics and the M5 clock wire estimate.

Stock tree against an own trunk
-------------------------------

The tree builder, given the slices' insertion from their Liberty, put the slices and all
132 clock gates on one macro tree and the free registers on another, built H-trees over
the whole L (buffers on the slices and in the notch, legalized up to 114 um away) and
balanced them with delay buffers::

    report: clk_q clock buffers 3556 (... BUFx24_ASAP7_75t_R 2340 ...)
    report: clk_q all registers (slices with insertion) min  918.7 max 1489.3 spread  570.6 ps

``clock_tree.tcl`` now builds the trunk itself: a root beside the pin, one tap beside each
slice clock pin, one tap for the free registers and one for the clock gates of each 120 um
square, BUFx24 repeaters at most 120 um apart and only where rows exist. The trunk is
fixed as netlist cells, since the tree builder otherwise skips a tap net driven by one of
its own buffer masters (CTS-0105) or clones a long net's driver and splits a group across
two unbalanced trees. The tree builder then makes only the leaf trees (``-clk_nets``
listing every tap net, every gated net and ``clk_f``). ``post_cts.tcl`` reads the slice's
insertion from its slow view, adds BUFx4 chains (27.7 ps a stage) ahead of each tap and
then each clock gate until its latest register meets the latest of all, reads the SDC
again and repairs.

============================  ==============  ================  ============  ==============
                              stock tree      own trunk, tree   balanced      after repair
============================  ==============  ================  ============  ==============
slice clock pins (ps)         683 to 876      131 to 563        524 to 563    524 to 563
top registers (ps)            919 to 1,489    151 to 749        812 to 874    813 to 874
skew, SS and FF (ps)          571, 406        711, 521          62, 127       61, 127
setup WNS, SS (ps)            -480            -373              -265          -73
hold WNS, SS and FF (ps)      -329, -255      -202, -176        -75, -67      +2.5, +6.0
============================  ==============  ================  ============  ==============

Skew meets the 100 ps target at SS, but insertion does not meet 600 ps. The north row faces
its clock pins to the die's north edge, so each north pin is reached across one or two
slices, and each 224 um crossing without a row for a repeater costs about 150 ps (85 ps of
wire and a 286 ps slew into the next buffer). N0 is reached at 563 ps. A global route of
the tree put the slice pins within -47 to +35 ps of the placement estimate. The balance
drifts to 127 ps at FF, because the chains are cell delay and the trunk to the far slices
is mostly wire. The stock stage of ORFS (``make top-cts``) was not used for these trials.

In the flow
-----------

The flow's run of the same hooks (``make top-cts``, 5 threads) on views written from the
slice's first clock tree (insertion 201.6 ps in the slow view) gave::

    post_cts: 36 taps, latest register 762.7 ps, earliest tap group 267.8 ps
    post_cts: 406 delay stages
    post_cts: clk_q registers and slices from 706.8 to 774.5 ps, late arrivals
    [INFO RSZ-0032] Inserted 10447 hold buffers.

    slow setup: worst -330.1 ps, total -15086.2 ps, 526 endpoints failing
    slow hold: worst -169.7 ps, total -121252.6 ps, 1034 endpoints failing
    fast hold: worst -149.5 ps, total -122893.2 ps, 1379 endpoints failing

The worst setup endpoints are the functional-mode budgets of ``scan_in`` into the far
slices (-330 ps), the hold junction (-257 ps) and the north bus into N1 and N2 (about
-55 ps on 413 bits). Ways to lower the insertion, none tried yet: clock pins of both rows
on the edges facing the seam (an estimated 150 to 250 ps less), the ``clk_q`` pin under
the middle of the slice pins, SLVT trunk cells, a wide rule on M7 for the crossing nets,
and a smaller insertion inside the slice.
