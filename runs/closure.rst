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

**IR drop (run grid-1).** The worst VSS point (17.9 mV at ``clkbranch_1_1``, x = 87.6 um, y = 183.1 um) is at the east end of a row that stops at a trace macro's halo, with a drop that falls off along the rail towards the west (16.1 mV at x = 86.1 um). Such a rail is fed from one side only, up to the last M5 strap before the halo, and with straps every 10.8 um that strap can be almost 10.8 um away. The average drop over all VSS pins was 0.56 mV, so the miss is local. The grid of the close-4 final database was removed (``pdngen -ripup``) and built again from flow/pdn.tcl, once as it was and once with the core's M5 pitch at 5.4 um, and sign-off's IR check ran alone on each (``signoff run --only ir`` on a copy of the configuration that names the database).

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

**Hold (run hold-1).** At the tree the two worst endpoints of close-4 had +13.4 ps at SS and +4.4 ps at FF, and routing took 15 to 25 ps of that, so no repair before routing could have been sure of them. The capture side of the worst path runs through one of the ICGx1 leaves that the clock-pin slew miss came from (71.6 ps of slew, 39.1 ps of delay), which the leaf ladder no longer makes. The repair stage now also buffers hold after routing (commit 78e6489): it lists every endpoint below 5 ps at the fast and at the slow corner, each corner in a session of its own, and puts one to three BUFx2 before each pin, counted with 10 ps a buffer at FF and 25 ps at SS. A pin whose setup slack at SS is below 40 ps a buffer plus 10 ps is left and printed. The new cells are legalized with every other cell locked and all filler taken out, and only their nets and those of the cells beside them in the row are routed again. The stage's hold part ran on close-4's setup-repaired database (4 threads), and the stage's layout checks timed the result.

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

After release-1.0
-----------------

The release run left four misses at ``ptu``: hold at FF, clock-pin slew at TT, signal slew at SS, and no setup margin (+0.4 ps). Each was read on the release databases and sign-off reports, the flow was fixed, and the fixes were tried on copies of the release build before the next whole run.

**Clock-pin slew.** The three pins over 60 ps hang on one gate copy, ``u_packer.pack1[3].u_gate.u_icg_copy_1`` (ICGx8DC). Its net spans 108 um from top to bottom: five ``bytes`` flops sit near y = 159 um and the ``whole`` flop at y = 51.8 um, where its logic is. At SS the five near pins read 47.8 ps and ``whole`` 102.8 ps. The leaf splitter kept any part of six flops or fewer together, however wide, so that no leaf drives one or two flops. It now splits such a part when its box is wider than 90 um (half perimeter, commit d198482). In run ``leaf-1`` (the release build from the tree onward with that change, 8 threads) the tree had 488 gate copies against 481, and the own clock check on placement estimates read:

.. list-table::
   :header-rows: 1

   * - After the tree, estimated
     - release-1.0
     - leaf-1
   * - ``clk`` insertion
     - 350.7 ps
     - 350.1 ps
   * - ``clk`` skew
     - 47.0 ps
     - 44.0 ps
   * - latest ``clk`` sink
     - ``u_packer.pack1[3].whole``
     - ``u_trace_store.status_triggered``
   * - ``axi_clk`` insertion, skew
     - 362.8 ps, 18.0 ps
     - 362.7 ps, 18.0 ps

Placement estimates read about 35 ps more insertion than sign-off's parasitics (316.4 ps for ``release-1.0``), so the 350 ps bar is judged on the final layout only.

**Signal slew.** The SS miss is one net: ``_48179_`` (INVx1, RVT) drives a single pin, ``_48182_/A2``, 83 um below it (367.0 ps at the load). At FF the repair stage's own list read 66 pins above 290 ps on four nets, two of them wide nets of placement buffers with 100 and 83 loads (``net10909``, ``net12215``, up to 319.1 ps). Hold buffers after routing already change the netlist, so the same step now buffers slew too. A net with a pin above 290 ps at either corner gets a BUFx4f at its driver when it has four loads or fewer, and otherwise one BUFx4f for each group of up to 16 loads within 40 um.

