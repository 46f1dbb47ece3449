// Cell links, the two free lists threaded through them and the never-used counter.
// Each list keeps up to four of its front cells in a prefetch queue, chasing the
// links one read at a time, so pops are answered from registers. Released runs are
// appended at a list's tail with one write, and we credit their first and last
// cells at once. The cells in between are credited as a low-priority count walk,
// or the prefetch chase, first reaches them, because a release does not say how
// long its run is. The append write also stores the run's last cell beside the
// link, so the walk knows where each run ends and skips the two cells already
// credited.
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
  input  logic                  pop_first,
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

  typedef enum logic [2:0] {
    TAG_NONE,
    TAG_WALK,
    TAG_SPLIT,
    TAG_CHASE0,
    TAG_CHASE1,
    TAG_COUNT0,
    TAG_COUNT1
  } tag_t;

  // List state
  logic [CELL_BITS-1:0] prefetch [2][PREFETCH];
  logic [2:0]           prefetch_count [2];
  logic [CELL_BITS-1:0] last [2];
  logic                 at_tail [2];
  logic                 next_known [2];
  logic [CELL_BITS-1:0] next_cell [2];
  logic                 chase_busy [2];
  logic [CELL_BITS-1:0] tail [2];
  logic [CELL_BITS-1:0] cursor [2];
  logic                 cursor_busy [2];
  logic [11:0]          available [2];

  // Link memory port, driven from flip-flops
  logic                 memory_enable;
  logic                 memory_write;
  logic [10:0]          memory_address;
  logic [38:0]          memory_write_data;
  logic [38:0]          memory_read_data;
  tag_t                 tag_granted;
  tag_t                 tag_access;
  logic                 result_walk;
  logic                 result_split;
  logic [1:0]           result_chase;
  logic [1:0]           result_count;
  logic                 result_second;
  logic                 append [2];

  // Never-used cells. They are handed out across the bank pairs in turn
  // (pair 0 address 0, pair 1 address 0, and so on), so that a run and the
  // datagram built from it spread over every pair. In pair order a gather read
  // of a datagram would hold one pair for its whole length and stall the
  // writer, whose fresh cells then sit in the same pair.
  logic [11:0]          fresh_available;
  logic [2:0]           fresh_pair;
  logic [7:0]           fresh_address;
  logic [CELL_BITS-1:0] fresh_following;

  // The never-used cell handed out after this one
  function automatic logic [CELL_BITS-1:0] fresh_after(input logic [CELL_BITS-1:0] earlier);
    if (earlier[10:8] == 3'(PAIRS - 1)) begin
      return {3'd0, earlier[7:0] + 8'd1};
    end
    return {earlier[10:8] + 3'd1, earlier[7:0]};
  endfunction

  // The never-used cell popped just before this one
  function automatic logic [CELL_BITS-1:0] fresh_before(input logic [CELL_BITS-1:0] later);
    if (later[10:8] == 3'd0) begin
      return {3'(PAIRS - 1), later[7:0] - 8'd1};
    end
    return {later[10:8] - 3'd1, later[7:0]};
  endfunction

  // Last cell of the released run that each count walk is in
  logic [CELL_BITS-1:0] run_end [2];

  // Fresh link writes, link[c - 1] = c for every pop after the first of a run
  logic [CELL_BITS-1:0] fresh_write [2];
  logic [1:0]           fresh_write_count;

  assign cells_available_list0 = available[0];
  assign cells_available_list1 = available[1];
  assign cells_available_fresh = fresh_available;

  // A source can give cells past a reservation while it keeps enough for
  // the largest reservation that admission may already have decided on.
  // The margin of two covers an extra pop not yet taken off the count.
  assign cells_spare[0] = available[0] > 12'(MAX_PACKET_CELLS + 1);
  assign cells_spare[1] = available[1] > 12'(MAX_PACKET_CELLS + 1);
  assign cells_spare[2] = fresh_available > 12'(MAX_PACKET_CELLS + 1);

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
        pop_ready = fresh_write_count != 2'd2;
      end
    endcase
  end

  // Each source's pop straight from the writer's request and our own flags,
  // because the request comes late
  assign pop_list[0] = pop_valid && pop_source == SOURCE_LIST0 && prefetch_count[0] != 3'd0;
  assign pop_list[1] = pop_valid && pop_source == SOURCE_LIST1 && prefetch_count[1] != 3'd0;
  assign pop_fresh = pop_valid && pop_source == SOURCE_FRESH && fresh_write_count != 2'd2;

  // Requests for the link memory. A chase or count walk steps on from its own
  // read data, so a step takes 2 cycles, not 3, and stops at the list's tail.
  // Whether the data is the tail is the one late input of the arbitration,
  // so the grants are worked out for both answers and chosen by it at the end.
  logic                 chase_waiting [2];
  logic                 chase_may_follow [2];
  logic                 count_may_follow [2];
  logic                 writer_request;
  logic [CELL_BITS-1:0] result_next;
  logic [CELL_BITS-1:0] result_tail;
  logic                 result_at_tail;

  assign result_tail = result_second ? tail[1] : tail[0];
  assign result_at_tail = result_next == result_tail;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      chase_waiting[i] = !at_tail[i] && !next_known[i] && !chase_busy[i]
                         && prefetch_count[i] != 3'(PREFETCH);
      chase_may_follow[i] = result_chase[i]
                            && prefetch_count[i] < 3'(PREFETCH - 1);
      count_may_follow[i] = result_count[i];
    end
  end

  // The writer counts as waiting only when a pop would stall: both fresh link
  // writes queued, or a list's prefetch down to its last cell
  assign writer_request = fresh_write_count == 2'd2
                          || (chase_waiting[0] && prefetch_count[0] < 3'd2)
                          || (chase_waiting[1] && prefetch_count[1] < 3'd2);

  // Arbitration: gather walk, writer needs, releases, split walks, count walks.
  // The gather's walk request is late too, so the other grants are worked out
  // without it and the walk overrides them at the end.
  // The gather yields one cycle after it has won if the writer is waiting, so
  // pops are never starved. The gather's two chain lanes can use a read every
  // cycle, which its stream needs when short cells come in a row. A chase
  // goes ahead of the gather's releases only while its prefetch is down to
  // one cell, because a chase that only tops up the prefetch held releases
  // back long enough to stall the gather's planner.
  typedef struct packed {
    logic       walk;
    logic       fresh;
    logic [1:0] chase;
    logic       release_gather;
    logic       release_insert;
    logic       split;
    logic [1:0] count;
  } grants_t;

  logic    walk_won_last;
  logic    walk_granted;

  // Kept, so that synthesis leaves the tail compare at the final select
  (* keep *) grants_t grants_on [2];

  grants_t grants;
  logic    grant_walk;
  logic    grant_fresh;
  logic    grant_chase [2];
  logic    grant_release_gather;
  logic    grant_release_insert;
  logic    grant_split;
  logic    grant_count [2];

  always_comb begin
    logic [1:0] chase_request;
    logic [1:0] count_request;
    grants_t    granted;

    for (int stop = 0; stop < 2; stop++) begin
      for (int i = 0; i < 2; i++) begin
        chase_request[i] = chase_waiting[i] || (chase_may_follow[i] && stop == 0);

        // The count walk runs ahead of the chase; at the chase point it reads
        // only while the chase itself is waiting for room
        count_request[i] = (count_may_follow[i] && stop == 0)
                           || (!cursor_busy[i] && cursor[i] != tail[i]
                               && (cursor[i] != last[i]
                                   || (!chase_request[i] && !chase_busy[i] && !next_known[i])));
      end

      granted = '0;
      if (fresh_write_count != 2'd0) begin
        granted.fresh = 1'b1;
      end else if (chase_request[0] && prefetch_count[0] < 3'd2) begin
        granted.chase[0] = 1'b1;
      end else if (chase_request[1] && prefetch_count[1] < 3'd2) begin
        granted.chase[1] = 1'b1;
      end else if (release_gather_valid) begin
        granted.release_gather = 1'b1;
      end else if (chase_request[0]) begin
        granted.chase[0] = 1'b1;
      end else if (chase_request[1]) begin
        granted.chase[1] = 1'b1;
      end else if (release_insert_valid) begin
        granted.release_insert = 1'b1;
      end else if (split_walk_valid) begin
        granted.split = 1'b1;
      end else if (count_request[0]) begin
        granted.count[0] = 1'b1;
      end else if (count_request[1]) begin
        granted.count[1] = 1'b1;
      end
      grants_on[stop] = granted;
    end
  end

  assign walk_granted = walk_valid && !(walk_won_last && writer_request);

  always_comb begin
    grants = result_at_tail ? grants_on[1] : grants_on[0];
    if (walk_granted) begin
      grants = '0;
      grants.walk = 1'b1;
    end
  end
  assign grant_walk = grants.walk;
  assign grant_fresh = grants.fresh;
  assign grant_chase[0] = grants.chase[0];
  assign grant_chase[1] = grants.chase[1];
  assign grant_release_gather = grants.release_gather;
  assign grant_release_insert = grants.release_insert;
  assign grant_split = grants.split;
  assign grant_count[0] = grants.count[0];
  assign grant_count[1] = grants.count[1];

  assign walk_ready = grant_walk;
  assign split_walk_ready = grant_split;
  assign release_gather_ready = grant_release_gather;
  assign release_insert_ready = grant_release_insert;

  // Release bookkeeping. The list with fewer marks still to be reached takes
  // the run, so both count walks have about the same way to go and drain
  // together once traffic stops.
  logic                 release_now;
  logic [CELL_BITS-1:0] release_first;
  logic [CELL_BITS-1:0] release_last;
  logic                 release_list;
  logic                 release_empty;
  logic                 release_direct;
  logic [CELL_BITS-1:0] pending_marks [2];

  assign release_now = grant_release_gather || grant_release_insert;
  assign release_first = grant_release_gather ? release_gather_first : release_insert_first;
  assign release_last = grant_release_gather ? release_gather_last : release_insert_last;
  assign release_list = pending_marks[1] < pending_marks[0];

  // A list whose chase waits at its tail learns the first cell directly. When
  // the list is empty its old tail may already be back in use, so that tail's
  // link must not be written.
  assign release_direct = at_tail[release_list];
  assign release_empty = at_tail[release_list] && prefetch_count[release_list] == 3'd0;
  assign append[0] = release_now && !release_list;
  assign append[1] = release_now && release_list;

  always_comb begin
    tag_granted = TAG_NONE;
    if (grant_walk) begin
      tag_granted = TAG_WALK;
    end else if (grant_split) begin
      tag_granted = TAG_SPLIT;
    end else if (grant_chase[0]) begin
      tag_granted = TAG_CHASE0;
    end else if (grant_chase[1]) begin
      tag_granted = TAG_CHASE1;
    end else if (grant_count[0]) begin
      tag_granted = TAG_COUNT0;
    end else if (grant_count[1]) begin
      tag_granted = TAG_COUNT1;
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
      result_count <= '0;
      result_second <= 1'b0;
      walk_won_last <= 1'b0;
    end else begin
      memory_enable <= (tag_granted != TAG_NONE) || grant_fresh || (release_now && !release_empty);
      memory_write <= grant_fresh || release_now;
      tag_access <= tag_granted;
      result_walk <= tag_access == TAG_WALK;
      result_split <= tag_access == TAG_SPLIT;
      result_chase <= {tag_access == TAG_CHASE1, tag_access == TAG_CHASE0};
      result_count <= {tag_access == TAG_COUNT1, tag_access == TAG_COUNT0};
      result_second <= tag_access == TAG_CHASE1 || tag_access == TAG_COUNT1;
      walk_won_last <= grant_walk;
    end
  end

  // Address and write data for both answers of the tail compare
  logic [CELL_BITS-1:0] address_on [2];
  logic [2*CELL_BITS-1:0] write_next_on [2];

  always_comb begin
    grants_t granted;

    for (int stop = 0; stop < 2; stop++) begin
      granted = grants_on[stop];
      write_next_on[stop] = '0;
      if (granted.fresh) begin
        address_on[stop] = fresh_before(fresh_write[0]);
        write_next_on[stop] = {CELL_BITS'(0), fresh_write[0]};
      end else if (granted.chase[0]) begin
        address_on[stop] = (chase_may_follow[0] && stop == 0) ? result_next : last[0];
      end else if (granted.chase[1]) begin
        address_on[stop] = (chase_may_follow[1] && stop == 0) ? result_next : last[1];
      end else if (granted.release_gather) begin
        address_on[stop] = tail[release_list];
        write_next_on[stop] = {release_gather_last, release_gather_first};
      end else if (granted.release_insert) begin
        address_on[stop] = tail[release_list];
        write_next_on[stop] = {release_insert_last, release_insert_first};
      end else if (granted.split) begin
        address_on[stop] = split_walk_cell;
      end else if (granted.count[0]) begin
        address_on[stop] = (count_may_follow[0] && stop == 0) ? result_next : cursor[0];
      end else begin
        address_on[stop] = (count_may_follow[1] && stop == 0) ? result_next : cursor[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    memory_write_data <= '0;
    if (walk_granted) begin
      memory_address <= walk_cell;
    end else begin
      memory_address <= result_at_tail ? address_on[1] : address_on[0];
      memory_write_data[2*CELL_BITS-1:0] <= result_at_tail ? write_next_on[1] : write_next_on[0];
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

  // Read results
  logic                 chase_result [2];
  logic                 count_result [2];

  assign result_next = memory_read_data[CELL_BITS-1:0];
  assign walk_result_valid = result_walk;
  assign walk_result_next = result_next;
  assign split_walk_result_valid = result_split;
  assign split_walk_result_next = result_next;
  assign chase_result[0] = result_chase[0];
  assign chase_result[1] = result_chase[1];
  assign count_result[0] = result_count[0];
  assign count_result[1] = result_count[1];

  // A release is credited a cycle after its grant, because the grant depends
  // on the link read data through the arbitration. No walk can reach a
  // released cell that early.
  logic                 credit [2];
  logic                 credit_two;
  logic                 credit_direct;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit[0] <= 1'b0;
      credit[1] <= 1'b0;
    end else begin
      credit[0] <= append[0];
      credit[1] <= append[1];
    end
  end

  always_ff @(posedge clk) begin
    credit_two <= grant_release_gather ? release_gather_last != release_gather_first
                                       : release_insert_last != release_insert_first;
    credit_direct <= release_direct;
  end

  // Cells reached beyond the counted region are credited a cycle later unless
  // their release credited them. That is the first cell of a run, read from
  // the word of the run before it, or the run's last cell.
  logic                 check_valid;
  logic                 check_list;
  logic                 check_boundary;
  logic [CELL_BITS-1:0] check_cell;
  logic [CELL_BITS-1:0] check_end;
  logic                 check_marked;
  logic                 learn_beyond [2];
  logic                 run_boundary [2];
  logic [CELL_BITS-1:0] result_run_end;

  assign result_run_end = memory_read_data[2*CELL_BITS-1:CELL_BITS];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      learn_beyond[i] = count_result[i] || (chase_result[i] && cursor[i] == last[i]);
      run_boundary[i] = cursor[i] == run_end[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= learn_beyond[0] || learn_beyond[1];
    end
  end

  // The compare waits a cycle to keep the link read data's fanout low
  always_ff @(posedge clk) begin
    check_list <= learn_beyond[1];
    check_cell <= result_next;
    check_boundary <= learn_beyond[1] ? run_boundary[1] : run_boundary[0];
    check_end <= learn_beyond[1] ? run_end[1] : run_end[0];
  end

  assign check_marked = check_boundary || check_cell == check_end;

  // A walk that leaves a run's last cell learns the next run's end from the
  // same word. A direct release is never walked into, so it sets the end
  // itself. Both answers of the tail compare are worked out, and the keep
  // holds the compare to the final select.
  logic                 appended_on [2][2];

  (* keep *) logic [CELL_BITS-1:0] run_end_on [2][2];

  always_comb begin
    grants_t granted;

    for (int stop = 0; stop < 2; stop++) begin
      granted = grants_on[stop];
      for (int i = 0; i < 2; i++) begin
        appended_on[stop][i] = !walk_granted && release_list == 1'(i)
            && (granted.release_gather || granted.release_insert);
        if (learn_beyond[i] && run_boundary[i]) begin
          run_end_on[stop][i] = result_run_end;
        end else if (appended_on[stop][i] && release_direct) begin
          run_end_on[stop][i] = granted.release_gather ? release_gather_last : release_insert_last;
        end else begin
          run_end_on[stop][i] = run_end[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_end[0] <= '0;
      run_end[1] <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        run_end[i] <= result_at_tail ? run_end_on[1][i] : run_end_on[0][i];
      end
    end
  end

  // Marks
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_marks[0] <= '0;
      pending_marks[1] <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        pending_marks[i] <= pending_marks[i]
                            + CELL_BITS'(credit[i] && !credit_direct)
                            + CELL_BITS'(credit[i] && credit_two)
                            - CELL_BITS'(check_valid && check_marked && check_list == 1'(i));
      end
    end
  end

  // Credits. A pop takes a cell that was reserved, so it leaves the
  // available count alone. The reserve is subtracted last because it comes
  // from the lookup late in the cycle.
  logic [11:0] available_credited [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      available_credited[i] = available[i]
                              + (credit[i] ? (credit_two ? 12'd2 : 12'd1) : 12'd0)
                              + 12'(check_valid && check_list == 1'(i) && !check_marked)
                              + ((return_valid && return_source == 2'(i)) ? 12'(return_cells) : 12'd0)
                              - 12'(extra_valid && extra_source == 2'(i));
    end
  end

  // Lists. Each prefetch entry is worked out for both answers of the pop,
  // which only picks one at the end.
  logic                 push [2];
  logic [CELL_BITS-1:0] push_cell [2];
  logic [2:0]           count_after_pop [2];
  logic [2:0]           count_popped [2];
  logic [CELL_BITS-1:0] prefetch_kept [2][PREFETCH];
  logic [CELL_BITS-1:0] prefetch_popped [2][PREFETCH];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      push[i] = chase_result[i] || (next_known[i] && prefetch_count[i] != 3'(PREFETCH));
      push_cell[i] = chase_result[i] ? result_next : next_cell[i];
      count_after_pop[i] = prefetch_count[i] - 3'(pop_list[i]);
      count_popped[i] = prefetch_count[i] - 3'd1;
      for (int e = 0; e < PREFETCH; e++) begin
        prefetch_kept[i][e] = push[i] && prefetch_count[i][1:0] == 2'(e) ? push_cell[i] : prefetch[i][e];
        prefetch_popped[i][e] = push[i] && count_popped[i][1:0] == 2'(e) ? push_cell[i]
            : prefetch[i][e < PREFETCH - 1 ? e + 1 : e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < 2; i++) begin
        prefetch_count[i] <= 3'd0;
        last[i] <= '0;
        at_tail[i] <= 1'b1;
        next_known[i] <= 1'b0;
        next_cell[i] <= '0;
        chase_busy[i] <= 1'b0;
        tail[i] <= '0;
        cursor[i] <= '0;
        cursor_busy[i] <= 1'b0;
        available[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        // Prefetch queue
        for (int e = 0; e < PREFETCH; e++) begin
          prefetch[i][e] <= pop_list[i] ? prefetch_popped[i][e] : prefetch_kept[i][e];
        end
        prefetch_count[i] <= count_after_pop[i] + 3'(push[i]);

        // Chase
        if (grant_chase[i]) begin
          chase_busy[i] <= 1'b1;
        end else if (chase_result[i]) begin
          chase_busy[i] <= 1'b0;
        end

        if (push[i]) begin
          last[i] <= push_cell[i];
          at_tail[i] <= push_cell[i] == tail[i] && !append[i];
          if (!chase_result[i]) begin
            next_known[i] <= 1'b0;
          end
        end else if (append[i] && !release_direct) begin
          at_tail[i] <= 1'b0;
        end

        if (append[i]) begin
          tail[i] <= release_last;
          if (release_direct) begin
            at_tail[i] <= 1'b0;
            next_known[i] <= 1'b1;
            next_cell[i] <= release_first;
          end
        end

        // Count walk cursor
        if (grant_count[i]) begin
          cursor_busy[i] <= 1'b1;
        end else if (count_result[i]) begin
          cursor_busy[i] <= 1'b0;
        end

        if (count_result[i]) begin
          cursor[i] <= result_next;
        end else if (push[i] && cursor[i] == last[i]) begin
          cursor[i] <= push_cell[i];
        end else if (!cursor_busy[i] && cursor[i] == last[i] && next_known[i]) begin
          // A full prefetch holds a directly learned next cell back, and a
          // read at the chase point would credit that cell twice, so the
          // cursor steps over it to keep counting the run behind it
          cursor[i] <= next_cell[i];
        end

        available[i] <= (reserve_valid && reserve_source == 2'(i)) ? available_credited[i] - 12'(reserve_cells)
                                                                   : available_credited[i];
      end
    end
  end

  // Never-used cells. The next one is kept ready and the counter runs on a
  // gated clock, so a pop, which comes late from the writer, only enables it.
  logic fresh_queue;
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

  assign fresh_queue = pop_fresh && !pop_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fresh_available <= 12'(CELLS);
      fresh_write_count <= 2'd0;
    end else begin
      fresh_available <= fresh_available
                         + ((return_valid && return_source == SOURCE_FRESH) ? 12'(return_cells) : 12'd0)
                         - 12'(extra_valid && extra_source == SOURCE_FRESH)
                         - ((reserve_valid && reserve_source == SOURCE_FRESH) ? 12'(reserve_cells) : 12'd0);
      fresh_write_count <= fresh_write_count + 2'(fresh_queue) - 2'(grant_fresh);
    end
  end

  // Both fresh link writes for each answer of the late pop
  logic [CELL_BITS-1:0] fresh_write_kept [2];
  logic [CELL_BITS-1:0] fresh_write_queued [2];

  always_comb begin
    fresh_write_kept[0] = grant_fresh ? fresh_write[1] : fresh_write[0];
    fresh_write_kept[1] = fresh_write[1];
    fresh_write_queued[0] = fresh_write_kept[0];
    fresh_write_queued[1] = fresh_write_kept[1];
    if (fresh_write_count == 2'd0 || (fresh_write_count == 2'd1 && grant_fresh)) begin
      fresh_write_queued[0] = {fresh_pair, fresh_address};
    end else begin
      fresh_write_queued[1] = {fresh_pair, fresh_address};
    end
  end

  always_ff @(posedge clk) begin
    fresh_write[0] <= fresh_queue ? fresh_write_queued[0] : fresh_write_kept[0];
    fresh_write[1] <= fresh_queue ? fresh_write_queued[1] : fresh_write_kept[1];
  end

  // Cells in both lists and never used, kept as its own count so the
  // register read needs no adder. The count less one is kept beside it, so
  // that the writer's late pop only picks one of the sums. The keep stops
  // synthesis from sharing one adder behind the pop.
  logic [CELL_BITS-1:0] cells_free_less;
  logic [CELL_BITS-1:0] credit_cells;
  logic                 pop_taken;

  (* keep *) logic [CELL_BITS-1:0] free_credited;
  (* keep *) logic [CELL_BITS-1:0] less_credited;
  (* keep *) logic [CELL_BITS-1:0] less_popped;

  assign credit_cells = ((credit[0] || credit[1]) ? (credit_two ? CELL_BITS'(2) : CELL_BITS'(1)) : '0)
                        + CELL_BITS'(check_valid && !check_marked);
  assign free_credited = cells_free + credit_cells;
  assign less_credited = cells_free_less + credit_cells;
  assign less_popped = cells_free_less + (credit_cells - CELL_BITS'(1));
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
