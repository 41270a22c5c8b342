// Packer against its copy whose buffer slot 2 loads at every clk edge.
module ptu_packer_mutant_miter #(
    parameter EVERY_CYCLE = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire [3:0]   record_valid,
    input  wire [703:0] record_bytes,
    input  wire [19:0]  record_length,
    input  wire [3:0]   record_whole,
    input  wire         trigger_fire,
    input  wire [1:0]   trigger_port,
    input  wire         accept,
    input  wire         flush,
    input  wire         mark_enable,
    input  wire         trace_restart
);

    // FUNCTIONAL MODE

    // Held by assumption rather than tied, so that every clock gate keeps
    // its enable and formalff -declockgate finds it.
    always @(*) begin
        assume (!scan_en);
    end

    // FIRST CYCLE

    // Both copies leave the first cycle in their reset state. Every input
    // is free in every cycle after it, the reset included.
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started)
            assume (reset);
    end

    // BOTH COPIES

    wire [3:0]   force_whole        [2];
    wire         line_valid         [2];
    wire [255:0] line_data          [2];
    wire [5:0]   line_first_offset  [2];
    wire         line_has_trigger   [2];
    wire         trigger_stored     [2];
    wire         packer_empty       [2];
    wire [15:0]  loss_count         [2];
    wire         loss_seen          [2];

`define PTU_PACKER_PORTS(copy) \
        .clk               (clk), \
        .reset             (reset), \
        .scan_en           (scan_en), \
        .record_valid      (record_valid), \
        .record_bytes      (record_bytes), \
        .record_length     (record_length), \
        .record_whole      (record_whole), \
        .trigger_fire      (trigger_fire), \
        .trigger_port      (trigger_port), \
        .accept            (accept), \
        .flush             (flush), \
        .mark_enable       (mark_enable), \
        .trace_restart     (trace_restart), \
        .force_whole       (force_whole[copy]), \
        .line_valid        (line_valid[copy]), \
        .line_data         (line_data[copy]), \
        .line_first_offset (line_first_offset[copy]), \
        .line_has_trigger  (line_has_trigger[copy]), \
        .trigger_stored    (trigger_stored[copy]), \
        .packer_empty      (packer_empty[copy]), \
        .loss_count        (loss_count[copy]), \
        .loss_seen         (loss_seen[copy])

    ptu_packer u_original (
        `PTU_PACKER_PORTS(0)
    );

    ptu_packer_slot_mutant u_mutant (
        `PTU_PACKER_PORTS(1)
    );

    // OUTPUTS ALIKE

    // The trace store takes a line, its first offset and its trigger flag
    // only with line_valid, and the macros write only then. With
    // EVERY_CYCLE set the line is compared in every cycle instead.
    wire line_taken = line_valid[0] | (EVERY_CYCLE != 0);

    always @(*) begin
        assert (force_whole[0] == force_whole[1]);
        assert (line_valid[0] == line_valid[1]);
        assert (trigger_stored[0] == trigger_stored[1]);
        assert (packer_empty[0] == packer_empty[1]);
        assert (loss_count[0] == loss_count[1]);
        assert (loss_seen[0] == loss_seen[1]);
        if (line_taken) begin
            assert (line_data[0] == line_data[1]);
            assert (line_first_offset[0] == line_first_offset[1]);
            assert (line_has_trigger[0] == line_has_trigger[1]);
        end
    end

    // REACHED CASES

    // Lines leave the five slots in turn from the reset, so the third line
    // comes from slot 2 and the eighth from slot 2 again.
    reg [3:0] lines_sent = 4'd0;

    always @(posedge clk) begin
        if (reset | trace_restart)
            lines_sent <= 4'd0;
        else if (line_valid[0] && lines_sent != 4'd15)
            lines_sent <= lines_sent + 4'd1;
    end

    wire slot2_line = line_valid[0] & (lines_sent == 4'd2 || lines_sent == 4'd7) & (|line_data[0]);

    always @(*) begin
        cover (slot2_line & (lines_sent == 4'd2));
        cover (slot2_line & (lines_sent == 4'd7));
        cover (line_valid[0] & line_has_trigger[0]);
        cover (trigger_stored[0]);
        cover (loss_count[0] != 16'd0);
        cover (|force_whole[0]);
        cover (packer_empty[0] & (lines_sent == 4'd3));
    end

endmodule
