// Insert engine: keeps every datagram's descriptors sorted by offset in a
// four-level skip list. Jobs leave the queue oldest first among free contexts
// and pass a two-stage dispatcher, which links an in-order fragment of a cached
// context after its tails with writes alone. Other fragments go to one of two
// search lanes that share the level memories on alternate cycles. All node
// writes, cache updates and retire work of a job are committed in one cycle,
// and a retire stage sends frees, counts, completions and context write-backs.
module fru_insert_engine
  import fru_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  settings_t             settings,

  // Insert queue
  input  logic                  job_valid,
  input  insert_job_t           job,
  output logic                  queue_space,
  input  logic                  queue_reserve,

  // Timeouts from the lookup's scanner
  input  logic                  expire_valid,
  input  logic [CTX_BITS-1:0]   expire_context,
  output logic                  expire_ready,

  // Bank C, through the lookup
  output logic                  context_request,
  output logic                  context_write,
  output logic [CTX_BITS-1:0]   context_address,
  output logic [127:0]          context_write_data,
  input  logic                  context_grant,
  input  logic                  context_read_valid,
  input  logic [127:0]          context_read_data,

  // Context state to the lookup
  output logic                  close_valid,
  output logic [CTX_BITS-1:0]   close_context,
  output logic                  pending_release_valid,
  output logic [CTX_BITS-1:0]   pending_release_context,

  // Descriptor pool
  input  logic                  spare_valid,
  input  logic [DESC_BITS-1:0]  spare_descriptor,
  output logic                  spare_take,
  output logic                  claim_valid,
  output logic [DESC_BITS-1:0]  claim_descriptor,
  output logic [1:0]            claim_level,
  input  logic [1:0]            claim_granted_level,
  output logic                  free_valid,
  output logic [DESC_BITS-1:0]  free_descriptor,
  output logic [1:0]            free_level,

  // Cell runs and chain walks
  output logic                  release_valid,
  output logic [CELL_BITS-1:0]  release_first,
  output logic [CELL_BITS-1:0]  release_last,
  input  logic                  release_ready,
  output logic                  split_walk_valid,
  output logic [CELL_BITS-1:0]  split_walk_cell,
  input  logic                  split_walk_ready,
  input  logic                  split_walk_result_valid,
  input  logic [CELL_BITS-1:0]  split_walk_result_next,

  // Gather queue
  output logic                  gather_valid,
  output gather_job_t           gather_job,
  input  logic                  gather_ready,

  // Level-0 reads for the gather's walk
  input  logic                  level0_read_valid,
  input  logic [DESC_BITS-1:0]  level0_read_descriptor,
  output logic                  level0_read_ready,
  output logic                  level0_result_valid,
  output level0_node_t          level0_result,

  output logic [COUNTERS-1:0]   events
);

  localparam int LANES = 4;
  localparam int ENTRIES = 8;
  localparam int RETIRE_DEPTH = 4;
  localparam logic [CELL_BITS-1:0] NO_CELL = CELL_BITS'(CELL_NONE);

  // Lane commit kinds
  localparam logic [1:0] COMMIT_PIECE  = 2'd0;
  localparam logic [1:0] COMMIT_LATE   = 2'd1;
  localparam logic [1:0] COMMIT_EXPIRE = 2'd2;
  localparam logic [1:0] COMMIT_CLOSED = 2'd3;

  // Work for the retire stage
  typedef struct packed {
    logic [CTX_BITS-1:0]   context_id;
    logic [2:0]            entry;
    logic                  entry_release;
    logic                  wait_writes;
    logic                  pending_release;
    logic                  close;
    logic                  gather_valid;
    gather_job_t           gather_job;
    logic                  release_valid;
    logic [CELL_BITS-1:0]  release_first;
    logic [CELL_BITS-1:0]  release_last;
    logic                  free_valid;
    logic [DESC_BITS-1:0]  free_descriptor;
    logic                  bank_write;
    context_word_t         bank_word;
    logic [COUNTERS-1:0]   events;
  } retire_t;

  // Context cache
  logic [ENTRIES-1:0]                   cache_valid;
  logic [ENTRIES-1:0]                   cache_busy;
  logic [ENTRIES-1:0]                   cache_loaded;
  logic [ENTRIES-1:0]                   cache_dirty;
  logic [ENTRIES-1:0]                   cache_used;
  logic [ENTRIES-1:0][CTX_BITS-1:0]     cache_context;
  context_word_t                        cache_word [ENTRIES];
  logic [ENTRIES-1:0][3:0]              cache_tail_known;
  logic [3:0][DESC_BITS-1:0]            cache_tail_descriptor [ENTRIES];
  logic [3:1][OFF8_BITS-1:0]            cache_tail_start8 [ENTRIES];
  level0_node_t                         cache_tail0 [ENTRIES];

  logic [7:0] tag_pending;

  // Select stage

  logic                 take_valid;
  insert_job_t          take_job;
  logic                 take;
  logic                 d1_valid;
  insert_job_t          d1_job;
  logic                 d1_expire;
  logic                 d1_advance;
  logic                 d2_valid;
  insert_job_t          d2_job;
  logic                 d2_expire;
  logic                 d2_done;

  logic [ENTRIES+1:0]                 blocked_valid;
  logic [ENTRIES+1:0][CTX_BITS-1:0]   blocked_context;
  logic                               expire_blocked;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      blocked_valid[index] = cache_valid[index] && cache_busy[index];
      blocked_context[index] = cache_context[index];
    end
    blocked_valid[ENTRIES] = d1_valid;
    blocked_context[ENTRIES] = d1_job.context_id;
    blocked_valid[ENTRIES+1] = d2_valid;
    blocked_context[ENTRIES+1] = d2_job.context_id;
    expire_blocked = 1'b0;
    for (int index = 0; index < ENTRIES + 2; index++) begin
      if (blocked_valid[index] && blocked_context[index] == expire_context) begin
        expire_blocked = 1'b1;
      end
    end
  end

  fru_insert_queue #(
    .BLOCKERS (ENTRIES + 2)
  ) u_queue (
    .clk             (clk),
    .reset_n         (reset_n),
    .queue_space     (queue_space),
    .queue_reserve   (queue_reserve),
    .job_valid       (job_valid),
    .job             (job),
    .blocked_valid   (blocked_valid),
    .blocked_context (blocked_context),
    .take_valid      (take_valid),
    .take_job        (take_job),
    .take            (take)
  );

  // Expiries go ahead of the queue
  logic select_ready;
  insert_job_t expire_job;

  assign select_ready = !d1_valid || d1_advance;
  assign expire_ready = select_ready && expire_valid && !expire_blocked;
  assign take = select_ready && !expire_ready && take_valid;

  always_comb begin
    expire_job = '0;
    expire_job.context_id = expire_context;
    expire_job.first_cell = NO_CELL;
    expire_job.last_cell = NO_CELL;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d1_valid <= 1'b0;
    end else if (select_ready) begin
      d1_valid <= expire_ready || take;
    end
  end

  always_ff @(posedge clk) begin
    if (select_ready) begin
      d1_job <= expire_ready ? expire_job : take_job;
      d1_expire <= expire_ready;
    end
  end

  // Lookup stage

  logic                 d1_hit;
  logic [2:0]           d1_index;

  always_comb begin
    d1_hit = 1'b0;
    d1_index = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (cache_valid[index] && cache_context[index] == d1_job.context_id) begin
        d1_hit = 1'b1;
        d1_index = 3'(index);
      end
    end
  end

  assign d1_advance = !d2_valid || d2_done;

  logic                      d2_hit;
  logic [2:0]                d2_index;
  context_word_t             d2_word;
  logic [3:0]                d2_tail_known;
  logic [3:0][DESC_BITS-1:0] d2_tail_descriptor;
  logic [3:1][OFF8_BITS-1:0] d2_tail_start8;
  level0_node_t              d2_tail0;
  logic                      d2_loaded;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d2_valid <= 1'b0;
    end else if (d1_advance) begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d1_advance) begin
      d2_job <= d1_job;
      d2_expire <= d1_expire;
      d2_hit <= d1_hit;
      d2_index <= d1_index;
      d2_word <= cache_word[d1_index];
      d2_tail_known <= cache_tail_known[d1_index];
      d2_tail_descriptor <= cache_tail_descriptor[d1_index];
      d2_tail_start8 <= cache_tail_start8[d1_index];
      d2_tail0 <= cache_tail0[d1_index];
      d2_loaded <= cache_loaded[d1_index];
    end
  end

  // Decision stage

  logic [1:0] granted_level;

  // Append path: the job starts at or past the cached level-0 tail
  logic d2_append;
  logic d2_fast;
  logic d2_insert;
  logic d2_expire_hit;

  assign d2_insert = !d2_expire && d2_job.kind == JOB_INSERT;
  assign d2_append = d2_loaded && &d2_tail_known
      && (!d2_word.head_valid[0] || d2_job.start8 >= d2_tail0.start8);
  assign d2_fast = d2_insert && d2_hit && (d2_append || d2_word.fragments >= settings.fragment_limit);
  assign d2_expire_hit = d2_expire && d2_hit;

  logic                       d_linked;
  logic                       d_finished;
  logic                       d_complete;
  logic [DESC_BITS-1:0]       d_piece_descriptor;
  logic [7:0]                 d_write_valid;
  logic [7:0][DESC_BITS-1:0]  d_write_descriptor;
  logic [7:0][63:0]           d_write_data;
  context_word_t              d_word;
  logic [3:0]                 d_tail_known;
  logic [3:0][DESC_BITS-1:0]  d_tail_descriptor;
  logic [3:1][OFF8_BITS-1:0]  d_tail_start8;
  level0_node_t               d_tail0;
  logic                       d_release_valid;
  logic [CELL_BITS-1:0]       d_release_first;
  logic [CELL_BITS-1:0]       d_release_last;
  logic                       d_free_valid;
  logic [COUNTERS-1:0]        d_events;

  /* verilator lint_off PINCONNECTEMPTY */
  fru_insert_settle u_append (
    .first_piece            (1'b1),
    .sets_total             (1'b0),
    .linked_any             (1'b0),
    .trimmed_any            (1'b0),
    .ipv6                   (d2_job.ipv6),
    .more                   (d2_job.more),
    .end_bytes              (d2_job.end_bytes),
    .descriptor             (d2_job.descriptor),
    .last_cell              (d2_job.last_cell),
    .start8                 (d2_job.start8),
    .first_cell             (d2_job.first_cell),
    .header_units           (d2_job.header_units),
    .fragment_limit         (settings.fragment_limit),
    .word                   (d2_word),
    .pred0_valid            (d2_word.head_valid[0]),
    .pred0_descriptor       (d2_tail_descriptor[0]),
    .pred0_node             (d2_tail0),
    .succ0_valid            (1'b0),
    .succ0_node             ('0),
    .pred_valid             (d2_word.head_valid[3:1]),
    .pred_descriptor        (d2_tail_descriptor[3:1]),
    .pred_start8            (d2_tail_start8),
    .pred_next_valid        ('0),
    .pred_next              ('0),
    .succ_valid             ('0),
    .tail_known             (d2_tail_known),
    .tail_descriptor        (d2_tail_descriptor),
    .tail_start8            (d2_tail_start8),
    .tail0_node             (d2_tail0),
    .owner_valid            (1'b0),
    .owner_descriptor       ('0),
    .owner_node             ('0),
    .walk_before            (NO_CELL),
    .walk_first             (NO_CELL),
    .spare_descriptor       (spare_descriptor),
    .granted_level          (granted_level),
    .limit_drop             (),
    .split                  (),
    .linked                 (d_linked),
    .walk_cells             (),
    .finished               (d_finished),
    .complete               (d_complete),
    .piece_descriptor       (d_piece_descriptor),
    .write_valid            (d_write_valid),
    .write_descriptor       (d_write_descriptor),
    .write_data             (d_write_data),
    .word_next              (d_word),
    .tail_known_next        (d_tail_known),
    .tail_descriptor_next   (d_tail_descriptor),
    .tail_start8_next       (d_tail_start8),
    .tail0_node_next        (d_tail0),
    .owner_valid_next       (),
    .owner_descriptor_next  (),
    .owner_node_next        (),
    .sets_total_next        (),
    .linked_any_next        (),
    .trimmed_any_next       (),
    .remainder_start8       (),
    .remainder_first_cell   (),
    .remainder_header_units (),
    .release_valid          (d_release_valid),
    .release_first          (d_release_first),
    .release_last           (d_release_last),
    .free_valid             (d_free_valid),
    .spare_take             (),
    .events                 (d_events)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Lanes and victim for jobs that need one
  logic [LANES-1:0] lane_idle;
  logic             lane_free;
  logic [1:0]       lane_pick;
  logic [ENTRIES-1:0] victim_candidate;
  logic             victim_found;
  logic [2:0]       victim;
  logic             victim_write;

  assign lane_free = |lane_idle;

  always_comb begin
    lane_pick = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_idle[lane]) begin
        lane_pick = 2'(lane);
      end
    end
  end

  always_comb begin
    logic [ENTRIES-1:0] unused;
    for (int index = 0; index < ENTRIES; index++) begin
      victim_candidate[index] = !cache_busy[index] && !tag_pending[index]
          && !(d1_valid && d1_hit && d1_index == 3'(index));
    end
    unused = victim_candidate & ~(cache_valid & cache_used);
    victim_found = |victim_candidate;
    victim = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (victim_candidate[index]) begin
        victim = 3'(index);
      end
    end
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (unused[index]) begin
        victim = 3'(index);
      end
    end
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (victim_candidate[index] && !cache_valid[index]) begin
        victim = 3'(index);
      end
    end
  end

  assign victim_write = cache_valid[victim] && cache_dirty[victim];

  // Routes out of the decision stage
  logic d2_route_commit;
  logic d2_route_lane;
  logic d2_needs_entry;
  logic evict_request;
  logic evict_grant;
  logic d2_lane_start;
  logic commit_ready;
  logic d2_commit_grant;

  assign d2_route_commit = d2_valid && (d2_fast || d2_expire_hit || (!d2_expire && d2_job.kind != JOB_INSERT));
  assign d2_route_lane = d2_valid && !d2_route_commit;
  assign d2_needs_entry = d2_route_lane && !d2_hit;
  assign evict_request = d2_needs_entry && lane_free && victim_found && victim_write;
  assign d2_lane_start = d2_route_lane && lane_free
      && (!d2_needs_entry || (victim_found && (!victim_write || evict_grant)));
  assign d2_commit_grant = d2_route_commit && commit_ready;
  assign d2_done = d2_commit_grant || d2_lane_start;

  logic [2:0] d2_lane_entry;

  assign d2_lane_entry = d2_needs_entry ? victim : d2_index;

  // Search lanes

  logic [LANES-1:0]                        lane_start;
  logic [LANES-1:0][2:0]                   lane_entry;
  insert_job_t                             lane_job [LANES];
  logic [LANES-1:0]                        lane_expire;
  logic [LANES-1:0]                        lane_fetch_request;
  logic [LANES-1:0]                        lane_fetch_grant;
  logic [LANES-1:0]                        lane_fetch_valid;
  logic [LANES-1:0]                        lane_read_valid;
  logic [LANES-1:0][1:0]                   lane_read_level;
  logic [LANES-1:0][DESC_BITS-1:0]         lane_read_descriptor;
  logic [LANES-1:0]                        lane_result_valid;
  logic [LANES-1:0][63:0]                  lane_result_data;
  logic [LANES-1:0]                        lane_held_valid;
  logic [LANES-1:0][1:0]                   lane_held_level;
  logic [LANES-1:0]                        lane_issue_valid;
  logic [LANES-1:0][1:0]                   lane_issue_level;
  logic [LANES-1:0]                        lane_walking;
  logic [LANES-1:0]                        lane_walk_request;
  logic [LANES-1:0][CELL_BITS-1:0]         lane_walk_cell;
  logic [LANES-1:0]                        lane_walk_ready;
  logic [LANES-1:0]                        lane_walk_result_valid;
  logic [LANES-1:0]                        lane_commit_request;
  logic [LANES-1:0][1:0]                   lane_commit_kind;
  logic [LANES-1:0]                        lane_commit_grant;
  logic [LANES-1:0]                        lane_linked;
  logic [LANES-1:0]                        lane_split;
  logic [LANES-1:0]                        lane_finished;
  logic [LANES-1:0]                        lane_complete;
  logic [LANES-1:0][DESC_BITS-1:0]         lane_piece_descriptor;
  logic [LANES-1:0][7:0]                   lane_write_valid;
  logic [LANES-1:0][7:0][DESC_BITS-1:0]    lane_write_descriptor;
  logic [LANES-1:0][7:0][63:0]             lane_write_data;
  context_word_t                           lane_word_next [LANES];
  logic [LANES-1:0][3:0]                   lane_tail_known;
  logic [3:0][DESC_BITS-1:0]               lane_tail_descriptor [LANES];
  logic [3:1][OFF8_BITS-1:0]               lane_tail_start8 [LANES];
  level0_node_t                            lane_tail0 [LANES];
  logic [LANES-1:0]                        lane_release_valid;
  logic [LANES-1:0][CELL_BITS-1:0]         lane_release_first;
  logic [LANES-1:0][CELL_BITS-1:0]         lane_release_last;
  logic [LANES-1:0]                        lane_free_valid;
  logic [LANES-1:0]                        lane_spare_take;
  logic [LANES-1:0][COUNTERS-1:0]          lane_events;
  logic                                    phase;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_start[lane] = d2_lane_start && lane_pick == 2'(lane);

    // Lanes 0 and 1 come first in their phase, lanes 2 and 3 yield to them
    localparam int PARTNER = lane ^ 2;

    fru_insert_lane #(
      .PARITY (lane[0])
    ) u_lane (
      .clk                     (clk),
      .reset_n                 (reset_n),
      .phase                   (phase),
      .fragment_limit          (settings.fragment_limit),
      .idle                    (lane_idle[lane]),
      .start_valid             (lane_start[lane]),
      .start_job               (d2_job),
      .start_expire            (d2_expire),
      .start_fetch             (d2_needs_entry),
      .start_entry             (d2_lane_entry),
      .entry                   (lane_entry[lane]),
      .job                     (lane_job[lane]),
      .expire                  (lane_expire[lane]),
      .word                    (cache_word[lane_entry[lane]]),
      .tail_known              (cache_tail_known[lane_entry[lane]]),
      .tail_descriptor         (cache_tail_descriptor[lane_entry[lane]]),
      .tail_start8             (cache_tail_start8[lane_entry[lane]]),
      .tail0_node              (cache_tail0[lane_entry[lane]]),
      .writes_pending          (tag_pending[lane_entry[lane]]),
      .fetch_request           (lane_fetch_request[lane]),
      .fetch_grant             (lane_fetch_grant[lane]),
      .fetch_valid             (lane_fetch_valid[lane]),
      .held_valid              (lane_held_valid[lane]),
      .held_level              (lane_held_level[lane]),
      .issue_valid             (lane_issue_valid[lane]),
      .issue_level             (lane_issue_level[lane]),
      .partner_held_valid      (lane_held_valid[PARTNER]),
      .partner_held_level      (lane_held_level[PARTNER]),
      .partner_issue_valid     (lane >= 2 && lane_issue_valid[PARTNER]),
      .partner_issue_level     (lane_issue_level[PARTNER]),
      .read_valid              (lane_read_valid[lane]),
      .read_level              (lane_read_level[lane]),
      .read_descriptor         (lane_read_descriptor[lane]),
      .result_valid            (lane_result_valid[lane]),
      .result_data             (lane_result_data[lane]),
      .walking                 (lane_walking[lane]),
      .walk_request            (lane_walk_request[lane]),
      .walk_cell               (lane_walk_cell[lane]),
      .walk_ready              (lane_walk_ready[lane]),
      .walk_result_valid       (lane_walk_result_valid[lane]),
      .walk_result_next        (split_walk_result_next),
      .spare_valid             (spare_valid),
      .spare_descriptor        (spare_descriptor),
      .granted_level           (granted_level),
      .commit_request          (lane_commit_request[lane]),
      .commit_kind             (lane_commit_kind[lane]),
      .commit_grant            (lane_commit_grant[lane]),
      .settle_linked           (lane_linked[lane]),
      .settle_split            (lane_split[lane]),
      .settle_finished         (lane_finished[lane]),
      .settle_complete         (lane_complete[lane]),
      .settle_piece_descriptor (lane_piece_descriptor[lane]),
      .settle_write_valid      (lane_write_valid[lane]),
      .settle_write_descriptor (lane_write_descriptor[lane]),
      .settle_write_data       (lane_write_data[lane]),
      .settle_word             (lane_word_next[lane]),
      .settle_tail_known       (lane_tail_known[lane]),
      .settle_tail_descriptor  (lane_tail_descriptor[lane]),
      .settle_tail_start8      (lane_tail_start8[lane]),
      .settle_tail0_node       (lane_tail0[lane]),
      .settle_release_valid    (lane_release_valid[lane]),
      .settle_release_first    (lane_release_first[lane]),
      .settle_release_last     (lane_release_last[lane]),
      .settle_free_valid       (lane_free_valid[lane]),
      .settle_spare_take       (lane_spare_take[lane]),
      .settle_events           (lane_events[lane])
    );
  end

  // Split walks, one lane at a time
  logic       walk_locked;
  logic [1:0] walk_owner;
  logic [1:0] walk_first;

  always_comb begin
    walk_first = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_walking[lane]) begin
        walk_first = 2'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_locked <= 1'b0;
      walk_owner <= '0;
    end else if (!walk_locked) begin
      if (|lane_walking) begin
        walk_locked <= 1'b1;
        walk_owner <= walk_first;
      end
    end else if (!lane_walking[walk_owner]) begin
      walk_locked <= 1'b0;
    end
  end

  assign split_walk_valid = walk_locked && lane_walk_request[walk_owner];
  assign split_walk_cell = lane_walk_cell[walk_owner];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_walk_ready[lane] = walk_locked && walk_owner == 2'(lane) && split_walk_ready;
      lane_walk_result_valid[lane] = walk_locked && walk_owner == 2'(lane) && split_walk_result_valid;
    end
  end

  // Commit port: one job's writes, cache update and retire work a cycle

  logic                       write_space;
  logic                       retire_space;
  logic                       commit_lane_valid;
  logic [1:0]                 commit_lane;

  assign commit_ready = write_space && retire_space;

  always_comb begin
    commit_lane_valid = 1'b0;
    commit_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_commit_request[lane]) begin
        commit_lane_valid = 1'b1;
        commit_lane = 2'(lane);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_commit_grant[lane] = commit_lane_valid && commit_lane == 2'(lane)
          && commit_ready && !d2_route_commit;
    end
  end

  logic commit_valid;
  logic commit_from_lane;

  assign commit_from_lane = |lane_commit_grant;
  assign commit_valid = d2_commit_grant || commit_from_lane;

  // What the committing job does
  logic                       commit_piece;
  logic                       commit_late;
  logic                       commit_closed;
  logic                       commit_expire;
  logic                       commit_pass;
  logic                       commit_drop;
  logic [2:0]                 commit_entry;
  insert_job_t                commit_job;
  context_word_t              commit_word_before;
  logic                       commit_linked;
  logic                       commit_finished;
  logic                       commit_complete;
  logic [DESC_BITS-1:0]       commit_piece_descriptor;
  logic [7:0]                 commit_write_valid;
  logic [7:0][DESC_BITS-1:0]  commit_write_descriptor;
  logic [7:0][63:0]           commit_write_data;
  context_word_t              commit_word;
  logic [3:0]                 commit_tail_known;
  logic [3:0][DESC_BITS-1:0]  commit_tail_descriptor;
  logic [3:1][OFF8_BITS-1:0]  commit_tail_start8;
  level0_node_t               commit_tail0;
  logic                       commit_release_valid;
  logic [CELL_BITS-1:0]       commit_release_first;
  logic [CELL_BITS-1:0]       commit_release_last;
  logic                       commit_free_valid;
  logic                       commit_spare_take;
  logic [COUNTERS-1:0]        commit_events;

  always_comb begin
    if (commit_from_lane) begin
      commit_piece = lane_commit_kind[commit_lane] == COMMIT_PIECE;
      commit_late = lane_commit_kind[commit_lane] == COMMIT_LATE;
      commit_closed = lane_commit_kind[commit_lane] == COMMIT_CLOSED;
      commit_expire = lane_commit_kind[commit_lane] == COMMIT_EXPIRE;
      commit_pass = 1'b0;
      commit_drop = 1'b0;
      commit_entry = lane_entry[commit_lane];
      commit_job = lane_job[commit_lane];
      commit_word_before = cache_word[lane_entry[commit_lane]];
      commit_linked = lane_linked[commit_lane];
      commit_finished = lane_finished[commit_lane];
      commit_complete = lane_complete[commit_lane];
      commit_piece_descriptor = lane_piece_descriptor[commit_lane];
      commit_write_valid = lane_write_valid[commit_lane];
      commit_write_descriptor = lane_write_descriptor[commit_lane];
      commit_write_data = lane_write_data[commit_lane];
      commit_word = lane_word_next[commit_lane];
      commit_tail_known = lane_tail_known[commit_lane];
      commit_tail_descriptor = lane_tail_descriptor[commit_lane];
      commit_tail_start8 = lane_tail_start8[commit_lane];
      commit_tail0 = lane_tail0[commit_lane];
      commit_release_valid = lane_release_valid[commit_lane];
      commit_release_first = lane_release_first[commit_lane];
      commit_release_last = lane_release_last[commit_lane];
      commit_free_valid = lane_free_valid[commit_lane];
      commit_spare_take = lane_spare_take[commit_lane];
      commit_events = lane_events[commit_lane];
    end else begin
      commit_piece = d2_fast;
      commit_late = 1'b0;
      commit_closed = 1'b0;
      commit_expire = d2_expire_hit;
      commit_pass = !d2_expire && d2_job.kind == JOB_PASS;
      commit_drop = !d2_expire && d2_job.kind == JOB_DROP;
      commit_entry = d2_index;
      commit_job = d2_job;
      commit_word_before = d2_word;
      commit_linked = d_linked;
      commit_finished = d_finished;
      commit_complete = d_complete;
      commit_piece_descriptor = d_piece_descriptor;
      commit_write_valid = d_write_valid;
      commit_write_descriptor = d_write_descriptor;
      commit_write_data = d_write_data;
      commit_word = d_word;
      commit_tail_known = d_tail_known;
      commit_tail_descriptor = d_tail_descriptor;
      commit_tail_start8 = d_tail_start8;
      commit_tail0 = d_tail0;
      commit_release_valid = d_release_valid;
      commit_release_first = d_release_first;
      commit_release_last = d_release_last;
      commit_free_valid = d_free_valid;
      commit_spare_take = 1'b0;
      commit_events = d_events;
    end
  end

  // Level draw: one half per level from a free-running LFSR
  logic [15:0] lfsr;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lfsr <= 16'hACE1;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  always_comb begin
    if (lfsr[0]) begin
      claim_level = 2'd0;
    end else if (lfsr[1]) begin
      claim_level = 2'd1;
    end else if (lfsr[2]) begin
      claim_level = 2'd2;
    end else begin
      claim_level = 2'd3;
    end
  end

  assign claim_valid = commit_valid && commit_piece && commit_linked;
  assign claim_descriptor = commit_piece_descriptor;
  assign granted_level = claim_granted_level;
  assign spare_take = commit_valid && commit_piece && commit_spare_take;

  // Retire record of the commit
  retire_t commit_record;
  logic    commit_record_valid;

  always_comb begin
    context_word_t closed_word;

    commit_record = '0;
    commit_record.context_id = commit_job.context_id;
    commit_record.entry = commit_entry;
    commit_record.gather_job.context_id = commit_job.context_id;
    commit_record.gather_job.ipv6 = commit_job.ipv6;
    commit_record.gather_job.first_cell = commit_job.first_cell;
    commit_record.gather_job.last_cell = commit_job.last_cell;
    commit_record.release_first = commit_job.first_cell;
    commit_record.release_last = commit_job.last_cell;
    commit_record.free_descriptor = commit_job.descriptor;
    closed_word = commit_piece ? commit_word : commit_word_before;
    closed_word.spare[0] = 1'b1;
    commit_record.bank_word = closed_word;

    if (commit_piece) begin
      commit_record.release_valid = commit_release_valid;
      commit_record.release_first = commit_release_first;
      commit_record.release_last = commit_release_last;
      commit_record.free_valid = commit_free_valid;
      commit_record.events = commit_events;
      commit_record.pending_release = commit_finished;
      if (commit_complete) begin
        commit_record.entry_release = 1'b1;
        commit_record.wait_writes = 1'b1;
        commit_record.close = 1'b1;
        commit_record.gather_valid = 1'b1;
        commit_record.gather_job.kind = commit_word.discard ? GATHER_DISCARD : GATHER_COMPLETE;
        commit_record.gather_job.head_valid = commit_word.head_valid[0];
        commit_record.gather_job.head = commit_word.heads[DESC_BITS-1:0];
        commit_record.gather_job.total_bytes = commit_word.total_bytes;
        commit_record.gather_job.first_cell = NO_CELL;
        commit_record.gather_job.last_cell = NO_CELL;
        commit_record.bank_write = 1'b1;
      end
    end

    if (commit_late || commit_drop) begin
      commit_record.release_valid = commit_job.first_cell != NO_CELL;
      commit_record.free_valid = commit_late || commit_job.user == 2'b00;
      commit_record.pending_release = commit_late || commit_job.user == 2'b00;
      commit_record.events[COUNT_DROP_LATE] = commit_late;
    end

    if (commit_expire) begin
      commit_record.entry_release = 1'b1;
      commit_record.wait_writes = 1'b1;
      commit_record.close = 1'b1;
      commit_record.gather_valid = 1'b1;
      commit_record.gather_job.kind = GATHER_DISCARD;
      commit_record.gather_job.ipv6 = 1'b0;
      commit_record.gather_job.head_valid = commit_word_before.head_valid[0];
      commit_record.gather_job.head = commit_word_before.heads[DESC_BITS-1:0];
      commit_record.gather_job.total_bytes = commit_word_before.total_bytes;
      commit_record.gather_job.first_cell = NO_CELL;
      commit_record.gather_job.last_cell = NO_CELL;
      commit_record.bank_write = 1'b1;
      commit_record.events[COUNT_TIMEOUTS] = 1'b1;
    end

    if (commit_pass) begin
      commit_record.gather_valid = 1'b1;
      commit_record.gather_job.kind = GATHER_PASS;
      commit_record.gather_job.stored_bytes = commit_job.stored_bytes;
      commit_record.gather_job.user = commit_job.user;
    end
  end

  assign commit_record_valid = commit_valid && !commit_closed
      && (!commit_piece || commit_finished || commit_release_valid || |commit_events);

  // Bank C port: held until granted

  localparam int REQUESTERS = 2 + LANES;

  logic                       retire_ready;
  retire_t                    retire_head;
  logic [REQUESTERS-1:0]      bank_requests;
  logic                       bank_locked;
  logic [2:0]                 bank_owner;
  logic [2:0]                 bank_current;
  logic [REQUESTERS-1:0]      bank_grant;

  // A closing word goes to bank C before the gather sees the job, so that a
  // context freed by the gather is never overwritten by its old word.
  assign bank_requests = {lane_fetch_request, evict_request, retire_ready && retire_head.bank_write};

  always_comb begin
    bank_current = '0;
    for (int requester = REQUESTERS - 1; requester >= 0; requester--) begin
      if (bank_requests[requester]) begin
        bank_current = 3'(requester);
      end
    end
    if (bank_locked) begin
      bank_current = bank_owner;
    end
  end

  assign context_request = bank_locked || |bank_requests;

  always_comb begin
    context_write = 1'b0;
    context_address = '0;
    context_write_data = '0;
    case (bank_current)
      3'd0: begin
        context_write = 1'b1;
        context_address = retire_head.context_id;
        context_write_data = retire_head.bank_word;
      end
      3'd1: begin
        context_write = 1'b1;
        context_address = cache_context[victim];
        context_write_data = cache_word[victim];
      end
      default: begin
        context_address = lane_job[2'(bank_current - 3'd2)].context_id;
      end
    endcase
    bank_grant = '0;
    bank_grant[bank_current] = context_request && context_grant;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_locked <= 1'b0;
      bank_owner <= '0;
    end else begin
      bank_locked <= context_request && !context_grant;
      bank_owner <= bank_current;
    end
  end

  assign evict_grant = bank_grant[1];
  assign lane_fetch_grant = bank_grant[REQUESTERS-1:2];

  // Read data returns 2 cycles after the grant
  logic [1:0]       fetch_pending;
  logic [1:0][1:0]  fetch_lane;
  logic [1:0][2:0]  fetch_entry;
  logic [1:0]       fetch_granted_lane;

  assign fetch_granted_lane = 2'(bank_current - 3'd2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_pending <= '0;
    end else begin
      fetch_pending <= {fetch_pending[0], |lane_fetch_grant};
    end
  end

  always_ff @(posedge clk) begin
    fetch_lane <= {fetch_lane[0], fetch_granted_lane};
    fetch_entry <= {fetch_entry[0], lane_entry[fetch_granted_lane]};
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_fetch_valid[lane] = fetch_pending[1] && context_read_valid && fetch_lane[1] == 2'(lane);
    end
  end

  // Retire stage

  retire_t                             retire_slot [RETIRE_DEPTH];
  logic [$clog2(RETIRE_DEPTH)-1:0]     retire_read;
  logic [$clog2(RETIRE_DEPTH)-1:0]     retire_write;
  logic [$clog2(RETIRE_DEPTH):0]       retire_count;
  logic                                retire_go;
  logic                                gather_out_valid;
  gather_job_t                         gather_out;
  logic                                release_out_valid;
  logic [CELL_BITS-1:0]                release_out_first;
  logic [CELL_BITS-1:0]                release_out_last;

  assign retire_space = retire_count < ($clog2(RETIRE_DEPTH)+1)'(RETIRE_DEPTH);
  assign retire_head = retire_slot[retire_read];

  assign retire_ready = retire_count != '0
      && (!retire_head.wait_writes || !tag_pending[retire_head.entry])
      && (!retire_head.gather_valid || !gather_out_valid)
      && (!retire_head.release_valid || !release_out_valid);
  assign retire_go = retire_ready && (!retire_head.bank_write || bank_grant[0]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_read <= '0;
      retire_write <= '0;
      retire_count <= '0;
    end else begin
      if (commit_record_valid) begin
        retire_write <= retire_write + 1'b1;
      end
      if (retire_go) begin
        retire_read <= retire_read + 1'b1;
      end
      retire_count <= retire_count + ($clog2(RETIRE_DEPTH)+1)'(commit_record_valid)
          - ($clog2(RETIRE_DEPTH)+1)'(retire_go);
    end
  end

  always_ff @(posedge clk) begin
    if (commit_record_valid) begin
      retire_slot[retire_write] <= commit_record;
    end
  end

  // Pulses
  assign close_valid = retire_go && retire_head.close;
  assign close_context = retire_head.context_id;
  assign pending_release_valid = retire_go && retire_head.pending_release;
  assign pending_release_context = retire_head.context_id;
  assign free_valid = retire_go && retire_head.free_valid;
  assign free_descriptor = retire_head.free_descriptor;
  assign free_level = 2'd0;
  assign events = retire_go ? retire_head.events : '0;

  // Held outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gather_out_valid <= 1'b0;
      release_out_valid <= 1'b0;
    end else begin
      if (retire_go && retire_head.gather_valid) begin
        gather_out_valid <= 1'b1;
      end else if (gather_ready) begin
        gather_out_valid <= 1'b0;
      end
      if (retire_go && retire_head.release_valid) begin
        release_out_valid <= 1'b1;
      end else if (release_ready) begin
        release_out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire_go && retire_head.gather_valid) begin
      gather_out <= retire_head.gather_job;
    end
    if (retire_go && retire_head.release_valid) begin
      release_out_first <= retire_head.release_first;
      release_out_last <= retire_head.release_last;
    end
  end

  assign gather_valid = gather_out_valid;
  assign gather_job = gather_out;
  assign release_valid = release_out_valid;
  assign release_first = release_out_first;
  assign release_last = release_out_last;

  // Entry given back with its closing word
  logic       entry_free_valid;
  logic [2:0] entry_free;

  assign entry_free_valid = retire_go && retire_head.entry_release;
  assign entry_free = retire_head.entry;

  // Cache updates

  logic       load_valid;
  logic [2:0] load_entry;

  context_word_t loaded_word;

  assign load_valid = fetch_pending[1] && context_read_valid;
  assign loaded_word = context_read_data;
  assign load_entry = fetch_entry[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cache_valid <= '0;
      cache_busy <= '0;
      cache_loaded <= '0;
      cache_dirty <= '0;
      cache_used <= '0;
    end else begin
      // Allocation or handover to a lane
      if (d2_lane_start) begin
        cache_busy[d2_lane_entry] <= 1'b1;
        if (d2_needs_entry) begin
          cache_valid[d2_lane_entry] <= 1'b1;
          cache_loaded[d2_lane_entry] <= 1'b0;
          cache_dirty[d2_lane_entry] <= 1'b0;
          cache_used[d2_lane_entry] <= 1'b1;
        end
      end

      if (d2_valid && d2_hit && d2_done) begin
        if (&(cache_used | ~cache_valid)) begin
          cache_used <= '0;
        end
        cache_used[d2_index] <= 1'b1;
      end

      if (load_valid) begin
        cache_loaded[load_entry] <= 1'b1;
        cache_dirty[load_entry] <= 1'b0;
      end

      // Commit
      if (commit_valid && commit_piece) begin
        cache_dirty[commit_entry] <= 1'b1;
        if (commit_complete) begin
          cache_busy[commit_entry] <= 1'b1;
        end else if (commit_from_lane && commit_finished) begin
          cache_busy[commit_entry] <= 1'b0;
        end
      end
      if (commit_valid && commit_expire) begin
        cache_busy[commit_entry] <= 1'b1;
      end
      if (commit_valid && (commit_late || commit_closed)) begin
        cache_valid[commit_entry] <= 1'b0;
        cache_busy[commit_entry] <= 1'b0;
      end

      // Retire
      if (entry_free_valid) begin
        cache_valid[entry_free] <= 1'b0;
        cache_busy[entry_free] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d2_lane_start && d2_needs_entry) begin
      cache_context[d2_lane_entry] <= d2_job.context_id;
      cache_tail_known[d2_lane_entry] <= '0;
    end
    if (load_valid) begin
      cache_word[load_entry] <= loaded_word;
      cache_tail_known[load_entry] <= ~loaded_word.head_valid;
    end
    if (commit_valid && commit_piece) begin
      cache_word[commit_entry] <= commit_word;
      cache_tail_known[commit_entry] <= commit_tail_known;
      cache_tail_descriptor[commit_entry] <= commit_tail_descriptor;
      cache_tail_start8[commit_entry] <= commit_tail_start8;
      cache_tail0[commit_entry] <= commit_tail0;
    end
  end

  // Level memories

  logic [7:0] level_write_valid;

  assign level_write_valid = commit_valid && commit_piece ? commit_write_valid : '0;

  fru_insert_levels #(
    .LANES (LANES)
  ) u_levels (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .phase                  (phase),
    .read_valid             (lane_read_valid),
    .read_level             (lane_read_level),
    .read_descriptor        (lane_read_descriptor),
    .result_valid           (lane_result_valid),
    .result_data            (lane_result_data),
    .write_valid            (level_write_valid),
    .write_descriptor       (commit_write_descriptor),
    .write_data             (commit_write_data),
    .write_tag              (commit_entry),
    .write_space            (write_space),
    .tag_pending            (tag_pending),
    .level0_read_valid      (level0_read_valid),
    .level0_read_descriptor (level0_read_descriptor),
    .level0_read_ready      (level0_read_ready),
    .level0_result_valid    (level0_result_valid),
    .level0_result          (level0_result)
  );

endmodule
