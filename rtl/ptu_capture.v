// Input registers of one transition port.
module ptu_capture (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         pin_valid,
    input  wire [111:0] pin_data,

    output reg          valid,
    output reg  [111:0] data
);

    // VALID

    always @(posedge clk) begin
        if (reset)
            valid <= 1'b0;
        else
            valid <= pin_valid;
    end

    // TRANSITION WORD

    wire data_clk;

    ptu_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (pin_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        data <= pin_data;
    end

endmodule
