Release 3.0
===========

Release 3.0 is the first release of power revision C (doc/plan.rst, Memory clocks and Workload power). Each of the twenty macros is clocked through a clock gate of its own (``ptu_clock_gate``, test enable on ``test_mode``), whose enable is a short superset of the macro's chip enable, built from flops; ``ce_in`` keeps its own logic. The clock tree puts each gate, an ICGx5, beside its macro's clock pin. Function, registers, PTU_ID values, ports, outline, macro placement, spare grid, revision cells and the locked limits are those of release 2.0, and the locked bench and tests/cases/ are release 2.0's.

Run
---

The release run ``release-3.0`` used a fresh clone of the repository at 485b22d, at 12 threads (the default), in an empty build folder, with ``make signoff SIGNOFF_ARGS=--record``. No stage was copied in and no file in the build folder was edited by hand.

.. list-table::
   :header-rows: 1

   * - Time
     - Commit
     - What ran
   * - 21:54
     - 485b22d
     - ``make signoff SIGNOFF_ARGS=--record``: ``ptu`` from synthesis to GDS (synthesis 21:57, floorplan 22:00, placement 22:07, clock tree 22:16, global route 22:26, route 23:12, repair 00:18, final 00:32), its sign-off (00:32 to 01:00) and own checks (to 01:16), and beside them the ECO: synthesis 00:36, cone rebuild 00:44, then its route. The ECO reached its GDS at 02:55 (final layout written), and its sign-off, with ``make meco`` beside it, began after 03:00 and had not ended when this record was written (03:05), and the run was then stopped.
   * - 01:09
     - b45798a (release)
     - ``signoff run signoff/ptu.toml --release --out build/release/ptu`` from a second clean clone at the release commit, on the same build folder; ended 01:44
   * - 01:46
     - b45798a
     - ``make views-ptu`` at 2 threads, from the same clone

The release commit b45798a differs from 485b22d in runs/signoff.csv (the ``ptu`` rows that the ``--record`` sign-off wrote), in the proofs of ``make formal-survivors``, scripts/release_figures.py and documents. None of these is an input of the flow or of the sign-off: the 23 input hashes in the report of the ``--release`` run equal those of the ``make signoff`` sign-off of ``ptu``.

The flow of ``ptu`` repeated that of the development build ``revc-1`` (runs/revc-1.rst) exactly. Placement, tree, route, repair and final logs give the same slacks, cell counts and violation counts, and sign-off gives the same figures to the last digit.

The ECO on the revision's ``ptu`` database, from the flow's own logs (func mode, SS unless named; not sign-off figures):

* cone rebuild: 117 cells added, 20 cells and 20 nets removed, 36 endpoints rewired, 0 spares taken, 51 cells sized (27 of them from the start database), 299 nets to route again; the new paths' worst setup +2.9 ps (``u_rule_lane3.check_cause[5]``) and hold +47.1 ps after the sizing round;
* first route: every net routed again, 0 violations after the fourth optimisation pass;
* repair: 38 cells to SLVT (setup +0.4 to +7.4 ps), hold buffers to +5.1 ps at FF with no endpoint below 5 ps, no pin over 290 ps of slew; the second route of every net ended with 0 violations; then setup +6.0 ps, hold SS +26.0 ps (8.3% SLVT of 61,566 cells);
* slew stage: one pin over 290 ps at SS (``_48151_/A2``, 304.3 ps), cleared by swapping ``place11553`` to SLVT.


Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff`` at 485b22d
     - ``signoff run --release`` at b45798a
     - Own checks
   * - ``ptu``
     - SIGNOFF PASS, 27 passed (lock not applicable in the clone, which has no locked copy beside it; record written by ``--record``, not compared)
     - SIGNOFF PASS, 29 passed (lock and record compared)
     - all pass: clock tree, revision read at SS and FF, macro clocks at SS and FF, floorplan, drivers without load, stage layout checks, gate models, scan shift, reset, macro power, Liberty power
   * - ``ptu_eco``
     - not judged: built to GDS, sign-off stopped unfinished
     - not run
     - not run
   * - ``ptu_meco``
     - not built
     - not run
     - not run

