Release 1.1
===========

Release 1.1 is ``make signoff SIGNOFF_ARGS=--record`` on 12 threads in a fresh clone with an empty build folder (run ``release-1.1``), followed by ``signoff run --release`` on each level and ``make views``. The release commit is 450abbd. ``ptu`` reads SIGNOFF PASS in the run's sign-off and in its release run, and ``ptu_eco`` reads SIGNOFF PASS in both as well. Release 1.1 is signed off.

How the run went
----------------

The clone was made at commit b9c9475 and ``make signoff`` started there at 23:38. During the clock tree stage the clone was brought forward to 450abbd (``git pull --ff-only``), whose only changes are the removal of the ECO level's hold row from signoff/pending, a paragraph of the README and three sentences of the docs. No file that a flow stage, the ECO or a check reads changed, apart from signoff/pending, which only the sign-off runs read, and they all ran at 450abbd. ``make signoff`` went on without a stop: every stage ran once, in order, from synthesis to both levels' sign-off.

One slip touched the build while the ECO level was being built. At 02:19, after the ``ptu`` sign-off had ended (PASS), ``make views-ptu`` was started in the clone without ``FLOW_THREADS=12``. The thread count is part of each stage's content key, so make took the flow as out of date and began synthesis again in build/flow. It was stopped four minutes later, still in synthesis, but it had rewritten the stage keys and removed the synthesized netlist (1_synth.v), which the sign-off's size check reads; a first ``--release`` run of ``ptu``, started at the same moment, stopped on that and was discarded. Nothing that a later stage made was touched (the databases from floorplan to GDS, the final netlist, the SPEF). Synthesis was run again at 12 threads in a separate folder of the same clone: its database is byte-identical to the release run's own synthesized database (kept as ptu_synth.odb), and its netlist to the one that the stopped synthesis had rewritten. Its files were copied back, the keys recomputed at 12 threads and dated before the stages that they key, and make then found the flow up to date (with the same content as before, since none of their inputs had changed). The ``ptu`` release run and the views were made after that. The commits after 450abbd add only run records, the README's figures, runs/signoff.csv and the integration note's figures.

Stages of ptu
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (func; estimates before routing, extracted after, one corner a session)
   * - synthesis
     - 53,883 cells
   * - placement
     - 55,114 placed cells and 800 spare cells, WNS -30.5 ps, TNS -310.3 ps at SS
   * - clock tree, setup repair, hold repair at FF
     - 60,428 cells, SLVT 8.4%, setup -7.0 ps at SS, hold +25.0 ps at SS and +5.9 ps at FF
   * - global routing with setup repair
     - 60,434 cells, overflow 0, setup +0.6 ps at SS, hold +11.2 ps at SS and -10.9 ps at FF
   * - detailed routing
     - 31 minutes, 14.1 GB, no violations; setup -34.2 ps at SS (TNS -592.0 ps), hold +13.7 ps at SS and -7.7 ps at FF
   * - repair: SLVT swaps at SS
     - 102 cells in one round, setup -9.1 ps; one flop listed for a later clock
   * - repair: hold, slew and clock buffers, whole route
     - 338 hold buffers on 336 endpoints below 10 ps (none left), 8 slew buffers for one 100-load net (13 pins above 290 ps at FF), one clock buffer for ``u_encoder3.time_group_zeros[5]``; all 61,921 nets routed again in 33 minutes with no violation; a last round of swaps took 19 cells to SLVT, setup -1.0 to +3.6 ps at SS, hold +20.9 ps at SS
   * - repair: last pass
     - hold +7.2 ps at FF and +20.9 ps at SS, no endpoint below 5 ps and no pin above 290 ps, so no cell swapped and the database passed on unchanged
   * - fill, final report, GDS
     - 60,781 cells, SLVT 8.5%; setup +3.6 ps at SS and +244.9 ps at FF, hold +20.9 ps at SS and +7.2 ps at FF; 11 minutes from the repaired database to GDS

Every figure above equals the same stage of ``close-5``: through detailed routing that run was at 12 threads at commit 4cd1648, and from the repair stage on at commit 7801172, which had no last pass. The stages from synthesis to GDS took 2 hours 17 minutes.

Sign-off of ptu
---------------

