Power revision C, first build
=============================

Run ``revc-1`` is the first build of power revision C (doc/plan.rst, Memory clocks and Workload power): every macro clocked through a clock gate of its own, the clock tree's macro leaves, the gate enables' own checks and the power scripts. It was made by ``make signoff`` in a development build folder at the default 12 threads, not from an empty folder at a release commit, and is not a release. Beside it, run ``r20-rebuild`` built release 2.0 again (commit b14d111) from an empty folder at 12 threads, to give the before figures that the release 2.0 records do not hold: the macro clock pin arrivals and sign-off's own timing report.

Rebuild of release 2.0
----------------------

``r20-rebuild`` ran ``make final`` in a clone at b14d111 and sign-off's timing groups alone (``signoff run signoff/ptu.toml --only corners,parasitics,slack,clocks``). Its setup at SS is +10.6 ps, the figure of the release, with the same worst paths (``u_trigger.status_port[0]`` into the packer's lane registers), so the rebuild is the released layout.

Sign-off's own setup report of the rebuild, func mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst path
     - Worst path between registers
   * - SS
     - +10.6 ps, ``u_trigger.status_port[0]`` to ``u_packer.lane0_part[10].base_low[3]``
     - the same
   * - TT
     - +179.6 ps, ``u_encoder0.last_address[17]`` to the output ``scan_out[0]``
     - +190.6 ps, ``u_rule_lane3.u_rule_table.u_ram`` to ``u_regs.response_read_data[5]``
   * - FF
     - +225.5 ps, ``u_encoder0.last_address[17]`` to the output ``scan_out[0]``
     - not in the report, which lists the worst path of each group only

The README and the release 2.0 record gave func setup at TT as +190.6 ps, which is the worst path between registers and leaves out the path to ``scan_out[0]``. Their FF figure, +262.5 ps, is in no report of the rebuild, neither sign-off's nor the flow's, and its source was not found. Sign-off's own worst func setup is +179.6 ps at TT and +225.5 ps at FF. The figures of release 2.0 in the README are corrected to these, and the release record now names the rebuild as the source of the correction. The same item applies to ``ptu_eco`` and ``ptu_meco``, which were not rebuilt, so their TT and FF figures are marked as not taken from sign-off's report.

The macro clock pin arrivals of the rebuild, at SS and FF with the flow's extraction (which equals sign-off's SPEF, runs/correlation.rst), are committed as runs/macro_clocks_release20.txt for ``make macro-clock-report``. At SS the twenty pins arrive between 284.4 and 305.5 ps (latest arrival), and at FF between 201.8 and 220.4 ps, each through a buffer of its own (twelve BUFx12f, and eight smaller ones that the leaf balance chose).

Flow of the build
-----------------

Synthesis kept the twenty macro gates apart: sixteen in the trace store, four sharing each bank's enable net, and one in each rule lane. The clock tree printed each macro gate beside its macro's clock pin:

.. code-block:: text

   clock tree: clk has 668 free flops, 0 macros, 101 gates; axi_clk has 15 free flops, 4 gates
   clock tree: macro gate u_trace_store.clock_bank\[3\].clock_slice\[3\].u_macro_gate.u_icg at (138.2, 210.5) drives u_trace_store.u_bank3_slice3.u_ram/clk
   ...
   clock tree: 20 macro clock gates, one macro clock pin each
   clock balance: clk pass 5 sinks from 299.6 to 341.5 ps

On the tree stage's database (placement estimate, SS) the macro pins arrive at 316.3 to 339.8 ps, against 312.2 to 330.4 ps on the rebuild's, and the worst gate enable has +107.7 ps of setup (``clock_bank[2].clock_slice[3]``). The own clock tree check on the same database read 353.3 ps of ``clk`` insertion and 46.8 ps of skew, against 345.7 and 66.1 ps on the rebuild's. The latest sink is a flop of ``u_encoder1``, not a macro. These are estimates, and the limits are judged on sign-off's parasitics of the final layout.

The first ``make signoff`` stopped in the repair stage, 95 minutes in:

.. code-block:: text

   hold: 276 endpoints to buffer, 0 left
   [ERROR STA-0100] unsupported object type Port.
   Error: hold_eco.tcl, 139 STA-0100

The stage's slew list held the ``test_mode`` port and the SE pins of the macro gates, up to 758 ps after routing. ``test_mode`` now reaches twenty gates placed beside their macros across the die, and repair_design had left its net alone because every mode holds ``test_mode`` by case analysis. On the tree stage's database, lifting the case value for the tree stage's repair inserted 8 buffers in 2 nets and took the far SE pin from 1,354 ps to 102 ps on the estimate. flow/post_cts.tcl now does this and reads the SDC again after it, and flow/hold_eco.tcl reads a port's net from the database (commit 1a92602). The build ran again from the tree stage.

