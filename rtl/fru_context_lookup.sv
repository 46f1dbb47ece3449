// Context lookup.
// Every context keeps beside its flags the 26 bits of its key's fold that its
// set does not imply, and a header's candidates are the live ways of its set
// whose fold bits and version equal its own. The key banks then tell a
// candidate's key apart on their own, since equal addresses and an equal fold
// give an equal identification. A header reads its candidates one a cycle,
// the header behind it is matched and read while it waits for its verdict,
// and verdicts are at least 3 cycles apart. Bank C is shared with the insert
// engine, which gets every cycle that we don't claim one cycle ahead.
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
  localparam int TAG_BITS = 27;

  typedef struct packed {
    header_t     header;
    logic [5:0]  set;
    logic [25:0] fold;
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

  // Fold, set and fold bits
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
    incoming.fold = fold[31:6];
    // ENABLE is sampled here once for the header, because its match, its
    // decision and any retry must all see the same value
    incoming.enabled = settings.enable;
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
  logic        push_open;
  logic [15:0] lost_kept;
  entry_t      oldest;
  entry_t      second;
  entry_t      third;
  header_t     subject;

  assign queue_full = queue_count == QUEUE_COUNT_BITS'(QUEUE_DEPTH) && !pop;
  assign lost_last = lost[15:8] == '0;
  assign lost_cells = lost_last ? lost[7:0] : 8'd255;
  assign push_open = (lost == '0 || (lost_drop && lost_last)) && !queue_full;
  assign push = header_valid && push_open;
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
    .second    (second),
    .third     (third)
  );

  // Context flags, their next state and the fold tags
  logic [CONTEXTS-1:0]               live;
  logic [CONTEXTS-1:0][TAG_BITS-1:0] tags;
  logic [CONTEXTS-1:0]               expirable_next;
  logic [CONTEXTS-1:0]               live_next;
  logic [CONTEXTS-1:0]               closing_next;
  logic [CONTEXTS-1:0]               freed;
  logic [CONTEXTS-1:0]               empty;

  // State used ahead of its logic
  logic                decide;
  logic                decided;
  // The key banks' write data is loaded through a clock gate on
  // allocate_pending, whose simulation model Verilator reads as an
  // asynchronous use
  // verilator lint_off SYNCASYNCNET
  logic                allocate_pending;
  // verilator lint_on SYNCASYNCNET
  logic                update_count;
  logic [CTX_BITS-1:0] update_context;
  logic                previous_allocate;
  logic                previous_found;
  logic [TAG_BITS-1:0] previous_tag;
  logic [CTX_BITS-1:0] previous_context;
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

  function automatic logic [1:0] lowest(input logic [3:0] ways);
    lowest = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (ways[way]) begin
        lowest = 2'(way);
      end
    end
  endfunction

  function automatic logic [1:0] highest(input logic [3:0] ways);
    highest = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (ways[way]) begin
        highest = 2'(way);
      end
    end
  endfunction

  // Headers in flight are queue entries 0 and 1 once matched. Each keeps the
  // ways that it has still to read, the ways whose key compared equal, and
  // whether a header was ahead of it at its probe with the same key.
  logic [1:0]      held;
  logic [1:0][3:0] left;
  logic [1:0][3:0] found;
  logic [1:0]      ahead;
  logic [1:0]      same;

  // Probe: the set and fold bits of the next header, registered for its
  // match in the next cycle. At most one header ahead of it may be undecided
  // at its match, so the third entry is probed only in the cycle that the
  // oldest is decided, and its match is dropped if that decision was retried.
  logic            probe_start;
  logic            probe_busy;
  logic            probe_speculative;
  logic            matching;
  logic [1:0]      probe_index;
  logic [1:0]      probe_position;
  logic            probe_wants;
  logic            probe_ipv6;
  logic            probe_ahead;
  logic            probe_same;
  logic [5:0]      probe_set;
  logic [SETS-1:0] probe_hot;
  logic [TAG_BITS-1:0] probe_tag;
  entry_t          reader;
  logic            front_same;
  logic            back_same;

  assign matching = probe_busy && !(probe_speculative && !decided);
  assign probe_index = 2'(held[0]) + 2'(held[1]) + 2'(matching);
  assign probe_start = QUEUE_COUNT_BITS'(probe_index) < queue_count &&
                       (probe_index <= 2'd1 || (probe_index == 2'd2 && decide));

  always_comb begin
    case (probe_index)
      2'd0: reader = oldest;
      2'd1: reader = second;
      default: reader = third;
    endcase
  end

  assign front_same = second.header.ipv6 == oldest.header.ipv6 && second.header.key == oldest.header.key;
  assign back_same = third.header.ipv6 == second.header.ipv6 && third.header.key == second.header.key;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      probe_busy <= 1'b0;
    end else begin
      probe_busy <= probe_start;
    end
  end

  // The match reads the set's flags and tags through a registered one-hot
  // select, so that each select flop drives the gates of its own set rather
  // than a binary select driving the whole 64-set read mux. A pop in this
  // cycle moves the header one place down for its match.
  always_ff @(posedge clk) begin
    if (probe_start) begin
      probe_speculative <= probe_index == 2'd2;
      probe_position <= probe_index - 2'(decided);
      probe_wants <= reader.enabled && !reader.header.unsupported && !reader.header.malformed;
      probe_ipv6 <= reader.header.ipv6;
      probe_set <= reader.set;
      probe_hot <= SETS'(1) << reader.set;
      probe_tag <= {reader.header.ipv6, reader.fold};
      probe_ahead <= probe_index != 2'd0;
      probe_same <= probe_index == 2'd1 ? front_same : back_same;
    end
  end

  // Match. A context that the last verdict allocated is not in the flags
  // until the next cycle, so its way is added from the verdict's registers.
  logic [WAYS-1:0]                way_live;
  logic [WAYS-1:0][TAG_BITS-1:0]  way_tag;
  logic [3:0]                     candidates;

  always_comb begin
    way_live = '0;
    way_tag = '0;
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        way_live[way] = way_live[way] | (probe_hot[set] & live[4*set + way]);
        way_tag[way] = way_tag[way] | ({TAG_BITS{probe_hot[set]}} & tags[4*set + way]);
      end
    end
    for (int way = 0; way < WAYS; way++) begin
      candidates[way] = probe_wants &&
                        ((way_live[way] && way_tag[way] == probe_tag) ||
                         (allocate_pending && update_context == {probe_set, 2'(way)} &&
                          previous_tag == probe_tag));
    end
  end

  // Reads in header order. An IPv6 header reads one candidate a cycle from
  // banks A and B together. Bank B holds a copy of an IPv4 key, so an IPv4
  // header reads its lowest candidate from bank A and its highest from bank B
  // in the same cycle. An allocation write takes its cycle first. A header
  // matched with nothing ahead of it to read sends its first read from the
  // match itself.
  logic       issue;
  logic       issue_match;
  logic [1:0] issue_position;
  logic [3:0] issue_ways;
  logic [5:0] issue_set;
  logic       issue_ipv6;
  logic [1:0] issue_way_a;
  logic [1:0] issue_way_b;
  logic       issue_pair;
  logic [3:0] issued;

  always_comb begin
    issue = 1'b0;
    issue_match = 1'b0;
    issue_position = 2'd0;
    issue_ways = left[0];
    issue_set = oldest.set;
    issue_ipv6 = oldest.header.ipv6;
    if (allocate_pending) begin
      issue = 1'b0;
    end else if (left[0] != '0) begin
      issue = 1'b1;
    end else if (left[1] != '0) begin
      issue = 1'b1;
      issue_position = 2'd1;
      issue_ways = left[1];
      issue_set = second.set;
      issue_ipv6 = second.header.ipv6;
    end else if (matching && candidates != '0) begin
      issue = 1'b1;
      issue_match = 1'b1;
      issue_position = probe_position;
      issue_ways = candidates;
      issue_set = probe_set;
      issue_ipv6 = probe_ipv6;
    end
    issue_way_a = lowest(issue_ways);
    issue_way_b = issue_ipv6 ? issue_way_a : highest(issue_ways);
    issue_pair = issue_way_b != issue_way_a;
    issued = (4'b0001 << issue_way_a) | (4'b0001 << issue_way_b);
  end

  // A read is in the banks in the cycle after its issue and compared in the
  // one after that. Its header moves down a place when the oldest pops.
  logic       reading;
  logic       reading_position;
  logic [1:0] reading_way_a;
  logic [1:0] reading_way_b;
  logic       reading_pair;
  logic       comparing;
  logic       compare_position;
  logic [1:0] compare_way_a;
  logic [1:0] compare_way_b;
  logic       compare_pair;
  logic [3:0] compare_hits;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      comparing <= 1'b0;
    end else begin
      reading <= issue;
      comparing <= reading;
    end
  end

  always_ff @(posedge clk) begin
    reading_position <= issue_position != 2'(decided);
    reading_way_a <= issue_way_a;
    reading_way_b <= issue_way_b;
    reading_pair <= issue_pair;
    compare_position <= reading_position && !decided;
    compare_way_a <= reading_way_a;
    compare_way_b <= reading_way_b;
    compare_pair <= reading_pair;
  end

  // Headers in flight, updated in place and then moved down on a pop
  logic [2:0]      held_update;
  logic [2:0][3:0] left_update;
  logic [2:0][3:0] found_update;
  logic [2:0]      ahead_update;
  logic [2:0]      same_update;

  always_comb begin
    held_update = {1'b0, held};
    left_update = {4'd0, left};
    found_update = {4'd0, found};
    ahead_update = {1'b0, ahead};
    same_update = {1'b0, same};
    if (issue && !issue_match) begin
      left_update[issue_position] = left[issue_position[0]] & ~issued;
    end
    if (comparing) begin
      found_update[compare_position] = found[compare_position] | compare_hits;
    end
    if (matching) begin
      held_update[probe_position] = 1'b1;
      left_update[probe_position] = candidates & ~({4{issue_match}} & issued);
      found_update[probe_position] = '0;
      ahead_update[probe_position] = probe_ahead;
      same_update[probe_position] = probe_same;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held <= '0;
      left <= '0;
      found <= '0;
    end else if (pop) begin
      held <= held_update[2:1];
      left <= left_update[2:1];
      found <= found_update[2:1];
    end else begin
      held <= held_update[1:0];
      left <= left_update[1:0];
      found <= found_update[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      ahead <= ahead_update[2:1];
      same <= same_update[2:1];
    end else begin
      ahead <= ahead_update[1:0];
      same <= same_update[1:0];
    end
  end

  // The oldest is checked once its last read is compared and the verdict
  // before it is 3 cycles back, and decided in the next cycle
  logic check;
  logic decide_gap;

  assign check = held[0] && left[0] == '0 && !(reading && !reading_position) && !decide && !decide_gap;

  // Key banks
  logic         bank_enable;
  logic         bank_write;
  logic         bank_b_enable;
  logic [7:0]   bank_address;
  logic [7:0]   bank_b_address;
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
    end else begin
      bank_enable <= allocate_pending || issue;
      bank_b_enable <= allocate_pending || (issue && (issue_ipv6 || issue_pair));
      bank_write <= allocate_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate_pending) begin
      bank_address <= update_context;
      bank_b_address <= update_context;
    end else if (issue) begin
      bank_address <= {issue_set, issue_way_a};
      bank_b_address <= {issue_set, issue_way_b};
    end
  end

  fru_clock_gate u_key_data_gate (
    .clk         (clk),
    .enable      (allocate_pending),
    .test_enable (scan_en),
    .gated_clk   (key_data_clk)
  );

  always_ff @(posedge key_data_clk) begin
    bank_a_data <= subject.ipv6 ? subject.key[287:160] : subject.key[127:0];
    bank_b_data <= subject.ipv6 ? subject.key[159:32] : subject.key[127:0];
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
    .address    (bank_b_address),
    .write_data (bank_b_data),
    .read_data  (bank_b_read)
  );

  // Key compare of the ways read, against the key of their header. An IPv6
  // way needs both banks equal. For IPv4 each bank has a way of its own, and
  // bank B is read only when two ways were left.
  header_t      compared;
  logic [127:0] compare_a;
  logic [127:0] compare_b;
  logic         equal_a;
  logic         equal_b;

  assign compared = compare_position ? second.header : oldest.header;
  assign compare_a = compared.ipv6 ? compared.key[287:160] : compared.key[127:0];
  assign compare_b = compared.ipv6 ? compared.key[159:32] : compared.key[127:0];
  assign equal_a = bank_a_read == compare_a;
  assign equal_b = bank_b_read == compare_b;
  assign compare_hits = compared.ipv6 ? {4{equal_a && equal_b}} & (4'b0001 << compare_way_a) :
                                        ({4{equal_a}} & (4'b0001 << compare_way_a)) |
                                        ({4{equal_b && compare_pair}} & (4'b0001 << compare_way_b));

  // Set flags and cell counts of the oldest, registered in the check cycle
  // for the decision in the next. The flags are taken from their next state,
  // so they include every change of this cycle.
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
    if (check) begin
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
    .compare      (check),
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

  // Decision
  logic                 forwarded;
  logic [3:0]           reused;
  logic [3:0]           hits;
  logic                 matched;
  logic [CTX_BITS-1:0]  matched_context;
  logic                 room;
  logic [1:0]           free_way;
  logic                 refused;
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

  // The decision cycle is registered in the check cycle. The verdict register
  // has its own copy, and both are kept apart from synthesis merging.
  logic decide_verdict;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decide <= 1'b0;
    end else begin
      decide <= check;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decide_verdict <= 1'b0;
    end else begin
      decide_verdict <= check;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decide_gap <= 1'b0;
    end else begin
      decide_gap <= decide;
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

  // The header ahead was decided after our match: take the context that it
  // found or allocated when the key is the same, and ignore a read of the way
  // that it allocated, whose key may have changed under the read.
  always_ff @(posedge clk) begin
    if (check) begin
      forwarded <= ahead[0] && same[0] && previous_found;
      reused <= (ahead[0] && previous_allocate && previous_context[7:2] == oldest.set) ?
                4'b0001 << previous_context[1:0] : 4'b0000;
    end
  end

  assign hits = found[0] & set_live & ~reused;
  assign matched = forwarded ? set_live[previous_context[1:0]] : hits != '0;
  assign matched_context = forwarded ? previous_context : {oldest.set, lowest(hits)};
  assign room = !(&set_live);
  assign refused = |(refused_hit & refused_live);

  always_comb begin
    kind = VERDICT_DROP;
    base_reason = DROP_NONE;
    stores = 1'b0;
    inserts = 1'b0;
    allocating = 1'b0;
    records = 1'b0;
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

  // The free list takes a reserve off its counts in the cycle after it, and
  // the check comes a cycle later at the earliest, so the counts are
  // registered then.
  logic [11:0] fresh_cells;
  logic [11:0] list0_cells;
  logic [11:0] list1_cells;

  always_ff @(posedge clk) begin
    if (check) begin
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
  // the writer's verdict queue, else the header is checked and decided again
  // 3 cycles later
  logic verdict_room_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      verdict_room_seen <= 1'b0;
    end else begin
      verdict_room_seen <= verdict_room;
    end
  end

  assign jobs_wait = inserts && jobs_full;
  assign retry = jobs_wait || !verdict_room_seen || release_guard;

  // The verdict's changes to the refused keys are made in the next cycle,
  // while the header is still the oldest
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

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decided <= 1'b0;
    end else begin
      decided <= decide && !retry;
    end
  end

  assign pop = decided;

  // The verdict's change to the table, applied in the next cycle. The new tag
  // is registered once for each quarter of the contexts, loaded only for its
  // own quarter, which keeps the fanout of each copy at 64 flip-flops.
  logic [3:0][TAG_BITS-1:0] update_tag;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_update_tag
    always_ff @(posedge clk) begin
      if (decide && chosen_context[7:6] == 2'(quarter)) begin
        update_tag[quarter] <= {subject.ipv6, oldest.fold};
      end
    end
  end

  // These follow a verdict, so they are high for one cycle after it. The
  // keep holds allocate_pending apart from its copies below.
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
      if (decide && !retry) begin
        previous_allocate <= admit && allocating;
        previous_found <= matched || (admit && allocating);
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
    end
  end

  always_ff @(posedge clk) begin
    if (decide && !retry) begin
      previous_context <= chosen_context;
      previous_tag <= {subject.ipv6, oldest.fold};
    end
  end

  // Verdict
  assign lost_drop = lost != '0 && queue_count == '0 && !probe_busy && verdict_room_seen;

  // The header port enters the count at its last select
  assign lost_kept = lost - (lost_drop ? 16'(lost_cells) : 16'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lost <= '0;
    end else begin
      lost <= (header_valid && !push_open) ? lost_kept + 16'd1 : lost_kept;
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
  // from flip-flops alone. We claim it only for scanner reads and allocation
  // writes. A scanner read is not planned in a decision cycle, so that it
  // never meets the allocation write that the decision may bring.
  logic                 scan_load;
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
    end else begin
      scan_load <= scan_due_next && !expire_valid_next && !decide;
    end
  end

  assign context_grant = !scan_load && !allocate_pending;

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
  // its word comes, and judged in the next cycle that is not a decision
  // cycle, so that the job table or the job being added holds every verdict
  // before it. A context whose close waits in the entry register counts as
  // closed.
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

  logic scan_waiting;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_check <= 1'b0;
      scan_waiting <= 1'b0;
    end else begin
      scan_check <= (scan_read || scan_waiting) && !check;
      scan_waiting <= (scan_read || scan_waiting) && check;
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
  assign scan_pending = |scan_match || (update_count && update_context == scan_job_pointer);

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
    logic [TAG_BITS-1:0] tag;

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

    // The fold tag changes only at allocation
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
    assign tags[index] = tag;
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
