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
