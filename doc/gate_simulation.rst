Gate-level simulation
=====================

The final netlist of ``ptu`` is flat. In run ``pass-1`` it contained 67,692 standard cells, 8,927 of them scan flops, and twenty ``fakeram_256x64`` macros, with the clock tree, the repair and hold buffers and the eight scan chains that the flow adds. Tap and filler cells are left out of it by the flow. Two short simulations run on it in Icarus Verilog (``iverilog -g2012``, zero delay, four-state): a scan shift through every chain, and a reset from an unknown state after which no control output may be unknown. Both scripts take the netlist as their argument, and both fail on anything that they cannot run or read.

Models
------

The PDK has Verilog models for RVT cells only, and the netlist uses LVT, RVT and SLVT cells. ``scripts/gate_models.py`` writes ``build/gatesim/models/asap7_cells.v`` from the platform's RVT models, with each cell copied under its ``_R``, ``_L`` and ``_SL`` names, since the function is the same at every threshold voltage. Specify blocks and timing-check gates are removed, and the nets that the timing checks delay are tied to their pins. The file is generated at run time and is not kept in the repository.

Flop and latch outputs have a delay of 10 ps. In a zero-delay netlist a flop behind clock buffers sees its edge some delta cycles after a flop nearer the root, and the primitive flop models update at once, so without the delay the later flop can take the new value of a flop launched at the same edge. This was seen on an earlier clock-tree database whose chains were stitched after the tree and so carried no buffers: with the delay set to 0 (``--output-delay 0``), chain 5 had 570 of its 1,628 compared bits wrong, and with 10 ps it passed. The chains are now ordered by clock leaf after the tree, so most shift paths carry no buffer again. On the netlist of the reordered clock-tree database of trial ``rev4-t1`` (before routing: eight chains of 1,382 or 1,383 flops, 246 buffers on the chains), the shift simulation passed with 10 ps and with 0 ps, every compared bit matched.

The clock gates (``ICGx2_ASAP7_75t_L`` from the RTL, and the ``ICGx5`` and ``ICGx8DC`` copies and sizes that the clock tree makes of them) use the PDK's model, a latch that is open while ``CLK`` is low followed by an AND gate. The SRAM macro has its own model in ``tb/gate/ptu_gate_models.v``, because the platform's model ORs the write data into the word. In the project's model:

* a write replaces the addressed word, and a read in a write cycle returns the old word;
* ``rd_out`` is unknown after a cycle without ``ce_in``, since the macro does not hold its output;
* a write with an unknown enable makes the word unknown, and one with an unknown address makes the whole array unknown.

Scan shift
----------

``scripts/scan_shift.py`` first traces the chains. From each ``scan_in[k]`` it follows the net through buffers, inverters, assigns and lockup latches (``D`` to ``Q``) to the ``SI`` pin of the next scan flop, and on from that flop's ``QN``, until it reaches a ``scan_out`` port. The check fails if a chain forks, stops, meets a flop twice or ends at another chain's ``scan_out``, if a scan flop is on no chain, if there are not eight chains, or if a scan flop's clock does not lead back to ``clk``. Every SDFH inverts through ``QN`` and a lockup latch does not, so the parity of a chain is its flop count plus its inverters, modulo 2.

