module fru_context_lookup
  import fru_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  settings_t             settings,

  // Parsed headers, one per packet
  input  logic                  header_valid,
  input  header_t               header,

  // Admission resources
  input  logic [11:0]           cells_available_list0,
  input  logic [11:0]           cells_available_list1,
  input  logic [11:0]           cells_available_fresh,
  output logic                  cell_reserve_valid,
  output logic [1:0]            cell_reserve_source,
  output logic [7:0]            cell_reserve_cells,
  input  logic                  descriptor_offer_valid,
  input  logic [DESC_BITS-1:0]  descriptor_offer,
  output logic                  descriptor_take,
  input  logic                  queue_space,
  output logic                  queue_reserve,

  // Verdicts, one per packet, in packet order
  output logic                  verdict_valid,
  output verdict_t              verdict,

  // Bank C port of the insert engine
  input  logic                  context_request,
  input  logic                  context_write,
  input  logic [CTX_BITS-1:0]   context_address,
  input  logic [127:0]          context_write_data,
  output logic                  context_grant,
  output logic                  context_read_valid,
  output logic [127:0]          context_read_data,

  // Timeouts, to the insert engine
  output logic                  expire_valid,
  output logic [CTX_BITS-1:0]   expire_context,
  input  logic                  expire_ready,

  // Context state from the insert engine and the gather
  input  logic                  close_valid,
  input  logic [CTX_BITS-1:0]   close_context,
  input  logic                  pending_release_valid,
  input  logic [CTX_BITS-1:0]   pending_release_context,
  input  logic                  context_free_valid,
  input  logic [CTX_BITS-1:0]   context_free_id,

  output logic [COUNTERS-1:0]   events,
  output logic [8:0]            contexts_live
);
endmodule
