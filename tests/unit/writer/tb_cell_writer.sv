// Cell writer against a byte-level model: header strips, the IPv6 Fragment
// header removal, pass-through, drops, cell runs, jobs and counters
module tb_cell_writer;
  import fru_pkg::*;

  logic                 clk = 1'b0;
  logic                 reset_n = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 beat_valid = 1'b0;
  logic [255:0]         beat_data = '0;
  logic [31:0]          beat_keep = '0;
  logic                 beat_last = 1'b0;
  logic                 beat_user = 1'b0;
  logic                 verdict_valid = 1'b0;
  verdict_t             verdict = '0;
  logic                 verdict_room;
  logic                 pop_valid;
  logic [1:0]           pop_source;
  logic                 pop_ready = 1'b0;
  logic [CELL_BITS-1:0] pop_cell = '0;
  logic                 cell_return_valid;
  logic [1:0]           cell_return_source;
  logic [7:0]           cell_return_cells;
  logic [2:0]           cells_spare = 3'b111;
  logic                 cell_extra_valid;
  logic [1:0]           cell_extra_source;
  logic                 write_valid;
  logic [CELL_BITS-1:0] write_cell;
  logic                 write_word;
  logic [255:0]         write_data;
  logic                 write_ready = 1'b1;
  logic                 write_urgent;
  logic                 job_valid;
  insert_job_t          job;
  logic [COUNTERS-1:0]  events;

  fru_cell_writer dut (.*);

  always #1 clk = ~clk;

  // One packet as the model sees it
  typedef struct {
    int        length;
    bit        user;
    verdict_t  verdict;
    bit        store;
    int        expect_kind;
    int        expect_drop;
    int        expect_counter;
    int        stored [$];
    int        bytes [$];
    int        first_cycle;
    bit        may_overflow;
    int        extra;
  } packet_t;

  packet_t packets [$];
  int      errors = 0;
  int      cycle = 0;
  int      event_count [COUNTERS];
  int      expect_count [COUNTERS];

  // Traffic
  int      beat_packet [$];
  int      beat_index [$];
  int      verdict_due [$];
  int      verdict_packet [$];
  int      last_due = 0;

  // Pops and returns in order. A run is the cells that its job names, and
  // the reserved cells it leaves must come back in one return.
  int      pop_log_cell [$];
  int      pop_log_source [$];
  int      return_log_source [$];
  int      return_log_cells [$];
  int      run_cells [int][$];
  int      next_cell = 0;
  int      extra_log_source [$];


  // Written words and jobs
  logic [255:0] memory [int];
  int      writes_to [int];
  insert_job_t jobs [$];
  int      job_packet [$];
  int      stored_packet [$];
  int      overflows = 0;
  int      job_due [$];
  int      checked_jobs = 0;
  int      packet_next = 0;

  // Knobs
  int      pop_rate = 90;
  int      write_rate = 90;
  int      gap_rate = 0;
  int      verdict_spread = 12;
  int      burst_rate = 0;
  int      stall_left = 0;
  int      verdict_gap = 1;
  int      packet_spacing = 0;
  int      last_start = -1000;
  int      hold_start = -1;
  int      hold_cycles = 0;

  // A verdict goes out only if verdict_room was high two cycles before, as
  // the lookup sends it
  bit      room_before = 1'b0;
  bit      room_two_before = 1'b0;
  int      room_low_cycles = 0;

  task automatic fail(string what);
    errors++;
    if (errors < 15) $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  function automatic int cells_for(int bytes);
    return (bytes + 63) / 64;
  endfunction

  // Build a packet and its expected outcome
  task automatic add_packet(int kind, bit ipv6, int offset8, int header, int payload, int pad,
                            int cut, bit user, int cells_adjust, int drop, bit may_overflow = 1'b0);
    packet_t p;
    int stated;
    int split;
    int next_header_at;
    stated = header + payload;
    p.length = stated + pad - cut;
    if (p.length < 1) p.length = 1;
    for (int i = 0; i < p.length; i++) p.bytes.push_back($urandom_range(255));
    p.user = user;
    p.may_overflow = may_overflow;
    p.verdict = '0;
    p.verdict.kind = verdict_kind_t'(kind);
    p.verdict.drop = drop_reason_t'(drop);
    p.verdict.context_id = CTX_BITS'($urandom);
    p.verdict.descriptor = DESC_BITS'($urandom);
    p.verdict.source = 2'($urandom_range(2));
    p.verdict.fragment.ipv6 = ipv6;
    p.verdict.fragment.offset8 = OFF8_BITS'(offset8);
    p.verdict.fragment.more = 1'($urandom);
    p.verdict.fragment.header_bytes = 8'(header);
    p.verdict.fragment.payload_bytes = 16'(payload);
    split = ipv6 ? header - 8 : 0;
    next_header_at = ipv6 ? (split > 40 ? 8 * $urandom_range(0, split / 8 - 1) : 6) : 0;
    p.verdict.fragment.frag_header_at = 7'(split);
    p.verdict.fragment.frag_next_header = 8'($urandom);
    p.verdict.fragment.next_header_at = 7'(next_header_at);

    // Stored bytes
    p.store = kind != VERDICT_DROP;
    if (kind == VERDICT_INSERT && offset8 != 0) begin
      for (int i = header; i < stated && i < p.length; i++) p.stored.push_back(p.bytes[i]);
    end else if (kind == VERDICT_INSERT && ipv6) begin
      for (int i = 0; i < stated && i < p.length; i++) begin
        if (i >= split && i < split + 8) continue;
        p.stored.push_back(i == next_header_at ? int'(p.verdict.fragment.frag_next_header) : p.bytes[i]);
      end
    end else if (kind == VERDICT_INSERT) begin
      for (int i = 0; i < stated && i < p.length; i++) p.stored.push_back(p.bytes[i]);
    end else begin
      foreach (p.bytes[i]) p.stored.push_back(p.bytes[i]);
    end
    if (kind == VERDICT_INSERT) begin
      p.verdict.cells = 8'(cells_for(offset8 != 0 ? payload : (ipv6 ? stated - 8 : stated)) + cells_adjust);
    end else if (kind == VERDICT_DROP) begin
      p.verdict.cells = 8'd0;
    end else begin
      p.verdict.cells = 8'(cells_for(stated) + cells_adjust);
    end

    // Padding past a pass-through packet's reserved cells takes more cells
    // from the same source while it has spare ones
    p.extra = 0;
    if (kind != VERDICT_INSERT && kind != VERDICT_DROP && !user && cells_for(p.length) > int'(p.verdict.cells)
        && (kind == VERDICT_PASS_UNSUPPORTED || p.length >= stated) && cells_spare[p.verdict.source]) begin
      p.extra = cells_for(p.length) - int'(p.verdict.cells);
    end

    // Outcome
    p.expect_counter = -1;
    p.expect_drop = DROP_NONE;
    if (kind == VERDICT_DROP) begin
      p.expect_kind = -1;
      case (drop)
        DROP_LATE: p.expect_counter = COUNT_DROP_LATE;
        DROP_NO_CELLS: p.expect_counter = COUNT_DROP_NO_CELLS;
        DROP_NO_DESC: p.expect_counter = COUNT_DROP_NO_DESC;
        DROP_QUEUE_FULL: p.expect_counter = COUNT_DROP_QUEUE_FULL;
        default: p.expect_counter = COUNT_DROP_ERROR;
      endcase
    end else if (user) begin
      p.expect_kind = JOB_DROP;
      p.expect_drop = DROP_RX_ERROR;
      p.expect_counter = COUNT_DROP_ERROR;
    end else if (kind != VERDICT_PASS_UNSUPPORTED && p.length < stated) begin
      p.expect_kind = JOB_DROP;
      p.expect_drop = DROP_MALFORMED;
      p.expect_counter = COUNT_DROP_ERROR;
    end else if (kind == VERDICT_INSERT && cells_for(p.stored.size()) > p.verdict.cells) begin
      p.expect_kind = JOB_DROP;
      p.expect_drop = DROP_TOO_LONG;
      p.expect_counter = COUNT_DROP_ERROR;
    end else if (kind != VERDICT_INSERT && cells_for(p.stored.size()) > int'(p.verdict.cells) + p.extra) begin
      p.expect_kind = JOB_DROP;
      p.expect_drop = DROP_NO_CELLS;
      p.expect_counter = COUNT_DROP_NO_CELLS;
    end else if (kind == VERDICT_INSERT) begin
      p.expect_kind = JOB_INSERT;
    end else begin
      p.expect_kind = JOB_PASS;
      p.expect_drop = drop;
      if (drop == DROP_DISABLED) p.expect_counter = COUNT_PASS_DISABLED;
      else if (kind == VERDICT_PASS_ROOM) p.expect_counter = COUNT_PASS_ROOM;
      else if (kind == VERDICT_PASS_REFUSED) p.expect_counter = COUNT_PASS_REFUSED;
      else p.expect_counter = COUNT_PASS_UNSUPPORTED;
    end

    packets.push_back(p);
    for (int b = 0; b < (p.length + 31) / 32; b++) begin
      beat_packet.push_back(packets.size() - 1);
      beat_index.push_back(b);
    end
  endtask

  // Common shapes
  task automatic add_random();
    int choice = $urandom_range(99);
    bit ipv6 = $urandom_range(1);
    int header = ipv6 ? 8 * $urandom_range(6, 16) : 4 * $urandom_range(5, 15);
    int payload = 8 * $urandom_range(0, 200);
    int offset8 = $urandom_range(99) < 30 ? 0 : $urandom_range(1, 5000);
    int pad = $urandom_range(99) < 10 ? $urandom_range(1, 40) : 0;
    if (payload == 0 && offset8 == 0) payload = 8;
    if (choice < 55) add_packet(VERDICT_INSERT, ipv6, offset8, header, payload, pad, 0, 1'b0, 0, DROP_NONE);
    else if (choice < 60) add_packet(VERDICT_INSERT, ipv6, offset8, header, payload, 0, $urandom_range(1, 30), 1'b0, 0, DROP_NONE);
    else if (choice < 64) add_packet(VERDICT_INSERT, ipv6, offset8, header, payload, pad, 0, 1'b1, 0, DROP_NONE);
    else if (choice < 67) add_packet(VERDICT_INSERT, ipv6, offset8, header, payload, 0, 0, 1'b0, 1, DROP_NONE);
    else if (choice < 72) add_packet(VERDICT_PASS_ROOM, ipv6, offset8, header, payload, pad, 0, 1'b0, 0, DROP_NONE);
    else if (choice < 76) add_packet(VERDICT_PASS_REFUSED, ipv6, offset8, header, payload, pad, 0, 1'b0, 0, DROP_NONE);
    else if (choice < 80) add_packet(VERDICT_PASS_UNSUPPORTED, ipv6, 0, header, payload, pad, 0, 1'b0, 0, DROP_NONE);
    else if (choice < 83) add_packet(VERDICT_PASS_ROOM, ipv6, offset8, header, payload, 0, 0, 1'b0, 0, DROP_DISABLED);
    else if (choice < 85) add_packet(VERDICT_PASS_ROOM, ipv6, offset8, header, payload, 40, 0, 1'b0, -1, DROP_NONE);
    else add_packet(VERDICT_DROP, ipv6, offset8, header, payload, pad, 0, 1'b0, 0, $urandom_range(1, 6));
  endtask

  // Per-cycle drive and capture
  task automatic step(bit traffic);
    int pi;
    int bi;
    @(negedge clk);
    cycle++;
    beat_valid = 1'b0;
    verdict_valid = 1'b0;
    pop_ready = 1'b0;

    if (traffic && beat_packet.size() > 0 && $urandom_range(99) >= gap_rate
        && !(beat_index[0] == 0 && cycle < last_start + packet_spacing)) begin
      pi = beat_packet.pop_front();
      bi = beat_index.pop_front();
      if (bi == 0) begin
        int beats = (packets[pi].length + 31) / 32;
        int due = cycle + (beats < 4 ? beats : 4) + $urandom_range(0, verdict_spread);
        packets[pi].first_cycle = cycle;
        last_start = cycle;
        if (due < last_due + verdict_gap) due = last_due + verdict_gap;
        last_due = due;
        verdict_due.push_back(due);
        verdict_packet.push_back(pi);
      end
      beat_valid = 1'b1;
      beat_data = '0;
      beat_keep = '0;
      for (int i = 0; i < 32; i++) begin
        if (bi * 32 + i < packets[pi].length) begin
          beat_data[i*8 +: 8] = 8'(packets[pi].bytes[bi * 32 + i]);
          beat_keep[i] = 1'b1;
        end
      end
      beat_last = (bi + 1) * 32 >= packets[pi].length;
      beat_user = beat_last && packets[pi].user;
    end

    if (verdict_due.size() > 0 && verdict_due[0] <= cycle && room_two_before) begin
      void'(verdict_due.pop_front());
      verdict_valid = 1'b1;
      verdict = packets[verdict_packet.pop_front()].verdict;
    end
    room_two_before = room_before;
    room_before = verdict_room;
    if (!verdict_room) room_low_cycles++;

    pop_ready = $urandom_range(99) < pop_rate;
    pop_cell = CELL_BITS'(next_cell);
    // Stalls come either cycle by cycle or in bursts of 1 or 2 cycles
    if (cycle >= hold_start && cycle < hold_start + hold_cycles) begin
      write_ready = 1'b0;
    end else if (stall_left > 0) begin
      write_ready = 1'b0;
      stall_left--;
    end else if (burst_rate > 0) begin
      write_ready = $urandom_range(999) >= burst_rate;
      if (!write_ready) stall_left = $urandom_range(1);
    end else begin
      write_ready = $urandom_range(99) < write_rate;
    end
    #0.1;

    // Pops and returns
    if (pop_valid && pop_ready) begin
      pop_log_cell.push_back(next_cell);
      pop_log_source.push_back(pop_source);
      next_cell = (next_cell + 1) % 2000;
    end
    if (cell_return_valid) begin
      return_log_source.push_back(cell_return_source);
      return_log_cells.push_back(cell_return_cells);
    end
    if (cell_extra_valid) extra_log_source.push_back(cell_extra_source);

    // Writes
    if (write_valid && write_ready) begin
      int key = int'(write_cell) * 2 + int'(write_word);
      memory[key] = write_data;
      writes_to[key] = writes_to.exists(key) ? writes_to[key] + 1 : 1;
    end

    // Jobs and counters
    if (job_valid) begin
      jobs.push_back(job);
      // A job can go out while its last word waits at a held port
      job_due.push_back((cycle < hold_start + hold_cycles ? hold_start + hold_cycles : cycle) + 40);
    end
    while (job_due.size() > 0 && job_due[0] <= cycle) begin
      void'(job_due.pop_front());
      check_job(jobs[checked_jobs]);
      checked_jobs++;
    end
    for (int c = 0; c < COUNTERS; c++) if (events[c]) event_count[c]++;
  endtask

  // Each job belongs to the next stored packet; drop verdicts in between are
  // only counted
  task automatic check_job(insert_job_t j);
    packet_t p;
    int pi;
    while (packet_next < packets.size() && !packets[packet_next].store) begin
      if (packets[packet_next].expect_counter >= 0) expect_count[packets[packet_next].expect_counter]++;
      packet_next++;
    end
    if (packet_next >= packets.size()) begin
      fail("job for no packet");
      return;
    end
    pi = packet_next++;
    p = packets[pi];
    if (p.may_overflow && j.kind == JOB_DROP && j.drop == DROP_OVERFLOW) begin
      overflows++;
      expect_count[COUNT_DROP_OVERFLOW]++;
      check_run(pi, j);
      forget_run(pi);
      return;
    end
    if (p.expect_counter >= 0) expect_count[p.expect_counter]++;
    if (int'(j.kind) != p.expect_kind || int'(j.drop) != p.expect_drop) begin
      fail($sformatf("packet %0d: job kind %0d drop %0d, expected %0d %0d", pi, j.kind, j.drop, p.expect_kind, p.expect_drop));
      forget_run(pi);
      return;
    end
    if (j.context_id != p.verdict.context_id || j.descriptor != p.verdict.descriptor || j.ipv6 != p.verdict.fragment.ipv6)
      fail($sformatf("packet %0d: job identity", pi));
    check_run(pi, j);
    if (j.kind != JOB_DROP) begin
      if (j.start8 != p.verdict.fragment.offset8 || j.more != p.verdict.fragment.more
          || int'(j.end_bytes) != int'(p.verdict.fragment.offset8) * 8 + int'(p.verdict.fragment.payload_bytes))
        fail($sformatf("packet %0d: job offsets", pi));
      if (int'(j.stored_bytes) != p.stored.size())
        fail($sformatf("packet %0d: stored_bytes %0d, expected %0d", pi, j.stored_bytes, p.stored.size()));
      if (j.kind == JOB_PASS && j.user != {p.verdict.kind == VERDICT_PASS_UNSUPPORTED, 1'b1})
        fail($sformatf("packet %0d: user bits %b", pi, j.user));
      if (j.kind == JOB_INSERT) begin
        int units = 0;
        if (p.verdict.fragment.offset8 == 0)
          units = p.verdict.fragment.ipv6 ? int'(p.verdict.fragment.frag_header_at) / 8 - 1 : int'(p.verdict.fragment.header_bytes) / 4;
        if (int'(j.header_units) != units) fail($sformatf("packet %0d: header_units %0d, expected %0d", pi, j.header_units, units));
      end
      check_bytes(pi, j);
    end
    forget_run(pi);
  endtask

  task automatic forget_run(int pi);
    if (!run_cells.exists(pi)) return;
    foreach (run_cells[pi][i]) begin
      memory.delete(run_cells[pi][i] * 2);
      memory.delete(run_cells[pi][i] * 2 + 1);
      writes_to.delete(run_cells[pi][i] * 2);
      writes_to.delete(run_cells[pi][i] * 2 + 1);
    end
    run_cells.delete(pi);
  endtask

  task automatic check_all();
    while (packet_next < packets.size()) begin
      if (packets[packet_next].store) fail($sformatf("packet %0d has no job", packet_next));
      else if (packets[packet_next].expect_counter >= 0) expect_count[packets[packet_next].expect_counter]++;
      packet_next++;
    end
    expect_count[COUNT_FRAGMENTS_IN] = packets.size();
    if (pop_log_cell.size() != 0) fail($sformatf("%0d popped cells in no job", pop_log_cell.size()));
    if (return_log_cells.size() != 0) fail($sformatf("%0d returns for no run", return_log_cells.size()));
    if (extra_log_source.size() != 0) fail($sformatf("%0d extra cells for no run", extra_log_source.size()));
    for (int c = 0; c < COUNTERS; c++)
      if (event_count[c] != expect_count[c]) fail($sformatf("counter %0d: %0d events, expected %0d", c, event_count[c], expect_count[c]));
  endtask

  // The job names the next cells popped, in pop order, from the verdict's
  // source; reserved cells it does not name come back in the next return
  task automatic check_run(int pi, insert_job_t j);
    int reserved = packets[pi].verdict.cells;
    int named = 0;
    for (int e = 0; e < packets[pi].extra; e++) begin
      if (extra_log_source.size() == 0) begin
        fail($sformatf("packet %0d: %0d cells past the reservation, %0d reported", pi, packets[pi].extra, e));
        break;
      end
      if (extra_log_source[0] != int'(packets[pi].verdict.source)) fail($sformatf("packet %0d: extra cell source", pi));
      void'(extra_log_source.pop_front());
    end
    reserved += packets[pi].extra;
    if (reserved == 0) begin
      if (j.first_cell != CELL_BITS'(CELL_NONE) || j.last_cell != CELL_BITS'(CELL_NONE)) fail($sformatf("packet %0d: empty run names cells", pi));
      return;
    end
    if (j.first_cell != CELL_BITS'(CELL_NONE)) begin
      named = (int'(j.last_cell) - int'(j.first_cell) + 2000) % 2000 + 1;
      if (pop_log_cell.size() == 0 || pop_log_cell[0] != int'(j.first_cell)) begin
        fail($sformatf("packet %0d: run starts at %0d, next popped cell is %0d", pi, j.first_cell,
                       pop_log_cell.size() == 0 ? -1 : pop_log_cell[0]));
        return;
      end
      if (named > reserved || named > pop_log_cell.size()) begin
        fail($sformatf("packet %0d: run of %0d cells, %0d reserved, %0d popped", pi, named, reserved, pop_log_cell.size()));
        return;
      end
      for (int c = 0; c < named; c++) begin
        if (pop_log_source[0] != int'(packets[pi].verdict.source))
          fail($sformatf("packet %0d: pop source %0d, expected %0d", pi, pop_log_source[0], packets[pi].verdict.source));
        run_cells[pi].push_back(pop_log_cell.pop_front());
        void'(pop_log_source.pop_front());
      end
    end
    if (named < reserved) begin
      if (return_log_cells.size() == 0) begin
        fail($sformatf("packet %0d: %0d reserved cells neither named nor returned", pi, reserved - named));
      end else begin
        if (return_log_source[0] != int'(packets[pi].verdict.source) || return_log_cells[0] != reserved - named)
          fail($sformatf("packet %0d: return of %0d cells to source %0d, expected %0d to %0d", pi,
                         return_log_cells[0], return_log_source[0], reserved - named, packets[pi].verdict.source));
        void'(return_log_source.pop_front());
        void'(return_log_cells.pop_front());
      end
    end
  endtask

  task automatic check_bytes(int pi, insert_job_t j);
    int words = (packets[pi].stored.size() + 31) / 32;
    int errors_before = errors;
    int named = run_cells.exists(pi) ? run_cells[pi].size() : 0;
    if (words > 2 * named) begin
      fail($sformatf("packet %0d: %0d words in a run of %0d cells", pi, words, named));
      return;
    end
    for (int w = 0; w < 2 * named; w++) begin
      int key = run_cells[pi][w / 2] * 2 + w % 2;
      int wrote = writes_to.exists(key) ? writes_to[key] : 0;
      if (w < words && wrote != 1) fail($sformatf("packet %0d: word %0d written %0d times", pi, w, wrote));
      if (w >= words && wrote != 0) fail($sformatf("packet %0d: empty word %0d written", pi, w));
      if (w < words && wrote == 1) begin
        for (int b = 0; b < 32 && w * 32 + b < packets[pi].stored.size(); b++) begin
          if (int'(memory[key][b*8 +: 8]) != packets[pi].stored[w * 32 + b]) begin
            fail($sformatf("packet %0d: stored byte %0d is %0d, expected %0d", pi, w * 32 + b, memory[key][b*8 +: 8], packets[pi].stored[w * 32 + b]));
            break;
          end
        end
      end
    end
    if (errors != errors_before)
      $display("  packet %0d: kind %0d ipv6 %0d offset8 %0d header %0d payload %0d length %0d cells %0d stored %0d first beat at %0d",
        pi, packets[pi].verdict.kind, packets[pi].verdict.fragment.ipv6, packets[pi].verdict.fragment.offset8,
        packets[pi].verdict.fragment.header_bytes, packets[pi].verdict.fragment.payload_bytes, packets[pi].length,
        packets[pi].verdict.cells, packets[pi].stored.size(), packets[pi].first_cycle);
  endtask

  task automatic run_until_idle();
    repeat (400000) begin
      step(1'b1);
      if (beat_packet.size() == 0 && verdict_due.size() == 0) break;
    end
    repeat (200) step(1'b0);
    if (checked_jobs != jobs.size()) fail("jobs left unchecked");
  endtask

  task automatic restart();
    @(negedge clk);
    reset_n = 1'b0;
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    packets.delete();
    jobs.delete();
    job_due.delete();
    checked_jobs = 0;
    packet_next = 0;
    overflows = 0;
    pop_log_cell.delete();
    pop_log_source.delete();
    return_log_source.delete();
    return_log_cells.delete();
    extra_log_source.delete();
    run_cells.delete();
    memory.delete();
    writes_to.delete();
    last_due = 0;
    last_start = -1000;
    hold_cycles = 0;
    room_low_cycles = 0;
    for (int c = 0; c < COUNTERS; c++) begin
      event_count[c] = 0;
      expect_count[c] = 0;
    end
  endtask

  int design_point_cycles;

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;

    // Every shape, with stalls on pops and writes
    gap_rate = 30;
    repeat (600) add_random();
    run_until_idle();
    check_all();
    $display("random mix: %0d packets, %0d jobs", packets.size(), jobs.size());

    // Edge cases: one-beat packets, exact cells, empty last fragment, offset 0
    restart();
    gap_rate = 0;
    add_packet(VERDICT_INSERT, 1'b0, 100, 20, 0, 0, 0, 1'b0, 0, DROP_NONE);
    add_packet(VERDICT_INSERT, 1'b0, 100, 20, 12, 0, 0, 1'b0, 0, DROP_NONE);
    add_packet(VERDICT_INSERT, 1'b0, 0, 60, 4, 0, 0, 1'b0, 0, DROP_NONE);
    add_packet(VERDICT_INSERT, 1'b1, 0, 48, 16, 0, 0, 1'b0, 0, DROP_NONE);
    add_packet(VERDICT_INSERT, 1'b1, 0, 128, 64, 0, 0, 1'b0, 0, DROP_NONE);
    add_packet(VERDICT_INSERT, 1'b1, 7, 128, 72, 0, 0, 1'b0, 0, DROP_NONE);
    add_packet(VERDICT_INSERT, 1'b0, 9, 60, 64, 0, 0, 1'b0, 0, DROP_NONE);
    add_packet(VERDICT_INSERT, 1'b0, 9, 32, 128, 0, 0, 1'b0, 0, DROP_NONE);
    add_packet(VERDICT_PASS_UNSUPPORTED, 1'b0, 0, 20, 0, 1, 0, 1'b0, 0, DROP_NONE);
    add_packet(VERDICT_PASS_ROOM, 1'b0, 3, 20, 44, 0, 0, 1'b0, 0, DROP_NONE);
    add_packet(VERDICT_DROP, 1'b0, 3, 20, 8, 0, 0, 1'b0, 0, DROP_LATE);
    add_packet(VERDICT_INSERT, 1'b0, 3, 20, 8, 0, 0, 1'b0, 0, DROP_NONE);
    run_until_idle();
    check_all();
    $display("edge cases: %0d packets, %0d jobs", packets.size(), jobs.size());

    // An unsupported packet whose length can't be read has 9,600 bytes of
    // cells reserved (150) but brings one beat. One-beat fragments follow it
    // every 3 cycles, with verdicts at the lookup's rate, and none of them may
    // be lost or changed.
    restart();
    gap_rate = 0;
    pop_rate = 100;
    write_rate = 100;
    verdict_spread = 0;
    verdict_gap = 3;
    packet_spacing = 3;
    add_packet(VERDICT_PASS_UNSUPPORTED, 1'b0, 0, 20, 0, 12, 0, 1'b0, 149, DROP_NONE);
    repeat (20) add_packet(VERDICT_INSERT, 1'b0, $urandom_range(1, 5000), 20, 8, 0, 0, 1'b0, 0, DROP_NONE);
    add_packet(VERDICT_PASS_UNSUPPORTED, 1'b1, 0, 40, 0, 24, 0, 1'b0, 149, DROP_NONE);
    repeat (20) add_packet(VERDICT_PASS_ROOM, 1'b0, $urandom_range(1, 5000), 20, 8, 0, 0, 1'b0, 0, DROP_NONE);
    run_until_idle();
    check_all();
    $display("unread length: %0d packets, %0d jobs", packets.size(), jobs.size());
    verdict_gap = 1;
    packet_spacing = 0;
    verdict_spread = 12;

    // Padding past the reserved cells of pass-through packets among 100-byte
    // fragments at about 200 Gb/s: the run grows by one cell every two beats
    // without holding up the packets behind it
    restart();
    gap_rate = 22;
    pop_rate = 100;
    write_rate = 100;
    repeat (300) begin
      if ($urandom_range(99) < 20)
        add_packet(VERDICT_PASS_ROOM + $urandom_range(2), 1'b0, $urandom_range(1, 5000), 20, 8 * $urandom_range(0, 10),
                   $urandom_range(1, 2000), 0, 1'b0, 0, DROP_NONE);
      else
        add_packet(VERDICT_INSERT, 1'b0, $urandom_range(1, 5000), 20, 80, 0, 0, 1'b0, 0, DROP_NONE);
    end
    run_until_idle();
    check_all();
    if (overflows != 0) fail("padding held up the ingress");
    $display("padding at line rate: %0d packets, %0d jobs", packets.size(), jobs.size());

    // No spare cells: padding past the reservation drops the packet
    restart();
    gap_rate = 30;
    pop_rate = 90;
    write_rate = 90;
    cells_spare = 3'b010;
    repeat (200) add_random();
    run_until_idle();
    check_all();
    cells_spare = 3'b111;
    $display("no spare cells: %0d packets, %0d jobs", packets.size(), jobs.size());

    // Design point: 100-byte IPv4 fragments back to back, with write stalls of
    // one or two cycles (7.5% of cycles)
    restart();
    gap_rate = 0;
    pop_rate = 100;
    burst_rate = 50;
    repeat (2000) add_packet(VERDICT_INSERT, 1'b0, $urandom_range(1, 5000), 20, 80, 0, 0, 1'b0, 0, DROP_NONE);
    run_until_idle();
    check_all();
    $display("design point: %0d packets, %0d jobs", packets.size(), jobs.size());

    // The same traffic with 15% of cycles stalled at random leaves no write
    // slack at times, so beats are lost and those packets must drop cleanly
    restart();
    burst_rate = 0;
    write_rate = 85;
    repeat (2000) add_packet(VERDICT_INSERT, 1'b0, $urandom_range(1, 5000), 20, 80, 0, 0, 1'b0, 0, DROP_NONE, 1'b1);
    run_until_idle();
    check_all();
    $display("design point, 15%% random stalls: %0d packets, %0d dropped for overflow", packets.size(), overflows);

    // Overflow: late verdicts while the port runs full
    restart();
    gap_rate = 0;
    write_rate = 90;
    pop_rate = 90;
    verdict_spread = 60;
    repeat (300) add_packet(VERDICT_INSERT, 1'b0, $urandom_range(1, 5000), 20, 8 * $urandom_range(1, 40), 0, 0, 1'b0, 0, DROP_NONE, 1'b1);
    run_until_idle();
    check_all();
    $display("overflow: %0d packets, %0d dropped for overflow", packets.size(), overflows);
    if (overflows == 0) fail("overflow case never overflowed");

    // Writer held: the port stalls for 300 cycles while one-beat fragments
    // come every 3 cycles, with their verdicts as fast as the room allows.
    // The verdict queue fills, and every packet must still get its own
    // outcome.
    restart();
    gap_rate = 0;
    pop_rate = 100;
    write_rate = 100;
    verdict_spread = 0;
    verdict_gap = 1;
    packet_spacing = 3;
    hold_start = cycle + 20;
    hold_cycles = 300;
    repeat (200) add_packet(VERDICT_INSERT, 1'b0, $urandom_range(1, 5000), 20, 8, 0, 0, 1'b0, 0, DROP_NONE, 1'b1);
    run_until_idle();
    check_all();
    $display("writer held: %0d packets, %0d dropped for overflow, room low for %0d cycles",
             packets.size(), overflows, room_low_cycles);
    if (room_low_cycles == 0) fail("verdict queue never filled");

    $display("errors %0d", errors);
    if (errors == 0) begin
      $display("cell writer: 1 passed, 0 failed");
    end else begin
      $display("cell writer: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
