`include "miter.svh"

// The search stage against a copy whose level-3 memory is enabled in every
// cycle. Both copies start alike and take the same inputs, and every memory
// read gives both the same free word. Only the level-3 output register and
// the lanes' held compares on that memory may differ.
module formal_idle_reads
  import formal_pkg::*;
(
  input logic               clk,
  input logic               reset_n,
  input level_inputs_t      levels_in,
  input lane_inputs_t [LANES-1:0] lanes_in
);

  logic started;

  formal_start u_start (.*);

  // The mutation is made after elaboration, on u_mutant alone
  formal_search u_original (.*);
  formal_search u_mutant (.*);

  // Level memories. The queue slots and tag_pending sit behind clock gates,
  // which this proof on one clock can't model, and the levels' own miter
  // compares them.
  `SAME_LEVELS(u_memories.u_levels)
  `SAME(u_memories.u_levels.lane_read_last)
  `SAME(u_memories.u_levels.gather_last)
  `SAME(u_memories.u_levels.gather_bank_last)

  // Lanes: every register, less the held compares of the level-3 memory
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    `SAME(reads.valid[lane])
    `SAME(reads.level[lane])
    `SAME(reads.descriptor[lane])
    `SAME(slots.held_valid[lane])
    `SAME(slots.held_level[lane])
    `SAME(slots.held_parity[lane])
    `SAME(slots.start_request[lane])
    `SAME(slots.start_level[lane])
    `SAME(g_lane[lane].u_lane.idle)
    `SAME(g_lane[lane].u_lane.fetch_request)
    `SAME(g_lane[lane].u_lane.walk_request)
    `SAME(g_lane[lane].u_lane.walking)
    `SAME(g_lane[lane].u_lane.commit_request)
    `SAME(g_lane[lane].u_lane.commit_kind)
    `SAME(g_lane[lane].u_lane.state)
    `SAME(g_lane[lane].u_lane.read_held)
    `SAME(g_lane[lane].u_lane.outstanding)
    `SAME(g_lane[lane].u_lane.settling)
    `SAME(g_lane[lane].u_lane.level)
    `SAME(g_lane[lane].u_lane.cursor)
    `SAME(g_lane[lane].u_lane.job)
    `SAME(g_lane[lane].u_lane.expire)
    `SAME(g_lane[lane].u_lane.entry)
    `SAME(g_lane[lane].u_lane.piece_start8)
    `SAME(g_lane[lane].u_lane.piece_first_cell)
    `SAME(g_lane[lane].u_lane.piece_header_units)
    `SAME(g_lane[lane].u_lane.end8)
    `SAME(g_lane[lane].u_lane.first_piece)
    `SAME(g_lane[lane].u_lane.sets_total)
    `SAME(g_lane[lane].u_lane.linked_any)
    `SAME(g_lane[lane].u_lane.trimmed_any)
    `SAME(g_lane[lane].u_lane.owner_valid)
    `SAME(g_lane[lane].u_lane.owner_descriptor)
    `SAME(g_lane[lane].u_lane.owner_node)
    `SAME(g_lane[lane].u_lane.walked)
    `SAME(g_lane[lane].u_lane.walk_count)
    `SAME(g_lane[lane].u_lane.walk_cell)
    `SAME(g_lane[lane].u_lane.walk_before)
    `SAME(g_lane[lane].u_lane.remainder_offset)
    `SAME(g_lane[lane].u_lane.record_valid)
    `SAME(g_lane[lane].u_lane.record_stale)
    `SAME(g_lane[lane].u_lane.record_claim)
    `SAME(g_lane[lane].u_lane.record_target)
    `SAME(g_lane[lane].u_lane.record_piece)
    `SAME(g_lane[lane].u_lane.read_fresh)
    `SAME(g_lane[lane].u_lane.candidate_fresh)
    `SAME(g_lane[lane].u_lane.pred0_fresh)
    `SAME(g_lane[lane].u_lane.succ0_fresh)
    `SAME(g_lane[lane].u_lane.pred_fresh)
    `SAME(g_lane[lane].u_lane.upper_less_held[3:0])
    `SAME(g_lane[lane].u_lane.upper_same_held[3:0])
    `SAME(g_lane[lane].u_lane.lower_at_most_held[3:0])
    `SAME(g_lane[lane].u_lane.continue_if_before)
    `SAME(g_lane[lane].u_lane.continue_if_after)
    `SAME(g_lane[lane].u_lane.issue_if_before)
    `SAME(g_lane[lane].u_lane.issue_if_after)
    `SAME(g_lane[lane].u_lane.level_if_before)
    `SAME(g_lane[lane].u_lane.level_if_after)
    `SAME(g_lane[lane].u_lane.cursor_if_before)
    `SAME(g_lane[lane].u_lane.cursor_if_after)
    `SAME(g_lane[lane].u_lane.jump_if_before)
    `SAME(g_lane[lane].u_lane.skip_if_before)
    `SAME(g_lane[lane].u_lane.jump_if_after)
    `SAME(g_lane[lane].u_lane.skip_if_after)
    `SAME(g_lane[lane].u_lane.next_upper_less_held)
    `SAME(g_lane[lane].u_lane.next_upper_same_held)
    `SAME(g_lane[lane].u_lane.next_lower_at_most_held)
    `SAME(g_lane[lane].u_lane.below_upper_less_held)
    `SAME(g_lane[lane].u_lane.below_upper_same_held)
    `SAME(g_lane[lane].u_lane.below_lower_at_most_held)
    `SAME(g_lane[lane].u_lane.stop_possible)
    `SAME(g_lane[lane].u_lane.along_held)
    `SAME(g_lane[lane].u_lane.jump_down)
    `SAME(g_lane[lane].u_lane.continue_if_stop)
    `SAME(g_lane[lane].u_lane.issue_if_stop)
    `SAME(g_lane[lane].u_lane.level_if_stop)
    `SAME(g_lane[lane].u_lane.cursor_if_stop)
    `SAME(g_lane[lane].u_lane.jump_if_stop)
    `SAME(g_lane[lane].u_lane.skip_if_stop)
    `SAME(g_lane[lane].u_lane.issue_if_offset)
    `SAME(g_lane[lane].u_lane.offset_if_after)
    `SAME(g_lane[lane].u_lane.bound_reached)
    `SAME(g_lane[lane].u_lane.candidate_valid)
    `SAME(g_lane[lane].u_lane.candidate_level)
    `SAME(g_lane[lane].u_lane.candidate_descriptor)
    `SAME(g_lane[lane].u_lane.candidate_data)
    `SAME(g_lane[lane].u_lane.pred0_valid)
    `SAME(g_lane[lane].u_lane.pred0_descriptor)
    `SAME(g_lane[lane].u_lane.pred0_node)
    `SAME(g_lane[lane].u_lane.succ0_valid)
    `SAME(g_lane[lane].u_lane.succ0_descriptor)
    `SAME(g_lane[lane].u_lane.succ0_node)
    `SAME(g_lane[lane].u_lane.pred_valid)
    `SAME(g_lane[lane].u_lane.pred_descriptor)
    `SAME(g_lane[lane].u_lane.pred_start8)
    `SAME(g_lane[lane].u_lane.pred_next_valid)
    `SAME(g_lane[lane].u_lane.pred_next)
    `SAME(g_lane[lane].u_lane.succ_valid)
    `SAME(g_lane[lane].u_lane.pred1_upper)
    `SAME(g_lane[lane].u_lane.pred2_below_known)
    `SAME(g_lane[lane].u_lane.pred2_below_valid)
    `SAME(g_lane[lane].u_lane.pred2_below)
    `SAME(g_lane[lane].u_lane.pred2_below_start8)
    `SAME(g_lane[lane].u_lane.succ2_start8)
    `SAME(g_lane[lane].u_lane.succ1_start8)
    `SAME(g_lane[lane].u_lane.tail3_valid)
    `SAME(g_lane[lane].u_lane.tail3_descriptor)
    `SAME(g_lane[lane].u_lane.tail3_start8)
    `SAME(g_lane[lane].u_lane.bound_valid)
    `SAME(g_lane[lane].u_lane.bound_descriptor)
    `SAME(g_lane[lane].u_lane.bound_start8)
    `SAME(g_lane[lane].u_lane.bound_clear)
  end

  // The lanes' held compares start alike as well
  for (genvar lane = 0; lane < LANES; lane++) begin : g_start
    always_comb begin
      if (!started) begin
        assume (u_original.g_lane[lane].u_lane.upper_less_held == u_mutant.g_lane[lane].u_lane.upper_less_held);
        assume (u_original.g_lane[lane].u_lane.upper_same_held == u_mutant.g_lane[lane].u_lane.upper_same_held);
        assume (u_original.g_lane[lane].u_lane.lower_at_most_held == u_mutant.g_lane[lane].u_lane.lower_at_most_held);
      end
    end
  end

  // Where a lane takes the level-3 word, both copies read it: the output
  // register after a lane's read of that memory, and the lane's held
  // compares of it at the settle. They are stated for the induction, which
  // would otherwise have to look back to the read.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_level3
    `SAME_WHEN(u_original.u_memories.u_levels.lane_read_last[lane]
        && u_original.levels_out.result_select[lane][4],
        u_memories.u_levels.u_level3.g_64x28.u_macro.rd_out)
    `SAME_WHEN(u_original.g_lane[lane].u_lane.candidate_valid
        && u_original.levels_out.result_select[lane][4],
        g_lane[lane].u_lane.upper_less_held[4])
    `SAME_WHEN(u_original.g_lane[lane].u_lane.candidate_valid
        && u_original.levels_out.result_select[lane][4],
        g_lane[lane].u_lane.upper_same_held[4])
    `SAME_WHEN(u_original.g_lane[lane].u_lane.candidate_valid
        && u_original.levels_out.result_select[lane][4],
        g_lane[lane].u_lane.lower_at_most_held[4])
  end

endmodule
