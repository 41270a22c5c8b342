Buckbean-PTU interface specification
=====================================

The protocol trace and assertion unit (PTU) takes one handler transition per cycle from each of the four protocol engines of the node controller. It stores every transition, compressed, in a 1,024-line trace buffer, checks each one against a rule table for its engine, compares exclusive grants across engines, and raises ``freeze`` with an 8-bit cause when a trigger fires. Software reaches the rules, the trigger setup, the counters and the trace over AXI4-Lite.

This document gives everything that can be seen at the ports and registers. Where two requests can meet on one address or resource, it gives the outcome, or says that the order is free.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 833 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - asynchronous
     - AXI reset, active low
   * - ``axi_clk_phase``
     - in
     - 1
     - ``clk``
     - phase of the parent's 600 MHz clock (see Clocks)
   * - ``time_sync``
     - in
     - 1
     - ``clk``
     - time-base sync pulse
   * - ``trcN_valid``, N = 0..3
     - in
     - 1
     - ``clk``
     - a transition of engine N is on ``trcN_data`` in this cycle
   * - ``trcN_data``
     - in
     - 112
     - ``clk``
     - transition word
   * - ``freeze``
     - out
     - 1
     - ``clk``
     - freeze request to the hub's freeze controller
   * - ``freeze_cause``
     - out
     - 8
     - ``clk``
     - cause of the freeze, 0 while ``freeze`` is low
   * - ``axi_awaddr``, ``axi_araddr``
     - in
     - 16
     - ``axi_clk``
     - byte address
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_bready``, ``axi_rready``
     - in
     - 1
     - ``axi_clk``
     - AXI4-Lite handshakes
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - AXI4-Lite handshakes
   * - ``axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - write strobes, must be all ones
   * - ``axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - read data
   * - ``axi_bresp``, ``axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - OKAY (00) or SLVERR (10)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - ``clk``
     - scan controls, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - scan chain outputs

Clocks
------

``clk`` is the core clock, half the 2.4 GHz DRAM clock. ``axi_clk`` is made inside the block from ``clk`` and runs at 600 MHz, in phase with the parent's 600 MHz clock.

The chip's clock generator drives ``axi_clk_phase`` high in the ``clk`` cycle that begins at each rising edge of its own 600 MHz clock, and low in the other cycle. The PTU registers the pin and uses the registered value as the enable of the clock gate that makes ``axi_clk``. The gate passes the ``clk`` edge that follows, so ``axi_clk`` rises at the parent's 600 MHz rising edges, from the second one after ``axi_clk_phase`` starts toggling. All AXI inputs are sampled, and all AXI outputs change, only at those edges. The AXI clock needs no reset and keeps running through either reset.

In test mode (``test_mode`` high) the gate is open and ``axi_clk`` follows every ``clk`` edge.

Resets
------

Each reset pin is asynchronous and is synchronized inside the block. Every register but PTU_ID uses synchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizer
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - four flops on ``clk``
     - 16 ``clk`` cycles
     - every register of the core (capture, time base, encoders, packer, trace store state, rule lanes, grant window, trigger, counters, control registers) except PTU_ID, which no reset clears
   * - ``axi_rst_n``
     - two flops on ``axi_clk``
     - 16 ``clk`` cycles (8 ``axi_clk`` cycles)
     - the AXI slave and the request and response registers between it and the core

The contents of the SRAMs (rule tables and trace lines) are not cleared by either reset, and are undefined after power-up.

Core reset alone (``rst_n`` low, ``axi_rst_n`` high):

* The AXI slave drops ``axi_arready``, ``axi_awready`` and ``axi_wready`` at the first ``axi_clk`` edge at or after the second ``clk`` edge after ``rst_n`` is sampled low, and keeps them low until the core leaves reset. An address can still be taken at that edge, one or two ``clk`` cycles before the core is cleared, and it is answered with SLVERR. No address is accepted into a core that is in reset.
* An access that was accepted and not yet answered when READY drops for a core reset is answered with SLVERR (read data 0); one answered before that edge is answered as usual. A write whose address or data was taken before READY drops for the core reset and whose other half comes after it is answered with SLVERR once its other half arrives, and writes nothing. A rule-table write answered with SLVERR because READY dropped for a core reset after it was accepted may or may not have written its entry.
* Transitions on the ports are neither recorded nor checked while the core is in reset. ``freeze`` and ``freeze_cause`` are 0.
* After reset every register but PTU_ID holds its reset value (see Register map). Checking and tracing are disabled, the grant window is empty, all counters are 0, and the time counter starts at 0.

