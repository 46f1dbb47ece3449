// Lane 3's stay_blocked term on its partner's held level: when a yielding
// lane compares a node, its partner never holds that node's level
module formal_blocking
  import fru_pkg::*;
  import formal_pkg::*;
(
  input logic               clk,
  input logic               reset_n,
  input level_inputs_t      levels_in,
  input lane_inputs_t [3:0] lanes_in
);

  logic started;

  formal_start u_start (.*);
  formal_search u_search (.*);

  for (genvar lane = 2; lane < 4; lane++) begin : g_yielding
    localparam int PARTNER = lane ^ 2;

    always_comb begin
      if (started && u_search.g_lane[lane].u_lane.cursor_step) begin
        assert (!(u_search.held_valid[PARTNER]
            && u_search.held_level[PARTNER] == u_search.g_lane[lane].u_lane.level));
      end
    end

    // Reachability: a compare while the partner holds another level, and
    // while it holds the level above
    always_comb begin
      if (started) begin
        cover (u_search.g_lane[lane].u_lane.cursor_step && u_search.held_valid[PARTNER]);
        cover (u_search.g_lane[lane].u_lane.cursor_step && u_search.held_valid[PARTNER]
            && 3'(u_search.held_level[PARTNER]) == 3'(u_search.g_lane[lane].u_lane.level) + 3'd1);
      end
    end
  end

endmodule
