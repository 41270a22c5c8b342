// Rule macro reads of the four rule lanes and of the register unit's table access.
module ptu_macro_reads_rules (
    input  wire         clk,
    input  wire         reset,
    input  wire         axi_reset,
    input  wire         scan_en,
    input  wire         test_mode,

    input  wire [3:0]   check_enable,
    input  wire [3:0]   valid,
    input  wire [447:0] data,

    input  wire         request_valid,
    input  wire         request_write,
    input  wire [15:0]  request_address,
    input  wire [31:0]  request_write_data,
    input  wire         request_strobe_error,
    input  wire [47:0]  count,
    input  wire [9:0]   write_pointer,
    input  wire [9:0]   trigger_line,
    input  wire         status_running,
    input  wire         status_triggered,
    input  wire         status_stopped,
    input  wire         status_wrapped,
    input  wire [5:0]   start_entry,
    input  wire         read_done,
    input  wire [31:0]  read_data,
    input  wire [15:0]  loss_count,
    input  wire         loss_seen,
    input  wire         freeze,
    input  wire [7:0]   freeze_cause,
    input  wire [1:0]   status_port,
    input  wire [1:0]   status_class,
    input  wire [15:0]  counter_value
);

    // FUNCTIONAL MODE

    // Held by assumption rather than tied, so that every clock gate keeps
    // its enable and formalff -declockgate finds it.
    always @(*) begin
        assume (!test_mode);
        assume (!scan_en);
    end

    // REGISTER UNIT

    // The core and AXI resets are free in every cycle, and so is every input
    // that the AXI slave, the trace store and the trigger drive.
    wire [3:0]   table_request;
    wire         table_write;
    wire [7:0]   table_index;
    wire [63:0]  table_write_data;
    wire [3:0]   table_done;
    wire [255:0] table_read_data;

    ptu_regs #(
        .GRANT_WINDOW_DEPTH (8)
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
        .response_valid       (),
        .response_read_data   (),
        .response_error       (),
        .check_enable         (),
        .trace_enable         (),
        .restart              (),
        .stop                 (),
        .pre_window           (),
        .post_window          (),
        .idle_limit           (),
        .trigger_arm          (),
        .class_mask           (),
        .counter_clear        (),
        .freeze_clear         (),
        .sync_value           (),
        .count                (count),
        .write_pointer        (write_pointer),
        .trigger_line         (trigger_line),
        .status_running       (status_running),
        .status_triggered     (status_triggered),
        .status_stopped       (status_stopped),
        .status_wrapped       (status_wrapped),
        .start_index          (),
        .start_entry          (start_entry),
        .read_request         (),
        .read_line            (),
        .read_word            (),
        .read_done            (read_done),
        .read_data            (read_data),
        .loss_count           (loss_count),
        .loss_seen            (loss_seen),
        .freeze               (freeze),
        .freeze_cause         (freeze_cause),
        .status_port          (status_port),
        .status_class         (status_class),
        .counter_index        (),
        .counter_value        (counter_value),
        .table_request        (table_request),
        .table_write          (table_write),
        .table_index          (table_index),
        .table_write_data     (table_write_data),
        .table_done           (table_done),
        .table_read_data      (table_read_data)
    );

    // RULE LANES

    // CHECK_ENABLE is free here rather than taken from the register unit,
    // which lets lookups meet table accesses in any cycle.
    genvar port;

    generate
        for (port = 0; port < 4; port = port + 1) begin : lane
            ptu_rule_lane #(
                .PORT (port)
            ) u_rule_lane (
                .clk              (clk),
                .reset            (reset),
                .scan_en          (scan_en),
                .test_mode        (test_mode),
                .check_enable     (check_enable),
                .valid            (valid[port]),
                .data             (data[112 * port +: 112]),
                .table_request    (table_request[port]),
                .table_write      (table_write),
                .table_index      (table_index),
                .table_write_data (table_write_data),
                .table_done       (table_done[port]),
                .table_read_data  (table_read_data[64 * port +: 64]),
                .check_valid      (),
                .check_violation  (),
                .check_exclusive  (),
                .check_shared     (),
                .check_release    (),
                .check_freeze     (),
                .check_count      (),
                .check_cause      (),
                .check_line       (),
                .lookup_line      ()
            );
        end
    endgenerate

    // FIRST RESET

    // Every flop starts at any value. The checks start once a reset edge
    // lies before the edge that they look back to.
    reg reset_seen = 1'b0;
    reg checking = 1'b0;

    always @(posedge clk) begin
        reset_seen <= reset_seen | reset;
        checking <= reset_seen;
    end

    // MACRO READS

    wire [3:0] macro_parity = {
        lane[3].u_rule_lane.u_rule_table.u_ram.read_parity,
        lane[2].u_rule_lane.u_rule_table.u_ram.read_parity,
        lane[1].u_rule_lane.u_rule_table.u_ram.read_parity,
        lane[0].u_rule_lane.u_rule_table.u_ram.read_parity
    };

    reg  [3:0] macro_parity_last;
    reg  [3:0] read_before;     // read at the edge before the last one
    wire [3:0] read_now = macro_parity ^ macro_parity_last;

    always @(posedge clk) begin
        macro_parity_last <= macro_parity;
        read_before <= read_now;
    end

    // TABLE WORDS TAKEN

    // The response register takes a lane's table_word under the select of
    // its own data mux, and a parity per lane records each such load.
    reg [3:0] taken_parity;
    reg [3:0] taken_parity_last;

    always @(posedge u_regs.response_clk) begin
        if (~u_regs.immediate & u_regs.table_waiting & ~u_regs.access_write)
            taken_parity[u_regs.rule_port] <= ~taken_parity[u_regs.rule_port];
    end

    always @(posedge clk) begin
        taken_parity_last <= taken_parity;
    end

    wire [3:0] taken_now = taken_parity ^ taken_parity_last;

    always @(*) begin
        if (checking) begin
            table_after_read: assert ((taken_now & ~read_before) == 4'd0);
            table_word_taken: cover (|taken_now);
            table_word_taken_port3: cover (taken_now[3]);
        end
    end

endmodule

// Check registers of one rule lane against the reads of its macro.
module ptu_rule_lane_reads (
    input  wire clk,
    input  wire reset,
    input  wire check_clk,
    input  wire macro_parity
);

    // FIRST RESET

    reg reset_seen = 1'b0;
    reg checking = 1'b0;

    always @(posedge clk) begin
        reset_seen <= reset_seen | reset;
        checking <= reset_seen;
    end

    // MACRO READS

    reg  macro_parity_last;
    reg  read_before;
    wire read_now = macro_parity ^ macro_parity_last;

    always @(posedge clk) begin
        macro_parity_last <= macro_parity;
        read_before <= read_now;
    end

    // CHECK REGISTER LOADS

    // Every check register is clocked by check_clk and has no other enable.
    reg check_parity;
    reg check_parity_last;

    always @(posedge check_clk) begin
        check_parity <= ~check_parity;
    end

    always @(posedge clk) begin
        check_parity_last <= check_parity;
    end

    wire check_loaded = check_parity ^ check_parity_last;

    always @(*) begin
        if (checking) begin
            check_after_read: assert (!check_loaded || read_before);
            check_loaded_seen: cover (check_loaded);
        end
    end

endmodule

bind ptu_rule_lane ptu_rule_lane_reads u_rule_lane_reads (
    .clk          (clk),
    .reset        (reset),
    .check_clk    (check_clk),
    .macro_parity (u_rule_table.u_ram.read_parity)
);

bind ptu_rule_lane ptu_macro_clock_check u_table_clock_check (
    .clk          (clk),
    .chip_enable  (u_rule_table.u_ram.ce_in),
    .write_enable (u_rule_table.u_ram.we_in),
    .clock_parity (u_rule_table.u_ram.clock_parity)
);
