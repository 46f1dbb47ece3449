module fru_crossbar
  import fru_pkg::*;
#(
  parameter int BANKS = BANKS_DEFAULT
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Word writes from the cell writer
  input  logic                  write_valid,
  input  logic [CELL_BITS-1:0]  write_cell,
  input  logic                  write_word,
  input  logic [255:0]          write_data,
  output logic                  write_ready,

  // Cell reads from the gather; data follows GATHER_LATENCY cycles later
  input  logic                  read_valid,
  input  logic [CELL_BITS-1:0]  read_cell,
  output logic                  read_data_valid,
  output logic [511:0]          read_data
);
endmodule
