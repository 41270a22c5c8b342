// Window of recent exclusive grants, compared and updated against every port in one cycle.
module ptu_grant_window #(
    parameter GRANT_WINDOW_DEPTH = 16
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire [3:0]   check_enable,
    input  wire [3:0]   check_valid,
    input  wire [3:0]   check_exclusive,
    input  wire [3:0]   check_shared,
    input  wire [3:0]   check_release,
    input  wire [159:0] check_line,
    input  wire [159:0] lookup_line,

    output reg  [3:0]   conflict
);

    localparam DEPTH = GRANT_WINDOW_DEPTH;

    genvar entry;
    genvar port;
    genvar slot;

    // ENABLE ALIGNMENT

    // The enable is delayed to the records captured with it, so the window
    // only takes records captured while every port was checked. A release
    // can then never be missed around a change of CHECK_ENABLE.
    reg [2:0] enabled_delay;

    always @(posedge clk) begin
        if (reset)
            enabled_delay <= 3'b000;
        else
            enabled_delay <= {enabled_delay[1:0], &check_enable};
    end

    wire window_enabled = enabled_delay[2];

    // RECORD MARKS

    wire [3:0] seen = check_valid & {4{window_enabled}};
    wire [3:0] exclusive = seen & check_exclusive;
    wire [3:0] granting = seen & (check_exclusive | check_shared);
    wire [3:0] releasing = seen & check_release;
    wire [3:0] clearing = exclusive | releasing;  // removes older entries of the line

    // CROSS-PORT MATCHES

    // Same-line tests between the ports are taken one cycle early from the
    // lines under lookup, so that the insert order is decided from flops.
    // They depend on the records alone, so no window state is read early.
    wire [39:0] lookup_line_0 = lookup_line[39:0];
    wire [39:0] lookup_line_1 = lookup_line[79:40];
    wire [39:0] lookup_line_2 = lookup_line[119:80];
    wire [39:0] lookup_line_3 = lookup_line[159:120];

    reg same_01;
    reg same_02;
    reg same_03;
    reg same_12;
    reg same_13;
    reg same_23;

    always @(posedge clk) begin
        same_01 <= lookup_line_0 == lookup_line_1;
        same_02 <= lookup_line_0 == lookup_line_2;
        same_03 <= lookup_line_0 == lookup_line_3;
        same_12 <= lookup_line_1 == lookup_line_2;
        same_13 <= lookup_line_1 == lookup_line_3;
        same_23 <= lookup_line_2 == lookup_line_3;
    end

    // Bit 4*port+other
    wire [15:0] pair_match = {1'b0, same_23, same_13, same_03,
                              same_23, 1'b0, same_12, same_02,
                              same_13, same_12, 1'b0, same_01,
                              same_03, same_02, same_01, 1'b0};

    // CONFLICTS

    wire [4*DEPTH-1:0] foreign_hit;  // bit DEPTH*port+entry, from the entry matches below
    wire [3:0]         conflict_next;
    wire [3:0]         inserted;     // highest port's exclusive grant of each line

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_conflict
            wire [3:0] same_line = pair_match[4*port +: 4];
            wire [3:0] higher = 4'b1110 << port;
            wire       window_conflict = |foreign_hit[DEPTH*port +: DEPTH];
            wire       cross_conflict = |(same_line & exclusive);

            assign conflict_next[port] = granting[port] & (window_conflict | cross_conflict);
            assign inserted[port] = exclusive[port] & ~|(same_line & exclusive & higher);
        end
    endgenerate

    always @(posedge clk) begin
        if (reset)
            conflict <= 4'b0000;
        else
            conflict <= conflict_next;
    end

    // INSERT ORDER

    // The window is a ring. The write pointer marks the oldest entry, and the
    // cycle's grants overwrite the entries from there in ascending port order.
    // Entry data then moves only where a grant is written, which keeps the
    // late insert decision off a window-wide shift multiplexer.
    wire [4:0] below_0 = 5'b00001;  // one-hot count of grants inserted below the port
    wire [4:0] below_1 = inserted[0] ? {below_0[3:0], 1'b0} : below_0;
    wire [4:0] below_2 = inserted[1] ? {below_1[3:0], 1'b0} : below_1;
    wire [4:0] below_3 = inserted[2] ? {below_2[3:0], 1'b0} : below_2;
    wire [4:1] insert_count = inserted[3] ? below_3[3:0] : below_3[4:1];  // bit k for k grants, none when idle

    wire [15:0] slot_port = {{4{inserted[3]}} & below_3[3:0],
                             {4{inserted[2]}} & below_2[3:0],
                             {4{inserted[1]}} & below_1[3:0],
                             {4{inserted[0]}} & below_0[3:0]};  // bit 4*port+slot
    wire [3:0]  slot_used = {insert_count[4],
                             |insert_count[4:3],
                             |insert_count[4:2],
                             |insert_count[4:1]};

    // WRITE POINTER

    reg [DEPTH-1:0] write_pointer;  // one-hot, oldest entry

    wire [DEPTH-1:0] rotated_1 = {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
    wire [DEPTH-1:0] rotated_2 = {write_pointer[DEPTH-3:0], write_pointer[DEPTH-1:DEPTH-2]};
    wire [DEPTH-1:0] rotated_3 = {write_pointer[DEPTH-4:0], write_pointer[DEPTH-1:DEPTH-3]};
    wire [DEPTH-1:0] rotated_4 = {write_pointer[DEPTH-5:0], write_pointer[DEPTH-1:DEPTH-4]};

    wire [DEPTH-1:0] next_pointer = ({DEPTH{insert_count[1]}} & rotated_1)
                                  | ({DEPTH{insert_count[2]}} & rotated_2)
                                  | ({DEPTH{insert_count[3]}} & rotated_3)
                                  | ({DEPTH{insert_count[4]}} & rotated_4);

    // Clocked only when a grant is inserted, so the count is never zero here
    wire pointer_clk;

    ptu_clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (reset | (|exclusive)),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    always @(posedge pointer_clk) begin
        if (reset)
            write_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
        else
            write_pointer <= next_pointer;
    end

    // ENTRIES

    reg  [DEPTH-1:0] entry_valid;
    wire [DEPTH-1:0] next_valid;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            reg [39:0] stored_line;
            reg [1:0]  stored_engine;

            // Line matches, shared by the release, compare and insert steps
            wire [3:0] line_match;

            for (port = 0; port < 4; port = port + 1) begin : g_match
                assign line_match[port] = stored_line == check_line[40*port +: 40];
            end

            wire [3:0] owner = 4'b0001 << stored_engine;
            wire       released = |(line_match & releasing);
            wire       survives = entry_valid[entry] & ~released;
            wire       kept = entry_valid[entry] & ~|(line_match & clearing);

            for (port = 0; port < 4; port = port + 1) begin : g_hit
                assign foreign_hit[DEPTH*port + entry] = survives & line_match[port] & ~owner[port];
            end

            // Write of a new grant
            wire [3:0] offset;  // this entry is slot s after the pointer

            for (slot = 0; slot < 4; slot = slot + 1) begin : g_offset
                assign offset[slot] = write_pointer[(entry - slot + DEPTH) % DEPTH];
            end

            wire       written = |(offset & slot_used);
            wire [3:0] pick;

            for (port = 0; port < 4; port = port + 1) begin : g_pick
                assign pick[port] = |(offset & slot_port[4*port +: 4]);
            end

            assign next_valid[entry] = window_enabled & (written | kept);

            wire entry_clk;

            ptu_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (written),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                stored_line <= ({40{pick[0]}} & check_line[39:0])
                             | ({40{pick[1]}} & check_line[79:40])
                             | ({40{pick[2]}} & check_line[119:80])
                             | ({40{pick[3]}} & check_line[159:120]);
                stored_engine <= {pick[3] | pick[2], pick[3] | pick[1]};
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset)
            entry_valid <= {DEPTH{1'b0}};
        else
            entry_valid <= next_valid;
    end

endmodule
