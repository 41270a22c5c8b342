// Trace store of 1,024 lines in sixteen SRAM macros, with the trigger window and the line reads.
module ptu_trace_store (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         test_mode,

    input  wire         line_valid,
    input  wire [255:0] line_data,
    input  wire [5:0]   line_first_offset,
    input  wire         line_has_trigger,
    input  wire         line_trigger_end,
    input  wire         trigger_stored,
    input  wire         packer_empty,

    output wire         accept,
    output wire         flush,
    output wire         mark_enable,
    output wire         trace_restart,
    output wire         trace_active,

    input  wire [3:0]   capture_valid,

    input  wire         trace_enable,
    input  wire         restart,
    input  wire         stop,
    input  wire [9:0]   pre_window,
    input  wire [9:0]   post_window,
    input  wire [15:0]  idle_limit,

    output reg  [9:0]   write_pointer,
    output reg  [9:0]   trigger_line,
    output wire         status_running,
    output reg          status_triggered,
    output reg          status_stopped,
    output reg          status_wrapped,

    input  wire [3:0]   start_index,
    output wire [5:0]   start_entry,

    input  wire         read_request,
    input  wire [9:0]   read_line,
    input  wire [2:0]   read_word,
    output reg          read_done,
    output reg  [31:0]  read_data
);

    wire clear = reset | restart;

    reg draining;               // writing out the packer before the stop
    reg [2:0] closing;          // no new record, those in the encoders still taken
    wire      stop_start;
    reg marked;                 // the triggering record is in the trace path
    reg post_zero;              // no line is written after the trigger line

    // TRACE CONTROL

    assign trace_restart = restart;
    assign accept = ~status_stopped & ~draining & ~(trigger_stored & post_zero);
    assign flush = draining;
    assign mark_enable = ~marked;
    assign trace_active = trace_enable & ~status_stopped & ~draining & ~(|closing) & ~stop_start;
    assign status_running = trace_enable & ~status_stopped;

    // LINE WRITE

    wire       write_line = line_valid & ~status_stopped & ~restart;
    wire [1:0] write_bank = write_pointer[9:8];
    reg        lap;             // line 1,023 has been written

    wire pointer_clk;

    ptu_clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (write_line | clear),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    always @(posedge pointer_clk) begin
        if (clear)
            write_pointer <= 10'd0;
        else
            write_pointer <= write_pointer + 10'd1;
    end

    always @(posedge clk) begin
        if (clear) begin
            lap <= 1'b0;
            status_wrapped <= 1'b0;
        end else if (write_line) begin
            lap <= lap | (write_pointer == 10'd1023);
            status_wrapped <= status_wrapped | (lap & (write_pointer == 10'd0));
        end
    end

    // START TABLE

    reg  [5:0] start_table [0:15];
    wire       start_write = write_line & (write_pointer[5:0] == 6'd0);

    genvar entry;

    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : start
            always @(posedge clk) begin
                if (clear)
                    start_table[entry] <= 6'd63;
                else if (start_write & (write_pointer[9:6] == entry))
                    start_table[entry] <= line_first_offset;
            end
        end
    endgenerate

    assign start_entry = start_table[start_index];

    // TRIGGER WINDOW

    wire [9:0] post_room = 10'd1023 - pre_window;
    wire [9:0] post_lines = (post_window < post_room) ? post_window : post_room;
    wire       trigger_write = write_line & line_has_trigger & ~status_triggered;
    wire       window_write = write_line & status_triggered;
    reg  [9:0] post_remaining;  // lines still to write after the trigger line

    wire trigger_clk;
    wire window_clk;

    ptu_clock_gate u_trigger_gate (
        .clk         (clk),
        .enable      (trigger_write | clear),
        .test_enable (scan_en),
        .gated_clk   (trigger_clk)
    );

    ptu_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (trigger_write | window_write | clear),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge trigger_clk) begin
        if (clear)
            trigger_line <= 10'd0;
        else
            trigger_line <= write_pointer;
    end

    always @(posedge window_clk) begin
        if (clear)
            post_remaining <= 10'd0;
        else if (trigger_write)
            post_remaining <= post_lines;
        else if (post_remaining != 10'd0)
            post_remaining <= post_remaining - 10'd1;
    end

    // With no line after the trigger line, the window ends at the line that
    // holds the triggering record's last byte, which is the trigger line or
    // the one after it.
    wire window_end = (trigger_write & (post_lines == 10'd0) & line_trigger_end)
                    | (window_write & (post_remaining == 10'd0) & line_trigger_end)
                    | (window_write & (post_remaining == 10'd1));

    // IDLE LIMIT

    reg  [15:0] idle_count;     // cycles with no traced transition since the trigger
    wire        counting = marked & ~status_stopped & ~draining & ~(|closing);
    wire        traced = |capture_valid & trace_active;
    wire        idle_end = counting & (idle_limit != 16'd0) & (idle_count == idle_limit);

    wire idle_clk;

    ptu_clock_gate u_idle_gate (
        .clk         (clk),
        .enable      (counting | clear),
        .test_enable (scan_en),
        .gated_clk   (idle_clk)
    );

    always @(posedge idle_clk) begin
        if (clear | traced)
            idle_count <= 16'd0;
        else if (~idle_end)
            idle_count <= idle_count + 16'd1;
    end

    // STOP

    // A stop or the idle end takes no new record at once, and starts the
    // drain three cycles later, once the records already in the encoders
    // have reached the packer. After the trigger with no line to follow,
    // the packer takes nothing more, so the drain starts at once.
    assign stop_start = ~status_stopped & ~draining & ~(|closing) & (stop | idle_end);
    wire drain_start = ~status_stopped & ~draining & ((trigger_stored & post_zero) | closing[2]);
    wire drain_end = draining & packer_empty;

    always @(posedge clk) begin
        if (clear) begin
            draining <= 1'b0;
            closing <= 3'd0;
            status_stopped <= 1'b0;
            marked <= 1'b0;
            status_triggered <= 1'b0;
        end else begin
            draining <= (draining | drain_start) & ~drain_end & ~window_end;
            closing <= {closing[1:0], stop_start} & {3{~drain_start & ~window_end & ~status_stopped}};
            status_stopped <= status_stopped | drain_end | window_end;
            marked <= marked | trigger_stored;
            status_triggered <= status_triggered | trigger_write;
        end
    end

    always @(posedge clk) begin
        post_zero <= (post_window == 10'd0) | (pre_window == 10'd1023);
    end

    // LINE READ

    reg         read_busy;      // macro read data arrives this cycle
    reg         held_valid;
    reg  [9:0]  held_line;
    reg  [255:0] held_data;

    wire [1:0]  read_bank = read_line[9:8];
    wire        read_hit = held_valid & (held_line == read_line) & (read_word != 3'd0);
    wire        bank_busy = write_line & (write_bank == read_bank);
    wire        read_idle = ~read_busy & ~read_done;
    wire        read_issue = read_idle & read_request & ~read_hit & ~bank_busy;
    wire        read_from_held = read_idle & read_request & read_hit;

    always @(posedge clk) begin
        if (reset) begin
            read_busy <= 1'b0;
            read_done <= 1'b0;
            held_valid <= 1'b0;
        end else begin
            read_busy <= read_issue;
            read_done <= read_busy | read_from_held;
            held_valid <= held_valid | read_busy;
        end
    end

    // MACROS

    wire [3:0]    write_select = {4{write_line}} & (4'd1 << write_bank);
    wire [3:0]    read_select = {4{read_issue}} & (4'd1 << read_bank);
    wire [3:0]    bank_enable = write_select | read_select;
    wire [1023:0] bank_data;

    wire [7:0] address0 = write_select[0] ? write_pointer[7:0] : read_line[7:0];
    wire [7:0] address1 = write_select[1] ? write_pointer[7:0] : read_line[7:0];
    wire [7:0] address2 = write_select[2] ? write_pointer[7:0] : read_line[7:0];
    wire [7:0] address3 = write_select[3] ? write_pointer[7:0] : read_line[7:0];

    // MACRO CLOCKS

    // A bank's clock runs for a valid line on the write pointer's bank and
    // for every cycle of a line read of that bank. This covers bank_enable
    // from flops alone, because the read issue compare is too long for a
    // clock gate's enable. Each macro has a gate of its own, so that every
    // macro clock pin is a leaf of the clock tree.
    wire [3:0]  bank_clock_enable;
    wire [15:0] macro_clk;

    genvar bank;
    genvar slice;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : clock_bank
            assign bank_clock_enable[bank] = (line_valid & (write_bank == bank)) | (read_request & (read_bank == bank));

            for (slice = 0; slice < 4; slice = slice + 1) begin : clock_slice
                ptu_clock_gate u_macro_gate (
                    .clk         (clk),
                    .enable      (bank_clock_enable[bank]),
                    .test_enable (test_mode),
                    .gated_clk   (macro_clk[4 * bank + slice])
                );
            end
        end
    endgenerate

    ptu_sram_256x64 u_bank0_slice0 (
        .clk          (macro_clk[0]),
        .chip_enable  (bank_enable[0]),
        .write_enable (write_select[0]),
        .address      (address0),
        .write_data   (line_data[63:0]),
        .read_data    (bank_data[63:0])
    );

    ptu_sram_256x64 u_bank0_slice1 (
        .clk          (macro_clk[1]),
        .chip_enable  (bank_enable[0]),
        .write_enable (write_select[0]),
        .address      (address0),
        .write_data   (line_data[127:64]),
        .read_data    (bank_data[127:64])
    );

    ptu_sram_256x64 u_bank0_slice2 (
        .clk          (macro_clk[2]),
        .chip_enable  (bank_enable[0]),
        .write_enable (write_select[0]),
        .address      (address0),
        .write_data   (line_data[191:128]),
        .read_data    (bank_data[191:128])
    );

    ptu_sram_256x64 u_bank0_slice3 (
        .clk          (macro_clk[3]),
        .chip_enable  (bank_enable[0]),
        .write_enable (write_select[0]),
        .address      (address0),
        .write_data   (line_data[255:192]),
        .read_data    (bank_data[255:192])
    );

    ptu_sram_256x64 u_bank1_slice0 (
        .clk          (macro_clk[4]),
        .chip_enable  (bank_enable[1]),
        .write_enable (write_select[1]),
        .address      (address1),
        .write_data   (line_data[63:0]),
        .read_data    (bank_data[319:256])
    );

    ptu_sram_256x64 u_bank1_slice1 (
        .clk          (macro_clk[5]),
        .chip_enable  (bank_enable[1]),
        .write_enable (write_select[1]),
        .address      (address1),
        .write_data   (line_data[127:64]),
        .read_data    (bank_data[383:320])
    );

    ptu_sram_256x64 u_bank1_slice2 (
        .clk          (macro_clk[6]),
        .chip_enable  (bank_enable[1]),
        .write_enable (write_select[1]),
        .address      (address1),
        .write_data   (line_data[191:128]),
        .read_data    (bank_data[447:384])
    );

    ptu_sram_256x64 u_bank1_slice3 (
        .clk          (macro_clk[7]),
        .chip_enable  (bank_enable[1]),
        .write_enable (write_select[1]),
        .address      (address1),
        .write_data   (line_data[255:192]),
        .read_data    (bank_data[511:448])
    );

    ptu_sram_256x64 u_bank2_slice0 (
        .clk          (macro_clk[8]),
        .chip_enable  (bank_enable[2]),
        .write_enable (write_select[2]),
        .address      (address2),
        .write_data   (line_data[63:0]),
        .read_data    (bank_data[575:512])
    );

    ptu_sram_256x64 u_bank2_slice1 (
        .clk          (macro_clk[9]),
        .chip_enable  (bank_enable[2]),
        .write_enable (write_select[2]),
        .address      (address2),
        .write_data   (line_data[127:64]),
        .read_data    (bank_data[639:576])
    );

    ptu_sram_256x64 u_bank2_slice2 (
        .clk          (macro_clk[10]),
        .chip_enable  (bank_enable[2]),
        .write_enable (write_select[2]),
        .address      (address2),
        .write_data   (line_data[191:128]),
        .read_data    (bank_data[703:640])
    );

    ptu_sram_256x64 u_bank2_slice3 (
        .clk          (macro_clk[11]),
        .chip_enable  (bank_enable[2]),
        .write_enable (write_select[2]),
        .address      (address2),
        .write_data   (line_data[255:192]),
        .read_data    (bank_data[767:704])
    );

    ptu_sram_256x64 u_bank3_slice0 (
        .clk          (macro_clk[12]),
        .chip_enable  (bank_enable[3]),
        .write_enable (write_select[3]),
        .address      (address3),
        .write_data   (line_data[63:0]),
        .read_data    (bank_data[831:768])
    );

    ptu_sram_256x64 u_bank3_slice1 (
        .clk          (macro_clk[13]),
        .chip_enable  (bank_enable[3]),
        .write_enable (write_select[3]),
        .address      (address3),
        .write_data   (line_data[127:64]),
        .read_data    (bank_data[895:832])
    );

    ptu_sram_256x64 u_bank3_slice2 (
        .clk          (macro_clk[14]),
        .chip_enable  (bank_enable[3]),
        .write_enable (write_select[3]),
        .address      (address3),
        .write_data   (line_data[191:128]),
        .read_data    (bank_data[959:896])
    );

    ptu_sram_256x64 u_bank3_slice3 (
        .clk          (macro_clk[15]),
        .chip_enable  (bank_enable[3]),
        .write_enable (write_select[3]),
        .address      (address3),
        .write_data   (line_data[255:192]),
        .read_data    (bank_data[1023:960])
    );

    // READ SELECT

    // The bank and word of a macro read are registered here as the read is
    // issued. The data select then starts from flops beside the macros, not
    // from the register unit's address, which also drives every macro address.
    wire       issue_clk;
    reg  [1:0] issued_bank;
    reg  [2:0] issued_word;

    ptu_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (read_issue),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always @(posedge issue_clk) begin
        issued_bank <= read_bank;
        issued_word <= read_word;
    end

    // HOLDING REGISTER

    // Macro data is taken only in the cycle after its own read.
    wire [255:0] read_line_data = bank_data[256*issued_bank +: 256];

    wire held_clk;

    ptu_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (read_busy),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_data <= read_line_data;
        held_line <= read_line;
    end

    wire [31:0] word_data = read_busy ? read_line_data[32*issued_word +: 32] : held_data[32*read_word +: 32];

    wire answer_clk;

    ptu_clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (read_busy | read_from_held),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
    );

    always @(posedge answer_clk) begin
        read_data <= word_data;
    end

endmodule
