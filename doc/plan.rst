Buckbean-PTU plan
=================

The PTU records and checks every handler transition of the node controller's four protocol engines. It is one flat ASAP7 block at 1.2 GHz (833 ps) with about 50,000 standard cells and twenty ``fakeram_256x64`` macros: sixteen for the trace store and one rule table per port. What is seen at the ports and registers is specified in the interface specification. This note gives the structure behind it, the budgets, the floorplan and the clocking.

Data flow
---------

Each port feeds two paths from one capture register.

* The trace path delta-encodes each transition against its engine's previous record, packs the four variable-length records of a cycle byte after byte into 256-bit lines, and writes one line a cycle into the trace store.
* The check path reads the port's rule table, checks the record against the entry, compares grants and releases with the grant window, and feeds the counters and the trigger, which drives ``freeze`` and ``freeze_cause``.

The AXI4-Lite slave runs on ``axi_clk``. Register, rule and trace accesses are carried out by the register unit in the ``clk`` domain.

Grant window depth
~~~~~~~~~~~~~~~~~~

The window may hold 8 to 32 entries. Trial synthesis at the slow corner gave 52,005 cells at depth 8, 55,515 at 16, 58,807 at 24 and 61,955 at 32 (runs ``synth-d8`` to ``synth-d32``). Depth 8 is nearest the estimate of 50,000 cells, so ``GRANT_WINDOW_DEPTH`` is 8. A conflict is therefore caught when the two grants are at most eight exclusive grants apart.

Throughput
~~~~~~~~~~

Four transitions a cycle at an average of 64 bits a record is 32 bytes a cycle, exactly one 256-bit line. The store therefore writes one line a cycle, 307 Gb/s at 1.2 GHz, and a line carries record bytes only. One byte of framing a line would drop one record in 32 at that average.

Whole records are 22 bytes. With one whole record for each engine every 256 cycles, they add 22 x 4 / 256 = 0.34 bytes a cycle, which counts in the 64-bit average like every other byte. A buffer pass at full rate is 1,024 cycles. A reader starts at the first line after the oldest whose number is a multiple of 64, at most 63 lines on, and each engine's first whole record follows within 256 cycles of traffic.

Packer buffer: revisions 1 to 3 sized the buffer for one burst of four whole records in one cycle (88 bytes) on top of a partial line, with 22 bytes kept for the triggering record, which came to five lines. The buffer must instead hold the backlog of four records a cycle whose lengths are spread widely at the same average. Below 64 bits a record the store drains faster than records arrive, but the backlog still climbs in runs of long records. We size it on the throughput workload: 3-byte delta records with probability 0.73 and 18-byte ones otherwise, and a whole record from each engine every 256 cycles, 56.9 bits a record on average. model/buffer_backlog.py takes the left side of the room test (Overflow in the interface specification) less 32 W, at its peak over a run of 700 cycles with nothing dropped, and a buffer of N lines drops a record in a run whose peak is above 32 N - 22. Over 30,000 runs (``--runs 30000 --seed 2``) the median peak is 173 bytes, the 99th percentile 284 bytes and the largest 448 bytes.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Room for records and markers
     - Runs of 30,000 that would drop a record
   * - 5 lines (160 bytes, revisions 1 to 3)
     - 138 bytes
     - 28,042
   * - 10 lines
     - 298 bytes
     - 172
   * - 12 lines (384 bytes)
     - 362 bytes
     - 18
   * - 14 lines
     - 426 bytes
     - 1

The buffer has twelve lines. Each line beyond that costs about 1,000 cells and a further load on every byte of the merge, whose paths are the packer's longest, for a drop in a few runs in 10,000. At 60.4 bits a record (18-byte records with probability 0.30) twelve lines still leave 5.3% of runs with a drop (``--long-share 0.30 --seed 3``). The room test counts the records of two cycles and two markers against the level of the cycle before, so it is up to about 100 bytes more cautious than the level itself.

No finite buffer meets the requirement's 64 bits a record at every spread of lengths. At exactly 64 bits the store drains only as fast as records arrive, so the backlog is a random walk that sooner or later fills any buffer. Revision 4 therefore loses nothing on the throughput workload in all but about 0.06% of 700-cycle runs, and a wide spread of lengths nearer 64 bits can still drop records, which are then counted.

Pipelines
---------

Check path, for a transition on port N in cycle n:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Budget
   * - n+1
     - capture register (``ptu_capture``)
     - input delay 333 ps, flop setup
   * - n+2
     - rule macro latches {state before, incoming message}
     - capture to macro address pins, setup 50 ps
   * - n+3
     - entry checked, flags, marks and line registered (``ptu_rule_lane``)
     - macro clock-to-output 218 ps (typical only, +10% derate), 16:1 selects, 8-bit compares
   * - n+4
     - grant window compared and updated, violation vector registered (``ptu_grant_window``, ``ptu_trigger``)
     - 40-bit compares against every entry, OR over the window, insert shift
   * - n+5
     - counters, trigger, cause priority, ``freeze`` and ``freeze_cause`` registered
     - output delay 458 ps leaves 350 ps from flop to pin

``freeze`` is on the pin in cycle n+5, against the limit of 6. The spare cycle is margin, not logic.

Trace path:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - n+1
     - capture register
   * - n+2
     - encode 1: differences from the previous record, field equality, whole-record decision
   * - n+3
     - encode 2: LEB128 lengths and bytes of each field
   * - n+4
     - encode 3: field offsets, record bytes and length (``ptu_delta_encoder`` output)
   * - n+5
     - pack 1: record offsets within the cycle's block, the four records shifted into one block
   * - n+6
     - pack 2: trigger mark, drop decision, merge into the 384-byte buffer
   * - n+7
     - line register
   * - n+8
     - macro write
   
The record reaches pack 2 in the cycle in which the trigger decision for its transition is on the trigger's output register (edge n+5). The trigger mark is therefore applied exactly to the triggering record, and the drop decision can keep it.

A stop, by STOP or by the idle limit, lowers ``trace_active`` in the cycle in which it acts, so no transition captured from then on is encoded. A transition captured at edge m is taken by pack 2 in cycle m+4, so the packer keeps taking records for three cycles after the one in which the stop acts, and the drain begins in the fourth. The idle count runs on the capture registers and starts once the triggering record has entered the buffer, with the capture at edge n+7 for a trigger in cycle n. With no line after the trigger line, the packer stops taking records in the cycle after the triggering record enters the buffer, and the store ends the window at the line that holds that record's last byte. Each buffer line carries a flag for that byte beside the flag for the record's header.

The encoder's record stage was changed under the RTL freeze, for the sign-off report of run ``pass-2``. Its worst setup path at the slow corner ran in ``u_encoder2`` from ``field_time_used`` through the length of the time field, the record length and the test against 22 bytes to the whole-record select of all 176 bits of ``record_bytes``, with 841 ps of data path against the 833 ps period. The record length and the whole-record decision need only the outputs of encode 1, so encode 2 now computes and registers them. Encode 3 is left a register to a select, with four copies of the select register, one for each 44 bits of the record, which synthesis keeps apart. No stage was added, and every latency of the trace path is as before. The same change shortens three other groups of register-to-register paths that had more than 700 ps of data path after global routing in that run:

* The packer makes its room tests in pack 1, for both rooms of pack 2, and sums the kept records with one select of the length sums.
* The time counter counts in three 16-bit parts, each with a registered carry from the part below.
* The trace store registers the bank and word of a line read when it issues the read, so the data select no longer starts at the register unit's address.

The encoders' first stage, a 40- or 48-bit difference and its LEB128 group flags, and the grant window's compare, which the architecture fixes in one cycle, are left as they were.

The change also fixes a fault that the comparison of the reference model with the RTL found in the overflow run. A triggering record of a discarding engine was kept alone, so the other records of its cycle were dropped even when they fit.

