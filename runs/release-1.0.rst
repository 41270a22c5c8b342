Release 1.0
===========

Release 1.0 is ``make signoff`` on 8 threads in a fresh clone with an empty build folder (run ``release-1.0``), followed by ``signoff run --release`` on each level. The release commit is 95df5a2, at which the last release run ran. The commits after it add only this record, the run table and the README's figures.

How the run went
----------------

The run began at commit afec1c4. Synthesis to detailed routing ran once at that commit. The repair stage then failed twice and was fixed each time, and ``make signoff`` was started again in the same clone after each fix. It went on from the repair stage, since no input of the earlier stages had changed (their content keys held):

* At afec1c4 the hold buffers after routing (17 on 17 endpoints, 6 of them SRAM write-data inputs) left 347 router violations on the 92 nets that were routed again, most in the macros' pin channels. The stage now leaves macro inputs and, if a route still leaves violations, writes its input database unchanged (commit 9ecba09).
* At 9ecba09 the new macro-input test had a bracket short and stopped the stage before it changed anything. The plan part was run alone on the run's own database before the fix was committed (819deab).

Every file that the ``ptu`` level's stages before repair read is the same at the release commit as at afec1c4. The ECO scripts changed while ``ptu`` was built (spares not taken by default, every net routed again, commits de5c42a and b91884e), and the clone was brought to each new commit before the ECO level began. The steps ran at these commits:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
   * - ``ptu`` synthesis to detailed routing
     - afec1c4
   * - ``ptu`` repair, fill, final report, GDS, sign-off, own checks
     - 819deab
   * - ``ptu`` record (``signoff run --record``)
     - 6eafbea
   * - ``ptu_eco`` build, sign-off, own checks
     - 6eafbea
   * - ``ptu`` release run, ``ptu_eco`` record
     - c0858dd
   * - views of ``ptu`` and ``ptu_eco``
     - eea109f and d854ec2
   * - ``ptu_eco`` release run
     - 95df5a2

The commits after 819deab change only the ECO scripts (up to 6eafbea), the ECO level's configuration, signoff/pending, the views check, runs/signoff.csv and documents. The flow's inputs at the release commit are therefore those that each ``ptu`` step ran with, and the ECO scripts those that the ECO level ran with, but no run was made from a clean checkout of the release commit itself.

Stages of ptu
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (func; estimates before routing, extracted after, one corner a session)
   * - synthesis
     - 53,883 cells
   * - placement
     - WNS -30.5 ps, TNS -310.3 ps at SS
   * - clock tree, setup repair, hold repair at FF
     - 60,256 cells, SLVT 8.5%, setup -8.6 ps at SS, hold +26.6 ps at SS and +9.6 ps at FF
   * - global routing with setup repair
     - 60,264 cells, overflow 0, setup -0.9 ps at SS, hold +14.0 ps at SS and -10.0 ps at FF
   * - detailed routing
     - 29 minutes, 13.1 GB, no violations; setup -19.5 ps at SS (TNS -279.8 ps), hold +17.3 ps at SS and -3.7 ps at FF
   * - repair: SLVT swaps at SS
     - 40 cells swapped in one round, setup +0.4 ps at SS
   * - repair: hold buffers
     - 10 register endpoints planned (7 SRAM inputs left), 10 buffers; the route of 64 nets left 103 violations in 23 minutes, so the buffers were dropped
   * - fill, final report, GDS
     - setup +0.4 ps at SS, hold +17.3 ps at SS and -3.7 ps at FF (4 endpoints, TNS -6.2 ps)

The flow's figures after routing agree with sign-off's below: +0.4 ps of setup at SS against +0.423 ps, and -3.7 ps of hold at FF on the same 4 endpoints.

Sign-off of ptu
---------------

