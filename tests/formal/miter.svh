// Registers of the two copies of a miter, u_original and u_mutant: equal at
// the start, and checked from then on. Each check stands in a block of its
// own, so that every failure is reported as copies_equal.
`define SAME(path) \
  if (1) begin \
    always_comb begin \
      if (!started) assume (u_original.path == u_mutant.path); \
      else copies_equal: assert (u_original.path == u_mutant.path); \
    end \
  end

// A register that must be equal only while a condition holds, given in
// full with its copy's prefix
`define SAME_WHEN(condition, path) \
  if (1) begin \
    always_comb begin \
      if (started && (condition)) copies_equal: assert (u_original.path == u_mutant.path); \
    end \
  end

// What both miters of the level-3 enable compare in the level memories. The
// level-3 output register is left out, because it differs once running.
`define SAME_LEVELS(levels) \
  `SAME(levels.phase) \
  `SAME(levels.turn) \
  `SAME(levels.write_space) \
  `SAME(levels.level0_read_ready) \
  `SAME(levels.level0_result) \
  `SAME(levels.u_level0_bank0.g_256x64.u_macro.rd_out) \
  `SAME(levels.u_level0_bank1.g_256x64.u_macro.rd_out) \
  `SAME(levels.u_level1.g_256x32.u_macro.rd_out) \
  `SAME(levels.u_level2.g_128x64.u_macro.rd_out) \
  for (genvar memory = 0; memory < 5; memory++) begin : g_queue \
    `SAME(levels.g_queue[memory].u_queue.slot_valid) \
    `SAME(levels.g_queue[memory].u_queue.read_select) \
    `SAME(levels.g_queue[memory].u_queue.write_select) \
    `SAME(levels.g_queue[memory].u_queue.address_select) \
    `SAME(levels.g_queue[memory].u_queue.count) \
    `SAME(levels.g_queue[memory].u_queue.head_valid) \
    `SAME(levels.g_queue[memory].u_queue.half_full) \
    `SAME(levels.g_queue[memory].u_queue.g_slice[0].data_select) \
    if (memory < 2) begin : g_bank \
      `SAME(levels.g_queue[memory].u_queue.g_slice[1].data_select) \
    end \
  end \
  for (genvar lane = 0; lane < LANES; lane++) begin : g_result \
    `SAME(levels.g_result[lane].memory_last) \
  end \
  always_comb begin \
    if (!started) begin \
      assume (u_original.levels.u_level3.g_64x28.u_macro.rd_out == u_mutant.levels.u_level3.g_64x28.u_macro.rd_out); \
    end \
  end
