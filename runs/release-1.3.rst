Release 1.3
===========

Release 1.3 mends the slew pin that left ``ptu_eco`` and ``ptu_meco`` unsigned in release 1.2, makes the ECO repeat itself from the same inputs, and rebuilds both revisions on that ECO. ``ptu`` is unchanged.

Changes
-------

* The ECO's cones stage destroyed the nets that the patch emptied in the order of their handles, which are memory addresses. The order decided which table slots the new isolation nets took, and so the order in which the router took the nets, and two runs from the same plan wrote different databases (release 1.1 against release 1.2). The nets now go in name order (eco/cones_apply.tcl). Three cones runs from the same inputs, two outside the release and the release's own, wrote byte-identical databases.
* A slew stage follows the ECO's repair (eco/slew.tcl, eco/eco_flow.mk). The driver of each pin that the repair left above 290 ps at SS steps to its next faster threshold voltage, with the same footprint and pins, so no wire moves. The swap is picked at the slow corner, stands only where setup through the cell's inputs and hold through its outputs keep both the flow's margins and their former slack, is checked for hold at the fast corner in a session of its own, and is then made on the routed database. On release 1.2's ECO route it took ``_89897_/A`` from 320.2 to 280.3 ps.
* The metal-only flow met a tie net on this ECO database whose wire ran through the three pins of the AO21x1 taken for the PTU_ID bit, so cutting those branches left the rest in pieces. Such a tie net now loses its whole wire and is routed with the changed nets (meco/wires.py, nets_to_route.txt).
* Its first route then left a violation beside the tie net's M2 landing, and the keep-out made for it covered that pin's only access, so that the second route stopped on a short with the keep-out. Where a keep-out would cover a pin of a rerouted net, the held signal net of the violation now joins the route instead (meco/finish.tcl, added_nets.txt).

Run
---

The release run ``release-1.3`` used one clone of the repository at 12 threads (the default), in a build folder that held only release 1.2's ``ptu`` flow (build/flow, copied from the release-1.2 build with its dates). Make found every ``ptu`` key and stage current and rebuilt nothing there.

