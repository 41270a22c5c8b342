Buckbean-PTU integration notes
==============================

The PTU is one flat hard block in ASAP7, clocked at 1.2 GHz on ``clk``, with an AXI4-Lite slave on a 600 MHz clock that it makes from ``clk``. It takes the four protocol engines' transition ports on its west edge and everything else on its south edge, and it is powered through its M9 straps. What the block does at its ports is given in the interface specification. This note gives what the chip needs to place, connect, time and test it, and how the hand-off views are built.

Figures marked with a run come from that run. The clock insertion and the clock-to-output of ``freeze`` in the timing models, the pin positions, the abstract's free strip, the drivers without load, the IR drop and the power are from the release run ``release-1.1`` (level ``ptu``). The supply straps are from ``release-1.0``, whose power grid is the same. The driving cell's share of an arc and the fast model written beside the slow corner are from trials on the views of the earlier run ``eco-3`` and were not repeated.

Outline and pins
----------------

The outline is fixed in the flow settings (``DIE_AREA`` and ``CORE_AREA``). The current settings give a die of 158.976 by 254.340 um with a core from (2.052, 2.160) to (156.924, 252.180) um. The LEF of a built level gives the size of that build. Every pin sits on the die edge, on a routing track, and no pin is on the north or east edge.

West edge, M4, pins 0.24 by 0.024 um:

.. list-table::
   :header-rows: 1

   * - Ports
     - Position
     - Order
     - Pitch
   * - ``trc0_valid``, ``trc0_data[111:0]``
     - first quarter of the core height from the south, centred in it
     - ``trc0_valid``, then ``trc0_data[0]`` to ``trc0_data[111]`` going north
     - 0.528 um
   * - ``trc1_*``
     - second quarter
     - as engine 0
     - 0.528 um
   * - ``trc2_*``
     - third quarter
     - as engine 0
     - 0.528 um
   * - ``trc3_*``
     - fourth quarter
     - as engine 0
     - 0.528 um

The pitch is the largest multiple of the 0.048 um M4 track that fits 113 pins into a quarter of the core height. Each engine's pins face its rule macro and capture registers, so the engines should be placed west of the block in the same order, engine 0 to the south.

South edge, M5, pins 0.024 by 0.24 um, from west to east:

.. list-table::
   :header-rows: 1

   * - Group
     - Position
     - Order
     - Pitch
   * - ``clk``
     - 0.5 um east of the core's west edge
     - alone
     -
   * - freeze and core inputs
     - from 4 um east of the core's west edge
     - ``freeze``, ``freeze_cause[0]`` to ``[7]``, ``time_sync``, ``axi_clk_phase``, ``rst_n``
     - 1.008 um
   * - AXI4-Lite
     - centred on the core's width
     - ``axi_rst_n``, ``axi_awaddr[0]`` to ``[15]``, ``axi_awvalid``, ``axi_awready``, ``axi_wdata[0]`` to ``[31]``, ``axi_wstrb[0]`` to ``[3]``, ``axi_wvalid``, ``axi_wready``, ``axi_bresp[0]`` to ``[1]``, ``axi_bvalid``, ``axi_bready``, ``axi_araddr[0]`` to ``[15]``, ``axi_arvalid``, ``axi_arready``, ``axi_rdata[0]`` to ``[31]``, ``axi_rresp[0]`` to ``[1]``, ``axi_rvalid``, ``axi_rready``
     - 0.384 um
   * - scan
     - ending 4 um west of the core's east edge
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - 1.008 um

In the ``release-1.1`` views the AXI group's pin centres run from x = 57.6 to 101.4 um and the scan group's from 135.8 to 152.9 um. The pins are placed by the floorplan's pin script, and the flow's floorplan check holds them to these edges and this order.

