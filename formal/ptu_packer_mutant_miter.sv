// Packer against its copy whose buffer slot 2 loads at every clk edge.
module ptu_packer_mutant_miter (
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

    // RECORDS FROM THE ENCODERS

    // A valid record has 2 to 22 bytes, the 22 bytes that a lane carries,
    // and the encoder leaves every byte after its length zero
    // (Buckbean-PTU interface specification, Trace records). Longer records
    // would let a lane run past the slot after its own, and bytes past the
    // length would be merged into the slot after the record.
    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_record
            wire [4:0]   length = record_length[5*lane +: 5];
            wire [175:0] bytes = record_bytes[176*lane +: 176];

            always @(*) begin
                if (record_valid[lane]) begin
                    assume (length >= 5'd2 && length <= 5'd22);
                    assume ((bytes >> {length, 3'b000}) == 176'd0);
                end
            end
        end
    endgenerate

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
    wire         line_trigger_end   [2];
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
        .line_trigger_end  (line_trigger_end[copy]), \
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

    // The trace store takes a line, its first offset and its trigger flags
    // only with line_valid, and the macros write only then. These
    // assertions state the claim. The tasks prove the two slot facts that
    // it rests on, in ptu_packer_slot_facts below, because a direct proof of
    // the claim did not finish within minutes. The first offset in every
    // cycle is compared only by the task that must fail.
    always @(*) begin
        force_whole_alike: assert (force_whole[0] == force_whole[1]);
        line_valid_alike: assert (line_valid[0] == line_valid[1]);
        trigger_stored_alike: assert (trigger_stored[0] == trigger_stored[1]);
        packer_empty_alike: assert (packer_empty[0] == packer_empty[1]);
        loss_count_alike: assert (loss_count[0] == loss_count[1]);
        loss_seen_alike: assert (loss_seen[0] == loss_seen[1]);
        if (line_valid[0]) begin
            line_data_alike: assert (line_data[0] == line_data[1]);
            line_first_offset_alike: assert (line_first_offset[0] == line_first_offset[1]);
            line_has_trigger_alike: assert (line_has_trigger[0] == line_has_trigger[1]);
            line_trigger_end_alike: assert (line_trigger_end[0] == line_trigger_end[1]);
        end
        line_first_every_cycle: assert (line_first_offset[0] == line_first_offset[1]);
    end

    // REACHED CASES

    // Lines leave the slots in turn from the reset, so the third line comes
    // from slot 2 and the fifteenth, with twelve slots, from slot 2 again.
    wire [4:0] slot2_again = 5'd2 + u_original.SLOTS;

    reg [4:0] lines_sent = 5'd0;

    always @(posedge clk) begin
        if (reset | trace_restart)
            lines_sent <= 5'd0;
        else if (line_valid[0] && lines_sent != 5'd31)
            lines_sent <= lines_sent + 5'd1;
    end

    wire slot2_line = line_valid[0] & (lines_sent == 5'd2 || lines_sent == slot2_again) & (|line_data[0]);

    always @(*) begin
        cover (slot2_line & (lines_sent == 5'd2));
        cover (slot2_line & (lines_sent == slot2_again));
        cover (line_valid[0] & line_has_trigger[0]);
        cover (line_valid[0] & line_trigger_end[0]);
        cover (trigger_stored[0]);
        cover (loss_count[0] != 16'd0);
        cover (|force_whole[0]);
        cover (packer_empty[0] & (lines_sent == 5'd3));
    end

endmodule

// Slot facts of the packer that the comparison rests on.
module ptu_packer_slot_facts #(
    parameter integer SLOTS = 12
) (
    input  wire             clk,
    input  wire             line_ready,
    input  wire [SLOTS-1:0] out_slot,
    input  wire [SLOTS-1:0] stale,
    input  wire [SLOTS-1:0] head,
    input  wire [8:0]       base,
    input  wire             level_line,
    input  wire             level_empty,
    input  wire [SLOTS-1:0] written,
    input  wire [SLOTS-1:0] clean,
    input  wire [255:0]     slot2_data,
    input  wire [255:0]     slot2_merged,
    input  wire [5:0]       slot2_first,
    input  wire [5:0]       slot2_merged_first,
    input  wire             slot2_trigger,
    input  wire             slot2_merged_trigger,
    input  wire             slot2_trigger_end,
    input  wire             slot2_trigger_end_set
);

    // The room test keeps records and markers 22 bytes short of the buffer
    // (362 of 384 bytes with twelve slots), so the level after the outgoing
    // line is 330 at most.
    localparam [8:0] BASE_LIMIT = 32 * SLOTS - 22 - 32;

    // Checked from the cycle after the first, in which the packer is reset.
    reg checking = 1'b0;

    always @(posedge clk) begin
        checking <= 1'b1;
    end

    // Bytes placed before this cycle fill the buffer from the head slot on,
    // the outgoing line included. Every slot that holds one of them was
    // written since it last left, or is written at this edge.
    wire [9:0]       filled = {1'b0, base} + (level_line ? 10'd32 : 10'd0);
    reg  [SLOTS-1:0] unwritten_filled;

    always @(*) begin : filled_slots
        integer ahead;
        reg [SLOTS-1:0] slot;
        unwritten_filled = {SLOTS{1'b0}};
        slot = head;
        for (ahead = 0; ahead < SLOTS; ahead = ahead + 1) begin
            if (filled > 32 * ahead)
                unwritten_filled = unwritten_filled | (slot & stale & ~written);
            slot = {slot[SLOTS-2:0], slot[SLOTS-1]};
        end
    end

    // The trigger end flag that slot 2 would load at this edge
    wire slot2_merged_trigger_end = (~clean[2] & slot2_trigger_end) | slot2_trigger_end_set;

    // The first four facts bound the states that the induction starts from.
    // The two facts that the comparison needs: a line leaves only from a
    // slot written since it last left, and slot 2, at an edge that neither
    // writes nor empties it, would load what it already holds.
    always @(*) begin
        if (checking) begin
            one_head_slot: assert (head != {SLOTS{1'b0}} && (head & (head - 1'b1)) == {SLOTS{1'b0}});
            level_limit: assert (base <= BASE_LIMIT);
            empty_flag: assert (level_empty == (base == 9'd0 && !level_line));
            filled_slots_written: assert (unwritten_filled == {SLOTS{1'b0}});
            sent_slot_written: assert (!line_ready || (out_slot & stale) == {SLOTS{1'b0}});
            unwritten_slot_holds: assert (written[2] || clean[2] || (slot2_merged == slot2_data &&
                slot2_merged_first == slot2_first && slot2_merged_trigger == slot2_trigger &&
                slot2_merged_trigger_end == slot2_trigger_end));
        end
    end

endmodule

bind ptu_packer ptu_packer_slot_facts #(.SLOTS(SLOTS)) u_slot_facts (
    .clk                   (clk),
    .line_ready            (line_ready),
    .out_slot              (out_slot),
    .stale                 (stale),
    .head                  (head),
    .base                  (base),
    .level_line            (level_line),
    .level_empty           (level_empty),
    .written               (written),
    .clean                 (clean),
    .slot2_data            (ring[2].data),
    .slot2_merged          (ring[2].merged),
    .slot2_first           (ring[2].first),
    .slot2_merged_first    (ring[2].merged_first),
    .slot2_trigger         (ring[2].has_trigger),
    .slot2_merged_trigger  (ring[2].merged_trigger),
    .slot2_trigger_end     (ring[2].has_trigger_end),
    .slot2_trigger_end_set (trigger_end_slot[2])
);
