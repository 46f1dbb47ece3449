module fru_free_list
  import fru_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Admission
  output logic [11:0]           cells_available_list0,
  output logic [11:0]           cells_available_list1,
  output logic [11:0]           cells_available_fresh,
  input  logic                  reserve_valid,
  input  logic [1:0]            reserve_source,
  input  logic [7:0]            reserve_cells,

  // Pops by the cell writer
  input  logic                  pop_valid,
  input  logic [1:0]            pop_source,
  input  logic                  pop_first,
  output logic                  pop_ready,
  output logic [CELL_BITS-1:0]  pop_cell,

  // Chain walk of the gather (first claim on the link memory)
  input  logic                  walk_valid,
  input  logic [CELL_BITS-1:0]  walk_cell,
  output logic                  walk_ready,
  output logic                  walk_result_valid,
  output logic [CELL_BITS-1:0]  walk_result_next,

  // Chain walk of the insert engine at a split
  input  logic                  split_walk_valid,
  input  logic [CELL_BITS-1:0]  split_walk_cell,
  output logic                  split_walk_ready,
  output logic                  split_walk_result_valid,
  output logic [CELL_BITS-1:0]  split_walk_result_next,

  // Runs given back by the gather and by the insert engine
  input  logic                  release_gather_valid,
  input  logic [CELL_BITS-1:0]  release_gather_first,
  input  logic [CELL_BITS-1:0]  release_gather_last,
  output logic                  release_gather_ready,
  input  logic                  release_insert_valid,
  input  logic [CELL_BITS-1:0]  release_insert_first,
  input  logic [CELL_BITS-1:0]  release_insert_last,
  output logic                  release_insert_ready,

  output logic [CELL_BITS-1:0]  cells_free
);
endmodule
