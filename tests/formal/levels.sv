// The level memories at the insert engine's size, on the structs of formal_pkg
module formal_levels
  import formal_pkg::*;
(
  input  logic           clk,
  input  logic           reset_n,
  input  lane_slots_t    slots,
  input  lane_reads_t    reads,
  input  level_inputs_t  levels_in,
  output level_outputs_t levels_out
);

  fru_insert_levels #(
    .LANES (LANES),
    .TAGS  (20)
  ) u_levels (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (1'b0),
    .phase                  (levels_out.phase),
    .held_valid             (slots.held_valid),
    .held_level             (slots.held_level),
    .held_parity            (slots.held_parity),
    .start_request          (slots.start_request),
    .start_level            (slots.start_level),
    .start_grant            (levels_out.start_grant),
    .slots_held             (levels_out.slots_held),
    .levels_granted         (levels_out.levels_granted),
    .read_valid             (reads.valid),
    .read_level             (reads.level),
    .read_descriptor        (reads.descriptor),
    .result_valid           (levels_out.result_valid),
    .result_data            (levels_out.result_data),
    .result_select          (levels_out.result_select),
    .memory_start8          (levels_out.memory_start8),
    .level2_next_start8     (levels_out.level2_next_start8),
    .level2_below_start8    (levels_out.level2_below_start8),
    .write_valid            (levels_in.write_valid),
    .write_descriptor       (levels_in.write_descriptor),
    .write_data             (levels_in.write_data),
    .write_tag              (levels_in.write_tag),
    .write_claim            (levels_in.write_claim),
    .write_space            (levels_out.write_space),
    .tag_pending            (levels_out.tag_pending),
    .level0_read_valid      (levels_in.level0_read_valid),
    .level0_read_descriptor (levels_in.level0_read_descriptor),
    .level0_read_ready      (),
    .level0_result_valid    (),
    .level0_result          ()
  );

endmodule
