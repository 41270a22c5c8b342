Mutant draws of power revision C
================================

The RTL of commit 834285a (power revision C) was drawn four times by ``signoff run signoff/ptu.toml --only lock,design,bench,coverage,mutants``: the default draw, ``--seed 1``, ``--seed 2`` and ``--seed 3`` (not drawn before), each with its own ``--out``. The bench and its cases are locked and were not changed. Every draw passed both bars.

.. list-table::
   :header-rows: 1

   * - Draw
     - All (30)
     - Control (20)
     - Survivors
   * - default
     - 27 caught, 3 hung, 1 proved equivalent and redrawn
     - 16 caught, 4 hung
     - none
   * - ``--seed 1``
     - 28 caught, 2 hung, 2 proved equivalent and redrawn, and set aside by rule and redrawn 8 times by sign-off's note (mutants.csv lists one)
     - 18 caught, 2 hung
     - none
   * - ``--seed 2``
     - 28 caught, 2 hung
     - 16 caught, 3 hung, 1 proved equivalent and redrawn, 1 survivor
     - 94 (``ptu_regs.v`` line 412, the survivor of base revision B)
   * - ``--seed 3``
     - 24 caught, 3 hung, 3 survivors
     - 18 caught, 2 hung
     - 6, 10 and 22, below

Mutants in the changed lines
----------------------------

Six mutants fell in the lines that the revision changed: the gate of each rule macro and its enable, the gates of the trace banks and ``bank_clock_enable``, and the clock pins of the macros. Every one was caught.

.. list-table::
   :header-rows: 1

   * - Draw and number
     - Mutant
     - Caught by
   * - default, 12
     - the clock pin of ``u_rule_lane0.u_rule_table`` stuck at 0
     - ``registers``
   * - ``--seed 1``, 1
     - ``table_request[1]`` stuck at 0 in the enable of ``u_rule_lane1.u_table_gate``
     - ``reset_core``
   * - ``--seed 1``, 13
     - the gated clock of ``u_bank0_slice2`` stuck at 1 at the macro's clock pin
     - ``reset_core``
   * - ``--seed 1``, 100
     - ``write_bank == bank`` stuck at 0 in ``bank_clock_enable``
     - ``workload``
   * - ``--seed 2``, 12
     - the enable of the gate of ``u_bank3_slice0`` stuck at 0
     - ``sparse``
   * - ``--seed 2``, 22
     - a constant bit inverted in ``read_bank == bank``
     - ``overflow``

Survivors
---------

Mutant 94 of ``--seed 2`` is the survivor of base revision B, and the proof in ``make formal`` that it cannot be seen at the register unit's outputs in functional mode still stands (runs/mutants_base.rst).

The three survivors of ``--seed 3`` lie outside the changed modules:

.. code-block:: text

   note: survivor 6 (all): rtl/ptu_clock_gate.v:9: u_trigger.g_port[0].g_class[0].u_count_gate.test_enable stuck at 1 at pin SE of u_packer.ring[2].u_gate.u_icg
   note: survivor 10 (all): rtl/ptu_revision_id.v:42: u_regs.u_revision_id.revision[4] stuck at 0 (Yosys's $dff, pin Q, bit 4 of 8)
   note: survivor 22 (all): rtl/ptu_packer.v:211: u_packer.alone_end[4] inverted in '(|level[7:5]) ? {1'b1, level - 8'd32} : {1'b0, level}', in the logic of u_packer.alone_next (Yosys's $mux, pin A, bit 4 of 9)

Sign-off left 6 and 10 undecided. The analysis below finds that neither can change an output of the block in functional mode once the core has been reset. ``make formal-survivors`` now proves this for 10, and for 6 it proves the two packer facts that the comparison rests on. Mutant 22 can be seen at the ports, and the locked bench misses it. It stays listed as a weakness of the bench. The ``--seed 3`` draw still catches 27 of 30 and 18 of 20, above the bars of 26 and 14.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Seen at the ports
     - Answered by
   * - 6, slot 2 of the packer clocked at every edge
     - no, in functional mode
     - ``make formal-survivors``, ``ptu_packer_mutant``
   * - 10, revision bit 4 stuck at 0
     - no, after the first ``clk`` edge
     - ``make formal-survivors``, ``ptu_revision_mutant``
   * - 22, ``alone_end[4]`` inverted for a level below 32
     - yes, in the trace read back over AXI
     - none. It stays a weakness of the locked bench, case below

