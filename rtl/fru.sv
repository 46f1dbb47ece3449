module fru
  import fru_pkg::*;
#(
  parameter int BANKS = 8
) (
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Ingress stream
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Egress stream
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // Register port
  input  logic         s_axil_aclk,
  input  logic         s_axil_aresetn,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  // The core reset has one copy of its last stage per unit, and several for
  // the counters, so that no reset flop drives the whole die.
  localparam int RESET_EXTRACT     = 0;
  localparam int RESET_LOOKUP      = 1;
  localparam int RESET_DESCRIPTORS = 2;
  localparam int RESET_FREE_LIST   = 3;
  localparam int RESET_WRITER      = 4;
  localparam int RESET_CROSSBAR    = 5;
  localparam int RESET_INSERT      = 6;
  localparam int RESET_GATHER      = 7;
  localparam int RESET_REGISTERS   = 8;
  localparam int REGISTER_RESETS   = 6;
  localparam int CORE_RESETS       = RESET_REGISTERS + REGISTER_RESETS;

  logic [CORE_RESETS-1:0] core_reset_n;
  logic                   core_ready;
  logic                   axil_reset_n;
  logic                   axil_ready;

  fru_reset_pipe #(
    .COPIES (CORE_RESETS)
  ) u_core_reset (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .reset_n     (core_reset_n),
    .ready       (core_ready)
  );

  fru_reset_pipe u_axil_reset (
    .clk         (s_axil_aclk),
    .reset_pin_n (s_axil_aresetn),
    .reset_n     (axil_reset_n),
    .ready       (axil_ready)
  );

  // Ingress port register
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic         beat_last;
  logic         beat_user;

  // Ready falls in the first cycle after rst_n is sampled low
  assign s_axis_tready = core_ready;

  always_ff @(posedge clk) begin
    beat_valid <= s_axis_tvalid & s_axis_tready & core_reset_n[RESET_EXTRACT];
    beat_data <= s_axis_tdata;
    beat_keep <= s_axis_tkeep;
    beat_last <= s_axis_tlast;
    beat_user <= s_axis_tuser;
  end

  // Registers
  settings_t             settings;
  logic [3:0][COUNTERS-1:0] events;
  logic [COUNTERS-1:0]   lookup_events;
  logic [COUNTERS-1:0]   writer_events;
  logic [COUNTERS-1:0]   insert_events;
  logic [COUNTERS-1:0]   gather_events;
  logic [CELL_BITS-1:0]  cells_free;
  logic [9:0]            descriptors_free;
  logic [8:0]            contexts_live;

  assign events = {gather_events, insert_events, writer_events, lookup_events};

  fru_registers #(
    .RESET_COPIES (REGISTER_RESETS)
  ) u_registers (
    .axil_clk         (s_axil_aclk),
    .axil_reset_n     (axil_reset_n),
    .axil_ready       (axil_ready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .settings         (settings),
    .clk              (clk),
    .reset_n          (core_reset_n[RESET_REGISTERS +: REGISTER_RESETS]),
    .scan_en          (scan_en),
    .events           (events),
    .cells_free       (cells_free),
    .descriptors_free (descriptors_free),
    .contexts_live    (contexts_live)
  );

  // Header extractor
  logic    header_valid;
  header_t header;

  fru_header_extract u_extract (
    .clk          (clk),
    .reset_n      (core_reset_n[RESET_EXTRACT]),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_keep    (beat_keep),
    .beat_last    (beat_last),
    .header_valid (header_valid),
    .header       (header)
  );

  // Context lookup
  logic [11:0]          cells_available_list0;
  logic [11:0]          cells_available_list1;
  logic [11:0]          cells_available_fresh;
  logic                 cell_reserve_valid;
  logic [1:0]           cell_reserve_source;
  logic [7:0]           cell_reserve_cells;
  logic                 admit_valid;
  logic [DESC_BITS-1:0] admit_descriptor;
  logic                 admit_take;
  logic                 queue_space;
  logic                 queue_reserve;
  logic                 verdict_valid;
  verdict_t             verdict;
  logic                 verdict_room;
  logic                 context_request;
  logic                 context_write;
  logic [CTX_BITS-1:0]  context_address;
  logic [127:0]         context_write_data;
  logic                 context_grant;
  logic                 context_read_valid;
  logic [127:0]         context_read_data;
  logic                 expire_valid;
  logic [CTX_BITS-1:0]  expire_context;
  logic                 expire_ready;
  logic                 close_valid;
  logic [CTX_BITS-1:0]  close_context;
  logic                 pending_release_valid;
  logic [CTX_BITS-1:0]  pending_release_context;
  logic                 pending_release_dropped;
  logic                 context_free_valid;
  logic [CTX_BITS-1:0]  context_free_id;

  fru_context_lookup u_lookup (
    .clk                     (clk),
    .reset_n                 (core_reset_n[RESET_LOOKUP]),
    .scan_en                 (scan_en),
    .settings                (settings),
    .header_valid            (header_valid),
    .header                  (header),
    .cells_available_list0   (cells_available_list0),
    .cells_available_list1   (cells_available_list1),
    .cells_available_fresh   (cells_available_fresh),
    .cell_reserve_valid      (cell_reserve_valid),
    .cell_reserve_source     (cell_reserve_source),
    .cell_reserve_cells      (cell_reserve_cells),
    .descriptor_offer_valid  (admit_valid),
    .descriptor_offer        (admit_descriptor),
    .descriptor_take         (admit_take),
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
    .events                  (lookup_events),
    .contexts_live           (contexts_live)
  );

  // Descriptor pool
  logic                 spare_valid;
  logic [DESC_BITS-1:0] spare_descriptor;
  logic                 spare_take;
  logic                 claim_valid;
  logic [DESC_BITS-1:0] claim_descriptor;
  logic [1:0]           claim_level;
  logic [1:0]           claim_granted_level;
  logic                 gather_free_valid;
  logic [DESC_BITS-1:0] gather_free_descriptor;
  logic [1:0]           gather_free_level;
  logic                 insert_free_valid;
  logic [DESC_BITS-1:0] insert_free_descriptor;
  logic [1:0]           insert_free_level;

  fru_descriptor_pool u_descriptors (
    .clk                    (clk),
    .reset_n                (core_reset_n[RESET_DESCRIPTORS]),
    .admit_valid            (admit_valid),
    .admit_descriptor       (admit_descriptor),
    .admit_take             (admit_take),
    .spare_valid            (spare_valid),
    .spare_descriptor       (spare_descriptor),
    .spare_take             (spare_take),
    .claim_valid            (claim_valid),
    .claim_descriptor       (claim_descriptor),
    .claim_level            (claim_level),
    .claim_granted_level    (claim_granted_level),
    .free_gather_valid      (gather_free_valid),
    .free_gather_descriptor (gather_free_descriptor),
    .free_gather_level      (gather_free_level),
    .free_insert_valid      (insert_free_valid),
    .free_insert_descriptor (insert_free_descriptor),
    .free_insert_level      (insert_free_level),
    .descriptors_free       (descriptors_free)
  );

  // Cell links and free lists
  logic                 pop_valid;
  logic [1:0]           pop_source;
  logic                 pop_ready;
  logic [CELL_BITS-1:0] pop_cell;
  logic                 cell_return_valid;
  logic [1:0]           cell_return_source;
  logic [7:0]           cell_return_cells;
  logic [2:0]           cells_spare;
  logic                 cell_extra_valid;
  logic [1:0]           cell_extra_source;
  logic                 walk_valid;
  logic [CELL_BITS-1:0] walk_cell;
  logic                 walk_ready;
  logic                 walk_result_valid;
  logic [CELL_BITS-1:0] walk_result_next;
  logic                 split_walk_valid;
  logic [CELL_BITS-1:0] split_walk_cell;
  logic                 split_walk_ready;
  logic                 split_walk_result_valid;
  logic [CELL_BITS-1:0] split_walk_result_next;
  logic                 gather_release_valid;
  logic [CELL_BITS-1:0] gather_release_first;
  logic [CELL_BITS-1:0] gather_release_last;
  logic [7:0]           gather_release_cells;
  logic                 gather_release_ready;
  logic                 insert_release_valid;
  logic [CELL_BITS-1:0] insert_release_first;
  logic [CELL_BITS-1:0] insert_release_last;
  logic                 insert_release_ready;

  fru_free_list #(
    .BANKS (BANKS)
  ) u_free_list (
    .clk                     (clk),
    .reset_n                 (core_reset_n[RESET_FREE_LIST]),
    .scan_en                 (scan_en),
    .cells_available_list0   (cells_available_list0),
    .cells_available_list1   (cells_available_list1),
    .cells_available_fresh   (cells_available_fresh),
    .reserve_valid           (cell_reserve_valid),
    .reserve_source          (cell_reserve_source),
    .reserve_cells           (cell_reserve_cells),
    .pop_valid               (pop_valid),
    .pop_source              (pop_source),
    .pop_ready               (pop_ready),
    .pop_cell                (pop_cell),
    .return_valid            (cell_return_valid),
    .return_source           (cell_return_source),
    .return_cells            (cell_return_cells),
    .cells_spare             (cells_spare),
    .extra_valid             (cell_extra_valid),
    .extra_source            (cell_extra_source),
    .walk_valid              (walk_valid),
    .walk_cell               (walk_cell),
    .walk_ready              (walk_ready),
    .walk_result_valid       (walk_result_valid),
    .walk_result_next        (walk_result_next),
    .split_walk_valid        (split_walk_valid),
    .split_walk_cell         (split_walk_cell),
    .split_walk_ready        (split_walk_ready),
    .split_walk_result_valid (split_walk_result_valid),
    .split_walk_result_next  (split_walk_result_next),
    .release_gather_valid    (gather_release_valid),
    .release_gather_first    (gather_release_first),
    .release_gather_last     (gather_release_last),
    .release_gather_cells    (gather_release_cells),
    .release_gather_ready    (gather_release_ready),
    .release_insert_valid    (insert_release_valid),
    .release_insert_first    (insert_release_first),
    .release_insert_last     (insert_release_last),
    .release_insert_ready    (insert_release_ready),
    .cells_free              (cells_free)
  );

  // Cell writer
  logic                 write_valid;
  logic [CELL_BITS-1:0] write_cell;
  logic                 write_word;
  logic [255:0]         write_data;
  logic                 write_ready;
  logic                 write_urgent;
  logic                 write_held_valid;
  logic [CELL_BITS-1:0] write_held_cell;
  logic [1:0]           write_parked_valid;
  logic [1:0][CELL_BITS-1:0] write_parked_cell;
  logic                 job_valid;
  insert_job_t          job;

  fru_cell_writer u_writer (
    .clk           (clk),
    .reset_n       (core_reset_n[RESET_WRITER]),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .beat_user     (beat_user),
    .verdict_valid (verdict_valid),
    .verdict       (verdict),
    .verdict_room  (verdict_room),
    .pop_valid     (pop_valid),
    .pop_source    (pop_source),
    .pop_ready     (pop_ready),
    .pop_cell      (pop_cell),
    .cell_return_valid  (cell_return_valid),
    .cell_return_source (cell_return_source),
    .cell_return_cells  (cell_return_cells),
    .cells_spare        (cells_spare),
    .cell_extra_valid   (cell_extra_valid),
    .cell_extra_source  (cell_extra_source),
    .write_valid   (write_valid),
    .write_cell    (write_cell),
    .write_word    (write_word),
    .write_data    (write_data),
    .write_ready   (write_ready),
    .write_urgent  (write_urgent),
    .job_valid     (job_valid),
    .job           (job),
    .events        (writer_events)
  );

  // Crossbar and fragment buffer
  logic                 read_valid;
  logic [CELL_BITS-1:0] read_cell;
  logic                 read_data_valid;
  logic [511:0]         read_data;

  fru_crossbar #(
    .BANKS (BANKS)
  ) u_crossbar (
    .clk             (clk),
    .reset_n         (core_reset_n[RESET_CROSSBAR]),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_cell      (write_cell),
    .write_word      (write_word),
    .write_data      (write_data),
    .write_ready     (write_ready),
    .write_held_valid (write_held_valid),
    .write_held_cell (write_held_cell),
    .write_parked_valid (write_parked_valid),
    .write_parked_cell (write_parked_cell),
    .read_valid      (read_valid),
    .read_cell       (read_cell),
    .read_data_valid (read_data_valid),
    .read_data       (read_data)
  );

  // Insert engine
  logic                 gather_valid;
  gather_job_t          gather_job;
  logic                 gather_ready;
  logic                 level0_read_valid;
  logic [DESC_BITS-1:0] level0_read_descriptor;
  logic                 level0_read_ready;
  logic                 level0_result_valid;
  level0_node_t         level0_result;
  logic                 node_cut_valid;
  logic [DESC_BITS-1:0] node_cut_descriptor;
  logic                 node_cut;

  fru_insert_engine u_insert (
    .clk                     (clk),
    .reset_n                 (core_reset_n[RESET_INSERT]),
    .scan_en                 (scan_en),
    .settings                (settings),
    .job_valid               (job_valid),
    .job                     (job),
    .queue_space             (queue_space),
    .queue_reserve           (queue_reserve),
    .expire_valid            (expire_valid),
    .expire_context          (expire_context),
    .expire_ready            (expire_ready),
    .context_request         (context_request),
    .context_write           (context_write),
    .context_address         (context_address),
    .context_write_data      (context_write_data),
    .context_grant           (context_grant),
    .context_read_valid      (context_read_valid),
    .context_read_data       (context_read_data),
    .close_valid             (close_valid),
    .close_context           (close_context),
    .pending_release_valid   (pending_release_valid),
    .pending_release_context (pending_release_context),
    .pending_release_dropped (pending_release_dropped),
    .spare_valid             (spare_valid),
    .spare_descriptor        (spare_descriptor),
    .spare_take              (spare_take),
    .claim_valid             (claim_valid),
    .claim_descriptor        (claim_descriptor),
    .claim_level             (claim_level),
    .claim_granted_level     (claim_granted_level),
    .free_valid              (insert_free_valid),
    .free_descriptor         (insert_free_descriptor),
    .free_level              (insert_free_level),
    .release_valid           (insert_release_valid),
    .release_first           (insert_release_first),
    .release_last            (insert_release_last),
    .release_ready           (insert_release_ready),
    .split_walk_valid        (split_walk_valid),
    .split_walk_cell         (split_walk_cell),
    .split_walk_ready        (split_walk_ready),
    .split_walk_result_valid (split_walk_result_valid),
    .split_walk_result_next  (split_walk_result_next),
    .gather_valid            (gather_valid),
    .gather_job              (gather_job),
    .gather_ready            (gather_ready),
    .level0_read_valid       (level0_read_valid),
    .level0_read_descriptor  (level0_read_descriptor),
    .level0_read_ready       (level0_read_ready),
    .level0_result_valid     (level0_result_valid),
    .level0_result           (level0_result),
    .node_cut_valid          (node_cut_valid),
    .node_cut_descriptor     (node_cut_descriptor),
    .node_cut                (node_cut),
    .events                  (insert_events)
  );

  // Gather engine and egress port
  fru_gather_engine u_gather (
    .clk                    (clk),
    .reset_n                (core_reset_n[RESET_GATHER]),
    .scan_en                (scan_en),
    .gather_valid           (gather_valid),
    .gather_job             (gather_job),
    .gather_ready           (gather_ready),
    .level0_read_valid      (level0_read_valid),
    .level0_read_descriptor (level0_read_descriptor),
    .level0_read_ready      (level0_read_ready),
    .level0_result_valid    (level0_result_valid),
    .level0_result          (level0_result),
    .node_cut_valid         (node_cut_valid),
    .node_cut_descriptor    (node_cut_descriptor),
    .node_cut               (node_cut),
    .walk_valid             (walk_valid),
    .walk_cell              (walk_cell),
    .walk_ready             (walk_ready),
    .walk_result_valid      (walk_result_valid),
    .walk_result_next       (walk_result_next),
    .write_valid            (write_valid),
    .write_cell             (write_cell),
    .write_held_valid       (write_held_valid),
    .write_held_cell        (write_held_cell),
    .write_parked_valid     (write_parked_valid),
    .write_parked_cell      (write_parked_cell),
    .write_urgent           (write_urgent),
    .read_valid             (read_valid),
    .read_cell              (read_cell),
    .read_data_valid        (read_data_valid),
    .read_data              (read_data),
    .release_valid          (gather_release_valid),
    .release_first          (gather_release_first),
    .release_last           (gather_release_last),
    .release_cells          (gather_release_cells),
    .release_ready          (gather_release_ready),
    .free_valid             (gather_free_valid),
    .free_descriptor        (gather_free_descriptor),
    .free_level             (gather_free_level),
    .context_free_valid     (context_free_valid),
    .context_free_id        (context_free_id),
    .m_axis_tdata           (m_axis_tdata),
    .m_axis_tkeep           (m_axis_tkeep),
    .m_axis_tuser           (m_axis_tuser),
    .m_axis_tlast           (m_axis_tlast),
    .m_axis_tvalid          (m_axis_tvalid),
    .m_axis_tready          (m_axis_tready),
    .events                 (gather_events)
  );

  // Chains are stitched in the flow; each scan_out is gated by scan_en there
  assign scan_out = '0;

endmodule
