Closure runs
============

The first whole pass (``pass-2``, then ``eco-3``) missed setup at the slow corner by 88.2 ps on 5,001 endpoints, hold at the fast corner by 18.1 ps on 11, the 320 ps slew limit on 70 to 75 pins and the 60 ps clock-pin slew limit on one pin, and left no margin on ``clk`` insertion (350.0 ps). Reading that pass gave twelve findings. This record gives the runs that followed and what each decided. Timing figures marked "extracted" come from the flow's own extraction after routing, which agrees with sign-off's within 1 ps on the 60 worst paths of ``pass-2`` (correlation.rst).

Findings and fixes
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Id
     - Cause
     - Fix
   * - C1
     - The flow's check after routing extracted parasitics but never read them back, so every wire was ideal. With both corners in one session, ``axi_clk`` took the slow corner's latency up to the divider at the fast corner.
     - flow/extraction.tcl reads the SPEF into each corner; placement and global-route estimates use flow/layer_rc.tcl, fitted to sign-off's extraction of ``pass-2``; hold is repaired in sessions with the fast corner alone (correlation.rst).
   * - C2
     - Repair after global routing was off.
     - On again, narrowed to setup, with the calibrated estimates.
   * - C3
     - The encoder's record stage, and three other groups of paths over 700 ps of data path at SS after global routing.
     - RTL: record length and whole decision a stage earlier, with four select copies; packer room tests, time counter and trace-store read select shortened (plan, Pipelines).
   * - C4
     - ``scan_en`` and ``test_mode`` were timed at speed in func.
     - func holds both at 0; shift holds ``test_mode`` at 1 and times ``scan_en`` at 200 MHz; the flow times func with ``scan_en`` free for hold.
   * - C5
     - The estimate gave ``scan_in[0]``'s 135 um isolated M2 wire 23.9 fF where the extraction has 9.6 fF, so the repair after the tree saw +12.9 ps and did nothing, and no hold repair ran after routing.
     - The repair stage after routing repairs hold at the fast corner against the extraction.
   * - C6
     - One net over the slew limit in ``pass-2`` and in ``close-2``, each a select of the packer buffered to 125 to 133 loads.
     - The repair stage repairs slew against the extraction; RTL: the packer's lane shifts take their selects from registered copies (plan, Pipelines).
   * - C7
     - ``clk`` insertion at the limit and one clock pin at 63.0 ps.
     - Leaf clusters within 45 um of half perimeter; trunk, branch and region nets at double spacing.
   * - C8
     - Six chains mixed ``clk`` and ``axi_clk`` flops.
     - The 108 ``axi_clk`` flops head one chain, with a lockup latch into its ``clk`` flops.
   * - C9
     - No spare gates.
     - 680 spare gates and 120 tie cells in the rule-lane region.
   * - C10
     - The die was 1.586:1.
     - 158.976 by 254.340 um (1.5999:1), 40,434 um2.
   * - C11
     - The setup ECO was a hand step.
     - ``make repair``, a flow stage between detailed routing and fill, part of ``make final``.
   * - C12
     - The model's whole-record and loss-marker timing after a drop.
     - Model brought to the specification; the overflow run compares its lossy sections with the model, which found a packer fault, fixed.

Runs
----

``close-1`` (the frozen RTL with the new constraints, outline and repair after global routing) and ``close-2`` (the RTL of C3) were taken to detailed routing with the platform's wire estimates and the old hold repair, as a check of the constraints and of the RTL change. ``close-2`` timed at -44.0 ps of setup at SS on 203 endpoints (extracted), against -88.2 ps on 5,001 for ``pass-2``, with every failing path in the packer's lane shift and the one slew net there. That led to the packer change of C6.

``close-3`` was the first run with every fix of C1 to C11. Its placement read -34.6 ps (WNS, func SS, calibrated estimate), the tree -16.2 ps and global routing +1.0 ps, with no overflow. Detailed routing stalled at 108 to 113 violations from its tenth to its twentieth iteration, all of type Rect Only on the trunk, branch and region nets, which were routed at double width: every routing layer of the platform is RECTONLY. The run was stopped, and those nets now have double spacing at default width. ``close-4`` is the same commit with that change and the packer change, restarted from the clock tree on the placement of the same inputs.

``close-4``
-----------