**Hold.** All four FF endpoints under 0 ps were among the 17 below 5 ps that the repair stage had listed, three of them SRAM write-data inputs, which the stage left, and the buffers of the others were dropped when the partial route left 103 violations. The step now buffers SRAM inputs too, with the buffer at the net's driver so that the macro's pin channel gets no new cell, and routes every net again from new guides, as the ECO does. The target is now 10 ps, since the new route moves hold by a few picoseconds.

**Setup margin.** ``REPAIR_SETUP_MARGIN`` was passed to the stage and not used: swaps took only failing paths, so setup ended at +0.4 ps. The swaps now take every path below 5 ps, and run once more on the new route.

**Setup after the new clock leaves.** With the leaf change, detailed routing read -34.2 ps (TNS -592.0 ps) where ``release-1.0`` read -19.5 ps, in ``leaf-1`` (8 threads) and in a whole ``make signoff`` begun at commit 4cd1648 (12 threads) alike: the two builds agreed on every stage figure, so the thread count does not change the result. The swaps took 102 cells to SLVT and stopped at -9.1 ps on one endpoint, with every cell of its path already SLVT:

.. code-block:: text

   u_timebase.stamp[0] -> u_encoder3.time_group_zeros[5]/D   19 stages
   clock network delay (launch)      298.3
   data arrival time                1056.4
   clock network delay (capture)     250.0
   slack                              -9.1

The path loses 48 ps to skew between the two leaves. The flop's own paths have +274.1 ps of setup, and its data pins +120.1 ps (D) and +43.8 ps (SI) of hold at SS. The setup session now lists a flop whose data pin is below the margin by less than 20 ps and whose own paths are above 30 ps, and hold_eco.tcl puts one BUFx2 between its leaf and its clock pin. The data pins of such a flop are listed in both hold sessions whatever their slack, and the plan charges them with the buffer's delay. Two other ideas were tried and left. A larger drive for the slowest stage of each such path (AO21x1 to AO21x2 here) read -10.9 ps against -9.1 ps in a timing session with the change made in place, so it is off (``REPAIR_SIZE=0``). A 20 ps setup margin for the repair after global routing (run ``leaf-1``, global route again) raised the global route's worst slack only from +0.6 to +1.4 ps, on this same endpoint, and was not kept.

The new step ran on the release build's routed database (run ``hold-2``, 7 threads, hold target 5 ps), and the stage's layout checks and its lists timed the result.

.. list-table::
   :header-rows: 1

   * - release-1.0 routed, func, extracted
     - before
     - after hold-2
   * - setup, SS
     - -19.5 ps (+0.4 after swaps)
     - +5.1 after swaps, +1.6 after the new route
   * - hold, SS
     - +17.3 ps
     - +12.6 ps
   * - hold, FF
     - -3.7 ps
     - +0.8 ps
   * - pins above 290 ps, FF
     - 66
     - 0
   * - buffers
     -
     - 17 hold (7 at SRAM inputs), 18 slew
   * - nets routed, time, violations
     -
     - 61,439, 40 minutes, 0
   * - layout checks
     -
     - clean

Sign-off was not run on ``hold-2``. The flow's timing after routing has matched sign-off's on every figure compared so far (+0.4 and -3.7 ps on ``release-1.0`` at both).

**Two observations.** The cones stage listed five ``base_low`` flops of the packer's lane 0 as differing from the frozen synthesis. They are not in the layout at all: their outputs drive nothing (the RTL keeps them, but the parts they would select are always zero), and the floorplan's dead-logic sweep removed them ("Removed 5 unused instances"). cones.py counted a missing endpoint as different. It now accepts a missing register only when none of its outputs has a load, and stops on any other (seen to stop when a live register is deleted from a copy of the layout netlist); the release's ECO plan is unchanged by it. The views check read -202.9 ps of shift hold at SS where sign-off reads +17.3 ps. With ``test_mode`` held at 1, the installed OpenSTA disables the ASAP7 clock gate's unconditional CLK to GCLK arc on the divider's gate, and that arc alone carries the rise, so ``axi_clk`` launched with no source latency. The check now takes the case value off again in shift mode, cuts the gate's enable checks directly, and fails on a generated clock without rise latency (seen to fail on the release views when the case value is left on). It then reads +17.3 ps (commit 990dd5d).

Run close-5
-----------

