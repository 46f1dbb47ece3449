// Register block testbench, with both reset pipes as the top connects them
`timescale 1ps / 1ps

module registers_tb;
  import fru_pkg::*;

  // Clocks from one root: axil_clk rises on every other clk rising edge
  logic clk;
  logic axil_clk;

  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #500;
      clk = 1'b1;
      axil_clk = 1'b1;
      #500;
      clk = 1'b0;
      #500;
      clk = 1'b1;
      axil_clk = 1'b0;
      #500;
      clk = 1'b0;
    end
  end

  // Device under test
  logic        rst_n;
  logic        s_axil_aresetn;
  logic [5:0]  core_resets;
  logic        core_reset_n;
  logic        core_ready;
  logic        axil_reset_n;
  logic        axil_ready;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  settings_t   settings;
  logic        scan_en;
  logic [3:0][COUNTERS-1:0] events;
  logic [CELL_BITS-1:0] cells_free;
  logic [9:0]  descriptors_free;
  logic [8:0]  contexts_live;

  fru_reset_pipe #(
    .COPIES (6)
  ) u_core_reset (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .reset_n     (core_resets),
    .ready       (core_ready)
  );

  assign core_reset_n = core_resets[0];

  fru_reset_pipe u_axil_reset (
    .clk         (axil_clk),
    .reset_pin_n (s_axil_aresetn),
    .reset_n     (axil_reset_n),
    .ready       (axil_ready)
  );

  fru_registers #(
    .RESET_COPIES (6)
  ) dut (
    .axil_clk         (axil_clk),
    .axil_reset_n     (axil_reset_n),
    .axil_ready       (axil_ready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .settings         (settings),
    .clk              (clk),
    .reset_n          (core_resets),
    .scan_en          (scan_en),
    .events           (events),
    .cells_free       (cells_free),
    .descriptors_free (descriptors_free),
    .contexts_live    (contexts_live)
  );

  // Expected values
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h46525531;
  localparam logic [31:0] CONTROL_RESET = 32'h00000001;
  localparam logic [31:0] TIMEOUT_RESET = 32'h000003E8;
  localparam logic [31:0] TICK_RESET = 32'h000F423F;
  localparam logic [31:0] LIMIT_RESET = 32'h00000040;

  // Results
  int passed;
  int failed;
  string test_name;

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s at %0t", test_name, what, $time);
    end
  endtask

  // Cycle counts and pin history
  int axil_cycle;
  int core_cycle;
  logic [7:0] axil_pin_history;
  logic [7:0] core_pin_history;

  initial begin
    axil_cycle = 0;
    core_cycle = 0;
    axil_pin_history = '0;
    core_pin_history = '0;
  end

  always @(posedge axil_clk) begin
    axil_cycle <= axil_cycle + 1;
    axil_pin_history <= {axil_pin_history[6:0], s_axil_aresetn};
  end

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    core_pin_history <= {core_pin_history[6:0], rst_n};
  end

  // Register-domain reset window
  // After the edge that samples the pin low, and until 3 cycles after the edge
  // that samples it high, no ready or valid may be high.
  logic axil_window;
  logic outputs_quiet;
  int   window_failures;

  assign axil_window = ~&axil_pin_history[3:0];
  assign outputs_quiet = ~(s_axil_awready | s_axil_wready | s_axil_arready | s_axil_bvalid | s_axil_rvalid);

  initial begin
    window_failures = 0;
  end

  always @(posedge axil_clk) begin
    #1400;
    if (axil_window && !outputs_quiet) begin
      window_failures++;
      if (window_failures < 5) begin
        $display("FAIL window: register port active inside its reset window at %0t", $time);
      end
    end
  end

  // Core events and the counter model
  logic        traffic;
  logic [COUNTERS-1:0] traffic_mask;
  logic [31:0] model [COUNTERS];
  logic [31:0] history [64][COUNTERS];

  function automatic logic [2:0] event_count(input logic [3:0][COUNTERS-1:0] vector, input int index);
    return 3'(vector[0][index]) + 3'(vector[1][index]) + 3'(vector[2][index]) + 3'(vector[3][index]);
  endfunction

  initial begin
    traffic = 1'b0;
    traffic_mask = '1;
    events = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      model[index] = '0;
    end
  end

  always @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!core_reset_n) begin
        model[index] = '0;
      end else begin
        model[index] = model[index] + 32'(event_count(events, index));
      end
      history[core_cycle % 64][index] = model[index];
    end
  end

  always @(negedge clk) begin
    if (traffic) begin
      for (int unit = 0; unit < 4; unit++) begin
        events[unit] = COUNTERS'({$urandom, $urandom}) & COUNTERS'({$urandom, $urandom}) & traffic_mask;
      end
    end else begin
      events = '0;
    end
  end

  // Register-port master
  // Every step starts 1.5 ns after a register clock edge, so a handshake seen
  // at a step happens on the next edge.
  task automatic step();
    @(posedge axil_clk);
    #1500;
  endtask

  task automatic steps(input int count);
    repeat (count) begin
      step();
    end
  endtask

  task automatic core_steps(input int count);
    repeat (count) begin
      @(posedge clk);
    end
    #250;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    logic address_done;
    logic data_done;
    logic address_fire;
    logic data_fire;
    int   waited;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    while (!(address_done && data_done) && waited < 100) begin
      address_fire = s_axil_awvalid & s_axil_awready;
      data_fire = s_axil_wvalid & s_axil_wready;
      step();
      waited++;
      if (address_fire) begin
        s_axil_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_fire) begin
        s_axil_wvalid = 1'b0;
        data_done = 1'b1;
      end
    end
    s_axil_bready = 1'b1;
    while (!s_axil_bvalid && waited < 100) begin
      step();
      waited++;
    end
    response = s_axil_bresp;
    step();
    s_axil_bready = 1'b0;
    if (waited >= 100) begin
      check(1'b0, $sformatf("write to %03h timed out", address));
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      response = 2'bxx;
    end
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (!s_axil_arready && waited < 100) begin
      step();
      waited++;
    end
    step();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (!s_axil_rvalid && waited < 100) begin
      step();
      waited++;
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    step();
    s_axil_rready = 1'b0;
    if (waited >= 100) begin
      check(1'b0, $sformatf("read of %03h timed out", address));
      s_axil_arvalid = 1'b0;
      data = 'x;
      response = 2'bxx;
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axil_read(address, data, response);
    check(data === expected, $sformatf("read %03h gave %08h, expected %08h", address, data, expected));
    check(response === expected_response, $sformatf("read %03h response %0d, expected %0d", address, response, expected_response));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected_response);
    logic [1:0] response;
    axil_write(address, data, strobe, response);
    check(response === expected_response, $sformatf("write %03h response %0d, expected %0d", address, response, expected_response));
  endtask

  task automatic expect_defaults();
    expect_read(12'h000, ID_VALUE, OKAY);
    expect_read(12'h004, CONTROL_RESET, OKAY);
    expect_read(12'h008, TIMEOUT_RESET, OKAY);
    expect_read(12'h00C, TICK_RESET, OKAY);
    expect_read(12'h010, LIMIT_RESET, OKAY);
    check(settings.enable === 1'b1 && settings.timeout === 12'd1000 && settings.tick_cycles === 24'd999999 && settings.fragment_limit === 7'd64, "settings port not at reset values");
  endtask

  // Core pin set on the shared clock edge (phase 0) or on the clk edge between
  // two register edges (phase 1)
  task automatic set_core_pin(input logic value, input int phase);
    if (phase == 0) begin
      rst_n = value;
    end else begin
      fork
        begin
          #1000;
          rst_n = value;
        end
      join_none
    end
  endtask

  // Resets at their minimum length
  task automatic reset_both();
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    steps(4);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    steps(4);
  endtask

  // Counter checks
  task automatic quiet_and_compare();
    logic [31:0] data;
    logic [1:0]  response;
    traffic = 1'b0;
    core_steps(4);
    for (int index = 0; index < COUNTERS; index++) begin
      axil_read(12'h100 + 12'(4 * index), data, response);
      check(data === model[index] && response === OKAY, $sformatf("counter %0d read %08h, model %08h", index, data, model[index]));
    end
  endtask

  // A read during traffic must return a value that the counter held on one
  // core edge between the address and the data.
  task automatic read_during_traffic(input int index);
    logic [31:0] data;
    logic [1:0]  response;
    int          first_cycle;
    int          last_cycle;
    logic        found;
    first_cycle = core_cycle;
    axil_read(12'h100 + 12'(4 * index), data, response);
    last_cycle = core_cycle;
    found = 1'b0;
    for (int cycle = first_cycle - 2; cycle <= last_cycle; cycle++) begin
      if (history[cycle % 64][index] === data) begin
        found = 1'b1;
      end
    end
    check(found && response === OKAY, $sformatf("counter %0d read %08h, not a value it held", index, data));
  endtask

  // Tests
  logic [31:0] data;
  logic [1:0]  response;
  int          edge_taken;

  initial begin
    passed = 0;
    failed = 0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_araddr = '0;
    cells_free = 11'd1536;
    descriptors_free = 10'd508;
    contexts_live = 9'd0;

    // Reset values
    test_name = "reset values";
    step();
    reset_both();
    expect_defaults();

    // Settings written whole and read back
    test_name = "settings";
    expect_write(12'h004, 32'h00000000, 4'hF, OKAY);
    expect_write(12'h008, 32'hFFFFFFFF, 4'hF, OKAY);
    expect_write(12'h00C, 32'h12345678, 4'hF, OKAY);
    expect_write(12'h010, 32'hFFFFFF85, 4'hF, OKAY);
    expect_read(12'h004, 32'h00000000, OKAY);
    expect_read(12'h008, 32'h00000FFF, OKAY);
    expect_read(12'h00C, 32'h00345678, OKAY);
    expect_read(12'h010, 32'h00000005, OKAY);
    check(settings.enable === 1'b0 && settings.timeout === 12'hFFF && settings.tick_cycles === 24'h345678 && settings.fragment_limit === 7'h05, "settings port");

    // Write strobes
    test_name = "strobes";
    expect_write(12'h00C, 32'hAABBCCDD, 4'b0010, OKAY);
    expect_read(12'h00C, 32'h0034CC78, OKAY);
    expect_write(12'h00C, 32'h11111111, 4'b0000, OKAY);
    expect_read(12'h00C, 32'h0034CC78, OKAY);
    expect_write(12'h00C, 32'h99EE0000, 4'b1100, OKAY);
    expect_read(12'h00C, 32'h00EECC78, OKAY);
    expect_write(12'h008, 32'h00000A00, 4'b0010, OKAY);
    expect_read(12'h008, 32'h00000AFF, OKAY);
    expect_write(12'h004, 32'h00000001, 4'b1110, OKAY);
    expect_read(12'h004, 32'h00000000, OKAY);
    expect_write(12'h004, 32'h00000001, 4'b0001, OKAY);
    expect_read(12'h004, 32'h00000001, OKAY);

    // Read-only registers take writes without effect
    test_name = "read-only";
    expect_write(12'h000, 32'h0, 4'hF, OKAY);
    expect_write(12'h014, 32'h0, 4'hF, OKAY);
    expect_write(12'h018, 32'h0, 4'hF, OKAY);
    expect_write(12'h01C, 32'h0, 4'hF, OKAY);
    expect_write(12'h100, 32'h12345678, 4'hF, OKAY);
    expect_write(12'h14C, 32'h12345678, 4'hF, OKAY);
    expect_read(12'h000, ID_VALUE, OKAY);
    expect_read(12'h100, 32'h0, OKAY);
    expect_read(12'h14C, 32'h0, OKAY);
    expect_read(12'h004, 32'h00000001, OKAY);
    expect_read(12'h00C, 32'h00EECC78, OKAY);

    // Unlisted addresses
    test_name = "unlisted";
    begin
      logic [11:0] unlisted [10];
      unlisted = '{12'h020, 12'h0FC, 12'h150, 12'h1FC, 12'h200, 12'hFFC, 12'h006, 12'h101, 12'h804, 12'h90C};
      foreach (unlisted[i]) begin
        expect_read(unlisted[i], 32'h0, SLVERR);
        expect_write(unlisted[i], 32'h0, 4'hF, SLVERR);
      end
    end
    expect_read(12'h004, 32'h00000001, OKAY);
    expect_read(12'h008, 32'h00000AFF, OKAY);
    expect_read(12'h00C, 32'h00EECC78, OKAY);
    expect_read(12'h010, 32'h00000005, OKAY);

    // Status registers
    test_name = "status";
    cells_free = 11'd1234;
    descriptors_free = 10'd321;
    contexts_live = 9'd256;
    core_steps(2);
    expect_read(12'h014, 32'd1234, OKAY);
    expect_read(12'h018, 32'd321, OKAY);
    expect_read(12'h01C, 32'd256, OKAY);

    // Address before data, data before address, and a slow response
    test_name = "channel order";
    s_axil_awaddr = 12'h010;
    s_axil_awvalid = 1'b1;
    check(s_axil_awready === 1'b1, "awready idle");
    step();
    s_axil_awvalid = 1'b0;
    steps(3);
    check(s_axil_bvalid === 1'b0, "bvalid before data");
    check(s_axil_awready === 1'b0, "awready while an address is held");
    s_axil_wdata = 32'h00000033;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    step();
    step();
    s_axil_wvalid = 1'b0;
    steps(4);
    check(s_axil_bvalid === 1'b1 && s_axil_bresp === OKAY, "bvalid held until bready");
    check(settings.fragment_limit === 7'h05, "write applied before its response was taken");
    s_axil_bready = 1'b1;
    step();
    s_axil_bready = 1'b0;
    check(s_axil_bvalid === 1'b0, "bvalid after bready");
    core_steps(2);
    check(settings.fragment_limit === 7'h33, "write applied after its response");
    s_axil_wdata = 32'h00000044;
    s_axil_wvalid = 1'b1;
    steps(2);
    s_axil_wvalid = 1'b0;
    steps(2);
    check(s_axil_bvalid === 1'b0, "bvalid before address");
    s_axil_awaddr = 12'h010;
    s_axil_awvalid = 1'b1;
    step();
    step();
    s_axil_awvalid = 1'b0;
    s_axil_bready = 1'b1;
    while (!s_axil_bvalid) begin
      step();
    end
    step();
    s_axil_bready = 1'b0;
    expect_read(12'h010, 32'h00000044, OKAY);
    s_axil_araddr = 12'h000;
    s_axil_arvalid = 1'b1;
    step();
    step();
    s_axil_arvalid = 1'b0;
    steps(3);
    check(s_axil_rvalid === 1'b1 && s_axil_rdata === ID_VALUE, "rvalid held until rready");
    check(s_axil_arready === 1'b0, "arready while a response waits");
    s_axil_rready = 1'b1;
    step();
    s_axil_rready = 1'b0;
    check(s_axil_rvalid === 1'b0, "rvalid after rready");

    // Write and read of one register together
    test_name = "ordering";
    fork
      expect_write(12'h010, 32'h00000011, 4'hF, OKAY);
      expect_read(12'h010, 32'h00000044, OKAY);
    join
    expect_read(12'h010, 32'h00000011, OKAY);
    s_axil_awaddr = 12'h010;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h00000022;
    s_axil_wvalid = 1'b1;
    step();
    step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (!s_axil_bvalid) begin
      step();
    end
    s_axil_bready = 1'b1;
    s_axil_araddr = 12'h010;
    s_axil_arvalid = 1'b1;
    check(s_axil_arready === 1'b1, "arready beside a pending response");
    step();
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (!s_axil_rvalid) begin
      step();
    end
    check(s_axil_rdata === 32'h00000011, "read taken with the response returned the new value");
    step();
    s_axil_rready = 1'b0;
    expect_read(12'h010, 32'h00000022, OKAY);

    // Counters, quiet and under traffic
    test_name = "counters";
    reset_both();
    expect_defaults();
    quiet_and_compare();
    traffic = 1'b1;
    core_steps(500);
    quiet_and_compare();
    traffic = 1'b1;
    for (int round = 0; round < 40; round++) begin
      read_during_traffic(round % COUNTERS);
    end
    quiet_and_compare();

    // Counter wrap
    // A forced value near the top makes every read cross a long carry chain.
    test_name = "wrap";
    force dut.g_counter[7].count = 32'hFFFFFF00;
    core_steps(1);
    release dut.g_counter[7].count;
    model[7] = 32'hFFFFFF00;
    traffic_mask = '0;
    traffic_mask[7] = 1'b1;
    traffic = 1'b1;
    for (int round = 0; round < 60; round++) begin
      read_during_traffic(7);
    end
    quiet_and_compare();
    check(model[7] < 32'h00001000, "counter 7 did not wrap");
    traffic_mask = '1;

    // Core reset alone, asserted and released in both phases of clk
    for (int phase = 0; phase < 2; phase++) begin
      test_name = $sformatf("core reset, phase %0d", phase);
      expect_write(12'h008, 32'h00000123, 4'hF, OKAY);
      traffic = 1'b1;
      core_steps(100 + phase);
      rst_n = 1'b0;
      core_steps(6);
      check(core_reset_n === 1'b0, "core not in reset");
      for (int index = 0; index < COUNTERS; index += 3) begin
        expect_read(12'h100 + 12'(4 * index), 32'h0, OKAY);
      end
      expect_write(12'h008, 32'h00000321, 4'hF, OKAY);
      expect_read(12'h008, 32'h00000321, OKAY);
      check(core_reset_n === 1'b0, "core left reset during the reads");
      rst_n = 1'b1;
      core_steps(30);
      check(settings.timeout === 12'h321, "settings changed by core reset");
      quiet_and_compare();
    end

    // Core reset at its minimum length while a read waits on the core register
    test_name = "core reset during read";
    traffic = 1'b1;
    core_steps(100);
    s_axil_araddr = 12'h104;
    s_axil_arvalid = 1'b1;
    rst_n = 1'b0;
    step();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    step();
    rst_n = 1'b1;
    while (!s_axil_rvalid) begin
      step();
    end
    check(s_axil_rresp === OKAY, "read during core reset");
    step();
    s_axil_rready = 1'b0;
    traffic = 1'b1;
    core_steps(20);
    quiet_and_compare();

    // Register reset alone, in the middle of a write and a read
    test_name = "register reset";
    traffic = 1'b1;
    s_axil_awaddr = 12'h004;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = 12'h000;
    s_axil_arvalid = 1'b1;
    step();
    step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    steps(2);
    check(s_axil_bvalid === 1'b1 && s_axil_rvalid === 1'b1, "responses pending before reset");
    s_axil_aresetn = 1'b0;
    step();
    check(outputs_quiet, "port active after the first edge in reset");
    steps(3);
    s_axil_aresetn = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    for (int cycle = 0; cycle < 4; cycle++) begin
      check(outputs_quiet, $sformatf("port active %0d steps after release", cycle));
      step();
    end
    check(s_axil_awready === 1'b1 && s_axil_wready === 1'b1 && s_axil_arready === 1'b1, "port not ready 3 cycles after release");
    steps(3);
    check(s_axil_bvalid === 1'b0 && s_axil_rvalid === 1'b0, "abandoned access answered");
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    expect_defaults();
    quiet_and_compare();

    // Access in the first cycle after each reset ends, both resets together
    for (int phase = 0; phase < 2; phase++) begin
      test_name = $sformatf("first access, phase %0d", phase);
      traffic = 1'b1;
      expect_write(12'h008, 32'h00000456, 4'hF, OKAY);
      s_axil_aresetn = 1'b0;
      set_core_pin(1'b0, phase);
      step();
      s_axil_awaddr = 12'h008;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = 32'h00000789;
      s_axil_wvalid = 1'b1;
      s_axil_araddr = 12'h108;
      s_axil_arvalid = 1'b1;
      steps(3);
      s_axil_aresetn = 1'b1;
      set_core_pin(1'b1, phase);
      edge_taken = -1;
      for (int cycle = 0; cycle < 8; cycle++) begin
        if (edge_taken < 0 && s_axil_awready && s_axil_wready && s_axil_arready) begin
          edge_taken = cycle;
        end
        step();
        if (edge_taken == cycle) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          s_axil_arvalid = 1'b0;
        end
      end
      check(edge_taken == 4, $sformatf("first access taken %0d steps after release", edge_taken));
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
      step();
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      expect_read(12'h008, 32'h00000789, OKAY);
      quiet_and_compare();
    end

    // Core reset in the first cycle after a register reset and the reverse
    test_name = "staggered resets";
    traffic = 1'b1;
    s_axil_aresetn = 1'b0;
    steps(4);
    s_axil_aresetn = 1'b1;
    steps(3);
    rst_n = 1'b0;
    expect_read(12'h000, ID_VALUE, OKAY);
    rst_n = 1'b1;
    expect_read(12'h004, CONTROL_RESET, OKAY);
    core_steps(20);
    quiet_and_compare();
    traffic = 1'b1;
    rst_n = 1'b0;
    core_steps(4);
    rst_n = 1'b1;
    core_steps(3);
    s_axil_aresetn = 1'b0;
    steps(4);
    s_axil_aresetn = 1'b1;
    steps(3);
    expect_defaults();
    quiet_and_compare();

    // Core reset in each core cycle of a counter read
    for (int offset = 0; offset < 8; offset++) begin
      test_name = $sformatf("core reset sweep %0d", offset);
      traffic = 1'b1;
      core_steps(30);
      step();
      fork
        read_during_traffic(offset % COUNTERS);
        begin
          repeat (offset) begin
            @(posedge clk);
          end
          #250;
          rst_n = 1'b0;
          repeat (4) begin
            @(posedge clk);
          end
          #250;
          rst_n = 1'b1;
        end
      join
      core_steps(10);
      quiet_and_compare();
    end

    // Register reset in each cycle of a write and a read
    // Edge offset + 1 samples the pin low. An access taken on or before that
    // edge gets no response after it, and one still waiting is taken on the
    // first edge after the window and answered.
    for (int offset = 0; offset < 7; offset++) begin
      logic address_fire;
      logic data_fire;
      logic read_fire;
      logic response_fire;
      logic data_response_fire;
      int   write_taken;
      int   read_taken;
      int   write_answered;
      int   read_answered;
      test_name = $sformatf("register reset sweep %0d", offset);
      traffic = 1'b1;
      write_taken = -1;
      read_taken = -1;
      write_answered = -1;
      read_answered = -1;
      s_axil_awaddr = 12'h008;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = 32'h00000ABC;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = 1'b1;
      s_axil_araddr = 12'h104;
      s_axil_arvalid = 1'b1;
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
      for (int cycle = 0; cycle < 20; cycle++) begin
        if (cycle == offset) begin
          s_axil_aresetn = 1'b0;
        end
        if (cycle == offset + 4) begin
          s_axil_aresetn = 1'b1;
        end
        address_fire = s_axil_awvalid & s_axil_awready;
        data_fire = s_axil_wvalid & s_axil_wready;
        read_fire = s_axil_arvalid & s_axil_arready;
        response_fire = s_axil_bvalid & s_axil_bready;
        data_response_fire = s_axil_rvalid & s_axil_rready;
        step();
        if (address_fire) begin
          s_axil_awvalid = 1'b0;
        end
        if (data_fire) begin
          s_axil_wvalid = 1'b0;
          write_taken = cycle + 1;
        end
        if (read_fire) begin
          s_axil_arvalid = 1'b0;
          read_taken = cycle + 1;
        end
        if (response_fire) begin
          check(write_answered < 0, "second write response");
          write_answered = cycle + 1;
        end
        if (data_response_fire) begin
          check(read_answered < 0, "second read response");
          read_answered = cycle + 1;
        end
      end
      check(write_taken >= 0 && read_taken >= 0, "access not taken");
      if (write_taken <= offset + 1 && write_answered > offset + 1) begin
        check(1'b0, "write taken before the reset answered after it");
      end
      if (read_taken <= offset + 1 && read_answered > offset + 1) begin
        check(1'b0, "read taken before the reset answered after it");
      end
      if (write_taken > offset + 1) begin
        check(write_taken == offset + 9 && write_answered > write_taken, "write after the reset window not answered");
      end
      if (read_taken > offset + 1) begin
        check(read_taken == offset + 9 && read_answered > read_taken, "read after the reset window not answered");
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      expect_read(12'h008, (write_taken > offset + 1) ? 32'h00000ABC : TIMEOUT_RESET, OKAY);
      expect_write(12'h008, 32'h00000DEF, 4'hF, OKAY);
      expect_read(12'h008, 32'h00000DEF, OKAY);
      quiet_and_compare();
    end

    // Scan shift keeps every counter clock running
    test_name = "scan clock";
    scan_en = 1'b1;
    core_steps(1);
    check(dut.g_counter[0].counter_clk === 1'b0 || dut.g_counter[0].counter_clk === 1'b1, "gated clock unknown");
    @(posedge clk);
    #10;
    check(dut.g_counter[11].counter_clk === 1'b1, "counter clock gated in scan shift");
    scan_en = 1'b0;
    core_steps(2);

    test_name = "window";
    check(window_failures == 0, $sformatf("%0d cycles active inside a reset window", window_failures));

    $display("registers: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "register block tests failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $fatal(1, "registers: timeout");
  end

endmodule
