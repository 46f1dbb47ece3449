module fru_header_extract
  import fru_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [31:0]  beat_keep,
  input  logic         beat_last,

  output logic         header_valid,
  output header_t      header
);
endmodule
