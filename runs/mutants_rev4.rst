Mutant draw of revision 4
=========================

The RTL of revision 4 (commit d108cce, the twelve-line packer buffer and the trace path fixes) was drawn by ``signoff run signoff/ptu.toml --only lock,design,bench,coverage,mutants``, the default draw that CI makes. Both bars passed in every run below.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All (30)
     - Control (20)
     - Survivors
   * - ``mut-rev4-1``, bench of commit d108cce
     - 15 runs, 41 s
     - 27 caught, 2 hung, 1 proved equivalent and redrawn
     - 14 caught, 5 hung, 1 set aside by rule and redrawn
     - 14 (all) and 101 (control)
   * - ``mut-rev4-2``, bench of commit ee08c41 (one triggering port a buffer line)
     - 15 runs
     - as ``mut-rev4-1``
     - as ``mut-rev4-1``
     - 14 and 101
   * - ``mut-rev4-3``, bench of commit 357a8f8
     - 15 runs, 48 s
     - 27 caught, 2 hung, 1 proved equivalent and redrawn
     - 15 caught, 5 hung, 1 set aside by rule and redrawn
     - 14 (all)

Survivor 101
------------

``rtl/ptu_packer.v:649: 'merged_trigger | header_trigger[index]' stuck at 0, in the logic of u_packer.ring[5].merged_trigger``. Slot 5 of the twelve-line buffer never takes the trigger flag of one lane's header. The ``trigger`` run of the bench marked triggering records in a few buffer lines only, and none of them put a triggering header into slot 5 from that lane. A first change gave one triggering port for each of the twelve lines, which left the mutant alive (``mut-rev4-2``). The run now gives the triggering record from every port in each of the twelve buffer lines after a restart, with POST 0, and reads TRIGGER_LINE, the status and the lines back (48 short sections, generated from the model). In ``mut-rev4-3`` the mutant is caught by ``test=trigger``.

Survivor 14
-----------

``rtl/ptu_revision_id.v:42: u_regs.u_revision_id.revision[2] stuck at 1``. Revision 4 sets bit 2 of PTU_ID, and the revision flop loads its TIEHI at every ``clk`` edge, so the flop stuck at 1 differs from the design only before its first edge. This is the case of mutant 10 of the revision C draw (runs/mutants_revc.rst) with the other value. ``make formal-survivors`` now proves, with formal/ptu_revision2_mutant.sby, that the register unit with bit 2 read as 1 gives the same outputs as the design in every cycle from any reset state (``reset_state``, abc pdr, PASS, with its covers reached by ``reach``), and shows that the comparison sees the mutant when register 0 is read at the first edge with the flops powered up at 0 (``read_at_power_up``, FAIL as it must). The bench cannot read PTU_ID before the first ``clk`` edge, so the survivor stays a weakness of the bench, not of the design.

Not run
-------

The ``--seed 1`` to ``--seed 3`` draws of earlier revisions were not drawn again on revision 4.