The packer's lane shifts were changed under the RTL freeze for the routed timing of run ``close-2``. Its worst setup paths at the slow corner (-44.0 ps, 203 failing endpoints) ran from ``pending`` and ``base`` through ``group_start`` and the lane places to the lane data registers, and the only signal net over the slew limit was a low bit of a lane place, buffered to 125 loads. Pack 2 now registers ``marker_due`` beside ``pending``. Each 16 bits of lane 0 take their rotation and marker select from their own registered copy of ``base[4:0]`` and ``marker_due``, and each 20 bits of lanes 1 to 3 take their byte shift from their own registered copy of the two low bits of ``group_start``, so that a select drives a part of a lane instead of the whole lane. Synthesis keeps the copies apart. A lane register loads only when its lane is kept, so lane 0 rotates by the base alone and each of lanes 1 to 3 tests only its own record for a triggering record kept alone. Every latency is as before, and so is every value that a lane register loads.

Units
-----

One module per file under rtl/. Every flop uses synchronous reset, active high inside the core (``reset``), or none where a valid bit guards the data. The eight revision flops of ``ptu_revision_id`` are the exception: they have neither, and load a constant at every ``clk`` edge (see Revision ID). Each register group with an enable is clocked through a ``ptu_clock_gate`` with its test enable on ``scan_en``. Each SRAM macro has a ``ptu_clock_gate`` of its own with its test enable on ``test_mode`` (see Memory clocks).

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Job
   * - ``ptu``
     - 1
     - top, wiring only
   * - ``ptu_capture``
     - ``u_capture0..3``
     - input registers, no logic ahead of them but the reset
   * - ``ptu_timebase``
     - ``u_timebase``
     - 48-bit counter, ``time_sync`` register, timestamps and whole-record due flags aligned with the capture registers
   * - ``ptu_delta_encoder``
     - ``u_encoder0..3``
     - three-stage encoder, previous record, whole-record requests
   * - ``ptu_packer``
     - ``u_packer``
     - block assembly, trigger mark, drop and loss marker, 384-byte buffer, line output, loss counter
   * - ``ptu_trace_store``
     - ``u_trace_store``
     - sixteen macros as four banks of four slices with a clock gate a macro, write pointer, start table, trigger window and stop, line reads with the holding register
   * - ``ptu_rule_lane``
     - ``u_rule_lane0..3``
     - rule macro and its clock gate, next-state, outgoing-message and count checks, table access for the register unit
   * - ``ptu_grant_window``
     - ``u_grant_window``
     - the exclusive-grant window
   * - ``ptu_trigger``
     - ``u_trigger``
     - violation vector, sixteen counters, trigger, cause, ``freeze``
   * - ``ptu_regs``
     - ``u_regs``
     - control and status registers, request and response handshake, rule and trace access sequencing
   * - ``ptu_revision_id``
     - ``u_regs.u_revision_id``
     - revision field of PTU_ID: a tie pair and a flop for each bit
   * - ``ptu_axi_slave``
     - ``u_axi_slave``
     - AXI4-Lite slave on ``axi_clk``
   * - ``ptu_sram_256x64``
     - 20, each with ``u_ram``
     - wrapper of ``fakeram_256x64``
   * - ``ptu_clock_gate``
     - many, each with ``u_icg``
     - wrapper of ICGx2_ASAP7_75t_L
   * - ``ptu_clock_divider``
     - ``u_clock_divider``
     - phase flop and clock gate (``u_gate``) that make ``axi_clk``, test enable on ``test_mode``
   * - ``ptu_reset_sync``
     - ``u_reset_sync_core``, ``u_reset_sync_axi``
     - flop chain of a reset pin, four stages on ``clk``, two on ``axi_clk``

Unit interfaces
~~~~~~~~~~~~~~~

Signals between units, by producer. Widths in brackets. Every unit also has ``clk`` (or ``axi_clk``), ``reset`` and ``scan_en``, and the rule lanes and the trace store have ``test_mode`` for their macro clock gates. Where four lanes or encoders feed one unit, their signals are joined into one bus, port N in bits [wN+w-1:wN] (for example ``record_bytes[703:0]``, ``table_request[3:0]``).

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``ptu_reset_sync`` (core)
     - all core units
     - ``stages[3:0]``: stage k is 1 when out of reset. ``reset`` of the core is ``~stages[3]``. ``core_block`` = ``~stages[1] | ~stages[3]`` goes to the AXI slave.
   * - ``ptu_reset_sync`` (AXI)
     - ``ptu_axi_slave``, ``ptu_regs``
     - ``axi_reset`` = ``~stages[1]``
   * - ``ptu_capture`` N
     - encoder N, rule lane N
     - ``valid``, ``data[111:0]``: the port's transition, one cycle after the pin
   * - ``ptu_timebase``
     - encoders, ``ptu_regs``
     - ``stamp[47:0]``: timestamp of the records now in the capture registers. ``due[3:0]``: bit k is 1 when the low byte of that timestamp equals 64k. ``count[47:0]``: the counter C now.
   * - ``ptu_delta_encoder`` N
     - ``ptu_packer``
     - at edge n+4: ``record_valid``, ``record_bytes[175:0]`` (byte 0, H0, in bits 7:0; bytes past the length are 0), ``record_length[4:0]``, ``record_whole``
   * - ``ptu_packer``
     - encoders
     - ``force_whole[3:0]``: the engine lost a record; its next encoded record must be whole
   * - ``ptu_packer``
     - ``ptu_trace_store``
     - ``line_valid``, ``line_data[255:0]``, ``line_first_offset[5:0]`` (first header in the line, 32 if none), ``line_has_trigger`` (the triggering record's H0 is in this line), ``line_trigger_end`` (the triggering record's last byte is in this line), ``trigger_stored`` (pulse: the triggering record entered the buffer), ``packer_empty``
   * - ``ptu_packer``
     - ``ptu_regs``
     - ``loss_count[15:0]``, ``loss_seen``
   * - ``ptu_trace_store``
     - ``ptu_packer``
     - ``accept`` (records may enter the buffer), ``flush`` (write out every buffered byte, padding the last line), ``mark_enable`` (no record marked since restart), ``trace_restart`` (pulse: empty the buffer, discard records in flight)
   * - ``ptu_trace_store``
     - encoders
     - ``trace_active`` (tracing enabled and the store neither stopped, nor closing after a stop or the idle end, nor draining), taken by each encoder's ``accept`` input; ``trace_restart``
   * - capture registers
     - ``ptu_trace_store``
     - ``capture_valid[3:0]``, which with ``trace_active`` counts idle cycles for the idle limit
   * - ``ptu_trace_store``
     - ``ptu_regs``
     - ``write_pointer[9:0]``, ``trigger_line[9:0]``, ``status_running``, ``status_triggered``, ``status_stopped``, ``status_wrapped``, start table read (``start_index[3:0]`` in, ``start_entry[5:0]`` out), line read (``read_request``, ``read_line[9:0]``, ``read_word[2:0]`` in; ``read_done``, ``read_data[31:0]`` out)
   * - ``ptu_rule_lane`` N
     - ``ptu_grant_window``, ``ptu_trigger``
     - at edge n+3: ``check_valid``, ``check_violation[2:0]`` (classes 0 to 2), ``check_exclusive``, ``check_shared``, ``check_release``, ``check_freeze``, ``check_count``, ``check_cause[7:0]``, ``check_line[39:0]``
   * - ``ptu_rule_lane`` N
     - ``ptu_regs``
     - table access: ``table_request``, ``table_write``, ``table_index[7:0]``, ``table_write_data[63:0]`` in; ``table_done`` (pulse), ``table_read_data[63:0]`` out
   * - ``ptu_rule_lane`` N
     - ``ptu_grant_window``
     - at edge n+2: ``lookup_line[39:0]``, the line of the record whose entry is being read, so that the window can register its six port-to-port line matches at n+3
   * - ``ptu_grant_window``
     - ``ptu_trigger``
     - at edge n+4: ``conflict[3:0]``
   * - ``ptu_trigger``
     - ``ptu_packer``, pins
     - at edge n+5: ``trigger_fire`` (pulse), ``trigger_port[1:0]``; ``freeze``, ``freeze_cause[7:0]``
   * - ``ptu_trigger``
     - ``ptu_regs``
     - ``freeze`` and ``freeze_cause`` for TRIGGER_STATUS, ``status_port[1:0]``, ``status_class[1:0]``, counter read (``counter_index[3:0]`` in, ``counter_value[15:0]`` out)
   * - ``ptu_regs``
     - core units
     - ``check_enable[3:0]``, ``trace_enable``, ``restart`` (pulse), ``stop`` (pulse), ``pre_window[9:0]``, ``post_window[9:0]``, ``idle_limit[15:0]``, ``trigger_arm``, ``class_mask[3:0]``, ``counter_clear`` (pulse), ``freeze_clear`` (pulse), ``sync_value[47:0]``
   * - ``ptu_revision_id``
     - ``ptu_regs``
     - ``revision[7:0]``: PTU_ID bits 7:0, from the revision flops
   * - ``ptu_axi_slave``
     - ``ptu_regs``
     - ``request_valid`` (held until the response is taken), ``request_write``, ``request_address[15:0]``, ``request_write_data[31:0]``, ``request_strobe_error``
   * - ``ptu_regs``
     - ``ptu_axi_slave``
     - ``response_valid`` (held until ``request_valid`` falls), ``response_read_data[31:0]``, ``response_error``

