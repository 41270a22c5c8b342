Flow timing against sign-off on pass-2
======================================

The flow times its own layout after every stage (``flow/check_layout.tcl``) and repairs setup and hold once, after the clock tree (``flow/post_cts.tcl``), in sessions that load the slow and the fast corner together. On ``pass-2`` its check after detailed routing read +25.0 ps of setup slack at SS where sign-off read -88.2 ps on the same layout, and its hold repair left ``scan_in[0]`` to the SI pin of ``u_capture0.data[7]`` at -18.1 ps (FF). Sign-off's 20 worst setup endpoints (func, SS) and its 20 worst hold endpoints (func, FF and SS) were timed in the flow's own session, on pass-2's final database (the one sign-off read) with the constraints of the same commit, and every path was compared with sign-off's reports.

Cause
-----

The flow never handed its parasitics to the timer. ``extract_parasitics`` keeps its result in the database, and OpenSTA sees none of it until a SPEF is read back. The check reads none, so every wire was timed as ideal. Its log, and ``report_parasitic_annotation`` added to the same session after the check's extraction::

    [INFO RCX-0045] Extract 61857 nets, 636168 rsegs, 636168 caps, 901431 ccs
    Found 61857 unannotated drivers.
    route timing, func, slow setup: worst slack 25.0 ps

On the worst setup path (``u_encoder2.field_time_used[1]`` to ``record_bytes[55]``) both sides apply the same derates (5% on cells and nets, early and late) and the same 25 ps of uncertainty. The difference lies in the wires and in the clock tree they load:

.. list-table::
   :header-rows: 1

   * - pass-2, SS, ps
     - Flow's check
     - Sign-off
   * - launch clock arrival, late
     - 167.7
     - 325.1
   * - capture clock arrival, early
     - 138.6
     - 282.6
   * - data path, clock pin to D
     - 626.8
     - 841.2
   * - of which net delay
     - 0.0
     - 76.5
   * - reconvergence credit
     - 8.7
     - 16.5
   * - library setup time
     - 23.9
     - 29.0
   * - slack
     - +136.9
     - -88.2

The flow's extraction itself is sound. The SPEF that it writes is byte for byte sign-off's ``SS.spef`` apart from the date line, and the cut resistances in the technology LEF (17.2, 11.8, 8.2 and 6.3 ohm) are the ones sign-off sets before it extracts. Rules, scaling, via resistance and coupling capacitance are therefore ruled out. The constraints are ruled out too. Sign-off read the same two committed files, and its ``effective.sdc`` has the same clocks, derates and uncertainties. The Liberty copies in which sign-off drops the clock gates' ``when`` conditions make no difference in func, since ``scan_en`` and ``test_mode`` were free there. The tree stage's ``set_wire_rc -clock`` acts on estimates only and plays no part after routing. The clock tree check (``scripts/check_clock_tree.tcl``) extracts a routed layout the same way when it is given no sign-off SPEF, so its insertion figures are then just as low.

Reading the SPEF back brought three smaller effects to light:

* A single ``read_spef`` without ``-corner`` left the fast corner's hold 6.5 ps off (-60.2 ps against -53.7 ps with one read per corner).
* The SDC picks each port delay's reference pin (the register nearest the mean clock arrival) when it is read. Read before the parasitics, it picked different registers from sign-off, which moved every port path by up to 5.2 ps.
* With both corners in one session, OpenSTA computes the source latency of the generated clock ``axi_clk`` once for both. At the divider's output it takes the early arrival of the fast corner (193.2 ps) and the late one of the slow corner (304.4 ps) at both corners, where one corner alone gives 261.4 and 304.4 ps (SS) or 193.2 and 223.8 ps (FF). At FF the capture clock of every path into ``axi_clk`` then arrives 80 ps late, and hold from ``scan_in[5]`` to ``u_axi_slave.read_address[14]`` reads -51.4 ps, where sign-off reads +29.4 ps. With the SDC read before the SPEF the same session reads -53.7 ps. The tree stage of pass-2 shows it too: after the hold repair, its session read -49.1 ps on this path and 86 endpoints below zero at FF, where the fast corner alone reads +5.4 ps at worst.

Fix
---

