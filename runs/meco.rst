Metal-only revision: trials meco-1 to meco-3 and meco-nocut
===========================================================

Revision 3 of the interface specification (ACK_EXEMPT in rule-entry bit 8, PTU_ID 0x50545503) is made as the level ``ptu_meco`` on the final ``ptu_eco`` database, with spare gates that the frozen flow placed in the rule-lane region and no other cell. The trials ran on the ``ptu_eco`` database of run ``release-1.1`` at 12 threads (``make meco-final MECO_START=...``), each in a build folder of its own: meco-1 with the flow of commit b460e71, meco-2 with that of 9b5862f, and meco-3 with 9b5862f and the ID bit's gates changed as described below. The release run repeats the level on its own ``ptu_eco`` database (runs/release-1.2.rst).

Plan
----

meco/plan.py compared the ECO's synthesis with the revised one. 37 of the 20,022 endpoints changed: ``check_violation[2]`` and the eight ``check_cause`` bits of each lane, and ``u_regs.response_read_data[0]``.

* In each lane the ECO's patch carries the check's result active low on one net (``eco_net_91``, ``_119``, ``_146``, ``_170``) with two loads, the AND ahead of ``check_violation[2]`` and the OR of the cause select. An OR2x2 of that port's bank, with ``table_read_data[8]`` as its second input, takes over both loads.
* The ID bit has no new input: the revised logic is the old bit ORed with a term that is 1 while register 0 is read. Three single nets of the register unit passed the random vectors but failed ABC's proof. An AO21x1 of two existing nets (``_11289_`` and ``_11409_``) with the old bit as its B input passed it. The nearest AO21x1 is in the port 0 band's east clusters, 18.4 um from the mean of its signals.

.. code-block:: text

   spare_port0_131 (AO21x1) = AO21x1(B=eco_net_0, A1=_11289_, A2=_11409_) -> meco_net_1
   spare_port0_111 (OR2x2) = OR2x2(A=eco_net_91, B=u_rule_lane0.table_read_data[8]) -> meco_net_2
   spare_port1_10 (OR2x2) = OR2x2(A=eco_net_119, B=u_rule_lane1.table_read_data[8]) -> meco_net_3
   spare_port2_10 (OR2x2) = OR2x2(A=eco_net_146, B=u_rule_lane2.table_read_data[8]) -> meco_net_4
   spare_port3_10 (OR2x2) = OR2x2(A=eco_net_170, B=u_rule_lane3.table_read_data[8]) -> meco_net_5
   proved: 37 endpoints reached by the patch equal the revised synthesis (ABC cec)

Five spares were taken, and eleven of their inputs left five tie nets. Sixteen nets were routed: the five new ones, the four lanes' check nets and bit-8 nets, and the ID bit's three inputs.

The tie nets of close-4
-----------------------

The functional ECO of close-4 took 64 spares and its route left 215 violations, 68 of them on the spares' freed tie nets (run ``eco-4a``, doc/integration.rst). Trial ``meco-nocut`` lifted the eleven inputs from their ties as that ECO did, and left each tie net's wire as it was. The router reported no violation, and the rule check of the layout read back found 17 shorts on M1, each between a tie net and the net now on one of the taken inputs:

.. code-block:: text

   meco check: M1 (46.0260 46.0420) (46.0440 46.0640) net:_11409_ net:spare_tie_port0_22_net
   meco check: M1 (16.0560 70.6480) (16.0740 70.6700) net:eco_net_119 net:spare_tie_port1_1_net
   meco check: M1 (15.5700 195.6220) (15.5880 195.6440) net:spare_tie_port3_1_net net:u_rule_lane3.table_read_data\[8\]

A tie net keeps its branch down to the taken pin, via and all, until its wire is cut. The router sees that branch as another net's fixed wire on the pin, so it reports nothing, and a whole route of the block, which takes every wire off, would have hidden it. The flow now cuts the branch (meco/wires.py ``cut``): the shapes that end on a taken pin go, then every shape left without a second end on the net or on one of its pins, until none is. Each tie net is then checked to join all its remaining pins in one piece. In meco-1 the five tie nets kept 37 of 41, 41 of 51, 53 of 58, 50 of 54 and 44 of 48 shapes.

Route
-----

