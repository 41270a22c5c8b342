  // TIME_NOW_HIGH HOLD

  task automatic sync_pulse();
    @(sample_event);
    inject_sync = 1;
    hold_cycles(4);
  endtask

  // TIME_NOW_HIGH keeps bits 47:32 of C from the last TIME_NOW_LOW read while the time base is loaded
  // with other high bits. A write of TIME_NOW_LOW and a read of a counter at the same address bits 6:2
  // must not take the time again.
  task automatic check_time_now_hold();
    axi_result_t low;

    write_register(16'h0030, 32'h0000_0000);
    write_register(16'h0034, 32'h0000_1357);
    sync_pulse();
    write_register(16'h0034, 32'h0000_2468);
    axi_read(16'h0038, low);
    if (!low.answered || low.response != OKAY || low.accept_time[47:32] != 16'h1357
        || low.response_time[47:32] != 16'h1357)
      fail($sformatf("TIME_NOW_LOW read at C %012x gave %0d", low.accept_time, low.response));
    sync_pulse();
    expect_register(16'h003C, 32'h0000_1357);

    write_register(16'h0034, 32'h0000_3579);
    write_register(16'h0038, 32'hFFFF_FFFF);
    sync_pulse();
    expect_register(16'h003C, 32'h0000_1357);

    write_register(16'h0034, 32'h0000_468A);
    axi_read(16'h00B8, low);
    sync_pulse();
    expect_register(16'h003C, 32'h0000_1357);

    time_check(0);
    write_register(16'h0034, 32'h0000_0001);
    sync_pulse();
    time_check(1);
  endtask

  // TRIGGERING RECORD UNDER OVERFLOW

  // Engines 1 to 3 overflow the packer with long records while engine 0 is idle. The violation that
  // engine 0 then sends must still be stored and marked, in cycles where no record of engine 0 fits.
  task automatic check_trigger_alone();
    longint first;
    longint at;
    for (int attempt = 0; attempt < 4; attempt++) begin
      known_state();
      write_register(16'h001C, 0);
      write_register(16'h0020, 32'h200);
      write_register(16'h0024, 0);
      write_register(16'h000C, 3);
      write_register(16'h0008, 4'h1);
      write_register(16'h0028, 8'h11);
      hold_cycles(12);
      @(sample_event);
      first = cycle + 1;
      random_ports = 4'b1110;
      random_percent = 100;
      random_long = 1;
      random_traffic = 1;
      hold_cycles(24 + 7 * attempt);
      expect_trigger(0, 24'h000010 + 24'(attempt));
      at = trigger_cycle;
      hold_cycles(16);

      // engines that are still discarding when the traffic stops leave no record to count their loss by
      @(sample_event);
      random_traffic = 0;
      hold_cycles(20);
      write_register(16'h000C, 5);
      hold_cycles(4);
      decode_first_cycle = first;
      decode_complete_cycle = first - 1;
      decode_none_after_cycle = -1;
      decode_trigger_cycle = at;
      decode_trigger_port = 0;
      decode_flags = FLAG_STOPPED | FLAG_POINTER_END | FLAG_LOSS_AT_LEAST | FLAG_TRIGGER;
      decode_loss_min = 1;
      decode_trace();
      for (int line = 0; line < 1024; line++)
        image_valid[line] = 0;
    end
    known_state();
  endtask

  // LINE READ HELD PAST AN AXI RESET

  // Two engines send long records in every cycle, more than a line a cycle, so the writer stays in one
  // bank and a read of a line ahead of it waits there. An AXI reset at its minimum length meets the
  // read. The read must be dropped, and the access offered in the first AXI cycle after the reset must
  // get its own answer once the core has finished with the dropped read.
  task automatic held_read_across_axi_reset(input int delay, inout int outlasted);
    axi_result_t result;
    axi_result_t late;
    logic [31:0] pointer;
    int line;
    write_register(16'h0008, 0);
    write_register(16'h000C, 3);
    @(sample_event);
    random_ports = 4'b0011;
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
        axi_reset_begin();
        hold_cycles(RESET_LENGTH);
        axi_reset_end();
      end
    join
    if (result.answered && result.response != OKAY)
      fail($sformatf("line read met by an AXI reset answered %0d", result.response));
    wait_axi_start(axi_high_edge + 2);
    axi_read(16'h0000, late);
    @(sample_event);
    random_traffic = 0;
    if (!late.answered || late.response != OKAY || late.data != PTU_ID)
      fail($sformatf("first read after the AXI reset returned %0d %08x, expected PTU_ID", late.response,
                     late.data));
    if (late.response_edge - late.accept_edge > 24)
      outlasted = outlasted + 1;
    hold_cycles(20);
  endtask

  task automatic held_reads_across_axi_reset();
    int outlasted;
    outlasted = 0;
    for (int delay = 4; delay <= 12; delay = delay + 4)
      held_read_across_axi_reset(delay, outlasted);
    if (outlasted == 0)
      fail("no line read was still waiting when the AXI reset ended");
  endtask

  // START TABLE OFFSETS

  // The store is filled to just short of a lap with random traffic, and every start table entry is
  // compared with the decoded trace. The fill repeats with new traffic until each entry past 0 has read
  // back an odd offset, because the scripted traces can leave bit 0 of an entry clear in every run.
  task automatic check_start_offsets();
    logic [31:0] pointer;
    longint first;
    bit odd_seen [16];
    bit all_seen;
    int fills;

    for (int entry = 0; entry < 16; entry++)
      odd_seen[entry] = 0;
    all_seen = 0;
    fills = 0;
    while (!all_seen && fills < 12) begin
      known_state();
      write_register(16'h000C, 3);
      hold_cycles(12);
      @(sample_event);
      first = cycle + 1;
      random_ports = 4'hF;
      random_percent = 25 + 5 * (fills % 3);
      random_long = fills % 2;
      random_traffic = 1;
      do
        read_register(16'h0014, pointer);
      while (pointer[9:0] < 10'd965);
      stop_and_decode(first, -1, 0);

      all_seen = 1;
      for (int entry = 1; entry < 16; entry++) begin
        if (!start_compared[entry])
          fail($sformatf("TRACE_START %0d was not compared after a fill to line %0d", entry, pointer[9:0]));
        else if (start_checked[entry][0])
          odd_seen[entry] = 1;
        all_seen = all_seen & odd_seen[entry];
      end
      fills = fills + 1;
    end
    if (!all_seen)
      fail($sformatf("%0d fills left a start table entry with no odd offset", fills));
    known_state();
  endtask

  // GRANT WINDOW LINE BITS

  // Another engine holds line X in the window. A grant by the port under test of X with bit b flipped is
  // no conflict, and its grant of X then is one. Each port and each bit of the line address is taken in
  // turn, from an empty window.
  task automatic check_window_line_bits();
    logic [39:0] line;
    logic [39:0] flipped;
    longint at;
    int other;

    known_state();
    write_register(16'h0028, 8'h81);
    for (int port = 0; port < 4; port++) begin
      other = (port + 1 + port / 2) % 4;
      for (int bit_index = 0; bit_index < 40; bit_index++) begin
        line = (40'h5A_3C96_0F5A ^ (40'h01_0101_0101 << (port + bit_index % 8))) | (40'd1 << bit_index);
        flipped = line ^ (40'd1 << bit_index);
        write_register(16'h0008, 0);
        write_register(16'h0008, 4'hF);
        hold_cycles(4);
        grant(other, line, at);
        hold_cycles(2);
        grant(port, flipped, at);
        hold_cycles(2);
        grant(port, line, at);
        trigger_cycle = at;
        freeze_rise_cycle = at + 5;
        freeze_rise_cause = 8'hC0 + 8'(port);
        hold_cycles(8);
        expect_register(16'h002C, {12'd0, 2'd3, 2'(port), 8'hC0 + 8'(port), 8'd1});

        @(sample_event);
        held_freeze_dc = 1;
        held_cause_dc = 1;
        write_register(16'h002C, 1);
        hold_cycles(6);
        @(sample_event);
        held_freeze = 0;
        held_cause = 0;
        held_freeze_dc = 0;
        held_cause_dc = 0;
      end
    end
    known_state();
  endtask
