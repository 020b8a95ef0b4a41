Flat timing across the hierarchy
================================

``make -f flow/checks.mk checks-flat-timing-slow checks-flat-timing-fast`` times the routed
top of the third pass flat in sta. It reads the top's ``6_final.v`` and OpenRCX SPEF, and
eight copies of the slice's hand-off netlist, each annotated with the slice's own SPEF for
the corner, under ``constraints/enq_top.func.sdc``. The slice is the second pass's route
before its repair stage, whose views the top was built on. Both corners fail.

========================================  ====================  ====================
figure                                    SS                    FF
========================================  ====================  ====================
leaf instances                            383,944               383,944
setup WNS (ps), failing endpoints         -3,910.0, 2,213       -2,708.8, 400
hold WNS (ps), failing endpoints          -406.7, 1,689         -361.5, 4,306
clk_q insertion, all 76,468 clock pins    578.2 to 1,090.2      377.9 to 809.3
clk_q skew (limit 100 ps)                 512.0                 431.4
top registers                             622.6 to 1,090.2      396.4 to 809.3
south-row slices (W1 to E2)               710.4 to 800.5        436.3 to 484.4
north-row slices (N0, N1, N2)             578.2 to 730.5        377.9 to 503.6
========================================  ====================  ====================

From the slow report::

  worst setup paths across a enq_slice boundary
     slack ps  startpoint -> endpoint
      -3910.0  u_rep_north.out_data[317]$_DFF_P_/QN -> u_slice7/s0_data[317]$_DFF_P_/D
      -3897.9  u_rep_north.out_data[317]$_DFF_P_/QN -> u_slice6/s0_data[317]$_DFF_P_/D
      -3212.3  u_slice5/dr_data[111]$_DFF_P_/QN -> g_port[5].u_drain.arrival_word[111]$_DFF_P_/D
  worst hold paths across a enq_slice boundary
     slack ps  startpoint -> endpoint
       -406.7  u_slice6/dr_data[92]$_DFF_P_/QN -> g_port[6].u_drain.arrival_word[92]$_DFF_P_/D
       -398.4  u_slice6/dr_data[120]$_DFF_P_/QN -> g_port[6].u_drain.arrival_word[120]$_DFF_P_/D

The setup misses are the nets that the single routing round left broken, such as the
3,777 ps net of ``u_rep_north``'s bit 317 (Top: first pass to GDS). The hold misses are the
north drains. N1's drain register launches at 549 ps with the early derate, and port 6's
arrival register captures at 1,120 ps with the late derate. N1 and N2 reach their registers
at 578 to 647 ps, the earliest of the hierarchy, since the delay chains were sized on the
tree stage's estimate of the trunk (Top: queue-clock insertion across the hierarchy). Why
the arrival registers of ports 5 and 6 are among the latest top registers on this route was
not traced. The slices' own spread is 41 ps at SS and 33 ps at FF. Hold inside a slice,
where the slice alone misses by 15.5 to 18.2 ps at its input ports, was not separated from
the boundary paths in this run.