``close-5`` is the whole flow with these fixes, to GDS and sign-off. A ``make signoff`` began at commit 4cd1648 from a fresh clone and an empty build folder (12 threads). Its stages through detailed routing read the same figures as ``leaf-1`` at 8 threads. When its repair stage stopped at -9.1 ps of setup, the run was stopped, the later clock of commit 7801172 was written and tried, and the build was taken up in a fresh clone of 7801172 from the repair stage on (``make final``, then the sign-off steps of ``make signoff`` with ``--record``). The stages through routing were not run again: their scripts, settings and sources are the same at both commits, except for flow.mk's repair recipe, which make counts as an input of every stage, so it was told (``-o``) to leave them. This run is therefore not one uninterrupted ``make signoff`` from a clean checkout of 7801172.

The repair stage listed 338 hold endpoints below 10 ps (336 buffered with 338 BUFx2, 7.7 ps worst at FF), 13 pins above 290 ps of slew at FF on one net (8 buffers for its 100 loads), and one flop for a later clock (``u_encoder3.time_group_zeros[5]``). It routed all 61,921 nets again in 26 minutes with no violation, and a last round of swaps took 19 cells to SLVT.

Sign-off of ``ptu`` read **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels and faults not applicable, record written), and every own check passed.

.. list-table::
   :header-rows: 1

   * - Sign-off, ``ptu``
     - release-1.0
     - close-5
   * - setup, func, SS / TT / FF
     - +0.4 / +188.7 / +244.7 ps
     - +3.6 / +182.4 / +244.9 ps
   * - hold, SS / TT / FF
     - +17.3 / +8.3 / -3.7 ps
     - +20.9 / +14.2 / +7.2 ps
   * - clock-pin slew, TT
     - 93.5 ps, 3 pins over 60 ps
     - 53.1 ps
   * - signal slew, worst
     - 367.0 ps at SS, 2 pins over 320 ps
     - 272.6 ps at SS
   * - ``clk`` insertion and skew (own check)
     - 316.4 ps, 48.7 ps
     - 333.5 ps, 60.7 ps
   * - clock skew, port skew (sign-off)
     - 42.3 ps, 24.5 ps
     - 56.3 ps, 32.1 ps
   * - IR drop, VDD / VSS
     - 0.68% / 1.31%
     - 1.10% / 0.79%
   * - placed cells, SLVT
     - 60,264, 8.5%
     - 60,781, 8.5%
   * - power, workload at TT
     - 74.0 mW
     - 74.2 mW

The worst setup path (+3.6 ps) runs from ``u_timebase.stamp[5]`` to ``u_encoder0.time_group_zeros[5]``, a twin of the path that the later clock took up. The worst hold at FF (+7.2 ps) is a scan input. The later clock costs skew: the own check reads 60.7 ps (C7 aims at 65 ps), and the flop is now the latest shift-mode port register at SS. Insertion rose by 17 ps to 333.5 ps (C7 aims at 335 ps); which sink sets it was not examined.

The ECO level ran on the ``close-5`` database in the same build: 206 new cells, every net routed again (62,060 nets, 27 minutes, clean), 7 swaps, then the repair steps. Its route read +7.4 ps of setup and +5.2 ps of hold at FF before them. They buffered 98 endpoints below 10 ps and routed every net again (62,158 nets, 27 minutes, clean), and 46 swaps took setup from +0.3 to +5.3 ps. Sign-off of ``ptu_eco`` read SIGNOFF FAIL on slack alone (28 checks passed): hold at FF is -0.4 ps on one endpoint, the write-data input ``wd_in[4]`` of ``u_trace_store.u_bank1_slice3.u_ram``. That pin was not in the stage's hold lists, so it read 10 ps or more before the last route, which took more than that from it. SRAM inputs end in the macros' pin channels, and their hold moves more with a new route than the 10 ps target allows for. A larger target for SRAM inputs, or a second hold pass after the route, is the next step; neither was tried. The ECO changed 0.80% of the placed instances (goal under 3%), clock-pin slew is 51.0 ps, the worst signal slew 297.4 ps at SS, and all its own checks passed.

Trials after close-5: last-1 and hold-3
---------------------------------------

Both trials start from the ``close-5`` ECO database after its repair steps (the one that signed off at -0.4 ps of hold at FF) and from the ``close-5`` ``ptu`` database, at 8 threads for the ECO and 4 for ``ptu``.