``flow/extraction.tcl`` defines ``extract_routed_parasitics``. It extracts with the flow's rules, reads the SPEF into each loaded corner, reads the SDC (again, if the caller has) so that the reference pins are chosen on extracted arrivals, reads the SPEF once more, and fails when more than 1% of the nets lack parasitics. On pass-2, 26 drivers stay unannotated, and none of them has a load. With the read left out, the check stops with ``extraction: 61857 nets have no parasitics``. For paths into and out of ``axi_clk`` the timing must come from one corner per session.

.. list-table:: pass-2 final layout, func
   :header-rows: 1

   * - Figure
     - Flow's check
     - ``extraction.tcl``, both corners
     - ``extraction.tcl``, one corner a session
     - Sign-off
   * - setup WNS, SS (ps)
     - +25.0
     - -88.2
     - -88.2
     - -88.2
   * - hold WNS, SS (ps)
     - -26.4
     - -18.8
     - -17.8
     - -17.8
   * - setup WNS, FF (ps)
     - +196.8
     - +27.0
     - +26.9
     - +26.9
   * - hold WNS, FF (ps)
     - -22.5
     - -51.4 (``axi_clk``)
     - -18.1
     - -18.1
   * - mean ``clk`` arrival at the registers, SS / FF (ps)
     - 153.6 / 98.1
     - 305.3 / 223.0
     - 305.3 / 223.0
     - 305.3 / 223.0
   * - mean ``axi_clk`` arrival, SS / FF (ps)
     - 139.9 / 126.5
     - 292.2 / 274.6
     - 326.3 / 234.2
     - 326.3 / 234.2
   * - largest difference from sign-off on the 60 endpoints (ps)
     - 237.5
     - 1.0
     - 0.1
     -

The arrivals in the sign-off column come from the flow's sessions with sign-off's parasitics, one corner a session, which equal sign-off's slacks on every endpoint compared. One call of ``extract_routed_parasitics`` takes about 90 s with one corner and 130 s with two, on 4 threads.

Estimates before routing
------------------------

``flow/layer_rc.tcl`` holds estimate settings fitted to sign-off's SS extraction of pass-2. Per micron of detailed route, the extraction gives these values on the signal nets, which carry 610 mm of wire:

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of signal wire
     - ohm/um
     - fF/um, ground and coupling
   * - M2
     - 16.3%
     - 30.8
     - 0.169
   * - M3
     - 39.2%
     - 31.7
     - 0.174
   * - M4
     - 13.4%
     - 18.4
     - 0.191
   * - M5
     - 20.8%
     - 19.0
     - 0.180
   * - M6
     - 6.0%
     - 12.0
     - 0.140
   * - M7
     - 4.4%
     - 12.5
     - 0.186

The clock nets (23 mm) have the same resistance and up to 12% less capacitance on M4 and M5. Vias add the rest of a net's resistance, which comes to 40.8 ohm per micron of signal wire, 25.1 of it in the wires. The global-route values are fitted to the length that the global routes put on each layer, and the placement values to the Steiner length of the same nets. One resistance per micron cannot serve short nets (50 to 90 ohm/um with their via stacks) and nets over 100 um (about 16) alike, so the placement resistances were set by timing at the tree stage. Against the extraction, on 4,000 signal nets and all 715 clock nets drawn from pass-2:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Total cap, signal / clock
     - Wire delay, signal / clock
     - Setup, 20 worst, SS: mean / largest error (ps)
     - Hold, 20 worst, FF: mean / largest error (ps)
     - Mean ``clk`` arrival, SS / FF (ps)
   * - placement, pass-2 settings
     - -5.5% / +3.3%
     - -34% / -33%
     - +32.9 / 60.6
     - +12.8 / 33.8
     - 295.9 / 212.3
   * - placement, ``layer_rc.tcl``
     - -0.2% / -0.2%
     - -18% / -28%
     - -0.6 / 47.3
     - +13.2 / 44.4
     - 305.8 / 222.1
   * - global route, pass-2 settings
     - +0.5% / +16.9%
     - -12% / +15%
     - -12.9 / 38.4
     - +9.8 / 55.3
     - 314.5 / 228.4
   * - global route, ``layer_rc.tcl``
     - -0.9% / +8.5%
     - -22% / -4%
     - +9.5 / 23.8
     - +7.3 / 22.4
     - 307.8 / 222.2

