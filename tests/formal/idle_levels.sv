`include "miter.svh"

// The level memories alone against a copy whose level-3 memory is enabled in
// every cycle, with the write queues' slots and tag_pending, which the miter
// of the levels and lanes leaves out. Lane reads, commits and gather reads are
// free and the same for both. Only the level-3 output may differ.
module formal_idle_levels
  import formal_pkg::*;
(
  input logic          clk,
  input logic          reset_n,
  input lane_reads_t   reads,
  input level_inputs_t levels_in
);

  logic started;

  formal_start u_start (.*);

  // The mutation is made after elaboration, on u_mutant alone
  formal_levels u_original (.levels_out (), .*);
  formal_levels u_mutant (.levels_out (), .*);

  `SAME_LEVELS(u_levels)
  `SAME(u_levels.tag_pending)
  `SAME(u_levels.result_valid)
  `SAME(u_levels.result_select)
  `SAME(u_levels.level0_result_valid)
  `SAME(u_levels.memory_start8[3:0])

  for (genvar memory = 0; memory < 5; memory++) begin : g_writes
    `SAME(u_levels.address[memory])
    `SAME(u_levels.use_write[memory])
    `SAME(u_levels.queue_data[memory])

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      `SAME(u_levels.g_queue[memory].u_queue.g_slot[slot].tag_value)
      `SAME(u_levels.g_queue[memory].u_queue.g_slot[slot].address_value)
      `SAME(u_levels.g_queue[memory].u_queue.g_slot[slot].data_value)
    end
  end

endmodule
