// Proof models of the level memories and the clock gate cell

// A read gives read_value and a cycle without chip enable leaves idle_value.
// Both are left undriven and become free inputs (setundef -anyseq), so a proof
// holds for any memory contents.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);
  wire [63:0] read_value;
  wire [63:0] idle_value;

  always @(posedge clk) rd_out <= ce_in ? read_value : idle_value;
endmodule

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);
  wire [31:0] read_value;
  wire [31:0] idle_value;

  always @(posedge clk) rd_out <= ce_in ? read_value : idle_value;
endmodule

module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);
  wire [63:0] read_value;
  wire [63:0] idle_value;

  always @(posedge clk) rd_out <= ce_in ? read_value : idle_value;
endmodule

module fakeram7_64x28 (
  output reg [27:0] rd_out,
  input      [5:0]  addr_in,
  input             we_in,
  input      [27:0] wd_in,
  input             clk,
  input             ce_in
);
  wire [27:0] read_value;
  wire [27:0] idle_value;

  always @(posedge clk) rd_out <= ce_in ? read_value : idle_value;
endmodule

// Latch open while CLK is low, as in the simulation model
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable_latched;

  always @* if (!CLK) enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