The trace also sorts every flop into ``clk`` or ``axi_clk`` by its clock path (behind the divider's gate is ``axi_clk``) and holds each chain to the lockup rule. A chain may change domain once at most, and only through a lockup latch between the two flops. The latch must be open while its clock is low (``DLLx*``) and must be clocked in the domain of the flop that launches into it. A latch between two flops of one domain also fails.

The stitching meets the rule this way. The ``axi_clk`` flops (108 of 8,948) head the chain whose strip holds their middle, and a ``DLLx1_ASAP7_75t_L`` named ``scan_lockup_<chain>`` follows the last of them, on that flop's clock net. The latch passes the bit at the falling edge and holds it through the rising edge at which the first ``clk`` flop samples, so that flop has half a shift cycle (2.5 ns) of hold against the skew between the two trees, and the chain gains no shift cycle. The launching flop is never a reset synchronizer stage, because the latch's input is not blocked by case analysis in functional mode. The other seven chains hold ``clk`` flops only, and chain lengths differ by one flop at most.

The shift simulation then runs shift mode with ``test_mode`` and ``scan_en`` at 1, both resets inactive and ``clk`` at 200 MHz. Every clock gate is open, the divider's gate through ``test_mode``, so both domains shift on ``clk``. With zero delay the two clocks have the same edges, so the simulation checks that the bits pass through the latch and arrive in the right cycle, but not the latch's phase (a latch open while its clock is high would also pass here). The phase is held by the trace, and the hold margin is left to shift-mode timing.

All chains start unknown. Each ``scan_in[k]`` takes 48 zeros, 48 ones, a walking 1 and a walking 0 (232 bits each, one bit in 29) and then pseudo-random bits, for twice the longest chain plus 512 cycles (2,750). For a chain of length L, ``scan_out[k]`` is sampled before every rising edge from cycle L on and must equal the bit driven L cycles earlier, inverted when the parity is 1. An unknown value counts as a mismatch. Each chain thus compares 1,631 or 1,632 bits, more than its length.

Results on the netlist written from the placed database of run ``scan-lockup`` (``make place``, then the netlist of ``make check-chains``), before the clock tree. The trace took 1.9 s, the compile 6 s and the simulation 284 s.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - On ``clk``
     - On ``axi_clk``
     - Lockup latches
     - Buffers
     - Parity
     - Bits compared
     - Mismatches
   * - 0
     - 1,118
     - 1,118
     - 0
     - 0
     - 5
     - 0
     - 1,632
     - 0
   * - 1
     - 1,119
     - 1,119
     - 0
     - 0
     - 4
     - 1
     - 1,631
     - 0
   * - 2
     - 1,118
     - 1,118
     - 0
     - 0
     - 5
     - 0
     - 1,632
     - 0
   * - 3
     - 1,119
     - 1,011
     - 108
     - 1
     - 4
     - 1
     - 1,631
     - 0
   * - 4
     - 1,118
     - 1,118
     - 0
     - 0
     - 2
     - 0
     - 1,632
     - 0
   * - 5
     - 1,119
     - 1,119
     - 0
     - 0
     - 2
     - 1
     - 1,631
     - 0
   * - 6
     - 1,118
     - 1,118
     - 0
     - 0
     - 10
     - 0
     - 1,632
     - 0
   * - 7
     - 1,119
     - 1,119
     - 0
     - 0
     - 2
     - 1
     - 1,631
     - 0

No chain has an inverter. Before the lockup rule, six of the eight chains mixed the two domains, and the trace of an earlier placement in the same build folder, stitched the earlier way, finds 75 domain changes without a latch (18, 12, 24, 2, 2 and 17 on chains 1 to 6) and fails.

The final netlist carries many more buffers on the chains. In run ``pass-1``, with the earlier stitching, its chains held 8,227 buffers, nearly one a link, against 25 in its placed netlist, and it passed with 0 mismatches on every chain. ``make signoff`` runs it on the final netlist. In run ``rev4-4``, with the chains ordered by clock leaf after the tree and the lockup latch on chain 3, the eight chains of 1,382 or 1,383 flops held 331 buffers (24 to 79 a chain), and the simulation passed with every compared bit matched.

Reset from an unknown state
---------------------------

``scripts/reset_xcheck.py`` runs ``tb/gate/ptu_reset_xcheck_tb.v`` on the netlist. Every flop starts unknown, as Icarus starts its primitives, and so does every SRAM word. ``rst_n`` and ``axi_rst_n`` are held low together for 16 ``clk`` cycles, the specification's minimum for either reset, with ``clk`` at 833 ps and ``axi_clk_phase`` high in every other cycle. ``test_mode`` and ``scan_en`` are 0, every valid and AXI request input is low, ``axi_bready`` and ``axi_rready`` are high, and the data inputs are 0. The resets are then released and the run goes on for 300 cycles.

After release the core leaves reset through its four synchronizer flops on ``clk``, and the AXI slave through its two on ``axi_clk``, four ``clk`` cycles in both cases. From the fourth cycle after release, every control output must be 0 or 1 in every cycle: ``freeze``, ``freeze_cause``, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_bresp``, ``axi_rvalid`` and ``axi_rresp``. Outputs are sampled at the falling edge of ``clk``. ``axi_rdata`` and ``scan_out`` carry data and are reported but not judged.

Results on the same final netlist. The compile took 5 s and the simulation 4 s, 9 s for the whole script. Cycle 0 begins at the first rising edge, and the resets are released in cycle 15.

.. list-table::
   :header-rows: 1

   * - Output
     - Judged
     - Known from cycle
     - Unknown cycles from cycle 20
     - Value at the end
   * - ``freeze``, ``freeze_cause``
     - yes
     - 4
     - 0
     - 0
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - yes
     - 3
     - 0
     - 1
   * - ``axi_bvalid``, ``axi_bresp``, ``axi_rvalid``, ``axi_rresp``
     - yes
     - 5
     - 0
     - 0
   * - ``axi_rdata``
     - no
     - 5
     - 0
     - 0
   * - ``scan_out``
     - no
     - never
     - 296
     - unknown

``scan_out`` stays unknown because the last flop of every chain is a data flop without reset.

Showing that the checks fail
----------------------------

Each script takes ``--fault``, which writes a broken copy of the netlist into its work folder and runs the check on that copy. The first four faults below were run on the final netlist of run ``pass-1``, and the two lockup faults on the placed netlist of run ``scan-lockup``. Every run exited with status 1.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change in the copy
     - Outcome
   * - ``scan_shift.py --fault tie-si``
     - ``SI`` of the middle flop of chain 3 tied to 0
     - The trace stops at the flop before it and finds 558 scan flops on no chain. No simulation is run.
   * - ``scan_shift.py --fault gate-se``
     - ``SE`` of the clock gate ``u_axi_slave.u_read_address_gate.u_icg`` tied to 0
     - The trace passes. Chains 4 and 5, which hold flops behind that gate, are unknown in every compared cycle (1,628 mismatches each).
   * - ``scan_shift.py --fault skip-lockup``
     - ``SI`` of the first ``clk`` flop of chain 3 moved to the input net of ``scan_lockup_3``, whose ``D`` is tied to 0
     - The trace finds ``u_axi_slave.axi_rdata[15]`` on ``axi_clk`` feeding a ``clk`` flop without a lockup latch. No simulation is run.
   * - ``scan_shift.py --fault lockup-clock``
     - ``CLK`` of ``scan_lockup_3`` moved to the clock net of the ``clk`` flop after it
     - The trace finds the latch clocked on ``clk`` while its launching flop is on ``axi_clk``. No simulation is run.
   * - ``reset_xcheck.py --fault core-reset``
     - ``D`` of the first flop of the core reset synchronizer tied to 1
     - ``freeze`` and ``freeze_cause`` are unknown in every judged cycle.
   * - ``reset_xcheck.py --fault axi-reset``
     - ``D`` of the first flop of the AXI reset synchronizer tied to 1
     - All seven AXI control outputs are unknown after release.

What is not covered
-------------------

* Neither simulation has timing. There is no SDF and the clock trees are ideal, so shift-mode hold, including hold into and out of the lockup latch, is left to static timing.
* Only shift is simulated. There are no capture cycles, no test patterns and no fault coverage.
* The reset run covers one sequence: both resets together at the minimum length, with idle inputs and zero data. Each reset alone, a reset during traffic and an access right after reset are not run on the netlist.
* The reset pins are released away from the ``clk`` edge, so no synchronizer sees a metastable value.
* Four-state gate models are optimistic in some cases and pessimistic in others, so a clean run does not show that silicon leaves reset cleanly from every state.
* Data outputs are not judged.

Running
-------

The models are written first, and each check then takes the netlist. Work files go to ``build/gatesim/scan`` and ``build/gatesim/reset`` unless ``--work`` names another folder. The last command is a fault run and must exit with status 1.

.. code-block:: sh

   python3 scripts/gate_models.py
   python3 scripts/scan_shift.py build/flow/results/asap7/ptu/base/6_final.v
   python3 scripts/reset_xcheck.py build/flow/results/asap7/ptu/base/6_final.v
   python3 scripts/scan_shift.py build/flow/results/asap7/ptu/base/6_final.v --fault gate-se --work build/gatesim/scan-gate-se

``make signoff`` runs the first three through scripts/own_checks.sh. CI runs ``make check-chains``, which writes a netlist from the placed database and runs ``scan_shift.py --trace-only``: the chain trace alone, with no pattern shifted, which the script says in its last line.
