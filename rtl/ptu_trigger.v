// Violation counters, trigger condition, freeze and freeze cause.
module ptu_trigger (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire [3:0]   check_valid,
    input  wire [11:0]  check_violation,
    input  wire [3:0]   check_freeze,
    input  wire [3:0]   check_count,
    input  wire [31:0]  check_cause,
    input  wire [3:0]   conflict,

    input  wire         trigger_arm,
    input  wire [3:0]   class_mask,
    input  wire         counter_clear,
    input  wire         freeze_clear,
    input  wire [3:0]   counter_index,

    output wire [15:0]  counter_value,
    output reg          trigger_fire,
    output reg  [1:0]   trigger_port,
    output wire [1:0]   status_port,
    output reg  [1:0]   status_class,
    output reg          freeze,
    output reg  [7:0]   freeze_cause
);

    genvar port;
    genvar class_number;

    // VIOLATION VECTOR

    reg [11:0] rule_violation;  // bit 3*port+class, classes 0 to 2
    reg [3:0]  freeze_enable;
    reg [3:0]  count_enable;
    reg [31:0] entry_cause;

    wire [11:0] valid_mask = {{3{check_valid[3]}}, {3{check_valid[2]}}, {3{check_valid[1]}}, {3{check_valid[0]}}};

    always @(posedge clk) begin
        if (reset)
            rule_violation <= 12'h000;
        else
            rule_violation <= check_violation & valid_mask;
    end

    // no reset, used only beside a violation of the port
    always @(posedge clk) begin
        freeze_enable <= check_freeze;
        count_enable <= check_count;
        entry_cause <= check_cause;
    end

    // Bit 4*port+class. The grant conflict from the window is class 3.
    wire [15:0] violation = {conflict[3], rule_violation[11:9],
                             conflict[2], rule_violation[8:6],
                             conflict[1], rule_violation[5:3],
                             conflict[0], rule_violation[2:0]};

    // COUNTERS

    wire [255:0] counters;  // 16 bits a counter, counter 4*port+class

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            for (class_number = 0; class_number < 4; class_number = class_number + 1) begin : g_class
                reg  [15:0] count;
                wire        saturated = &count;
                wire        increment = violation[4*port + class_number] & count_enable[port] & ~saturated;
                wire        count_clk;

                ptu_clock_gate u_count_gate (
                    .clk         (clk),
                    .enable      (reset | counter_clear | increment),
                    .test_enable (scan_en),
                    .gated_clk   (count_clk)
                );

                always @(posedge count_clk) begin
                    if (reset | counter_clear)
                        count <= 16'h0000;
                    else
                        count <= count + 16'h0001;
                end

                assign counters[16*(4*port + class_number) +: 16] = count;
            end
        end
    endgenerate

    assign counter_value = counters[16*counter_index +: 16];

    // TRIGGER

    wire [15:0] armed_hit;

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_armed
            assign armed_hit[4*port +: 4] = violation[4*port +: 4] & class_mask & {4{freeze_enable[port]}};
        end
    endgenerate

    // A clear in the same cycle lets a new trigger through, which keeps freeze high.
    wire trigger = trigger_arm & (~freeze | freeze_clear) & |armed_hit;

    // CAUSE PRIORITY

    // Lowest port first, then lowest class, which is the lowest set bit.
    reg [3:0] first_hit;
    integer   index;

    always @(*) begin
        first_hit = 4'd0;
        for (index = 15; index >= 0; index = index - 1) begin
            if (armed_hit[index])
                first_hit = index[3:0];
        end
    end

    wire [1:0] first_port = first_hit[3:2];
    wire [1:0] first_class = first_hit[1:0];

    reg [7:0] next_cause;

    // Grant conflicts take 0xC0 + port. The rule lanes give 0xC4 + port for
    // the ack count check in place of the entry's cause.
    always @(*) begin
        case (first_class)
            2'd3:    next_cause = {6'b110000, first_port};
            default: next_cause = entry_cause[8*first_port +: 8];
        endcase
    end

    // FREEZE AND STATUS

    always @(posedge clk) begin
        if (reset)
            trigger_fire <= 1'b0;
        else
            trigger_fire <= trigger;
    end

    always @(posedge clk) begin
        if (reset)
            freeze <= 1'b0;
        else
            freeze <= trigger | (freeze & ~freeze_clear);
    end

    wire cause_clk;

    ptu_clock_gate u_cause_gate (
        .clk         (clk),
        .enable      (reset | trigger | freeze_clear),
        .test_enable (scan_en),
        .gated_clk   (cause_clk)
    );

    always @(posedge cause_clk) begin
        if (reset | ~trigger)
            freeze_cause <= 8'h00;
        else
            freeze_cause <= next_cause;
    end

    // Port and class stay after the freeze is cleared.
    always @(posedge clk) begin
        if (reset) begin
            trigger_port <= 2'd0;
            status_class <= 2'd0;
        end else if (trigger) begin
            trigger_port <= first_port;
            status_class <= first_class;
        end
    end

    assign status_port = trigger_port;

endmodule
