// Gather read latency of every bank, from read issue to the output-side register
module gather_latency_tb;
  import fru_pkg::*;

  parameter int BANKS = 8;

  localparam int PAIRS = BANKS / 2;
  localparam int BOUND = 8;
  localparam int WINDOW = 2 * BOUND;
  localparam int SLOTS = 3;
  localparam int READS = PAIRS * SLOTS;

  logic                 clk = 1'b0;
  logic                 reset_n = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 write_valid = 1'b0;
  logic [CELL_BITS-1:0] write_cell = '0;
  logic                 write_word = 1'b0;
  logic [255:0]         write_data = '0;
  logic                 write_ready;
  logic                 write_held_valid;
  logic [CELL_BITS-1:0] write_held_cell;
  logic [1:0]           write_parked_valid;
  logic [1:0][CELL_BITS-1:0] write_parked_cell;
  logic                 read_valid = 1'b0;
  logic [CELL_BITS-1:0] read_cell = '0;
  logic                 read_data_valid;
  logic [511:0]         read_data;

  fru_crossbar #(.BANKS(BANKS)) dut (.*);

  always #5 clk = ~clk;

  // Bank b of the north row holds word 0 of pair b's cells, its south
  // partner b + PAIRS word 1. A read is seen at the macro itself, so a bank
  // counts as measured only if its SRAM was read.
  logic [BANKS-1:0] bank_read;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_tap
    localparam int PAIR = bank % PAIRS;
    localparam int ROW = bank / PAIRS;

    assign bank_read[bank] = dut.g_channel[PAIR / 2].g_pair[PAIR % 2].g_bank[ROW].enable
                           & ~dut.g_channel[PAIR / 2].g_pair[PAIR % 2].g_bank[ROW].write;
  end

  int address_of [SLOTS] = '{0, 128, 255};
  int latency [BANKS];
  int measured [BANKS];
  int timed [BANKS];
  int failures = 0;
  int worst;
  int unmeasured;
  int skip_pair = -1;

  function automatic logic [255:0] pattern(int bank, int address);
    return {8{bank[15:0], address[15:0]}};
  endfunction

  function automatic logic [CELL_BITS-1:0] cell_of(int pair, int address);
    return CELL_BITS'(pair * 256 + address);
  endfunction

  // Edges from issue to each word of a cell, -1 for a word that never came
  task automatic record(int pair, int address, int north, int south);
    int arrival [2];
    arrival[0] = north;
    arrival[1] = south;
    for (int row = 0; row < 2; row++) begin
      automatic int bank = pair + row * PAIRS;
      if (arrival[row] < 0) begin
        $display("FAIL: bank %0d address %0d: no read data within %0d cycles", bank, address, WINDOW);
        failures++;
      end else begin
        timed[bank]++;
        if (arrival[row] > latency[bank]) begin
          latency[bank] = arrival[row];
        end
      end
    end
  endtask

  // Cycle 0 is the one in which read_valid is high, so the edge that ends it is edge 1
  task automatic isolated_read(int pair, int address);
    logic [BANKS-1:0] reached;
    logic [BANKS-1:0] expected;
    int north;
    int south;
    reached = '0;
    expected = '0;
    expected[pair] = 1'b1;
    expected[pair + PAIRS] = 1'b1;
    north = -1;
    south = -1;
    @(negedge clk);
    read_valid = 1'b1;
    read_cell = cell_of(pair, address);
    for (int edge_count = 1; edge_count <= WINDOW; edge_count++) begin
      @(posedge clk);
      #1;
      read_valid = 1'b0;
      reached = reached | bank_read;
      if (read_data_valid && north < 0 && read_data[255:0] === pattern(pair, address)) begin
        north = edge_count;
      end
      if (read_data_valid && south < 0 && read_data[511:256] === pattern(pair + PAIRS, address)) begin
        south = edge_count;
      end
    end
    if (reached != expected) begin
      $display("FAIL: cell 0x%03h read banks %b, expected %b", cell_of(pair, address), reached, expected);
      failures++;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (reached[bank] && expected[bank]) begin
        measured[bank]++;
      end
    end
    record(pair, address, north, south);
  endtask

  // One read every cycle, each cell once, across the pairs in turn
  task automatic streamed_reads();
    int north [READS];
    int south [READS];
    int pair_of [READS];
    int slot_of [READS];
    int count;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (pair != skip_pair) begin
          pair_of[count] = pair;
          slot_of[count] = slot;
          north[count] = -1;
          south[count] = -1;
          count++;
        end
      end
    end

    // Read i is issued in cycle i and seen after edge e, so it took e - i edges
    @(negedge clk);
    for (int edge_count = 1; edge_count <= count + WINDOW; edge_count++) begin
      read_valid = edge_count <= count;
      if (edge_count <= count) begin
        read_cell = cell_of(pair_of[edge_count - 1], address_of[slot_of[edge_count - 1]]);
      end
      @(posedge clk);
      #1;
      for (int read = 0; read < count && read < edge_count; read++) begin
        automatic int pair = pair_of[read];
        automatic int address = address_of[slot_of[read]];
        if (read_data_valid && north[read] < 0 && read_data[255:0] === pattern(pair, address)) begin
          north[read] = edge_count - read;
        end
        if (read_data_valid && south[read] < 0 && read_data[511:256] === pattern(pair + PAIRS, address)) begin
          south[read] = edge_count - read;
        end
      end
    end
    read_valid = 1'b0;
    for (int read = 0; read < count; read++) begin
      record(pair_of[read], address_of[slot_of[read]], north[read], south[read]);
    end
  endtask

  initial begin
    void'($value$plusargs("skip_pair=%d", skip_pair));
    if (skip_pair >= 0) begin
      $display("leaving out the cells of pair %0d (banks %0d and %0d)", skip_pair, skip_pair, skip_pair + PAIRS);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      latency[bank] = 0;
      measured[bank] = 0;
      timed[bank] = 0;
    end

    repeat (4) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;

    // Three cells per pair, at the lowest, a middle and the highest address
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int row = 0; row < 2; row++) begin
          @(negedge clk);
          write_valid = 1'b1;
          write_cell = cell_of(pair, address_of[slot]);
          write_word = row[0];
          write_data = pattern(pair + row * PAIRS, address_of[slot]);
        end
      end
    end
    @(negedge clk);
    write_valid = 1'b0;
    repeat (4) @(negedge clk);

    // One read at a time, then one every cycle
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (pair != skip_pair) begin
          isolated_read(pair, address_of[slot]);
        end
      end
    end
    repeat (4) @(negedge clk);
    streamed_reads();

    // A bank that was never read is a failure, as is one past the bound
    worst = 0;
    unmeasured = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (measured[bank] == 0) begin
        $display("FAIL: bank %0d was never read at its macro, so its latency is not measured", bank);
        failures++;
        unmeasured++;
      end else begin
        $display("- bank %0d: %0d reads timed (%0d of them alone, seen at the macro), at most %0d cycles",
                 bank, timed[bank], measured[bank], latency[bank]);
        $display("FIGURE gather_latency_bank%0d_cycles %0d", bank, latency[bank]);
        if (latency[bank] > worst) begin
          worst = latency[bank];
        end
        if (latency[bank] > BOUND) begin
          $display("FAIL: bank %0d takes %0d cycles, over the bound of %0d", bank, latency[bank], BOUND);
          failures++;
        end
      end
    end
    if (unmeasured == 0) begin
      $display("FIGURE gather_latency_max_cycles %0d", worst);
    end
    if (failures == 0) begin
      $display("gather latency: %0d banks measured, at most %0d cycles, bound %0d", BANKS, worst, BOUND);
    end else begin
      $display("FAIL: gather latency check failed, %0d failures", failures);
    end
    $finish;
  end

endmodule