Sign-off's own lines:

.. code-block:: text

   SIGNOFF PASS ptu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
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

Views
-----

``make views-ptu`` (2 threads, 01:46 to 01:56) built the LEF, the Liberty view of each corner in a session of its own, the netlist, the SPEF of each corner and the SDC of both modes, and read them back: ``views check: LEF and Liberty pass``, ``views check (func): netlist, SPEF and SDC pass`` (worst setup slack 6.5 ps, hold 23.5 ps at the slow corner), ``views check (shift): netlist, SPEF and SDC pass``; 1,106 drivers without load at each corner, as the own check counts them. No views of ``ptu_eco`` or ``ptu_meco`` were built.

Review rows of revision C
-------------------------

Rows C1 to C5 of the review table (doc/design_review.rst, Power revision C) and the runs that cover them at ``ptu``:

.. list-table::
   :header-rows: 1

   * - Row
     - Covered at ``ptu`` by
   * - C1, gate enable timing
     - own check ``macro_clocks`` on sign-off's parasitics: worst enable setup +143.8 ps at SS, hold +98.5 ps at FF; sign-off setup and hold met at every corner; sign-off's bench and gate simulations of the gated netlists pass
   * - C2, later macro clocks
     - own check ``macro_clocks``: every macro clock pin beside release 2.0's (latest arrival 273.8 to 304.8 ps at SS against 284.4 to 305.5 ps); no macro path among the worst setup or hold paths
   * - C3, one gate a macro
     - clock tree log (twenty macro gates, one macro clock pin each), sign-off's slew and capacitance checks, the own clock tree check's slew list
   * - C4, counted macro power
     - own checks ``macro_power`` and ``liberty_power``, sign-off's IR drop from the same run
   * - C5, reads in the wrong cycle
     - ``make formal`` in CI (not part of the release run)

Items of release 2.0
--------------------

* TT and FF setup of ``ptu``: corrected to sign-off's report of ``r20-rebuild`` (+179.6 / +225.5 ps) in the README and runs/release-2.0.rst; the ECO and metal-only TT and FF figures of release 2.0 are withdrawn (runs/revc-1.rst). Where +262.5 ps came from was not found. Every figure of this record comes from sign-off's report of this run or from the own checks on its parasitics.
* runs/signoff.csv: the ``ptu`` rows are this run's. The ``ptu_eco`` and ``ptu_meco`` rows are still release 2.0's (``ptu_eco``) and release 1.3's (``ptu_meco``), and are renewed by the first ``--record`` run of those levels on revision C.
* The keep-out rule of the metal-only route has its own test in CI (runs/meco_keepout.rst); finish.tcl counts distinct keep-outs. Neither ran in this release, since ``ptu_meco`` was not built.
* The comment on cut resistance in flow/layer_rc.tcl is corrected.
* No grid spare was taken, so the cost of a grid spare stays derived, not measured.

What stays open
---------------

* ``ptu_eco`` and ``ptu_meco`` of revision C: no sign-off. Release 2.0 stays their signed-off release. Their RTL patches apply to the revision with line offsets only, and were not refreshed so that the release inputs stay those that were built.
* Thin margins at ``ptu``: setup +6.5 ps at SS, hold +3.8 ps at FF.
* ``power.macro_mw`` is 2.3 mW, 0.033 mW more than the least active trace macro needs; the rule macros count 0.970 mW each above their stated 1.5 mW, so the IR figure is pessimistic.
* The power saving is measured on the macro's Liberty model, which charges an edge and nothing when the clock is held; a real memory's power with its clock held is not modelled (doc/integration.rst).
* Mutant 22 of the ``--seed 3`` draw (packer ``alone_end[4]``) can be seen at the ports and the locked bench misses it (runs/mutants_revc.rst).