``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` are not read, and ``axi_bresp[0]`` and ``axi_rresp[0]`` are always 0 (interface specification, AXI4-Lite).

Clocks
------

``clk`` enters at the south-west corner, where the parent's clock spine ends, and the block's own tree runs from there. Its limits are 350 ps of insertion delay to every sink (420 ps through the divider) and 80 ps of skew at the slow corner. The timing models give the insertion from the ``clk`` pin as clock tree path arcs:

.. list-table::
   :header-rows: 1

   * - Corner
     - Shortest (rise, fall)
     - Longest (rise, fall)
   * - slow (SS, 0.63 V)
     - 239.4, 258.5 ps
     - 308.1, 327.9 ps
   * - typical (TT, 0.70 V)
     - 196.7, 211.0 ps
     - 249.3, 266.3 ps
   * - fast (FF, 0.77 V)
     - 174.0, 185.7 ps
     - 220.2, 238.2 ps

Run ``release-1.1``, level ``ptu``, without derate.

``axi_clk`` has no pin. The block registers ``axi_clk_phase`` in a flop without reset and uses it as the enable of the clock gate that makes ``axi_clk``. The chip's clock generator drives the pin high in the ``clk`` cycle that begins at each rising edge of its own 600 MHz clock, and low in the other. ``axi_clk`` then rises with every second ``clk`` edge, in phase with the parent's 600 MHz clock, and all AXI inputs are sampled and all AXI outputs change only at those edges (interface specification, Clocks). The SDC defines it as a clock generated from ``clk`` with edges 1, 2 and 5 on the gate's output. It keeps running through either reset. With ``test_mode`` high the gate is open and ``axi_clk`` follows every ``clk`` edge.

The parent drives the AXI pins from its 600 MHz clock. The timing models refer the AXI arcs to ``clk``, because a model can hold arcs only to a clock pin (see Views). Paths between the parent's 600 MHz registers and the AXI pins therefore take two ``clk`` cycles, and the parent gives them a setup multicycle of 2 and a hold multicycle of 1 against ``clk``. No clock of the block is asynchronous to another.

Resets
------

Both reset pins are asynchronous and active low, and each reaches only the first flop of its own synchronizer. Every register behind them has a synchronous reset, so ``clk`` must run, and ``axi_clk_phase`` must toggle, for the whole of a reset.

.. list-table::
   :header-rows: 1

   * - Pin
     - Synchronizer
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - four flops on ``clk``
     - 16 ``clk`` cycles
     - every register of the core
   * - ``axi_rst_n``
     - two flops on ``axi_clk``
     - 16 ``clk`` cycles (8 ``axi_clk`` cycles)
     - the AXI slave and the request and response registers beside it

The resets may be applied alone, together and in any order, and each domain leaves reset on its own (interface specification, Resets). The slave accepts an address only once both are out of reset, and the first access offered in the first ``axi_clk`` cycle after both end completes normally. A core reset alone drops the AXI READY signals before the core is cleared and answers a pending access with SLVERR. An AXI reset alone leaves tracing, checking and ``freeze`` running. Neither reset clears the SRAMs.

The route from each reset pin to its first flop is held within one ``clk`` cycle (833 ps), and it has no hold requirement.

Port budgets
------------

Each budget is the part of the cycle that the parent takes, given as an input or output delay against the mean arrival of the clock at the block's registers, not at the ``clk`` pin. The minimum delay is 0 on every port. The SDC assumes a ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output, 25 ps of setup and 8 ps of hold uncertainty, and 5% OCV (10% on the SRAM).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Shift mode (5,000 ps)
   * - ``trcN_valid``, ``trcN_data``
     - ``clk``
     - input 333 ps
     - input 2,500 ps
   * - ``time_sync``, ``axi_clk_phase``
     - ``clk``
     - input 417 ps
     - input 2,500 ps
   * - ``freeze``, ``freeze_cause``
     - ``clk``
     - output 458 ps
     - output 2,500 ps
   * - AXI inputs
     - ``axi_clk``
     - input 750 ps of 1,666
     - input 2,500 ps
   * - AXI outputs
     - ``axi_clk``
     - output 750 ps of 1,666
     - output 2,500 ps
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - input and output 417 ps
     - input and output 2,500 ps
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - held at 0
     - ``test_mode`` held at 1, ``scan_en`` input 2,500 ps
   * - ``rst_n``, ``axi_rst_n``
     - none
     - 833 ps from the pin to the first flop
     - as functional

In shift mode ``axi_clk`` follows ``clk`` (divided by 1), so both clocks run at 200 MHz.

Freeze and cause
----------------

For a transition on port N in cycle n, ``freeze`` and ``freeze_cause`` are registered together at edge n+5 and are high and valid in cycle n+5, against the limit of six cycles (interface specification, Pipeline timing). Both come from flops, so the hub's freeze controller can sample them directly. ``freeze_cause`` is 0 while ``freeze`` is low.

.. list-table::
   :header-rows: 1

   * - Cause
     - Meaning
   * - entry's cause code
     - violation of class 0 or 1 (state after, outgoing message), or a count above its maximum (class 2), on a rule-table entry with freeze enabled
   * - 0xC0 + port
     - grant conflict (class 3) on that port
   * - 0xC4 + port
     - ack count unequal to the sharer count on an exclusive grant (class 2) on that port (interface specification, Ack count check)

``freeze`` and its cause stay until software writes 1 to TRIGGER_STATUS.FROZEN or the core is reset. A trigger while frozen is ignored, and a trigger in the cycle of the clear wins (interface specification, Trigger and freeze).

The output budget leaves the hub 458 ps from the block's pin to its capturing flop. The models give the clock-to-output from the ``clk`` pin, which includes the block's clock insertion. For ``freeze`` at a 10 fF load it is 478.9 ps rising (461.3 ps falling) at the slow corner, 359.6 ps (353.9 ps) at typical and 294.4 ps (293.8 ps) at fast, run ``release-1.1``.

Routing layers and power
------------------------

Signals inside the block are routed on M2 to M7, and M8 and M9 carry only power. The abstract blocks M1 to M9 from the block's south-west corner to the north-east corner of its metal, which leaves a strip free along the east edge (2.05 um) and the north edge (1.69 um) in the ``release-1.1`` views. The parent routes no signal across the block.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Job
   * - M1, M2
     - 0.018 um
     - every row edge
     - rails, VDD and VSS alternating
   * - M5
     - 0.12 um
     - 5.4 um
     - straps down to the rails, and over each macro at 5.4 um to its M4 supply bars
   * - M6
     - 0.288 um
     - 5.4 um
     - straps
   * - M7
     - 0.544 um
     - 10.8 um
     - straps
   * - M8
     - 1.6 um
     - 10.8 um
     - straps
   * - M9
     - 1.6 um
     - 21.6 um, offset 4.0 um from the core's west edge
     - straps, the block's supply pins

The supply pins are the M9 straps, which run north and south over the core's height. In the ``release-1.0`` build there are 7 VSS straps and 7 VDD straps, alternating, VSS first at x = 5.3 um. The parent joins them from above through V9, or with M9 of its own where it meets them. The block's static IR drop is 1.10% (7.7 mV) on VDD and 0.79% on VSS with every M9 strap held at the supply (run ``release-1.1``, an estimate because the macro power comes from the SRAM's Liberty). That figure is from before power revision C. The revision's IR figure counts ``power.macro_mw`` on all twenty macros, so the rule macros in the west strip count about half as much again as before, and the drop near them can be higher than in release 1.1 although the block's power is lower. The parent's drop to the straps adds to it, and the limit of 2.5% a rail is shared between the two levels.

Scan
----

Every flop except the divider's phase flop is on one of eight chains from ``scan_in[i]`` to ``scan_out[i]``, stitched by placement and, after the clock tree, ordered so that the flops of one clock leaf follow one another. ASAP7's scan flop has only a QN output, so each chain inverts at every flop. For shift, ``test_mode`` and ``scan_en`` are held at 1, every clock gate is open, and both clock domains shift on ``clk`` at 200 MHz. In functional operation both are held at 0 (interface specification, Test mode).

The flops on ``axi_clk`` head one chain and are followed by a lockup latch, so that a chain changes clock domain at most once. The shift-mode SDC times the hold margin between the two trees.

The SRAMs are on no chain and are not bypassed. During shift they are clocked, since ``test_mode`` opens their clock gates, and their chip and write enables follow flops that are shifting, so the rule tables and the trace lines are undefined after a scan test. After a scan test, both resets must be applied and software must load every rule table again before it enables checking. The interface specification states this rule in its Test mode section. Neither reset clears the tables (Resets in the same specification).

SRAM model and macro power
--------------------------

``fakeram_256x64`` has a typical Liberty only, and every corner reads it, in sign-off and in the views. The SDC gives its cells twice the OCV derate of the standard cells (0.90 early, 1.10 late). Timing figures of paths through a macro rest on this model and are estimates.

Each macro is clocked through a clock gate of its own, which opens only in cycles in which the macro may be read or written (plan, Memory clocks). The Liberty charges 1.345 pJ on every rising and every falling clock edge at the macro's pin, whatever ``ce_in`` and ``we_in`` are, and 0.13 mW of leakage. In the model a macro's power therefore follows the edges that its gate lets through, up to 3.358 mW for a macro clocked every cycle (run ``pass-2``). Over the whole workload run, most of which loads rule tables and reads the trace, a rule table is clocked in about 1% of the cycles and a trace macro in 3 to 5% (plan, Workload power). In traffic alone a rule table is clocked in every cycle and a trace macro in about a fifth of them.

Two power figures are given for the block, both from one sign-off run at the typical corner with the testbench's workload activity:

.. list-table::
   :header-rows: 1

   * - Figure
     - What it counts
     - Use
   * - sign-off's ``power_mw``
     - the Liberty power of every cell and macro, and ``power.macro_mw`` on top for each of the twenty macros
     - basis of the static IR drop
   * - workload power on Liberty alone
     - ``power_mw`` less twenty times ``power.macro_mw``
     - the block's power at the workload

For IR the plan counts at least 2.5 mW for a trace macro and 1.5 mW for a rule macro (plan, Power). A gated trace macro falls short of its figure on the Liberty alone, so ``power.macro_mw`` is set for the least active trace macro at the workload to count 2.5 mW. The configuration adds it to every instance of the one master, and each rule macro then counts well above its 1.5 mW, so the IR drop is pessimistic.

In run ``rev4-4`` (revision 4, not signed off) the two figures are 57.06 mW and 11.07 mW, with ``power.macro_mw`` at 2.3 mW. The least active trace macro, ``u_trace_store.u_bank1_slice0.u_ram``, has 0.233 mW from its Liberty and counts 2.533 mW. The static IR drop from the same run is 1.13% on VDD (7.89 mV) and 1.16% on VSS (8.09 mV), which is pessimistic for the rule macros. The figures of release 3.0 are in runs/release-3.0.rst.

The macro model leaves out what a real memory does:

* Its Liberty has typical data only, and every corner reads it.
* It charges the same energy for an edge with ``ce_in`` low as for a read or a write. A real memory's power on such an idle edge, and with its clock gated, is not this, so the saving of the gates is a saving on this model and not a figure for a real memory. The parent should take the macro power from the memory that it will build with.

The IR drop under Routing layers and power and the block's power of 74.2 mW (run ``release-1.1``, typical corner, with the testbench's activity) are of the design before the macro clocks were gated, when every macro was clocked every cycle and counted its Liberty power alone. They are estimates.

Views
-----

``make views`` writes the hand-off views of the level ``ptu`` from its final database into build/views/ptu/, and then reads every view back. It builds them from the flow's final database (``build/flow``) and first brings the flow up to date. ``make views-ptu`` builds the one level, and asking for a level whose database is missing stops make with an error. ``make views-check-ptu`` runs the checks alone on the views as they stand. The database and GDS of a level can be named on the command line (``VIEWS_ODB_ptu``, ``VIEWS_GDS_ptu``), and ``VIEWS_BUILD`` moves the output.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ptu.gds
     - the flow's final GDS, copied
   * - ptu.lef
     - abstract from ``write_abstract_lef``: outline, the signal pins, the M9 supply pins, M1 to M9 blocked
   * - ptu_slow.lib, ptu_typical.lib, ptu_fast.lib
     - timing models from ``write_timing_model`` with the platform's SS, TT and FF libraries, functional mode
   * - ptu.v
     - final netlist from ``write_verilog``, without filler, decap and tap cells and without supply connections
   * - ptu_slow.spef, ptu_typical.spef, ptu_fast.spef
     - extracted parasitics of the final layout
   * - ptu_func.sdc, ptu_shift.sdc
     - the block's SDC evaluated in each mode and written back

Each timing model is written in an openroad session of its own, with that corner's libraries alone loaded. With several corners loaded, the fast model gets the slow corner's clock-to-output. In the ``eco-3`` build a fast model written beside the slow corner gave ``freeze`` 528.7 ps at 10 fF against 336.8 ps when written alone.

The models differ from the block's SDC in four ways:

* ``set_driving_cell`` is left out, because the model would add the port driver's delay to every arc (9.5 ps on ``freeze`` at the slow corner in the ``eco-3`` build).
* ``axi_clk`` is removed, so that ``clk`` reaches the AXI registers through the divider's gate and the AXI arcs refer to the ``clk`` pin. A model holds arcs only to clocks defined at a pin, and with ``axi_clk`` in place the AXI pins had none.
* The models carry no derate, since ``write_timing_model`` sets the SDC's derates aside. The parent applies its own OCV to them.
* Functional mode holds ``scan_en`` and ``test_mode`` at 0, so they have no arcs. Scan shift at the chip is timed on the netlist, its SPEF and ptu_shift.sdc.

Note that the installed OpenSTA loses ``axi_clk``'s rising edge when ptu_shift.sdc is read as it stands. The ASAP7 clock gate carries the rise only on its unconditional CLK to GCLK arc, and with ``test_mode`` held at 1 the timer disables that arc on the divider's gate. ``axi_clk`` then launches with no source latency, and every path from it into ``clk`` reads about 200 ps of false hold miss (-202.9 ps at the slow corner on the ``release-1.0`` views, where the sign-off command reads +17.3 ps). The views check therefore takes the case value off ``test_mode`` again in shift mode, cuts the divider gate's enable checks directly, and fails if a generated clock's rise has no source latency. In power revision C the twenty macro clock gates also take ``test_mode`` as their test enable, so with ``test_mode`` held at 1 the same arc is disabled on each of them and every macro clock pin loses its rising edge. Taking the case value off ``test_mode`` restores those edges too. A parent that times the block flat in shift mode needs the same handling.

The supplies appear in the models as two input pins without arcs, as ``write_timing_model`` writes them.

The platform's extraction rules hold one process corner, so the three SPEF files are one extraction with the same settings as sign-off's, under each corner's name. Each mode's SDC is written at the slow corner on the extracted layout. Its port delays name the register nearest the clock's mean arrival as reference pin, as the committed SDC chooses it.

The checks fail the target on any of these:

* the GDS differs from the flow's;
* the LEF lacks a port, has a pin that the design lacks or of another direction, differs from the die in size, or has a supply pin off M9;
* a model does not read, lacks a port or has one of another direction, gives ``clk`` no clock tree path, or leaves an input without a setup arc to ``clk`` or an output without an arc from ``clk`` (apart from the ports that functional mode holds constant or leaves unread);
* an output's clock-to-output at 10 fF does not fall by at least 5% from slow to typical and again from typical to fast;
* the netlist does not link against the slow libraries, or differs from the database in ports or in instances;
* a SPEF leaves a net with a load unannotated;
* an SDC gives a warning when it is read back onto the netlist.

The checks were seen to fail on a fast model written with both corners loaded (112 output edges not falling) and on a Liberty file cut short (STA-0164, syntax error). Drivers without a load are listed by the views check, not failed, and it prints only the first six. The ``release-1.1`` views have 686 at each corner.

Drivers without load
~~~~~~~~~~~~~~~~~~~~

A driver without load is an output pin or an input port whose net has no load, or which has no net. scripts/unloaded_drivers.tcl sorts each one on a final database into a class by query and fails on any that fits no class. It is one of the own checks of scripts/own_checks.sh, which ``make signoff`` runs on both levels. The check was added after run ``release-1.1`` and run on that run's final databases (build/flow/results/asap7/ptu/base/6_final.odb and build/eco/flow/results/asap7/ptu/base/6_final.odb), where it finds the same 686 drivers at both levels as the views check finds in their SPEF (runs/unloaded_drivers.rst):

.. list-table::
   :header-rows: 1

   * - Class
     - ``ptu``
     - ``ptu_eco``
     - Why it has no load
   * - spare gate outputs (``spare_port*``)
     - 680
     - 680
     - The ECO's spare bank in the rule-lane region has its inputs tied low and its outputs open. The ECO took no spare.
   * - spare tie outputs (``spare_tie_port*``)
     - 0
     - 0
     - Each of the 120 TIELO cells drives the inputs of its spares. A tie loses its load only when a change takes every spare on it.
   * - unread address ports
     - 4
     - 4
     - ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` are not read (see Outline and pins).
   * - placement buffers cut off by the scan stitch
     - 2
     - 2
     - ``place12467`` and ``place12481``, each a BUFx2 on the QN net of a packer flop (``u_packer.lane3_data[29]`` and ``[21]``) and placed beside it.
   * - any other
     - 0
     - 0
     - none

