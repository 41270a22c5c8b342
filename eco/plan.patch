--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -415,3 +415,55 @@
 * The sign-off command judges the locked limits. The project's own scripts measure clock insertion delay and skew per domain at the slow corner, the SLVT share, utilization, pin sides and order, macro orientation, the scan chains and their lockup latch, the spare bank, and the power that each macro counts for IR. Two short Icarus simulations of the final netlist shift a pattern through every scan chain and check that no control output is unknown after reset (Gate-level simulation notes). ``make signoff`` runs them all after the sign-off command.
 
 The design is flat, so flat timing across a hierarchy does not apply.
+
+Functional ECO
+--------------
+
+After sign-off the unit gains the ack count check of the interface specification: a record of an exclusive grant whose ack count differs from its sharer count is a class 2 violation with cause 0xC4 + port. It is made as an ECO on the signed-off database. Outline, pins and macro placement stay as they are, the limits are the same, and fewer than 3% of the placed instances may be added, removed, resized or moved.
+
+The frozen level is not signed off yet. Its sign-off of run ``eco-3`` reads SIGNOFF OPEN, with -78.1 ps of setup at SS and -18.1 ps of hold at FF among the listed misses. The ECO therefore goes on from the best routed database, as the requirements allow. Its level carries those misses in the pending list under its own name, with their figures, and must make none of them worse.
+
+Logic
+~~~~~
+
+The change is confined to the check stage of each rule lane and the revision field of PTU_ID:
+
+* ``ptu_rule_lane`` compares the record's ack and sharer counts, which were registered at edge n+2, and gates the result with the entry's exclusive-grant bit from the macro. It joins the class 2 bit of ``check_violation`` at edge n+3.
+* Where classes 0 and 1 pass, a select loads 0xC4 + port into ``check_cause`` in place of the entry's cause. The trigger reports it as it reports any entry cause. The lane does not see the class mask, so with only class 2 armed a record that also breaks class 0 or 1 reports the entry's cause, as the specification states.
+* ``ptu_regs`` sets the REVISION parameter of ``ptu_revision_id`` to 8'h02, so that PTU_ID reads 0x50545502 and software can tell the two units apart. Revision bits 0 and 1 change. Their flops, ties and read path are those of the frozen design (see Revision ID).
+
+No flop, port or unit interface is added, and the trigger, counters and grant window are unchanged. ``freeze`` therefore still rises five cycles after the transition. Because no flop is added, the scan chains and the clock tree need no change.
+
+The compare runs from flops and meets the macro output only at its last two gates. The longest path of the stage is the count compare from the macro output to the class 2 bit, which had +59.2 ps of setup slack at SS in the sign-off timing report of run ``pass-2`` (``u_rule_lane3.check_violation[2]``). The new bit should join that path at its end, in the OR ahead of the flop, for about 15 ps. The cause select is taken from the state and message checks, which had +128.5 ps and +200.2 ps on the same run, and not from the count compare. The cause flops, which were loaded straight from the macro, then sit behind the state select, a NOR, an AND and a select with a fanout of eight, about three gates or 60 ps more. That leaves about +45 ps at ``check_violation[2]`` and +60 ps at ``check_cause``. These are estimates, since a new synthesis may restructure the count compare. The ECO's timing report lists ``check_violation[2]`` and ``check_cause`` of every lane before and after the change.
+
+Delivery
+~~~~~~~~
+
+The frozen RTL, bench, model and documents stay as they are, so that make rebuilds the frozen database. The change is a set of patches in eco/: RTL, bench, model, specification and this section. ``make eco-tree`` applies them to a copy of the sources under build/eco/tree and generates the copy's bench cases again from its patched model. The ECO level is signed off by signoff/ptu_eco.toml, which includes the same locked limits and reads the copy's design file. Its ``[frozen]`` table starts from the frozen final database and keeps ports, pins, pin order and outline, and a goal holds the added, removed, resized and moved cells below 3% of the placed cells.
+
+The start is the final database that ``make final`` builds from the frozen sources (build/flow/results/asap7/ptu/base/6_final.odb), which the configuration takes by default, and the layout ECO runs after that target. Any change made on that database ahead of the ECO counts against its goal. The sign-off command's frozen check of the ``eco-3`` layout against the ``pass-2`` layout counts the SLVT swaps of that setup ECO as 3,131 resized cells, 5.2% of the 60,037 placed cells, so a setup ECO of that kind has to be part of the frozen flow that make runs, or it leaves no room for this one.
+
+The layout change follows from a synthesis of the patched RTL. The cones in front of the changed registers (``check_violation[2]`` and ``check_cause`` of each lane) are taken into the routed database, every other cell stays where it is, and only the changed nets are routed again. The revision ties are read as inputs named by their bit, not as constants, so the revision flops and the register read path keep their cells. The D nets of ``revision[0]`` and ``revision[1]`` are moved to the other tie of their pairs, and the rewired layout is proved equal to the patched synthesis at the eight D pins and at ``response_read_data[7:0]``. The move adds and changes no cell. Synthesis of one lane alone, before and after the patch, gave 264 and 288 cells, so the four lanes add about 100 cells and their whole check-stage cones hold about 650, about 1% of the placed cells. Where the database holds spare gates beside the rule lanes, the new logic is built from them first. A spare that is only rewired is neither added, removed, resized nor moved, so it does not count in the goal, and the figure ``nets_rerouted`` shows it.
+
+Every macro keeps its place. ``[frozen]`` cannot hold the macros apart from the other cells, and one moved macro is 0.002% of the cells, so the goal would not show it. ``make eco-check-macros`` compares the place, orientation and status of every macro in the ECO database with the start and fails on any difference.
+
+Verification
+~~~~~~~~~~~~
+
+The bench gains the run ``ack_check``, generated like the others from the patched model:
+
+* equal counts on every port, and every single-bit difference between the counts in both directions, on an exclusive-grant entry
+* unequal counts on shared-grant, release and unmarked entries (no violation) and on transfers (violation)
+* count enable and freeze enable of the entry, and the class mask
+* a freeze from each port alone at the latency of the other classes, and from all four ports in one cycle
+* the check together with a count above its maximum, a state or message not allowed, and a grant conflict, on one record and across ports
+* the default protocol's three exclusive-grant entries
+* the class mask with only class 2 or only class 3 set, where the check meets class 0, class 1 or a grant conflict
+* an entry that uses the unit's own code, and the check on the same port
+* an entry rewritten with and without the exclusive-grant mark while its port is disabled
+* checking disabled on two ports
+* the triggering record marked in the trace, and a second failure while frozen that is counted but marks nothing
+
+The generator's legal traffic now keeps the ack count equal to the sharer count on every exclusive grant, as the protocol does, and the workload run measures the throughput again.
+
+The check reads only the record and its own entry, so it adds no state, ordering or stall to the check pipeline. It does change the cause that the pipeline model's trigger must give, since that model's (I, GetM) record with an ack count of 1 now fails the check. The model's check stage and its reference both take the ack count check, as the protocol notes describe.
