  // SCRIPTED RUNS

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_STREAM = 8'h03;
  localparam logic [7:0] OP_WAIT_ROW = 8'h04;
  localparam logic [7:0] OP_WAIT_END = 8'h05;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h06;
  localparam logic [7:0] OP_EXPECT_PINS = 8'h07;
  localparam logic [7:0] OP_READ_LINES = 8'h08;
  localparam logic [7:0] OP_CHECK_LINES = 8'h09;
  localparam logic [7:0] OP_DECODE = 8'h0A;
  localparam logic [7:0] OP_DECODE_PARAM = 8'h0B;
  localparam logic [7:0] OP_FIGURES = 8'h0D;
  localparam logic [7:0] OP_END = 8'h0E;
  localparam logic [7:0] OP_SELECT_DEPTH = 8'h0F;
  localparam logic [7:0] OP_JUMP = 8'h10;
  localparam logic [7:0] OP_READ_WORDS = 8'h11;
  localparam logic [7:0] OP_CHECK_VERSION = 8'h12;
  localparam logic [7:0] OP_POLL_RANGE = 8'h13;
  localparam logic [7:0] OP_TIME_CHECK = 8'h17;
  localparam logic [7:0] OP_READ_WRITE_PAIR = 8'h18;
  localparam logic [7:0] OP_LOAD_DEFAULT = 8'h19;
  localparam logic [7:0] OP_BACKPRESSURE = 8'h1B;
  localparam logic [7:0] OP_CHECK_DEPTH = 8'h1C;
  localparam logic [7:0] OP_TIME_ORIGIN = 8'h1E;
  localparam logic [7:0] OP_CHECK_IMAGE = 8'h1F;
  localparam logic [7:0] OP_RATE = 8'h20;

  localparam int IMAGE_LINES = 4096;

  logic [127:0] script [SCRIPT_WORDS];
  logic [255:0] expected_lines [2048];
  logic [255:0] expected_images [IMAGE_LINES];   // the model's lines of each checked section, in turn
  bit           images_loaded = 0;
  logic [63:0]  default_table [256];
  bit           lines_loaded = 0;
  int           depth_read = 0;
  int           pointer_reads = 0;
  int           pointer_passes = 0;
  int           pointer_last = 0;
  logic [15:0]  time_high_latched = 0;

  function automatic longint row_cycle(input logic [31:0] row);
    if (row == 32'hFFFFFFFF)
      return -1;
    if (row >= TRAFFIC_ROWS)
      return -1;
    return row_start_cycle[row];
  endfunction

  task automatic note_pointer(input logic [31:0] value);
    if (pointer_reads > 0 && int'(value[9:0]) < pointer_last)
      pointer_passes = pointer_passes + 1;
    pointer_last = int'(value[9:0]);
    pointer_reads = pointer_reads + 1;
  endtask

  task automatic load_lines();
    if (!lines_loaded) begin
      for (int line = 0; line < 2048; line++)
        expected_lines[line] = {8{32'hDEADBEEF}};
      $readmemh({cases_folder, "/", test_name, "_lines.hex"}, expected_lines);
      if (expected_lines[0] == {8{32'hDEADBEEF}} || expected_lines[2047] == {8{32'hDEADBEEF}})
        fail("expected lines file did not load");
      lines_loaded = 1;
    end
  endtask

  task automatic load_images();
    if (!images_loaded) begin
      for (int line = 0; line < IMAGE_LINES; line++)
        expected_images[line] = {8{32'hDEADBEEF}};
      $readmemh({cases_folder, "/", test_name, "_images.hex"}, expected_images);
      images_loaded = 1;
    end
  endtask

  // Lines first to first + count - 1 against the model's section image from entry base on.
  task automatic check_image(input int first, input int count, input int base);
    load_images();
    if (base + count > IMAGE_LINES || count > 0 && expected_images[base + count - 1] == {8{32'hDEADBEEF}}) begin
      fail($sformatf("the model's image of %0d lines from entry %0d did not load", count, base));
      return;
    end
    for (int step = 0; step < count; step++)
      if (!image_valid[(first + step) % 1024] || image[(first + step) % 1024] != expected_images[base + step])
        fail($sformatf("line %0d reads %064x, the model stored %064x", (first + step) % 1024,
                       image[(first + step) % 1024], expected_images[base + step]));
  endtask

  task automatic time_check(input bit high_only);
    axi_result_t low;
    axi_result_t high;
    logic [47:0] value;
    if (!time_known) begin
      fail("TIME_NOW read with the time unknown to the bench");
      return;
    end
    if (high_only) begin
      axi_read(16'h003C, high);
      if (!high.answered || high.response != OKAY || high.data != {16'd0, time_high_latched})
        fail($sformatf("TIME_NOW_HIGH reads %08x, expected %04x latched by the last TIME_NOW_LOW read",
                       high.data, time_high_latched));
      return;
    end
    axi_read(16'h0038, low);
    axi_read(16'h003C, high);
    value = {high.data[15:0], low.data};
    time_high_latched = high.data[15:0];
    if (!low.answered || !high.answered || low.response != OKAY || high.response != OKAY)
      fail("TIME_NOW read failed");
    else if (high.data[31:16] != 0 || value < low.accept_time || value > low.response_time)
      fail($sformatf("TIME_NOW %012x outside %012x to %012x", value, low.accept_time,
                     low.response_time));
  endtask

  task automatic load_default_tables(input logic [3:0] ports, input bit readback);
    logic [31:0] data;
    for (int entry = 0; entry < 256; entry++)
      default_table[entry] = {2{32'hDEADBEEF}};
    $readmemh({cases_folder, "/default_rules.hex"}, default_table);
    if (default_table[0] == {2{32'hDEADBEEF}} || default_table[255] == {2{32'hDEADBEEF}})
      fail("default rule table did not load");
    for (int port = 0; port < 4; port++) begin
      if (!ports[port])
        continue;
      for (int entry = 0; entry < 256; entry++) begin
        write_register(16'h4000 + 16'(2048 * port + 8 * entry), default_table[entry][31:0]);
        write_register(16'h4004 + 16'(2048 * port + 8 * entry), default_table[entry][63:32]);
      end
      if (readback) begin
        for (int entry = 0; entry < 256; entry++) begin
          expect_register(16'h4000 + 16'(2048 * port + 8 * entry), default_table[entry][31:0]);
          expect_register(16'h4004 + 16'(2048 * port + 8 * entry), default_table[entry][63:32]);
        end
      end
    end
  endtask

  task automatic read_write_pair(input logic [15:0] address, input logic [31:0] expected,
                                 input logic [31:0] data);
    axi_result_t read_result;
    axi_result_t write_result;
    fork
      axi_read(address, read_result);
      axi_write(address, data, 4'hF, write_result);
    join
    if (read_result.accept_edge != write_result.accept_edge)
      fail("the read and the write of the pair were not accepted at one edge");
    if (!read_result.answered || read_result.response != OKAY || read_result.data != expected)
      fail($sformatf("read accepted with a write at one edge gave %08x, expected the old %08x",
                     read_result.data, expected));
    if (!write_result.answered || write_result.response != OKAY)
      fail("write of the pair failed");
  endtask

  task automatic print_figures(input logic [31:0] first_row, input logic [31:0] end_row);
    longint first_cycle;
    longint end_cycle;
    int offered;
    logic [31:0] loss;
    real cycles;
    first_cycle = row_cycle(first_row);
    end_cycle = row_cycle(end_row);
    if (first_cycle < 0 || end_cycle <= first_cycle) begin
      fail("figures asked for rows that were not played");
      return;
    end
    offered = 0;
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < log_count[port]; index++)
        if (log_cycle[port][index] >= first_cycle && log_cycle[port][index] < end_cycle)
          offered = offered + 1;
    read_register(16'h0040, loss);
    cycles = real'(end_cycle - first_cycle);
    $display("FIGURE records_per_cycle %0.4f", real'(offered - int'(loss[15:0])) / cycles);
    $display("FIGURE record_bits %0.2f", decoded_records == 0 ? 0.0 : 8.0 * decoded_bytes / decoded_records);
    $display("FIGURE lines_per_cycle %0.4f", real'(1024 * pointer_passes + pointer_last) / cycles);
    $display("traffic: %0d cycles, %0d records offered, %0d lost, %0d passes of the writer, pointer %0d",
             end_cycle - first_cycle, offered, loss[15:0], pointer_passes, pointer_last);
  endtask

  // Records sent in rows first_row to end_row - 1 with every port valid in every cycle, against LOSS_COUNT
  // and the trace that the last decode read. The record length is the encoder's, with nothing lost.
  task automatic check_rate(input logic [31:0] first_row, input logic [31:0] end_row, input int seed_number);
    longint first_cycle;
    longint end_cycle;
    logic [31:0] loss;
    logic [31:0] status;
    real bits;
    int missing;
    first_cycle = row_cycle(first_row);
    end_cycle = row_cycle(end_row);
    if (first_cycle < 0 || end_cycle <= first_cycle) begin
      fail("rate check asked for rows that were not played");
      return;
    end
    plan_records(first_cycle, end_cycle - 1, -1, 0);
    if (planned_records != 4 * (end_cycle - first_cycle)) begin
      fail($sformatf("seed %0d: %0d records in %0d cycles, the run needs every port in every cycle", seed_number,
                     planned_records, end_cycle - first_cycle));
      return;
    end
    read_register(16'h0040, loss);
    read_register(16'h0010, status);
    bits = 8.0 * planned_bytes / planned_records;
    missing = planned_records - decoded_records;
    $display("seed %0d: %0d records in %0d cycles at %0.2f bits a record, %0d in the trace, LOSS_COUNT %0d",
             seed_number, planned_records, end_cycle - first_cycle, bits, decoded_records, loss[15:0]);
    if (loss[15:0] != 0 || status[4] || missing != 0)
      fail($sformatf("seed %0d: %0d of %0d records lost at four records a cycle of %0.2f bits a record (LOSS_COUNT %0d, LOSS %0d)",
                     seed_number, missing, planned_records, bits, loss[15:0], status[4]));
  endtask

  task automatic run_script(input string name);
    int pc;
    logic [127:0] word;
    logic [7:0] opcode;
    logic [15:0] deadline;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [3:0] strobe;
    logic [1:0] response;
    logic [17:0] parameter_value;
    axi_result_t result;
    int tries;
    bit done;
    logic [255:0] compared;

    for (int index = 0; index < SCRIPT_WORDS; index++)
      script[index] = {4{32'hDEADBEEF}};
    for (int row = 0; row < TRAFFIC_ROWS; row++)
      row_start_cycle[row] = -1;
    rows_started = 0;
    lines_loaded = 0;
    images_loaded = 0;
    for (int index = 0; index < TRAFFIC_ROWS; index++)
      traffic[index] = {15{32'hDEADBEEF}};
    $readmemh({cases_folder, "/", name, "_script.hex"}, script);
    $readmemh({cases_folder, "/", name, "_traffic.hex"}, traffic);
    if (script[0] == {4{32'hDEADBEEF}} || traffic[0] == {15{32'hDEADBEEF}}) begin
      fail("script or traffic file did not load");
      return;
    end
    pc = 0;
    forever begin
      word = script[pc];
      if (word == {4{32'hDEADBEEF}}) begin
        fail($sformatf("script word %0d is missing", pc));
        return;
      end
      pc = pc + 1;
      opcode = word[127:120];
      deadline = word[119:104];
      address = word[103:88];
      data = word[87:56];
      mask = word[55:24];
      strobe = word[23:20];
      response = word[19:18];
      parameter_value = word[17:0];
      case (opcode)
        OP_WRITE: begin
          axi_write(address, data, strobe, result);
          if (!result.answered)
            fail($sformatf("write of %04x got no response", address));
          else if (result.response != response)
            fail($sformatf("write of %08x to %04x: response %0d, expected %0d", data, address, result.response,
                           response));
        end
        OP_READ: begin
          axi_read(address, result);
          if (address == 16'h0014)
            note_pointer(result.data);
          if (!result.answered)
            fail($sformatf("read of %04x got no response", address));
          else if (result.response != response)
            fail($sformatf("read of %04x: response %0d, expected %0d", address, result.response, response));
          else if ((result.data & mask) != (data & mask))
            fail($sformatf("read of %04x gave %08x, expected %08x under %08x", address, result.data, data, mask));
        end
        OP_STREAM: begin
          @(sample_event);
          row_index = int'(data);
          stream_end = int'(mask);
          repeat_left = -1;
          if (stream_end > TRAFFIC_ROWS || traffic[stream_end - 1] == {15{32'hDEADBEEF}})
            fail("the stream runs past the rows that loaded");
          if (stream_end > row_index)
            playing = 1;
        end
        OP_WAIT_ROW: begin
          while (rows_started <= int'(data) && playing) begin
            @(drive_event);
          end
          if (rows_started <= int'(data))
            fail($sformatf("waited for row %0d, which the stream never played", data));
        end
        OP_WAIT_END: begin
          while (playing)
            @(drive_event);
        end
        OP_WAIT_CYCLES: begin
          repeat (int'(data)) @(drive_event);
        end
        OP_EXPECT_PINS: begin
          @(sample_event);
          held_freeze = data[0];
          held_cause = data[15:8];
          held_freeze_dc = data[16];
          held_cause_dc = data[17];
        end
        OP_READ_LINES: begin
          for (int line = int'(data); line < int'(data + mask); line++)
            read_line_words(line % 1024, 8'hFF, 0);
        end
        OP_CHECK_LINES: begin
          load_lines();
          for (int line = int'(data); line < int'(data + mask); line++)
            if (!image_valid[line % 1024] || image[line % 1024] != expected_lines[line % 1024])
              fail($sformatf("line %0d reads %064x, the model stored %064x", line % 1024, image[line % 1024],
                             expected_lines[line % 1024]));
        end
        OP_CHECK_IMAGE: check_image(int'(data), int'(mask), int'(parameter_value));
        OP_CHECK_VERSION: begin
          load_lines();
          compared = '0;
          for (int word = 0; word < 8; word++)
            if (parameter_value[7:0] == 0 || parameter_value[word])
              compared[32 * word +: 32] = '1;
          done = (image[data % 1024] & compared) == (expected_lines[data % 1024] & compared) && mask[0]
                 || (image[data % 1024] & compared) == (expected_lines[1024 + data % 1024] & compared) && mask[1];
          if (!done)
            fail($sformatf("line %0d reads %064x under %064x, which is no single pass of the writer (final %064x, earlier %064x)",
                           data, image[data % 1024], compared, expected_lines[data % 1024],
                           expected_lines[1024 + data % 1024]));
        end
        OP_DECODE_PARAM: begin
          case (address)
            0: decode_first_cycle = row_cycle(data);
            1: decode_complete_cycle = row_cycle(data + 1) - 1;
            2: decode_none_after_cycle = data == 32'hFFFFFFFF ? -1 : row_cycle(data + 1) - 1;
            3: decode_trigger_cycle = row_cycle(data);
            4: decode_trigger_port = int'(data);
            5: decode_flags = int'(data);
            6: decode_loss_min = int'(data);
            7: decode_post_lines = int'(data);
            8: decode_marker_starts = int'(data);
            default: fail("unknown decode parameter");
          endcase
        end
        OP_DECODE: begin
          decode_trace();
          for (int line = 0; line < 1024; line++)
            image_valid[line] = 0;
        end
        OP_POLL_RANGE: begin
          tries = 0;
          done = 0;
          while (!done && tries < int'(parameter_value)) begin
            axi_read(address, result);
            if (address == 16'h0014)
              note_pointer(result.data);
            if (!result.answered || result.response != OKAY)
              fail($sformatf("poll of %04x failed", address));
            done = result.data[9:0] >= data[9:0] && result.data[9:0] <= mask[9:0];
            tries = tries + 1;
          end
          if (!done)
            fail($sformatf("%04x never reached the value the run waits for (last %08x)", address, result.data));
        end
        OP_FIGURES: print_figures(data, mask);
        OP_RATE: check_rate(data, mask, int'(parameter_value));
        OP_END: return;
        OP_SELECT_DEPTH: begin
          read_register(16'h0004, data);
          depth_read = int'(data[5:0]);
          if (data[31:16] != 16'd1024 || data[15:6] != 0 || depth_read < 8 || depth_read > 32) begin
            fail($sformatf("PTU_CONFIG %08x", data));
            return;
          end
          pc = pc + depth_read - 8;
        end
        OP_JUMP: pc = int'(data);
        OP_CHECK_DEPTH: begin
          read_register(16'h0004, mask);
          if (mask[5:0] < 8 || mask[5:0] > 32 || (data != 0 && mask[5:0] != data[5:0]))
            fail($sformatf("GRANT_WINDOW_DEPTH %0d", mask[5:0]));
        end
        OP_READ_WORDS: begin
          read_line_words(int'(data) % 1024, mask[7:0], int'(parameter_value));
        end
        OP_TIME_CHECK: time_check(data[0]);
        OP_READ_WRITE_PAIR: read_write_pair(address, data, mask);
        OP_LOAD_DEFAULT: load_default_tables(data[3:0], mask[0]);
        OP_BACKPRESSURE: backpressure = data[0];
        OP_TIME_ORIGIN: begin
          if (!time_known)
            fail("the time counter origin is not known");
        end
        default: begin
          fail($sformatf("unknown script word %032x", word));
          return;
        end
      endcase
      if (deadline != 0 && rows_started > int'(deadline))
        fail($sformatf("access %0d finished after row %0d began, outside its quiet stretch", pc - 1, deadline));
    end
  endtask