The two placement buffers are left over from global placement. Until the chains are stitched, each scan flop's SI pin is on the flop's own QN net. Timing-driven global placement buffers those nets, and for these two flops, whose functional loads lie about 150 um to the south, it put a BUFx3 towards the loads and a BUFx2 beside the flop whose only load was the flop's own SI pin. The stitch then moved each SI pin to its chain, so the BUFx2 drives nothing. Run ``stitch-1``, the global placement step again from the ``release-1.1`` floorplan database and stopped before the stitch, made the same two buffers with each driving only that SI pin, and no other placement buffer with SI pins as its only loads. The buffers load the QN nets by one input pin each and are kept, because the frozen layouts are not changed. The script puts a buffer in this class only when it is a ``place*`` buffer on a scan flop's QN net and within 5 um of that flop.

Base revision B adds two classes. The spare grid's gate outputs (``spare_grid*``) are open like the bank's, and its tie outputs join the bank's in the tie class. Each bit of the revision field keeps the tie that its flop's D is not on, with its output open, so exactly eight revision ties are expected, one a bit. A bit with both ties open is in no known class and fails the check, because its flop's D has left the pair. On the placed database of run ``revb-check`` (run record, Floorplan check of base revision B) the classes hold 680 bank outputs, 410 grid outputs, 8 revision ties, the 4 address ports and 1 placement buffer cut off by the stitch. No final database of base revision B has been checked yet.

