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

// The array is left out, because the proofs follow when a macro is read and
// not what it returns. An edge with ce_in high loads a free value into rd_out,
// which then holds until the next such edge, as it does behind a closed gate.
module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    wire [63:0] read_value;     // no driver, so free in every cycle of a proof
    reg         read_parity;    // flips at every edge with ce_in high and we_in low
    reg         clock_parity;   // flips at every edge

    always @(posedge clk) begin
        if (ce_in)
            rd_out <= read_value;
        if (ce_in & ~we_in)
            read_parity <= ~read_parity;
        clock_parity <= ~clock_parity;
    end

endmodule
