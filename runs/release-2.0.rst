Release 2.0
===========

Release 2.0 is the first release of base revision B (doc/plan.rst, Revision ID and Spare grid). PTU_ID bits 7:0 come from eight revision flops, each on one tie of a TIEHI and TIELO pair fixed beside it, and 41 spare gate clusters down the trace store's pin channels and on a 25 um grid put a spare gate within 25 um of every logic cell. All three levels were built by make from an empty build folder, and each reads SIGNOFF PASS with every own check passing.

Run
---

The release run ``release-2.0`` used a fresh clone of the repository at 12 threads (the default), in an empty build folder. No stage was copied in and no file in the build folder was edited by hand.

.. list-table::
   :header-rows: 1

   * - Time
     - Commit
     - What ran
   * - 02:11
     - c0c0b8f
     - ``make signoff``: ``ptu`` from synthesis to GDS (synthesis 02:13, floorplan 02:16, placement 02:21, clock tree 02:27, global route 02:34, route 02:57, repair 03:34, final 03:42), its sign-off and own checks, the ECO to GDS (03:45 to 05:00) and its sign-off. ``make meco`` stopped in its first route (05:17), and the own checks of ``ptu_eco`` did not run, because the run was stopped by hand while it waited (see below).
   * - 04:18
     - c0c0b8f
     - ``signoff run signoff/ptu.toml --release``
   * - 04:49
     - c0c0b8f
     - ``make views-ptu`` at 2 threads
   * - 05:21 and 05:33
     - 1cdbb79, 80cc1ae
     - ``git pull`` and ``make meco`` twice, while the two fixes of the metal-only route below were made. The second ran from the route to GDS, timing and picture.
   * - 05:33
     - 80cc1ae
     - ``signoff run signoff/ptu_eco.toml --record``, since the ECO changes fewer instances than recorded (0.508% against 0.544%)
   * - 06:01
     - 3de6518 (release)
     - ``make signoff`` at the release commit: every stage of the three levels was current, and the three sign-offs and their own checks ran (``ptu`` and ``ptu_eco`` side by side, then ``ptu_meco``)
   * - 06:34 and 07:05
     - 3de6518
     - ``signoff run --release`` on ``ptu_eco`` and then on ``ptu_meco``, each with its own ``--out``, never more than two sign-offs at once
   * - 06:03
     - 3de6518
     - ``make views-ptu_eco views-ptu_meco`` at 2 threads

The commits after c0c0b8f change only meco/route.tcl, meco/finish.tcl and meco/meco_flow.mk, the sign-off record, a bench script outside the flow and its record, and documents, so the inputs of ``ptu`` and of the ECO at the release commit are those they were built from. The ``ptu`` release run ran at c0c0b8f, before the release commit, and was not repeated there. The 23 input hashes in its report equal those of the ``ptu`` sign-off of the release commit's ``make signoff``.

Metal-only route
----------------

The first route of revision 3 took the 13 changed nets and left one short on M2, between the moved D net of ``revision[0]`` and held net ``_01242_``, whose wire runs over the TIEHI pin that the D net now reaches:

.. code-block:: text

   violation type: Short
   	srcs: net:_01242_ net:u_regs.u_revision_id.revision_tie\[0\]
   	bbox = (65.4430, 43.8120) - (65.4750, 43.8300) on Layer M2

meco/route.tcl stopped the stage on any violation that the router reported, so the read-back check, which lets the held net beside a rerouted net's pin join the route, never ran. A router violation now goes to that check with the others (1cdbb79). The next make was stopped by hand in its third route, which could not end clean: the second route had shorted ``meco_net_4`` (the output of ``spare_port3_10``) with the keep-out made for its M2 violation against ``net11204`` in the first, since its only way passes there, the check found the same marker again, and the third route met the same keep-out. That keep-out covers no pin, so the first rule did not apply. A violation that comes back inside a keep-out of an earlier attempt now drops that keep-out and routes its held net again, and the stage allows four routes (80cc1ae). Tried alone on the second route's layout, the check printed ``net11204 joins the route, since the violation came back inside a keep-out``.

The release layout of revision 3 then took four routes:

.. list-table::
   :header-rows: 1

   * - Route
     - Nets
     - Read-back check
   * - 1
     - 13 (328.6 um), 1 short reported by the router
     - 14 markers; ``eco_net_3`` and ``_01242_`` join the route (keep-out over a rerouted pin), 5 keep-outs
   * - 2
     - 7
     - ``net11204`` joins the route (violation back inside its keep-out), keep-out dropped
   * - 3
     - 2 (53.0 um)
     - 6 markers, 2 places on M3 (corner spacing against held wires), 2 keep-outs
   * - 4
     - 2 (52.9 um)
     - clean

