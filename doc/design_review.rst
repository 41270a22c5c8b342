Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. A second set of cases was later worked through the plan by reading. Each finding below was fixed in the plan or the specification, and the table names the bench run or flow run that covers it. A finding whose covering run has not been made yet is marked open. The bench results are from run ``release-1.1``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``axi_clk_phase`` driven one cycle early puts every block ``axi_clk`` edge 833 ps after the parent's, leaving 58 to 83 ps on the AXI ports. Timing runs cannot see it, because the SDC times the ports against the block's own clock.
     - serious
     - The pin is high in the ``clk`` cycle that begins at the parent's rising edge, and the registered value passes the parent's next edge.
     - Bench: the AXI master runs on its own 600 MHz clock built from the phase that the bench drives and checks that AXI outputs change only at its edges, in every run. Passes.
   * - R2
     - Four 64-bit records fill a line exactly, so one byte of framing a line loses one record in 32. Whole records of all four engines in one cycle bring about 84 bytes against 32 out.
     - serious
     - Lines hold record bytes only. Starts come from header lengths and a 16-entry start table. Whole records are staggered by engine and counted in the average. The packer buffer holds four whole records on top of a partial line.
     - Bench run ``workload`` (records per cycle, every byte counted, trace decoded from the start table after a wrap and compared with the reference model). Passes: 4.0 records a cycle at 61.35 bits.
   * - R3
     - A forward of a line to a new owner without a separate release reads as a conflict, and a shared grant against an exclusive owner is never compared.
     - serious
     - Releases of the cycle apply before the compare. Release plus exclusive grant is a transfer. Shared grants are compared and never inserted.
     - Murphi check-pipeline model; bench run ``grants`` (transfer, shared grant against an owner, same-cycle release and grant). Passes.
   * - R4
     - With one port's checking disabled, a release on it is not seen, and a later legal grant on another engine raises a false freeze.
     - serious
     - While any port is disabled the window neither compares nor inserts, and it starts empty when all are enabled.
     - Bench run ``grants`` (disable, release, enable, grant on another engine, no conflict); Murphi check-pipeline model. Passes.
   * - R5
     - With a post-trigger window of 0, or in light traffic, the triggering record stays in the trace path and the store never stops.
     - serious
     - The trigger marks the record. The window counts lines from the line that holds it, and the partial line is padded and written when the window ends.
     - Bench run ``trigger`` (window 0 and light traffic, triggering record found marked in the stored trace). Passes.
   * - R6
     - A core reset alone during a pending read leaves RVALID low forever. An AXI reset alone leaves the old read pending, and the next read returns its data.
     - serious
     - Either reset clears the handshake between slave and registers. Accesses outstanding at a core reset get SLVERR.
     - Bench runs ``reset_core``, ``reset_axi`` and ``reset_both`` (each reset in each cycle of a transfer, and an access in the first cycle after it). Pass.
   * - R7
     - The farthest trace macro clock pin is about 394 um from the clock pin, and an RVT trunk reaches about 363 ps of insertion against the 350 ps limit.
     - serious
     - LVT flops, clock wires timed at M5 resistance, the project's own tree from the corner with an SLVT trunk and one clock gate copy for each cluster of gated flops, macros oriented toward the tree. After run ``pass-2`` read 350.0 ps, leaf clusters were held within 45 um of half perimeter and the trunk, branch and region nets routed at double spacing (closure finding C7).
     - Met in run ``release-1.1``: ``scripts/check_clock_tree.tcl`` on sign-off's slow-corner parasitics reads 333.5 ps of insertion and 60.7 ps of skew on ``clk`` and 333.0 ps and 16.7 ps on ``axi_clk`` at ``ptu``, and 336.0, 63.4, 334.7 and 15.9 ps at ``ptu_eco``. Run ``pass-2`` had read 350.0 ps and 51.3 ps on ``clk``, and the tree builder's tree 483.1 ps and 276.8 ps (run ``pass-1``).
   * - R8
     - The macro Liberty already charges about 3.3 mW a macro clocked every cycle. ``power.macro_mw`` on top counts about 5.9 mW each, and the grid would be checked at twice its power.
     - minor
     - ``power.macro_mw`` only where an instance's Liberty power falls short of its stated figure.
     - Superseded by C4 of power revision C, which adds ``power.macro_mw`` to all twenty macros. Before that revision, run ``pass-1``: every macro counts 3.358 mW from its Liberty at the workload (``scripts/check_macro_power.py``), so ``power.macro_mw`` is left out. In run ``release-1.1`` the same check passes at both levels, and the sign-off IR check reads 1.10% on VDD and 0.79% on VSS against 2.5%. The IR figures are estimates, since the macros' power comes from their Liberty only.
   * - R9
     - A line read as eight words while the writer enters its bank returns words from two passes.
     - minor
     - A read of word 0 copies the whole line into a holding register.
     - Bench run ``workload`` (line 0 read straddling the writer's entry into bank 0, and a line read while the writer is in its bank). Passes.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Freeze stops the engines, so after a trigger the post-trigger window never fills. The last records stay in the packer where AXI can't read them, the store never reports stopped, and software polls forever.
     - serious
     - After a trigger the window also ends after a programmable number of idle cycles, or on a software stop. The packer is then drained, the last line padded, and STOPPED set.
     - Bench run ``trigger`` (traffic stops 20 cycles after freeze, the window ends by the idle limit and by STOP, the trace holds the triggering record). Passes.
   * - S2
     - The AXI READY signals were dropped from the first, possibly metastable, stage of the core reset synchronizer, so READY and the slave's accept logic could resolve one signal differently and hang the bus.
     - serious
     - The core reset chain has four stages. Only stage 1 sees the pin. Stage 2 drops READY, and stage 4 resets the core one AXI cycle later.
     - Bench runs ``reset_core`` and ``reset_both`` (READY drops no earlier than the second edge, the core clears at least one AXI cycle later, an address accepted just before gets SLVERR). Pass.
   * - S3
     - Two ownership transfers of one line in one cycle were not flagged, because the same-cycle rule exempted grants with a release.
     - serious
     - The exemption is removed: another port's exclusive grant of the same line in the same cycle is always a conflict.
     - Bench run ``grants``; Murphi check-pipeline model. Passes.
   * - S4
     - An overflow could drop the triggering record with its mark, so the post-trigger window never starts and the store overwrites the evidence.
     - serious
     - The mark is applied in the packer's merge stage, and 22 bytes of the buffer are kept free for the triggering record.
     - Bench run ``overflow`` (trigger on a record while the buffer is full). Passes.
   * - S5
     - After a drop, records already encoded as deltas against the lost record were still stored, and a reader rebuilds wrong values from them.
     - serious
     - The packer discards each losing engine's records until its next whole record, and the loss marker covers them.
     - Bench run ``overflow`` (every gap covered by a marker, first stored record of a losing engine after it whole, no in-flight delta stored). Passes.
   * - S6
     - The whole-record interval had no unit. Counted in cycles, an engine never valid in its slot never sends a whole record. Counted in records, a slow engine has none in the buffer.
     - serious
     - The interval is 256 cycles of the time counter, offset 64 cycles by engine. A missed slot is held until the engine's next record. The buffer holds four whole records arriving together.
     - Bench run ``sparse`` (engine valid in alternate cycles, engine with one record in 20 cycles, both decoded after a wrap and compared with the reference model). Passes.

Closure
-------

Three findings from the sign-off of run ``pass-2`` and the ``eco-3`` layout changed the frozen design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C3
     - The delta encoder's record stage ran from ``field_time_used`` through the record length and the 22-byte test to the select of all 176 bits of ``record_bytes``: 841 ps of data path at the slow corner against the 833 ps period.
     - serious
     - The record length and the whole-record decision are registered in encode 2, with four copies of the select register. No stage or latency changes. The packer's room tests, the time counter and the trace store's read select were shortened in the same change.
     - Bench (10 runs), coverage and mutants under the sign-off command; the overflow run compares every line of its lossy sections with the reference model. Timing of the changed paths in the closure runs (runs/closure.rst).
   * - C8
     - Scan chains crossed clock domains without lockup latches. Six of the eight chains mixed ``clk`` and ``axi_clk`` flops, with 75 changes of domain, so shift-mode hold at each change rested on the two clock trees staying matched.
     - serious
     - The 108 ``axi_clk`` flops head one chain, and a lockup latch (``DLLx1``, open while its clock is low, on the clock net of the last ``axi_clk`` flop) passes their bit to that chain's ``clk`` flops with half a shift cycle of hold. The other chains hold ``clk`` flops only, and lengths differ by one flop at most. The chain trace fails a chain that changes domain twice, or without such a latch.
     - ``make check-chains`` and the scan shift simulation on a placed netlist of the closure flow: eight chains of 1,118 or 1,119 flops, one latch, every compared bit matched. The trace fails on the earlier stitching (75 changes) and on the ``skip-lockup`` and ``lockup-clock`` faults. In run ``close-4`` sign-off's shift-mode hold had no miss at the latch at any corner (its only misses were two register-to-register endpoints elsewhere), and the scan shift simulation of the final netlist matched every bit through the latch. In run ``release-1.1`` the same simulation passed on the final netlist of both levels (9,097 flops in chains of 1,137 or 1,138, one latch).
   * - C9
     - No spare gates for the ECO. The ack-equals-sharers check would be built beside the rule macros from new cells only, with nothing placed in the rule-lane region for it.
     - minor
     - 680 spare gates of 17 types, 170 in each port band of the rule-lane region (1.7 times a trial synthesis of one port's check), with 120 TIELO cells. Inputs are tied, outputs open, gates and tie nets dont_touch, and there are no spare flops.
     - ``make check-floorplan`` on a placed database of the closure flow: bank count, region, port band, ties and dont_touch pass, and the region is 25.3% full against 60%. The check fails on the bank moved out of the region, on 8,000 added cells (62.6% full) and on a spare with a loose input or without dont_touch. It passed on the final layout of both levels in run ``release-1.1``, where the ECO took no spare (E9).

Functional ECO review
---------------------

Findings against the specification and plan changes of the functional ECO (the ack count check), before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With only class 2 in ``CLASS_MASK``, a record with a bad state and an ack mismatch gave the entry's cause in the RTL and 0xC4 + port in the model.
     - serious
     - 0xC4 + port only when classes 0 and 1 pass, whatever the mask; the model follows the RTL.
     - Bench run ``ack_check`` of the ECO level: class-2-only mask with a bad state, and with a bad message.
   * - E2
     - The outcome table held only with every class in ``CLASS_MASK``.
     - minor
     - Column retitled, masked cases written out.
     - ``ack_check``: class-3-only mask, mismatch and conflict give class 3 and 0xC0 + N; class 2 and 3 counters checked.
   * - E3
     - The Murphi pipeline model expected the entry's cause for (I, GetM) with one ack.
     - serious
     - The model's check stage and reference both apply the ack check, with a cover point.
     - ``make model`` in the ECO tree passes; with the old reference it fails.
   * - E4
     - "should not use 0xC0 to 0xC7" was advice only.
     - minor
     - "must not", and the outcome is stated.
     - ``ack_check``: an entry with cause 0xC5 breaking class 0, then a port 1 ack failure.
   * - E5
     - The start database could not be rebuilt by make.
     - serious
     - The ECO starts from ``make final``'s database.
     - Met in run ``release-1.1``: one ``make signoff`` from a fresh clone built the ``ptu`` final database (build/flow/results/asap7/ptu/base/6_final.odb) and then ``ptu_eco`` on it with ``make eco``. Sign-off's frozen check read 0 changes to ports, pins, pin order and outline, and ``make eco-check-macros`` passed.
   * - E6
     - Macro placement was checked by nothing.
     - serious
     - ``make eco-check-macros``.
     - Fails on a copy with one macro moved by one site.
   * - E7
     - Slack figures of the new path had no run record.
     - minor
     - Figures cited to the ``pass-2`` SS report; the ECO's timing report must list these endpoints before and after.
     - Partly met in run ``release-1.1``. The ECO's cones and route-repair steps list every changed endpoint on the placement estimate and on the routed extraction at SS. After the route, ``check_violation[2]`` reads +102.6 to +122.1 ps in lanes 0 to 2 and +48.2 ps at the buffer ``place9419`` in front of lane 3's, and ``check_cause`` +17.2 ps at worst (``u_rule_lane3.check_cause[3]``), against the plan's estimates of +45 ps and +60 ps. These are the figures of the ECO's own route. The repair's second whole route moves them again. Sign-off's worst setup path (+1.8 ps at SS) lies outside the patch, so every one of them has at least that much there. The lists do not time these endpoints on the start database, so the figures before the change are still those of ``pass-2``.
   * - E8
     - The frozen level is not signed off.
     - note
     - The ECO goes on from the best routed database, carries the frozen misses as its own pending rows and makes none worse.
     - No longer arises. In run ``release-1.1`` ``ptu`` reads SIGNOFF PASS with signoff/pending empty, so the ECO starts from a signed-off database with no misses to carry, and ``ptu_eco`` reads SIGNOFF PASS in its sign-off and its release run.
   * - E9
     - The spare gate bank was not mentioned.
     - note
     - Spares are not taken (``ECO_SPARE_RADIUS`` = 0). In run ``eco-4a`` on the close-4 database the cones took 64 spares in the rule-lane region and the route left 215 violations, 68 of them on the spares' freed tie nets, while without spares (``eco-4b``) the same patch routed clean.
     - Run ``release-1.1``: the cones took none of the 680 spares, and ``scripts/unloaded_drivers.tcl`` counts all 680 spare gate outputs still without load at both levels. The bank stays in place for a later change.
   * - E10
     - No case for a rule rewrite while the port is disabled, or a failure while frozen.
     - minor
     - Both added.
     - ``ack_check``.
   * - E11
     - A comment in ``ptu_trigger.v`` still called 0xC4 to 0xC7 free.
     - minor
     - Fixed in the RTL patch.
     - Not applicable.

Review of revision 3
--------------------

Revision 3 (ACK_EXEMPT in rule-entry bit 8, PTU_ID 0x50545503, made as the metal-only level ``ptu_meco``) was reviewed by a reviewer who had only the requirements and the changed sections of the specification, the protocol notes and the plan. The review worked about 25 cases through the Python model, a lane simulation that switched between exempt and held entries every cycle, and the two Murphi models, and found no fault in the logic. Its findings are in the text.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The specification said that the counters and the trigger treat an exempt record as they would without the bit. Taken literally, a record with 3 sharers and 2 acks on an exempt entry (port 1) would count a class 2 violation and freeze with 0xC5, where the outcome table, the RTL and the model give no count and no freeze.
     - medium
     - The sentence now keeps only the marks and the window insert; the counters and the trigger act on the violations that remain.
     - ``ack_check`` (exempt grants on every port, then the counters and the status).
   * - M2
     - An entry of port N whose own cause is 0xC4 + N gives a ``freeze_cause`` that nothing tells apart from the ack count check, also on an exempt entry that breaks a maximum count. The specification said that TRIGGER_STATUS.CLASS tells them apart and that an exempt record never gets 0xC4 + port.
     - medium
     - The specification now says that an entry's cause is passed on unchanged, that 0xC4 + N cannot be told from the ack count check, and that entries must not use 0xC0 to 0xC7.
     - ``ack_check``: an exempt entry of port N with cause 0xC4 + N and a count above its maximum gives 0xC4 + N and class 2.
   * - M3
     - The revisions table said a revision 2 unit flags an exempt entry's grants with 0xC4 + port, which is so only where classes 0 and 1 pass.
     - low
     - Worded as in the ack count check.
     - Not applicable (text).
   * - M4
     - The plan listed a bench patch among the revision's patches when meco/ held none.
     - low
     - The bench patch was written after the review (meco/tb.patch: PTU_ID 0x50545503 in the reset runs and a run of its own for the exempt cases), so the plan's list stands.
     - ``ls meco/*.patch``.
   * - M5
     - The protocol notes quoted a depth-3 run of the pipeline model that takes 346 s, beyond the five-minute bound of ``make model``, without saying how it was made.
     - low
     - The depth-3 run was made again within the bound (``make -f model/murphi/model.mk model MODEL_NAMES=pipeline MODEL_THREADS=4`` on a copy with depth 3: 18,370,790 states in 172 s, every cover point reached), and the notes quote that run and its command.
     - The depth-3 run itself.
   * - M6
     - The patched copy's integration notes do not mention revision 3.
     - low
     - The repository's integration notes carry the revision (Metal-only revision); the patched copy is the build's, not a hand-off document.
     - Not applicable (text).
   * - M7
     - "170 spare gates ..., six of them OR2x2" could be read as six clusters.
     - low
     - Six OR2x2 gates a port band.
     - Not applicable (text).

Base revision B
---------------

Base revision B gives the frozen design a revision field that a metal-only revision can change and spare gates within reach of every unit (plan, Revision ID and Spare grid). The change was reviewed before design work, against the requirements, the plan and the run record of the metal-only revision of release 1.3, with cases worked through the revision ID cells and the spare grid. Each finding was fixed in the plan. The three levels were built on the new base for the first time in the development build ``revb-1`` and then in release 2.0 (run ``release-2.0``), which covers each row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The ECO changes the revision from 0x01 to 0x02. Its cone rebuild reads every tie output as a constant, finds bits 1:0 of the read path changed, builds those cones again with ties of its own and deletes the old revision logic, so that the tie pair of bit 0 no longer feeds anything. The metal-only revision's move of bit 0 to its other tie then changes no endpoint, and PTU_ID still reads 0x50545502.
     - serious
     - The cone rebuild and the metal-only plan read each revision tie as a leaf named by its bit, not as a constant. A rewire step moves the D net of every bit whose tie differs between the two syntheses, and the rewired netlist is proved against the patched synthesis.
     - Run ``rev-1`` on a placed database of base revision B: the ECO plan moved the D nets of bits 0 and 1 within their pairs and added no tie, and the metal-only plan moved bit 0 (run record, Revision field in the ECO and metal-only plans). In the development build ``revb-1`` the ECO moved the D nets of bits 0 and 1 and the metal-only revision that of bit 0, with no revision cell changed, and the floorplan check passed with 0x02 and 0x03 on the two final databases (run record, Base revision B, first build). In run ``release-2.0`` the ECO moved the D nets of bits 0 and 1 and the metal-only revision that of bit 0, with the revision ties and flops the instances of ``ptu``. The floorplan check passed on the final databases with 0x01, 0x02 and 0x03, and sign-off's bench and gate simulations of the synthesized and final netlists, which read 0x50545501, 0x50545502 and 0x50545503, passed at the three levels (Release 2.0, Figures).
   * - B2
     - The timer propagates a tie's constant, so a bit read straight from a TIELO has no timed read path. Bit 0 would be untimed in ``ptu_eco``, whose route and repair touch most of the block, and timed for the first time in ``ptu_meco``, where no cell can change.
     - serious
     - Each revision bit is registered by a scan flop whose D is on its tie, so that the register 0 read of every bit is a timed path in every level.
     - In the development build ``revb-1`` the read of every bit was timed at all three levels, with +437 to +520 ps of setup at SS and +67 to +107 ps of hold at FF (run record, Base revision B, first build). In run ``release-2.0`` the own checks ``revision_read_slow`` and ``revision_read_fast`` (scripts/revision_read.tcl) timed the register 0 read of bits 7:0 on each level's final database with sign-off's SS and FF parasitics: +429.7 to +518.5 ps of setup at SS and +69.4 to +105.4 ps of hold at FF over the three levels, every bit timed (Release 2.0, Figures).
   * - B3
     - The unused tie of each pair has an open output. Synthesis's clean-up and the floorplan stage's dead-logic removal delete it before the dont_touch that the flow sets after global placement, so no bit keeps a second tie to move to.
     - serious
     - The ties carry keep in the RTL, and a hook ahead of the floorplan stage makes them and their nets dont_touch. The unloaded-driver check gets a class for the eight open ties.
     - ``make check-floorplan`` on the placed database requires sixteen dont_touch revision ties, each pair side by side in one row, each flop's D on the tie of its bit for the level's revision and the other tie open. Run ``revb-check``: every pair abuts, 0.84 to 1.38 um from its flop. It failed on copies with pairs moved apart, a D on the wrong tie and both ties of a bit open, and the unloaded-driver check failed on the last (run record, Floorplan check of base revision B). In run ``release-2.0`` the check passed on the final databases of the three levels, with the pairs 0.84 to 1.38 um from their flops.
   * - B4
     - The trace store's two pin channels, about 11.7 um wide and walled in by macros, meet a 25 um grid only for some x phases. A point dropped for density leaves channel cells 31 to 37 um from any spare, and with a bad phase over 60 um.
     - serious
     - Cluster points go down the middle of each pin channel at 25 um steps whatever the density there, and then on the grid over the open area. The 25 um reach is measured on the placed database.
     - ``make check-floorplan`` prints the largest distance from a placed logic cell to a free spare gate with the worst cell and fails above 25 um. Run ``revb-check``: 23.27 um at ``u_packer.force_whole[1]``. With the channel cluster nearest the middle of one pin channel removed, 179 cells lay beyond 25 um, the worst at 31.10 um (run record, Floorplan check of base revision B). In run ``release-2.0`` the final databases of the three levels read 23.27 um, at the same cell.
   * - B5
     - A cluster of the listed families has 22 inputs against the bank's 16 inputs a tie. A longer tie net is more likely to run through a taken spare's pin, the cut failure of release 1.3.
     - minor
     - Two TIELO a cluster, at most 11 inputs each.
     - ``make check-floorplan`` fails a bank tie with more than 16 inputs and a grid tie with more than 11. Run ``place-b2``: at most 16 on a bank tie and 11 on every grid tie. A copy with 12 inputs on a grid tie failed (run record, Floorplan check of base revision B). In run ``release-2.0`` the final databases of the three levels passed, with at most 16 inputs on a bank tie and 11 on a grid tie.

Review of the base revision B documents
---------------------------------------

The changed sections of the plan and the interface specification were then reviewed against the requirements and those two documents alone. Each finding was fixed in the text. Where the covering check runs on a level's final database, run ``release-2.0`` covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-B1
     - The register map gave PTU_ID the reset value 0x50545501, and the text said that every register holds its reset value after reset, while the PTU_ID fields give 0x50545502 on ``ptu_eco`` and 0x50545503 on ``ptu_meco``. The resets table said that ``rst_n`` clears every register of the core, while the PTU_ID text says that neither reset acts on it.
     - medium
     - The Reset column of PTU_ID reads "per level, not reset" and points to its fields. The resets table, the text after a core reset and the note on synchronous reset name PTU_ID as the register that no reset clears. The ECO's and revision 3's specification patches no longer change that column.
     - Bench runs ``reset_core``, ``reset_axi`` and ``reset_both``, which read PTU_ID as the first access after each reset, and ``reset_core`` and ``reset_both`` again with the other reset values. The value is 0x50545501 in the frozen bench and 0x50545502 and 0x50545503 in the ECO's and revision 3's bench patches. In run ``release-2.0`` sign-off ran them on RTL and on the synthesized and final netlists of the three levels, and all passed.
   * - R-B2
     - The plan did not say which database ``make check-floorplan`` reads, while the grid is placed after global placement and the revision pairs after detailed placement.
     - medium
     - The plan says it. ``make place`` runs both hooks, and the check reads build/flow/ptu_placed.odb, the detailed placement's database (3_place.odb), which holds the grid and the fixed pairs. The own check ``floorplan`` of ``make signoff`` runs the same script on each level's final database.
     - CI's ``make check-floorplan``. On the placed database of run ``place-b2`` the check found the 41 grid clusters and the eight revision pairs and passed. In run ``release-2.0`` the own check ``floorplan`` passed on the three final databases.
   * - R-B3
     - The 25 um reach was measured at placement only, not on the database that a metal-only revision edits, and clock gate copies and repair buffers come later. "Placed logic cell" and the points measured between were not defined, and the grid's gates were not fixed.
     - medium
     - The own check ``floorplan`` measures the reach on every level's final database too. The plan defines a logic cell as the check does (a placed standard cell of class CORE that is not a tie, tap, filler, decap or free spare) and measures Manhattan distance between cell centres, to free spare gates only. Every spare gate and tie of the bank and the grid is fixed (FIRM) after detailed placement, with the revision pairs (flow/revision_place.tcl).
     - Run ``place-b2``: 1,292 spare gates and ties fixed, the worst of 54,997 logic cells 23.27 um from a free spare gate. A global-route database of the earlier 38-cluster grid, with the cells of the clock tree, hold repair and global routing, read 23.25 um (run record, Floorplan check of base revision B). In run ``release-2.0`` the final databases read 23.27 um at worst, with 59,858, 60,072 and 60,076 logic cells.
   * - R-B4
     - The check allowed 16 inputs on a grid tie although the grid is derived at 11. "D on the tie of its bit" did not say for which level's value. Only the reach rule had a planned bad input.
     - minor
     - The plan and the check hold a grid tie to 11 inputs and a bank tie to 16. Each level's revision (0x01, 0x02, 0x03) is given to the check in ``PTU_REVISION`` by the own checks. Every rule is seen to fail once on a bad input.
     - Run record, Floorplan check of base revision B: copies with a channel cluster removed, pairs apart, a D on the wrong tie, both ties of a bit open, 12 inputs on a grid tie, a flop 7.11 um from its pair and faults in a grid cluster each failed, and the placed database failed with ``PTU_REVISION=0x02`` on bits 0 and 1 alone. In run ``release-2.0`` the own checks passed with 0x02 and 0x03 on the final databases of ``ptu_eco`` and ``ptu_meco``.
   * - R-B5
     - The grid's last column (x = 139.55 um) stops 17.4 um short of the core's east edge, so cells against that edge at some heights lie about 25.4 to 26 um from a gate by construction.
     - minor
     - flow/spare_gates.tcl adds a line of points a quarter pitch in from any core edge that the grid misses by more than 15 um, here x = 150.7 um with three clusters south of the trace store. The plan's counts are now 41 clusters (14 in the pin channels, 27 on the grid), 410 gates and 82 TIELO, 492 cells, and its text on the east-edge gap is replaced.
     - Run ``place-b2``: ``spare grid: 41 clusters (14 in the pin channels, 0 moved off dense spots), 410 gates and 82 tie cells``, and the floorplan check on that database found no cell beyond 25 um, the worst at 23.27 um (run record, Floorplan check of base revision B).
   * - R-B6
     - The plan said that every flop uses synchronous reset, or none where a valid bit guards the data. The revision flops have neither.
     - minor
     - The exception is stated: the eight flops of ``ptu_revision_id`` load a constant at every ``clk`` edge.
     - Not applicable (text). The reset runs of R-B1 read PTU_ID right after each reset.
   * - R-B7
     - Nothing kept the revision flops from being resized by repair or moved away from their fixed pairs, and the distance from flop to pair was measured only at placement.
     - minor
     - The floorplan check, which also runs on every level's final database, prints each pair's distance to its flop and fails a pair more than 5 um from it (centre to centre). The flops are not made dont_touch, because the clock tree must reach them. A resize by the ECO's repair changes no function and no ID value, and a metal-only revision changes no cell.
     - Run ``place-b2``: pairs 0.84 to 1.38 um from their flops. A copy with bit 6's flop moved 6 um west failed at 7.11 um (run record, Floorplan check of base revision B). In run ``release-2.0`` the pairs lay 0.84 to 1.38 um from their flops on the three final databases.
   * - R-B8
     - The plan said that x = 89.55 um and 139.55 um fall in the halos just east of the pin channels, then quoted 76.9 to 88.6 um and 126.4 to 138.0 um, which are the channels themselves. The halos are at 88.6 to 90.76 um and 138.0 to 140.16 um.
     - minor
     - The parenthesis gives the halos.
     - Not applicable (text).
   * - R-B9
     - "108 of 8,948" flops and "the other seven at about 1,263" came from the closure flow, before the packer's lane copies (9,097 scan flops in run ``release-1.1``) and the eight revision flops.
     - minor
     - 108 of 9,105 and about 1,285, with the counts that they come from.
     - In run ``release-2.0`` the scan shift simulation counted 9,105 scan flops in the eight chains of each level's final netlist.
   * - R-B10
     - The plan gave no timing cost of a grid spare at the full reach. At release 1.3's 57 ps for 76 um of detour (about 0.75 ps/um), a spare 25 um away can add up to 50 um of wire, about 37 ps before the gate's own delay.
     - minor
     - The plan derives this and says that a path needs roughly 40 ps of setup slack or more to take a spare at the full reach.
     - Not applicable (derivation). A revision that takes a grid spare is timed by its own sign-off.

Power revision C
----------------

Power revision C gives every macro a clock gate of its own (plan, Memory clocks). The change was reviewed in the plan before the RTL changed, against the requirements, the whole plan and the release 2.0 records, with cases worked through the gated memory clocks. Each finding was fixed in the plan. Run ``release-3.0`` built and signed off all three levels of the revision (runs/release-3.0.rst). C5 is proved on the RTL of ``ptu``; the ECO and metal-only patches change no gate, enable or ``rd_out`` load condition, and no proof runs on the patched RTL. The Closure findings use some of the same numbers, so these rows are cited with the section's name.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A trace bank's chip enable is its write select or its read select, and the read select comes from the read issue, a 10-bit compare with the held line and ``bank_busy``. An ICGx5 samples its enable at its own clock pin, one stage ahead of the macro's edge, with 46 to 64 ps of setup at SS. Fed from that cone, the enable would need 30 to 40 ps more than the +10.6 ps of setup at SS on which run ``release-2.0`` closed.
     - serious
     - The gate's enable is a short superset of the chip enable, built from flops: for a trace bank, a valid packed line with the write pointer on the bank or a line read request with its line on the bank, and for a rule table, the lane's lookup or the register unit's table request. ``ce_in`` keeps its own logic, so an extra open edge is an edge with ``ce_in`` low, as before the gates.
     - Run ``release-3.0``, ``ptu``: own check ``make macro-clock-report`` on sign-off's parasitics, worst enable setup +143.8 ps at SS and hold +98.5 ps at FF of the twenty gates; sign-off setup +6.5 ps at SS and hold +3.8 ps at FF; sign-off's bench and gate simulations of the gated netlists pass (gatesim 20 of 20). Run ``release-3.0``, ``ptu_eco`` and ``ptu_meco``: the same checks, worst enable setup +123.6 ps at SS and hold +96.5 ps at FF at each level; sign-off setup +6.0 ps at SS and hold +5.1 ps at FF.
   * - C2
     - An ICGx5 into a 25 fF macro clock pin takes about 45.7 to 51.5 ps at SS, against 29.5 to 33.7 ps for the BUFx12f that clocked each macro, so every macro clock would come about 16 ps later. The paths from ``rd_out`` (the rule check, the ECO's ack compare, the trace read select) lose that, and the hold checks at the macro inputs lose margin against the +7.5 ps of hold at FF of run ``release-2.0``.
     - serious
     - Each macro gate is an ICGx5 beside its macro's clock pin and hangs on its region buffer, one stage ahead of the leaves, so the tap stage that it skips pays for its delay. Each macro clock pin's arrival at SS and FF is printed beside that of release 2.0, and any later launch is closed in the stages that closed release 2.0. The plan no longer lets the margins carry over.
     - Run ``release-3.0``, ``ptu``: ``make macro-clock-report`` prints each macro clock pin beside release 2.0's (latest arrival 273.8 to 304.8 ps at SS against 284.4 to 305.5 ps, 189.6 to 220.3 ps at FF against 201.8 to 220.4 ps; the release 2.0 figures from run ``r20-rebuild``), and sign-off setup and hold pass at every corner (+6.5 ps SS setup, +3.8 ps FF hold, neither path through a macro). Run ``release-3.0``, ``ptu_eco`` and ``ptu_meco``: latest arrival 274.2 to 306.5 ps at SS and 189.8 to 221.7 ps at FF; sign-off setup +6.0 ps at SS and hold +5.1 ps at FF, neither path through a macro.
   * - C3
     - One gate for a bank would drive four clock pins on both sides of both pin channels (x of about 74.8, 90.8, 124.2 and 140.2 um), beyond an ICGx5's 92.16 fF maximum capacitance and the 60 ps clock slew limit.
     - minor
     - One gate a macro. No gate drives more than one macro clock pin, so each macro clock pin is a leaf of its own. The clock tree script stops on a gate with any other load and on a macro clock pin without a gate of its own.
     - Clock tree log of runs ``revc-1`` and ``release-3.0``: twenty macro gates, one macro clock pin each. Run ``release-3.0``, ``ptu``: sign-off's slew and capacitance checks pass (clock pin slew 50.3 ps at TT against 60 ps), and the own clock tree check lists the slew at every macro gate and pin. Run ``release-3.0``, ``ptu_eco`` and ``ptu_meco``: the tree of ``ptu`` kept (at ``ptu_meco`` held by sign-off's frozen check), clock pin slew 49.0 ps at TT, and the same own check.
   * - C4
     - One ``power.macro_mw`` on all twenty instances, set for the least active trace macro, counts each rule macro above the 1.5 mW that the plan states (near 5 mW on traffic alone, about 2.5 mW over the whole workload run), so the IR figure is pessimistic and would be reported as if it were not.
     - minor
     - The IR figure is called pessimistic and given with each instance's counted power. The workload window that sets the least active trace macro is printed, and the workload power on Liberty alone is reported beside sign-off's ``power_mw``.
     - Run ``release-3.0``, ``ptu``: the own macro power check prints every instance (least active trace macro ``u_trace_store.u_bank1_slice0.u_ram``, 0.233 mW from Liberty over the whole workload run, 2.533 mW counted; rule macros 2.470 mW against 1.5 mW) and calls the IR figure pessimistic; Liberty alone 10.96 mW against sign-off's 56.96 mW; sign-off IR drop 0.73% on each rail from the same run. Run ``release-3.0``, ``ptu_eco`` and ``ptu_meco``: least active trace macro ``u_trace_store.u_bank3_slice2.u_ram`` (0.233 mW, 2.533 mW counted), Liberty alone 10.95 and 10.96 mW, IR drop 0.73% on VDD and 0.74% on VSS.
   * - C5
     - Sign-off's equivalence check compares the gated design with itself. A gated macro holds its last read where the kit's model gave X after an edge with ``ce_in`` low, so a consumer that takes ``rd_out`` in the wrong cycle reads an old word and neither the check nor the bench need see it.
     - minor
     - An SBY proof for each consumer of ``rd_out`` (the rule check registers, the table read data, the trace holding and answer registers) that it loads only in the cycle after an edge of its macro with ``ce_in`` high. Each proof must fail on a copy with a gate enable moved a cycle late.
     - ``make formal``, in CI: the proofs of the ``rd_out`` consumers pass with their covers reached, and every copy with a gate enable a cycle late, or a consumer loading late or after a suppressed read, fails. The proofs that every macro's clock pin rises with ``ce_in`` high (R-C5) run beside them.

Review of the power revision C documents
----------------------------------------

The changed sections of the plan and the integration notes were read again against the requirements and those two documents alone, after the RTL, proofs and flow changes had been made, as for base revision B. Each finding was fixed in the text or the checks.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-C1
     - One ``power.macro_mw`` fixed before the run can leave a trace macro short when the workload window favours some banks (a 1,500-cycle window from bank 0 clocks banks 2 and 3 in 17% of cycles, 0.68 mW each, 2.28 mW with 1.6 mW added).
     - medium
     - The value is derived from the least active trace macro of the same sign-off run and window. The own macro power check fails any trace macro under 2.5 mW or rule macro under 1.5 mW, and prints the least active one with its window.
     - Own macro power check on every level.
   * - R-C2
     - The installed OpenSTA drops the rising edge through every ASAP7 clock gate whose test enable is held at 1, so in shift mode every macro clock pin loses its edge, and the integration notes named only the divider's gate.
     - medium
     - The integration notes (Views) name the twenty macro gates. The views check takes the case value off ``test_mode`` in shift mode, which restores their edges as it does the divider's.
     - Text. Sign-off times shift mode itself.
   * - R-C3
     - The ECO reroutes every net and repairs the clock buffers, and revision 3 can change no cell, so a macro clock that moves at those levels is not covered by a report on the frozen layout alone.
     - medium
     - ``make macro-clock-report`` runs in the own checks of all three levels at SS and FF on sign-off's parasitics, beside release 2.0's arrivals. The ECO and metal-only RTL patches apply to the revised sources.
     - Own checks of ``ptu``, ``ptu_eco`` and ``ptu_meco``, and their sign-off timing.
   * - R-C4
     - The section said the change was reviewed before design work, while the plan text was written after the RTL.
     - medium
     - The section says that the change was reviewed in the plan before the RTL changed, and that this reading of the changed documents came after.
     - Text.
   * - R-C5
     - Nothing checked the superset rule itself. A copy whose bank gate drops the write term gates every trace write away while every read proof still passes.
     - medium
     - An SBY assertion for each of the twenty macros that its clock pin rises at every ``clk`` edge with ``ce_in`` high, writes included, with bad copies that drop each term of the enables.
     - ``make formal``: ``clock_when_enabled`` passes, and the four dropped-term copies fail.
   * - R-C6
     - The proof of C5 could be read on the macro's own gated edges, under which a load after a suppressed read passes, and the late-enable copy does not tell the readings apart.
     - minor
     - The property is stated on ``clk`` edges: a load at edge t needs a read edge (``ce_in`` high, ``we_in`` low) at edge t-1. Consumer-side bad copies load one cycle late, or after a read issue that meets a line write.
     - ``make formal``: the four consumer-side copies fail.
   * - R-C7
     - Row R8 still said that ``power.macro_mw`` is added only where Liberty falls short, against C4.
     - minor
     - R8 is marked superseded by C4.
     - Text.
   * - R-C8
     - The macro clocks were called the one group without a gate, while the revision flops and free clusters have none.
     - minor
     - They are called the largest clock load without a gate.
     - Text.
   * - R-C9
     - 1.345 pJ an edge at 1.2 GHz is 1.61 mW, not 3.2 mW.
     - minor
     - The Liberty charges 1.345 pJ on each rising and each falling edge, 2.69 pJ a cycle.
     - Text, checked against the macro's Liberty.
   * - R-C10
     - C1's 30 to 40 ps cannot be rebuilt from the documents, and it is compared with the block's worst slack rather than that of the ``ce_in`` endpoints.
     - minor
     - The enable is taken from flops, so the figure only shows that the long cone could not be used. The measured slack of every gate enable is listed instead.
     - Own check ``make macro-clock-report`` (setup at SS, hold at FF of all twenty enables).
   * - R-C11
     - C3 named sign-off's checks only, while the project's own clock-tree check did not read the new gates.
     - minor
     - The own clock tree check reads the slew at every pin of the tree at SS and lists each macro gate and macro clock pin. The SDC sets no clock-path slew limit, so this is a report at SS, and the 60 ps limit on clock pins is judged by sign-off at the typical corner.
     - Own check ``make clock-tree-report`` on every level.
   * - R-C12
     - The integration notes gave the IR drop of release 1.1 without saying that the revision's basis adds ``power.macro_mw`` to the rule macros in the west strip.
     - minor
     - The notes say that the figure is from before the revision and how the revision's basis is distributed.
     - Text, and sign-off's IR figure of the revision.
   * - R-C13
     - This section said that findings were listed while it held none.
     - minor
     - The findings are listed.
     - Text.

Trace path revision 4
---------------------

Three faults of the trace path were found by runs of the bench on the sources of ``ptu_meco`` in release 3.0. Each was fixed in the RTL, the model and the specification, and each has a bench run that fails on the release 3.0 sources.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With POST = 0 a whole triggering record that starts 22 bytes into a line (bytes 22 to 31 of line 0 and 0 to 11 of line 1) is cut: the store stops when the trigger line is written, and its last 12 bytes are never written. R5's fix counted lines from the record's first byte.
     - serious
     - Each buffer line carries a flag for the triggering record's last byte, and with POST = 0 the window ends at the line that holds it.
     - Bench runs ``post_zero`` (PRE 0 and PRE 1,023, the record across two lines, alone in its line and ending at byte 31) and ``trigger`` (the triggering record from every port in each of the twelve buffer lines with POST 0). Both fail on the release 3.0 sources and pass (run record rev4-1).
   * - D2
     - With TRACE_IDLE_LIMIT 1 or 2, the records of the last one or two traced transitions before the idle cycles are neither stored nor counted: the drain starts while they are still in the encoders. A STOP cuts records in the same way.
     - serious
     - A stop or the idle end takes no new record at once, and the drain starts once the records in the encoders have passed pack 2 (plan, the paragraph after the trace path pipeline).
     - Bench run ``idle_flush`` (limits 1 to 4, and two STOP cases). Fails at limits 1 and 2 on the release 3.0 sources and passes.
   * - D3
     - At four records a cycle averaging 56 to 60 bits, 3-byte records with probability 0.73 and 18-byte ones otherwise lose up to 2.9% of their records in 700 cycles. R2's fix sized the buffer for one burst, not for a spread of lengths.
     - serious
     - The buffer grows to twelve lines, sized on that workload (plan, Throughput). The room test is stated exactly in the specification (Overflow).
     - Bench run ``throughput`` (three seeds of 700 cycles, no record lost, 5, 5 and 45 lost on the release 3.0 sources) and ``workload`` with the same spread. A wide spread near 64 bits can still drop records (plan, Throughput).

The changed sections of the plan and the interface specification were then read against the requirements and those two documents alone, as for the earlier revisions. Each finding was fixed in the text.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-D1
     - The plan still set REVISION to 0x01, 0x02 and 0x03 by level, so no level read revision 4, and a 12-line buffer could be neither an ECO (about 1,900 flops against 3% of the instances) nor a metal-only change.
     - serious
     - Revision 4 is laid out whole as ``ptu`` with REVISION 8'h04. The plan says so under Outline and Revision ID.
     - Own floorplan check with ``PTU_REVISION`` 0x04 on the placed and the final database.
   * - R-D2
     - The outline's area was not derived again for seven more buffer lines (about 13% more cells), and the scan figures were stale.
     - medium
     - The plan gives the synthesized cells and area, the utilization at the fixed outline and the chain lengths.
     - Text, and the own floorplan check's utilization.
   * - R-D3
     - At 64 bits a record with a wide spread of lengths no finite buffer loses nothing, and twelve lines still drop in 5.3% of runs at 60.4 bits. The documents did not say so.
     - serious
     - The plan states the residual drop rate on the workload and at 60.4 bits, and that a wide spread near 64 bits can still drop records. The specification says that records can be dropped below 64 bits.
     - Text. It stays a miss against the requirement's 64 bits at every spread.
   * - R-D4
     - The sizing table seemed to leave out the 32 W term of the room test, and a remark on a single burst did not fit the stated test.
     - medium
     - The plan says that the figure is the left side less 32 W, and the burst remark now describes the old sizing only.
     - Text.
   * - R-D5
     - A STOP or idle drain after a trigger could write past TRIGGER_LINE + POST and overwrite the pre-trigger window, or else leave traced records neither stored nor counted.
     - medium
     - The specification says that the store still stops at TRIGGER_LINE + POST, and that records beyond it are neither stored nor counted.
     - Text.
   * - R-D6
     - "STOP in the cycle of a trigger: the order is free" no longer held, since a transition traced before the STOP is stored.
     - medium
     - The row gives the outcome.
     - Text.
   * - R-D7
     - The triggering record was said to be stored whenever tracing is enabled and the store has not stopped, while a transition in the cycle of a STOP is not traced.
     - medium
     - It is stored in full whenever its transition is traced.
     - Text.
   * - R-D8
     - Resets said "not answered" and the SLVERR list said "outstanding", which differ for a response already given, and READY was tied to the resets alone.
     - medium
     - Both say accepted and not yet answered, and READY follows the drop described under Resets.
     - Text.
   * - R-D9
     - A rule-table write accepted just before a core reset had no stated outcome.
     - medium
     - The order is free: it may or may not have written its entry.
     - Text.
   * - R-D10
     - No latency is given from the AXI handshake to the ``clk`` cycle in which a write acts, or from the end of a reset to the first cycle out of it, so some same-cycle rules cannot be set up from the pins.
     - minor
     - None yet. The bench and the model share the latencies of the RTL.
     - Open.
   * - R-D11
     - The plan said that records can be decoded after the first 256 cycles of a pass, while a reader may first skip up to 63 lines.
     - minor
     - The plan gives 63 lines and 256 cycles.
     - Text.
