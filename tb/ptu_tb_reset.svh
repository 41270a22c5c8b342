  // RESETS

  localparam longint NEVER = 64'h7FFFFFFFFFFFFFFF;
  localparam int RESET_LENGTH = 16;           // minimum low time of either pin, in clk cycles

  localparam logic [15:0] REG_POST = 16'h0020;
  localparam logic [31:0] POST_RESET = 32'h0000_0200;
  localparam logic [31:0] PTU_ID = 32'h5054_5504;
  localparam logic [7:0] VIOLATION_INDEX = 8'h7E;
  localparam logic [7:0] GRANT_INDEX = 8'h12;
  localparam logic [7:0] VIOLATION_CAUSE = 8'h5A;

  longint core_low_edge = -1;     // E: first edge that samples rst_n low
  longint core_high_edge = -1;    // R: first edge that samples rst_n high again
  longint axi_low_edge = -1;      // A: first AXI edge that samples axi_rst_n low
  longint axi_high_edge = -1;     // B: first AXI edge that samples axi_rst_n high again
  longint abort_from = NEVER;
  longint abort_until = NEVER;

  always @(drive_event) begin : abort_schedule
    axi_abort = cycle >= abort_from && cycle < abort_until;
  end

  function automatic longint next_even(input longint edge_number);
    return edge_number[0] ? edge_number + 1 : edge_number;
  endfunction

  // Waits so that the next access starts in the first AXI cycle that begins at or after the edge.
  task automatic wait_axi_start(input longint edge_number);
    do
      @(sample_event);
    while (cycle < next_even(edge_number) - 1);
  endtask

  // The pin changes in the current cycle and is sampled at the next edge; call after @(drive_event).
  task automatic core_reset_begin();
    rst_n = 0;
    core_low_edge = cycle + 1;
    core_low_from = core_low_edge + 2;
    core_free_from = NEVER;
    core_normal_from = NEVER;
    freeze_low_from = core_low_edge + 4;
    time_known = 0;
    time_origin_cycle = -1;
    trigger_cycle = -1;
  endtask

  task automatic core_reset_end();
    rst_n = 1;
    core_high_edge = cycle + 1;
    core_free_from = core_high_edge + 3;
    core_normal_from = core_high_edge + 3 + 6;
    time_origin_cycle = core_high_edge + 3;
  endtask

  task automatic axi_reset_begin();
    axi_rst_n = 0;
    axi_low_edge = next_even(cycle + 1);
    axi_free_from = axi_low_edge + 2;
    axi_low_from = axi_low_edge + 4;
    axi_free_again = NEVER;
    axi_normal_from = NEVER;
    abort_from = axi_low_from;
    abort_until = NEVER;
  endtask

  task automatic axi_reset_end();
    axi_rst_n = 1;
    axi_high_edge = next_even(cycle + 1);
    axi_free_again = axi_high_edge + 2;
    axi_normal_from = axi_high_edge + 6;
    abort_until = axi_high_edge + 2;
  endtask

  task automatic hold_cycles(input int count);
    repeat (count) @(drive_event);
  endtask

  task automatic power_on_reset();
    rst_n = 0;
    axi_rst_n = 0;
    repeat (24) @(drive_event);
    core_reset_end();
    axi_reset_end();
    axi_low_from = 0;
    axi_free_from = 0;
    freeze_low_from = -1;
    repeat (16) @(drive_event);
    held_freeze = 0;
    held_cause = 0;
    held_freeze_dc = 0;
    held_cause_dc = 0;
    @(sample_event);
    pins_check = 1;
    monitor_on = 1;
    edge_check_on = 1;
  endtask

  // STIMULUS FROM THE BENCH

  function automatic logic [111:0] make_word(input logic [7:0] index, input logic [3:0] state_after,
                                             input logic [3:0] outgoing, input logic [39:0] address,
                                             input logic [23:0] ident);
    return {16'h0E00 + 16'(ident[3:0]), index[7:4], state_after, index[3:0], outgoing, address, 8'd0, 8'd0, ident};
  endfunction

  // Drives one transition in the next cycle; returns that cycle.
  task automatic inject(input int port, input logic [111:0] word, output longint at);
    @(sample_event);
    inject_word[port] = word;
    inject_valid[port] = 1;
    at = cycle + 1;
  endtask

  task automatic write_rule(input int port, input logic [7:0] index, input logic [63:0] value);
    write_register(16'h4000 + 16'(2048 * port + 8 * index), value[31:0]);
    write_register(16'h4004 + 16'(2048 * port + 8 * index), value[63:32]);
  endtask

  // index 7E allows no state after it, so every record there is a class 0 violation with freeze enable
  task automatic write_test_rules(input logic [3:0] ports);
    for (int port = 0; port < 4; port++) begin
      if (ports[port]) begin
        write_rule(port, VIOLATION_INDEX, {16'h0000, 16'hFFFF, 8'hFF, 8'hFF, 8'b0001_1000, VIOLATION_CAUSE});
        write_rule(port, GRANT_INDEX, {16'hFFFF, 16'hFFFF, 8'hFF, 8'hFF, 8'b1001_1000, 8'h12});
      end
    end
  endtask

  task automatic random_setup();
    logic [31:0] value;
    for (int step = 0; step < 12; step++) begin
      case ($urandom % 8)
        0: write_register(16'h0008, $urandom % 16);
        1: write_register(16'h000C, $urandom % 2 + ($urandom % 4 == 0 ? 2 : 0));
        2: write_register(16'h001C, $urandom % 1024);
        3: write_register(16'h0020, $urandom % 1024);
        4: write_register(16'h0024, $urandom % 65536);
        5: write_register(16'h0028, $urandom % 256);
        6: write_register(16'h0030, $urandom);
        default: read_register(16'h0010, value);
      endcase
    end
  endtask

  // Random traffic and setup whose outcome the bench does not predict: the pins are free meanwhile.
  task automatic random_start(input int cycles);
    @(sample_event);
    held_freeze_dc = 1;
    held_cause_dc = 1;
    random_ports = 4'hF;
    random_percent = 20 + $urandom % 70;
    random_long = $urandom % 2;
    random_traffic = 1;
    random_setup();
    hold_cycles(cycles);
    random_setup();
  endtask

  // Stops random traffic and brings the unit to a known, unfrozen state with checking on all ports.
  task automatic known_state();
    logic [31:0] status;
    @(sample_event);
    random_traffic = 0;
    held_freeze_dc = 1;
    held_cause_dc = 1;
    write_register(16'h0028, 0);
    write_register(16'h0008, 0);
    write_test_rules(4'hF);
    hold_cycles(12);
    write_register(16'h002C, 1);
    write_register(16'h0044, 1);
    hold_cycles(12);
    read_register(16'h002C, status);
    if (status[0])
      fail("FROZEN still set after a clear with no traffic");
    @(sample_event);
    held_freeze = 0;
    held_cause = 0;
    held_freeze_dc = 0;
    held_cause_dc = 0;
  endtask

  // A violation on port that must freeze the unit exactly five cycles later.
  task automatic expect_trigger(input int port, input logic [23:0] ident);
    longint at;
    inject(port, make_word(VIOLATION_INDEX, 4'h3, 4'h1, 40'h00_7E00_0000 + 40'(64 * port), ident), at);
    trigger_cycle = at;
    freeze_rise_cycle = at + 5;
    freeze_rise_cause = VIOLATION_CAUSE;
  endtask

  task automatic grant(input int port, input logic [39:0] line, output longint at);
    inject(port, make_word(GRANT_INDEX, 4'h2, 4'h1, line, 24'h000100 + 24'(port)), at);
  endtask

  task automatic expect_reset_values();
    expect_register(16'h0000, PTU_ID);
    expect_register(16'h0004, 32'h0400_0000, 32'hFFFF_FFC0);
    for (int address = 16'h0008; address <= 16'h0044; address = address + 4) begin
      case (address)
        16'h0020: expect_register(16'(address), POST_RESET);
        16'h0024: expect_register(16'(address), 32'h0000_0100);
        16'h0038: ;
        default: expect_register(16'(address), 0);
      endcase
    end
    for (int counter = 0; counter < 16; counter++)
      expect_register(16'h0080 + 16'(4 * counter), 0);
    for (int entry = 0; entry < 16; entry++)
      expect_register(16'h0100 + 16'(4 * entry), 63);
  endtask

  // The answer to an access that a core reset met. READY drops at the first AXI edge at or after E+2
  // (E: the edge that first samples rst_n low); an access answered before that edge is answered
  // normally, one still open after it gets SLVERR, and at that edge either is allowed.
  task automatic check_core_outcome(input axi_result_t result, input logic [31:0] old_value,
                                    input logic [31:0] new_value, input bit is_read, input bit response_expected);
    string what;
    longint drop;
    what = is_read ? "read" : "write";
    drop = next_even(core_low_edge + 2);
    if (!result.answered) begin
      if (response_expected)
        fail($sformatf("%s met by a core reset got no response", what));
      return;
    end
    if (result.accept_edge > drop) begin
      if (result.accept_edge < core_high_edge + 3)
        fail($sformatf("%s accepted at edge %0d while the core was in reset (rst_n sampled low at %0d)", what,
                       result.accept_edge, core_low_edge));
      else if (result.response != OKAY || (is_read && result.data != new_value))
        fail($sformatf("%s accepted after the core reset: response %0d data %08x, expected OKAY %08x", what,
                       result.response, result.data, new_value));
    end else if (result.response_edge < drop) begin
      if (result.response != OKAY || (is_read && result.data != old_value))
        fail($sformatf("%s answered before the reset reached the slave: response %0d data %08x, expected OKAY %08x",
                       what, result.response, result.data, old_value));
    end else if (result.response_edge > drop) begin
      if (result.response != SLVERR)
        fail($sformatf("%s outstanding at the core reset answered %0d at edge %0d, expected SLVERR (READY dropped at %0d)",
                       what, result.response, result.response_edge, drop));
    end else if (!(result.response == SLVERR || result.response == OKAY && (!is_read || result.data == old_value))) begin
      fail($sformatf("%s answered at the edge the reset reached the slave: %0d %08x", what, result.response,
                     result.data));
    end
  endtask

  // One access met by a reset d cycles after its address is offered, then an access in the first AXI
  // cycle after the reset ends.
  task automatic reset_sweep_step(input int kind, input bit is_read, input int offset, input logic [31:0] value);
    axi_result_t result;
    axi_result_t late;
    logic [31:0] other;
    longint start;
    longint ends;
    other = value ^ 32'h0000_0155;
    write_register(REG_POST, value);
    @(sample_event);
    start = next_even(cycle + 1);
    fork
      begin
        if (is_read)
          axi_read(REG_POST, result);
        else
          axi_write(REG_POST, other, 4'hF, result);
      end
      begin
        while (cycle < start + offset)
          @(drive_event);
        if (kind != 1)
          core_reset_begin();
        if (kind != 0)
          axi_reset_begin();
        hold_cycles(RESET_LENGTH);
        if (kind != 1)
          core_reset_end();
        if (kind != 0)
          axi_reset_end();
      end
    join

    // expected outcome for this timing
    if (kind == 0) begin
      check_core_outcome(result, value, is_read ? POST_RESET : other, is_read, 1);
    end else if (kind == 1) begin
      if (result.answered && (result.response != OKAY || is_read && result.data != value))
        fail($sformatf("access met by an AXI reset answered %0d %08x", result.response, result.data));
    end else begin
      check_core_outcome(result, value, is_read ? POST_RESET : other, is_read, 0);
    end

    // the first access after the reset ends
    ends = kind == 0 ? core_high_edge + 3 : kind == 1 ? axi_high_edge + 2
           : (core_high_edge + 3 > axi_high_edge + 2 ? core_high_edge + 3 : axi_high_edge + 2);
    wait_axi_start(ends);
    axi_read(REG_POST, late);
    if (!late.answered || late.response != OKAY)
      fail("the first access after the reset failed");
    else if (late.accept_edge > next_even(ends) + 8)
      fail($sformatf("the first access after the reset was accepted only at edge %0d", late.accept_edge));
    if (kind != 1 && late.data != POST_RESET && !(late.data == other && result.answered && !is_read
                                                 && result.accept_edge >= core_high_edge + 3))
      fail($sformatf("TRACE_POST_WINDOW %08x after a core reset", late.data));
    if (kind == 1 && (is_read && late.data != value || !is_read && result.answered && late.data != other
                      || !is_read && late.data != value && late.data != other))
      fail($sformatf("TRACE_POST_WINDOW %08x after an AXI reset, written %08x over %08x", late.data, other, value));
    hold_cycles(8);
  endtask

  task automatic reset_sweep(input int kind);
    for (int offset = 0; offset < 16; offset++) begin
      reset_sweep_step(kind, 1, offset, 32'h100 + 32'(offset));
      reset_sweep_step(kind, 0, offset, 32'h080 + 32'(offset));
    end
  endtask

  // A line read in the bank being written under heavy traffic, met by a reset that starts delay
  // cycles after the address is offered; the writer may leave gaps, so the read can be short.
  task automatic pending_trace_read(input int kind, input int delay);
    axi_result_t result;
    axi_result_t late;
    logic [31:0] pointer;
    longint drop;
    int line;
    write_register(16'h0008, 0);
    write_register(16'h000C, 3);
    @(sample_event);
    random_ports = 4'hF;
    random_percent = 100;
    random_long = 1;
    random_traffic = 1;
    do
      read_register(16'h0014, pointer);
    while (pointer[7:0] < 8'd16 || pointer[7:0] > 8'd80);
    line = int'(pointer[9:8]) * 256 + 200;
    fork
      axi_read(16'h8000 + 16'(32 * line), result);
      begin
        @(axi_drive_event);
        hold_cycles(delay);
        if (kind != 1)
          core_reset_begin();
        if (kind != 0)
          axi_reset_begin();
        hold_cycles(RESET_LENGTH);
        if (kind != 1)
          core_reset_end();
        if (kind != 0)
          axi_reset_end();
      end
    join
    @(sample_event);
    random_traffic = 0;
    drop = next_even(core_low_edge + 2);
    if (!result.answered) begin
      if (kind == 0)
        fail("line read met by a core reset got no response");
    end else if (kind == 1 || result.response_edge < drop) begin
      if (result.response != OKAY)
        fail($sformatf("line read answered %0d at edge %0d before the reset reached the slave", result.response,
                       result.response_edge));
    end else if (result.response_edge > drop && (result.response != SLVERR || result.data != 0)) begin
      fail($sformatf("line read outstanding at the core reset answered %0d %08x at edge %0d (READY dropped at %0d)",
                     result.response, result.data, result.response_edge, drop));
    end
    wait_axi_start(kind == 1 ? axi_high_edge + 2 : kind == 0 ? core_high_edge + 3
                   : (core_high_edge + 3 > axi_high_edge + 2 ? core_high_edge + 3 : axi_high_edge + 2));
    axi_read(16'h0000, late);
    if (!late.answered || late.response != OKAY || late.data != PTU_ID)
      fail($sformatf("first read after the reset returned %0d %08x, expected PTU_ID", late.response, late.data));
    hold_cycles(20);
  endtask

  // Tracing across a reset of the other domain, or from the core reset: every record in the log
  // from first_cycle to the last one sent must be in the trace, with the given trigger.
  task automatic stop_and_decode(input longint first_cycle, input longint trigger_at, input int trigger_port);
    longint last;
    @(sample_event);
    random_traffic = 0;
    last = cycle;
    hold_cycles(20);
    write_register(16'h000C, 5);
    hold_cycles(4);
    decode_first_cycle = first_cycle;
    decode_complete_cycle = last;
    decode_none_after_cycle = -1;
    decode_trigger_cycle = trigger_at;
    decode_trigger_port = trigger_port;
    decode_flags = FLAG_STOPPED | FLAG_POINTER_END | FLAG_LOSS_EXACT | (trigger_at >= 0 ? FLAG_TRIGGER : 0);
    decode_loss_min = 0;
    decode_trace();
    for (int line = 0; line < 1024; line++)
      image_valid[line] = 0;
  endtask

  // CORE RESET ALONE

  task automatic run_reset_core();
    axi_result_t result;
    longint at;
    longint first;
    logic [31:0] value;

    // a frozen unit in mid-traffic, with engine 0 owning a line
    random_start(300);
    known_state();
    write_register(16'h0008, 4'hF);
    write_register(16'h0028, 8'hF1);
    grant(0, 40'h12_3400_0000, at);
    hold_cycles(8);
    expect_trigger(1, 24'h000001);
    hold_cycles(12);
    write_register(REG_POST, 32'h0000_0321);
    @(sample_event);
    random_ports = 4'hF;
    random_percent = 60;
    random_long = 0;
    random_traffic = 1;
    hold_cycles(50);

    // core reset at its minimum length with a read pending; freeze clears at E+4
    @(sample_event);
    fork
      axi_read(REG_POST, result);
      begin
        @(drive_event);
        @(drive_event);
        @(drive_event);
        core_reset_begin();
        hold_cycles(RESET_LENGTH);
        core_reset_end();
      end
    join
    check_core_outcome(result, 32'h0000_0321, POST_RESET, 1, 1);
    wait_axi_start(core_high_edge + 3);
    axi_read(16'h0000, result);
    if (!result.answered || result.response != OKAY || result.data != PTU_ID)
      fail("first read after the core reset failed");
    if (result.accept_edge > next_even(core_high_edge + 3) + 8)
      fail("first read after the core reset was not accepted in time");
    @(sample_event);
    random_traffic = 0;
    expect_reset_values();
    time_check(0);
    expect_register(16'h4000 + 16'(2048 + 8 * VIOLATION_INDEX), {8'b0001_1000, VIOLATION_CAUSE} | 32'hFFFF0000);

    // the grant window is empty after the reset: a grant by engine 1 is no conflict, then engine 2 is
    write_register(16'h0008, 4'hF);
    write_register(16'h0028, 8'h81);
    grant(1, 40'h12_3400_0000, at);
    hold_cycles(12);
    grant(2, 40'h12_3400_0000, at);
    trigger_cycle = at;
    freeze_rise_cycle = at + 5;
    freeze_rise_cause = 8'hC2;
    hold_cycles(12);
    expect_register(16'h002C, 32'h000E_C201);
    expect_register(16'h0080 + 16'(16 * 2 + 12), 1);
    expect_register(16'h0080 + 16'(16 * 1 + 12), 0);

    // the time counter from 0 at the end of the reset, seen in a whole record
    write_register(16'h000C, 1);
    @(sample_event);
    first = cycle + 1;
    random_ports = 4'b1101;
    random_percent = 30;
    random_traffic = 1;
    hold_cycles(40);
    stop_and_decode(first, -1, 0);

    // sweeps and a line read held by a busy bank
    known_state();
    reset_sweep(0);
    for (int delay = 0; delay <= 14; delay = delay + 2)
      pending_trace_read(0, delay);
    known_state();
    expect_reset_values();
  endtask

  // AXI RESET ALONE

  task automatic run_reset_axi();
    axi_result_t result;
    longint at;
    longint first;
    logic [31:0] value;

    random_start(300);
    known_state();
    write_register(16'h001C, 32'h123);
    write_register(REG_POST, 32'h45);
    write_register(16'h0024, 32'h321);
    write_register(16'h0008, 4'h2);
    write_register(16'h0028, 8'hF1);
    write_register(16'h000C, 3);
    @(sample_event);
    first = cycle + 1;
    random_ports = 4'b1101;
    random_percent = 30;
    random_long = 0;
    random_traffic = 1;
    hold_cycles(40);

    // AXI reset at its minimum length with a read pending; a violation during it freezes the core
    @(sample_event);
    fork
      axi_read(REG_POST, result);
      begin
        @(drive_event);
        @(drive_event);
        axi_reset_begin();
        hold_cycles(6);
        expect_trigger(1, 24'h000002);
        at = trigger_cycle;
        hold_cycles(RESET_LENGTH - 7);
        axi_reset_end();
      end
    join
    if (result.answered && (result.response != OKAY || result.data != 32'h45))
      fail($sformatf("read met by the AXI reset answered %0d %08x", result.response, result.data));
    wait_axi_start(axi_high_edge + 2);
    axi_read(REG_POST, result);
    if (!result.answered || result.response != OKAY || result.data != 32'h45)
      fail($sformatf("first read after the AXI reset: %0d %08x", result.response, result.data));
    if (result.accept_edge > axi_high_edge + 2 + 8)
      fail("first read after the AXI reset was not accepted in time");
    hold_cycles(30);
    stop_and_decode(first, at, 1);
    expect_register(16'h001C, 32'h123);
    expect_register(16'h0024, 32'h321);
    expect_register(16'h0008, 32'h2);
    expect_register(16'h0028, 32'hF1);
    expect_register(16'h002C, {12'd0, 2'd0, 2'd1, VIOLATION_CAUSE, 8'd1});
    expect_register(16'h0080 + 16'(16 * 1 + 0), 1);

    known_state();
    reset_sweep(1);
    for (int delay = 0; delay <= 14; delay = delay + 2)
      pending_trace_read(1, delay);
    held_reads_across_axi_reset();
    known_state();
    expect_register(16'h001C, 32'h123);
  endtask

  // BOTH RESETS

  task automatic run_reset_both();
    axi_result_t result;
    longint at;

    random_start(300);
    known_state();
    write_register(16'h0008, 4'hF);
    write_register(16'h0028, 8'hF1);
    expect_trigger(2, 24'h000003);
    hold_cycles(12);
    write_register(REG_POST, 32'h0000_0177);
    @(sample_event);
    random_ports = 4'hF;
    random_percent = 50;
    random_traffic = 1;
    hold_cycles(40);

    // both together at their minimum length, a read pending
    @(sample_event);
    fork
      axi_read(REG_POST, result);
      begin
        @(drive_event);
        @(drive_event);
        core_reset_begin();
        axi_reset_begin();
        hold_cycles(RESET_LENGTH);
        core_reset_end();
        axi_reset_end();
      end
    join
    check_core_outcome(result, 32'h0000_0177, POST_RESET, 1, 0);
    wait_axi_start(core_high_edge + 3 > axi_high_edge + 2 ? core_high_edge + 3 : axi_high_edge + 2);
    axi_read(16'h0000, result);
    if (!result.answered || result.response != OKAY || result.data != PTU_ID)
      fail("first read after both resets failed");
    @(sample_event);
    random_traffic = 0;
    expect_reset_values();

    // overlapping resets: each domain leaves on its own, the slave accepts only once both are out
    random_start(200);
    @(drive_event);
    core_reset_begin();
    hold_cycles(5);
    axi_reset_begin();
    hold_cycles(RESET_LENGTH - 5);
    core_reset_end();
    hold_cycles(9);
    axi_reset_end();
    wait_axi_start(axi_high_edge + 2);
    expect_register(16'h0000, PTU_ID);
    random_start(100);
    @(drive_event);
    axi_reset_begin();
    hold_cycles(7);
    core_reset_begin();
    hold_cycles(RESET_LENGTH - 7);
    axi_reset_end();
    hold_cycles(7);
    core_reset_end();
    wait_axi_start(core_high_edge + 3);
    expect_register(REG_POST, POST_RESET);
    @(sample_event);
    random_traffic = 0;
    known_state();
    expect_reset_values();
    reset_sweep(2);
    for (int delay = 0; delay <= 14; delay = delay + 2)
      pending_trace_read(2, delay);
  endtask
