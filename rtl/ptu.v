// Protocol trace and assertion unit of the node controller.
module ptu #(
    parameter GRANT_WINDOW_DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         axi_rst_n,
    input  wire         axi_clk_phase,
    input  wire         time_sync,

    input  wire         trc0_valid,
    input  wire [111:0] trc0_data,
    input  wire         trc1_valid,
    input  wire [111:0] trc1_data,
    input  wire         trc2_valid,
    input  wire [111:0] trc2_data,
    input  wire         trc3_valid,
    input  wire [111:0] trc3_data,

    output wire         freeze,
    output wire [7:0]   freeze_cause,

    input  wire [15:0]  axi_awaddr,
    input  wire         axi_awvalid,
    output wire         axi_awready,
    input  wire [31:0]  axi_wdata,
    input  wire [3:0]   axi_wstrb,
    input  wire         axi_wvalid,
    output wire         axi_wready,
    output wire [1:0]   axi_bresp,
    output wire         axi_bvalid,
    input  wire         axi_bready,
    input  wire [15:0]  axi_araddr,
    input  wire         axi_arvalid,
    output wire         axi_arready,
    output wire [31:0]  axi_rdata,
    output wire [1:0]   axi_rresp,
    output wire         axi_rvalid,
    input  wire         axi_rready,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // SCAN

    // Chains are stitched after synthesis.
    assign scan_out = 8'd0;

    // CLOCKS AND RESETS

    wire       axi_clk;
    wire [3:0] core_stages;
    wire [1:0] axi_stages;
    wire       reset;
    wire       core_block;
    wire       axi_reset;
    wire       axi_block;

    ptu_clock_divider u_clock_divider (
        .clk           (clk),
        .axi_clk_phase (axi_clk_phase),
        .test_mode     (test_mode),
        .axi_clk       (axi_clk)
    );

    ptu_reset_sync #(
        .STAGES (4)
    ) u_reset_sync_core (
        .clk     (clk),
        .reset_n (rst_n),
        .stages  (core_stages),
        .reset   (reset),
        .block   (core_block)
    );

    ptu_reset_sync #(
        .STAGES (2)
    ) u_reset_sync_axi (
        .clk     (axi_clk),
        .reset_n (axi_rst_n),
        .stages  (axi_stages),
        .reset   (axi_reset),
        .block   (axi_block)
    );

    // CAPTURE

    wire [3:0]   capture_valid;
    wire [111:0] capture_data0;
    wire [111:0] capture_data1;
    wire [111:0] capture_data2;
    wire [111:0] capture_data3;

    ptu_capture u_capture0 (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .pin_valid (trc0_valid),
        .pin_data  (trc0_data),
        .valid     (capture_valid[0]),
        .data      (capture_data0)
    );

    ptu_capture u_capture1 (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .pin_valid (trc1_valid),
        .pin_data  (trc1_data),
        .valid     (capture_valid[1]),
        .data      (capture_data1)
    );

    ptu_capture u_capture2 (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .pin_valid (trc2_valid),
        .pin_data  (trc2_data),
        .valid     (capture_valid[2]),
        .data      (capture_data2)
    );

    ptu_capture u_capture3 (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .pin_valid (trc3_valid),
        .pin_data  (trc3_data),
        .valid     (capture_valid[3]),
        .data      (capture_data3)
    );

    // TIME BASE

    wire [47:0] sync_value;
    wire [47:0] count;
    wire [47:0] stamp;
    wire [3:0]  due;

    ptu_timebase u_timebase (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .time_sync  (time_sync),
        .sync_value (sync_value),
        .count      (count),
        .stamp      (stamp),
        .due        (due)
    );

    // ENCODERS

    wire         accept;
    wire         trace_active;
    wire         flush;
    wire         mark_enable;
    wire         trace_restart;
    wire [3:0]   force_whole;
    wire [3:0]   record_valid;
    wire [703:0] record_bytes;
    wire [19:0]  record_length;
    wire [3:0]   record_whole;

    ptu_delta_encoder #(
        .ENGINE (0)
    ) u_encoder0 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .valid         (capture_valid[0]),
        .data          (capture_data0),
        .stamp         (stamp),
        .due           (due[0]),
        .accept        (trace_active),
        .force_whole   (force_whole[0]),
        .trace_restart (trace_restart),
        .record_valid  (record_valid[0]),
        .record_bytes  (record_bytes[175:0]),
        .record_length (record_length[4:0]),
        .record_whole  (record_whole[0])
    );

    ptu_delta_encoder #(
        .ENGINE (1)
    ) u_encoder1 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .valid         (capture_valid[1]),
        .data          (capture_data1),
        .stamp         (stamp),
        .due           (due[1]),
        .accept        (trace_active),
        .force_whole   (force_whole[1]),
        .trace_restart (trace_restart),
        .record_valid  (record_valid[1]),
        .record_bytes  (record_bytes[351:176]),
        .record_length (record_length[9:5]),
        .record_whole  (record_whole[1])
    );

    ptu_delta_encoder #(
        .ENGINE (2)
    ) u_encoder2 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .valid         (capture_valid[2]),
        .data          (capture_data2),
        .stamp         (stamp),
        .due           (due[2]),
        .accept        (trace_active),
        .force_whole   (force_whole[2]),
        .trace_restart (trace_restart),
        .record_valid  (record_valid[2]),
        .record_bytes  (record_bytes[527:352]),
        .record_length (record_length[14:10]),
        .record_whole  (record_whole[2])
    );

    ptu_delta_encoder #(
        .ENGINE (3)
    ) u_encoder3 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .valid         (capture_valid[3]),
        .data          (capture_data3),
        .stamp         (stamp),
        .due           (due[3]),
        .accept        (trace_active),
        .force_whole   (force_whole[3]),
        .trace_restart (trace_restart),
        .record_valid  (record_valid[3]),
        .record_bytes  (record_bytes[703:528]),
        .record_length (record_length[19:15]),
        .record_whole  (record_whole[3])
    );

    // PACKER

    wire         trigger_fire;
    wire [1:0]   trigger_port;
    wire         line_valid;
    wire [255:0] line_data;
    wire [5:0]   line_first_offset;
    wire         line_has_trigger;
    wire         line_trigger_end;
    wire         trigger_stored;
    wire         packer_empty;
    wire [15:0]  loss_count;
    wire         loss_seen;

    ptu_packer u_packer (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .record_valid      (record_valid),
        .record_bytes      (record_bytes),
        .record_length     (record_length),
        .record_whole      (record_whole),
        .trigger_fire      (trigger_fire),
        .trigger_port      (trigger_port),
        .accept            (accept),
        .flush             (flush),
        .mark_enable       (mark_enable),
        .trace_restart     (trace_restart),
        .force_whole       (force_whole),
        .line_valid        (line_valid),
        .line_data         (line_data),
        .line_first_offset (line_first_offset),
        .line_has_trigger  (line_has_trigger),
        .line_trigger_end  (line_trigger_end),
        .trigger_stored    (trigger_stored),
        .packer_empty      (packer_empty),
        .loss_count        (loss_count),
        .loss_seen         (loss_seen)
    );

    // TRACE STORE

    wire        trace_enable;
    wire        restart;
    wire        stop;
    wire [9:0]  pre_window;
    wire [9:0]  post_window;
    wire [15:0] idle_limit;
    wire [9:0]  write_pointer;
    wire [9:0]  trigger_line;
    wire        status_running;
    wire        status_triggered;
    wire        status_stopped;
    wire        status_wrapped;
    wire [3:0]  start_index;
    wire [5:0]  start_entry;
    wire        read_request;
    wire [9:0]  read_line;
    wire [2:0]  read_word;
    wire        read_done;
    wire [31:0] read_data;

    ptu_trace_store u_trace_store (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .line_valid        (line_valid),
        .line_data         (line_data),
        .line_first_offset (line_first_offset),
        .line_has_trigger  (line_has_trigger),
        .line_trigger_end  (line_trigger_end),
        .trigger_stored    (trigger_stored),
        .packer_empty      (packer_empty),
        .accept            (accept),
        .flush             (flush),
        .mark_enable       (mark_enable),
        .trace_restart     (trace_restart),
        .trace_active      (trace_active),
        .capture_valid     (capture_valid),
        .trace_enable      (trace_enable),
        .restart           (restart),
        .stop              (stop),
        .pre_window        (pre_window),
        .post_window       (post_window),
        .idle_limit        (idle_limit),
        .write_pointer     (write_pointer),
        .trigger_line      (trigger_line),
        .status_running    (status_running),
        .status_triggered  (status_triggered),
        .status_stopped    (status_stopped),
        .status_wrapped    (status_wrapped),
        .start_index       (start_index),
        .start_entry       (start_entry),
        .read_request      (read_request),
        .read_line         (read_line),
        .read_word         (read_word),
        .read_done         (read_done),
        .read_data         (read_data)
    );

    // RULE LANES

    wire [3:0]   check_enable;
    wire [3:0]   table_request;
    wire         table_write;
    wire [7:0]   table_index;
    wire [63:0]  table_write_data;
    wire [3:0]   table_done;
    wire [255:0] table_read_data;
    wire [3:0]   check_valid;
    wire [11:0]  check_violation;
    wire [3:0]   check_exclusive;
    wire [3:0]   check_shared;
    wire [3:0]   check_release;
    wire [3:0]   check_freeze;
    wire [3:0]   check_count;
    wire [31:0]  check_cause;
    wire [159:0] check_line;
    wire [159:0] lookup_line;

    ptu_rule_lane #(
        .PORT (0)
    ) u_rule_lane0 (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .check_enable     (check_enable),
        .valid            (capture_valid[0]),
        .data             (capture_data0),
        .table_request    (table_request[0]),
        .table_write      (table_write),
        .table_index      (table_index),
        .table_write_data (table_write_data),
        .table_done       (table_done[0]),
        .table_read_data  (table_read_data[63:0]),
        .check_valid      (check_valid[0]),
        .check_violation  (check_violation[2:0]),
        .check_exclusive  (check_exclusive[0]),
        .check_shared     (check_shared[0]),
        .check_release    (check_release[0]),
        .check_freeze     (check_freeze[0]),
        .check_count      (check_count[0]),
        .check_cause      (check_cause[7:0]),
        .check_line       (check_line[39:0]),
        .lookup_line      (lookup_line[39:0])
    );

    ptu_rule_lane #(
        .PORT (1)
    ) u_rule_lane1 (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .check_enable     (check_enable),
        .valid            (capture_valid[1]),
        .data             (capture_data1),
        .table_request    (table_request[1]),
        .table_write      (table_write),
        .table_index      (table_index),
        .table_write_data (table_write_data),
        .table_done       (table_done[1]),
        .table_read_data  (table_read_data[127:64]),
        .check_valid      (check_valid[1]),
        .check_violation  (check_violation[5:3]),
        .check_exclusive  (check_exclusive[1]),
        .check_shared     (check_shared[1]),
        .check_release    (check_release[1]),
        .check_freeze     (check_freeze[1]),
        .check_count      (check_count[1]),
        .check_cause      (check_cause[15:8]),
        .check_line       (check_line[79:40]),
        .lookup_line      (lookup_line[79:40])
    );

    ptu_rule_lane #(
        .PORT (2)
    ) u_rule_lane2 (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .check_enable     (check_enable),
        .valid            (capture_valid[2]),
        .data             (capture_data2),
        .table_request    (table_request[2]),
        .table_write      (table_write),
        .table_index      (table_index),
        .table_write_data (table_write_data),
        .table_done       (table_done[2]),
        .table_read_data  (table_read_data[191:128]),
        .check_valid      (check_valid[2]),
        .check_violation  (check_violation[8:6]),
        .check_exclusive  (check_exclusive[2]),
        .check_shared     (check_shared[2]),
        .check_release    (check_release[2]),
        .check_freeze     (check_freeze[2]),
        .check_count      (check_count[2]),
        .check_cause      (check_cause[23:16]),
        .check_line       (check_line[119:80]),
        .lookup_line      (lookup_line[119:80])
    );

    ptu_rule_lane #(
        .PORT (3)
    ) u_rule_lane3 (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .check_enable     (check_enable),
        .valid            (capture_valid[3]),
        .data             (capture_data3),
        .table_request    (table_request[3]),
        .table_write      (table_write),
        .table_index      (table_index),
        .table_write_data (table_write_data),
        .table_done       (table_done[3]),
        .table_read_data  (table_read_data[255:192]),
        .check_valid      (check_valid[3]),
        .check_violation  (check_violation[11:9]),
        .check_exclusive  (check_exclusive[3]),
        .check_shared     (check_shared[3]),
        .check_release    (check_release[3]),
        .check_freeze     (check_freeze[3]),
        .check_count      (check_count[3]),
        .check_cause      (check_cause[31:24]),
        .check_line       (check_line[159:120]),
        .lookup_line      (lookup_line[159:120])
    );

    // GRANT WINDOW

    wire [3:0] conflict;

    ptu_grant_window #(
        .GRANT_WINDOW_DEPTH (GRANT_WINDOW_DEPTH)
    ) u_grant_window (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .check_enable    (check_enable),
        .check_valid     (check_valid),
        .check_exclusive (check_exclusive),
        .check_shared    (check_shared),
        .check_release   (check_release),
        .check_line      (check_line),
        .lookup_line     (lookup_line),
        .conflict        (conflict)
    );

    // TRIGGER

    wire        trigger_arm;
    wire [3:0]  class_mask;
    wire        counter_clear;
    wire        freeze_clear;
    wire [3:0]  counter_index;
    wire [15:0] counter_value;
    wire [1:0]  status_port;
    wire [1:0]  status_class;

    ptu_trigger u_trigger (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .check_valid     (check_valid),
        .check_violation (check_violation),
        .check_freeze    (check_freeze),
        .check_count     (check_count),
        .check_cause     (check_cause),
        .conflict        (conflict),
        .trigger_arm     (trigger_arm),
        .class_mask      (class_mask),
        .counter_clear   (counter_clear),
        .freeze_clear    (freeze_clear),
        .counter_index   (counter_index),
        .counter_value   (counter_value),
        .trigger_fire    (trigger_fire),
        .trigger_port    (trigger_port),
        .status_port     (status_port),
        .status_class    (status_class),
        .freeze          (freeze),
        .freeze_cause    (freeze_cause)
    );

    // REGISTERS

    wire        request_valid;
    wire        request_write;
    wire [15:0] request_address;
    wire [31:0] request_write_data;
    wire        request_strobe_error;
    wire        response_valid;
    wire [31:0] response_read_data;
    wire        response_error;

    ptu_regs #(
        .GRANT_WINDOW_DEPTH (GRANT_WINDOW_DEPTH)
    ) u_regs (
        .clk                  (clk),
        .reset                (reset),
        .axi_reset            (axi_reset),
        .scan_en              (scan_en),
        .request_valid        (request_valid),
        .request_write        (request_write),
        .request_address      (request_address),
        .request_write_data   (request_write_data),
        .request_strobe_error (request_strobe_error),
        .response_valid       (response_valid),
        .response_read_data   (response_read_data),
        .response_error       (response_error),
        .check_enable         (check_enable),
        .trace_enable         (trace_enable),
        .restart              (restart),
        .stop                 (stop),
        .pre_window           (pre_window),
        .post_window          (post_window),
        .idle_limit           (idle_limit),
        .trigger_arm          (trigger_arm),
        .class_mask           (class_mask),
        .counter_clear        (counter_clear),
        .freeze_clear         (freeze_clear),
        .sync_value           (sync_value),
        .count                (count),
        .write_pointer        (write_pointer),
        .trigger_line         (trigger_line),
        .status_running       (status_running),
        .status_triggered     (status_triggered),
        .status_stopped       (status_stopped),
        .status_wrapped       (status_wrapped),
        .start_index          (start_index),
        .start_entry          (start_entry),
        .read_request         (read_request),
        .read_line            (read_line),
        .read_word            (read_word),
        .read_done            (read_done),
        .read_data            (read_data),
        .loss_count           (loss_count),
        .loss_seen            (loss_seen),
        .freeze               (freeze),
        .freeze_cause         (freeze_cause),
        .status_port          (status_port),
        .status_class         (status_class),
        .counter_index        (counter_index),
        .counter_value        (counter_value),
        .table_request        (table_request),
        .table_write          (table_write),
        .table_index          (table_index),
        .table_write_data     (table_write_data),
        .table_done           (table_done),
        .table_read_data      (table_read_data)
    );

    // AXI4-LITE

    ptu_axi_slave u_axi_slave (
        .axi_clk              (axi_clk),
        .axi_reset            (axi_reset),
        .core_block           (core_block),
        .scan_en              (scan_en),
        .axi_awaddr           (axi_awaddr),
        .axi_awvalid          (axi_awvalid),
        .axi_awready          (axi_awready),
        .axi_wdata            (axi_wdata),
        .axi_wstrb            (axi_wstrb),
        .axi_wvalid           (axi_wvalid),
        .axi_wready           (axi_wready),
        .axi_bresp            (axi_bresp),
        .axi_bvalid           (axi_bvalid),
        .axi_bready           (axi_bready),
        .axi_araddr           (axi_araddr),
        .axi_arvalid          (axi_arvalid),
        .axi_arready          (axi_arready),
        .axi_rdata            (axi_rdata),
        .axi_rresp            (axi_rresp),
        .axi_rvalid           (axi_rvalid),
        .axi_rready           (axi_rready),
        .request_valid        (request_valid),
        .request_write        (request_write),
        .request_address      (request_address),
        .request_write_data   (request_write_data),
        .request_strobe_error (request_strobe_error),
        .response_valid       (response_valid),
        .response_read_data   (response_read_data),
        .response_error       (response_error)
    );

endmodule
