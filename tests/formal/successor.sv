// Level-0 successor of the search lanes, held only once a search has ended
module formal_successor_checks (
  input logic       clk,
  input logic       reset_n,
  input logic [3:0] state,
  input logic       settling,
  input logic       candidate_valid,
  input logic       succ0_valid
);

  // STATE_SEARCH in the lane's encoding
  localparam logic [3:0] SEARCH = 4'd5;

  logic reset_seen;

  formal_reset_seen u_reset_seen (.*);

  // A node read is sorted in the settle cycle of the search that read it, and
  // no search holds a level-0 successor. So whatever the sort writes into
  // the successor's descriptor for a node of an upper level lands while
  // succ0_valid is low, and every write that sets succ0_valid rewrites it.
  always_comb begin
    if (reset_seen) begin
      assert (candidate_valid == settling);
      assert (!candidate_valid || state == SEARCH);
      assert (state != SEARCH || !succ0_valid);
    end
  end

endmodule

bind fru_insert_lane formal_successor_checks u_successor_checks (
  .clk             (clk),
  .reset_n         (reset_n),
  .state           (state),
  .settling        (settling),
  .candidate_valid (candidate_valid),
  .succ0_valid     (succ0_valid)
);

// The lanes and level memories with the checks above in every lane
module formal_successor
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

  // Reachability: an upper-level node sorted as a predecessor whose successor
  // is the bound, the case in which the sort may touch the level-0
  // successor's descriptor
  logic [LANES-1:0] bound_sorted;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign bound_sorted[lane] = u_search.g_lane[lane].u_lane.candidate_valid
        && u_search.g_lane[lane].u_lane.settle_before
        && u_search.g_lane[lane].u_lane.bound_reached
        && u_search.g_lane[lane].u_lane.candidate_level != 2'd0;
  end

  always_comb begin
    if (started) begin
      cover (bound_sorted != '0);
    end
  end

endmodule
