// Holds each packet's beats until its verdict, then writes the stored bytes into
// the cells popped for it and sends one job at the end of the packet.
// Beats pass through a two-beat window, and every output word is cut from the
// window with a per-lane shift of 4-byte lanes, so header strips, the IPv6
// Fragment header removal and whole pass-through packets all take one beat a
// cycle. Words, cells and job details meet in small queues in front of the
// crossbar port, so write_ready stalls never reach the ingress.
module fru_cell_writer
  import fru_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Ingress beats after the port register
  input  logic                  beat_valid,
  input  logic [255:0]          beat_data,
  input  logic [31:0]           beat_keep,
  input  logic                  beat_last,
  input  logic                  beat_user,

  // Verdicts from the lookup, in packet order
  input  logic                  verdict_valid,
  input  verdict_t              verdict,
  output logic                  verdict_room,

  // Cells from the free lists
  output logic                  pop_valid,
  output logic [1:0]            pop_source,
  input  logic                  pop_ready,
  input  logic [CELL_BITS-1:0]  pop_cell,

  // Reserved cells that a run did not need, back to their source
  output logic                  cell_return_valid,
  output logic [1:0]            cell_return_source,
  output logic [7:0]            cell_return_cells,

  // Cells past the reservation for a pass-through packet's padding
  input  logic [2:0]            cells_spare,
  output logic                  cell_extra_valid,
  output logic [1:0]            cell_extra_source,

  // Word writes into the crossbar
  output logic                  write_valid,
  output logic [CELL_BITS-1:0]  write_cell,
  output logic                  write_word,
  output logic [255:0]          write_data,
  input  logic                  write_ready,
  output logic                  write_urgent,

  // Jobs for the insert engine (space reserved at admission)
  output logic                  job_valid,
  output insert_job_t           job,

  output logic [COUNTERS-1:0]   events
);

  localparam int BUFFER_BEATS = 22;
  localparam int VERDICTS = 16;
  localparam int VERDICT_BITS = $clog2(VERDICTS);
  localparam logic [VERDICT_BITS:0] VERDICTS_HELD = VERDICTS;
  localparam logic [VERDICT_BITS:0] VERDICTS_ROOM = VERDICTS_HELD - 4'd4;
  localparam int QUEUE = 4;
  localparam int ENDINGS = 8;
  localparam int WORDS = 8;

  // What a verdict means for the writer
  typedef struct packed {
    logic                 store;
    logic                 pass;
    logic                 check_length;
    logic [2:0]           skip_beats;
    logic [2:0]           lane_shift;
    logic [5:0]           split_lane;
    logic [9:0]           word_limit;
    logic                 too_long;
    logic [16:0]          stored_bytes;
    logic [16:0]          stated_bytes;
    logic                 next_header_enable;
    logic [1:0]           next_header_word;
    logic [4:0]           next_header_byte;
    logic [7:0]           next_header_value;
    logic [7:0]           cells;
    logic [1:0]           source;
    logic [7:0]           repeats;
    logic [4:0]           counter;
    logic                 count;
    job_kind_t            kind;
    logic [CTX_BITS-1:0]  context_id;
    logic [DESC_BITS-1:0] descriptor;
    logic                 ipv6;
    logic [OFF8_BITS-1:0] start8;
    logic [15:0]          end_bytes;
    logic                 more;
    logic [3:0]           header_units;
    logic [1:0]           user;
    drop_reason_t         drop;
  } plan_t;

  // Job details that wait for the run's first and last cell
  typedef struct packed {
    logic                 has_job;
    logic [7:0]           cells;
    logic                 count;
    logic [4:0]           counter;
    job_kind_t            kind;
    logic [CTX_BITS-1:0]  context_id;
    logic [DESC_BITS-1:0] descriptor;
    logic                 ipv6;
    logic [OFF8_BITS-1:0] start8;
    logic [15:0]          end_bytes;
    logic                 more;
    logic [3:0]           header_units;
    logic [15:0]          stored_bytes;
    logic [1:0]           user;
    drop_reason_t         drop;
  } ending_t;

  // Emission controls of a window beat, for the word whose low beat it is
  typedef struct packed {
    logic                 valid;
    logic [7:0]           packet;
    logic                 final_beat;
    logic                 word;
    logic                 even;
    logic                 end_here;
    logic [2:0]           lane_shift;
    logic [7:0]           shifted_lanes;
    logic                 next_header_enable;
    logic [4:0]           next_header_byte;
    logic [7:0]           next_header_value;
  } slot_t;

  // Verdicts are queued as they arrive. One a cycle is read into a register,
  // decoded and pushed into a two-entry plan queue whose head is the plan of
  // the packet being read, so a packet's plan is ready in the cycle after the
  // packet before it ends.
  logic [VERDICT_BITS:0] plan_write;
  logic [VERDICT_BITS:0] plan_pop;
  logic [VERDICT_BITS:0] decode_read;
  verdict_t   arriving;
  logic       arriving_valid;

  verdict_t   verdicts [VERDICTS];
  verdict_t   verdict_kept;
  logic [7:0] arriving_frag_at;

  // The Fragment header's offset is not stored, because it is the header
  // length less 8 wherever the writer uses it
  always_comb begin
    verdict_kept = verdict;
    verdict_kept.fragment.frag_header_at = '0;
  end

  assign arriving_frag_at = arriving.fragment.header_bytes - 8'd8;

  for (genvar e = 0; e < VERDICTS; e++) begin : g_verdict
    logic     verdict_clk;
    verdict_t stored;

    fru_clock_gate u_gate (
      .clk         (clk),
      .enable      (verdict_valid && plan_write[VERDICT_BITS-1:0] == VERDICT_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (verdict_clk)
    );

    always_ff @(posedge verdict_clk) begin
      stored <= verdict_kept;
    end

    assign verdicts[e] = stored;
  end

  plan_t   incoming;
  logic    incoming_zero_offset;
  logic    incoming_insert;
  logic    incoming_pass;
  logic    incoming_unsupported;
  logic [16:0] incoming_header;
  logic [16:0] incoming_payload;
  logic [16:0] incoming_strip;
  logic [7:0]  incoming_kept;
  logic [11:0] incoming_words;
  logic [9:0]  incoming_capacity;

  always_comb begin
    incoming_insert = arriving.kind == VERDICT_INSERT;
    incoming_pass = arriving.kind == VERDICT_PASS_ROOM || arriving.kind == VERDICT_PASS_REFUSED
                    || arriving.kind == VERDICT_PASS_UNSUPPORTED;
    incoming_unsupported = arriving.kind == VERDICT_PASS_UNSUPPORTED && arriving.drop != DROP_DISABLED;
    incoming_zero_offset = arriving.fragment.offset8 == '0;
    incoming_header = 17'(arriving.fragment.header_bytes);
    incoming_payload = 17'(arriving.fragment.payload_bytes);
    incoming_capacity = {arriving.cells, 1'b0} + 10'd0;

    incoming = '0;
    incoming.store = incoming_insert || incoming_pass;
    incoming.pass = incoming_pass;
    incoming.check_length = incoming_insert || (incoming_pass && !incoming_unsupported);
    incoming.stated_bytes = incoming_header + incoming_payload;
    incoming.cells = arriving.cells;
    incoming.source = arriving.source;

    // One overflow verdict stands for a run of packets whose headers the
    // lookup could not queue, with their number in its cell count
    if (arriving.kind == VERDICT_DROP && arriving.drop == DROP_OVERFLOW && arriving.cells != 8'd0) begin
      incoming.repeats = arriving.cells - 8'd1;
    end

    // Bytes stripped in front of the stored bytes, and the header bytes kept
    incoming_strip = '0;
    incoming_kept = arriving.fragment.header_bytes;
    if (incoming_insert && !incoming_zero_offset) begin
      incoming_strip = incoming_header;
      incoming_kept = '0;
    end else if (incoming_insert && arriving.fragment.ipv6) begin
      incoming_strip = 17'd8;
      incoming_kept = arriving.fragment.header_bytes - 8'd8;
      incoming.split_lane = 6'(arriving_frag_at[6:2]);
      incoming.next_header_enable = 1'b1;
    end
    incoming.stored_bytes = incoming_payload + 17'(incoming_kept);
    incoming.skip_beats = incoming_strip[7:5];
    incoming.lane_shift = incoming_strip[4:2];

    incoming.next_header_word = arriving.fragment.next_header_at[6:5];
    incoming.next_header_byte = arriving.fragment.next_header_at[4:0];
    incoming.next_header_value = arriving.fragment.frag_next_header;

    // Words of a stored fragment, capped at the run. More than two words a
    // cell is the same as more than 64 bytes a cell, which is compared without
    // the round up. A pass-through packet is written whole instead, padding
    // included, so its words are counted against its cells as they arrive.
    incoming_words = 12'((incoming.stored_bytes + 17'd31) >> 5);
    if (incoming.stored_bytes > {3'b000, arriving.cells, 6'b000000} && !incoming_pass) begin
      incoming.word_limit = incoming_capacity;
      incoming.too_long = 1'b1;
    end else begin
      incoming.word_limit = incoming_words[9:0];
    end

    // Outcome when nothing goes wrong later
    incoming.count = 1'b1;
    incoming.kind = JOB_PASS;
    incoming.drop = arriving.drop;
    if (incoming_insert) begin
      incoming.kind = JOB_INSERT;
      incoming.count = 1'b0;
      incoming.drop = DROP_NONE;
    end else if (incoming_pass && arriving.drop == DROP_DISABLED) begin
      incoming.counter = 5'(COUNT_PASS_DISABLED);
    end else if (arriving.kind == VERDICT_PASS_ROOM) begin
      incoming.counter = 5'(COUNT_PASS_ROOM);
    end else if (arriving.kind == VERDICT_PASS_REFUSED) begin
      incoming.counter = 5'(COUNT_PASS_REFUSED);
    end else if (incoming_unsupported) begin
      incoming.counter = 5'(COUNT_PASS_UNSUPPORTED);
    end else begin
      incoming.kind = JOB_DROP;
      case (arriving.drop)
        DROP_LATE:       incoming.counter = 5'(COUNT_DROP_LATE);
        DROP_NO_CELLS:   incoming.counter = 5'(COUNT_DROP_NO_CELLS);
        DROP_NO_DESC:    incoming.counter = 5'(COUNT_DROP_NO_DESC);
        DROP_QUEUE_FULL: incoming.counter = 5'(COUNT_DROP_QUEUE_FULL);
        DROP_OVERFLOW:   incoming.counter = 5'(COUNT_DROP_OVERFLOW);
        DROP_LIMIT:      incoming.counter = 5'(COUNT_DROP_LIMIT);
        default:         incoming.counter = 5'(COUNT_DROP_ERROR);
      endcase
    end

    incoming.context_id = arriving.context_id;
    incoming.descriptor = arriving.descriptor;
    incoming.ipv6 = arriving.fragment.ipv6;
    incoming.start8 = arriving.fragment.offset8;
    incoming.end_bytes = {arriving.fragment.offset8, 3'b000} + arriving.fragment.payload_bytes;
    incoming.more = arriving.fragment.more;
    if (incoming_insert && incoming_zero_offset) begin
      incoming.header_units = arriving.fragment.ipv6 ? 4'(arriving_frag_at[6:3] - 4'd1)
                                                    : arriving.fragment.header_bytes[5:2];
    end
    incoming.user = incoming_pass ? {incoming_unsupported, 1'b1} : 2'b00;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plan_write <= '0;
    end else begin
      plan_write <= plan_write + verdict_valid;
    end
  end

  // Room is judged from the pointers of the cycle before and seen by the
  // lookup through a register of its own, so up to four verdicts can still
  // arrive after it falls. The lookup holds its verdicts while it is low.
  logic [VERDICT_BITS:0] undecoded;
  logic [VERDICT_BITS:0] unpopped;

  assign undecoded = plan_write - decode_read;
  assign unpopped = plan_write - plan_pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      verdict_room <= 1'b0;
    end else begin
      verdict_room <= undecoded <= VERDICTS_ROOM && unpopped <= VERDICTS_ROOM;
    end
  end

  // A verdict into a full queue would overwrite one not yet used
  always_ff @(posedge clk) begin
    assert (!(reset_n && verdict_valid
              && (plan_write - decode_read == VERDICTS_HELD || plan_write - plan_pop == VERDICTS_HELD)))
      else $error("verdict queue overflow");
  end

  // Ingress
  logic [7:0]  ingress_sequence;
  logic        in_packet;
  logic        ingress_lost;
  logic [4:0]  buffer_write;
  logic [4:0]  array_count;
  logic [5:0]  buffer_count;
  logic        buffer_full;
  logic        head_valid;
  logic        head_load;
  logic        beat_to_array;
  logic        array_take;
  logic        beat_first;
  logic        beat_lost;
  logic        beat_store;
  logic [7:0]  beat_sequence;
  logic [5:0]  beat_bytes;
  logic        buffer_take;

  // The oldest beat is held in a head register in front of the array, so
  // the sequencer starts from flip-flops. A beat goes straight to the head
  // register when the array is empty and the head is free or being taken.
  assign buffer_count = 6'(array_count) + 6'(head_valid);
  assign buffer_full = buffer_count == 6'(BUFFER_BEATS);

  // Beat buffer close to full, for the gather to give way on a bank pair
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_urgent <= 1'b0;
    end else begin
      write_urgent <= buffer_count >= 6'(BUFFER_BEATS - 4);
    end
  end
  assign head_load = buffer_take || !head_valid;
  assign array_take = head_load && array_count != 5'd0;
  assign beat_to_array = beat_store && !(head_load && array_count == 5'd0);
  assign beat_first = !in_packet;
  assign beat_lost = beat_first ? buffer_full : (ingress_lost || buffer_full);
  assign beat_store = beat_valid && !beat_lost;
  assign beat_sequence = beat_first ? ingress_sequence + 8'd1 : ingress_sequence;

  // tkeep is contiguous from lane 0, so the count is set by the one lane
  // whose next lane is off
  logic [32:0] keep_ends;

  assign keep_ends = {1'b0, beat_keep} & ~{2'b00, beat_keep[31:1]};

  always_comb begin
    beat_bytes = '0;
    for (int i = 0; i < 32; i++) begin
      beat_bytes = beat_bytes | (keep_ends[i] ? 6'(i + 1) : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ingress_sequence <= '0;
      in_packet <= 1'b0;
      ingress_lost <= 1'b0;
      buffer_write <= '0;
      array_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (beat_valid) begin
        ingress_sequence <= beat_sequence;
        in_packet <= !beat_last;
        ingress_lost <= beat_lost;
      end
      if (beat_to_array) begin
        buffer_write <= buffer_write == 5'(BUFFER_BEATS - 2) ? 5'd0 : buffer_write + 5'd1;
      end
      array_count <= array_count + 5'(beat_to_array) - 5'(array_take);
      if (head_load) begin
        head_valid <= array_count != 5'd0 || beat_store;
      end
    end
  end

  // Beat buffer: {sequence, user, last, bytes, data}
  localparam int BEAT_WIDTH = 8 + 1 + 1 + 6 + 256;

  logic [BEAT_WIDTH-1:0] beat_entry;
  logic [BEAT_WIDTH-1:0] array_head;
  logic [BEAT_WIDTH-1:0] head;
  logic [7:0]            head_sequence;
  logic                  head_user;
  logic                  head_last;
  logic [5:0]            head_bytes;
  logic [255:0]          head_data;
  logic                  head_clk;

  assign beat_entry = {beat_sequence, beat_user, beat_last, beat_bytes, beat_data};

  // The array is built in four slices of 68 bits, each read through its own
  // one-hot copy of the read position, so that every select flop drives the
  // 68 bits of one entry. The keep stops synthesis from merging the copies.
  localparam int BEAT_SLICES = 4;
  localparam int SLICE_WIDTH = BEAT_WIDTH / BEAT_SLICES;
  localparam int ARRAY_BEATS = BUFFER_BEATS - 1;

  for (genvar slice = 0; slice < BEAT_SLICES; slice++) begin : g_beat_slice
    logic [ARRAY_BEATS-1:0] slice_read;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slice_read <= ARRAY_BEATS'(1);
      end else if (array_take) begin
        slice_read <= {slice_read[ARRAY_BEATS-2:0], slice_read[ARRAY_BEATS-1]};
      end
    end

    fru_writer_beat_buffer #(
      .DEPTH (BUFFER_BEATS - 1),
      .WIDTH (SLICE_WIDTH)
    ) u_beats (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_enable (beat_to_array),
      .write_index  (buffer_write),
      .write_data   (beat_entry[slice * SLICE_WIDTH +: SLICE_WIDTH]),
      .read_select  (slice_read),
      .read_data    (array_head[slice * SLICE_WIDTH +: SLICE_WIDTH])
    );
  end

  fru_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= array_count != 5'd0 ? array_head : beat_entry;
  end

  assign {head_sequence, head_user, head_last, head_bytes, head_data} = head;

  // Sequencer: the packet whose beats are read next
  plan_t       plan;
  logic        plan_valid;
  logic [VERDICT_BITS:0] plan_index;

  // Padding of a pass-through packet past its reserved cells. The popper
  // stays on the packet and takes one more cell from the same source for
  // each two beats, so the run stays linked. A beat waits until its cell is
  // taken, and when the source has no spare cells the packet is dropped.
  logic [7:0]  plan_extended;
  logic [8:0]  plan_cells_held;
  logic        plan_short;
  logic        padding_wait;
  logic        extra_want;
  logic        extra_refused;
  logic        extra_take;
  logic [7:0]  packet_sequence;
  logic [11:0] beat_index;
  logic [16:0] received;
  logic        packet_done;

  // Window
  slot_t        current;
  slot_t        previous;
  logic [255:0] current_data;
  logic [255:0] previous_data;
  logic         emit_word;
  logic         emit_end;

  // Queues towards the port
  logic [3:0]   word_count;
  logic [3:0]   ending_count;
  logic         ending_push;
  ending_t      ending_new;

  logic         room;
  logic         head_ours;
  logic         more_coming;
  logic         load_beat;
  logic         load_ghost;
  logic         load_bubble;
  logic         advance;

  // Counts lag by the word being cut, so two places are kept for the pipeline.
  // An ending leaves about three cycles after it is pushed, so the ending
  // queue needs more than four places for one-beat packets back to back.
  assign room = word_count <= 4'(WORDS - 2) && ending_count <= 4'(ENDINGS - 2);
  assign head_ours = head_valid && head_sequence == packet_sequence;
  assign more_coming = in_packet && ingress_sequence == packet_sequence && !ingress_lost;
  assign load_beat = plan_valid && head_ours && room && !padding_wait;

  // A packet that lost beats ends with a ghost beat that carries no data
  assign load_ghost = plan_valid && !head_ours && !more_coming && room;

  // A pending last word is flushed with an empty beat when nothing follows
  assign load_bubble = !load_beat && !load_ghost && room && current.valid && current.final_beat
                       && (current.word || current.end_here);
  assign advance = load_beat || load_ghost || load_bubble;
  assign buffer_take = load_beat;
  assign packet_done = (load_beat && head_last) || load_ghost;

  // Controls of the beat being loaded
  logic [11:0] load_word_index;
  logic        load_word;
  logic        load_final;
  logic        load_merge;
  logic [16:0] load_sum;
  logic [16:0] load_received;
  slot_t       load_slot;
  logic [7:0]  load_shifted;

  assign load_word_index = beat_index - 12'(plan.skip_beats);
  assign load_word = plan.pass ? beat_index[11:1] < 11'(plan_cells_held)
                               : plan.store && beat_index >= 12'(plan.skip_beats)
                                 && load_word_index < 12'(plan.word_limit);
  assign load_final = packet_done;

  // A last beat that has no word of its own hands its end to the word before it
  assign load_merge = load_final && !load_word && current.valid && current.packet == packet_sequence;
  assign load_sum = received + 17'(head_bytes);
  assign load_received = load_beat ? load_sum : received;

  always_comb begin
    load_slot = '0;
    load_slot.valid = load_beat || load_ghost;
    load_slot.packet = packet_sequence;
    load_slot.final_beat = load_final;
    load_slot.word = load_word;
    load_slot.even = !load_word_index[0];
    load_slot.end_here = load_final && !load_merge;
    load_slot.lane_shift = plan.lane_shift;
    for (int l = 0; l < 8; l++) begin
      load_shifted[l] = {load_word_index, 3'(l)} >= 15'(plan.split_lane);
    end
    load_slot.shifted_lanes = load_shifted;
    load_slot.next_header_enable = plan.next_header_enable && load_word_index == 12'(plan.next_header_word);
    load_slot.next_header_byte = plan.next_header_byte;
    load_slot.next_header_value = plan.next_header_value;
  end

  // Ending of the packet as planned
  ending_t ending_planned;

  always_comb begin
    ending_planned = '0;
    ending_planned.has_job = plan.store;
    ending_planned.cells = plan.store ? 8'(plan_cells_held) + 8'(extra_take) : 8'd0;
    ending_planned.count = plan.count;
    ending_planned.counter = plan.counter;
    ending_planned.kind = plan.kind;
    ending_planned.context_id = plan.context_id;
    ending_planned.descriptor = plan.descriptor;
    ending_planned.ipv6 = plan.ipv6;
    ending_planned.start8 = plan.start8;
    ending_planned.end_bytes = plan.end_bytes;
    ending_planned.more = plan.more;
    ending_planned.header_units = plan.header_units;
    ending_planned.stored_bytes = plan.pass ? load_received[15:0] : plan.stored_bytes[15:0];
    ending_planned.user = plan.user;
    ending_planned.drop = plan.drop;
  end

  // The length checks start from the buffer head through an adder, so they
  // are made a cycle after the last beat, on registered copies, and the
  // ending enters its queue then.
  ending_t     staged;
  logic        staged_valid;
  logic        staged_short;
  logic        staged_store;
  logic        staged_ghost;
  logic        staged_user;
  logic        staged_user_drop;
  logic        staged_check_length;
  logic        staged_too_long;
  logic        staged_pass;
  logic [16:0] staged_received;
  logic [16:0] staged_stated;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= packet_done;
    end
  end

  logic staged_clk;

  fru_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (packet_done),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged <= ending_planned;
    staged_store <= plan.store;
    staged_ghost <= load_ghost;
    staged_user <= head_user;
    staged_user_drop <= load_beat && head_user && plan.check_length;
    staged_check_length <= plan.check_length;
    staged_too_long <= plan.too_long;
    staged_short <= plan_short;
    staged_pass <= plan.pass;
    staged_received <= load_received;
    staged_stated <= plan.stated_bytes;
  end

  logic short_packet;
  logic long_packet;

  // A run counts its cells in 8 bits, so a pass-through packet of more than
  // 255 cells is too long whatever its header says
  assign short_packet = staged_check_length && staged_received < staged_stated;
  assign long_packet = staged_too_long || (staged_pass && staged_received > 17'(255 * 64))
                       || (staged_check_length && staged_received > 17'(MAX_PACKET_BYTES));

  always_comb begin
    ending_new = staged;
    if (staged_store && (staged_ghost || staged_user_drop || short_packet || long_packet || staged_short)) begin
      ending_new.kind = JOB_DROP;
      ending_new.stored_bytes = '0;
      ending_new.header_units = '0;
      ending_new.count = 1'b1;
      ending_new.counter = 5'(COUNT_DROP_ERROR);
      if (staged_ghost) begin
        ending_new.drop = DROP_OVERFLOW;
        ending_new.counter = 5'(COUNT_DROP_OVERFLOW);
      end else if (staged_user) begin
        ending_new.drop = DROP_RX_ERROR;
      end else if (short_packet) begin
        ending_new.drop = DROP_MALFORMED;
      end else if (long_packet) begin
        ending_new.drop = DROP_TOO_LONG;
      end else begin
        ending_new.drop = DROP_NO_CELLS;
        ending_new.counter = 5'(COUNT_DROP_NO_CELLS);
      end
    end
  end

  assign ending_push = staged_valid;

  // Sequencer state
  logic [7:0] plan_repeat;
  logic       plan_step;
  plan_t      plan_following;
  logic [1:0] plan_count;
  logic [1:0] plan_count_after_step;
  logic       plan_push;
  logic       plan_read;

  assign plan_step = packet_done && plan_repeat == plan.repeats;
  assign plan_cells_held = 9'(plan.cells) + 9'(plan_extended);
  assign padding_wait = plan.pass && !plan_short && beat_index[11:1] >= 11'(plan_cells_held);
  assign plan_count_after_step = plan_count - 2'(plan_step);
  assign plan_push = arriving_valid;
  assign plan_read = decode_read != plan_write && 2'(plan_count_after_step + 2'(arriving_valid)) < 2'd2;
  assign plan_valid = plan_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plan_count <= '0;
      decode_read <= '0;
      arriving_valid <= 1'b0;
      plan_repeat <= '0;
      plan_index <= '0;
      plan_extended <= '0;
      plan_short <= 1'b0;
      packet_sequence <= 8'd1;
      beat_index <= '0;
      received <= '0;
    end else begin
      plan_index <= plan_index + (VERDICT_BITS + 1)'(plan_step);
      if (packet_done) begin
        plan_extended <= '0;
        plan_short <= 1'b0;
      end else begin
        plan_extended <= plan_extended + 8'(extra_take);
        plan_short <= plan_short || extra_refused;
      end
      decode_read <= decode_read + plan_read;
      arriving_valid <= plan_read;
      plan_count <= plan_count_after_step + 2'(plan_push);
      if (plan_step) begin
        plan_repeat <= '0;
      end else if (packet_done) begin
        plan_repeat <= plan_repeat + 8'd1;
      end
      if (packet_done) begin
        packet_sequence <= packet_sequence + 8'd1;
        beat_index <= '0;
        received <= '0;
      end else if (load_beat) begin
        beat_index <= beat_index + 12'd1;
        received <= load_received;
      end
    end
  end

  // The decoder reads the verdict store through two one-hot copies of its
  // read position, one for each half of the verdict, so that no select flop
  // drives the whole 16-entry read mux. The keep stops synthesis from
  // merging the copies.
  localparam int VERDICT_WIDTH = $bits(verdict_t);
  localparam int VERDICT_LOW = VERDICT_WIDTH / 2;

  logic [1:0][VERDICTS-1:0] decode_pick;
  logic [VERDICT_WIDTH-1:0] decode_entry;
  logic [VERDICT_WIDTH-1:0] decode_word;

  for (genvar half = 0; half < 2; half++) begin : g_decode_pick
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        decode_pick[half] <= VERDICTS'(1);
      end else if (plan_read) begin
        decode_pick[half] <= {decode_pick[half][VERDICTS-2:0], decode_pick[half][VERDICTS-1]};
      end
    end
  end

  always_comb begin
    decode_word = '0;
    for (int e = 0; e < VERDICTS; e++) begin
      decode_entry = verdicts[e];
      decode_word[VERDICT_LOW-1:0] = decode_word[VERDICT_LOW-1:0] |
                                     ({VERDICT_LOW{decode_pick[0][e]}} & decode_entry[VERDICT_LOW-1:0]);
      decode_word[VERDICT_WIDTH-1:VERDICT_LOW] = decode_word[VERDICT_WIDTH-1:VERDICT_LOW] |
          ({(VERDICT_WIDTH - VERDICT_LOW){decode_pick[1][e]}} & decode_entry[VERDICT_WIDTH-1:VERDICT_LOW]);
    end
  end

  always_ff @(posedge clk) begin
    arriving <= decode_word;
  end

  // Both plan registers sit behind clock gates so that the step, which
  // settles late from the buffer head, drives one gate and no wide enable.
  // A plan loads from the one behind it only when two are held, so its data
  // select comes from a register. Every push also loads the following plan,
  // which is harmless when the push goes to the head, since the following
  // plan is not used until a second push overwrites it.
  // The two-plans flag is kept in three copies, one for each third of the
  // plan's data select.
  localparam int PLAN_WIDTH = $bits(plan_t);
  localparam int PLAN_THIRD = (PLAN_WIDTH + 2) / 3;

  logic                  plan_load;
  logic                  plan_clk;
  logic                  plan_following_clk;
  logic [2:0]            plan_two;
  logic [PLAN_WIDTH-1:0] plan_following_bits;
  logic [PLAN_WIDTH-1:0] incoming_bits;
  logic [PLAN_WIDTH-1:0] plan_next;

  assign plan_load = plan_step || (plan_push && plan_count_after_step == 2'd0);
  assign plan_following_bits = plan_following;
  assign incoming_bits = incoming;

  for (genvar third = 0; third < 3; third++) begin : g_plan_two
    localparam int LOW = third * PLAN_THIRD;
    localparam int BITS = (PLAN_WIDTH - LOW < PLAN_THIRD) ? PLAN_WIDTH - LOW : PLAN_THIRD;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        plan_two[third] <= 1'b0;
      end else begin
        plan_two[third] <= plan_count_after_step + 2'(plan_push) == 2'd2;
      end
    end

    assign plan_next[LOW +: BITS] = plan_two[third] ? plan_following_bits[LOW +: BITS] : incoming_bits[LOW +: BITS];
  end

  fru_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (plan_load),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  fru_clock_gate u_plan_following_gate (
    .clk         (clk),
    .enable      (plan_push),
    .test_enable (scan_en),
    .gated_clk   (plan_following_clk)
  );

  always_ff @(posedge plan_clk) begin
    plan <= plan_next;
  end

  always_ff @(posedge plan_following_clk) begin
    plan_following <= incoming;
  end

  // Window
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current <= '0;
      previous <= '0;
      emit_word <= 1'b0;
      emit_end <= 1'b0;
    end else if (advance) begin
      previous <= current;
      current <= load_slot;
      emit_word <= current.valid && current.word;
      emit_end <= current.valid && (current.end_here || load_merge);
    end else begin
      emit_word <= 1'b0;
      emit_end <= 1'b0;
    end
  end

  logic current_clk;
  logic previous_clk;

  fru_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (load_beat),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  fru_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_data <= current_data;
  end

  always_ff @(posedge current_clk) begin
    current_data <= head_data;
  end

  // Word cut: lane l of the word is lane l + shift of {current, previous}
  logic [511:0] window;
  logic [255:0] cut;
  logic [7:0]   cut_shifted;
  logic [2:0]   cut_shift;

  assign window = {current_data, previous_data};
  assign cut_shifted = previous.shifted_lanes;
  assign cut_shift = previous.lane_shift;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      if (cut_shifted[l]) begin
        cut[l*32 +: 32] = window[(l + 32'(cut_shift)) * 32 +: 32];
      end else begin
        cut[l*32 +: 32] = previous_data[l*32 +: 32];
      end
    end

    // Named next header, one select per byte. Yosys writes a variable
    // part-select back as a select that starts below bit 0, and Verilator
    // then puts the byte at bit 0, so the netlist simulation differs.
    for (int b = 0; b < 32; b++) begin
      if (previous.next_header_enable && previous.next_header_byte == 5'(b)) begin
        cut[b*8 +: 8] = previous.next_header_value;
      end
    end
  end

  // Word queue
  logic [255:0] word_head_data;
  logic         word_has_word [WORDS];
  logic         word_even [WORDS];
  logic         word_end [WORDS];
  logic [2:0]   word_write;
  logic [2:0]   word_read;
  logic         word_push;
  logic         word_pop;

  assign word_push = emit_word || emit_end;

  // A word that has been written but ends a run with cells still to take
  // stays at the head as an end marker only.
  logic word_spent;

  always_ff @(posedge clk) begin
    if (word_spent) begin
      word_has_word[word_read] <= 1'b0;
    end
    if (word_push) begin
      word_has_word[word_write] <= emit_word;
      word_even[word_write] <= previous.even;
      word_end[word_write] <= emit_end;
    end
  end

  fru_writer_beat_buffer #(
    .DEPTH (WORDS),
    .WIDTH (256)
  ) u_words (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (word_push),
    .write_index  (word_write),
    .write_data   (cut),
    .read_select  (WORDS'(1) << word_read),
    .read_data    (word_head_data)
  );

  // Ending queue in two halves, each read through its own one-hot copy of
  // the read position, kept apart from synthesis merging
  localparam int ENDING_WIDTH = $bits(ending_t);
  localparam int ENDING_LOW = ENDING_WIDTH / 2;

  logic [2:0]                ending_write;
  logic                      ending_pop;
  logic [ENDING_WIDTH-1:0]   ending_head_bits;
  logic [ENDING_WIDTH-1:0]   ending_new_bits;

  assign ending_new_bits = ending_new;

  for (genvar half = 0; half < 2; half++) begin : g_ending_half
    localparam int LOW = half * ENDING_LOW;
    localparam int BITS = half == 0 ? ENDING_LOW : ENDING_WIDTH - ENDING_LOW;

    logic [ENDINGS-1:0] ending_select;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        ending_select <= ENDINGS'(1);
      end else if (ending_pop) begin
        ending_select <= {ending_select[ENDINGS-2:0], ending_select[ENDINGS-1]};
      end
    end

    fru_writer_beat_buffer #(
      .DEPTH (ENDINGS),
      .WIDTH (BITS)
    ) u_endings (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_enable (ending_push),
      .write_index  (ending_write),
      .write_data   (ending_new_bits[LOW +: BITS]),
      .read_select  (ending_select),
      .read_data    (ending_head_bits[LOW +: BITS])
    );
  end

  // Popper: takes every reserved cell of each stored packet in order
  logic [CELL_BITS-1:0] cell_queue [QUEUE];
  logic [2:0]           cell_count;
  logic [1:0]           cell_write;
  logic [1:0]           cell_read;
  logic [7:0]           popped;
  logic                 pop_take;
  logic                 pop_skip;
  logic                 pop_done;
  logic                 cell_pop;
  logic                 run_cut;
  logic                 cut_now;

  // The popper's verdict is held in registers, loaded with the head or the
  // entry behind it (or the verdict being written there), so that pop_valid
  // and the counts start from flip-flops and not from the 16-entry read mux.
  logic [VERDICT_BITS:0] pop_after;
  logic [VERDICT_BITS:0] plan_pop_next;
  verdict_t              pop_same_verdict;
  verdict_t              pop_after_verdict;
  verdict_t              pop_next_verdict;
  logic                  pop_head_valid;
  logic                  pop_head_store;
  logic                  pop_head_pass;
  logic [7:0]            pop_head_cells;
  logic [1:0]            pop_head_source;

  assign pop_after = plan_pop + 1'b1;
  assign plan_pop_next = pop_done ? pop_after : plan_pop;

  always_comb begin
    pop_same_verdict = verdicts[plan_pop[VERDICT_BITS-1:0]];
    if (verdict_valid && plan_write == plan_pop) begin
      pop_same_verdict = verdict;
    end
    pop_after_verdict = verdicts[pop_after[VERDICT_BITS-1:0]];
    if (verdict_valid && plan_write == pop_after) begin
      pop_after_verdict = verdict;
    end
    pop_next_verdict = pop_done ? pop_after_verdict : pop_same_verdict;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_head_valid <= 1'b0;
    end else begin
      pop_head_valid <= plan_pop_next != plan_write + verdict_valid;
    end
  end

  always_ff @(posedge clk) begin
    pop_head_store <= pop_next_verdict.kind != VERDICT_DROP && pop_next_verdict.cells != 8'd0;
    pop_head_pass <= pop_next_verdict.kind == VERDICT_PASS_ROOM || pop_next_verdict.kind == VERDICT_PASS_REFUSED
                     || pop_next_verdict.kind == VERDICT_PASS_UNSUPPORTED;
    pop_head_cells <= pop_next_verdict.cells;
    pop_head_source <= pop_next_verdict.source;
  end

  // A pass-through packet's verdict is left only once the sequencer has read
  // the packet's last beat, since padding can still ask for cells until then
  logic [VERDICT_BITS:0] pop_lead;
  logic [11:0]           look_index;
  logic                  pop_reserved_left;
  logic                  sequencer_past;

  assign pop_lead = plan_pop - plan_index;
  assign sequencer_past = pop_lead[VERDICT_BITS];
  assign pop_reserved_left = popped < pop_head_cells;

  // The beat after the last one read always comes, and the one after that
  // is looked at too, so that a cell is there before its first beat
  assign look_index = beat_index + 12'(head_ours && !head_last);
  assign extra_want = pop_head_valid && pop_head_pass && !pop_reserved_left && plan_valid && pop_lead == '0
                      && !plan_short && look_index[11:1] >= 11'(popped);
  assign extra_refused = extra_want && padding_wait && (!cells_spare[pop_head_source] || popped == 8'hFF);
  assign extra_take = pop_take && pop_head_pass && !pop_reserved_left;

  assign pop_skip = pop_head_valid && !pop_head_store;
  assign pop_valid = pop_head_valid && pop_head_store && cell_count != 3'(QUEUE)
                     && (pop_reserved_left || (extra_want && cells_spare[pop_head_source] && popped != 8'hFF));
  assign pop_source = pop_head_source;
  assign pop_take = pop_valid && pop_ready;
  assign pop_done = pop_skip || cut_now || (pop_take && popped + 8'd1 == pop_head_cells && !pop_head_pass)
                    || (pop_head_pass && !pop_reserved_left && sequencer_past);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cell_extra_valid <= 1'b0;
    end else begin
      cell_extra_valid <= extra_take;
    end
  end

  always_ff @(posedge clk) begin
    cell_extra_source <= pop_head_source;
  end

  // A run that ends with reserved cells not yet popped stops here, and the
  // rest go straight back to their source's count. Popping them one a cycle
  // would hold up the verdicts behind it for up to 150 cycles.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cell_return_valid <= 1'b0;
    end else begin
      cell_return_valid <= cut_now && pop_head_cells != popped + 8'(pop_take);
    end
  end

  always_ff @(posedge clk) begin
    cell_return_source <= pop_head_source;
    cell_return_cells <= pop_head_cells - popped - 8'(pop_take);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plan_pop <= '0;
      popped <= '0;
      cell_write <= '0;
    end else begin
      if (pop_done) begin
        plan_pop <= pop_after;
        popped <= '0;
      end else if (pop_take) begin
        popped <= popped + 8'd1;
      end
      cell_write <= cell_write + 2'(pop_take);
    end
  end

  always_ff @(posedge clk) begin
    if (pop_take) begin
      cell_queue[cell_write] <= pop_cell;
    end
  end

  // Port side: each even word opens the next cell of the run
  logic                 port_free;
  logic                 head_word;
  logic                 head_end;
  logic                 cell_ready;
  logic                 write_take;
  logic                 drain_take;
  logic                 finish;
  logic                 run_complete;
  logic [7:0]           run_taken;
  logic [CELL_BITS-1:0] run_first;
  logic [CELL_BITS-1:0] run_last;
  logic [CELL_BITS-1:0] cell_now;
  logic [7:0]           taken_after;
  logic [7:0]           run_cells;
  logic [7:0]           cut_cells;
  logic [CELL_BITS-1:0] first_after;
  logic [CELL_BITS-1:0] last_after;
  ending_t              ending_head;
  logic                 word_valid;

  assign word_valid = word_count != 4'd0;
  assign port_free = !write_valid || write_ready;
  assign head_word = word_valid && word_has_word[word_read];
  assign head_end = word_valid && word_end[word_read];
  assign ending_head = ending_head_bits;
  assign cell_ready = cell_count != 3'd0;
  assign write_take = head_word && port_free && (!word_even[word_read] || cell_ready);

  // After the last word of a run, the cells already popped for it are taken
  // too, so the job names them. The popper is still on this run only when
  // more of its cells are missing than the cell queue holds, and then it is
  // cut at the cells popped so far.
  assign cut_now = head_end && !head_word && !run_cut && ending_head.cells - run_taken > 8'(cell_count);
  assign run_cells = run_cut ? cut_cells : ending_head.cells;
  assign drain_take = head_end && !head_word && cell_ready && run_taken != run_cells;
  assign cell_pop = (write_take && word_even[word_read]) || drain_take;
  assign taken_after = run_taken + 8'(cell_pop);
  assign first_after = (cell_pop && run_taken == 8'd0) ? cell_queue[cell_read] : run_first;
  assign last_after = cell_pop ? cell_queue[cell_read] : run_last;
  assign run_complete = cell_pop ? run_taken + 8'd1 == run_cells : run_taken == run_cells;
  assign finish = head_end && (write_take || !head_word) && run_complete;
  assign word_pop = finish || (write_take && !head_end);
  assign word_spent = write_take && head_end && !finish;
  assign ending_pop = finish;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_write <= '0;
      word_read <= '0;
      word_count <= '0;
      ending_write <= '0;
      ending_count <= '0;
      cell_read <= '0;
      cell_count <= '0;
      run_taken <= '0;
      run_cut <= 1'b0;
      write_valid <= 1'b0;
      job_valid <= 1'b0;
      events <= '0;
    end else begin
      word_write <= word_write + 3'(word_push);
      word_read <= word_read + 3'(word_pop);
      word_count <= word_count + 4'(word_push) - 4'(word_pop);
      ending_write <= ending_write + 3'(ending_push);
      ending_count <= ending_count + 4'(packet_done) - 4'(ending_pop);
      cell_read <= cell_read + 2'(cell_pop);
      cell_count <= cell_count + 3'(pop_take) - 3'(cell_pop);
      run_taken <= finish ? 8'd0 : taken_after;
      if (finish) begin
        run_cut <= 1'b0;
      end else if (cut_now) begin
        run_cut <= 1'b1;
      end

      if (write_take) begin
        write_valid <= 1'b1;
      end else if (write_ready) begin
        write_valid <= 1'b0;
      end

      job_valid <= finish && ending_head.has_job;

      events <= '0;
      events[COUNT_FRAGMENTS_IN] <= beat_valid && beat_first;
      if (finish && ending_head.count) begin
        events[ending_head.counter] <= 1'b1;
      end
    end
  end

  logic write_clk;

  fru_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_take),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= word_head_data;
  end

  always_ff @(posedge clk) begin
    run_first <= first_after;
    run_last <= last_after;
    if (cut_now) begin
      cut_cells <= run_taken + 8'(cell_count) + 8'(pop_take);
    end
    if (write_take) begin
      write_cell <= word_even[word_read] ? cell_queue[cell_read] : cell_now;
      write_word <= !word_even[word_read];
      if (word_even[word_read]) begin
        cell_now <= cell_queue[cell_read];
      end
    end
  end

  // The job register loads through a clock gate, since finish settles late
  // from write_ready
  logic job_clk;

  fru_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job.kind <= ending_head.kind;
    job.context_id <= ending_head.context_id;
    job.descriptor <= ending_head.descriptor;
    job.ipv6 <= ending_head.ipv6;
    job.start8 <= ending_head.start8;
    job.end_bytes <= ending_head.end_bytes;
    job.more <= ending_head.more;
    job.first_cell <= run_cells == 8'd0 ? CELL_BITS'(CELL_NONE) : first_after;
    job.last_cell <= run_cells == 8'd0 ? CELL_BITS'(CELL_NONE) : last_after;
    job.header_units <= ending_head.header_units;
    job.stored_bytes <= ending_head.stored_bytes;
    job.user <= ending_head.user;
    job.drop <= ending_head.drop;
  end

endmodule
