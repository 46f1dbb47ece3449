// The blocking terms of the search lanes: when a lane compares a node, no
// other lane of its phase holds that node's level
module formal_blocking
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

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar peer = lane % 2; peer < LANES; peer += 2) begin : g_peer
      if (peer != lane) begin : g_other
        always_comb begin
          if (started && u_search.g_lane[lane].u_lane.cursor_step) begin
            assert (!(u_search.held_valid[peer]
                && u_search.held_level[peer] == u_search.g_lane[lane].u_lane.level));
          end
        end
      end
    end
  end

  // Reachability: a compare of the last lane of a phase while the lane ranked
  // first holds another level, and while it holds the level above
  localparam int LAST = LANES - 1;
  localparam int FIRST = LAST % 2;

  always_comb begin
    if (started) begin
      cover (u_search.g_lane[LAST].u_lane.cursor_step && u_search.held_valid[FIRST]);
      cover (u_search.g_lane[LAST].u_lane.cursor_step && u_search.held_valid[FIRST]
          && 3'(u_search.held_level[FIRST]) == 3'(u_search.g_lane[LAST].u_lane.level) + 3'd1);
    end
  end

endmodule
