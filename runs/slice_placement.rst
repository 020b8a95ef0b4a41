Slice: first synthesis, outline and placement
=============================================

These runs took ``enq_slice`` from the first full RTL through detailed placement with
``make -f flow/slice.mk slice-place`` on 8 threads. Timing is at SS (0.63 V, 100 C) with
the generated layer RC, 5% OCV on cells and nets, 10% on the SRAM and 27.3 ps of setup
uncertainty, on ideal clocks. The SRAM has a typical view only, so every figure that
crosses it is an estimate.

Replay depth and cell count
---------------------------

The first synthesis was run at three replay depths (CORNER WC, empty adder map,
LVT RVT SLVT). Counts are instances of the synthesized netlist, SRAMs included.

=============  =======  ======  ===========  =====  =========================
REPLAY_DEPTH   cells    flops   area (um2)   SLVT   register-to-register slack
=============  =======  ======  ===========  =====  =========================
1              27,679   6,913   9,797        17.9%
2              29,069   7,499   10,090       19.5%  181 ps
3              30,675   8,071   10,387       18.3%
=============  =======  ======  ===========  =====  =========================

The planned 24,000 cells is not reached at any depth. Depth 1 comes nearest (15% over),
but with it the bench's ``spread`` run measured 0.991 lines per cycle against the
required 1.0 (random traffic 0.982), so the RTL keeps depth 2. On the final RTL depth 2
synthesizes to 29,796 cells (7,579 flops, 4,541 um2 of standard cells), and run 6
derived the outline again from that count. The sum 4,541 + 553 for scan + 90 for taps +
5,618 for the SRAMs is 10,801 um2, which gives a core of 20,002 um2 at 54%, 90.126 um wide
over the same 822 rows, and an outline of 91.206 x 224.10 um. ``-noabc`` gave 3.5% more
cells for the same slack, so the default script stays.

Outline
-------

=====================================================  ===========
item                                                   area (um2)
=====================================================  ===========
standard cells at synthesis, depth 1                   4,293
scan flops over plain flops, 6,913 x 0.0729            504
taps and end caps                                      90
four fakeram_256x128                                   5,618
total                                                  10,505
core at 54%                                            19,454
=====================================================  ===========

The two SRAMs of a column stand 168.24 um tall, and the drain logic and the east pins
need the rows above them, so the core keeps 822 rows (221.94 um) and takes its width
from the area, 87.642 um. The outline was 88.722 x 224.10 um against the first cut of
86 x 224, until run 6 re-derived it for depth 2.

Placement
---------

The first complete run met setup but left every scan-enable and scan-in pin on one
unbuffered net::

    s0_data[248]$_DFF_P_/SE               320.00 49074.61 -48754.61 (VIOLATED)
    scan_en                               320.00 49046.36 -48726.36 (VIOLATED)

The scan swap ties SI to ``scan_en`` until the chains are stitched, so the net had
13,838 loads, and ``repair_design`` skips it because the functional constraints hold
``scan_en`` by case analysis. The repair hook now lifts the case for that step, which
added 409 buffers. The same run showed placement buffers with unconnected supply pins,
since the stock flow connects supplies only in its final report; ``global_connect``
now follows each placement step.

============================================  ========  ======  =======  ======  =====  ====
run                                           WNS (ps)  TNS     cells    SLVT    util   slew
============================================  ========  ======  =======  ======  =====  ====
1, first complete run                         +5.0      0       27,793   12.8%   55%    13,838
2, scan_en buffered, supplies connected       -9.0      -15     28,244   12.6%   55.3%  0
5, RTL after the allocation rework            +37.3     0       27,291   13.3%   54.7%  0
6, REPLAY_DEPTH 2, outline 91.206 wide        +34.3     0       29,878   16.2%   56%    0
============================================  ========  ======  =======  ======  =====  ====

In run 2 the worst paths ran from the input queue's count through the allocation's
fullness test to the overflow register (21 cells, -9.0 ps). In run 5, on RTL that
keeps the head line's valids and queue IDs in their own register, the worst internal
path is ``s0_data[388]`` to ``ovf_valid[3]`` (16 cells, +38.4 ps) and the tail-pointer
loop has 207.5 ps to spare. Floorplan and placement take about 11 minutes on 8 threads
and 1 GB.

A trial clock tree on run 5, with the constraints read again after the tree, found no
setup miss, but hold repair left -17.2 ps (TNS -4.6 ns) after 808 buffers, because the
registers beside the south pins are clocked 55 ps after the mean arrival from which the
port delays count. That also breaks sign-off's rule that registers on port paths lie
within 30 ps of the mean. Insertion was 260 to 328 ps with 68 ps of skew.

Not run: routing, the RC correlation against OpenRCX, the stage margins, scan
stitching (SI is tied to ``scan_en`` meanwhile) and IR drop.