``signoff run signoff/ptu.toml`` read **SIGNOFF FAIL**: 24 checks passed, ir, slack and electrical failed, and clocks and record were open. ir and the shift part of slack failed only because their rows in signoff/pending no longer had a miss under them (IR and shift setup are met). The pending rows were brought up to date after the run (commit 6eafbea), before the ECO level's sign-off and the release runs.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``close-4``
     - ``release-1.0``
   * - setup, func, SS / TT / FF
     - +1.7 / +174.8 / +218.6 ps
     - +0.4 / +188.7 / +244.7 ps
   * - setup, shift, SS / TT / FF
     - -1,038.4 / -76.7 ps / met
     - +776.1 / +794.7 / +803.6 ps
   * - hold, SS / TT / FF (both modes)
     - -12.1 / -5.6 / -5.2 ps
     - +17.3 / +8.3 / **-3.7 ps** (4 endpoints)
   * - clock-pin slew at TT
     - 123.7 ps, 436 pins
     - **93.5 ps, 3 pins**
   * - signal slew over 320 ps
     - none
     - **2 pins at SS** (367.0 ps at ``_48182_/A2``)
   * - clock skew, port skew (SS)
     - 65.5 ps, 34.4 ps
     - 42.3 ps, 24.5 ps
   * - ``clk`` insertion and skew (own check)
     - 347.5 ps, 68.6 ps
     - 316.4 ps, 48.7 ps
   * - ``axi_clk`` insertion and skew (own check)
     - 342.9 ps, 17.4 ps
     - 330.7 ps, 16.7 ps
   * - IR drop, VSS / VDD
     - 2.55% / 2.17%
     - 1.31% (9.1 mV) / 0.68%
   * - power (workload, TT)
     - 73.8 mW
     - 74.0 mW
   * - cells placed, SLVT share
     - 60,610, 8.4%
     - 60,264, 8.5%
   * - routing, DRC, LVS
     - pass after the repair fix
     - pass

The project's own checks all passed on ``ptu``: clock tree, floorplan, stage layout checks, gate models, scan shift (8 chains, 9,097 flops), reset X-check (9 control outputs known from cycle 20) and macro power.

The C7 aims of 335 ps of ``clk`` insertion and 65 ps of skew are met (316.4 ps and 48.7 ps). Clock-pin slew misses the 60 ps limit on 3 pins, against 436 in ``close-4``; the leaves of those pins were not analysed. The signal slew miss is new: one net at SS, not analysed.

Stages of ptu_eco
-----------------

