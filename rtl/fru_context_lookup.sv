// Context lookup.
// Headers wait in a short queue and move through a period of three cycles: a
// header's set and signature are registered, its ways are matched by signature
// and one candidate is read from the key banks (the way that a hint names for
// its key, else the lowest), and in the next period its key is compared and
// the verdict taken while the header behind it does its reads. Every change to
// the context flags comes from flip-flops, a cycle or two after the verdict or
// the event that causes it. Bank C is shared with the insert engine, which
// gets every cycle that we don't claim one cycle ahead.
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
  input  logic                  verdict_room,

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
  input  logic                  pending_release_dropped,
  input  logic                  context_free_valid,
  input  logic [CTX_BITS-1:0]   context_free_id,

  output logic [COUNTERS-1:0]   events,
  output logic [8:0]            contexts_live
);

  localparam int CONTEXTS = 1 << CTX_BITS;
  localparam int WAYS = 4;
  localparam int SETS = CONTEXTS / WAYS;
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int REFUSED = 16;
  localparam int JOBS = 32;
  localparam int HINTS = 8;
  localparam int HINT_BITS = $clog2(HINTS);

  typedef struct packed {
    header_t     header;
    logic [5:0]  set;
    logic [7:0]  signature;
    logic        enabled;
  } entry_t;

  assign events = '0;

  // The tick length and the timeout are registered here, a cycle behind the
  // settings, so that their compares start at a flip-flop.
  logic [23:0]          tick_cycles;
  logic [TIME_BITS-1:0] timeout;

  always_ff @(posedge clk) begin
    tick_cycles <= settings.tick_cycles;
    timeout <= settings.timeout;
  end

  // Tick time
  logic [23:0]          tick_count;
  logic [TIME_BITS-1:0] now;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick_count <= '0;
      now <= '0;
    end else if (tick_count >= tick_cycles) begin
      tick_count <= '0;
      now <= now + TIME_BITS'(1);
    end else begin
      tick_count <= tick_count + 24'd1;
    end
  end

  // Fold, set and signature
  entry_t              incoming;
  logic [KEY_BITS-1:0] incoming_key;
  logic [31:0]         fold;

  assign incoming_key = header.key;

  always_comb begin
    fold = '0;
    for (int word = 0; word < KEY_BITS / 32; word++) begin
      fold = fold ^ incoming_key[32*word +: 32];
    end
    incoming.header = header;
    incoming.set = fold[5:0] ^ fold[21:16];
    incoming.signature = fold[15:8] ^ fold[31:24];
    // ENABLE is sampled here once for the header, because its probe, its
    // decision and any retry must all see the same value
    incoming.enabled = settings.enable;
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
  // drains, with one verdict for every 255 of them that gives their number in
  // its cell count, so a flood of short packets can't outrun the writer's
  // verdict queue. A writer held for long can leave more than 255 behind.
  logic [QUEUE_COUNT_BITS-1:0] queue_count;
  logic        queue_full;
  logic        push;
  logic        pop;
  logic [15:0] lost;
  logic        lost_drop;
  logic        lost_last;
  logic [7:0]  lost_cells;
  entry_t      oldest;
  entry_t      second;
  header_t     subject;

  assign queue_full = queue_count == QUEUE_COUNT_BITS'(QUEUE_DEPTH) && !pop;
  assign lost_last = lost[15:8] == '0;
  assign lost_cells = lost_last ? lost[7:0] : 8'd255;
  assign push = header_valid && (lost == '0 || (lost_drop && lost_last)) && !queue_full;
  assign subject = oldest.header;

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

  // Context flags, their next state and the signature tags
  logic [CONTEXTS-1:0]      live;
  logic [CONTEXTS-1:0]      version6;
  logic [CONTEXTS-1:0][7:0] signature;
  logic [CONTEXTS-1:0]      expirable_next;
  logic [CONTEXTS-1:0]      live_next;
  logic [CONTEXTS-1:0]      closing_next;
  logic [CONTEXTS-1:0]      freed;
  logic [CONTEXTS-1:0]      empty;

  // Period state used ahead of its logic
  logic                decide_busy;
  logic                retry_pending;
  logic                reread;
  logic [1:0]          next_way;
  logic                retry_way;
  logic [3:0]          untried;
  logic                allocate_pending;
  logic                update_count;
  logic [CTX_BITS-1:0] update_context;
  logic [127:0]        bank_c_read;
  logic                scan_due;
  logic [CTX_BITS-1:0] scan_pointer;
  logic [3:0]          scan_age_pointer;
  logic [5:0]          scan_timer;
  logic                expires;
  logic                free_ready;
  logic [CTX_BITS-1:0] free_target;
  logic                last_release;
  logic [CTX_BITS-1:0] release_target;
  logic                release_guard;

  // Probe: the set and signature of the header to read, registered in phase 0
  entry_t          reader;
  logic            probe_start;
  logic            probe_busy;
  logic            probe_second;
  logic            probe_wants;
  logic            probe_ipv6;
  logic [5:0]      probe_set;
  logic [SETS-1:0] probe_hot;
  logic [7:0]      probe_signature;
  logic            probe_same_key;

  assign reader = decide_busy ? second : oldest;
  assign probe_start = phase == 2'd0 && queue_count > QUEUE_COUNT_BITS'(decide_busy);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      probe_busy <= 1'b0;
    end else if (phase == 2'd0) begin
      probe_busy <= probe_start;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      probe_second <= decide_busy;
      probe_wants <= reader.enabled && !reader.header.unsupported && !reader.header.malformed;
      probe_ipv6 <= reader.header.ipv6;
      probe_set <= reader.set;
      probe_signature <= reader.signature;
      probe_same_key <= decide_busy && second.header.ipv6 == oldest.header.ipv6 &&
                        second.header.key == oldest.header.key;
    end
  end

  // The match reads the set's flags and tags through a registered one-hot
  // select, so that each select flop drives the 40 gates of its own set
  // rather than a binary select driving the whole 64-set read mux
  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      probe_hot <= SETS'(1) << reader.set;
    end
  end

  // Way hints. A key that shares its set and signature with another live key
  // is remembered with the context it was found in, and its next header reads
  // that way first unless a retry has already read it. The table is matched
  // against the header being probed, registered in phase 0, and written in
  // phase 2 by the verdict. A hint goes in the cycle its context is freed, so
  // a valid hint always names the context that holds its key. A header that
  // hits no hint need not read a way that a hint names, since another key
  // lives there.
  logic [HINTS-1:0]       hint_valid;
  logic [KEY_BITS:0]      hint_key [HINTS];
  logic [HINTS-1:0][CTX_BITS-1:0] hint_context;
  logic [HINTS-1:0][1:0]  hint_way;
  logic [HINTS-1:0]       hint_match;
  logic [1:0]             hint_match_way;
  logic [HINTS-1:0]       probe_hint_hit;
  logic                   probe_hinted;
  logic [1:0]             probe_hint_way;
  logic [3:0]             hint_cover;
  logic [3:0]             probe_cover;
  logic [3:0]             tried;

  always_comb begin
    hint_match_way = '0;
    for (int entry = 0; entry < HINTS; entry++) begin
      hint_match[entry] = hint_valid[entry] &&
                          hint_key[entry] == {reader.header.ipv6, reader.header.key};
      hint_match_way = hint_match_way | ({2{hint_match[entry]}} & hint_way[entry]);
    end
  end

  // Ways of the probed set that a hint names
  always_comb begin
    hint_cover = '0;
    for (int entry = 0; entry < HINTS; entry++) begin
      logic [CTX_BITS-1:0] hinted;

      hinted = hint_context[entry];
      if (hint_valid[entry] && hinted[CTX_BITS-1:2] == reader.set) begin
        hint_cover = hint_cover | (4'b0001 << hint_way[entry]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      probe_cover <= hint_cover;
      probe_hint_hit <= hint_match;
      probe_hinted <= |hint_match && (decide_busy || !tried[hint_match_way]);
      probe_hint_way <= hint_match_way;
    end
  end

  // Signature match in phase 1, and one way to read. A hinted way that is no
  // longer a candidate is read all the same, to keep the candidates off the
  // address path, but its compare is ignored and the retry goes through the
  // candidates. A header whose way was wrong reads its next candidate in the
  // cycle of its decision, in place of the probe of the header behind, so a
  // wrong way costs it one period.
  logic       read_busy;
  logic       read_has;
  logic [1:0] read_way;
  logic [3:0] read_candidates;
  logic       read_overlap;
  logic       read_same_key;
  logic [3:0] read_skip;
  logic [3:0] others;
  logic [3:0] candidates;
  logic [1:0] first_way;
  logic [HINTS-1:0] read_hint_hit;

  logic [WAYS-1:0]      way_live;
  logic [WAYS-1:0]      way_version6;
  logic [WAYS-1:0][7:0] way_signature;

  always_comb begin
    way_live = '0;
    way_version6 = '0;
    way_signature = '0;
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        way_live[way] = way_live[way] | (probe_hot[set] & live[4*set + way]);
        way_version6[way] = way_version6[way] | (probe_hot[set] & version6[4*set + way]);
        way_signature[way] = way_signature[way] | ({8{probe_hot[set]}} & signature[4*set + way]);
      end
    end
    for (int way = 0; way < WAYS; way++) begin
      candidates[way] = probe_wants &&
                        way_live[way] &&
                        way_signature[way] == probe_signature &&
                        way_version6[way] == probe_ipv6 &&
                        (probe_second || !tried[way]);
    end
    first_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (candidates[way]) begin
        first_way = 2'(way);
      end
    end
    if (probe_hinted) begin
      first_way = probe_hint_way;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_busy <= 1'b0;
    end else if (phase == 2'd1) begin
      read_busy <= probe_busy || reread;
    end
  end

  always_comb begin
    next_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (untried[way]) begin
        next_way = 2'(way);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      if (reread) begin
        read_has <= 1'b1;
        read_way <= next_way;
        read_candidates <= untried;
        read_overlap <= 1'b0;
        read_same_key <= 1'b0;
        read_skip <= '0;
      end else begin
        read_has <= probe_hinted ? candidates[probe_hint_way] : |candidates;
        read_way <= first_way;
        read_candidates <= candidates;
        read_overlap <= probe_second;
        read_same_key <= probe_same_key;
        read_skip <= (probe_hint_hit == '0) ? probe_cover : 4'b0000;
        read_hint_hit <= probe_hint_hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decide_busy <= 1'b0;
    end else if (phase == 2'd2) begin
      decide_busy <= read_busy && !retry_pending;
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
      bank_enable <= (probe_busy && |candidates) || reread;
      bank_b_enable <= (probe_busy && |candidates && probe_ipv6) || (reread && subject.ipv6);
      bank_write <= 1'b0;
    end else if (phase == 2'd2) begin
      bank_enable <= allocate_pending;
      bank_b_enable <= allocate_pending && subject.ipv6;
      bank_write <= 1'b1;
    end else begin
      bank_enable <= 1'b0;
      bank_b_enable <= 1'b0;
      bank_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      bank_address <= reread ? {oldest.set, next_way} : {probe_set, first_way};
    end else if (phase == 2'd2) begin
      bank_address <= update_context;
    end
  end

  fru_clock_gate u_key_data_gate (
    .clk         (clk),
    .enable      (phase == 2'd2 && allocate_pending),
    .test_enable (scan_en),
    .gated_clk   (key_data_clk)
  );

  always_ff @(posedge key_data_clk) begin
    bank_a_data <= subject.ipv6 ? subject.key[287:160] : subject.key[127:0];
    bank_b_data <= subject.key[159:32];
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

  // Oldest header's key compare, set flags and cell counts, registered in
  // phase 0 for the decision in phase 1. The flags are taken from their next
  // state, so they include every change of this cycle.
  logic          key_match;
  logic [3:0]    set_live;
  logic [3:0]    set_closing;
  logic          set_refusing;
  logic [7:0]    insert_cells;
  logic [7:0]    pass_cells;
  logic [7:0]    stored_header;
  logic [16:0]   insert_bytes;
  logic [16:0]   pass_bytes;
  logic [SETS-1:0] refusing;
  logic            refusal_clear;

  function automatic logic [7:0] cells_for(input logic [16:0] bytes);
    logic [16:0] rounded;
    rounded = bytes + 17'd63;
    return (rounded[16:6] > 11'd255) ? 8'd255 : rounded[13:6];
  endfunction

  assign stored_header = subject.ipv6 ? {1'b0, subject.frag_header_at} : subject.header_bytes;
  assign insert_bytes = {1'b0, subject.payload_bytes} +
                        ((subject.offset8 == '0) ? {9'd0, stored_header} : 17'd0);
  assign pass_bytes = {1'b0, subject.payload_bytes} + {9'd0, subject.header_bytes};

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      if (subject.ipv6) begin
        key_match <= read_has &&
                     bank_a_read == subject.key[287:160] &&
                     bank_b_read == subject.key[159:32] &&
                     bank_c_read[31:0] == subject.key[31:0];
      end else begin
        key_match <= read_has && bank_a_read == subject.key[127:0];
      end
      for (int way = 0; way < WAYS; way++) begin
        set_live[way] <= live_next[{oldest.set, 2'(way)}];
        set_closing[way] <= closing_next[{oldest.set, 2'(way)}];
      end
      set_refusing <= refusing[oldest.set] && !refusal_clear;
      insert_cells <= cells_for(insert_bytes);
      pass_cells <= cells_for(pass_bytes);
    end
  end

  // Refused-key table
  logic [REFUSED-1:0] refused_hit;
  logic [REFUSED-1:0] refused_live;
  logic               refused_full;
  logic               refused_record;
  logic               refused_touch;
  logic               refusal_mark;
  logic               scan_read;
  logic               scan_check;
  logic               scan_pending;

  fru_lookup_refused #(
    .ENTRIES (REFUSED)
  ) u_refused (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .now          (now),
    .timeout      (timeout),
    .compare      (phase == 2'd0),
    .compare_key  ({subject.ipv6, subject.key}),
    .hit          (refused_hit),
    .full         (refused_full),
    .record       (refused_record),
    .record_key   ({subject.ipv6, subject.key}),
    .touch        (refused_touch),
    .touch_mask   (refused_hit),
    .age          (scan_check),
    .age_index    (scan_age_pointer),
    .live         (refused_live)
  );

  // Refusing sets. The marks clear one timeout after the last one was set,
  // judged a cycle late from a registered compare, so a mark set in the cycle
  // of the compare masks it.
  logic [TIME_BITS-1:0] refusal_time;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refusal_clear <= 1'b0;
    end else begin
      refusal_clear <= !refusal_mark && now - refusal_time >= timeout;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refusing <= '0;
    end else if (refusal_mark) begin
      refusing[oldest.set] <= 1'b1;
    end else if (refusal_clear) begin
      refusing <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (refusal_mark) begin
      refusal_time <= now;
    end
  end

  // Decision in phase 1
  logic                 previous_allocate;
  logic                 previous_found;
  logic [8:0]           previous_tag;
  logic [CTX_BITS-1:0]  previous_context;
  logic                 forwarded;
  logic                 way_reused;
  logic                 own_match;
  logic                 matched;
  logic [CTX_BITS-1:0]  matched_context;
  logic                 room;
  logic [1:0]           free_way;
  logic                 refused;
  logic                 decide;
  logic                 retry;
  logic                 jobs_wait;
  logic                 jobs_full;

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

  // The decision cycle is registered in phase 0, since decide_busy changes
  // only at the end of phase 2. The verdict register has its own copy, and
  // both are kept apart from synthesis merging.
  logic decide_verdict;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decide <= 1'b0;
    end else begin
      decide <= phase == 2'd0 && decide_busy;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decide_verdict <= 1'b0;
    end else begin
      decide_verdict <= phase == 2'd0 && decide_busy;
    end
  end

  always_comb begin
    free_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!set_live[way]) begin
        free_way = 2'(way);
      end
    end
  end

  // The header ahead decided after our signature match: take the context that
  // it found or allocated when the key is the same, and ignore a read of the
  // way it just reused. Both are known in phase 0.
  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      forwarded <= read_overlap && read_same_key && previous_found;
      way_reused <= read_overlap && previous_allocate &&
                    previous_context == {oldest.set, read_way};
    end
  end

  assign own_match = key_match && set_live[read_way] && !way_reused;
  assign matched = forwarded ? set_live[previous_context[1:0]] : own_match;
  assign matched_context = forwarded ? previous_context : {oldest.set, read_way};
  assign room = !(&set_live);
  assign refused = |(refused_hit & refused_live);
  assign others = read_candidates & ~(4'b0001 << read_way);
  assign untried = others & ~read_skip;
  assign reread = decide && retry_way;

  always_comb begin
    kind = VERDICT_DROP;
    base_reason = DROP_NONE;
    stores = 1'b0;
    inserts = 1'b0;
    allocating = 1'b0;
    records = 1'b0;
    retry_way = 1'b0;
    chosen_context = matched_context;
    if (subject.unsupported) begin
      kind = VERDICT_PASS_UNSUPPORTED;
      stores = 1'b1;
    end else if (subject.malformed) begin
      base_reason = DROP_MALFORMED;
    end else if (!oldest.enabled) begin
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
      retry_way = 1'b1;
    end else if (refused) begin
      kind = VERDICT_PASS_REFUSED;
      stores = 1'b1;
    end else if (set_refusing || !room) begin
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
  // larger list; a descriptor for a stored fragment; a place in the queue.
  // Both cell counts are compared with every source, and the verdict's kind
  // picks the result.
  logic fresh_insert_ok;
  logic fresh_pass_ok;
  logic list0_insert_ok;
  logic list0_pass_ok;
  logic list1_insert_ok;
  logic list1_pass_ok;
  logic fresh_ok;
  logic larger_ok;

  // The free list takes a reserve off its counts in the cycle after it, which
  // is phase 0 at the latest, so the counts are registered then.
  logic [11:0] fresh_cells;
  logic [11:0] list0_cells;
  logic [11:0] list1_cells;

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      fresh_cells <= cells_available_fresh;
      list0_cells <= cells_available_list0;
      list1_cells <= cells_available_list1;
    end
  end

  assign cells = inserts ? insert_cells : pass_cells;
  assign list1_larger = list1_cells > list0_cells;
  assign fresh_insert_ok = fresh_cells >= {4'd0, insert_cells};
  assign fresh_pass_ok = fresh_cells >= {4'd0, pass_cells};
  assign list0_insert_ok = list0_cells >= {4'd0, insert_cells};
  assign list0_pass_ok = list0_cells >= {4'd0, pass_cells};
  assign list1_insert_ok = list1_cells >= {4'd0, insert_cells};
  assign list1_pass_ok = list1_cells >= {4'd0, pass_cells};
  assign fresh_ok = inserts ? fresh_insert_ok : fresh_pass_ok;
  assign larger_ok = list1_larger ? (inserts ? list1_insert_ok : list1_pass_ok) :
                                    (inserts ? list0_insert_ok : list0_pass_ok);

  always_comb begin
    cells_ok = 1'b1;
    if (fresh_ok) begin
      source = SOURCE_FRESH;
    end else if (larger_ok) begin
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

  // An insert needs a place in the job table, and every verdict a place in
  // the writer's verdict queue, else the header is decided again in the next
  // period
  logic verdict_room_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      verdict_room_seen <= 1'b0;
    end else begin
      verdict_room_seen <= verdict_room;
    end
  end

  assign jobs_wait = inserts && jobs_full;
  assign retry = retry_way || jobs_wait || !verdict_room_seen || release_guard;

  // The verdict's changes to the refused keys are made in phase 2, while the
  // header is still the oldest
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refused_record <= 1'b0;
      refused_touch <= 1'b0;
      refusal_mark <= 1'b0;
    end else begin
      refused_record <= decide && !retry && records && !refused_full;
      refused_touch <= decide && !retry && kind == VERDICT_PASS_REFUSED;
      refusal_mark <= decide && !retry && records && refused_full;
    end
  end

  // Hint of a verdict whose key met another live key of its signature: the
  // entry that the header hit, else an empty entry, else the next in turn. A
  // header that follows one of the same key leaves the entry to it. A key of
  // the signature that the header ahead has just allocated was no candidate
  // in our match, so it is checked here.
  logic             ahead_collision;
  logic             collision;
  logic             hint_record;
  logic [HINTS-1:0] hint_load;
  logic [HINTS-1:0] hint_clear;
  logic             hint_load_freed;
  logic [HINT_BITS-1:0] hint_victim;
  logic [HINT_BITS-1:0] hint_empty;

  assign ahead_collision = read_overlap && previous_allocate && previous_context[7:2] == oldest.set &&
                           previous_tag == {subject.ipv6, oldest.signature};
  assign collision = tried != '0 || (read_candidates != '0 && (allocating || others != '0)) ||
                     ahead_collision;
  assign hint_record = decide && !retry && admit && inserts && collision &&
                       !(read_overlap && read_same_key);

  always_comb begin
    hint_empty = '0;
    for (int entry = HINTS - 1; entry >= 0; entry--) begin
      if (!hint_valid[entry]) begin
        hint_empty = HINT_BITS'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hint_load <= '0;
      hint_victim <= '0;
    end else begin
      hint_load <= '0;
      if (hint_record) begin
        if (read_hint_hit != '0) begin
          hint_load <= read_hint_hit;
        end else if (!(&hint_valid)) begin
          hint_load <= HINTS'(1) << hint_empty;
        end else begin
          hint_load <= HINTS'(1) << hint_victim;
          hint_victim <= hint_victim + HINT_BITS'(1);
        end
      end
    end
  end

  // The frees are registered, so the clear compares start at flip-flops. A
  // hint loaded in the cycle that its own context is freed is not kept.
  always_comb begin
    for (int entry = 0; entry < HINTS; entry++) begin
      hint_clear[entry] = (free_ready && hint_context[entry] == free_target) ||
                          (last_release && hint_context[entry] == release_target);
    end
  end

  assign hint_load_freed = (free_ready && update_context == free_target) ||
                           (last_release && update_context == release_target);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hint_valid <= '0;
    end else begin
      hint_valid <= (hint_valid & ~hint_clear) | (hint_load & {HINTS{!hint_load_freed}});
    end
  end

  // Written in phase 2, while the header is still the oldest
  for (genvar entry = 0; entry < HINTS; entry++) begin : g_hint
    logic              hint_clk;
    logic [KEY_BITS:0]   key_value;
    logic [CTX_BITS-1:0] context_value;

    fru_clock_gate u_gate (
      .clk         (clk),
      .enable      (hint_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (hint_clk)
    );

    always_ff @(posedge hint_clk) begin
      key_value <= {subject.ipv6, subject.key};
      context_value <= update_context;
    end

    assign hint_key[entry] = key_value;
    assign hint_context[entry] = context_value;
    assign hint_way[entry] = context_value[1:0];
  end

  // Retry in the next period
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retry_pending <= 1'b0;
    end else if (decide) begin
      retry_pending <= retry && !retry_way;
    end else if (phase == 2'd2) begin
      retry_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tried <= '0;
    end else if (decide && retry_way) begin
      tried <= tried | (4'b0001 << read_way);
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

  assign pop = decided;

  // The verdict's change to the table, applied in phase 2. The new tag is
  // registered once for each quarter of the contexts, loaded only for its
  // own quarter, which keeps the fanout of each copy at 64 flip-flops.
  logic [3:0][8:0] update_tag;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_update_tag
    always_ff @(posedge clk) begin
      if (decide && chosen_context[7:6] == 2'(quarter)) begin
        update_tag[quarter] <= {subject.ipv6, oldest.signature};
      end
    end
  end

  // These follow a decision, so they are high in phase 2 only, and their
  // users need no phase compare. The keep holds allocate_pending apart from
  // its copies below.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_count <= 1'b0;
      allocate_pending <= 1'b0;
      previous_allocate <= 1'b0;
      previous_found <= 1'b0;
    end else begin
      update_count <= decide && !retry && admit && inserts;
      allocate_pending <= decide && !retry && admit && allocating;
      if (decide) begin
        previous_allocate <= !retry && admit && allocating;
        previous_found <= !retry && (matched || (admit && allocating));
      end
    end
  end

  // Copies of allocate_pending for its wide loads (each quarter of the
  // contexts, each half of the bank C write word), kept apart from merging
  logic [3:0] allocate_quarter;
  logic [1:0] allocate_half;

  for (genvar copy = 0; copy < 4; copy++) begin : g_allocate_quarter
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        allocate_quarter[copy] <= 1'b0;
      end else begin
        allocate_quarter[copy] <= decide && !retry && admit && allocating;
      end
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_allocate_half
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        allocate_half[copy] <= 1'b0;
      end else begin
        allocate_half[copy] <= decide && !retry && admit && allocating;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      update_context <= chosen_context;
      previous_context <= chosen_context;
      previous_tag <= {subject.ipv6, oldest.signature};
    end
  end

  // Verdict
  assign lost_drop = lost != '0 && queue_count == '0 && !probe_busy && !read_busy && !decide_busy &&
                     verdict_room_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lost <= '0;
    end else begin
      lost <= lost - (lost_drop ? 16'(lost_cells) : 16'd0) + 16'(header_valid && !push);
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
      verdict.cells <= lost_cells;
    end else if (decide_verdict) begin
      verdict.kind <= verdict_kind_t'(admit ? kind : VERDICT_DROP);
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
  // from flip-flops alone. Scanner reads load in phase 0, key reads of IPv6
  // probes in phase 1 and allocation writes in phase 2. An IPv6 header that
  // may read its next way claims phase 1 too, since its retry is known only
  // in that cycle. Each claim is a
  // register that is high in its own phase only, set from the next state of
  // its inputs.
  logic                 scan_load;
  logic                 key_read_claim;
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
  context_word_t        fresh_word;

  logic scan_due_next;
  logic expire_valid_next;

  assign scan_due_next = scan_timer == 6'd63 || (scan_due && !scan_load);
  assign expire_valid_next = expires || (expire_valid && !expire_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_load <= 1'b0;
      key_read_claim <= 1'b0;
    end else begin
      scan_load <= phase == 2'd2 && scan_due_next && !expire_valid_next;
      key_read_claim <= (probe_start && reader.enabled && reader.header.ipv6 &&
                         !reader.header.unsupported && !reader.header.malformed) ||
                        (phase == 2'd0 && decide_busy && oldest.header.ipv6 && untried != '0);
    end
  end

  assign context_grant = !scan_load && !key_read_claim && !allocate_pending;

  assign engine_access = context_request && context_grant;

  always_comb begin
    fresh_word = '0;
    fresh_word.arrival = now;
    fresh_word.key_rest = subject.ipv6 ? subject.key[31:0] : 32'd0;
  end

  assign c_data_load = allocate_pending || (engine_access && context_write);
  assign c_next_data[63:0] = allocate_half[0] ? fresh_word[63:0] : context_write_data[63:0];
  assign c_next_data[127:64] = allocate_half[1] ? fresh_word[127:64] : context_write_data[127:64];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c_enable <= 1'b0;
      c_write <= 1'b0;
    end else begin
      c_enable <= !context_grant || engine_access;
      c_write <= allocate_pending || (engine_access && context_write);
    end
  end

  always_ff @(posedge clk) begin
    if (scan_load) begin
      c_address <= scan_pointer;
    end else if (key_read_claim) begin
      c_address <= reread ? {oldest.set, next_way} : {probe_set, first_way};
    end else if (allocate_pending) begin
      c_address <= update_context;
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

  // Events of the insert engine and the gather, registered on entry
  logic                event_release;
  logic [CTX_BITS-1:0] event_release_context;
  logic                event_release_dropped;
  logic                event_close;
  logic [CTX_BITS-1:0] event_close_context;
  logic                event_free;
  logic [CTX_BITS-1:0] event_free_context;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_release <= 1'b0;
      event_close <= 1'b0;
      event_free <= 1'b0;
    end else begin
      event_release <= pending_release_valid;
      event_close <= close_valid;
      event_free <= context_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_release_context <= pending_release_context;
    event_release_dropped <= pending_release_dropped;
    event_close_context <= close_context;
    event_free_context <= context_free_id;
  end

  // Timeout scanner. The scanned context's arrival time is registered when
  // its word comes in phase 2 and judged in phase 0, when the job table
  // already holds the verdict of phase 1. A context whose close waits in the
  // entry register counts as closed.
  context_word_t        scanned;
  logic [TIME_BITS-1:0] scan_arrival;
  logic [TIME_BITS-1:0] scan_age;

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

  assign scanned = bank_c_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_check <= 1'b0;
    end else begin
      scan_check <= scan_read;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_read) begin
      scan_arrival <= scanned.arrival;
    end
  end

  assign scan_age = now - scan_arrival;

  // The pointer moves only after a check and checks are at least 3 cycles
  // apart, so the flags of the context to check are registered a cycle ahead
  // from their next state. The pointer is copied for each of its loads (the
  // refused keys, the job table, each quarter of the flag select), each copy
  // kept apart from synthesis merging.
  logic [3:0][5:0]      scan_quarter_pointer;
  logic [CTX_BITS-1:0]  scan_job_pointer;
  logic [3:0]           quarter_expirable;
  logic                 scan_expirable;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_scan_quarter
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        scan_quarter_pointer[quarter] <= '0;
      end else if (scan_check) begin
        scan_quarter_pointer[quarter] <= scan_quarter_pointer[quarter] + 6'd1;
      end
    end

    assign quarter_expirable[quarter] = expirable_next[{2'(quarter), scan_quarter_pointer[quarter]}];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_job_pointer <= '0;
    end else if (scan_check) begin
      scan_job_pointer <= scan_job_pointer + CTX_BITS'(1);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_age_pointer <= '0;
    end else if (scan_check) begin
      scan_age_pointer <= scan_age_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    scan_expirable <= quarter_expirable[scan_pointer[7:6]];
  end

  assign expires = scan_check && scan_expirable && !scan_pending &&
                   !(event_close && event_close_context == scan_pointer) &&
                   !(last_release && release_target == scan_pointer) &&
                   scan_age >= timeout;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_pointer <= '0;
      expire_valid <= 1'b0;
    end else begin
      if (scan_check) begin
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

  // Insert jobs between verdict and release, each with its context. A
  // context has jobs pending while one of these names it. A release removes
  // the first entry that names its context. The gather's request to free a
  // context with jobs pending marks all of them, so the release of its last
  // job frees it.
  logic [JOBS-1:0]               job_valid;
  logic [JOBS-1:0]               job_marked;
  logic [JOBS-1:0][CTX_BITS-1:0] job_context;
  logic [JOBS-1:0]               job_open;
  logic [JOBS-1:0]               release_match;
  logic [JOBS-1:0]               release_slot;
  logic [JOBS-1:0]               free_match;
  logic [JOBS-1:0]               scan_match;
  logic                          release_idle;
  logic                          free_idle;

  assign jobs_full = &job_valid;
  assign job_open = ~job_valid & (job_valid + JOBS'(1));

  // The clock gate's simulation model latches its enable, which Verilator
  // reports as an asynchronous use of the load strobes here and below.
  // verilator lint_off SYNCASYNCNET

  for (genvar slot = 0; slot < JOBS; slot++) begin : g_job
    logic load;
    logic gated_clk;

    assign load = update_count && job_open[slot];
    assign release_match[slot] = job_valid[slot] && job_context[slot] == event_release_context;
    assign free_match[slot] = job_valid[slot] && job_context[slot] == event_free_context;
    assign scan_match[slot] = job_valid[slot] && job_context[slot] == scan_job_pointer;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        job_valid[slot] <= 1'b0;
        job_marked[slot] <= 1'b0;
      end else if (load) begin
        job_valid[slot] <= 1'b1;
        job_marked[slot] <= event_free && update_context == event_free_context;
      end else begin
        if (event_release && release_slot[slot]) begin
          job_valid[slot] <= 1'b0;
        end
        if (event_free && free_match[slot]) begin
          job_marked[slot] <= 1'b1;
        end
      end
    end

    fru_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      job_context[slot] <= update_context;
    end
  end

  // More than one entry set, in a tree of groups of four
  function automatic logic several(input logic [JOBS-1:0] match);
    logic [JOBS/4-1:0] group_any;
    logic [JOBS/4-1:0] group_several;
    several = 1'b0;
    for (int group = 0; group < JOBS / 4; group++) begin
      group_any[group] = |match[4*group +: 4];
      group_several[group] = (match[4*group] && |match[4*group+1 +: 3]) ||
                             (match[4*group+1] && |match[4*group+2 +: 2]) ||
                             (match[4*group+2] && match[4*group+3]);
      several = several || group_several[group];
    end
    for (int first = 0; first < JOBS / 4; first++) begin
      for (int other = first + 1; other < JOBS / 4; other++) begin
        several = several || (group_any[first] && group_any[other]);
      end
    end
  endfunction

  assign release_slot = release_match & (~release_match + JOBS'(1));
  assign release_idle = !several(release_match) &&
                        !(update_count && update_context == event_release_context);
  assign free_idle = !((event_release && event_release_context == event_free_context) ?
                       several(free_match) : |free_match) &&
                     !(update_count && update_context == event_free_context);
  assign scan_pending = |scan_match;

  // A context that no job has been linked into is empty. When the writer
  // drops its last pending job, the context is freed like one that the
  // gather has asked for, so a dropped fragment of a new key leaves no
  // context behind.
  logic [CONTEXTS-1:0] release_hot;
  logic                release_empty;

  // Frees are decided from the job table a cycle after the event and made in
  // the next. A context that the gather frees is closing by then, so no
  // verdict adds a job to it in between.
  logic release_dropped_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_ready <= 1'b0;
      last_release <= 1'b0;
      release_dropped_seen <= 1'b0;
    end else begin
      free_ready <= event_free && free_idle;
      last_release <= event_release && release_idle &&
                      (|(release_slot & job_marked) || (event_release_dropped && release_empty));
      release_dropped_seen <= event_release && event_release_dropped;
    end
  end

  always_ff @(posedge clk) begin
    free_target <= event_free_context;
    release_target <= event_release_context;
  end

  // An empty context is not closing when its dropped job frees it, so a
  // verdict that matches it while the free is being decided is taken again
  // in the next period, when the context is gone. The job table covers
  // verdicts older than these two cycles.
  assign release_guard = matched &&
      ((event_release && event_release_dropped && matched_context == event_release_context) ||
       (release_dropped_seen && matched_context == release_target));

  // Context state. A context is closing once the engine has closed it or the
  // gather has asked for it to be freed. It is freed by the gather's request
  // when it has no job pending, or else by the release of its last job. An
  // empty context is also freed by the dropped release of its last job.
  // The strobe enters at the 16 high lines of the decode, not at its 256
  // outputs
  function automatic logic [CONTEXTS-1:0] decode(input logic [CTX_BITS-1:0] index,
                                                 input logic strobe);
    logic [15:0] high;
    logic [15:0] low;
    high = strobe ? 16'd1 << index[7:4] : 16'd0;
    low = 16'd1 << index[3:0];
    for (int bit_index = 0; bit_index < CONTEXTS; bit_index++) begin
      decode[bit_index] = high[bit_index / 16] && low[bit_index % 16];
    end
  endfunction

  logic [CONTEXTS-1:0] update_hot;
  logic [CONTEXTS-1:0] close_hot;
  logic [CONTEXTS-1:0] free_hot;
  logic [CONTEXTS-1:0] ready_hot;
  logic [CONTEXTS-1:0] last_release_hot;
  logic                freed_by_free;
  logic                freed_by_release;
  logic                allocated;

  assign update_hot = decode(update_context, 1'b1);
  assign close_hot = decode(event_close_context, event_close);
  assign free_hot = decode(event_free_context, event_free);
  assign ready_hot = decode(free_target, free_ready);
  assign last_release_hot = decode(release_target, last_release);
  assign release_hot = decode(event_release_context, event_release);
  assign release_empty = |(release_hot & empty);

  // The context state takes the core reset through registers of its own,
  // one per 32 contexts, since the last stage of the reset tree can't reach
  // 512 flip-flops in a cycle. A core reset lasts at least 4 cycles, so the
  // state is still cleared, and in the one cycle by which it leaves reset
  // later no event or allocation can reach it.
  logic [7:0] context_reset_n;

  for (genvar group = 0; group < 8; group++) begin : g_context_reset
    (* keep *)
    always_ff @(posedge clk) begin
      context_reset_n[group] <= reset_n;
    end
  end

  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    logic       allocate;
    logic       state_live;
    logic       state_closing;
    logic       state_empty;
    logic       tag_clk;
    logic [8:0] tag;

    assign allocate = allocate_quarter[index / 64] && update_hot[index];
    assign freed[index] = state_live && (ready_hot[index] || last_release_hot[index]);
    assign live_next[index] = allocate || (state_live && !freed[index]);
    assign closing_next[index] = !allocate && !freed[index] &&
                                 (state_closing || close_hot[index] || free_hot[index]);

    always_ff @(posedge clk) begin
      if (!context_reset_n[index / 32]) begin
        state_live <= 1'b0;
        state_closing <= 1'b0;
        state_empty <= 1'b0;
      end else begin
        state_live <= live_next[index];
        state_closing <= closing_next[index];
        state_empty <= allocate ||
                       (state_empty && !freed[index] && !(release_hot[index] && !event_release_dropped));
      end
    end

    assign empty[index] = state_empty;

    // Signature and version change only at allocation
    fru_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (allocate),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= update_tag[index / 64];
    end

    assign live[index] = state_live;
    assign signature[index] = tag[7:0];
    assign version6[index] = tag[8];
    assign expirable_next[index] = live_next[index] && !closing_next[index];
  end
  // verilator lint_on SYNCASYNCNET

  // The live count follows a cycle behind the frees
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      freed_by_free <= 1'b0;
      freed_by_release <= 1'b0;
      allocated <= 1'b0;
      contexts_live <= '0;
    end else begin
      freed_by_free <= |(freed & ready_hot);
      freed_by_release <= |(freed & last_release_hot & ~ready_hot);
      allocated <= allocate_pending;
      contexts_live <= contexts_live + 9'(allocated) - 9'(freed_by_free) - 9'(freed_by_release);
    end
  end

endmodule
