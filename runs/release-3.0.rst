Release 3.0
===========

Release 3.0 is the first release of power revision C (doc/plan.rst, Memory clocks and Workload power). Each of the twenty macros is clocked through a clock gate of its own (``ptu_clock_gate``, test enable on ``test_mode``), whose enable is a short superset of the macro's chip enable, built from flops; ``ce_in`` keeps its own logic. The clock tree puts each gate, an ICGx5, beside its macro's clock pin. Function, registers, PTU_ID values, ports, outline, macro placement, spare grid, revision cells and the locked limits are those of release 2.0, and the locked bench and tests/cases/ are release 2.0's.

Run
---

The release run ``release-3.0`` used a fresh clone of the repository at 485b22d, at 12 threads (the default), in an empty build folder, with ``make signoff SIGNOFF_ARGS=--record``. That command was stopped at 03:06 on 2026-12-29, while the ECO's sign-off was running, and the same command was started again at 03:35 in the same clone and build folder. make found every stage of ``ptu`` and of the ECO current by the content keys of their inputs, so the second call ran the three sign-offs with their own checks and the metal-only build, and no flow stage of ``ptu`` or of the ECO ran again. No stage was copied in and no file in the build folder was edited by hand. The ``make signoff`` of this release is therefore two calls of the same command on one build folder, not one.

The build folder of ``release-3.0`` was not kept after its sign-offs. For the ``--release`` runs of ``ptu_eco`` and ``ptu_meco``, run ``release-3.0r`` built the three levels again from a fresh clone at 825f678 in an empty build folder at 12 threads, with ``make final FLOW_CHECK_STOP=0``, ``make eco`` and ``make meco`` (the flow stages that ``make signoff`` calls, without its sign-offs), and ran ``signoff run --release`` at 825f678 from that clone: on ``ptu`` below; on ``ptu_eco`` and ``ptu_meco`` not run, since the rebuild had not reached them when this record was written.

