// Reset taken at the pin and spread through a registered tree
module fru_reset_pipe #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset_n,
  output logic ready
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], reset_pin_n};
  end

  assign reset_n = stage[STAGES-1];

  always_ff @(posedge clk) begin
    ready <= reset_pin_n & (&stage);
  end

endmodule
