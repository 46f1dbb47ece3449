module fru_gather_engine
  import fru_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // Gather queue
  input  logic                  gather_valid,
  input  gather_job_t           gather_job,
  output logic                  gather_ready,

  // Level-0 walk through the insert engine
  output logic                  level0_read_valid,
  output logic [DESC_BITS-1:0]  level0_read_descriptor,
  input  logic                  level0_read_ready,
  input  logic                  level0_result_valid,
  input  level0_node_t          level0_result,

  // Cell chain walk
  output logic                  walk_valid,
  output logic [CELL_BITS-1:0]  walk_cell,
  input  logic                  walk_ready,
  input  logic                  walk_result_valid,
  input  logic [CELL_BITS-1:0]  walk_result_next,

  // Cell reads
  output logic                  read_valid,
  output logic [CELL_BITS-1:0]  read_cell,
  input  logic                  read_data_valid,
  input  logic [511:0]          read_data,

  // Frees
  output logic                  release_valid,
  output logic [CELL_BITS-1:0]  release_first,
  output logic [CELL_BITS-1:0]  release_last,
  input  logic                  release_ready,
  output logic                  free_valid,
  output logic [DESC_BITS-1:0]  free_descriptor,
  output logic [1:0]            free_level,
  output logic                  context_free_valid,
  output logic [CTX_BITS-1:0]   context_free_id,

  // Egress stream, registered
  output logic [255:0]          m_axis_tdata,
  output logic [31:0]           m_axis_tkeep,
  output logic [1:0]            m_axis_tuser,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,

  output logic [COUNTERS-1:0]   events
);
endmodule
