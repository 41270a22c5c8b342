Base revision B, first build
============================

Run ``revb-1`` is the first build of base revision B (doc/plan.rst, Revision ID and Spare grid): the revision flops and their tie pairs, the spare grid, and the flow and check changes that go with them. It was made in a development build folder at the default 12 threads, not from an empty folder at a release commit, and is not a release. The faults it found were fixed as it went, and two interruptions are described below, so its stages did not all run from one commit. Release 2.0 is to build the three levels again from a clean checkout and an empty folder.

Flow of the build
-----------------

Synthesis kept the sixteen ties (keep in the RTL). The floorplan stage stopped twice before it passed:

* The scan swap destroys each flop and makes its scan twin under the same name, and odb refused to disconnect the revision flop's D from its dont_touch net (``[ERROR ODB-0372] Attempt to disconnect iterm u_regs.u_revision_id.revision\[0\]$_DFF_P_/D of dont_touch net``). flow/scan_swap.tcl now lifts the flag for the swap and sets it again.
* The stage's own check then found the ties' supply pins open (``FAIL: 32 supply pins are not connected``), because global_connect skips dont_touch cells. flow/revision_ties.tcl now joins them to VDD and VSS itself, before the power grid exists.

Dead-logic removal then removed the same 5 instances as in release 1.3, and tie-fanout repair inserted the same 10 TIELO, so the revision ties were left alone by both.

Global placement stopped once on a script fault (a dbBox has no centre method) in the new spare grid code. The placement that followed gave 38 clusters: 14 down the two pin channels and 24 on the grid, none moved for density, 380 gates and 76 TIELO beside the bank's 680 gates and 120 TIELO. The eight pairs were fixed 0 to 0.54 um (edge to edge) from their flops. Two makes started at once on the same build folder rewrote its content keys together and ran the floorplan stage twice side by side. The placement was not touched, and only one make is now run on a build folder at a time.

The review of the revision B documents (Design review, Review of the base revision B documents) led to two flow changes after this placement: a line of grid points a quarter pitch in from the east edge (R-B5), and every spare gate and tie fixed after detailed placement (R-B3). A make called after those commits rewrote the placement's key and removed the placement results before it was stopped. The placed database was restored from its hard link (``ptu_placed.odb``), and the keys were computed again from a clone in which flow/spare_gates.tcl and flow/revision_place.tcl were those of the placement (commit 75ea703). Every later stage of ``revb-1`` ran from that clone, so ``revb-1`` has the 38-cluster grid with its spares left PLACED. Trial ``place-b2`` (commit 3dc0c9b, 4 threads, placement only) has the current grid: 41 clusters, 410 gates and 82 TIELO, 1,292 spare cells fixed, the worst logic cell 23.27 um from a spare gate (runs/floorplan_check.rst).

The repair stage stopped once, on its own extraction check:

.. code-block:: text

   extraction: 1073 of 61504 nets without parasitics, 9 nets without a load
   Error: repair.tcl, 27 extraction: 1064 nets with a load have no parasitics

The check counted nets without a load, and the spare gates' open outputs have no net although the timer counts them among the drivers without parasitics. It now counts driver pins without a load (1,069 of the 1,073), and it was seen failing on a copy of the routed database with the wires of 700 nets taken out (``extraction: 704 drivers with a load have no parasitics``). The same commit range also set the kit's via resistance in the flow's extraction (runs/meco.rst, Via resistance). The repair stage then ran again from the unrepaired route.

Stage figures
-------------

The flow's own timing (func mode, SS for setup and the named corner for hold, estimated parasitics up to global routing, the flow's extraction after it), against release 1.3's ``ptu`` (release 1.1's build):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``revb-1``
     - release 1.3
   * - Synthesis
     - 53,975 cells, 9,111 flops, 17 ties
     - 53,863 cells
   * - Clock tree
     - setup -0.0 ps, hold SS +18.2 ps; 60,741 cells, SLVT 8.7%
     - setup -7.0 ps, hold SS +25.0 ps; 60,428 cells, SLVT 8.4%
   * - Global route
     - overflow 0; setup +0.4 ps; hold SS +1.2 ps, FF -1.4 ps
     - overflow 0; setup +0.6 ps; hold SS +11.2 ps, FF -10.9 ps
   * - Detailed route
     - 0 violations (1,174 s); setup -32.8 ps, hold SS +9.8 ps
     -
   * - Repair
     - 189 cells to SLVT (two rounds), 463 hold buffers on 462 endpoints, every net routed again; then 0 swaps; setup +5.8 ps, hold SS +12.7 ps, FF +5.4 ps
     -
   * - Final
     - 61,205 cells, SLVT 8.9%; 0 route violations, 0 antenna violations; setup +5.8 ps, hold FF +5.4 ps
     -

.. image:: revb1_final.png
   :width: 240

The final layout of ``ptu`` in ``revb-1`` (scripts/layout_picture.py): spare gates in orange (the bank and the grid points of the rule-lane region in two columns beside the rule macros, the rest of the grid down the pin channels and over the south area), the revision ties in green south-west of the trace store, cell density in blue.

