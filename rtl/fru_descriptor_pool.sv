module fru_descriptor_pool
  import fru_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // Admission: offered only while more than DESC_RESERVE are free
  output logic                  admit_valid,
  output logic [DESC_BITS-1:0]  admit_descriptor,
  input  logic                  admit_take,

  // Split pieces: offered while any is free
  output logic                  spare_valid,
  output logic [DESC_BITS-1:0]  spare_descriptor,
  input  logic                  spare_take,

  // Level entries for a linked descriptor
  input  logic                  claim_valid,
  input  logic [DESC_BITS-1:0]  claim_descriptor,
  input  logic [1:0]            claim_level,
  output logic [1:0]            claim_granted_level,

  // Frees from the gather and from the insert engine
  input  logic                  free_gather_valid,
  input  logic [DESC_BITS-1:0]  free_gather_descriptor,
  input  logic [1:0]            free_gather_level,
  input  logic                  free_insert_valid,
  input  logic [DESC_BITS-1:0]  free_insert_descriptor,
  input  logic [1:0]            free_insert_level,

  output logic [9:0]            descriptors_free
);
endmodule
