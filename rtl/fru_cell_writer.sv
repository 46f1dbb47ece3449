module fru_cell_writer
  import fru_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // Ingress beats after the port register
  input  logic                  beat_valid,
  input  logic [255:0]          beat_data,
  input  logic [31:0]           beat_keep,
  input  logic                  beat_last,
  input  logic                  beat_user,

  // Verdicts from the lookup, in packet order
  input  logic                  verdict_valid,
  input  verdict_t              verdict,

  // Cells from the free lists
  output logic                  pop_valid,
  output logic [1:0]            pop_source,
  output logic                  pop_first,
  input  logic                  pop_ready,
  input  logic [CELL_BITS-1:0]  pop_cell,

  // Word writes into the crossbar
  output logic                  write_valid,
  output logic [CELL_BITS-1:0]  write_cell,
  output logic                  write_word,
  output logic [255:0]          write_data,
  input  logic                  write_ready,

  // Jobs for the insert engine (space reserved at admission)
  output logic                  job_valid,
  output insert_job_t           job,

  output logic [COUNTERS-1:0]   events
);
endmodule