``close-4`` is ``make signoff`` on 8 threads in a fresh clone. Synthesis to placement ran on commit b381fe6. The clock tree change and three fixes to the repair stage followed while it ran, and the run went on from the first stage that each changed (the tree, then the repair stage), on the databases of the stages before them, whose inputs had not changed. Every figure below is from the final commit's scripts except synthesis to placement, whose inputs are the same.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (func; estimates before routing, extracted after, one corner a session)
   * - synthesis
     - 53,883 cells
   * - placement
     - 55,036 cells and 800 spare and tie cells, SLVT 8.4%, WNS -28.9 ps, TNS -175.4 ps
   * - clock tree, setup repair, hold repair at FF
     - 60,604 cells (3,925 hold buffers), setup -0.3 ps at SS, hold +13.4 ps at SS and +4.4 ps at FF
   * - global routing with setup repair
     - overflow 0, setup -0.0 ps at SS, hold +2.8 ps at SS and -2.8 ps at FF
   * - detailed routing
     - 30 minutes, 12.8 GB, no violations; setup -35.1 ps at SS (TNS -77.0 ps), hold -12.1 ps at SS and -5.2 ps at FF
   * - repair (SLVT swaps at SS)
     - 93 cells swapped in two rounds, setup +1.7 ps at SS; hold unchanged

Synthesis to placement ran at commit b381fe6, the clock tree to detailed routing at 5a32a16, and the repair stage, fill, GDS and sign-off at f00a94d. Sign-off then read **SIGNOFF FAIL**: 21 checks passed, and routing, IR, DRC, LVS, slack, electrical and record failed, with clocks open.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``pass-2``
     - ``close-4``
   * - setup, func, SS / TT / FF
     - -88.2 / -2.9 / +26.9 ps
     - +1.7 / +174.8 / +218.6 ps
   * - setup, shift, SS / TT
     - met
     - **-1,038.4 ps (1,949 endpoints) / -76.7 ps (134)**
   * - hold, worst, SS / TT / FF
     - -17.8 / -16.1 / -18.1 ps (``scan_in[0]`` to SI)
     - -12.1 / -5.6 / -5.2 ps (2 to 4 endpoints, ``lane3_data[129]`` to the SI pin of ``held_data[176]``)
   * - signal slew over 320 ps
     - 70 to 75 pins
     - none
   * - clock-pin slew at TT
     - 63.0 ps, 1 pin
     - **123.7 ps, 436 pins**
   * - clock skew, port skew (SS)
     - 45.5 ps, 25.9 ps
     - 65.5 ps, 34.4 ps
   * - ``clk`` insertion and skew (own check)
     - 350.0 ps, 51.3 ps
     - 347.5 ps, 68.6 ps
   * - ``axi_clk`` insertion and skew (own check)
     - 360.3 ps, 14.2 ps
     - 342.9 ps, 17.4 ps
   * - IR drop, worst rail
     - 1.35%
     - **2.55% (VSS, 17.9 mV)**
   * - power
     - 73.8 mW
     - 73.8 mW
   * - cells placed, hold buffers, SLVT share
     - 60,037, 4,540, 5.8%
     - 60,610, 3,925, 8.4%

What each miss came from:

* Routing (22,129 Min_Area and 6,463 corner-spacing items), DRC (18,481 V1 enclosures by M2 and others) and LVS (19 wires missing from the GDS): the repair stage extracted the routed database and then wrote it, and the extraction had dropped the routing's patches. The flow's own layout checks do not see patches and passed. The stage now writes its swaps into a fresh copy of its input.
* Shift setup: with ``scan_en``'s setup cut in the flow's mode, repair had left the scan-enable net a serial chain of BUFx5 of about 40 loads each, 3.8 ns long. The flow's mode now gives ``scan_en`` the 2.5 ns that shift leaves it.
* Clock-pin slew: the leaf balance had stepped leaves down to ICGx1 with 24 flops each. It now stops at ICGx3 and BUFx4.
* Hold: the repair at FF before routing left 2 to 4 endpoints whose clocks come from different leaves, and the repair stage after routing makes no hold buffers.
* IR: the worst point is at a quadrant buffer of the clock tree. The cause was not analysed.

With the fix (commit b0e589e), the repair stage, fill, final report and GDS of ``close-4`` ran again on the same routed database, with the same 93 swaps, and sign-off's routing, DRC and LVS checks passed on the result (``signoff run --only routing,drc,lvs,ir,clocks``). IR drop (2.55% on VSS) and clock-pin slew (123.7 ps on 436 pins) read as before, since neither depends on the patches.

Two trials of the repair stage on the routed ``close-2`` layout preceded this. The resizer (slew and setup repair with sizing and buffers, then detailed routing of the changed nets) read -44.0 ps and 61 slew pins before and +5.2 ps and none after its edits, but detailed routing then reported broken connectivity on about 7,000 nets that the edits had not touched and ended in a segmentation fault. The stage was narrowed to SLVT swaps, which keep footprint, pins and routing; on ``close-2`` they took setup from -44.0 to -28.7 ps with 472 swaps. The DRT-1231 handling of the resizer version was therefore never exercised.

