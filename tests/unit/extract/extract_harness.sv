// Flattens the header record for the C++ testbench
module extract_harness
  import fru_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [31:0]  beat_keep,
  input  logic         beat_last,
  output logic         header_valid,
  output logic         ipv6,
  output logic [287:0] key,
  output logic [12:0]  offset8,
  output logic         more,
  output logic [7:0]   header_bytes,
  output logic [15:0]  payload_bytes,
  output logic [6:0]   frag_header_at,
  output logic [7:0]   frag_next_header,
  output logic [6:0]   next_header_at,
  output logic         unsupported,
  output logic         malformed
);

  header_t header;

  fru_header_extract u_extract (
    .clk          (clk),
    .reset_n      (reset_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_keep    (beat_keep),
    .beat_last    (beat_last),
    .header_valid (header_valid),
    .header       (header)
  );

  assign ipv6 = header.ipv6;
  assign key = header.key;
  assign offset8 = header.offset8;
  assign more = header.more;
  assign header_bytes = header.header_bytes;
  assign payload_bytes = header.payload_bytes;
  assign frag_header_at = header.frag_header_at;
  assign frag_next_header = header.frag_next_header;
  assign next_header_at = header.next_header_at;
  assign unsupported = header.unsupported;
  assign malformed = header.malformed;

endmodule
