// Control and status registers, with rule table and trace line access.
module ptu_regs #(
    parameter GRANT_WINDOW_DEPTH = 16
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         axi_reset,
    input  wire         scan_en,

    input  wire         request_valid,
    input  wire         request_write,
    input  wire [15:0]  request_address,
    input  wire [31:0]  request_write_data,
    input  wire         request_strobe_error,
    output reg          response_valid,
    output reg  [31:0]  response_read_data,
    output reg          response_error,

    output reg  [3:0]   check_enable,
    output reg          trace_enable,
    output reg          restart,
    output reg          stop,
    output reg  [9:0]   pre_window,
    output reg  [9:0]   post_window,
    output reg  [15:0]  idle_limit,
    output reg          trigger_arm,
    output reg  [3:0]   class_mask,
    output reg          counter_clear,
    output reg          freeze_clear,
    output wire [47:0]  sync_value,

    input  wire [47:0]  count,

    input  wire [9:0]   write_pointer,
    input  wire [9:0]   trigger_line,
    input  wire         status_running,
    input  wire         status_triggered,
    input  wire         status_stopped,
    input  wire         status_wrapped,
    output wire [3:0]   start_index,
    input  wire [5:0]   start_entry,
    output reg          read_request,
    output wire [9:0]   read_line,
    output wire [2:0]   read_word,
    input  wire         read_done,
    input  wire [31:0]  read_data,

    input  wire [15:0]  loss_count,
    input  wire         loss_seen,

    input  wire         freeze,
    input  wire [7:0]   freeze_cause,
    input  wire [1:0]   status_port,
    input  wire [1:0]   status_class,
    output wire [3:0]   counter_index,
    input  wire [15:0]  counter_value,

    output reg  [3:0]   table_request,
    output wire         table_write,
    output wire [7:0]   table_index,
    output wire [63:0]  table_write_data,
    input  wire [3:0]   table_done,
    input  wire [255:0] table_read_data
);

    localparam [5:0] DEPTH_FIELD = GRANT_WINDOW_DEPTH;

    // ACCESS SEQUENCE

    reg executing;      // access registers loaded, decoded at the next edge
    reg dropped;        // AXI reset during the access, so no response

    wire table_waiting = |table_request;
    wire busy = executing | table_waiting | read_request | response_valid;
    wire start = request_valid & ~busy & ~axi_reset;

    // ACCESS REGISTERS

    wire access_clk;

    ptu_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    reg [15:2] word;    // byte address bits 15:2
    reg        access_write;
    reg [31:0] access_data;
    reg        access_strobe_error;

    always @(posedge access_clk) begin
        word <= request_address[15:2];
        access_write <= request_write;
        access_data <= request_write_data;
        access_strobe_error <= request_strobe_error;
    end

    // ADDRESS DECODE

    wire register_page = (word[15:7] == 9'd0);
    wire counter_page = (word[15:6] == 10'h002);
    wire start_page = (word[15:6] == 10'h004);
    wire rule_page = (word[15:13] == 3'b010);
    wire trace_page = word[15];

    wire [4:0] register_number = word[6:2];
    wire [1:0] rule_port = word[12:11];
    wire       rule_high = word[2];

    assign counter_index = word[5:2];
    assign start_index = word[5:2];

    assign read_line = word[14:5];
    assign read_word = word[4:2];

    assign table_write = access_write;
    assign table_index = word[10:3];

    // REVISION

    wire [7:0] revision;

    ptu_revision_id #(
        .REVISION (8'h04)
    ) u_revision_id (
        .clk      (clk),
        .revision (revision)
    );

    // REGISTER READ

    reg        register_named;
    reg [31:0] register_value;
    reg [15:0] time_now_high;
    reg [31:0] rule_staging;
    reg [31:0] sync_low;
    reg [15:0] sync_high;

    wire [31:0] trace_status = {27'd0, loss_seen, status_wrapped, status_stopped, status_triggered, status_running};
    wire [31:0] trigger_control = {24'd0, class_mask, 3'd0, trigger_arm};
    wire [31:0] trigger_status = {12'd0, status_class, status_port, freeze_cause, 7'd0, freeze};

    always @(*) begin
        register_named = 1'b1;
        case (register_number)
            5'h00: register_value = {24'h505455, revision};
            5'h01: register_value = {16'd1024, 10'd0, DEPTH_FIELD};
            5'h02: register_value = {28'd0, check_enable};
            5'h03: register_value = {31'd0, trace_enable};
            5'h04: register_value = trace_status;
            5'h05: register_value = {22'd0, write_pointer};
            5'h06: register_value = {22'd0, trigger_line};
            5'h07: register_value = {22'd0, pre_window};
            5'h08: register_value = {22'd0, post_window};
            5'h09: register_value = {16'd0, idle_limit};
            5'h0a: register_value = trigger_control;
            5'h0b: register_value = trigger_status;
            5'h0c: register_value = sync_low;
            5'h0d: register_value = {16'd0, sync_high};
            5'h0e: register_value = count[31:0];
            5'h0f: register_value = {16'd0, time_now_high};
            5'h10: register_value = {16'd0, loss_count};
            5'h11: register_value = 32'd0;
            default: begin
                register_named = 1'b0;
                register_value = 32'd0;
            end
        endcase
    end

    // ACCESS OUTCOME

    wire named = (register_page & register_named) | counter_page | start_page | rule_page | trace_page;
    wire strobe_refused = access_write & access_strobe_error;
    wire rule_refused = rule_page & check_enable[rule_port];
    wire trace_refused = trace_page & access_write;
    wire refused = ~named | strobe_refused | rule_refused | trace_refused;

    wire staging_write = rule_page & access_write & ~rule_high;
    wire table_access = executing & ~refused & rule_page & ~staging_write;
    wire trace_access = executing & ~refused & trace_page;
    wire immediate = executing & ~table_access & ~trace_access;

    reg [31:0] immediate_value;

    always @(*) begin
        if (refused)
            immediate_value = 32'd0;
        else if (counter_page)
            immediate_value = {16'd0, counter_value};
        else if (start_page)
            immediate_value = {26'd0, start_entry};
        else if (register_page)
            immediate_value = register_value;
        else
            immediate_value = 32'd0;
    end

    // REGISTER WRITE

    wire register_write = executing & access_write & ~refused & register_page;
    wire write_check_enable = register_write & (register_number == 5'h02);
    wire write_trace_control = register_write & (register_number == 5'h03);
    wire write_pre_window = register_write & (register_number == 5'h07);
    wire write_post_window = register_write & (register_number == 5'h08);
    wire write_idle_limit = register_write & (register_number == 5'h09);
    wire write_trigger_control = register_write & (register_number == 5'h0a);
    wire write_trigger_status = register_write & (register_number == 5'h0b);
    wire write_sync_low = register_write & (register_number == 5'h0c);
    wire write_sync_high = register_write & (register_number == 5'h0d);
    wire write_counter_clear = register_write & (register_number == 5'h11);
    wire write_staging = executing & ~refused & staging_write;
    wire read_time_now = executing & ~access_write & register_page & (register_number == 5'h0e);

    // SMALL CONTROL REGISTERS

    always @(posedge clk) begin
        if (reset)
            check_enable <= 4'd0;
        else if (write_check_enable)
            check_enable <= access_data[3:0];
    end

    always @(posedge clk) begin
        if (reset)
            trace_enable <= 1'b0;
        else if (write_trace_control)
            trace_enable <= access_data[0];
    end

    always @(posedge clk) begin
        if (reset) begin
            trigger_arm <= 1'b0;
            class_mask <= 4'd0;
        end else if (write_trigger_control) begin
            trigger_arm <= access_data[0];
            class_mask <= access_data[7:4];
        end
    end

    // COMMAND PULSES

    always @(posedge clk) begin
        if (reset) begin
            restart <= 1'b0;
            stop <= 1'b0;
            counter_clear <= 1'b0;
            freeze_clear <= 1'b0;
        end else begin
            restart <= write_trace_control & access_data[1];
            stop <= write_trace_control & access_data[2];
            counter_clear <= write_counter_clear & access_data[0];
            freeze_clear <= write_trigger_status & access_data[0];
        end
    end

    // TRACE WINDOW REGISTERS

    wire pre_window_clk;

    ptu_clock_gate u_pre_window_gate (
        .clk         (clk),
        .enable      (write_pre_window | reset),
        .test_enable (scan_en),
        .gated_clk   (pre_window_clk)
    );

    always @(posedge pre_window_clk) begin
        if (reset)
            pre_window <= 10'd0;
        else
            pre_window <= access_data[9:0];
    end

    wire post_window_clk;

    ptu_clock_gate u_post_window_gate (
        .clk         (clk),
        .enable      (write_post_window | reset),
        .test_enable (scan_en),
        .gated_clk   (post_window_clk)
    );

    always @(posedge post_window_clk) begin
        if (reset)
            post_window <= 10'h200;
        else
            post_window <= access_data[9:0];
    end

    wire idle_limit_clk;

    ptu_clock_gate u_idle_limit_gate (
        .clk         (clk),
        .enable      (write_idle_limit | reset),
        .test_enable (scan_en),
        .gated_clk   (idle_limit_clk)
    );

    always @(posedge idle_limit_clk) begin
        if (reset)
            idle_limit <= 16'h0100;
        else
            idle_limit <= access_data[15:0];
    end

    // TIME REGISTERS

    wire sync_low_clk;

    ptu_clock_gate u_sync_low_gate (
        .clk         (clk),
        .enable      (write_sync_low | reset),
        .test_enable (scan_en),
        .gated_clk   (sync_low_clk)
    );

    always @(posedge sync_low_clk) begin
        if (reset)
            sync_low <= 32'd0;
        else
            sync_low <= access_data;
    end

    wire sync_high_clk;

    ptu_clock_gate u_sync_high_gate (
        .clk         (clk),
        .enable      (write_sync_high | reset),
        .test_enable (scan_en),
        .gated_clk   (sync_high_clk)
    );

    always @(posedge sync_high_clk) begin
        if (reset)
            sync_high <= 16'd0;
        else
            sync_high <= access_data[15:0];
    end

    assign sync_value = {sync_high, sync_low};

    // Taken at the same edge as the low word that the read returns, so the
    // two halves always belong to one value of the counter.
    wire time_now_clk;

    ptu_clock_gate u_time_now_gate (
        .clk         (clk),
        .enable      (read_time_now | reset),
        .test_enable (scan_en),
        .gated_clk   (time_now_clk)
    );

    always @(posedge time_now_clk) begin
        if (reset)
            time_now_high <= 16'd0;
        else
            time_now_high <= count[47:32];
    end

    // RULE STAGING

    wire staging_clk;

    ptu_clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (write_staging | reset),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
    );

    always @(posedge staging_clk) begin
        if (reset)
            rule_staging <= 32'd0;
        else
            rule_staging <= access_data;
    end

    assign table_write_data = {access_data, rule_staging};

    // UNIT ACCESSES

    wire [3:0] port_select = 4'd1 << rule_port;
    wire table_finish = |(table_request & table_done);
    wire trace_finish = read_request & read_done;

    always @(posedge clk) begin
        if (reset)
            table_request <= 4'd0;
        else if (table_access)
            table_request <= port_select;
        else if (table_finish)
            table_request <= 4'd0;
    end

    always @(posedge clk) begin
        if (reset)
            read_request <= 1'b0;
        else if (trace_access)
            read_request <= 1'b1;
        else if (trace_finish)
            read_request <= 1'b0;
    end

    // HANDSHAKE

    // An access that was running when the AXI reset came still finishes
    // with its unit, so that a late done pulse is never taken as the answer
    // to the next request. Its response is dropped.
    wire waiting_next = table_access | trace_access | ((table_waiting & ~table_finish) | (read_request & ~trace_finish));
    wire finish = table_finish | trace_finish;

    always @(posedge clk) begin
        if (reset)
            executing <= 1'b0;
        else
            executing <= start;
    end

    always @(posedge clk) begin
        if (reset)
            dropped <= 1'b0;
        else
            dropped <= (dropped | axi_reset) & waiting_next;
    end

    always @(posedge clk) begin
        if (reset | axi_reset)
            response_valid <= 1'b0;
        else if (response_valid)
            response_valid <= request_valid;
        else
            response_valid <= immediate | (finish & ~dropped);
    end

    // RESPONSE DATA

    wire [63:0] table_entry = table_read_data[64 * rule_port +: 64];
    wire [31:0] table_word = rule_high ? table_entry[63:32] : table_entry[31:0];

    wire response_clk;

    ptu_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (immediate | finish),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        if (immediate) begin
            response_read_data <= immediate_value;
            response_error <= refused;
        end else if (table_waiting) begin
            response_read_data <= access_write ? 32'd0 : table_word;
            response_error <= 1'b0;
        end else begin
            response_read_data <= read_data;
            response_error <= 1'b0;
        end
    end

endmodule
