// Self-checking top-level testbench, driven by a case script from tests/cases
`timescale 1ns / 1ps

module fru_tb;

  // Script record opcodes, as in tests/gen/case.py
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_EXPECT = 8'h02;
  localparam logic [7:0] OP_WAIT = 8'h10;
  localparam logic [7:0] OP_WAIT_INGRESS = 8'h11;
  localparam logic [7:0] OP_WAIT_SENT = 8'h12;
  localparam logic [7:0] OP_CHECK = 8'h13;
  localparam logic [7:0] OP_LATENCY = 8'h14;
  localparam logic [7:0] OP_WRITE = 8'h20;
  localparam logic [7:0] OP_READ = 8'h21;
  localparam logic [7:0] OP_COUNTER = 8'h22;
  localparam logic [7:0] OP_COUNTERS = 8'h23;
  localparam logic [7:0] OP_POLL = 8'h24;
  localparam logic [7:0] OP_TREADY = 8'h30;
  localparam logic [7:0] OP_RESET_CORE = 8'h40;
  localparam logic [7:0] OP_RESET_AXIL = 8'h41;
  localparam logic [7:0] OP_ALIGN = 8'h42;
  localparam logic [7:0] OP_WAIT_AXI = 8'h43;
  localparam logic [7:0] OP_WINDOW_START = 8'h50;
  localparam logic [7:0] OP_WINDOW_END = 8'h51;
  localparam logic [7:0] OP_FIGURES = 8'h52;
  localparam logic [7:0] OP_MEASURE = 8'h53;
  localparam logic [7:0] OP_LIMIT = 8'h60;
  localparam logic [7:0] OP_SCENARIO = 8'h61;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam int RECORDS = 65536;
  localparam int COUNTERS = 20;
  localparam int MAX_ERRORS = 20;
  localparam int AXI_TIMEOUT = 64;

  // Counters that take a packet's final outcome, and those of the packets passed through
  localparam logic [COUNTERS-1:0] OUTCOME_MASK = 20'h07FFA;
  localparam logic [COUNTERS-1:0] PASS_MASK = 20'h00078;
  localparam int COUNTER_PASS_OUT = 19;
  localparam string COUNTER_NAME [COUNTERS] = '{
    "FRAGMENTS_IN", "INSERTED", "DATAGRAMS_OUT", "PASS_ROOM", "PASS_REFUSED",
    "PASS_UNSUPPORTED", "PASS_DISABLED", "DROP_NO_CELLS", "DROP_NO_DESC",
    "DROP_QUEUE_FULL", "DROP_LATE", "DROP_ERROR", "DROP_OVERFLOW",
    "DROP_LIMIT", "DUPLICATES", "TRIMMED", "DISCARD_OVERLAP",
    "DISCARD_INVALID", "TIMEOUTS", "PASS_OUT"
  };

  // Scenario of the train run that offers the shuffled train
  localparam int SHUFFLED_TRAIN_SCENARIO = 2;

  // Clocks
  real period_ns;
  logic clk;
  logic axil_clk;
  longint unsigned cycle;

  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      // Both edges in one step, so neither domain sees the other's update early
      axil_clk = ~axil_clk;
      clk = 1'b1;
    end
  end

  // Ports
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

  fru dut (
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
    .s_axil_aclk    (axil_clk),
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

  // Error reporting
  int errors = 0;
  string test;
  int scenario;

  // An egress gap doesn't stop the run, so the workload still prints its
  // figures; the run fails at its end all the same
  task automatic fail(input string text, input bit may_stop = 1'b1);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR %s: cycle %0d, scenario %0d: %s", test, cycle, scenario, text);
    end
    if (may_stop && errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endtask

  // Watchdog
  longint unsigned cycle_limit;
  logic checks_on;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle_limit != 0 && cycle > cycle_limit) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // Ingress driver: beats from the script, each after its idle gap, held until taken
  typedef struct packed {
    logic [15:0]  gap;
    logic         user;
    logic         last;
    logic [31:0]  keep;
    logic [255:0] data;
  } beat_t;

  beat_t ingress_queue[$];
  beat_t ingress_beat;
  logic ingress_have;
  logic [15:0] ingress_gap;
  logic ingress_abort;
  int packets_sent;
  logic measure_on;
  longint unsigned measure_bytes;
  longint unsigned measure_first;
  longint unsigned measure_last;
  logic measure_started;

  logic packet_open;
  longint unsigned last_beat_in;

  always @(posedge clk) begin
    if (ingress_abort) begin
      // The script flushed the queue at a core reset, so the packet in progress is lost
      if (packet_open) begin
        packets_sent++;
      end
      packet_open = 1'b0;
      ingress_have = 1'b0;
      ingress_abort <= 1'b0;
    end else if (s_axis_tvalid && s_axis_tready) begin
      if (measure_on) begin
        measure_bytes <= measure_bytes + longint'($countones(ingress_beat.keep));
        if (!measure_started) begin
          measure_first <= cycle;
          measure_started <= 1'b1;
        end
        measure_last <= cycle;
      end
      if (ingress_beat.last) begin
        packets_sent++;
        packet_open = 1'b0;
        last_beat_in = cycle;
      end
      ingress_have = 1'b0;
    end
    if (!ingress_have && ingress_queue.size() > 0) begin
      ingress_beat = ingress_queue.pop_front();
      ingress_have = 1'b1;
      ingress_gap = ingress_beat.gap;
      packet_open = 1'b1;
    end
    if (ingress_have && ingress_gap == 0) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= ingress_beat.data;
      s_axis_tkeep <= ingress_beat.keep;
      s_axis_tlast <= ingress_beat.last;
      s_axis_tuser <= ingress_beat.user;
    end else begin
      s_axis_tvalid <= 1'b0;
      if (ingress_have) begin
        ingress_gap = ingress_gap - 1;
      end
    end
  end

  // Egress ready
  logic [1:0] ready_mode;
  int ready_percent;

  always @(posedge clk) begin
    case (ready_mode)
      2'd0: m_axis_tready <= 1'b0;
      2'd1: m_axis_tready <= 1'b1;
      default: m_axis_tready <= ($urandom_range(99) < ready_percent);
    endcase
  end

  // Expected packets
  typedef struct packed {
    logic [31:0] first;
    logic [31:0] beats;
    logic [31:0] hash;
    logic [31:0] sequence_number;
    logic [7:0]  fragments;
    logic [1:0]  user;
    logic        optional_packet;
    logic        ordered;
    logic        gap_free;
    logic        used;
  } expected_t;

  logic [287:0] expected_beats[$];
  expected_t expected[$];
  int expected_first;
  int expected_count;
  logic [31:0] expected_hash;
  int ordered_next;
  int ordered_last;
  int required_left;
  longint unsigned last_start;

  function automatic logic [31:0] fold_beat(input logic [31:0] hash, input logic [287:0] beat);
    logic [31:0] value;
    value = {hash[26:0], hash[31:27]} ^ hash;
    for (int word = 0; word < 9; word++) begin
      value = value ^ beat[32*word +: 32];
      value = {value[30:0], value[31]} + 32'h9E37_79B9;
    end
    return value;
  endfunction

  // Egress monitor
  logic [287:0] received_beats[$];
  logic [31:0] received_hash;
  logic [1:0] received_user;
  int received_gaps;
  longint unsigned received_start;
  logic in_packet;
  longint unsigned egress_gaps;
  longint unsigned datagram_fragments;
  int datagrams_received;
  int packets_received;
  logic stall_seen;
  logic [255:0] stall_data;
  logic [31:0] stall_keep;
  logic [1:0] stall_user;
  logic stall_last;
  logic [255:0] kept_data;

  // The expected packet that shares the most leading beats, for the log
  task automatic show_nearest();
    int best;
    int best_beats;
    best = -1;
    best_beats = -1;
    for (int index = 0; index < expected.size(); index++) begin
      int same;
      same = 0;
      while (same < int'(expected[index].beats) && same < received_beats.size()
             && expected_beats[expected[index].first + same] == received_beats[same]) begin
        same++;
      end
      if (!expected[index].used && same > best_beats) begin
        best = index;
        best_beats = same;
      end
    end
    if (best >= 0 && errors <= MAX_ERRORS) begin
      $display("  nearest expected: %0d beats, tuser %b, first %0d beats equal",
               expected[best].beats, expected[best].user, best_beats);
      if (best_beats < int'(expected[best].beats) && best_beats < received_beats.size()) begin
        $display("  beat %0d expected %h", best_beats, expected_beats[expected[best].first + best_beats]);
        $display("  beat %0d received %h", best_beats, received_beats[best_beats]);
      end
    end
  endtask

  task automatic match_packet();
    int found;
    found = -1;
    for (int pass = 0; pass < 2 && found < 0; pass++) begin
      for (int index = 0; index < expected.size() && found < 0; index++) begin
        if (!expected[index].used && expected[index].optional_packet == (pass == 1)
            && expected[index].user == received_user
            && expected[index].beats == received_beats.size()
            && expected[index].hash == received_hash) begin
          logic same;
          same = 1'b1;
          for (int beat = 0; beat < received_beats.size(); beat++) begin
            if (expected_beats[expected[index].first + beat] != received_beats[beat]) begin
              same = 1'b0;
            end
          end
          if (same) begin
            found = index;
          end
        end
      end
    end
    packets_received++;
    if (found < 0) begin
      fail($sformatf("unexpected egress packet: %0d beats, tuser %b, first beat %h",
                     received_beats.size(), received_user, received_beats[0][255:0]));
      show_nearest();
      return;
    end
    expected[found].used = 1'b1;
    last_start = received_start;
    if (!expected[found].optional_packet) begin
      required_left--;
    end
    if (expected[found].ordered) begin
      if (int'(expected[found].sequence_number) < ordered_last) begin
        fail($sformatf("pass-through packet %0d left after packet %0d",
                       expected[found].sequence_number, ordered_last));
      end
      ordered_last = int'(expected[found].sequence_number);
    end
    if (received_gaps != 0 && expected[found].gap_free) begin
      fail($sformatf("%0d idle cycles inside a %0d-beat packet, tuser %b, first beat %h", received_gaps,
                     received_beats.size(), received_user, received_beats[0][255:0]), 1'b0);
    end
    if (received_user == 2'b00) begin
      datagrams_received++;
      datagram_fragments += longint'(expected[found].fragments);
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      // A core reset cuts the packet in progress
      received_beats.delete();
      in_packet <= 1'b0;
      stall_seen <= 1'b0;
    end else if (checks_on) begin
      if (stall_seen) begin
        if (!m_axis_tvalid || m_axis_tdata != stall_data || m_axis_tkeep != stall_keep
            || m_axis_tuser != stall_user || m_axis_tlast != stall_last) begin
          fail("egress changed while m_axis_tvalid was high and m_axis_tready low");
        end
      end
      stall_seen <= m_axis_tvalid && !m_axis_tready;
      stall_data <= m_axis_tdata;
      stall_keep <= m_axis_tkeep;
      stall_user <= m_axis_tuser;
      stall_last <= m_axis_tlast;
      if (in_packet && !m_axis_tvalid && m_axis_tready) begin
        egress_gaps <= egress_gaps + 1;
        received_gaps = received_gaps + 1;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (received_beats.size() == 0) begin
          received_hash = 32'h1234_5678;
          received_user = m_axis_tuser;
          received_gaps = 0;
          received_start = cycle;
        end else if (m_axis_tuser != received_user) begin
          fail("m_axis_tuser changed inside a packet");
        end
        // Bytes outside tkeep carry no data, so they are left out of the compare
        for (int lane = 0; lane < 32; lane++) begin
          kept_data[8*lane +: 8] = m_axis_tkeep[lane] ? m_axis_tdata[8*lane +: 8] : 8'h00;
        end
        received_hash = fold_beat(received_hash, {m_axis_tkeep, kept_data});
        received_beats.push_back({m_axis_tkeep, kept_data});
        in_packet <= !m_axis_tlast;
        if (m_axis_tlast) begin
          match_packet();
          received_beats.delete();
        end
      end
    end
  end

  // Reset behaviour at the ports
  logic [4:0] core_history;
  logic [3:0] axil_history;

  always @(posedge clk) begin
    if (checks_on) begin
      // Cycle 1 is the one that starts at the sampling edge, so ready may rise in the fourth
      if (s_axis_tready !== &core_history[3:0]) begin
        fail($sformatf("s_axis_tready %b with rst_n samples %b", s_axis_tready, core_history[3:0]));
      end
      if (!core_history[3] && !core_history[2] && m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid high while the core is in reset");
      end
    end
    core_history <= {core_history[3:0], rst_n};
  end

  always @(posedge axil_clk) begin
    if (checks_on && !(&axil_history[2:0])) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
        fail($sformatf("AXI4-Lite ready or valid high in register reset (aw %b w %b ar %b b %b r %b)",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
    end
    axil_history <= {axil_history[2:0], s_axil_aresetn};
  end

  // Register port master; a register reset abandons the access. Verilator
  // lets a process resumed by a clock edge update signals before the design's
  // flip-flops have sampled that edge, so every drive from a task waits a
  // tenth of a period after the edge.
  int axi_outstanding;
  longint unsigned response_cycle;
  longint unsigned read_address_cycle;

  task automatic settle_after_edge();
    #(period_ns / 10.0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [1:0] order, output logic [1:0] resp, output logic [1:0] status);
    logic address_done;
    logic data_done;
    logic response_done;
    int waited;
    status = 2'd0;
    resp = 2'b00;
    @(posedge axil_clk);
    if (!s_axil_aresetn) begin
      status = 2'd1;
      return;
    end
    settle_after_edge();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    // Order 1 sends the address two cycles ahead of the data, order 2 the data ahead
    s_axil_awvalid = order != 2'd2;
    s_axil_wvalid = order != 2'd1;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    waited = 0;
    while (!response_done) begin
      @(posedge axil_clk);
      if (!s_axil_aresetn) begin
        status = 2'd1;
      end else begin
        if (s_axil_awvalid && s_axil_awready) begin
          address_done = 1'b1;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          data_done = 1'b1;
        end
        if (s_axil_bvalid && s_axil_bready) begin
          response_done = 1'b1;
          resp = s_axil_bresp;
          response_cycle = cycle;
        end
      end
      waited++;
      if (waited > AXI_TIMEOUT && status == 2'd0) begin
        fail($sformatf("write of 0x%03h not completed (address %b, data %b)", address, address_done, data_done));
        status = 2'd2;
      end
      settle_after_edge();
      if (waited == 2) begin
        s_axil_awvalid = !address_done;
        s_axil_wvalid = !data_done;
      end
      if (address_done) begin
        s_axil_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axil_wvalid = 1'b0;
      end
      s_axil_bready = address_done && data_done && !response_done;
      if (status != 2'd0) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output logic [1:0] status);
    logic address_done;
    logic data_done;
    int waited;
    status = 2'd0;
    resp = 2'b00;
    data = '0;
    @(posedge axil_clk);
    if (!s_axil_aresetn) begin
      status = 2'd1;
      return;
    end
    settle_after_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!data_done) begin
      @(posedge axil_clk);
      if (!s_axil_aresetn) begin
        status = 2'd1;
      end else begin
        if (s_axil_arvalid && s_axil_arready) begin
          address_done = 1'b1;
          read_address_cycle = cycle;
        end
        if (s_axil_rvalid && s_axil_rready) begin
          data_done = 1'b1;
          data = s_axil_rdata;
          resp = s_axil_rresp;
        end
      end
      if (data_done && cycle - read_address_cycle != 4) begin
        fail($sformatf("read data of 0x%03h %0d core cycles after its address, not 2 register cycles",
                       address, cycle - read_address_cycle));
      end
      waited++;
      if (waited > AXI_TIMEOUT && status == 2'd0) begin
        fail($sformatf("read of 0x%03h not completed (address %b)", address, address_done));
        status = 2'd2;
      end
      settle_after_edge();
      if (address_done) begin
        s_axil_arvalid = 1'b0;
      end
      s_axil_rready = address_done && !data_done;
      if (status != 2'd0) begin
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        return;
      end
    end
  endtask

  // Script operations on the register port
  task automatic do_write(input logic [319:0] entry);
    logic [1:0] resp;
    logic [1:0] status;
    axi_write(entry[11:0], entry[63:32], entry[67:64], entry[134:133], resp, status);
    if (status == 2'd2) begin
      // already reported
    end else if (status == 2'd1) begin
      if (!entry[130]) begin
        fail($sformatf("write of 0x%03h abandoned", entry[11:0]));
      end
    end else if (resp !== entry[97:96]) begin
      fail($sformatf("write of 0x%03h: response %b, expected %b", entry[11:0], resp, entry[97:96]));
    end
    axi_outstanding--;
  endtask

  task automatic do_read(input logic [319:0] entry);
    logic [31:0] data;
    logic [31:0] mask;
    logic [1:0] resp;
    logic [1:0] status;
    response_cycle = 0;
    axi_read(entry[11:0], data, resp, status);
    mask = entry[95:64];
    if (entry[132] && status == 2'd0) begin
      // Against a write in flight: the new value only if its response came before the read address was taken
      if (response_cycle == 0 || response_cycle >= read_address_cycle) begin
        entry[63:32] = entry[191:160];
      end
      entry[129] = 1'b0;
    end
    if (status == 2'd2) begin
      // already reported
    end else if (status == 2'd1) begin
      if (!entry[130]) begin
        fail($sformatf("read of 0x%03h abandoned", entry[11:0]));
      end
    end else if (resp !== entry[97:96]) begin
      fail($sformatf("read of 0x%03h: response %b, expected %b", entry[11:0], resp, entry[97:96]));
    end else if ((data & mask) !== (entry[63:32] & mask)
                 && !(entry[129] && (data & mask) === (entry[191:160] & mask))) begin
      fail($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h", entry[11:0], data, entry[63:32] & mask));
    end
    axi_outstanding--;
  endtask

  // Counter expectations: value and mode (0 exact, 1 any, 2 at least)
  logic [31:0] counter_value[COUNTERS];
  logic [1:0] counter_mode[COUNTERS];
  logic [31:0] counter_read[COUNTERS];
  logic [31:0] counter_previous[COUNTERS];

  task automatic check_counters(input logic identity, input logic show);
    logic [1:0] resp;
    logic [1:0] status;
    longint unsigned outcomes;
    longint unsigned passed;
    for (int index = 0; index < COUNTERS; index++) begin
      axi_read(12'h100 + 12'(4 * index), counter_read[index], resp, status);
      if (status != 2'd0 || resp !== 2'b00) begin
        fail($sformatf("counter %0d read failed", index));
      end
    end
    outcomes = 0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (show && counter_read[index] != 0) begin
        $display("%s: counter %0d = %0d", test, index, counter_read[index]);
      end
      if (OUTCOME_MASK[index]) begin
        outcomes += longint'(counter_read[index]);
      end
      case (counter_mode[index])
        2'd0: if (counter_read[index] !== counter_value[index]) begin
          fail($sformatf("counter %0d is %0d, expected %0d", index, counter_read[index], counter_value[index]));
        end
        2'd2: if (counter_read[index] < counter_value[index]) begin
          fail($sformatf("counter %0d is %0d, expected at least %0d", index, counter_read[index], counter_value[index]));
        end
        default: ;
      endcase
    end
    if (identity && outcomes != longint'(counter_read[0])) begin
      fail($sformatf("FRAGMENTS_IN %0d but outcome counters add up to %0d", counter_read[0], outcomes));
    end
    // Every packet passed through has left once the block is idle
    passed = 0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (PASS_MASK[index]) begin
        passed += longint'(counter_read[index]);
      end
    end
    if (identity && passed != longint'(counter_read[COUNTER_PASS_OUT])) begin
      fail($sformatf("PASS_OUT %0d but the pass counters add up to %0d", counter_read[COUNTER_PASS_OUT], passed));
    end
  endtask

  // Workload figures; a run that stops early prints them too
  logic figures_armed;
  longint unsigned figures_offered;

  task automatic print_figures(input longint unsigned offered);
    real gbps;
    gbps = 0.0;
    if (measure_started) begin
      gbps = real'(measure_bytes) * 8.0 / (real'(measure_last - measure_first + 1) * period_ns);
    end
    $display("FIGURE ingress_gbps %0.2f", gbps);
    $display("FIGURE insert_interval_cycles %0.3f", insert_interval);
    $display("FIGURE egress_gaps %0d", egress_gaps);
    $display("FIGURE fragments_lost %0d", longint'(offered) - longint'(datagram_fragments));
    $display("FIGURE cycles %0d", cycle);
    figures_armed = 1'b0;
  endtask

  // Shuffled train: fragments offered in its scenario that left in no
  // reassembled datagram. The scenario leaves the outcome free, so this is a
  // figure and not a check.
  int scenario_packets;
  longint unsigned scenario_fragments;
  logic train_figure_printed;

  task automatic print_train_loss();
    longint offered;
    longint delivered;
    offered = longint'(packets_sent - scenario_packets);
    delivered = longint'(datagram_fragments - scenario_fragments);
    for (int index = 0; index < COUNTERS; index++) begin
      if (index == 0 || counter_mode[index] == 2'd1) begin
        $display("- %s: %s %0d, %0d in the shuffled train", test, COUNTER_NAME[index],
                 counter_read[index], counter_read[index] - counter_previous[index]);
      end
    end
    $display("- %s: shuffled train %0d fragments offered, %0d delivered in reassembled datagrams",
             test, offered, delivered);
    $display("FIGURE shuffled_train_lost %0d", offered - delivered);
    train_figure_printed = 1'b1;
  endtask

  // Expected packets arrive until every required one has matched
  task automatic check_packets(input int timeout, input int quiet);
    int waited;
    waited = 0;
    while (required_left > 0 && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    repeat (quiet) @(posedge clk);
    if (required_left > 0) begin
      for (int index = 0; index < expected.size(); index++) begin
        if (!expected[index].used && !expected[index].optional_packet) begin
          fail($sformatf("missing egress packet: %0d beats, tuser %b, first beat %h",
                         expected[index].beats, expected[index].user,
                         expected_beats[expected[index].first][255:0]));
        end
      end
      // Later checks would only wait for the same packets, so stop here
      if (figures_armed) begin
        print_figures(figures_offered);
      end
      $display("BENCH FAIL: %0d errors, egress packets missing", errors);
      $finish;
    end
    expected.delete();
    expected_beats.delete();
    required_left = 0;
  endtask

  // Script
  logic [319:0] script[RECORDS];
  string case_file;
  longint unsigned window_cycle;
  logic [31:0] window_count;
  real insert_interval;

  task automatic load_expected(input logic [319:0] entry);
    expected_t record;
    if (expected_count == 0) begin
      expected_first = expected_beats.size();
      expected_hash = 32'h1234_5678;
    end
    expected_beats.push_back(entry[287:0]);
    expected_hash = fold_beat(expected_hash, entry[287:0]);
    expected_count++;
    if (entry[288]) begin
      record.first = expected_first;
      record.beats = expected_count;
      record.hash = expected_hash;
      record.user = entry[290:289];
      record.optional_packet = entry[291];
      record.ordered = entry[292];
      record.gap_free = entry[293];
      record.fragments = entry[301:294];
      record.used = 1'b0;
      record.sequence_number = 0;
      if (entry[292]) begin
        record.sequence_number = ordered_next;
        ordered_next++;
      end
      expected.push_back(record);
      if (!entry[291]) begin
        required_left++;
      end
      expected_count = 0;
    end
  endtask

  task automatic flush_ingress();
    foreach (ingress_queue[index]) begin
      if (ingress_queue[index].last) begin
        packets_sent++;
      end
    end
    ingress_queue.delete();
    ingress_abort = 1'b1;
  endtask

  task automatic run_script();
    int pc;
    logic [319:0] entry;
    logic [7:0] op;
    int waited;
    logic [1:0] resp;
    logic [1:0] status;
    logic [31:0] value;
    pc = 0;
    forever begin
      entry = script[pc];
      op = entry[319:312];
      pc++;
      case (op)
        OP_BEAT: begin
          beat_t beat;
          beat.data = entry[255:0];
          beat.keep = entry[287:256];
          beat.last = entry[288];
          beat.user = entry[289];
          beat.gap = entry[305:290];
          ingress_queue.push_back(beat);
        end
        OP_EXPECT: load_expected(entry);
        OP_WAIT: repeat (int'(entry[31:0])) @(posedge clk);
        OP_WAIT_INGRESS: begin
          waited = 0;
          while ((ingress_queue.size() > 0 || ingress_have) && waited < int'(entry[31:0])) begin
            @(posedge clk);
            waited++;
          end
          if (ingress_queue.size() > 0 || ingress_have) begin
            fail("ingress did not take every beat");
          end
        end
        OP_WAIT_SENT: begin
          while (packets_sent < int'(entry[31:0])) @(posedge clk);
        end
        OP_CHECK: check_packets(int'(entry[31:0]), int'(entry[63:32]));
        OP_LATENCY: begin
          // The expected packets, the last of them started at most the given
          // cycles after the last beat in
          check_packets(int'(entry[31:0]), 0);
          $display("- %s: scenario %0d: last packet started %0d cycles after the last beat in",
                   test, scenario, last_start - last_beat_in);
          if (last_start - last_beat_in > longint'(entry[63:32])) begin
            fail($sformatf("last packet started %0d cycles after the last beat in, expected %0d at most",
                           last_start - last_beat_in, entry[63:32]));
          end
        end
        OP_WRITE: begin
          while (axi_outstanding > 0) @(posedge clk);
          axi_outstanding++;
          if (entry[128]) begin
            fork
              automatic logic [319:0] copy = entry;
              do_write(copy);
            join_none
          end else begin
            do_write(entry);
            @(posedge clk);
          end
        end
        OP_READ: begin
          while (axi_outstanding > 0 && !entry[131]) @(posedge clk);
          axi_outstanding++;
          if (entry[128]) begin
            fork
              automatic logic [319:0] copy = entry;
              do_read(copy);
            join_none
          end else begin
            do_read(entry);
            @(posedge clk);
          end
        end
        OP_POLL: begin
          // Read until the value shows up, every 256 cycles, for at most the given cycles
          longint unsigned start;
          start = cycle;
          while (axi_outstanding > 0) @(posedge clk);
          do begin
            axi_read(entry[11:0], value, resp, status);
            if ((value & entry[95:64]) == (entry[63:32] & entry[95:64])) begin
              break;
            end
            repeat (256) @(posedge clk);
          end while (cycle - start < longint'(entry[127:96]));
          if ((value & entry[95:64]) != (entry[63:32] & entry[95:64])) begin
            fail($sformatf("0x%03h still 0x%08h after %0d cycles, expected 0x%08h",
                           entry[11:0], value, cycle - start, entry[63:32]));
          end
        end
        OP_WAIT_AXI: begin
          while (axi_outstanding > 0) @(posedge clk);
        end
        OP_COUNTER: begin
          counter_value[entry[4:0]] = entry[63:32];
          counter_mode[entry[4:0]] = entry[65:64];
        end
        OP_COUNTERS: begin
          while (axi_outstanding > 0) @(posedge clk);
          check_counters(entry[0], entry[1]);
          if (test == "train" && scenario == SHUFFLED_TRAIN_SCENARIO) begin
            print_train_loss();
          end
          counter_previous = counter_read;
          @(posedge clk);
        end
        OP_TREADY: begin
          ready_mode <= entry[1:0];
          ready_percent = int'(entry[63:32]);
        end
        OP_RESET_CORE: begin
          settle_after_edge();
          flush_ingress();
          rst_n = 1'b0;
          fork
            automatic int length = int'(entry[31:0]);
            begin
              repeat (length) @(posedge clk);
              settle_after_edge();
              rst_n = 1'b1;
            end
          join_none
          @(posedge clk);
        end
        OP_RESET_AXIL: begin
          settle_after_edge();
          s_axil_aresetn = 1'b0;
          fork
            automatic int length = int'(entry[31:0]);
            begin
              repeat (length) @(posedge clk);
              settle_after_edge();
              s_axil_aresetn = 1'b1;
            end
          join_none
        end
        OP_ALIGN: begin
          do @(posedge clk); while (!axil_clk);
          repeat (int'(entry[31:0])) @(posedge clk);
        end
        OP_MEASURE: measure_on <= entry[0];
        OP_WINDOW_START: begin
          axi_read(12'h104, window_count, resp, status);
          window_cycle = cycle;
          @(posedge clk);
        end
        OP_WINDOW_END: begin
          axi_read(12'h104, value, resp, status);
          if (value == window_count) begin
            fail("INSERTED did not move in the window");
            insert_interval = 1.0e9;
          end else begin
            insert_interval = real'(cycle - window_cycle) / real'(value - window_count);
          end
          figures_armed = 1'b1;
          figures_offered = longint'(entry[31:0]);
          @(posedge clk);
        end
        OP_FIGURES: print_figures(longint'(entry[31:0]));
        OP_LIMIT: cycle_limit = longint'(entry[31:0]);
        OP_SCENARIO: begin
          scenario = int'(entry[31:0]);
          scenario_packets = packets_sent;
          scenario_fragments = datagram_fragments;
          $display("%s: scenario %0d at cycle %0d", test, scenario, cycle);
        end
        OP_END: return;
        default: begin
          fail($sformatf("bad script record %0d (op %02h)", pc - 1, op));
          return;
        end
      endcase
    end
  endtask

  // Main
  // Bench state and both resets asserted, ahead of each test of the run
  task automatic prepare();
    scenario = 0;
    cycle = 0;
    cycle_limit = 0;
    checks_on = 1'b0;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    ready_mode = 2'd1;
    ready_percent = 100;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ingress_have = 1'b0;
    ingress_gap = '0;
    ingress_abort = 1'b0;
    ingress_beat = '0;
    packet_open = 1'b0;
    last_beat_in = 0;
    packets_sent = 0;
    measure_on = 1'b0;
    measure_bytes = 0;
    measure_first = 0;
    measure_last = 0;
    measure_started = 1'b0;
    expected_first = 0;
    expected_count = 0;
    expected_hash = '0;
    ordered_next = 0;
    ordered_last = -1;
    last_start = 0;
    required_left = 0;
    received_hash = '0;
    received_user = '0;
    received_gaps = 0;
    received_start = 0;
    in_packet = 1'b0;
    egress_gaps = 0;
    datagram_fragments = 0;
    datagrams_received = 0;
    packets_received = 0;
    stall_seen = 1'b0;
    stall_data = '0;
    stall_keep = '0;
    stall_user = '0;
    stall_last = 1'b0;
    core_history = '0;
    axil_history = '0;
    axi_outstanding = 0;
    window_cycle = 0;
    window_count = '0;
    insert_interval = 0.0;
    figures_armed = 1'b0;
    figures_offered = 0;
    scenario_packets = 0;
    scenario_fragments = 0;
    train_figure_printed = 1'b0;
    for (int index = 0; index < COUNTERS; index++) begin
      counter_value[index] = '0;
      counter_mode[index] = 2'd1;
      counter_previous[index] = '0;
    end
    for (int index = 0; index < RECORDS; index++) begin
      script[index] = '0;
    end
  endtask

  // A run names one test, or several separated by commas, which then run one
  // after another, each from both resets
  initial begin
    string tests;
    string names [$];
    int start;

    if (!$value$plusargs("test=%s", tests)) begin
      tests = "ordered";
    end
    start = 0;
    for (int index = 0; index <= tests.len(); index++) begin
      if (index == tests.len() || tests[index] == ",") begin
        names.push_back(tests.substr(start, index - 1));
        start = index + 1;
      end
    end

    for (int name = 0; name < names.size(); name++) begin
      test = names[name];
      if (name > 0) begin
        settle_after_edge();
      end
      prepare();
      case_file = {"tests/cases/", test, ".hex"};
      $readmemh(case_file, script);
      if (script[0][319:312] != OP_LIMIT) begin
        $display("BENCH FAIL: no case file %s", case_file);
        errors++;
        break;
      end

      // Port checks start once the reset pipelines are full
      repeat (8) @(posedge clk);
      settle_after_edge();
      cycle = 0;
      checks_on = 1'b1;
      repeat (8) @(posedge clk);
      settle_after_edge();
      rst_n = 1'b1;
      s_axil_aresetn = 1'b1;
      repeat (8) @(posedge clk);

      run_script();

      repeat (4) @(posedge clk);
      if (test == "train" && !train_figure_printed) begin
        fail($sformatf("no counter check in scenario %0d for the shuffled train figure", SHUFFLED_TRAIN_SCENARIO));
      end
      $display("%s: %0d packets out, %0d datagrams, %0d egress gaps, %0d cycles",
               test, packets_received, datagrams_received, egress_gaps, cycle);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
