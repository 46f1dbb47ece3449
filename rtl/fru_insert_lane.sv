// One search lane. A lane takes a job that can't be appended, fetches its
// context word from bank C when the cache misses, searches levels 3 to 0 from
// the heads and settles the piece. Every level memory is read by this lane
// only in cycles of its own phase, so a step (address, read register, compare,
// next address) takes exactly 2 cycles and the other lane fills the cycles
// between. A split walks the cell chain and loops back with the remainder.
module fru_insert_lane
  import fru_pkg::*;
#(
  parameter logic PARITY = 1'b0
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       phase,
  input  logic [6:0]                 fragment_limit,

  // Work from the dispatcher
  output logic                       idle,
  input  logic                       start_valid,
  input  insert_job_t                start_job,
  input  logic                       start_expire,
  input  logic                       start_fetch,
  input  logic [2:0]                 start_entry,
  output logic [2:0]                 entry,
  output insert_job_t                job,
  output logic                       expire,

  // Cache entry of this lane
  input  context_word_t              word,
  input  logic [3:0]                 tail_known,
  input  logic [3:0][DESC_BITS-1:0]  tail_descriptor,
  input  logic [3:1][OFF8_BITS-1:0]  tail_start8,
  input  level0_node_t               tail0_node,
  input  logic                       writes_pending,

  // Bank C fetch
  output logic                       fetch_request,
  input  logic                       fetch_grant,
  input  logic                       fetch_valid,

  // Level stage shared with the other lane of this phase
  output logic                       held_valid,
  output logic [1:0]                 held_level,
  output logic                       issue_valid,
  output logic [1:0]                 issue_level,
  input  logic                       partner_held_valid,
  input  logic [1:0]                 partner_held_level,
  input  logic                       partner_issue_valid,
  input  logic [1:0]                 partner_issue_level,

  // Level memory reads
  output logic                       read_valid,
  output logic [1:0]                 read_level,
  output logic [DESC_BITS-1:0]       read_descriptor,
  input  logic                       result_valid,
  input  logic [63:0]                result_data,

  // Chain walk for splits
  output logic                       walking,
  output logic                       walk_request,
  output logic [CELL_BITS-1:0]       walk_cell,
  input  logic                       walk_ready,
  input  logic                       walk_result_valid,
  input  logic [CELL_BITS-1:0]       walk_result_next,

  // Spare descriptor and level claim
  input  logic                       spare_valid,
  input  logic [DESC_BITS-1:0]       spare_descriptor,
  input  logic [1:0]                 granted_level,

  // Commit
  output logic                       commit_request,
  output logic [1:0]                 commit_kind,
  input  logic                       commit_grant,
  output logic                       settle_linked,
  output logic                       settle_split,
  output logic                       settle_finished,
  output logic                       settle_complete,
  output logic [DESC_BITS-1:0]       settle_piece_descriptor,
  output logic [7:0]                 settle_write_valid,
  output logic [7:0][DESC_BITS-1:0]  settle_write_descriptor,
  output logic [7:0][63:0]           settle_write_data,
  output context_word_t              settle_word,
  output logic [3:0]                 settle_tail_known,
  output logic [3:0][DESC_BITS-1:0]  settle_tail_descriptor,
  output logic [3:1][OFF8_BITS-1:0]  settle_tail_start8,
  output level0_node_t               settle_tail0_node,
  output logic                       settle_release_valid,
  output logic [CELL_BITS-1:0]       settle_release_first,
  output logic [CELL_BITS-1:0]       settle_release_last,
  output logic                       settle_free_valid,
  output logic                       settle_spare_take,
  output logic [COUNTERS-1:0]        settle_events
);

  // Commit kinds
  localparam logic [1:0] COMMIT_PIECE  = 2'd0;
  localparam logic [1:0] COMMIT_LATE   = 2'd1;
  localparam logic [1:0] COMMIT_EXPIRE = 2'd2;
  localparam logic [1:0] COMMIT_CLOSED = 2'd3;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_FETCH,
    STATE_FETCH_WAIT,
    STATE_CHECK,
    STATE_WAIT_WRITES,
    STATE_SEARCH,
    STATE_WALK,
    STATE_WALK_WAIT,
    STATE_COMMIT
  } state_t;

  state_t state;

  // Piece being placed
  logic [OFF8_BITS-1:0]       piece_start8;
  logic [CELL_BITS-1:0]       piece_first_cell;
  logic [3:0]                 piece_header_units;
  logic                       first_piece;
  logic                       sets_total;
  logic                       linked_any;
  logic                       trimmed_any;
  logic                       owner_valid;
  logic [DESC_BITS-1:0]       owner_descriptor;
  level0_node_t               owner_node;

  // Search state
  logic [1:0]                 level;
  logic [DESC_BITS-1:0]       cursor;
  logic                       outstanding;
  logic                       pred0_valid;
  logic [DESC_BITS-1:0]       pred0_descriptor;
  level0_node_t               pred0_node;
  logic                       succ0_valid;
  level0_node_t               succ0_node;
  logic [3:1]                 pred_valid;
  logic [3:1][DESC_BITS-1:0]  pred_descriptor;
  logic [3:1][OFF8_BITS-1:0]  pred_start8;
  logic [3:1]                 pred_next_valid;
  logic [3:1][DESC_BITS-1:0]  pred_next;
  logic [3:1]                 succ_valid;

  // Split walk
  logic                       walked;
  logic [7:0]                 walk_count;
  logic [CELL_BITS-1:0]       walk_before;

  assign idle = state == STATE_IDLE;
  assign fetch_request = state == STATE_FETCH;
  assign walk_request = state == STATE_WALK;
  assign walking = state == STATE_WALK || state == STATE_WALK_WAIT;

  // Settle
  logic [7:0]           walk_cells;
  logic                 walk_needed;
  logic                 limit_drop;
  logic [3:0]           tail_known_next;
  logic                 owner_valid_next;
  logic [DESC_BITS-1:0] owner_descriptor_next;
  level0_node_t         owner_node_next;
  logic                 sets_total_next;
  logic                 linked_any_next;
  logic                 trimmed_any_next;
  logic [OFF8_BITS-1:0] remainder_start8;
  logic [CELL_BITS-1:0] remainder_first_cell;
  logic [3:0]           remainder_header_units;

  fru_insert_settle u_settle (
    .first_piece            (first_piece),
    .sets_total             (sets_total),
    .linked_any             (linked_any),
    .trimmed_any            (trimmed_any),
    .ipv6                   (job.ipv6),
    .more                   (job.more),
    .end_bytes              (job.end_bytes),
    .descriptor             (job.descriptor),
    .last_cell              (job.last_cell),
    .start8                 (piece_start8),
    .first_cell             (piece_first_cell),
    .header_units           (piece_header_units),
    .fragment_limit         (fragment_limit),
    .word                   (word),
    .pred0_valid            (pred0_valid),
    .pred0_descriptor       (pred0_descriptor),
    .pred0_node             (pred0_node),
    .succ0_valid            (succ0_valid),
    .succ0_node             (succ0_node),
    .pred_valid             (pred_valid),
    .pred_descriptor        (pred_descriptor),
    .pred_start8            (pred_start8),
    .pred_next_valid        (pred_next_valid),
    .pred_next              (pred_next),
    .succ_valid             (succ_valid),
    .tail_known             (tail_known),
    .tail_descriptor        (tail_descriptor),
    .tail_start8            (tail_start8),
    .tail0_node             (tail0_node),
    .owner_valid            (owner_valid),
    .owner_descriptor       (owner_descriptor),
    .owner_node             (owner_node),
    .walk_before            (walk_before),
    .walk_first             (walk_cell),
    .spare_descriptor       (spare_descriptor),
    .granted_level          (granted_level),
    .limit_drop             (limit_drop),
    .split                  (settle_split),
    .linked                 (settle_linked),
    .walk_cells             (walk_cells),
    .finished               (settle_finished),
    .complete               (settle_complete),
    .piece_descriptor       (settle_piece_descriptor),
    .write_valid            (settle_write_valid),
    .write_descriptor       (settle_write_descriptor),
    .write_data             (settle_write_data),
    .word_next              (settle_word),
    .tail_known_next        (tail_known_next),
    .tail_descriptor_next   (settle_tail_descriptor),
    .tail_start8_next       (settle_tail_start8),
    .tail0_node_next        (settle_tail0_node),
    .owner_valid_next       (owner_valid_next),
    .owner_descriptor_next  (owner_descriptor_next),
    .owner_node_next        (owner_node_next),
    .sets_total_next        (sets_total_next),
    .linked_any_next        (linked_any_next),
    .trimmed_any_next       (trimmed_any_next),
    .remainder_start8       (remainder_start8),
    .remainder_first_cell   (remainder_first_cell),
    .remainder_header_units (remainder_header_units),
    .release_valid          (settle_release_valid),
    .release_first          (settle_release_first),
    .release_last           (settle_release_last),
    .free_valid             (settle_free_valid),
    .spare_take             (settle_spare_take),
    .events                 (settle_events)
  );

  assign settle_tail_known = tail_known_next;
  assign walk_needed = commit_kind == COMMIT_PIECE && settle_split && walk_cells != '0 && !walked;
  assign commit_request = state == STATE_COMMIT && !walk_needed && !(settle_split && settle_linked && !spare_valid);

  // Commit kind from the fetched word
  always_comb begin
    commit_kind = COMMIT_PIECE;
    if (expire) begin
      commit_kind = word.spare[0] ? COMMIT_CLOSED : COMMIT_EXPIRE;
    end else if (word.spare[0]) begin
      commit_kind = COMMIT_LATE;
    end
  end

  // Search step: compare the node just read and pick the next address
  level0_node_t node0;
  level_node_t  node;
  logic [OFF8_BITS-1:0] node_start8;
  logic                 node_next_valid;
  logic [DESC_BITS-1:0] node_next;
  logic                 node_before;
  logic                 pred_here;
  logic [DESC_BITS-1:0] pred_here_descriptor;
  logic [DESC_BITS-1:0] lower_head;

  assign node0 = result_data;
  assign node = result_data[22:0];
  assign node_start8 = level == 2'd0 ? node0.start8 : node.start8;
  assign node_next_valid = level == 2'd0 ? node0.next_valid : node.next_valid;
  assign node_next = level == 2'd0 ? node0.next : node.next;
  assign node_before = node_start8 <= piece_start8;

  always_comb begin
    pred_here = 1'b0;
    pred_here_descriptor = pred0_descriptor;
    lower_head = word.heads[DESC_BITS-1:0];
    for (int upper = 1; upper < 4; upper++) begin
      if (level == 2'(upper)) begin
        pred_here = pred_valid[upper];
        pred_here_descriptor = pred_descriptor[upper];
        lower_head = word.heads[(upper-1)*DESC_BITS +: DESC_BITS];
      end
    end
    if (node_before) begin
      pred_here = 1'b1;
      pred_here_descriptor = cursor;
    end
  end

  // Highest level that holds a node
  logic [1:0] top_level;

  always_comb begin
    top_level = 2'd0;
    for (int upper = 1; upper < 4; upper++) begin
      if (word.head_valid[upper]) begin
        top_level = 2'(upper);
      end
    end
  end

  // Next read: a lane may not enter the level that its partner holds, and the
  // second lane of a phase also yields to the first lane's read of this cycle.
  logic       search_ready;
  logic       continuing;
  logic       want_read;
  logic [1:0] want_level;
  logic       blocked;
  logic       issue;

  assign search_ready = (state == STATE_CHECK && !(expire || word.spare[0]
      || word.fragments >= fragment_limit || !word.head_valid[0]) && !writes_pending)
      || (state == STATE_WAIT_WRITES && !writes_pending);
  assign continuing = (node_before && node_next_valid) || level != 2'd0;

  always_comb begin
    want_read = 1'b0;
    want_level = level;
    if (search_ready) begin
      want_read = phase != PARITY;
      want_level = top_level;
    end else if (state == STATE_SEARCH && !outstanding) begin
      want_read = phase != PARITY;
    end else if (state == STATE_SEARCH && !read_valid && result_valid && continuing) begin
      want_read = 1'b1;
      want_level = node_before && node_next_valid ? level : level - 2'd1;
    end
  end

  assign blocked = (partner_held_valid && partner_held_level == want_level)
      || (partner_issue_valid && partner_issue_level == want_level);
  assign issue = want_read && !blocked;
  assign issue_valid = issue;
  assign issue_level = want_level;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else if (issue) begin
      held_valid <= 1'b1;
      held_level <= want_level;
    end else if (state != STATE_SEARCH) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      read_valid <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_valid) begin
            state <= start_fetch ? STATE_FETCH : STATE_CHECK;
          end
        end

        STATE_FETCH: begin
          if (fetch_grant) begin
            state <= STATE_FETCH_WAIT;
          end
        end

        STATE_FETCH_WAIT: begin
          if (fetch_valid) begin
            state <= STATE_CHECK;
          end
        end

        STATE_CHECK: begin
          if (expire || word.spare[0] || word.fragments >= fragment_limit || !word.head_valid[0]) begin
            state <= STATE_COMMIT;
          end else if (writes_pending) begin
            state <= STATE_WAIT_WRITES;
          end else begin
            state <= STATE_SEARCH;
            read_valid <= issue;
            outstanding <= issue;
          end
        end

        STATE_WAIT_WRITES: begin
          if (!writes_pending) begin
            state <= STATE_SEARCH;
            read_valid <= issue;
            outstanding <= issue;
          end
        end

        STATE_SEARCH: begin
          if (!outstanding) begin
            read_valid <= issue;
            outstanding <= issue;
          end else if (read_valid) begin
            read_valid <= 1'b0;
          end else if (result_valid) begin
            if (continuing) begin
              read_valid <= issue;
              outstanding <= issue;
            end else begin
              outstanding <= 1'b0;
              state <= STATE_COMMIT;
            end
          end
        end

        STATE_WALK: begin
          if (walk_ready) begin
            state <= STATE_WALK_WAIT;
          end
        end

        STATE_WALK_WAIT: begin
          if (walk_result_valid) begin
            state <= walk_count == 8'd1 ? STATE_COMMIT : STATE_WALK;
          end
        end

        STATE_COMMIT: begin
          if (walk_needed) begin
            state <= STATE_WALK;
          end else if (commit_grant) begin
            if (commit_kind != COMMIT_PIECE || settle_finished) begin
              state <= STATE_IDLE;
            end else begin
              state <= STATE_WAIT_WRITES;
            end
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Job and piece registers
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && start_valid) begin
      job <= start_job;
      expire <= start_expire;
      entry <= start_entry;
      piece_start8 <= start_job.start8;
      piece_first_cell <= start_job.first_cell;
      piece_header_units <= start_job.header_units;
      first_piece <= 1'b1;
      sets_total <= 1'b0;
      linked_any <= 1'b0;
      trimmed_any <= 1'b0;
      owner_valid <= 1'b0;
      walked <= 1'b0;
    end

    if (state == STATE_COMMIT && commit_grant && commit_kind == COMMIT_PIECE && !settle_finished) begin
      piece_start8 <= remainder_start8;
      piece_first_cell <= remainder_first_cell;
      piece_header_units <= remainder_header_units;
      first_piece <= 1'b0;
      sets_total <= sets_total_next;
      linked_any <= linked_any_next;
      trimmed_any <= trimmed_any_next;
      owner_valid <= owner_valid_next;
      owner_descriptor <= owner_descriptor_next;
      owner_node <= owner_node_next;
      walked <= 1'b0;
    end

    // Split walk
    if (state == STATE_COMMIT && walk_needed) begin
      walk_count <= walk_cells;
      walk_cell <= piece_first_cell;
    end
    if (state == STATE_WALK_WAIT && walk_result_valid) begin
      walk_count <= walk_count - 8'd1;
      walk_before <= walk_cell;
      walk_cell <= walk_result_next;
      walked <= 1'b1;
    end
  end

  // Search registers
  always_ff @(posedge clk) begin
    if (state == STATE_CHECK || (state == STATE_WAIT_WRITES && !writes_pending)) begin
      level <= top_level;
      cursor <= word.heads[top_level*DESC_BITS +: DESC_BITS];
      pred0_valid <= 1'b0;
      succ0_valid <= 1'b0;
      pred_valid <= '0;
      succ_valid <= '0;
    end

    if (state == STATE_SEARCH && outstanding && !read_valid && result_valid) begin
      if (node_before) begin
        if (level == 2'd0) begin
          pred0_valid <= 1'b1;
          pred0_descriptor <= cursor;
          pred0_node <= node0;
        end else begin
          pred_valid[level] <= 1'b1;
          pred_descriptor[level] <= cursor;
          pred_start8[level] <= node.start8;
          pred_next_valid[level] <= node.next_valid;
          pred_next[level] <= node.next;
        end
      end else begin
        if (level == 2'd0) begin
          succ0_valid <= 1'b1;
          succ0_node <= node0;
        end else begin
          succ_valid[level] <= 1'b1;
        end
      end

      // Next address: along this level, or down from the predecessor or head
      if (node_before && node_next_valid) begin
        cursor <= node_next;
      end else if (level != 2'd0) begin
        level <= level - 2'd1;
        cursor <= pred_here ? pred_here_descriptor : lower_head;
      end
    end
  end

  assign read_level = level;
  assign read_descriptor = cursor;

endmodule