The flow's extraction prints the same 686 as nets without parasitics. The 120 that its message counts "at spare gates" are the tie cells' outputs, which are routed and annotated, not drivers without load.

A level takes about 7.5 minutes on two threads: 10 s for the LEF and netlist, 30 s for the extraction, 55 to 65 s for each model, 45 to 55 s for each SDC, and 2 minutes for the checks.

Revision 4 and the earlier levels
---------------------------------

The block is built as revision 4 (PTU_ID 0x50545504), laid out whole by the flow from rtl/ as the level ``ptu``. It holds the ack count check of revision 2, the ACK_EXEMPT bit of revision 3 and the trace path of revision 4 (interface specification, Revisions). Release 3.0 (commit 825f678) made revisions 2 and 3 as an ECO level and a metal-only revision of its own frozen database, as the two sections below describe. Their scripts and patches stay in eco/ and meco/, but this tree's make does not use them, since their patches are already part of rtl/. They build at commit 825f678.

ECO level
---------

``ptu_eco`` is the frozen block with one invariant added: on an exclusive grant the ack count must equal the sharer count of the same record. The check is made in the rule-check pipeline at edge n+3, with the rule entry's other checks, on the same records (those of a port whose CHECK_ENABLE bit was set at capture). A failure is a class 2 violation. It counts and triggers as the other class 2 violations do, and gives the cause code 0xC4 + port unless the record also breaks a class 0 or class 1 rule, in which case the entry's own code is given (interface specification, Ack count check). The port-to-``freeze`` latency is unchanged at 5 cycles.

