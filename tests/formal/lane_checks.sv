// Bound into every search lane: the order of its issue, read, compare and
// settle cycles, and the level it holds, relative to its phase
module formal_lane_checks #(
  parameter logic PARITY = 1'b0
) (
  input logic       clk,
  input logic       reset_n,
  input logic       phase,
  input logic [3:0] state,
  input logic       read_held,
  input logic       outstanding,
  input logic       settling,
  input logic       result_valid,
  input logic       held_valid,
  input logic [1:0] held_level,
  input logic [1:0] level
);

  // STATE_SEARCH in the lane's encoding
  localparam logic [3:0] SEARCH = 4'd5;

  logic reset_seen;

  formal_reset_seen u_reset_seen (.*);

  logic searching;
  logic waiting;

  assign searching = state == SEARCH;
  assign waiting = searching && outstanding && !read_held && !settling;

  always_comb begin
    if (reset_seen) begin
      // A read goes out in a cycle of the lane's phase, from the issue
      // register or from the settle
      assert (!read_held || (searching && outstanding && phase == PARITY));
      assert (!settling || (searching && outstanding && !read_held && phase == PARITY));

      // The result follows in the next cycle
      assert (!waiting || (phase != PARITY && result_valid));
      assert (!result_valid || waiting);

      // Outside a search nothing is held
      assert (searching || (!outstanding && !read_held && !settling && !held_valid));

      // A read in flight holds its own level; a step that waits holds the
      // level it came from
      assert (!(searching && outstanding) || (held_valid && held_level == level));
      assert (!(searching && !outstanding && held_valid)
          || held_level == level || 3'(held_level) == 3'(level) + 3'd1);
    end
  end

endmodule

bind fru_insert_lane formal_lane_checks #(
  .PARITY (PARITY)
) u_formal_checks (
  .clk          (clk),
  .reset_n      (reset_n),
  .phase        (phase),
  .state        (state),
  .read_held    (read_held),
  .outstanding  (outstanding),
  .settling     (settling),
  .result_valid (result_valid),
  .held_valid   (held_valid),
  .held_level   (held_level),
  .level        (level)
);