AXI reset alone (``axi_rst_n`` low, ``rst_n`` high):

* The slave drops all three READY signals, ``axi_rvalid`` and ``axi_bvalid``, and forgets every access it holds. A read that is still pending in the core is dropped and its data is never returned. A write that the core has already started may take effect.
* The core keeps tracing and checking, and ``freeze`` is unaffected.

Both resets together clear both domains. Each domain leaves reset on its own, and the slave accepts an address only once both are out of reset. The first access offered in the first ``axi_clk`` cycle after both resets end is accepted and completes normally.

Transition word
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 111:96
     - handler
   * - 95:92
     - state before
   * - 91:88
     - state after
   * - 87:84
     - incoming message type
   * - 83:80
     - outgoing message type
   * - 79:40
     - line address
   * - 39:32
     - sharer count
   * - 31:24
     - ack count
   * - 23:0
     - transaction ID

A transition is taken whenever ``trcN_valid`` is high at a rising ``clk`` edge. The PTU never stalls an engine. The rule index of a transition is {state before, incoming message type}.

Time base
---------

The time counter C is 48 bits wide and advances by one every ``clk`` cycle. It is 0 in the first cycle after the core reset ends. When ``time_sync`` is high in cycle c, the counter holds the value of TIME_SYNC_VALUE in cycle c+2 and counts on from there. A sync in the same cycle as a write of TIME_SYNC_VALUE loads the old value. A sync while the core is in reset is ignored, so C counts from 0 until the first sync after the reset ends.

The timestamp of a transition is the value of C in the cycle in which the transition is on its port.

Trace records
-------------

Each traced transition becomes one record of 2 to 22 bytes. A record is delta-encoded against the previous record of the same engine in the trace, or sent whole.

The first two bytes form the header:

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Meaning
   * - H0
     - 7:3
     - length of the record in bytes, header included
   * - H0
     - 2:1
     - engine (port number)
   * - H0
     - 0
     - whole record
   * - H1
     - 7
     - trigger mark: this is the triggering record
   * - H1
     - 6
     - handler present
   * - H1
     - 5
     - states present
   * - H1
     - 4
     - messages present
   * - H1
     - 3
     - address present
   * - H1
     - 2
     - counts present
   * - H1
     - 1
     - transaction ID present
   * - H1
     - 0
     - time present

The present fields follow the header in this order. Multi-byte raw values are little-endian.

.. list-table::
   :header-rows: 1

   * - Field
     - Delta record
     - Whole record
   * - handler
     - 2 bytes, raw
     - 2 bytes, raw
   * - states
     - 1 byte: state before in bits 7:4, state after in bits 3:0
     - same
   * - messages
     - 1 byte: incoming in bits 7:4, outgoing in bits 3:0
     - same
   * - address
     - signed LEB128 of the 40-bit difference from the previous address, 1 to 6 bytes
     - 5 bytes, raw
   * - counts
     - 2 bytes: sharer count, then ack count
     - same
   * - transaction ID
     - signed LEB128 of the 24-bit difference from the previous ID, 1 to 4 bytes
     - 3 bytes, raw
   * - time
     - unsigned LEB128 of the 48-bit difference from the previous timestamp, 1 to 7 bytes
     - 6 bytes, raw timestamp

Delta records:

* A field is present when it differs from the same field of the engine's previous record in the trace. The states byte and the messages byte are compared as bytes, the counts as a pair.
* The time field is present when the timestamp difference is not exactly 1. A record without a time field is one cycle after the engine's previous record.
* Differences are taken modulo 2^40 (address), 2^24 (transaction ID) and 2^48 (time). The address and transaction ID differences are read as signed numbers of that width and written in signed LEB128 in the fewest bytes: seven bits a byte, lowest first, bit 7 set on every byte but the last, and bit 6 of the last byte equal to the sign. The time difference is written in unsigned LEB128 in the fewest bytes.
* When a delta record would be longer than 22 bytes, the record is sent whole instead.

