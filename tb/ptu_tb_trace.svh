  // TRANSITION LOG

  localparam int LOG_SIZE = 20000;

  logic [111:0] log_word [4][LOG_SIZE];
  logic [47:0]  log_stamp [4][LOG_SIZE];
  longint       log_cycle [4][LOG_SIZE];
  bit           log_time_ok [4][LOG_SIZE];
  int           log_count [4] = '{0, 0, 0, 0};
  bit           log_overflow = 0;

  function automatic void log_transition(input int port, input logic [111:0] word);
    int index;
    index = log_count[port];
    if (index >= LOG_SIZE) begin
      log_overflow = 1;
      return;
    end
    log_word[port][index] = word;
    log_stamp[port][index] = time_now;
    log_cycle[port][index] = cycle;
    log_time_ok[port][index] = time_known;
    log_count[port] = index + 1;
  endfunction

  // RECORD ENCODER

  logic [7:0] record_byte [32];
  int         record_length = 0;
  bit         record_whole = 0;

  function automatic void put_byte(input logic [7:0] value);
    record_byte[record_length] = value;
    record_length = record_length + 1;
  endfunction

  function automatic void put_signed(input logic [47:0] difference, input int width);
    longint value;
    logic [7:0] low;
    bit last;
    value = longint'(difference) & ((64'd1 << width) - 1);
    if (value[width - 1])
      value = value - (longint'(1) << width);
    forever begin
      low = {1'b0, value[6:0]};
      value = value >>> 7;
      last = (value == 0 && !low[6]) || (value == -1 && low[6]);
      put_byte(last ? low : (low | 8'h80));
      if (last)
        break;
    end
  endfunction

  function automatic void put_unsigned(input logic [47:0] value);
    logic [47:0] rest;
    rest = value;
    forever begin
      if (rest >> 7 == 0) begin
        put_byte({1'b0, rest[6:0]});
        break;
      end
      put_byte({1'b1, rest[6:0]});
      rest = rest >> 7;
    end
  endfunction

  // Fills record_byte with the record of one transition, delta against base when that is allowed.
  function automatic void encode_record(input int engine, input logic [111:0] word, input logic [47:0] stamp,
                                        input bit have_base, input logic [111:0] base, input logic [47:0] base_stamp,
                                        input bit whole, input bit mark);
    logic [7:0] flags;
    logic [47:0] step;
    record_whole = whole || !have_base;
    if (!record_whole) begin
      record_length = 2;
      flags = mark ? 8'h80 : 8'h00;
      if (word[111:96] != base[111:96]) begin
        flags[6] = 1;
        put_byte(word[103:96]);
        put_byte(word[111:104]);
      end
      if (word[95:88] != base[95:88]) begin
        flags[5] = 1;
        put_byte(word[95:88]);
      end
      if (word[87:80] != base[87:80]) begin
        flags[4] = 1;
        put_byte(word[87:80]);
      end
      if (word[79:40] != base[79:40]) begin
        flags[3] = 1;
        put_signed({8'd0, word[79:40] - base[79:40]}, 40);
      end
      if (word[39:24] != base[39:24]) begin
        flags[2] = 1;
        put_byte(word[39:32]);
        put_byte(word[31:24]);
      end
      if (word[23:0] != base[23:0]) begin
        flags[1] = 1;
        put_signed({24'd0, word[23:0] - base[23:0]}, 24);
      end
      step = stamp - base_stamp;
      if (step != 1) begin
        flags[0] = 1;
        put_unsigned(step);
      end
      if (record_length <= 22) begin
        record_byte[0] = {5'(record_length), 2'(engine), 1'b0};
        record_byte[1] = flags;
        return;
      end
      record_whole = 1;
    end
    record_length = 0;
    put_byte({5'd22, 2'(engine), 1'b1});
    put_byte(mark ? 8'hFF : 8'h7F);
    put_byte(word[103:96]);
    put_byte(word[111:104]);
    put_byte(word[95:88]);
    put_byte(word[87:80]);
    for (int k = 0; k < 5; k++)
      put_byte(word[40 + 8 * k +: 8]);
    put_byte(word[39:32]);
    put_byte(word[31:24]);
    for (int k = 0; k < 3; k++)
      put_byte(word[8 * k +: 8]);
    for (int k = 0; k < 6; k++)
      put_byte(stamp[8 * k +: 8]);
  endfunction

  function automatic bit whole_due(input int engine, input logic [47:0] previous, input logic [47:0] stamp);
    logic [47:0] distance;
    logic [7:0] back;
    distance = stamp - previous;
    if (distance >= 48'd256)
      return 1;
    back = stamp[7:0] - 8'(64 * engine);
    return {40'd0, back} < distance;
  endfunction

  // STORED TRACE

  logic [255:0] image [1024];
  bit           image_valid [1024];
  int           walk_first_line = 0;

  function automatic logic [7:0] walk_byte(input int position);
    int line;
    line = (walk_first_line + position / 32) % 1024;
    return image[line][8 * (position % 32) +: 8];
  endfunction

  task automatic read_line_words(input int line, input logic [7:0] words, input int gap);
    logic [31:0] data;
    for (int word = 0; word < 8; word++) begin
      if (words[word]) begin
        read_register(16'h8000 + 16'(32 * line + 4 * word), data);
        image[line][32 * word +: 32] = data;
        repeat (gap) @(drive_event);
      end
    end
    if (words == 8'hFF)
      image_valid[line] = 1;
  endtask

  // DECODE PARAMETERS, IN CYCLES

  localparam int FLAG_WRAPPED = 1;
  localparam int FLAG_TRIGGER = 2;
  localparam int FLAG_LOSS_EXACT = 4;
  localparam int FLAG_NO_LOSS = 8;
  localparam int FLAG_LOSS_AT_LEAST = 16;
  localparam int FLAG_STOPPED = 32;
  localparam int FLAG_POINTER_END = 64;
  localparam int FLAG_POST_COUNT = 128;

  longint decode_first_cycle = 0;
  longint decode_complete_cycle = -1;
  longint decode_none_after_cycle = -1;   // -1: no limit
  longint decode_trigger_cycle = -1;
  int     decode_trigger_port = 0;
  int     decode_flags = 0;
  int     decode_loss_min = 0;
  int     decode_post_lines = 0;
  int     decode_marker_starts = 0;   // start table entries that must point at a loss marker
  bit     trace_dump = 0;
  int     decoded_records = 0;
  int     decoded_bytes = 0;
  logic [5:0] start_checked [16];     // start table as the last decode read it
  bit     start_compared [16];        // entries that it compared with the trace

  function automatic int first_index(input int engine, input longint from_cycle);
    for (int index = 0; index < log_count[engine]; index++)
      if (log_cycle[engine][index] >= from_cycle)
        return index;
    return log_count[engine];
  endfunction

  function automatic int last_index_before(input int engine, input longint until_cycle);
    int result;
    result = -1;
    for (int index = 0; index < log_count[engine]; index++)
      if (log_cycle[engine][index] <= until_cycle)
        result = index;
    return result;
  endfunction

  function automatic string hex_bytes(input int position, input int count, input int total);
    string text;
    text = "";
    for (int k = 0; k < count && position + k < total; k++)
      text = {text, $sformatf("%02x ", walk_byte(position + k))};
    return text;
  endfunction

  // PLANNED RECORDS

  int planned_records = 0;
  int planned_bytes = 0;
  int planned_trigger_at = -1;    // byte of the trace where the triggering record starts
  int planned_trigger_length = 0;

  // Records of the transitions logged from first_cycle to last_cycle, packed from byte 0 with nothing lost,
  // when each engine's first record in that span is whole.
  function automatic void plan_records(input longint first_cycle, input longint last_cycle,
                                       input longint trigger_at, input int trigger_port);
    int first [4];
    int index [4];
    planned_records = 0;
    planned_bytes = 0;
    planned_trigger_at = -1;
    for (int port = 0; port < 4; port++) begin
      first[port] = first_index(port, first_cycle);
      index[port] = first[port];
    end
    for (longint at = first_cycle; at <= last_cycle; at++)
      for (int port = 0; port < 4; port++)
        if (index[port] < log_count[port] && log_cycle[port][index[port]] == at) begin
          if (index[port] == first[port])
            encode_record(port, log_word[port][index[port]], log_stamp[port][index[port]], 0, 0, 0, 1, 0);
          else
            encode_record(port, log_word[port][index[port]], log_stamp[port][index[port]], 1,
                          log_word[port][index[port] - 1], log_stamp[port][index[port] - 1],
                          whole_due(port, log_stamp[port][index[port] - 1], log_stamp[port][index[port]]), 0);
          if (at == trigger_at && port == trigger_port) begin
            planned_trigger_at = planned_bytes;
            planned_trigger_length = record_length;
          end
          planned_records = planned_records + 1;
          planned_bytes = planned_bytes + record_length;
          index[port] = index[port] + 1;
        end
  endfunction

  // Reads the status and the lines back and checks every record against the transitions sent.
  task automatic decode_trace();
    logic [31:0] status;
    logic [31:0] pointer_word;
    logic [31:0] trigger_word;
    logic [31:0] loss_word;
    logic [31:0] value;
    logic [5:0]  start_entry [16];
    int          first_head [1024];
    bit          first_is_marker [1024];
    bit          walked [1024];
    int          pointer;
    int          first_line;
    int          line_count;
    int          total;
    int          position;
    int          offset;
    bit          wrapped;
    bit          based [4];
    logic [111:0] base_word [4];
    logic [47:0] base_stamp [4];
    int          last_index [4];
    bit          marker_since [4];
    longint      force_at [4][$];
    bit          forced;
    int          lost;
    int          markers;
    int          marked;
    int          marked_line;
    longint      sequence_before;
    int          covered_end;
    logic [7:0]  head;
    logic [7:0]  flags;
    int          length;
    int          engine;
    bit          whole;
    logic [47:0] stamp;
    int          index;
    bit          required;
    int          cursor;
    bit          cut;
    bit          trigger_gap;
    int          marker_starts;
    string       where;

    if (log_overflow)
      fail("transition log overflowed; the trace cannot be checked");
    read_register(16'h0010, status);
    read_register(16'h0014, pointer_word);
    read_register(16'h0018, trigger_word);
    read_register(16'h0040, loss_word);
    for (int entry = 0; entry < 16; entry++) begin
      read_register(16'h0100 + 16'(4 * entry), value);
      start_entry[entry] = value[5:0];
      if (value[31:6] != 0)
        fail($sformatf("TRACE_START %0d reads %08x", entry, value));
    end
    if (status[31:5] != 0 || pointer_word[31:10] != 0 || trigger_word[31:10] != 0 || loss_word[31:16] != 0)
      fail($sformatf("nonzero unused bits: status %08x pointer %08x trigger line %08x loss %08x", status,
                     pointer_word, trigger_word, loss_word));
    pointer = int'(pointer_word[9:0]);
    wrapped = status[3];
    if (wrapped != ((decode_flags & FLAG_WRAPPED) != 0))
      fail($sformatf("TRACE_STATUS.WRAPPED is %0d", wrapped));
    if ((decode_flags & FLAG_STOPPED) != 0 && (status[2] !== 1'b1 || status[0] !== 1'b0))
      fail($sformatf("TRACE_STATUS %02x: expected STOPPED and not RUNNING", status[4:0]));

    // where decoding starts
    if (wrapped) begin
      first_line = pointer;
      while (first_line % 64 != 0)
        first_line = (first_line + 1) % 1024;
      line_count = (pointer - first_line + 1024) % 1024;
      if (line_count == 0)
        line_count = 1024;
      offset = int'(start_entry[first_line / 64]);
      while (offset >= 32 && line_count > 64) begin
        if (offset != 32)
          fail($sformatf("start table entry %0d is %0d for a written line", first_line / 64, offset));
        first_line = (first_line + 64) % 1024;
        line_count = line_count - 64;
        offset = int'(start_entry[first_line / 64]);
      end
      if (offset >= 32)
        fail("no start table entry to begin decoding at");
    end else begin
      first_line = 0;
      line_count = pointer;
      offset = 0;
    end
    for (int line = 0; line < 1024; line++) begin
      first_head[line] = 32;
      first_is_marker[line] = 0;
      walked[line] = 0;
    end
    for (int step = 0; step < line_count; step++) begin
      if (!image_valid[(first_line + step) % 1024])
        read_line_words((first_line + step) % 1024, 8'hFF, 0);
      walked[(first_line + step) % 1024] = 1;
    end
    walk_first_line = first_line;
    total = 32 * line_count;

    // walk the records
    for (int port = 0; port < 4; port++) begin
      based[port] = 0;
      base_word[port] = 0;
      base_stamp[port] = 0;
      last_index[port] = first_index(port, decode_first_cycle) - 1;
      marker_since[port] = 0;
      force_at[port].delete();
    end
    lost = 0;
    markers = 0;
    marked = 0;
    marked_line = -1;
    sequence_before = -1;
    covered_end = 0;
    decoded_records = 0;
    decoded_bytes = 0;
    position = offset;
    while (position < total) begin
      where = $sformatf("line %0d byte %0d", (first_line + position / 32) % 1024, position % 32);
      head = walk_byte(position);
      if (head == 0) begin
        for (int rest = position; rest < (position / 32 + 1) * 32; rest++)
          if (walk_byte(rest) != 0)
            fail({"padding holds a nonzero byte at ", where});
        if (position / 32 != line_count - 1)
          fail({"padding before the last written line at ", where});
        position = (position / 32 + 1) * 32;
        continue;
      end
      length = int'(head[7:3]);
      engine = int'(head[2:1]);
      whole = head[0];
      cut = position + 2 > total;
      flags = cut ? 8'h00 : walk_byte(position + 1);
      if (position % 32 < first_head[(first_line + position / 32) % 1024]) begin
        first_head[(first_line + position / 32) % 1024] = position % 32;
        first_is_marker[(first_line + position / 32) % 1024] = whole && !cut && flags[6:0] == 0;
      end

      // loss marker
      if (whole && !cut && flags[6:0] == 0) begin
        if (head != 8'h19 || flags != 8'h00)
          fail($sformatf("malformed loss marker %02x %02x at %s", head, flags, where));
        if (position + 3 > total) begin
          covered_end = total;
          break;
        end
        value[7:0] = walk_byte(position + 2);
        if (value[7:4] != 0 || value[3:0] == 0)
          fail($sformatf("loss marker names engines %02x at %s", value[7:0], where));
        for (int port = 0; port < 4; port++)
          if (value[port])
            marker_since[port] = 1;
        if (trace_dump)
          $display("  %s: loss marker %x", where, value[3:0]);
        markers = markers + 1;
        decoded_bytes = decoded_bytes + 3;
        position = position + 3;
        covered_end = position;
        continue;
      end
      if (length < 2 || (whole && length != 22)) begin
        fail($sformatf("header %02x at %s", head, where));
        break;
      end
      if (!cut && whole && flags[6:0] != 7'h7F)
        fail($sformatf("whole record with flags %02x at %s", flags, where));

      // the transition this record must carry
      index = last_index[engine] + 1;
      trigger_gap = 0;
      if (!whole && !cut && flags[7] && (decode_flags & FLAG_TRIGGER) != 0 && engine == decode_trigger_port
          && (based[engine] || !wrapped)) begin
        while (index < log_count[engine] && log_cycle[engine][index] != decode_trigger_cycle)
          index = index + 1;
        trigger_gap = index > last_index[engine] + 1;
      end else if (whole && position + 22 <= total) begin
        for (int k = 0; k < 6; k++)
          stamp[8 * k +: 8] = walk_byte(position + 16 + k);
        while (index < log_count[engine] && log_stamp[engine][index] != stamp)
          index = index + 1;
      end else if (whole && !(!based[engine] && wrapped)) begin
        // a whole record cut at the end of the trace: the first later transition whose record starts so
        while (index < log_count[engine]) begin
          encode_record(engine, log_word[engine][index], log_stamp[engine][index], 0, 0, 0, 1,
                        engine == decode_trigger_port && log_cycle[engine][index] == decode_trigger_cycle
                        && (decode_flags & FLAG_TRIGGER) != 0);
          cursor = 0;
          for (int k = 0; position + k < total; k++)
            if (walk_byte(position + k) != record_byte[k])
              cursor = 1;
          if (cursor == 0)
            break;
          index = index + 1;
        end
      end else if (!based[engine] && wrapped) begin
        if (position + length > total)
          covered_end = total;
        position = position + length;
        decoded_bytes = decoded_bytes + length;
        decoded_records = decoded_records + 1;
        continue;
      end
      if (index >= log_count[engine]) begin
        fail($sformatf("engine %0d record at %s matches no transition sent", engine, where));
        break;
      end
      if (!log_time_ok[engine][index])
        fail("a traced transition was sent before the bench knew the time");
      if (index > last_index[engine] + 1) begin
        if (!marker_since[engine] && (based[engine] || !wrapped))
          fail($sformatf("engine %0d lost %0d records before %s with no loss marker", engine,
                         index - last_index[engine] - 1, where));
        if (based[engine] || !wrapped)
          lost = lost + index - last_index[engine] - 1;
      end
      if (decode_none_after_cycle >= 0 && log_cycle[engine][index] > decode_none_after_cycle)
        fail($sformatf("engine %0d record of cycle %0d is stored at %s, after the store should have stopped",
                       engine, log_cycle[engine][index], where));
      if (log_cycle[engine][index] * 4 + engine <= sequence_before)
        fail($sformatf("record at %s is out of cycle and port order", where));
      sequence_before = log_cycle[engine][index] * 4 + engine;

      // loss reports: the first lost record after a stored one, and every lost whole record, ask for a
      // whole record from the engine's first traced transition five cycles or more after it, whether that
      // one is stored or lost again
      forced = 0;
      for (int skipped = last_index[engine] + 1; skipped <= index; skipped++) begin
        forced = 0;
        while (force_at[engine].size() > 0 && force_at[engine][0] <= log_cycle[engine][skipped]) begin
          void'(force_at[engine].pop_front());
          forced = 1;
        end
        if (skipped < index && skipped > 0 && (based[engine] || !wrapped)) begin
          encode_record(engine, log_word[engine][skipped], log_stamp[engine][skipped], 1,
                        log_word[engine][skipped - 1], log_stamp[engine][skipped - 1],
                        forced || whole_due(engine, log_stamp[engine][skipped - 1], log_stamp[engine][skipped]), 0);
          if (skipped == last_index[engine] + 1 || record_whole)
            force_at[engine].push_back(log_cycle[engine][skipped] + 5);
        end
      end

      // whole when required, delta otherwise, and exactly the bytes of that encoding. The triggering record is
      // never dropped, so it can be a delta record straight after its own engine's loss marker; it is then
      // encoded against the transition before it, which the packer dropped.
      required = forced || marker_since[engine] && !trigger_gap || index == 0
                 || log_cycle[engine][index - 1] < decode_first_cycle
                 || whole_due(engine, log_stamp[engine][index - 1], log_stamp[engine][index]);
      if (trigger_gap)
        encode_record(engine, log_word[engine][index], log_stamp[engine][index], 1, log_word[engine][index - 1],
                      log_stamp[engine][index - 1], required, 1);
      else
        encode_record(engine, log_word[engine][index], log_stamp[engine][index], based[engine], base_word[engine],
                      base_stamp[engine], required, engine == decode_trigger_port
                      && log_cycle[engine][index] == decode_trigger_cycle && (decode_flags & FLAG_TRIGGER) != 0);
      for (int k = 0; k < record_length && position + k < total; k++)
        if (walk_byte(position + k) != record_byte[k]) begin
          fail($sformatf("engine %0d record of cycle %0d at %s: byte %0d is %02x, expected %02x (%s record)",
                         engine, log_cycle[engine][index], where, k, walk_byte(position + k), record_byte[k],
                         record_whole ? "whole" : "delta"));
          $display("  previous stored record of engine %0d: cycle %0d; loss marker since: %0d; whole due: %0d",
                   engine, last_index[engine] >= 0 ? log_cycle[engine][last_index[engine]] : -1,
                   marker_since[engine], index > 0 && whole_due(engine, log_stamp[engine][index - 1],
                   log_stamp[engine][index]));
          $display("  stored: %s", hex_bytes(position, length < 22 ? 22 : length, total));
          break;
        end
      if (trace_dump)
        $display("  %s: engine %0d %s length %2d cycle %0d%s", where, engine, whole ? "whole" : "delta", length,
                 log_cycle[engine][index], flags[7] ? " marked" : "");
      if (position + length > total) begin
        covered_end = total;
        break;
      end
      if (flags[7]) begin
        marked = marked + 1;
        marked_line = (first_line + position / 32) % 1024;
      end
      based[engine] = 1;
      base_word[engine] = log_word[engine][index];
      base_stamp[engine] = log_stamp[engine][index];
      last_index[engine] = index;
      marker_since[engine] = 0;
      decoded_records = decoded_records + 1;
      decoded_bytes = decoded_bytes + length;
      position = position + length;
      covered_end = position;
    end

    // what must and must not be in the trace
    for (int port = 0; port < 4; port++) begin
      index = last_index_before(port, decode_complete_cycle);
      if (index >= 0 && log_cycle[port][index] >= decode_first_cycle && last_index[port] < index)
        fail($sformatf("engine %0d: the record of cycle %0d is missing from the trace", port,
                       log_cycle[port][index]));
    end
    if ((decode_flags & FLAG_POINTER_END) != 0 && line_count > 0 && covered_end <= 32 * (line_count - 1))
      fail("the last line before TRACE_WRITE_POINTER holds no record");
    if ((decode_flags & FLAG_TRIGGER) != 0) begin
      if (marked != 1)
        fail($sformatf("%0d marked records in the trace, expected the triggering record", marked));
      else if (marked_line != int'(trigger_word[9:0]))
        fail($sformatf("TRIGGER_LINE %0d, the triggering record starts in line %0d", trigger_word[9:0],
                       marked_line));
      if (status[1] !== 1'b1)
        fail("TRACE_STATUS.TRIGGERED is clear after a trigger");
      if ((decode_flags & FLAG_POST_COUNT) != 0 && pointer != (int'(trigger_word[9:0]) + decode_post_lines + 1) % 1024)
        fail($sformatf("TRACE_WRITE_POINTER %0d after a window of %0d lines from trigger line %0d", pointer,
                       decode_post_lines, trigger_word[9:0]));
    end else begin
      if (marked != 0)
        fail($sformatf("%0d marked records without a trigger", marked));
      if (status[1] !== 1'b0)
        fail("TRACE_STATUS.TRIGGERED is set with no trigger");
    end
    if ((decode_flags & FLAG_NO_LOSS) != 0 && (lost != 0 || markers != 0 || loss_word != 0 || status[4]))
      fail($sformatf("loss in a run that must lose nothing: %0d lost, %0d markers, LOSS_COUNT %0d", lost, markers,
                     loss_word));
    if ((decode_flags & FLAG_LOSS_EXACT) != 0 && (loss_word[15:0] != 16'(lost) || status[4] != (lost != 0)))
      fail($sformatf("LOSS_COUNT %0d and LOSS %0d, the trace shows %0d lost records", loss_word, status[4], lost));
    if ((decode_flags & FLAG_LOSS_AT_LEAST) != 0 && (int'(loss_word[15:0]) < lost || status[4] != (loss_word != 0)))
      fail($sformatf("LOSS_COUNT %0d and LOSS %0d, the trace shows at least %0d lost records", loss_word,
                     status[4], lost));
    if (lost < decode_loss_min)
      fail($sformatf("%0d lost records, expected at least %0d", lost, decode_loss_min));

    // start table
    marker_starts = 0;
    for (int entry = 0; entry < 16; entry++) begin
      start_checked[entry] = start_entry[entry];
      start_compared[entry] = 0;
      if (!wrapped && 64 * entry >= pointer) begin
        if (start_entry[entry] != 63)
          fail($sformatf("TRACE_START %0d is %0d for an unwritten line", entry, start_entry[entry]));
      end else if (walked[64 * entry] && (64 * entry != first_line || !wrapped)) begin
        if (int'(start_entry[entry]) != first_head[64 * entry])
          fail($sformatf("TRACE_START %0d is %0d, the first header of line %0d is at %0d", entry,
                         start_entry[entry], 64 * entry, first_head[64 * entry]));
        start_compared[entry] = 1;
        if (first_is_marker[64 * entry])
          marker_starts = marker_starts + 1;
      end
    end
    if (marker_starts < decode_marker_starts)
      fail($sformatf("%0d start table entries point at a loss marker, the run needs %0d", marker_starts,
                     decode_marker_starts));
    $display("decoded %0d records and %0d loss markers in %0d lines from line %0d, %0d lost, from cycle %0d",
             decoded_records, markers, line_count, first_line, lost, decode_first_cycle);
  endtask
