// Gather engine. Jobs wait in the gather queue while the level-0 walk runs
// ahead of everything else, one node every 2 cycles, into a node queue. A
// planner turns each node into a segment of stored bytes (where it starts in
// the node's first cell and how long it is), and two chain lanes take
// alternate segments and walk their cell chains, so one long node never
// waits on the link memory for another. Reads go out in node order, at most
// one a cycle, and a datagram's first read waits until its level-0 walk is
// done, so that the walk can't hold up the stream once it has started. The
// aligner packs the returning cells into full beats. Each node's cells and
// descriptor are freed once its last cell is back, and the context after the
// job's last node.
module fru_gather_engine
  import fru_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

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

  // Nodes whose bytes can end before their run's last cell, as they are linked
  input  logic                  node_cut_valid,
  input  logic [DESC_BITS-1:0]  node_cut_descriptor,
  input  logic                  node_cut,

  // Cell chain walk
  output logic                  walk_valid,
  output logic [CELL_BITS-1:0]  walk_cell,
  input  logic                  walk_ready,
  input  logic                  walk_result_valid,
  input  logic [CELL_BITS-1:0]  walk_result_next,

  // Words on their way to the banks, for giving way on a bank pair
  input  logic                  write_valid,
  input  logic [CELL_BITS-1:0]  write_cell,
  input  logic                  write_held_valid,
  input  logic [CELL_BITS-1:0]  write_held_cell,
  input  logic [1:0]            write_parked_valid,
  input  logic [1:0][CELL_BITS-1:0] write_parked_cell,
  input  logic                  write_urgent,

  // Cell reads
  output logic                  read_valid,
  output logic [CELL_BITS-1:0]  read_cell,
  input  logic                  read_data_valid,
  input  logic [511:0]          read_data,

  // Frees
  output logic                  release_valid,
  output logic [CELL_BITS-1:0]  release_first,
  output logic [CELL_BITS-1:0]  release_last,
  output logic [7:0]            release_cells,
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

  localparam int JOBS = 8;
  localparam int WAITING = 24;
  localparam int NODES = 16;
  localparam int SEGMENTS = 2;
  localparam int CELL_QUEUE = 4;
  localparam int RETIRE_QUEUE = 8;
  localparam int RELEASE_QUEUE = 48;
  localparam int RELEASE_START = 4;
  localparam int HEADS = 4;

  typedef struct packed {
    logic                  marker;
    logic                  whole;
    logic                  job_last;
    logic [DESC_BITS-1:0]  descriptor;
    logic [OFF8_BITS-1:0]  start8;
    logic [OFF8_BITS-1:0]  end8;
    logic [CELL_BITS-1:0]  first_cell;
    logic [CELL_BITS-1:0]  last_cell;
    logic [3:0]            header_units;
    logic [1:0]            level;
  } node_entry_t;

  typedef struct packed {
    logic [CELL_BITS-1:0]  first_cell;
    logic [CELL_BITS-1:0]  last_cell;
    logic [10:0]           first_index;
    logic [10:0]           last_index;
    logic [3:0]            lane_first;
    logic [3:0]            lane_last;
    logic [1:0]            end_bytes;
    logic                  packet_start;
    logic                  packet_end;
    logic                  rewrite;
    logic [1:0]            user;
    logic [4:0]            sequence_id;
    logic                  last_known;
  } segment_t;

  typedef struct packed {
    logic [CELL_BITS-1:0]  address;
    logic [CELL_BITS-1:0]  run_last;
    logic [3:0]            lane_low;
    logic [3:0]            lane_high;
    logic                  node_end;
    logic [1:0]            end_bytes;
    logic                  packet_start;
    logic                  packet_end;
    logic                  rewrite;
    logic [1:0]            user;
    logic [4:0]            sequence_id;
  } cell_entry_t;

  localparam int CELL_FIELDS = $bits(cell_entry_t) - CELL_BITS;

  // The three flags are the low bits, kept in the queue's head register
  typedef struct packed {
    logic [CELL_BITS-1:0]  first_cell;
    logic [CELL_BITS-1:0]  last_cell;
    logic [7:0]            run_cells;
    logic                  free_node;
    logic [DESC_BITS-1:0]  descriptor;
    logic [1:0]            level;
    logic [CTX_BITS-1:0]   context_id;
    logic                  free_context;
    logic                  release_run;
    logic                  wait_read;
  } retire_entry_t;

  typedef struct packed {
    logic                  release_run;
    logic [CELL_BITS-1:0]  first_cell;
    logic [CELL_BITS-1:0]  last_cell;
    logic [7:0]            cells;
    logic                  free_context;
    logic [CTX_BITS-1:0]   context_id;
  } release_entry_t;

  // Gather queue entry. A pass job needs its run and stored bytes, and any
  // other job its level-0 head and total length, so each pair shares bits.
  typedef struct packed {
    gather_kind_t              kind;
    logic [CTX_BITS-1:0]       context_id;
    logic                      ipv6;
    logic                      head_valid;
    logic [1:0]                user;
    logic [15:0]               bytes;
    logic [2*CELL_BITS-1:0]    cells;
  } job_entry_t;

  function automatic job_entry_t job_pack(gather_job_t job);
    job_entry_t entry;
    entry.kind = job.kind;
    entry.context_id = job.context_id;
    entry.ipv6 = job.ipv6;
    entry.head_valid = job.head_valid;
    entry.user = job.user;
    if (job.kind == GATHER_PASS) begin
      entry.bytes = job.stored_bytes;
      entry.cells = {job.first_cell, job.last_cell};
    end else begin
      entry.bytes = job.total_bytes;
      entry.cells = (2 * CELL_BITS)'(job.head);
    end
    return entry;
  endfunction

  function automatic gather_job_t job_unpack(job_entry_t entry);
    gather_job_t job;
    job.kind = entry.kind;
    job.context_id = entry.context_id;
    job.ipv6 = entry.ipv6;
    job.head_valid = entry.head_valid;
    job.head = entry.cells[DESC_BITS-1:0];
    job.total_bytes = entry.bytes;
    job.first_cell = entry.cells[2*CELL_BITS-1:CELL_BITS];
    job.last_cell = entry.cells[CELL_BITS-1:0];
    job.stored_bytes = entry.bytes;
    job.user = entry.user;
    return job;
  endfunction

  // Waiting jobs. A job goes straight to the job queue when nothing waits
  // and the queue has room, so an idle gather starts without delay.
  job_entry_t             arriving;
  job_entry_t             waiting_head;
  logic                   waiting_ready;
  logic                   waiting_full;
  logic                   waiting_push;
  logic                   waiting_pop;
  logic                   job_room;
  logic                   direct;

  assign arriving = job_pack(gather_job);
  assign gather_ready = ~waiting_full;
  assign direct = gather_valid & ~waiting_ready & job_room;
  assign waiting_push = gather_valid & ~waiting_full & ~direct;
  assign waiting_pop = waiting_ready & job_room;

  fru_gather_fifo #(
    .WIDTH   ($bits(job_entry_t)),
    .DEPTH   (WAITING),
    .GATED   (1'b1),
    .ONE_HOT (1'b1)
  ) u_waiting (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (waiting_push),
    .push_data (arriving),
    .pop       (waiting_pop),
    .pop_data  (waiting_head),
    .fast_data (),
    .not_empty (waiting_ready),
    .full      (waiting_full),
    .count     ()
  );

  // Job queue: the walk pointer runs ahead, the plan pointer frees slots
  job_entry_t [JOBS-1:0]  jobs;
  job_entry_t             job_in;
  logic [3:0]             job_write;
  logic [3:0]             job_walk;
  logic [3:0]             job_plan;
  logic                   job_push;
  logic                   job_walk_done;
  logic                   job_plan_done;
  gather_job_t            walk_job;
  gather_job_t            plan_job;

  assign job_room = (job_write - job_plan) != 4'(JOBS);
  assign job_push = waiting_pop | direct;
  assign job_in = waiting_ready ? waiting_head : arriving;
  assign walk_job = job_unpack(jobs[job_walk[2:0]]);
  assign plan_job = job_unpack(jobs[job_plan[2:0]]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_write <= '0;
      job_walk <= '0;
      job_plan <= '0;
    end else begin
      job_write <= job_write + 4'(job_push);
      job_walk <= job_walk + 4'(job_walk_done);
      job_plan <= job_plan + 4'(job_plan_done);
    end
  end

  for (genvar entry = 0; entry < JOBS; entry++) begin : g_job
    logic        job_clk;
    job_entry_t  value;

    fru_clock_gate u_gate (
      .clk         (clk),
      .enable      (job_push & (job_write[2:0] == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      value <= job_in;
    end

    assign jobs[entry] = value;
  end

  // Level-0 walk
  logic                 node_push;
  node_entry_t          node_in;
  node_entry_t          node_head;
  logic                 node_ready;
  logic                 node_pop;
  logic [$clog2(NODES + 1)-1:0] node_count;
  logic                 node_room;
  logic                 node_room_next;
  logic                 walk_active;
  logic                 walk_pending;
  logic [DESC_BITS-1:0] walk_descriptor;
  logic [4:0]           walk_sequence;
  logic                 job_available;
  logic                 job_start;
  logic                 level0_accept;

  // A request is only made with room for its node; a request made in the
  // cycle of a push needs room for one more, or it could drop while waiting.
  assign node_room = node_count < $bits(node_count)'(NODES - 1);
  assign node_room_next = node_count < $bits(node_count)'(NODES - 2);
  assign job_available = job_walk != job_write;
  assign job_start = ~walk_active & job_available & node_room;

  assign level0_read_valid = (walk_pending & node_room)
                           | (level0_result_valid & level0_result.next_valid & node_room_next);
  assign level0_read_descriptor = walk_pending ? walk_descriptor : level0_result.next;
  assign level0_accept = level0_read_valid & level0_read_ready;

  // One bit per descriptor, set when its node's bytes can end before its
  // run's last cell
  logic [DESCRIPTORS-1:0] cut_nodes;

  always_ff @(posedge clk) begin
    if (node_cut_valid) begin
      cut_nodes[node_cut_descriptor] <= node_cut;
    end
  end

  always_comb begin
    node_push = 1'b0;
    node_in = '0;
    job_walk_done = 1'b0;
    if (walk_active && level0_result_valid) begin
      node_push = 1'b1;
      node_in.whole = ~cut_nodes[walk_descriptor];
      node_in.job_last = ~level0_result.next_valid;
      node_in.descriptor = walk_descriptor;
      node_in.start8 = level0_result.start8;
      node_in.end8 = level0_result.end8;
      node_in.first_cell = level0_result.first_cell;
      node_in.last_cell = level0_result.last_cell;
      node_in.header_units = level0_result.header_units;
      node_in.level = level0_result.level;
      job_walk_done = ~level0_result.next_valid;
    end else if (job_start && (walk_job.kind == GATHER_PASS || !walk_job.head_valid)) begin
      node_push = 1'b1;
      node_in.marker = walk_job.kind != GATHER_PASS;
      node_in.job_last = 1'b1;
      node_in.first_cell = walk_job.first_cell;
      node_in.last_cell = walk_job.last_cell;
      job_walk_done = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_active <= 1'b0;
      walk_pending <= 1'b0;
      walk_sequence <= '0;
    end else begin
      if (job_start && walk_job.kind != GATHER_PASS && walk_job.head_valid) begin
        walk_active <= 1'b1;
        walk_pending <= 1'b1;
      end else if (walk_active && level0_result_valid) begin
        walk_active <= level0_result.next_valid;
        walk_pending <= level0_result.next_valid & ~level0_accept;
      end else if (level0_accept) begin
        walk_pending <= 1'b0;
      end
      if (job_walk_done) begin
        walk_sequence <= walk_sequence + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      walk_descriptor <= walk_job.head;
    end else if (walk_active && level0_result_valid) begin
      walk_descriptor <= level0_result.next;
    end
  end

  fru_gather_fifo #(
    .WIDTH ($bits(node_entry_t)),
    .DEPTH (NODES),
    .GATED (1'b1)
  ) u_nodes (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (node_push),
    .push_data (node_in),
    .pop       (node_pop),
    .pop_data  (node_head),
    .fast_data (),
    .not_empty (node_ready),
    .full      (),
    .count     (node_count)
  );

  // Planner, five stages that advance together
  logic          plan_stall;
  logic [15:0]   position;
  logic          first_node;
  logic          packet_open;
  logic [4:0]    plan_sequence;

  assign node_pop = node_ready & ~plan_stall;

  // The planner's data registers all hold on a stall, behind one clock gate
  logic          plan_clk;

  fru_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (~plan_stall),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );
  assign job_plan_done = node_pop & node_head.job_last;

  // Stage 0: the node and its job as they leave the queues
  logic          zero_valid;
  node_entry_t   zero_node;
  gather_job_t   zero_job;
  logic          zero_first;
  logic [4:0]    zero_sequence;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      zero_valid <= 1'b0;
      first_node <= 1'b1;
      plan_sequence <= '0;
    end else if (!plan_stall) begin
      zero_valid <= node_ready;
      if (node_pop) begin
        first_node <= node_head.job_last;
        plan_sequence <= plan_sequence + 5'(node_head.job_last);
      end
    end
  end

  always_ff @(posedge plan_clk) begin
    zero_node <= node_head;
    zero_job <= plan_job;
    zero_first <= first_node;
    zero_sequence <= plan_sequence;
  end

  // Stage 1: byte offsets of the node and the length of the header
  logic          one_valid;
  node_entry_t   one_node;
  gather_kind_t  one_kind;
  logic          one_ipv6;
  logic [15:0]   one_total;
  logic [1:0]    one_user;
  logic [CTX_BITS-1:0] one_context;
  logic          one_head;
  logic [15:0]   one_start;
  logic [15:0]   one_high;
  logic [7:0]    one_prefix;
  logic [16:0]   one_base;
  logic [15:0]   one_length;
  logic [4:0]    one_sequence;

  logic [15:0]   node_start;
  logic [15:0]   node_end;
  logic [7:0]    node_prefix;
  logic [7:0]    header_kept;

  assign node_start = {zero_node.start8, 3'b000};
  assign node_end = {zero_node.end8, 3'b000};

  // The IPv6 payload length leaves out the 40 bytes of the fixed header
  assign header_kept = zero_job.ipv6 ? node_prefix - 8'd40 : node_prefix;

  always_comb begin
    node_prefix = {2'b00, zero_node.header_units, 2'b00};
    if (zero_node.start8 == '0 && zero_job.ipv6) begin
      node_prefix = {5'(zero_node.header_units) + 5'd1, 3'b000};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      one_valid <= 1'b0;
    end else if (!plan_stall) begin
      one_valid <= zero_valid;
    end
  end

  always_ff @(posedge plan_clk) begin
    one_node <= zero_node;
    one_kind <= zero_job.kind;
    one_ipv6 <= zero_job.ipv6;
    one_total <= zero_job.total_bytes;
    one_user <= zero_job.kind == GATHER_PASS ? zero_job.user : 2'b00;
    one_context <= zero_job.context_id;
    one_head <= zero_first && zero_node.start8 == '0 && zero_job.kind == GATHER_COMPLETE;
    one_start <= node_start;
    one_prefix <= node_prefix;
    one_base <= 17'(node_prefix) - 17'(node_start);
    one_sequence <= zero_sequence;
    if (zero_job.kind == GATHER_PASS) begin
      one_high <= zero_job.stored_bytes;
    end else begin
      one_high <= node_end < zero_job.total_bytes ? node_end : zero_job.total_bytes;
    end
    one_length <= zero_job.total_bytes + 16'(header_kept);
  end

  // Stage 2: where the node's bytes begin after what has been sent
  logic          two_valid;
  node_entry_t   two_node;
  gather_kind_t  two_kind;
  logic          two_ipv6;
  logic [15:0]   two_total;
  logic [1:0]    two_user;
  logic [CTX_BITS-1:0] two_context;
  logic          two_head;
  logic [15:0]   two_low;
  logic [15:0]   two_high;
  logic [7:0]    two_prefix;
  logic [16:0]   two_base;
  logic [15:0]   two_length;
  logic [4:0]    two_sequence;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      two_valid <= 1'b0;
      position <= '0;
    end else if (!plan_stall) begin
      two_valid <= one_valid;
      if (one_valid) begin
        if (one_node.job_last) begin
          position <= '0;
        end else if (one_high > position) begin
          position <= one_high;
        end
      end
    end
  end

  always_ff @(posedge plan_clk) begin
    two_node <= one_node;
    two_kind <= one_kind;
    two_ipv6 <= one_ipv6;
    two_total <= one_total;
    two_user <= one_user;
    two_context <= one_context;
    two_head <= one_head;
    two_low <= one_head ? 16'd0 : (position > one_start ? position : one_start);
    two_high <= one_high;
    two_prefix <= one_prefix;
    two_base <= one_base;
    two_length <= one_length;
    two_sequence <= one_sequence;
  end

  // Stage 3: skip and length in stored bytes
  logic          three_valid;
  node_entry_t   three_node;
  gather_kind_t  three_kind;
  logic          three_ipv6;
  logic [1:0]    three_user;
  logic [CTX_BITS-1:0] three_context;
  logic          three_head;
  logic          three_data;
  logic          three_packet_start;
  logic          three_packet_end;
  logic [16:0]   three_skip;
  logic [16:0]   three_bytes;
  logic [15:0]   three_length;
  logic [4:0]    three_sequence;
  logic          two_data;
  logic          two_packet_end;

  always_comb begin
    case (two_kind)
      GATHER_COMPLETE: begin
        two_data = two_head | (two_high > two_low);
        two_packet_end = two_high >= two_total || two_node.job_last;
      end
      GATHER_PASS: begin
        two_data = two_high != '0;
        two_packet_end = 1'b1;
      end
      default: begin
        two_data = 1'b0;
        two_packet_end = 1'b0;
      end
    endcase
    if (two_node.marker) begin
      two_data = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      three_valid <= 1'b0;
      packet_open <= 1'b0;
    end else if (!plan_stall) begin
      three_valid <= two_valid;
      if (two_valid) begin
        if (two_node.job_last) begin
          packet_open <= 1'b0;
        end else if (two_data) begin
          packet_open <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge plan_clk) begin
    three_node <= two_node;
    three_kind <= two_kind;
    three_ipv6 <= two_ipv6;
    three_user <= two_user;
    three_context <= two_context;
    three_head <= two_head;
    three_data <= two_data;
    three_packet_start <= two_data & ~packet_open;
    three_packet_end <= two_data & two_packet_end;
    three_length <= two_length;
    three_sequence <= two_sequence;
    if (two_kind == GATHER_PASS || two_head) begin
      three_skip <= '0;
    end else begin
      three_skip <= 17'(two_low) + two_base;
    end
    if (two_head) begin
      three_bytes <= 17'(two_prefix) + 17'(two_high);
    end else begin
      three_bytes <= 17'(two_high) - 17'(two_low);
    end
  end

  // Stage 4: cells and lanes, then out to a chain lane and the retire queue
  logic          four_valid;
  logic          four_data;
  logic          four_job_last;
  logic [4:0]    planned_jobs;
  segment_t      four_segment;
  retire_entry_t four_retire;
  logic          four_ipv6;
  logic [15:0]   four_length;
  logic          head_push;
  logic          head_full;
  logic [16:0]   three_last_byte;
  logic          lane_turn;
  logic [1:0]    segment_full;
  logic          retire_full;
  logic          four_push;

  assign three_last_byte = three_skip + three_bytes - 17'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      four_valid <= 1'b0;
    end else if (!plan_stall) begin
      four_valid <= three_valid;
    end
  end

  always_ff @(posedge plan_clk) begin
    four_data <= three_data;
    four_job_last <= three_node.job_last;
    four_segment.first_cell <= three_node.first_cell;
    four_segment.last_cell <= three_node.last_cell;
    four_segment.first_index <= three_skip[16:6];
    four_segment.last_index <= three_last_byte[16:6];
    four_segment.lane_first <= three_skip[5:2];
    four_segment.lane_last <= three_last_byte[5:2];
    four_segment.end_bytes <= three_last_byte[1:0];
    four_segment.packet_start <= three_packet_start;
    four_segment.packet_end <= three_packet_end;
    four_segment.rewrite <= three_head;
    four_ipv6 <= three_ipv6;
    four_length <= three_length;
    four_segment.user <= three_user;
    four_segment.sequence_id <= three_sequence;
    four_segment.last_known <= three_node.whole && three_node.last_cell != CELL_BITS'(CELL_NONE);
    four_retire.wait_read <= three_data;
    four_retire.release_run <= !three_node.marker && three_node.last_cell != CELL_BITS'(CELL_NONE);
    four_retire.first_cell <= three_node.first_cell;
    four_retire.last_cell <= three_node.last_cell;
    four_retire.run_cells <= three_last_byte[16:14] == '0 ? 8'(three_last_byte[13:6]) + 8'd1 : 8'd0;
    four_retire.free_node <= !three_node.marker && three_kind != GATHER_PASS;
    four_retire.descriptor <= three_node.descriptor;
    four_retire.level <= three_node.level;
    four_retire.free_context <= three_node.job_last && three_kind != GATHER_PASS;
    four_retire.context_id <= three_context;
  end

  assign plan_stall = four_valid & (retire_full | (four_data & segment_full[lane_turn])
                                   | (four_data & four_segment.rewrite & head_full));
  assign four_push = four_valid & ~plan_stall;
  assign head_push = four_push & four_data & four_segment.rewrite;

  // New length and version of each head cell, in the order the head cells
  // are read. A full queue holds the planner at the next datagram.
  logic        head_pop;
  logic [16:0] head_out;

  fru_gather_fifo #(
    .WIDTH (17),
    .DEPTH (HEADS)
  ) u_heads (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (head_push),
    .push_data ({four_ipv6, four_length}),
    .pop       (head_pop),
    .pop_data  (head_out),
    .fast_data (),
    .not_empty (),
    .full      (head_full),
    .count     ()
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_turn <= 1'b0;
      planned_jobs <= '0;
    end else begin
      if (four_push && four_data) begin
        lane_turn <= ~lane_turn;
      end
      if (four_push && four_job_last) begin
        planned_jobs <= planned_jobs + 1'b1;
      end
    end
  end

  // Chain lanes
  logic [1:0]                  lane_request;
  logic [1:0]                  lane_standing;
  logic [1:0]                  lane_walking;
  logic [1:0]                  lane_waiting;
  logic [1:0][CELL_BITS-1:0]   lane_walk_cell;
  logic [1:0]                  lane_grant;
  logic [1:0]                  lane_result;
  logic [1:0]                  cell_push;
  cell_entry_t [1:0]           cell_in;
  cell_entry_t [1:0]           cell_head;
  logic [1:0]                  cell_ready;
  logic [1:0]                  cell_pop;
  logic [1:0]                  cell_full;
  logic [1:0][CELL_FIELDS-1:0] cell_fields;
  logic                        walk_accept;
  logic                        walk_owner;
  logic                        owner_ready;
  logic [1:0]                  lane_take;
  logic                        issue_lane;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    segment_t             segment_head;
    logic                 segment_ready;
    logic                 segment_take;
    logic                 active;
    logic                 waiting;
    logic                 waiting_cell;
    logic                 pushed;
    segment_t             segment;
    logic [CELL_BITS-1:0] current;
    logic [10:0]          index;
    logic [10:0]          index_next;
    logic                 before_first;
    logic                 at_first;
    logic                 at_last;
    logic                 walk_left;
    logic                 known_step;
    logic                 take_known_step;
    logic [CELL_BITS-1:0] cell_now;
    logic                 known;
    logic                 need_push;
    logic                 need_walk;
    logic                 push_done;
    logic                 finish;

    fru_gather_fifo #(
      .WIDTH ($bits(segment_t)),
      .DEPTH (SEGMENTS)
    ) u_segments (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .push      (four_push & four_data & (lane_turn == 1'(lane))),
      .push_data (four_segment),
      .pop       (segment_take),
      .pop_data  (segment_head),
      .fast_data (),
      .not_empty (segment_ready),
      .full      (segment_full[lane]),
      .count     ()
    );

    // The walk result for a waiting lane is used in the cycle it arrives.
    // The lane's cell is taken from the result while it waits, so that the
    // choice of cell doesn't wait for walk_result_valid.
    assign cell_now = waiting_cell ? walk_result_next : current;
    assign known = active & (~waiting | lane_result[lane]);
    assign need_push = known & ~pushed & ~before_first;
    assign need_walk = known & walk_left;
    assign push_done = ~need_push | ~cell_full[lane];
    // The step onto the run's last cell takes that cell from the node, with
    // no walk, when the node's bytes reach it. A two-cell node then costs
    // the link memory nothing.
    assign lane_request[lane] = need_walk & push_done & ~known_step;
    assign take_known_step = need_walk & push_done & known_step;
    assign lane_standing[lane] = active & walk_left & ~known_step & (pushed | before_first | ~cell_full[lane]);
    assign lane_walking[lane] = active & walk_left & ~known_step;
    assign lane_waiting[lane] = waiting;
    assign lane_walk_cell[lane] = cell_now;
    assign finish = known & push_done & ~need_walk;
    assign segment_take = segment_ready & (~active | finish);
    assign lane_take[lane] = segment_take;

    assign cell_push[lane] = need_push & ~cell_full[lane];
    always_comb begin
      cell_in[lane].address = cell_now;
      cell_in[lane].run_last = segment.last_cell;
      cell_in[lane].lane_low = at_first ? segment.lane_first : 4'd0;
      cell_in[lane].lane_high = at_last ? segment.lane_last : 4'd15;
      cell_in[lane].node_end = at_last;
      cell_in[lane].end_bytes = segment.end_bytes;
      cell_in[lane].packet_start = segment.packet_start && at_first;
      cell_in[lane].packet_end = segment.packet_end && at_last;
      cell_in[lane].rewrite = segment.rewrite && at_first;
      cell_in[lane].user = segment.user;
      cell_in[lane].sequence_id = segment.sequence_id;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        active <= 1'b0;
        waiting <= 1'b0;
        pushed <= 1'b0;
      end else if (segment_take) begin
        active <= 1'b1;
        waiting <= 1'b0;
        pushed <= 1'b0;
      end else if (finish) begin
        active <= 1'b0;
      end else if (lane_grant[lane]) begin
        waiting <= 1'b1;
        pushed <= 1'b0;
      end else if (take_known_step) begin
        waiting <= 1'b0;
        pushed <= 1'b0;
      end else begin
        if (lane_result[lane]) begin
          waiting <= 1'b0;
        end
        if (cell_push[lane]) begin
          pushed <= 1'b1;
        end
      end
    end

    // Copy of waiting for the cell mux of the walk port, to keep the lane's
    // control load off the walk address. Both blocks carry keep, since
    // synthesis would otherwise merge the two.
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        waiting_cell <= 1'b0;
      end else if (segment_take) begin
        waiting_cell <= 1'b0;
      end else if (!finish) begin
        if (lane_grant[lane]) begin
          waiting_cell <= 1'b1;
        end else if (lane_result[lane]) begin
          waiting_cell <= 1'b0;
        end
      end
    end

    // Where the index stands against the segment's first and last cell,
    // kept in flops to keep the compares off the walk port
    assign index_next = index + 1'b1;

    always_ff @(posedge clk) begin
      if (segment_take) begin
        segment <= segment_head;
        current <= segment_head.first_cell;
        index <= '0;
        before_first <= segment_head.first_index != '0;
        at_first <= segment_head.first_index == '0;
        walk_left <= segment_head.last_index != '0;
        at_last <= segment_head.last_index == '0;
        known_step <= segment_head.last_known && segment_head.last_index == 11'd1;
      end else begin
        if (lane_result[lane]) begin
          current <= walk_result_next;
        end
        if (take_known_step) begin
          current <= segment.last_cell;
        end
        if (lane_grant[lane] || take_known_step) begin
          index <= index_next;
          before_first <= index_next < segment.first_index;
          at_first <= index_next == segment.first_index;
          walk_left <= index_next < segment.last_index;
          at_last <= index_next == segment.last_index;
          known_step <= segment.last_known && index_next + 11'd1 == segment.last_index;
        end
      end
    end

    fru_gather_fifo #(
      .WIDTH     ($bits(cell_entry_t)),
      .DEPTH     (CELL_QUEUE),
      .FAST_BITS (CELL_FIELDS)
    ) u_cells (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .push      (cell_push[lane]),
      .push_data (cell_in[lane]),
      .pop       (cell_pop[lane]),
      .pop_data  (cell_head[lane]),
      .fast_data (cell_fields[lane]),
      .not_empty (cell_ready[lane]),
      .full      (cell_full[lane]),
      .count     ()
    );
  end

  // Walk port: the lane with the older segment goes first, since its cells
  // are read first. The lane is chosen from flops alone, counting a waiting
  // lane as ready when its walk was taken two cycles ago, which is when the
  // link memory answers. walk_result_valid then only gates walk_valid, and
  // walk_cell is a short mux from walk_result_next. Every walk offered is
  // taken. While walk_ready is low, a walk that can wait a cycle is not
  // offered, so that the writer's chase keeps its cycles.
  logic [1:0]        granted_once;
  logic [1:0]        granted_twice;
  logic [1:0]        lane_likely;
  logic              walk_lane;
  logic              walk_spare;
  logic              older_lane;
  logic signed [2:0] taken_lead;

  // Segments go to the lanes in turn, so lane 1 holds the older segment
  // when lane 0 has taken more segments than lane 1
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken_lead <= '0;
    end else begin
      taken_lead <= taken_lead + 3'(lane_take[0]) - 3'(lane_take[1]);
    end
  end

  always_ff @(posedge clk) begin
    assert (!reset_n || (taken_lead >= -3'sd2 && taken_lead <= 3'sd3))
      else $error("chain lanes more than three segments apart");
  end

  assign older_lane = taken_lead > 3'sd0;
  assign lane_likely = lane_standing & (~lane_waiting | granted_twice);
  assign walk_lane = lane_likely[older_lane] ? older_lane : ~older_lane;
  assign walk_valid = lane_request[walk_lane] & (walk_ready | ~walk_spare);
  assign walk_cell = walk_lane ? lane_walk_cell[1] : lane_walk_cell[0];
  assign walk_accept = walk_valid;
  assign lane_grant[0] = walk_accept & ~walk_lane;
  assign lane_grant[1] = walk_accept & walk_lane;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted_once <= '0;
      granted_twice <= '0;
    end else begin
      granted_once <= lane_grant;
      granted_twice <= granted_once;
    end
  end

  // Owners of the walks in flight, one at most per lane

  fru_gather_fifo #(
    .WIDTH (1),
    .DEPTH (2)
  ) u_owners (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (walk_accept),
    .push_data (lane_grant[1]),
    .pop       (walk_result_valid),
    .pop_data  (walk_owner),
    .fast_data (),
    .not_empty (owner_ready),
    .full      (),
    .count     ()
  );

  assign lane_result[0] = walk_result_valid & owner_ready & ~walk_owner;
  assign lane_result[1] = walk_result_valid & owner_ready & walk_owner;

  // Read issue, in node order
  cell_entry_t issue_entry;
  logic        read_credit;
  logic        read_credit_last;
  logic        rewrite_full;
  logic        read_ahead;
  logic        read_ahead_head;
  logic        gate_closed;
  logic        release_behind;
  logic        issue;
  logic        credit;
  logic [4:0]  issue_lanes;

  // Every field but the address comes from the head registers of the cell
  // queues, so that the issue decision starts at flops
  cell_entry_t issue_head;

  assign issue_head = cell_head[issue_lane];
  assign issue_entry = {issue_head.address, cell_fields[issue_lane]};
  // A datagram's first read waits until all of its nodes have left the
  // planner. The planner can be blocked by this very wait, so the read also
  // goes once the planner is blocked and the walk is done or can't go on.
  // It also waits while more than RELEASE_START releases are queued: when
  // appends fall behind on the link memory, the release queue would
  // otherwise fill inside a datagram and hold the planner, so the idle
  // cycles fall between packets instead.
  logic walk_ahead;

  assign walk_ahead = ~(walk_active & (walk_sequence == issue_entry.sequence_id)) | ~node_room;
  assign gate_closed = issue_entry.packet_start
                     & (((planned_jobs == issue_entry.sequence_id) & ~(plan_stall & walk_ahead))
                        | release_behind);
  assign credit = issue_entry.packet_end ? read_credit_last : read_credit;

  // A read that is far enough ahead of the egress gives way to a word write
  // that it would meet on its pair in the next cycle: the writer's word, the
  // held word if the read now in the crossbar keeps it there, or a parked
  // word. A read of a cell that still has a word on its way waits with no
  // lead too, because the read would win the pair and return the old word.
  localparam int WAITING_WORDS = 4;

  logic [WAITING_WORDS-1:0]                waiting_valid;
  logic [WAITING_WORDS-1:0][CELL_BITS-1:0] waiting_cell;
  logic [WAITING_WORDS-1:0]                waiting_lead;
  logic [WAITING_WORDS-1:0]                pair_hit;
  logic [WAITING_WORDS-1:0]                cell_hit;
  logic                                    write_stays;
  logic                                    write_clash;

  assign write_stays = read_valid & (read_cell[10:8] == write_held_cell[10:8]);
  assign waiting_valid = {write_parked_valid, write_held_valid, write_valid};
  assign waiting_cell = {write_parked_cell, write_held_cell, write_cell};
  assign waiting_lead = {2'b11, write_stays, 1'b1};

  always_comb begin
    for (int k = 0; k < WAITING_WORDS; k++) begin
      logic [CELL_BITS-1:0] waiting;

      waiting = waiting_cell[k];
      pair_hit[k] = waiting_valid[k] & (waiting[10:8] == issue_entry.address[10:8]);
      cell_hit[k] = pair_hit[k] & (waiting[7:0] == issue_entry.address[7:0]);
    end
  end

  // A walk can wait a cycle while the ring holds 80 lanes, since its cell is
  // then still back before the egress needs it, or while it walks ahead of
  // the older lane, which is still walking
  assign walk_spare = read_ahead_head | ((walk_lane != older_lane) & lane_walking[older_lane]);

  // With both parked words on this pair, the read stops the writer only if
  // the port register's next word is on the pair too: the held word when the
  // read now in the crossbar keeps it there, else the writer's word. Only
  // then does a read without the lead give way to an urgent writer.
  logic read_on_pair;
  logic next_on_pair;

  assign read_on_pair = read_valid & (read_cell[10:8] == issue_entry.address[10:8]);
  assign next_on_pair = (pair_hit[0] & pair_hit[1]) | (read_on_pair & (pair_hit[0] | pair_hit[1]));
  assign write_clash = (|(pair_hit & waiting_lead) & (issue_entry.rewrite ? read_ahead_head : read_ahead))
                     | (|cell_hit) | (pair_hit[2] & pair_hit[3] & next_on_pair & write_urgent);
  assign issue = cell_ready[issue_lane] & credit & ~gate_closed & ~(issue_entry.rewrite & rewrite_full)
               & ~write_clash;
  assign head_pop = issue & issue_entry.rewrite;
  assign cell_pop[0] = issue & ~issue_lane;
  assign cell_pop[1] = issue & issue_lane;

  assign issue_lanes = 5'(issue_entry.lane_high) - 5'(issue_entry.lane_low) + 5'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_lane <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      if (issue && issue_entry.node_end) begin
        issue_lane <= ~issue_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_cell <= issue_entry.address;
    end
  end

  // Return path and egress
  logic node_returned;
  logic datagram_sent;
  logic pass_sent;

  fru_gather_align u_align (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .tag_push          (issue),
    .tag_lane_low      (issue_entry.lane_low),
    .tag_lanes         (issue_lanes),
    .tag_end_bytes     (issue_entry.end_bytes),
    .tag_node_end      (issue_entry.node_end),
    .tag_packet_end    (issue_entry.packet_end),
    .tag_rewrite       (issue_entry.rewrite),
    .tag_ipv6          (head_out[16]),
    .tag_length        (head_out[15:0]),
    .tag_user          (issue_entry.user),
    .read_credit       (read_credit),
    .read_credit_last  (read_credit_last),
    .rewrite_full      (rewrite_full),
    .read_ahead        (read_ahead),
    .read_ahead_head   (read_ahead_head),
    .read_data_valid   (read_data_valid),
    .read_data         (read_data),
    .node_returned     (node_returned),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .datagram_sent     (datagram_sent),
    .pass_sent         (pass_sent)
  );

  // Retire queue: frees in node order, each after its node's last cell is back
  retire_entry_t retire_head;
  logic          retire_ready;
  logic          retire_pop;
  logic [5:0]    returned;
  logic          retire_wait;
  logic [2:0]    retire_flags;
  logic          retire_context;
  logic          retire_run;
  logic          retire_read;

  assign {retire_context, retire_run, retire_read} = retire_flags;

  fru_gather_fifo #(
    .WIDTH     ($bits(retire_entry_t)),
    .DEPTH     (RETIRE_QUEUE),
    .FAST_BITS (3)
  ) u_retire (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (four_push),
    .push_data (four_retire),
    .pop       (retire_pop),
    .pop_data  (retire_head),
    .fast_data (retire_flags),
    .not_empty (retire_ready),
    .full      (retire_full),
    .count     ()
  );

  // Runs and context frees wait in a queue of their own. Releases can lag
  // far behind on the busy link memory, and in the retire queue they would
  // stall the planner and leave gaps in the egress.
  release_entry_t release_in;
  release_entry_t release_head;
  logic           release_push;
  logic           release_pending;
  logic           release_pop;
  logic           release_full;
  logic [5:0]     release_count;
  logic           output_busy;
  logic           context_pending;
  logic [CTX_BITS-1:0] context_next;

  assign retire_wait = retire_read & (returned == '0);
  assign retire_pop = retire_ready & ~retire_wait & ~release_full;
  assign release_push = retire_pop & (retire_run | retire_context);

  // Whether each read node's walk ended on its run's last cell, in node
  // order. Then the run's length is known here, and the free list can append
  // it without a walk of its own.
  logic reached_push;
  logic reached_in;
  logic reached_head;

  assign reached_push = issue & issue_entry.node_end;
  assign reached_in = issue_entry.address == issue_entry.run_last;

  fru_gather_fifo #(
    .WIDTH (1),
    .DEPTH (RETIRE_QUEUE)
  ) u_reached (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (reached_push),
    .push_data (reached_in),
    .pop       (retire_pop & retire_read),
    .pop_data  (reached_head),
    .fast_data (),
    .not_empty (),
    .full      (),
    .count     ()
  );

  always_comb begin
    release_in.release_run = retire_head.release_run;
    release_in.first_cell = retire_head.first_cell;
    release_in.last_cell = retire_head.last_cell;
    release_in.cells = (retire_read & reached_head) ? retire_head.run_cells : 8'd0;
    release_in.free_context = retire_head.free_context;
    release_in.context_id = retire_head.context_id;
  end

  fru_gather_fifo #(
    .WIDTH ($bits(release_entry_t)),
    .DEPTH   (RELEASE_QUEUE),
    .GATED   (1'b1),
    .ONE_HOT (1'b1)
  ) u_releases (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (release_push),
    .push_data (release_in),
    .pop       (release_pop),
    .pop_data  (release_head),
    .fast_data (),
    .not_empty (release_pending),
    .full      (release_full),
    .count     (release_count)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_behind <= 1'b0;
    end else begin
      release_behind <= release_count > 6'(RELEASE_START);
    end
  end

  assign output_busy = (release_valid & ~release_ready) | context_pending;
  assign release_pop = release_pending & ~output_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      returned <= '0;
      release_valid <= 1'b0;
      free_valid <= 1'b0;
      context_free_valid <= 1'b0;
      context_pending <= 1'b0;
    end else begin
      returned <= returned + 6'(node_returned) - 6'(retire_pop & retire_read);
      free_valid <= retire_pop & retire_head.free_node;
      context_free_valid <= 1'b0;
      if (release_pop) begin
        release_valid <= release_head.release_run;
        context_pending <= release_head.free_context;
      end else begin
        if (release_ready) begin
          release_valid <= 1'b0;
        end
        if (context_pending && !(release_valid && !release_ready)) begin
          context_pending <= 1'b0;
          context_free_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire_pop) begin
      free_descriptor <= retire_head.descriptor;
      free_level <= retire_head.level;
    end
    if (release_pop) begin
      release_first <= release_head.first_cell;
      release_last <= release_head.last_cell;
      release_cells <= release_head.cells;
      context_next <= release_head.context_id;
    end
    if (context_pending) begin
      context_free_id <= context_next;
    end
  end

  // Counters
  always_comb begin
    events = '0;
    events[COUNT_DATAGRAMS_OUT] = datagram_sent;
    events[COUNT_PASS_OUT] = pass_sent;
  end

endmodule
