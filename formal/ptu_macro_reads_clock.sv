// Clock pin of one macro against its chip enable at every clk edge.
module ptu_macro_clock_check (
    input  wire clk,
    input  wire chip_enable,    // the macro's ce_in
    input  wire write_enable,   // the macro's we_in
    input  wire clock_parity    // flips at every edge of the macro's clock pin
);

    // FIRST EDGE

    // Every flop starts at any value and the check needs no reset, so only
    // the first step, which has no edge before it, is left out.
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    // PIN EDGES

    // The enables are sampled on clk, not on the gated clock, because a flop
    // on the gated clock would miss exactly the edges that the gate drops.
    reg enabled_before;     // ce_in before the last clk edge
    reg write_before;       // we_in before the last clk edge
    reg clock_parity_last;

    always @(posedge clk) begin
        enabled_before <= chip_enable;
        write_before <= write_enable;
        clock_parity_last <= clock_parity;
    end

    wire clock_rose = clock_parity ^ clock_parity_last;

    always @(*) begin
        if (started) begin
            clock_when_enabled: assert (!enabled_before || clock_rose);
            clock_read_seen: cover (enabled_before & ~write_before & clock_rose);
            clock_write_seen: cover (enabled_before & write_before & clock_rose);
        end
    end

endmodule
