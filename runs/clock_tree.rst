Clock tree built by the project's own hooks
===========================================

The first backend run left the stock tree at 502 ps of insertion and 260 ps of skew on ``clk``. Its gates sat at the level of the flops, so every gated flop paid for a second tree behind its gate. The tree builder's work was replaced by the project's own tree in ``flow/clock_tree.tcl`` (tree) and ``flow/post_cts.tcl`` (balance and repair). The ``w`` runs started from an earlier placement of the same netlist, the ``n``, ``full`` and ``final2`` runs from the current placed database with scan chains. Each run's database is ``build/clocktree/RUN/results/asap7/ptu/base/4_1_cts.odb``. Every clock figure comes from ``scripts/check_clock_tree.tcl`` at the slow corner, with placement parasitics and clock wires at M5.

Before and after
----------------

``backend-1`` ran on an earlier placement without scan chains, so its repair figures compare only roughly. Setup and hold here are those of the repair session, with both corners loaded.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``backend-1``
     - ``final2``
   * - clk insertion / skew (ps)
     - 502.4 / 259.8
     - 338.9 / 47.6
   * - axi_clk insertion / skew (ps)
     - 466.2 / 82.0
     - 346.6 / 14.4
   * - slow setup WNS after repair (ps)
     - -115.0
     - -65.4
   * - hold WNS after repair (ps)
     - -54.7 (fast)
     - -42.5
   * - hold buffers
     - 4,328
     - 4,500
   * - cells, SLVT share
     - 60,755, 6.3%
     - 60,100, 6.0%
   * - clock tree step
     - 7.2 min on 8 threads
     - 6.6 min on 6 threads

Structure
---------

* A trunk of two SLVT ``BUFx16f`` runs from the clock pin east along the south edge and north to a ``BUFx24`` at the middle of the four quadrants.
* Each quadrant has one ``BUFx24``. It drives region buffers (``BUFx16f``, up to six taps each), which drive taps (``BUFx16f``, up to 12 leaves each). Every buffer sits at the middle of what it drives.
* A leaf drives one cluster of up to 24 flops, split at the median of the longer side until the box is under 60 um of half perimeter. A gated cluster gets its own copy of the gate (``ICGx5``, 426 copies of 84 gates). A free cluster gets a ``BUFx5``, whose delay follows the ``ICGx5`` within a few picoseconds from 10 to 50 fF. Each macro has a ``BUFx12f`` at its clock pin.
* The divider's gate (``ICGx8DC``) hangs on its region buffer, one stage ahead of the leaves. The ``axi_clk`` leaves are built the same way behind it.
* The tree builder is told to skip both clock roots (``set_cts_config -skip_nets``), so it adds nothing (CTS-0083).
* After the tree, leaves and taps whose sinks come early are stepped down to weaker cells, and leaves with the latest sinks up to stronger ones, for up to ten passes.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk insertion / skew (ps)
     - axi_clk insertion / skew (ps)
   * - ``backend-1`` (first backend run)
     - stock tree, ``-no_insertion_delay``
     - 502.4 / 259.8
     - 466.2 / 82.0
   * - ``w1``
     - H tree with a buffer at every branch, 16 taps, all LVT
     - 450.8 / 131.7
     - 471.8 / 15.4
   * - ``w2``
     - one buffer a quadrant, up to 32 taps on it
     - 441.0 / 126.9
     - 464.8 / 15.6
   * - ``w4``
     - region buffers between quadrant and taps
     - 400.0 / 81.8
     - 392.4 / 15.5
   * - ``w5``
     - trunk, branches and taps in SLVT
     - 351.7 / 72.5
     - 354.1 / 15.5
   * - ``w6``
     - at most six taps a region buffer
     - 342.9 / 66.0
     - 340.0 / 15.6
   * - ``w9``
     - clusters not cut at region edges, leaf balance
     - 342.4 / 67.3
     - 342.5 / 12.4
   * - ``n2``
     - later placement, balance of taps as well
     - 338.9 / 47.6
     - 346.7 / 14.5
   * - ``n5``, ``n6``, ``n7``
     - divider on the quadrant buffer, narrower band, second balance round
     - 348.3 to 350.4 / 57 to 59
     - 325.2 / 14.5
   * - ``final2``
     - ``n2`` with test enables from the nearest net, repair
     - 338.9 / 47.6
     - 346.6 / 14.4

The check on ``final2``:

::

    clk      sinks   8840  insertion  338.9 ps (limit 350)  skew   47.6 ps (limit 80)
    axi_clk  sinks    108  insertion  346.6 ps (limit 420)  skew   14.4 ps (limit 80)
    clock tree: within limits

With ``CLOCK_SKEW_LIMIT=40`` the same check failed (``FAIL: clk skew 47.6 ps is over 40 ps``).

Cause and fix, step by step
---------------------------

* A buffer at the slow corner costs 30 to 45 ps, and a net across a quadrant another 20 to 50 ps of wire at M5's resistance. A repeated ``BUFx16f`` line measured 0.53 ps/um. ``w1`` had eight stages from the pin, and ``w2`` had one net across each quadrant (its taps were reached between 242 and 313 ps).
* LVT buffers alone stopped at 400 ps (``w4``). In SLVT the same tree lost 48 ps. The tree has 146 SLVT cells, and the block stays at 6.0% SLVT.
* Leaves of one or two flops came 30 ps early and could not be slowed enough. Clusters of a quarter of the size or less are no longer split.
* Nets that the flow's hooks create must be marked as clock nets. The estimate applies the clock wire resistance only to those, and the first measurement of a buffered line ran at the signal resistance.
* A narrower balance band (25 ps) and a second round after legalization did not converge (``n5`` to ``n7``). Stronger leaf gates load their taps and delay their neighbours, and legalization moved resized cells enough to add up to 15 ps. The single round with a band of 40 ps was kept.

Repair after the tree
---------------------

The gate copies first hung on their gate's test enable net, which placement had buffered for one gate. Setup repair then started at -344 ps with 600 ps of slew at far copies (``full1``, stopped). Each copy now takes the nearest net of the test enable's buffer tree, and ``repair_design`` runs ahead of the timing repair. In the repair session (both corners loaded) setup ended at -65.4 ps and hold at -42.5 ps, with 4,500 hold buffers (RSZ-0032). The worst hold endpoint there is an ``axi_clk`` flop, and with each corner loaded alone hold was met:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS (ps)
     - Hold worst (ps)
   * - slow
     - -62.8 / -101,727
     - +24.3
   * - fast
     - met
     - +9.5

The worst setup endpoints are the test enable and enable pins of gate copies, whose clock arrives one leaf earlier than the flops. ``backend-1`` had -115.0 ps and 4,328 hold buffers, so the tree bought setup but no hold buffers. At the fast corner 1,567 scan inputs (``SI``) had less than the 10 ps hold margin before repair. Neighbours on a chain can sit on different leaves, whose arrivals differ by up to the 40 ps band. The step took 6.6 min on 6 threads and ended with 60,100 cells.

Not done
--------

* The tree was judged only on placement parasitics. Routing and extraction were not run on it.
* Shift mode was not timed.
* The gate copies change the netlist (511 clock gates in place of 85). Equivalence and the gate-level simulations were not run on it.
* Clock slew was not measured against a limit.