Whole records have every field present (H1 bits 6:0 all set) and are 22 bytes long (H0 = 0xB1 with the engine in bits 2:1). A record is sent whole when:

* it is the engine's first traced record after the core reset, after a restart, or after tracing is enabled;
* the low eight bits of its timestamp equal 64 x N for its engine N, or such a cycle has passed since the engine's previous record (the request is held until the engine's next record, so an engine that is idle in its own cycle still sends its next record whole);
* the packer dropped a record of the engine's transition in cycle m while the engine was not discarding, or dropped a whole record of it, and this is the engine's first traced transition in cycle m+5 or later (the loss report takes five cycles to reach the encoder, so one more whole record can follow the one that ends a loss);
* its delta encoding would be longer than 22 bytes.

A loss marker is three bytes: H0 = 0x19, H1 = 0x00, then a byte whose bits 3:0 name the engines that lost records. A record with the whole bit set and H1 bits 6:0 clear is a loss marker.

A zero byte where a header would start is padding: the rest of that line holds no record.

Trace lines
-----------

Records are packed byte after byte, with no gap and no framing, into 256-bit lines. Byte k of a line is bits 8k+7:8k. A record can run on into the next line. Each cycle's records are packed in port order, and a cycle's records follow those of every earlier cycle. After a core reset or a restart, the first record starts at byte 0 of line 0.

The store holds 1,024 lines and is written as a ring: line 0 follows line 1,023. TRACE_WRITE_POINTER gives the next line to be written. TRACE_STATUS.WRAPPED is set when line 0 is written for the second time.

Start table
~~~~~~~~~~~

Records are found from the length in each header. To start decoding at an arbitrary place, the store keeps a 16-entry start table: entry i holds the byte offset (0 to 31) of the first header in line 64i, or 32 if no header starts in that line. The entry is written when line 64i is written. After a core reset or restart every entry reads 63.

To decode the buffer after a wrap, a reader takes the oldest line (TRACE_WRITE_POINTER), moves forward to the next line whose number is a multiple of 64, starts at the offset given by the start table, and decodes from there. The first record of each engine that can be decoded is its first whole record.

Overflow
~~~~~~~~

The packer buffer holds 384 bytes (twelve lines). Records and loss markers may fill 362 of them, and 22 bytes are kept free for the triggering record. Here a record's cycle is the cycle of its transition. At the end of every cycle in which the buffer holds 32 bytes or more, after that cycle's records, the oldest line is written and leaves the buffer.

A record of cycle k, other than the triggering record, is stored only if::

    L + A + 6 <= 362 + 32 W

where

* L is the number of bytes in the buffer at the start of cycle k-1, before that cycle's records and marker; a loss marker enters the buffer ahead of the records of the cycle after the loss that it reports;
* A is the sum of the lengths of every record of cycle k-1 and of the records of cycle k up to and including this one in port order, each whether it is stored or not;
* 6 counts a loss marker of three bytes in each of cycles k-1 and k, whether or not one is placed;
* W is 1 if a line was written at the end of cycle k-1, and 0 otherwise.

A record that passes the test is dropped only if its engine is discarding or a record of its cycle fails the test.

The sizes are derived in the plan (Throughput). Records whose lengths are spread widely can still be dropped below an average of 64 bits. The packer drops whole records, never part of one, and then:

* every later record of a losing engine is discarded until that engine's next whole record is stored, and each discarded record counts as lost;
* a loss marker naming every losing engine is placed in the trace after the last record stored before the loss and before the losing engines' next stored records;
* LOSS_COUNT counts every lost record (saturating), and TRACE_STATUS.LOSS is set.

An engine is discarding from the drop of one of its records until its next whole record is stored. Which record of a cycle is dropped first is free, but each engine's stored records keep their order, and the first stored record of a losing engine after its loss marker is whole.

The triggering record is never dropped. When it belongs to an engine that is discarding, it is stored as it was encoded, a delta record whose base was lost, so only its header and its raw fields (handler, states, messages, counts) can be read from the trace. The engine keeps discarding after it and is named again in the next loss marker. Otherwise a marker names only the engines that have started to discard since the marker before it.

Trigger window and stop
~~~~~~~~~~~~~~~~~~~~~~~

