// Packs the four encoded records of each cycle, byte after byte, into 256-bit trace lines.
module ptu_packer (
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
    input  wire         trace_restart,

    output reg  [3:0]   force_whole,

    output wire         line_valid,
    output reg  [255:0] line_data,
    output reg  [5:0]   line_first_offset,
    output reg          line_has_trigger,
    output reg          line_trigger_end,
    output reg          trigger_stored,
    output wire         packer_empty,

    output reg  [15:0]  loss_count,
    output reg          loss_seen
);

    // Records other than the triggering one, with any loss marker, fill the
    // buffer up to 362 of its 384 bytes, so that 22 bytes are always free
    // for the triggering record. The room test counts the marker always.
    localparam integer SLOTS = 12;
    localparam [9:0] RECORD_ROOM = 10'd359;
    localparam [9:0] RECORD_ROOM_AFTER_LINE = 10'd391;

    genvar lane;
    genvar subset;
    genvar slot;
    genvar part;

    wire clear = reset | trace_restart;

    // PACK 1: RECORD REGISTERS

    reg  [3:0]   held_valid;
    wire [703:0] held_bytes;
    wire [19:0]  held_length;
    wire [3:0]   held_whole;

    always @(posedge clk) begin
        if (clear)
            held_valid <= 4'd0;
        else
            held_valid <= record_valid;
    end

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : pack1
            wire        lane_clk;
            reg [175:0] bytes;
            reg [4:0]   length;
            reg         whole;

            ptu_clock_gate u_gate (
                .clk         (clk),
                .enable      (record_valid[lane]),
                .test_enable (scan_en),
                .gated_clk   (lane_clk)
            );

            always @(posedge lane_clk) begin
                bytes <= record_bytes[176*lane +: 176];
                length <= record_length[5*lane +: 5];
                whole <= record_whole[lane];
            end

            assign held_bytes[176*lane +: 176] = bytes;
            assign held_length[5*lane +: 5] = length;
            assign held_whole[lane] = whole;
        end
    endgenerate

    // PACK 1: LENGTH SUMS

    // For every subset of the four lanes the sum of their lengths, so that
    // pack 2 selects the offsets instead of adding them.
    wire [111:0] subset_sum;    // 7 bits for each of the 16 subsets

    generate
        for (subset = 0; subset < 16; subset = subset + 1) begin : sums
            localparam [3:0] MEMBERS = subset;
            reg [6:0] sum;

            always @(posedge clk) begin
                sum <= (MEMBERS[0] ? {2'd0, record_length[4:0]} : 7'd0)
                     + (MEMBERS[1] ? {2'd0, record_length[9:5]} : 7'd0)
                     + (MEMBERS[2] ? {2'd0, record_length[14:10]} : 7'd0)
                     + (MEMBERS[3] ? {2'd0, record_length[19:15]} : 7'd0);
            end

            assign subset_sum[7*subset +: 7] = sum;
        end
    endgenerate

    // PACK 1: ROOM TESTS

    // Room is tested against a bound of the level: the group ahead is
    // counted whole, with a marker. The bound is exact but for that marker
    // and any record dropped ahead, and is never low. Each test is made
    // here, a stage early, for both rooms of pack 2.
    reg  [8:0] base;            // level after this cycle's line, pack 2
    reg  [6:0] valid_sum;       // lengths of the valid records in pack 2
    reg  [4:1] fits_short;      // the valid records up to lane k-1 fit, no line out
    reg  [4:1] fits_long;       // the same with a line out

    wire [6:0] valid_length0 = record_valid[0] ? {2'd0, record_length[4:0]} : 7'd0;
    wire [6:0] valid_length1 = record_valid[1] ? {2'd0, record_length[9:5]} : 7'd0;
    wire [6:0] valid_length2 = record_valid[2] ? {2'd0, record_length[14:10]} : 7'd0;
    wire [6:0] valid_length3 = record_valid[3] ? {2'd0, record_length[19:15]} : 7'd0;

    wire [6:0] valid_sum1 = valid_length0;
    wire [6:0] valid_sum2 = valid_length0 + valid_length1;
    wire [6:0] valid_sum3 = valid_length0 + valid_length1 + valid_length2;
    wire [6:0] valid_sum4 = valid_length0 + valid_length1 + valid_length2 + valid_length3;

    wire [9:0] level_bound = {1'b0, base} + 10'd3 + {3'b0, valid_sum};
    wire [9:0] need1 = level_bound + {3'b0, valid_sum1};
    wire [9:0] need2 = level_bound + {3'b0, valid_sum2};
    wire [9:0] need3 = level_bound + {3'b0, valid_sum3};
    wire [9:0] need4 = level_bound + {3'b0, valid_sum4};

    always @(posedge clk) begin
        valid_sum <= valid_sum4;
        fits_short <= {need4 <= RECORD_ROOM, need3 <= RECORD_ROOM, need2 <= RECORD_ROOM, need1 <= RECORD_ROOM};
        fits_long <= {need4 <= RECORD_ROOM_AFTER_LINE, need3 <= RECORD_ROOM_AFTER_LINE,
                      need2 <= RECORD_ROOM_AFTER_LINE, need1 <= RECORD_ROOM_AFTER_LINE};
    end

    // PACK 2: LEVEL AND LINE OUTPUT

    reg        level_line;      // level is 32 or more
    reg        level_empty;
    reg  [SLOTS-1:0] head;      // slot of the next line, one-hot
    reg  [3:0] losing;          // discarding until the next whole record
    reg  [3:0] pending;         // engines to name in the next loss marker
    reg        marker_due;      // pending is not zero
    wire       flush_partial = flush & ~marker_due & ~level_line & ~level_empty;
    wire       line_out = level_line | flush_partial;
    wire [8:0] lane0_start = flush_partial ? 9'd0 : base;
    wire [SLOTS-1:0] head_after = line_out ? {head[SLOTS-2:0], head[SLOTS-1]} : head;
    wire [8:0] group_start = base + (marker_due ? 9'd3 : 9'd0);

    function [SLOTS-1:0] slot_ahead;
        input [SLOTS-1:0] first;
        input [3:0]       lines;
        integer index;
        begin
            slot_ahead = {SLOTS{1'b0}};
            for (index = 0; index < SLOTS; index = index + 1) begin
                if ({28'd0, lines} == index)
                    slot_ahead = (first << index) | (first >> (SLOTS - index));
            end
        end
    endfunction

    // PACK 2: TRIGGER MARK AND RECORDS TAKEN

    // The triggering record is usable even while its engine discards, so
    // that it is placed among the records that fit.
    wire       take = accept & ~flush;
    wire       trigger_hit = trigger_fire & mark_enable & ~trigger_stored;
    wire [3:0] trigger_select = {4{trigger_hit}} & (4'd1 << trigger_port);
    wire [3:0] trigger_lane = {4{take}} & trigger_select & held_valid;
    wire [3:0] usable = held_valid & (~losing | held_whole | trigger_select);

    wire [3:0] before1 = {3'd0, usable[0]};
    wire [3:0] before2 = {2'd0, usable[1:0]};
    wire [3:0] before3 = {1'd0, usable[2:0]};
    wire [3:0] before4 = usable;

    wire [8:0] position1 = group_start + {2'b0, subset_sum[7*before1 +: 7]};
    wire [8:0] position2 = group_start + {2'b0, subset_sum[7*before2 +: 7]};
    wire [8:0] position3 = group_start + {2'b0, subset_sum[7*before3 +: 7]};
    wire [8:0] position4 = group_start + {2'b0, subset_sum[7*before4 +: 7]};

    // PACK 2: DROP DECISION

    // Records are kept in port order while they fit. When the triggering
    // record is not among them, it is kept alone in the room saved for it.
    wire [4:1] fits = level_line ? fits_long : fits_short;
    wire [3:0] fitting = usable & fits;
    wire [3:0] keep_fitting = {4{take}} & fitting;
    wire       trigger_alone = |(trigger_lane & ~fits);
    wire [3:0] keep = trigger_alone ? trigger_lane : keep_fitting;
    wire [8:0] trigger_length = {4'd0, held_length[5*trigger_port +: 5]};
    wire [8:0] alone_end = group_start + trigger_length;
    wire [8:0] cut_position = group_start + {2'b0, subset_sum[7*fitting +: 7]};
    wire [8:0] place1 = trigger_alone ? group_start : position1;
    wire [8:0] place2 = trigger_alone ? group_start : position2;
    wire [8:0] place3 = trigger_alone ? group_start : position3;

    // The level and the base of the next cycle, with the line that will
    // leave then already taken off.
    function [9:0] after_line;
        input [8:0] level;
        begin
            after_line = (|level[8:5]) ? {1'b1, level - 9'd32} : {1'b0, level};
        end
    endfunction

    wire [9:0] start_next = after_line(group_start);
    wire [9:0] alone_next = after_line(alone_end);
    wire [9:0] cut_next = after_line(cut_position);
    wire [9:0] base_next = flush_partial ? 10'd0 : ~take ? start_next : trigger_alone ? alone_next : cut_next;

    // Every record has two bytes or more, so the buffer is left empty
    // exactly when it starts empty and nothing is kept.
    wire       empty_next = flush_partial | ((group_start == 9'd0) & ~|keep);

    // PACK 2: LOSS

    wire [3:0] lost = held_valid & {4{take}} & ~keep;
    wire [3:0] losing_next = (keep & losing & ~held_whole) | (~keep & (losing | lost));
    // A triggering record stored while its engine discards starts a new gap,
    // so the engine is named again.
    wire [3:0] pending_next = (marker_due ? 4'd0 : pending) | (lost & ~losing) | (keep & losing & ~held_whole);
    wire       marker_next = |pending_next;

    reg        line_ready;
    reg  [SLOTS-1:0] out_slot;
    reg  [3:0] lost_last;

    always @(posedge clk) begin
        if (clear) begin
            level_line <= 1'b0;
            level_empty <= 1'b1;
            head <= {{(SLOTS-1){1'b0}}, 1'b1};
            losing <= 4'd0;
            pending <= 4'd0;
            line_ready <= 1'b0;
            lost_last <= 4'd0;
            force_whole <= 4'd0;
            trigger_stored <= 1'b0;
        end else begin
            level_line <= base_next[9];
            level_empty <= empty_next;
            head <= head_after;
            losing <= losing_next;
            pending <= pending_next;
            line_ready <= line_out;
            lost_last <= lost;
            force_whole <= lost & (~losing | held_whole);
            trigger_stored <= |trigger_lane;
        end
    end

    // The copies of base and marker_due in the lane registers below have the
    // same inputs as these two, so every one of them is kept in synthesis.
    (* keep *)
    always @(posedge clk) begin
        if (clear) begin
            base <= 9'd0;
            marker_due <= 1'b0;
        end else begin
            base <= base_next[8:0];
            marker_due <= marker_next;
        end
    end

    // Meaningful only with line_ready
    always @(posedge clk) begin
        out_slot <= head;
    end

    // PACK 2: LANE REGISTERS

    function [255:0] rotate_bytes;
        input [255:0] value;
        input [4:0]   amount;
        integer stage;
        begin
            rotate_bytes = value;
            for (stage = 0; stage < 5; stage = stage + 1) begin
                if (amount[stage])
                    rotate_bytes = (rotate_bytes << (8 << stage)) | (rotate_bytes >> (256 - (8 << stage)));
            end
        end
    endfunction

    // The same rotation with the select bits given for each 16 bits of the
    // result. The amounts are always equal.
    function [255:0] rotate_parts;
        input [255:0] value;
        input [79:0]  amounts;      // 5 bits for each of the 16 parts
        integer stage;
        integer byte_index;
        reg [255:0] rotated_stage;
        begin
            rotate_parts = value;
            for (stage = 0; stage < 5; stage = stage + 1) begin
                rotated_stage = (rotate_parts << (8 << stage)) | (rotate_parts >> (256 - (8 << stage)));
                for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin
                    if (amounts[5*(byte_index/2) + stage])
                        rotate_parts[8*byte_index +: 8] = rotated_stage[8*byte_index +: 8];
                end
            end
        end
    endfunction

    // Lane 0 carries the loss marker, when one is due, ahead of record 0.
    wire [175:0] marked0 = held_bytes[175:0] | {160'd0, trigger_lane[0], 15'd0};
    wire [175:0] marked1 = held_bytes[351:176] | {160'd0, trigger_lane[1], 15'd0};
    wire [175:0] marked2 = held_bytes[527:352] | {160'd0, trigger_lane[2], 15'd0};
    wire [175:0] marked3 = held_bytes[703:528] | {160'd0, trigger_lane[3], 15'd0};
    wire [23:0]  marker_bytes = {4'd0, pending, 8'h00, 8'h19};
    wire [255:0] lane0_with_marker = {56'd0, marked0, marker_bytes};
    wire [255:0] lane0_without_marker = {80'd0, marked0};
    wire [527:0] marked_upper = {marked3, marked2, marked1};

    // Lane 0 starts at the base, known early, so it is rotated here. The
    // other lanes are shifted by their offset within four bytes here and
    // rotated by whole words in the merge, to balance the two stages.
    //
    // Each 16 bits of lane 0 and each 20 bits of lanes 1 to 3 take their
    // selects from their own registered copy of the base and marker flag,
    // or of the two low bits of group_start, so that no select net drives
    // a whole lane.
    wire [255:0] lane0_bytes;
    wire [79:0]  lane0_amounts;     // base[4:0] for each 16 bits
    wire [599:0] shifted_upper;
    wire [5:0]   prefix_low = {subset_sum[7*before3 +: 2], subset_sum[7*before2 +: 2], subset_sum[7*before1 +: 2]};
    wire [1:0]   start_low_next = base_next[1:0] + (marker_next ? 2'd3 : 2'd0);

    // Lane 0 never loads in a partial flush, which takes no record and
    // carries no marker, so it rotates by the base alone.
    generate
        for (part = 0; part < 16; part = part + 1) begin : lane0_part
            reg [4:0] base_low;
            reg       marker;

            (* keep *)
            always @(posedge clk) begin
                if (clear) begin
                    base_low <= 5'd0;
                    marker <= 1'b0;
                end else begin
                    base_low <= base_next[4:0];
                    marker <= marker_next;
                end
            end

            assign lane0_amounts[5*part +: 5] = base_low;
            assign lane0_bytes[16*part +: 16] = marker ? lane0_with_marker[16*part +: 16] : lane0_without_marker[16*part +: 16];
        end

        // A lane loads only when it is kept, and a kept triggering record
        // is alone exactly when its own lane does not fit, so each lane
        // tests only its own record instead of using trigger_alone.
        for (lane = 1; lane < 4; lane = lane + 1) begin : lane_shift
            wire alone = trigger_select[lane] & ~fits[lane + 1];

            for (part = 0; part < 10; part = part + 1) begin : part_select
                reg  [1:0]   start_low;
                wire [1:0]   amount = alone ? start_low : start_low + prefix_low[2*lane - 2 +: 2];
                wire [199:0] shifted = {24'd0, marked_upper[176*lane - 176 +: 176]} << {amount, 3'b000};

                (* keep *)
                always @(posedge clk) begin
                    if (clear)
                        start_low <= 2'd0;
                    else
                        start_low <= start_low_next;
                end

                assign shifted_upper[200*lane - 200 + 20*part +: 20] = shifted[20*part +: 20];
            end
        end
    endgenerate

    wire [255:0] lane0_next = rotate_parts(lane0_bytes, lane0_amounts);
    wire [199:0] lane1_next = shifted_upper[199:0];
    wire [199:0] lane2_next = shifted_upper[399:200];
    wire [199:0] lane3_next = shifted_upper[599:400];
    wire [3:0]   lane_enable = {keep[3:1], keep[0] | marker_due};

    wire [SLOTS-1:0] lane0_slot_next = slot_ahead(head_after, lane0_start[8:5]);
    wire [SLOTS-1:0] record0_slot_next = slot_ahead(head_after, group_start[8:5]);
    wire [SLOTS-1:0] lane1_slot_next = slot_ahead(head_after, place1[8:5]);
    wire [SLOTS-1:0] lane2_slot_next = slot_ahead(head_after, place2[8:5]);
    wire [SLOTS-1:0] lane3_slot_next = slot_ahead(head_after, place3[8:5]);

    reg  [3:0] lane_active;
    reg  [3:0] lane_stored;
    reg        lane_marker;

    // The registers that the slot write enables copy below are kept in
    // synthesis, as are their copies, so that neither takes the other's place.
    (* keep *)
    always @(posedge clk) begin
        if (clear) begin
            lane_active <= 4'd0;
            lane_stored <= 4'd0;
            lane_marker <= 1'b0;
        end else begin
            lane_active <= lane_enable;
            lane_stored <= keep;
            lane_marker <= marker_due;
        end
    end

    (* keep *) reg [3:0] gate_active;

    (* keep *)
    always @(posedge clk) begin
        if (clear)
            gate_active <= 4'd0;
        else
            gate_active <= lane_enable;
    end

    // Lane 0 wraps into the next slot when its start, any marker and a kept
    // record 0 pass the end of the slot. Neither adds anything when the
    // lane does not load, so the test is registered every cycle.
    wire [5:0] lane0_span_next = (marker_due ? 6'd3 : 6'd0) + (keep[0] ? {1'b0, held_length[4:0]} : 6'd0);
    reg        lane0_wraps;

    always @(posedge clk) begin
        if (clear)
            lane0_wraps <= 1'b0;
        else
            lane0_wraps <= {1'b0, lane0_start[4:0]} + lane0_span_next > 6'd32;
    end

    wire lane0_clk;
    wire lane1_clk;
    wire lane2_clk;
    wire lane3_clk;

    ptu_clock_gate u_lane0_gate (
        .clk         (clk),
        .enable      (lane_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (lane0_clk)
    );

    ptu_clock_gate u_lane1_gate (
        .clk         (clk),
        .enable      (lane_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (lane1_clk)
    );

    ptu_clock_gate u_lane2_gate (
        .clk         (clk),
        .enable      (lane_enable[2]),
        .test_enable (scan_en),
        .gated_clk   (lane2_clk)
    );

    ptu_clock_gate u_lane3_gate (
        .clk         (clk),
        .enable      (lane_enable[3]),
        .test_enable (scan_en),
        .gated_clk   (lane3_clk)
    );

    reg [255:0] lane0_data;
    reg [4:0]   lane0_offset;       // lane start, byte within its slot
    reg [SLOTS-1:0] lane0_slot;
    reg [4:0]   record0_offset;     // record 0 header, after any marker
    reg [SLOTS-1:0] record0_slot;
    reg         record0_trigger;

    always @(posedge lane0_clk) begin
        lane0_data <= lane0_next;
        record0_offset <= group_start[4:0];
        record0_slot <= record0_slot_next;
        record0_trigger <= trigger_lane[0];
    end

    (* keep *)
    always @(posedge lane0_clk) begin
        lane0_offset <= lane0_start[4:0];
        lane0_slot <= lane0_slot_next;
    end

    // Copies of the lane slot registers that the slot write enables of the
    // ring gates read, apart from the merge's heavy loads (SLOT WRITE
    // ENABLES).
    (* keep *) reg [SLOTS-1:0] gate0_slot;

    (* keep *)
    always @(posedge lane0_clk) begin
        gate0_slot <= lane0_slot_next;
    end

    reg [199:0] lane1_data;
    reg [4:0]   lane1_offset;
    reg [SLOTS-1:0] lane1_slot;
    reg         lane1_trigger;

    always @(posedge lane1_clk) begin
        lane1_data <= lane1_next;
        lane1_trigger <= trigger_lane[1];
    end

    (* keep *)
    always @(posedge lane1_clk) begin
        lane1_offset <= place1[4:0];
        lane1_slot <= lane1_slot_next;
    end

    (* keep *) reg [SLOTS-1:0] gate1_slot;
    reg                    lane1_wraps;      // the record passes the end of its slot

    (* keep *)
    always @(posedge lane1_clk) begin
        gate1_slot <= lane1_slot_next;
        lane1_wraps <= {1'b0, place1[4:0]} + {1'b0, held_length[9:5]} > 6'd32;
    end

    reg [199:0] lane2_data;
    reg [4:0]   lane2_offset;
    reg [SLOTS-1:0] lane2_slot;
    reg         lane2_trigger;

    always @(posedge lane2_clk) begin
        lane2_data <= lane2_next;
        lane2_trigger <= trigger_lane[2];
    end

    (* keep *)
    always @(posedge lane2_clk) begin
        lane2_offset <= place2[4:0];
        lane2_slot <= lane2_slot_next;
    end

    (* keep *) reg [SLOTS-1:0] gate2_slot;
    reg                    lane2_wraps;      // the record passes the end of its slot

    (* keep *)
    always @(posedge lane2_clk) begin
        gate2_slot <= lane2_slot_next;
        lane2_wraps <= {1'b0, place2[4:0]} + {1'b0, held_length[14:10]} > 6'd32;
    end

    reg [199:0] lane3_data;
    reg [4:0]   lane3_offset;
    reg [SLOTS-1:0] lane3_slot;
    reg         lane3_trigger;

    always @(posedge lane3_clk) begin
        lane3_data <= lane3_next;
        lane3_trigger <= trigger_lane[3];
    end

    (* keep *)
    always @(posedge lane3_clk) begin
        lane3_offset <= place3[4:0];
        lane3_slot <= lane3_slot_next;
    end

    (* keep *) reg [SLOTS-1:0] gate3_slot;
    reg                    lane3_wraps;      // the record passes the end of its slot

    (* keep *)
    always @(posedge lane3_clk) begin
        gate3_slot <= lane3_slot_next;
        lane3_wraps <= {1'b0, place3[4:0]} + {1'b0, held_length[19:15]} > 6'd32;
    end

    // MERGE: ROTATION TO THE BYTE IN THE SLOT

    // Record 0 leaves lane 0 when it was not kept, and only the marker
    // bytes remain.
    reg [31:0] marker_place;

    always @(*) begin : marker_bytes_place
        integer byte_index;
        for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin
            marker_place[byte_index] = (byte_index[4:0] - lane0_offset) < 5'd3;
        end
    end

    reg [255:0] lane_in0;

    always @(*) begin : lane0_mask
        integer byte_index;
        for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin
            lane_in0[8*byte_index +: 8] = lane0_data[8*byte_index +: 8] & {8{lane_stored[0] | marker_place[byte_index]}};
        end
    end

    wire [255:0] lane_in1 = {56'd0, lane1_data};
    wire [255:0] lane_in2 = {56'd0, lane2_data};
    wire [255:0] lane_in3 = {56'd0, lane3_data};

    wire [1023:0] rotated = {rotate_bytes(lane_in3, {lane3_offset[4:2], 2'b00}), rotate_bytes(lane_in2, {lane2_offset[4:2], 2'b00}), rotate_bytes(lane_in1, {lane1_offset[4:2], 2'b00}), lane_in0};
    wire [19:0]        lane_offset = {lane3_offset, lane2_offset, lane1_offset, lane0_offset};
    wire [4*SLOTS-1:0] lane_slot = {lane3_slot, lane2_slot, lane1_slot, lane0_slot};

    // Bytes below the lane offset wrapped round and belong to the next slot.
    reg [31:0]      upper [0:3];
    reg [SLOTS-1:0] lane_next_slot [0:3];

    always @(*) begin : byte_masks
        integer index;
        integer byte_index;
        for (index = 0; index < 4; index = index + 1) begin
            for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin
                upper[index][byte_index] = byte_index >= {27'd0, lane_offset[5*index +: 5]};
            end
            lane_next_slot[index] = {lane_slot[SLOTS*index +: SLOTS-1], lane_slot[SLOTS*index + SLOTS-1]};
        end
    end

    // MERGE: SLOT WRITE ENABLES

    // The enables of the ring gates come from the copies of the lane slot
    // registers and from the wrap tests, which are registered with the
    // lanes, so that the gates, which stand early in the clock tree, see
    // only an AND-OR after the flops.
    wire [4*SLOTS-1:0] gate_slot = {gate3_slot, gate2_slot, gate1_slot, gate0_slot};
    wire [3:0] lane_wraps = {lane3_wraps, lane2_wraps, lane1_wraps, lane0_wraps};

    reg [SLOTS-1:0] written;

    always @(*) begin : slot_writes
        integer index;
        written = {SLOTS{1'b0}};
        for (index = 0; index < 4; index = index + 1) begin
            if (gate_active[index])
                written = written | gate_slot[SLOTS*index +: SLOTS] | (lane_wraps[index] ? {gate_slot[SLOTS*index +: SLOTS-1], gate_slot[SLOTS*index + SLOTS-1]} : {SLOTS{1'b0}});
        end
    end

    // MERGE: SLOT OF THE TRIGGERING RECORD'S LAST BYTE

    wire [3:0] lane_trigger = {lane3_trigger, lane2_trigger, lane1_trigger, record0_trigger & lane_stored[0]};
    reg  [SLOTS-1:0] trigger_end_slot;

    always @(*) begin : trigger_end
        integer index;
        trigger_end_slot = {SLOTS{1'b0}};
        for (index = 0; index < 4; index = index + 1) begin
            if (lane_active[index] & lane_trigger[index])
                trigger_end_slot = lane_wraps[index] ? lane_next_slot[index] : lane_slot[SLOTS*index +: SLOTS];
        end
    end

    // MERGE: HEADERS IN STREAM ORDER

    wire [4:0]  header_valid = {lane_stored, lane_marker};
    wire [24:0] header_offset = {lane3_offset, lane2_offset, lane1_offset, record0_offset, lane0_offset};
    wire [5*SLOTS-1:0] header_slot = {lane3_slot, lane2_slot, lane1_slot, record0_slot, lane0_slot};
    wire [4:0]  header_trigger = {lane3_trigger, lane2_trigger, lane1_trigger, record0_trigger, 1'b0};

    // MERGE: BUFFER SLOTS

    reg  [SLOTS-1:0]     stale;     // slot sent or never written, read as empty
    wire [SLOTS-1:0]     clean = stale | ({SLOTS{line_ready}} & out_slot);
    wire [256*SLOTS-1:0] ring_data;
    wire [6*SLOTS-1:0]   ring_first;
    wire [SLOTS-1:0]     ring_trigger;
    wire [SLOTS-1:0]     ring_trigger_end;

    always @(posedge clk) begin
        if (clear)
            stale <= {SLOTS{1'b1}};
        else
            stale <= ~written & clean;
    end

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : ring
            wire        slot_clk;
            reg [255:0] data;
            reg [5:0]   first;          // first header, 32 if none
            reg         has_trigger;
            reg         has_trigger_end;
            reg [255:0] merged;
            reg [5:0]   merged_first;
            reg         merged_trigger;
            reg         found;

            ptu_clock_gate u_gate (
                .clk         (clk),
                .enable      (written[slot]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(*) begin : merge_bytes
                integer index;
                integer byte_index;
                merged = clean[slot] ? 256'd0 : data;
                for (index = 0; index < 4; index = index + 1) begin
                    for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin
                        if (lane_active[index] & (upper[index][byte_index] ? lane_slot[SLOTS*index + slot] : lane_next_slot[index][slot]))
                            merged[8*byte_index +: 8] = merged[8*byte_index +: 8] | rotated[256*index + 8*byte_index +: 8];
                    end
                end
            end

            always @(*) begin : merge_headers
                integer index;
                merged_first = clean[slot] ? 6'd32 : first;
                merged_trigger = ~clean[slot] & has_trigger;
                found = ~merged_first[5];
                for (index = 0; index < 5; index = index + 1) begin
                    if (header_valid[index] & header_slot[SLOTS*index + slot]) begin
                        if (~found)
                            merged_first = {1'b0, header_offset[5*index +: 5]};
                        found = 1'b1;
                        merged_trigger = merged_trigger | header_trigger[index];
                    end
                end
            end

            always @(posedge slot_clk) begin
                data <= merged;
                first <= merged_first;
                has_trigger <= merged_trigger;
                has_trigger_end <= (~clean[slot] & has_trigger_end) | trigger_end_slot[slot];
            end

            assign ring_data[256*slot +: 256] = data;
            assign ring_first[6*slot +: 6] = first;
            assign ring_trigger[slot] = has_trigger;
            assign ring_trigger_end[slot] = has_trigger_end;
        end
    endgenerate

    // LINE OUTPUT

    // The line leaves straight from its slot, which holds it for this cycle.
    always @(*) begin : line_select
        integer index;
        line_data = 256'd0;
        line_first_offset = 6'd0;
        line_has_trigger = 1'b0;
        line_trigger_end = 1'b0;
        for (index = 0; index < SLOTS; index = index + 1) begin
            if (out_slot[index]) begin
                line_data = line_data | ring_data[256*index +: 256];
                line_first_offset = line_first_offset | ring_first[6*index +: 6];
                line_has_trigger = line_has_trigger | ring_trigger[index];
                line_trigger_end = line_trigger_end | ring_trigger_end[index];
            end
        end
    end

    assign line_valid = line_ready;

    assign packer_empty = level_empty & ~marker_due & ~line_ready;

    // LOSS COUNTER

    wire [2:0]  lost_number = {2'd0, lost_last[0]} + {2'd0, lost_last[1]} + {2'd0, lost_last[2]} + {2'd0, lost_last[3]};
    wire [16:0] loss_sum = {1'b0, loss_count} + {14'd0, lost_number};
    wire        loss_clk;

    ptu_clock_gate u_loss_gate (
        .clk         (clk),
        .enable      ((|lost_last) | clear),
        .test_enable (scan_en),
        .gated_clk   (loss_clk)
    );

    always @(posedge loss_clk) begin
        if (clear)
            loss_count <= 16'd0;
        else
            loss_count <= loss_sum[16] ? 16'hFFFF : loss_sum[15:0];
    end

    always @(posedge clk) begin
        if (clear)
            loss_seen <= 1'b0;
        else
            loss_seen <= loss_seen | (|lost_last);
    end

endmodule
