// Cell links, the two free lists threaded through them and the never-used cells.
// A list holds whole released runs, and the link word at the end of each run
// names the next run's first and last cell and its length, so a release is
// credited in full when it is appended. The gather gives a released run's
// length when its chain walk reached the run's last cell, and any other run
// is walked here before the append. Until a cell's link is first written it
// names the cell handed out after it, so never-used runs need no link writes.
module fru_free_list
  import fru_pkg::*;
#(
  parameter int BANKS = BANKS_DEFAULT
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Admission
  output logic [11:0]           cells_available_list0,
  output logic [11:0]           cells_available_list1,
  output logic [11:0]           cells_available_fresh,
  input  logic                  reserve_valid,
  input  logic [1:0]            reserve_source,
  input  logic [7:0]            reserve_cells,

  // Pops by the cell writer
  input  logic                  pop_valid,
  input  logic [1:0]            pop_source,
  output logic                  pop_ready,
  output logic [CELL_BITS-1:0]  pop_cell,

  // Reserved cells that the writer did not pop, from its registers
  input  logic                  return_valid,
  input  logic [1:0]            return_source,
  input  logic [7:0]            return_cells,

  // Cells popped past a reservation, a cycle after their pop
  output logic [2:0]            cells_spare,
  input  logic                  extra_valid,
  input  logic [1:0]            extra_source,

  // Chain walk of the gather (first claim on the link memory)
  input  logic                  walk_valid,
  input  logic [CELL_BITS-1:0]  walk_cell,
  output logic                  walk_ready,
  output logic                  walk_result_valid,
  output logic [CELL_BITS-1:0]  walk_result_next,

  // Chain walk of the insert engine at a split
  input  logic                  split_walk_valid,
  input  logic [CELL_BITS-1:0]  split_walk_cell,
  output logic                  split_walk_ready,
  output logic                  split_walk_result_valid,
  output logic [CELL_BITS-1:0]  split_walk_result_next,

  // Runs given back by the gather and by the insert engine
  input  logic                  release_gather_valid,
  input  logic [CELL_BITS-1:0]  release_gather_first,
  input  logic [CELL_BITS-1:0]  release_gather_last,
  input  logic [7:0]            release_gather_cells,
  output logic                  release_gather_ready,
  input  logic                  release_insert_valid,
  input  logic [CELL_BITS-1:0]  release_insert_first,
  input  logic [CELL_BITS-1:0]  release_insert_last,
  output logic                  release_insert_ready,

  output logic [CELL_BITS-1:0]  cells_free
);

  localparam int CELLS = BANKS * 128;
  localparam int PAIRS = BANKS / 2;
  localparam int PREFETCH = 4;

  // Link word. The run fields are read only at the end of a run in a list.
  typedef struct packed {
    logic [8:0]           unused;
    logic [7:0]           run_cells;
    logic [CELL_BITS-1:0] run_last;
    logic [CELL_BITS-1:0] next;
  } link_t;

  typedef enum logic [2:0] {
    TAG_NONE,
    TAG_WALK,
    TAG_SPLIT,
    TAG_CHASE0,
    TAG_CHASE1,
    TAG_COUNT
  } tag_t;

  // Never-used cells are handed out across the bank pairs in turn (pair 0
  // address 0, pair 1 address 0, and so on), so that a run and the datagram
  // built from it spread over every pair. In pair order a gather read of a
  // datagram would hold one pair for its whole length and stall the writer,
  // whose fresh cells then sit in the same pair.
  function automatic logic [CELL_BITS-1:0] fresh_after(input logic [CELL_BITS-1:0] earlier);
    if (earlier[10:8] == 3'(PAIRS - 1)) begin
      return {3'd0, earlier[7:0] + 8'd1};
    end
    return {earlier[10:8] + 3'd1, earlier[7:0]};
  endfunction

  // List state. The frontier is the newest cell pushed into the prefetch,
  // run_end the last cell of its run and run_left the cells between them.
  logic [CELL_BITS-1:0] prefetch [2][PREFETCH];
  logic [2:0]           prefetch_count [2];
  logic [CELL_BITS-1:0] frontier [2];
  logic [CELL_BITS-1:0] run_end [2];
  logic [7:0]           run_left [2];
  logic                 at_tail [2];
  logic [CELL_BITS-1:0] tail [2];
  logic                 chase_busy [2];
  logic                 chase_boundary [2];
  logic [11:0]          available [2];

  // A run appended while the chase waits at the tail, taken without a read
  logic                 next_valid [2];
  logic [CELL_BITS-1:0] next_first [2];
  logic [CELL_BITS-1:0] next_last [2];
  logic [7:0]           next_cells [2];

  // Never-used cells and the pass that links them
  logic [11:0]          fresh_available;
  logic [2:0]           fresh_pair;
  logic [7:0]           fresh_address;
  logic [CELL_BITS-1:0] fresh_following;

  // Link memory port, driven from flip-flops
  logic                 memory_enable;
  logic                 memory_write;
  logic [10:0]          memory_address;
  logic [38:0]          memory_write_data;
  logic [38:0]          memory_read_data;
  link_t                result_word;
  logic [CELL_BITS-1:0] result_next;
  tag_t                 tag_access;
  logic                 result_walk;
  logic                 result_split;
  logic [1:0]           result_chase;
  logic                 result_count;

  // A cell whose link was never written since reset links to the cell
  // handed out after it, which is what a never-used run needs, so the
  // memory needs no pass after reset. One flag per cell marks a written
  // link, and a read of an unwritten one takes the implied word instead.
  logic [CELLS-1:0]     link_written;
  logic                 access_written;
  logic [CELL_BITS-1:0] access_implied;
  link_t                implied_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_written <= '0;
    end else if (memory_enable && memory_write) begin
      link_written[memory_address[CELL_BITS-1:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    access_written <= link_written[memory_address[CELL_BITS-1:0]];
    access_implied <= fresh_after(memory_address[CELL_BITS-1:0]);
  end

  always_comb begin
    implied_word = '0;
    implied_word.next = access_implied;
  end

  assign result_word = access_written ? link_t'(memory_read_data) : implied_word;
  assign result_next = result_word.next;

  // An extra pop reaches its source's count 3 cycles late, through
  // extra_valid and then adjust. Admission is shown each count less the
  // pops still on that way, so that its check never counts a cell that has
  // gone. The counts themselves keep the late pops, so that their own adders
  // stay as short as they are.
  logic       extra_adjusting;
  logic [1:0] extra_adjusting_source;
  logic [1:0] extra_pending [3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      extra_adjusting <= 1'b0;
    end else begin
      extra_adjusting <= extra_valid;
    end
  end

  always_ff @(posedge clk) begin
    extra_adjusting_source <= extra_source;
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      extra_pending[k] = 2'(extra_valid && extra_source == 2'(k))
                         + 2'(extra_adjusting && extra_adjusting_source == 2'(k));
    end
  end

  assign cells_available_list0 = available[0] - 12'(extra_pending[SOURCE_LIST0]);
  assign cells_available_list1 = available[1] - 12'(extra_pending[SOURCE_LIST1]);
  assign cells_available_fresh = fresh_available - 12'(extra_pending[SOURCE_FRESH]);

  // A source gives a cell past a reservation only while its count is over
  // MAX_PACKET_CELLS + 2. A check that reads N cells left reserves at most
  // MAX_PACKET_CELLS of them 2 cycles later. In the check's cycle and the
  // two after it the count reads at most N + 2, N + 1 and N, since it lacks
  // the last two pops, so the pops let through there and the reservation
  // never come to more than N.
  assign cells_spare[0] = available[0] > 12'(MAX_PACKET_CELLS + 2);
  assign cells_spare[1] = available[1] > 12'(MAX_PACKET_CELLS + 2);
  assign cells_spare[2] = fresh_available > 12'(MAX_PACKET_CELLS + 2);

  // Pops
  logic                 pop_list [2];
  logic                 pop_fresh;

  always_comb begin
    pop_ready = 1'b0;
    pop_cell = {fresh_pair, fresh_address};
    case (pop_source)
      SOURCE_LIST0: begin
        pop_ready = prefetch_count[0] != 3'd0;
        pop_cell = prefetch[0][0];
      end
      SOURCE_LIST1: begin
        pop_ready = prefetch_count[1] != 3'd0;
        pop_cell = prefetch[1][0];
      end
      default: begin
        pop_ready = 1'b1;
      end
    endcase
  end

  // Each source's pop straight from the writer's request and our own flags,
  // because the request comes late
  assign pop_list[0] = pop_valid && pop_source == SOURCE_LIST0 && prefetch_count[0] != 3'd0;
  assign pop_list[1] = pop_valid && pop_source == SOURCE_LIST1 && prefetch_count[1] != 3'd0;
  assign pop_fresh = pop_valid && pop_source == SOURCE_FRESH;

  // Chase steps. Each read is followed from its own data, so a step takes 2
  // cycles. A run's last cell is pushed without a read, in the cycle after
  // the chase has sent the read of its link, which keeps the pushes in list
  // order and lets a two-cell run go by in 2 cycles. Only the follow at a
  // run's end waits on the read data, through the length and last cell that
  // the word brings.
  logic chase_read [2];
  logic chase_follow [2];
  logic chase_wants [2];
  logic chase_urgent [2];
  logic free_push [2];
  logic direct_push [2];
  logic boundary_follow [2];
  logic inner_follow [2];
  logic [CELL_BITS-1:0] chase_address [2];
  logic [CELL_BITS-1:0] follow_address [2];
  logic                 follow_boundary [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      free_push[i] = !result_chase[i] && !next_valid[i] && run_left[i] == 8'd1 && prefetch_count[i] != 3'(PREFETCH);
      direct_push[i] = next_valid[i] && !chase_busy[i] && prefetch_count[i] != 3'(PREFETCH);

      // From the registers: at the frontier, or at the run's end while that
      // is pushed
      chase_read[i] = !chase_busy[i] && !at_tail[i] && !next_valid[i]
                      && (run_left[i] == 8'd1 ? run_end[i] != tail[i] && prefetch_count[i] < 3'(PREFETCH - 1)
                                              : prefetch_count[i] != 3'(PREFETCH));
      chase_address[i] = run_left[i] == 8'd1 ? run_end[i] : frontier[i];

      // From a result: a run's first cell is read unless the run has two
      // cells, whose last cell is read instead, or the run ends at the tail.
      // Inside a run the next cell is read, or the run's end when the next
      // cell is the last but one.
      boundary_follow[i] = !(result_word.run_cells <= 8'd2 && result_word.run_last == tail[i])
                           && (result_word.run_cells == 8'd2 ? prefetch_count[i] < 3'(PREFETCH - 2)
                                                             : prefetch_count[i] < 3'(PREFETCH - 1));
      inner_follow[i] = run_left[i] > 8'd2 ? prefetch_count[i] < 3'(PREFETCH - 1)
                                           : run_end[i] != tail[i] && prefetch_count[i] < 3'(PREFETCH - 2);
      chase_follow[i] = result_chase[i] && (chase_boundary[i] ? boundary_follow[i] : inner_follow[i]);
      if (chase_boundary[i]) begin
        follow_address[i] = result_word.run_cells == 8'd2 ? result_word.run_last : result_word.next;
        follow_boundary[i] = result_word.run_cells <= 8'd2;
      end else begin
        follow_address[i] = run_left[i] > 8'd2 ? result_next : run_end[i];
        follow_boundary[i] = run_left[i] <= 8'd2;
      end
      chase_wants[i] = chase_read[i] || result_chase[i];
      chase_urgent[i] = chase_wants[i] && prefetch_count[i] < 3'd2;
    end
  end

  logic                 gather_held;
  logic                 gather_single;
  logic                 insert_held;
  logic                 insert_single;

  // A release of unknown length is looked at a cycle before it can be
  // taken, which keeps the compare off the readies, so it is taken only once
  // it has been offered for a cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gather_held <= 1'b0;
      insert_held <= 1'b0;
    end else begin
      gather_held <= release_gather_valid && !release_gather_ready;
      insert_held <= release_insert_valid && !release_insert_ready;
    end
  end

  always_ff @(posedge clk) begin
    insert_single <= release_insert_first == release_insert_last;
    gather_single <= release_gather_first == release_gather_last;
  end

  // Count walk of a run whose length is not known, before it is appended.
  // It follows its own read data until that is the run's last cell.
  logic                 count_busy;
  logic                 count_done;
  logic                 count_reading;
  logic [CELL_BITS-1:0] count_first;
  logic [CELL_BITS-1:0] count_last;
  logic [CELL_BITS-1:0] count_cursor;
  logic [7:0]           count_cells;
  logic                 count_ends;
  logic                 count_follow;
  logic                 count_request;

  assign count_ends = result_next == count_last;
  assign count_follow = result_count && !count_ends;
  assign count_request = (count_busy && !count_done && !count_reading) || count_follow;

  // Releases. One is taken a cycle: appended when its length is known, or
  // handed to the count walk. The list with fewer cells takes the run. Then
  // admission, which takes the larger list, turns from one list to the other,
  // and each chase, which can't give more than a cell every 2 cycles inside
  // a run, feeds only every other run.
  logic                 gather_known;
  logic                 insert_known;
  logic [7:0]           gather_cells;
  logic                 take_gather;
  logic                 take_count;
  logic                 take_insert;
  logic                 append_want;
  logic [CELL_BITS-1:0] append_first;
  logic [CELL_BITS-1:0] append_last;
  logic [7:0]           append_cells;
  logic                 append_list;
  logic                 append_direct;
  logic                 append_write;

  // A run that the gather counted is taken at once, any other after a cycle
  // in which its length is looked up
  logic                 gather_counted;

  assign gather_counted = release_gather_cells != 8'd0;
  assign gather_known = gather_counted || gather_single;
  assign gather_cells = gather_counted ? release_gather_cells : 8'd1;
  assign insert_known = insert_single;
  assign take_gather = release_gather_valid && (gather_counted || (gather_held && (gather_known || !count_busy)));
  assign take_count = !take_gather && count_done;
  assign take_insert = !take_gather && !take_count && release_insert_valid && insert_held
                       && (insert_known || !count_busy);

  always_comb begin
    append_want = 1'b0;
    append_first = release_insert_first;
    append_last = release_insert_last;
    append_cells = 8'd1;
    if (take_gather) begin
      append_want = gather_known;
      append_first = release_gather_first;
      append_last = release_gather_last;
      append_cells = gather_cells;
    end else if (take_count) begin
      append_want = 1'b1;
      append_first = count_first;
      append_last = count_last;
      append_cells = count_cells;
    end else if (take_insert) begin
      append_want = insert_known;
    end
  end

  // A run appended while the chase waits at the tail is taken directly. The
  // tail's link is still written while the tail cell is in the prefetch,
  // since a writer's run can go on from it into the new run. In an empty list
  // the tail cell is already back in use and is left alone.
  assign append_list = available[0] > available[1];
  assign append_direct = at_tail[append_list];
  assign append_write = append_want && !(append_direct && prefetch_count[append_list] == 3'd0);

  // Arbitration: the gather walk, a chase down to one cell, appends, other
  // chases, split walks and the count walk. The gather's walk request is late, so the other
  // grants are worked out without it and the walk overrides them at the end.
  // A chase holds its place from its registers alone, and whether it follows
  // its read data only decides its own grant, so that the data stays off the
  // other grants and the readies.
  //
  // Cycles alternate between walk cycles and chase cycles. In a chase cycle
  // while a chase is down to one cell, walk_ready asks the gather to hold
  // back any walk that the egress does not need yet. Every walk offered is
  // taken. A walk and a chase both read again when their data is back, 2
  // cycles later, so each keeps to its own cycles. When a walk that could not
  // wait takes a chase cycle, the next cycle is a chase cycle too, so that
  // the walk's later reads fall in walk cycles and the chase moves over.
  logic    writer_request;
  logic    walk_phase;
  logic    walk_granted;
  logic    chase_first;
  logic    grant_chase [2];
  logic    grant_append;
  logic    grant_split;
  logic    grant_count;
  logic    port_chase [2];
  logic    port_append;
  logic    port_split;
  logic    port_count;

  assign writer_request = chase_urgent[0] || chase_urgent[1];
  assign walk_ready = walk_phase || !writer_request;
  assign walk_granted = walk_valid;

  // Of two chases down to one cell, the list that the writer pops goes first
  assign chase_first = chase_urgent[1] && (pop_source == SOURCE_LIST1 || !chase_urgent[0]);

  always_comb begin
    port_chase[0] = 1'b0;
    port_chase[1] = 1'b0;
    port_append = 1'b0;
    port_split = 1'b0;
    port_count = 1'b0;
    if (chase_first) begin
      port_chase[1] = 1'b1;
    end else if (chase_urgent[0]) begin
      port_chase[0] = 1'b1;
    end else if (append_write) begin
      port_append = 1'b1;
    end else if (chase_wants[0]) begin
      port_chase[0] = 1'b1;
    end else if (chase_wants[1]) begin
      port_chase[1] = 1'b1;
    end else if (split_walk_valid) begin
      port_split = 1'b1;
    end else if (count_request) begin
      port_count = 1'b1;
    end
  end

  assign grant_chase[0] = port_chase[0] && (chase_read[0] || chase_follow[0]) && !walk_granted;
  assign grant_chase[1] = port_chase[1] && (chase_read[1] || chase_follow[1]) && !walk_granted;
  assign grant_append = append_want && (!append_write || (port_append && !walk_granted));
  assign grant_split = port_split && !walk_granted;
  assign grant_count = port_count && !walk_granted;

  // A walk that can wait is held back for one cycle at most
  logic walk_held_back;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_held_back <= 1'b0;
    end else begin
      walk_held_back <= !walk_ready && !walk_granted;
    end
  end

  always_ff @(posedge clk) begin
    assert (!reset_n || !walk_held_back || walk_ready)
      else $error("walks held back two cycles in a row");
  end

  // A release that goes to the count walk needs no port
  logic release_taken;
  logic count_load;

  assign count_load = (take_gather && !gather_known) || (take_insert && !insert_known);
  assign release_taken = grant_append || count_load;
  assign release_gather_ready = take_gather && release_taken;
  assign release_insert_ready = take_insert && release_taken;

  assign split_walk_ready = grant_split;

  logic append [2];

  assign append[0] = grant_append && !append_list;
  assign append[1] = grant_append && append_list;

  // Port registers
  tag_t tag_granted;

  always_comb begin
    tag_granted = TAG_NONE;
    if (walk_granted) begin
      tag_granted = TAG_WALK;
    end else if (grant_split) begin
      tag_granted = TAG_SPLIT;
    end else if (grant_chase[0]) begin
      tag_granted = TAG_CHASE0;
    end else if (grant_chase[1]) begin
      tag_granted = TAG_CHASE1;
    end else if (grant_count) begin
      tag_granted = TAG_COUNT;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      tag_access <= TAG_NONE;
      result_walk <= 1'b0;
      result_split <= 1'b0;
      result_chase <= '0;
      result_count <= 1'b0;
      walk_phase <= 1'b0;
    end else begin
      memory_enable <= tag_granted != TAG_NONE || (grant_append && append_write);
      memory_write <= grant_append && append_write;
      tag_access <= tag_granted;
      result_walk <= tag_access == TAG_WALK;
      result_split <= tag_access == TAG_SPLIT;
      result_chase <= {tag_access == TAG_CHASE1, tag_access == TAG_CHASE0};
      result_count <= tag_access == TAG_COUNT;
      walk_phase <= (!walk_phase && writer_request && walk_granted) ? walk_phase : !walk_phase;
    end
  end

  // A chase that follows its own result takes the address from the read data
  always_ff @(posedge clk) begin
    memory_write_data <= '0;
    if (walk_granted) begin
      memory_address <= walk_cell;
    end else if (grant_chase[0]) begin
      memory_address <= chase_follow[0] ? follow_address[0] : chase_address[0];
    end else if (grant_chase[1]) begin
      memory_address <= chase_follow[1] ? follow_address[1] : chase_address[1];
    end else if (grant_split) begin
      memory_address <= split_walk_cell;
    end else if (grant_count) begin
      memory_address <= count_follow ? result_next : count_cursor;
    end else begin
      memory_address <= tail[append_list];
      memory_write_data <= {9'd0, append_cells, append_last, append_first};
    end
  end

  fru_sram #(
    .DEPTH (2048),
    .WIDTH (39)
  ) u_links (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  assign walk_result_valid = result_walk;
  assign walk_result_next = result_next;
  assign split_walk_result_valid = result_split;
  assign split_walk_result_next = result_next;

  // Count walk steps
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_busy <= 1'b0;
      count_done <= 1'b0;
      count_reading <= 1'b0;
    end else begin
      if (count_load) begin
        count_busy <= 1'b1;
        count_done <= 1'b0;
      end else if (take_count && grant_append) begin
        count_busy <= 1'b0;
        count_done <= 1'b0;
      end else if (result_count && count_ends) begin
        count_done <= 1'b1;
      end
      if (grant_count) begin
        count_reading <= 1'b1;
      end else if (result_count) begin
        count_reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_load) begin
      count_first <= take_gather ? release_gather_first : release_insert_first;
      count_last <= take_gather ? release_gather_last : release_insert_last;
      count_cursor <= take_gather ? release_gather_first : release_insert_first;
      count_cells <= 8'd1;
    end else if (result_count) begin
      count_cursor <= result_next;
      count_cells <= count_cells + 8'd1;
    end
  end

  // Credits, a cycle after the append
  logic                 credit_valid;
  logic                 credit_list;
  logic [7:0]           credit_cells;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= grant_append;
    end
  end

  always_ff @(posedge clk) begin
    credit_list <= append_list;
    credit_cells <= append_cells;
  end

  // Every change of a source's count but the reserve is summed a cycle
  // ahead, so that the count register adds one term and the late reserve
  logic [11:0] adjust [3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int k = 0; k < 3; k++) begin
        adjust[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        adjust[k] <= ((credit_valid && k < 2 && credit_list == 1'(k)) ? 12'(credit_cells) : 12'd0)
                     + ((return_valid && return_source == 2'(k)) ? 12'(return_cells) : 12'd0)
                     - 12'(extra_valid && extra_source == 2'(k));
      end
    end
  end

  // Lists. Each prefetch entry is worked out for both answers of the pop,
  // which only picks one at the end.
  logic                 push [2];
  logic [CELL_BITS-1:0] push_cell [2];
  logic                 push_run [2];
  logic [CELL_BITS-1:0] push_run_end [2];
  logic [7:0]           push_run_cells [2];
  logic [7:0]           push_left [2];
  logic [CELL_BITS-1:0] push_end [2];
  logic [2:0]           count_after_pop [2];
  logic [2:0]           count_popped [2];
  logic [CELL_BITS-1:0] prefetch_kept [2][PREFETCH];
  logic [CELL_BITS-1:0] prefetch_popped [2][PREFETCH];
  logic [11:0]          available_credited [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      // What is pushed: a read result, the run's last cell, or a run that was
      // appended while the chase waited at the tail
      push[i] = result_chase[i] || free_push[i] || direct_push[i];
      push_run[i] = (result_chase[i] && chase_boundary[i]) || (!result_chase[i] && direct_push[i]);
      push_run_end[i] = result_chase[i] ? result_word.run_last : next_last[i];
      push_run_cells[i] = result_chase[i] ? result_word.run_cells : next_cells[i];
      if (result_chase[i]) begin
        push_cell[i] = chase_boundary[i] ? result_word.next : result_next;
      end else if (free_push[i]) begin
        push_cell[i] = run_end[i];
      end else begin
        push_cell[i] = next_first[i];
      end
      push_left[i] = push_run[i] ? push_run_cells[i] - 8'd1 : run_left[i] - 8'd1;
      push_end[i] = push_run[i] ? push_run_end[i] : run_end[i];

      count_after_pop[i] = prefetch_count[i] - 3'(pop_list[i]);
      count_popped[i] = prefetch_count[i] - 3'd1;
      for (int e = 0; e < PREFETCH; e++) begin
        prefetch_kept[i][e] = push[i] && prefetch_count[i][1:0] == 2'(e) ? push_cell[i] : prefetch[i][e];
        prefetch_popped[i][e] = push[i] && count_popped[i][1:0] == 2'(e) ? push_cell[i]
            : prefetch[i][e < PREFETCH - 1 ? e + 1 : e];
      end

      // A pop takes a cell that was reserved, so it leaves the count alone.
      // The reserve is subtracted last because it comes from the lookup late
      // in the cycle.
      available_credited[i] = available[i] + adjust[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < 2; i++) begin
        prefetch_count[i] <= 3'd0;
        run_left[i] <= '0;
        at_tail[i] <= 1'b1;
        next_valid[i] <= 1'b0;
        chase_busy[i] <= 1'b0;
        chase_boundary[i] <= 1'b0;
        available[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        for (int e = 0; e < PREFETCH; e++) begin
          prefetch[i][e] <= pop_list[i] ? prefetch_popped[i][e] : prefetch_kept[i][e];
        end
        prefetch_count[i] <= count_after_pop[i] + 3'(push[i]);

        if (grant_chase[i]) begin
          chase_busy[i] <= 1'b1;
          if (chase_follow[i]) begin
            chase_boundary[i] <= follow_boundary[i];
          end else begin
            chase_boundary[i] <= run_left[i] <= 8'd1;
          end
        end else if (result_chase[i]) begin
          chase_busy[i] <= 1'b0;
        end

        // The chase waits at the tail once it has pushed the tail cell
        if (push[i]) begin
          frontier[i] <= push_cell[i];
          run_end[i] <= push_end[i];
          run_left[i] <= push_left[i];
          at_tail[i] <= push_left[i] == 8'd0 && push_end[i] == tail[i] && !append[i];
        end else if (append[i]) begin
          at_tail[i] <= 1'b0;
        end
        if (direct_push[i] && !result_chase[i]) begin
          next_valid[i] <= 1'b0;
        end
        if (append[i]) begin
          tail[i] <= append_last;
          if (append_direct) begin
            next_valid[i] <= 1'b1;
            next_first[i] <= append_first;
            next_last[i] <= append_last;
            next_cells[i] <= append_cells;
          end
        end

        available[i] <= (reserve_valid && reserve_source == 2'(i)) ? available_credited[i] - 12'(reserve_cells)
                                                                   : available_credited[i];
      end
    end
  end

  // Never-used cells. The next one is kept ready and the counter runs on a
  // gated clock, so a pop, which comes late from the writer, only enables it.
  logic fresh_clk;

  fru_clock_gate u_fresh_gate (
    .clk         (clk),
    .enable      (pop_fresh || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    if (!reset_n) begin
      fresh_pair <= '0;
      fresh_address <= '0;
      fresh_following <= fresh_after('0);
    end else begin
      {fresh_pair, fresh_address} <= fresh_following;
      fresh_following <= fresh_after(fresh_following);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fresh_available <= 12'(CELLS);
    end else begin
      fresh_available <= fresh_available + adjust[SOURCE_FRESH]
                         - ((reserve_valid && reserve_source == SOURCE_FRESH) ? 12'(reserve_cells) : 12'd0);
    end
  end

  // Cells in both lists and never used, kept as its own count so the
  // register read needs no adder. The count less one is kept beside it, so
  // that the writer's late pop only picks one of the sums. The keep stops
  // synthesis from sharing one adder behind the pop.
  logic [CELL_BITS-1:0] cells_free_less;
  logic [CELL_BITS-1:0] credit_total;
  logic                 pop_taken;

  (* keep *) logic [CELL_BITS-1:0] free_credited;
  (* keep *) logic [CELL_BITS-1:0] less_credited;
  (* keep *) logic [CELL_BITS-1:0] less_popped;

  assign credit_total = credit_valid ? CELL_BITS'(credit_cells) : '0;
  assign free_credited = cells_free + credit_total;
  assign less_credited = cells_free_less + credit_total;
  assign less_popped = cells_free_less + (credit_total - CELL_BITS'(1));
  assign pop_taken = pop_valid && pop_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cells_free <= CELL_BITS'(CELLS);
      cells_free_less <= CELL_BITS'(CELLS - 1);
    end else begin
      cells_free <= pop_taken ? less_credited : free_credited;
      cells_free_less <= pop_taken ? less_popped : less_credited;
    end
  end

endmodule