For the parent the differences are these:

* ``freeze_cause`` can read 0xC4 to 0xC7, and rule entries must not use 0xC0 to 0xC7.
* PTU_ID reads 0x50545502 (0x50545501 on ``ptu``).
* The outline, the pins and their order, the macro places and the supply pins are those of ``ptu``. The ``[frozen]`` table of signoff/ptu_eco.toml holds the ports, pins, pin order and outline to the ``ptu`` database, and ``make eco-check-macros`` compares every macro's place, orientation and status with it.
* The timing views are written from the ECO database by the same ``make views`` and checks, into build/views/ptu_eco/. Port budgets and modes are those of ``ptu``.

The level is built by ``make eco`` on the final ``ptu`` database, with a database after each stage under build/eco/flow:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - What it does
   * - synthesis
     - 1_synth.v
     - the patched sources (the patches of eco/ on a copy of the frozen tree) through the frozen flow's synthesis
   * - cones
     - 5_eco_cones.odb
     - the registers whose next-state logic differs between the frozen and the patched synthesis are found, their fan-in cones are copied into the database from the patched synthesis and proved equal to it by ABC, and the new cells are legalized with every other cell locked and sized. The revision ties of PTU_ID are read as inputs named by bit and kind, not as constants, so the revision flops and the read path keep their cells. Each bit that the RTL patch's REVISION changes (bits 0 and 1 for 0x02) has its flop's D pin moved to the other tie of its pair, and ABC proves the eight D pins and the read endpoints behind the flops equal to the patched synthesis. build/eco/flow/eco/cones.rpt lists the moved nets
   * - route
     - 5_eco_route.odb, 5_eco_finish.odb
     - every signal and clock net is routed again from new guides, with a retry on DRT-1231. Cells on the paths to new endpoints, and to any other endpoint that fails after the route, are swapped to SLVT where they fail setup at SS against the routed extraction, and filler is placed
   * - repair
     - 5_eco_repair.odb
     - the frozen flow's repair steps: SLVT swaps, hold, slew and clock buffers with a second route of every net, swaps once more, and a last hold pass that swaps cells to RVT
   * - slew
     - 5_route.odb
     - the driver of each pin still above 290 ps at SS steps to its next faster threshold voltage where setup and hold through it keep their margins, checked for hold at FF in a session of its own (eco/slew.tcl). No wire moves. In run ``release-1.3`` one flop went to SLVT for two pins at 295 ps
   * - fill, report, GDS
     - 6_final.odb, 6_final.gds
     - the frozen flow's last stages

