// Rule table lookup and rule checks for the transitions of one port.
module ptu_rule_lane #(
    parameter PORT = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         test_mode,

    input  wire [3:0]   check_enable,
    input  wire         valid,
    input  wire [111:0] data,

    input  wire         table_request,
    input  wire         table_write,
    input  wire [7:0]   table_index,
    input  wire [63:0]  table_write_data,
    output reg          table_done,
    output wire [63:0]  table_read_data,

    output reg          check_valid,
    output reg  [2:0]   check_violation,
    output reg          check_exclusive,
    output reg          check_shared,
    output reg          check_release,
    output reg          check_freeze,
    output reg          check_count,
    output reg  [7:0]   check_cause,
    output reg  [39:0]  check_line,
    output wire [39:0]  lookup_line
);

    // CAPTURE STAGE

    reg port_enabled;  // CHECK_ENABLE bit taken at the capture edge

    always @(posedge clk) begin
        if (reset)
            port_enabled <= 1'b0;
        else
            port_enabled <= check_enable[PORT];
    end

    wire lookup = valid & port_enabled;
    wire [7:0] rule_index = {data[95:92], data[87:84]};

    // TABLE ACCESS

    // The check path owns the macro. A register access waits for a cycle
    // without a lookup, and is not issued again in its own done cycle.
    wire table_access = table_request & ~lookup & ~table_done;

    always @(posedge clk) begin
        if (reset)
            table_done <= 1'b0;
        else
            table_done <= table_access;
    end

    // RULE MACRO

    wire        chip_enable = lookup | table_access;
    wire        write_enable = table_access & table_write;
    wire [7:0]  address = lookup ? rule_index : table_index;
    wire [63:0] read_data;

    // The gate opens for every lookup and for the whole of a register
    // access, so its enable comes from flops alone. chip_enable keeps its own
    // decode, and an open edge without it reads nothing that is used.
    wire table_clk;

    ptu_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (lookup | table_request),
        .test_enable (test_mode),
        .gated_clk   (table_clk)
    );

    ptu_sram_256x64 u_rule_table (
        .clk          (table_clk),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (table_write_data),
        .read_data    (read_data)
    );

    // valid only in the table_done cycle
    assign table_read_data = read_data;

    // RECORD DELAY

    reg entry_valid;

    always @(posedge clk) begin
        if (reset)
            entry_valid <= 1'b0;
        else
            entry_valid <= lookup;
    end

    wire record_clk;

    ptu_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (lookup),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    reg [3:0]  state_after;
    reg [3:0]  message_out;
    reg [39:0] line;
    reg [7:0]  sharers;
    reg [7:0]  acks;

    always @(posedge record_clk) begin
        state_after <= data[91:88];
        message_out <= data[83:80];
        line <= data[79:40];
        sharers <= data[39:32];
        acks <= data[31:24];
    end

    // Early line for the grant window's same-line tests between ports
    assign lookup_line = line;

    // ENTRY CHECKS

    wire [15:0] allowed_states = read_data[63:48];
    wire [15:0] allowed_messages = read_data[47:32];
    wire [7:0]  max_sharers = read_data[31:24];
    wire [7:0]  max_acks = read_data[23:16];

    wire state_refused = ~allowed_states[state_after];
    wire message_refused = ~allowed_messages[message_out];
    wire count_exceeded = (sharers > max_sharers) | (acks > max_acks);

    // ACK COUNT CHECK

    // An exclusive grant must carry one ack for each sharer. A failure is
    // class 2, and its own cause replaces the entry's only where classes 0
    // and 1 pass. The class mask is not seen here, so with only class 2
    // armed such a record still reports the entry's cause. The count compare
    // stays out of the cause select: it is the longest path here. An entry
    // with ACK_EXEMPT (bit 8) set is not held to the check; every other
    // check of its record stands. The exemption gates the check after the
    // compare, so that it needs no register of its own.
    localparam [7:0] ACK_CAUSE = {6'b110001, PORT[1:0]};

    wire ack_exempt = read_data[8];
    wire ack_mismatch = read_data[15] & ~ack_exempt & (acks != sharers);
    wire ack_cause = ack_mismatch & ~(state_refused | message_refused);

    // CHECK OUTPUTS

    always @(posedge clk) begin
        if (reset)
            check_valid <= 1'b0;
        else
            check_valid <= entry_valid;
    end

    // Loaded only in the cycle after a lookup, the one cycle in which the
    // macro output holds the entry.
    wire check_clk;

    ptu_clock_gate u_check_gate (
        .clk         (clk),
        .enable      (entry_valid),
        .test_enable (scan_en),
        .gated_clk   (check_clk)
    );

    always @(posedge check_clk) begin
        check_violation <= {count_exceeded | ack_mismatch, message_refused, state_refused};
        check_exclusive <= read_data[15];
        check_shared <= read_data[14];
        check_release <= read_data[13];
        check_freeze <= read_data[12];
        check_count <= read_data[11];
        check_cause <= ack_cause ? ACK_CAUSE : read_data[7:0];
        check_line <= line;
    end

endmodule
