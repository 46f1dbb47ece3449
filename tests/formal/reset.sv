// Reset and start flags of the proofs

// Reset in the first cycle of every trace
module formal_start (
  input  logic clk,
  input  logic reset_n,
  output logic started
);

  logic running = 1'b0;

  always_ff @(posedge clk) begin
    running <= 1'b1;
  end

  always_comb begin
    if (!running) begin
      assume (!reset_n);
    end
  end

  assign started = running;

endmodule

// A bound checker's own start, from the cycle after the first reset
module formal_reset_seen (
  input  logic clk,
  input  logic reset_n,
  output logic reset_seen
);

  logic seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seen <= 1'b1;
    end
  end

  assign reset_seen = seen;

endmodule
