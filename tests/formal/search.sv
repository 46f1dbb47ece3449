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

  lane_slots_t    slots;
  lane_reads_t    reads;
  level_outputs_t levels_out;

  formal_levels u_memories (.*);

  // Applies of other jobs, from the commit port as in the engine
  logic [3:0][DESC_BITS-1:0] other_target;

  assign other_target = {levels_in.write_descriptor[6], levels_in.write_descriptor[4],
                         levels_in.write_descriptor[2], levels_in.write_descriptor[0]};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_inputs_t free;

    assign free = lanes_in[lane];

    fru_insert_lane #(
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
      .start_tail_valid       (free.start_tail_valid),
      .start_tail_descriptor  (free.start_tail_descriptor),
      .start_tail_start8      (free.start_tail_start8),
      .entry                  (),
      .job                    (),
      .expire                 (),
      .word                   (free.word),
      .writes_pending         (free.writes_pending),
      .fetch_request          (),
      .fetch_grant            (free.fetch_grant),
      .fetch_valid            (free.fetch_valid),
      .held_valid             (slots.held_valid[lane]),
      .held_level             (slots.held_level[lane]),
      .held_parity            (slots.held_parity[lane]),
      .start_request          (slots.start_request[lane]),
      .start_level            (slots.start_level[lane]),
      .start_grant            (levels_out.start_grant[lane]),
      .slots_held             (levels_out.slots_held),
      .levels_granted         (levels_out.levels_granted),
      .ahead                  (free.ahead),
      .other_apply            (free.other_apply),
      .other_close            (free.other_close),
      .other_claim            (levels_in.write_claim),
      .other_target           (other_target),
      .other_piece            (levels_in.write_descriptor[1]),
      .read_valid             (reads.valid[lane]),
      .read_level             (reads.level[lane]),
      .read_descriptor        (reads.descriptor[lane]),
      .result_valid           (levels_out.result_valid[lane]),
      .result_data            (levels_out.result_data[lane]),
      .result_select          (levels_out.result_select[lane]),
      .memory_start8          (levels_out.memory_start8),
      .level2_next_start8     (levels_out.level2_next_start8),
      .level2_below_start8    (levels_out.level2_below_start8),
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
      .level0_only            (),
      .succ2_start8           (),
      .succ1_start8           (),
      .pred1_upper            (),
      .pred2_below_known      (),
      .pred2_below_valid      (),
      .pred2_below            (),
      .pred2_below_start8     (),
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
  // the first cycle, no two lanes hold one slot, and a move to a lower level
  // at a settle reads a slot that no other lane holds
  for (genvar lane = 0; lane < LANES; lane++) begin : g_started
    always_comb begin
      assert (g_lane[lane].u_lane.u_formal_checks.reset_seen == started);
    end
  end

  for (genvar first = 0; first < LANES; first++) begin : g_slots
    for (genvar second = 0; second < LANES; second++) begin : g_pair
      if (second > first) begin : g_held
        always_comb begin
          if (started) begin
            assert (!(slots.held_valid[first] && slots.held_valid[second]
                && slots.held_parity[first] == slots.held_parity[second]
                && slots.held_level[first] == slots.held_level[second]));
          end
        end
      end

      if (second != first) begin : g_down
        always_comb begin
          if (started && reads.valid[first] && reads.level[first] != slots.held_level[first]) begin
            assert (!(slots.held_valid[second]
                && slots.held_parity[second] == slots.held_parity[first]
                && slots.held_level[second] == reads.level[first]));
          end
        end
      end
    end
  end

endmodule
