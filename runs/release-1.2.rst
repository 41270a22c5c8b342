Release 1.2
===========

Release 1.2 adds the third level, ``ptu_meco`` (revision 3 of the interface specification: ACK_EXEMPT in rule-entry bit 8 and PTU_ID 0x50545503), made on the ``ptu_eco`` database in the signal metal alone, and fixes what reading release 1.1 as an integrator found (H1 to H5 below).

Run
---

The release run ``release-1.2`` used one clone of the repository and one build folder, empty at the start, at 12 threads (the default):

.. list-table::
   :header-rows: 1

   * - Time
     - Commit
     - What ran
   * - 08:35
     - 101d662
     - ``make signoff`` from the empty build folder: the ``ptu`` flow to GDS (synthesis 08:38, final 11:15), its sign-off and own checks beside the ECO build, and the ECO to GDS (13:10)
   * - 13:11
     - 101d662
     - that ``make signoff`` stopped by hand before its ECO sign-off, since the ECO's sign-off and everything after it were to run at the release commit
   * - 13:11
     - fbd80de (release)
     - ``git pull`` in the clone, then ``make signoff SIGNOFF_ARGS=--release``: ``ptu`` and ``ptu_eco`` were up to date (make found every key and stage current, and rebuilt nothing), ``make meco`` built the metal-only level (13:12 to 13:52), and every level's sign-off ran as its release run, with the own checks after each
   * - 11:54 to 14:00
     - 101d662, fbd80de
     - ``make views-ptu`` during the ECO build, and ``make views-ptu_eco`` and ``make views-ptu_meco`` beside the release sign-offs, each at 2 threads

