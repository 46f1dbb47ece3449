// The engine's rule for level write claims: a claim comes only in the cycle
// after write_space was high. The level memories' proof assumes it at their
// ports, and the engine's proof checks it.
module formal_claim_rule #(
  parameter bit ASSUMED = 1'b0
) (
  input logic       clk,
  input logic       enable,
  input logic       write_space,
  input logic [7:0] write_claim
);

  logic write_space_last;

  always_ff @(posedge clk) begin
    write_space_last <= write_space;
  end

  if (ASSUMED) begin : g_assumed
    always_comb begin
      if (enable && write_claim != '0) begin
        assume (write_space_last);
      end
    end
  end else begin : g_checked
    always_comb begin
      if (enable && write_claim != '0) begin
        assert (write_space_last);
      end
    end
  end

endmodule
