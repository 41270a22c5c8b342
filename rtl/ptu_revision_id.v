// Revision field of PTU_ID, registered from a pair of tie cells per bit.
module ptu_revision_id #(
    parameter [7:0] REVISION = 8'h01
) (
    input  wire       clk,
    output reg  [7:0] revision
);

    // TIE PAIRS

    // Both ties of a bit are kept, the unused one with its output open, so
    // that a metal-only revision can move the flop's D to the other tie.
    wire [7:0] tie_high;
    wire [7:0] tie_low;
    wire [7:0] revision_tie;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_bit
            (* keep *)
            TIEHIx1_ASAP7_75t_L u_tie_high (
                .H (tie_high[index])
            );

            (* keep *)
            TIELOx1_ASAP7_75t_L u_tie_low (
                .L (tie_low[index])
            );

            if (REVISION[index]) begin : g_high
                assign revision_tie[index] = tie_high[index];
            end else begin : g_low
                assign revision_tie[index] = tie_low[index];
            end
        end
    endgenerate

    // REVISION FLOPS

    // No reset: the flops load their ties at every clk edge, so the field is
    // valid from the first cycle of either reset.
    always @(posedge clk) begin
        revision <= revision_tie;
    end

endmodule
