// Trace macro reads of the trace store's holding and answer registers.
module ptu_macro_reads_trace (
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
    input  wire [3:0]   capture_valid,
    input  wire         trace_enable,
    input  wire         restart,
    input  wire         stop,
    input  wire [9:0]   pre_window,
    input  wire [9:0]   post_window,
    input  wire [15:0]  idle_limit,
    input  wire [3:0]   start_index,
    input  wire         read_request,
    input  wire [9:0]   read_line,
    input  wire [2:0]   read_word
);

    // FUNCTIONAL MODE

    // Held by assumption rather than tied, so that every clock gate keeps
    // its enable and formalff -declockgate finds it.
    always @(*) begin
        assume (!test_mode);
        assume (!scan_en);
    end

    // TRACE STORE

    // Every input is free in every cycle, the reset and the line read request
    // from the register unit included.
    ptu_trace_store u_trace_store (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .line_valid        (line_valid),
        .line_data         (line_data),
        .line_first_offset (line_first_offset),
        .line_has_trigger  (line_has_trigger),
        .line_trigger_end  (line_trigger_end),
        .trigger_stored    (trigger_stored),
        .packer_empty      (packer_empty),
        .accept            (),
        .flush             (),
        .mark_enable       (),
        .trace_restart     (),
        .trace_active      (),
        .capture_valid     (capture_valid),
        .trace_enable      (trace_enable),
        .restart           (restart),
        .stop              (stop),
        .pre_window        (pre_window),
        .post_window       (post_window),
        .idle_limit        (idle_limit),
        .write_pointer     (),
        .trigger_line      (),
        .status_running    (),
        .status_triggered  (),
        .status_stopped    (),
        .status_wrapped    (),
        .start_index       (start_index),
        .start_entry       (),
        .read_request      (read_request),
        .read_line         (read_line),
        .read_word         (read_word),
        .read_done         (),
        .read_data         ()
    );

endmodule