The request and response form a four-phase handshake between the two synchronous clocks: the slave raises ``request_valid``, the register unit answers with ``response_valid``, the slave drops ``request_valid`` when it takes the response, and the register unit then drops ``response_valid``. The slave starts no new request while ``response_valid`` is high. Either synchronized reset clears both sides. Both clocks come from one source, so the handshake signals are timed as single-cycle synchronous paths and need no synchronizer.

Revision ID
~~~~~~~~~~~

PTU_ID bits 31:8 are the constant 0x505455. Bits 7:0, the revision, come from ``ptu_revision_id``, which holds for each bit k a TIEHIx1 (``g_bit[k].u_tie_high``), a TIELOx1 (``g_bit[k].u_tie_low``) and a flop ``revision[k]`` whose D is on the tie of the bit's value. ``ptu_regs`` sets its REVISION parameter to 8'h04 for revision 4. Release 3.0 set it to 8'h01 in its frozen design, 8'h02 in the ECO's RTL patch and 8'h03 in the metal-only revision's.

The flop is there for timing. The timer propagates a tie's constant, so a bit read straight from a tie has no timed read path, and a revision that turned it on would time it for the first time in the level where no cell can change. With the flop, the register 0 read of every bit runs from ``revision[k]`` through the read select to ``response_read_data[k]``. It is a timed path in every level, closed and repaired by the same stages as every other register read, and the run record of each level lists its slack. A later revision flips bit k by moving the D net of ``revision[k]`` from one tie of its pair to the other, a wire of a few microns, and nothing on the read path changes.

These paths, the new cells and the spare grid change the placement of a design that closed at +3.6 ps of setup at SS and +7.2 ps of hold at FF in release 1.3, so every level must be closed again by the stages that closed it before.

The flops have no reset and no clock gate, and load their ties at every ``clk`` edge. PTU_ID is therefore valid from the first ``clk`` cycle of either reset, before any register can be read. The scan swap makes them scan flops like the others, so a scan test leaves shifted data in them until the next functional edge.

The unused tie of each pair has an open output, which synthesis's clean-up and the floorplan stage's dead-logic removal would delete. The ties carry keep in the RTL, and a hook ahead of the floorplan stage (flow/revision_ties.tcl) makes all sixteen ties and their nets dont_touch before dead-logic removal and tie-fanout repair. It stops the flow if a tie is missing. After detailed placement each pair is fixed (FIRM) side by side in the free sites nearest its flop (flow/revision_place.tcl). The check of drivers without load has a class for the eight open tie outputs, one a bit, and fails a bit whose two ties are both open.

The flops themselves are not fixed or dont_touch, because the clock tree must reach them, and a dont_touch flop stops the tree (as for the spare bank, see Floorplan). Repair can therefore resize a revision flop, and legalization can move it away from its pair. A resize changes no function and no ID value, and a metal-only revision changes no cell at all. The floorplan check, on the placed database and on the final database of every level (see Verification), prints the distance from each pair to its flop and fails a pair more than 5 um from it.

The ECO and the metal-only revision of release 3.0 changed no revision cell. Their cone rebuild and plan must read each revision tie as a leaf named by its bit, not as a constant, since a cone rebuild that reads it as a constant builds the changed bits again with ties of its own and leaves the pair feeding nothing (design review, Base revision B). A rewire step then moves the D net of every bit whose tie differs between the two syntheses, and the rewired netlist is proved against the patched synthesis. The ECO moves bits 0 and 1 (0x01 to 0x02), and revision 3 moves bit 0 to its TIEHI (0x02 to 0x03).

Memories
--------

Trace store: bank b (0..3) holds lines 256b to 256b+255, and slice s (0..3) holds bits 64s+63:64s of each line. A line write enables the four macros of one bank. The 256-bit line bus reaches all four banks, and each bank has its own chip enable and write enable. A line read for AXI uses the four macros of its bank in a cycle in which the bank is not written.

Rule tables: one macro per port, addressed by the rule index. The check path reads it for each checked record. The register unit reads and writes it only while checking on that port is disabled and no earlier record of the port still needs it.

Every consumer takes ``rd_out`` only in the cycle after a clock edge of its macro with ``ce_in`` high:

* The rule check registers of a lane load on ``entry_valid``, the cycle after a lookup.
* The register unit takes the table read data with ``table_done``, the cycle after the table access.
* The trace store's holding register and answer register load on ``read_busy``, the cycle after a read issue.

The kit's model sets ``rd_out`` to X after an edge with ``ce_in`` low. A macro whose clock gate stays closed sees no edge and holds its last read, so a read taken in the wrong cycle returns an old word instead of X, and the bench can miss it. Sign-off's equivalence check compares the gated design with itself and cannot see such a read either, so the rule is proved for each consumer (see Verification, and design review, Power revision C, C5).

Memory clocks
~~~~~~~~~~~~~

Every macro is clocked through a ``ptu_clock_gate`` of its own, twenty in all: ``u_table_gate`` in each rule lane and ``clock_bank[b].clock_slice[s].u_macro_gate`` in the trace store. Each enable is a short superset of the macro's chip enable, built from flops:

.. list-table::
   :header-rows: 1

   * - Macros
     - Gate enable
     - ``ce_in``
   * - rule table of a lane
     - ``lookup | table_request``
     - ``lookup | table_access``
   * - the four macros of trace bank b
     - ``(line_valid & (write_pointer[9:8] == b)) | (read_request & (read_line[9:8] == b))``
     - ``bank_enable[b]``: the line write to bank b, unless stopped or restarting, or a read issue on bank b

``lookup`` is the capture register's valid bit with the port's checking enabled. ``table_request`` is a flop of the register unit and stays high for the whole of a table access. ``line_valid`` is the valid bit of the packer's line register, and ``read_request`` and ``read_line`` are flops of the register unit. The four gates of a bank share one enable.

``ce_in`` keeps its own logic, so an edge that the gate lets through with ``ce_in`` low reads and writes nothing, as every such edge did before the gates. The gates cannot take ``ce_in`` itself. A gate samples its enable at its own clock pin, which the tree reaches one stage ahead of the macro's edge, and the read issue cone (the 10-bit compare of ``read_line`` with the held line, and ``bank_busy``) is too long for that against the +10.6 ps of setup at SS on which run ``release-2.0`` closed (design review, Power revision C, C1). The read issue and ``bank_busy`` therefore stay in ``ce_in`` only.

