// Register unit against its copy that reads one revision bit as the other value.
module ptu_revision_mutant_miter (
    input  wire         clk,
    input  wire         reset,
    input  wire         axi_reset,
    input  wire         scan_en,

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
    input  wire [15:0]  counter_value,
    input  wire [3:0]   table_done,
    input  wire [255:0] table_read_data
);

    // FUNCTIONAL MODE

    // Held by assumption rather than tied, so that every clock gate keeps
    // its enable and formalff -declockgate finds it.
    always @(*) begin
        assume (!scan_en);
    end

    // BOTH COPIES

    // Every input is free in every cycle, both resets included.

    wire         response_valid       [2];
    wire [31:0]  response_read_data   [2];
    wire         response_error       [2];
    wire [3:0]   check_enable         [2];
    wire         trace_enable         [2];
    wire         restart              [2];
    wire         stop                 [2];
    wire [9:0]   pre_window           [2];
    wire [9:0]   post_window          [2];
    wire [15:0]  idle_limit           [2];
    wire         trigger_arm          [2];
    wire [3:0]   class_mask           [2];
    wire         counter_clear        [2];
    wire         freeze_clear         [2];
    wire [47:0]  sync_value           [2];
    wire [3:0]   start_index          [2];
    wire         read_request         [2];
    wire [9:0]   read_line            [2];
    wire [2:0]   read_word            [2];
    wire [3:0]   counter_index        [2];
    wire [3:0]   table_request        [2];
    wire         table_write          [2];
    wire [7:0]   table_index          [2];
    wire [63:0]  table_write_data     [2];

`define PTU_REGS_PORTS(copy) \
        .clk                  (clk), \
        .reset                (reset), \
        .axi_reset            (axi_reset), \
        .scan_en              (scan_en), \
        .request_valid        (request_valid), \
        .request_write        (request_write), \
        .request_address      (request_address), \
        .request_write_data   (request_write_data), \
        .request_strobe_error (request_strobe_error), \
        .response_valid       (response_valid[copy]), \
        .response_read_data   (response_read_data[copy]), \
        .response_error       (response_error[copy]), \
        .check_enable         (check_enable[copy]), \
        .trace_enable         (trace_enable[copy]), \
        .restart              (restart[copy]), \
        .stop                 (stop[copy]), \
        .pre_window           (pre_window[copy]), \
        .post_window          (post_window[copy]), \
        .idle_limit           (idle_limit[copy]), \
        .trigger_arm          (trigger_arm[copy]), \
        .class_mask           (class_mask[copy]), \
        .counter_clear        (counter_clear[copy]), \
        .freeze_clear         (freeze_clear[copy]), \
        .sync_value           (sync_value[copy]), \
        .count                (count), \
        .write_pointer        (write_pointer), \
        .trigger_line         (trigger_line), \
        .status_running       (status_running), \
        .status_triggered     (status_triggered), \
        .status_stopped       (status_stopped), \
        .status_wrapped       (status_wrapped), \
        .start_index          (start_index[copy]), \
        .start_entry          (start_entry), \
        .read_request         (read_request[copy]), \
        .read_line            (read_line[copy]), \
        .read_word            (read_word[copy]), \
        .read_done            (read_done), \
        .read_data            (read_data), \
        .loss_count           (loss_count), \
        .loss_seen            (loss_seen), \
        .freeze               (freeze), \
        .freeze_cause         (freeze_cause), \
        .status_port          (status_port), \
        .status_class         (status_class), \
        .counter_index        (counter_index[copy]), \
        .counter_value        (counter_value), \
        .table_request        (table_request[copy]), \
        .table_write          (table_write[copy]), \
        .table_index          (table_index[copy]), \
        .table_write_data     (table_write_data[copy]), \
        .table_done           (table_done), \
        .table_read_data      (table_read_data)

    ptu_regs #(
        .GRANT_WINDOW_DEPTH (8)
    ) u_original (
        `PTU_REGS_PORTS(0)
    );

    ptu_regs_revision_mutant #(
        .GRANT_WINDOW_DEPTH (8)
    ) u_mutant (
        `PTU_REGS_PORTS(1)
    );

    // OUTPUTS ALIKE IN EVERY CYCLE

    always @(*) begin
        assert (response_valid[0] == response_valid[1]);
        assert (response_read_data[0] == response_read_data[1]);
        assert (response_error[0] == response_error[1]);
        assert (check_enable[0] == check_enable[1]);
        assert (trace_enable[0] == trace_enable[1]);
        assert (restart[0] == restart[1]);
        assert (stop[0] == stop[1]);
        assert (pre_window[0] == pre_window[1]);
        assert (post_window[0] == post_window[1]);
        assert (idle_limit[0] == idle_limit[1]);
        assert (trigger_arm[0] == trigger_arm[1]);
        assert (class_mask[0] == class_mask[1]);
        assert (counter_clear[0] == counter_clear[1]);
        assert (freeze_clear[0] == freeze_clear[1]);
        assert (sync_value[0] == sync_value[1]);
        assert (start_index[0] == start_index[1]);
        assert (read_request[0] == read_request[1]);
        assert (read_line[0] == read_line[1]);
        assert (read_word[0] == read_word[1]);
        assert (counter_index[0] == counter_index[1]);
        assert (table_request[0] == table_request[1]);
        assert (table_write[0] == table_write[1]);
        assert (table_index[0] == table_index[1]);
        assert (table_write_data[0] == table_write_data[1]);
    end

    // REACHED CASES

    // A PTU_ID read answered in the first cycle that a read can be (step 2)
    // and after a core reset. A control register written, a rule table
    // access and a trace line read.
    reg [2:0] cycles = 3'd0;
    reg       reset_seen = 1'b0;

    always @(posedge clk) begin
        if (cycles != 3'd7)
            cycles <= cycles + 3'd1;
        if (reset)
            reset_seen <= 1'b1;
    end

    wire id_answer = response_valid[0] & ~response_error[0] & (response_read_data[0] == 32'h50545504);

    always @(*) begin
        cover (id_answer & (cycles == 3'd2));
        cover (id_answer & reset_seen);
        cover (check_enable[0] == 4'hf);
        cover (|table_request[0]);
        cover (read_request[0]);
    end

endmodule