When the trigger fires (see Trigger and freeze), the triggering record is marked (H1 bit 7) as it enters the trace. The line holding its first byte is the trigger line, given by TRIGGER_LINE, and TRACE_STATUS.TRIGGERED is set. The first trigger after a reset or restart whose record is traced marks it. A trigger whose record is not traced marks no record and sets neither TRIGGERED nor TRIGGER_LINE. The triggering record is stored in full whenever its transition is traced, even with a post-trigger window of 0.

The store then writes POST more lines after the trigger line and stops, where POST is the smaller of TRACE_POST_WINDOW and 1,023 minus TRACE_PRE_WINDOW. With POST of 1 or more the store therefore never writes past line TRIGGER_LINE + POST. With POST = 0 the packer takes no record of a later cycle than the triggering record's, pads the line that holds the triggering record's last byte, writes it, and stops. That line is the trigger line or the one after it, and a later record of the same cycle is cut at its end. The pre-trigger window keeps at least TRACE_PRE_WINDOW lines from before the trigger line, except that with TRACE_PRE_WINDOW at 1,023 a triggering record that runs into the next line overwrites the oldest of them.

TRACE_PRE_WINDOW and TRACE_POST_WINDOW are read when the triggering record enters the trace and again when the trigger line is written, so a write after the trigger line is written acts at the next trigger. They must not be written between the trigger and the write of the trigger line, and TRACE_IDLE_LIMIT must not be written between the trigger and the stop.

The window ends early when no transition is traced for TRACE_IDLE_LIMIT consecutive cycles (a limit of 0 never ends it), or when software writes TRACE_CONTROL.STOP. For a trigger whose transition is in cycle t, the idle cycles are counted from cycle t+6, or from the cycle after the last traced transition if that is later. With a limit of L and no transition traced from cycle c on, where c is the later of the two, the transitions from cycle c+L on are not traced. A STOP likewise leaves untraced every transition from the cycle in which it takes effect. In both cases every record of a transition traced before then is stored, or counted as lost under the rule of Overflow. The store waits for those records to reach the packer, writes out every byte in the packer, pads the last line, and stops. After a trigger the store still stops at line TRIGGER_LINE + POST if the drain reaches it first, and records beyond that line are neither stored nor counted as lost. STOP also works without a trigger, and is how software flushes the trace.

Once stopped, TRACE_STATUS.STOPPED is set, no record is accepted, and the write pointer holds the line after the last one written. Only a restart or a core reset clears it.

Rule tables and checks
----------------------

Each port has its own rule table of 256 entries of 64 bits, indexed by {state before, incoming message type}.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - allowed next states: bit s set allows state s as the state after
   * - 47:32
     - allowed outgoing messages: bit m set allows outgoing message m
   * - 31:24
     - maximum sharer count
   * - 23:16
     - maximum ack count
   * - 15
     - exclusive-grant mark
   * - 14
     - shared-grant mark
   * - 13
     - release mark
   * - 12
     - freeze enable
   * - 11
     - count enable
   * - 10:9
     - reserved, write 0
   * - 8
     - ack count exemption (ACK_EXEMPT): the entry's records are not held to the ack count check
   * - 7:0
     - cause code

Reserved bits are stored and read back with the rest of the entry, and no check reads them.

A transition on a port whose CHECK_ENABLE bit is set is checked against the entry at its index. Each check gives four violation classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Violation
     - Cause code
   * - 0
     - state after not allowed
     - the entry's cause code
   * - 1
     - outgoing message not allowed
     - the entry's cause code
   * - 2
     - sharer count above its maximum, ack count above its maximum, or ack count unequal to the sharer count on an exclusive grant whose entry does not have ACK_EXEMPT set
     - the entry's cause code, or 0xC4 + port for the ack count check
   * - 3
     - grant conflict (see Grant window)
     - 0xC0 + port

The default protocol and its tables are given in the protocol notes of this specification.

Ack count check
~~~~~~~~~~~~~~~

An exclusive grant must carry one ack for each sharer. A checked record whose entry has the exclusive-grant mark set and ACK_EXEMPT clear therefore has a class 2 violation when its ack count differs from its sharer count, whatever the entry's maximum counts. Ownership transfers carry the mark and are checked too, and records of entries without it are not. The check is made at edge n+3 with the entry's other checks, on the same records (those of a port whose CHECK_ENABLE bit was set at capture), whatever the other ports' bits.