The check's count of new keep-outs (11 after the first route) counts each marker as often as it was found, once for each rerouted net whose box holds it. The file of keep-outs holds each place once.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff`` at 3de6518
     - ``signoff run --release``
     - Own checks
   * - ``ptu``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed (at c0c0b8f, the same inputs)
     - all pass (clock tree, revision read at SS and FF, floorplan, drivers without load, stage layout checks, gate models, scan shift, reset, macro power)
   * - ``ptu_eco``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
     - all pass (with the macros against the start database)
   * - ``ptu_meco``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
     - all pass (with the macros against the start database and the taken spares against the plan)

Sign-off's own lines at the release commit:

.. code-block:: text

   SIGNOFF PASS ptu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ptu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ptu_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first ``make signoff`` at c0c0b8f read SIGNOFF PASS for ``ptu`` with every own check passing, and SIGNOFF FAIL for ``ptu_eco`` on the record alone: ``eco_changed_pct`` 0.50829 against 0.54381 recorded from ``revb-1`` (allowed 0.0109), since the rebuilt ECO is another layout. ``signoff run --record`` on the same layout read SIGNOFF PASS (29 passed, the record not judged) and renewed the level's rows of runs/signoff.csv, which is the release commit's only change beside the metal-only fixes and documents. That first ``make signoff`` was then stopped while it waited, because a ``pkill`` meant for the failed ``make meco`` matched its recipe, and the own checks of ``ptu_eco`` did not run in it. They ran and passed in the release commit's ``make signoff``. The ``ptu_meco`` rows of runs/signoff.csv are release 1.3's, and the level's figures lie within their bands.

The bench cases added after release 1.3 ran in sign-off's bench and gate simulations of the synthesized and final netlists at all three levels, and passed (gatesim 20 of 20 at ``ptu``).

Figures
-------

Flow of ``ptu``
~~~~~~~~~~~~~~~

The flow's own timing (func mode, SS for setup, estimated parasitics up to global routing and the flow's extraction after it):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``release-2.0``
   * - Synthesis
     - 53,970 instances; dead-logic removal took the same 5 as before, and tie-fanout repair added 10 TIELO
   * - Placement
     - ``spare grid: 41 clusters (14 in the pin channels, 0 moved off dense spots), 410 gates and 82 tie cells``
   * - Clock tree
     - setup -0.1 ps, hold SS +23.4 ps, FF +8.7 ps
   * - Global route
     - overflow 0; setup +2.6 ps, hold SS +8.3 ps, FF +0.8 ps
   * - Detailed route
     - 0 violations; setup -3.2 ps, hold SS +13.9 ps, FF +2.7 ps
   * - Repair
     - 24 cells to SLVT (setup +5.8 ps), 331 hold buffers on 331 endpoints, every net routed again (0 violations), then 120 cells to SLVT; setup +10.6 ps, hold SS +25.0 ps, FF +7.5 ps
   * - Final
     - 61,168 placed cells, SLVT 9.1%; setup +10.6 ps, hold FF +7.5 ps

.. image:: release20_final.png
   :width: 240

The final layout of ``ptu`` in ``release-2.0`` (scripts/layout_picture.py): spare gates in orange (the bank and the grid points of the rule-lane region in two columns beside the rule macros, the grid down both pin channels, over the south area and on the line near the east edge), the revision ties in green south-west of the trace store, cell density in blue.