There is one gate a macro and not one a bank, because a bank's four clock pins lie on both sides of both pin channels (x of about 74.8, 90.8, 124.2 and 140.2 um in the macro placement). A tree leaf for all four, four pins of 25 fF and their wire, would load one ICGx5 beyond its 92.16 fF maximum capacitance and the 60 ps clock slew limit (design review, Power revision C, C3). With a gate a macro, every macro clock pin is a leaf of its own and its gate stands beside it.

The test enable of a macro gate is ``test_mode``, not ``scan_en`` as on the register groups, so shift and capture both open it and the macros are clocked in scan test as they were before the gates.

Clocks, resets and test
-----------------------

``clk`` enters at the south-west corner. ``axi_clk`` is the output of the divider's clock gate, a generated clock with edges {1 2 5} of ``clk``, and paths between the two clocks are timed as synchronous.

The targets are 350 ps of insertion delay to every sink (420 ps through the divider) and 80 ps of skew. The farthest trace macro clock pin is about 394 um (Manhattan) from the clock pin. An RVT BUFx12 trunk on M5 at the slow corner costs about 0.68 ps/um, which with the gate and leaf stages reaches about 363 ps with derate. Flops are therefore LVT, clock wires are timed at M5's resistance (19 ohm/um rather than the platform's 51), the tree is built by the project's own script from the corner, and the trace macros are oriented with their pins, clock included, toward it.

The tree is built by flow/clock_tree.tcl rather than by the tree builder, whose tree balanced the clock gates' inputs against the flops, so that every gated flop came a gate and a second tree late (502 ps of insertion and 260 ps of skew in run ``backend-1``):

* A trunk of two BUFx16f runs from the clock pin along the south edge and north to a BUFx24 at the middle of the core, which drives one BUFx24 a quadrant.
* Each quadrant buffer drives region buffers of up to six taps, and each tap up to twelve leaves. Every buffer stands at the middle of what it drives.
* A leaf drives one cluster of up to 24 flops within 45 um of half perimeter. At 60 um one leaf pin of run ``pass-2`` reached 63.0 ps of clock slew at the typical corner against the 60 ps limit. A gated cluster gets its own copy of its clock gate (ICGx5), and a free cluster a BUFx5 of nearly the same delay, so that gated and free flops arrive together.
* The divider's gate (ICGx8DC) hangs on a region buffer, one stage ahead of the leaves, and ``axi_clk`` has leaves of its own behind it.
* Each macro's own clock gate becomes an ICGx5, stands beside the macro's clock pin and hangs on its region buffer, one stage ahead of the leaves, as the divider's gate does. Into a 25 fF macro clock pin an ICGx5 takes about 45.7 to 51.5 ps at SS, against 29.5 to 33.7 ps for the BUFx12f that clocked each macro before the gates (design review, Power revision C, C2). The 16 ps or so between them is about what the tap stage costs, so the macro clock pins arrive near their times of release 2.0. The script stops if a gate drives anything but one macro clock pin, or if a macro clock pin has no gate of its own.
* After the tree, early leaves and taps are stepped down to weaker cells and late ones up to stronger ones, toward a band of 40 ps. The macro gates are leaves here and can move between ICGx3 and ICGx8DC like the other gate copies.
* Last in the tree stage, each leaf is held to sign-off's 60 ps of clock-pin slew at the typical corner. The stage times only SS and FF, and the placement estimate prices a leaf's wire at about half of what the router lays (a leaf of run ``rev4-4`` read 46.6 ps at TT on it and 69.56 ps at sign-off), so each leaf net's wire is taken at twice its estimate, and a leaf over 70 ps at SS steps up its ladder or, at the top, is split in two (flow/post_cts.tcl, LEAF SLEW).
* From global routing on, the flow checks the clock pins of registers and macros at the typical corner against 60 ps on each stage's own parasitics (flow/checks.mk). The pins over the limit after routing move, in the repair stage, to a copy of their leaf's cell placed among them, since a larger cell does little for the far end of a long leaf wire (flow/hold_eco.tcl).

