  // AXI MASTER

  typedef struct {
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;
    longint      accept_edge;      // clk edge that took the address
    longint      response_edge;    // first AXI cycle start with the response valid
    logic [47:0] accept_time;
    logic [47:0] response_time;
  } axi_result_t;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int AXI_TIMEOUT = 30000;

  bit axi_abort = 0;        // the master drops its accesses, as it would in its own reset
  bit backpressure = 0;

  function automatic bit ready_policy();
    return backpressure ? ($urandom % 3) != 0 : 1'b1;
  endfunction

  task automatic axi_read(input logic [15:0] address, output axi_result_t result);
    int waited;
    result.data = 0;
    result.response = 0;
    result.answered = 0;
    result.accept_edge = -1;
    result.response_edge = -1;
    result.accept_time = 0;
    result.response_time = 0;
    waited = 0;
    @(axi_drive_event);
    axi_araddr = address;
    axi_arvalid = 1;
    forever begin
      @(sample_event);
      if (axi_abort) begin
        @(axi_drive_event);
        axi_arvalid = 0;
        return;
      end
      if (axi_arready === 1'b1)
        break;
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %04x: address never accepted", address));
        axi_arvalid = 0;
        return;
      end
      @(axi_drive_event);
    end
    result.accept_edge = cycle + 2;
    result.accept_time = time_now;
    @(axi_drive_event);
    axi_arvalid = 0;
    axi_araddr = 16'($urandom);
    axi_rready = ready_policy();
    waited = 0;
    forever begin
      @(sample_event);
      if (axi_abort) begin
        @(axi_drive_event);
        axi_rready = 0;
        return;
      end
      if (axi_rvalid === 1'b1 && result.response_edge < 0) begin
        result.response_edge = cycle;
        result.response_time = time_now;
      end
      if (axi_rvalid === 1'b1 && axi_rready)
        break;
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %04x: no response", address));
        return;
      end
      @(axi_drive_event);
      axi_rready = ready_policy();
    end
    result.data = axi_rdata;
    result.response = axi_rresp;
    result.answered = 1;
    @(axi_drive_event);
    axi_rready = 0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output axi_result_t result);
    int waited;
    bit address_done;
    bit data_done;
    result.data = 0;
    result.response = 0;
    result.answered = 0;
    result.accept_edge = -1;
    result.response_edge = -1;
    result.accept_time = 0;
    result.response_time = 0;
    address_done = 0;
    data_done = 0;
    waited = 0;
    @(axi_drive_event);
    axi_awaddr = address;
    axi_awvalid = 1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1;
    forever begin
      @(sample_event);
      if (axi_abort) begin
        @(axi_drive_event);
        axi_awvalid = 0;
        axi_wvalid = 0;
        return;
      end
      if (axi_awvalid && axi_awready === 1'b1)
        address_done = 1;
      if (axi_wvalid && axi_wready === 1'b1)
        data_done = 1;
      if (address_done && data_done)
        break;
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write of %04x: never accepted", address));
        axi_awvalid = 0;
        axi_wvalid = 0;
        return;
      end
      @(axi_drive_event);
      if (address_done) begin
        axi_awvalid = 0;
        axi_awaddr = 16'($urandom);
      end
      if (data_done) begin
        axi_wvalid = 0;
        axi_wdata = $urandom;
      end
    end
    result.accept_edge = cycle + 2;
    result.accept_time = time_now;
    @(axi_drive_event);
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_awaddr = 16'($urandom);
    axi_wdata = $urandom;
    axi_wstrb = 4'($urandom);
    axi_bready = ready_policy();
    waited = 0;
    forever begin
      @(sample_event);
      if (axi_abort) begin
        @(axi_drive_event);
        axi_bready = 0;
        return;
      end
      if (axi_bvalid === 1'b1 && result.response_edge < 0) begin
        result.response_edge = cycle;
        result.response_time = time_now;
      end
      if (axi_bvalid === 1'b1 && axi_bready)
        break;
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write of %04x: no response", address));
        return;
      end
      @(axi_drive_event);
      axi_bready = ready_policy();
    end
    result.response = axi_bresp;
    result.answered = 1;
    if (address == 16'h0030 && axi_bresp == OKAY && strobe == 4'hF)
      sync_register[31:0] = data;
    if (address == 16'h0034 && axi_bresp == OKAY && strobe == 4'hF)
      sync_register[47:32] = data[15:0];
    @(axi_drive_event);
    axi_bready = 0;
  endtask

  // checked accesses

  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                input logic [1:0] expected = OKAY);
    axi_result_t result;
    axi_write(address, data, 4'hF, result);
    if (!result.answered)
      fail($sformatf("write of %04x got no response", address));
    else if (result.response !== expected)
      fail($sformatf("write of %04x: response %0d, expected %0d", address, result.response, expected));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    axi_result_t result;
    axi_read(address, result);
    data = result.data;
    if (!result.answered)
      fail($sformatf("read of %04x got no response", address));
    else if (result.response !== OKAY)
      fail($sformatf("read of %04x: response %0d", address, result.response));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %04x gave %08x, expected %08x under %08x", address, data, expected, mask));
  endtask

  // AXI MONITOR

  // Expected READY levels of the three address and data channels: normal, held low, or free while a
  // reset acts or ends. Set by the reset runs from the edges at which the pins were sampled.
  localparam int READY_NORMAL = 0;
  localparam int READY_LOW = 1;
  localparam int READY_FREE = 2;

  longint core_low_from = -1;     // first AXI cycle start at which READY must be low (core reset)
  longint core_free_from = -1;    // READY may rise from here
  longint core_normal_from = -1;
  longint axi_free_from = -1;     // AXI reset: READY and VALID may drop from here
  longint axi_low_from = -1;
  longint axi_free_again = -1;
  longint axi_normal_from = -1;
  bit     monitor_on = 0;
  bit     read_held = 0;
  bit     address_held = 0;
  bit     data_held = 0;
  bit     r_stall = 0;
  bit     b_stall = 0;
  logic [31:0] r_stall_data = 0;
  logic [1:0]  r_stall_response = 0;
  logic [1:0]  b_stall_response = 0;

  function automatic int window_state(input longint start, input longint low, input longint free,
                                      input longint normal);
    if (low < 0 || start < low)
      return READY_NORMAL;
    if (start < free)
      return READY_LOW;
    if (start < normal)
      return READY_FREE;
    return READY_NORMAL;
  endfunction

  function automatic int ready_state(input longint start);
    int core_state;
    int axi_state;
    core_state = window_state(start, core_low_from, core_free_from, core_normal_from);
    axi_state = READY_NORMAL;
    if (axi_free_from >= 0 && start >= axi_free_from) begin
      if (start < axi_low_from)
        axi_state = READY_FREE;
      else if (start < axi_free_again)
        axi_state = READY_LOW;
      else if (start < axi_normal_from)
        axi_state = READY_FREE;
    end
    if (core_state == READY_LOW || axi_state == READY_LOW)
      return READY_LOW;
    if (core_state == READY_FREE || axi_state == READY_FREE)
      return READY_FREE;
    return READY_NORMAL;
  endfunction

  function automatic bit axi_held_in_reset(input longint start);
    return axi_low_from >= 0 && start >= axi_low_from && start < axi_free_again;
  endfunction

  task automatic check_ready(input string name, input logic value, input bit held, input int state);
    if (state == READY_LOW && value !== 1'b0)
      fail($sformatf("%s is %b while the unit is in reset", name, value));
    if (state == READY_NORMAL && value !== !held)
      fail($sformatf("%s is %b with its channel %s", name, value, held ? "holding an access" : "empty"));
  endtask

  always @(sample_event) begin : axi_monitor
    int state;
    if (monitor_on && cycle[0] == 1'b0) begin
      state = ready_state(cycle);
      check_ready("axi_arready", axi_arready, read_held, state);
      check_ready("axi_awready", axi_awready, address_held, state);
      check_ready("axi_wready", axi_wready, data_held, state);

      // responses
      if (axi_held_in_reset(cycle)) begin
        if (axi_rvalid !== 1'b0 || axi_bvalid !== 1'b0)
          fail("a response is valid while the AXI slave is in reset");
        read_held = 0;
        address_held = 0;
        data_held = 0;
        r_stall = 0;
        b_stall = 0;
      end
      if (axi_rvalid === 1'b1 && !read_held)
        fail("axi_rvalid with no read outstanding");
      if (axi_bvalid === 1'b1 && !(address_held && data_held))
        fail("axi_bvalid with no write outstanding");
      if (axi_rvalid === 1'b1 && axi_rresp !== OKAY && axi_rresp !== SLVERR)
        fail($sformatf("axi_rresp %b", axi_rresp));
      if (axi_bvalid === 1'b1 && axi_bresp !== OKAY && axi_bresp !== SLVERR)
        fail($sformatf("axi_bresp %b", axi_bresp));
      if (axi_rvalid === 1'b1 && axi_rresp === SLVERR && axi_rdata !== 0)
        fail($sformatf("SLVERR read with data %08x", axi_rdata));
      if (state != READY_NORMAL) begin
        r_stall = 0;
        b_stall = 0;
      end
      if (r_stall && (axi_rvalid !== 1'b1 || axi_rdata !== r_stall_data || axi_rresp !== r_stall_response))
        fail("read response changed before it was taken");
      if (b_stall && (axi_bvalid !== 1'b1 || axi_bresp !== b_stall_response))
        fail("write response changed before it was taken");
      r_stall = axi_rvalid === 1'b1 && !axi_rready;
      r_stall_data = axi_rdata;
      r_stall_response = axi_rresp;
      b_stall = axi_bvalid === 1'b1 && !axi_bready;
      b_stall_response = axi_bresp;

      // channel contents after this cycle's closing edge
      if (axi_arvalid && axi_arready === 1'b1)
        read_held = 1;
      if (axi_rvalid === 1'b1 && axi_rready)
        read_held = 0;
      if (axi_awvalid && axi_awready === 1'b1)
        address_held = 1;
      if (axi_wvalid && axi_wready === 1'b1)
        data_held = 1;
      if (axi_bvalid === 1'b1 && axi_bready) begin
        address_held = 0;
        data_held = 0;
      end
    end
  end

  // AXI outputs change only at the parent's 600 MHz rising edges (the even edges of clk).
  bit edge_check_on = 0;

  always @(axi_awready or axi_wready or axi_arready or axi_bvalid or axi_bresp or axi_rvalid or axi_rdata
           or axi_rresp) begin
    if (edge_check_on && !($realtime == edge_time && cycle[0] == 1'b0))
      fail($sformatf("an AXI output changed at %0t, not at a 600 MHz edge of the parent", $realtime));
  end
