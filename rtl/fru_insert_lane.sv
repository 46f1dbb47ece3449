// One search lane. A lane takes a job that can't be appended, fetches its
// context word from bank C when the cache misses, searches levels 3 to 0 from
// the heads and then offers its neighbours to the engine's shared settle stage.
// On each level it holds one of the two phases of that level's memory, so a
// step (address, read register, compare, next address) takes exactly 2
// cycles and another lane can use the other phase. A second job of the same
// context may search beside the first. It offers its piece only once the
// first job has been applied, searches again if that apply changed a level-0
// neighbour it found, goes in on level 0 alone if the apply changed only an
// upper one, and stops if that apply completed the datagram.
// The apply stage answers each offer: done, next piece of a split, walk the
// cell chain first, or retry.
module fru_insert_lane
  import fru_pkg::*;
#(
  parameter int ENTRY_BITS = 3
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
  input  logic [ENTRY_BITS-1:0]      start_entry,
  input  logic                       start_tail_valid,
  input  logic [DESC_BITS-1:0]       start_tail_descriptor,
  input  logic [OFF8_BITS-1:0]       start_tail_start8,
  output logic [ENTRY_BITS-1:0]      entry,
  output insert_job_t                job,
  output logic                       expire,

  // Cache entry of this lane
  input  context_word_t              word,
  input  logic                       writes_pending,

  // Bank C fetch
  output logic                       fetch_request,
  input  logic                       fetch_grant,
  input  logic                       fetch_valid,

  // Level slots. A slot is one phase of one level (the two level-0 banks
  // count as one level), granted by the level memories to a lane that starts
  // on a level, and held while the lane steps along it or moves down into a
  // free slot of a level below.
  output logic                       held_valid,
  output logic [1:0]                 held_level,
  output logic                       held_parity,
  output logic                       start_request,
  output logic [1:0]                 start_level,
  input  logic                       start_grant,
  input  logic [1:0][3:0]            slots_held,
  input  logic [3:0]                 levels_granted,

  // Older job of the same context, and the applies of other jobs to the
  // lane's cache entry: the claimed writes, the level-0, 1, 2 and 3
  // predecessors that they rewrite and the new node
  input  logic                       ahead,
  input  logic                       other_apply,
  input  logic                       other_close,
  input  logic [7:0]                 other_claim,
  input  logic [3:0][DESC_BITS-1:0]  other_target,
  input  logic [DESC_BITS-1:0]       other_piece,

  // Level memory reads
  output logic                       read_valid,
  output logic [1:0]                 read_level,
  output logic [DESC_BITS-1:0]       read_descriptor,
  input  logic                       result_valid,
  input  logic [63:0]                result_data,
  input  logic [4:0]                 result_select,
  input  logic [4:0][OFF8_BITS-1:0]  memory_start8,
  input  logic [OFF8_BITS-1:0]       level2_next_start8,
  input  logic [OFF8_BITS-1:0]       level2_below_start8,

  // Chain walk for splits
  output logic                       walking,
  output logic                       walk_request,
  output logic [CELL_BITS-1:0]       walk_cell,
  input  logic                       walk_ready,
  input  logic                       walk_result_valid,
  input  logic [CELL_BITS-1:0]       walk_result_next,

  // Offer to the settle stage
  output logic                       commit_request,
  output logic [1:0]                 commit_kind,
  input  logic                       commit_grant,
  output logic [13:0]                end8,
  output logic [OFF8_BITS-1:0]       piece_start8,
  output logic [CELL_BITS-1:0]       piece_first_cell,
  output logic [3:0]                 piece_header_units,
  output logic                       first_piece,
  output logic                       sets_total,
  output logic                       linked_any,
  output logic                       trimmed_any,
  output logic                       owner_valid,
  output logic [DESC_BITS-1:0]       owner_descriptor,
  output level0_node_t               owner_node,
  output logic                       pred0_valid,
  output logic [DESC_BITS-1:0]       pred0_descriptor,
  output level0_node_t               pred0_node,
  output logic                       succ0_valid,
  output level0_node_t               succ0_node,
  output logic [3:1]                 pred_valid,
  output logic [3:1][DESC_BITS-1:0]  pred_descriptor,
  output logic [3:1][OFF8_BITS-1:0]  pred_start8,
  output logic [3:1]                 pred_next_valid,
  output logic [3:1][DESC_BITS-1:0]  pred_next,
  output logic [3:1]                 succ_valid,
  output logic                       level0_only,
  output logic [OFF8_BITS-1:0]       succ2_start8,
  output logic [OFF8_BITS-1:0]       succ1_start8,
  output logic                       pred1_upper,
  output logic                       pred2_below_known,
  output logic                       pred2_below_valid,
  output logic [DESC_BITS-1:0]       pred2_below,
  output logic [OFF8_BITS-1:0]       pred2_below_start8,
  output logic                       walked,
  output logic [CELL_BITS-1:0]       walk_before,
  output logic [16:0]                remainder_offset,

  // Answer of the apply stage
  input  logic                       apply_valid,
  input  logic                       apply_done,
  input  logic                       apply_next,
  input  logic                       apply_walk,
  input  logic [7:0]                 apply_walk_cells,
  input  logic [OFF8_BITS-1:0]       remainder_start8,
  input  logic [CELL_BITS-1:0]       remainder_first_cell,
  input  logic [3:0]                 remainder_header_units,
  input  logic                       sets_total_next,
  input  logic                       linked_any_next,
  input  logic                       trimmed_any_next,
  input  logic                       owner_valid_next,
  input  logic [DESC_BITS-1:0]       owner_descriptor_next,
  input  level0_node_t               owner_node_next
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
    STATE_COMMIT,
    STATE_APPLY,
    STATE_ORDER
  } state_t;

  state_t state;

  // Search state
  logic [1:0]                 level;
  logic [DESC_BITS-1:0]       cursor;
  logic                       read_held;
  logic                       search_done;
  logic                       outstanding;

  // Split walk
  logic [7:0]                 walk_count;

  // Cells in front of a split's remainder, ready one cycle after the search
  // ends, because the settle stage picks a lane a cycle ahead.
  logic [16:0]                lead_bytes;

  always_comb begin
    if (piece_start8 == '0 && job.ipv6) begin
      lead_bytes = (17'(piece_header_units) + 17'd1) * 17'd8;
    end else begin
      lead_bytes = 17'(piece_header_units) * 17'd4;
    end
  end

  // The offset is worked out from both successors, the candidate just read
  // and the one held, and the late compare only picks one. The pick is an
  // AND-OR, because synthesis moves a plain select of two sums in front of a
  // shared adder.
  level0_node_t succ0_candidate;
  logic         succ0_from_candidate;
  logic [16:0]  remainder_candidate;
  logic [16:0]  remainder_held;

  assign remainder_candidate = {14'(succ0_candidate.end8) - 14'(piece_start8), 3'b000} + lead_bytes;
  assign remainder_held = {14'(succ0_node.end8) - 14'(piece_start8), 3'b000} + lead_bytes;

  always_ff @(posedge clk) begin
    remainder_offset <= (remainder_candidate & {17{succ0_from_candidate}})
                      | (remainder_held & {17{!succ0_from_candidate}});
  end

  assign idle = state == STATE_IDLE;
  assign fetch_request = state == STATE_FETCH;
  assign walk_request = state == STATE_WALK;
  assign walking = state == STATE_WALK || state == STATE_WALK_WAIT;

  logic in_order;

  assign commit_request = state == STATE_COMMIT || (search_done && in_order);

  // Only a piece that swallows its successor comes back from the apply stage,
  // for its remainder, a walk or a retry. Any other commit is applied in the
  // next cycle for certain, so the lane is free as soon as it is granted.
  logic may_split;

  assign may_split = succ0_valid && 14'(succ0_node.end8) < end8;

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
  logic                 node_next_valid;
  logic [DESC_BITS-1:0] node_next;
  logic [DESC_BITS-1:0] down_cursor;

  assign node0 = result_data;
  assign node = result_data[22:0];
  assign node_next_valid = level == 2'd0 ? node0.next_valid : node.next_valid;
  assign node_next = level == 2'd0 ? node0.next : node.next;

  // The offset is compared at every memory's output in two halves, and the
  // next cycle joins the halves and lets the read select pick the answer.
  // This keeps the compare short enough for the memory's late read data.
  logic [4:0] upper_less;
  logic [4:0] upper_same;
  logic [4:0] lower_at_most;

  for (genvar memory = 0; memory < 5; memory++) begin : g_compare
    logic [OFF8_BITS-1:0] offset;

    assign offset = memory_start8[memory];
    assign upper_less[memory] = offset[12:6] < piece_start8[12:6];
    assign upper_same[memory] = offset[12:6] == piece_start8[12:6];
    assign lower_at_most[memory] = offset[5:0] <= piece_start8[5:0];
  end

  // The level-2 word also gives its successor's offset, compared the same way
  logic next_upper_less;
  logic next_upper_same;
  logic next_lower_at_most;

  assign next_upper_less = level2_next_start8[12:6] < piece_start8[12:6];
  assign next_upper_same = level2_next_start8[12:6] == piece_start8[12:6];
  assign next_lower_at_most = level2_next_start8[5:0] <= piece_start8[5:0];

  logic below_upper_less;
  logic below_upper_same;
  logic below_lower_at_most;

  assign below_upper_less = level2_below_start8[12:6] < piece_start8[12:6];
  assign below_upper_same = level2_below_start8[12:6] == piece_start8[12:6];
  assign below_lower_at_most = level2_below_start8[5:0] <= piece_start8[5:0];

  // Successor bound. The node found past the piece on a level is past it on
  // every level below, so a walk that comes to it from its predecessor need
  // not read it again. On level 0 the bound stands in for the successor only
  // when it starts at or after the piece's end, because a successor that the
  // piece overlaps is needed whole.
  logic                 bound_valid;
  logic [DESC_BITS-1:0] bound_descriptor;
  logic [OFF8_BITS-1:0] bound_start8;
  logic                 bound_clear;
  logic                 bound_next;
  logic                 bound_reached;
  logic                 along;

  assign bound_next = bound_valid && node_next_valid && node_next == bound_descriptor
      && (level != 2'd0 || bound_clear);
  assign along = node_next_valid && !bound_next;

  // A node read on level 2 names its own level-1 successor. Moving down from
  // it, the lane goes straight to that successor, or on to level 0 when there
  // is none before the bound, instead of reading the node again on level 1.
  level2_node_t node2;
  logic         below_jump_before;
  logic         below_skip_before;
  logic         below_jump_after;
  logic         below_skip_after;

  assign node2 = result_data[$bits(level2_node_t)-1:0];
  assign below_jump_before = level == 2'd2 && node2.below_known && node2.below_valid
      && !(node_next_valid && node2.below == bound_descriptor);
  assign below_skip_before = level == 2'd2 && node2.below_known && !below_jump_before;
  logic below_past_after;
  logic below_offset_after;

  assign below_past_after = 14'(pred2_below_start8) > 14'(piece_start8);
  assign below_offset_after = level == 2'd2 && pred_valid[2] && pred2_below_known && pred2_below_valid
      && pred2_below != cursor && below_past_after;
  assign below_jump_after = level == 2'd2 && pred_valid[2] && pred2_below_known && pred2_below_valid
      && pred2_below != cursor && !below_past_after;
  assign below_skip_after = level == 2'd2 && pred_valid[2] && pred2_below_known && !below_jump_after;

  // The same when the level-2 successor, known from its offset, lies past the piece
  logic below_jump_stop;
  logic below_skip_stop;

  assign below_jump_stop = node2.below_known && node2.below_valid && node2.below != node_next;
  assign below_skip_stop = node2.below_known && !below_jump_stop;

  // Where a move down goes when the node read lies past the piece: the
  // predecessor on this level, or the head of the level below. The compare
  // then only picks between this and the node's own pointers.
  // Heads as plain vectors, because Icarus takes no variable select of a
  // struct member
  logic [3:0][DESC_BITS-1:0] heads;
  logic [3:0]                head_valid;

  assign heads = word.heads;
  assign head_valid = word.head_valid;

  always_comb begin
    down_cursor = cursor;
    for (int upper = 1; upper < 4; upper++) begin
      if (level == 2'(upper)) begin
        down_cursor = pred_valid[upper] ? pred_descriptor[upper] : heads[upper-1];
      end
    end
  end

  // Highest level that holds a node
  logic [1:0] top_level;

  always_comb begin
    top_level = 2'd0;
    for (int upper = 1; upper < 4; upper++) begin
      if (head_valid[upper]) begin
        top_level = 2'(upper);
      end
    end
  end

  // The cached level-3 tail, as handed over. Any apply to the entry may move
  // it, so it is dropped then. A piece at or past it needs no level-3 read,
  // and its search starts on level 2 at the tail.
  logic                 tail3_valid;
  logic [DESC_BITS-1:0] tail3_descriptor;
  logic [OFF8_BITS-1:0] tail3_start8;
  logic                 from_tail;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail3_valid <= 1'b0;
    end else if (state == STATE_IDLE) begin
      tail3_valid <= start_valid && start_tail_valid;
    end else if (other_apply || (state == STATE_APPLY && apply_valid)) begin
      tail3_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && start_valid) begin
      tail3_descriptor <= start_tail_descriptor;
      tail3_start8 <= start_tail_start8;
    end
  end

  assign from_tail = tail3_valid && top_level == 2'd3 && 14'(tail3_start8) <= 14'(piece_start8);

  // Search step boundaries
  logic cursor_start;
  logic cursor_step;

  assign cursor_start = state == STATE_CHECK || (state == STATE_WAIT_WRITES && !writes_pending);
  assign cursor_step = state == STATE_SEARCH && outstanding && !read_held && result_valid;

  // Applies of other jobs to this context while the lane searches. The
  // first is kept and checked against the nodes found once the older job is
  // done, and a second marks the search stale. A pointer to the new node can
  // land in its memory before the node itself, so a search that reaches the
  // new node stops there and is stale too, unless it read the node after
  // every write of the apply had landed.
  logic                      record_valid;
  logic                      record_stale;
  logic [7:0]                record_claim;
  logic [3:0][DESC_BITS-1:0] record_target;
  logic [DESC_BITS-1:0]      record_piece;
  logic [DESC_BITS-1:0]      succ0_descriptor;
  logic                      abort;
  logic                      read_fresh;

  assign abort = record_stale || (record_valid && record_claim[1] && cursor == record_piece && !read_fresh);

  // A read is fresh when the apply kept in the record has no write left in
  // the queues, so the node read already holds every change of that apply.
  // Its result comes exactly one cycle after the read, so the mark is taken
  // in every cycle, which keeps it off the read valid.
  always_ff @(posedge clk) begin
    read_fresh <= record_valid && !writes_pending;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
      record_stale <= 1'b0;
    end else if (other_apply) begin
      record_valid <= 1'b1;
      record_stale <= (record_valid && !cursor_start) || other_close;
    end else if (cursor_start) begin
      record_valid <= 1'b0;
      record_stale <= 1'b0;
    end else if (cursor_step && abort) begin
      record_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (other_apply && (!record_valid || cursor_start)) begin
      record_claim <= other_claim;
      record_target <= other_target;
      record_piece <= other_piece;
    end
  end

  // The older job's apply changed a node found here when it linked its piece
  // after the same predecessor on a level, both at the head included, or
  // rewrote the level-0 predecessor or successor found here. A node read
  // fresh already shows the change.
  logic [3:0] level_changed;
  logic       pred0_fresh;
  logic       succ0_fresh;
  logic [3:1] pred_fresh;
  logic       stale;

  always_comb begin
    level_changed[0] = (record_claim[0]
        && ((pred0_valid && !pred0_fresh && record_target[0] == pred0_descriptor)
        || (succ0_valid && !succ0_fresh && record_target[0] == succ0_descriptor)))
        || (record_claim[1] && !record_claim[0] && !pred0_valid);
    for (int upper = 1; upper < 4; upper++) begin
      level_changed[upper] = (record_claim[2*upper+1] && !record_claim[2*upper] && !pred_valid[upper])
          || (record_claim[2*upper] && pred_valid[upper] && !pred_fresh[upper]
          && record_target[upper] == pred_descriptor[upper]);
    end
  end

  // Only a change on level 0 makes the search stale. The piece keeps its
  // level-0 neighbours when only an upper level changed, and goes in on level
  // 0 alone, because its upper predecessors and tails may no longer hold.
  assign stale = record_stale || (record_valid && level_changed[0]);
  assign level0_only = record_valid && |level_changed[3:1];
  assign in_order = !ahead && !record_valid && !record_stale;

  // Next read. A lane that starts on a level asks the level memories for
  // the slot of that level in the next cycle's phase. A move down takes the
  // slot below in the lane's own phase, unless another lane holds it or a
  // starting lane has just been granted it, and otherwise asks again as a
  // start. A lane never waits while it steps along a level, because it holds
  // that level's slot.
  logic       search_ready;
  logic       starting;
  logic       retrying;
  logic [1:0] level_below;
  logic [3:0] own_slots;
  logic [3:0] taken;
  logic       down_blocked;
  logic       skip_blocked;

  assign search_ready = (state == STATE_CHECK && !(expire || word.spare[0]
      || word.fragments >= fragment_limit || !word.head_valid[0]) && !writes_pending)
      || (state == STATE_WAIT_WRITES && !writes_pending && !word.spare[0]);
  assign level_below = level - 2'd1;
  assign own_slots = held_parity ? slots_held[1] : slots_held[0];
  assign taken = own_slots | levels_granted;
  assign down_blocked = taken[level_below];

  // A lane on level 2 that goes on to level 0 yields to any lane holding
  // level 1 in its phase, which may move down in the same cycle
  assign skip_blocked = taken[0] || own_slots[1];

  // A step's next read is settled in the cycle after the compare, which is
  // the lane's address cycle. The compare cycle only registers its answer
  // and both outcomes, worked out ahead of it, and the address cycle picks
  // one. This keeps the memory read and the compare apart from everything
  // they decide.
  logic                 issue;
  logic                 settling;
  logic                 settle_before;
  logic [4:0]           upper_less_held;
  logic [4:0]           upper_same_held;
  logic [4:0]           lower_at_most_held;
  logic                 next_upper_less_held;
  logic                 next_upper_same_held;
  logic                 next_lower_at_most_held;
  logic                 stop_possible;
  logic                 continue_if_stop;
  logic                 issue_if_stop;
  logic [1:0]           level_if_stop;
  logic [DESC_BITS-1:0] cursor_if_stop;
  logic                 jump_if_stop;
  logic                 skip_if_stop;
  logic                 settle_stop;
  logic                 along_held;
  logic                 jump_down;
  logic                 issue_if_offset;
  logic                 offset_if_after;
  logic                 below_upper_less_held;
  logic                 below_upper_same_held;
  logic                 below_lower_at_most_held;
  logic                 settle_offset;
  logic                 jump_now;
  logic                 skip_now;
  logic                 continue_if_before;
  logic                 continue_if_after;
  logic                 issue_if_before;
  logic                 issue_if_after;
  logic [1:0]           level_if_before;
  logic [1:0]           level_if_after;
  logic [DESC_BITS-1:0] cursor_if_before;
  logic [DESC_BITS-1:0] cursor_if_after;
  logic                 jump_if_before;
  logic                 skip_if_before;
  logic                 jump_if_after;
  logic                 skip_if_after;
  logic                 settled_continue;
  logic                 settled_issue;
  logic [1:0]           settled_level;
  logic [DESC_BITS-1:0] settled_cursor;

  assign issue = starting && start_grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settling <= 1'b0;
    end else begin
      settling <= cursor_step;
    end
  end

  always_ff @(posedge clk) begin
    if (cursor_step) begin
      upper_less_held <= upper_less;
      upper_same_held <= upper_same;
      lower_at_most_held <= lower_at_most;
      next_upper_less_held <= next_upper_less;
      next_upper_same_held <= next_upper_same;
      next_lower_at_most_held <= next_lower_at_most;
      stop_possible <= along && level == 2'd2;
      along_held <= along;
      jump_down <= along ? level == 2'd2 && below_jump_stop : below_jump_before;
      issue_if_offset <= !abort && !skip_blocked;
      offset_if_after <= below_offset_after;
      below_upper_less_held <= below_upper_less;
      below_upper_same_held <= below_upper_same;
      below_lower_at_most_held <= below_lower_at_most;
      continue_if_stop <= !abort;
      issue_if_stop <= !abort && !(below_skip_stop ? skip_blocked : down_blocked);
      jump_if_stop <= below_jump_stop;
      skip_if_stop <= below_skip_stop;
      level_if_stop <= below_skip_stop ? 2'd0 : level_below;
      cursor_if_stop <= below_jump_stop ? node2.below : cursor;
      continue_if_before <= !abort && (along || level != 2'd0);
      continue_if_after <= !abort && level != 2'd0;
      issue_if_before <= !abort && (along || (level != 2'd0 && !(below_skip_before ? skip_blocked : down_blocked)));
      issue_if_after <= !abort && level != 2'd0 && !(below_skip_after ? skip_blocked : down_blocked);
      jump_if_before <= !along && below_jump_before;
      skip_if_before <= !along && below_skip_before;
      jump_if_after <= below_jump_after;
      skip_if_after <= below_skip_after;
      level_if_before <= along ? level : below_skip_before ? 2'd0 : level_below;
      level_if_after <= below_skip_after ? 2'd0 : level_below;
      cursor_if_before <= along ? node_next : below_jump_before ? node2.below : cursor;
      cursor_if_after <= below_jump_after ? pred2_below : down_cursor;
      bound_reached <= bound_next;
    end
  end

  // The read select still names the memory of this result, because it
  // changes only with the lane's next read
  assign settle_before = |((upper_less_held | (upper_same_held & lower_at_most_held)) & result_select);

  // A level-2 node before the piece whose successor lies past it ends the
  // level there, as a successor that is the bound does
  assign settle_stop = settle_before && stop_possible
      && !(next_upper_less_held || (next_upper_same_held && next_lower_at_most_held));

  // Moving down from a level-2 node whose level-1 successor lies past the
  // piece goes on to level 0 at once, that successor being the bound
  assign settle_offset = (settle_stop || (settle_before && !along_held)) && jump_down
      && !(below_upper_less_held || (below_upper_same_held && below_lower_at_most_held));
  assign settled_continue = settle_stop ? continue_if_stop : settle_before ? continue_if_before : continue_if_after;

  // A search that has ended offers its piece while it settles, so that the
  // registered compare costs no cycle
  assign search_done = state == STATE_SEARCH && settling && !settled_continue;
  assign settled_issue = settle_offset ? issue_if_offset
      : settle_stop ? issue_if_stop : settle_before ? issue_if_before : issue_if_after;
  assign settled_level = settle_offset ? 2'd0
      : settle_stop ? level_if_stop : settle_before ? level_if_before : level_if_after;
  assign settled_cursor = settle_offset ? cursor
      : settle_stop ? cursor_if_stop : settle_before ? cursor_if_before : cursor_if_after;
  assign jump_now = !settle_offset && (settle_stop ? jump_if_stop : jump_if_before);
  assign skip_now = settle_offset || (settle_stop ? skip_if_stop : skip_if_before);

  // A move down that finds its slot taken asks at once for the other phase of
  // the level, so that it loses one cycle when that phase is free
  assign retrying = state == STATE_SEARCH && settling && settled_continue && !settled_issue;
  assign start_level = retrying ? settled_level : search_ready ? (from_tail ? 2'd2 : top_level) : level;
  assign starting = search_ready || (state == STATE_SEARCH && !outstanding) || retrying;
  assign start_request = starting;

  // The slot is given up when the search ends and when a move down must
  // wait, so that a waiting lane blocks no other.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else if (settling && settled_issue) begin
      held_valid <= 1'b1;
      held_level <= settled_level;
    end else if (issue) begin
      held_valid <= 1'b1;
      held_level <= start_level;
      held_parity <= !phase;
    end else if (state != STATE_SEARCH || settling) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      read_held <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_valid) begin
            state <= state_t'(start_fetch ? STATE_FETCH : STATE_CHECK);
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
            state <= state_t'(in_order ? STATE_COMMIT : STATE_ORDER);
          end else if (writes_pending) begin
            state <= STATE_WAIT_WRITES;
          end else begin
            state <= STATE_SEARCH;
            read_held <= issue;
            outstanding <= issue;
          end
        end

        STATE_WAIT_WRITES: begin
          if (word.spare[0]) begin
            state <= STATE_CHECK;
          end else if (!writes_pending) begin
            state <= STATE_SEARCH;
            read_held <= issue;
            outstanding <= issue;
          end
        end

        STATE_SEARCH: begin
          if (settling) begin
            outstanding <= settled_issue || issue;
            read_held <= issue;
            if (!settled_continue) begin
              state <= state_t'(in_order ? STATE_COMMIT : STATE_ORDER);
            end
          end else if (!outstanding) begin
            read_held <= issue;
            outstanding <= issue;
          end else if (read_held) begin
            read_held <= 1'b0;
          end
        end

        STATE_WALK: begin
          if (walk_ready) begin
            state <= STATE_WALK_WAIT;
          end
        end

        STATE_WALK_WAIT: begin
          if (walk_result_valid) begin
            state <= state_t'(walk_count == 8'd1 ? STATE_COMMIT : STATE_WALK);
          end
        end

        STATE_ORDER: begin
          if (!ahead) begin
            state <= state_t'(stale ? STATE_CHECK : STATE_COMMIT);
          end
        end

        STATE_COMMIT: begin
          if (commit_grant) begin
            state <= state_t'(may_split ? STATE_APPLY : STATE_IDLE);
          end
        end

        STATE_APPLY: begin
          if (apply_valid) begin
            if (apply_done) begin
              state <= STATE_IDLE;
            end else if (apply_next) begin
              state <= STATE_WAIT_WRITES;
            end else if (apply_walk) begin
              state <= STATE_WALK;
            end else begin
              state <= STATE_COMMIT;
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
      end8 <= 14'((17'(start_job.end_bytes) + 17'd7) >> 3);
      first_piece <= 1'b1;
      sets_total <= 1'b0;
      linked_any <= 1'b0;
      trimmed_any <= 1'b0;
      owner_valid <= 1'b0;
      walked <= 1'b0;
    end

    if (state == STATE_APPLY && apply_valid && apply_next) begin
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
    if (state == STATE_APPLY && apply_valid && apply_walk) begin
      walk_count <= apply_walk_cells;
      walk_cell <= piece_first_cell;
    end
    if (state == STATE_WALK_WAIT && walk_result_valid) begin
      walk_count <= walk_count - 8'd1;
      walk_before <= walk_cell;
      walk_cell <= walk_result_next;
      walked <= 1'b1;
    end
  end

  // Search registers. Every node read is taken whole into a candidate
  // register and sorted into predecessor or successor in the next cycle, so
  // the compare drives a few flops only. The sort is done before the lane's
  // next compare, which comes 2 cycles after this one.
  logic                 candidate_valid;
  logic                 candidate_fresh;
  logic [1:0]           candidate_level;
  logic [DESC_BITS-1:0] candidate_descriptor;
  logic [63:0]          candidate_data;
  level0_node_t         candidate_node0;
  level_node_t          candidate_node;

  assign candidate_node0 = candidate_data;
  assign candidate_node = candidate_data[22:0];
  assign succ0_candidate = candidate_node0;
  assign succ0_from_candidate = candidate_valid && !settle_before && candidate_level == 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= cursor_step;
    end
  end

  always_ff @(posedge clk) begin
    if (cursor_step) begin
      candidate_fresh <= read_fresh;
      candidate_level <= level;
      candidate_descriptor <= cursor;
      candidate_data <= result_data;
    end
  end

  level2_node_t candidate_node2;

  assign candidate_node2 = candidate_data[$bits(level2_node_t)-1:0];

  always_ff @(posedge clk) begin
    if (cursor_start) begin
      level <= from_tail ? 2'd2 : top_level;
      pred0_valid <= 1'b0;
      succ0_valid <= 1'b0;
      pred_valid <= {from_tail, 2'b00};
      pred_fresh[3] <= 1'b0;
      pred_descriptor[3] <= tail3_descriptor;
      pred_start8[3] <= tail3_start8;
      pred_next_valid[3] <= 1'b0;
      succ_valid <= '0;
    end

    if (candidate_valid) begin
      if (settle_before) begin
        if (candidate_level == 2'd0) begin
          pred0_valid <= 1'b1;
          pred0_fresh <= candidate_fresh;
          pred0_descriptor <= candidate_descriptor;
          pred0_node <= candidate_node0;
        end else begin
          pred_valid[candidate_level] <= 1'b1;
          pred_fresh[candidate_level] <= candidate_fresh;
          pred_descriptor[candidate_level] <= candidate_descriptor;
          pred_start8[candidate_level] <= candidate_node.start8;
          pred_next_valid[candidate_level] <= candidate_node.next_valid;
          pred_next[candidate_level] <= candidate_node.next;
          if (candidate_level == 2'd1) begin
            pred1_upper <= pred_valid[2] && candidate_descriptor == pred_descriptor[2];
          end
          if (candidate_level == 2'd2) begin
            pred2_below_known <= candidate_node2.below_known;
            pred2_below_valid <= candidate_node2.below_valid;
            pred2_below <= candidate_node2.below;
            pred2_below_start8 <= candidate_node2.below_start8;
          end
        end

        // Moving down from this node on level 2 without reading it on level 1
        if (jump_now || skip_now) begin
          pred_valid[1] <= 1'b1;
          pred_fresh[1] <= candidate_fresh;
          pred_descriptor[1] <= candidate_descriptor;
          pred_start8[1] <= candidate_node.start8;
          pred_next_valid[1] <= candidate_node2.below_valid;
          pred_next[1] <= candidate_node2.below;
          pred1_upper <= 1'b1;
          if (skip_now) begin
            succ_valid[1] <= candidate_node2.below_valid;
            succ1_start8 <= candidate_node2.below_start8;
          end
        end

        // The level-2 successor, known by its offset
        if (settle_stop) begin
          succ_valid[2] <= 1'b1;
          succ2_start8 <= candidate_node2.next_start8;
        end

        // The bound is the successor, unread. A level-0 successor that the
        // piece can't overlap needs only its start (the end given here makes
        // no cut, and the next mark keeps a last fragment's check).
        if (bound_reached) begin
          if (candidate_level == 2'd0) begin
            succ0_valid <= 1'b1;
            succ0_fresh <= candidate_fresh;
            succ0_descriptor <= bound_descriptor;
            succ0_node <= '0;
            succ0_node.next_valid <= 1'b1;
            succ0_node.start8 <= bound_start8;
            succ0_node.end8 <= bound_start8;
          end else begin
            succ_valid[candidate_level] <= 1'b1;
            if (candidate_level == 2'd2) begin
              succ2_start8 <= bound_start8;
            end
            if (candidate_level == 2'd1) begin
              succ1_start8 <= bound_start8;
            end
          end
        end
      end else begin
        if (candidate_level == 2'd0) begin
          succ0_valid <= 1'b1;
          succ0_fresh <= candidate_fresh;
          succ0_descriptor <= candidate_descriptor;
          succ0_node <= candidate_node0;
        end else begin
          succ_valid[candidate_level] <= 1'b1;
          if (candidate_level == 2'd2) begin
            succ2_start8 <= candidate_node.start8;
          end
          if (candidate_level == 2'd1) begin
            succ1_start8 <= candidate_node.start8;
          end
        end

        // Moving down from the level-2 predecessor
        if (jump_if_after || skip_if_after) begin
          pred_valid[1] <= 1'b1;
          pred_fresh[1] <= pred_fresh[2];
          pred_descriptor[1] <= pred_descriptor[2];
          pred_start8[1] <= pred_start8[2];
          pred_next_valid[1] <= pred2_below_valid;
          pred_next[1] <= pred2_below;
          pred1_upper <= 1'b1;
          if (skip_if_after) begin
            succ_valid[1] <= pred2_below_valid;
            succ1_start8 <= pred2_below_start8;
          end
        end
      end
    end

    // Next level: along this one, or down
    if (settling && settled_continue) begin
      level <= settled_level;
    end
  end

  // The bound follows each upper level's successor, and a level that ends
  // without one leaves the levels below unbounded
  always_ff @(posedge clk) begin
    if (cursor_start) begin
      bound_valid <= 1'b0;
    end else if (candidate_valid && candidate_level != 2'd0) begin
      if (!settle_before && offset_if_after) begin
        bound_valid <= 1'b1;
        bound_descriptor <= pred2_below;
        bound_start8 <= pred2_below_start8;
        bound_clear <= 14'(pred2_below_start8) >= end8;
      end else if (!settle_before) begin
        bound_valid <= 1'b1;
        bound_descriptor <= candidate_descriptor;
        bound_start8 <= candidate_node.start8;
        bound_clear <= 14'(candidate_node.start8) >= end8;
      end else if (settle_offset) begin
        bound_valid <= 1'b1;
        bound_descriptor <= candidate_node2.below;
        bound_start8 <= candidate_node2.below_start8;
        bound_clear <= 14'(candidate_node2.below_start8) >= end8;
      end else if (settle_stop) begin
        bound_valid <= 1'b1;
        bound_descriptor <= candidate_node.next;
        bound_start8 <= candidate_node2.next_start8;
        bound_clear <= 14'(candidate_node2.next_start8) >= end8;
      end else if (!candidate_node.next_valid) begin
        bound_valid <= 1'b0;
      end
    end
  end

  // Cursor, and the read of this cycle
  always_ff @(posedge clk) begin
    if (cursor_start) begin
      cursor <= from_tail ? tail3_descriptor : heads[top_level];
    end else if (settling) begin
      cursor <= settled_cursor;
    end
  end

  assign read_valid = settling ? settled_issue : read_held;
  assign read_level = settling ? settled_level : level;
  assign read_descriptor = settling ? settled_cursor : cursor;

endmodule
