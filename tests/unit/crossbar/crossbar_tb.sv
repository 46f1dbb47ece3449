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
  logic [CELL_BITS-1:0] write_held_cell;
  logic [1:0]           write_parked_valid;
  logic [1:0][CELL_BITS-1:0] write_parked_cell;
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
  int           writes_taken = 0;
  int           write_waits = 0;
  int           parked_cycles = 0;
  int           park_age [2] = '{0, 0};
  int           park_free_age [2] = '{0, 0};
  int           park_age_most = 0;
  logic         give_way = 1'b0;

  // The word in the port register, as the bench expects it
  logic         held_valid = 1'b0;
  int           held_cell;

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

  function automatic logic [2:0] pair_of(logic [CELL_BITS-1:0] address);
    return address[10:8];
  endfunction

  // A cell whose word is still held or parked must not be read, since the
  // read would win its pair and return the old word
  function automatic logic word_on_way(logic [CELL_BITS-1:0] address);
    return (write_held_valid && write_held_cell == address)
        || (write_parked_valid[0] && write_parked_cell[0] == address)
        || (write_parked_valid[1] && write_parked_cell[1] == address);
  endfunction

  // Pairs that a reader giving way leaves alone
  function automatic logic pair_waited_for(logic [2:0] pair);
    return (write_held_valid && pair_of(write_held_cell) == pair)
        || (write_parked_valid[0] && pair_of(write_parked_cell[0]) == pair)
        || (write_parked_valid[1] && pair_of(write_parked_cell[1]) == pair);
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
      logic read_here [2];
      logic held_free;
      logic expect_ready;

      // Taken unless both places stay taken and the held word can't go either
      for (int k = 0; k < 2; k++) begin
        read_here[k] = read_valid && read_cell[10:8] == pair_of(write_parked_cell[k]);
      end
      held_free = !(read_valid && read_cell[10:8] == pair_of(write_held_cell))
               && !(write_parked_valid[0] && pair_of(write_held_cell) == pair_of(write_parked_cell[0]))
               && !(write_parked_valid[1] && pair_of(write_held_cell) == pair_of(write_parked_cell[1]));
      expect_ready = !write_held_valid || !(&write_parked_valid) || !read_here[0] || !read_here[1]
                  || held_free;
      if (write_ready !== expect_ready) begin
        fail($sformatf("write_ready %b, expected %b", write_ready, expect_ready));
      end
      if (give_way && !write_ready) begin
        fail("write refused while the reads give way");
      end
      if (write_held_valid !== held_valid || (held_valid && write_held_cell !== CELL_BITS'(held_cell))) begin
        fail("port register seen by the gather differs from the word taken");
      end

      // Parked words drain at once when the reads give way. A place can be
      // loaded again as it drains, which starts a new word's age.
      for (int k = 0; k < 2; k++) begin
        park_age[k] = write_parked_valid[k] ? park_age[k] + 1 : 0;
        park_free_age[k] = (write_parked_valid[k] && give_way) ? park_free_age[k] + 1 : 0;
        if (park_free_age[k] > 4) begin
          fail($sformatf("parked word %0d waits %0d cycles with its pair free", k, park_free_age[k]));
        end
        if (park_age[k] > park_age_most) begin
          park_age_most = park_age[k];
        end
        if (dut.park_load[k]) begin
          park_age[k] = 0;
          park_free_age[k] = 0;
        end
      end
      if (write_parked_valid != 2'b00) begin
        parked_cycles++;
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
            if (read_data[256*word +: 256] !== head.data[256*word +: 256]) begin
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

      // A read sees every word taken before it, since none of its cell's
      // words is on the way; later words go in order behind it
      if (read_valid) begin
        pending_t entry;
        if (word_on_way(read_cell)) begin
          fail($sformatf("bench read cell %0d with a word on the way", read_cell));
        end
        entry.issued = cycle;
        entry.data = {model[read_cell][1], model[read_cell][0]};
        entry.address = int'(read_cell);
        pending.push_back(entry);
      end
      if (write_valid && write_ready) begin
        model[write_cell][write_word] = write_data;
        writes_taken++;
      end else if (write_valid) begin
        write_waits++;
      end
      if (write_ready) begin
        held_valid = write_valid;
        held_cell = int'(write_cell);
      end
    end
    cycle++;
  end

  task automatic traffic(int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (!write_valid || write_ready) begin
        write_valid = ($urandom_range(99) < 75);
        write_cell = CELL_BITS'(random_cell());
        write_word = 1'($urandom);
        write_data = random_word();

        // Rewrites of a word on the way, to check that none overtakes
        if (write_held_valid && $urandom_range(99) < 15) begin
          write_cell = write_held_cell;
          write_word = dut.held_word;
        end else if (write_parked_valid[0] && $urandom_range(99) < 15) begin
          write_cell = write_parked_cell[0];
          write_word = dut.park_word[0];
        end
      end

      // Reads of the pairs that the writes want, in most cycles
      read_valid = ($urandom_range(99) < 90);
      read_cell = CELL_BITS'(random_cell());
      if (write_held_valid && $urandom_range(99) < 20) begin
        read_cell = CELL_BITS'(pair_of(write_held_cell) * 256 + $urandom_range(255));
      end
      if (give_way) begin
        for (int tries = 0; tries < 20 && pair_waited_for(pair_of(read_cell)); tries++) begin
          read_cell = CELL_BITS'(random_cell());
        end
        if (pair_waited_for(pair_of(read_cell))) begin
          read_valid = 1'b0;
        end
      end
      for (int tries = 0; tries < 20 && word_on_way(read_cell); tries++) begin
        read_cell = CELL_BITS'(random_cell());
      end
      if (word_on_way(read_cell)) begin
        read_valid = 1'b0;
      end
    end
  endtask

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

    // Reads that always win, then reads that give way to waiting words
    traffic(CYCLES);
    give_way = 1'b1;
    traffic(CYCLES / 4);
    give_way = 1'b0;

    @(negedge clk);
    write_valid = 1'b0;
    read_valid = 1'b0;
    repeat (8) @(negedge clk);
    if (write_held_valid || write_parked_valid != 2'b00) begin
      fail("a word is still held or parked at the end");
    end

    // Every word has landed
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
    if (parked_cycles < CYCLES / 100) begin
      fail($sformatf("words parked in only %0d cycles", parked_cycles));
    end
    $display("BANKS %0d: %0d reads checked, %0d writes, %0d write waits, parked in %0d cycles (longest %0d)",
             BANKS, reads_checked, writes_taken, write_waits, parked_cycles, park_age_most);
    $display("crossbar BANKS=%0d: %0d passed, %0d failed", BANKS, errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