``make eco`` ran on the ``ptu`` final database of this run, at commit 6eafbea.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis of the patched tree
     - the frozen flow's synthesis of the patched sources
   * - cones
     - 38 registers with changed next-state logic; their cones proved equal to the patched synthesis by ABC (fifth attempt); 206 cells added and 74 removed (280 of 60,284 placed cells, 0.46%), no spare taken, new cells 3.4 um from their places on average (33.9 um at most); 90 cells sized, 41 of them from the start database; new paths +3.8 ps at SS (placement estimate)
   * - route
     - every signal and clock net (61,544) routed again from new guides in 32 minutes on 8 threads, no violations
   * - repair
     - new paths -8.6 ps at SS after routing, and 4 endpoints outside the patch failing; 19 cells swapped to SLVT, leaving one endpoint at -1.2 ps (the flow's extraction)
   * - fill, final report, GDS
     - the frozen flow's stages

Incremental routing of the patch's nets alone was not used: on this layout the hold buffers of the ``ptu`` repair stage, routed among the other nets' wires, left 103 violations on 64 nets, and on close-4 the ECO's own patch route with spares left 215. ``ECO_ROUTE_ALL=0`` keeps it. The whole route moves old paths as well, which is why the repair stage also takes failing endpoints outside the patch.

Sign-off of ptu_eco
-------------------

``signoff run signoff/ptu_eco.toml`` read **SIGNOFF FAIL**: 24 checks passed, including frozen (ports, pins, pin order, outline), goals, equiv, rtl, routing, DRC, LVS and IR, and structure, crossings, slack, clocks, electrical and record failed. structure and crossings failed on two entries that the frozen level had gained during the closure and the ECO level's configuration lacked: the lockup latch under ``[[allow]]`` and the shift-mode reset ``[[crossing]]``. They were added afterwards (commit a62b903), and both checks passed in the level's release run. record failed because runs/signoff.csv had no row for the level yet.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``ptu``
     - ``ptu_eco``
   * - instances added, removed, resized, moved
     -
     - 214, 74, 60, 11 (0.59% of 60,404, goal under 3%)
   * - setup, func, SS / TT / FF
     - +0.4 / +188.7 / +244.7 ps
     - **-1.2** / +179.0 / +246.9 ps (1 endpoint at SS, ``u_timebase.stamp[0]`` to ``u_encoder3.time_group_zeros[5]``)
   * - setup, shift, SS / TT / FF
     - +776.1 / +794.7 / +803.6 ps
     - +774.6 / +793.7 / +803.0 ps
   * - hold, SS / TT / FF (both modes)
     - +17.3 / +8.3 / **-3.7 ps**
     - +7.2 / **-1.4** / **-10.6 ps** (4 endpoints at FF, worst ``scan_in[2]`` to the SI pin of ``u_regs.access_data[15]``)
   * - clock-pin slew at TT
     - **93.5 ps, 3 pins**
     - **64.6 ps, 1 pin**
   * - signal slew over 320 ps
     - **2 pins at SS**
     - **2 pins at SS (335.5 ps), 10 at FF (322.6 ps)**
   * - clock skew, port skew (SS)
     - 42.3 ps, 24.5 ps
     - 42.4 ps, 23.8 ps
   * - ``clk`` insertion and skew (own check)
     - 316.4 ps, 48.7 ps
     - 319.2 ps, 48.8 ps
   * - ``axi_clk`` insertion and skew (own check)
     - 330.7 ps, 16.7 ps
     - 332.6 ps, 15.8 ps
   * - IR drop, worst rail
     - 1.31%
     - 1.32%
   * - power (workload, TT)
     - 74.0 mW
     - 74.0 mW
   * - throughput, freeze latency (bench)
     - 4.0 records a cycle at 61.35 bits, 5 cycles
     - 4.0 records a cycle at 61.34 bits, 5 cycles
   * - synthesized cells, coverage, mutants
     - 53,863, 99.6% / 98.7%, 100% / 100%
     - 53,745, 99.6% / 98.7%, 100% / 100%

The own checks all passed on ``ptu_eco``: clock tree, floorplan, macros against the start database, gate models, scan shift (8 chains, 9,097 flops), reset X-check and macro power. ``make views`` built the views of both levels and read every one back without a failure.

The ECO's setup miss is on a path outside the patch that the whole route moved. Its hold misses are those of the start database, made worse by the new route, since the ECO has no hold repair after routing.

Release runs
------------

``signoff run --release`` fails every open item. Both levels read SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Passed
     - Failed
   * - ``ptu``
     - c0858dd
     - 26 checks
     - slack (hold at FF), clocks (clock-pin slew), electrical (signal slew)
   * - ``ptu_eco``
     - 95df5a2
     - 27 checks, structure and crossings among them
     - slack (setup at SS, hold at TT and FF), clocks (clock-pin slew), electrical (signal slew)

Each failed item has a row in signoff/pending with its figure and cause, under which a plain ``signoff run`` of either level would read OPEN; no such run was made. The design is not signed off.

Open after the release
----------------------

* ``ptu`` hold at FF (-3.7 ps, 4 endpoints): the hold buffers after routing need a route that works on this layout. Routing every net again from new guides, as the ECO level now does, routed clean there and is the next attempt; SRAM inputs would then need their own treatment (buffers at the driver, or more hold margin before routing).
* ``ptu`` clock-pin slew (3 pins) and signal slew (one net at SS): not analysed.
* ``ptu_eco``: setup at SS (-1.2 ps, one path outside the patch), hold at TT and FF, and the same slew nets. The ECO has no hold repair after its route.
* The five ``base_low`` register inputs that the cones stage found to differ between the layout's netlist and the frozen synthesis in its random simulation were not examined. Sign-off's equivalence of the final netlists to the synthesized netlist and to the RTL passed on both levels.

Not run or not checked: a new ``make signoff`` from a clean checkout of the release commit, and a plain sign-off of either level with the pending rows as they now stand (only the release runs, which fail every open item).