Spare gates are not used by default (``ECO_SPARE_RADIUS``). On the close-4 database the cones took 64 spares in the rule-lane region, and the router left 215 violations around their tie nets (run ``eco-4a``). Without spares the same patch routed clean (run ``eco-4b``). In runs ``release-1.1`` to ``release-1.3`` the cones took none. The cones stage destroys the nets that the patch empties in name order, so that it writes the same database from the same inputs (three runs at release 1.3).

In run ``release-1.3`` the ECO changed 493 placed instances (330 added, 74 removed, 78 resized and 11 moved), 0.81% of the 61,037 placed instances against the goal of under 3%. Its wiring change is far larger. The route stage and the repair's hold step each route every net of the block again, and sign-off's frozen check counts 40,836 nets as rerouted (``nets_rerouted``) of the 62,177 signal nets that its routing check counts, 66%. Paths that the patch does not touch therefore have new parasitics too, so the parent must time ``ptu_eco`` with its own views and not with those of ``ptu``.

The route is whole because routes of a few nets among the wires of the others left violations that the router did not clear (most of those of ``release-1.0`` in the macros' pin channels), while every whole route of the block in the runs since ``release-1.0`` was clean:

.. list-table::
   :header-rows: 1

   * - Run
     - Partial route
     - Result
   * - ``eco-1`` (setup ECO on ``pass-2``)
     - 3,335 nets changed by the resizer
     - stopped on DRT-1231, a pin without an access point beside a moved cell
   * - ``eco-4a`` (functional ECO on close-4, spares taken)
     - 1,068 nets
     - 215 violations after 64 iterations, 68 of them on the spares' freed tie nets
   * - ``release-1.0`` (hold buffers of the ``ptu`` repair stage)
     - 92 nets, then 64 nets
     - 347 violations, then 103
   * - ``last-1`` (2 hold and 1 slew buffer on the close-5 ECO layout)
     - 17 nets
     - 18 violations (14 shorts on M5) after 1,672 s

Two partial routes were clean, both on close-4, whose M5 straps were every 10.8 um: the patch without spares (``eco-4b``, 1,024 nets) and the hold buffers of ``hold-1`` (269 nets). None has been clean since the straps went to 5.4 um, and a partial route of the functional ECO has not been tried on such a layout. ``ECO_ROUTE_ALL=0`` and ``REPAIR_ROUTE_ALL=0`` keep the partial routes. The whole routes took 45 and 32 minutes in run ``release-1.1`` (62,060 and 62,159 nets, no violations).

Metal-only revision
-------------------

``ptu_meco`` is the ECO level with revision 3 of the interface specification: rule-entry bit 8 becomes ACK_EXEMPT, and a checked record whose entry has it set is not held to the ack count check. Every other check of the record (classes 0 to 3), the latency to ``freeze`` and the port budgets are those of ``ptu_eco``. The revision is made on the final ``ptu_eco`` database with spare gates that were placed with the frozen design, so only the signal metal changes.

For the parent the differences are these:

* PTU_ID reads 0x50545503. Software tells the three revisions apart by PTU_ID alone (0x50545501 ``ptu``, 0x50545502 ``ptu_eco``, 0x50545503 ``ptu_meco``): every revision stores bits 10:8 of a rule entry and reads them back as written, so a write and read-back of bit 8 does not show which revision it is. On ``ptu_eco`` an exempt entry's grants are still held to the check, and on ``ptu`` there is no ack count check.
* No cell is added, removed, resized or moved. The base layers (wells, diffusion, poly, contacts), the placement, the clock tree and the supply layers V7, M8, V8 and M9 are those of ``ptu_eco``. The masks that change are M1 to M7 and the vias V1 to V6. The ``[frozen]`` table of signoff/ptu_meco.toml holds all of this to the ``ptu_eco`` database, and a goal holds the changed cells at 0.
* The outline, the pins, their order and the supply pins are unchanged. The timing views are written from the revision's database by ``make views`` into build/views/ptu_meco/.

``make meco`` builds the level on the final ``ptu_eco`` database under build/meco/flow (meco/meco_flow.mk):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - What it does
   * - synthesis
     - 1_synth.v
     - the revised sources through the frozen flow's synthesis, as the reference of the equivalence check only
   * - plan
     - meco/plan.txt
     - meco/plan.py finds the endpoints whose logic differs between the ECO's and the revised synthesis, picks spare gates of the rule-lane bank that make the layout compute the revised logic, moves the D pin of each revision bit that changes (bit 0 for 0x03) to the other tie of its pair, and proves the rewired netlist equal to the revised synthesis at every endpoint that the spares or the moves reach and at the register read endpoints (ABC). A spare on the register read path stops the plan
   * - rewiring
     - meco/edit.odb, meco/edit.def
     - each taken spare's inputs are lifted from their tie nets and connected, and its output is connected to the loads it takes over. A moved revision D pin leaves one tie net of its pair for the other. The nets that gained a pin, and the new nets, lose their wires
   * - route
     - 6_1_fill.odb
     - the branch of each tie net that led to a taken input or to a moved revision D pin is cut from the DEF and the rest of that net kept. The changed nets alone are routed in a scratch session where every other net is held as special wiring, their wires are spliced into the DEF, the layout is read back, and the rules are checked in a box around each new wire. A violation there becomes a keep-out, and the changed nets are routed again (four routes at most). A violation that comes back inside an earlier keep-out drops it, and the held net of the violation is routed again with the others
   * - report, GDS
     - 6_final.odb, 6_final.gds
     - the frozen flow's final report and GDS, without the fill step, since the start database holds its fill
   * - timing
     - meco/timing.txt
     - the worst setup and hold slack of the endpoints behind each taken spare, on the start database, on the rewired one before its route (placement estimate) and on the final layout, one corner a session

In run ``release-1.3``, on the base before revision B (see Revision field and spare grid), the revision took five spares of the rule-lane banks: one OR2x2 in each port band, which ORs the active-low ack check net of its lane with the macro's bit 8, and one AO21x1 of the port 0 band, which adds to bit 0 of the register read data the term that is 1 while PTU_ID is read (an AND of two existing decode nets). Eleven of their inputs left five tie nets. Four kept their wires with the branches to those pins cut, and one, whose wire ran through a taken pin, was routed again whole. Sign-off's frozen check counts 25 nets as rerouted: the sixteen changed nets and that tie net (511.2 um of wire in the first route), four held nets that the check after the first and second routes took into the route where a keep-out would have covered a rerouted net's pin, and the four cut tie nets. No cell changed. Worst slack of the endpoints behind each spare, in the level's own timing (meco/timing.tcl):

.. list-table::
   :header-rows: 1

   * - Spare (endpoints)
     - Setup SS, ``ptu_eco``
     - Setup SS, ``ptu_meco``
     - Hold FF, ``ptu_eco``
     - Hold FF, ``ptu_meco``
   * - AO21x1 spare_port0_131 (PTU_ID bit 0)
     - +55.7 ps
     - **-1.1 ps**
     - +79.2 ps
     - +77.7 ps
   * - OR2x2 spare_port0_111 (lane 0, 9 endpoints)
     - +101.2 ps
     - +101.2 ps
     - +71.6 ps
     - +71.6 ps
   * - OR2x2 spare_port1_10 (lane 1, 9 endpoints)
     - +113.8 ps
     - +113.9 ps
     - +80.2 ps
     - +81.0 ps
   * - OR2x2 spare_port2_10 (lane 2, 9 endpoints)
     - +45.2 ps
     - +44.4 ps
     - +72.9 ps
     - +72.9 ps
   * - OR2x2 spare_port3_10 (lane 3, 9 endpoints)
     - +20.2 ps
     - +19.7 ps
     - +67.4 ps
     - +67.3 ps

The PTU_ID bit's path gives up about 57 ps, since every spare bank lies west of x = 49 um and its flop at x = 70.7 um, and on the release 1.3 ECO database that leaves it 1.1 ps short at SS, which sign-off reads too (runs/meco.rst). ``ptu_meco`` is therefore not signed off in release 1.3. The picture shows the four port bands of run ``release-1.3`` with the taken spares ringed in red and the changed nets in green:

.. image:: ../runs/meco_bands.png
   :width: 640

Because only these nets changed, every other path of the block keeps the parasitics of ``ptu_eco``, but the parent should still time ``ptu_meco`` with its own views.

Revision field and spare grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.0 the three levels are built on base revision B. It keeps the function, ports, outline, macro placement and limits of release 1.3, and adds two provisions for metal-only revisions (plan, Revision ID and Spare grid).

PTU_ID bits 7:0, the revision, come from eight flops ``u_regs.u_revision_id.revision[k]``, each with a TIEHIx1 and a TIELOx1 fixed side by side in the free sites nearest it. The flop's D input is on the tie of the bit's value. A later revision changes the ID by metal alone: for each bit that changes, it moves the D net of ``revision[k]`` from one tie of its pair to the other. The flop, both ties and the read path from the flop to ``response_read_data`` stay as they are, so the path keeps the cells and placement that sign-off timed on the level below. In release 2.0 the ECO is to move bits 0 and 1 in this way (0x50545501 to 0x50545502), and revision 3 the D net of ``revision[0]`` to its TIEHI (0x50545503). Revision 3 then takes only the four OR2x2 spares of the rule-lane bank for ACK_EXEMPT, one in each port band, and no spare or new wire lies on the register read path. The flops have no reset and load their ties at every ``clk`` edge, so software reads the right PTU_ID in the first access after either reset (interface specification, Register map).

Besides the rule-lane bank, clusters of ten spare gates with two TIELO cells are placed after global placement, down the middle of the trace store's two pin channels and on a 25 um grid over the open standard-cell area, the rule-lane region included. Every placed logic cell must lie within 25 um (Manhattan) of a spare gate, so that a later revision finds a gate near any unit. ``make check-floorplan`` measures this on the placed database and prints the worst cell. It also requires sixteen revision ties, each pair side by side and each flop's D on the tie of its bit for the level's revision (``PTU_REVISION``, 0x01, 0x02 or 0x03), each pair within 5 um of its flop, and at most 16 inputs on a tie of the bank and 11 on a tie of the grid. The grid's gates (``spare_grid<c>_<n>``) have open outputs, and the unused tie of each revision bit drives nothing, so both are drivers without load by design, with classes of their own in scripts/unloaded_drivers.tcl (see Drivers without load).

The plan derives the grid's size from the outline and gives the figures of its first placement (plan, Spare grid). The floorplan check's figures on each level and the slack of the register 0 read at each level are to be taken from the release 2.0 run record, since no level has been built to the end on base revision B yet.