Wire delay is the timer's delay from driver to load at SS, summed over the loads of more than 1 ps. A positive timing error is optimistic. At global route the worst setup slack becomes -90.0 ps against sign-off's -88.2 ps (pass-2 settings: -115.8 ps). Hold stays 7 to 13 ps optimistic on average before routing, so the 10 ps hold margin covers the mean error but not single long nets.

Hold
----

The repair after the tree saw ``scan_in[0]`` to ``u_capture0.data[7]/SI`` at +12.9 ps (FF), above the 10 ps margin, and left it. The scan pins sit together near the south-east corner, and chain 0 starts at the south-west corner, so the port buffer (``scan_in_buffer_0``, from ``flow/scan_stitch.tcl``) drives 135 um of M2 along the bottom edge. No wire runs beside it, and the extraction gives it 0.066 fF/um, where the estimates assume 0.14 to 0.18:

.. list-table::
   :header-rows: 1

   * - FF, ps
     - Tree stage, placement estimate
     - Sign-off
   * - reference register arrival (input delay 0)
     - 194.3
     - 206.7
   * - buffer load (fF) / delay
     - 23.9 / 22.4
     - 9.6 / 17.3
   * - wire delay to SI / slew at SI
     - 38.2 / 129.7
     - 15.6 / 54.2
   * - capture clock arrival
     - 234.9
     - 246.0
   * - library hold time
     - -0.1
     - 4.3
   * - slack
     - +12.9
     - -18.1

With one corner loaded the tree stage reads +10.5 ps, so the choice of reference register accounts for 2.4 ps of this. Neither the buffer nor its net is ``dont_touch``, and the repair does buffer port nets (three hold buffers sit ahead of ``scan_in_buffer_5``). No repair runs after the tree on pass-2, so the estimate's 31 ps error reached sign-off unchanged. Only a repair on extracted parasitics can see such a net. ``u_reset_sync_core.stages[0]/SI`` (``scan_in[1]``, -1.7 ps) is the same case.

The 4,540 hold buffers of pass-2 were sorted by the endpoint of the worst hold path through each, timed one corner a session with sign-off's parasitics. A path needs its buffers when removing all of them would leave it below 0 ps at FF or SS. The estimate divides each path's shortfall by the mean delay of its buffers.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Buffers
     - On paths from ``clk`` to ``axi_clk``
     - On paths that need buffers
     - Buffers needed, estimate
   * - SRAM inputs
     - 74
     - 0
     - 64
     - 56
   * - port inputs (1,744 on ``trc*_data``)
     - 1,882
     - 24
     - 1,866
     - 1,571
   * - scan inputs (SI) from registers
     - 1,967
     - 366
     - 679
     - 421
   * - register to register, across leaves
     - 607
     - 333
     - 218
     - 146
   * - other (``axi_clk`` to ``axi_clk``)
     - 10
     - 0
     - 0
     - 0
   * - total
     - 4,540
     - 723
     - 2,827
     - 2,194

The SRAM and port buffers are needed. The capture registers of the transition ports stand at the west edge and are clocked 23 to 32 ps (FF) after the mean arrival that the ports' minimum delay of 0 counts from. About 2,350 buffers are surplus, most of them on scan and register paths. Of the 723 on paths from ``clk`` to ``axi_clk``, about 46 are needed, and the rest answer the 80 ps of mixed-corner latency. The others come from the placement estimate's hold error and the 10 ps margin.

Not checked
-----------

* No flow was rerun with these files. The figures come from timing sessions on pass-2's databases (``4_cts``, ``5_1_grt``, ``6_final``). The setup error at the tree stage was judged on the final netlist's 20 worst paths only.
* A session with one mode per corner (``define_scene -mode``) timed its fast scene as sign-off does but returned no paths for its slow scene, and was not pursued. Whether ``repair_timing`` works in such a session is unknown.
* The earlier run's 233 ps of flow insertion against 483 ps at sign-off fits the same cause (pass-2: 164.9 ps against 324.8 ps, latest register, SS) but was not reproduced.
* The count of needed hold buffers ignores the load that each buffer adds to its driver. The TT corner and the shift mode were not compared.