Stage figures of the second build, the flow's own timing (func mode, SS for setup, estimated parasitics up to global routing):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``revc-1``
     - ``r20-rebuild``
   * - Clock tree
     - setup 0.0 ps, hold SS +24.9 ps, FF +5.1 ps; 3,748 hold buffers
     - setup -0.1 ps, hold SS +23.4 ps, FF +8.7 ps; 3,743 hold buffers
   * - Global route
     - overflow 0; setup -1.5 ps, hold SS +6.8 ps, FF -3.9 ps
     - overflow 0; setup +2.6 ps, hold SS +8.3 ps, FF +0.8 ps
   * - Detailed route
     - 0 violations, 0 antenna violations; 61,070 cells, SLVT 7.9%; setup -21.6 ps (TNS -472.9 ps), hold SS +13.7 ps
     - 0 violations; setup -3.2 ps, hold SS +13.9 ps, FF +2.7 ps (release 2.0 record)
   * - Repair, setup swaps
     - 218 cells to SLVT (8.2%), setup +5.2 ps
     - 24 cells to SLVT, setup +5.8 ps (release 2.0 record)
   * - Repair, hold and slew
     - 276 hold buffers on 274 endpoints, 8 slew buffers on one net of 86 loads, every net routed again (0 antenna violations); setup -35.1 ps on the new route, then 27 cells to SLVT (8.2% of 61,354 cells): setup +6.5 ps, hold SS +23.5 ps, FF +3.8 ps with 1 endpoint below 5 ps; the stage's last pass and the final stage had not run when the build was stopped
     - 331 hold buffers on 331 endpoints, every net routed again; setup +10.6 ps, hold SS +25.0 ps, FF +7.5 ps

The worst paths after detailed routing run in the packer, from ``u_packer.lane1_offset[3]`` to the ring registers (``u_packer.ring[3].data[97]``, -21.6 ps), not through a macro. The repair stage's swaps brought them to +5.2 ps. ``test_mode`` was left with no pin over the slew target (one net over it, a logic net of 86 loads).

A ``make signoff`` started on the same build folder then ran the repair stage's last pass (ended 20:29) and the final stage (20:40), the sign-off of ``ptu`` and its own checks, and was stopped in the ECO's first detailed route. ``revc-1`` is a development build (its first make stopped at repair, the second ran from the tree stage), so its figures are not release figures.

Sign-off of ``ptu``
-------------------

``signoff run signoff/ptu.toml`` on the final layout of ``revc-1`` passed every check but the record: 28 groups passed, and ``record`` failed on one figure, ``power_mw 56.958, recorded as 74.151 (within 1.48)``, since runs/signoff.csv still holds release 1.3's row. Its figures, printed by scripts/release_figures.py from the sign-off folder and the own checks below:

* setup, func, SS / TT / FF: +6.5 / +176.5 / +219.6 ps; hold SS / TT / FF (both modes): +23.5 / +14.4 / +3.8 ps;
* macro clock pins (late arrival, sign-off's parasitics): 273.8 to 304.8 ps at SS against 284.4 to 305.5 ps in ``r20-rebuild``, and 189.6 to 220.3 ps at FF against 201.8 to 220.4 ps;
* gate enables, worst of 20: setup +143.8 ps at SS, hold +98.5 ps at FF;
* ``clk`` insertion / skew 322.1 / 54.5 ps (9,018 sinks), ``axi_clk`` 323.9 / 10.9 ps (own check, SS); clock pin slew 50.3 ps at TT;
* IR drop 0.73% on both rails (5.09 and 5.14 mV at ``clkregion_2_1_0``);
* power at the workload (TT): 56.96 mW (macros 50.43, clock 3.73, sequential 1.35, combinational 1.45; leakage 2.69 mW), against 73.9 mW in release 2.0; from Liberty alone 10.96 mW;
* the least active trace macro, ``u_trace_store.u_bank1_slice0.u_ram``, has 0.233 mW of Liberty power and counts 2.533 mW with ``power.macro_mw`` = 2.3 mW, 0.033 mW above the stated 2.5 mW. The rule macros count 2.470 mW each against their stated 1.5 mW. ``power.macro_mw`` is left at 2.3 mW: 2.27 mW would leave 0.003 mW of margin, less than a change of input slew on another layout can move a macro's Liberty power;
* cells: 53,934 synthesized, 49,865 logic, 61,354 placed.

Own checks
----------

The own checks in that ``make signoff`` passed up to the drivers without load, which failed on ``place13664/Y``, a stitch orphan behind a repair buffer (runs/unloaded_drivers.rst). The check was corrected (485b22d), and ``scripts/own_checks.sh`` then ran again on the same layout and sign-off folder and passed every check: clock tree, revision read at SS and FF, macro clocks at SS and FF, floorplan, drivers without load, stage layout checks, gate models, scan shift, reset, macro power and Liberty power.

Own checks seen failing
-----------------------

* ``make macro-clock-report`` on the rebuild's tree-stage database, whose macros have no gates, failed with ``FAIL: u_rule_lane0.u_rule_table.u_ram/clk is not driven by a clock gate`` for each of the twenty macros (21 failures with the summary).
* The clock tree check's slew report, given ``CLOCK_SLEW_LIMIT=60`` on the revision's tree-stage database, failed at the trunk and branch inputs (up to 125.4 ps at ``clkbranch_1_1/A`` on the SS estimate). Without a limit it lists the macro gates and pins and the worst pin of each kind.
* The power scripts failed on 17 bad inputs (runs/power_scripts.rst), and the proofs of the macro reads and clock pins on their bad copies (``make formal``).