**Reading the miss.** The flow's own timing of the ECO database, one corner a session on the routed layout's extraction, reads -0.4 ps at FF on ``wd_in[4]`` of ``u_trace_store.u_bank1_slice3.u_ram``, the same as sign-off; on ``ptu`` it reads +7.2 ps, again the same. Two ECO endpoints are below 5 ps (the other is ``wd_in[4]`` of ``u_bank0_slice3`` at +4.0 ps), none of ``ptu``. Sign-off's path is ``u_packer.ring[1].data[196]`` (QN) through ``_68637_`` (OA222x2), ``_68639_`` (NAND2x1), the hold buffer ``hold15800`` (BUFx2) and ``place10708`` (BUFx6f, three SRAM pins), all four SLVT, into the macro, with 179 ps of setup at SS at the pin. The path needs no SLVT cell for setup and loses hold to them.

**last-1: buffers and a partial route after the whole route.** A last pass listed each corner again below 5 ps of hold and above 290 ps of slew, and hold_eco.tcl put 2 hold buffers and 1 slew buffer (``_89897_/A``, 297.4 ps at SS) in place and routed only the 17 nets that they and their neighbours touch. The detailed router stopped once on DRT-1231 (an SE pin without an access point), took the wires of 4 more nets off and ran again, and after 1,672 s still left 18 violations (14 shorts on M5, 3 on M2 and M3, one V4 cut spacing). The trial was stopped during the second attempt on the 11 nets of those violations. A partial route among the macros' pin channels was already the cause of the 103 violations of ``release-1.0``; it is not used.

**hold-3: RVT swaps.** The last pass now swaps the SLVT and LVT cells on the shortest path to each listed endpoint to their RVT twins, from the endpoint back, where every setup path through the cell keeps 40 ps at SS before the swap and 5 ps after it (flow/repair.tcl, ``hold_swap``). The twins share the footprint and the pins, so no wire moves. On the ECO database it swapped the four cells above (setup through them went from 74.0 to 27.4 ps at SS) and left none for setup. The flow then read +5.9 ps of hold at FF and 61 endpoints below 10 ps; both ``wd_in[4]`` pins left the list. On ``ptu`` the lists are empty and the database passes unchanged. The database went through fill, final report and GDS (``make eco-final``, with the repaired database kept) and the ECO level's whole sign-off.

.. list-table::
   :header-rows: 1

   * - Sign-off, ``ptu_eco``
     - close-5
     - hold-3
   * - setup, func, SS / TT / FF
     - +5.3 / +179.4 / +248.6 ps
     - +5.3 / +179.4 / +248.6 ps
   * - hold, SS / TT / FF
     - +22.0 / +14.6 / -0.4 ps
     - +22.0 / +14.6 / +5.9 ps
   * - worst hold at FF
     - ``u_bank1_slice3.u_ram/wd_in[4]``
     - ``u_packer.ring[0].data[205]`` to ``u_bank0_slice3.u_ram/wd_in[13]``
   * - clock-pin slew, TT; worst signal slew
     - 51.0 ps; 297.4 ps at SS
     - 51.0 ps; 297.4 ps at SS
   * - IR drop, VDD / VSS; power
     - 1.10% / 0.79%; 74.2 mW
     - 1.10% / 0.79%; 74.2 mW
   * - instances changed by the ECO
     - 0.80%
     - 0.80%
   * - verdict
     - SIGNOFF FAIL: slack (hold at FF)
     - SIGNOFF FAIL: slack, only the pending row that nothing fails under any more

The hold-3 sign-off passed 29 checks and failed only on the stale row ``ptu_eco:slack:hold/*`` in signoff/pending, which was then removed (commit 450abbd). The own checks on the hold-3 layout all passed (clock tree with ``clk`` at 334.3 ps and 62.5 ps, floorplan, macros against the start database, gate models, scan shift through 8 chains, reset X-check, macro power). hold-3 is a trial: its database was made by hand from the ``close-5`` build with the scripts of commit b9c9475, not by one ``make signoff``.

**A figure explained.** The ``clk`` insertion of 333.5 ps in ``close-5`` (17 ps above ``release-1.0``) is set by ``u_encoder3.time_group_zeros[5]``, the flop that the repair stage gave a later clock: the own check names it as the latest sink, and sign-off's shift-mode port skew names it too.
