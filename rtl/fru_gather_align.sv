// Read return path and egress of the gather. Returning cells land in a ring of
// 4-byte lanes, each at the ring place that was reserved for it when its read
// was issued, so the ring is both the read credit and the beat packer. A cell
// is rotated on its way in so that each of its lanes meets its ring lane, and
// the head cell of a datagram gets its IPv4 or IPv6 length fields patched as
// its beat leaves.
module fru_gather_align
  import fru_pkg::*;
#(
  parameter int RING_SLOTS = 14
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // Read issue: one tag per read, in order
  input  logic                tag_push,
  input  logic [3:0]          tag_lane_low,
  input  logic [4:0]          tag_lanes,
  input  logic [1:0]          tag_end_bytes,
  input  logic                tag_node_end,
  input  logic                tag_packet_end,
  input  logic                tag_rewrite,
  input  logic                tag_ipv6,
  input  logic [15:0]         tag_length,
  input  logic [1:0]          tag_user,
  output logic                read_credit,
  output logic                read_credit_last,
  output logic                rewrite_full,
  output logic                read_ahead,
  output logic                read_ahead_head,

  // Crossbar return
  input  logic                read_data_valid,
  input  logic [511:0]        read_data,
  output logic                node_returned,

  // Egress stream
  output logic [255:0]        m_axis_tdata,
  output logic [31:0]         m_axis_tkeep,
  output logic [1:0]          m_axis_tuser,
  output logic                m_axis_tlast,
  output logic                m_axis_tvalid,
  input  logic                m_axis_tready,

  output logic                datagram_sent,
  output logic                pass_sent
);

  localparam int RING = 8 * RING_SLOTS;
  localparam int PLACE_BITS = $clog2(RING);
  localparam int SLOT_BITS = $clog2(RING_SLOTS);
  localparam int FLIGHT = GATHER_LATENCY + 1;
  localparam int TAG_BITS = PLACE_BITS + 4 + 5 + 5 + 1 + 1 + 6 + 1 + 2;

  if (RING_SLOTS % 2 != 0) begin : g_odd
    $error("fru_gather_align: RING_SLOTS must be even, so that the ring is whole cells");
  end

  function automatic logic [PLACE_BITS-1:0] ring_add(logic [PLACE_BITS-1:0] place, logic [4:0] lanes);
    logic [PLACE_BITS:0] sum;
    sum = (PLACE_BITS + 1)'(place) + (PLACE_BITS + 1)'(lanes);
    return sum >= (PLACE_BITS + 1)'(RING) ? PLACE_BITS'(sum - (PLACE_BITS + 1)'(RING)) : PLACE_BITS'(sum);
  endfunction

  // Ring places, reserved at issue. The last read of a packet also takes the
  // rest of its beat, so that the next packet starts on lane 0 of a beat.
  logic [PLACE_BITS-1:0] reserve_place;
  logic [PLACE_BITS:0]   used;
  logic [4:0]            reserve_end;
  logic [4:0]            reserve_lanes;
  logic [5:0]            last_bytes;
  logic [3:0]            rotate;
  logic                  emit;

  assign reserve_end = 5'(reserve_place[2:0]) + tag_lanes;
  assign reserve_lanes = tag_packet_end ? ((reserve_end + 5'd7) & 5'b11000) - 5'(reserve_place[2:0])
                                        : tag_lanes;
  assign last_bytes = {3'(reserve_end - 4'd1), 2'b00} + 6'(tag_end_bytes) + 6'd1;
  assign rotate = reserve_place[3:0] - tag_lane_low;

  // Both sums are formed ahead of emit, which follows m_axis_tready late in
  // the cycle
  logic [PLACE_BITS:0] used_stay;
  logic [PLACE_BITS:0] used_leave;

  assign used_stay = used + (PLACE_BITS + 1)'(tag_push ? reserve_lanes : 5'd0);
  assign used_leave = used_stay - (PLACE_BITS + 1)'(8);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserve_place <= '0;
      used <= '0;
    end else begin
      if (tag_push) begin
        reserve_place <= ring_add(reserve_place, reserve_lanes);
      end
      used <= emit ? used_leave : used_stay;
    end
  end

  // A read may issue while its lanes, with the rest of the beat for a last
  // read, are sure of their ring places
  assign read_credit = used <= (PLACE_BITS + 1)'(RING - 16);
  assign read_credit_last = used <= (PLACE_BITS + 1)'(RING - 23);

  // Lead that a read needs to give way to the writer for a cycle and still
  // be back before the egress needs it. A head read, whose beat also waits
  // for its checksum, needs a beat more.
  assign read_ahead = used >= (PLACE_BITS + 1)'(72);
  assign read_ahead_head = used >= (PLACE_BITS + 1)'(80);

  // Tags ride along with their reads, whose latency is fixed
  logic [TAG_BITS-1:0]              tag_in;
  logic [FLIGHT-1:0][TAG_BITS-1:0]  tag_pipe;

  assign tag_in = {reserve_place, rotate, tag_lanes, reserve_lanes, tag_node_end, tag_packet_end,
                   last_bytes, tag_rewrite, tag_user};

  always_ff @(posedge clk) begin
    tag_pipe <= {tag_pipe[FLIGHT-2:0], tag_in};
  end

  logic [PLACE_BITS-1:0] return_place;
  logic [4:0]            return_lanes;
  logic [4:0]            return_reserved;
  logic                  return_node_end;
  logic                  return_packet_end;
  logic [5:0]            return_last_bytes;
  logic                  return_rewrite;
  logic [1:0]            return_user;

  assign return_place = tag_pipe[FLIGHT-1][TAG_BITS-1 -: PLACE_BITS];
  assign {return_lanes, return_reserved, return_node_end, return_packet_end, return_last_bytes,
          return_rewrite, return_user} = tag_pipe[FLIGHT-1][TAG_BITS-PLACE_BITS-5:0];

  assign node_returned = read_data_valid & return_node_end;

  // Selects of the return, one stage ahead
  // The rotation and the ring write mask steer 2,560 ring flops, so they are
  // decoded from the tag one cycle before the data returns and registered.
  // Each output lane of the rotation gets its own one-hot selects, with keep
  // so that synthesis does not merge the equal copies. The write mask takes
  // its valid from a flight pipe of its own rather than from
  // read_data_valid, which would add 80 clock-gate enables to that flop.
  logic [3:0]            early_rotate;
  logic [PLACE_BITS-1:0] span_first;
  logic [PLACE_BITS:0]   span_end;
  logic [RING-1:0]       ring_span;
  logic [FLIGHT-1:0]     flight_valid;

  assign early_rotate = tag_pipe[FLIGHT-2][TAG_BITS-PLACE_BITS-1 -: 4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[FLIGHT-2:0], tag_push};
    end
  end

  // The crossbar's latency is fixed, so its valid must match the flight pipe
  always_ff @(posedge clk) begin
    assert (!reset_n || flight_valid[FLIGHT-1] == read_data_valid)
      else $error("read data valid out of step with the issued reads");
  end

  // Write mask
  // A read covers ring lanes first to end - 1, where end may pass the ring's
  // size and wrap. First and end are registered two stages ahead, one copy
  // per slot, so that each lane only compares them with constants.
  assign span_first = tag_pipe[FLIGHT-3][TAG_BITS-1 -: PLACE_BITS];
  assign span_end = (PLACE_BITS + 1)'(span_first) + (PLACE_BITS + 1)'(tag_pipe[FLIGHT-3][TAG_BITS-PLACE_BITS-5 -: 5]);

  for (genvar slot = 0; slot < RING_SLOTS; slot++) begin : g_span
    logic                  group_valid;
    logic [PLACE_BITS-1:0] group_first;
    logic [PLACE_BITS:0]   group_end;

    (* keep *)
    always_ff @(posedge clk) begin
      group_valid <= flight_valid[FLIGHT-3];
      group_first <= span_first;
      group_end <= span_end;
    end

    for (genvar offset = 0; offset < 8; offset++) begin : g_lane
      localparam int LANE = 8 * slot + offset;

      always_ff @(posedge clk) begin
        ring_span[LANE] <= group_valid
                         & ((PLACE_BITS'(LANE) >= group_first & (PLACE_BITS + 1)'(LANE) < group_end)
                            | (PLACE_BITS + 1)'(LANE + RING) < group_end);
      end
    end
  end

  // Rotation in two steps, by 0 to 3 lanes and then by 0, 4, 8 or 12
  logic [15:0][31:0] return_lanes_in;
  logic [15:0][31:0] step_one;
  logic [15:0][31:0] step_two;

  assign return_lanes_in = read_data;

  for (genvar lane = 0; lane < 16; lane++) begin : g_rotate
    logic [3:0]  select_low;
    logic [3:0]  select_high;
    logic [31:0] shifted_low;
    logic [31:0] shifted_high;

    (* keep *)
    always_ff @(posedge clk) begin
      select_low <= 4'd1 << early_rotate[1:0];
      select_high <= 4'd1 << early_rotate[3:2];
    end

    always_comb begin
      shifted_low = '0;
      shifted_high = '0;
      for (int shift = 0; shift < 4; shift++) begin
        shifted_low = shifted_low | ({32{select_low[shift]}} & return_lanes_in[(lane - shift) & 15]);
        shifted_high = shifted_high | ({32{select_high[shift]}} & step_one[(lane - 4 * shift) & 15]);
      end
    end

    assign step_one[lane] = shifted_low;
    assign step_two[lane] = shifted_high;
  end

  // Ring lanes. Lane r takes rotated lane r mod 16, which the rotation has
  // lined up with the place reserved for it.
  logic [32*RING-1:0]    ring;
  logic [RING-1:0]       lane_write;

  for (genvar lane = 0; lane < RING; lane++) begin : g_ring
    logic lane_clk;

    assign lane_write[lane] = ring_span[lane];

    fru_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_write[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      ring[32 * lane +: 32] <= step_two[lane % 16];
    end
  end

  // Beat slots: last flag, bytes in the last beat, user flags, header patch
  logic [PLACE_BITS-1:0] return_final;
  logic [SLOT_BITS-1:0]  final_slot;
  logic [SLOT_BITS-1:0]  emit_slot;
  logic [RING_SLOTS-1:0] slot_last;
  logic [RING_SLOTS-1:0][5:0] slot_bytes;
  logic [RING_SLOTS-1:0][1:0] slot_user;
  logic [RING_SLOTS-1:0] slot_rewrite;
  logic [RING_SLOTS-1:0] rewrite_set;
  logic                  patch_taken;

  // A read always writes the lane at its own place, so a head read sets the
  // rewrite mark of the slot that holds that place
  logic [SLOT_BITS-1:0] return_slot;

  assign return_slot = SLOT_BITS'(return_place >> 3);
  assign return_final = ring_add(return_place, return_lanes - 5'd1);
  assign final_slot = SLOT_BITS'(return_final >> 3);

  for (genvar slot = 0; slot < RING_SLOTS; slot++) begin : g_slot
    logic touched;

    assign touched = |lane_write[8 * slot +: 8];

    always_ff @(posedge clk) begin
      if (touched) begin
        slot_last[slot] <= return_packet_end && final_slot == SLOT_BITS'(slot);
        slot_bytes[slot] <= return_last_bytes;
        slot_user[slot] <= return_user;
      end
    end

    assign rewrite_set[slot] = read_data_valid && return_rewrite && return_slot == SLOT_BITS'(slot);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_rewrite[slot] <= 1'b0;
      end else if (rewrite_set[slot]) begin
        slot_rewrite[slot] <= 1'b1;
      end else if (patch_taken && emit_slot == SLOT_BITS'(slot)) begin
        slot_rewrite[slot] <= 1'b0;
      end
    end
  end

  // Header patches of the head cells. Each head read takes a patch place at
  // issue, with the datagram's new length and version. The old fields are
  // taken from the returning cell before the rotation, at fixed places, and
  // the IPv4 checksum is updated incrementally over three cycles into the
  // same place. A head beat waits in the ring until its patch is done. The
  // four places let the next datagram's head read go out while earlier head
  // beats are still in the ring.
  localparam int PATCHES = 4;
  localparam int PATCH_BITS = $clog2(PATCHES);

  logic [PATCHES-1:0]           patch_ipv6;
  logic [PATCHES-1:0][15:0]     patch_length;
  logic [PATCHES-1:0][1:0]      patch_flags;
  logic [PATCHES-1:0][15:0]     patch_checksum;
  logic [PATCH_BITS-1:0]        patch_issue;
  logic [PATCH_BITS-1:0]        patch_load_place;
  logic [PATCH_BITS-1:0]        patch_done_place;
  logic [PATCH_BITS-1:0]        patch_emit;
  logic [PATCH_BITS:0]          patches_open;
  logic [PATCH_BITS:0]          patches_done;
  logic                         patch_issued;
  logic                         patch_load;
  logic [2:0]                   check_step;

  assign patch_issued = tag_push & tag_rewrite;
  assign patch_load = read_data_valid & return_rewrite;

  // Places taken from the head read's issue until its beat has gone out. A
  // head beat that leaves is counted a cycle later, from patch_left, to keep
  // these counts off m_axis_tready, so a full set of places frees a cycle
  // late.
  logic                  patch_left;
  logic [PATCH_BITS-1:0] emit_place;
  logic [PATCH_BITS:0]   open_now;
  logic [PATCH_BITS:0]   open_next;
  logic [PATCH_BITS:0]   done_now;

  assign emit_place = patch_emit + PATCH_BITS'(patch_left);
  assign open_now = patches_open - (PATCH_BITS + 1)'(patch_left);
  assign open_next = open_now + (PATCH_BITS + 1)'(patch_issued);
  assign done_now = patches_done - (PATCH_BITS + 1)'(patch_left);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      patch_issue <= '0;
      patch_load_place <= '0;
      patch_done_place <= '0;
      patch_emit <= '0;
      patch_left <= 1'b0;
      patches_open <= '0;
      patches_done <= '0;
      rewrite_full <= 1'b0;
      check_step <= '0;
    end else begin
      patch_issue <= patch_issue + PATCH_BITS'(patch_issued);
      patch_load_place <= patch_load_place + PATCH_BITS'(patch_load);
      patch_done_place <= patch_done_place + PATCH_BITS'(check_step[2]);
      patch_emit <= emit_place;
      patch_left <= patch_taken;
      patches_open <= open_next;
      patches_done <= done_now + (PATCH_BITS + 1)'(check_step[2]);
      rewrite_full <= open_next == (PATCH_BITS + 1)'(PATCHES);
      check_step <= {check_step[1:0], patch_load};
    end
  end

  always_ff @(posedge clk) begin
    if (patch_issued) begin
      patch_ipv6[patch_issue] <= tag_ipv6;
      patch_length[patch_issue] <= tag_length;
    end
  end

  // Checksum, one stage a cycle, so that head cells can follow each other
  logic [15:0] old_total;
  logic [15:0] old_flags;
  logic [15:0] old_checksum;
  logic [15:0] new_length;
  logic [17:0] check_sum;
  logic [16:0] check_fold;
  logic [15:0] check_final;
  logic [1:0]  sum_flags;
  logic [1:0]  fold_flags;

  always_ff @(posedge clk) begin
    if (patch_load) begin
      old_total <= {return_lanes_in[0][23:16], return_lanes_in[0][31:24]};
      old_flags <= {return_lanes_in[1][23:16], return_lanes_in[1][31:24]};
      old_checksum <= {return_lanes_in[2][23:16], return_lanes_in[2][31:24]};
      new_length <= patch_length[patch_load_place];
    end
  end

  // Sum of ~HC, ~m and m' for both changed words; for the flags word
  // ~m + m' is ~(m & 16'h3FFF), as m' keeps the top two bits of m
  logic [15:0] inverted_checksum;
  logic [15:0] inverted_total;
  logic [15:0] inverted_offset;

  assign inverted_checksum = ~old_checksum;
  assign inverted_total = ~old_total;
  assign inverted_offset = ~(old_flags & 16'h3FFF);

  always_ff @(posedge clk) begin
    if (check_step[0]) begin
      check_sum <= 18'(inverted_checksum) + 18'(inverted_total) + 18'(new_length) + 18'(inverted_offset);
      sum_flags <= old_flags[15:14];
    end
    if (check_step[1]) begin
      check_fold <= 17'(check_sum[15:0]) + 17'(check_sum[17:16]);
      fold_flags <= sum_flags;
    end
  end

  assign check_final = ~(check_fold[15:0] + 16'(check_fold[16]));

  always_ff @(posedge clk) begin
    if (check_step[2]) begin
      patch_flags[patch_done_place] <= fold_flags;
      patch_checksum[patch_done_place] <= check_final;
    end
  end

  // Lanes written and not yet sent. A beat leaves the ring only into a free
  // egress register, so m_axis_tready steers just the pointers.
  // Whether the slot to send is ready, and whether it holds a head beat, are
  // registered. Both outcomes are formed in the cycle before, with and
  // without an emit, and emit only picks one, because m_axis_tready comes
  // late and emit steers about a hundred flops.
  logic [PLACE_BITS:0]  fill;
  logic [PLACE_BITS:0]  fill_stay;
  logic [PLACE_BITS:0]  fill_leave;
  logic [PLACE_BITS:0]  fill_added;
  logic                 beat_stay;
  logic                 beat_leave;
  logic [SLOT_BITS-1:0] emit_slot_next;
  logic                 emit_rewrite;
  logic                 rewrite_stay;
  logic                 rewrite_leave;
  logic                 patch_stay;
  logic                 patch_leave;
  logic                 beat_ready;
  logic                 ready_stay;
  logic                 ready_leave;
  logic                 egress_free;

  assign egress_free = ~m_axis_tvalid | m_axis_tready;
  assign emit = beat_ready & egress_free;
  assign patch_taken = emit & emit_rewrite;

  assign fill_added = fill + (PLACE_BITS + 1)'(return_reserved);
  assign fill_stay = read_data_valid ? fill_added : fill;
  assign fill_leave = read_data_valid ? fill_added - (PLACE_BITS + 1)'(8) : fill - (PLACE_BITS + 1)'(8);
  assign beat_stay = read_data_valid ? fill_added >= (PLACE_BITS + 1)'(8) : fill >= (PLACE_BITS + 1)'(8);
  assign beat_leave = read_data_valid ? fill_added >= (PLACE_BITS + 1)'(16) : fill >= (PLACE_BITS + 1)'(16);
  assign emit_slot_next = emit_slot == SLOT_BITS'(RING_SLOTS - 1) ? '0 : emit_slot + 1'b1;
  assign rewrite_stay = slot_rewrite[emit_slot] | (read_data_valid & return_rewrite & return_slot == emit_slot);
  assign rewrite_leave = slot_rewrite[emit_slot_next]
                       | (read_data_valid & return_rewrite & return_slot == emit_slot_next);
  assign patch_stay = check_step[2] | (done_now != '0);
  assign patch_leave = check_step[2] | (done_now > (PATCH_BITS + 1)'(emit_rewrite));
  assign ready_stay = beat_stay & ~(rewrite_stay & ~patch_stay);
  assign ready_leave = beat_leave & ~(rewrite_leave & ~patch_leave);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill <= '0;
      emit_slot <= '0;
      emit_rewrite <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      fill <= emit ? fill_leave : fill_stay;
      emit_rewrite <= emit ? rewrite_leave : rewrite_stay;
      beat_ready <= emit ? ready_leave : ready_stay;
      if (emit) begin
        emit_slot <= emit_slot_next;
      end
    end
  end

  // Beat select
  // The slot to send is kept one-hot, one copy per 32-bit slice of the beat,
  // so that no flop steers the whole 256-bit mux. The keep stops synthesis
  // from merging the copies.
  logic [255:0] beat_data;
  logic [255:0] beat_selected;
  logic [5:0]   beat_bytes;
  logic         beat_last;

  // Each slice also keeps its own copy of beat_ready and forms its own emit,
  // so that m_axis_tready drives nine gates rather than every select flop.
  for (genvar slice = 0; slice < 8; slice++) begin : g_beat_slice
    logic [RING_SLOTS-1:0] slice_select;
    logic                  slice_ready;
    logic                  slice_emit;
    logic [31:0]           slice_data;

    assign slice_emit = slice_ready & egress_free;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slice_select <= RING_SLOTS'(1);
        slice_ready <= 1'b0;
      end else begin
        slice_ready <= slice_emit ? ready_leave : ready_stay;
        if (slice_emit) begin
          slice_select <= {slice_select[RING_SLOTS-2:0], slice_select[RING_SLOTS-1]};
        end
      end
    end

    always_comb begin
      slice_data = '0;
      for (int slot = 0; slot < RING_SLOTS; slot++) begin
        slice_data = slice_data | ({32{slice_select[slot]}} & ring[256 * slot + 32 * slice +: 32]);
      end
    end

    assign beat_selected[32 * slice +: 32] = slice_data;
  end

  // Egress registers
  logic        emit_ipv6;
  logic [15:0] emit_length;
  logic [1:0]  emit_flags;
  logic [15:0] emit_checksum;

  assign emit_ipv6 = patch_ipv6[emit_place];
  assign emit_length = patch_length[emit_place];
  assign emit_flags = patch_flags[emit_place];
  assign emit_checksum = patch_checksum[emit_place];

  always_comb begin
    beat_data = beat_selected;
    if (emit_rewrite && !emit_ipv6) begin
      beat_data[23:16] = emit_length[15:8];
      beat_data[31:24] = emit_length[7:0];
      beat_data[55:48] = {emit_flags, 6'd0};
      beat_data[63:56] = 8'd0;
      beat_data[87:80] = emit_checksum[15:8];
      beat_data[95:88] = emit_checksum[7:0];
    end
    if (emit_rewrite && emit_ipv6) begin
      beat_data[39:32] = emit_length[15:8];
      beat_data[47:40] = emit_length[7:0];
    end
  end

  assign beat_last = slot_last[emit_slot];
  assign beat_bytes = slot_bytes[emit_slot];

  // The egress registers load on emit without a clock gate. A gate sits
  // about 240 ps ahead of the flops' mean in the tree, and its enable from
  // m_axis_tready missed setup by 91 ps after the tree (runs/013).
  always_ff @(posedge clk) begin
    if (emit) begin
      m_axis_tdata <= beat_data;
      m_axis_tkeep <= !beat_last || beat_bytes == 6'd32 ? '1 : (32'd1 << beat_bytes) - 32'd1;
      m_axis_tuser <= slot_user[emit_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      datagram_sent <= 1'b0;
      pass_sent <= 1'b0;
    end else begin
      if (egress_free) begin
        m_axis_tvalid <= beat_ready;
      end
      if (emit) begin
        m_axis_tlast <= beat_last;
      end
      datagram_sent <= m_axis_tvalid & m_axis_tready & m_axis_tlast & ~m_axis_tuser[USER_PASS];
      pass_sent <= m_axis_tvalid & m_axis_tready & m_axis_tlast & m_axis_tuser[USER_PASS];
    end
  end

endmodule