The detailed router, with 62,148 nets held as special wiring (1,300,288 shapes and 106,869 patches), reported no violation on the sixteen nets. The check of the layout read back found two corner spacing violations on M3 between a new wire and a held one, which the router had not held to against special wiring:

.. code-block:: text

   meco check: M3 (16.6860 183.5330) (16.7040 183.5360) net:_01633_ net:eco_net_170
   meco check: M3 (19.3140 218.3330) (19.3320 218.3350) net:_47165_ net:u_rule_lane3.table_read_data\[8\]
   meco check: 16 nets checked, 3 violations that involve them

Each became a keep-out (the marker grown by 0.06 um). In meco-1 the second route took all sixteen nets again and was clean. In meco-2 the second route took only the two nets of the violations, with the other fourteen held as the first route left them, and was clean too (103.5 um of 504.4 um of wire). A route took about 2.5 minutes at 12 threads.

The layout read back passed sign-off's frozen check against the ``ptu_eco`` database in meco-1: ports, pins, pin order, outline, placement, base layers and clock tree unchanged, and no change on V7, M8, V8 or M9. Its sign-off run, made before the revision's bench patch, passed every check of the layout, timing, equivalence, LVS and DRC, and failed only the bench runs, gate simulations, coverage and mutants that read PTU_ID as 0x50545502, and the record, which had no row for the level.

.. image:: meco_bands.png
   :width: 640

Port bands 0 to 3 of run ``release-1.3`` (the same five spares as meco-2), left to right: rule macro, cells in grey, free spares in blue, the five taken spares ringed in red, the sixteen changed nets in green. The picture is drawn by meco/bands.py from the run's final database.

Timing of the changed paths
---------------------------

