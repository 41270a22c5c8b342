// AXI clock made by gating every other core clock edge.
module ptu_clock_divider (
    input  wire clk,
    input  wire axi_clk_phase,
    input  wire test_mode,
    output wire axi_clk
);

    // PHASE FLOP

    // No reset, so that axi_clk keeps running through either reset. This is
    // the one flop that scan insertion must leave off the chains.
    reg phase;

    always @(posedge clk) begin
        phase <= axi_clk_phase;
    end

    // CLOCK GATE

    ptu_clock_gate u_gate (
        .clk         (clk),
        .enable      (phase),
        .test_enable (test_mode),
        .gated_clk   (axi_clk)
    );

endmodule