A failure counts and triggers as any class 2 violation does. It increments the port's class 2 counter when the entry's count enable is set, and it can trigger when class 2 is set in TRIGGER_CONTROL.CLASS_MASK and the entry's freeze enable is set. Its cause code is 0xC4 + port when the record breaks neither class 0 nor class 1, and the entry's cause code when it does, whatever CLASS_MASK. A record that fails the check and breaks another rule as well gives these outcomes:

.. list-table::
   :header-rows: 1

   * - The record on port N also
     - Counters incremented
     - Class and cause if it triggers, every class set in CLASS_MASK
   * - exceeds a maximum count
     - class 2, once
     - 2, 0xC4 + N
   * - has a state after or an outgoing message that is not allowed
     - class 0 or 1 or both, and class 2
     - the lowest of them, the entry's cause code
   * - is a grant conflict
     - classes 2 and 3
     - 2, 0xC4 + N

With classes left out of CLASS_MASK, the trigger takes the lowest class that is set in it (see Trigger and freeze), and the cause follows the rule above. With only class 2 set, a record that fails the check and has a state after that is not allowed triggers with class 2 and the entry's cause code. With only class 3 set, a record that fails the check and is a grant conflict triggers with class 3 and 0xC0 + N.

A unit that makes the check gives the cause codes 0xC0 to 0xC7 itself. An entry's cause code is passed on unchanged. On port N, an entry code of 0xC0 + N can be told from a grant conflict only by TRIGGER_STATUS.CLASS. An entry code of 0xC4 + N on a class 2 violation (a count above its maximum) gives the same ``freeze_cause``, TRIGGER_STATUS and counter as the ack count check, so nothing tells the two apart. Rule entries must therefore not use 0xC0 to 0xC7.

Ack count exemption
~~~~~~~~~~~~~~~~~~~

A directory that counts the requester among the sharers of an upgrade grants it with one ack fewer than its sharer count (see the protocol notes). A table for such a protocol sets ACK_EXEMPT (bit 8) on the entries of those grants. A checked record whose entry has ACK_EXEMPT set is not held to the ack count check, whatever its counts, and the unit never puts 0xC4 + port in place of the entry's cause code. Every other check of that record is made as for any entry: classes 0 and 1, both maximum counts (class 2) and the grant window (class 3), with the entry's cause code for classes 0 to 2 and 0xC0 + port for class 3. The entry's marks and the window insert apply as for any record. The counters and the trigger act on the violations that remain. ACK_EXEMPT has no effect on an entry without the exclusive-grant mark.

A record on port N whose entry has ACK_EXEMPT set and whose counts differ gives these outcomes:

.. list-table::
   :header-rows: 1

   * - The record also
     - Counters incremented
     - Class and cause if it triggers, every class set in CLASS_MASK
   * - breaks no other rule
     - none
     - no trigger
   * - exceeds a maximum count
     - class 2
     - 2, the entry's cause code
   * - has a state after or an outgoing message that is not allowed
     - class 0 or 1 or both, and class 2 only if a maximum count is exceeded
     - the lowest of them, the entry's cause code
   * - is a grant conflict
     - class 3
     - 3, 0xC0 + N

With only class 2 set in CLASS_MASK, such a record triggers only when it exceeds a maximum count.

The bit is read with the rest of the entry at edge n+2. An entry can be written only while checking on its port is disabled, and a rule-table access waits until no earlier record of the port still reads the table, so every record is checked against one whole entry. Bit 8 lies in RULE_LOW, so it takes effect with the RULE_HIGH write that writes the whole entry (see Register map).

Pipeline timing
~~~~~~~~~~~~~~~

For a transition on port N in cycle n, the capture register takes it at edge n+1, the rule table is read at edge n+2, the entry is checked at edge n+3, the grant window is compared and updated at edge n+4, and counters, trigger, ``freeze`` and ``freeze_cause`` are registered at edge n+5. ``freeze`` is therefore high in cycle n+5, five cycles after the transition.

Grant window
------------

The grant window holds the last GRANT_WINDOW_DEPTH exclusive grants as entries of {valid, line address, engine}, newest first. GRANT_WINDOW_DEPTH is read from PTU_CONFIG. In each cycle the records checked in that cycle (at most one a port) are processed in three steps, all at one edge:

1. Every record with a release mark invalidates the window entries of its line, whatever their engine. This includes the release on a record that also grants.
2. A record with an exclusive- or shared-grant mark is a conflict (class 3) if an entry that survives step 1 holds its line for a different engine, or if another port's record in the same cycle carries an exclusive-grant mark for the same line. The second rule applies whether or not either record also releases the line, so two ownership transfers of one line in one cycle are flagged on both records.
3. The cycle's exclusive grants are inserted as if one at a time in ascending port order, so the highest-numbered port's grant is the newest. The window moves by the number of inserted grants, and the oldest entries fall out. Invalidated entries stay in place as holes and count toward the depth. An inserted grant invalidates every older entry of its line, so the window holds at most one valid entry a line. Of several exclusive grants of one line in the same cycle, only the highest-numbered port's is inserted. Shared grants are compared but never inserted.

A record with both a release and an exclusive-grant mark is an ownership transfer. A grant by the engine that already holds the entry is not a conflict.

A record is compared and inserted only if every port's CHECK_ENABLE bit was set when it was captured. While any bit is clear all window entries are invalid, so the window starts empty with the first records captured after every port is enabled again.

Trigger and freeze
------------------

Each port has a 16-bit counter for each of the four classes. A violation increments its counter when the entry's count enable is set. Counters saturate at 0xFFFF. A write to COUNTER_CLEAR clears them all, and wins over an increment in the same cycle.

The trigger fires in a cycle when TRIGGER_CONTROL.ARM is set, ``freeze`` is low, and some record has a violation of a class whose bit is set in TRIGGER_CONTROL.CLASS_MASK and whose entry has freeze enable set. It then raises ``freeze`` and sets ``freeze_cause`` at the same edge as the counters. The cause is chosen by port, lowest first, and then by class, lowest first. TRIGGER_STATUS records the cause, port and class.

``freeze`` and ``freeze_cause`` stay until software writes 1 to TRIGGER_STATUS.FROZEN, or a core reset. A trigger while frozen is ignored (counters still count). A trigger in the same cycle as the clear wins, and ``freeze`` stays high with the new cause.

AXI4-Lite
---------

The slave has a 16-bit byte address and 32-bit data, and ignores address bits 1:0. It holds one read and one write at a time. Each of ``axi_arready``, ``axi_awready`` and ``axi_wready`` is high while its channel has nothing held, the AXI domain is out of reset and the core is neither in reset nor entering it (see Resets). A channel holds its access until the master has taken the response, and its READY is high again in the next ``axi_clk`` cycle. A write is served once both its address and its data are held.

The slave serves one access at a time, in the order in which they were accepted. A write counts as accepted at the edge at which the second of its halves is taken, so a read taken between its two halves is served first. A read and a write accepted at the same edge are served read first. ``axi_rvalid`` and ``axi_bvalid`` are held until the master takes the response.

A response is SLVERR, with read data 0, for:

* an address that the register map does not name;
* a write whose ``axi_wstrb`` is not all ones (nothing is written);
* a write to the trace window;
* a rule-table access while checking on that port is enabled (the table and the staging register are untouched);
* an access that was accepted and not yet answered when READY drops for a core reset (see Resets).

Writes to read-only registers are ignored with OKAY. Write-only fields read as 0.

Register map
------------