Worst slack of the endpoints behind each taken spare in meco-2 (meco/timing.tcl, one corner a session; ``start`` is the ``ptu_eco`` database with its own extraction, ``final`` the revision's):

.. list-table::
   :header-rows: 1

   * - Spare (endpoints)
     - Setup SS, start
     - Setup SS, final
     - Hold FF, start
     - Hold FF, final
   * - spare_port0_131 (PTU_ID bit 0)
     - +61.1 ps
     - +0.5 ps
     - +76.6 ps
     - +77.2 ps
   * - spare_port0_111 (lane 0, 9)
     - +105.2 ps
     - +105.1 ps
     - +71.8 ps
     - +71.8 ps
   * - spare_port1_10 (lane 1, 9)
     - +114.1 ps
     - +114.0 ps
     - +80.9 ps
     - +80.9 ps
   * - spare_port2_10 (lane 2, 9)
     - +39.8 ps
     - +38.7 ps
     - +73.5 ps
     - +73.5 ps
   * - spare_port3_10 (lane 3, 9)
     - +34.5 ps
     - +22.9 ps
     - +81.7 ps
     - +81.6 ps

The lanes' worst endpoints are not on the new gate, so their slack hardly moved, except lane 3, whose bit-8 net went round a keep-out. The ID bit's path lost 60.6 ps. Its old last gate (``eco_0``, an AOI21x1) now drives 32 um to the spare, and the spare 44 um back to ``response_read_data[0]``; the spare's stage alone took 65.5 ps at SS:

.. code-block:: text

        5.0   53.4   32.3 1004.2 v eco_0/Y (AOI21x1_ASAP7_75t_L)
              54.0    3.3 1007.5 v spare_port0_131/B (AO21x1_ASAP7_75t_L)
        7.0   70.3   57.7 1065.2 v spare_port0_131/Y (AO21x1_ASAP7_75t_L)
              73.0    7.8 1073.0 v u_regs.response_read_data[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               0.5   slack (MET)

meco-3 replaced the AO21x1 with an AND2x2 of the two decode nets ahead of an OR2x2 for the old signal, which drives twice as hard, and placed the last gate nearest the mean of its inputs' drivers and its loads. The OR2x2 came out in the same cluster and the path read -8.7 ps at SS, so the flow went back to the AO21x1 and kept the new placement rule, which picks the same AO21x1. Every spare bank lies west of x = 49 um and the endpoint at x = 70.7 um, so the two wires cannot be much shorter. The ID path keeps +0.5 ps at SS, the level's worst setup slack, and is listed as a thin margin.

The placement estimate of the rewired database before its route read -42.9 ps for the ID bit and -7.2 ps for lane 3. It estimates every net of the block, not only the new ones.

Release 1.3
-----------

The ECO of run ``release-1.3`` is another layout (runs/release-1.3.rst), and the flow took the same five spares on it. Two things differed from the trials.

* The wire of ``spare_tie_port0_22_net`` ran through the three pins of the AO21x1 taken for the PTU_ID bit. With those branches cut, the rest fell apart, and wires.py stopped. The flow now strips such a tie net and routes it with the changed nets (14 pins, 4.8 um).
* The first route (17 nets, 511.2 um) left 17 violations against held wires in the read-back check. The keep-out for the one beside the tie net's M2 landing covered that pin's only access, and the second route stopped on a short with it (DRT). The flow now lets the held signal net of such a violation join the route instead of the keep-out: ``_41780_``, ``eco_net_120`` and ``_07620_`` after the first route (7 nets, 135.6 um) and ``eco_net_142`` after the second (2 nets, 15.2 um). The third check found none, with one keep-out on M3 in use.

Sign-off's frozen check counts 25 nets as rerouted: the 16 changed nets and the stripped tie net, the four held nets that joined the route, and the four tie nets whose branches were cut. No cell changed. The level's own timing (meco/timing.tcl) of the endpoints behind each spare, ``start`` on the ``ptu_eco`` database and ``final`` on the revision's:

.. list-table::
   :header-rows: 1

   * - Spare (endpoints)
     - Setup SS, start
     - Setup SS, final
     - Hold FF, start
     - Hold FF, final
   * - spare_port0_131 (PTU_ID bit 0)
     - +55.7 ps
     - -1.1 ps
     - +79.2 ps
     - +77.7 ps
   * - spare_port0_111 (lane 0, 9)
     - +101.2 ps
     - +101.2 ps
     - +71.6 ps
     - +71.6 ps
   * - spare_port1_10 (lane 1, 9)
     - +113.8 ps
     - +113.9 ps
     - +80.2 ps
     - +81.0 ps
   * - spare_port2_10 (lane 2, 9)
     - +45.2 ps
     - +44.4 ps
     - +72.9 ps
     - +72.9 ps
   * - spare_port3_10 (lane 3, 9)
     - +20.2 ps
     - +19.7 ps
     - +67.4 ps
     - +67.3 ps

The ID bit's path lost 56.8 ps, as in the trials, but started 4.5 ps lower than on release 1.2's ECO database, and sign-off reads the same -1.1 ps (``u_regs.word[4]`` to ``response_read_data[0]``). Two routes of the two new nets of that path were tried on a copy of the final DEF, outside the flow, each timed on the database read back against the flow's own read-back database (+6.7 ps on that basis, which leaves out the final report's step):

* The global router's capacity on M2 and M3 cut to 5%, so that it would rather take the upper layers: the router kept ``meco_net_1`` on the same layers and moved ``eco_net_0``, and the path read +4.7 ps, 2.0 ps worse.
* Routing layers M4 to M7 for those nets: the detailed router found no path to the pins (DRT-0255), so this gave no layout.

With the AND2x2 and OR2x2 of meco-3 also worse, the miss is listed in signoff/pending. Any further gain needs a spare nearer the register unit, that is a new placement of the spare banks in the frozen design, or more slack on the ECO's read path.

Via resistance of the read-back database
----------------------------------------

The PTU_ID path read +6.7 ps at SS on ``6_1_fill.odb`` of run ``release-1.3`` and -1.1 ps on its ``6_final.odb``, with the flow's own extraction. The cause is via resistance. OpenRCX takes the resistance of wires from its rules but that of each via from the database's cut layer, and the technology LEF gives none. ``6_1_fill.odb`` is read back from the spliced DEF with the LEFs alone, so every cut layer holds zero. Every other database of the flow holds 17.2, 11.8, 8.2 and 6.3 ohm a cut, only because ``set_layer_rc -via`` in ``flow/layer_rc.tcl`` also writes its values into the database's technology, and the final report sources that file before it writes ``6_final.odb``. Sign-off sets the kit's values on the database before it extracts. The -1.1 ps is therefore right, and the +6.7 ps leaves out the vias, which carry 40% of the summed resistance of the block's nets.

Run ``meco-vias`` compared copies of the two databases at commit 794959f, one small OpenROAD session at a time, with the flow's extraction and ``meco/timing.tcl`` at one corner a session. A dump of both found the same cells (95,661 fillers among them), special wires, non-default rules and vias, no extraction corner and no stored parasitics. Only the layers' resistance and capacitance differ:

.. code-block:: text

   6_1_fill.odb  layer V1  CUT      R 0.0    M2 ROUTING R 0.0
   6_final.odb   layer V1  CUT      R 17.2   M2 ROUTING R 0.5598
   6_1_fill.odb  [INFO RCX-0045] Extract 62182 nets, 475547 rsegs, 475547 caps, 939974 ccs
   6_final.odb   [INFO RCX-0045] Extract 62182 nets, 667236 rsegs, 667236 caps, 964896 ccs
   meco timing: readback slow   spare_port0_131        1 endpoints  setup     6.7 ps  hold   181.4 ps
   meco timing: final    slow   spare_port0_131        1 endpoints  setup    -1.1 ps  hold   179.5 ps

With sign-off's cut values set, ``6_1_fill.odb`` read -1.12 ps, and its SPEF was byte for byte that of ``6_final.odb`` and the release run's sign-off ``SS.spef`` apart from the header. So the read-back lost nothing else (wire widths, non-default rules, via types). With the cut layers set to zero, ``6_final.odb`` read +6.72 ps. Zeroing or tripling the routing layers' stored resistance and capacitance left -1.12 ps, so those values play no part. The net ``meco_net_1`` has 6.62 fF either way, and 1,089 ohm without the vias against 1,684 ohm with them. Over all nets the resistance adds up to 17.4 Mohm against 29.2 Mohm.

``extract_routed_parasitics`` (``flow/extraction.tcl``) now sets the kit's cut resistance itself before it extracts. It serves the setup and hold sessions of the ECO repair (``flow/repair.tcl``, ``eco/route_repair.tcl``), the slew stage (``eco/slew.tcl``), ``meco/timing.tcl`` and the layout checks. A stored value other than zero or the kit's stops the run. A copy of ``6_final.odb`` with 10 ohm on V2 stopped it (``extraction: the database gives V2 10.00 ohm a cut, and the kit 17.2``). Every database that these sessions read in release 1.3 already held the kit's values (a dump of the frozen design's and the ECO's repair inputs and outputs, the slew stage's input and both final databases), so none of their figures moves. ``meco/timing.tcl`` in run ``meco-vias``, before and after the change:

