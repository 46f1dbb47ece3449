// Level slots of the search lanes: no two lanes read one level memory in a
// cycle, which fru_insert_levels asserts, proved with the lanes' own checks
// and those of formal_search
module formal_slots
  import fru_pkg::*;
  import formal_pkg::*;
(
  input logic                     clk,
  input logic                     reset_n,
  input level_inputs_t            levels_in,
  input lane_inputs_t [LANES-1:0] lanes_in
);

  logic started;

  formal_start u_start (.*);
  formal_search u_search (.*);

  // Reachability: a start refused while its slot is held, a move down into
  // the slot below, a move from level 2 straight to level 0, a move down
  // that waits for its slot, and every slot of one phase held at once
  logic [LANES-1:0] refused;
  logic [LANES-1:0] moving_down;
  logic [LANES-1:0] skipping;
  logic [LANES-1:0] down_waiting;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign refused[lane] = u_search.slots.start_request[lane]
        && u_search.levels_out.slots_held[!u_search.levels_out.phase][u_search.slots.start_level[lane]];
    assign moving_down[lane] = u_search.reads.valid[lane]
        && u_search.reads.level[lane] != u_search.slots.held_level[lane];
    assign skipping[lane] = moving_down[lane]
        && u_search.reads.level[lane] == 2'd0 && u_search.slots.held_level[lane] == 2'd2;
    assign down_waiting[lane] = u_search.g_lane[lane].u_lane.cursor_step
        && u_search.g_lane[lane].u_lane.down_blocked;
  end

  always_comb begin
    if (started) begin
      cover (refused != '0);
      cover (moving_down != '0);
      cover (skipping != '0);
      cover (down_waiting != '0);
      cover (u_search.levels_out.slots_held[0] == 4'hf);
    end
  end

endmodule