``ptu``
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3
     - release 2.0
   * - Setup, func, SS / TT / FF
     - +3.6 / +182.4 / +244.9 ps
     - +10.6 / +179.6 / +225.5 ps (corrected from sign-off's report of the rebuild ``r20-rebuild``, runs/revc-1.rst; first given as +190.6 / +262.5 ps)
   * - Setup, shift, SS / TT / FF
     - +772.4 / +792.5 / +802.2 ps
     - +775.2 / +794.1 / +803.2 ps
   * - Hold, SS / TT / FF (both modes)
     - +20.9 / +14.2 / +7.2 ps
     - +25.0 / +15.5 / +7.5 ps
   * - Register 0 read of PTU_ID bits 7:0, SS setup / FF hold (own check on sign-off's parasitics)
     - not timed: the bits were constants
     - +432.6 to +507.0 ps / +71.0 to +105.4 ps
   * - Worst signal slew (SS)
     - 272.6 ps
     - 286.1 ps (place13115/A)
   * - Clock pin slew (TT)
     - 53.1 ps
     - 51.0 ps
   * - ``clk`` insertion / skew (own check, SS)
     - 333.5 / 60.7 ps
     - 321.3 / 63.6 ps
   * - ``axi_clk`` insertion / skew (own check, SS)
     - 333.0 / 16.7 ps
     - 323.0 / 8.8 ps
   * - Sign-off skew / port skew
     - 56.3 / 32.1 ps
     - 55.2 / 38.1 ps
   * - IR drop VDD / VSS
     - 1.10% / 0.79%
     - 0.98% (6.87 mV) / 1.08% (7.59 mV), both at clkbranch_1_1
   * - Power (workload, TT)
     - 74.2 mW
     - 73.9 mW
   * - Cells: synthesized / logic / placed
     - 53,863 / 49,878 / 60,781
     - 53,955 / 49,895 / 61,168
   * - Spare cells: gates / ties
     - 680 / 120
     - 1,090 / 202 (bank 680 / 120, grid 410 / 82)
   * - Largest distance from a logic cell to a free spare gate (floorplan check, final layout)
     - 109.9 um (placement, bank only)
     - 23.27 um (59,858 cells, ``u_packer.force_whole[1]`` to ``spare_grid27_9``)
   * - Cell density in 10 x 10 um around each grid cluster (floorplan check, final layout)
     - no grid
     - 37.8% on average, 1.3% to 67.4% (41 clusters)
   * - Revision pairs from their flops (floorplan check, final layout)
     - no revision cells
     - 0.84 to 1.38 um (limit 5 um)
   * - Drivers without load (own check)
     - 686
     - 1,103, each in a known class

``ptu_eco``
~~~~~~~~~~~

The cone rebuild found 38 changed endpoints: the D pins of revision bits 0 and 1 and the 36 lane endpoints of the ack count check. It moved the two D nets to the other tie of their pairs, proved the eight revision D pins and their eight read endpoints against the patched synthesis (ABC cec), and added 118 cells and removed 21 for the lanes (``revision field: 2 D nets moved, no cell added, removed or changed for it``). Its route and repair routed every net again with 0 violations (1,231 s for the repair's route). The repair buffered 106 hold endpoints and 3 slow nets, and the slew stage swapped ``_49743_`` from RVT to LVT for three pins between 294.3 and 300.8 ps, which left none above 290 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3
     - release 2.0
   * - Setup, func, SS / TT / FF
     - +5.2 / +177.6 / +244.3 ps
     - +10.2 ps at SS; TT and FF (+180.3 / +256.2 ps) withdrawn, since they were not taken from sign-off's own report (runs/revc-1.rst)
   * - Setup, shift, SS
     - +775.7 ps
     - +774.2 ps
   * - Hold, SS / TT / FF (both modes)
     - +19.0 / +14.5 / +7.0 ps
     - +24.9 / +16.4 / +7.3 ps
   * - Register 0 read of PTU_ID bits 7:0, SS setup / FF hold
     - not timed: the bits were constants
     - +429.7 to +518.4 ps / +69.5 to +103.7 ps
   * - Worst signal slew (SS)
     - 278.2 ps
     - 280.0 ps (place13115/A)
   * - Clock pin slew (TT)
     - 55.8 ps
     - 54.0 ps
   * - ``clk`` insertion / skew (own check, SS)
     - 331.4 / 62.8 ps
     - 322.9 / 65.0 ps
   * - ``axi_clk`` insertion / skew (own check, SS)
     - 329.2 / 16.1 ps
     - 322.5 / 7.6 ps
   * - Sign-off skew / port skew
     - 58.3 / 33.2 ps
     - 57.0 / 39.5 ps
   * - IR drop VDD / VSS
     - 1.10% / 0.79%
     - 0.97% (6.81 mV) / 1.08% (7.53 mV)
   * - Power (workload, TT)
     - 74.2 mW
     - 73.9 mW
   * - Cells: synthesized / logic / placed
     - 53,745 / 49,749 / 61,037
     - 53,957 / 49,901 / 61,382
   * - Changed instances (sign-off)
     - 330 added, 74 removed, 78 resized, 11 moved: 0.81%
     - 235 added, 21 removed, 48 resized, 8 moved: 0.51% of 61,382
   * - Nets rerouted (sign-off)
     - 40,836 of 62,177
     - 40,593 of 62,112
   * - Spares taken
     - none
     - none
   * - Spare reach (floorplan check with ``PTU_REVISION=0x02``)
     - no grid
     - 23.27 um (60,072 cells); density around the clusters 37.9% (1.3% to 67.4%)
   * - Drivers without load (own check)
     - 686
     - 1,103, each in a known class

``ptu_meco``
~~~~~~~~~~~~

The plan moved the D net of ``revision[0]`` from its TIELO to its TIEHI (``revision 0x02 to 0x03: bit 0 moves``) and took the four OR2x2 of the rule-lane bank for ACK_EXEMPT, as in release 1.3: ``spare_port0_111``, ``spare_port1_10``, ``spare_port2_10`` and ``spare_port3_10``, 13.5 to 14.5 um from the mean of their pins. A grid OR2x2 lay nearer in each lane (6.2, 17.6, 19.5 and 7.9 um) and was listed, not taken. ABC proved the eight revision D pins, their read endpoints and the 52 endpoints that the patch reaches equal to the revised synthesis. No spare lies on the register read path. The frozen check found no change to ports, pins, pin order, outline, placement, base layers, clock tree or layers V7 to M9. The changed paths at SS, start to final (meco/timing.tcl): lanes 0 to 3 +118.6 to +118.3, +104.8 to +104.7, +54.0 to +52.7 and +27.4 to +27.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3
     - release 2.0
   * - Setup, func, SS / TT / FF
     - **-1.1** / +175.8 / +244.2 ps
     - +10.2 ps at SS; TT and FF (+174.4 / +246.0 ps) withdrawn, since they were not taken from sign-off's own report (runs/revc-1.rst)
   * - Hold, SS / TT / FF (both modes)
     - +19.3 / +14.2 / +7.0 ps
     - +24.9 / +16.4 / +7.3 ps
   * - Register 0 read of PTU_ID bits 7:0, SS setup / FF hold
     - bit 0 through a spare AO21x1, -1.1 ps at SS
     - +429.7 to +518.5 ps / +69.4 to +103.7 ps
   * - Worst signal slew (SS)
     - 278.2 ps
     - 280.0 ps (place13115/A)
   * - ``clk`` / ``axi_clk`` insertion and skew (own check, SS)
     - 331.4 / 62.8 ps, 329.3 / 16.1 ps
     - 322.9 / 65.0 ps, 322.5 / 7.6 ps
   * - Sign-off skew / port skew, clock pin slew
     - 58.3 / 33.2 ps, 55.8 ps
     - 57.0 / 39.5 ps, 54.0 ps
   * - IR drop VDD / VSS
     - 1.10% / 0.79%
     - 0.97% / 1.08%
   * - Cells: synthesized (reference) / logic / placed
     - 53,908 / 49,887 / 61,037
     - 54,049 / 50,004 / 61,382
   * - Spares taken
     - 5 (four OR2x2, one AO21x1)
     - 4 (four OR2x2)
   * - Nets rerouted (sign-off)
     - 25 of 62,182
     - 21 of 62,116: the 13 nets of the change, three held nets routed again (``eco_net_3``, ``_01242_``, ``net11204``), and tie nets whose branches to the taken inputs were cut
   * - Cells changed
     - 0
     - 0
   * - Spare reach (floorplan check with ``PTU_REVISION=0x03``)
     - no grid
     - 23.27 um (60,076 cells)
   * - Drivers without load (own check)
     - 681
     - 1,099, each in a known class

Views of all three levels were built and read back (``make views-ptu``, ``views-ptu_eco``, ``views-ptu_meco``): LEF, Liberty, netlist, SPEF and SDC checks pass in both modes, with 1,103, 1,103 and 1,099 drivers without load, as the own check counts them.

What stays open
---------------

* Thin margins: setup at SS is +10.2 to +10.6 ps on the three levels, and hold at FF +7.3 to +7.5 ps.
* Metal-only route: the router's own violation count no longer stops the stage. The read-back check around the new wires, which runs ``check_drc`` on the layout as it will be, and sign-off's DRC and routing checks judge the route instead. The new rule (a violation back inside an earlier keep-out) was seen working on this layout, and no bad input was made for it beyond that. The check's printed count of new keep-outs counts repeated markers.
* The comment in flow/layer_rc.tcl says that the cut resistances come from the technology LEF, which is wrong (runs/meco.rst, Via resistance). The file is part of the placement stage's key and was left as it is.
* The ``ptu`` release run ran at c0c0b8f and not at the release commit, with the same inputs.
* Mutants: the only survivor of the base level's draws is mutant 94 of the ``--seed 2`` draw, answered by a proof (runs/mutants_base.rst). The three bench guards that no good run fails were each seen failing on a bad copy (runs/bench_bad_input.rst), outside the release run.
* No grid spare was taken in this release, so the cost of a grid spare at the full reach (about 40 ps of setup slack, doc/plan.rst, Spare grid) is derived and not measured.
