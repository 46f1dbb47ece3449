// Random test of the free lists: admission, pops, chain walks and releases of
// whole runs and of split pieces, against a model of which cells are in use
module tb_free_list;
  import fru_pkg::*;

  localparam int BANKS = 12;
  localparam int CELLS = BANKS * 128;

  logic                 clk = 1'b0;
  logic                 reset_n = 1'b0;
  logic                 scan_en = 1'b0;
  logic [11:0]          cells_available_list0;
  logic [11:0]          cells_available_list1;
  logic [11:0]          cells_available_fresh;
  logic                 reserve_valid = 1'b0;
  logic [1:0]           reserve_source = '0;
  logic [7:0]           reserve_cells = '0;
  logic                 pop_valid = 1'b0;
  logic [1:0]           pop_source = '0;
  logic                 pop_ready;
  logic [CELL_BITS-1:0] pop_cell;
  logic                 return_valid = 1'b0;
  logic [1:0]           return_source = '0;
  logic [7:0]           return_cells = '0;
  logic [2:0]           cells_spare;
  logic                 extra_valid = 1'b0;
  logic [1:0]           extra_source = '0;
  logic                 walk_valid = 1'b0;
  logic [CELL_BITS-1:0] walk_cell = '0;
  logic                 walk_ready;
  logic                 walk_result_valid;
  logic [CELL_BITS-1:0] walk_result_next;
  logic                 split_walk_valid = 1'b0;
  logic [CELL_BITS-1:0] split_walk_cell = '0;
  logic                 split_walk_ready;
  logic                 split_walk_result_valid;
  logic [CELL_BITS-1:0] split_walk_result_next;
  logic                 release_gather_valid = 1'b0;
  logic [CELL_BITS-1:0] release_gather_first = '0;
  logic [CELL_BITS-1:0] release_gather_last = '0;
  logic [7:0]           release_gather_cells = '0;
  logic                 release_gather_ready;
  logic                 release_insert_valid = 1'b0;
  logic [CELL_BITS-1:0] release_insert_first = '0;
  logic [CELL_BITS-1:0] release_insert_last = '0;
  logic                 release_insert_ready;
  logic [CELL_BITS-1:0] cells_free;

  fru_free_list #(.BANKS(BANKS)) dut (.*);

  always #1 clk = ~clk;

  // Model
  typedef int run_t [$];

  bit    in_use [CELLS];
  int    used_count = 0;
  int    errors = 0;
  int    cycle = 0;
  int    pops = 0;
  int    walks_checked = 0;
  int    releases = 0;
  int    longest_pop_wait = 0;
  longint deficit_sum = 0;
  int    deficit_max = 0;

  // Admitted runs waiting to be popped: source, cells reserved and cells
  // popped before the rest are returned
  int    job_source [$];
  int    job_cells [$];
  int    job_take [$];
  int    job_extra [$];
  int    extras = 0;
  int    extra_rate = 0;
  bit    extra_popped = 1'b0;
  int    returns = 0;
  int    return_rate = 0;
  int    popped_in_job = 0;
  run_t  current;
  int    pop_wait = 0;
  int    gather_offered = -1;
  int    insert_offered = -1;

  // Runs in use, and pieces queued for release
  run_t  runs [$];
  int    run_age [$];
  run_t  pieces [$];
  bit    piece_via_insert [$];

  // Walk checks: the run being walked and the expected results
  run_t  walking;
  int    walk_index = 0;
  bit    walk_for_split = 1'b0;
  int    expect_next [$];
  int    expect_cycle [$];
  int    expect_split [$];
  int    split_expect_cycle [$];

  // Knobs
  int    admit_rate = 40;
  int    max_cells = 6;
  int    hold_cycles = 40;
  int    walk_pressure = 0;
  int    walk_needed = 0;
  bit    ready_low_before = 1'b0;
  int    phase_pop_wait = 0;
  bit    admitting = 1'b1;

  task automatic fail(string what);
    errors++;
    if (errors < 12) $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  function automatic int available(int source);
    case (source)
      0: return int'(cells_available_list0);
      1: return int'(cells_available_list1);
      default: return int'(cells_available_fresh);
    endcase
  endfunction

  // Split a run into one to three contiguous pieces
  task automatic split_run(run_t run);
    int cut1;
    int cut2;
    run_t piece;
    cut1 = $urandom_range(run.size());
    cut2 = $urandom_range(run.size());
    if (cut1 > cut2) begin
      int swap = cut1;
      cut1 = cut2;
      cut2 = swap;
    end
    if ($urandom_range(99) < 50) begin
      cut1 = 0;
      cut2 = 0;
    end
    piece.delete();
    for (int i = 0; i < cut1; i++) piece.push_back(run[i]);
    if (piece.size() > 0) queue_piece(piece);
    piece.delete();
    for (int i = cut1; i < cut2; i++) piece.push_back(run[i]);
    if (piece.size() > 0) queue_piece(piece);
    piece.delete();
    for (int i = cut2; i < run.size(); i++) piece.push_back(run[i]);
    if (piece.size() > 0) queue_piece(piece);
  endtask

  task automatic queue_piece(run_t piece);
    int at = $urandom_range(pieces.size());
    pieces.insert(at, piece);
    piece_via_insert.insert(at, $urandom_range(99) < 30);
  endtask

  task automatic step();
    int source;
    int cells;
    bit popped;
    bit walked;
    bit split_walked;
    int release_gather_index;
    int release_insert_index;

    @(negedge clk);
    cycle++;
    reserve_valid = 1'b0;
    pop_valid = 1'b0;
    walk_valid = 1'b0;
    split_walk_valid = 1'b0;
    release_gather_valid = 1'b0;
    release_insert_valid = 1'b0;

    // Walk results due this cycle
    if (walk_result_valid) begin
      if (expect_next.size() == 0) fail("walk result not asked for");
      else begin
        if (int'(walk_result_next) != expect_next[0])
          fail($sformatf("walk gave %0d, expected %0d", walk_result_next, expect_next[0]));
        if (cycle - expect_cycle[0] != 2) fail($sformatf("walk took %0d cycles", cycle - expect_cycle[0]));
        void'(expect_next.pop_front());
        void'(expect_cycle.pop_front());
        walks_checked++;
      end
    end
    if (split_walk_result_valid) begin
      if (expect_split.size() == 0) fail("split walk result not asked for");
      else begin
        if (int'(split_walk_result_next) != expect_split[0])
          fail($sformatf("split walk gave %0d, expected %0d", split_walk_result_next, expect_split[0]));
        void'(expect_split.pop_front());
        void'(split_expect_cycle.pop_front());
        walks_checked++;
      end
    end

    deficit_sum += CELLS - used_count - int'(cells_free);
    if (CELLS - used_count - int'(cells_free) > deficit_max) deficit_max = CELLS - used_count - int'(cells_free);

    // Credits never exceed the cells really free
    if (int'(cells_free) > CELLS - used_count)
      fail($sformatf("cells_free %0d above %0d", cells_free, CELLS - used_count));

    // Admission
    if (admitting && $urandom_range(99) < admit_rate) begin
      source = $urandom_range(2);
      cells = $urandom_range(1, max_cells);
      if (available(source) >= cells) begin
        reserve_valid = 1'b1;
        reserve_source = 2'(source);
        reserve_cells = 8'(cells);
        job_source.push_back(source);
        job_cells.push_back(cells);
        job_take.push_back($urandom_range(99) < return_rate ? $urandom_range(0, cells - 1) : cells);
        job_extra.push_back(job_take[$] == cells && $urandom_range(99) < extra_rate ? $urandom_range(1, 12) : 0);
      end
    end

    // Cells popped past a reservation are reported a cycle after their pop
    extra_valid = extra_popped;
    extra_popped = 1'b0;
    for (int source = 0; source < 3; source++) begin
      if (available(source) > CELLS) fail($sformatf("source %0d counts %0d cells", source, available(source)));
    end

    // Pops of the oldest admitted run, and the return of its cells not taken
    popped = 1'b0;
    return_valid = 1'b0;
    if (job_source.size() > 0 && popped_in_job == job_take[0] && job_take[0] < job_cells[0]
        && $urandom_range(99) < 70) begin
      return_valid = 1'b1;
      return_source = 2'(job_source[0]);
      return_cells = 8'(job_cells[0] - job_take[0]);
      returns++;
      if (current.size() > 0) begin
        runs.push_back(current);
        run_age.push_back(cycle);
      end
      current.delete();
      popped_in_job = 0;
      void'(job_source.pop_front());
      void'(job_cells.pop_front());
      void'(job_take.pop_front());
      void'(job_extra.pop_front());
    end else if (job_source.size() > 0 && popped_in_job >= job_cells[0] && !cells_spare[job_source[0]]) begin
      // No spare cells: the run ends with the extra cells it has
      job_extra[0] = popped_in_job - job_cells[0];
      runs.push_back(current);
      run_age.push_back(cycle);
      current.delete();
      popped_in_job = 0;
      void'(job_source.pop_front());
      void'(job_cells.pop_front());
      void'(job_take.pop_front());
      void'(job_extra.pop_front());
    end else if (job_source.size() > 0 && popped_in_job < job_take[0] + job_extra[0] && $urandom_range(99) < 70) begin
      pop_valid = 1'b1;
      pop_source = 2'(job_source[0]);
      popped = 1'b1;
    end

    // Gather walk of a held run, one cell per cycle when pressed
    walked = 1'b0;
    split_walked = 1'b0;
    if (walking.size() == 0) begin
      for (int r = 0; r < runs.size(); r++) begin
        if (cycle - run_age[r] > hold_cycles) begin
          walking = runs[r];
          walk_for_split = $urandom_range(99) < 20;
          walk_index = 0;
          runs.delete(r);
          run_age.delete(r);
          break;
        end
      end
    end
    if (walking.size() > 1 && walk_index < walking.size() - 1) begin
      if (walk_for_split) begin
        split_walk_valid = 1'b1;
        split_walk_cell = CELL_BITS'(walking[walk_index]);
        split_walked = 1'b1;
      end else if ($urandom_range(99) < 50 + walk_pressure) begin
        // A walk that the egress needs now is offered whatever walk_ready
        // says, any other only while it is high
        if (walk_ready || $urandom_range(99) < walk_needed) begin
          walk_valid = 1'b1;
          walk_cell = CELL_BITS'(walking[walk_index]);
          walked = 1'b1;
        end
      end
    end

    // Releases. An offered piece stays offered until it is taken.
    release_gather_index = -1;
    release_insert_index = -1;
    for (int p = 0; p < pieces.size() && p < 4; p++) begin
      if (!piece_via_insert[p] && release_gather_index < 0) release_gather_index = p;
      if (piece_via_insert[p] && release_insert_index < 0) release_insert_index = p;
    end
    foreach (pieces[p]) begin
      if (pieces[p][0] == gather_offered) release_gather_index = p;
      if (pieces[p][0] == insert_offered) release_insert_index = p;
    end
    if (release_gather_index >= 0 && (pieces[release_gather_index][0] == gather_offered || $urandom_range(99) < 60)) begin
      release_gather_valid = 1'b1;
      release_gather_first = CELL_BITS'(pieces[release_gather_index][0]);
      release_gather_last = CELL_BITS'(pieces[release_gather_index][$]);
      // The gather counts some runs as it reads them, others not
      release_gather_cells = (pieces[release_gather_index][0] % 2 == 0 && pieces[release_gather_index].size() < 256)
                             ? 8'(pieces[release_gather_index].size()) : 8'd0;
    end
    if (release_insert_index >= 0 && (pieces[release_insert_index][0] == insert_offered || $urandom_range(99) < 60)) begin
      release_insert_valid = 1'b1;
      release_insert_first = CELL_BITS'(pieces[release_insert_index][0]);
      release_insert_last = CELL_BITS'(pieces[release_insert_index][$]);
    end

    #0.1;

    // Walks are held back for one cycle at most
    if (ready_low_before && !walk_ready) fail("walk_ready low two cycles in a row");
    ready_low_before = !walk_ready && !walk_valid;

    // Transfers at the coming edge
    if (popped) begin
      if (pop_ready) begin
        int c = int'(pop_cell);
        pop_wait = 0;
        if (c >= CELLS) fail($sformatf("popped cell %0d out of range", c));
        else if (in_use[c]) fail($sformatf("popped cell %0d already in use", c));
        else begin
          in_use[c] = 1'b1;
          used_count++;
        end
        pops++;
        current.push_back(c);
        if (popped_in_job >= job_cells[0]) begin
          extra_popped = 1'b1;
          extra_source = 2'(job_source[0]);
          extras++;
        end
        popped_in_job++;
        if (popped_in_job == job_cells[0] + job_extra[0]) begin
          runs.push_back(current);
          run_age.push_back(cycle);
          current.delete();
          popped_in_job = 0;
          void'(job_source.pop_front());
          void'(job_cells.pop_front());
          void'(job_take.pop_front());
          void'(job_extra.pop_front());
        end
      end else begin
        pop_wait++;
        if (pop_wait > longest_pop_wait) longest_pop_wait = pop_wait;
        if (pop_wait > phase_pop_wait) phase_pop_wait = pop_wait;
        if (pop_wait > 200) begin
          fail("pop never answered");
          pop_wait = 0;
        end
      end
    end
    if (walked) begin
      expect_next.push_back(walking[walk_index + 1]);
      expect_cycle.push_back(cycle);
      walk_index++;
    end
    if (split_walked && split_walk_ready) begin
      expect_split.push_back(walking[walk_index + 1]);
      split_expect_cycle.push_back(cycle);
      walk_index++;
    end
    gather_offered = release_gather_valid && !release_gather_ready ? int'(release_gather_first) : -1;
    insert_offered = release_insert_valid && !release_insert_ready ? int'(release_insert_first) : -1;
    if (release_insert_valid && release_insert_ready) begin
      release_piece(release_insert_index);
      if (release_gather_index > release_insert_index) release_gather_index--;
    end
    if (release_gather_valid && release_gather_ready) begin
      release_piece(release_gather_index);
    end
    if (release_gather_valid && release_insert_valid && release_gather_ready && release_insert_ready)
      fail("two releases in one cycle");

    // A walked run is cut into pieces only after this cycle's releases
    if (walking.size() > 0 && walk_index >= walking.size() - 1) begin
      split_run(walking);
      walking.delete();
    end
  endtask

  task automatic release_piece(int index);
    foreach (pieces[index][i]) begin
      if (!in_use[pieces[index][i]]) fail($sformatf("testbench released free cell %0d", pieces[index][i]));
      in_use[pieces[index][i]] = 1'b0;
      used_count--;
    end
    pieces.delete(index);
    piece_via_insert.delete(index);
    releases++;
  endtask

  task automatic drain(int limit);
    admitting = 1'b0;
    for (int i = 0; i < limit; i++) begin
      step();
      if (job_source.size() == 0 && runs.size() == 0 && walking.size() == 0 && pieces.size() == 0
          && expect_next.size() == 0 && expect_split.size() == 0) break;
    end
    admitting = 1'b1;
  endtask

  task automatic settle(string phase);
    $display("%s: longest pop wait %0d", phase, phase_pop_wait);
    phase_pop_wait = 0;
    admitting = 1'b0;
    repeat (4000) begin
      step();
      if (int'(cells_free) == CELLS - used_count) break;
    end
    // The source counts take a credit a cycle after cells_free
    repeat (2) step();
    if (int'(cells_free) != CELLS - used_count)
      fail($sformatf("%s: cells_free %0d, really free %0d", phase, cells_free, CELLS - used_count));
    if (job_source.size() == 0 && available(0) + available(1) + available(2) != CELLS - used_count)
      fail($sformatf("%s: %0d + %0d + %0d cells available, really free %0d", phase,
                     available(0), available(1), available(2), CELLS - used_count));
    admitting = 1'b1;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;

    // Short runs from every source, then long runs until the buffer is full
    repeat (6000) step();
    hold_cycles = 300;
    max_cells = 40;
    repeat (8000) step();
    drain(20000);
    settle("after long runs");

    // Gather walking every cycle while pops wait
    hold_cycles = 20;
    max_cells = 8;
    walk_pressure = 50;
    admit_rate = 80;
    repeat (10000) step();
    drain(20000);
    settle("after walk pressure");

    // The same, with a quarter of the walks needed by the egress at once
    walk_needed = 25;
    repeat (10000) step();
    drain(20000);
    settle("after needed walks");
    walk_needed = 0;

    // Runs that stop short and return the cells they did not pop
    return_rate = 30;
    hold_cycles = 60;
    max_cells = 30;
    walk_pressure = 0;
    admit_rate = 50;
    repeat (10000) step();
    drain(20000);
    settle("after returns");

    // Runs that take cells past their reservation while their source has
    // spare ones, with the buffer nearly full
    return_rate = 0;
    extra_rate = 40;
    hold_cycles = 400;
    max_cells = 30;
    admit_rate = 60;
    repeat (10000) step();
    drain(20000);
    settle("after extra cells");
    if (used_count != 0) fail($sformatf("%0d cells still in use", used_count));

    $display("pops %0d, walks %0d, releases %0d, returns %0d, extra cells %0d, longest pop wait %0d", pops, walks_checked,
             releases, returns, extras, longest_pop_wait);
    $display("cells free but not yet credited: mean %0d, most %0d", deficit_sum / cycle, deficit_max);
    if (errors == 0) begin
      $display("free list: 1 passed, 0 failed");
    end else begin
      $display("free list: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
