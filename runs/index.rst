Runs
====

Every run that decided something has a record beside this table. Timing is at SS
(0.63 V, 100 C) with 5% OCV and 3% setup uncertainty; before the clock tree, clocks are
ideal and parasitics are estimated from placement. Hold is judged only from the clock
tree on. Overflow is global-route overflow; DRC counts are the router's.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - slice, run 1 (REPLAY_DEPTH 1)
     - detailed placement
     - +5.0
     - 0
     - not judged
     - not run
     - not run
     - 19,454 core
     - 27,793
     - slice_placement.rst
   * - slice, run 2
     - detailed placement
     - -9.0
     - -15
     - not judged
     - not run
     - not run
     - 19,454 core
     - 28,244
     - slice_placement.rst
   * - slice, run 5, trial clock tree
     - clock tree
     - +37.3 (placed)
     - 0
     - -17.2
     - not run
     - not run
     - 19,454 core
     - 27,291
     - slice_placement.rst
   * - slice, run 6 (REPLAY_DEPTH 2)
     - detailed placement
     - +34.3
     - 0
     - not judged
     - not run
     - not run
     - 20,002 core
     - 29,878
     - slice_placement.rst
