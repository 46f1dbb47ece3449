// Gather read latency of every bank, from read issue to the output-side register
module gather_latency_tb;
  import fru_pkg::*;

  parameter int BANKS = 12;

  localparam int PAIRS = BANKS / 2;
  localparam int BOUND = 8;

  logic                 clk = 1'b0;
  logic                 reset_n = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 write_valid = 1'b0;
  logic [CELL_BITS-1:0] write_cell = '0;
  logic                 write_word = 1'b0;
  logic [255:0]         write_data = '0;
  logic                 write_ready;
  logic                 read_valid = 1'b0;
  logic [CELL_BITS-1:0] read_cell = '0;
  logic                 read_data_valid;
  logic [511:0]         read_data;

  fru_crossbar #(.BANKS(BANKS)) dut (.*);

  always #5 clk = ~clk;

  int latency [BANKS];
  int failures = 0;

  function automatic logic [255:0] pattern(int bank, int address);
    return {8{bank[15:0], address[15:0]}};
  endfunction

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;

    // Two cells per pair, at the lowest and highest address
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int word = 0; word < 2; word++) begin
          automatic int address = slot * 255;
          automatic int bank = word == 0 ? pair : pair + PAIRS;
          @(negedge clk);
          write_valid = 1'b1;
          write_cell = CELL_BITS'(pair * 256 + address);
          write_word = word[0];
          write_data = pattern(bank, address);
        end
      end
    end
    @(negedge clk);
    write_valid = 1'b0;
    repeat (4) @(negedge clk);

    // One read at a time; each bank's word is timed on its own. The read is
    // issued in cycle 0, and the first edge after it ends cycle 0.
    for (int bank = 0; bank < BANKS; bank++) begin
      latency[bank] = 0;
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int slot = 0; slot < 2; slot++) begin
        automatic int address = slot * 255;
        automatic int north = -1;
        automatic int south = -1;
        @(negedge clk);
        read_valid = 1'b1;
        read_cell = CELL_BITS'(pair * 256 + address);
        @(negedge clk);
        read_valid = 1'b0;
        for (int cycle = 2; cycle <= BOUND + 4; cycle++) begin
          @(posedge clk);
          #1;
          if (read_data_valid && north < 0 && read_data[255:0] === pattern(pair, address)) begin
            north = cycle;
          end
          if (read_data_valid && south < 0 && read_data[511:256] === pattern(pair + PAIRS, address)) begin
            south = cycle;
          end
        end
        if (north < 0) north = BOUND + 5;
        if (south < 0) south = BOUND + 5;
        if (north > latency[pair]) latency[pair] = north;
        if (south > latency[pair + PAIRS]) latency[pair + PAIRS] = south;
      end
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      if (latency[bank] > BOUND) begin
        $display("bank %0d: no correct read data within %0d cycles", bank, BOUND);
        failures++;
      end else begin
        $display("bank %0d: %0d cycles", bank, latency[bank]);
      end
    end
    for (int bank = 1; bank < BANKS; bank++) begin
      if (latency[bank] != latency[0]) begin
        $display("FAIL: bank %0d takes %0d cycles and bank 0 takes %0d; every bank must be equal",
                 bank, latency[bank], latency[0]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("FIGURE gather_latency_cycles %0d", latency[0]);
      $display("gather latency: %0d banks within %0d cycles and equal", BANKS, BOUND);
    end else begin
      $display("FAIL: gather latency check failed");
    end
    $finish;
  end

endmodule