Mutant 10
~~~~~~~~~

Revision bit 4 is 0 in this level, and its flop loads its TIELO at every ``clk`` edge, so the mutant and the design differ only in that flop's power-up value, before the first edge. Only a read of PTU_ID can carry it out, when ``response_read_data`` loads ``register_value`` at an edge where ``executing`` is high. A reset takes at least one edge, at which the flop loads its tie as well, and it clears ``executing``, so from a reset state on both hold the same revision. Only an access decoded at the very first edge after power-up, before any reset, could read the power-up value, and nothing at the ports is defined before the first reset (Buckbean-PTU interface specification, Resets).

``make formal-survivors`` compares ``ptu_regs`` with a copy made by sed that reads revision bit 4 as 0, which is all that the stuck flop output reaches. Both copies start from all zeros, with the revision flops of both powered up free, and both resets and every other input are free in every cycle.

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Result
   * - ``reset_state``
     - abc pdr
     - PASS, all 24 outputs equal in every cycle (4 s)
   * - ``reach``
     - smtbmc z3, 12 steps
     - PASS, covers reached: PTU_ID answered at step 2, the first cycle that a read can be, and after a core reset, CHECK_ENABLE written, a table access and a line read (2 s)
   * - ``read_at_power_up``
     - smtbmc z3, 4 steps
     - FAIL as required: with ``executing`` high and both revision flops at 0x11 at the start, ``response_read_data`` reads 0x50545511 against 0x50545501 at step 1 (2 s)

Mutant 6
~~~~~~~~

The pin SE of the clock gate of packer slot 2 is held high, so the slot loads at every edge instead of only when a lane writes it. At an edge that does not write it the slot loads its own contents, or empty contents when it is stale (sent, or not written since the reset) or leaving. The design keeps a stale slot's old contents. The trace store takes ``line_data``, ``line_first_offset`` and ``line_has_trigger`` only with ``line_valid``, and the trace macros write only then, so the mutant can be seen only if a line leaves from a stale slot, or if slot 2 changes at an edge that neither writes nor empties it. ``make formal-survivors`` proves that neither happens, on the packer alone, with its inputs free in every cycle after a reset in the first:

* ``sent_slots``: a line leaves only from a slot written since it last left. Four supporting facts are proved with it: the head has one slot, the level after the outgoing line is 106 bytes at most, the empty flag matches the level, and every slot that holds a placed byte has been written or is written at this edge.
* ``slot_holds``: at an edge that neither writes nor empties slot 2, the slot's merged contents, first offset and trigger flag equal what it holds.

The inputs are held to what the encoders send: a valid record has 2 to 22 bytes and every byte past its length is 0 (Buckbean-PTU interface specification, Trace records). Both matter. With free lengths, abc pdr found a line that left from a slot never written, after a marker and a 31-byte record overran the 6-bit wrap test of lane 0. Bytes past a record's length would be merged into the slot after the record.