Bits outside the named fields read as 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - PTU_ID
     - RO
     - not reset (see the PTU_ID fields below)
     -
   * - 0x0004
     - PTU_CONFIG
     - RO
     -
     - 5:0 GRANT_WINDOW_DEPTH, 31:16 number of trace lines (1,024)
   * - 0x0008
     - CHECK_ENABLE
     - RW
     - 0
     - 3:0 one bit a port
   * - 0x000C
     - TRACE_CONTROL
     - RW
     - 0
     - 0 ENABLE; 1 RESTART (write 1, reads 0); 2 STOP (write 1, reads 0)
   * - 0x0010
     - TRACE_STATUS
     - RO
     - 0
     - 0 RUNNING (ENABLE set and STOPPED clear), 1 TRIGGERED, 2 STOPPED, 3 WRAPPED, 4 LOSS
   * - 0x0014
     - TRACE_WRITE_POINTER
     - RO
     - 0
     - 9:0 next line to be written
   * - 0x0018
     - TRIGGER_LINE
     - RO
     - 0
     - 9:0 line that holds the triggering record's first byte
   * - 0x001C
     - TRACE_PRE_WINDOW
     - RW
     - 0
     - 9:0 lines kept before the trigger line
   * - 0x0020
     - TRACE_POST_WINDOW
     - RW
     - 0x200
     - 9:0 lines written after the trigger line
   * - 0x0024
     - TRACE_IDLE_LIMIT
     - RW
     - 0x0100
     - 15:0 idle cycles that end the window after a trigger, 0 for never
   * - 0x0028
     - TRIGGER_CONTROL
     - RW
     - 0
     - 0 ARM; 7:4 CLASS_MASK, one bit a class
   * - 0x002C
     - TRIGGER_STATUS
     - RO, W1C
     - 0
     - 0 FROZEN (write 1 to clear freeze and cause); 15:8 CAUSE; 17:16 PORT; 19:18 CLASS
   * - 0x0030
     - TIME_SYNC_VALUE_LOW
     - RW
     - 0
     - 31:0 of the value loaded by ``time_sync``
   * - 0x0034
     - TIME_SYNC_VALUE_HIGH
     - RW
     - 0
     - 15:0 = bits 47:32 of that value
   * - 0x0038
     - TIME_NOW_LOW
     - RO
     -
     - 31:0 of C; a read also copies bits 47:32 of C into TIME_NOW_HIGH
   * - 0x003C
     - TIME_NOW_HIGH
     - RO
     - 0
     - 15:0 = bits 47:32 of C at the last read of TIME_NOW_LOW
   * - 0x0040
     - LOSS_COUNT
     - RO
     - 0
     - 15:0 lost records, saturating
   * - 0x0044
     - COUNTER_CLEAR
     - WO
     -
     - 0 write 1 to clear every violation counter
   * - 0x0080 + 16p + 4c
     - VIOLATION_COUNT
     - RO
     - 0
     - 15:0 counter of port p (0..3), class c (0..3)
   * - 0x0100 + 4i
     - TRACE_START
     - RO
     - 63
     - 5:0 start table entry i (0..15)
   * - 0x4000 + 0x800p + 8e
     - RULE_LOW
     - RW
     -
     - bits 31:0 of entry e of port p's table
   * - 0x4004 + 0x800p + 8e
     - RULE_HIGH
     - RW
     -
     - bits 63:32 of entry e of port p's table
   * - 0x8000 + 32L + 4w
     - TRACE_LINE
     - RO
     -
     - word w (bits 32w+31:32w) of trace line L

PTU_ID names the unit and its revision:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:8
     - unit
     - 0x505455, the same on every revision
   * - 7:0
     - revision
     - 0x04 (see Revisions)

PTU_ID therefore reads 0x50545504. Neither reset acts on it. Its revision bits are loaded at every ``clk`` edge, so PTU_ID holds its value from the first ``clk`` cycle of either reset, and the first access after either reset ends returns it. After a scan test it holds its value again once the resets that must follow the test (see Test mode) have been applied.

A write of RULE_LOW is kept in a staging register. One staging register serves every port and entry, so a RULE_HIGH write takes the last RULE_LOW written to any port. A write of RULE_HIGH writes the whole entry, {written word, staging register}, to the table. A read of either word reads the entry from the table.

TRIGGER_STATUS.CAUSE is ``freeze_cause``, so it reads 0 once the freeze is cleared. PORT and CLASS keep the last trigger's values until the next trigger or a core reset.

A read of word 0 of a trace line copies the whole line into a holding register and returns word 0. A read of another word of the line in the holding register is served from it. A read of any word of another line loads that line first. A line is therefore never torn between two passes of the buffer when it is read in word order from word 0.

TRACE_CONTROL.RESTART empties the packer, clears the write pointer, TRIGGER_LINE, the start table, LOSS_COUNT and the TRIGGERED, STOPPED, WRAPPED and LOSS bits, and makes each engine's next record whole. Records captured in the eight cycles before it takes effect may be discarded, since they are still in the trace path.

Revisions
~~~~~~~~~

PTU_ID gives the revision of the unit. This document describes revision 4. The earlier revisions differ as the table shows:

.. list-table::
   :header-rows: 1

   * - PTU_ID
     - Revision
     - Ack count check
     - Rule-entry bit 8
     - Trace path
   * - 0x50545501
     - 1
     - not made (0xC4 to 0xC7 reserved)
     - reserved
     - 160-byte packer buffer and the faults below
   * - 0x50545502
     - 2
     - made on every exclusive grant
     - reserved
     - as revision 1
   * - 0x50545503
     - 3
     - made on every exclusive grant whose entry does not have ACK_EXEMPT set
     - ACK_EXEMPT
     - as revision 1
   * - 0x50545504
     - 4
     - as revision 3
     - ACK_EXEMPT
     - as this document

In revisions 1 to 3 the packer buffer holds 160 bytes, of which records and markers may fill 138. With POST = 0 the store stops after the trigger line, so the part of a triggering record that runs into the next line is not stored. At the idle end and at a STOP, records of up to the last four cycles of traced transitions can be lost without being counted in LOSS_COUNT. At four records a cycle, records averaging 56 to 60 bits with widely spread lengths can overflow the smaller buffer, and those losses are counted.

Every revision stores bit 8 and reads it back as written, so a read-back of an entry does not tell the revisions apart. Software must read PTU_ID before it loads a table that sets ACK_EXEMPT. A revision 2 unit holds the grants of such entries to the ack count check and flags them as class 2 violations, with cause 0xC4 + port where classes 0 and 1 pass (see Ack count check). A revision 1 unit makes no ack count check at all.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI read of a trace line in the bank being written (bank b holds lines 256b to 256b+255)
     - The read waits for a cycle in which that bank is not written. It returns the line as stored at that cycle, which can be newer than a TRACE_WRITE_POINTER read before it.
   * - Words 1 to 7 of a line read after word 0 while the writer passes that line
     - Served from the holding register: all eight words come from one pass.
   * - Rule-table access while that port's checking is enabled
     - SLVERR; table and staging register untouched.
   * - Rule-table access just after checking on that port is disabled
     - The access waits until no earlier record of that port still reads the table (at most three cycles).
   * - CHECK_ENABLE change while records are in the pipeline
     - A record is checked if its port was enabled when it was captured, and goes through the window only if every port was enabled then. The window empties while any port is disabled.
   * - ACK_EXEMPT and another violation on one record
     - The other violation is flagged with its own class and cause, and the ack count check is not made (see Ack count exemption).
   * - Two ports grant one line exclusively in one cycle
     - Both records are conflicts (class 3). Only the higher-numbered port's grant is inserted.
   * - Release and grant of one line in one cycle, on one record or on two
     - The release applies first. The grant is compared only with surviving entries.
   * - Shared grant on one port and exclusive grant of the same line on another, same cycle
     - The shared grant is a conflict. The exclusive grant is a conflict only if a surviving entry of another engine holds the line.
   * - Trigger while frozen
     - Ignored. Counters still count. No second record is marked.
   * - Trigger in the cycle of a freeze clear
     - The trigger wins: ``freeze`` stays high with the new cause.
   * - Counter at 0xFFFF
     - Stays at 0xFFFF.
   * - COUNTER_CLEAR in the cycle of an increment
     - The counter reads 0.
   * - Read and write accepted at one edge
     - The read is served first.
   * - ``time_sync`` in the cycle of a TIME_SYNC_VALUE write
     - The old value is loaded.
   * - RESTART while the trigger window runs
     - The window is cancelled and tracing starts again at line 0.
   * - TRACE_CONTROL written with RESTART and STOP both set
     - The restart acts, and the STOP is ignored.
   * - STOP in the cycle of a trigger
     - The triggering record is stored and marked if its transition was traced before the STOP takes effect, and is not traced otherwise.
   * - Core reset while frozen
     - ``freeze`` and ``freeze_cause`` return to 0.

Test mode
---------

In functional mode ``scan_en`` and ``test_mode`` are 0. For scan shift both are held at 1, every clock gate is open, and both clock domains shift on ``clk`` at 200 MHz. Every flop except the phase flop of the clock divider is on one of eight chains from ``scan_in[i]`` to ``scan_out[i]``. The chains invert at each scan flop's QN output. In the RTL, before scan insertion, ``scan_out`` is tied low.

The SRAMs are on no chain. They are clocked during shift while their enables follow shifting flops, so the rule tables and the trace lines are undefined after a scan test. Both resets must then be applied, and every rule table must be loaded again before checking is enabled on its port.
