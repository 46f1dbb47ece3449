// Proof models of the level memories

// A read gives read_value and a cycle without chip enable leaves idle_value.
// Both are left undriven and become free inputs (setundef -anyseq), so a proof
// holds for any memory contents.
`define MEMORY_MODEL(name, WIDTH, ADDRESS_BITS) \
module name ( \
  output reg [WIDTH-1:0]        rd_out, \
  input      [ADDRESS_BITS-1:0] addr_in, \
  input                         we_in, \
  input      [WIDTH-1:0]        wd_in, \
  input                         clk, \
  input                         ce_in \
); \
  wire [WIDTH-1:0] read_value; \
  wire [WIDTH-1:0] idle_value; \
 \
  always @(posedge clk) rd_out <= ce_in ? read_value : idle_value; \
endmodule

`MEMORY_MODEL(fakeram_256x64, 64, 8)
`MEMORY_MODEL(fakeram7_256x32, 32, 8)
`MEMORY_MODEL(fakeram7_128x64, 64, 7)
`MEMORY_MODEL(fakeram7_64x28, 28, 6)
