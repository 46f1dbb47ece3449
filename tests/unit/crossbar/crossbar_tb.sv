// Random reads and writes against a model of the buffer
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
  logic                 write_held_valid;
  logic [2:0]           write_held_pair;
  logic                 read_valid = 1'b0;
  logic [CELL_BITS-1:0] read_cell = '0;
  logic                 read_data_valid;
  logic [511:0]         read_data;

  fru_crossbar #(.BANKS(BANKS)) dut (.*);

  always #5 clk = ~clk;

  logic [255:0] model [CELLS][2];
  int           cycle = 0;
  int           errors = 0;
  int           reads_checked = 0;
  int           writes_done = 0;
  int           write_waits = 0;

  // The word in the port register, as the bench expects it
  logic         held_valid = 1'b0;
  int           held_cell;
  logic         held_word;
  logic [255:0] held_data;

  typedef struct {
    int           issued;
    logic [511:0] data;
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

  // Checks at each rising edge, before the stimulus changes
  always @(posedge clk) begin
    if (reset_n) begin
      logic expect_ready;
      logic held_stays;
      held_stays = held_valid && read_valid && (read_cell[10:8] == 3'(held_cell >> 8));
      expect_ready = !held_stays;
      if (write_ready !== expect_ready) begin
        fail($sformatf("write_ready %b, expected %b", write_ready, expect_ready));
      end
      if (write_held_valid !== held_valid || (held_valid && write_held_pair !== 3'(held_cell >> 8))) begin
        fail("port register seen by the gather differs from the word held");
      end

      if (read_data_valid) begin
        if (pending.size() == 0) begin
          fail("read data without a read");
        end else begin
          automatic pending_t head = pending.pop_front();
          if (cycle - head.issued != GATHER_LATENCY) begin
            fail($sformatf("cell %0d returned after %0d cycles", head.address, cycle - head.issued));
          end
          if (read_data !== head.data) begin
            fail($sformatf("cell %0d data mismatch", head.address));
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
        entry.address = int'(read_cell);
        pending.push_back(entry);
      end
      // The held word reaches its bank when no read of its pair is in the
      // crossbar, and the writer's word then takes its place
      if (held_valid && !held_stays) begin
        model[held_cell][held_word] = held_data;
        writes_done++;
      end
      if (held_stays) begin
        write_waits++;
      end else begin
        held_valid = write_valid;
        held_cell = int'(write_cell);
        held_word = write_word;
        held_data = write_data;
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
      if (held_valid && $urandom_range(99) < 10) begin
        read_cell = CELL_BITS'(held_cell);
      end
    end
    @(negedge clk);
    write_valid = 1'b0;
    read_valid = 1'b0;
    repeat (8) @(negedge clk);
    if (held_valid) begin
      fail("a word is still held at the end");
    end

    if (pending.size() != 0) begin
      fail($sformatf("%0d reads outstanding at the end", pending.size()));
    end
    if (reads_checked < CYCLES / 2) begin
      fail($sformatf("only %0d reads checked", reads_checked));
    end
    $display("BANKS %0d: %0d reads checked, %0d writes, %0d write waits", BANKS, reads_checked,
             writes_done, write_waits);
    $display("crossbar BANKS=%0d: %0d passed, %0d failed", BANKS, errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
