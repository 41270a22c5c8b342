// Time counter with its sync load, and the timestamps of the captured transitions.
module ptu_timebase (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire        time_sync,
    input  wire [47:0] sync_value,

    output reg  [47:0] count,
    output reg  [47:0] stamp,
    output reg  [3:0]  due
);

    // SYNC REGISTERS

    reg sync_seen;

    always @(posedge clk) begin
        if (reset)
            sync_seen <= 1'b0;
        else
            sync_seen <= time_sync;
    end

    // The load value is taken at the same edge as the pin, so a write of
    // TIME_SYNC_VALUE in the cycle of the sync is not yet seen.
    wire hold_clk;
    reg [47:0] sync_hold;

    ptu_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (time_sync),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        sync_hold <= sync_value;
    end

    // COUNTER

    always @(posedge clk) begin
        if (reset)
            count <= 48'd0;
        else if (sync_seen)
            count <= sync_hold;
        else
            count <= count + 48'd1;
    end

    // STAMP AND WHOLE-RECORD CYCLES

    always @(posedge clk) begin
        stamp <= count;
        due[0] <= count[7:0] == 8'd0;
        due[1] <= count[7:0] == 8'd64;
        due[2] <= count[7:0] == 8'd128;
        due[3] <= count[7:0] == 8'd192;
    end

endmodule
