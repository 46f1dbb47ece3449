// The level memories alone against a copy whose level-3 memory is enabled in
// every cycle, with the write queues' slots and tag_pending, which the miter
// of the levels and lanes leaves out. Lane slots and reads, commits and gather
// reads are free and the same for both. Only the level-3 output may differ.
module formal_idle_levels
  import fru_pkg::*;
  import formal_pkg::*;
(
  input logic                            clk,
  input logic                            reset_n,
  input lane_slots_t                     slots,
  input logic [LANES-1:0]                read_valid,
  input logic [LANES-1:0][1:0]           read_level,
  input logic [LANES-1:0][DESC_BITS-1:0] read_descriptor,
  input level_inputs_t                   levels_in
);

  logic started;

  formal_start u_start (.*);

  // The mutation is made after elaboration, on u_mutant alone
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    fru_insert_levels #(
      .LANES (LANES),
      .TAGS  (20)
    ) u_levels (
      .clk                    (clk),
      .reset_n                (reset_n),
      .scan_en                (1'b0),
      .phase                  (),
      .held_valid             (slots.held_valid),
      .held_level             (slots.held_level),
      .held_parity            (slots.held_parity),
      .start_request          (slots.start_request),
      .start_level            (slots.start_level),
      .start_grant            (),
      .slots_held             (),
      .levels_granted         (),
      .read_valid             (read_valid),
      .read_level             (read_level),
      .read_descriptor        (read_descriptor),
      .result_valid           (),
      .result_data            (),
      .result_select          (),
      .memory_start8          (),
      .level2_next_start8     (),
      .level2_below_start8    (),
      .write_valid            (levels_in.write_valid),
      .write_descriptor       (levels_in.write_descriptor),
      .write_data             (levels_in.write_data),
      .write_tag              (levels_in.write_tag),
      .write_claim            (levels_in.write_claim),
      .write_space            (),
      .tag_pending            (),
      .level0_read_valid      (levels_in.level0_read_valid),
      .level0_read_descriptor (levels_in.level0_read_descriptor),
      .level0_read_ready      (),
      .level0_result_valid    (),
      .level0_result          ()
    );
  end

  // Equal at the start, and checked from then on, each in a block of its own
  // as in miter.svh
`define SAME(path) \
  if (1) begin \
    always_comb begin \
      if (!started) assume (g_copy[0].u_levels.path == g_copy[1].u_levels.path); \
      else copies_equal: assert (g_copy[0].u_levels.path == g_copy[1].u_levels.path); \
    end \
  end

  `SAME(phase)
  `SAME(turn)
  `SAME(start_grant)
  `SAME(write_space)
  `SAME(tag_pending)
  `SAME(result_valid)
  `SAME(result_select)
  `SAME(level0_read_ready)
  `SAME(level0_result_valid)
  `SAME(level0_result)
  `SAME(memory_start8[3:0])
  `SAME(level2_next_start8)
  `SAME(level2_below_start8)
  `SAME(u_level0_bank0.g_256x64.u_macro.rd_out)
  `SAME(u_level0_bank1.g_256x64.u_macro.rd_out)
  `SAME(u_level1.g_256x32.u_macro.rd_out)
  `SAME(u_level2.g_128x64.u_macro.rd_out)

  for (genvar memory = 0; memory < 5; memory++) begin : g_queue
    `SAME(g_queue[memory].u_queue.slot_valid)
    `SAME(g_queue[memory].u_queue.read_select)
    `SAME(g_queue[memory].u_queue.write_select)
    `SAME(g_queue[memory].u_queue.address_select)
    `SAME(g_queue[memory].u_queue.count)
    `SAME(g_queue[memory].u_queue.head_valid)
    `SAME(g_queue[memory].u_queue.half_full)
    `SAME(g_queue[memory].u_queue.g_slice[0].data_select)
    `SAME(address[memory])
    `SAME(use_write[memory])
    `SAME(queue_data[memory])

    if (memory < 2) begin : g_bank
      `SAME(g_queue[memory].u_queue.g_slice[1].data_select)
    end

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      `SAME(g_queue[memory].u_queue.g_slot[slot].tag_value)
      `SAME(g_queue[memory].u_queue.g_slot[slot].address_value)
      `SAME(g_queue[memory].u_queue.g_slot[slot].data_value)
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    `SAME(g_result[lane].memory_last)
  end

`undef SAME

  // The level-3 output register starts alike as well
  always_comb begin
    if (!started) begin
      assume (g_copy[0].u_levels.u_level3.g_64x28.u_macro.rd_out == g_copy[1].u_levels.u_level3.g_64x28.u_macro.rd_out);
    end
  end

endmodule
