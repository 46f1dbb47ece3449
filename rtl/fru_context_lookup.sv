// Context lookup.
// Headers wait in a short queue and are handled in a three-cycle period: in
// one period a header matches signatures and reads the key banks, in the next
// it compares the key and takes its verdict, while the header behind it does
// its own reads. Only the header ahead can change the table between those two
// steps, so its allocation is forwarded by a direct key compare. Bank C is
// shared with the insert engine, which gets every cycle we don't claim one
// cycle ahead, and the timeout scanner reads one context's arrival time every
// 64 cycles.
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

  localparam int CONTEXTS = 1 << CTX_BITS;
  localparam int WAYS = 4;
  localparam int SETS = CONTEXTS / WAYS;
  localparam int QUEUE_DEPTH = 8;
  localparam int REFUSED = 16;
  localparam int PENDING_BITS = 5;

  typedef struct packed {
    header_t     header;
    logic [5:0]  set;
    logic [7:0]  signature;
    logic [7:0]  insert_cells;
    logic [7:0]  pass_cells;
  } entry_t;

  assign events = '0;

  // Tick time
  logic [23:0]          tick_count;
  logic [TIME_BITS-1:0] now;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick_count <= '0;
      now <= '0;
    end else if (tick_count >= settings.tick_cycles) begin
      tick_count <= '0;
      now <= now + TIME_BITS'(1);
    end else begin
      tick_count <= tick_count + 24'd1;
    end
  end

  // Fold, set and signature, cells for storing and for passing
  entry_t      incoming;
  logic [31:0] fold;
  logic [16:0] insert_bytes;
  logic [16:0] pass_bytes;
  logic [7:0]  stored_header;

  function automatic logic [7:0] cells_for(input logic [16:0] bytes);
    logic [16:0] rounded;
    rounded = bytes + 17'd63;
    return (rounded[16:6] > 11'd255) ? 8'd255 : rounded[13:6];
  endfunction

  always_comb begin
    fold = '0;
    for (int word = 0; word < KEY_BITS / 32; word++) begin
      fold = fold ^ header.key[32*word +: 32];
    end
    stored_header = header.ipv6 ? {1'b0, header.frag_header_at} : header.header_bytes;
    insert_bytes = {1'b0, header.payload_bytes} +
                   ((header.offset8 == '0) ? {9'd0, stored_header} : 17'd0);
    pass_bytes = {1'b0, header.payload_bytes} + {9'd0, header.header_bytes};
    incoming.header = header;
    incoming.set = fold[5:0] ^ fold[21:16];
    incoming.signature = fold[15:8] ^ fold[31:24];
    incoming.insert_cells = cells_for(insert_bytes);
    incoming.pass_cells = cells_for(pass_bytes);
  end

  // Period of three cycles
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= '0;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  // Header queue. Headers that find it full are dropped in order after it
  // drains, all with one verdict that gives their number in its cell count, so
  // a flood of short packets can't outrun the writer's verdict queue.
  logic [3:0] queue_count;
  logic       queue_full;
  logic       push;
  logic       pop;
  logic [7:0] lost;
  logic       lost_drop;
  entry_t     oldest;
  entry_t     second;

  assign queue_full = queue_count == 4'(QUEUE_DEPTH) && !pop;
  assign push = header_valid && (lost == '0 || lost_drop) && !queue_full;

  fru_lookup_queue #(
    .WIDTH (($bits(entry_t))),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (incoming),
    .pop       (pop),
    .count     (queue_count),
    .oldest    (oldest),
    .second    (second)
  );

  // Context flags
  logic [CONTEXTS-1:0]                   live;
  logic [CONTEXTS-1:0]                   closing;
  logic [CONTEXTS-1:0]                   version6;
  logic [CONTEXTS-1:0]                   free_wanted;
  logic [CONTEXTS-1:0][7:0]              signature;
  logic [CONTEXTS-1:0][PENDING_BITS-1:0] pending;

  // Period state used ahead of its logic
  logic        decide_busy;
  logic        retry_pending;
  logic        retry;
  logic        allocate_pending;
  logic [CTX_BITS-1:0] allocate_context;
  logic [127:0] bank_c_read;
  logic        scan_due;
  logic [CTX_BITS-1:0] scan_pointer;

  // Read period: signatures of the set, one way to read
  logic        read_busy;
  logic        read_second;
  entry_t      reader;
  logic        read_start;
  logic [3:0]  tried;
  logic        wants_lookup;
  logic [3:0]  candidates;
  logic [1:0]  first_way;
  logic        read_has;
  logic [1:0]  read_way;
  logic [3:0]  read_candidates;
  logic        read_ipv6;
  logic [5:0]  read_set;
  logic        read_overlap;
  logic        read_same_key;

  assign reader = read_second ? second : oldest;
  assign read_start = phase == 2'd0 &&
                      queue_count > (decide_busy ? 4'd1 : 4'd0);
  assign read_second = decide_busy;
  assign wants_lookup = settings.enable && !reader.header.unsupported &&
                        !reader.header.malformed;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      candidates[way] = wants_lookup &&
                        live[{reader.set, 2'(way)}] &&
                        signature[{reader.set, 2'(way)}] == reader.signature &&
                        version6[{reader.set, 2'(way)}] == reader.header.ipv6 &&
                        (read_second || !tried[way]);
    end
    first_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (candidates[way]) begin
        first_way = 2'(way);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_busy <= 1'b0;
    end else if (phase == 2'd0) begin
      read_busy <= read_start;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_has <= |candidates;
      read_way <= first_way;
      read_candidates <= candidates;
      read_ipv6 <= reader.header.ipv6;
      read_set <= reader.set;
      read_overlap <= read_second;
      read_same_key <= read_second && second.header.ipv6 == oldest.header.ipv6 &&
                       second.header.key == oldest.header.key;
    end
  end

  // Decide period: the oldest header
  logic        decide_has;
  logic [1:0]  decide_way;
  logic [3:0]  decide_candidates;
  logic        decide_overlap;
  logic        decide_same_key;
  logic        key_match;
  logic [REFUSED-1:0] refused_hit;
  logic [REFUSED-1:0] refused_live;
  logic        refused_full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decide_busy <= 1'b0;
    end else if (phase == 2'd2) begin
      decide_busy <= read_busy && !retry_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      decide_has <= read_has;
      decide_way <= read_way;
      decide_candidates <= read_candidates;
      decide_overlap <= read_overlap;
      decide_same_key <= read_same_key;
    end
  end

  // Key banks
  logic         bank_enable;
  logic         bank_write;
  logic         bank_b_enable;
  logic [7:0]   bank_address;
  logic [127:0] bank_a_data;
  logic [127:0] bank_b_data;
  logic [127:0] bank_a_read;
  logic [127:0] bank_b_read;
  logic         key_data_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_enable <= 1'b0;
      bank_b_enable <= 1'b0;
      bank_write <= 1'b0;
    end else if (phase == 2'd1) begin
      bank_enable <= read_busy && read_has;
      bank_b_enable <= read_busy && read_has && read_ipv6;
      bank_write <= 1'b0;
    end else if (phase == 2'd2) begin
      bank_enable <= allocate_pending;
      bank_b_enable <= allocate_pending && oldest.header.ipv6;
      bank_write <= 1'b1;
    end else begin
      bank_enable <= 1'b0;
      bank_b_enable <= 1'b0;
      bank_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      bank_address <= {read_set, read_way};
    end else if (phase == 2'd2) begin
      bank_address <= allocate_context;
    end
  end

  fru_clock_gate u_key_data_gate (
    .clk         (clk),
    .enable      (phase == 2'd2 && allocate_pending),
    .test_enable (scan_en),
    .gated_clk   (key_data_clk)
  );

  always_ff @(posedge key_data_clk) begin
    bank_a_data <= oldest.header.ipv6 ? oldest.header.key[287:160] : oldest.header.key[127:0];
    bank_b_data <= oldest.header.key[159:32];
  end

  fru_sram #(.DEPTH(256), .WIDTH(128)) u_bank_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_a_data),
    .read_data  (bank_a_read)
  );

  fru_sram #(.DEPTH(256), .WIDTH(128)) u_bank_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_b_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_b_data),
    .read_data  (bank_b_read)
  );

  // Key compare and refused keys, registered before the decision
  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      if (oldest.header.ipv6) begin
        key_match <= decide_has &&
                     bank_a_read == oldest.header.key[287:160] &&
                     bank_b_read == oldest.header.key[159:32] &&
                     bank_c_read[31:0] == oldest.header.key[31:0];
      end else begin
        key_match <= decide_has && bank_a_read == oldest.header.key[127:0];
      end
    end
  end

  // Refused-key table
  logic                 refused_record;
  logic                 refused_touch;
  logic                 scan_age;

  fru_lookup_refused #(
    .ENTRIES (REFUSED)
  ) u_refused (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .now          (now),
    .timeout      (settings.timeout),
    .compare      (phase == 2'd0),
    .compare_key  ({oldest.header.ipv6, oldest.header.key}),
    .hit          (refused_hit),
    .full         (refused_full),
    .record       (refused_record),
    .record_key   ({oldest.header.ipv6, oldest.header.key}),
    .touch        (refused_touch),
    .touch_mask   (refused_hit),
    .age          (scan_age),
    .age_index    (scan_pointer[3:0]),
    .live         (refused_live)
  );

  // Refusing sets
  logic [SETS-1:0]      refusing;
  logic [TIME_BITS-1:0] refusal_time;
  logic                 refusal_mark;
  logic [TIME_BITS-1:0] refusal_age;

  assign refusal_age = now - refusal_time;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refusing <= '0;
    end else if (refusal_mark) begin
      refusing[oldest.set] <= 1'b1;
    end else if (refusal_age >= settings.timeout) begin
      refusing <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (refusal_mark) begin
      refusal_time <= now;
    end
  end

  // Decision
  header_t              subject;
  logic [CTX_BITS-1:0]  previous_context;
  logic                 previous_allocate;
  logic [3:0]           set_live;
  logic [3:0]           set_closing;
  logic                 forwarded;
  logic                 own_match;
  logic                 matched;
  logic [CTX_BITS-1:0]  matched_context;
  logic                 room;
  logic [1:0]           free_way;
  logic                 refused;
  logic                 decide;
  logic [3:0]           untried;

  verdict_kind_t        kind;
  drop_reason_t         base_reason;
  drop_reason_t         reason;
  logic                 admit;
  logic                 stores;
  logic                 inserts;
  logic                 allocating;
  logic                 records;
  logic [CTX_BITS-1:0]  chosen_context;
  logic [7:0]           cells;
  logic [1:0]           source;
  logic                 cells_ok;
  logic                 list1_larger;
  logic [11:0]          larger_list;

  assign subject = oldest.header;
  assign decide = phase == 2'd1 && decide_busy;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      set_live[way] = live[{oldest.set, 2'(way)}];
      set_closing[way] = closing[{oldest.set, 2'(way)}] || free_wanted[{oldest.set, 2'(way)}];
    end
    free_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!set_live[way]) begin
        free_way = 2'(way);
      end
    end
  end

  // The header ahead decided after our signature check: take its new context
  // when the key is the same, and ignore a read of the way it just reused.
  assign forwarded = decide_overlap && decide_same_key && previous_allocate;
  assign own_match = key_match && set_live[decide_way] &&
                     !(decide_overlap && previous_allocate &&
                       previous_context == {oldest.set, decide_way});
  assign matched = forwarded ? set_live[previous_context[1:0]] : own_match;
  assign matched_context = forwarded ? previous_context : {oldest.set, decide_way};
  assign room = !(&set_live);
  assign refused = |(refused_hit & refused_live);
  assign untried = decide_candidates & ~(4'b0001 << decide_way);

  always_comb begin
    kind = VERDICT_DROP;
    base_reason = DROP_NONE;
    stores = 1'b0;
    inserts = 1'b0;
    allocating = 1'b0;
    records = 1'b0;
    retry = 1'b0;
    chosen_context = matched_context;
    if (subject.unsupported) begin
      kind = VERDICT_PASS_UNSUPPORTED;
      stores = 1'b1;
    end else if (subject.malformed) begin
      base_reason = DROP_MALFORMED;
    end else if (!settings.enable) begin
      kind = VERDICT_PASS_UNSUPPORTED;
      base_reason = DROP_DISABLED;
      stores = 1'b1;
    end else if (matched) begin
      if (set_closing[matched_context[1:0]]) begin
        base_reason = DROP_LATE;
      end else begin
        kind = VERDICT_INSERT;
        stores = 1'b1;
        inserts = 1'b1;
      end
    end else if (!forwarded && untried != '0) begin
      retry = 1'b1;
    end else if (refused) begin
      kind = VERDICT_PASS_REFUSED;
      stores = 1'b1;
    end else if (refusing[oldest.set] || !room) begin
      kind = VERDICT_PASS_ROOM;
      stores = 1'b1;
      records = 1'b1;
    end else begin
      kind = VERDICT_INSERT;
      stores = 1'b1;
      inserts = 1'b1;
      allocating = 1'b1;
      chosen_context = {oldest.set, free_way};
    end
  end

  // Admission: cells from one source, the never-used counter first, then the
  // larger list; a descriptor for a stored fragment; a place in the queue
  assign cells = inserts ? oldest.insert_cells : oldest.pass_cells;
  assign list1_larger = cells_available_list1 > cells_available_list0;
  assign larger_list = list1_larger ? cells_available_list1 : cells_available_list0;

  always_comb begin
    cells_ok = 1'b1;
    if (cells_available_fresh >= {4'd0, cells}) begin
      source = SOURCE_FRESH;
    end else if (larger_list >= {4'd0, cells}) begin
      source = list1_larger ? SOURCE_LIST1 : SOURCE_LIST0;
    end else begin
      source = SOURCE_FRESH;
      cells_ok = 1'b0;
    end
  end

  always_comb begin
    admit = 1'b0;
    reason = base_reason;
    if (stores) begin
      if (!cells_ok) begin
        reason = DROP_NO_CELLS;
      end else if (inserts && !descriptor_offer_valid) begin
        reason = DROP_NO_DESC;
      end else if (!queue_space) begin
        reason = DROP_QUEUE_FULL;
      end else begin
        admit = 1'b1;
      end
    end
  end

  assign refused_record = decide && records && !refused_full;
  assign refused_touch = decide && kind == VERDICT_PASS_REFUSED;
  assign refusal_mark = decide && records && refused_full;

  // Retry a second signature match in the next period
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retry_pending <= 1'b0;
    end else if (decide) begin
      retry_pending <= retry;
    end else if (phase == 2'd2) begin
      retry_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tried <= '0;
    end else if (decide && retry) begin
      tried <= tried | (4'b0001 << decide_way);
    end else if (pop) begin
      tried <= '0;
    end
  end

  logic decided;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decided <= 1'b0;
    end else begin
      decided <= decide && !retry;
    end
  end

  assign pop = phase == 2'd2 && decided;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_allocate <= 1'b0;
      allocate_pending <= 1'b0;
    end else if (decide) begin
      previous_allocate <= !retry && allocating && admit;
      allocate_pending <= !retry && allocating && admit;
    end else if (phase == 2'd2) begin
      allocate_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      previous_context <= chosen_context;
      allocate_context <= chosen_context;
    end
  end

  // Verdict
  assign lost_drop = lost != '0 && queue_count == '0 && !read_busy && !decide_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lost <= '0;
    end else if (lost_drop) begin
      lost <= '0;
    end else if (header_valid && !push) begin
      lost <= lost + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      verdict_valid <= 1'b0;
      cell_reserve_valid <= 1'b0;
      descriptor_take <= 1'b0;
      queue_reserve <= 1'b0;
    end else begin
      verdict_valid <= (decide && !retry) || lost_drop;
      cell_reserve_valid <= decide && !retry && admit;
      descriptor_take <= decide && !retry && admit && inserts;
      queue_reserve <= decide && !retry && admit;
    end
  end

  always_ff @(posedge clk) begin
    if (lost_drop) begin
      verdict <= '0;
      verdict.kind <= VERDICT_DROP;
      verdict.drop <= DROP_OVERFLOW;
      verdict.cells <= lost;
    end else if (decide) begin
      verdict.kind <= admit ? kind : VERDICT_DROP;
      verdict.drop <= reason;
      verdict.context_id <= chosen_context;
      verdict.descriptor <= descriptor_offer;
      verdict.source <= source;
      verdict.cells <= admit ? cells : 8'd0;
      verdict.fragment.ipv6 <= subject.ipv6;
      verdict.fragment.offset8 <= subject.offset8;
      verdict.fragment.more <= subject.more;
      verdict.fragment.header_bytes <= subject.header_bytes;
      verdict.fragment.payload_bytes <= subject.payload_bytes;
      verdict.fragment.frag_header_at <= subject.frag_header_at;
      verdict.fragment.frag_next_header <= subject.frag_next_header;
      verdict.fragment.next_header_at <= subject.next_header_at;
      cell_reserve_source <= source;
      cell_reserve_cells <= cells;
    end
  end

  // Bank C: our own accesses are planned a cycle ahead, so the grant comes
  // from flip-flops alone. Scanner reads load in phase 0, key reads in
  // phase 1 and allocation writes in phase 2.
  logic                 scan_load;
  logic                 key_read_due;
  logic                 c_enable;
  logic                 c_write;
  logic [7:0]           c_address;
  logic [127:0]         c_data;
  logic                 c_data_clk;
  logic                 c_data_load;
  logic [127:0]         c_next_data;
  logic                 engine_access;
  logic                 engine_read_access;
  logic                 scan_access;
  logic                 scan_read;
  context_word_t        fresh_word;

  assign scan_load = phase == 2'd0 && scan_due && !expire_valid;
  assign key_read_due = read_busy && read_has && read_ipv6;

  always_comb begin
    context_grant = 1'b1;
    if (phase == 2'd0 && scan_due && !expire_valid) begin
      context_grant = 1'b0;
    end
    if (phase == 2'd1 && key_read_due) begin
      context_grant = 1'b0;
    end
    if (phase == 2'd2 && allocate_pending) begin
      context_grant = 1'b0;
    end
  end

  assign engine_access = context_request && context_grant;

  always_comb begin
    fresh_word = '0;
    fresh_word.arrival = now;
    fresh_word.key_rest = oldest.header.ipv6 ? oldest.header.key[31:0] : 32'd0;
  end

  assign c_data_load = (phase == 2'd2 && allocate_pending) || (engine_access && context_write);
  assign c_next_data = (phase == 2'd2 && allocate_pending) ? fresh_word : context_write_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c_enable <= 1'b0;
      c_write <= 1'b0;
    end else begin
      c_enable <= !context_grant || engine_access;
      c_write <= (phase == 2'd2 && allocate_pending) || (engine_access && context_write);
    end
  end

  always_ff @(posedge clk) begin
    if (scan_load) begin
      c_address <= scan_pointer;
    end else if (phase == 2'd1 && key_read_due) begin
      c_address <= {read_set, read_way};
    end else if (phase == 2'd2 && allocate_pending) begin
      c_address <= allocate_context;
    end else begin
      c_address <= context_address;
    end
  end

  fru_clock_gate u_c_data_gate (
    .clk         (clk),
    .enable      (c_data_load),
    .test_enable (scan_en),
    .gated_clk   (c_data_clk)
  );

  always_ff @(posedge c_data_clk) begin
    c_data <= c_next_data;
  end

  fru_sram #(.DEPTH(256), .WIDTH(128)) u_bank_c (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (c_enable),
    .write      (c_write),
    .address    (c_address),
    .write_data (c_data),
    .read_data  (bank_c_read)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_read_access <= 1'b0;
      context_read_valid <= 1'b0;
      scan_access <= 1'b0;
      scan_read <= 1'b0;
    end else begin
      engine_read_access <= engine_access && !context_write;
      context_read_valid <= engine_read_access;
      scan_access <= scan_load;
      scan_read <= scan_access;
    end
  end

  assign context_read_data = bank_c_read;

  // Timeout scanner
  logic [5:0]           scan_timer;
  logic                 scan_reused;
  context_word_t        scanned;
  logic [TIME_BITS-1:0] scan_age_ticks;
  logic                 expires;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_timer <= '0;
      scan_due <= 1'b0;
    end else begin
      scan_timer <= scan_timer + 6'd1;
      if (scan_timer == 6'd63) begin
        scan_due <= 1'b1;
      end else if (scan_load) begin
        scan_due <= 1'b0;
      end
    end
  end

  // An allocation into the scanned context while its old word is read
  always_ff @(posedge clk) begin
    if (scan_load) begin
      scan_reused <= 1'b0;
    end else if (decide && !retry && allocating && admit && chosen_context == scan_pointer) begin
      scan_reused <= 1'b1;
    end
  end

  assign scanned = bank_c_read;
  assign scan_age_ticks = now - scanned.arrival;
  assign expires = scan_read && !scan_reused && live[scan_pointer] &&
                   !closing[scan_pointer] && !free_wanted[scan_pointer] &&
                   pending[scan_pointer] == '0 && scan_age_ticks >= settings.timeout;
  assign scan_age = scan_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_pointer <= '0;
      expire_valid <= 1'b0;
    end else begin
      if (scan_read) begin
        scan_pointer <= scan_pointer + CTX_BITS'(1);
      end
      if (expires) begin
        expire_valid <= 1'b1;
      end else if (expire_ready) begin
        expire_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (expires) begin
      expire_context <= scan_pointer;
    end
  end

  // Context state. A context is freed when the gather's free meets a pending
  // count of 0, so a free can only happen at the context named by the free or
  // by the release in this cycle. A context waiting to be freed counts as
  // closing at the verdict.
  function automatic logic [CONTEXTS-1:0] decode(input logic [CTX_BITS-1:0] index);
    logic [15:0] high;
    logic [15:0] low;
    high = 16'd1 << index[7:4];
    low = 16'd1 << index[3:0];
    for (int bit_index = 0; bit_index < CONTEXTS; bit_index++) begin
      decode[bit_index] = high[bit_index / 16] && low[bit_index % 16];
    end
  endfunction

  logic                 count_up;
  logic                 allocate_now;
  logic [CONTEXTS-1:0]  chosen_hot;
  logic [CONTEXTS-1:0]  request_hot;
  logic [CONTEXTS-1:0]  release_hot;
  logic [CONTEXTS-1:0]  close_hot;
  logic                 request_counted;
  logic                 release_counted;
  logic                 request_idle;
  logic                 release_idle;
  logic                 free_by_request;
  logic                 free_by_release;
  logic [CONTEXTS-1:0]  freed;

  assign count_up = decide && !retry && admit && inserts;
  assign allocate_now = count_up && allocating;
  assign chosen_hot = decode(chosen_context);
  assign request_hot = decode(context_free_id);
  assign release_hot = decode(pending_release_context);
  assign close_hot = decode(close_context);

  assign request_counted = count_up && chosen_context == context_free_id;
  assign release_counted = count_up && chosen_context == pending_release_context;
  assign request_idle = !request_counted &&
                        (pending[context_free_id] == '0 ||
                         (pending[context_free_id] == PENDING_BITS'(1) && pending_release_valid &&
                          pending_release_context == context_free_id));
  assign release_idle = !release_counted && pending[pending_release_context] == PENDING_BITS'(1);
  assign free_by_request = context_free_valid && live[context_free_id] && request_idle;
  assign free_by_release = pending_release_valid && live[pending_release_context] &&
                           free_wanted[pending_release_context] && release_idle &&
                           !(free_by_request && context_free_id == pending_release_context);
  assign freed = (request_hot & {CONTEXTS{free_by_request}}) |
                 (release_hot & {CONTEXTS{free_by_release}});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      live <= '0;
      closing <= '0;
      free_wanted <= '0;
      contexts_live <= '0;
    end else begin
      for (int index = 0; index < CONTEXTS; index++) begin
        if (allocate_now && chosen_hot[index]) begin
          live[index] <= 1'b1;
          closing[index] <= 1'b0;
          free_wanted[index] <= 1'b0;
        end else if (freed[index]) begin
          live[index] <= 1'b0;
          closing[index] <= 1'b0;
          free_wanted[index] <= 1'b0;
        end else begin
          if (context_free_valid && request_hot[index]) begin
            free_wanted[index] <= 1'b1;
          end
          if (close_valid && close_hot[index]) begin
            closing[index] <= 1'b1;
          end
        end
      end
      contexts_live <= contexts_live + 9'(allocate_now) - 9'(free_by_request) -
                       9'(free_by_release);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
    end else begin
      for (int index = 0; index < CONTEXTS; index++) begin
        if (count_up && chosen_hot[index]) begin
          if (!(pending_release_valid && release_hot[index])) begin
            pending[index] <= pending[index] + PENDING_BITS'(1);
          end
        end else if (pending_release_valid && release_hot[index]) begin
          pending[index] <= pending[index] - PENDING_BITS'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < CONTEXTS; index++) begin
      if (allocate_now && chosen_hot[index]) begin
        signature[index] <= oldest.signature;
        version6[index] <= subject.ipv6;
      end
    end
  end

endmodule
