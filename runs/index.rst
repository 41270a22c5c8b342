Runs
====

One row a run that reached a stage. Timing is func mode at the slow corner (SS, 5% OCV, 25 ps setup uncertainty), before the clock tree. Overflow and DRC are blank until global and detailed routing run.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area with macros (um2)
   * - ``synth-d8``, ``synth-d16``, ``synth-d24``, ``synth-d32``
     - depth 8, 16, 24, 32
     - synthesis
     -
     -
     -
     -
     -
     - 20,638.8 / 21,161.3 / 21,659.2 / 22,149.8
   * - ``place-d16-norepair``
     - depth 16, 57,244 cells
     - global placement
     - -243
     -
     - not judged
     -
     -
     -
   * - ``place-d8``
     - depth 8, 52,074 cells
     - detailed placement
     - -6.5
     - -533.7
     - not judged
     -
     -
     - 21,210 (57.2% of the core)

   * - ``backend-1``
     - depth 8, from ``place-d8``
     - clock tree
     - -115.0
     - -145,113
     - -8.9 slow, -54.7 fast
     -
     -
     - 22,728 (59%)
   * - ``backend-1``
     - depth 8, from ``place-d8``
     - global routing
     - -203.9
     - -270,972
     - -7.0 slow, -54.2 fast
     - 0
     -
     - 22,728 (59%)
   * - ``backend-1``
     - depth 8, from ``place-d8``
     - detailed routing, stopped
     -
     -
     -
     -
     - 12
     -
   * - ``ci-2``
     - depth 8, scan chains stitched
     - detailed placement
     - -5.3
     - -829.6
     - not judged
     -
     -
     -

Records:

* window_depth.rst: the grant window depth from trial synthesis.
* trial_placement.rst: the first placements and the repair that brought them within 5% of the period.
* first_backend.rst: the first clock tree, global and detailed routing, and why they missed.
