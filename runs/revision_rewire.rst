Revision field in the ECO and metal-only plans
===============================================

On base revision B the revision field of PTU_ID comes from eight flops whose D inputs sit on one tie of a TIEHI and TIELO pair each. eco/cones.py read every tie output as a constant. Run ``rev-0`` gave it the base synthesis, the ECO synthesis (REVISION 0x02) and the floorplan database of base B. The two revision bits that change came out as changed endpoints with constant cones:

.. code-block:: text

   cones: 20038 endpoints, 38 with changed logic (38 of them seen in 8192 random vectors)
   cones:   changed u_regs.u_revision_id.revision[0]/D
   cones:   changed u_regs.u_revision_id.revision[1]/D
   cones: cone cells: 105 new (2 of them ties), 0 spares taken, 132 joins to the layout's signals, 20 cells removed

The plan rewired both D pins to two new ties (``rewire u_regs.u_revision_id.revision\[0\]$_DFF_P_ D new eco_net_103``), so the revision pairs no longer drove anything, and a later move of a D net in the metal-only revision would have changed nothing.

Fix
---

The cone rebuild and the metal-only plan now read each revision tie as an input named by its bit and kind (high or low). The flops' Q outputs are register leaves, so the read path behind them never changes, and only the D endpoints of the bits that change differ between the syntheses. Those endpoints leave the cone rebuild. The bits to move come from the REVISION hunk of the level's RTL patch (0x01 to 0x02 for the ECO, 0x02 to 0x03 for revision 3). Each one has its flop's D pin moved to the other tie of its pair, and ABC then proves the eight D pins and the read endpoints behind the flops (``response_read_data[7:0]``) of the rewired layout equal to the patched synthesis. The patched synthesis is not asked which bits to move, so a wrong or missing move shows in the proof.

Run ``rev-1`` repeated the plan on the same inputs, and then on a placed database of base B with the spare grid (``ptu_placed.odb``), on one to four threads:

.. code-block:: text

   cones: revision 0x01 to 0x02: bits 0, 1 move
   cones:   move u_regs.u_revision_id.revision[0]$_DFF_P_/D from u_regs.u_revision_id.revision_tie[0] to u_regs.u_revision_id.g_bit[0].u_tie_low/L (net u_regs.u_revision_id.tie_low[0])
   cones:   move u_regs.u_revision_id.revision[1]$_DFF_P_/D from u_regs.u_revision_id.revision_tie[1] to u_regs.u_revision_id.g_bit[1].u_tie_high/H (net u_regs.u_revision_id.tie_high[1])
   cones: proved: 8 revision D pins and 8 read endpoints of the rewired layout equal the patched netlist (ABC cec)
   cones: ABC proves the 36 new cones equal to the patched netlist's (attempt 1)
   cones: revision field: 2 D nets moved, no cell added, removed or changed for it

The cones stage (eco/cones_apply.tcl) then made the moves on the placed database and checked the field on the result (``cones: revision field reads 0x02 from its ties``). Its 16 ties and 8 flops were all still there, dont_touch as before, with bit 0 on its TIELO and bit 1 on its TIEHI. The sizing figures of that stage mean nothing here, because the placed database has no clock tree.

.. list-table::
   :header-rows: 1

   * - ECO plan on base B (floorplan database)
     - ``rev-0``
     - ``rev-1``
   * - changed endpoints in the cone rebuild
     - 38
     - 36
   * - new cells (ties)
     - 105 (2)
     - 103 (0)
   * - revision D pins
     - rewired to two new ties
     - moved within their pairs
   * - revision ties that drive a flop
     - none
     - 8

The metal-only plan (meco/plan.py) ran on the database that the cones stage wrote, against the revision 3 synthesis. It found 37 changed endpoints: the 36 of the four lanes and ``revision[0]/D``, with no change at ``response_read_data[0]``, where release 1.3 had needed an AO21x1 spare. It took the same four OR2x2 spares of the rule-lane bank as release 1.3 and moved the D net of ``revision[0]`` to its TIEHI:

.. code-block:: text

   meco plan:   nearest grid OR2x2, not taken: spare_grid15_5, 8.8 um
   meco plan:   spare_port0_111 (OR2x2) = OR2x2(A=eco_net_2, B=u_rule_lane0.table_read_data[8]) -> meco_net_1, 16.6 um from the mean of its pins
   meco plan: proved: 52 endpoints reached by the patch equal the revised synthesis (ABC cec)
   meco plan: 4 spares taken, revision D nets moved: 1
   meco: revision field reads 0x03 from its ties

The plan takes spares from the rule-lane bank alone. A grid OR2x2 lay nearer in three of the four lanes (8.8 against 16.6 um, 5.9 against 25.8 um, 7.9 against 14.8 um, and 18.8 against 15.0 um in lane 2), and the plan reports it without taking it.

meco/apply.tcl stopped on the first try, because the scan flop's D pin has an M2 bar as well as its M1 shape (``pin u_regs.u_revision_id.revision\[0\]$_DFF_P_/D has shapes on M1 M2 V1``). The cut list now gives one box for each metal layer of a pin. On the placed database the old TIELO net had no wire. On a copy of the edited DEF with a two-shape wire from the TIELO to the D pin's M2 bar, wires.py cut both shapes (``u_regs.u_revision_id.tie_low\[0\] keeps 0 of its 2 shapes, 1 pins``).

Checks seen failing
-------------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ECO plan with the base synthesis as the patched one, REVISION 0x01 to 0x02
     - ``unequal u_regs.u_revision_id.revision[0]/D`` and ``[1]/D``, the plan stops
   * - layout whose bit 0 D already sits on its TIELO, so the move takes the TIEHI
     - ``unequal u_regs.u_revision_id.revision[0]/D``, the plan stops
   * - metal-only plan with the ECO synthesis as the revised one, REVISION 0x02 to 0x03
     - ``unequal u_regs.u_revision_id.revision[0]/D``, the plan stops
   * - revised netlist with ``response_read_data[0]`` ORed with a revision flop output
     - ``FAIL: the patch of u_regs.response_read_data[0]/D would put a spare on the register read path``
   * - metal-only plan whose ``revision`` line reads 02 with the move of bit 0
     - apply.tcl: ``D of u_regs.u_revision_id.revision\[0\]$_DFF_P_ is not on u_regs.u_revision_id.g_bit\[0\].u_tie_low``

Not run
-------

These runs stopped at the plans and the rewired databases. The routed base database was not used. The ECO's route, repair and sign-off, and the metal-only route, splice, read-back check, timing and sign-off, have not run with the moves, so the route of the moved D nets, LVS, and the bench and gate simulations that read 0x50545502 and 0x50545503 are still open.
