Release 1.0
===========

Release 1.0 is ``make signoff`` on 8 threads in a fresh clone with an empty build folder (run ``release-1.0``), followed by ``signoff run --release`` on each level. The release commit is @RELEASE_COMMIT@.

How the run went
----------------

The run began at commit afec1c4. Synthesis to detailed routing ran once at that commit. The repair stage then failed twice and was fixed each time, and ``make signoff`` was started again in the same clone after each fix. It went on from the repair stage, since no input of the earlier stages had changed (their content keys held):

* At afec1c4 the hold buffers after routing (17 on 17 endpoints, 6 of them SRAM write-data inputs) left 347 router violations on the 92 nets that were routed again, most in the macros' pin channels. The stage now leaves macro inputs and, if a route still leaves violations, writes its input database unchanged (commit 9ecba09).
* At 9ecba09 the new macro-input test had a bracket short and stopped the stage before it changed anything. The plan part was run alone on the run's own database before the fix was committed (819deab).

Between the first and the second start the ECO scripts also changed (spares not taken by default, and one more route of the nets that the router's violations name, commit de5c42a). They are read by the ECO level alone. Every file that the ``ptu`` level's stages before repair read is the same at the release commit as at afec1c4.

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