// Holding and answer registers of the trace store against the reads of the bank they select.
module ptu_trace_store_reads (
    input  wire        clk,
    input  wire        reset,
    input  wire        held_clk,
    input  wire        answer_clk,
    input  wire        read_busy,
    input  wire [1:0]  issued_bank,
    input  wire [15:0] macro_parity    // bit 4 * bank + slice
);

    // FIRST RESET

    // Every flop starts at any value. The checks start once a reset edge
    // lies before the edge that they look back to.
    reg reset_seen = 1'b0;
    reg checking = 1'b0;

    always @(posedge clk) begin
        reset_seen <= reset_seen | reset;
        checking <= reset_seen;
    end

    // MACRO READS

    reg  [15:0] macro_parity_last;
    reg  [15:0] read_before;    // read at the edge before the last one
    reg  [1:0]  source_bank;    // issued_bank before the last edge
    wire [15:0] read_now = macro_parity ^ macro_parity_last;

    always @(posedge clk) begin
        macro_parity_last <= macro_parity;
        read_before <= read_now;
        source_bank <= issued_bank;
    end

    // A line comes from all four slices of its bank.
    wire [3:0] bank_read_before;

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : line_read
            assign bank_read_before[bank] = &read_before[4 * bank +: 4];
        end
    endgenerate

    wire source_read_before = bank_read_before[source_bank];

    // REGISTER LOADS

    // The holding register has no enable but held_clk. The answer register
    // takes read_line_data only under read_busy, the select of its data mux.
    reg held_parity;
    reg answer_parity;
    reg held_parity_last;
    reg answer_parity_last;

    always @(posedge held_clk) begin
        held_parity <= ~held_parity;
    end

    always @(posedge answer_clk) begin
        if (read_busy)
            answer_parity <= ~answer_parity;
    end

    always @(posedge clk) begin
        held_parity_last <= held_parity;
        answer_parity_last <= answer_parity;
    end

    wire held_loaded = held_parity ^ held_parity_last;
    wire answer_loaded = answer_parity ^ answer_parity_last;

    always @(*) begin
        if (checking) begin
            held_after_read: assert (!held_loaded || source_read_before);
            answer_after_read: assert (!answer_loaded || source_read_before);
            held_loaded_seen: cover (held_loaded);
            answer_loaded_seen: cover (answer_loaded);
            held_loaded_bank3: cover (held_loaded & (source_bank == 2'd3));
        end
    end

endmodule

bind ptu_trace_store ptu_trace_store_reads u_trace_store_reads (
    .clk          (clk),
    .reset        (reset),
    .held_clk     (held_clk),
    .answer_clk   (answer_clk),
    .read_busy    (read_busy),
    .issued_bank  (issued_bank),
    .macro_parity ({
        u_bank3_slice3.u_ram.read_parity,
        u_bank3_slice2.u_ram.read_parity,
        u_bank3_slice1.u_ram.read_parity,
        u_bank3_slice0.u_ram.read_parity,
        u_bank2_slice3.u_ram.read_parity,
        u_bank2_slice2.u_ram.read_parity,
        u_bank2_slice1.u_ram.read_parity,
        u_bank2_slice0.u_ram.read_parity,
        u_bank1_slice3.u_ram.read_parity,
        u_bank1_slice2.u_ram.read_parity,
        u_bank1_slice1.u_ram.read_parity,
        u_bank1_slice0.u_ram.read_parity,
        u_bank0_slice3.u_ram.read_parity,
        u_bank0_slice2.u_ram.read_parity,
        u_bank0_slice1.u_ram.read_parity,
        u_bank0_slice0.u_ram.read_parity
    })
);

// Clock pins of the sixteen trace macros against their chip enables.
module ptu_trace_store_clocks (
    input  wire        clk,
    input  wire [15:0] chip_enable,     // bit 4 * bank + slice
    input  wire [15:0] write_enable,
    input  wire [15:0] clock_parity
);

    genvar macro;

    generate
        for (macro = 0; macro < 16; macro = macro + 1) begin : pin
            ptu_macro_clock_check u_check (
                .clk          (clk),
                .chip_enable  (chip_enable[macro]),
                .write_enable (write_enable[macro]),
                .clock_parity (clock_parity[macro])
            );
        end
    endgenerate

endmodule

bind ptu_trace_store ptu_trace_store_clocks u_trace_store_clocks (
    .clk          (clk),
    .chip_enable  ({
        u_bank3_slice3.u_ram.ce_in,
        u_bank3_slice2.u_ram.ce_in,
        u_bank3_slice1.u_ram.ce_in,
        u_bank3_slice0.u_ram.ce_in,
        u_bank2_slice3.u_ram.ce_in,
        u_bank2_slice2.u_ram.ce_in,
        u_bank2_slice1.u_ram.ce_in,
        u_bank2_slice0.u_ram.ce_in,
        u_bank1_slice3.u_ram.ce_in,
        u_bank1_slice2.u_ram.ce_in,
        u_bank1_slice1.u_ram.ce_in,
        u_bank1_slice0.u_ram.ce_in,
        u_bank0_slice3.u_ram.ce_in,
        u_bank0_slice2.u_ram.ce_in,
        u_bank0_slice1.u_ram.ce_in,
        u_bank0_slice0.u_ram.ce_in
    }),
    .write_enable ({
        u_bank3_slice3.u_ram.we_in,
        u_bank3_slice2.u_ram.we_in,
        u_bank3_slice1.u_ram.we_in,
        u_bank3_slice0.u_ram.we_in,
        u_bank2_slice3.u_ram.we_in,
        u_bank2_slice2.u_ram.we_in,
        u_bank2_slice1.u_ram.we_in,
        u_bank2_slice0.u_ram.we_in,
        u_bank1_slice3.u_ram.we_in,
        u_bank1_slice2.u_ram.we_in,
        u_bank1_slice1.u_ram.we_in,
        u_bank1_slice0.u_ram.we_in,
        u_bank0_slice3.u_ram.we_in,
        u_bank0_slice2.u_ram.we_in,
        u_bank0_slice1.u_ram.we_in,
        u_bank0_slice0.u_ram.we_in
    }),
    .clock_parity ({
        u_bank3_slice3.u_ram.clock_parity,
        u_bank3_slice2.u_ram.clock_parity,
        u_bank3_slice1.u_ram.clock_parity,
        u_bank3_slice0.u_ram.clock_parity,
        u_bank2_slice3.u_ram.clock_parity,
        u_bank2_slice2.u_ram.clock_parity,
        u_bank2_slice1.u_ram.clock_parity,
        u_bank2_slice0.u_ram.clock_parity,
        u_bank1_slice3.u_ram.clock_parity,
        u_bank1_slice2.u_ram.clock_parity,
        u_bank1_slice1.u_ram.clock_parity,
        u_bank1_slice0.u_ram.clock_parity,
        u_bank0_slice3.u_ram.clock_parity,
        u_bank0_slice2.u_ram.clock_parity,
        u_bank0_slice1.u_ram.clock_parity,
        u_bank0_slice0.u_ram.clock_parity
    })
);
