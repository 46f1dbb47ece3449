// The level memories and the search lanes, wired as in the insert engine,
// with every input from the rest of the engine free
module formal_search
  import fru_pkg::*;
  import formal_pkg::*;
(
  input logic                clk,
  input logic                reset_n,
  input logic                started,
  input level_inputs_t       levels_in,
  input lane_inputs_t [LANES-1:0] lanes_in
);

  localparam int PEERS = LANES / 2;

  lane_reads_t                reads;
  level_outputs_t             levels_out;
  logic [LANES-1:0]           held_valid;
  logic [LANES-1:0][1:0]      held_level;
  logic [LANES-1:0]           issue_valid;
  logic [LANES-1:0][1:0]      issue_level;

  formal_levels u_memories (.*);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam logic PARITY = lane % 2;
    localparam int RANK = lane / 2;

    logic [PEERS-1:0]      peer_held_valid;
    logic [PEERS-1:0][1:0] peer_held_level;
    logic [PEERS-1:0]      peer_issue_valid;
    logic [PEERS-1:0][1:0] peer_issue_level;

    for (genvar peer = 0; peer < PEERS; peer++) begin : g_peer
      assign peer_held_valid[peer] = held_valid[2*peer+PARITY];
      assign peer_held_level[peer] = held_level[2*peer+PARITY];
      assign peer_issue_valid[peer] = peer < RANK && issue_valid[2*peer+PARITY];
      assign peer_issue_level[peer] = issue_level[2*peer+PARITY];
    end

    lane_inputs_t free;

    assign free = lanes_in[lane];

    fru_insert_lane #(
      .PARITY     (PARITY),
      .RANK       (RANK),
      .PEERS      (PEERS),
      .ENTRY_BITS (5)
    ) u_lane (
      .clk                    (clk),
      .reset_n                (reset_n),
      .phase                  (levels_out.phase),
      .fragment_limit         (free.fragment_limit),
      .idle                   (),
      .start_valid            (free.start_valid),
      .start_job              (free.start_job),
      .start_expire           (free.start_expire),
      .start_fetch            (free.start_fetch),
      .start_entry            (free.start_entry),
      .entry                  (),
      .job                    (),
      .expire                 (),
      .word                   (free.word),
      .writes_pending         (free.writes_pending),
      .fetch_request          (),
      .fetch_grant            (free.fetch_grant),
      .fetch_valid            (free.fetch_valid),
      .held_valid             (held_valid[lane]),
      .held_level             (held_level[lane]),
      .issue_valid            (issue_valid[lane]),
      .issue_level            (issue_level[lane]),
      .peer_held_valid        (peer_held_valid),
      .peer_held_level        (peer_held_level),
      .peer_issue_valid       (peer_issue_valid),
      .peer_issue_level       (peer_issue_level),
      .read_valid             (reads.valid[lane]),
      .read_level             (reads.level[lane]),
      .read_descriptor        (reads.descriptor[lane]),
      .result_valid           (levels_out.result_valid[lane]),
      .result_data            (levels_out.result_data[lane]),
      .result_select          (levels_out.result_select[lane]),
      .memory_start8          (levels_out.memory_start8),
      .walking                (),
      .walk_request           (),
      .walk_cell              (),
      .walk_ready             (free.walk_ready),
      .walk_result_valid      (free.walk_result_valid),
      .walk_result_next       (free.walk_result_next),
      .commit_request         (),
      .commit_kind            (),
      .commit_grant           (free.commit_grant),
      .end8                   (),
      .piece_start8           (),
      .piece_first_cell       (),
      .piece_header_units     (),
      .first_piece            (),
      .sets_total             (),
      .linked_any             (),
      .trimmed_any            (),
      .owner_valid            (),
      .owner_descriptor       (),
      .owner_node             (),
      .pred0_valid            (),
      .pred0_descriptor       (),
      .pred0_node             (),
      .succ0_valid            (),
      .succ0_node             (),
      .pred_valid             (),
      .pred_descriptor        (),
      .pred_start8            (),
      .pred_next_valid        (),
      .pred_next              (),
      .succ_valid             (),
      .walked                 (),
      .walk_before            (),
      .remainder_offset       (),
      .apply_valid            (free.apply_valid),
      .apply_done             (free.apply_done),
      .apply_next             (free.apply_next),
      .apply_walk             (free.apply_walk),
      .apply_walk_cells       (free.apply_walk_cells),
      .remainder_start8       (free.remainder_start8),
      .remainder_first_cell   (free.remainder_first_cell),
      .remainder_header_units (free.remainder_header_units),
      .sets_total_next        (free.sets_total_next),
      .linked_any_next        (free.linked_any_next),
      .trimmed_any_next       (free.trimmed_any_next),
      .owner_valid_next       (free.owner_valid_next),
      .owner_descriptor_next  (free.owner_descriptor_next),
      .owner_node_next        (free.owner_node_next)
    );
  end

  // Needed by the induction: the lanes' own checks start after the reset of
  // the first cycle, and lanes of one phase never hold one level
  for (genvar lane = 0; lane < LANES; lane++) begin : g_started
    always_comb begin
      assert (g_lane[lane].u_lane.u_formal_checks.reset_seen == started);
    end
  end

  for (genvar first = 0; first < LANES; first++) begin : g_peers
    for (genvar second = first + 2; second < LANES; second += 2) begin : g_pair
      always_comb begin
        if (started) begin
          assert (!(held_valid[first] && held_valid[second] && held_level[first] == held_level[second]));
        end
      end
    end
  end

endmodule
