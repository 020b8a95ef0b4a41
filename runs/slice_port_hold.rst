Slice: hold at the input-port registers
=======================================

The slice's sign-off hold misses (signoff/pending, enq_slice:slack) are already present
after its tree, at -9.2 ps at SS on 436 endpoints and -22.4 ps at FF on 534, although the
stage repairs hold with a 10 ps margin. These trials worked on a copy of the tree-stage
database of the second pass (``4_cts.odb``), timed as the flow times it (both corners, the
SDC read again with the tree built, placement parasitics), on 2 threads.

Cause
-----

Every one of the 534 FF misses runs from an input port to the single register that it
drives (512 ``in_data`` to ``s0_data``, 16 ``in_port``, 4 ``in_valid``, ``rst_q_n`` and
``scan_in``), and their SS setup slack is +13.1 to +38.6 ps. The data path is a buffer or
two, and the miss lies in the clock. The port delay counts from the reference register's
early arrival, the port register is clocked late, and the 5% derates act on both unshared
branches::

     161.2  161.2   clock network delay (propagated)     (reference register, early)
      16.9  179.0 v hold4763/Y (BUFx4_ASAP7_75t_R)
       9.6  188.5 v input32/Y (BUFx3_ASAP7_75t_L)
     197.6  197.6   clock network delay (propagated)     (port register, late)
       8.0  205.6   clock uncertainty
       5.4  211.0   library hold time
            -22.4   slack (VIOLATED)

About 18 ps of the 36.4 ps comes from the derates, the rest from the port registers
arriving 1.4 to 12.5 ps after the mean (median 8.0 ps at FF). FF hold follows the offset
nearly one for one (about -1.06 ps for each ps of lateness, less 8.6 ps).

The resizer skips these endpoints without a message. With its debug output on, each shows
hold -22.4 ps against 38.6 ps of setup slack, and no buffer is inserted. Its hold buffer
(BUFx4_ASAP7_75t_R, which the resizer chooses itself without ``HOLD_BUF_CELL``) would take
about 40 ps of SS setup, which the path lacks. An RVT buffer costs 2.1 to 2.5 ps of SS
setup for each ps of FF hold, and an SLVT buffer 1.8 to 1.9.

Trials
------

The trials start from the state before the stage's hold repair. Removing its 7,019 hold
buffers gave back the stage's own figures (setup +46.0 ps, 5,649 hold endpoints).

========================================  =======  ============  ============  ===================  =====
hold repair                               added    SS setup      SS hold       FF hold, endpoints   SLVT
========================================  =======  ============  ============  ===================  =====
the flow's                                7,015    +6.0          -9.4          -22.5, 534           15.7%
HB delay cells allowed                    5,064    +46.0         -45.5         -38.8, 535           16.5%
SLVT buffers, margin 0                    4,792    -10.5         +2.8          -11.7, 316           29.9%
port paths apart, SLVT, setup margin 0    8,076    -20.8         +10.8         -8.9, 10             19.3%
port paths apart, SLVT, setup margin 20   7,545    +6.3          -0.3          -14.1, 534           18.2%
========================================  =======  ============  ============  ===================  =====

Holding the port paths out of the first hold pass and then buffering them with BUFx4 and
BUFx3 SLVT cells, at no hold margin and 20 ps of setup kept back for the legalization of
the new buffers beside the pins, keeps SS setup and nearly closes SS hold, but leaves
every FF miss at up to -14.1 ps. No buffer closes FF without an SS setup miss.

Clock-side trials
-----------------

A second set of trials moved the port registers' clock instead, each from the same
rebuilt state, followed by the stage's full repair (``repair_stage``), legalization and a
new estimate. The port registers already sit on 39 leaves of their own. Four SLVT BUFx12
clock buffers, each among one group of port leaves and fed from the net above that
group's driver, with the 39 leaf buffers swapped to SLVT, moved them earlier by about
14 ps at SS but only 5 ps at FF:

==========================================  ========  =========  ====================
run                                         SS setup  SS hold    FF hold, endpoints
==========================================  ========  =========  ====================
no change (rebuilt state)                   -2.0      -11.3      -22.9, 534
four leaf drivers, SLVT leaves              +1.9      +3.9       -16.2, 534
the same, timed again in a fresh session    -1.3      +6.2       -14.5, 532
with the SLVT port repair above as well     +3.0      -0.8       -14.2, 534
==========================================  ========  =========  ====================

At FF the port registers' arrival is set by the wire to the slice's south edge, the
farthest sinks from the root, and a cell swap moves SS two to nine times as far as FF.
Taking out a stage or driving the leaves harder loaded those long nets and made FF as late
or later (up to +14.6 ps). So the earlier estimate of 1.06 ps of FF hold per ps of clock
holds only for a shift in wire delay, which no tree change gave. With the change the port
registers sit -13.1 to -3.4 ps from the mean at SS and -1.0 to +5.5 ps at FF, inside the
clocks check's 30 ps.

What is left
------------

Neither buffers nor the tree close FF hold at these registers by more than about 8 ps of
the 22. What remains is where the port registers are placed (nearer the root, which moves
their pins' wires into the port nets) or the port budget, whose minimum input delay the
specification fixes at zero. None of these trials was routed, extracted or judged by
sign-off, and TT was not timed.
