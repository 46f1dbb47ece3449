// Bound into every search lane: the order of its issue, read, compare and
// settle cycles, and the slot it holds
module formal_lane_checks (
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
  input logic       held_parity,
  input logic       read_valid,
  input logic [1:0] read_level,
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
      // A slot is held exactly while a read is in flight, and on the level
      // of that read
      assert (held_valid == (searching && outstanding));
      assert (!held_valid || held_level == level);

      // Reads go out in cycles of the slot's phase, from the issue register
      // or from the settle, and the result follows in the next cycle
      assert (!read_held || (searching && outstanding && phase == held_parity));
      assert (!settling || (searching && outstanding && !read_held && phase == held_parity));
      assert (!waiting || (phase != held_parity && result_valid));
      assert (!result_valid || waiting);

      // A read is on the held level, or at a settle on the level below. From
      // level 2 it may also go straight to level 0, past a level-1 successor
      // that the level-2 word names.
      assert (!read_valid || (held_valid && (read_held || settling)));
      assert (!read_valid || read_level == held_level
          || (settling && read_level == held_level - 2'd1 && held_level != 2'd0)
          || (settling && read_level == 2'd0 && held_level == 2'd2));
    end
  end

endmodule

bind fru_insert_lane formal_lane_checks u_formal_checks (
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
  .held_parity  (held_parity),
  .read_valid   (read_valid),
  .read_level   (read_level),
  .level        (level)
);
