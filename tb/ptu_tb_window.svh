  // END OF THE TRACE WINDOW

  localparam logic [7:0]  OPEN_INDEX = 8'h13;
  localparam logic [7:0]  CLOSED_INDEX = 8'h7D;
  localparam logic [7:0]  CLOSED_CAUSE = 8'h6D;
  localparam logic [63:0] OPEN_ENTRY = {16'hFFFF, 16'hFFFF, 8'hFF, 8'hFF, 8'h00, 8'h13};
  localparam logic [63:0] CLOSED_ENTRY = {16'h0000, 16'h0000, 8'hFF, 8'hFF, 8'h18, CLOSED_CAUSE};
  localparam int          ROUND_LENGTH = 12;      // transitions after the first, one a cycle in port order
  localparam int          MAX_SENDS = 16;

  // One case: transitions in consecutive cycles after a restart, then either an idle end of the window
  // or a STOP stop_gap cycles after the last transition. A transition at CLOSED_INDEX is the trigger.
  typedef struct {
    string       what;
    logic [7:0]  trigger_control;
    logic [15:0] idle_limit;
    logic [9:0]  pre;
    logic [9:0]  post;
    int          quiet;                  // cycles from the restart to the first transition
    int          sends;
    int          ports [MAX_SENDS];
    bit          closed [MAX_SENDS];
    int          stop_gap;
    int          trigger_start;          // where the triggering record must start, or -1 if free
    int          total_bytes;            // all records, or -1 if free
  } window_case_t;

  window_case_t window_cases [$];
  int           window_number = 0;

  // Each word differs from the one before it in every field, by one LEB128 byte in the address and the ID.
  function automatic logic [111:0] window_word(input int port, input logic [7:0] index);
    window_number = window_number + 1;
    return {16'h0D00 + 16'(window_number), index[7:4], 4'h2, index[3:0], 4'h1,
            40'h06_0000_0000 + 40'(32'h0100_0000 * port) + 40'(32 * window_number), 8'(window_number % 4), 8'd0,
            24'h0D_0000 + 24'(window_number)};
  endfunction

  function automatic window_case_t new_window_case(input string what, input logic [7:0] trigger_control,
                                                   input logic [15:0] idle_limit, input logic [9:0] pre,
                                                   input logic [9:0] post, input int quiet);
    window_case_t item;
    item.what = what;
    item.trigger_control = trigger_control;
    item.idle_limit = idle_limit;
    item.pre = pre;
    item.post = post;
    item.quiet = quiet;
    item.sends = 0;
    item.stop_gap = 0;
    item.trigger_start = -1;
    item.total_bytes = -1;
    return item;
  endfunction

  function automatic void add_transition(inout window_case_t item, input int port, input bit closed);
    item.ports[item.sends] = port;
    item.closed[item.sends] = closed;
    item.sends = item.sends + 1;
  endfunction

  // CASES

  // Rows 0 and 1: engine 0, then the triggering record of engine 1, both whole, so that the triggering
  // record runs on into line 1. Row 2: the triggering record alone. Row 3: a whole record of engine 1 and
  // its triggering delta record of 10 bytes, which ends line 0.
  function automatic void add_post_zero_cases();
    string what [4] = '{"PRE 0, POST 0, triggering record across lines 0 and 1",
                        "PRE 1023, POST 512 (so POST is 0), triggering record across lines 0 and 1",
                        "PRE 0, POST 0, triggering record alone in line 0",
                        "PRE 0, POST 0, triggering record ending line 0"};
    logic [9:0] pre [4] = '{10'd0, 10'd1023, 10'd0, 10'd0};
    logic [9:0] post [4] = '{10'd0, 10'd512, 10'd0, 10'd0};
    int trigger_start [4] = '{22, 22, 0, 22};
    int total_bytes [4] = '{44, 44, 22, 32};
    window_case_t item;
    for (int shape = 0; shape < 4; shape++) begin
      item = new_window_case(what[shape], 8'hF1, 0, pre[shape], post[shape], 10);
      if (shape < 2)
        add_transition(item, 0, 0);
      if (shape == 3)
        add_transition(item, 1, 0);
      add_transition(item, 1, 1);
      item.trigger_start = trigger_start[shape];
      item.total_bytes = total_bytes[shape];
      window_cases.push_back(item);
    end
  endfunction

  // The first transition triggers on a port of its own, then ROUND_LENGTH more follow, one a cycle on
  // ports 0, 1, 2, 3, 0 and so on. The idle limit ends the window, or STOP is written once every record
  // has long left the encoders.
  function automatic void add_idle_cases();
    window_case_t item;
    for (int limit = 1; limit <= 6; limit++) begin
      if (limit <= 4)
        item = new_window_case($sformatf("TRACE_IDLE_LIMIT %0d, trigger on port %0d", limit, limit - 1), 8'hF1,
                               16'(limit), 0, 10'd1000, 5);
      else if (limit == 5)
        item = new_window_case("STOP 12 cycles after the last transition, trigger on port 2", 8'hF1, 0, 0,
                               10'd1000, 5);
      else
        item = new_window_case("STOP 24 cycles after the last transition, no trigger", 8'h00, 0, 0, 10'd1000, 5);
      add_transition(item, limit <= 4 ? limit - 1 : 2, limit <= 5);
      for (int step = 0; step < ROUND_LENGTH; step++)
        add_transition(item, step % 4, 0);
      item.stop_gap = limit == 5 ? 12 : limit == 6 ? 24 : 0;
      if (limit <= 5)
        item.trigger_start = 0;
      window_cases.push_back(item);
    end
  endfunction

  // PLAYER

  // OPEN_INDEX allows every state and message on every port, and CLOSED_INDEX none, with freeze and count
  // enable. The last write restarts the trace.
  task automatic window_setup(input window_case_t item);
    logic [15:0] address [$];
    logic [31:0] value [$];
    @(sample_event);
    held_freeze_dc = 1;
    held_cause_dc = 1;
    address.push_back(16'h0028);
    value.push_back(32'h0);
    address.push_back(16'h0008);
    value.push_back(32'h0);
    address.push_back(16'h002C);
    value.push_back(32'h1);
    address.push_back(16'h0044);
    value.push_back(32'h1);
    for (int port = 0; port < 4; port++) begin
      address.push_back(rule_address(port, OPEN_INDEX));
      value.push_back(OPEN_ENTRY[31:0]);
      address.push_back(rule_address(port, OPEN_INDEX) + 16'd4);
      value.push_back(OPEN_ENTRY[63:32]);
      address.push_back(rule_address(port, CLOSED_INDEX));
      value.push_back(CLOSED_ENTRY[31:0]);
      address.push_back(rule_address(port, CLOSED_INDEX) + 16'd4);
      value.push_back(CLOSED_ENTRY[63:32]);
    end
    address.push_back(16'h0008);
    value.push_back(32'hF);
    address.push_back(16'h0028);
    value.push_back(32'(item.trigger_control));
    address.push_back(16'h0024);
    value.push_back(32'(item.idle_limit));
    address.push_back(16'h001C);
    value.push_back(32'(item.pre));
    address.push_back(16'h0020);
    value.push_back(32'(item.post));
    address.push_back(16'h000C);
    value.push_back(32'h3);
    foreach (address[number]) begin
      write_register(address[number], value[number]);
      if (address[number] == 16'h0044) begin
        @(sample_event);
        held_freeze = 0;
        held_cause = 0;
        held_freeze_dc = 0;
        held_cause_dc = 0;
      end
    end
  endtask

  // Every record sent must be in the trace, which has stopped, with nothing lost and the triggering record
  // marked.
  task automatic window_outcome(input window_case_t item, input longint first_cycle, input longint last_cycle,
                                input longint trigger_at, input int trigger_port);
    logic [31:0] status;
    logic [31:0] pointer;
    logic [31:0] trigger_line;
    logic [31:0] loss;
    logic [31:0] trigger_status;
    logic [4:0]  expected_status;
    int          expected_pointer;
    int          errors_before;
    string       what;

    what = item.what;
    errors_before = errors;
    plan_records(first_cycle, last_cycle, trigger_at, trigger_port);
    if (item.trigger_start >= 0 && planned_trigger_at != item.trigger_start
        || item.total_bytes >= 0 && planned_bytes != item.total_bytes)
      fail($sformatf("%s: the case puts the triggering record at byte %0d of %0d, not %0d of %0d", what,
                     planned_trigger_at, planned_bytes, item.trigger_start, item.total_bytes));
    expected_pointer = (planned_bytes + 31) / 32;
    expected_status = trigger_at >= 0 ? 5'h06 : 5'h04;
    read_register(16'h0010, status);
    read_register(16'h0014, pointer);
    read_register(16'h0018, trigger_line);
    read_register(16'h0040, loss);
    read_register(16'h002C, trigger_status);
    if (status[4:0] != expected_status)
      fail($sformatf("%s: TRACE_STATUS %02x, expected %02x", what, status[4:0], expected_status));
    if (int'(pointer[9:0]) != expected_pointer)
      fail($sformatf("%s: TRACE_WRITE_POINTER %0d, expected %0d for %0d records of %0d bytes in all%s", what,
                     pointer[9:0], expected_pointer, planned_records, planned_bytes,
                     trigger_at < 0 ? "" : $sformatf(", the triggering record at bytes %0d to %0d",
                                                      planned_trigger_at,
                                                      planned_trigger_at + planned_trigger_length - 1)));
    if (loss[15:0] != 0)
      fail($sformatf("%s: LOSS_COUNT %0d", what, loss[15:0]));
    if (trigger_at >= 0) begin
      if (int'(trigger_line[9:0]) != planned_trigger_at / 32)
        fail($sformatf("%s: TRIGGER_LINE %0d, the triggering record starts at byte %0d", what, trigger_line[9:0],
                       planned_trigger_at));
      if (trigger_status[19:0] != {2'd0, 2'(trigger_port), CLOSED_CAUSE, 8'h01})
        fail($sformatf("%s: TRIGGER_STATUS %08x", what, trigger_status));
    end

    decode_first_cycle = first_cycle;
    decode_complete_cycle = last_cycle;
    decode_none_after_cycle = -1;
    decode_trigger_cycle = trigger_at;
    decode_trigger_port = trigger_port;
    decode_flags = FLAG_STOPPED | FLAG_POINTER_END | FLAG_NO_LOSS | (trigger_at >= 0 ? FLAG_TRIGGER : 0);
    decode_loss_min = 0;
    decode_trace();
    for (int line = 0; line < 1024; line++)
      image_valid[line] = 0;
    if (decoded_records != planned_records)
      fail($sformatf("%s: %0d of the %0d records sent are in the trace, with LOSS_COUNT %0d", what,
                     decoded_records, planned_records, loss[15:0]));
    if (errors != errors_before)
      fail({"the errors above are in the case: ", what});
  endtask

  // The tasks above are expanded where they are called, so the cases are played by one loop.
  task automatic play_window_cases();
    longint first;
    longint at;
    longint trigger_at;
    int trigger_port;
    foreach (window_cases[number]) begin
      window_setup(window_cases[number]);
      hold_cycles(window_cases[number].quiet);
      trigger_at = -1;
      trigger_port = 0;
      for (int send = 0; send < window_cases[number].sends; send++) begin
        inject(window_cases[number].ports[send], window_word(window_cases[number].ports[send],
                                                             window_cases[number].closed[send] ? CLOSED_INDEX
                                                                                               : OPEN_INDEX), at);
        if (send == 0)
          first = at;
        if (window_cases[number].closed[send] && window_cases[number].trigger_control[0]) begin
          trigger_at = at;
          trigger_port = window_cases[number].ports[send];
          trigger_cycle = at;
          freeze_rise_cycle = at + 5;
          freeze_rise_cause = CLOSED_CAUSE;
        end
      end
      if (window_cases[number].stop_gap > 0) begin
        hold_cycles(window_cases[number].stop_gap);
        write_register(16'h000C, 5);
      end
      hold_cycles(30);
      window_outcome(window_cases[number], first, at, trigger_at, trigger_port);
    end
    window_cases.delete();
  endtask
