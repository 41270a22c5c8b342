  // ACK COUNT EXEMPTION

  localparam logic [7:0] EXEMPT_GRANT = 8'h52;
  localparam logic [7:0] PLAIN_GRANT = 8'h53;      // EXEMPT_GRANT without bit 8
  localparam logic [7:0] EXEMPT_LIMIT = 8'h54;     // at most 3 sharers and 2 acks
  localparam logic [7:0] EXEMPT_TRANSFER = 8'h55;
  localparam logic [7:0] EXEMPT_SHARED = 8'h56;    // bit 8 without the exclusive-grant mark
  localparam logic [7:0] MIXED_EVEN = 8'h57;       // exempt on ports 0 and 2 only
  localparam logic [7:0] MIXED_ODD = 8'h58;        // exempt on ports 1 and 3 only
  localparam logic [7:0] RESERVED_GRANT = 8'h59;   // PLAIN_GRANT with bits 10:9 set
  localparam logic [7:0] RESERVED_EXEMPT = 8'h5A;  // EXEMPT_GRANT with bits 10:9 set
  localparam logic [7:0] READBACK_INDEX = 8'hE0;

  localparam logic [3:0] GOOD_STATE = 4'h3;
  localparam logic [3:0] BAD_STATE = 4'h9;
  localparam logic [3:0] GOOD_MESSAGE = 4'h5;
  localparam logic [3:0] BAD_MESSAGE = 4'hA;

  // bits 15:8 of an entry
  localparam logic [7:0] MARK_EXCLUSIVE = 8'h80;
  localparam logic [7:0] MARK_SHARED = 8'h40;
  localparam logic [7:0] MARK_RELEASE = 8'h20;
  localparam logic [7:0] MARK_FREEZE = 8'h10;
  localparam logic [7:0] MARK_COUNT = 8'h08;
  localparam logic [7:0] MARK_EXEMPT = 8'h01;
  localparam logic [7:0] MARK_RESERVED = 8'h06;

  localparam logic [7:0] ACK_CAUSE = 8'hC4;
  localparam logic [7:0] CONFLICT_CAUSE = 8'hC0;

  localparam logic [15:0] REG_CHECK_ENABLE = 16'h0008;
  localparam logic [15:0] REG_TRIGGER_CONTROL = 16'h0028;
  localparam logic [15:0] REG_TRIGGER_STATUS = 16'h002C;
  localparam logic [15:0] REG_COUNTER_CLEAR = 16'h0044;

  // The run is built as a list of steps and played by one loop, so that the AXI tasks are expanded
  // at a few places only.
  localparam int STEP_WRITE = 0;
  localparam int STEP_READ = 1;
  localparam int STEP_SEND = 2;
  localparam int STEP_WAIT = 3;
  localparam int STEP_OUTCOME = 4;

  typedef struct {
    int           kind;
    logic [15:0]  address;
    logic [31:0]  data;        // write data, expected read data, or cycles to wait
    logic [31:0]  mask;
    logic [1:0]   response;
    logic [3:0]   ports;
    logic [111:0] words [4];
    bit           triggers;
    logic [7:0]   cause;
    logic [15:0]  counts [16]; // port p, class c at 4p + c
    string        what;
  } exempt_step_t;

  exempt_step_t exempt_steps [$];
  logic [111:0] cycle_words [4];
  logic [15:0]  counts_expected [16];
  int           counter_total = 16;       // a variable bound, so that the counter loop is not unrolled
  int           exempt_ident = 0;

  // CASE BUILDING

  // Each index has a cause of its own on each port, none in the unit's range 0xC0 to 0xC7.
  function automatic logic [7:0] entry_cause(input logic [7:0] index, input int port);
    return {index[3:0], 2'b01, 2'(port)};
  endfunction

  function automatic logic [63:0] rule_entry(input logic [7:0] index, input int port, input logic [7:0] marks,
                                             input logic [7:0] max_sharers, input logic [7:0] max_acks);
    return {16'(1 << GOOD_STATE), 16'(1 << GOOD_MESSAGE), max_sharers, max_acks, marks, entry_cause(index, port)};
  endfunction

  function automatic logic [63:0] table_entry(input logic [7:0] index, input int port);
    logic [7:0] grant_marks;
    grant_marks = MARK_EXCLUSIVE | MARK_FREEZE | MARK_COUNT;
    case (index)
      EXEMPT_GRANT: return rule_entry(index, port, grant_marks | MARK_EXEMPT, 8'hFF, 8'hFF);
      PLAIN_GRANT: return rule_entry(index, port, grant_marks, 8'hFF, 8'hFF);
      EXEMPT_LIMIT: return rule_entry(index, port, grant_marks | MARK_EXEMPT, 8'd3, 8'd2);
      EXEMPT_TRANSFER: return rule_entry(index, port, grant_marks | MARK_RELEASE | MARK_EXEMPT, 8'hFF, 8'hFF);
      EXEMPT_SHARED: return rule_entry(index, port, MARK_SHARED | MARK_FREEZE | MARK_COUNT | MARK_EXEMPT, 8'hFF,
                                       8'hFF);
      MIXED_EVEN: return rule_entry(index, port, grant_marks | (port % 2 == 0 ? MARK_EXEMPT : 8'h00), 8'hFF, 8'hFF);
      MIXED_ODD: return rule_entry(index, port, grant_marks | (port % 2 == 1 ? MARK_EXEMPT : 8'h00), 8'hFF, 8'hFF);
      RESERVED_GRANT: return rule_entry(index, port, grant_marks | MARK_RESERVED, 8'hFF, 8'hFF);
      RESERVED_EXEMPT: return rule_entry(index, port, grant_marks | MARK_RESERVED | MARK_EXEMPT, 8'hFF, 8'hFF);
      default: return 64'd0;
    endcase
  endfunction

  function automatic logic [111:0] line_word(input logic [7:0] index, input logic [7:0] sharers,
                                             input logic [7:0] acks, input logic [39:0] line,
                                             input bit bad_state = 0, input bit bad_message = 0);
    exempt_ident = exempt_ident + 1;
    return {16'h0B00 + 16'(exempt_ident[7:0]), index[7:4], bad_state ? BAD_STATE : GOOD_STATE, index[3:0],
            bad_message ? BAD_MESSAGE : GOOD_MESSAGE, line, sharers, acks, 24'h0B0000 + 24'(exempt_ident)};
  endfunction

  // a record on a line of its own
  function automatic logic [111:0] check_word(input logic [7:0] index, input logic [7:0] sharers,
                                              input logic [7:0] acks, input bit bad_state = 0,
                                              input bit bad_message = 0);
    return line_word(index, sharers, acks, 40'h05_0000_0000 + 40'(64 * (exempt_ident + 1)), bad_state,
                     bad_message);
  endfunction

  function automatic void add_write(input logic [15:0] address, input logic [31:0] data,
                                    input logic [1:0] response = OKAY);
    exempt_step_t step;
    step.kind = STEP_WRITE;
    step.address = address;
    step.data = data;
    step.response = response;
    exempt_steps.push_back(step);
  endfunction

  function automatic void add_read(input logic [15:0] address, input logic [31:0] expected,
                                   input logic [31:0] mask = 32'hFFFF_FFFF);
    exempt_step_t step;
    step.kind = STEP_READ;
    step.address = address;
    step.data = expected;
    step.mask = mask;
    exempt_steps.push_back(step);
  endfunction

  function automatic logic [15:0] rule_address(input int port, input logic [7:0] index);
    return 16'h4000 + 16'(2048 * port + 8 * index);
  endfunction

  function automatic void add_rule(input int port, input logic [7:0] index, input logic [63:0] value);
    add_write(rule_address(port, index), value[31:0]);
    add_write(rule_address(port, index) + 16'd4, value[63:32]);
  endfunction

  function automatic void add_rule_read(input int port, input logic [7:0] index, input logic [63:0] value);
    add_read(rule_address(port, index), value[31:0]);
    add_read(rule_address(port, index) + 16'd4, value[63:32]);
  endfunction

  function automatic void add_tables(input logic [3:0] ports);
    logic [7:0] indices [9] = '{EXEMPT_GRANT, PLAIN_GRANT, EXEMPT_LIMIT, EXEMPT_TRANSFER, EXEMPT_SHARED, MIXED_EVEN,
                                MIXED_ODD, RESERVED_GRANT, RESERVED_EXEMPT};
    for (int port = 0; port < 4; port++)
      if (ports[port])
        foreach (indices[item])
          add_rule(port, indices[item], table_entry(indices[item], port));
  endfunction

  // The words of cycle_words on the given ports, all in one cycle.
  function automatic void add_send(input logic [3:0] ports);
    exempt_step_t step;
    step.kind = STEP_SEND;
    step.ports = ports;
    step.words = cycle_words;
    exempt_steps.push_back(step);
  endfunction

  function automatic void add_wait(input int cycles);
    exempt_step_t step;
    step.kind = STEP_WAIT;
    step.data = 32'(cycles);
    exempt_steps.push_back(step);
  endfunction

  function automatic void add_count(input int port, input int class_number);
    counts_expected[4 * port + class_number] = counts_expected[4 * port + class_number] + 16'd1;
  endfunction

  // Freeze, TRIGGER_STATUS and every counter after the last send, then a clear of both. Counters not
  // given by add_count must read 0, and without a trigger freeze must stay low.
  function automatic void add_outcome(input bit triggers, input int port, input int class_number,
                                      input logic [7:0] cause, input string what);
    exempt_step_t step;
    step.kind = STEP_OUTCOME;
    step.triggers = triggers;
    step.cause = cause;
    step.data = triggers ? {12'd0, 2'(class_number), 2'(port), cause, 8'd1} : 32'd0;
    step.mask = triggers ? 32'hFFFF_FFFF : 32'h0000_0001;
    step.counts = counts_expected;
    step.what = what;
    exempt_steps.push_back(step);
    for (int item = 0; item < 16; item++)
      counts_expected[item] = 0;
  endfunction

  // One record that must trigger; counted holds the classes counted once on its port.
  function automatic void add_trigger(input int port, input logic [111:0] word, input int class_number,
                                      input logic [7:0] cause, input logic [3:0] counted, input string what);
    cycle_words[port] = word;
    add_send(4'(1 << port));
    for (int class_index = 0; class_index < 4; class_index++)
      if (counted[class_index])
        add_count(port, class_index);
    add_outcome(1, port, class_number, cause, what);
  endfunction

  // PLAYER

  task automatic clear_freeze();
    @(sample_event);
    held_freeze_dc = 1;
    held_cause_dc = 1;
    write_register(REG_TRIGGER_STATUS, 1);
    hold_cycles(4);
    expect_register(REG_TRIGGER_STATUS, 0, 32'h1);
    @(sample_event);
    held_freeze = 0;
    held_cause = 0;
    held_freeze_dc = 0;
    held_cause_dc = 0;
  endtask

  // A freeze that the case did not expect is cleared too, so that the next case starts unfrozen.
  task automatic play_outcome(input int number, input longint at);
    int errors_before;
    logic [31:0] status;
    errors_before = errors;
    if (exempt_steps[number].triggers) begin
      trigger_cycle = at;
      freeze_rise_cycle = at + 5;
      freeze_rise_cause = exempt_steps[number].cause;
    end
    hold_cycles(12);
    read_register(REG_TRIGGER_STATUS, status);
    if ((status & exempt_steps[number].mask) !== (exempt_steps[number].data & exempt_steps[number].mask))
      fail($sformatf("TRIGGER_STATUS %08x, expected %08x under %08x", status, exempt_steps[number].data,
                     exempt_steps[number].mask));
    for (int item = 0; item < counter_total; item++)
      expect_register(16'h0080 + 16'(4 * item), 32'(exempt_steps[number].counts[item]));
    if (exempt_steps[number].triggers || status[0])
      clear_freeze();
    write_register(REG_COUNTER_CLEAR, 1);
    if (errors != errors_before)
      fail({"the errors above are in the case: ", exempt_steps[number].what});
  endtask

  task automatic play_steps();
    longint at;
    at = -1;
    foreach (exempt_steps[number]) begin
      case (exempt_steps[number].kind)
        STEP_WRITE: write_register(exempt_steps[number].address, exempt_steps[number].data,
                                   exempt_steps[number].response);
        STEP_READ: expect_register(exempt_steps[number].address, exempt_steps[number].data,
                                   exempt_steps[number].mask);
        STEP_SEND: begin
          @(sample_event);
          for (int port = 0; port < 4; port++)
            if (exempt_steps[number].ports[port]) begin
              inject_word[port] = exempt_steps[number].words[port];
              inject_valid[port] = 1;
            end
          at = cycle + 1;
        end
        STEP_WAIT: hold_cycles(int'(exempt_steps[number].data));
        STEP_OUTCOME: play_outcome(number, at);
        default: fail("unknown step");
      endcase
    end
  endtask

  // CASES

  function automatic void add_readback_cases();
    logic [31:0] patterns [6] = '{32'h0000_0100, 32'h0000_0000, 32'hFFFF_FEFF, 32'h0000_0600, 32'h0000_0700,
                                  32'h5A5A_A5A5};
    add_read(16'h0000, PTU_ID);

    // bit 8 and the reserved bits 10:9 as written
    for (int port = 0; port < 4; port++)
      foreach (patterns[item])
        add_rule(port, READBACK_INDEX + 8'(item), {patterns[(item + port) % 6] ^ 32'h0F0F_0000, patterns[item]});
    for (int port = 0; port < 4; port++)
      foreach (patterns[item])
        add_rule_read(port, READBACK_INDEX + 8'(item), {patterns[(item + port) % 6] ^ 32'h0F0F_0000, patterns[item]});

    // bit 8 set, then cleared by a second write of the entry
    add_rule(1, READBACK_INDEX + 8'd8, 64'h0000_0001_0000_0100);
    add_rule_read(1, READBACK_INDEX + 8'd8, 64'h0000_0001_0000_0100);
    add_rule(1, READBACK_INDEX + 8'd8, 64'h0000_0002_0000_0000);
    add_rule_read(1, READBACK_INDEX + 8'd8, 64'h0000_0002_0000_0000);

    // refused while checking is enabled on the port, and the entry keeps bit 8
    add_write(REG_CHECK_ENABLE, 4'h4);
    add_write(rule_address(2, READBACK_INDEX), 32'h0000_0000, SLVERR);
    add_write(rule_address(2, READBACK_INDEX) + 16'd4, 32'h0000_0000, SLVERR);
    add_write(REG_CHECK_ENABLE, 0);
    add_rule_read(2, READBACK_INDEX, {patterns[2] ^ 32'h0F0F_0000, patterns[0]});
  endfunction

  function automatic void add_exempt_cases();
    logic [7:0] pairs [10][2] = '{'{8'h00, 8'h01}, '{8'h01, 8'h00}, '{8'hFF, 8'h00}, '{8'h00, 8'hFF},
                                  '{8'h5A, 8'hA5}, '{8'h80, 8'h7F}, '{8'h10, 8'h11}, '{8'hFE, 8'hFF},
                                  '{8'h40, 8'h00}, '{8'h33, 8'h33}};
    int order [4] = '{3, 1, 0, 2};

    // unequal counts on exempt entries: no violation, counter or freeze
    for (int port = 0; port < 4; port++) begin
      foreach (pairs[item]) begin
        cycle_words[port] = check_word(EXEMPT_GRANT, pairs[item][0], pairs[item][1]);
        add_send(4'(1 << port));
      end
      cycle_words[port] = check_word(EXEMPT_TRANSFER, 8'h02, 8'h01);
      add_send(4'(1 << port));
      cycle_words[port] = check_word(EXEMPT_SHARED, 8'h03, 8'h00);
      add_send(4'(1 << port));
      cycle_words[port] = check_word(EXEMPT_LIMIT, 8'h03, 8'h01);
      add_send(4'(1 << port));
      cycle_words[port] = check_word(EXEMPT_LIMIT, 8'h00, 8'h02);
      add_send(4'(1 << port));
      cycle_words[port] = check_word(RESERVED_EXEMPT, 8'h04, 8'h03);
      add_send(4'(1 << port));
    end
    foreach (pairs[item]) begin
      for (int port = 0; port < 4; port++)
        cycle_words[port] = check_word(EXEMPT_GRANT, pairs[item][port % 2], pairs[item][1 - port % 2]);
      add_send(4'hF);
    end
    add_outcome(0, 0, 0, 0, "exempt entries with unequal counts");

    // the same records on the entry without bit 8: class 2 with 0xC4 + port
    foreach (order[item])
      add_trigger(order[item], check_word(PLAIN_GRANT, 8'h5A, 8'hA5), 2, ACK_CAUSE + 8'(order[item]), 4'b0100,
                  "entry without bit 8");
    add_trigger(2, check_word(PLAIN_GRANT, 8'h00, 8'h01), 2, ACK_CAUSE + 8'd2, 4'b0100, "entry without bit 8");
    add_trigger(1, check_word(PLAIN_GRANT, 8'h80, 8'h00), 2, ACK_CAUSE + 8'd1, 4'b0100, "entry without bit 8");
    add_trigger(3, check_word(RESERVED_GRANT, 8'h04, 8'h03), 2, ACK_CAUSE + 8'd3, 4'b0100,
                "entry with bits 10:9 set and bit 8 clear");

    // classes 0 and 1 on exempt entries: the entry's cause, and no class 2 count
    add_trigger(0, check_word(EXEMPT_GRANT, 8'h05, 8'h04, 1, 0), 0, entry_cause(EXEMPT_GRANT, 0), 4'b0001,
                "exempt entry, state after not allowed");
    add_trigger(3, check_word(EXEMPT_GRANT, 8'h05, 8'h04, 0, 1), 1, entry_cause(EXEMPT_GRANT, 3), 4'b0010,
                "exempt entry, outgoing message not allowed");
    add_trigger(2, check_word(EXEMPT_GRANT, 8'h01, 8'h06, 1, 1), 0, entry_cause(EXEMPT_GRANT, 2), 4'b0011,
                "exempt entry, state and message not allowed");
    add_trigger(1, check_word(EXEMPT_TRANSFER, 8'h02, 8'h00, 0, 1), 1, entry_cause(EXEMPT_TRANSFER, 1), 4'b0010,
                "exempt transfer, outgoing message not allowed");

    // above a maximum count: class 2 once, with the entry's cause
    add_trigger(1, check_word(EXEMPT_LIMIT, 8'h04, 8'h01), 2, entry_cause(EXEMPT_LIMIT, 1), 4'b0100,
                "exempt entry, sharers above the maximum");
    add_trigger(3, check_word(EXEMPT_LIMIT, 8'h02, 8'h03), 2, entry_cause(EXEMPT_LIMIT, 3), 4'b0100,
                "exempt entry, acks above the maximum");
    add_trigger(0, check_word(EXEMPT_LIMIT, 8'hFF, 8'h00), 2, entry_cause(EXEMPT_LIMIT, 0), 4'b0100,
                "exempt entry, sharers far above the maximum");
    add_trigger(2, check_word(EXEMPT_LIMIT, 8'h04, 8'h04), 2, entry_cause(EXEMPT_LIMIT, 2), 4'b0100,
                "exempt entry, equal counts above the maxima");
    add_trigger(2, check_word(EXEMPT_LIMIT, 8'h03, 8'h01, 1), 0, entry_cause(EXEMPT_LIMIT, 2), 4'b0001,
                "exempt entry within its maxima, state after not allowed");
  endfunction

  function automatic void add_window_cases();
    logic [39:0] line;
    logic [39:0] line_bases [2] = '{40'h00_0000_0000, 40'hFF_FFFF_FFFF};

    // a conflict between exempt grants: class 3 alone, with 0xC0 + port
    line = 40'h06_1000_0000;
    cycle_words[0] = line_word(EXEMPT_GRANT, 8'h02, 8'h01, line);
    add_send(4'b0001);
    add_wait(8);
    add_trigger(1, line_word(EXEMPT_GRANT, 8'h03, 8'h00, line), 3, CONFLICT_CAUSE + 8'd1, 4'b1000,
                "exempt grant of a line held by another engine");
    line = 40'h06_1000_0040;
    cycle_words[2] = line_word(EXEMPT_GRANT, 8'h01, 8'h00, line);
    cycle_words[3] = line_word(EXEMPT_GRANT, 8'h00, 8'h02, line);
    add_send(4'b1100);
    add_count(2, 3);
    add_count(3, 3);
    add_outcome(1, 2, 3, CONFLICT_CAUSE + 8'd2, "exempt grants of one line in one cycle");

    // with class 2 alone armed, such a conflict does not trigger
    add_write(REG_TRIGGER_CONTROL, 8'h41);
    line = 40'h06_1000_0080;
    cycle_words[0] = line_word(EXEMPT_GRANT, 8'h04, 8'h04, line);
    add_send(4'b0001);
    add_wait(8);
    cycle_words[3] = line_word(EXEMPT_GRANT, 8'h04, 8'h02, line);
    add_send(4'b1000);
    add_count(3, 3);
    add_outcome(0, 0, 0, 0, "exempt conflict with class 2 alone armed");
    add_trigger(3, check_word(PLAIN_GRANT, 8'h04, 8'h02), 2, ACK_CAUSE + 8'd3, 4'b0100,
                "entry without bit 8 with class 2 alone armed");
    add_write(REG_TRIGGER_CONTROL, 8'hF1);

    // Exempt grants of lines one bit apart are no conflict. Port p grants the line of port p + 1
    // with one bit inverted, for every bit and both values of it, so that a stuck line bit on either
    // side is seen as a conflict. A disabled port empties the window between the ports.
    for (int port = 0; port < 4; port++) begin
      add_write(REG_CHECK_ENABLE, 4'hF & ~4'(1 << port));
      add_write(REG_CHECK_ENABLE, 4'hF);
      foreach (line_bases[base])
        for (int bit_index = 0; bit_index < 40; bit_index++) begin
          cycle_words[(port + 1) % 4] = line_word(EXEMPT_GRANT, 8'h02, 8'h01, line_bases[base]);
          add_send(4'(1 << (port + 1) % 4));
          cycle_words[port] = line_word(EXEMPT_GRANT, 8'h01, 8'h03, line_bases[base] ^ 40'(64'd1 << bit_index));
          add_send(4'(1 << port));
        end
      add_outcome(0, 0, 0, 0, "exempt grants of lines one bit apart");
    end
  endfunction

  function automatic void add_port_cases();
    logic [63:0] exempt_entry;
    logic [63:0] plain_entry;
    exempt_entry = table_entry(EXEMPT_GRANT, 2);
    plain_entry = table_entry(PLAIN_GRANT, 2);

    // all four ports at once, exempt on some
    for (int port = 0; port < 4; port++)
      cycle_words[port] = check_word(MIXED_EVEN, 8'h06, 8'h02);
    add_send(4'hF);
    add_count(1, 2);
    add_count(3, 2);
    add_outcome(1, 1, 2, ACK_CAUSE + 8'd1, "four ports, exempt on 0 and 2");
    for (int port = 0; port < 4; port++)
      cycle_words[port] = check_word(MIXED_ODD, 8'h02, 8'h06);
    add_send(4'hF);
    add_count(0, 2);
    add_count(2, 2);
    add_outcome(1, 0, 2, ACK_CAUSE, "four ports, exempt on 1 and 3");
    for (int port = 0; port < 4; port++)
      cycle_words[port] = check_word(port % 2 == 0 ? MIXED_EVEN : MIXED_ODD, 8'h07, 8'h01);
    add_send(4'hF);
    add_outcome(0, 0, 0, 0, "four ports, exempt on each");
    for (int port = 0; port < 4; port++)
      cycle_words[port] = check_word(EXEMPT_GRANT, 8'h09, 8'h08, port == 3);
    add_send(4'hF);
    add_count(3, 0);
    add_outcome(1, 3, 0, entry_cause(EXEMPT_GRANT, 3), "four exempt ports, state after not allowed on port 3");

    // the check follows bit 8 as the entry is written again
    add_write(REG_CHECK_ENABLE, 4'hB);
    add_rule(2, EXEMPT_GRANT, plain_entry);
    add_rule(2, PLAIN_GRANT, exempt_entry);
    add_write(REG_CHECK_ENABLE, 4'hF);
    cycle_words[2] = check_word(PLAIN_GRANT, 8'h03, 8'h01);
    add_send(4'b0100);
    add_outcome(0, 0, 0, 0, "an entry given bit 8 by a second write");
    add_trigger(2, check_word(EXEMPT_GRANT, 8'h03, 8'h01), 2, ACK_CAUSE + 8'd2, 4'b0100,
                "an entry that lost bit 8 by a second write");
    add_write(REG_CHECK_ENABLE, 4'hB);
    add_tables(4'h4);
    add_write(REG_CHECK_ENABLE, 4'hF);
    cycle_words[2] = check_word(EXEMPT_GRANT, 8'h03, 8'h01);
    add_send(4'b0100);
    add_outcome(0, 0, 0, 0, "an entry given bit 8 back");

    // a RULE_LOW write alone only loads the staging register, so bit 8 in the table stands
    add_write(REG_CHECK_ENABLE, 4'hB);
    add_write(rule_address(2, EXEMPT_GRANT), plain_entry[31:0]);
    add_rule_read(2, EXEMPT_GRANT, exempt_entry);
    add_write(REG_CHECK_ENABLE, 4'hF);
    cycle_words[2] = check_word(EXEMPT_GRANT, 8'h03, 8'h01);
    add_send(4'b0100);
    add_outcome(0, 0, 0, 0, "bit 8 cleared in RULE_LOW without a RULE_HIGH write");
    add_write(REG_CHECK_ENABLE, 4'hB);
    add_write(rule_address(2, EXEMPT_GRANT) + 16'd4, exempt_entry[63:32]);
    add_rule_read(2, EXEMPT_GRANT, {exempt_entry[63:32], plain_entry[31:0]});
    add_write(REG_CHECK_ENABLE, 4'hF);
    add_trigger(2, check_word(EXEMPT_GRANT, 8'h03, 8'h01), 2, ACK_CAUSE + 8'd2, 4'b0100,
                "bit 8 cleared in RULE_LOW, then RULE_HIGH written");
    add_write(REG_CHECK_ENABLE, 4'hB);
    add_tables(4'h4);
    add_write(REG_CHECK_ENABLE, 4'hF);

    // checking disabled, exempt or not
    add_write(REG_CHECK_ENABLE, 4'hA);
    for (int port = 0; port < 4; port++)
      cycle_words[port] = check_word(port % 2 == 0 ? PLAIN_GRANT : EXEMPT_GRANT, 8'h02, 8'h05);
    add_send(4'hF);
    add_outcome(0, 0, 0, 0, "checking disabled on ports 0 and 2");
    add_write(REG_CHECK_ENABLE, 0);
    for (int port = 0; port < 4; port++)
      cycle_words[port] = check_word(PLAIN_GRANT, 8'h02, 8'h05, port == 1, port == 2);
    add_send(4'hF);
    add_outcome(0, 0, 0, 0, "checking disabled on every port");
    add_write(REG_CHECK_ENABLE, 4'hF);
    add_trigger(0, check_word(PLAIN_GRANT, 8'h02, 8'h05), 2, ACK_CAUSE, 4'b0100, "checking enabled again");
  endfunction

  task automatic run_ack_exempt();
    for (int item = 0; item < 16; item++)
      counts_expected[item] = 0;
    add_readback_cases();
    add_tables(4'hF);
    add_rule_read(0, EXEMPT_GRANT, table_entry(EXEMPT_GRANT, 0));
    add_rule_read(3, MIXED_ODD, table_entry(MIXED_ODD, 3));
    add_write(REG_TRIGGER_CONTROL, 8'hF1);
    add_write(REG_CHECK_ENABLE, 4'hF);
    add_exempt_cases();
    add_window_cases();
    add_port_cases();
    add_write(REG_TRIGGER_CONTROL, 0);
    add_write(REG_CHECK_ENABLE, 0);
    play_steps();
  endtask