Not checked in ``close-4``: the spare gates' use by the functional ECO, shift-mode hold across the lockup latch at FF by its own report (shift hold is covered by the sign-off's slack check, whose only misses are the two endpoints above), and the hold buffer classes of C1 on this layout.

After close-4
-------------

Three misses of ``close-4`` were taken up on its own databases before the next whole run.

**IR drop (run grid-1).** The worst VSS point (17.9 mV at ``clkbranch_1_1``, x = 87.6 um, y = 183.1 um) is at the east end of a row that stops at a trace macro's halo, with a drop that falls off along the rail towards the west (16.1 mV at x = 86.1 um). Such a rail is fed from one side only, up to the last M5 strap before the halo, and with straps every 10.8 um that strap can be almost 10.8 um away. The average drop over all VSS pins was 0.56 mV, so the miss is local. We took the close-4 final database, removed its grid (``pdngen -ripup``) and built it again from flow/pdn.tcl, once as it was and once with the core's M5 pitch at 5.4 um, and ran sign-off's IR check alone on each (``signoff run --only ir`` on a copy of the configuration that names the database).

.. list-table::
   :header-rows: 1

   * - Grid
     - VSS
     - VDD
   * - M5 every 10.8 um (as close-4)
     - 2.55%
     - 2.17%
   * - M5 every 5.4 um
     - 1.07%
     - 1.14%

The first row reproduces close-4's sign-off, so the rebuilt grid is the flow's. The M5 pitch is now 5.4 um (commit 44358b9). It takes twice the M5 tracks for supply, about 7% of them. Its effect on routing and timing is first seen in the release run.

**Hold (run hold-1).** At the tree the two worst endpoints of close-4 had +13.4 ps at SS and +4.4 ps at FF, and routing took 15 to 25 ps of that, so no repair before routing could have been sure of them. The capture side of the worst path runs through one of the ICGx1 leaves that the clock-pin slew miss came from (71.6 ps of slew, 39.1 ps of delay), which the leaf ladder no longer makes. The repair stage now also buffers hold after routing (commit 78e6489): it lists every endpoint below 5 ps at the fast and at the slow corner, each corner in a session of its own, and puts one to three BUFx2 before each pin, counted with 10 ps a buffer at FF and 25 ps at SS. A pin whose setup slack at SS is below 40 ps a buffer plus 10 ps is left and printed. The new cells are legalized with every other cell locked and all filler taken out, and only their nets and those of the cells beside them in the row are routed again. We ran the stage's hold part on close-4's setup-repaired database (4 threads) and timed the result with the stage's layout checks.

.. list-table::
   :header-rows: 1

   * - close-4 routed, func
     - before
     - after hold-1
   * - setup, SS
     - +1.7 ps
     - +1.7 ps
   * - hold, SS
     - -12.1 ps
     - +9.9 ps
   * - hold, FF
     - -5.2 ps
     - +5.0 ps
   * - endpoints buffered, buffers
     -
     - 51, 52
   * - nets routed again, time, violations
     -
     - 269, 23 minutes, 0
   * - antenna violations, layout checks
     -
     - 0, clean

Sign-off was not run on hold-1. An earlier trial stopped in legalization (DPL-0036) on 5 buffers that found no room in the filler cleared beside their pins, which is why all filler is taken out now.

**ECO route (runs eco-4a, eco-4b).** The ECO level's stages (make eco) ran on close-4's final database, 4 threads. With spare gates taken within 20 um of a new cell's place (eco-4a), the cones took 64 spares, all in the rule-lane region, and the route of 1,068 nets (547 of the patch, 521 of neighbouring cells) stopped after 64 iterations with 215 violations (Lef58EolKeepOut and shorts on M1 to M3, then V4 to V6 spacing), 68 of them on the spares' freed tie nets. Without spares (eco-4b), the patch had 205 new cells and routed 1,024 nets clean in 26 minutes. Its new paths read +28.6 ps of setup at SS and +62.1 ps of hold at FF after routing, so no cell was swapped. Spares are therefore not taken by default (commit de5c42a). Neither trial went on to fill, GDS or sign-off.

The cones stage also reported 13 of 9,161 register inputs and ports of the layout's netlist that differ from the frozen synthesis in its random simulation: the eight ``scan_out`` ports, whose chains the flow orders by place, and five ``base_low`` bits of the packer's lane 0. The second group was not examined.
