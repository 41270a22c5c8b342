Setup ECO on the routed database
================================

The flow's own extraction read +25.0 ps of setup slack on the routed ``pass-2`` layout where sign-off read -88.2 ps, so the flow's last repair had stopped short. Three ECO rounds were tried on the routed database of ``pass-2`` (``5_route.odb``), each with sign-off's slow and fast extractions of that layout read by ``read_spef -corner``. Each ran on 8 threads in a separate work folder, and the final steps (fill, final report, GDS) then ran again on its result.

.. list-table::
   :header-rows: 1

   * - Round
     - What it did
     - Outcome
   * - ``eco-1``
     - resizer repair of slew, setup and hold (sizing, buffering, cloning, 98 hold buffers), incremental global route, detailed route of the 3,335 changed nets
     - setup -88.2 to -51.9 ps by the ECO's own timing. Detailed routing stopped with DRT-1231 (``u_packer.lane2_data[108]`` and ``u_packer.base[2]``: a pin without an access point), on cells next to moved ones.
   * - ``eco-2``
     - the resizer limited to threshold-voltage swaps, with no detailed route
     - the incremental global route took the wires off the 1,676 nets of the swapped cells, so sign-off's parasitics and LVS checks failed on open nets. Without the global router started, repair_timing stopped with a segmentation fault (``grt::GlobalRouter::addDirtyNet``).
   * - ``eco-3``
     - flow/eco.tcl: cells on the failing setup paths swapped to their SLVT twin by ``swapMaster`` alone, three rounds, footprints checked, hold not allowed to get worse
     - 3,131 cells swapped, routing untouched. Sign-off below.

Sign-off of ``eco-3``
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pass-2``
     - ``eco-3``
   * - setup, SS func
     - -88.2 ps, 5,001 endpoints, 92.4 ns in all
     - -78.1 ps, 3,121 endpoints, 53.8 ns in all
   * - worst setup path
     - ``u_encoder2.field_time_used[1]`` to ``record_bytes[55]``
     - ``scan_en`` to the SE pin of ``u_encoder3.u_field_gate.u_icg_copy_3``
   * - setup, TT func
     - -2.9 ps, 8 endpoints
     - -2.9 ps, 8 endpoints
   * - hold, worst
     - -18.1 ps at FF, 11 endpoints
     - -18.1 ps at FF, 11 endpoints
   * - signal slew over 320 ps
     - 70 to 75 pins
     - 69 to 75 pins

The whole sign-off run on the ``eco-3`` layout, with signoff/pending in place, read **SIGNOFF OPEN**: 26 checks passed, among them routing, parasitics, LVS, DRC, gatesim on the new netlist, IR and the record (within 2% of runs/signoff.csv), and slack, clocks and electrical stayed open on their listed items. The project's own checks gave the same results as on ``pass-2``.

The swaps bought 10 ps on the worst path and took 40% off the failing endpoints. What is left is led by ``scan_en``, which functional mode times from its port with a 417 ps budget, through the scan-enable buffer tree to the test-enable pins of the clock gate copies and to every SE pin. Swapping does not shorten that tree, and the encoder paths behind it need restructuring or a pipeline stage rather than faster cells.

The hand-run ECO described here (flow/eco.tcl, then run by ``make eco``) has since been replaced by the flow's own repair stage after detailed routing (flow/repair.tcl), which repairs slew, setup and hold against the flow's extraction, one corner a session, and routes every net of the block again (since run ``close-5``). ``make eco`` now names the functional ECO.

Not run: an ECO that adds buffers for hold and slew with a routed result (``eco-1`` stopped in detailed routing), and any repair of the ``scan_en`` tree.
