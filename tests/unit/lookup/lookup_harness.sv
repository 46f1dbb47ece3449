// Flattens the lookup's records for the C++ testbench
module lookup_harness
  import fru_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 enable,
  input  logic [11:0]          timeout,
  input  logic [23:0]          tick_cycles,

  input  logic                 header_valid,
  input  logic                 h_ipv6,
  input  logic [287:0]         h_key,
  input  logic [12:0]          h_offset8,
  input  logic                 h_more,
  input  logic [7:0]           h_header_bytes,
  input  logic [15:0]          h_payload_bytes,
  input  logic [6:0]           h_frag_header_at,
  input  logic                 h_unsupported,
  input  logic                 h_malformed,

  input  logic [11:0]          cells_available_list0,
  input  logic [11:0]          cells_available_list1,
  input  logic [11:0]          cells_available_fresh,
  output logic                 cell_reserve_valid,
  output logic [1:0]           cell_reserve_source,
  output logic [7:0]           cell_reserve_cells,
  input  logic                 descriptor_offer_valid,
  input  logic [8:0]           descriptor_offer,
  output logic                 descriptor_take,
  input  logic                 queue_space,
  output logic                 queue_reserve,

  output logic                 verdict_valid,
  input  logic                 verdict_room,
  output logic [2:0]           v_kind,
  output logic [3:0]           v_drop,
  output logic [7:0]           v_context,
  output logic [8:0]           v_descriptor,
  output logic [1:0]           v_source,
  output logic [7:0]           v_cells,
  output logic [15:0]          v_payload_bytes,

  input  logic                 context_request,
  input  logic                 context_write,
  input  logic [7:0]           context_address,
  input  logic [127:0]         context_write_data,
  output logic                 context_grant,
  output logic                 context_read_valid,
  output logic [127:0]         context_read_data,

  output logic                 expire_valid,
  output logic [7:0]           expire_context,
  input  logic                 expire_ready,

  input  logic                 close_valid,
  input  logic [7:0]           close_context,
  input  logic                 pending_release_valid,
  input  logic [7:0]           pending_release_context,
  input  logic                 pending_release_dropped,
  input  logic                 context_free_valid,
  input  logic [7:0]           context_free_id,

  output logic [8:0]           contexts_live,
  output logic                 events_quiet,
  output logic [7:0]           scan_position
);

  settings_t             settings;
  header_t               header;
  verdict_t              verdict;
  logic [COUNTERS-1:0]   events;

  always_comb begin
    settings = '0;
    settings.enable = enable;
    settings.timeout = timeout;
    settings.tick_cycles = tick_cycles;
    settings.fragment_limit = 7'd64;
    header = '0;
    header.ipv6 = h_ipv6;
    header.key = h_key;
    header.offset8 = h_offset8;
    header.more = h_more;
    header.header_bytes = h_header_bytes;
    header.payload_bytes = h_payload_bytes;
    header.frag_header_at = h_frag_header_at;
    header.unsupported = h_unsupported;
    header.malformed = h_malformed;
  end

  fru_context_lookup u_lookup (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .scan_en                 (1'b0),
    .settings                (settings),
    .header_valid            (header_valid),
    .header                  (header),
    .cells_available_list0   (cells_available_list0),
    .cells_available_list1   (cells_available_list1),
    .cells_available_fresh   (cells_available_fresh),
    .cell_reserve_valid      (cell_reserve_valid),
    .cell_reserve_source     (cell_reserve_source),
    .cell_reserve_cells      (cell_reserve_cells),
    .descriptor_offer_valid  (descriptor_offer_valid),
    .descriptor_offer        (descriptor_offer),
    .descriptor_take         (descriptor_take),
    .queue_space             (queue_space),
    .queue_reserve           (queue_reserve),
    .verdict_valid           (verdict_valid),
    .verdict                 (verdict),
    .verdict_room            (verdict_room),
    .context_request         (context_request),
    .context_write           (context_write),
    .context_address         (context_address),
    .context_write_data      (context_write_data),
    .context_grant           (context_grant),
    .context_read_valid      (context_read_valid),
    .context_read_data       (context_read_data),
    .expire_valid            (expire_valid),
    .expire_context          (expire_context),
    .expire_ready            (expire_ready),
    .close_valid             (close_valid),
    .close_context           (close_context),
    .pending_release_valid   (pending_release_valid),
    .pending_release_context (pending_release_context),
    .pending_release_dropped (pending_release_dropped),
    .context_free_valid      (context_free_valid),
    .context_free_id         (context_free_id),
    .events                  (events),
    .contexts_live           (contexts_live)
  );

  assign v_kind = verdict.kind;
  assign v_drop = verdict.drop;
  assign v_context = verdict.context_id;
  assign v_descriptor = verdict.descriptor;
  assign v_source = verdict.source;
  assign v_cells = verdict.cells;
  assign v_payload_bytes = verdict.fragment.payload_bytes;
  assign events_quiet = events == '0;

  // The scanner's place, so that the bench can time releases against its visits
  assign scan_position = u_lookup.scan_pointer;

endmodule
