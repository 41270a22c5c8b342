`timescale 1ns/1ps

module ptu_tb;

  // PORTS OF THE UNIT

  logic          clk = 0;
  logic          rst_n = 0;
  logic          axi_rst_n = 0;
  logic          axi_clk_phase = 0;
  logic          time_sync = 0;
  logic [3:0]    trc_valid = 0;
  logic [111:0]  trc_data [4];
  logic          freeze;
  logic [7:0]    freeze_cause;
  logic [15:0]   axi_awaddr = 0;
  logic          axi_awvalid = 0;
  logic          axi_awready;
  logic [31:0]   axi_wdata = 0;
  logic [3:0]    axi_wstrb = 0;
  logic          axi_wvalid = 0;
  logic          axi_wready;
  logic [1:0]    axi_bresp;
  logic          axi_bvalid;
  logic          axi_bready = 0;
  logic [15:0]   axi_araddr = 0;
  logic          axi_arvalid = 0;
  logic          axi_arready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rvalid;
  logic          axi_rready = 0;
  logic          scan_en = 0;
  logic          test_mode = 0;
  logic [7:0]    scan_in = 0;
  logic [7:0]    scan_out;

  ptu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_clk_phase (axi_clk_phase),
    .time_sync     (time_sync),
    .trc0_valid    (trc_valid[0]),
    .trc0_data     (trc_data[0]),
    .trc1_valid    (trc_valid[1]),
    .trc1_data     (trc_data[1]),
    .trc2_valid    (trc_valid[2]),
    .trc2_data     (trc_data[2]),
    .trc3_valid    (trc_valid[3]),
    .trc3_data     (trc_data[3]),
    .freeze        (freeze),
    .freeze_cause  (freeze_cause),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RESULTS

  int    errors = 0;
  string test_list = "";
  string test_name = "";
  string test_names [$];
  string test_tally = "";         // errors of each failed test of a list
  string cases_folder = "tests/cases";
  int    max_latency = -1;

  // Kept short, because fail expands it at every check.
  task automatic finish_bench();
    if (max_latency >= 0)
      $display("FIGURE freeze_latency_cycles %0d", max_latency);
    if (errors != 0)
      $display("BENCH FAIL %0d errors in %s%s", errors, test_list, test_tally);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR t=%0t cycle=%0d %s: %s", $time, cycle, test_name, message);
    if (errors >= 25)
      finish_bench();
  endtask

  // CLOCKS

  real     period_ns = 0.833;
  real     high_ns = 0.417;
  real     low_ns = 0.416;
  real     drive_ns = 0.1;
  real     edge_time = 0.0;
  longint  cycle = -1;
  event    drive_event;
  event    axi_drive_event;
  event    sample_event;
  bit      clock_running = 0;

  // The parent's 600 MHz clock rises at the even edges of clk, and the phase pin is high in the clk
  // cycle that begins at each of them.
  initial begin : clock_generator
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = ((period_ps + 1) / 2) / 1000.0;
    low_ns = (period_ps - (period_ps + 1) / 2) / 1000.0;
    drive_ns = high_ns / 4.0;
    clock_running = 1;
    forever begin
      #(low_ns);
      clk = 1;
      cycle = cycle + 1;
      edge_time = $realtime;
      #(drive_ns);
      -> drive_event;
      #(high_ns - drive_ns);
      clk = 0;
      -> sample_event;
    end
  end

  // TIME BASE

  logic [47:0] time_now = 0;           // C in the current cycle
  bit          time_known = 0;
  longint      time_origin_cycle = -1; // first cycle after the core reset, C = 0
  logic [47:0] sync_register = 0;      // TIME_SYNC_VALUE as last written with OKAY
  bit          sync_load = 0;
  logic [47:0] sync_load_value = 0;
  bit          sync_pending = 0;
  logic [47:0] sync_pending_value = 0;

  // EXPECTED PINS

  bit          pins_check = 0;
  bit          exp_freeze = 0;
  logic [7:0]  exp_cause = 0;
  bit          freeze_dc = 1;
  bit          cause_dc = 1;
  bit          held_freeze = 0;
  logic [7:0]  held_cause = 0;
  bit          held_freeze_dc = 1;
  bit          held_cause_dc = 1;
  longint      trigger_cycle = -1;
  bit          freeze_before = 0;
  longint      freeze_low_from = -1;   // a core reset clears freeze from this cycle

  `include "ptu_tb_trace.svh"
  `include "ptu_tb_axi.svh"

  // TRAFFIC PLAYER

  localparam int TRAFFIC_ROWS = 8192;
  localparam int SCRIPT_WORDS = 8192;

  logic [479:0] traffic [TRAFFIC_ROWS];
  longint       row_start_cycle [TRAFFIC_ROWS];
  bit           playing = 0;
  int           row_index = 0;
  int           stream_end = 0;
  int           rows_started = 0;
  int           repeat_left = -1;
  bit           random_traffic = 0;
  int           random_percent = 0;
  bit           random_long = 0;
  logic [3:0]   random_ports = 4'hF;
  logic [3:0]   inject_valid = 0;
  logic [111:0] inject_word [4];
  bit           inject_sync = 0;
  longint       freeze_rise_cycle = -1;
  logic [7:0]   freeze_rise_cause = 0;

  task automatic drive_idle();
    trc_valid = 0;
    for (int port = 0; port < 4; port++)
      trc_data[port] = {$urandom, $urandom, $urandom, $urandom};
    time_sync = 0;
  endtask

  task automatic play_row();
    logic [479:0] row;
    row = traffic[row_index];
    if (repeat_left < 0) begin
      repeat_left = int'(row[478:464]);
      row_start_cycle[row_index] = cycle;
      rows_started = row_index + 1;
      if (row[479])
        trigger_cycle = cycle;
      time_sync = row[463];
      if (row[463]) begin
        sync_pending = 1;
        sync_pending_value = sync_register;
      end
    end else begin
      time_sync = 0;
    end
    for (int port = 0; port < 4; port++) begin
      trc_valid[port] = row[113 * port + 112];
      trc_data[port] = row[113 * port +: 112];
      if (!trc_valid[port])
        trc_data[port] = {$urandom, $urandom, $urandom, $urandom};
    end
    exp_freeze = row[462];
    exp_cause = row[461:454];
    freeze_dc = row[453];
    cause_dc = row[452];
    if (repeat_left == 0) begin
      row_index = row_index + 1;
      repeat_left = -1;
      if (row_index >= stream_end) begin
        playing = 0;
        held_freeze = row[462];
        held_cause = row[461:454];
        held_freeze_dc = row[453];
        held_cause_dc = row[452];
      end
    end else begin
      repeat_left = repeat_left - 1;
    end
  endtask

  task automatic random_row();
    time_sync = 0;
    for (int port = 0; port < 4; port++) begin
      trc_valid[port] = random_ports[port] && ($urandom % 100) < random_percent;
      trc_data[port] = {$urandom, $urandom, $urandom, $urandom};
      if (random_long)
        trc_data[port][111:96] = 16'h7000 + 16'($urandom % 4096);
    end
  endtask

  // PER-CYCLE PROCESS

  always @(drive_event) begin : cycle_process
    if (cycle == time_origin_cycle) begin
      time_now = 0;
      time_known = 1;
    end else if (sync_load) begin
      time_now = sync_load_value;
    end else begin
      time_now = time_now + 48'd1;
    end
    sync_load = sync_pending;
    sync_load_value = sync_pending_value;
    sync_pending = 0;

    axi_clk_phase = cycle[0] == 1'b0;

    if (playing) begin
      play_row();
    end else begin
      if (random_traffic)
        random_row();
      else
        drive_idle();
      for (int port = 0; port < 4; port++)
        if (inject_valid[port]) begin
          trc_valid[port] = 1;
          trc_data[port] = inject_word[port];
        end
      inject_valid = 0;
      if (inject_sync) begin
        time_sync = 1;
        sync_pending = 1;
        sync_pending_value = sync_register;
      end
      inject_sync = 0;
      exp_freeze = held_freeze;
      exp_cause = held_cause;
      freeze_dc = held_freeze_dc;
      cause_dc = held_cause_dc;
    end
    if (cycle == freeze_rise_cycle) begin
      held_freeze = 1;
      held_cause = freeze_rise_cause;
      held_freeze_dc = 0;
      held_cause_dc = 0;
      exp_freeze = 1;
      exp_cause = freeze_rise_cause;
      freeze_dc = 0;
      cause_dc = 0;
    end
    if (cycle == freeze_low_from) begin
      exp_freeze = 0;
      exp_cause = 0;
      freeze_dc = 0;
      cause_dc = 0;
      held_freeze = 0;
      held_cause = 0;
      held_freeze_dc = 0;
      held_cause_dc = 0;
    end
    for (int port = 0; port < 4; port++)
      if (trc_valid[port])
        log_transition(port, trc_data[port]);

    if (cycle[0] == 1'b0)
      -> axi_drive_event;
  end

  // PIN MONITOR

  always @(sample_event) begin : pin_monitor
    if (pins_check) begin
      if (!freeze && freeze_cause != 0)
        fail($sformatf("freeze_cause %02x while freeze is low", freeze_cause));
      if (!freeze_dc && freeze !== exp_freeze)
        fail($sformatf("freeze %0d, expected %0d", freeze, exp_freeze));
      if (!cause_dc && freeze_cause !== exp_cause)
        fail($sformatf("freeze_cause %02x, expected %02x", freeze_cause, exp_cause));
      if (^scan_out === 1'bx)
        fail("scan_out unknown");
    end
    if (freeze === 1'b1 && !freeze_before && trigger_cycle >= 0) begin
      if (int'(cycle - trigger_cycle) > max_latency)
        max_latency = int'(cycle - trigger_cycle);
      trigger_cycle = -1;
    end
    freeze_before = freeze === 1'b1;
  end

  // Freeze and its cause are registered on clk, so they change only at a rising edge.
  always @(freeze or freeze_cause) begin
    if (pins_check && $realtime != edge_time)
      fail("freeze or freeze_cause changed away from a clk edge");
  end

  `include "ptu_tb_script.svh"
  `include "ptu_tb_reset.svh"
  `include "ptu_tb_directed.svh"
  `include "ptu_tb_exempt.svh"
  `include "ptu_tb_window.svh"

  // WATCHDOG

  longint watchdog_cycles = 4000000;

  always @(sample_event) begin
    if (cycle > watchdog_cycles) begin
      fail("watchdog: the run did not finish");
      finish_bench();
    end
  end

  // MAIN

  int seed = 0;

  task automatic run_test(input string name);
    case (name)
      "workload", "checks", "grants", "trigger", "overflow", "sparse", "registers", "ack_check", "throughput":
        run_script(name);
      "reset_core":
        run_reset_core();
      "reset_axi":
        run_reset_axi();
      "reset_both":
        run_reset_both();
      "ack_exempt":
        run_ack_exempt();
      "post_zero":
        add_post_zero_cases();
      "idle_flush":
        add_idle_cases();
      default:
        fail({"unknown test ", name});
    endcase
    if (name == "registers")
      check_time_now_hold();
    if (name == "overflow")
      check_trigger_alone();
    if (name == "grants")
      check_window_line_bits();
    if (name == "trigger")
      check_start_offsets();
    if (window_cases.size() > 0)
      play_window_cases();
  endtask

  // A run may name several tests, as in +test=trigger,post_zero. Each test after the first starts from
  // known_state, with the trace path as the test before it left it. The sign-off command takes at most
  // twelve runs, so the trigger run carries the window tests and the overflow run the throughput test.
  initial begin : main
    int start;
    int errors_before;
    for (int port = 0; port < 4; port++)
      trc_data[port] = 0;
    for (int row = 0; row < TRAFFIC_ROWS; row++)
      row_start_cycle[row] = -1;
    for (int line = 0; line < 1024; line++)
      image_valid[line] = 0;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    if (test_list == "trigger")
      test_list = "trigger,post_zero,idle_flush";
    else if (test_list == "overflow")
      test_list = "overflow,throughput";
    start = 0;
    for (int index = 0; index <= test_list.len(); index++)
      if (index == test_list.len() || test_list[index] == ",") begin
        test_names.push_back(test_list.substr(start, index - 1));
        start = index + 1;
      end
    void'($value$plusargs("cases=%s", cases_folder));
    trace_dump = $test$plusargs("trace_dump");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    wait (clock_running);
    power_on_reset();
    foreach (test_names[number]) begin
      if (number > 0)
        known_state();
      test_name = test_names[number];
      errors_before = errors;
      run_test(test_name);
      if (test_names.size() > 1 && errors != errors_before)
        test_tally = {test_tally, test_tally == "" ? " (" : ", ", $sformatf("%s %0d", test_name,
                      errors - errors_before)};
    end
    if (test_tally != "")
      test_tally = {test_tally, ")"};
    finish_bench();
  end

endmodule