Between the two commits no input of a ``ptu`` or ``ptu_eco`` stage changed: the commits after 101d662 touch documents, run records, the own checks, the views and CI targets, the ECO's patch of the plan (text only) and meco/. No file in the build folder was edited by hand. The build was therefore one build by make from an empty folder, made across two commits, and the sign-off of every level ran at the release commit. The ``ptu`` sign-off at 101d662 read SIGNOFF PASS (29 passed) with every figure equal to the release run's.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off (``--release``)
     - Own checks
   * - ``ptu``
     - SIGNOFF PASS, 29 passed
     - all pass (clock tree, floorplan, drivers without load, stage layout checks, scan shift, reset, macro power)
   * - ``ptu_eco``
     - SIGNOFF FAIL, 28 passed; failed: electrical (1 pin at 320.2 ps of slew at SS against 320 ps), record (``eco_changed_pct`` 0.744 against release 1.1's 0.775)
     - all pass (with the macros against the start database)
   * - ``ptu_meco``
     - SIGNOFF FAIL, 29 passed; failed: electrical (the same pin, 320.3 ps), record passed against trial meco-2's row
     - all pass (with the macros against the start database and the taken spares against the plan)

Sign-off's own lines:

.. code-block:: text

   SIGNOFF PASS ptu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  electrical   11 of 13 items passed, 328 s
           fail slew/func/SS: 1 pins over; worst _89897_/A 0.3202 ns (at most 0.32)
   FAIL  record       19 of 20 items passed, 0 s
           fail eco_changed_pct: 0.74407, recorded as 0.77517 (within 0.0155)
   SIGNOFF FAIL ptu_eco (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults
   FAIL  electrical   11 of 13 items passed, 350 s
           fail slew/func/SS: 1 pins over; worst _89897_/A 0.3203 ns (at most 0.32)
   SIGNOFF FAIL ptu_meco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/ptu_eco.toml --record`` then renewed the ECO's rows of runs/signoff.csv from this layout (SIGNOFF FAIL on electrical alone, 28 passed). Both slew misses stand in signoff/pending.

The ECO did not repeat
----------------------

``ptu`` repeated release 1.1 exactly: its final DEF is byte-identical, and every sign-off figure is the same. The ECO started from that database with the same inputs, at the same thread count, and its cones stage wrote the same plan (eco/plan.txt identical) but another database (5_eco_cones.odb differs), so its two whole routes and its repair differ too: 454 instances changed against 473, the repair's route took 62,156 nets against 62,159, setup +5.5 ps against +1.8 ps at SS, hold +6.0 ps against +5.6 ps at FF. The one net that release 1.1 had left at 308.7 ps of slew (``_01923_``, 78 um from the QN of the SDFHx1 ``u_rule_lane3.lookup_line[22]`` to an XNOR2x2 of the patch) now reads 320.2 ps. The cause of the difference in the cones stage (its legalization and sizing) was not looked for. The repair's last pass lists such pins but changes none, since a buffer needs a route and no Vt swap for slew is made.

The metal-only level
--------------------

``make meco`` took the same five spares and the same nets on this ECO database as in the trials on release 1.1's (runs/meco.rst). The first route left four corner spacing violations on M3 against held wires, the four nets involved were routed again around keep-outs, and the second route was clean (16 nets, 499.9 um, then 4 nets, 157.2 um). Sign-off's frozen check found no change to ports, pins, pin order, outline, placement, base layers, clock tree or V7 to M9, counted 21 rerouted nets and no changed cell, and equivalence with the revised synthesis passed. Setup at SS is +4.9 ps on the PTU_ID bit's path (+60.2 ps on the ECO database), and the lanes keep between +17.8 and +118.7 ps.

Figures
-------

The README's table gives every level's figures from this run. Views of all three levels were built and read back (``make views-ptu``, ``views-ptu_eco``, ``views-ptu_meco``): LEF and Liberty, netlist, SPEF and SDC checks pass in both modes, with 686, 686 and 681 drivers without load.

What stays open
---------------

* ``ptu_eco`` and ``ptu_meco`` are not signed off in release 1.2: one signal pin is 0.2 and 0.3 ps over 320 ps at SS. Release 1.1 remains the signed-off ECO level.
* The ECO's cones stage does not repeat its database from the same inputs (not examined).
* The release's make signoff ran with ``SIGNOFF_ARGS=--release``, so each level's sign-off inside it was its release run, and no second ``signoff run --release`` was made after it.
* Thin margins: ``ptu`` setup +3.6 ps at SS and hold +7.2 ps at FF; ``ptu_meco`` setup +4.9 ps on the PTU_ID bit's path, where every spare lies about 20 um from the register unit.
* Mutants: the sign-off draw of every level is caught in full. Two further draws of the revised RTL outside sign-off (seeds 1 and 2) left four survivors in logic older than revision 3 (``ptu_packer.v`` line 197, ``ptu_regs.v`` lines 204, 401 and 413), which have no test yet.
* The picture of the port bands (runs/meco_bands.png) is of this run.

Findings on release 1.1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Id
     - Finding
     - What was done
   * - H1
     - flow/flow.mk defaulted ``FLOW_THREADS`` to 8 while release 1.1 ran at 12, so the README's ``make signoff`` built another layout than the released one. A call with another count than its build's started the flow again from synthesis (the slip recorded in runs/release-1.1.rst).
     - The default is now 12, the release's count (commit 101d662). The build folder records the count of its first stage (flow_threads), and a target that reaches the flow with another count stops before any key moves, naming both counts. Seen once on a folder made at 12 and a call at 4: ``FAIL: /tmp/gtest was built with FLOW_THREADS=12, and this call gives FLOW_THREADS=4.`` In release-1.2 every target ran at the default count, the views included, and none rebuilt a stage.
   * - H2
     - In doc/design_review.rst, R7 still read "Open, just" with figures of ``pass-2``, E5, E7 and E8 said open until the ECO layout runs, and E9 said spares are used first.
     - Each row now gives what ``release-1.1`` shows and names it (commit e7edfd0). E7 is only partly met: the ECO's own lists time the new endpoints after its route but not on the start database. The metal-only level's timing stage now times its changed paths on the start database and on its own (runs/meco.rst).
   * - H3
     - First person in project files: runs/correlation.rst, flow/pdn.tcl and others.
     - flow/pdn.tcl's comment in 101d662, every document and run record in e7edfd0, and doc/plan.rst and eco/plan.patch with the revision's patches (b460e71). No file of the repository says "we" or "our" any more.
   * - H4
     - 686 drivers without load in the views at each corner, six of them named.
     - scripts/unloaded_drivers.tcl sorts each into a class and fails on one in no class: 680 spare gate outputs, four unread address bits, and two placement buffers that the scan stitch left without a load (runs/unloaded_drivers.rst, doc/integration.rst). It is one of the own checks of every level. In release-1.2 it passed at every level: 686 drivers at ``ptu`` and ``ptu_eco``, and 681 at ``ptu_meco``, whose five taken spares now drive loads. The views check of each level printed the same counts at every corner.
   * - H5
     - Sign-off's ``nets_rerouted`` for ``ptu_eco`` (40,583) was not written down beside the changed-instance share.
     - README and doc/integration.rst give both, and why the ECO's route is whole. In release-1.2 the ECO changed 454 placed instances (309 added, 74 removed, 60 resized, 11 moved, 0.74% of 61,016) and rerouted 40,671 of 62,156 signal nets; the metal-only level changed no instance and rerouted 21 nets (16 routed and 5 tie nets cut).
