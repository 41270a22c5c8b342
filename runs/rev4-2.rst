Revision 4 layout: runs rev4-2 to rev4-4
========================================

Run ``rev4-1`` (rev4-1.rst) missed setup at a packer ring gate enable, hold on scan inputs, two slew pins, the ``clk`` insertion and skew limits and utilization. This record gives the layouts made after it, ``rev4-2``, ``rev4-3`` and ``rev4-4``, and the trials between them. Each was built by ``make signoff`` from a clean checkout and an empty build folder at 12 threads, unless a trial says otherwise.

Run rev4-2
----------

Commit b4242bd. The ring gates' slot write enables come from copies of the lane registers (slot, offset, length, active, stored, marker), apart from the merge's heavy loads, and the repair stage delays the clock of flops only, as before release 3.0's repair rule for gates. The first synthesis of the copies merged each copy with its original (11,024 flops), so the originals and the copies were both kept in synthesis (commit 6d8b393), and the record lengths, which only the enables read, were held once, in the copies (b4242bd): 11,101 flops.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (flow's own timing, func mode)
   * - placement
     - 4,582 and 628 buffers from the timing-driven global placement (+790 and -56 um2), setup -63.9 ps (TNS -43.1 ns)
   * - clock tree
     - 4,604 hold buffers (BUFx2) on 2,830 endpoints; setup -56.0 ps (TNS -13.5 ns), hold +16.7 ps at SS and +9.8 ps at FF; 65% utilization
   * - global route
     - setup -27.4 ps, hold -2.7 ps at SS and -5.7 ps at FF
   * - detailed route
     - 0 violations in 43 minutes; setup -33.4 ps, hold +16.9 ps at SS and +1.8 ps at FF
   * - repair
     - 399 cells to SLVT (setup -21.5 ps), 439 hold buffers on 439 endpoints and a whole route (78,425 nets, 0 violations, 44 minutes), 251 cells to SLVT: setup -28.9 ps on 15 endpoints (TNS -196.1 ps), hold +15.4 ps at SS and +6.0 ps at FF

Sign-off ran on this build until its ``bench`` item, and the run then stopped with its machine, before the ``mutants``, gate-level simulation, power, IR, DRC and routing items and before the own checks. Of the items that ran, ``slack`` and ``electrical`` failed and the rest passed (lock, placement, size, structure, grid, design, crossings, macros, equivalence, parasitics, corners, LVS, coverage, bench):

* setup at SS -28.9 ps, ``u_packer.gate_stored0`` to ``u_packer.ring[0].u_gate.u_icg_copy_18/ENA``, 15 of 24,412 endpoints, all ring gate copies; +172.1 ps at TT and +224.9 ps at FF;
* hold +15.4, +10.2 and +6.0 ps at SS, TT and FF in both modes, so the six hold rows of the pending list had nothing under them, and sign-off failed each with "remove the row";
* worst signal slew 281.1 ps at SS, so the two slew rows failed the same way.

The own checks were run afterwards on this build, at commit a45b309: ``clk`` insertion 335.4 ps and skew 72.5 ps (limits 350 and 80 ps), ``axi_clk`` 307.8 ps and 4.5 ps, utilization 65.0% (fails), and the register 0 read, macro clock, SLVT, unloaded driver and stage layout checks pass. The scan shift, reset, macro power and Liberty power checks failed for want of the files that the unfinished sign-off writes.

The enable path of the worst endpoint took 712 ps from the clock pin of ``gate_stored0``: 14 cells of the 6-bit wrap sum and compare and the OR of the four lanes, then three buffers to a net of 20 gate copies (190 ps of slew at ENA, setup time 61.7 ps). The gate copies take their clock 78 ps before the leaf flops that launch the path. Since the copies removed the heavy loads but not the depth, commit a45b309 registers the wrap test of each lane one cycle ahead, from the lane inputs of pack 2, into flops that load with the lanes (lane 0 every cycle, since its marker and record 0 add nothing when it does not load). The enables are then an AND-OR of flops. Yosys (``equiv_make``, ``equiv_simple -seq 4``, ``equiv_induct -seq 4``) proves b4242bd's packer and a45b309's equal in all 27,841 matched signals, and fails on a copy with one wrap test changed from ``>`` to ``>=``. The copies of offsets and lengths and the stored and marker copies go, 38 flops fewer.

