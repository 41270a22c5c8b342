// AXI4-Lite slave that passes one access at a time to the register unit.
module ptu_axi_slave (
    input  wire        axi_clk,
    input  wire        axi_reset,
    input  wire        core_block,
    input  wire        scan_en,

    input  wire [15:0] axi_awaddr,
    input  wire        axi_awvalid,
    output reg         axi_awready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    input  wire        axi_wvalid,
    output reg         axi_wready,
    output wire [1:0]  axi_bresp,
    output reg         axi_bvalid,
    input  wire        axi_bready,
    input  wire [15:0] axi_araddr,
    input  wire        axi_arvalid,
    output reg         axi_arready,
    output reg  [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,
    output reg         axi_rvalid,
    input  wire        axi_rready,

    output reg         request_valid,
    output reg         request_write,
    output wire [15:0] request_address,
    output wire [31:0] request_write_data,
    output wire        request_strobe_error,
    input  wire        response_valid,
    input  wire [31:0] response_read_data,
    input  wire        response_error
);

    // HANDSHAKES

    wire read_accept = axi_arvalid & axi_arready;
    wire write_address_accept = axi_awvalid & axi_awready;
    wire write_data_accept = axi_wvalid & axi_wready;

    // HELD ACCESSES

    reg read_pending;           // read address held, not yet passed on
    reg write_address_pending;
    reg write_data_pending;
    reg write_poisoned;         // part of the write was held when the core reset began

    wire write_complete = write_address_pending & write_data_pending;
    wire write_partial = write_address_pending ^ write_data_pending;
    wire read_in_flight = request_valid & ~request_write;
    wire write_in_flight = request_valid & request_write;

    // ISSUE AND RESPONSE

    // A held read always goes first. A write that completes behind a request
    // in flight is passed on as soon as that request ends, before the read
    // channel can take a new address, so it never waits beside a younger read.
    wire issue_allowed = ~request_valid & ~response_valid & ~core_block;
    wire read_issue = issue_allowed & read_pending;
    wire write_issue = issue_allowed & write_complete & ~write_poisoned & ~read_pending;

    wire read_response = read_in_flight & response_valid & ~core_block;
    wire write_response = write_in_flight & response_valid & ~core_block;

    // An access held when the core reset begins is answered here with
    // SLVERR, because the register unit is about to lose it. A write that
    // was only half held then is refused once its other half arrives.
    wire read_refused = core_block & (read_pending | read_in_flight);
    wire write_dropped = write_complete & (core_block | write_poisoned);
    wire write_refused = write_dropped | (core_block & write_in_flight);

    // NEXT STATE

    wire read_pending_next = read_accept | (read_pending & ~read_issue & ~read_refused);
    wire write_address_pending_next = write_address_accept | (write_address_pending & ~write_issue & ~write_dropped);
    wire write_data_pending_next = write_data_accept | (write_data_pending & ~write_issue & ~write_dropped);

    wire write_poisoned_next = (core_block & write_partial) | (write_poisoned & ~write_dropped);

    wire request_valid_next = write_issue | read_issue | (request_valid & ~response_valid & ~core_block);
    wire request_write_next = (write_issue | read_issue) ? write_issue : request_write;

    wire read_in_flight_next = request_valid_next & ~request_write_next;
    wire write_in_flight_next = request_valid_next & request_write_next;

    wire rvalid_next = read_response | read_refused | (axi_rvalid & ~axi_rready);
    wire bvalid_next = write_response | write_refused | (axi_bvalid & ~axi_bready);

    wire read_busy_next = read_pending_next | read_in_flight_next | rvalid_next;
    wire write_address_busy_next = write_address_pending_next | write_in_flight_next | bvalid_next;
    wire write_data_busy_next = write_data_pending_next | write_in_flight_next | bvalid_next;

    // CONTROL FLOPS

    always @(posedge axi_clk) begin
        if (axi_reset) begin
            read_pending <= 1'b0;
            write_address_pending <= 1'b0;
            write_data_pending <= 1'b0;
            write_poisoned <= 1'b0;
            request_valid <= 1'b0;
            request_write <= 1'b0;
            axi_rvalid <= 1'b0;
            axi_bvalid <= 1'b0;
            axi_arready <= 1'b0;
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
        end else begin
            read_pending <= read_pending_next;
            write_address_pending <= write_address_pending_next;
            write_data_pending <= write_data_pending_next;
            write_poisoned <= write_poisoned_next;
            request_valid <= request_valid_next;
            request_write <= request_write_next;
            axi_rvalid <= rvalid_next;
            axi_bvalid <= bvalid_next;
            axi_arready <= ~read_busy_next & ~core_block;
            axi_awready <= ~write_address_busy_next & ~core_block;
            axi_wready <= ~write_data_busy_next & ~core_block;
        end
    end

    // RESPONSE CODES

    reg read_error;
    reg write_error;

    always @(posedge axi_clk) begin
        if (axi_reset)
            read_error <= 1'b0;
        else if (read_response | read_refused)
            read_error <= read_refused | response_error;
    end

    always @(posedge axi_clk) begin
        if (axi_reset)
            write_error <= 1'b0;
        else if (write_response | write_refused)
            write_error <= write_refused | response_error;
    end

    assign axi_rresp = {read_error, 1'b0};
    assign axi_bresp = {write_error, 1'b0};

    // READ DATA

    wire read_data_clk;

    ptu_clock_gate u_read_data_gate (
        .clk         (axi_clk),
        .enable      (read_response | read_refused | axi_reset),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always @(posedge read_data_clk) begin
        if (axi_reset | read_refused)
            axi_rdata <= 32'd0;
        else
            axi_rdata <= response_read_data;
    end

    // READ ADDRESS

    wire read_address_clk;

    ptu_clock_gate u_read_address_gate (
        .clk         (axi_clk),
        .enable      (read_accept),
        .test_enable (scan_en),
        .gated_clk   (read_address_clk)
    );

    reg [15:2] read_address;

    always @(posedge read_address_clk) begin
        read_address <= axi_araddr[15:2];
    end

    // WRITE ADDRESS

    wire write_address_clk;

    ptu_clock_gate u_write_address_gate (
        .clk         (axi_clk),
        .enable      (write_address_accept),
        .test_enable (scan_en),
        .gated_clk   (write_address_clk)
    );

    reg [15:2] write_address;

    always @(posedge write_address_clk) begin
        write_address <= axi_awaddr[15:2];
    end

    // WRITE DATA

    wire write_data_clk;

    ptu_clock_gate u_write_data_gate (
        .clk         (axi_clk),
        .enable      (write_data_accept),
        .test_enable (scan_en),
        .gated_clk   (write_data_clk)
    );

    reg [31:0] write_data;
    reg        strobe_error;

    always @(posedge write_data_clk) begin
        write_data <= axi_wdata;
        strobe_error <= ~&axi_wstrb;
    end

    // REQUEST TO THE REGISTER UNIT

    assign request_address = {request_write ? write_address : read_address, 2'b00};
    assign request_write_data = write_data;
    assign request_strobe_error = strobe_error;

endmodule
