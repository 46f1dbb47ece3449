// Insert queue: credit-reserved slots, oldest job first among free contexts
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

  // Contexts that may not start now
  input  logic [BLOCKERS-1:0]                 blocked_valid,
  input  logic [BLOCKERS-1:0][CTX_BITS-1:0]   blocked_context,

  // Oldest job that may start
  output logic                                take_valid,
  output insert_job_t                         take_job,
  input  logic                                take
);

  localparam int SLOTS = INSERT_QUEUE;
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  // Slot 0 is the oldest; slots close up behind a job that leaves
  logic [SLOTS-1:0]  slot_valid;
  insert_job_t       slot_job [SLOTS];
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] used;

  always_comb begin
    used = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      used = used + COUNT_BITS'(slot_valid[slot]);
    end
  end

  assign queue_space = COUNT_BITS'(SLOTS) - used > reserved;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(queue_reserve) - COUNT_BITS'(job_valid);
    end
  end

  // Eligible slots
  logic [SLOTS-1:0] eligible;
  logic [$clog2(SLOTS)-1:0] chosen;

  logic [SLOTS-1:0][CTX_BITS-1:0] slot_context;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      eligible[slot] = slot_valid[slot];
      for (int blocker = 0; blocker < BLOCKERS; blocker++) begin
        if (blocked_valid[blocker] && blocked_context[blocker] == slot_context[slot]) begin
          eligible[slot] = 1'b0;
        end
      end
    end
    chosen = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (eligible[slot]) begin
        chosen = ($clog2(SLOTS))'(slot);
      end
    end
  end

  assign take_valid = |eligible;
  assign take_job = slot_job[chosen];

  // Remove the taken slot and append the arrival behind the last valid one
  logic [SLOTS-1:0] keep;
  logic [SLOTS-1:0] shift;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      shift[slot] = take && take_valid && ($clog2(SLOTS))'(slot) >= chosen;
    end
    keep = slot_valid;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic below_valid;
        logic here_valid;
        logic above_valid;
        below_valid = slot == 0 ? 1'b1 : keep[slot-1];
        here_valid = shift[slot] ? (slot == SLOTS - 1 ? 1'b0 : keep[slot+1]) : keep[slot];
        above_valid = slot == SLOTS - 1 ? 1'b0 : keep[slot+1];
        if (shift[slot]) begin
          slot_valid[slot] <= here_valid || (job_valid && keep[slot] && !above_valid);
        end else begin
          slot_valid[slot] <= here_valid || (job_valid && below_valid && !keep[slot]);
        end
      end
    end
  end

  // Slot jobs, each behind its own clock gate
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        below_valid;
    logic        above_valid;
    logic        load;
    insert_job_t next_job;
    logic        slot_clk;
    insert_job_t slot_value;

    assign below_valid = slot == 0 ? 1'b1 : keep[slot == 0 ? 0 : slot-1];
    assign above_valid = slot == SLOTS - 1 ? 1'b0 : keep[slot == SLOTS - 1 ? slot : slot+1];
    assign load = shift[slot] ? (above_valid || (job_valid && keep[slot]))
        : (job_valid && below_valid && !keep[slot]);
    assign next_job = shift[slot] && above_valid ? slot_job[slot == SLOTS - 1 ? slot : slot+1] : job;

    fru_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_value <= next_job;
    end

    assign slot_job[slot] = slot_value;
    assign slot_context[slot] = slot_value.context_id;
  end

endmodule
