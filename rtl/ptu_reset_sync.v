// Synchronizer chain for one active-low reset pin.
module ptu_reset_sync #(
    parameter STAGES = 2
) (
    input  wire              clk,
    input  wire              reset_n,
    output wire [STAGES-1:0] stages,
    output wire              reset,
    output wire              block
);

    // FLOP CHAIN

    // Only the first stage sees the raw pin. Stage k holds 1 once the pin has
    // been high for k + 1 edges.
    reg [STAGES-1:0] chain;

    always @(posedge clk) begin
        chain <= {chain[STAGES-2:0], reset_n};
    end

    assign stages = chain;

    // DOMAIN RESETS

    assign reset = ~chain[STAGES-1];

    // Raised from the second stage, the first one that has settled, and held
    // until the domain leaves reset.
    assign block = ~chain[1] | ~chain[STAGES-1];

endmodule