``signoff run signoff/ptu.toml --record`` read **SIGNOFF PASS**: 28 checks passed; frozen, antenna, rebuilt, levels and faults were not applicable, and record wrote runs/signoff.csv. signoff/pending was empty. Every figure equals ``close-5``'s.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``release-1.0``
     - ``release-1.1``
   * - setup, func, SS / TT / FF
     - +0.4 / +188.7 / +244.7 ps
     - +3.6 / +182.4 / +244.9 ps
   * - setup, shift, SS / TT / FF
     - +776.1 / +794.7 / +803.6 ps
     - +772.4 / +792.5 / +802.2 ps
   * - hold, SS / TT / FF (both modes)
     - +17.3 / +8.3 / **-3.7 ps**
     - +20.9 / +14.2 / +7.2 ps
   * - clock-pin slew at TT
     - **93.5 ps, 3 pins over 60 ps**
     - 53.1 ps
   * - signal slew, worst
     - **367.0 ps at SS, 2 pins over 320 ps**
     - 272.6 ps at SS (``place12535/A``)
   * - clock skew, port skew (SS)
     - 42.3 ps, 24.5 ps
     - 56.3 ps, 32.1 ps
   * - ``clk`` insertion and skew (own check)
     - 316.4 ps, 48.7 ps
     - 333.5 ps, 60.7 ps (latest sink ``u_encoder3.time_group_zeros[5]``, the flop with the later clock)
   * - ``axi_clk`` insertion and skew (own check)
     - 330.7 ps, 16.7 ps
     - 333.0 ps, 16.7 ps
   * - IR drop, VDD / VSS
     - 0.68% / 1.31%
     - 1.10% (7.7 mV) / 0.79%
   * - power (workload, TT)
     - 74.0 mW
     - 74.2 mW
   * - synthesized, logic, placed cells; SLVT share
     - 53,863, 49,878, 60,264; 8.5%
     - 53,863, 49,878, 60,781; 8.5%
   * - throughput, freeze latency (bench)
     - 4.0 records a cycle at 61.35 bits, 5 cycles
     - 4.0 records a cycle at 61.35 bits, 5 cycles
   * - coverage (lines, branches), mutants (all, control)
     - 99.6%, 98.7%; 100%, 100%
     - 99.6%, 98.7%; 100%, 100%
   * - routing, DRC, LVS, equivalence
     - pass
     - pass

The project's own checks all passed on ``ptu``: clock tree, floorplan, stage layout checks, gate models, scan shift (8 chains, 9,097 flops, every compared bit matched), reset X-check (9 control outputs known in every cycle from 20) and macro power. The sign-off took 21 minutes and the own checks 8, beside the ECO level's build.

Stages of ptu_eco
-----------------

``make eco`` ran on the ``ptu`` final database of this run, beside the ``ptu`` sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis of the patched tree, cones
     - 38 registers rewired; 206 cells added, 74 removed, no spare taken; new cells 3.34 um from their places on average (33.58 um at most); the same plan as ``close-5``
   * - route
     - every net (62,060) routed again in 45 minutes, no violations; new paths +17.2 ps of setup and +71.2 ps of hold; 7 cells to SLVT
   * - repair: SLVT swaps at SS
     - setup +6.2 ps at SS before, no cell needed
   * - repair: hold buffers, whole route
     - hold +6.7 ps at FF before; 99 hold buffers on 99 endpoints below 10 ps; all 62,159 nets routed again in 32 minutes, no violations; a last round took 29 cells to SLVT, setup -19.2 to +1.8 ps at SS
   * - repair: last pass
     - hold +5.6 ps at FF and +17.9 ps at SS, no endpoint below 5 ps, so no cell swapped; 4 pins above the 290 ps slew target at SS (worst ``_89897_/A``, 308.7 ps), which the pass lists but does not buffer
   * - fill, final report, GDS
     - the frozen flow's stages

Sign-off of ptu_eco
-------------------

