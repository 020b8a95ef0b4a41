Top: first full sign-off run
============================

``signoff run signoff/enq_top.toml -j 10 --record`` ran on the routed top of the third pass
(Top: first pass to GDS), with the slice's hand-off views of the second pass's route before
its repair stage as the ``enq_slice`` macro. It took 2 h 24 min, most of it in the design
rule deck on 745 of the die's 3,721 windows::

  SIGNOFF FAIL enq_top (not signed off): 19 passed; failed: structure, routing, power, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

==============  =======  ===========================================================
check           result   items that failed
==============  =======  ===========================================================
lock            PASS
size            PASS     cells inside enq_slice are not counted
design          PASS
structure       FAIL     ``ahb_htrans[0]`` unread and not listed under [[allow]]
bench           PASS     16 of 16 items
coverage        PASS
crossings       PASS
placement       PASS
equiv           PASS     with scan_en and test_mode at 0
rtl             PASS
gatesim         PASS     24 of 24 items
grid            PASS
macros          PASS
power           ERROR    the locked ``power.macro_mw`` names fakeram_256x128, which is
                         not a macro of the top's layout
ir              ERROR    the same entry
parasitics      PASS
electrical      FAIL     1,112 pins over 320 ps at SS, worst 6.69 ns
slack           FAIL     setup -3,607 ps SS; hold -394.6 ps SS, -361.5 ps FF; output
                         hold -49.8 ps FF; removal -26.8 ps in shift mode
corners         PASS
mutants         PASS     survivor 90 in control logic, as at the slice
exceptions      PASS
clocks          FAIL     port-register skew 289.3 ps at SS against 45.45 ps; clock-pin
                         slew 89.2 ps at TT against 60 ps on 55 pins
constrained     PASS
sdc             PASS
lvs             FAIL     547 shorts; 3,136 n-wells reported without a tap
routing         FAIL     37 of 41 rule items, such as 2,553 end-of-line markers on M2 and
                         749 and 412 cut-spacing markers on V3 and V4
drc             FAIL     1,722 markers in 20 rules, mostly M4 bends and spacing (439, 342
                         and 422)
levels          FAIL     the slice's run on the merged GDS is a group run (PARTIAL)
goals           PASS
==============  =======  ===========================================================

The structure check is answered in the configuration. The configuration slave treats NONSEQ
and SEQ transfers alike, as the specification states, so only ``ahb_htrans[1]`` is decoded,
and an [[allow]] entry with that reason now lists ``ahb_htrans[0]``. The run was not
repeated with it.

Power and drop cannot run at the top. The locked limits count each SRAM at 5 mW, as the
specification does for the drop, but the command accepts that figure only for a macro of
the layout being judged, and at the top the 32 SRAMs lie inside the slices. Both items
stand in signoff/pending as rows of the command. The project has no analysis of its own
that stands in for them yet.

The slack, electrical and shorts misses follow from the single detailed-routing round,
which left 18,634 violations, and from the clock tree's delay chains, which were sized on
the tree stage's estimate of the trunk (Top: queue-clock insertion across the hierarchy).
The n-wells without a tap are reported at x 146.8 um and y 313 to 342 um, inside the slice
N1 (placed mirrored, MX), whose own run finds every well tapped. The slice's GDS holds 409
merged n-well regions, and eight times that (3,272) is close to the 3,136 reported, so the
check may count the wells inside the slices, which it does not check inside, without their
taps. That has not been confirmed. The levels check found the slice's group run on the GDS
merged here, which is PARTIAL, while the slice's full runs are on its repaired route, which
the top does not carry yet.

Power and drop once the top counts each slice with its own run
----------------------------------------------------------------

The locked limits no longer give the top an SRAM power figure, and each slice counts with
its own run's power (47.29 mW, the repaired second-pass slice). ``signoff run
signoff/enq_top.toml --only power,ir -j 4`` on the routed top of the third pass:

::

    PASS  power        4 of 4 items passed, 429 s
    OPEN  ir           0 of 2 items passed, 1538 s
            fail drop/VDD: 30.994 % (at most 2), 217 mV at _73210_ (150.822, 44.01)
            fail drop/VSS: 2.6777 % (at most 2), 18.7 mV at clk_q_trunk26502 (148.446, 43.74)
    figures: power_mw=431.82

Of the 399,744 VDD nodes, 674 drop more than 2%, and 667 of them lie at y 44.01 um, the VDD
rail of the top row of the south strip, from x 80 to 540 um beneath the south slices. The
M5 straps of that strip end at y 43.49 um, one rail short, because the slice grid's halo of
2 um cut them at the slices' 2 um row keep-out, so the row's VDD rail reached a strap only
beyond the slices' ends, up to 500 um away. The halo is now 1 um, so the straps cross the
last row, but the drop has not been measured again. The project's own sum of the two
levels' drops has not been run yet, since the top's figure is not final.