.. list-table::
   :header-rows: 1

   * - Time
     - Commit
     - What ran
   * - 15:20
     - a781f89
     - ``make signoff``: the ECO from its patched sources to GDS (cones 15:26, route 15:49, repair 16:19, slew 16:24, GDS 16:27), the ``ptu`` sign-off and own checks beside it, and the ``ptu_eco`` sign-off. ``make meco`` stopped at the tie net cut (16:30).
   * - 16:34 to 17:04
     - 87f7162 to b39bc77
     - ``git pull`` and ``make meco`` four times, while the two meco fixes above were made: the cut, the name of its list (a first name was removed by the route stage's clean-up), the list as a grouped target, and the keep-out rule. The last ``make meco`` ran from the cut to GDS, timing and picture (16:46 to 17:04).
   * - 16:47 and 17:05
     - b39bc77
     - ``signoff run --record`` of ``ptu_eco`` and of ``ptu_meco``, whose figures moved (``eco_changed_pct`` 0.808 against 0.744)
   * - 17:18
     - 56177db (release)
     - ``make signoff`` at the release commit: every stage of the three levels was current, and the three sign-offs and their own checks ran
   * - 17:40 to 18:38
     - 56177db
     - ``signoff run --release`` on each level, each with its own ``--out``: ``ptu`` and ``ptu_eco`` at 17:40 beside the own checks of ``make signoff``, ``ptu_meco`` at 18:00 beside its sign-off, and ``ptu_eco`` again at 18:27
   * - 15:51 to 17:24
     - a781f89 to b39bc77
     - ``make views-ptu``, ``views-ptu_eco`` and ``views-ptu_meco`` at 2 threads

No file in the build folder was edited by hand. The ECO and the metal-only level were built by make from an empty folder in this run. The commits between a781f89 and the release change only meco/, the sign-off record and signoff/pending, so the ECO's inputs at the release commit are those it was built from.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff`` at 56177db
     - ``signoff run --release``
     - Own checks
   * - ``ptu``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - all pass (clock tree, floorplan, drivers without load, stage layout checks, gate models, scan shift, reset, macro power)
   * - ``ptu_eco``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed (second try, see below)
     - all pass (with the macros against the start database)
   * - ``ptu_meco``
     - SIGNOFF OPEN, 29 passed; open: slack (the pending row)
     - SIGNOFF FAIL, 29 passed; failed: slack, since a release allows nothing open
     - all pass (with the macros against the start database and the taken spares against the plan)

Sign-off's own lines at the release commit:

.. code-block:: text

   SIGNOFF PASS ptu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ptu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   OPEN  slack        35 of 36 items passed, 509 s
           fail setup/func/SS: -0.001118 ns (at least 0), u_regs.word[4]$_DFF_P_/QN to u_regs.response_read_data[0]$_DFF_P_/D; 1 of 20250 endpoints miss, by 0.001118 ns in all
   SIGNOFF OPEN ptu_meco (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, levels, faults

The first ``--release`` run of ``ptu_eco`` (17:40) was stopped by the kernel for want of memory six minutes in, during DRC, while the other two release runs, the own checks of ``make signoff`` and the ``ptu_meco`` sign-off ran beside it, and it gave no verdict. It ran again alone at 18:27, at the same commit on the same files, and read SIGNOFF PASS.

The two ``--record`` runs before the release commit read SIGNOFF PASS for ``ptu_eco`` (29 passed, record not compared) and SIGNOFF FAIL for ``ptu_meco`` on slack alone. Before them, the ``ptu_eco`` sign-off of the first ``make signoff`` at a781f89 had failed on the record alone (``eco_changed_pct`` 0.80771 against release 1.2's 0.74407, allowed 0.0149), since the rebuilt ECO is another layout.

Figures
-------

The README's table gives every level's figures from this run. In short:

* ``ptu``: byte for byte release 1.2's layout, and every sign-off figure the same (setup +3.6 ps at SS, hold +7.2 ps at FF, worst signal slew 272.6 ps).
* ``ptu_eco``: 493 placed instances changed (330 added, 74 removed, 78 resized, 11 moved), 0.81% of 61,037, and 40,836 of 62,177 signal nets rerouted. Setup SS/TT/FF +5.2/+177.6/+244.3 ps, shift +775.7/+794.4/+803.4 ps, hold SS/TT/FF +19.0/+14.5/+7.0 ps. Worst signal slew 278.2 ps at SS on ``_89897_/A``. The slew stage found two pins above 290 ps after the repair (``place11578/A`` 295.1 ps and ``_89924_/A`` 294.7 ps), both on the net of ``u_rule_lane3.lookup_line[3]``, and swapped that flop from LVT to SLVT (setup through it 348.8 to 382.8 ps, hold 92.5 to 66.9 ps at SS and 43.9 to 35.1 ps at FF). Clock skew 58.3 ps, port skew 33.2 ps, clock pin slew 55.8 ps. Own clock check: clk 331.4 ps of insertion and 62.8 ps of skew, axi_clk 329.2 ps and 16.1 ps. IR 1.10% on VDD (7.7 mV), 0.79% on VSS. Power 74.2 mW.
* ``ptu_meco``: five spares taken (four OR2x2, one AO21x1), no cell changed, 25 of 62,182 signal nets rerouted (runs/meco.rst). Setup SS/TT/FF -1.1/+175.8/+244.2 ps, shift as ``ptu_eco``, hold +19.3/+14.2/+7.0 ps, worst signal slew 278.2 ps, clock and IR figures as ``ptu_eco`` (axi_clk insertion 329.3 ps). The frozen check found no change to ports, pins, pin order, outline, placement, base layers, clock tree or V7 to M9, and equivalence with the revised synthesis passed.

Views of all three levels were built and read back (``make views-ptu``, ``views-ptu_eco``, ``views-ptu_meco``): LEF, Liberty, netlist, SPEF and SDC checks pass in both modes, with 686, 686 and 681 drivers without load, as the own check counts them.

What stays open
---------------

* ``ptu_meco`` is not signed off in release 1.3: setup at SS misses by 1.1 ps on the PTU_ID bit's path through the AO21x1 spare, listed in signoff/pending with the attempts made on it (runs/meco.rst). A spare nearer the register unit needs the spare banks placed again in the frozen design, which a metal-only revision cannot do.
* A timing probe outside the flow (the flow's extraction, one corner) read +6.7 ps for the path on the database read back from the DEF, before the final report, and -1.1 ps on the final database, as sign-off and meco/timing.tcl do. The two databases hold the same cells and wires. The difference was not examined.
* Thin margins: ``ptu`` setup +3.6 ps at SS, ``ptu_eco`` +5.2 ps, and hold +7.0 to +7.2 ps at FF.
* Mutants: a further draw of the revised RTL outside sign-off (``--seed 2``) had left four survivors in logic older than revision 3. Bench cases for three of them (``ptu_packer.v`` line 197, ``ptu_regs.v`` lines 204 and 413) were written after the release commit and catch them in that draw. The fourth (``ptu_regs.v`` line 401) shows only when the AXI reset lasts one ``clk`` cycle, which the specification's clocking and reset lengths do not allow, and it still survives. Those bench changes are not part of release 1.3. The same ``--seed 2`` draw on the base level ``ptu`` with the new cases leaves three survivors: the one of ``ptu_regs.v`` line 401, bit 0 of the packer's first-record offset stuck at 0 where the trace store's start table is written, and bit 5 of lane 1's ``check_line`` register stuck at 0 (``ptu_rule_lane.v`` line 146). Bench cases for those two followed, also after the release commit: the trigger run compares every TRACE_START entry with the first header of its line until entries 1 to 15 have each read back an odd offset, and the grants run flips each of the 40 line-address bits of every port against a held line. The draw then leaves only the survivor of line 401. That survivor, at line 412 after the revision field was added, is answered by a proof that it cannot be seen at the register unit's outputs in functional mode (runs/mutants_base.rst). The trigger run takes about 5 s against 0.5 s before. With these cases, sign-off's bench and gate simulations of ``ptu`` passed on the release layout (gatesim 20 of 20, 691 s); those of the two revisions were not run, and their bench, coverage and mutants passed.
* The release's build reused release 1.2's ``ptu`` stages from a copy of that build folder, as make's content keys allow, and did not rebuild ``ptu`` from synthesis. The metal-only level was built five times in the clone, once in ``make signoff`` and four times by ``make meco``, at the five commits from a781f89 to b39bc77, while the flow's two fixes were made, and the release commit's ``make signoff`` found it current.
