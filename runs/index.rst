Runs
====

One row a run that reached a stage. Timing is func mode at the slow corner (SS, 5% OCV, 25 ps setup uncertainty) from the flow's own checks, with estimated parasitics up to global routing. Rows marked sign-off give the sign-off command's figures on the extracted final layout. Overflow and DRC are blank until global and detailed routing run.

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
   * - ``final2``
     - frozen, from the 22:35 placement
     - clock tree (own tree)
     - -62.8
     - -101,727
     - +24.3 slow, +9.5 fast (one corner loaded each)
     -
     -
     -
   * - ``pass-1``
     - frozen, 52,074 cells
     - detailed placement
     - -24.5
     - -15,841
     - not judged
     -
     -
     -
   * - ``pass-1``
     - frozen
     - clock tree (stock builder)
     - -157.3
     - -146,353
     - -66.2 slow, -163.6 fast
     -
     -
     - 67,692 cells, 60% of the core
   * - ``pass-1``
     - frozen
     - global routing
     - -182.8
     - -221,288
     - -69.8 slow, -170.1 fast
     - 0
     -
     -
   * - ``pass-1``, sign-off
     - frozen
     - GDS
     - -181.9
     - -276,700 (5,823 endpoints)
     - -39.4 SS, -36.2 FF
     - 0
     - 0 router violations, deck clean on 84 of 416 windows
     - 23,041.5 (8,996.7 cells, 60.0%)
   * - ``pass-2``
     - frozen, 52,074 cells
     - detailed placement
     - -15.3
     - -2,444
     - not judged
     -
     -
     -
   * - ``pass-2``
     - frozen
     - clock tree (own tree)
     - -62.7
     - -77,740
     - +10.4 slow, -49.1 fast
     -
     -
     - 60,037 cells
   * - ``pass-2``
     - frozen
     - global routing
     - -115.8
     - -160,077
     - +8.0 slow, -53.6 fast
     - 0
     -
     -
   * - ``pass-2``, sign-off
     - frozen
     - GDS
     - -88.2
     - -92,370 (5,001 endpoints)
     - -17.8 SS, -18.1 FF
     - 0
     - 0 router violations, deck clean on 84 of 416 windows
     - 22,530.1 (8,485.3 cells, 58.7%)
   * - ``eco-3``, sign-off
     - frozen, ``pass-2`` with 3,131 cells swapped to SLVT
     - GDS
     - -78.1
     - -53,820 (3,121 endpoints)
     - -17.8 SS, -18.1 FF
     - 0
     - see eco.rst
     - 22,530.1
   * - ``close-1``
     - frozen, 52,074 cells; func holds the test controls, die 1.6:1, repair after global routing
     - detailed placement
     - -1.8
     - -15.8
     - not judged
     -
     -
     -
   * - ``close-1``
     - as above
     - clock tree
     - -29.3
     - -2,537
     - +11.2 slow, -40.2 fast (both corners loaded)
     -
     -
     - 59,853 cells
   * - ``close-1``
     - as above
     - global routing
     - -9.9
     - -22.0
     - +11.0 slow, -32.0 fast (both corners loaded)
     - 0
     -
     - 60,090 cells
   * - ``close-2``
     - 53,103 cells (record stage, packer, time counter and trace store shortened), as ``close-1``
     - detailed placement
     - +0.8
     - 0.0
     - not judged
     -
     -
     -
   * - ``close-2``
     - as above
     - clock tree
     - -18.9
     - -20.2
     - +11.3 slow, -35.6 fast (both corners loaded)
     -
     -
     - 58,454 cells
   * - ``close-2``
     - as above
     - global routing
     - -10.6
     - -43.3
     - +12.2 slow, -35.0 fast (both corners loaded)
     - 0
     -
     - 58,650 cells
   * - ``close-2``, extracted
     - as above
     - detailed routing
     - -44.0
     - -2,510 (203 endpoints)
     - +19.8 SS, -0.0 FF (one corner a session)
     - 0
     - 0 router violations
     -
   * - ``close-3``
     - 53,103 cells, every closure fix (runs/closure.rst), trunk nets at double width
     - detailed placement
     - -34.6
     - -246.3
     - not judged
     -
     -
     - 53,983 cells and 800 spare and tie cells
   * - ``close-3``
     - as above
     - global routing
     - +1.0
     - 0.0
     - +13.3 slow (one corner a session)
     - 0
     -
     - 59,052 cells
   * - ``close-3``
     - as above
     - detailed routing, stopped
     -
     -
     -
     -
     - 108 to 113 Rect Only, iterations 10 to 20
     -
   * - ``close-4``
     - 53,883 cells (packer selects copied), trunk nets at double spacing
     - detailed placement
     - -28.9
     - -175.4
     - not judged
     -
     -
     - 55,036 cells and 800 spare and tie cells
   * - ``close-4``
     - as above
     - clock tree
     - -0.3
     - -0.3
     - +13.4 slow, +4.4 fast (one corner a session)
     -
     -
     - 60,604 cells (3,925 hold buffers)
   * - ``close-4``
     - as above
     - global routing
     - -0.0
     - -0.0
     - +2.8 slow, -2.8 fast
     - 0
     -
     - 60,610 cells
   * - ``close-4``, extracted
     - as above
     - detailed routing
     - -35.1
     - -77.0
     - -12.1 slow, -5.2 fast
     - 0
     - 0 router violations
     -
   * - ``close-4``, sign-off
     - as above, 93 cells swapped to SLVT after routing
     - GDS
     - -1,038.4 (shift); func +1.7
     - -842,400 (shift, 1,949 endpoints)
     - -12.1 SS, -5.2 FF
     - 0
     - failed: patches dropped by the repair stage (closure.rst)
     - 22,576.9 (8,532.1 cells, 58.3%)
   * - ``hold-1``
     - ``close-4`` routed, hold buffers after routing (trial)
     - detailed routing
     - +1.7
     - 0.0
     - +9.9 slow, +5.0 fast
     - 0
     - 0 router violations
     -
   * - ``release-1.0``, extracted
     - 53,863 cells synthesized, M5 straps every 5.4 um
     - detailed routing
     - -19.5
     - -279.8
     - +17.3 slow, -3.7 fast
     - 0
     - 0 router violations
     -
   * - ``release-1.0``, sign-off
     - as above, 40 cells swapped to SLVT after routing, hold buffers dropped
     - GDS
     - +0.4
     - 0.0
     - +17.3 SS, -3.7 FF
     - 0
     - clean
     - 22,556.6 (8,511.8 cells, 58.8%)
   * - ``release-1.0``, ``ptu_eco`` sign-off
     - 53,745 cells synthesized, the ECO on the ``release-1.0`` database, every net routed again
     - GDS
     - -1.2
     - -1.2
     - +7.2 SS, -10.6 FF
     - 0
     - clean
     - 22,572.9 (8,528.2 cells)
   * - ``hold-2``
     - ``release-1.0`` routed, hold and slew buffers, every net routed again (trial)
     - detailed routing
     - +1.6
     - 0.0
     - +12.6 slow, +0.8 fast
     - 0
     - 0 router violations
     -
   * - ``leaf-1``, extracted
     - ``release-1.0`` placement, clock leaves within 90 um
     - detailed routing
     - -34.2
     - -592.0
     - +13.7 slow, -7.7 fast
     - 0
     - 0 router violations
     -
   * - ``close-5``, extracted
     - as ``leaf-1``, repair stage with hold, slew and clock buffers and a whole reroute
     - repair
     - +3.6
     - 0.0
     - +20.9 slow, +7.2 fast
     - 0
     - 0 router violations
     -
   * - ``close-5``, sign-off
     - 53,863 cells synthesized, 60,781 placed
     - GDS
     - +3.6
     - 0.0
     - +20.9 SS, +7.2 FF
     - 0
     - clean
     - 22,606.9 (8,562.1 cells, 58.9%)
   * - ``close-5``, ``ptu_eco`` sign-off
     - 53,745 cells synthesized, the ECO on the ``close-5`` database, repair steps after its route
     - GDS
     - +5.3
     - 0.0
     - +22.0 SS, -0.4 FF
     - 0
     - clean
     - 22,630.3 (8,585.5 cells, 58.9%)
   * - ``last-1``
     - ``close-5`` ECO repaired, 2 hold and 1 slew buffer, 17 nets routed again (trial, stopped)
     - detailed routing
     -
     -
     -
     - 0
     - 18 router violations
     -
   * - ``hold-3``, ``ptu_eco`` sign-off
     - ``close-5`` ECO repaired, 4 cells to RVT on one hold path (trial)
     - GDS
     - +5.3
     - 0.0
     - +22.0 SS, +5.9 FF
     - 0
     - clean
     - 22,630.3 (8,585.5 cells, 58.9%)
   * - ``release-1.1``, sign-off
     - 53,863 cells synthesized, 60,781 placed; one ``make signoff`` from a fresh clone
     - GDS
     - +3.6
     - 0.0
     - +20.9 SS, +7.2 FF
     - 0
     - clean
     - 22,606.9 (8,562.1 cells, 58.9%)
   * - ``release-1.1``, ``ptu_eco`` sign-off
     - 53,745 cells synthesized, the ECO on the ``release-1.1`` database, repair steps after its route
     - GDS
     - +1.8
     - 0.0
     - +17.9 SS, +5.6 FF
     - 0
     - clean
     - 22,630.4 (8,585.6 cells, 58.9%)
   * - ``release-1.2``, sign-off (``--release``)
     - 53,863 cells synthesized, 60,781 placed; ``make signoff`` from an empty folder at 12 threads, across 101d662 and fbd80de
     - GDS
     - +3.6
     - 0.0
     - +20.9 SS, +7.2 FF
     - 0
     - clean
     - 22,606.9 (8,562.1 cells, 58.9%)
   * - ``release-1.2``, ``ptu_eco`` sign-off (``--release``)
     - 53,745 cells synthesized, the ECO on the ``release-1.2`` database; 1 pin at 320.2 ps of slew
     - GDS
     - +5.5
     - 0.0
     - +25.0 SS, +6.0 FF
     - 0
     - clean
     - 22,630.2 (8,585.4 cells, 58.9%)
   * - ``release-1.2``, ``ptu_meco`` sign-off (``--release``)
     - the metal-only revision on the ``release-1.2`` ECO database, 5 spares, 21 nets rerouted; the ECO's slew pin at 320.3 ps
     - GDS
     - +4.9
     - 0.0
     - +25.0 SS, +6.0 FF
     - 0
     - clean
     - 22,630.2 (8,585.4 cells, 58.9%)
   * - ``release-1.3``, sign-off (``--release``)
     - release 1.2's ``ptu`` stages, found current by make at 56177db
     - GDS
     - +3.6
     - 0.0
     - +20.9 SS, +7.2 FF
     - 0
     - clean
     - 22,606.9 (8,562.1 cells, 58.9%)
   * - ``release-1.3``, ``ptu_eco`` sign-off (``--release``)
     - 53,745 cells synthesized, the ECO rebuilt with the name-ordered cones stage and the slew stage (one flop to SLVT)
     - GDS
     - +5.2
     - 0.0
     - +19.0 SS, +7.0 FF
     - 0
     - clean
     - 22,631.7 (8,586.9 cells, 58.9%)
   * - ``release-1.3``, ``ptu_meco`` sign-off (``--release``)
     - the metal-only revision on the ``release-1.3`` ECO database, 5 spares, 25 nets rerouted; setup on the PTU_ID path 1.1 ps short
     - GDS
     - -1.1
     - -1.1
     - +19.3 SS, +7.0 FF
     - 0
     - clean
     - 22,631.7 (8,586.9 cells, 58.9%)
   * - ``meco-1``, ``ptu_meco`` sign-off
     - 53,908 cells synthesized (reference only), the metal-only revision on the ``release-1.1`` ECO database, 5 spares, 16 nets routed, all again in the second route
     - GDS
     - +0.5
     - 0.0
     - +18.4 SS, +5.6 FF
     - 0
     - clean
     - 22,630.4 (8,585.6 cells, 58.9%)
   * - ``meco-2``, ``ptu_meco`` sign-off (``--record``)
     - as ``meco-1``, the second route on the two nets with violations only
     - GDS
     - +0.5
     - 0.0
     - +18.4 SS, +5.6 FF
     - 0
     - clean
     - 22,630.4 (8,585.6 cells, 58.9%)
   * - ``meco-3``
     - as ``meco-2``, an AND2x2 and an OR2x2 for the PTU_ID bit
     - GDS, timing stage only
     - -8.7 (ID path)
     -
     -
     - 0
     - 
     - the same cells
   * - ``revb-1``, ``ptu`` sign-off
     - base revision B: 53,955 cells synthesized, revision flops and ties, 38 grid clusters; development build at 12 threads, not a release
     - GDS
     - +5.8
     - 0.0
     - +12.7 SS, +5.4 FF
     - 0
     - clean
     - 22,640.9 (8,596.1 cells, 59.0%)
   * - ``place-b2``
     - base revision B with the east-edge grid line and fixed spares (commit 3dc0c9b), 4 threads
     - placement
     - -19.7
     - -144.9
     -
     -
     -
     - 41 clusters, worst cell 23.27 um from a spare
   * - ``release-2.0``, ``ptu`` sign-off (``--release``)
     - base revision B from an empty folder at c0c0b8f: 53,955 cells synthesized, 41 grid clusters, spares fixed
     - GDS
     - +10.6
     - 0.0
     - +25.0 SS, +7.5 FF
     - 0
     - clean
     - 22,634.8 (8,590.0 cells, 59.0%)
   * - ``release-2.0``, ``ptu_eco`` sign-off (``--release``)
     - 53,957 cells synthesized, 0.51% of instances changed, revision bits 0 and 1 moved
     - GDS
     - +10.2
     - 0.0
     - +24.9 SS, +7.3 FF
     - 0
     - clean
     - 22,656.1 (8,611.3 cells, 59.0%)
   * - ``release-2.0``, ``ptu_meco`` sign-off (``--release``)
     - revision 3 on the ``release-2.0`` ECO database: 4 spares of the bank, revision[0] moved, 21 nets rerouted, no cell changed; four routes
     - GDS
     - +10.2
     - 0.0
     - +24.9 SS, +7.3 FF
     - 0
     - clean
     - 22,656.1 (8,611.3 cells, 59.0%)
   * - ``r20-rebuild``
     - release 2.0 (b14d111) rebuilt from an empty folder at 12 threads, ``ptu`` only; sign-off's timing groups
     - GDS
     - +10.6
     -
     -
     - 0
     -
     -
   * - ``revc-1``
     - power revision C, twenty macro gates; the first make stopped in the repair stage (slew on ``test_mode``), the second ran from the tree stage, and a ``make signoff`` on the same folder ran the repair's last pass, the final stage and the sign-off of ``ptu`` (record failed on power only), and was stopped in the ECO's route
     - GDS, ``ptu`` only
     - +6.5
     - 0.0
     - +23.5 SS, +3.8 FF
     - 0
     - clean
     - 22,669.0 (8,624.2 cells, 59.0%)
   * - ``release-3.0``, ``ptu`` sign-off (``--release``)
     - power revision C from a clean clone and an empty build folder at 12 threads (``make signoff`` at 485b22d, ``--release`` at b45798a and, on the rebuild ``release-3.0r``, at 825f678); the same layout as ``revc-1``
     - GDS
     - +6.5
     - 0.0
     - +23.5 SS, +3.8 FF
     - 0
     - clean
     - 22,669.0 (8,624.2 cells, 59.0%)
   * - ``release-3.0``, ``ptu_eco`` sign-off (``make signoff``, second call)
     - 53,970 cells synthesized, 0.53% of instances changed, revision bits 0 and 1 moved, 117 cone cells added
     - GDS
     - +6.0
     - 0.0
     - +26.0 SS, +5.1 FF
     - 0
     - clean
     - 22,689.6 (8,644.8 cells)
   * - ``release-3.0``, ``ptu_meco`` sign-off (``make signoff``, second call)
     - revision 3 on the ``release-3.0`` ECO database: 4 spares of the bank, revision[0] moved, 21 nets rerouted, no cell changed; three routes
     - GDS
     - +6.0
     - 0.0
     - +26.0 SS, +5.1 FF
     - 0
     - clean
     - 22,689.6 (8,644.8 cells)
   * - ``rev4-1``
     - revision 4: 67,994 cells, twelve-line packer buffer
     - global route
     - -8.8
     - -28.1
     - -3.5 SS
     - 0
     -
     - 22,702.2 as synthesized
   * - ``rev4-1``
     - revision 4, detailed route before repair
     - detailed route
     - -30.0
     - -675.0
     - +16.3 SS
     - 0
     - 0
     -
   * - ``rev4-1`` sign-off (``make signoff``, not signed off)
     - revision 4 after repair: 315 + 112 cells to SLVT, 47 ring gate copies a buffer later, 634 hold buffers, one whole route
     - GDS
     - -0.3
     - -0.3
     - -2.8 SS, -16.1 FF
     - 0
     - clean
     - 24,971.7 (10,926.9 cells)
   * - ``rev4-2``
     - revision 4, ring gate enables from copies of the lane registers: 11,101 flops
     - clock tree
     - -56.0
     - -13,500
     - +16.7 SS, +9.8 FF
     -
     -
     - 65%
   * - ``rev4-2`` (``make signoff``, stopped after the bench item)
     - the same after repair: 399 + 251 cells to SLVT, 439 hold buffers, one whole route
     - GDS
     - -28.9
     - -196.1
     - +15.4 SS, +6.0 FF
     - 0
     - 0 in the router; sign-off's DRC not run
     - 25,181 (65.0%)
   * - ``rev4-ta`` to ``rev4-tc``, ``rev4-t1`` to ``rev4-t3``
     - trials of placement buffering and hold repair (rev4-2.rst)
     - placement or clock tree
     -
     -
     -
     -
     -
     -
   * - ``rev4-3``
     - revision 4, wrap tests registered with the lanes: 11,063 flops; chains ordered by clock leaf, HB1xp67
     - clock tree
     - -59.7
     - -4,167.1
     - +26.8 SS, +8.9 FF
     -
     -
     - 24,913 (64%)
   * - ``rev4-3``
     - the same
     - detailed route
     - -64.5
     - -6,028.5
     - +19.0 SS, +0.1 FF
     - 0
     - 0
     - 24,917
   * - ``rev4-3`` (stopped in the repair stage's last pass)
     - the same after repair: 1,121 + 55 cells to SLVT, 159 hold and 11 slew buffers, one whole route
     - repair
     - +6.1
     -
     - +27.2 SS
     - 0
     - 0
     -
   * - ``rev4-4``
     - commit 81e944b again: 68,098 cells
     - detailed route
     - -64.5
     - -6,028.5
     - +19.0 SS, +0.1 FF
     - 0
     - 0
     - 24,917
   * - ``rev4-4`` sign-off (``make signoff``, not signed off)
     - the same after repair: 1,121 + 55 cells to SLVT, 159 hold and 11 slew buffers, one whole route
     - GDS
     - +6.1
     - 0
     - +27.2 SS, +5.4 FF
     - 0
     - clean
     - 24,735.6 (10,690.8 cells), 64.4%
   * - ``rev4-5``
     - the tree stage's leaf slew step (141 leaves stepped up) on ``rev4-4``'s placement
     - detailed route
     - -41.7
     - -2,766.8
     - +20.5 SS, +1.6 FF
     - 0
     - 0
     - 24,958
   * - ``rev4-5`` repair (not finished)
     - 861 cells to SLVT, 131 hold and 16 slew buffers, one whole route (0 violations), 45 cells to SLVT
     - repair
     - +5.5
     -
     - +27.7 SS (FF not yet timed)
     -
     -
     -

Records:

* window_depth.rst: the grant window depth from trial synthesis.
* trial_placement.rst: the first placements and the repair that brought them within 5% of the period.
* first_backend.rst: the first clock tree, global and detailed routing, and why they missed.
* clock_tree.rst: the project's own clock tree and the attempts that led to it.
* pass1.rst: the first whole pass to GDS and the sign-off run on it.
* pass2.rst: the whole ``make signoff`` from a clean checkout, with the own clock tree.
* eco.rst: three ECO rounds on the routed ``pass-2`` database, since replaced by the flow's repair stage.
* correlation.rst: why the flow's own timing of ``pass-2`` disagreed with sign-off's, the extraction and estimate settings that followed, and the hold buffers that the timing needs.
* closure.rst: the closure runs ``close-1`` to ``close-5``, what each decided, the sign-off of ``close-4`` and ``close-5``, and the trials on their databases (``grid-1``, ``hold-1``, ``eco-4a``, ``eco-4b``, ``hold-2``, ``leaf-1``, ``last-1``, ``hold-3``).
* release-1.0.rst: the release run of both levels and its sign-off.
* release-1.1.rst: the release run of both levels from one ``make signoff``, its sign-off and release runs.
* meco.rst: the metal-only revision's trials ``meco-1`` to ``meco-3`` on the ``release-1.1`` ECO database, and ``meco-nocut``, which found why the functional ECO's spares left violations at their tie nets.
* release-1.2.rst: the release run of all three levels, its sign-off and release runs, and the findings on release 1.1.
* release-1.3.rst: the ECO's slew stage and repeatable cones stage, the metal-only flow's two fixes, and the release run of all three levels.
* unloaded_drivers.rst: the 686 drivers without load of the ``release-1.1`` layouts by class, and run ``stitch-1``, which found why two placement buffers drive nothing.
* mutants_base.rst: three mutant draws of the base level with the revision field, the proof that answers the one survivor, and the two bench guards seen failing.
* revision_rewire.rst: the revision field of base revision B in the ECO and metal-only plans, run ``rev-0`` that rebuilt it from new ties, and run ``rev-1`` that moves its D nets.
* floorplan_check.rst: the floorplan check's rules for the revision ID cells, the spare grid, spare reach and tie fanout, on the base revision B placement of run ``revb-check`` and on bad copies of it.
* revision_b.rst: the first build of base revision B (``revb-1``) and its sign-off, the faults that it found in the new flow steps, and trial ``place-b2``.
* bench_bad_input.rst: the three bench guards that no good run fails, each seen failing alone on a bad copy of the sources.
* release-2.0.rst: the release run of base revision B at all three levels, the two fixes of the metal-only route that it needed, and the review rows that it covers.
* release-3.0.rst: the release run of power revision C at all three levels and the rebuild ``release-3.0r`` for the release runs, their figures against release 2.0 and the review rows C1 to C5 that they cover.
* meco_keepout.rst: the keep-out rule of the metal-only route driven by constructed markers, and two broken copies of it failing.
* power_scripts.rst: the macro power check and the Liberty-only workload power script on a fixture and 17 bad inputs.
* revc-1.rst: the first build of power revision C, the rebuild of release 2.0 beside it, and the correction of release 2.0's TT and FF setup figures.
* mutants_revc.rst: four mutant draws of power revision C, the mutants in its changed lines, and the survivors of the new --seed 3 draw.
* rev4-1.rst: revision 4, its three trace path fixes with the bench runs that fail before them, the SLVT and routed-layer own checks, and run ``rev4-1``, which is not signed off.
* mutants_rev4.rst: the mutant draws of revision 4, the trigger run that catches survivor 101 and the proof for survivor 14.
* rev4-2.rst: runs ``rev4-2``, ``rev4-3`` and ``rev4-4`` after ``rev4-1``, the ring gate enables registered with the lanes, the trials of placement buffering and hold repair, the scan chains ordered by clock leaf, and the utilization that stays open.
* rev4-5.rst: the clock leaf of ``rev4-4`` that missed the clock pin slew at TT, the tree stage's leaf slew step and the flow's clock check at TT (seen failing on ``rev4-4``'s tree), the trials ``rev4-t4`` to ``rev4-t7`` on utilization, and run ``rev4-5`` up to its repair stage.