Sign-off of ``ptu``
-------------------

``make signoff`` then ran ``signoff run signoff/ptu.toml`` and the own checks on the final layout. The level reads SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults), with the record within its bounds, and every own check passes. Against release 1.3's ``ptu`` (run ``release-1.3``, the release 1.1 layout):

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3
     - ``revb-1``
   * - Setup, func, SS / TT / FF
     - +3.6 / +182.4 / +244.9 ps
     - +5.8 / +171.3 / +229.5 ps
   * - Setup, shift, SS / TT / FF
     - +772.4 / +792.5 / +802.2 ps
     - +770.4 / +791.3 / +801.3 ps
   * - Hold, SS / TT / FF
     - +20.9 / +14.2 / +7.2 ps
     - +12.7 / +11.2 / +5.4 ps
   * - Register 0 read of PTU_ID bits 7:0, SS setup / FF hold (own check on sign-off's parasitics)
     - not timed: the bits were constants
     - +437.5 to +507.9 ps / +72.3 to +107.4 ps
   * - Worst signal slew (SS)
     - 272.6 ps
     - 269.2 ps (_49041_/A2)
   * - Clock pin slew (TT)
     - 53.1 ps
     - 50.6 ps
   * - ``clk`` insertion / skew (own check, SS)
     - 333.5 / 60.7 ps
     - 313.9 / 69.3 ps
   * - ``axi_clk`` insertion / skew (own check, SS)
     - 333.0 / 16.7 ps
     - 310.9 / 7.5 ps
   * - Sign-off skew / port skew
     - 56.3 / 32.1 ps
     - 63.6 / 43.3 ps
   * - IR drop VDD / VSS
     - 1.10% / 0.79%
     - 1.02% (7.15 mV) / 1.14% (8.01 mV), both at clkbranch_1_1
   * - Power (bench workload)
     - 74.2 mW
     - 74.0 mW
   * - Cells: synthesized / logic / placed
     - 53,863 / 49,878 / 60,781
     - 53,955 / 49,895 / 61,205
   * - Spare cells: gates / ties
     - 680 / 120
     - 1,060 / 196 (bank 680 / 120, grid 380 / 76)
   * - Largest distance from a logic cell to a spare gate (own floorplan check, final layout)
     - 109.9 um (placement, bank only)
     - 23.25 um (59,931 cells, u_packer.force_whole[1] to spare_grid31_0)
   * - Cell density in 10 x 10 um around each grid cluster (floorplan check, final layout)
     - no grid
     - 41.0% on average, 1.6% to 67.0% (38 clusters)
   * - Drivers without load (own check)
     - 686
     - 1,073, each in a known class

The density figure comes from the floorplan check of commit 7a743fd and later, run by hand on the final database, since the sign-off run's own checks used the check of the build's clone, which does not print it. The clock gate copies, repair buffers and hold buffers that the stages after placement add kept the reach within 25 um: the final layout's worst cell is the one of the placement, 23.25 um from the same cluster's gate. The revision pairs lie 0.84 to 1.38 um from their flops on the final layout (limit 5 um). Hold at FF is 1.8 ps lower than release 1.3's and setup at SS 2.2 ps higher; both margins stay thin. The bench cases added after release 1.3 ran in sign-off's gate simulations on the synthesized and final netlists and passed.

ECO level on base revision B
----------------------------

``make eco`` built the ECO on ``revb-1``'s final database. The cone rebuild found 38 changed endpoints: the D pins of revision bits 0 and 1 and the 36 lane endpoints of the ack count check. It moved the two D nets to the other tie of their pairs, proved the eight revision D pins and the eight read endpoints behind them against the patched synthesis (ABC cec), and added 118 cells and removed 21 for the lanes (``cones.rpt``: ``revision field: 2 D nets moved, no cell added, removed or changed for it``).

The ECO's route stopped twice on the two ties that the flops left, each time before any wire was drawn:

.. code-block:: text

   [ERROR DRT-0222] Pin u_regs.u_revision_id.g_bit\[0\].u_tie_high/H is not visited by any guide
   [ERROR DRT-0222] Pin u_regs.u_revision_id.g_bit\[1\].u_tie_low/L is not visited by any guide

Their nets kept the base's wire to the flop's D, although no load was left. With the wire taken off, they still kept the base's route guides, which the global router does not renew on a net of one pin. eco/cones_apply.tcl now takes off both, so that such a net looks like the unused tie of every other bit, and meco/apply.tcl clears the guides of the tie net that revision 3 leaves. The third attempt routed every net with 0 violations (1,263 s). The repair swapped 15 cells to SLVT, buffered 110 hold endpoints and 2 slow nets, routed the block again, and left setup at +8.2 ps and hold at +13.0 ps (SS). The slew stage found no pin over 290 ps.

``signoff run signoff/ptu_eco.toml`` passed every check but one and read SIGNOFF FAIL on the record alone: ``eco_changed_pct`` is 0.544 against the 0.808 recorded from release 1.3, outside its 2% band, because the ECO now changes fewer cells. ``signoff run signoff/ptu_eco.toml --record`` on the same layout then read SIGNOFF PASS (29 passed, the record not judged) and renewed the level's rows of runs/signoff.csv, so that release 2.0 is compared with ``revb-1``. Every own check passes, the floorplan check with ``PTU_REVISION=0x02``. Against release 1.3's ``ptu_eco``:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3
     - ``revb-1``
   * - Setup, func, SS / TT / FF
     - +5.2 / +177.6 / +244.3 ps
     - +8.2 / +176.6 / +229.4 ps
   * - Setup, shift, SS / TT / FF
     - +775.7 / +794.4 / +803.4 ps
     - +774.2 / +793.4 / +802.7 ps
   * - Hold, SS / TT / FF
     - +19.0 / +14.5 / +7.0 ps
     - +13.0 / +13.1 / +7.2 ps
   * - Register 0 read of PTU_ID bits 7:0, SS setup / FF hold
     - not timed: the bits were constants
     - +437.2 to +519.9 ps / +67.1 to +106.4 ps
   * - Worst signal slew (SS)
     - 278.2 ps
     - 285.9 ps (_48819_/B)
   * - ``clk`` insertion / skew (own check)
     - 331.4 / 62.8 ps
     - 314.6 / 68.8 ps
   * - ``axi_clk`` insertion / skew (own check)
     - 329.2 / 16.1 ps
     - 312.0 / 8.0 ps
   * - Sign-off skew / port skew
     - 58.3 / 33.2 ps
     - 63.1 / 42.7 ps
   * - IR drop VDD / VSS
     - 1.10% / 0.79%
     - 1.02% / 1.15%
   * - Power
     - 74.2 mW
     - 74.0 mW
   * - Cells: synthesized / logic / placed
     - 53,745 / 49,749 / 61,037
     - 53,957 / 49,901 / 61,419
   * - Changed instances
     - 0.81%
     - 0.54%
   * - Nets rerouted
     - 40,836 of 62,177
     - 40,845 of 62,179
   * - Reach to a spare gate (final layout)
     - no grid
     - 23.25 um (60,145 cells)

Metal-only revision on base revision B
--------------------------------------

``make meco`` built revision 3 on the ECO's final database. The plan moved the D net of ``revision[0]`` from its TIELO to its TIEHI (``revision 0x02 to 0x03: bit 0 moves``) and took the four OR2x2 of the rule-lane bank for ACK_EXEMPT, as in release 1.3: ``spare_port0_111``, ``spare_port1_10``, ``spare_port2_10`` and ``spare_port3_10``, 13.6 to 14.9 um from the mean of their pins. A grid OR2x2 lay nearer in each lane (5.8, 16.4, 18.7 and 7.9 um) and was listed, not taken. ABC proved the eight revision D pins, their read endpoints and the 52 endpoints that the patch reaches equal to the revised synthesis. No spare lies on the register read path. Nine spare inputs came off their ties, the first route took 14 nets, and the second, on the nets of the first route's violations, took 6 and was clean. Sign-off counts 19 nets rerouted and no cell changed. The changed paths at SS, start to final: lanes 0 to 3 +113.3 to +113.1, +113.0 to +112.9, +38.5 to +38.5 and +20.6 to +19.4 ps.

``signoff run signoff/ptu_meco.toml`` passed every check but one. The one failure was the pending row of release 1.3's miss, under which nothing fails now (``nothing fails under the pending row ptu_meco:slack:setup/func/SS: remove the row``), since setup at SS is +7.7 ps. The row was removed, and the same command run again on the same layout read SIGNOFF PASS (30 passed, the record within its bounds). The frozen check found no change to ports, pins, pin order, outline, placement, base layers, clock tree or layers V7 to M9, and every own check passes, the floorplan check with ``PTU_REVISION=0x03``. Against release 1.3's ``ptu_meco``:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3
     - ``revb-1``
   * - Setup, func, SS / TT / FF
     - -1.1 / +175.8 / +244.2 ps
     - +7.7 / +160.5 / +229.7 ps
   * - Hold, SS / TT / FF
     - +19.3 / +14.2 / +7.0 ps
     - +12.5 / +12.5 / +7.2 ps
   * - Register 0 read of PTU_ID bits 7:0, SS setup / FF hold
     - bit 0 through a spare AO21x1, -1.1 ps at SS
     - +437.3 to +519.9 ps / +67.1 to +106.4 ps
   * - Worst signal slew (SS)
     - 278.2 ps
     - 285.9 ps
   * - ``clk`` / ``axi_clk`` insertion and skew (own check)
     - 331.4 / 62.8 ps, 329.3 / 16.1 ps
     - 314.6 / 68.8 ps, 312.0 / 8.0 ps
   * - IR drop VDD / VSS
     - 1.10% / 0.79%
     - 1.02% / 1.15%
   * - Spares taken
     - 5 (four OR2x2, one AO21x1)
     - 4 (four OR2x2)
   * - Nets rerouted
     - 25
     - 19
   * - Cells changed
     - 0
     - 0