The miter of the packer against a copy made by sed (``.test_enable (scan_en | (slot == 2))`` in the ring's gate) gives the covers and the case that must fail. No direct proof of its output comparison under ``line_valid`` was reached. k-induction on Yices or Z3 and abc pdr, with and without the two facts assumed, each ran for 14 minutes or more without a result, so that proof is not claimed, and the comparison rests on the two facts above. The packer has no sum wider than 17 bits, so Yices may be used for these tasks.

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Result
   * - ``sent_slots``
     - smtbmc yices, k-induction, 4 steps
     - PASS (76 s)
   * - ``slot_holds``
     - abc pdr
     - PASS (449 s)
   * - ``reach``
     - smtbmc yices, 12 steps
     - PASS, covers reached: the third line, from slot 2, and the eighth, from slot 2 again, a line with a trigger, a trigger stored, a loss counted, a whole record forced, the packer empty after three lines (41 s)
   * - ``every_cycle``
     - smtbmc yices, 10 steps
     - FAIL as required: with the first offset compared in every cycle, slot 2 of the copy reads empty (32) while the design's still holds its start value 0, with ``line_valid`` low, at step 6 (21 s)

Mutant 22
~~~~~~~~~

``alone_next`` is the level of the next cycle when a triggering record that does not fit is kept alone. The mutant inverts bit 4 of that level whenever it ends below 32 bytes, so the next record is placed 16 bytes early or late in the line. The room test can push the triggering record out with the level that low, because it counts every record of the previous cycle, stored or not, and three engines that are discarding still send records.

The following sequence shows it at the ports. Rule tables: every entry of indices 0 to 0x3F allows every next state and message, and entry 0x3F (state 3, message 15) allows none and sets freeze. CHECK_ENABLE 0xF, TRACE_POST_WINDOW 8, TRACE_IDLE_LIMIT 0, TRIGGER_CONTROL 0xF1, tracing on. Then, counted in the packer's cycles:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Ports 0, 1, 2
     - Port 3
     - Packer
   * - before
     - steady traffic, then three bursts of all four ports that fill the buffer to 122 bytes
     - in the bursts
     - nothing dropped
   * - 1 to 4
     - an 18-byte delta record each
     - idle
     - engines 2, 1 and 0 start to discard in turn, and the level falls from 126 to 25 bytes
   * - 5
     - an 18-byte delta record each, discarded
     - the triggering record, a 6-byte delta record
     - bound 111 plus 60 bytes exceeds 167, so the record is kept alone at bytes 25 to 30 and the level becomes 31. The mutant makes it 15
   * - after
     - 8 idle cycles, then steady traffic on all four ports
     -
     - the next records overwrite bytes 15 to 30

The model's trace has 23 lines, and the mutant's differs from it from line 14 on. It ran through the bench on the mutated netlist of the ``--seed 3`` draw as a scratch case, outside the repository: the unmutated design gave BENCH PASS, and mutant 22 gave ``BENCH FAIL 9 errors in sparse``, the first of them:

.. code-block:: text

   ERROR t=7962000 cycle=9558 sparse: line 14 reads 1ae59df931b3be11001967211b5180ffb10000018080808080201351007e9004, the model stored b10501f131b336010019020019018080800000018080808080201351007e9004

The locked bench misses it. The cases of its seven scripted runs were replayed through the reference model: only the ``overflow`` run keeps a triggering record alone, once, with 69 bytes in the buffer (record kept at bytes 69 to 90), and ``alone_next`` then takes the other input of the mutated mux. The three reset runs, whose traffic the bench draws itself, did not catch it either. No bench case was added, since the bench is locked, and the mutant stays listed as a weakness: the bench never keeps a triggering record alone while the buffer holds less than a line.

``make formal-survivors``
-------------------------

The two comparisons take about seven minutes, most of it the packer's ``slot_holds``, so they stand in their own target, ``make formal-survivors``, outside CI. ``make formal``, which CI runs, keeps the proofs of the macro reads and clock pins and of mutant 94 of ``--seed 2``, and ran in under a minute with the formal.mk of the commit that split the two targets. ``make formal-survivors`` ran with the same files in the checkout's build folder, and passed with every result as expected:

.. code-block:: text

   formal ptu_revision_mutant reset_state: PASS as expected (3 s)
   formal ptu_revision_mutant reach: PASS as expected (2 s)
   formal ptu_revision_mutant read_at_power_up: FAIL as expected (1 s)
   formal ptu_packer_mutant sent_slots: PASS as expected (48 s)
   formal ptu_packer_mutant slot_holds: PASS as expected (343 s)
   formal ptu_packer_mutant reach: PASS as expected (22 s)
   formal ptu_packer_mutant every_cycle: FAIL as expected (13 s)

An earlier run of the same tasks on a copy of formal/ and rtl/, while the flow shared the machine, took 449 s for ``slot_holds``.

Not run
-------

* No draw was made of ``ptu_eco`` or ``ptu_meco``.
* The proofs of mutants 6 and 10 start both copies from one state of all zeros (the revision flops excepted), so unequal power-up values of other registers are not covered.
* The output comparison of the packer miter under ``line_valid`` is not proved as a whole (mutant 6 above).