The paths from ``rd_out`` (the rule check, the ECO's ack compare, the trace read select) and the hold checks at the macro inputs depend on when each macro clock arrives, and run ``release-2.0`` closed at +10.6 ps of setup at SS and +7.5 ps of hold at FF. These margins are not assumed to carry over to the gated tree. The own check ``make macro-clock-report`` prints each macro clock pin's arrival at SS and FF beside that of release 2.0, and the stages that closed release 2.0 close whatever moves. The insertion and skew limits apply to every macro clock pin as to any other sink, and the own clock tree check includes them.

An LVT trunk reached 400 ps at the slow corner, so the trunk, the quadrant, region and tap buffers (146 cells) are SLVT. Leaves, gates and flops stay LVT. The nets from the clock pin down to the region buffers are routed at double spacing on M4 to M7. Double width would have halved their resistance, but every routing layer of the platform is RECTONLY, and in run ``close-3`` detailed routing could not clear about 110 such violations on the wide nets. Run ``pass-2`` measured 350.0 ps of ``clk`` insertion on sign-off's SS parasitics, at the limit. The tree is built for 335 ps, 65 ps of skew and 55 ps of clock-pin slew at the typical corner, so that the repair stage and the functional ECO stay within the limits.

Reset lengths:

* ``rst_n``: four stages on ``clk``. Stage 2 (the first settled one) drops the AXI READY signals, and stage 4 resets the core two ``clk`` cycles (one AXI cycle) later. The raw pin reaches only stage 1, so no handshake ever sees a metastable value. Every core register clears at one edge, and the request and response handshake needs one AXI cycle to see ``core_block``. Four stages, one AXI cycle and margin for an ``axi_clk_phase`` that starts late give a minimum low time of 16 ``clk`` cycles.
* ``axi_rst_n``: two stages on ``axi_clk``, one AXI cycle for the handshake, and the slave's registers clear at one edge: 4 ``axi_clk`` cycles, doubled to 8 (16 ``clk`` cycles) for margin.

Full scan: every flop but the divider's phase flop is a scan flop, on eight chains stitched by placement. After the clock tree each chain is ordered again so that the flops of one clock leaf follow one another, since a shift path between two leaves carries their skew into hold. ASAP7's SDFH has only a QN output, so chains invert at every flop. In shift mode ``test_mode`` is 1, every clock gate is open, and both domains shift on ``clk`` at 200 MHz.

The ``axi_clk`` flops are few (108 of 11,063 in revision 4, whose larger packer buffer adds about 1,900 flops to the 9,105 of base revision B), so they head one chain, and a lockup latch (``DLLx1``, open while its clock is low) passes their last bit to that chain's ``clk`` flops. The latch is clocked from the clock net of the flop that launches into it, the usual rule, so it holds the bit through the rising edge and the first ``clk`` flop has half a shift cycle of hold against the skew between the two trees. The clock tree takes the latch as a sink like a flop. The other seven chains hold ``clk`` flops only, and chain lengths differ by one flop at most. Chains of their own for the ``axi_clk`` flops would need no latch, but one chain of 108 flops would leave the other seven at about 1,560 against 1,378 for eight even chains, and shift time follows the longest chain.

Both test controls are held low in functional operation, so the ``func`` constraints hold them at 0 by case analysis. The ``shift`` constraints hold only ``test_mode`` at 1 and leave ``scan_en`` free, which times its step between shift and capture at 200 MHz. The flow times a third set (``flow``): ``func`` with ``scan_en`` free, so that hold repair also sees the scan paths, and with ``scan_en`` given the 2.5 ns that shift leaves it after its 2.5 ns budget, so that the flow builds a scan-enable tree that meets shift. With its setup paths cut instead (run ``close-4``), repair left a serial chain of buffers that missed shift by 1.04 ns. Before this change ``func`` left both controls free, and the worst setup path of run ``eco-3`` was ``scan_en`` to the clock-gate test enables against its 417 ps port budget.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - 20 macros of 16.72 x 42.00 um
     - 14,045 um2
   * - about 50,000 standard cells, a seventh of them scan flops
     - 7,000 to 8,500 um2
   * - core at 54% utilization
     - about 40,000 um2, 158 x 253 um at aspect 1.6

The outline is 1.6 times as tall as it is wide, so that the west edge carries the 452 transition pins and the four rule macros, one beside each engine's pins. Each engine has about 63 um of edge for its 113 pins, a pitch of about 0.56 um, far above the M4 and M6 track pitches (0.048 and 0.064 um).

* West strip: transition pins, capture registers and rule lanes. The rule macros form a column about 20 um in from the west edge, one in each engine's band, with their pins facing west toward the capture registers.
* Rule-lane region: from the west edge to 12 um past the rule macros, full height. Global placement holds it at 50% density, so that it stays below 60% and the ECO's check fits beside the rule macros (25.3% after detailed placement in run ``scan-lockup``).
* Spare gates for the ECO: 170 in each port band of the rule-lane region, in ten clusters on either side of the band's rule macro, 680 in all with 120 TIELO cells. A trial synthesis of one port's ack-equals-sharers check (8-bit compare, gating by the exclusive-grant mark and the check enable, cause code, 16-bit saturating counter increment) gave about 100 cells, so the bank holds 1.7 times that, in the same families. Inputs are tied low, outputs are open, and gates and tie nets are dont_touch. There are no spare flops, because a dont_touch flop stops the clock tree, so the ECO adds the few flops that it needs.
* Spare grid for metal-only revisions: clusters of ten gates over the whole block, the rule-lane region included, so that every placed logic cell lies within 25 um of a spare gate (see Spare grid).
* Middle: delta encoders beside their engines, the grant window at mid-height, the packer toward the south.
* North-east: the trace store, four columns of four macros, one column per 64-bit slice, so that each slice of the line bus runs up one channel. Columns face each other in pairs across a shared pin channel. The line register and read multiplexers sit at the channel mouths on the south side.
* South: AXI slave and registers in the middle, trigger and freeze logic in the west part beside their pins, scan pins in the east part.
* Each macro has 139 signal pins at a 0.288 um pitch on the M4 layer of one long edge. The channels between facing trace columns are 16 um wide: about 680 nets leave each channel mouth, against about 48 tracks a micron on M3, M5 and M7 together, and M5 and M7 over the macros take the excess. Halos of 2.16 um leave 11.7 um of each channel for cells.
* Macros are flipped so that every clock pin sits at the macro's south end, toward the trunk: rule macros and west-facing trace macros MX, east-facing trace macros R180.

Stacked trace macros stand 2.16 um apart. Placed edge to edge, the last read-data pin of one macro and the macro above it broke the M4 spacing rule, which detailed routing could not repair.

Spare grid
~~~~~~~~~~

A metal-only revision can use only the cells that are already placed, so a spare far from the logic that it joins adds its wire to the path. In release 1.3 every spare lay in the rule-lane region, west of x = 49 um, while the read flop of PTU_ID stands at x = 70.7 um. The spare taken for the ID bit was driven over 32 um of wire and drove 44 um back, and the detour cost about 57 ps and left the metal-only level 1.1 ps short of setup (integration notes, Metal-only revision). That detour was 76 um, about 0.75 ps a micron. The grid is sized from the reach asked of it: every placed logic cell within 25 um (Manhattan) of a spare gate. A spare at that full reach can add up to 50 um of wire, out and back, or about 37 ps before the gate's own delay, so a path needs roughly 40 ps of setup slack or more to take it. flow/spare_gates.tcl places the grid after global placement, beside the rule-lane bank, which stays as it is. After detailed placement flow/revision_place.tcl fixes (FIRM) every spare gate and tie of the bank and the grid, with the revision pairs, so that the legalization of later repair steps cannot move them.

* Pitch. A point every 25 um in x and y puts every cell within 12.5 um of a point in each direction, so at most 25 um from it. A cluster's cells (4.4 um of width) are laid in two rows of 4 um east and north of its point, so the nearest gate is closer than the point for cells on that side.
* Phase. The grid starts 12.5 um east and north of the core's south-west corner (x = 14.55 + 25i um, y = 14.66 + 25j um). Points in a macro or its 2.16 um halo are left out. The rule-lane region gets its points like the rest, on top of its bank.
* Edges. Where the grid ends more than 15 um short of the core's east or north edge, one more line of points goes a quarter pitch (6.25 um) in from that edge. The last column (x = 139.55 um) is 17.4 um from the east edge, so a column is added at x = 150.7 um. It meets the open area only south of the trace store, in three points, since the east trace column and its halo cover it farther north. The last row (y = 239.66 um) is 12.5 um from the north edge and gets no such line.
* Pin channels. Each of the trace store's two pin channels is 16 um wide between its macro columns and 11.7 um between their halos, and is walled in by macros from the store's south end (y = 77.7 um) to the core's top. A 25 um grid puts a column into an 11.7 um channel only for some phases. With this one neither channel gets a column: x = 89.55 um and 139.55 um fall in the halos just east of the channels (x = 88.6 to 90.76 um and 138.0 to 140.16 um), and every other point lies beyond a macro column or south of the store. Each channel therefore gets its own line of points down its middle (x = 82.76 um and 132.20 um), every 25 um from 12.5 um below the store's north edge, whatever the density there, because the channels hold the line register, the read multiplexers and their buffers.
* Density. A grid point whose local density on the global placement (10 by 10 um window) is above 70% is moved to the least dense spot within 6 um in x and in y. Where no spot is below 70% it stays. Channel points never move.
* Clusters. Each point gets ten gates of the bank's families, at drive 2 where the library has it: INVx2, BUFx2, NAND2x2, NOR2x2, AND2x2, OR2x2, AO21x2, OA21x2, AOI22x1 and XOR2x2, all LVT. Their 22 inputs are tied low on two TIELOx1, at most 11 inputs a tie against the bank's 16, because a long tie net is more likely to run through the pin of a taken spare, which was the cut failure of release 1.3. Outputs are open, gates and tie nets are dont_touch, and there are no flops, as in the bank. Gates are named ``spare_grid<c>_<n>`` and ties ``spare_tie_grid<c>_<t>``.

Counts, from the outline and the macro placement:

.. list-table::
   :header-rows: 1

   * - Area
     - um2
     - Points
   * - core
     - 38,721
     -
   * - macros (14,045) and their halos (3,578)
     - 17,623
     -
   * - rule-lane region less its macros and halos
     - 8,283
     - 12 (10 at x = 14.55 um, 2 at x = 39.55 um between the rule macros' halos)
   * - south of the trace store, x = 50.8 to 156.9 um, y = 2.2 to 75.5 um
     - 7,784
     - 15 (4 columns by 3 rows, and 3 at x = 150.7 um)
   * - strip between the rule-lane region and the store, 5.1 um wide
     - 903
     - none
   * - two pin channels, 174.5 um of macro wall each
     - 4,127
     - 14 (7 a channel)

The 21,098 um2 of open standard-cell area therefore take 41 clusters (14 in the pin channels and 27 on the grid, the three east-edge points included), 410 gates and 82 TIELO cells, 492 cells of 1.2 um2 a cluster and under 1% of the placed cells. Cells in the strip lie within about 17.4 um of the rule-lane bank's east clusters, which stand every 12.5 um in y at x = 44.8 um.

The construction alone does not hold the reach everywhere. A point moved for density can leave cells on its far side up to 6 um farther in x and in y, and the cells that the clock tree and the repair steps add after placement (clock gate copies, leaf and repair buffers) are placed without regard to the grid. The reach is therefore measured on the placed database and again on the final database of every level (see Verification), and it is not assumed from the grid.

The placement of run ``place-b2`` (``make place`` with this flow) printed 41 clusters, 14 of them in the pin channels and none moved for density, with 410 gates and 82 tie cells, and fixed the eight revision pairs and all 1,292 spare gates and ties of the bank and the grid. The floorplan check on its placed database found all 54,997 logic cells within 25 um of a free spare gate, the worst at 23.27 um (the scan flop ``u_packer.force_whole[1]``), and each revision pair 0.84 to 1.38 um from its flop. The check's run record (Floorplan check of base revision B) gives these lines. With the channel cluster nearest the middle of one pin channel removed from a copy of the placed database of run ``revb-check``, which has the same grid, the check failed with 179 cells beyond 25 um, the worst at 31.10 um. No final database of base revision B has been built yet, so the reach after the clock tree, repair and the revisions is to be taken from the release 2.0 run record.

Outline
-------

The trial netlist took its outline from CORE_UTILIZATION 54 and CORE_ASPECT_RATIO 1.6 (run ``place-d8``: die 159.624 by 252.998 um). At RTL freeze the outline is fixed as explicit die and core areas in flow/config.mk, computed by ``make outline`` (scripts/outline.tcl) from the frozen netlist's synthesized database:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells, as synthesized (52,054)
     - 6,880.5 um2
   * - macros (20)
     - 14,044.8 um2
   * - die, aspect 1.600
     - 158.976 x 254.340 um, 40,434 um2
   * - margin
     - 2.052 um (38 sites) left and right, 2.160 um (8 rows) top and bottom
   * - core at 54.0% utilization
     - 154.872 x 250.020 um, 38,721 um2

The die is the outline that integration places, so it carries the 1.6 aspect ratio, and the core is the die less the margin. The first fixed outline gave the core that ratio instead, which left the die at 1.586 (159.732 by 253.260 um). The limits hold the die to 40,500 um2.

The RTL is frozen with this outline. A later RTL change needs a reason from a report, a review finding or a failing test, and the outline stays as it is unless such a change moves the netlist's area by more than a few percent.

Base revision B is such a change, made for the setup miss of the metal-only revision of release 1.3 on the PTU_ID read path. Its function, ports, outline, macro placement and limits are those of release 1.3. It adds 24 cells to the netlist (eight flops and sixteen ties) and a term of the read select for each revision bit, and the spare grid's clusters are added after global placement (see Spare grid). The outline therefore stays, and so do the budgets: the die is still 40,434 um2 against the limit of 40,500 um2, and the placed design, 61,037 instances in the ECO's count of release 1.3, comes to about 61,500 against the limits' ceiling of 100,000 cells.

Power revision C is the next such change, made for the power report of run ``release-2.0``. Sign-off read 73.9 mW at the workload (typical corner), 67.2 mW of it in the twenty macros, whose clock pins toggled in every cycle whether or not they were enabled. The requirements ask for clock gating throughout, and the macro clocks were by far the largest clock load without a gate. The revision gives each macro a clock gate of its own (see Memory clocks). Function, register values (PTU_ID included), ports, outline, macro placement, spare grid, revision cells and limits are those of release 2.0, and the testbench and its cases are unchanged. The netlist gains the twenty gates, and the clock tree no longer adds the twenty BUFx12f that stood at the macro clock pins, so the outline and the budgets stay as they are. The ECO must still change fewer than 3% of the placed instances, and revision 3 no cell.

Revision 4 is the next change, made for three faults of the trace path that runs of the bench on the ``ptu_meco`` sources of release 3.0 showed (interface specification, Revisions). The packer buffer grows from five lines to twelve (see Throughput), and the ECO's ack count check and revision 3's ACK_EXEMPT become part of rtl/. Seven more buffer lines are about 1,900 flops and their merge logic, more than the 3% that an ECO may change and more than a metal-only revision can make, so revision 4 is laid out whole as the level ``ptu``. Synthesis gives 68,098 standard cells and 8,684 um2 of them (run ``rev4-4``), against 53,934 cells in release 3.0. The outline is the one that the limits fix, so utilization of the core rises from 54.0% at the freeze to 58.7% as synthesized. The standard cells fill about 35% of the core area beside the macros, below the placement density of 0.58. Function, ports, macro placement, spare grid, revision cells and limits are otherwise those of release 3.0.

Power
-----

Signals use M1 to M7. M8 and M9 carry only power, and the block's supply pins are its M9 straps. The grid is rails on M1 and M2, straps on M5 and M6 down to the rows, and M7 to M9 straps up to the pins, with macro grids on M5 over the macros' M4 pins.

For IR analysis each trace macro counts at least 2.5 mW and each rule macro at least 1.5 mW. The macro's Liberty (typical only) charges 1.345 pJ on each rising and each falling clock edge whatever ``ce_in`` is, 2.69 pJ a cycle or about 3.2 mW at 1.2 GHz for a macro clocked every cycle, plus 0.13 mW of leakage. Until release 2.0 every macro was clocked every cycle and its Liberty power alone was above both figures. A gated trace macro falls short. ``power.macro_mw`` is added on top of the Liberty power of every instance of the one master, so it is set for the least active trace macro at the workload to count 2.5 mW, and it is added to all twenty. Over the workload run a gated trace macro counts as little as 0.24 mW of its own (see Workload power), so 2.3 mW is added. Each rule macro then counts about 2.5 mW against its stated 1.5 mW, and the IR figure is pessimistic. The banks are written in turn, 256 lines each, so a workload window shorter than a pass of the buffer can leave one bank with few writes, and the least active macro depends on the window. The own macro power check prints each instance's counted power and the window that sets the least active one (design review, Power revision C, C4). The limit is 2.5% per rail, 17.5 mV at the typical corner's 0.70 V. IR figures that rest on these macro figures are estimates.

The grid is sized for 6 uA/um2, twice an assumed 50 mW of logic spread over the core. By hand, the drops are 0.3 mV on the M1 and M2 rails fed by M5 every 5.4 um, 0.9 mV on 0.12 um M5 straps fed by M6 every 5.4 um, 0.6 mV on 0.288 um M6 straps fed by M7 every 10.8 um, 0.7 mV on 0.544 um M7 straps fed by M8 every 10.8 um, and 0.8 mV on 1.6 um M8 straps fed by M9 every 21.6 um. With about 2 mV in vias that is about 5 mV against 17.5 mV. A rail that ends at a macro's halo is fed from one side only, so its far end sees more. The M5 pitch was 10.8 um until the close-4 sign-off read 17.9 mV on VSS at such a rail end, under a clock branch buffer.

Workload power
~~~~~~~~~~~~~~

The plan reports two figures from the same sign-off run:

* Sign-off's ``power_mw``, which counts twenty times ``power.macro_mw`` on top of the Liberty power, is the basis of the IR figure.
* The workload power on Liberty alone is ``power_mw`` less twenty times ``power.macro_mw``. An own check holds it to at most 40 mW.

Both rest on the macro's Liberty model. A real memory's power on an edge with ``ce_in`` low is not what that model charges, so the saving is a saving on this model (integration notes, SRAM model and macro power).

Sign-off counts the activity of the whole workload run, 143,500 ``clk`` cycles (119.5 us). The traffic itself fills only 1,280 of them, and the rest load the rule tables and read the trace back over AXI. In release 2.0 every macro was clocked in every one of those cycles, which gave 67.2 mW of the 73.9 mW (3.36 mW a macro, 0.13 mW of it leakage). That basis is kept, so that the two releases compare. A simulation of the same run on the RTL (not the sign-off run, and without the read data nets) gives the edges that each gate lets through:

.. list-table::
   :header-rows: 1

   * - Macro
     - Clocked cycles in the run
     - Liberty power, estimate
   * - least active trace macro
     - 4,608 (3.2%)
     - 0.24 mW
   * - rule table
     - 1,792 (1.2%)
     - 0.17 mW

The twenty macros then come to about 4.5 mW and the whole block to about 11 mW on Liberty alone, against 73.9 mW. In the traffic cycles alone the gates open far more often. Each rule table is then read in every cycle (3.4 mW), and the banks are written in turn, so a trace macro is clocked in about 20% of those cycles and, with the line bus toggling its data pins, counts about 1.15 mW. That is about 34 mW in the macros before the logic at full traffic, so the 40 mW held by the own check applies to the whole run and not to the traffic cycles alone. ``power.macro_mw`` is set from the same whole-run basis (2.3 mW, for the least active trace macro's 0.24 mW), which counts each rule macro at about 2.5 mW against its 1.5 mW.

Verification
------------

* A Python reference model of the whole unit, written from the interface specification (model/).
* Two Murphi models run by ``make model``: the default protocol's messages, and the check pipeline cycle by cycle with its rule table and grant window. They are described in the protocol notes.
* A self-checking Verilator testbench of at most twelve runs and 40 seconds in all. Its workload run keeps all four ports valid every cycle with records averaging 60 to 64 bits, counts every emitted byte, and prints ``FIGURE records_per_cycle``. Every run that raises ``freeze`` prints ``FIGURE freeze_latency_cycles``.
* ``make check-floorplan`` (scripts/check_floorplan.tcl) holds the placed design to the floorplan, the spare bank, the spare grid and the revision cells. CI runs ``make place``: global placement, the hook after it that places the spare bank and grid (flow/spare_gates.tcl), resizing, detailed placement, and the hook after that, which repairs setup, legalizes again, places and fixes the revision pairs and fixes every spare (flow/post_detail_place.tcl and flow/revision_place.tcl). The check then reads build/flow/ptu_placed.odb, which is the detailed placement's database (3_place.odb) and holds the grid and the fixed pairs. The own checks of ``make signoff`` run the same script on the final database of each level (check ``floorplan`` of scripts/own_checks.sh), after the clock tree, the repair steps and the level's revision have added or changed cells. Its rules for base revision B are these:

  * Sixteen revision ties, dont_touch, the two of each bit in one row and at most one site apart. Each flop's D is on the tie of its bit for the level's revision (``PTU_REVISION``: 0x04 for ``ptu`` and in CI; 0x01 to 0x03 for the levels of release 3.0), and the other tie is open. Each pair lies within 5 um of its flop, centre to centre (Manhattan), and the distance is printed.
  * Every logic cell within 25 um of a free spare gate of the bank or the grid, with the worst cell printed. A logic cell is a placed standard cell of class CORE that is not a tie, tap, filler, decap or free spare, so a taken spare counts as logic and a tie never counts as a spare. The distance is Manhattan, between the centres of the cell and the gate.
  * At most 16 inputs on a tie of the bank and at most 11 on a tie of the grid.
  * The grid's clusters held to the bank's rules (no flop, LVT, dont_touch, inputs on a tie of their own cluster, outputs open), each with the same ten gates and two ties.

  Each of these rules was seen to fail once on a bad copy of a placed database (run record, Floorplan check of base revision B).
* For the gated macro clocks, SBY proofs in ``make formal``, one for each consumer of ``rd_out`` (the rule check registers, the table read data, the trace holding and answer registers), show that it loads only in the cycle after an edge of its macro with ``ce_in`` high. Each proof must be seen failing on a copy with a gate enable moved a cycle late. The own check ``make macro-clock-report`` (scripts/macro_clocks.tcl) reads the final layout with sign-off's SS or FF parasitics and prints each macro clock pin's arrival beside that of release 2.0 and the setup and hold slack of all twenty gate enables. It fails a macro clock pin without a gate of its own, a gate with any other load, and an enable that is untimed or has negative slack. An own check holds the workload power on Liberty alone to at most 40 mW.
* The sign-off command judges the locked limits. The project's own scripts measure clock insertion delay and skew per domain at the slow corner, the SLVT share, utilization, pin sides and order, macro orientation, the scan chains and their lockup latch, the spare bank, and the power that each macro counts for IR. Two short Icarus simulations of the final netlist shift a pattern through every scan chain and check that no control output is unknown after reset (Gate-level simulation notes). ``make signoff`` runs them all after the sign-off command.

The design is flat, so flat timing across a hierarchy does not apply.

Functional ECO
--------------

This section and the next describe how release 3.0 (commit 825f678) made revisions 2 and 3 on its own signed-off database, with the scripts and patches that stay in eco/ and meco/ and build at that commit. In revision 4 both changes are part of rtl/, and the block is laid out whole (see Outline).

After sign-off the unit gains the ack count check of the interface specification: a record of an exclusive grant whose ack count differs from its sharer count is a class 2 violation with cause 0xC4 + port. It is made as an ECO on the signed-off database. Outline, pins and macro placement stay as they are, the limits are the same, and fewer than 3% of the placed instances may be added, removed, resized or moved.

The frozen level is not signed off yet. Its sign-off of run ``eco-3`` reads SIGNOFF OPEN, with -78.1 ps of setup at SS and -18.1 ps of hold at FF among the listed misses. The ECO therefore goes on from the best routed database, as the requirements allow. Its level carries those misses in the pending list under its own name, with their figures, and must make none of them worse.

Logic
~~~~~

The change is confined to the check stage of each rule lane and the revision field of PTU_ID:

* ``ptu_rule_lane`` compares the record's ack and sharer counts, which were registered at edge n+2, and gates the result with the entry's exclusive-grant bit from the macro. It joins the class 2 bit of ``check_violation`` at edge n+3.
* Where classes 0 and 1 pass, a select loads 0xC4 + port into ``check_cause`` in place of the entry's cause. The trigger reports it as it reports any entry cause. The lane does not see the class mask, so with only class 2 armed a record that also breaks class 0 or 1 reports the entry's cause, as the specification states.
* ``ptu_regs`` sets the REVISION parameter of ``ptu_revision_id`` to 8'h02, so that PTU_ID reads 0x50545502 and software can tell the two units apart. Revision bits 0 and 1 change. Their flops, ties and read path are those of the frozen design (see Revision ID).

No flop, port or unit interface is added, and the trigger, counters and grant window are unchanged. ``freeze`` therefore still rises five cycles after the transition. Because no flop is added, the scan chains and the clock tree need no change.

The compare runs from flops and meets the macro output only at its last two gates. The longest path of the stage is the count compare from the macro output to the class 2 bit, which had +59.2 ps of setup slack at SS in the sign-off timing report of run ``pass-2`` (``u_rule_lane3.check_violation[2]``). The new bit should join that path at its end, in the OR ahead of the flop, for about 15 ps. The cause select is taken from the state and message checks, which had +128.5 ps and +200.2 ps on the same run, and not from the count compare. The cause flops, which were loaded straight from the macro, then sit behind the state select, a NOR, an AND and a select with a fanout of eight, about three gates or 60 ps more. That leaves about +45 ps at ``check_violation[2]`` and +60 ps at ``check_cause``. These are estimates, since a new synthesis may restructure the count compare. The ECO's timing report lists ``check_violation[2]`` and ``check_cause`` of every lane before and after the change.

Delivery
~~~~~~~~

The frozen RTL, bench, model and documents stay as they are, so that make rebuilds the frozen database. The change is a set of patches in eco/: RTL, bench, model, specification and this section. ``make eco-tree`` applies them to a copy of the sources under build/eco/tree and generates the copy's bench cases again from its patched model. The ECO level is signed off by signoff/ptu_eco.toml, which includes the same locked limits and reads the copy's design file. Its ``[frozen]`` table starts from the frozen final database and keeps ports, pins, pin order and outline, and a goal holds the added, removed, resized and moved cells below 3% of the placed cells.

The start is the final database that ``make final`` builds from the frozen sources (build/flow/results/asap7/ptu/base/6_final.odb), which the configuration takes by default, and the layout ECO runs after that target. Any change made on that database ahead of the ECO counts against its goal. The sign-off command's frozen check of the ``eco-3`` layout against the ``pass-2`` layout counts the SLVT swaps of that setup ECO as 3,131 resized cells, 5.2% of the 60,037 placed cells, so a setup ECO of that kind has to be part of the frozen flow that make runs, or it leaves no room for this one.

The layout change follows from a synthesis of the patched RTL. The cones in front of the changed registers (``check_violation[2]`` and ``check_cause`` of each lane) are taken into the routed database, every other cell stays where it is, and only the changed nets are routed again. The revision ties are read as inputs named by their bit, not as constants, so the revision flops and the register read path keep their cells. The D nets of ``revision[0]`` and ``revision[1]`` are moved to the other tie of their pairs, and the rewired layout is proved equal to the patched synthesis at the eight D pins and at ``response_read_data[7:0]``. The move adds and changes no cell. Synthesis of one lane alone, before and after the patch, gave 264 and 288 cells, so the four lanes add about 100 cells and their whole check-stage cones hold about 650, about 1% of the placed cells. Where the database holds spare gates beside the rule lanes, the new logic is built from them first. A spare that is only rewired is neither added, removed, resized nor moved, so it does not count in the goal, and the figure ``nets_rerouted`` shows it.

Every macro keeps its place. ``[frozen]`` cannot hold the macros apart from the other cells, and one moved macro is 0.002% of the cells, so the goal would not show it. ``make eco-check-macros`` compares the place, orientation and status of every macro in the ECO database with the start and fails on any difference.

Verification
~~~~~~~~~~~~

The bench gains the run ``ack_check``, generated like the others from the patched model:

* equal counts on every port, and every single-bit difference between the counts in both directions, on an exclusive-grant entry
* unequal counts on shared-grant, release and unmarked entries (no violation) and on transfers (violation)
* count enable and freeze enable of the entry, and the class mask
* a freeze from each port alone at the latency of the other classes, and from all four ports in one cycle
* the check together with a count above its maximum, a state or message not allowed, and a grant conflict, on one record and across ports
* the default protocol's three exclusive-grant entries
* the class mask with only class 2 or only class 3 set, where the check meets class 0, class 1 or a grant conflict
* an entry that uses the unit's own code, and the check on the same port
* an entry rewritten with and without the exclusive-grant mark while its port is disabled
* checking disabled on two ports
* the triggering record marked in the trace, and a second failure while frozen that is counted but marks nothing

The generator's legal traffic now keeps the ack count equal to the sharer count on every exclusive grant, as the protocol does, and the workload run measures the throughput again.

The check reads only the record and its own entry, so it adds no state, ordering or stall to the check pipeline. It does change the cause that the pipeline model's trigger must give, since that model's (I, GetM) record with an ack count of 1 now fails the check. The model's check stage and its reference both take the ack count check, as the protocol notes describe.

Metal-only revision
-------------------

Revision 3 of the interface specification lets a rule table exempt entries from the ack count check. A checked record whose entry has ACK_EXEMPT (bit 8) set is not held to the check, every other check of the record stands, and PTU_ID reads 0x50545503. The revision is a third level, ``ptu_meco``, made on the final database of ``ptu_eco`` in the signal metal alone. No cell is added, removed, resized or moved, and the placement, the base layers and the clock tree stay as they are.

Logic
~~~~~

* ``ptu_rule_lane`` gates the ack count compare with bit 8 of the macro output, after the compare. An exempt record then neither sets the class 2 bit through the check nor loads 0xC4 + port into ``check_cause``. The maximum counts, the state and message checks and the marks read the entry as before.
* ``ptu_regs`` sets the REVISION parameter of ``ptu_revision_id`` to 8'h03, so that PTU_ID reads 0x50545503. Only revision bit 0 changes, from 0 to 1.

Every bit of an entry is already written into the rule macro, and bit 8 is already on the macro's read port, where ``ptu_regs`` takes it for RULE_LOW reads. The change therefore needs no flop, so the scan chains, the clock tree and the pipeline are unchanged, and ``freeze`` still rises five cycles after the transition.

Layout
~~~~~~

In the ``ptu_eco`` database of run ``release-1.1``, every lane carries the check's result active low on one net with two loads: the AND ahead of ``check_violation[2]`` and the OR of the cause select. Lanes 0 and 1 drive that net from a NAND of the exclusive-grant bit and the compare, lanes 2 and 3 from an AO21. One OR2x2 of the port's own spare bank, with the macro's bit 8 as its second input, takes over both loads. Each port band holds 170 spare gates in ten clusters on either side of its rule macro. Six of the 170 are OR2x2, one in each of six clusters, and the ECO level took no spare, so every bank is whole. The OR adds one gate to the class 2 and cause paths from the macro output, and the level's sign-off timing at SS decides whether the stage still meets setup.

For PTU_ID, the D net of ``revision[0]`` is moved from the TIELO of its pair to the TIEHI, which is fixed beside the flop (see Revision ID). The flop, both ties and the read path to ``response_read_data[0]`` keep their cells and wires from ``ptu_eco``, so no spare and no new wire lies on the register read path. The plan step stops if the revised logic would put a spare there. On a placed database of base revision B, the plan step found 37 changed endpoints, the 36 of the four lanes and the D pin of ``revision[0]``, with no change at ``response_read_data[0]`` (run record, Revision field in the ECO and metal-only plans).

A spare's inputs are lifted from their TIELO nets, and its output, open until then, is routed to its loads. The moved D pin leaves the TIELO net of its pair for the TIEHI net. Only the signal masks change: M1 to M7 and the vias between them (V1 to V6). V0 and the layers below it, and V7 to M9 of the power grid, are those of ``ptu_eco``. On the close-4 database the functional ECO's route with spares (run ``eco-4a``) left 215 violations, 68 of them on the freed tie nets of 64 spares. This change takes one spare a lane and moves one revision D net, and its route must still end with no violation.

Delivery and verification
~~~~~~~~~~~~~~~~~~~~~~~~~

The changes are patches in meco/ (RTL, bench, model, specification and this section), which ``make meco-tree`` applies under build/meco/tree to a copy of the sources after the ECO's patches. The level is signed off by signoff/ptu_meco.toml with the same limits. Its ``[frozen]`` table starts from the final ``ptu_eco`` database and holds the placement, the base layers, the clock tree and the supply layers V7 to M9, and a goal holds the added, removed, resized and moved cells at 0. The revised RTL is synthesized only as the reference of the equivalence check.

The bench run ``ack_check`` gains the revision 3 cases, generated from the patched model:

* exempt exclusive grants with unequal counts on every port, in both directions and at the count extremes, which give no violation, no count and no freeze, and the same on exempt transfers, on exempt shared grants and with bits 10:8 all set
* bits 10:9 set without bit 8, which leave the record held to the check
* one record on its entry with ACK_EXEMPT, without it (class 2, 0xC4 + port) and with it again, the entry rewritten each time while its port is disabled
* exempt grants that break class 0, class 1, a maximum count or the grant window, with the entry's cause or 0xC0 + port, and an exempt grant inserted in the window, against which a later grant conflicts
* an exempt entry with the cause code 0xC4 + port and a count above its maximum, which triggers with class 2 and 0xC4 + port exactly as a grant that fails the ack count check does
* only class 2 armed, where an exempt record that breaks class 0 does not trigger
* all four ports in one cycle with exempt and checked entries, and checking disabled on two ports
* the default protocol's (S, GetM) entry with ACK_EXEMPT set, as for a directory that counts the requester
* bit 8 and bits 10:9 read back through AXI on every port, and PTU_ID (also in the run ``registers``)

In a Verilator build of the bench on the release 1.3 sources, outside the sign-off command, the run passed on the revised RTL and failed on each of these variants of it: bit 8 ignored (the ECO level's check), taken from bit 9 or from bit 10, or inverted, the exemption applied to the class 2 bit alone, to the cause alone, to the maximum counts, to the exclusive-grant mark or to the state check, the check made on exempt entries without the exclusive-grant mark, and PTU_ID left at 0x50545502. Those sources returned PTU_ID as a constant from ``ptu_regs``. On base revision B that variant is REVISION left at 8'h02, and these Verilator runs have not been repeated there. The sign-off command runs the bench and its mutants on the revised RTL and the bench on the new netlist, so the workload run measures the throughput and every triggering run the freeze latency on that netlist.

The exemption adds no state, ordering or stall to the check pipeline. The pipeline model's table sets ACK_EXEMPT on (S, GetM), and its arbitrary traffic offers two upgrades with one ack fewer than their sharers, as the protocol notes describe.
