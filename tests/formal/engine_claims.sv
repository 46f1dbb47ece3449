// The whole insert engine with free ports, for the rules that the level
// memories' proof assumes of it
module formal_engine_claims
  import fru_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en_free,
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

  logic scan_en;

  assign scan_en = 1'b0;

  fru_insert_engine u_engine (.*);

  logic started;

  formal_start u_start (.*);

  formal_claim_rule u_claim_rule (
    .clk         (clk),
    .enable      (started),
    .write_space (u_engine.write_space),
    .write_claim (u_engine.write_claim)
  );

  // Every write of a commit has its claim, and the writes of one commit to
  // one memory go or stay together
  for (genvar memory = 0; memory < 5; memory++) begin : g_commit_rule
    always_comb begin
      if (started && u_engine.u_levels.g_queue[memory].u_queue.push) begin
        assert (u_engine.u_levels.g_queue[memory].u_queue.first_valid
            == u_engine.u_levels.g_queue[memory].u_queue.first_claim);
        assert (u_engine.u_levels.g_queue[memory].u_queue.second_valid
            == u_engine.u_levels.g_queue[memory].u_queue.second_claim);
      end
    end
  end

endmodule
