// Behavioural models of the kit cells that the RTL instantiates, for proofs only.
module ICGx2_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @(*) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule

module TIEHIx1_ASAP7_75t_L (
    output wire H
);

    assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_L (
    output wire L
);

    assign L = 1'b0;

endmodule