.. list-table::
   :header-rows: 1

   * - Date, time
     - Commit
     - What ran
   * - 12-28 21:54
     - 485b22d
     - ``make signoff SIGNOFF_ARGS=--record``: ``ptu`` from synthesis to GDS (synthesis 21:57, floorplan 22:00, placement 22:07, clock tree 22:16, global route 22:26, route 23:12, repair 00:18, final 00:32), its sign-off (00:32 to 01:00) and own checks (to 01:16), and beside them the ECO: synthesis 00:36, cone rebuild 00:44, then its route. The ECO reached its GDS at 02:55, and its sign-off, with ``make meco`` beside it, began after 03:00. The command was stopped at 03:06.
   * - 12-29 01:09
     - b45798a
     - ``signoff run signoff/ptu.toml --release --out build/release/ptu`` from a second clean clone at that commit, on the same build folder; ended 01:44
   * - 12-29 01:46
     - b45798a
     - ``make views-ptu`` at 2 threads, from the same clone
   * - 12-29 03:35
     - 485b22d
     - ``make signoff SIGNOFF_ARGS=--record`` again, in the first clone and build folder: the sign-off of ``ptu`` and its own checks again (the same figures as the first call's to the last digit), the sign-off of ``ptu_eco`` (03:35 to 04:18) and its own checks (to 04:29), and beside them ``make meco``: three route attempts (03:36 to 04:10; 13 nets and 18 violations, then 8 nets and 1 violation, then 2 nets and 0 violations), GDS at 04:18; then the sign-off of ``ptu_meco`` (04:29 to 04:53) and its own checks (to 05:04). Every stage status 0.
   * - 
     - 825f678
     - runs/signoff.csv: the ``ptu_eco`` and ``ptu_meco`` rows that the second call's ``--record`` sign-offs wrote
   * - 12-29 08:43 to 09:16
     - 825f678
     - run ``release-3.0r``: after ``make final FLOW_CHECK_STOP=0`` (05:39 to 08:43), ``signoff run signoff/ptu.toml --release --out build/release/ptu``, beside the ECO's build
   * - 12-29 08:43
     - 825f678
     - run ``release-3.0r``: ``make eco`` on the rebuilt ``ptu`` database: synthesis 08:46; cone rebuild 08:54 (117 cells added, 20 cells and 20 nets removed, 36 endpoints rewired, 0 spares taken, as in ``release-3.0``); first route of every net with 0 violations (09:49); repair 38 cells to SLVT, setup +0.4 to +7.4 ps at SS (as in ``release-3.0``); the second route of every net began at 10:07 and had not ended when this record was written (10:42). ``make meco`` and the ``--release`` runs of ``ptu_eco`` and ``ptu_meco`` had not run.

The commits b45798a and 825f678 differ from 485b22d in runs/signoff.csv (the rows that the ``--record`` sign-offs wrote), in the proofs of ``make formal-survivors``, scripts/release_figures.py and documents. None of these is an input of the flow or of the sign-off: the 23 input hashes in the report of the ``--release`` run of ``ptu`` at b45798a equal those of the ``make signoff`` sign-off of ``ptu``. In ``release-3.0r`` the ``--release`` run of ``ptu`` at 825f678 compared its figures with the rows that ``release-3.0`` recorded, and each of the 17 equals its recorded value to the printed digit (setup 0.006476 ns, hold 0.003758 ns, power 56.958 mW, wire length 6.7235e+05 um among them). The final GDS of ``ptu`` in ``release-3.0r`` has SHA-256 1ab3ec0e876070f9568a658aafe6772c5a24007d062777e197a46e91ef1b208a (sign-off's input list); the hash of ``release-3.0``'s GDS was not kept, so the two GDS files are not compared byte for byte.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff`` at 485b22d (``release-3.0``)
     - ``signoff run --release``
     - Own checks
   * - ``ptu``
     - SIGNOFF PASS, 27 passed, in each call (lock not applicable in the clone, which has no locked copy beside it; record written by ``--record``, not compared)
     - SIGNOFF PASS, 29 passed (lock and record compared), at b45798a on the build of ``release-3.0`` and at 825f678 on the build of ``release-3.0r``
     - all pass (``release-3.0``): clock tree, revision read at SS and FF, macro clocks at SS and FF, floorplan, drivers without load, stage layout checks, gate models, scan shift, reset, macro power, Liberty power
   * - ``ptu_eco``
     - SIGNOFF PASS, 28 passed (lock not applicable; record written by ``--record``)
     - not run (the rebuild had not reached the level)
     - all pass (``release-3.0``): as at ``ptu``, with the macro comparison against the start database in place of the stage layout checks
   * - ``ptu_meco``
     - SIGNOFF PASS, 28 passed (lock not applicable; record written by ``--record``)
     - not run (the rebuild had not reached the level)
     - all pass (``release-3.0``): as at ``ptu_eco``, with the macros compared against the ECO database, the floorplan check given the spares taken and revision 0x03

Sign-off's own lines:

.. code-block:: text

   SIGNOFF PASS ptu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ptu_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ptu_meco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ptu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

``ptu``
~~~~~~~

The flow of ``release-3.0`` repeated that of ``revc-1`` (runs/revc-1.rst) exactly: the logs of placement, the tree stage, global and detailed routing, the repair passes, final report and the layout checks give the same slacks, cell counts and violation counts, and the sign-off figures are the same to the last digit. The repair stage swapped 218 and then 27 cells to SLVT (8.2% of 61,354 cells) and added 276 hold buffers and 8 slew buffers, and routed every net again with 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.0
     - release 3.0
   * - Setup, func, SS / TT / FF
     - +10.6 / +179.6 / +225.5 ps
     - +6.5 / +176.5 / +219.6 ps
   * - Setup, shift, SS / TT / FF
     - +775.2 / +794.1 / +803.2 ps
     - +780.0 / +797.0 / +805.0 ps
   * - Hold, SS / TT / FF (both modes)
     - +25.0 / +15.5 / +7.5 ps
     - +23.5 / +14.4 / +3.8 ps
   * - Register 0 read of PTU_ID bits 7:0, SS setup / FF hold
     - +432.6 to +507.0 ps / +71.0 to +105.4 ps
     - +407.5 to +530.1 ps / +67.5 to +102.2 ps
   * - Macro clock pins, latest arrival at SS / FF (own check on sign-off's parasitics; release 2.0 from ``r20-rebuild``, the flow's extraction)
     - 284.4 to 305.5 ps / 201.8 to 220.4 ps
     - 273.8 to 304.8 ps / 189.6 to 220.3 ps
   * - Macro gate enables, worst of 20: setup at SS / hold at FF
     - no gates
     - +143.8 ps / +98.5 ps
   * - Worst signal slew (SS)
     - 286.1 ps (place13115/A)
     - 288.0 ps (``u_rule_lane0.check_line[3]`` SE, the ``test_mode`` and scan enable tree)
   * - Clock pin slew (TT)
     - 51.0 ps
     - 50.3 ps
   * - ``clk`` insertion / skew (own check, SS, macro clock pins included)
     - 321.3 / 63.6 ps
     - 322.1 / 54.5 ps (9,018 sinks)
   * - ``axi_clk`` insertion / skew (own check, SS)
     - 323.0 / 8.8 ps
     - 323.9 / 10.9 ps
   * - Sign-off skew / port skew
     - 55.2 / 38.1 ps
     - 48.8 / 26.3 ps
   * - IR drop VDD / VSS
     - 0.98% (6.87 mV) / 1.08% (7.59 mV)
     - 0.73% (5.09 mV) / 0.73% (5.14 mV), both at ``clkregion_2_1_0``; pessimistic for the rule macros (below)
   * - Power at the workload, TT: sign-off's ``power_mw`` (IR basis)
     - 73.9 mW (no ``power.macro_mw``)
     - 56.96 mW, of which 46.0 mW is ``power.macro_mw`` (2.3 mW on each of 20 macros)
   * - Power at the workload from Liberty alone (``power_mw`` less 20 x ``power.macro_mw``; at most 40 mW)
     - 73.9 mW
     - 10.96 mW
   * - Power breakdown: macros / clock / sequential / combinational; leakage
     - 67.2 / 4.0 / 1.3 / 1.4 mW; 2.7 mW (2.6 mW in the macros)
     - 50.43 (4.43 from Liberty) / 3.73 / 1.35 / 1.45 mW; 2.69 mW
   * - Cells: synthesized / logic / placed
     - 53,955 / 49,895 / 61,168
     - 53,934 / 49,865 / 61,354
   * - Drivers without load (own check)
     - 1,103, each in a known class
     - 1,106, each in a known class (4 stitch orphans, one behind a repair buffer)

Macro power (own check ``macro_power``, on the sign-off run's power report): the least active trace macro is ``u_trace_store.u_bank1_slice0.u_ram``, with 0.233 mW from its Liberty over the whole workload run (test ``workload``, 0 to 119,534 ns, corner TT), which counts 2.533 mW with ``power.macro_mw`` added, above the stated 2.5 mW. Each rule macro has 0.170 mW from its Liberty and counts 2.470 mW, 0.970 mW above its stated 1.5 mW (3.88 mW over in all), so the IR figure is pessimistic for the rule macros. The twenty macros count 50.43 mW in IR against 46.0 mW stated.

In sign-off's report the worst setup path at SS runs in the register unit, from ``u_regs.word[12]`` to ``u_regs.response_read_data[19]`` (+6.5 ps), and the worst hold at FF is a scan shift path in ``u_encoder2`` (``field_messages[0]`` to the SI of ``record_bytes[119]``, +3.8 ps). Neither passes through a macro or a macro gate. Setup at SS is 4.1 ps below release 2.0's and hold at FF 3.7 ps below; both are met, with thin margins.

.. image:: release30_final.png
   :width: 240

The final layout of ``ptu`` in ``release-3.0`` (scripts/layout_picture.py), as in the README.

The table below was printed by scripts/release_figures.py from the ``--release`` report and the own checks of the release run (``scripts/release_figures.py build/release/ptu build/signoff-own-ptu LABEL``). It stops with exit status 1 when a figure's source is missing or cannot be parsed, and did so on a folder that does not exist (``FAIL: figure source missing or unparsed: /nonexistent/revision_read_slow.log``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ptu, --release
     - Source
   * - Verdict
     - PASS
     - sign-off
   * - Setup, func, SS / TT / FF (ps)
     - +6.5 / +176.5 / +219.6
     - sign-off slack
   * - Setup, shift, SS / TT / FF (ps)
     - +780.0 / +797.0 / +805.0
     - sign-off slack
   * - Hold, func, SS / TT / FF (ps)
     - +23.5 / +14.4 / +3.8
     - sign-off slack
   * - Hold, shift, SS / TT / FF (ps)
     - +23.5 / +14.4 / +3.8
     - sign-off slack
   * - Register 0 read of PTU_ID bits 7:0, setup at SS
     - +407.5 to +530.1 ps
     - own check revision_read_slow
   * - Register 0 read of PTU_ID bits 7:0, hold at FF
     - +67.5 to +102.2 ps
     - own check revision_read_fast
   * - Macro clock pin arrival (late), SS
     - 273.8 to 304.8 ps (release 2.0 284.4 to 305.5 ps)
     - own check macro_clocks_slow
   * - Gate enable setup / hold, SS, worst of 20
     - +143.8 / +195.0 ps
     - own check macro_clocks_slow
   * - Macro clock pin arrival (late), FF
     - 189.6 to 220.3 ps (release 2.0 201.8 to 220.4 ps)
     - own check macro_clocks_fast
   * - Gate enable setup / hold, FF, worst of 20
     - +448.8 / +98.5 ps
     - own check macro_clocks_fast
   * - Worst signal slew, SS
     - 288.0 ps (u_rule_lane0.check_line[3]$_DFF_P_/SE)
     - sign-off electrical
   * - Clock pin slew, TT
     - 50.3 ps
     - sign-off clocks
   * - ``clk`` insertion / skew, SS (9018 sinks)
     - 322.1 / 54.5 ps
     - own check clock_tree
   * - ``axi_clk`` insertion / skew, SS (109 sinks)
     - 323.9 / 10.9 ps
     - own check clock_tree
   * - Sign-off skew / port skew
     - 48.8 / 26.3 ps
     - sign-off clocks
   * - IR drop VDD
     - 0.73% (5.09 mV at clkregion_2_1_0)
     - sign-off ir
   * - IR drop VSS
     - 0.73% (5.14 mV at clkregion_2_1_0)
     - sign-off ir
   * - Power, workload at TT (IR basis, ``power_mw``)
     - 56.96 mW
     - sign-off power
   * - Power from Liberty alone
     - 10.958 mW (at most 40)
     - own check liberty_power
   * - Power breakdown: macros / clock / sequential / combinational; leakage
     - 50.43 / 3.73 / 1.35 / 1.45 mW; 2.69 mW
     - sign-off power
   * - Least active trace macro
     - u_trace_store.u_bank1_slice0.u_ram, Liberty 0.233 mW, counted 2.533 mW
     - own check macro_power
   * - Cells: synthesized / logic / placed
     - 53,934 / 49,865 / 61,354
     - sign-off size and placement

``ptu_eco``
~~~~~~~~~~~

The ECO (the ack count check, doc/integration.rst, ECO level) was built by ``make eco`` on the final ``ptu`` database of the revision. From the flow's own logs (func mode, SS unless named; not sign-off figures):

* cone rebuild: 117 cells added, 20 cells and 20 nets removed, 36 endpoints rewired, 0 spares taken, 51 cells sized (27 of them from the start database), 299 nets to route again; the new paths' worst setup +2.9 ps (``u_rule_lane3.check_cause[5]``) and hold +47.1 ps after the sizing round; the revision field moves from 0x01 to 0x02 (the D nets of bits 0 and 1), and ABC's equivalence check of the rebuilt cones against the patched synthesis passes;
* first route: every net routed again, 0 violations after the fourth optimisation pass;
* repair: 38 cells to SLVT (setup +0.4 to +7.4 ps), hold buffers to +5.1 ps at FF with no endpoint below 5 ps, no pin over 290 ps of slew; the second route of every net ended with 0 violations; then setup +6.0 ps, hold SS +26.0 ps (8.3% SLVT of 61,566 cells);
* slew stage: one pin over 290 ps at SS (``_48151_/A2``, 304.3 ps), cleared by swapping ``place11553`` to SLVT.

Sign-off and own checks of the second ``make signoff`` call against release 2.0 (release 2.0's column from runs/release-2.0.rst and the README of that release):

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.0
     - release 3.0
   * - Setup, func, SS / TT / FF
     - +10.2 ps at SS (TT and FF withdrawn, runs/revc-1.rst)
     - +6.0 / +175.2 / +221.5 ps
   * - Setup, shift, SS / TT / FF
     - +774.2 / +793.6 / +802.9 ps
     - +780.0 / +797.0 / +805.1 ps
   * - Hold, SS / TT / FF (both modes)
     - +24.9 / +16.4 / +7.3 ps
     - +26.0 / +16.4 / +5.1 ps
   * - Register 0 read of PTU_ID bits 7:0, SS setup / FF hold
     - +429.7 to +518.4 ps / +69.5 to +103.7 ps
     - +405.9 to +530.6 ps / +67.6 to +103.4 ps
   * - Macro clock pins, latest arrival at SS / FF (release 2.0 from ``r20-rebuild``, level ``ptu``)
     - 284.4 to 305.5 ps / 201.8 to 220.4 ps
     - 274.2 to 306.5 ps / 189.8 to 221.7 ps
   * - Macro gate enables, worst of 20: setup at SS / hold at FF
     - no gates
     - +123.6 ps / +96.5 ps
   * - Worst signal slew (SS)
     - 280.0 ps (place13115/A)
     - 289.6 ps (``u_rule_lane0.check_line[3]`` SE)
   * - Clock pin slew (TT)
     - 54.0 ps
     - 49.0 ps
   * - ``clk`` insertion / skew (own check, SS, macro clock pins included)
     - 322.9 / 65.0 ps
     - 320.7 / 53.3 ps (9,018 sinks)
   * - ``axi_clk`` insertion / skew (own check, SS)
     - 322.5 / 7.6 ps
     - 321.9 / 11.6 ps
   * - Sign-off skew / port skew
     - 57.0 / 39.5 ps
     - 45.1 / 25.7 ps
   * - IR drop VDD / VSS
     - 0.97% (6.81 mV) / 1.08%
     - 0.73% (5.12 mV) / 0.74% (5.18 mV), both at ``clkregion_2_1_0``; pessimistic for the rule macros
   * - Power at the workload, TT: sign-off's ``power_mw`` (IR basis)
     - 73.9 mW (no ``power.macro_mw``)
     - 56.95 mW, of which 46.0 mW is ``power.macro_mw``
   * - Power from Liberty alone (at most 40 mW)
     - 73.9 mW
     - 10.95 mW
   * - Power breakdown: macros / clock / sequential / combinational; leakage
     - not recorded at this level
     - 50.43 / 3.73 / 1.35 / 1.45 mW; 2.70 mW
   * - Cells: synthesized / logic / placed
     - 53,957 / 49,901 / 61,382
     - 53,970 / 49,950 / 61,566
   * - Instances added, removed, resized, moved (of the placed instances)
     - 235, 21, 48, 8: 0.51%
     - 232, 20, 69, 7: 0.53%
   * - Nets rerouted (sign-off's ``nets_rerouted``)
     - 40,593
     - 40,396
   * - Spares taken
     - none
     - none
   * - Spare reach (own floorplan check)
     - 23.27 um
     - 23.17 um
   * - Drivers without load (own check)
     - 1,103
     - 1,106

The worst setup path at SS runs from ``u_timebase.stamp[37]`` to ``u_encoder3.time_group_zeros[5]`` (+6.0 ps), the worst at TT from a rule RAM of ``u_rule_lane3`` to ``check_cause[0]`` (+175.2 ps), and the worst hold at FF from ``u_encoder2.record_bytes[125]`` to ``u_packer.pack1[2].bytes[125]`` (+5.1 ps). The least active trace macro is ``u_trace_store.u_bank3_slice2.u_ram`` (0.233 mW from Liberty, 2.533 mW counted); each rule macro counts 2.470 mW.

``ptu_meco``
~~~~~~~~~~~~

The metal-only revision (ACK_EXEMPT in rule-entry bit 8, PTU_ID 0x50545503; doc/integration.rst, Metal-only revision) was built by ``make meco`` on the final ECO database. It takes the four OR2x2 spares of the rule-lane bank (``spare_port0_111``, ``spare_port1_10``, ``spare_port2_10``, ``spare_port3_10``, 14.1, 17.1, 11.7 and 28.9 um from their loads; grid OR2x2 spares 7.8, 13.0, 17.3 and 19.3 um away were not taken, since the plan takes the bank's), no spare of the grid, and moves the D net of ``revision[0]`` to its TIEHI, so that the revision field reads 0x03; ABC's equivalence check proves the 8 revision D pins and the 52 endpoints of the change. The route took three attempts: the first routed 13 nets and left 18 violations, which became 5 keep-outs; the second routed 8 nets with one violation, inside a keep-out of the first, so its held net ``eco_net_22`` joined the route; the third routed 2 nets with 0 violations. The flow's own timing after the route, SS setup of the four port paths through the spares: +113.7, +75.5, +54.0 and +16.6 ps (lanes 0 to 3; estimate before the route +113.7, +77.1, +54.7 and +18.3 ps), and FF hold 77.5, 86.3, 53.2 and 107.0 ps.

Sign-off and own checks of the second ``make signoff`` call against release 2.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.0
     - release 3.0
   * - Setup, func, SS / TT / FF
     - +10.2 ps at SS (TT and FF withdrawn, runs/revc-1.rst)
     - +6.0 / +173.7 / +221.6 ps
   * - Setup, shift, SS / TT / FF
     - +774.2 / +793.6 / +802.9 ps
     - +780.0 / +797.0 / +805.1 ps
   * - Hold, SS / TT / FF (both modes)
     - +24.9 / +16.4 / +7.3 ps
     - +26.0 / +16.4 / +5.1 ps
   * - Register 0 read of PTU_ID bits 7:0, SS setup / FF hold
     - +429.7 to +518.5 ps / +69.4 to +103.7 ps
     - +405.9 to +530.6 ps / +67.6 ps and up
   * - Power at the workload, TT: ``power_mw`` / Liberty alone
     - 73.9 mW / 73.9 mW
     - 56.96 mW / 10.96 mW
   * - Cells: synthesized (reference only) / logic / placed
     - 54,049 / 50,004 / 61,382
     - 54,117 / 50,104 / 61,566
   * - Cells changed (sign-off's ``meco_cells_changed``)
     - 0
     - 0
   * - Frozen items (ports, pins, pin order, outline, placement, base layers, clock tree, V7, M8, V8, M9)
     - no change
     - no change
   * - Nets rerouted
     - 21
     - 21
   * - Spares taken
     - 4
     - 4 (no grid spare)
   * - Drivers without load (own check)
     - 1,099
     - 1,102

The other figures (macro clock pins, gate enables, slews, insertion and skew, IR, power breakdown) are those of ``ptu_eco`` to the digits above, since the metal-only change touches 21 nets near the rule lanes; the table printed from the ``--release`` run below gives each from its own report.

Views
-----

``make views-ptu`` (2 threads, 01:46 to 01:56) built the LEF, the Liberty view of each corner in a session of its own, the netlist, the SPEF of each corner and the SDC of both modes, and read them back: ``views check: LEF and Liberty pass``, ``views check (func): netlist, SPEF and SDC pass`` (worst setup slack 6.5 ps, hold 23.5 ps at the slow corner), ``views check (shift): netlist, SPEF and SDC pass``; 1,106 drivers without load at each corner, as the own check counts them. No views of ``ptu_eco`` or ``ptu_meco`` were built.

Review rows of revision C
-------------------------

Rows C1 to C5 of the review table (doc/design_review.rst, Power revision C) and the runs that cover them, from the sign-offs and own checks of ``release-3.0`` at each level:

.. list-table::
   :header-rows: 1

   * - Row
     - ``ptu``
     - ``ptu_eco`` and ``ptu_meco``
   * - C1, gate enable timing
     - own check ``macro_clocks`` on sign-off's parasitics: worst enable setup +143.8 ps at SS, hold +98.5 ps at FF; sign-off setup and hold met at every corner; sign-off's bench and gate simulations of the gated netlists pass
     - the same checks: worst enable setup +123.6 ps at SS, hold +96.5 ps at FF, at each level; sign-off setup +6.0 ps at SS and hold +5.1 ps at FF; bench and gate simulations pass
   * - C2, later macro clocks
     - own check ``macro_clocks``: every macro clock pin beside release 2.0's (latest arrival 273.8 to 304.8 ps at SS against 284.4 to 305.5 ps); no macro path among the worst setup or hold paths
     - the same check: 274.2 to 306.5 ps at SS and 189.8 to 221.7 ps at FF, against 284.4 to 305.5 ps and 201.8 to 220.4 ps; the worst TT setup path starts at a rule RAM (+175.2 ps at ``ptu_eco``), the worst SS setup and FF hold paths pass no macro
   * - C3, one gate a macro
     - clock tree log (twenty macro gates, one macro clock pin each), sign-off's slew and capacitance checks, the own clock tree check's slew list
     - the tree of ``ptu`` kept (``ptu_meco``: sign-off's frozen check of the clock tree); sign-off's slew and capacitance checks pass (clock pin slew 49.0 ps at TT); the own clock tree check's slew list
   * - C4, counted macro power
     - own checks ``macro_power`` and ``liberty_power``, sign-off's IR drop from the same run
     - the same: least active trace macro ``u_trace_store.u_bank3_slice2.u_ram``, 0.233 mW from Liberty, 2.533 mW counted; Liberty alone 10.95 mW (``ptu_eco``) and 10.96 mW (``ptu_meco``); IR 0.73% on VDD and 0.74% on VSS, pessimistic for the rule macros
   * - C5, reads in the wrong cycle
     - ``make formal`` in CI (not part of the release run)
     - the same proofs on the RTL of ``ptu``; the ECO and metal-only patches do not change the gates, their enables or the ``rd_out`` consumers' load conditions, and no proof runs on the patched RTL

Items of release 2.0
--------------------

* TT and FF setup of ``ptu``: corrected to sign-off's report of ``r20-rebuild`` (+179.6 / +225.5 ps) in the README and runs/release-2.0.rst; the ECO and metal-only TT and FF figures of release 2.0 are withdrawn (runs/revc-1.rst). Where +262.5 ps came from was not found. Every figure of this record comes from sign-off's report of this run or from the own checks on its parasitics.
* runs/signoff.csv: every level's rows are this run's, written by ``--record`` (``ptu`` at b45798a, ``ptu_eco`` and ``ptu_meco`` from the second call at 825f678).
* The keep-out rule of the metal-only route has its own test in CI (runs/meco_keepout.rst); finish.tcl counts distinct keep-outs. In the metal-only route of this run the first attempt's 18 violations gave 5 keep-outs, and after the second attempt's one violation the held net ``eco_net_22`` joined the route; the third attempt routed clean.
* The comment on cut resistance in flow/layer_rc.tcl is corrected.
* No grid spare was taken (``ptu_meco`` took the four spares of the rule-lane bank), so the cost of a grid spare stays derived, not measured.

What stays open
---------------

* The ``make signoff`` of this release is two calls of one command on one build folder (Run), not one uninterrupted call.
* The ``--release`` runs of ``ptu_eco`` and ``ptu_meco``: not run. The rebuild ``release-3.0r`` was still routing the ECO when this record was written. Their verdicts stand on the release run's ``make signoff`` alone, and no views of either level were built.
* The RTL patches of ``ptu_eco`` and ``ptu_meco`` apply to the revision with line offsets only, and were not refreshed so that the release inputs stay those that were built.
* Thin margins: setup +6.5 ps at SS and hold +3.8 ps at FF at ``ptu``, +6.0 ps and +5.1 ps at ``ptu_eco`` and ``ptu_meco``.
* Where release 2.0's +262.5 ps came from was not found.
* ``power.macro_mw`` is 2.3 mW, 0.033 mW more than the least active trace macro needs; the rule macros count 0.970 mW each above their stated 1.5 mW, so the IR figure is pessimistic.
* The power saving is measured on the macro's Liberty model, which charges an edge and nothing when the clock is held; a real memory's power with its clock held is not modelled (doc/integration.rst).
* Mutant 22 of the ``--seed 3`` draw (packer ``alone_end[4]``) can be seen at the ports and the locked bench misses it (runs/mutants_revc.rst).
