// Insert engine: keeps every datagram's descriptors sorted by offset in a
// four-level skip list. Jobs leave the queue oldest first among free contexts
// and pass a lookup and a dispatch stage. An in-order fragment of a cached
// context goes straight to the shared settle stage, which links it after the
// cached tails. Other fragments go to one of eight search lanes, which share
// the level memories slot by slot, and come back to the same settle stage,
// where a context's jobs settle in order. An apply stage then claims levels,
// writes nodes and the cache, and hands frees, counts, completions and
// context write-backs to a retire stage.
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
  output logic                  pending_release_dropped,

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

  // Nodes whose bytes can end before their run's last cell, as they are linked
  output logic                  node_cut_valid,
  output logic [DESC_BITS-1:0]  node_cut_descriptor,
  output logic                  node_cut,

  output logic [COUNTERS-1:0]   events
);

  localparam int LANES = 8;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int ENTRIES = 20;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int RETIRE_DEPTH = 4;
  localparam logic [CELL_BITS-1:0] NO_CELL = CELL_BITS'(CELL_NONE);

  // Word with the fields that never change taken from a second copy
  function automatic context_word_t fixed_word(input context_word_t changing, input context_word_t fixed);
    fixed_word = changing;
    fixed_word.spare[2] = fixed.spare[2];
    fixed_word.arrival = fixed.arrival;
    fixed_word.key_rest = fixed.key_rest;
  endfunction

  // Bound checks of a piece against its level-0 neighbours, in 8-byte units
  typedef struct packed {
    logic head_cut;
    logic tail_cut;
    logic empty;
    logic succ_inside;
  } bounds_t;

  function automatic bounds_t piece_bounds(
    input logic [OFF8_BITS-1:0] start8,
    input logic [13:0]          end8,
    input logic                 pred_valid,
    input logic [OFF8_BITS-1:0] pred_end8,
    input logic                 succ_valid,
    input logic [OFF8_BITS-1:0] succ_start8,
    input logic [OFF8_BITS-1:0] succ_end8
  );
    logic [13:0] effective_start;
    logic [13:0] piece_end;

    piece_bounds.head_cut = pred_valid && 14'(pred_end8) > 14'(start8);
    piece_bounds.tail_cut = succ_valid && 14'(succ_start8) < end8;
    effective_start = piece_bounds.head_cut ? 14'(pred_end8) : 14'(start8);
    piece_end = piece_bounds.tail_cut ? 14'(succ_start8) : end8;
    piece_bounds.empty = effective_start >= piece_end;
    piece_bounds.succ_inside = succ_valid && 14'(succ_end8) < end8;
  endfunction

  // Lane commit kinds
  localparam logic [1:0] COMMIT_PIECE  = 2'd0;
  localparam logic [1:0] COMMIT_LATE   = 2'd1;
  localparam logic [1:0] COMMIT_EXPIRE = 2'd2;
  localparam logic [1:0] COMMIT_CLOSED = 2'd3;

  // Work for the retire stage. A closing record takes its context word, head
  // and total from the cache entry, which stays busy until the record leaves.
  typedef struct packed {
    logic [CTX_BITS-1:0]   context_id;
    logic [ENTRY_BITS-1:0]            entry;
    logic                  entry_release;
    logic                  wait_writes;
    logic                  pending_release;
    logic                  dropped;
    logic                  close;
    logic                  expire;
    logic                  gather_valid;
    logic                  gather_pass;
    logic                  ipv6;
    logic [CELL_BITS-1:0]  first_cell;
    logic [CELL_BITS-1:0]  last_cell;
    logic [15:0]           stored_bytes;
    logic [1:0]            user;
    logic                  release_valid;
    logic [CELL_BITS-1:0]  release_first;
    logic [CELL_BITS-1:0]  release_last;
    logic                  free_valid;
    logic [DESC_BITS-1:0]  free_descriptor;
    logic                  bank_write;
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
  logic [DESC_BITS-1:0]                 cache_tail_descriptor [ENTRIES][4];
  logic [OFF8_BITS-1:0]                 cache_tail_start8 [ENTRIES][1:3];
  level0_node_t                         cache_tail0 [ENTRIES];

  logic [ENTRIES-1:0] tag_pending;
  logic [ENTRIES-1:0] writes_held;

  // The fragment limit is registered once, to keep the settings port off the
  // lane and dispatcher paths. It changes only while the block is idle.
  logic [6:0] fragment_limit;

  always_ff @(posedge clk) begin
    fragment_limit <= settings.fragment_limit;
  end

  // Bank C staging, declared early for the dispatcher
  logic                 bank_valid;

  // Apply stage registers, declared early for the blocking list
  logic                 apply_valid;
  logic [ENTRY_BITS-1:0] apply_entry;
  logic [ENTRIES-1:0]    apply_onehot;
  logic                 apply_may_close;
  insert_job_t          apply_job;
  context_word_t        commit_word;
  logic                 apply_piece_go;
  logic [3:0]           apply_tail_write;
  logic [3:0][DESC_BITS-1:0]  apply_tail_descriptor;
  logic [3:1][OFF8_BITS-1:0]  apply_tail_start8;
  level0_node_t         commit_tail0;

  // Bank C read data, declared early for the lane word copies
  logic                  load_valid;
  logic [ENTRY_BITS-1:0] load_entry;
  context_word_t         loaded_word;

  // Select stage

  logic                 take_valid;
  insert_job_t          take_job;
  logic                 take;
  logic                 d1_valid;
  logic                 d1_ready_valid;
  insert_job_t          d1_job;
  logic                 d1_expire;
  logic                 d1_advance;
  logic                 d2_valid;
  insert_job_t          d2_job;
  logic                 d2_expire;
  logic                 d2_done;
  logic                 d2_settle;
  logic                 d2_fast;
  context_word_t        d2_word;
  logic [CTX_BITS-1:0]  d1_context;
  logic [CTX_BITS-1:0]  d1_queue_context;

  // Busy contexts: a job in a lane, or a closing word waiting to retire. A
  // job in the apply stage that may close its context blocks that context
  // for one more cycle, until its record is in the retire queue. The queue
  // takes this list a cycle ahead, so a job that leaves the dispatch stage
  // for the settle stage blocks there only when it may close its context.
  // The queue also lets a second job of a context into a lane beside the
  // first, when the first is no expiry and its word is cached.
  localparam int BLOCKERS = LANES + RETIRE_DEPTH + 3;

  logic [BLOCKERS-1:0]                blocked_valid;
  logic [BLOCKERS-1:0][CTX_BITS-1:0]  blocked_context;
  logic                               expire_blocked;
  logic [LANES-1:0]                   lane_idle;
  insert_job_t                        lane_job [LANES];
  logic [LANES-1:0][CTX_BITS-1:0]     lane_context;
  logic [RETIRE_DEPTH-1:0]            closing_valid;
  logic [RETIRE_DEPTH-1:0][CTX_BITS-1:0] closing_context;
  logic [RETIRE_DEPTH-1:0][ENTRY_BITS-1:0] closing_entry;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      blocked_valid[lane] = !lane_idle[lane];
      blocked_context[lane] = lane_context[lane];
    end
    for (int slot = 0; slot < RETIRE_DEPTH; slot++) begin
      blocked_valid[LANES+slot] = closing_valid[slot];
      blocked_context[LANES+slot] = closing_context[slot];
    end
    blocked_valid[BLOCKERS-3] = d1_valid;
    blocked_context[BLOCKERS-3] = d1_job.context_id;
    blocked_valid[BLOCKERS-2] = d2_valid;
    blocked_context[BLOCKERS-2] = d2_job.context_id;
    blocked_valid[BLOCKERS-1] = apply_valid && apply_may_close;
    blocked_context[BLOCKERS-1] = apply_job.context_id;
    expire_blocked = 1'b0;
    for (int index = 0; index < BLOCKERS; index++) begin
      if (blocked_valid[index] && blocked_context[index] == expire_context) begin
        expire_blocked = 1'b1;
      end
    end
  end

  logic [BLOCKERS-1:0] queue_blocked_valid;
  logic                d2_may_close;
  logic [LANES-1:0]    lane_exclusive;
  logic [LANES-1:0]    lane_ahead_valid;

  assign d2_may_close = d2_expire || (d2_fast && (d2_word.total_known || !d2_job.more));

  always_comb begin
    queue_blocked_valid = blocked_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      queue_blocked_valid[lane] = !lane_idle[lane] && (lane_exclusive[lane] || lane_ahead_valid[lane]);
    end
    queue_blocked_valid[BLOCKERS-2] = d2_valid && (!d2_settle || d2_may_close);
  end

  logic queue_room;

  fru_insert_queue #(
    .BLOCKERS (BLOCKERS)
  ) u_queue (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .queue_space         (queue_room),
    .queue_reserve       (queue_reserve),
    .job_valid           (job_valid),
    .job                 (job),
    .blocked_valid       (queue_blocked_valid),
    .blocked_context     (blocked_context),
    .now_blocked_valid   (d1_valid),
    .now_blocked_context (d1_queue_context),
    .take_valid          (take_valid),
    .take_job            (take_job),
    .take                (take)
  );

  // Expiries go ahead of the queue
  logic select_ready;
  insert_job_t expire_job;

  // The queue refills the lookup stage only when that stage drains through
  // the settle route or into an empty dispatch stage. A job handed to a lane
  // leaves a one-cycle gap, which keeps the victim search off the queue.
  assign select_ready = !d1_ready_valid || !d2_valid || d2_settle;
  // An expiry is checked against the blockers a cycle before it is taken, to
  // keep the compare off the queue's take. It enters only an empty lookup
  // stage, so the one blocker that can appear in between is excluded.
  logic expire_checked;
  logic expire_clear;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expire_checked <= 1'b0;
    end else begin
      expire_checked <= expire_valid && !expire_ready;
    end
  end

  always_ff @(posedge clk) begin
    expire_clear <= !expire_blocked;
  end

  assign expire_ready = !d1_ready_valid && expire_valid && expire_checked && expire_clear;
  assign take = select_ready && !expire_ready && take_valid;

  // Queued and searched jobs together are held to JOBS_HELD. A full queue
  // and eight busy lanes would otherwise pass the lookup's 32 pending jobs,
  // and the lookup would stall its verdicts instead of dropping for a full
  // queue. The counts are a cycle late, which the jobs in the lookup and
  // dispatch stages cover.
  localparam int JOBS_HELD = INSERT_QUEUE + 4;
  localparam int HELD_BITS = $clog2(JOBS_HELD + LANES + 1);

  logic [HELD_BITS-1:0] jobs_admitted;
  logic [HELD_BITS-1:0] lanes_busy;
  logic                 jobs_room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      jobs_admitted <= '0;
      lanes_busy <= '0;
      jobs_room <= 1'b1;
    end else begin
      jobs_admitted <= jobs_admitted + HELD_BITS'(queue_reserve) - HELD_BITS'(take);
      lanes_busy <= HELD_BITS'($countones(~lane_idle));
      jobs_room <= jobs_admitted + lanes_busy < HELD_BITS'(JOBS_HELD);
    end
  end

  assign queue_space = queue_room && jobs_room;

  always_comb begin
    expire_job = '0;
    expire_job.context_id = expire_context;
    expire_job.first_cell = NO_CELL;
    expire_job.last_cell = NO_CELL;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d1_valid <= 1'b0;
    end else if (select_ready) begin
      d1_valid <= expire_ready || take;
    end else if (d1_advance) begin
      d1_valid <= 1'b0;
    end
  end

  // Own copy of the valid for the queue's take, which fans out to every
  // queue slot. The keep stops synthesis from merging it with d1_valid.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d1_ready_valid <= 1'b0;
    end else if (select_ready) begin
      d1_ready_valid <= expire_ready || take;
    end else if (d1_advance) begin
      d1_ready_valid <= 1'b0;
    end
  end

  // The lookup and dispatch registers load behind clock gates, so that the
  // stage handshakes reach one gate each rather than every flop
  logic d1_clk;

  fru_clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (select_ready),
    .test_enable (scan_en),
    .gated_clk   (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_job <= expire_ready ? expire_job : take_job;
    d1_expire <= expire_ready;
  end

  // Lookup stage: hit, and the route the job will take

  logic          d1_hit;
  logic [ENTRIES-1:0]       d1_match;
  logic [ENTRY_BITS-1:0]    d1_index;
  context_word_t d1_word;
  logic          d1_append;
  logic          d1_insert;
  logic          d1_fast;
  logic          d1_route_commit;

  // Own copies of the job's context, one for the cache compare and one for
  // the queue's. The keep stops synthesis from merging them with d1_job.
  (* keep *)
  always_ff @(posedge clk) begin
    if (select_ready) begin
      d1_context <= expire_ready ? expire_context : take_job.context_id;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (select_ready) begin
      d1_queue_context <= expire_ready ? expire_context : take_job.context_id;
    end
  end

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      d1_match[index] = cache_valid[index] && cache_context[index] == d1_context;
    end
    d1_hit = |d1_match;
    d1_index = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (d1_match[index]) begin
        d1_index = ENTRY_BITS'(index);
      end
    end
  end

  // Append and limit checks, made for every entry beside the compare of its
  // context, so that only a one-hot select follows the hit. A job whose entry
  // a lane holds goes to a lane as well, so that it can't settle ahead of the
  // older job.
  logic [ENTRIES-1:0] entry_append;
  logic [ENTRIES-1:0] entry_at_limit;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      context_word_t  word;
      level0_node_t   tail;

      word = cache_word[index];
      tail = cache_tail0[index];
      entry_append[index] = cache_loaded[index] && &cache_tail_known[index] && !cache_busy[index]
          && (!word.head_valid[0] || d1_job.start8 >= tail.start8);
      entry_at_limit[index] = word.fragments >= fragment_limit;
    end
  end

  // Reads of the hit entry, as one-hot AND-OR selects
  level0_node_t               d1_tail0;
  logic [3:0][DESC_BITS-1:0]  d1_tail_descriptor;
  logic [3:1][OFF8_BITS-1:0]  d1_tail_start8;
  logic                       d1_tail3_known;
  logic                       d1_at_limit;

  always_comb begin
    d1_word = '0;
    d1_tail0 = '0;
    d1_tail_descriptor = '0;
    d1_tail_start8 = '0;
    d1_tail3_known = 1'b0;
    d1_append = 1'b0;
    d1_at_limit = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      logic [3:0] known;

      // Whole entry first, because Icarus takes no constant select after a
      // variable one on a packed array
      known = cache_tail_known[index];
      if (d1_match[index]) begin
        d1_word = d1_word | cache_word[index];
        d1_tail0 = d1_tail0 | cache_tail0[index];
        for (int level = 0; level < 4; level++) begin
          d1_tail_descriptor[level] = d1_tail_descriptor[level] | cache_tail_descriptor[index][level];
        end
        for (int level = 1; level < 4; level++) begin
          d1_tail_start8[level] = d1_tail_start8[level] | cache_tail_start8[index][level];
        end
        d1_tail3_known = d1_tail3_known | known[3];
        d1_append = d1_append | entry_append[index];
        d1_at_limit = d1_at_limit | entry_at_limit[index];
      end
    end
  end

  assign d1_insert = !d1_expire && d1_job.kind == JOB_INSERT;
  assign d1_fast = d1_insert && d1_hit && (d1_append || d1_at_limit);
  assign d1_route_commit = d1_fast || (d1_expire && d1_hit) || (!d1_expire && d1_job.kind != JOB_INSERT);

  assign d1_advance = !d2_valid || d2_done;

  logic                 d2_hit;
  logic [ENTRY_BITS-1:0]           d2_index;
  logic                 d2_route_commit;
  logic [13:0]          d2_end8;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d2_valid <= 1'b0;
    end else if (d1_advance) begin
      d2_valid <= d1_valid;
    end
  end

  logic d2_clk;

  fru_clock_gate u_d2_gate (
    .clk         (clk),
    .enable      (d1_advance),
    .test_enable (scan_en),
    .gated_clk   (d2_clk)
  );

  always_ff @(posedge d2_clk) begin
    d2_job <= d1_job;
    d2_expire <= d1_expire;
    d2_hit <= d1_hit;
    d2_index <= d1_index;
    d2_fast <= d1_fast;
    d2_route_commit <= d1_route_commit;
    d2_end8 <= 14'((17'(d1_job.end_bytes) + 17'd7) >> 3);
  end

  // Word and tails of a hit, kept up to date with the apply stage. The
  // settle stage takes them from here rather than from the cache.
  logic [3:0][DESC_BITS-1:0]  d2_tail_descriptor;
  logic [3:1][OFF8_BITS-1:0]  d2_tail_start8;
  level0_node_t               d2_tail0;
  logic                       d2_tail3_known;
  logic                       d1_forward;
  logic                       d2_forward;

  assign d1_forward = apply_piece_go && |(apply_onehot & d1_match);
  assign d2_forward = apply_piece_go && apply_entry == d2_index;

  always_ff @(posedge clk) begin
    if (d1_advance) begin
      d2_word <= d1_forward ? commit_word : d1_word;
      for (int level = 0; level < 4; level++) begin
        d2_tail_descriptor[level] <= d1_tail_descriptor[level];
      end
      for (int level = 1; level < 4; level++) begin
        d2_tail_start8[level] <= d1_tail_start8[level];
      end
      d2_tail0 <= d1_tail0;
      d2_tail3_known <= d1_tail3_known || (d1_forward && apply_tail_write[3]);
      if (d1_forward && apply_tail_write[0]) begin
        d2_tail_descriptor[0] <= apply_tail_descriptor[0];
        d2_tail0 <= commit_tail0;
      end
      for (int level = 1; level < 4; level++) begin
        if (d1_forward && apply_tail_write[level]) begin
          d2_tail_descriptor[level] <= apply_tail_descriptor[level];
          d2_tail_start8[level] <= apply_tail_start8[level];
        end
      end
    end else if (d2_forward) begin
      d2_word <= commit_word;
      d2_tail3_known <= d2_tail3_known || apply_tail_write[3];
      if (apply_tail_write[0]) begin
        d2_tail_descriptor[0] <= apply_tail_descriptor[0];
        d2_tail0 <= commit_tail0;
      end
      for (int level = 1; level < 4; level++) begin
        if (apply_tail_write[level]) begin
          d2_tail_descriptor[level] <= apply_tail_descriptor[level];
          d2_tail_start8[level] <= apply_tail_start8[level];
        end
      end
    end
  end

  // Dispatch stage: to the settle stage, or to a lane

  logic             lane_free;
  logic [LANE_BITS-1:0] lane_pick;
  logic [ENTRIES-1:0] victim_candidate;
  logic             victim_found;
  logic [ENTRY_BITS-1:0]       victim;
  logic             victim_write;
  logic             victim_usable;
  logic             d2_route_lane;
  logic             d2_needs_entry;
  logic             evict_request;
  logic             evict_grant;
  logic             d2_lane_start;
  logic             commit_ready;
  logic [ENTRY_BITS-1:0]       victim_chosen;
  logic [ENTRIES-1:0]          victim_onehot;
  logic [ENTRIES-1:0]          victim_select [2];

  assign lane_free = |lane_idle;

  always_comb begin
    lane_pick = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_idle[lane]) begin
        lane_pick = LANE_BITS'(lane);
      end
    end
  end

  // The entry that may be handed to a lane in this cycle is no choice for the
  // next one, whether or not the handover happens.
  logic [ENTRIES-1:0] victim_choice;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      victim_candidate[index] = !cache_busy[index] && !writes_held[index]
          && !(d1_valid && d1_match[index])
          && !(apply_valid && apply_onehot[index]);
    end
  end

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      victim_choice[index] = victim_candidate[index]
          && !(d2_needs_entry && victim_onehot[index]);
    end
  end

  always_comb begin
    logic [ENTRIES-1:0] unused;
    unused = victim_choice & ~(cache_valid & cache_used);
    victim_found = |victim_choice;
    victim = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (victim_choice[index]) begin
        victim = ENTRY_BITS'(index);
      end
    end
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (unused[index]) begin
        victim = ENTRY_BITS'(index);
      end
    end
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (victim_choice[index] && !cache_valid[index]) begin
        victim = ENTRY_BITS'(index);
      end
    end
  end

  // The victim is chosen a cycle ahead and checked again when it is used, to
  // keep the priority search off the path from the dispatcher to the queue.
  logic       victim_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      victim_ready <= 1'b0;
      victim_chosen <= '0;
      victim_onehot <= '0;
    end else begin
      victim_ready <= victim_found;
      victim_chosen <= victim;
      victim_onehot <= ENTRIES'(1) << victim;
    end
  end

  // Synthesis merges equal flops in spite of the keep, so the copies differ
  // in their reset: the first resets to all ones and the second has no
  // reset. Neither value is used, because victim_ready is low in the first
  // cycle after reset.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      victim_select[0] <= '1;
    end else begin
      victim_select[0] <= ENTRIES'(1) << victim;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    victim_select[1] <= ENTRIES'(1) << victim;
  end

  // One-hot selects, to keep the entry decoders off the dispatcher's path
  assign victim_usable = victim_ready && |(victim_candidate & victim_onehot);
  assign victim_write = |(cache_valid & cache_dirty & victim_onehot);

  // A dirty victim is handed over in the cycle its word is staged for bank C,
  // which needs the staging register free, so the bank C grant never reaches
  // the queue's take.

  assign d2_route_lane = d2_valid && !d2_route_commit;
  assign d2_needs_entry = d2_route_lane && !d2_hit;
  assign evict_request = d2_needs_entry && lane_free && victim_usable && victim_write && !bank_valid;
  assign d2_lane_start = d2_route_lane && lane_free
      && (!d2_needs_entry || (victim_usable && (!victim_write || !bank_valid)));
  assign d2_settle = d2_valid && d2_route_commit && commit_ready;
  assign d2_done = d2_settle || d2_lane_start;

  logic [ENTRY_BITS-1:0] d2_lane_entry;

  assign d2_lane_entry = d2_needs_entry ? victim_chosen : d2_index;

  // Search lanes

  logic [LANES-1:0]                        lane_start;
  logic [LANES-1:0][ENTRY_BITS-1:0]                   lane_entry;
  logic [LANES-1:0]                        lane_fetch_request;
  logic [LANES-1:0]                        lane_fetch_grant;
  logic [LANES-1:0]                        lane_fetch_valid;
  logic [LANES-1:0]                        lane_read_valid;
  logic [LANES-1:0][1:0]                   lane_read_level;
  logic [LANES-1:0][DESC_BITS-1:0]         lane_read_descriptor;
  logic [LANES-1:0]                        lane_result_valid;
  logic [LANES-1:0][63:0]                  lane_result_data;
  logic [LANES-1:0][4:0]                   lane_result_select;
  logic [4:0][OFF8_BITS-1:0]               memory_start8;
  logic [OFF8_BITS-1:0]                    level2_next_start8;
  logic [OFF8_BITS-1:0]                    level2_below_start8;
  logic [LANES-1:0]                        lane_held_valid;
  logic [LANES-1:0][1:0]                   lane_held_level;
  logic [LANES-1:0]                        lane_held_parity;
  logic [LANES-1:0]                        lane_start_request;
  logic [LANES-1:0][1:0]                   lane_start_level;
  logic [LANES-1:0]                        lane_start_grant;
  logic [1:0][3:0]                         slots_held;
  logic [3:0]                              levels_granted;
  logic [LANES-1:0][LANE_BITS-1:0]         lane_ahead;
  logic [LANES-1:0]                        lane_other_apply;
  logic [LANES-1:0]                        lane_other_close;
  logic                                    apply_complete;
  logic                                    apply_from_lane;
  logic [LANE_BITS-1:0]                    apply_lane;
  logic                                    apply_piece;
  logic [7:0][DESC_BITS-1:0]               apply_write_descriptor;
  logic [3:0][DESC_BITS-1:0]               other_target;
  logic [7:0]                              write_claim;
  logic [LANES-1:0]                        lane_walking;
  logic [LANES-1:0]                        lane_walk_request;
  logic [LANES-1:0][CELL_BITS-1:0]         lane_walk_cell;
  logic [LANES-1:0]                        lane_walk_ready;
  logic [LANES-1:0]                        lane_walk_result_valid;
  logic [LANES-1:0]                        lane_commit_request;
  logic [LANES-1:0][1:0]                   lane_commit_kind;
  logic [LANES-1:0]                        lane_commit_grant;
  logic [LANES-1:0][13:0]                  lane_end8;
  logic [LANES-1:0][OFF8_BITS-1:0]         lane_piece_start8;
  logic [LANES-1:0][CELL_BITS-1:0]         lane_piece_first_cell;
  logic [LANES-1:0][3:0]                   lane_piece_header_units;
  logic [LANES-1:0]                        lane_first_piece;
  logic [LANES-1:0]                        lane_sets_total;
  logic [LANES-1:0]                        lane_linked_any;
  logic [LANES-1:0]                        lane_trimmed_any;
  logic [LANES-1:0]                        lane_owner_valid;
  logic [LANES-1:0][DESC_BITS-1:0]         lane_owner_descriptor;
  level0_node_t                            lane_owner_node [LANES];
  logic [LANES-1:0]                        lane_pred0_valid;
  logic [LANES-1:0][DESC_BITS-1:0]         lane_pred0_descriptor;
  level0_node_t                            lane_pred0_node [LANES];
  logic [LANES-1:0]                        lane_succ0_valid;
  level0_node_t                            lane_succ0_node [LANES];
  logic [3:1]                              lane_pred_valid [LANES];
  logic [3:1][DESC_BITS-1:0]               lane_pred_descriptor [LANES];
  logic [3:1][OFF8_BITS-1:0]               lane_pred_start8 [LANES];
  logic [3:1]                              lane_pred_next_valid [LANES];
  logic [3:1][DESC_BITS-1:0]               lane_pred_next [LANES];
  logic [3:1]                              lane_succ_valid [LANES];
  logic [LANES-1:0]                        lane_level0_only;
  logic [LANES-1:0][OFF8_BITS-1:0]         lane_succ2_start8;
  logic [LANES-1:0][OFF8_BITS-1:0]         lane_succ1_start8;
  logic [LANES-1:0][OFF8_BITS-1:0]         lane_pred2_below_start8;
  logic [LANES-1:0]                        lane_pred1_upper;
  logic [LANES-1:0]                        lane_pred2_below_known;
  logic [LANES-1:0]                        lane_pred2_below_valid;
  logic [LANES-1:0][DESC_BITS-1:0]         lane_pred2_below;
  logic [LANES-1:0]                        lane_walked;
  logic [LANES-1:0][CELL_BITS-1:0]         lane_walk_before;
  logic [LANES-1:0][16:0]                  lane_remainder_offset;
  logic [LANES-1:0]                        lane_apply_valid;
  logic                                    phase;

  // Apply stage answer, the same for every lane
  logic                       answer_done;
  logic                       answer_next;
  logic                       answer_walk;
  logic [7:0]                 apply_walk_cells;
  logic [OFF8_BITS-1:0]       apply_remainder_start8;
  logic [CELL_BITS-1:0]       apply_remainder_first_cell;
  logic [3:0]                 apply_remainder_header_units;
  logic                       apply_sets_total_next;
  logic                       apply_linked_any_next;
  logic                       apply_trimmed_any_next;
  logic                       apply_owner_valid_next;
  logic [DESC_BITS-1:0]       apply_owner_descriptor_next;
  level0_node_t               answer_owner_node;

  context_word_t lane_words [LANES];

  // The level-3 tail of a hit lets a search past it start on level 2. It is
  // not handed over in a cycle that applies to the entry, because the lane
  // sees that apply only from the next cycle.
  logic d2_tail3_start;

  assign d2_tail3_start = d2_hit && d2_tail3_known && d2_word.head_valid[3]
      && !(apply_valid && apply_entry == d2_lane_entry);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_start[lane] = d2_lane_start && lane_pick == LANE_BITS'(lane);

    // Own copy of the entry's word, so the lane needs no read port on the
    // cache. It follows the fetch and every apply to the entry. An idle lane
    // takes the dispatcher's word in every cycle, which keeps the handover
    // decision off this 128-bit load.
    context_word_t lane_word;

    always_ff @(posedge clk) begin
      if (lane_idle[lane]) begin
        lane_word <= apply_piece_go && apply_entry == d2_lane_entry ? commit_word : d2_word;
      end else if (apply_piece_go && apply_entry == lane_entry[lane]) begin
        lane_word <= commit_word;
      end else if (load_valid && load_entry == lane_entry[lane]) begin
        lane_word <= loaded_word;
      end
    end

    assign lane_words[lane] = lane_word;

    insert_job_t job_copy;

    assign job_copy = lane_job[lane];
    assign lane_context[lane] = job_copy.context_id;

    // An expiry, and a job whose word comes from bank C, keeps the context to
    // itself. Another job handed over while a lane holds the entry is the
    // younger of two, and settles only once the older lane has gone idle. When
    // the older one completes the datagram, the younger stops its search and
    // is dropped as late.
    logic [LANES-1:0] holders;

    always_comb begin
      for (int other = 0; other < LANES; other++) begin
        holders[other] = !lane_idle[other] && lane_entry[other] == d2_lane_entry;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        lane_ahead_valid[lane] <= 1'b0;
      end else if (lane_start[lane]) begin
        lane_ahead_valid[lane] <= |holders;
      end else if (lane_idle[lane_ahead[lane]]) begin
        lane_ahead_valid[lane] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (lane_start[lane]) begin
        lane_exclusive[lane] <= d2_needs_entry || d2_expire;
        lane_ahead[lane] <= '0;
        for (int other = 0; other < LANES; other++) begin
          if (holders[other]) begin
            lane_ahead[lane] <= LANE_BITS'(other);
          end
        end
      end
    end

    // Applies of other jobs to the entry, for the younger lane's check
    assign lane_other_apply[lane] = apply_valid && apply_piece && !lane_idle[lane]
        && apply_entry == lane_entry[lane] && !(apply_from_lane && apply_lane == LANE_BITS'(lane));
    assign lane_other_close[lane] = lane_other_apply[lane] && apply_complete;

    /* verilator lint_off PINCONNECTEMPTY */
    fru_insert_lane #(
      .ENTRY_BITS (ENTRY_BITS)
    ) u_lane (
      .clk                    (clk),
      .reset_n                (reset_n),
      .phase                  (phase),
      .fragment_limit         (fragment_limit),
      .idle                   (lane_idle[lane]),
      .start_valid            (lane_start[lane]),
      .start_job              (d2_job),
      .start_expire           (d2_expire),
      .start_fetch            (d2_needs_entry),
      .start_entry            (d2_lane_entry),
      .start_tail_valid       (d2_tail3_start),
      .start_tail_descriptor  (d2_tail_descriptor[3]),
      .start_tail_start8      (d2_tail_start8[3]),
      .entry                  (lane_entry[lane]),
      .job                    (lane_job[lane]),
      .expire                 (),
      .word                   (lane_word),
      .writes_pending         (tag_pending[lane_entry[lane]]),
      .fetch_request          (lane_fetch_request[lane]),
      .fetch_grant            (lane_fetch_grant[lane]),
      .fetch_valid            (lane_fetch_valid[lane]),
      .held_valid             (lane_held_valid[lane]),
      .held_level             (lane_held_level[lane]),
      .held_parity            (lane_held_parity[lane]),
      .start_request          (lane_start_request[lane]),
      .start_level            (lane_start_level[lane]),
      .start_grant            (lane_start_grant[lane]),
      .slots_held             (slots_held),
      .levels_granted         (levels_granted),
      .ahead                  (lane_ahead_valid[lane]),
      .other_apply            (lane_other_apply[lane]),
      .other_close            (lane_other_close[lane]),
      .other_claim            (write_claim),
      .other_target           (other_target),
      .other_piece            (apply_write_descriptor[1]),
      .read_valid             (lane_read_valid[lane]),
      .read_level             (lane_read_level[lane]),
      .read_descriptor        (lane_read_descriptor[lane]),
      .result_valid           (lane_result_valid[lane]),
      .result_data            (lane_result_data[lane]),
      .result_select          (lane_result_select[lane]),
      .memory_start8          (memory_start8),
      .level2_next_start8     (level2_next_start8),
      .level2_below_start8    (level2_below_start8),
      .walking                (lane_walking[lane]),
      .walk_request           (lane_walk_request[lane]),
      .walk_cell              (lane_walk_cell[lane]),
      .walk_ready             (lane_walk_ready[lane]),
      .walk_result_valid      (lane_walk_result_valid[lane]),
      .walk_result_next       (split_walk_result_next),
      .commit_request         (lane_commit_request[lane]),
      .commit_kind            (lane_commit_kind[lane]),
      .commit_grant           (lane_commit_grant[lane]),
      .end8                   (lane_end8[lane]),
      .piece_start8           (lane_piece_start8[lane]),
      .piece_first_cell       (lane_piece_first_cell[lane]),
      .piece_header_units     (lane_piece_header_units[lane]),
      .first_piece            (lane_first_piece[lane]),
      .sets_total             (lane_sets_total[lane]),
      .linked_any             (lane_linked_any[lane]),
      .trimmed_any            (lane_trimmed_any[lane]),
      .owner_valid            (lane_owner_valid[lane]),
      .owner_descriptor       (lane_owner_descriptor[lane]),
      .owner_node             (lane_owner_node[lane]),
      .pred0_valid            (lane_pred0_valid[lane]),
      .pred0_descriptor       (lane_pred0_descriptor[lane]),
      .pred0_node             (lane_pred0_node[lane]),
      .succ0_valid            (lane_succ0_valid[lane]),
      .succ0_node             (lane_succ0_node[lane]),
      .pred_valid             (lane_pred_valid[lane]),
      .pred_descriptor        (lane_pred_descriptor[lane]),
      .pred_start8            (lane_pred_start8[lane]),
      .pred_next_valid        (lane_pred_next_valid[lane]),
      .pred_next              (lane_pred_next[lane]),
      .succ_valid             (lane_succ_valid[lane]),
      .level0_only            (lane_level0_only[lane]),
      .succ2_start8           (lane_succ2_start8[lane]),
      .succ1_start8           (lane_succ1_start8[lane]),
      .pred1_upper            (lane_pred1_upper[lane]),
      .pred2_below_known      (lane_pred2_below_known[lane]),
      .pred2_below_valid      (lane_pred2_below_valid[lane]),
      .pred2_below            (lane_pred2_below[lane]),
      .pred2_below_start8     (lane_pred2_below_start8[lane]),
      .walked                 (lane_walked[lane]),
      .walk_before            (lane_walk_before[lane]),
      .remainder_offset       (lane_remainder_offset[lane]),
      .apply_valid            (lane_apply_valid[lane]),
      .apply_done             (answer_done),
      .apply_next             (answer_next),
      .apply_walk             (answer_walk),
      .apply_walk_cells       (apply_walk_cells),
      .remainder_start8       (apply_remainder_start8),
      .remainder_first_cell   (apply_remainder_first_cell),
      .remainder_header_units (apply_remainder_header_units),
      .sets_total_next        (apply_sets_total_next),
      .linked_any_next        (apply_linked_any_next),
      .trimmed_any_next       (apply_trimmed_any_next),
      .owner_valid_next       (apply_owner_valid_next),
      .owner_descriptor_next  (apply_owner_descriptor_next),
      .owner_node_next        (answer_owner_node)
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Split walks, one lane at a time
  logic       walk_locked;
  logic [LANE_BITS-1:0] walk_owner;
  logic [LANE_BITS-1:0] walk_first;

  always_comb begin
    walk_first = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_walking[lane]) begin
        walk_first = LANE_BITS'(lane);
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
      lane_walk_ready[lane] = walk_locked && walk_owner == LANE_BITS'(lane) && split_walk_ready;
      lane_walk_result_valid[lane] = walk_locked && walk_owner == LANE_BITS'(lane) && split_walk_result_valid;
    end
  end

  // Settle stage: one job a cycle from the dispatcher or a lane. The lane is
  // chosen a cycle ahead, so the settle inputs come through a registered select.

  logic                       write_space;
  logic                       retire_space;
  logic                       pick_valid;
  logic [LANE_BITS-1:0]       pick_lane;
  logic                       settle_valid;
  logic                       settle_from_lane;

  assign commit_ready = write_space && retire_space;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_commit_grant[lane] = pick_valid && pick_lane == LANE_BITS'(lane) && commit_ready
          && !(d2_valid && d2_route_commit);
    end
  end

  assign settle_from_lane = |lane_commit_grant;
  assign settle_valid = d2_settle || settle_from_lane;

  logic                       pick_found;
  logic [LANE_BITS-1:0]       pick_next;

  always_comb begin
    pick_found = 1'b0;
    pick_next = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_commit_request[lane] && !lane_commit_grant[lane]) begin
        pick_found = 1'b1;
        pick_next = LANE_BITS'(lane);
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
      pick_lane <= '0;
    end else begin
      pick_valid <= pick_found;
      if (pick_found) begin
        pick_lane <= pick_next;
      end
    end
  end

  // The pick is held as one-hot selects, one copy per group of settle inputs
  // (about 64 bits each), so that no flop drives more of the 500-bit lane mux
  // than that. The dispatcher's route is copied the same way, from its next
  // state. The keep stops synthesis from merging the copies.
  localparam int GROUPS = 10;
  localparam int GROUP_WORD_LOW = 0;
  localparam int GROUP_WORD_HIGH = 1;
  localparam int GROUP_JOB_LOW = 2;
  localparam int GROUP_JOB_HIGH = 3;
  localparam int GROUP_PIECE = 4;
  localparam int GROUP_OWNER = 5;
  localparam int GROUP_PRED0 = 6;
  localparam int GROUP_SUCC0 = 7;
  localparam int GROUP_UPPER = 8;
  localparam int GROUP_WALK = 9;

  logic [GROUPS-1:0][LANES-1:0] pick_select;
  logic [GROUPS-1:0]            route_select;
  logic                         d2_commit_next;

  assign d2_commit_next = d1_advance ? d1_valid && d1_route_commit : d2_valid && d2_route_commit;

  for (genvar group = 0; group < GROUPS; group++) begin : g_pick
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pick_select[group] <= '0;
      end else if (pick_found) begin
        pick_select[group] <= LANES'(1) << pick_next;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        route_select[group] <= 1'b0;
      end else begin
        route_select[group] <= d2_commit_next;
      end
    end
  end

  // Settle inputs
  logic [ENTRY_BITS-1:0]                 settle_entry;
  insert_job_t                settle_job;
  context_word_t              settle_word;
  logic [3:0][DESC_BITS-1:0]  settle_tail_descriptor;
  logic [3:1][OFF8_BITS-1:0]  settle_tail_start8;
  level0_node_t               settle_tail0;
  logic                       settle_piece;
  logic                       settle_late;
  logic                       settle_closed;
  logic                       settle_expire;
  logic                       settle_pass;
  logic                       settle_drop;
  logic [13:0]                settle_end8;
  logic [OFF8_BITS-1:0]       settle_start8;
  logic [CELL_BITS-1:0]       settle_first_cell;
  logic [3:0]                 settle_header_units;
  logic                       settle_first_piece;
  logic                       settle_sets_total;
  logic                       settle_linked_any;
  logic                       settle_trimmed_any;
  logic                       settle_owner_valid;
  logic [DESC_BITS-1:0]       settle_owner_descriptor;
  level0_node_t               settle_owner_node;
  logic                       settle_pred0_valid;
  logic [DESC_BITS-1:0]       settle_pred0_descriptor;
  level0_node_t               settle_pred0_node;
  logic                       settle_succ0_valid;
  level0_node_t               settle_succ0_node;
  logic [3:1]                 settle_pred_valid;
  logic [3:1][DESC_BITS-1:0]  settle_pred_descriptor;
  logic [3:1][OFF8_BITS-1:0]  settle_pred_start8;
  logic [3:1]                 settle_pred_next_valid;
  logic [3:1][DESC_BITS-1:0]  settle_pred_next;
  logic                       settle_pred1_upper;
  logic                       settle_pred2_below_known;
  logic                       settle_pred2_below_valid;
  logic [DESC_BITS-1:0]       settle_pred2_below;
  logic [3:1]                 settle_succ_valid;
  logic                       settle_level0_only;
  logic [OFF8_BITS-1:0]       settle_succ2_start8;
  logic [OFF8_BITS-1:0]       settle_succ1_start8;
  logic [OFF8_BITS-1:0]       settle_pred2_below_start8;
  logic                       settle_walked;
  logic [CELL_BITS-1:0]       settle_walk_before;
  logic [CELL_BITS-1:0]       settle_walk_first;
  logic [16:0]                settle_remainder_offset;
  logic                       settle_at_limit;
  bounds_t                    settle_bounds;

  // The bounds are checked on every lane's piece and on the dispatcher's,
  // ahead of the select, because most of the settle stage's decisions wait
  // on them.
  bounds_t lane_bounds [LANES];
  bounds_t d2_bounds;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      level0_node_t pred;
      level0_node_t succ;

      pred = lane_pred0_node[lane];
      succ = lane_succ0_node[lane];
      lane_bounds[lane] = piece_bounds(lane_piece_start8[lane], lane_end8[lane],
          lane_pred0_valid[lane], pred.end8, lane_succ0_valid[lane], succ.start8, succ.end8);
    end
  end

  assign d2_bounds = piece_bounds(d2_job.start8, d2_end8, d2_word.head_valid[0], d2_tail0.end8,
      1'b0, '0, '0);

  // The fragment limit is checked the same way, on every lane's word and on
  // the dispatcher's.
  logic [LANES-1:0] lane_at_limit;
  logic             d2_at_limit;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      context_word_t word;

      word = lane_words[lane];
      lane_at_limit[lane] = word.fragments >= fragment_limit;
    end
  end

  assign d2_at_limit = d2_word.fragments >= fragment_limit;

  // The level-1 tail is on level 2 too
  logic d2_tail_upper;

  assign d2_tail_upper = d2_word.head_valid[1] && d2_word.head_valid[2]
      && d2_tail_descriptor[1] == d2_tail_descriptor[2];

  // A lane's piece updates only the tails of levels where it found no
  // successor, so the tails it passes on are never used.
  assign settle_tail_descriptor = d2_tail_descriptor;
  assign settle_tail_start8 = d2_tail_start8;
  assign settle_tail0 = d2_tail0;

  // Lane values first, each group under its own selects, and the dispatcher's
  // values over them last. The dispatcher's append path is the late one, so it
  // meets only a two-way select, however many lanes there are.
  localparam int JOB_BITS = $bits(insert_job_t);

  logic [JOB_BITS-1:0] job_bits;

  assign settle_job = job_bits;

  always_comb begin
    settle_entry = '0;
    settle_word = '0;
    job_bits = '0;
    settle_piece = 1'b0;
    settle_late = 1'b0;
    settle_closed = 1'b0;
    settle_expire = 1'b0;
    settle_pass = 1'b0;
    settle_drop = 1'b0;
    settle_end8 = '0;
    settle_start8 = '0;
    settle_first_cell = '0;
    settle_header_units = '0;
    settle_first_piece = 1'b0;
    settle_sets_total = 1'b0;
    settle_linked_any = 1'b0;
    settle_trimmed_any = 1'b0;
    settle_at_limit = 1'b0;
    settle_bounds = '0;
    settle_owner_valid = 1'b0;
    settle_owner_descriptor = '0;
    settle_owner_node = '0;
    settle_pred0_valid = 1'b0;
    settle_pred0_descriptor = '0;
    settle_pred0_node = '0;
    settle_succ0_valid = 1'b0;
    settle_succ0_node = '0;
    settle_pred_valid = '0;
    settle_pred_descriptor = '0;
    settle_pred_start8 = '0;
    settle_pred_next_valid = '0;
    settle_pred_next = '0;
    settle_pred1_upper = 1'b0;
    settle_pred2_below_known = 1'b0;
    settle_pred2_below_valid = 1'b0;
    settle_pred2_below = '0;
    settle_succ_valid = '0;
    settle_level0_only = 1'b0;
    settle_succ2_start8 = '0;
    settle_succ1_start8 = '0;
    settle_pred2_below_start8 = '0;
    settle_walked = 1'b0;
    settle_walk_before = '0;
    settle_walk_first = '0;
    settle_remainder_offset = '0;

    for (int lane = 0; lane < LANES; lane++) begin
      insert_job_t lane_job_value;

      lane_job_value = lane_job[lane];
      if (pick_select[GROUP_WORD_LOW][lane]) begin
        settle_entry = settle_entry | lane_entry[lane];
        settle_word[63:0] = settle_word[63:0] | lane_words[lane][63:0];
      end
      if (pick_select[GROUP_WORD_HIGH][lane]) begin
        settle_word[127:64] = settle_word[127:64] | lane_words[lane][127:64];
      end
      if (pick_select[GROUP_JOB_LOW][lane]) begin
        job_bits[63:0] = job_bits[63:0] | lane_job_value[63:0];
      end
      if (pick_select[GROUP_JOB_HIGH][lane]) begin
        job_bits[JOB_BITS-1:64] = job_bits[JOB_BITS-1:64] | lane_job_value[JOB_BITS-1:64];
        settle_piece = settle_piece | lane_commit_kind[lane] == COMMIT_PIECE;
        settle_late = settle_late | lane_commit_kind[lane] == COMMIT_LATE;
        settle_closed = settle_closed | lane_commit_kind[lane] == COMMIT_CLOSED;
        settle_expire = settle_expire | lane_commit_kind[lane] == COMMIT_EXPIRE;
      end
      if (pick_select[GROUP_PIECE][lane]) begin
        settle_end8 = settle_end8 | lane_end8[lane];
        settle_start8 = settle_start8 | lane_piece_start8[lane];
        settle_first_cell = settle_first_cell | lane_piece_first_cell[lane];
        settle_header_units = settle_header_units | lane_piece_header_units[lane];
        settle_first_piece = settle_first_piece | lane_first_piece[lane];
        settle_sets_total = settle_sets_total | lane_sets_total[lane];
        settle_linked_any = settle_linked_any | lane_linked_any[lane];
        settle_trimmed_any = settle_trimmed_any | lane_trimmed_any[lane];
        settle_at_limit = settle_at_limit | lane_at_limit[lane];
        settle_bounds = settle_bounds | lane_bounds[lane];
      end
      if (pick_select[GROUP_OWNER][lane]) begin
        settle_owner_valid = settle_owner_valid | lane_owner_valid[lane];
        settle_owner_descriptor = settle_owner_descriptor | lane_owner_descriptor[lane];
        settle_owner_node = settle_owner_node | lane_owner_node[lane];
      end
      if (pick_select[GROUP_PRED0][lane]) begin
        settle_pred0_valid = settle_pred0_valid | lane_pred0_valid[lane];
        settle_pred0_descriptor = settle_pred0_descriptor | lane_pred0_descriptor[lane];
        settle_pred0_node = settle_pred0_node | lane_pred0_node[lane];
      end
      if (pick_select[GROUP_SUCC0][lane]) begin
        settle_succ0_valid = settle_succ0_valid | lane_succ0_valid[lane];
        settle_succ0_node = settle_succ0_node | lane_succ0_node[lane];
      end
      if (pick_select[GROUP_UPPER][lane]) begin
        settle_pred_valid = settle_pred_valid | lane_pred_valid[lane];
        settle_pred_descriptor = settle_pred_descriptor | lane_pred_descriptor[lane];
        settle_pred_start8 = settle_pred_start8 | lane_pred_start8[lane];
        settle_pred_next_valid = settle_pred_next_valid | lane_pred_next_valid[lane];
        settle_pred_next = settle_pred_next | lane_pred_next[lane];
        settle_succ_valid = settle_succ_valid | lane_succ_valid[lane];
        settle_level0_only = settle_level0_only | lane_level0_only[lane];
        settle_succ2_start8 = settle_succ2_start8 | lane_succ2_start8[lane];
        settle_succ1_start8 = settle_succ1_start8 | lane_succ1_start8[lane];
        settle_pred2_below_start8 = settle_pred2_below_start8 | lane_pred2_below_start8[lane];
        settle_pred1_upper = settle_pred1_upper | lane_pred1_upper[lane];
        settle_pred2_below_known = settle_pred2_below_known | lane_pred2_below_known[lane];
        settle_pred2_below_valid = settle_pred2_below_valid | lane_pred2_below_valid[lane];
        settle_pred2_below = settle_pred2_below | lane_pred2_below[lane];
      end
      if (pick_select[GROUP_WALK][lane]) begin
        settle_walked = settle_walked | lane_walked[lane];
        settle_walk_before = settle_walk_before | lane_walk_before[lane];
        settle_walk_first = settle_walk_first | lane_walk_cell[lane];
        settle_remainder_offset = settle_remainder_offset | lane_remainder_offset[lane];
      end
    end

    // Dispatcher
    if (route_select[GROUP_WORD_LOW]) begin
      settle_entry = d2_index;
      settle_word[63:0] = d2_word[63:0];
    end
    if (route_select[GROUP_WORD_HIGH]) begin
      settle_word[127:64] = d2_word[127:64];
    end
    if (route_select[GROUP_JOB_LOW]) begin
      job_bits[63:0] = d2_job[63:0];
    end
    if (route_select[GROUP_JOB_HIGH]) begin
      job_bits[JOB_BITS-1:64] = d2_job[JOB_BITS-1:64];
      settle_piece = d2_fast;
      settle_late = 1'b0;
      settle_closed = 1'b0;
      settle_expire = d2_expire;
      settle_pass = !d2_expire && d2_job.kind == JOB_PASS;
      settle_drop = !d2_expire && d2_job.kind == JOB_DROP;
    end
    if (route_select[GROUP_PIECE]) begin
      settle_end8 = d2_end8;
      settle_start8 = d2_job.start8;
      settle_first_cell = d2_job.first_cell;
      settle_header_units = d2_job.header_units;
      settle_first_piece = 1'b1;
      settle_sets_total = 1'b0;
      settle_linked_any = 1'b0;
      settle_trimmed_any = 1'b0;
      settle_at_limit = d2_at_limit;
      settle_bounds = d2_bounds;
    end
    if (route_select[GROUP_OWNER]) begin
      settle_owner_valid = 1'b0;
      settle_owner_descriptor = '0;
      settle_owner_node = '0;
    end
    if (route_select[GROUP_PRED0]) begin
      settle_pred0_valid = d2_word.head_valid[0];
      settle_pred0_descriptor = d2_tail_descriptor[0];
      settle_pred0_node = d2_tail0;
    end
    if (route_select[GROUP_SUCC0]) begin
      settle_succ0_valid = 1'b0;
      settle_succ0_node = '0;
    end
    if (route_select[GROUP_UPPER]) begin
      settle_pred_valid = d2_word.head_valid[3:1];
      settle_pred_descriptor = d2_tail_descriptor[3:1];
      settle_pred_start8 = d2_tail_start8;
      settle_pred_next_valid = '0;
      settle_pred_next = '0;
      settle_pred1_upper = d2_tail_upper;
      settle_pred2_below_known = 1'b0;
      settle_pred2_below_valid = 1'b0;
      settle_pred2_below = '0;
      settle_succ_valid = '0;
      settle_level0_only = 1'b0;
      settle_succ2_start8 = '0;
      settle_succ1_start8 = '0;
      settle_pred2_below_start8 = '0;
    end
    if (route_select[GROUP_WALK]) begin
      settle_walked = 1'b0;
      settle_walk_before = NO_CELL;
      settle_walk_first = NO_CELL;
      settle_remainder_offset = '0;
    end
  end

  // The spare offer is used a cycle late, and the apply stage checks that it
  // still stands.
  logic [DESC_BITS-1:0] spare_held;

  always_ff @(posedge clk) begin
    spare_held <= spare_descriptor;
  end

  // Level draw: one half per level from a free-running LFSR. A lane's piece
  // whose upper neighbours an older job's apply may have changed is drawn
  // level 0.
  logic [15:0] lfsr;
  logic [1:0]  lfsr_level;
  logic [1:0]  drawn_level;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lfsr <= 16'hACE1;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  always_comb begin
    if (lfsr[0]) begin
      lfsr_level = 2'd0;
    end else if (lfsr[1]) begin
      lfsr_level = 2'd1;
    end else if (lfsr[2]) begin
      lfsr_level = 2'd2;
    end else begin
      lfsr_level = 2'd3;
    end
  end

  assign drawn_level = settle_level0_only ? 2'd0 : lfsr_level;

  // Settle outputs
  logic                       s_split;
  logic                       s_linked;
  logic [7:0]                 s_walk_cells;
  logic                       s_finished;
  logic [DESC_BITS-1:0]       s_piece_descriptor;
  logic [16:0]                s_kept_end;
  logic [13:0]                s_kept_start8;
  logic [7:0]                 s_write_valid;
  logic [7:0][DESC_BITS-1:0]  s_write_descriptor;
  logic [7:0][63:0]           s_write_data;
  context_word_t              s_word;
  logic [3:0][DESC_BITS-1:0]  s_tail_descriptor;
  logic [3:1][OFF8_BITS-1:0]  s_tail_start8;
  level0_node_t               s_tail0;
  logic                       s_tail0_piece;
  logic [3:0]                 s_tail_update;
  logic                       s_owner_valid_next;
  logic [DESC_BITS-1:0]       s_owner_descriptor_next;
  level0_node_t               s_owner_node_next;
  logic                       s_sets_total_next;
  logic                       s_linked_any_next;
  logic                       s_trimmed_any_next;
  logic [OFF8_BITS-1:0]       s_remainder_start8;
  logic [CELL_BITS-1:0]       s_remainder_first_cell;
  logic [3:0]                 s_remainder_header_units;
  logic                       s_release_valid;
  logic [CELL_BITS-1:0]       s_release_first;
  logic [CELL_BITS-1:0]       s_release_last;
  logic                       s_free_valid;
  logic                       s_spare_take;
  logic [COUNTERS-1:0]        s_events;

  logic                       s_below_write;
  logic [63:0]                s_below_data;

  /* verilator lint_off PINCONNECTEMPTY */
  fru_insert_settle u_settle (
    .first_piece            (settle_first_piece),
    .sets_total             (settle_sets_total),
    .linked_any             (settle_linked_any),
    .trimmed_any            (settle_trimmed_any),
    .ipv6                   (settle_job.ipv6),
    .more                   (settle_job.more),
    .end_bytes              (settle_job.end_bytes),
    .end8                   (settle_end8),
    .descriptor             (settle_job.descriptor),
    .last_cell              (settle_job.last_cell),
    .start8                 (settle_start8),
    .first_cell             (settle_first_cell),
    .header_units           (settle_header_units),
    .at_limit               (settle_at_limit),
    .head_cut               (settle_bounds.head_cut),
    .tail_cut               (settle_bounds.tail_cut),
    .empty                  (settle_bounds.empty),
    .succ_inside            (settle_bounds.succ_inside),
    .word                   (settle_word),
    .pred0_valid            (settle_pred0_valid),
    .pred0_descriptor       (settle_pred0_descriptor),
    .pred0_node             (settle_pred0_node),
    .succ0_valid            (settle_succ0_valid),
    .succ0_node             (settle_succ0_node),
    .pred_valid             (settle_pred_valid),
    .pred_descriptor        (settle_pred_descriptor),
    .pred_start8            (settle_pred_start8),
    .pred_next_valid        (settle_pred_next_valid),
    .pred_next              (settle_pred_next),
    .succ_valid             (settle_succ_valid),
    .succ2_start8           (settle_succ2_start8),
    .succ1_start8           (settle_succ1_start8),
    .pred2_below_start8     (settle_pred2_below_start8),
    .pred1_upper            (settle_pred1_upper),
    .pred2_below_known      (settle_pred2_below_known),
    .pred2_below_valid      (settle_pred2_below_valid),
    .pred2_below            (settle_pred2_below),
    .tail_descriptor        (settle_tail_descriptor),
    .tail_start8            (settle_tail_start8),
    .tail0_node             (settle_tail0),
    .owner_valid            (settle_owner_valid),
    .owner_descriptor       (settle_owner_descriptor),
    .owner_node             (settle_owner_node),
    .walk_before            (settle_walk_before),
    .walk_first             (settle_walk_first),
    .remainder_offset       (settle_remainder_offset),
    .spare_descriptor       (spare_held),
    .drawn_level            (drawn_level),
    .limit_drop             (),
    .split                  (s_split),
    .linked                 (s_linked),
    .walk_cells             (s_walk_cells),
    .finished               (s_finished),
    .piece_descriptor       (s_piece_descriptor),
    .kept_end               (s_kept_end),
    .kept_start8            (s_kept_start8),
    .write_valid            (s_write_valid),
    .write_descriptor       (s_write_descriptor),
    .write_data             (s_write_data),
    .below_write            (s_below_write),
    .below_data             (s_below_data),
    .word_next              (s_word),
    .tail_descriptor_next   (s_tail_descriptor),
    .tail_start8_next       (s_tail_start8),
    .tail0_node_next        (s_tail0),
    .tail0_piece            (s_tail0_piece),
    .tail_update            (s_tail_update),
    .owner_valid_next       (s_owner_valid_next),
    .owner_descriptor_next  (s_owner_descriptor_next),
    .owner_node_next        (s_owner_node_next),
    .sets_total_next        (s_sets_total_next),
    .linked_any_next        (s_linked_any_next),
    .trimmed_any_next       (s_trimmed_any_next),
    .remainder_start8       (s_remainder_start8),
    .remainder_first_cell   (s_remainder_first_cell),
    .remainder_header_units (s_remainder_header_units),
    .release_valid          (s_release_valid),
    .release_first          (s_release_first),
    .release_last           (s_release_last),
    .free_valid             (s_free_valid),
    .spare_take             (s_spare_take),
    .events                 (s_events)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Apply stage registers

  logic                       apply_late;
  logic                       apply_closed;
  logic                       apply_expire;
  logic                       apply_pass;
  logic                       apply_drop;
  logic [1:0]                 apply_drawn;
  logic                       apply_walk;
  logic                       apply_split;
  logic                       apply_linked;
  logic                       apply_finished;
  logic [DESC_BITS-1:0]       apply_piece_descriptor;
  logic [DESC_BITS-1:0]       apply_spare;
  logic [16:0]                apply_kept_end;
  logic [15:0]                apply_bytes_missing;
  logic [13:0]                apply_kept_start8;
  logic [7:0]                 apply_write_valid;
  logic [7:0][63:0]           apply_write_data;
  logic                       apply_below_write;
  logic [63:0]                apply_below_data;
  context_word_t              apply_word;
  logic [3:1]                 apply_head_valid_before;
  logic [3:1][DESC_BITS-1:0]  apply_head_before;
  level0_node_t               apply_tail0;
  logic                       apply_tail0_piece;
  logic [3:0]                 apply_tail_update;
  level0_node_t               apply_owner_node_next;
  logic                       apply_release_valid;
  logic [CELL_BITS-1:0]       apply_release_first;
  logic [CELL_BITS-1:0]       apply_release_last;
  logic                       apply_free_valid;
  logic                       apply_spare_take;
  logic [COUNTERS-1:0]        apply_events;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= settle_valid;
    end
  end

  // Apply registers load only with a settled piece, behind one clock gate
  logic apply_clk;

  fru_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (settle_valid),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    apply_from_lane <= settle_from_lane;
    apply_lane <= pick_lane;
    apply_entry <= settle_entry;
    apply_onehot <= ENTRIES'(1) << settle_entry;
    apply_job <= settle_job;
    apply_piece <= settle_piece;
    apply_late <= settle_late;
    apply_closed <= settle_closed;
    apply_expire <= settle_expire && (settle_from_lane || d2_hit);
    apply_pass <= settle_pass;
    apply_drop <= settle_drop;
    apply_may_close <= settle_expire || (settle_piece && s_word.total_known);
    apply_drawn <= drawn_level;
    apply_walk <= settle_piece && s_split && s_walk_cells != '0 && !settle_walked;
    apply_split <= s_split;
    apply_linked <= s_linked;
    apply_finished <= s_finished;
    apply_piece_descriptor <= s_piece_descriptor;
    apply_spare <= spare_held;
    apply_kept_end <= s_kept_end;
    apply_bytes_missing <= (settle_word.total_known ? settle_word.total_bytes : settle_job.end_bytes) - settle_word.byte_count;
    apply_kept_start8 <= s_kept_start8;
    apply_write_valid <= s_write_valid;
    apply_write_descriptor <= s_write_descriptor;
    apply_write_data <= s_write_data;
    apply_below_write <= s_below_write;
    apply_below_data <= s_below_data;
    apply_word <= settle_piece ? s_word : settle_word;
    apply_head_valid_before <= settle_word.head_valid[3:1];
    apply_head_before <= settle_word.heads[4*DESC_BITS-1:DESC_BITS];
    apply_tail_descriptor <= s_tail_descriptor;
    apply_tail_start8 <= s_tail_start8;
    apply_tail0 <= s_tail0;
    apply_tail0_piece <= s_tail0_piece;
    apply_tail_update <= s_tail_update & {~{3{settle_level0_only}}, 1'b1};
    apply_owner_valid_next <= s_owner_valid_next;
    apply_owner_descriptor_next <= s_owner_descriptor_next;
    apply_owner_node_next <= s_owner_node_next;
    apply_sets_total_next <= s_sets_total_next;
    apply_linked_any_next <= s_linked_any_next;
    apply_trimmed_any_next <= s_trimmed_any_next;
    apply_remainder_start8 <= s_remainder_start8;
    apply_remainder_first_cell <= s_remainder_first_cell;
    apply_remainder_header_units <= s_remainder_header_units;
    apply_walk_cells <= s_walk_cells;
    apply_release_valid <= s_release_valid;
    apply_release_first <= s_release_first;
    apply_release_last <= s_release_last;
    apply_free_valid <= s_free_valid;
    apply_spare_take <= s_spare_take;
    apply_events <= s_events;
  end

  // Apply stage: claim the drawn levels, keep what was granted, count the
  // bytes. A split whose spare offer changed since the settle cycle, or one
  // that must first walk its cell chain, is handed back to its lane unapplied.
  logic        apply_retry;
  logic        apply_go;
  logic [1:0]  granted_level;
  logic [3:1]  level_kept;
  logic [3:1]  level_undone;
  logic [15:0] kept_bytes;
  logic [15:0] byte_count;

  logic [7:0]    commit_write_valid;
  logic [7:0][63:0] commit_write_data;
  logic [7:0][DESC_BITS-1:0] commit_write_descriptor;

  assign apply_retry = apply_piece && apply_split && apply_linked
      && !(spare_valid && spare_descriptor == apply_spare);
  assign apply_go = apply_valid && !(apply_piece && (apply_walk || apply_retry));
  assign apply_piece_go = apply_go && apply_piece;

  // The pool's claim and spare take are worked out again from their own
  // kept flops, so that they don't wait on the buffer tree of the apply
  // stage's go, which reaches every cache entry.
  logic claim_armed;
  logic claim_split;
  logic claim_spare_ok;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      claim_armed <= 1'b0;
    end else begin
      claim_armed <= settle_valid && settle_piece && s_linked
          && !(s_split && s_walk_cells != '0 && !settle_walked);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    claim_split <= s_split;
  end

  assign claim_spare_ok = spare_valid && spare_descriptor == apply_spare;
  assign claim_valid = claim_armed && !(claim_split && !claim_spare_ok);
  assign claim_descriptor = apply_piece_descriptor;
  assign claim_level = apply_drawn;
  assign granted_level = claim_granted_level;
  assign spare_take = claim_armed && claim_split && claim_spare_ok;

  always_comb begin
    apply_tail_write[0] = apply_tail_update[0];
    for (int level = 1; level < 4; level++) begin
      level_kept[level] = granted_level >= 2'(level);
      level_undone[level] = apply_drawn >= 2'(level) && !level_kept[level];
      apply_tail_write[level] = apply_tail_update[level] && !level_undone[level];
    end
  end

  assign kept_bytes = apply_linked ? apply_kept_end[15:0] - {apply_kept_start8[12:0], 3'b000} : '0;
  assign byte_count = apply_word.byte_count + kept_bytes;
  // The bytes still missing are found in the settle stage, which keeps the
  // byte count's adder off the path to the retire queues. They count only
  // once the total is known, and then it is either the word's or this job's
  // end.
  assign apply_complete = apply_finished && apply_word.total_known && kept_bytes == apply_bytes_missing;

  logic [3:0][DESC_BITS-1:0] commit_heads;
  logic [3:0]                commit_head_valid;

  always_comb begin
    commit_heads = apply_word.heads;
    commit_head_valid = apply_word.head_valid;
    for (int level = 1; level < 4; level++) begin
      if (level_undone[level]) begin
        commit_head_valid[level] = apply_head_valid_before[level];
        commit_heads[level] = apply_head_before[level];
      end
    end
  end

  always_comb begin
    commit_word = apply_word;
    commit_word.spare[0] = apply_word.spare[0] || apply_complete;
    commit_word.byte_count = byte_count;
    commit_word.heads = commit_heads;
    commit_word.head_valid = commit_head_valid;

    commit_tail0 = apply_tail0;
    if (apply_tail0_piece) begin
      commit_tail0.level = granted_level;
    end

    answer_owner_node = apply_owner_node_next;
    if (apply_linked) begin
      answer_owner_node.level = granted_level;
    end

    commit_write_valid = apply_piece_go ? apply_write_valid : '0;
    write_claim = apply_valid && apply_piece ? apply_write_valid : '0;
    commit_write_data = apply_write_data;
    commit_write_descriptor = apply_write_descriptor;
    for (int level = 1; level < 4; level++) begin
      if (!level_kept[level]) begin
        commit_write_valid[2*level] = 1'b0;
        commit_write_valid[2*level+1] = 1'b0;
      end
    end

    // A piece on level 1 alone still rewrites a level-2 predecessor that
    // names its level-1 successor. Both level-2 writes then carry that word,
    // because a level's claimed writes go together or not at all.
    if (!level_kept[2] && level_kept[1] && apply_below_write) begin
      commit_write_valid[4] = apply_piece_go && apply_write_valid[4];
      commit_write_valid[5] = apply_piece_go && apply_write_valid[5];
      commit_write_data[4] = apply_below_data;
      commit_write_data[5] = apply_below_data;
      commit_write_descriptor[5] = apply_write_descriptor[4];
    end
    commit_write_data[1][1:0] = granted_level;
  end

  // A new piece is cut when it was split or its end trimmed to its
  // successor's start. A level-0 write without a piece grows the owner's run
  // past its bytes, so the owner is cut from then on.
  assign node_cut_valid = commit_write_valid[1] || (commit_write_valid[0] && !apply_linked);
  assign node_cut_descriptor = commit_write_valid[1] ? commit_write_descriptor[1] : commit_write_descriptor[0];
  assign node_cut = !commit_write_valid[1] || apply_split || apply_kept_end != 17'(apply_job.end_bytes);

  // Predecessors that a commit rewrites on each level, for the lanes that
  // search the same context
  assign other_target = {apply_write_descriptor[6], apply_write_descriptor[4],
                         apply_write_descriptor[2], apply_write_descriptor[0]};

  // Lane answers
  assign answer_done = apply_go && (!apply_piece || apply_finished);
  assign answer_next = apply_piece_go && !apply_finished;
  assign answer_walk = apply_piece && apply_walk;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_apply_valid[lane] = apply_valid && apply_from_lane && apply_lane == LANE_BITS'(lane);
    end
  end

  // Retire record
  retire_t commit_record;
  logic    commit_record_valid;

  always_comb begin
    commit_record = '0;
    commit_record.context_id = apply_job.context_id;
    commit_record.entry = apply_entry;
    commit_record.ipv6 = apply_job.ipv6;
    commit_record.first_cell = apply_job.first_cell;
    commit_record.last_cell = apply_job.last_cell;
    commit_record.release_first = apply_job.first_cell;
    commit_record.release_last = apply_job.last_cell;
    commit_record.free_descriptor = apply_job.descriptor;

    if (apply_piece) begin
      commit_record.release_valid = apply_release_valid;
      commit_record.release_first = apply_release_first;
      commit_record.release_last = apply_release_last;
      commit_record.free_valid = apply_free_valid;
      commit_record.events = apply_events;
      commit_record.pending_release = apply_finished;
      if (apply_complete) begin
        commit_record.entry_release = 1'b1;
        commit_record.wait_writes = 1'b1;
        commit_record.close = 1'b1;
        commit_record.gather_valid = 1'b1;
        commit_record.bank_write = 1'b1;
      end
    end

    if (apply_late || apply_drop) begin
      commit_record.release_valid = apply_job.first_cell != NO_CELL;
      commit_record.free_valid = apply_late || apply_job.user == 2'b00;
      commit_record.pending_release = apply_late || apply_job.user == 2'b00;
      commit_record.dropped = apply_drop;
      commit_record.events[COUNT_DROP_LATE] = apply_late;
    end

    if (apply_expire) begin
      commit_record.entry_release = 1'b1;
      commit_record.wait_writes = 1'b1;
      commit_record.close = 1'b1;
      commit_record.expire = 1'b1;
      commit_record.gather_valid = 1'b1;
      commit_record.ipv6 = 1'b0;
      commit_record.bank_write = 1'b1;
      commit_record.events[COUNT_TIMEOUTS] = 1'b1;
    end

    if (apply_pass) begin
      commit_record.gather_valid = 1'b1;
      commit_record.gather_pass = 1'b1;
      commit_record.stored_bytes = apply_job.stored_bytes;
      commit_record.user = apply_job.user;
    end
  end

  assign commit_record_valid = apply_go && !apply_closed
      && (!apply_piece || apply_finished || apply_release_valid || |apply_events);

  // Bank C port. The next request is staged in registers that drive the port
  // and held until granted, so no deep logic reaches the lookup's bank mux.

  localparam int REQUESTERS = 2 + LANES;
  localparam int REQUESTER_BITS = $clog2(REQUESTERS);

  logic                       retire_ready;
  retire_t                    retire_head;
  logic [REQUESTERS-1:0]      bank_requests;
  logic [REQUESTER_BITS-1:0]  bank_next;
  logic [REQUESTER_BITS-1:0]  bank_owner;
  logic [ENTRY_BITS-1:0]                 bank_entry;
  logic                       bank_granted;
  logic                       bank_load;
  logic [REQUESTERS-1:0]      bank_grant;
  logic                       retire_staged;
  logic                       evict_staged;
  logic [LANES-1:0]           lane_fetch_staged;

  // A closing word goes to bank C before the gather sees the job, so that a
  // context freed by the gather is never overwritten by its old word. An
  // eviction comes first, because the dispatcher hands its entry to a lane in
  // the cycle the old word is staged.
  assign bank_requests = {lane_fetch_request & ~lane_fetch_staged, evict_request && !evict_staged,
                          retire_ready && retire_head.bank_write && !retire_staged};

  always_comb begin
    bank_next = '0;
    for (int requester = REQUESTERS - 1; requester >= 0; requester--) begin
      if (bank_requests[requester]) begin
        bank_next = REQUESTER_BITS'(requester);
      end
    end
    if (bank_requests[1]) begin
      bank_next = REQUESTER_BITS'(1);
    end
  end

  // One cache read serves both writes to bank C. A retire record's word
  // stays in the staging register until the grant, and its gather job takes
  // the head, total and discard mark from there.
  // Both words are read with one-hot entry selects held in flops, one copy
  // for each half of the word, to keep the entry decode and its 128-bit
  // fanout off the path into the staging register.
  logic [ENTRIES-1:0] closing_select [2];
  logic [63:0]        closing_half [2];
  logic [63:0]        victim_half [2];
  context_word_t      closing_word;
  context_word_t      victim_word;
  context_word_t      staged_word;

  for (genvar half = 0; half < 2; half++) begin : g_writeback_read
    always_comb begin
      closing_half[half] = '0;
      victim_half[half] = '0;
      for (int index = 0; index < ENTRIES; index++) begin
        context_word_t word;

        word = cache_word[index];
        if (closing_select[half][index]) begin
          closing_half[half] = closing_half[half] | word[half*64 +: 64];
        end
        if (victim_select[half][index]) begin
          victim_half[half] = victim_half[half] | word[half*64 +: 64];
        end
      end
    end
  end

  assign closing_word = {closing_half[1], closing_half[0]};
  assign victim_word = {victim_half[1], victim_half[0]};
  assign staged_word = context_write_data;
  assign bank_granted = bank_valid && context_grant;
  assign bank_load = (!bank_valid || bank_granted) && |bank_requests;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_valid <= 1'b0;
    end else if (!bank_valid || bank_granted) begin
      bank_valid <= |bank_requests;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_load) begin
      bank_owner <= bank_next;
      case (bank_next)
        REQUESTER_BITS'(0): begin
          context_write <= 1'b1;
          context_address <= retire_head.context_id;
          bank_entry <= retire_head.entry;
        end
        REQUESTER_BITS'(1): begin
          context_write <= 1'b1;
          context_address <= cache_context[victim_chosen];
          bank_entry <= victim_chosen;
        end
        default: begin
          context_write <= 1'b0;
          context_address <= lane_context[LANE_BITS'(bank_next - REQUESTER_BITS'(2))];
          bank_entry <= lane_entry[LANE_BITS'(bank_next - REQUESTER_BITS'(2))];
        end
      endcase
    end
  end

  // The write data loads whenever the staging register is free, chosen by the
  // eviction request alone, so that the request priority stays off the
  // 128-bit load. A staged read leaves it unused.
  always_ff @(posedge clk) begin
    if (!bank_valid || bank_granted) begin
      if (bank_requests[1]) begin
        context_write_data <= victim_word;
      end else begin
        context_write_data <= {closing_word[127:126], 1'b1, closing_word[124:0]};
      end
    end
  end

  assign context_request = bank_valid;

  always_comb begin
    bank_grant = '0;
    bank_grant[bank_owner] = bank_granted;
  end

  // What the staged request stands for
  assign retire_staged = bank_valid && bank_owner == REQUESTER_BITS'(0);
  assign evict_staged = bank_valid && bank_owner == REQUESTER_BITS'(1);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_fetch_staged[lane] = bank_valid && bank_owner == REQUESTER_BITS'(lane + 2);
    end
  end

  assign evict_grant = bank_grant[1];
  assign lane_fetch_grant = bank_grant[REQUESTERS-1:2];

  // Read data returns 2 cycles after the grant
  logic [1:0]       fetch_pending;
  logic [1:0][LANE_BITS-1:0] fetch_lane;
  logic [1:0][ENTRY_BITS-1:0]  fetch_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_pending <= '0;
    end else begin
      fetch_pending <= {fetch_pending[0], |lane_fetch_grant};
    end
  end

  always_ff @(posedge clk) begin
    fetch_lane <= {fetch_lane[0], LANE_BITS'(bank_owner - REQUESTER_BITS'(2))};
    fetch_entry <= {fetch_entry[0], bank_entry};
  end

  // The macro's read data arrives late, so it goes straight into a register,
  // and the lane and the cache take the word a cycle later.
  logic [LANE_BITS-1:0] load_lane;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= fetch_pending[1] && context_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_lane <= fetch_lane[1];
    load_entry <= fetch_entry[1];
    loaded_word <= context_read_data;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_fetch_valid[lane] = load_valid && load_lane == LANE_BITS'(lane);
    end
  end

  // Retire stage. Records for the gather queue wait in their own FIFO, so
  // that a full gather queue holds up completions and passes only, not the
  // frees and pending releases of ordinary inserts behind them.

  localparam int RETIRE_BITS = $clog2(RETIRE_DEPTH);

  retire_t                             retire_slot [2][RETIRE_DEPTH];
  logic [1:0][RETIRE_BITS-1:0]         retire_read;
  logic [1:0][RETIRE_BITS-1:0]         retire_write;
  logic [1:0][RETIRE_BITS:0]           retire_count;
  retire_t                             queue_head [2];
  logic [1:0]                          queue_ready;
  logic [1:0]                          queue_push;
  logic [1:0]                          queue_pop;
  logic                                retire_pick;
  logic                                retire_go;
  logic                                gather_out_valid;
  gather_job_t                         gather_out;
  gather_job_t                         gather_next;
  logic                                release_out_valid;
  logic [CELL_BITS-1:0]                release_out_first;
  logic [CELL_BITS-1:0]                release_out_last;

  // One slot stays free for the record of the job in the apply stage
  assign retire_space = retire_count[0] < (RETIRE_BITS+1)'(RETIRE_DEPTH - 1)
      && retire_count[1] < (RETIRE_BITS+1)'(RETIRE_DEPTH - 1);

  assign queue_push[0] = commit_record_valid && !commit_record.gather_valid;
  assign queue_push[1] = commit_record_valid && commit_record.gather_valid;

  for (genvar queue = 0; queue < 2; queue++) begin : g_retire_queue
    localparam logic PICK = queue == 1;

    retire_t head;

    assign head = retire_slot[queue][retire_read[queue]];
    assign queue_head[queue] = head;
    assign queue_ready[queue] = retire_count[queue] != '0
        && (!head.wait_writes || !tag_pending[head.entry])
        && (!head.gather_valid || !gather_out_valid || gather_ready)
        && (!head.release_valid || !release_out_valid);
    assign queue_pop[queue] = retire_go && retire_pick == PICK;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        retire_read[queue] <= '0;
        retire_write[queue] <= '0;
        retire_count[queue] <= '0;
      end else begin
        if (queue_push[queue]) begin
          retire_write[queue] <= retire_write[queue] + 1'b1;
        end
        if (queue_pop[queue]) begin
          retire_read[queue] <= retire_read[queue] + 1'b1;
        end
        retire_count[queue] <= retire_count[queue] + (RETIRE_BITS+1)'(queue_push[queue])
            - (RETIRE_BITS+1)'(queue_pop[queue]);
      end
    end

    for (genvar slot = 0; slot < RETIRE_DEPTH; slot++) begin : g_retire
      logic    slot_clk;
      retire_t slot_value;
      logic    slot_full;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          slot_full <= 1'b0;
        end else if (queue_push[queue] && retire_write[queue] == RETIRE_BITS'(slot)) begin
          slot_full <= 1'b1;
        end else if (queue_pop[queue] && retire_read[queue] == RETIRE_BITS'(slot)) begin
          slot_full <= 1'b0;
        end
      end

      if (queue == 1) begin : g_closing
        assign closing_valid[slot] = slot_full && slot_value.entry_release;
        assign closing_context[slot] = slot_value.context_id;
        assign closing_entry[slot] = slot_value.entry;
      end

      fru_clock_gate u_gate (
        .clk         (clk),
        .enable      (queue_push[queue] && retire_write[queue] == RETIRE_BITS'(slot)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_value <= commit_record;
      end

      assign retire_slot[queue][slot] = slot_value;
    end
  end

  // Entry of the gather queue's head, for its closing word. Only records of
  // that queue write bank C. When the queue drains, the select takes the
  // apply stage's entry whether or not a record is pushed, to keep the push
  // decision off this path.
  logic [RETIRE_BITS-1:0] closing_read_next;
  logic                   closing_head_new;
  retire_t                closing_next;

  assign closing_read_next = retire_read[1] + RETIRE_BITS'(queue_pop[1]);
  assign closing_head_new = retire_count[1] == (RETIRE_BITS+1)'(queue_pop[1]);
  assign closing_next = retire_slot[1][closing_read_next];

  for (genvar half = 0; half < 2; half++) begin : g_closing_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        closing_select[half] <= '0;
      end else if (closing_head_new) begin
        closing_select[half] <= apply_onehot;
      end else begin
        closing_select[half] <= ENTRIES'(1) << closing_next.entry;
      end
    end
  end

  // A ready gather record stays ready until it retires, so the choice holds
  // while its closing word waits for the bank C grant.
  assign retire_pick = queue_ready[1];
  assign retire_head = retire_pick ? queue_head[1] : queue_head[0];
  assign retire_ready = |queue_ready;
  assign retire_go = retire_ready && (!retire_head.bank_write || bank_grant[0]);

  // Pulses
  // Pulses leave from registers, a cycle after the record retires
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      close_valid <= 1'b0;
      pending_release_valid <= 1'b0;
      free_valid <= 1'b0;
      events <= '0;
    end else begin
      close_valid <= retire_go && retire_head.close;
      pending_release_valid <= retire_go && retire_head.pending_release;
      free_valid <= retire_go && retire_head.free_valid;
      events <= retire_go ? retire_head.events : '0;
    end
  end

  always_ff @(posedge clk) begin
    close_context <= retire_head.context_id;
    pending_release_context <= retire_head.context_id;
    pending_release_dropped <= retire_head.dropped;
    free_descriptor <= retire_head.free_descriptor;
  end

  assign free_level = 2'd0;

  // Gather job of the head record
  always_comb begin
    gather_next = '0;
    gather_next.context_id = retire_head.context_id;
    gather_next.ipv6 = retire_head.ipv6;
    if (retire_head.gather_pass) begin
      gather_next.kind = GATHER_PASS;
      gather_next.first_cell = retire_head.first_cell;
      gather_next.last_cell = retire_head.last_cell;
      gather_next.stored_bytes = retire_head.stored_bytes;
      gather_next.user = retire_head.user;
    end else begin
      gather_next.kind = gather_kind_t'(retire_head.expire || staged_word.discard ? GATHER_DISCARD : GATHER_COMPLETE);
      gather_next.head_valid = staged_word.head_valid[0];
      gather_next.head = staged_word.heads[DESC_BITS-1:0];
      gather_next.total_bytes = staged_word.total_bytes;
      gather_next.first_cell = NO_CELL;
      gather_next.last_cell = NO_CELL;
    end
  end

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
      gather_out <= gather_next;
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
  logic [ENTRY_BITS-1:0] entry_free;

  assign entry_free_valid = retire_go && retire_head.entry_release;
  assign entry_free = retire_head.entry;

  logic entry_free_held;
  logic apply_entry_closing;

  // A late job that searched beside the completing one leaves the entry to
  // the completion's retire
  always_comb begin
    apply_entry_closing = 1'b0;
    for (int slot = 0; slot < RETIRE_DEPTH; slot++) begin
      if (closing_valid[slot] && closing_entry[slot] == apply_entry) begin
        apply_entry_closing = 1'b1;
      end
    end
  end

  always_comb begin
    entry_free_held = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_idle[lane] && lane_entry[lane] == entry_free) begin
        entry_free_held = 1'b1;
      end
    end
  end

  // Cache updates. An entry that a younger lane holds stays busy when the
  // older lane is done.
  logic apply_entry_shared;

  always_comb begin
    apply_entry_shared = d2_lane_start && d2_lane_entry == apply_entry;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_idle[lane] && lane_entry[lane] == apply_entry && apply_lane != LANE_BITS'(lane)) begin
        apply_entry_shared = 1'b1;
      end
    end
  end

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

      if (evict_grant) begin
        cache_dirty[bank_entry] <= 1'b0;
      end

      if (load_valid) begin
        cache_loaded[load_entry] <= 1'b1;
        cache_dirty[load_entry] <= 1'b0;
      end

      // Apply
      if (apply_piece_go) begin
        cache_dirty[apply_entry] <= 1'b1;
        if (apply_complete) begin
          cache_busy[apply_entry] <= 1'b1;
        end else if (apply_from_lane && apply_finished && !apply_entry_shared) begin
          cache_busy[apply_entry] <= 1'b0;
        end
      end
      if (apply_valid && apply_expire) begin
        cache_busy[apply_entry] <= 1'b1;
      end
      if (apply_valid && (apply_late || apply_closed) && !apply_entry_closing) begin
        cache_valid[apply_entry] <= 1'b0;
        cache_busy[apply_entry] <= 1'b0;
      end

      // Retire. A younger lane that still holds the entry frees it with its
      // late drop.
      if (entry_free_valid) begin
        cache_valid[entry_free] <= 1'b0;
        cache_busy[entry_free] <= entry_free_held;
      end
    end
  end

  // Levels the pool did not grant keep their old tails
  always_ff @(posedge clk) begin
    if (d2_lane_start && d2_needs_entry) begin
      cache_context[d2_lane_entry] <= d2_job.context_id;
      cache_tail_known[d2_lane_entry] <= '0;
    end
    if (load_valid) begin
      cache_tail_known[load_entry] <= ~loaded_word.head_valid;
    end
    if (apply_piece_go) begin
      cache_tail_known[apply_entry] <= cache_tail_known[apply_entry] | apply_tail_write;
    end
  end

  // Cached tails, each level of each entry behind its own clock gate
  for (genvar index = 0; index < ENTRIES; index++) begin : g_tail
    for (genvar level = 0; level < 4; level++) begin : g_level
      logic tail_clk;

      fru_clock_gate u_gate (
        .clk         (clk),
        .enable      (apply_piece_go && apply_onehot[index] && apply_tail_write[level]),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
      );

      logic [DESC_BITS-1:0] descriptor_value;

      always_ff @(posedge tail_clk) begin
        descriptor_value <= apply_tail_descriptor[level];
      end

      assign cache_tail_descriptor[index][level] = descriptor_value;

      if (level == 0) begin : g_bottom
        level0_node_t node_value;

        always_ff @(posedge tail_clk) begin
          node_value <= commit_tail0;
        end

        assign cache_tail0[index] = node_value;
      end else begin : g_upper
        logic [OFF8_BITS-1:0] start8_value;

        always_ff @(posedge tail_clk) begin
          start8_value <= apply_tail_start8[level];
        end

        assign cache_tail_start8[index][level] = start8_value;
      end
    end
  end

  // Cached context words. The key bits, arrival time and spare[2] never
  // change, so they are taken from bank C at the fetch and kept apart. The
  // rest is written by the apply stage only: a fetched word reaches the
  // entry through its lane, which holds the entry busy until then.
  context_word_t store_word;

  assign store_word = apply_piece ? commit_word : apply_word;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_word
    logic          word_store;
    logic          word_load;
    logic          store_clk;
    logic          load_clk;
    context_word_t word_value;
    context_word_t fixed_value;

    assign word_store = (apply_piece_go || (apply_valid && apply_expire)) && apply_onehot[index];
    assign word_load = load_valid && load_entry == ENTRY_BITS'(index);

    fru_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (word_store),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    fru_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge store_clk) begin
      word_value <= store_word;
    end

    always_ff @(posedge load_clk) begin
      fixed_value <= loaded_word;
    end

    assign cache_word[index] = fixed_word(word_value, fixed_value);
  end

  // Entries with node writes still queued, a cycle late but never short: the
  // writes of this cycle's apply are added, because the queues show them only
  // from the next cycle. The register keeps the write queues' tag decode off
  // the retire and lane paths.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writes_held <= '0;
    end else begin
      writes_held <= tag_pending | (|write_claim ? apply_onehot : '0);
    end
  end

  // Level memories

  fru_insert_levels #(
    .LANES (LANES),
    .TAGS  (ENTRIES)
  ) u_levels (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .phase                  (phase),
    .held_valid             (lane_held_valid),
    .held_level             (lane_held_level),
    .held_parity            (lane_held_parity),
    .start_request          (lane_start_request),
    .start_level            (lane_start_level),
    .start_grant            (lane_start_grant),
    .slots_held             (slots_held),
    .levels_granted         (levels_granted),
    .read_valid             (lane_read_valid),
    .read_level             (lane_read_level),
    .read_descriptor        (lane_read_descriptor),
    .result_valid           (lane_result_valid),
    .result_data            (lane_result_data),
    .result_select          (lane_result_select),
    .memory_start8          (memory_start8),
    .level2_next_start8     (level2_next_start8),
    .level2_below_start8    (level2_below_start8),
    .write_valid            (commit_write_valid),
    .write_descriptor       (commit_write_descriptor),
    .write_data             (commit_write_data),
    .write_tag              (apply_entry),
    .write_claim            (write_claim),
    .write_space            (write_space),
    .tag_pending            (tag_pending),
    .level0_read_valid      (level0_read_valid),
    .level0_read_descriptor (level0_read_descriptor),
    .level0_read_ready      (level0_read_ready),
    .level0_result_valid    (level0_result_valid),
    .level0_result          (level0_result)
  );

endmodule
