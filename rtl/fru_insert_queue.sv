// Insert queue: credit-reserved slots, oldest job first among free contexts.
// Only insert jobs wait for their context. Pass and drop jobs name a context
// that they don't use, so they leave in arrival order, as pass-through
// packets must.
// A job stays in the slot it was written to until it is taken, and an age
// matrix gives the order. The slot for the next arrival is picked a cycle
// ahead, so that slot loads depend on flops only and never on the take.
module fru_insert_queue
  import fru_pkg::*;
#(
  parameter int BLOCKERS = 10
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,

  // Credits and arrivals
  output logic                                queue_space,
  input  logic                                queue_reserve,
  input  logic                                job_valid,
  input  insert_job_t                         job,

  // Contexts that may not start from the next cycle on, and in this cycle
  input  logic [BLOCKERS-1:0]                 blocked_valid,
  input  logic [BLOCKERS-1:0][CTX_BITS-1:0]   blocked_context,
  input  logic                                now_blocked_valid,
  input  logic [CTX_BITS-1:0]                 now_blocked_context,

  // Oldest job that may start
  output logic                                take_valid,
  output insert_job_t                         take_job,
  input  logic                                take
);

  localparam int SLOTS = INSERT_QUEUE;
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  logic [SLOTS-1:0]               slot_valid;
  logic [SLOTS-1:0]               ahead [SLOTS];
  logic [SLOTS-1:0]               free_pick;
  logic [SLOTS-1:0]               load;
  logic [SLOTS-1:0]               taken;
  insert_job_t                    slot_job [SLOTS];
  logic [SLOTS-1:0][CTX_BITS-1:0] slot_context;
  logic [SLOTS-1:0]               slot_ordered;

  assign load = job_valid ? free_pick : '0;

  // Credits. A taken slot is counted for one more cycle, because the free
  // pick for the next arrival is made before the take is known.
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] held;
  logic [COUNT_BITS-1:0] valid_count;

  always_comb begin
    valid_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      valid_count = valid_count + COUNT_BITS'(slot_valid[slot]);
    end
  end

  assign queue_space = COUNT_BITS'(SLOTS) - held > reserved;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= '0;
      held <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(queue_reserve) - COUNT_BITS'(job_valid);
      held <= valid_count + COUNT_BITS'(job_valid);
    end
  end

  // Free pick for the next arrival. Both outcomes of this cycle's arrival
  // are worked out from flops, and the arrival only chooses between them.
  logic [SLOTS-1:0] free_if_idle;
  logic [SLOTS-1:0] free_if_loaded;
  logic [SLOTS-1:0] free_next;

  always_comb begin
    logic [SLOTS-1:0] loaded;

    loaded = slot_valid | free_pick;
    free_if_idle = '0;
    free_if_loaded = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        free_if_idle = SLOTS'(1) << slot;
      end
      if (!loaded[slot]) begin
        free_if_loaded = SLOTS'(1) << slot;
      end
    end
  end

  assign free_next = job_valid ? free_if_loaded : free_if_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_pick <= SLOTS'(1);
    end else begin
      free_pick <= free_next;
    end
  end

  // Blocking is decided a cycle ahead from the slot's next context, so that
  // only the compare with the job that has just been taken is left in the
  // cycle of the take.
  logic [SLOTS-1:0] held_blocked;
  logic [SLOTS-1:0] blocked_next;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [CTX_BITS-1:0] context_next;
      logic                ordered_next;

      context_next = load[slot] ? job.context_id : slot_context[slot];
      ordered_next = load[slot] ? job.kind == JOB_INSERT : slot_ordered[slot];
      blocked_next[slot] = 1'b0;
      for (int blocker = 0; blocker < BLOCKERS; blocker++) begin
        if (blocked_valid[blocker] && blocked_context[blocker] == context_next) begin
          blocked_next[slot] = 1'b1;
        end
      end
      blocked_next[slot] = blocked_next[slot] && ordered_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_blocked <= '0;
    end else begin
      held_blocked <= blocked_next;
    end
  end

  // Eligible slots, and the oldest of them
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] chosen;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      eligible[slot] = slot_valid[slot] && !held_blocked[slot]
          && !(now_blocked_valid && slot_ordered[slot] && now_blocked_context == slot_context[slot]);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      chosen[slot] = eligible[slot] && !(|(eligible & ahead[slot]));
    end
  end

  assign take_valid = |eligible;

  always_comb begin
    take_job = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      take_job = take_job | (chosen[slot] ? slot_job[slot] : '0);
    end
  end

  assign taken = take ? chosen : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~taken) | load;
    end
  end

  // Age matrix: a new job has every valid job ahead of it and is ahead of none
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_age
    always_ff @(posedge clk) begin
      if (load[slot]) begin
        ahead[slot] <= slot_valid & ~(SLOTS'(1) << slot);
      end else begin
        ahead[slot] <= ahead[slot] & ~load;
      end
    end
  end

  // The credits leave no arrival without a free slot
  always_ff @(posedge clk) begin
    assert (!(reset_n && job_valid && free_pick == '0))
      else $error("insert queue overflow");
  end

  // Slot jobs, each behind its own clock gate
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    insert_job_t slot_value;

    fru_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_value <= job;
    end

    assign slot_job[slot] = slot_value;
    assign slot_context[slot] = slot_value.context_id;
    assign slot_ordered[slot] = slot_value.kind == JOB_INSERT;
  end

endmodule
