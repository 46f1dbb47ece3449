// Gather engine against models of level 0 and the link memory, with the real
// crossbar. Datagrams, discards and pass-through packets are checked byte by
// byte, with every run, descriptor and context freed exactly once.
module gather_tb;
  import fru_pkg::*;

  // MODE 0: ideal ports and egress always ready, design-point fragments, gaps counted
  // MODE 1: random waits on every port and random egress back-pressure
  // MODE 2: overlaps, splits and short fragments, random waits
  // MODE 3: design-point fragments, egress always ready, level-0 port mostly
  //         taken by the insert engine, walks held back in half the cycles
  //         where the link memory may ask, gaps counted
  // MODE 4: as 3 with 100-byte fragments only (80 or 56 bytes of payload)
  // MODE 5: short jobs of every kind, prepared in batches and handed over
  //         back to back, ideal ports and egress always ready
  int SEED = 1;
  int JOBS = 300;
  int MODE = 1;

  localparam int CELLS = 1536;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // DUT ports
  logic                 gather_valid = 1'b0;
  gather_job_t          gather_job = '0;
  logic                 gather_ready;
  logic                 level0_read_valid;
  logic [DESC_BITS-1:0] level0_read_descriptor;
  logic                 level0_read_ready = 1'b0;
  logic                 level0_result_valid = 1'b0;
  level0_node_t         level0_result = '0;
  logic                 walk_valid;
  logic [CELL_BITS-1:0] walk_cell;
  logic                 walk_ready = 1'b0;
  logic                 walk_result_valid = 1'b0;
  logic [CELL_BITS-1:0] walk_result_next = '0;
  logic                 read_valid;
  logic [CELL_BITS-1:0] read_cell;
  logic                 read_data_valid;
  logic [511:0]         read_data;
  logic                 release_valid;
  logic [CELL_BITS-1:0] release_first;
  logic [CELL_BITS-1:0] release_last;
  logic [7:0]           release_cells;
  logic                 release_ready = 1'b0;
  logic                 free_valid;
  logic [DESC_BITS-1:0] free_descriptor;
  logic [1:0]           free_level;
  logic                 context_free_valid;
  logic [CTX_BITS-1:0]  context_free_id;
  logic [255:0]         m_axis_tdata;
  logic [31:0]          m_axis_tkeep;
  logic [1:0]           m_axis_tuser;
  logic                 m_axis_tlast;
  logic                 m_axis_tvalid;
  logic                 m_axis_tready = 1'b0;
  logic [COUNTERS-1:0]  events;

  logic                 write_valid = 1'b0;
  logic [CELL_BITS-1:0] write_cell = '0;
  logic                 write_word = 1'b0;
  logic [255:0]         write_data = '0;
  logic                 write_ready;
  logic                 write_held_valid;
  logic [CELL_BITS-1:0] write_held_cell;
  logic [1:0]           write_parked_valid;
  logic [1:0][CELL_BITS-1:0] write_parked_cell;
  logic                 write_urgent = 1'b0;
  logic                 node_cut_valid = 1'b0;
  logic [DESC_BITS-1:0] node_cut_descriptor = '0;
  logic                 node_cut = 1'b0;

  fru_gather_engine dut (.*);

  fru_crossbar u_crossbar (
    .clk             (clk),
    .reset_n         (reset_n),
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

  int cycle = 0;
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Memories that other units own
  level0_node_t         level0 [DESCRIPTORS];
  logic [CELL_BITS-1:0] link [2048];
  byte unsigned         store [CELLS][64];

  // Pools
  int  cell_pool [$];
  int  descriptor_pool [$];
  int  context_pool [$];
  bit  cell_busy [CELLS];
  bit  descriptor_busy [DESCRIPTORS];
  int  descriptor_level [DESCRIPTORS];
  bit  context_busy [256];

  // Runs that the gather must release, keyed by first cell
  int  run_last [CELLS];
  int  run_cells [CELLS][$];
  int  counted_releases;
  bit  run_open [CELLS];
  int  last_read [CELLS];

  // Expected packets, in job order
  typedef struct {
    byte unsigned bytes [$];
    logic [1:0]   user;
  } packet_t;

  packet_t expected [$];
  int      packets_seen = 0;
  int      gaps = 0;
  int      beats = 0;
  int      open_runs = 0;
  int      open_descriptors = 0;
  int      open_contexts = 0;

  // Readiness of the neighbours
  int level0_ready_percent;
  int walk_ready_percent;
  int release_ready_percent;
  int egress_ready_percent;
  int extra_latency_percent;

  // Level-0 port model: results in order, 2 cycles or more after the request
  typedef struct {
    int           due;
    level0_node_t node;
  } level0_reply_t;

  level0_reply_t level0_replies [$];
  int            level0_last_due = 0;

  typedef struct {
    int                   due;
    logic [CELL_BITS-1:0] next;
  } walk_reply_t;

  walk_reply_t walk_replies [$];
  int          walk_last_due = 0;

  always @(posedge clk) begin
    if (reset_n) begin
      if (level0_read_valid && level0_read_ready) begin
        automatic level0_reply_t reply;
        automatic int due = cycle + 2 + (chance(extra_latency_percent) ? $urandom_range(3) : 0);
        if (!descriptor_busy[level0_read_descriptor]) begin
          fail($sformatf("level-0 read of free descriptor %0d", level0_read_descriptor));
        end
        if (due <= level0_last_due) due = level0_last_due + 1;
        level0_last_due = due;
        reply.due = due;
        reply.node = level0[level0_read_descriptor];
        level0_replies.push_back(reply);
      end
      // Every walk offered is taken, whatever walk_ready says
      if (walk_valid) begin
        automatic walk_reply_t reply;
        automatic int due = cycle + 2 + (chance(extra_latency_percent) ? $urandom_range(3) : 0);
        if (walk_cell >= CELLS || !cell_busy[walk_cell]) begin
          fail($sformatf("walk of free cell %0d", walk_cell));
        end
        if (due <= walk_last_due) due = walk_last_due + 1;
        walk_last_due = due;
        reply.due = due;
        reply.next = link[walk_cell];
        walk_replies.push_back(reply);
      end

      level0_result_valid <= 1'b0;
      if (level0_replies.size() != 0 && level0_replies[0].due == cycle + 1) begin
        level0_result_valid <= 1'b1;
        level0_result <= level0_replies[0].node;
        void'(level0_replies.pop_front());
      end
      walk_result_valid <= 1'b0;
      if (walk_replies.size() != 0 && walk_replies[0].due == cycle + 1) begin
        walk_result_valid <= 1'b1;
        walk_result_next <= walk_replies[0].next;
        void'(walk_replies.pop_front());
      end

      level0_read_ready <= chance(level0_ready_percent);
      // As in the free list, walk_ready is low at most one cycle in a row
      // unless a walk was taken in that cycle
      walk_ready <= chance(walk_ready_percent) || (!walk_ready && !walk_valid);
      release_ready <= chance(release_ready_percent);
      m_axis_tready <= chance(egress_ready_percent);
      write_urgent <= chance(25);
    end
  end

  // Handshake rules on the request ports
  logic                 level0_held = 1'b0;
  logic [DESC_BITS-1:0] level0_held_descriptor;
  logic                 egress_held = 1'b0;
  logic [255:0]         egress_held_data;
  logic [31:0]          egress_held_keep;
  logic                 egress_held_last;
  logic [1:0]           egress_held_user;

  always @(posedge clk) begin
    if (reset_n) begin
      if (level0_held && (!level0_read_valid || level0_read_descriptor != level0_held_descriptor)) begin
        fail("level-0 request changed before it was taken");
      end
      if (egress_held && (!m_axis_tvalid || m_axis_tdata != egress_held_data ||
                          m_axis_tkeep != egress_held_keep || m_axis_tlast != egress_held_last ||
                          m_axis_tuser != egress_held_user)) begin
        fail("egress changed while tready was low");
      end
      level0_held <= level0_read_valid & ~level0_read_ready;
      level0_held_descriptor <= level0_read_descriptor;
      egress_held <= m_axis_tvalid & ~m_axis_tready;
      egress_held_data <= m_axis_tdata;
      egress_held_keep <= m_axis_tkeep;
      egress_held_last <= m_axis_tlast;
      egress_held_user <= m_axis_tuser;
    end
  end

  // Egress monitor
  byte unsigned received [$];
  logic [1:0]   received_user;
  bit           in_packet = 1'b0;

  // A read gives way whatever its lead while write_urgent is high, both
  // parked words are on its pair and the port register's next word is on it
  // too (the held word and the writer's word both on it, or the read in the
  // crossbar on it and one of them). The idle cycles that this leaves are
  // allowed (in the block it happens only under floods of short fragments),
  // so a gap up to 12 cycles after such a cycle is counted apart.
  int urgent_cycle = -100;
  int urgent_gaps = 0;

  always @(posedge clk) begin
    automatic logic [2:0] pair = write_parked_cell[0][10:8];
    automatic logic held_on = write_held_valid && write_held_cell[10:8] == pair;
    automatic logic writer_on = write_valid && write_cell[10:8] == pair;
    automatic logic read_on = read_valid && read_cell[10:8] == pair;
    if (write_urgent && write_parked_valid == 2'b11 && write_parked_cell[1][10:8] == pair
        && ((held_on && writer_on) || (read_on && (held_on || writer_on)))) begin
      urgent_cycle <= cycle;
    end
  end

  always @(posedge clk) begin
    if (reset_n) begin
      if (in_packet && !m_axis_tvalid && m_axis_tready && cycle - urgent_cycle <= 12) begin
        urgent_gaps++;
      end else if (in_packet && !m_axis_tvalid && m_axis_tready) begin
        gaps++;
        if ($test$plusargs("gaps")) begin
          $display("gap at cycle %0d in packet %0d after %0d bytes", cycle, packets_seen + 1,
                   received.size());
        end
      end
      if (m_axis_tvalid && m_axis_tready) begin
        beats++;
        if (!in_packet) received_user = m_axis_tuser;
        if (m_axis_tuser != received_user) fail("tuser changed in_packet a packet");
        if (!m_axis_tlast && m_axis_tkeep != '1) fail("partial beat before the last");
        for (int lane = 0; lane < 32; lane++) begin
          if (m_axis_tkeep[lane]) begin
            received.push_back(m_axis_tdata[8*lane +: 8]);
          end
          if (lane > 0 && m_axis_tkeep[lane] && !m_axis_tkeep[lane - 1]) begin
            fail("tkeep not contiguous");
          end
        end
        in_packet = !m_axis_tlast;
        if (m_axis_tlast) begin
          check_packet();
        end
      end
    end
  end

  task automatic check_packet();
    packet_t want;
    if (expected.size() == 0) begin
      fail("packet out with none expected");
      received.delete();
      return;
    end
    want = expected.pop_front();
    packets_seen++;
    if (want.user != received_user) begin
      fail($sformatf("packet %0d: tuser %b, expected %b", packets_seen, received_user, want.user));
    end
    if (want.bytes.size() != received.size()) begin
      automatic int same = 0;
      while (same < received.size() && same < want.bytes.size() && received[same] == want.bytes[same]) same++;
      fail($sformatf("packet %0d (user %b): %0d bytes, expected %0d, first %0d agree", packets_seen,
                     want.user, received.size(), want.bytes.size(), same));
    end else begin
      for (int i = 0; i < received.size(); i++) begin
        if (received[i] != want.bytes[i]) begin
          fail($sformatf("packet %0d: byte %0d is %02x, expected %02x", packets_seen, i,
                         received[i], want.bytes[i]));
          break;
        end
      end
    end
    received.delete();
  endtask

  // Reads, releases and frees
  always @(posedge clk) begin
    if (reset_n) begin
      if (read_valid) begin
        if (read_cell >= CELLS || !cell_busy[read_cell]) begin
          fail($sformatf("read of free cell %0d", read_cell));
        end else begin
          last_read[read_cell] = cycle;
        end
      end
      if (release_valid && release_ready) begin
        automatic int first = release_first;
        if (first >= CELLS || !run_open[first] || run_last[first] != release_last) begin
          fail($sformatf("release of unknown run %0d..%0d", release_first, release_last));
        end else if (release_cells != 0 && int'(release_cells) != run_cells[first].size()) begin
          fail($sformatf("release of run %0d..%0d counted as %0d cells, not %0d", release_first, release_last,
                         release_cells, run_cells[first].size()));
        end else begin
          if (release_cells != 0) begin
            counted_releases++;
          end
          foreach (run_cells[first][i]) begin
            automatic int c = run_cells[first][i];
            if (cycle - last_read[c] <= GATHER_LATENCY) begin
              fail($sformatf("cell %0d released %0d cycles after its read", c, cycle - last_read[c]));
            end
            cell_busy[c] = 1'b0;
            cell_pool.push_back(c);
          end
          run_open[first] = 1'b0;
          run_cells[first].delete();
          open_runs--;
        end
      end
      if (free_valid) begin
        if (!descriptor_busy[free_descriptor]) begin
          fail($sformatf("free of free descriptor %0d", free_descriptor));
        end else if (descriptor_level[free_descriptor] != free_level) begin
          fail($sformatf("descriptor %0d freed at level %0d, expected %0d", free_descriptor,
                         free_level, descriptor_level[free_descriptor]));
        end
        descriptor_busy[free_descriptor] = 1'b0;
        descriptor_pool.push_back(free_descriptor);
        open_descriptors--;
      end
      if (context_free_valid) begin
        if (!context_busy[context_free_id]) begin
          fail($sformatf("free of free context %0d", context_free_id));
        end
        context_busy[context_free_id] = 1'b0;
        context_pool.push_back(context_free_id);
        open_contexts--;
      end
    end
    cycle++;
  end

  // Crossbar writes
  task automatic write_cells(int cells [$]);
    foreach (cells[i]) begin
      for (int word = 0; word < 2; word++) begin
        logic [255:0] data;
        for (int b = 0; b < 32; b++) begin
          data[8*b +: 8] = store[cells[i]][32 * word + b];
        end
        @(negedge clk);
        write_valid = 1'b1;
        write_cell = CELL_BITS'(cells[i]);
        write_word = word[0];
        write_data = data;
        while (1) begin
          @(posedge clk);
          if (write_ready) break;
        end
      end
    end
    @(negedge clk);
    write_valid = 1'b0;
  endtask

  task automatic take_cells(int count, ref int cells [$]);
    cells.delete();
    while (cell_pool.size() < count) @(posedge clk);
    cell_pool.shuffle();
    for (int i = 0; i < count; i++) begin
      automatic int c = cell_pool.pop_front();
      cell_busy[c] = 1'b1;
      cells.push_back(c);
    end
    for (int i = 0; i + 1 < count; i++) begin
      link[cells[i]] = CELL_BITS'(cells[i + 1]);
    end
    link[cells[count - 1]] = CELL_BITS'($urandom_range(2047));
  endtask

  task automatic open_run(int cells [$], int first, int last);
    int i = 0;
    while (cells[i] != first) i++;
    run_open[first] = 1'b1;
    run_last[first] = last;
    run_cells[first].delete();
    while (1) begin
      run_cells[first].push_back(cells[i]);
      if (cells[i] == last) break;
      i++;
    end
    open_runs++;
  endtask

  task automatic take_descriptor(output int d);
    while (descriptor_pool.size() == 0) @(posedge clk);
    descriptor_pool.shuffle();
    d = descriptor_pool.pop_front();
    descriptor_busy[d] = 1'b1;
    descriptor_level[d] = $urandom_range(3);
    open_descriptors++;
  endtask

  task automatic take_context(output int id);
    while (context_pool.size() == 0) @(posedge clk);
    context_pool.shuffle();
    id = context_pool.pop_front();
    context_busy[id] = 1'b1;
    open_contexts++;
  endtask

  // Jobs held back while a batch is prepared
  localparam int BATCH = 16;

  bit          hold_jobs = 1'b0;
  gather_job_t held_jobs [$];

  task automatic submit(gather_job_t job);
    if (hold_jobs) begin
      held_jobs.push_back(job);
      return;
    end
    @(negedge clk);
    gather_valid = 1'b1;
    gather_job = job;
    while (1) begin
      @(posedge clk);
      if (gather_ready) break;
    end
    @(negedge clk);
    gather_valid = 1'b0;
  endtask

  task automatic release_jobs();
    hold_jobs = 1'b0;
    while (held_jobs.size() != 0) submit(held_jobs.pop_front());
  endtask

  // One fragment of a datagram as the insert engine would have linked it
  typedef struct {
    int start;
    int finish;
    int first_cell;
    int last_cell;
    int header_units;
    int prefix;
    int descriptor;
    bit cut;
    byte unsigned stored [$];
  } node_t;

  function automatic int payload_size(bit last, bit ipv6);
    int size;
    case (MODE)
      4: size = ipv6 ? 56 : 80;
      5: size = 8 * $urandom_range(1, 24);
      0, 3: size = 8 * $urandom_range(10, 185);
      1: size = chance(20) ? 8 * $urandom_range(5, 40) : 8 * $urandom_range(5, 185);
      default: size = 8 * $urandom_range(1, 40);
    endcase
    if (last && chance(50)) size = size - $urandom_range(7);
    return size;
  endfunction

  function automatic void ipv4_checksum(ref byte unsigned header [$], input int length);
    int sum = 0;
    header[10] = 0;
    header[11] = 0;
    for (int i = 0; i < length; i += 2) begin
      sum += {header[i], header[i + 1]};
    end
    while (sum > 16'hFFFF) sum = (sum & 16'hFFFF) + (sum >> 16);
    sum = ~sum & 16'hFFFF;
    header[10] = sum[15:8];
    header[11] = sum[7:0];
  endfunction

  // Datagram: fragments laid out in offset order with their cells
  task automatic make_datagram(gather_kind_t kind, bit ipv6, bit tricky);
    node_t        nodes [$];
    byte unsigned header [$];
    byte unsigned payload [$];
    int           header_bytes;
    int           header_units;
    int           total = 0;
    int           count;
    int           context_id;
    gather_job_t  job;
    packet_t      packet;

    // Header of the offset-0 fragment
    if (ipv6) begin
      header_units = $urandom_range(4, (MODE == 0 || MODE == 3 || MODE == 4) ? 6 : 15);
      header_bytes = 8 * (header_units + 1);
    end else begin
      header_units = $urandom_range(5, 15);
      header_bytes = 4 * header_units;
    end
    for (int i = 0; i < header_bytes; i++) header.push_back(8'($urandom));
    if (ipv6) begin
      header[0] = 8'h60;
    end else begin
      header[0] = {4'h4, 4'(header_units)};
      header[6] = header[6] | 8'h20;
      ipv4_checksum(header, header_bytes);
    end

    // Fragments end to end, then the tricky cases on top
    count = $urandom_range(1, (MODE == 0 || MODE == 3 || MODE == 4) ? 24 : MODE == 5 ? 6 : 12);
    if (MODE == 1 && chance(10)) count = $urandom_range(30, 64);
    for (int i = 0; i < count; i++) begin
      node_t node;
      automatic int size = payload_size(i == count - 1, ipv6);
      node.start = total;
      node.finish = total + size;
      node.header_units = 0;
      node.prefix = 0;
      total += size;
      nodes.push_back(node);
    end
    for (int i = 0; i < total; i++) payload.push_back(8'($urandom));

    // Stored bytes: each fragment holds its own copy of its range
    foreach (nodes[i]) begin
      for (int x = nodes[i].start; x < nodes[i].finish; x++) nodes[i].stored.push_back(payload[x]);
    end

    if (tricky && !ipv6 && kind == GATHER_COMPLETE) begin
      // Head trim: a later fragment reaching back over its predecessor, with its own bytes there
      foreach (nodes[i]) begin
        if (i > 0 && chance(30) && nodes[i].start - nodes[i - 1].start >= 16) begin
          automatic int back = 8 * $urandom_range(1, (nodes[i].start - nodes[i - 1].start) / 8 - 1);
          for (int k = 0; k < back; k++) nodes[i].stored.push_front(8'($urandom));
          nodes[i].start -= back;
        end
      end
      // A second offset-0 fragment, longer than the first, with its own header
      if (chance(20) && count > 1) begin
        node_t dup;
        dup.start = 0;
        dup.finish = nodes[1].finish;
        dup.header_units = header_units;
        dup.prefix = header_bytes;
        for (int k = 0; k < header_bytes; k++) dup.stored.push_back(8'($urandom));
        for (int x = 0; x < dup.finish; x++) dup.stored.push_back(x < nodes[0].finish ? 8'($urandom) : payload[x]);
        nodes.insert(1, dup);
      end
    end

    // The head keeps the header in front of its payload
    nodes[0].header_units = header_units;
    nodes[0].prefix = header_bytes;
    for (int k = header_bytes - 1; k >= 0; k--) nodes[0].stored.push_front(header[k]);

    take_context(context_id);

    // Cells and descriptors. A split fragment keeps one run for two pieces,
    // with an earlier fragment of its own cells between them.
    begin
      int run [$];
      int i = 0;
      while (i < nodes.size()) begin
        automatic int d;
        automatic int cells_needed = (nodes[i].stored.size() + 63) / 64;
        automatic int span = nodes[i].finish - nodes[i].start;
        automatic bit split = tricky && !ipv6 && kind == GATHER_COMPLETE && i > 0 &&
                              nodes[i].prefix == 0 && span >= 24 && chance(30);
        take_descriptor(d);
        nodes[i].descriptor = d;
        take_cells(cells_needed, run);
        foreach (nodes[i].stored[k]) store[run[k / 64]][k % 64] = nodes[i].stored[k];
        for (int k = nodes[i].stored.size(); k < 64 * cells_needed; k++) store[run[k / 64]][k % 64] = 8'($urandom);
        write_cells(run);
        nodes[i].first_cell = run[0];
        nodes[i].last_cell = run[run.size() - 1];
        if (split) begin
          node_t inner;
          node_t piece;
          automatic int cut = 8 * $urandom_range(1, span / 8 - 2);
          automatic int resume = cut + 8 * $urandom_range(1, (span - cut) / 8 - 1);
          automatic int index = resume / 64;
          automatic int inner_cells;
          automatic int inner_run [$];
          automatic int d2;
          automatic int d3;

          // Earlier fragment between the pieces
          take_descriptor(d2);
          inner.start = nodes[i].start + cut;
          inner.finish = nodes[i].start + resume;
          inner.header_units = 0;
          inner.prefix = 0;
          inner.descriptor = d2;
          for (int x = inner.start; x < inner.finish; x++) inner.stored.push_back(8'($urandom));
          inner_cells = (inner.stored.size() + 63) / 64;
          take_cells(inner_cells, inner_run);
          foreach (inner.stored[k]) store[inner_run[k / 64]][k % 64] = inner.stored[k];
          write_cells(inner_run);
          inner.first_cell = inner_run[0];
          inner.last_cell = inner_run[inner_run.size() - 1];
          open_run(inner_run, inner.first_cell, inner.last_cell);

          // Second piece from a word in_packet the run; the first keeps the cells before it
          take_descriptor(d3);
          piece.start = nodes[i].start + resume;
          piece.finish = nodes[i].finish;
          piece.first_cell = run[index];
          piece.last_cell = nodes[i].last_cell;
          piece.header_units = (resume % 64) / 4;
          piece.prefix = 4 * piece.header_units;
          piece.descriptor = d3;
          for (int k = 64 * index; k < nodes[i].stored.size(); k++) piece.stored.push_back(nodes[i].stored[k]);
          nodes[i].finish = nodes[i].start + cut;
          nodes[i].last_cell = index == 0 ? CELL_NONE : run[index - 1];
          nodes[i].cut = 1'b1;
          if (nodes[i].last_cell != CELL_NONE) open_run(run, nodes[i].first_cell, nodes[i].last_cell);
          open_run(run, piece.first_cell, piece.last_cell);
          nodes.insert(i + 1, inner);
          nodes.insert(i + 2, piece);
          i += 3;
        end else begin
          open_run(run, nodes[i].first_cell, nodes[i].last_cell);
          i++;
        end
      end
    end

    // Each node's cut flag as the insert engine sets it when linking. Only
    // the piece in front of a split ends before its run's last cell.
    foreach (nodes[i]) begin
      @(negedge clk);
      node_cut_valid = 1'b1;
      node_cut_descriptor = DESC_BITS'(nodes[i].descriptor);
      node_cut = nodes[i].cut;
    end
    @(negedge clk);
    node_cut_valid = 1'b0;

    // Level-0 list
    foreach (nodes[i]) begin
      level0_node_t node;
      node.next_valid = i + 1 < nodes.size();
      node.next = node.next_valid ? DESC_BITS'(nodes[i + 1].descriptor) : DESC_BITS'($urandom);
      node.start8 = OFF8_BITS'(nodes[i].start / 8);
      node.end8 = OFF8_BITS'((nodes[i].finish + 7) / 8);
      node.first_cell = CELL_BITS'(nodes[i].first_cell);
      node.last_cell = CELL_BITS'(nodes[i].last_cell);
      node.header_units = 4'(nodes[i].header_units);
      node.level = 2'(descriptor_level[nodes[i].descriptor]);
      level0[nodes[i].descriptor] = node;
    end

    // Expected output by the rule of the specification
    if (kind == GATHER_COMPLETE) begin
      automatic int position = 0;
      automatic int length;
      foreach (header[k]) packet.bytes.push_back(header[k]);
      if (ipv6) begin
        length = header_bytes - 40 + total;
        packet.bytes[4] = length[15:8];
        packet.bytes[5] = length[7:0];
      end else begin
        length = header_bytes + total;
        packet.bytes[2] = length[15:8];
        packet.bytes[3] = length[7:0];
        packet.bytes[6] = packet.bytes[6] & 8'hC0;
        packet.bytes[7] = 0;
        ipv4_checksum(packet.bytes, header_bytes);
      end
      foreach (nodes[i]) begin
        automatic int low = position > nodes[i].start ? position : nodes[i].start;
        automatic int high = 8 * ((nodes[i].finish + 7) / 8);
        if (high > total) high = total;
        for (int x = low; x < high; x++) begin
          packet.bytes.push_back(nodes[i].stored[nodes[i].prefix + x - nodes[i].start]);
        end
        if (high > position) position = high;
      end
      packet.user = 2'b00;
      expected.push_back(packet);
    end

    job = '0;
    job.kind = kind;
    job.context_id = CTX_BITS'(context_id);
    job.ipv6 = ipv6;
    job.head_valid = 1'b1;
    job.head = DESC_BITS'(nodes[0].descriptor);
    job.total_bytes = 16'(total);
    submit(job);
  endtask

  task automatic make_pass();
    int          size = MODE == 5 || chance(30) ? $urandom_range(1, 200) : $urandom_range(40, 9600);
    int          cells_needed = (size + 63) / 64;
    int          run [$];
    gather_job_t job;
    packet_t     packet;
    take_cells(cells_needed, run);
    for (int b = 0; b < 64 * cells_needed; b++) store[run[b / 64]][b % 64] = 8'($urandom);
    write_cells(run);
    for (int b = 0; b < size; b++) packet.bytes.push_back(store[run[b / 64]][b % 64]);
    packet.user = chance(50) ? 2'b01 : 2'b11;
    expected.push_back(packet);
    open_run(run, run[0], run[run.size() - 1]);
    job = '0;
    job.kind = GATHER_PASS;
    job.first_cell = CELL_BITS'(run[0]);
    job.last_cell = CELL_BITS'(run[run.size() - 1]);
    job.stored_bytes = 16'(size);
    job.user = packet.user;
    submit(job);
  endtask

  task automatic make_empty_discard();
    int          context_id;
    gather_job_t job;
    take_context(context_id);
    job = '0;
    job.kind = GATHER_DISCARD;
    job.context_id = CTX_BITS'(context_id);
    job.head_valid = 1'b0;
    submit(job);
  endtask

  // Watchdog: a run that stops moving fails instead of hanging
  localparam int STALL_LIMIT = 20000;

  int last_progress = 0;

  always @(posedge clk) begin
    if ((m_axis_tvalid && m_axis_tready) || (release_valid && release_ready) || free_valid
        || context_free_valid || (gather_valid && gather_ready) || level0_result_valid) begin
      last_progress = cycle;
    end
    if (reset_n && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: %0d packets, %0d runs, %0d descriptors, %0d contexts open",
                     STALL_LIMIT, expected.size(), open_runs, open_descriptors, open_contexts));
      report();
    end
  end

  task automatic report();
    $display("mode %0d seed %0d: %0d jobs, %0d packets, %0d beats in %0d cycles, %0d gaps (%0d after urgent writes), %0d runs counted",
             MODE, SEED, JOBS, packets_seen, beats, cycle, gaps, urgent_gaps, counted_releases);
    $display("gather mode %0d seed %0d: %0d passed, %0d failed", MODE, SEED,
             errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  endtask

  int passes = 0;

  always @(posedge clk) begin
    if (events[COUNT_PASS_OUT]) begin
      passes++;
    end
  end

  int datagrams_counted = 0;

  always @(posedge clk) begin
    if (events[COUNT_DATAGRAMS_OUT]) begin
      datagrams_counted++;
    end
  end

  initial begin
    int datagrams = 0;
    int pass_jobs = 0;
    void'($value$plusargs("SEED=%d", SEED));
    void'($value$plusargs("JOBS=%d", JOBS));
    void'($value$plusargs("MODE=%d", MODE));
    void'($urandom(SEED));
    for (int c = 0; c < CELLS; c++) cell_pool.push_back(c);
    for (int d = 0; d < DESCRIPTORS; d++) descriptor_pool.push_back(d);
    for (int c = 0; c < 256; c++) context_pool.push_back(c);
    for (int c = 0; c < CELLS; c++) last_read[c] = -100;

    if (MODE == 3 || MODE == 4) begin
      level0_ready_percent = 30;
      walk_ready_percent = 50;
      release_ready_percent = 50;
      egress_ready_percent = 100;
      extra_latency_percent = 0;
    end else if (MODE == 0 || MODE == 5) begin
      level0_ready_percent = 100;
      walk_ready_percent = 100;
      release_ready_percent = 100;
      egress_ready_percent = 100;
      extra_latency_percent = 0;
    end else begin
      level0_ready_percent = 60;
      walk_ready_percent = 85;
      release_ready_percent = 70;
      egress_ready_percent = 75;
      extra_latency_percent = 20;
    end

    repeat (5) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;

    for (int j = 0; j < JOBS; j++) begin
      automatic int pick = $urandom_range(99);
      if (MODE == 5 && j % BATCH == 0) begin
        release_jobs();
        hold_jobs = 1'b1;
      end
      if (MODE == 0 || MODE == 3 || MODE == 4) begin
        make_datagram(GATHER_COMPLETE, chance(40), 1'b0);
        datagrams++;
      end else if (pick < 55) begin
        make_datagram(GATHER_COMPLETE, chance(40), MODE == 2);
        datagrams++;
      end else if (pick < 70) begin
        make_datagram(GATHER_DISCARD, chance(40), MODE == 2);
      end else if (pick < 95) begin
        make_pass();
        pass_jobs++;
      end else begin
        make_empty_discard();
      end
    end

    release_jobs();

    // Drain
    for (int wait_cycles = 0; wait_cycles < 200000; wait_cycles++) begin
      @(posedge clk);
      if (expected.size() == 0 && open_runs == 0 && open_descriptors == 0 && open_contexts == 0) break;
    end
    repeat (20) @(posedge clk);

    if (expected.size() != 0) fail($sformatf("%0d packets never came out", expected.size()));
    if (open_runs != 0) fail($sformatf("%0d runs never released", open_runs));
    if (open_descriptors != 0) fail($sformatf("%0d descriptors never freed", open_descriptors));
    if (open_contexts != 0) fail($sformatf("%0d contexts never freed", open_contexts));
    if (datagrams_counted != datagrams) fail($sformatf("DATAGRAMS_OUT %0d, expected %0d", datagrams_counted, datagrams));
    if (passes != pass_jobs) fail($sformatf("PASS_OUT %0d, expected %0d", passes, pass_jobs));
    if ((MODE == 0 || MODE == 3 || MODE == 4) && gaps != 0) fail($sformatf("%0d idle cycles inside datagrams", gaps));

    report();
  end

endmodule
