// Random reads and writes against a model of the buffer. A write that loses
// its pair to a read may land some cycles after it is taken, so a read checks
// only the words that were last written at least 16 cycles before it, and a
// final sweep reads every cell.
module crossbar_tb;
  import fru_pkg::*;

  parameter int BANKS = 12;
  parameter int CYCLES = 20000;

  localparam int CELLS = BANKS * 128;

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

  logic [255:0] model [CELLS][2];
  int           written_at [CELLS][2];
  int           cycle = 0;
  int           errors = 0;
  int           reads_checked = 0;
  int           writes_done = 0;
  int           write_waits = 0;

  typedef struct {
    int           issued;
    logic [511:0] data;
    logic [1:0]   settled;
    int           address;
  } pending_t;

  pending_t pending [$];

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  function automatic int random_cell();
    int pair = $urandom_range(BANKS / 2 - 1);
    return pair * 256 + $urandom_range(255);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // Checks at each rising edge, before the stimulus changes. A write is
  // taken while a parking place is free or draining.
  always @(posedge clk) begin
    if (reset_n) begin
      if (write_valid && !write_ready && (!(dut.park_valid[0] && dut.park_valid[1])
          || !(read_valid && read_cell[10:8] == dut.park_cell[0][10:8])
          || !(read_valid && read_cell[10:8] == dut.park_cell[1][10:8]))) begin
        fail("write refused with a parking place free or draining");
      end

      if (read_data_valid) begin
        if (pending.size() == 0) begin
          fail("read data without a read");
        end else begin
          automatic pending_t head = pending.pop_front();
          if (cycle - head.issued != GATHER_LATENCY) begin
            fail($sformatf("cell %0d returned after %0d cycles", head.address, cycle - head.issued));
          end
          for (int word = 0; word < 2; word++) begin
            if (head.settled[word] && read_data[256*word +: 256] !== head.data[256*word +: 256]) begin
              fail($sformatf("cell %0d word %0d data mismatch", head.address, word));
            end
          end
          reads_checked++;
        end
      end
      foreach (pending[i]) begin
        if (cycle - pending[i].issued > GATHER_LATENCY) begin
          fail($sformatf("cell %0d never returned", pending[i].address));
          pending.delete(i);
          break;
        end
      end

      if (read_valid) begin
        pending_t entry;
        entry.issued = cycle;
        entry.data = {model[read_cell][1], model[read_cell][0]};
        entry.settled[0] = cycle - written_at[read_cell][0] >= 16;
        entry.settled[1] = cycle - written_at[read_cell][1] >= 16;
        entry.address = int'(read_cell);
        pending.push_back(entry);
      end
      if (write_valid && write_ready) begin
        model[write_cell][write_word] = write_data;
        written_at[write_cell][write_word] = cycle;
        writes_done++;
      end else if (write_valid) begin
        write_waits++;
      end
    end
    cycle++;
  end

  initial begin
    repeat (4) @(posedge clk);
    #1 reset_n = 1'b1;

    // Fill every word once so that reads see known data
    for (int number = 0; number < CELLS; number++) begin
      for (int word = 0; word < 2; word++) begin
        @(negedge clk);
        write_valid = 1'b1;
        write_cell = CELL_BITS'(number);
        write_word = word[0];
        write_data = random_word();
      end
    end
    @(negedge clk);
    write_valid = 1'b0;

    // Mixed traffic: reads in most cycles, writes held until taken
    for (int i = 0; i < CYCLES; i++) begin
      @(negedge clk);
      if (!write_valid || write_ready) begin
        write_valid = ($urandom_range(99) < 75);
        write_cell = CELL_BITS'(random_cell());
        write_word = 1'($urandom);
        write_data = random_word();
      end
      read_valid = ($urandom_range(99) < 90);
      read_cell = CELL_BITS'(random_cell());
      if (write_valid && $urandom_range(99) < 10) begin
        read_cell = write_cell;
      end
    end
    @(negedge clk);
    write_valid = 1'b0;
    read_valid = 1'b0;
    repeat (20) @(negedge clk);

    // Every write has landed
    for (int number = 0; number < CELLS; number++) begin
      @(negedge clk);
      read_valid = 1'b1;
      read_cell = CELL_BITS'(number);
    end
    @(negedge clk);
    read_valid = 1'b0;
    repeat (8) @(negedge clk);

    if (pending.size() != 0) begin
      fail($sformatf("%0d reads outstanding at the end", pending.size()));
    end
    if (reads_checked < CYCLES / 2 + CELLS) begin
      fail($sformatf("only %0d reads checked", reads_checked));
    end
    $display("BANKS %0d: %0d reads checked, %0d writes, %0d write waits", BANKS, reads_checked,
             writes_done, write_waits);
    $display("crossbar BANKS=%0d: %0d passed, %0d failed", BANKS, errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
