module fru_registers
  import fru_pkg::*;
(
  // Register domain
  input  logic                  axil_clk,
  input  logic                  axil_reset_n,
  input  logic [11:0]           s_axil_awaddr,
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  output logic [1:0]            s_axil_bresp,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  input  logic [11:0]           s_axil_araddr,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,
  output settings_t             settings,

  // Core domain
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic [3:0][COUNTERS-1:0] events,
  input  logic [CELL_BITS-1:0]  cells_free,
  input  logic [9:0]            descriptors_free,
  input  logic [8:0]            contexts_live
);
endmodule
