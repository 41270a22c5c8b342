First pass from placement to detailed routing
=============================================

Run ``backend-1`` took the placed database of ``place-d8`` (without scan chains, which were stitched and traced only in a separate session) through the clock tree, global routing and detailed routing, on 8 threads. It did not reach GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Slow setup WNS / TNS (ps)
     - Slow hold (ps)
     - Fast setup / hold (ps)
     - Other
   * - cts
     - 7.2 min
     - -115.0 / -145,113
     - -8.9
     - 33.0 / -54.7
     - 60,755 cells, 6.3% SLVT, 59% utilization, 4,328 hold buffers
   * - grt
     - 3.8 min
     - -203.9 / -270,972
     - -7.0
     - -75.2 / -54.2
     - overflow 0, wirelength 734,528 um
   * - detailed route
     - stopped after 62 min
     -
     -
     -
     - 21,509, 3,398, 2,694, 121, 19, then 12 violations for five iterations

Clock tree
----------

The project's own check (scripts/check_clock_tree.tcl, slow corner, placement parasitics, clock wires at M5) read:

::

    clk      sinks   8840  insertion  502.4 ps  skew  259.8 ps
    axi_clk  sinks    108  insertion  466.2 ps  skew   82.0 ps

All four figures are over their limits (350 ps, 420 ps through the divider, 80 ps). The far trace macros are not the cause: they are the earliest sinks (242.5 ps at ``u_trace_store.u_bank0_slice0``). The latest sinks are flops behind clock gates, reached through the port buffer, about five buffer levels, the gate, and three or four more levels. With the builder's latency balancing on, insertion was 494 ps and ``axi_clk`` reached 897 ps, because fifteen delay buffers were put ahead of the divider's gate. The own trunk of the plan was not tried, since it would not remove that depth. The next attempt must shorten the path through the clock gates: gate subtrees driven from the trunk's upper levels, and gated and free branches balanced by hand.

Routing
-------

All twelve violations left are M4 spacing between ``read_data[0]`` of a trace macro and the macro of the next bank directly above it. The trace macros of a column are stacked exactly 42.0 um apart, one macro height, so they touch. flow/macros.tcl must leave a vertical gap between stacked macros.

Setup repair after the tree stopped at -132 ps (``RSZ-0062 Unable to repair all setup violations``), and hold repair at -40.1 ps after 4,328 buffers (``RSZ-0064``), both driven by the 260 ps skew. The worst path at global routing is ``scan_en`` to the SE pins, a BUFx24 with a 343 ps slew driving 87 loads, left because global routing's repair was off for this pass.

Not run: fill, GDS, the final report, the sign-off command on a routed database, IR analysis.
