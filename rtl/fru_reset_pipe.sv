// Reset taken at the pin and spread through a registered tree
module fru_reset_pipe #(
  parameter int STAGES = 3,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_pin_n,
  output logic [COPIES-1:0] reset_n,
  output logic              ready
);

  // Pin register and middle stages
  // The pin goes to exactly one flop with no gate in front, because the
  // north port budget leaves no time for logic.
  logic [STAGES-2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-3:0], reset_pin_n};
  end

  // Last stage, one copy per group of loads
  // Every copy is loaded from the same stage, so all of them are released in
  // the same cycle. The keep stops synthesis from merging them.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic copy_n;

    (* keep *)
    always_ff @(posedge clk) begin
      copy_n <= stage[STAGES-2];
    end

    assign reset_n[copy] = copy_n;
  end

  // Ready
  // ready is low once the pin register holds a low sample and rises one cycle
  // after the domain leaves reset. The pin register is ANDed in after its flop
  // rather than in front of the ready flop, so that the pin sees no gate.
  logic ready_held;

  (* keep *)
  always_ff @(posedge clk) begin
    ready_held <= &stage & reset_n[0];
  end

  assign ready = stage[0] & ready_held;

endmodule
