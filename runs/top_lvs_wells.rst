Top: n-wells reported without a tap
===================================

The top's sign-off run on the third pass fails the ``wells`` item of ``lvs``::

    3136 n-wells reach no tap (fill every row): 146.835,342.342 um, 146.835,326.142 um,
    146.835,319.122 um, 146.835,317.502 um, 146.835,313.182 um and 3131 more

The same item passes on the slice alone, and the top run notes that ``enq_slice`` is traced
to its pins and not checked inside. The layout itself was measured with KLayout (0.30, one
thread), with n-well 1/0, active 11/0 and N-select 12/0 taken from the platform's layer
properties. An n tap is active inside N-select and n-well, and a well counts as tapped when
its merged region touches one. The measurement is now a check of its own, ``make -f
flow/checks.mk checks-wells`` (``scripts/check_well_taps.py``), which fails on a small case
it writes itself (``checks-wells-selftest``) and on a copy of the slice with the seven taps
of its lowest well removed.

Figures
-------

=====================================  ================  ===============  =============
layout                                   n-well regions    without a tap    tap cells
=====================================  ================  ===============  =============
slice GDS alone (view merged by top)          409                0              2,554
slice GDS after the repair stage              409                0              2,554
top, inside each slice outline                409                0              2,554
top, outside the slices                     1,546                0             12,511
top, whole die                              4,818                0             32,943
=====================================  ================  ===============  =============

All eight slice instances reference one ``enq_slice`` cell, equal to the view (577,976
instances, and an XOR on n-well, active, N-select and P-select is empty). No well crosses a
slice outline, and no top-level well or tap lies within 2 um of a slice well. The five
reported points are the centres of n-well regions wholly inside N1, between its SRAM
columns, each with six or seven of the slice's taps and none of the top's.

Conclusion
----------

The merged GDS lacks no tap. Every n-well of the die touches one, the slices' as in the
slice alone. The item counts the slices' 3,272 wells (8 x 409) without the taps inside
them, so the fault lies in the check at this level and stays a 'tool:' entry in
signoff/pending, with ``checks-wells`` standing in. Why the check reports 3,136 and not
3,272 was not found. No distance to a top-level tap between 5 and 10 um gives that count.

Two side findings: the top merged the slice's view from before its repair stage while the
slice's sign-off judged the repaired GDS (the two differ in 50 active shapes, 1.2 um2),
and in the top GDS 110 of the 198 library cells that the slice uses hold every shape
twice, once from each file, with the same merged geometry.
