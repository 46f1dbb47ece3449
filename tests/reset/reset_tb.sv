// Four-state reset check of the top: no control output unknown after reset
`timescale 1ps / 1ps

module reset_tb;

  localparam int CORE_HOLD = 4;
  localparam int AXIL_HOLD = 4;
  localparam int CYCLES_AFTER = 64;

  // Clocks from one root: s_axil_aclk rises on every other clk rising edge
  logic clk;
  logic s_axil_aclk;

  initial begin
    clk = 1'b0;
    s_axil_aclk = 1'b0;
    forever begin
      #500;
      clk = 1'b1;
      s_axil_aclk = 1'b1;
      #500;
      clk = 1'b0;
      #500;
      clk = 1'b1;
      s_axil_aclk = 1'b0;
      #500;
      clk = 1'b0;
    end
  end

  // Top
  logic         rst_n;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         s_axil_aresetn;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  fru u_fru (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Idle inputs
  // Data inputs stay unknown with +unknown_data, which also shows control
  // logic that looks at data without its valid.
  initial begin
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$test$plusargs("unknown_data")) begin
      s_axis_tdata = '0;
      s_axis_tkeep = '0;
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b0;
      s_axil_awaddr = '0;
      s_axil_wdata = '0;
      s_axil_wstrb = '0;
      s_axil_araddr = '0;
    end
  end

  // Resets held for their minimum length, then released
  int  core_edges;
  int  axil_edges;
  logic core_released;
  logic axil_released;

  initial begin
    core_edges = 0;
    axil_edges = 0;
    core_released = 1'b0;
    axil_released = 1'b0;
  end

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
    if (rst_n === 1'b1) begin
      core_released <= 1'b1;
    end
  end

  always @(posedge s_axil_aclk) begin
    axil_edges <= axil_edges + 1;
    if (s_axil_aresetn === 1'b1) begin
      axil_released <= 1'b1;
    end
  end

  initial begin
    repeat (CORE_HOLD) begin
      @(posedge clk);
    end
    #250;
    rst_n = 1'b1;
  end

  initial begin
    repeat (AXIL_HOLD) begin
      @(posedge s_axil_aclk);
    end
    #250;
    s_axil_aresetn = 1'b1;
  end

  // Checks, in the middle of every clk cycle from each domain's release on
  // Each output is reported at its first unknown cycle and counted after that.
  int failures;
  logic [8:0] reported;

  task automatic expect_known(input int index, input string name, input logic [7:0] value, input int width, input logic active, input logic core_domain);
    logic [7:0] mask;
    mask = 8'hFF >> (8 - width);
    if (active && ((^(value & mask)) === 1'bx)) begin
      failures++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        if (width == 1) begin
          $write("reset check: %s is %b at %0t ps, ", name, value[0], $time);
        end else begin
          $write("reset check: %s is %b at %0t ps, ", name, value, $time);
        end
        if (core_domain) begin
          $display("%0d clk cycles after rst_n was released", core_edges - CORE_HOLD);
        end else begin
          $display("%0d s_axil_aclk cycles after s_axil_aresetn was released", axil_edges - AXIL_HOLD);
        end
      end
    end
  endtask

  initial begin
    failures = 0;
    reported = '0;
    repeat (2 * AXIL_HOLD + CYCLES_AFTER) begin
      @(negedge clk);
      expect_known(0, "s_axis_tready", {7'd0, s_axis_tready}, 1, core_released, 1'b1);
      expect_known(1, "m_axis_tvalid", {7'd0, m_axis_tvalid}, 1, core_released, 1'b1);
      expect_known(2, "m_axis_tlast", {7'd0, m_axis_tlast}, 1, core_released && m_axis_tvalid !== 1'b0, 1'b1);
      expect_known(3, "scan_out", scan_out, 8, core_released, 1'b1);
      expect_known(4, "s_axil_awready", {7'd0, s_axil_awready}, 1, axil_released, 1'b0);
      expect_known(5, "s_axil_wready", {7'd0, s_axil_wready}, 1, axil_released, 1'b0);
      expect_known(6, "s_axil_bvalid", {7'd0, s_axil_bvalid}, 1, axil_released, 1'b0);
      expect_known(7, "s_axil_arready", {7'd0, s_axil_arready}, 1, axil_released, 1'b0);
      expect_known(8, "s_axil_rvalid", {7'd0, s_axil_rvalid}, 1, axil_released, 1'b0);
    end
    if (!core_released || !axil_released) begin
      $fatal(1, "reset check: FAIL, a reset was never released");
    end
    if (failures != 0) begin
      $fatal(1, "reset check: FAIL, %0d output cycles unknown after reset", failures);
    end
    $display("reset check: PASS, every control output known for %0d clk cycles after reset", CYCLES_AFTER);
    $finish;
  end

endmodule