``signoff run signoff/ptu_eco.toml --record`` read **SIGNOFF PASS**: 29 checks passed, frozen and goals among them; antenna, rebuilt, levels and faults were not applicable, and record wrote the level's row of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``close-5``
     - ``release-1.1``
   * - instances added, removed, resized, moved
     - 0.80% of the placed instances
     - 312, 74, 76, 11 (0.78% of 61,019, goal under 3%)
   * - setup, func, SS / TT / FF
     - +5.3 / +179.4 / +248.6 ps
     - +1.8 / +178.8 / +248.3 ps (SS: ``u_timebase.stamp[5]`` to ``u_encoder0.time_group_zeros[5]``)
   * - setup, shift, SS / TT / FF
     - +775.9 / +794.6 / +803.5 ps
     - +775.5 / +794.3 / +803.4 ps
   * - hold, SS / TT / FF (both modes)
     - +22.0 / +14.6 / **-0.4 ps**
     - +17.9 / +14.1 / +5.6 ps (FF: ``u_capture2.data[13]`` to ``u_encoder2.last_transaction[13]``)
   * - clock-pin slew at TT; worst signal slew
     - 51.0 ps; 297.4 ps at SS
     - 51.8 ps; 308.7 ps at SS (``_89897_/A``)
   * - clock skew, port skew (SS)
     - 58.0 ps, 33.2 ps
     - 59.0 ps, 33.2 ps
   * - ``clk`` / ``axi_clk`` insertion and skew (own check)
     - 334.3 / 62.5 ps, 333.5 / 16.9 ps
     - 336.0 / 63.4 ps, 334.7 / 15.9 ps
   * - IR drop, VDD / VSS; power
     - 1.10% / 0.79%; 74.2 mW
     - 1.10% (7.7 mV) / 0.79%; 74.2 mW
   * - synthesized, logic, placed cells; SLVT share
     - 53,745, 49,749, 61,018; 8.6%
     - 53,745, 49,749, 61,019; 8.6%
   * - throughput, freeze latency; coverage; mutants
     - 4.0 at 61.34 bits, 5 cycles; 99.6% / 98.7%; 100% / 100%
     - 4.0 at 61.34 bits, 5 cycles; 99.6% / 98.7%; 100% / 100%

The own checks all passed on ``ptu_eco``: clock tree, floorplan, macros against the start database, gate models, scan shift (8 chains, 9,097 flops, every compared bit matched), reset X-check and macro power. The sign-off took 35 minutes beside the level's first release run. ``make signoff`` ended without an error 4 hours 54 minutes after it started, on a machine shared with the trials, CI and the release runs.

Release runs
------------

``signoff run --release`` fails every open item and compares the figures with runs/signoff.csv. Each run had an ``--out`` of its own in the same clone at 450abbd:

.. list-table::
   :header-rows: 1

   * - Level
     - When
     - Verdict
   * - ``ptu``
     - after the level's sign-off and own checks in ``make signoff`` had ended and its synthesized files had been restored (see above), beside the ECO level's build
     - **SIGNOFF PASS**, 29 checks passed, record among them
   * - ``ptu_eco``, first
     - beside the level's sign-off in ``make signoff``, before that sign-off had written the level's row of runs/signoff.csv
     - SIGNOFF FAIL on record alone: ``eco_changed_pct`` 0.775 against the 0.801 of ``close-5`` that the file still held; every other check passed
   * - ``ptu_eco``, second
     - after ``make signoff`` had ended
     - **SIGNOFF PASS**, 30 checks passed, record among them

The first ``ptu_eco`` release run was started early to fit the session and is recorded here; it compared against the previous run's row, which is what the record check is for. The second one is the level's release run.

Views
-----

``make views-ptu FLOW_THREADS=12`` built the views of ``ptu`` in 18 minutes on two threads beside the ECO level's build, and read every one back without a failure: GDS equal to the flow's, LEF and the three Liberty models against the database's ports (each model written in a session with one corner loaded), the netlist with each corner's SPEF, and each mode's SDC. ``make views-ptu_eco FLOW_THREADS=12`` then built and read back the ECO level's views in 24 minutes without a failure. The integration note's figures from the views (clock tree arcs, clock-to-output of ``freeze``, pin centres, the abstract's free strip, drivers without load) were read from the ``ptu`` views of this run.

Open after the release
----------------------

* Margins are thin at ``ptu``: setup +3.6 ps at SS (``u_timebase.stamp[5]`` to ``u_encoder0.time_group_zeros[5]``, a twin of the path that took the later clock) and hold +7.2 ps at FF. A parent that times the block flat may read hold 4 to 6 ps worse than the block alone; the views carry the block's own timing.
* The ECO level's whole route did not repeat ``close-5``'s exactly: on the same start database and patch, at the same thread count, its figures before the repair steps were +6.2 ps of setup at SS and +6.7 ps of hold at FF, against +7.4 and +5.2 ps in ``close-5``, and it took 45 minutes against 27 on a busier machine. The ``ptu`` stages, including the repair stage's whole route, repeated exactly. The cause was not examined.
* The views' 686 drivers without load were not examined one by one beyond the six that the check prints.
* The flow's content keys hold the thread count, so a target that reaches the flow (``make views``, ``make final``) must be given the build's ``FLOW_THREADS``; with another count it starts the flow again from synthesis. This is how the slip described above happened; the Makefile does not guard against it.
