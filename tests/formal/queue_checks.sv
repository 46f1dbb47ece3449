// Bound into every level write queue: its pointer and count invariants, and
// a claim never meeting a slot in use (the slot gate's !slot_valid term)
module formal_queue_checks #(
  parameter int DEPTH = 8,
  parameter int COUNT_BITS = 4
) (
  input logic                  clk,
  input logic                  reset_n,
  input logic [DEPTH-1:0]      slot_valid,
  input logic [DEPTH-1:0]      read_select,
  input logic [DEPTH-1:0]      write_select,
  input logic [DEPTH-1:0]      address_select,
  input logic [COUNT_BITS-1:0] count,
  input logic                  head_valid,
  input logic                  half_full,
  input logic [DEPTH-1:0]      first_here,
  input logic [DEPTH-1:0]      second_here
);

  // Slots from the read pointer on, count of them, are the ones in use
  logic [DEPTH-1:0] expected_valid;
  logic [DEPTH-1:0] expected_write;

  always_comb begin
    expected_valid = '0;
    expected_write = '0;
    for (int start = 0; start < DEPTH; start++) begin
      if (read_select[start]) begin
        for (int step = 0; step < DEPTH; step++) begin
          if (COUNT_BITS'(step) < count) begin
            expected_valid[(start + step) % DEPTH] = 1'b1;
          end
        end
        for (int step = 0; step <= DEPTH; step++) begin
          if (COUNT_BITS'(step) == count) begin
            expected_write[(start + step) % DEPTH] = 1'b1;
          end
        end
      end
    end
  end

  // Checked from the cycle after the first reset
  logic reset_seen;

  formal_reset_seen u_reset_seen (.*);

  always_comb begin
    if (reset_seen) begin
      assert ($countones(read_select) == 1);
      assert (address_select == read_select);
      assert (count <= COUNT_BITS'(DEPTH));
      assert (slot_valid == expected_valid);
      assert (write_select == expected_write);
      assert (head_valid == (count != '0));
      assert (half_full == (count >= COUNT_BITS'(DEPTH / 2)));

      // The property: a claimed slot is free
      assert (((first_here | second_here) & slot_valid) == '0);
    end
  end

endmodule

bind fru_insert_write_queue formal_queue_checks #(
  .DEPTH      (DEPTH),
  .COUNT_BITS (COUNT_BITS)
) u_formal_checks (
  .clk            (clk),
  .reset_n        (reset_n),
  .slot_valid     (slot_valid),
  .read_select    (read_select),
  .write_select   (write_select),
  .address_select (address_select),
  .count          (count),
  .head_valid     (head_valid),
  .half_full      (half_full),
  .first_here     (first_here),
  .second_here    (second_here)
);