.. list-table::
   :header-rows: 1

   * - PTU_ID bit 0 (spare_port0_131)
     - Setup SS
     - Hold FF
   * - ``6_1_fill.odb``, before
     - +6.7 ps
     - +79.6 ps
   * - ``6_1_fill.odb``, after
     - -1.1 ps
     - +77.7 ps
   * - ``6_final.odb``, before and after
     - -1.1 ps
     - +77.7 ps

The other four spares' figures agree in the same way (lane 3: +25.4 ps before and +19.7 ps after on ``6_1_fill.odb``). The two route trials of release 1.3 were timed on the read-back basis, so their +4.7 ps compares with the +6.7 ps there, not with sign-off's -1.1 ps. They were not timed again. The record "Flow timing against sign-off on pass-2" (section Cause) says that the cut resistances come from the technology LEF. That is wrong, since they come from ``set_layer_rc``, and so is the comment to the same effect in ``flow/layer_rc.tcl``. That file is left as it is because it is part of the placement stage's key.

Not checked: no stage or sign-off was run again. The change moves the repair stage's key, so the next ``make signoff`` rebuilds ``ptu`` from its repair on, then the ECO and the revision. Their databases should come out the same, since the values set are those already stored, but this has not been run. ``eco/route_repair.tcl`` still times with both corners loaded, unlike sign-off's one corner a session. It made no swap in release 1.3. The hand-off SPEF (``flow/views_extract.tcl``) still takes the cut values that ``6_final.odb`` holds.

What was not tried
------------------

* A partial route on the database itself (incremental global and detailed route): the help of the sign-off command records that the router then moves neighbours and clock trunks, which the level does not allow.
* Sign-off's bench on meco-1 ran before the revision's bench patch and is not counted. The level's sign-offs are in runs/release-1.2.rst and runs/release-1.3.rst.