Utilization trials
------------------

Timing-driven global placement starts by removing the 6,261 buffers of ABC's mapping, then buffers 979 nets again for the 971 slew, 181 capacitance and 403 long-wire violations that it reads at an overflow of 0.63 (``rev4-3``), so those buffers are the largest share of the cells that the flow adds. Of the 8,029 buffers in the placed database of ``rev4-4`` (clock and hold buffers apart), 2,295 (219 um2) drive the loads of 1,022 scan flops, 881 those of input ports and the rest those of logic cells.

The utilization check counts every cell but fill and decap, with the macros, against the core: 25,181 um2 of 38,721 um2 in ``rev4-2``, where 64.0% is 24,781 um2. Of its 11,136 um2 of standard cells, 4,044 um2 are scan flops, 845 um2 buffers other than hold and clock buffers (most from the timing-driven global placement), 368 um2 hold buffers, 369 um2 INVx1 (three quarters of them after flop outputs, since ASAP7's SDFH has only QN), 236 um2 clock gates and their leaf copies, and 194 um2 tap cells.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - ``rev4-ta``
     - none (commit 6b0fa7e, whose copies synthesis merged), to the clock tree
     - 4,612 and 756 placement buffers (+814 and -63 um2); 4,533 hold buffers (BUFx2) at the tree
   * - ``rev4-tb``
     - ``GPL_KEEP_OVERFLOW`` 0.3 and HB1xp67 for hold, to GDS
     - 6,935 placement buffers in the second pass (+1,061 um2); 4,033 hold buffers (HB1xp67) at the tree; 66% utilization in the flow's report, hold -1.4 ps at FF after repair
   * - ``rev4-tc``
     - ``GPL_KEEP_OVERFLOW`` 0 (placement repair virtual), to placement
     - 9,062 buffers in 1,910 nets in the repair after placement
   * - ``rev4-t1``
     - commit a45b309 with ``SLEW_MARGIN`` and ``CAP_MARGIN`` 12 instead of 20, 4 threads, to the clock tree
     - the same 4,695 buffers in global placement (its repair takes no margin) and 68 instead of 109 after it: rejected. Its clock tree database served the hold trials below.
   * - ``rev4-t2``
     - commit a45b309 without timing-driven global placement, 4 threads
     - stopped in the scan stitch: a buffer, not the tie cell, drove ``scan_out[0]``; not pursued
   * - ``rev4-t3``
     - commit 81e944b with SDFHx2, SDFHx3 and SDFHx4 allowed from global placement on, so that the repairs may size a scan flop up instead of buffering its output, to placement
     - 3,271, 701 and 96 buffers in the placement's repairs instead of 4,695, 728 and 109, and 631 cells sized instead of 434, but +793 and -40 um2 (+753 um2) instead of +828 and -88 um2 (+740 um2): rejected

On the clock tree database of ``rev4-t1`` (4_1_cts.odb, before hold repair), the hold repair of the flow and three changes of it:

.. list-table::
   :header-rows: 1

   * - Hold repair
     - Endpoints
     - Buffers
     - Area (um2)
   * - as in ``rev4-2`` (BUFx2)
     - 2,654
     - 4,222
     - 307.8
   * - chains ordered by clock leaf, BUFx2
     - 839
     - 2,311
     - 168.5
   * - chains ordered by clock leaf, HB1xp67
     - 839
     - 1,980
     - 115.4
   * - the same with a hold margin of 5 ps instead of 10 ps
     - 675
     - 1,594
     - 92.9

The chains were stitched by location before the clock tree, so they changed leaf 7,731 times in 11,057 flops, and each change between leaves far apart carried their skew into the scan input's hold at FF. Ordered by leaf (flow/scan_reorder.tcl), with each leaf at the place of its first flop in the chain, they change 1,176 times. The trace of ``scripts/scan_shift.py`` on the netlist of the reordered database finds eight whole chains of 1,382 or 1,383 flops, one lockup latch and 246 buffers on the chains. The hold margin stays at 10 ps, which covers the step from estimated to extracted parasitics. Commit 81e944b takes the leaf order and HB1xp67 into the flow.

Run rev4-3
----------

Commit 81e944b: the packer of a45b309, with the chains ordered by clock leaf after the tree and hold repaired with HB1xp67.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (flow's own timing, func mode)
   * - placement
     - timing-driven global placement +828 and -88 um2 of buffers (+740 um2); setup -56.1 ps (TNS -35.1 ns)
   * - clock tree
     - leaf changes in the chains 7,727 before the order and 1,161 after it, 46 buffers left without a load removed; 1,987 hold buffers (HB1xp67) on 855 endpoints; setup -59.7 ps (TNS -4.2 ns, ``u_trace_store`` bank to ``read_data``, no gate enable), hold +26.8 ps at SS and +8.9 ps at FF; 24,913 um2 with the macros (64%)
   * - global route
     - setup -4.6 ps (TNS -4.7 ps), hold +13.7 ps at SS and +2.7 ps at FF
   * - detailed route
     - 36 minutes; setup -64.5 ps (TNS -6.0 ns, bank to ``read_data`` and lane offsets to ring data), hold +19.0 ps at SS and +0.1 ps at FF
   * - repair
     - 1,121 cells to SLVT (setup +1.0 ps), 159 hold buffers and 11 slew buffers and a whole route (74,999 nets); setup -13.3 ps after the route, 55 cells to SLVT: +6.1 ps, hold +27.2 ps at SS

The run stopped with its machine during the last pass of the repair stage, before the final stage and sign-off. Its build folder was lost with the machine.

Run rev4-4
----------

Commit 81e944b again, on a new machine, from a clean checkout and an empty build folder.

Synthesis gives 68,098 standard cells and the 20 macros, 22,729.0 um2. Each stage's figures below equal those of ``rev4-3`` up to the point where that run stopped, so the flow repeats at 12 threads across the two machines; detailed routing took 66 minutes here against 36 there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (flow's own timing, func mode)
   * - placement
     - 6,261 ABC buffers removed, 4,695, 728 and 109 buffers inserted by the placement's repairs (+740 um2); setup -56.1 ps (TNS -35.1 ns)
   * - clock tree
     - as ``rev4-3``: 1,987 hold buffers (HB1xp67) on 855 endpoints, setup -59.7 ps, hold +26.8 ps at SS and +8.9 ps at FF, 24,913 um2
   * - global route
     - setup -4.6 ps, hold +13.7 ps at SS and +2.7 ps at FF
   * - detailed route
     - 0 violations; setup -64.5 ps (TNS -6.0 ns), hold +19.0 ps at SS and +0.1 ps at FF
   * - repair
     - 1,121 cells to SLVT (+1.0 ps); 159 hold buffers on 159 endpoints, 11 slew buffers, one flop a buffer of clock later, and a whole route of 74,999 nets (0 violations); 55 cells to SLVT; one cell to RVT for a hold endpoint at FF: setup +6.1 ps, hold +27.2 ps at SS and +5.4 ps at FF, no pin over 290 ps of slew; 24,930 um2 with the macros

The first ``make signoff`` call was stopped when its sign-off step began, and ``make signoff SIGNOFF_ARGS=--record`` was run on the same build folder at commit e2693cd, whose only change is the pending list: every stage was up to date, so it ran the sign-off command with ``--record`` and the own checks.

Sign-off (``signoff run --record``) reads **SIGNOFF FAIL** with 27 checks passed and one failed, ``clocks``:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, SS / TT / FF
     - +6.1 ps (``u_packer.level_line`` to ``u_packer.lane_shift[3].part_select[8].start_low[1]``) / +155.4 ps / +205.1 ps
   * - setup, shift, SS / TT / FF
     - +773.2 / +791.8 / +800.6 ps
   * - hold, both modes, SS / TT / FF
     - +27.2 ps (ring data to ring SI) / +16.6 ps / +5.4 ps (``u_packer.ring[8].data[83]`` to ``u_packer.ring[10].data[77]`` SI)
   * - signal slew, worst
     - 281.2 ps at SS, 0 pins over 320 ps
   * - clock pin slew at TT
     - **69.56 ps on 9 of 11,059 pins** (limit 60 ps), the worst ``u_encoder0.time_delta[0]`` CLK, in both modes
   * - clock skew, port skew of ``clk`` in func at SS
     - 64.3 ps, 23.6 ps
   * - IR drop
     - 1.13% on VDD, 1.16% on VSS
   * - power at TT
     - 57.06 mW
   * - cells
     - 68,098 synthesized (61,820 logic cells), 74,269 placed, 10,690.8 um2 of standard cells
   * - utilization (sign-off's figure)
     - 64.38%
   * - DRC, LVS, equivalence, gate-level simulation, bench, coverage, mutants, crossings, routing
     - pass; coverage 99.6% of lines and 98.7% of branches, mutants 96.7% and 100% of the control set

The leaf of the worst clock pin is ``u_encoder0.u_difference_gate.u_icg_copy_12``, an ICGx5 copy that the tree builder made of the encoder's gate, with 19 flops spread over 30 by 14 um; the other 8 pins over the limit were not traced. The flow's own clock check reads clock pin slew at SS with no limit (85.1 ps at worst on a sink), so no stage flagged it. Run ``rev4-1``'s worst was 59.4 ps, so the limit was close before. The two rows of the miss were added to the pending list after this run, which therefore reads FAIL rather than OPEN; runs/signoff.csv holds its figures.

The own checks (scripts/own_checks.sh) on this build, with sign-off's parasitics:

* clock tree: ``clk`` insertion 335.7 ps and skew 69.4 ps (limits 350 and 80 ps), ``axi_clk`` 317.1 ps and 8.6 ps: pass;
* register 0 read of PTU_ID bits 7:0: setup +421.9 to +464.2 ps at SS, hold +85.6 to +115.6 ps at FF: pass;
* macro clock gates: enable setup +121.0 ps at SS and hold +109.5 ps at FF at worst, macro clock pins at 272.6 to 305.6 ps at SS: pass;
* floorplan: **fails** on utilization, 64.4% against the 64.0% that it allows; spare reach 23.17 um at worst, and every other rule passes;
* SLVT share 12.49% (9,278 of 74,269 logic cells), unloaded drivers, stage layout checks: pass;
* scan shift on the final netlist: eight chains of 1,382 or 1,383 flops, 331 buffers on them, every compared bit matched; reset from an unknown state: 9 control outputs known in every cycle from cycle 20: pass;
* macro power for IR (the least active trace macro counts 2.533 mW) and workload power from Liberty alone, 11.07 mW against 40 mW: pass.

Cause and next step
-------------------

The ring gate enables no longer bind: the worst setup path lies in the packer's lane shift, and the gate copies need no clock delay, so insertion and skew are back within their limits. Two targets stay open. The clock pin slew at TT needs a step after the tree that sizes a gate copy up or splits its leaf where the slew at TT would pass 60 ps, and a new layout; it has had no attempt yet. Utilization is 64.4% against 64.0%: the timing-driven global placement removes ABC's 6,261 buffers and buffers 979 nets again (+740 um2), and the attempts on it (``rev4-tb``, ``rev4-tc``, ``rev4-t3``) added area, while the hold buffers, the other lever, fell from 368 um2 to about 125 um2. A placement without timing-driven mode (``rev4-t2``) needs the scan stitch to accept a buffer ahead of ``scan_out[0]`` before it can be judged.

Not run: the release run (``signoff run --release``) and the views of revision 4, since the layout is not signed off.
