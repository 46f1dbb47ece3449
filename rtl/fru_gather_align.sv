// Read return path and egress of the gather. Each returning cell is rotated in
// two steps so that its first wanted lane lands on the output lane it is
// destined for, and the head cell of a datagram gets its IPv4 or IPv6 length
// fields patched on the way. Cells then wait in a FIFO whose free places are
// the read credit of the gather. The accumulator merges them into 4-byte
// lanes and hands a full beat to the egress registers, which have a skid
// register so that m_axis_tready never reaches the accumulator.
module fru_gather_align
  import fru_pkg::*;
#(
  parameter int DATA_DEPTH = 8
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // Read issue: one tag per read, in order
  input  logic                tag_push,
  input  logic [3:0]          tag_rotate,
  input  logic [4:0]          tag_lanes,
  input  logic                tag_node_end,
  input  logic                tag_packet_end,
  input  logic [5:0]          tag_last_bytes,
  input  logic                tag_rewrite,
  input  logic                tag_ipv6,
  input  logic [15:0]         tag_length,
  input  logic [1:0]          tag_user,
  output logic                read_credit,
  output logic                rewrite_busy,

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

  localparam int TAG_BITS = 4 + 5 + 1 + 1 + 6 + 1 + 1 + 16 + 2;
  localparam int PIECE_BITS = 1 + 2 + 6 + 1 + 5;
  localparam int DATA_COUNT_BITS = $clog2(DATA_DEPTH + 1);
  localparam int FLIGHT = GATHER_LATENCY + 1;
  localparam int LANES = 32;
  localparam int SLOTS = LANES / 8;

  // Tags ride along with their reads, whose latency is fixed
  logic [TAG_BITS-1:0]              tag_in;
  logic [FLIGHT-1:0][TAG_BITS-1:0]  tag_pipe;
  logic [TAG_BITS-1:0]              tag_out;

  assign tag_in = {tag_rotate, tag_lanes, tag_node_end, tag_packet_end,
                   tag_last_bytes, tag_rewrite, tag_ipv6, tag_length, tag_user};

  always_ff @(posedge clk) begin
    tag_pipe <= {tag_pipe[FLIGHT-2:0], tag_in};
  end

  assign tag_out = tag_pipe[FLIGHT-1];

  logic [3:0]  return_rotate;
  logic [4:0]  return_lanes;
  logic        return_node_end;
  logic        return_packet_end;
  logic [5:0]  return_last_bytes;
  logic        return_rewrite;
  logic        return_ipv6;
  logic [15:0] return_length;
  logic [1:0]  return_user;

  assign {return_rotate, return_lanes, return_node_end, return_packet_end,
          return_last_bytes, return_rewrite, return_ipv6, return_length, return_user} = tag_out;

  assign node_returned = read_data_valid & return_node_end;

  // First rotation step, by 0 to 3 lanes
  logic [15:0][31:0] return_lanes_in;
  logic [15:0][31:0] step_one;

  assign return_lanes_in = read_data;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      step_one[lane] = return_lanes_in[(lane - int'(return_rotate[1:0])) & 15];
    end
  end

  logic              stage_valid;
  logic [15:0][31:0] stage_data;
  logic [1:0]        stage_rotate;
  logic [PIECE_BITS-1:0] stage_piece;
  logic              stage_rewrite;
  logic              stage_ipv6;
  logic [15:0]       stage_length;
  logic              stage_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= read_data_valid;
    end
  end

  fru_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (read_data_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= step_one;
    stage_rotate <= return_rotate[3:2];
    stage_piece <= {return_rewrite, return_user, return_last_bytes, return_packet_end, return_lanes};
    stage_rewrite <= return_rewrite;
    stage_ipv6 <= return_ipv6;
    stage_length <= return_length;
  end

  // Second rotation step, by 0, 4, 8 or 12 lanes
  logic [15:0][31:0] step_two;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      step_two[lane] = stage_data[(lane - 4 * int'(stage_rotate)) & 15];
    end
  end

  // Header patch of the head cell. The head cell is never rotated, so its
  // fields are at fixed places in the stage. The IPv4 checksum is updated
  // incrementally over three cycles, and the head beat waits in the
  // accumulator until it is done.
  logic [15:0] old_total;
  logic [15:0] old_flags;
  logic [15:0] old_checksum;
  logic [15:0] inverted_checksum;
  logic [15:0] inverted_total;
  logic [15:0] inverted_offset;
  logic [16:0] check_first;
  logic [16:0] check_second;
  logic [17:0] check_sum;
  logic [16:0] check_fold;
  logic [15:0] check_final;
  logic [2:0]  check_step;
  logic        patch_ready;
  logic        patch_taken;
  logic [15:0] patch_length;
  logic [15:0] patch_flags;
  logic        patch_ipv6;
  logic        patch_load;

  assign old_total = {stage_data[0][23:16], stage_data[0][31:24]};
  assign old_flags = {stage_data[1][23:16], stage_data[1][31:24]};
  assign old_checksum = {stage_data[2][23:16], stage_data[2][31:24]};

  // Sum of ~HC, ~m and m' for both changed words; for the flags word
  // ~m + m' is ~(m & 16'h3FFF), as m' keeps the top two bits of m
  assign inverted_checksum = ~old_checksum;
  assign inverted_total = ~old_total;
  assign inverted_offset = ~(old_flags & 16'h3FFF);
  assign patch_load = stage_valid & stage_rewrite;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_step <= '0;
      patch_ready <= 1'b0;
    end else begin
      check_step <= {check_step[1:0], patch_load};
      if (check_step[2]) begin
        patch_ready <= 1'b1;
      end else if (patch_taken) begin
        patch_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (patch_load) begin
      check_first <= 17'(inverted_checksum) + 17'(inverted_total);
      check_second <= 17'(stage_length) + 17'(inverted_offset);
      patch_length <= stage_length;
      patch_flags <= old_flags & 16'hC000;
      patch_ipv6 <= stage_ipv6;
    end
    if (check_step[0]) begin
      check_sum <= 18'(check_first) + 18'(check_second);
    end
    if (check_step[1]) begin
      check_fold <= 17'(check_sum[15:0]) + 17'(check_sum[17:16]);
    end
  end

  assign check_final = ~(check_fold[15:0] + 16'(check_fold[16]));

  // Cells waiting for the accumulator
  logic [511+PIECE_BITS:0]     piece_head;
  logic [5:0]                  piece_fast;
  logic                        piece_ready;
  logic                        piece_take;
  logic [DATA_COUNT_BITS-1:0]  data_count;
  logic [3:0]                  in_flight;

  fru_gather_fifo #(
    .WIDTH     (512 + PIECE_BITS),
    .DEPTH     (DATA_DEPTH),
    .GATED     (1'b1),
    .FAST_BITS (6)
  ) u_data (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (stage_valid),
    .push_data ({step_two, stage_piece}),
    .pop       (piece_take),
    .pop_data  (piece_head),
    .fast_data (piece_fast),
    .not_empty (piece_ready),
    .full      (),
    .count     (data_count)
  );

  // One head cell at a time, from its read until its beat has gone out
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rewrite_busy <= 1'b0;
    end else if (tag_push && tag_rewrite) begin
      rewrite_busy <= 1'b1;
    end else if (patch_taken) begin
      rewrite_busy <= 1'b0;
    end
  end

  // A read may issue while its cell is sure of a place in the FIFO
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 4'(tag_push) - 4'(stage_valid);
    end
  end

  assign read_credit = 5'(data_count) + 5'(in_flight) < 5'(DATA_DEPTH);

  logic [15:0][31:0] piece_data;
  logic [4:0]        piece_lanes;
  logic              piece_packet_end;
  logic [5:0]        piece_last_bytes;
  logic [1:0]        piece_user;
  logic              piece_rewrite;

  assign piece_data = piece_head[511+PIECE_BITS:PIECE_BITS];
  assign {piece_rewrite, piece_user, piece_last_bytes} = piece_head[PIECE_BITS-1:6];
  assign {piece_packet_end, piece_lanes} = piece_fast;

  // Accumulator: lanes filled from lane 0, one beat slot per 8 lanes
  logic [LANES-1:0][31:0] lanes;
  logic [5:0]             fill;
  logic [SLOTS-1:0]       slot_last;
  logic [SLOTS-1:0][5:0]  slot_bytes;
  logic [SLOTS-1:0][1:0]  slot_user;
  logic [SLOTS-1:0]       slot_rewrite;
  logic                   emit;
  logic                   skid_valid;
  logic [5:0]             fill_after;
  logic [5:0]             fill_end;
  logic                   half;

  assign emit = (fill >= 6'd8) & ~skid_valid & ~(slot_rewrite[0] & ~patch_ready);
  assign patch_taken = emit & slot_rewrite[0];
  assign fill_after = emit ? fill - 6'd8 : fill;
  assign fill_end = fill_after + 6'(piece_lanes);
  // Whether the head piece fits is worked out for both outcomes of emit
  logic [6:0] fill_sum;

  assign fill_sum = 7'(fill) + 7'(piece_lanes);
  assign piece_take = piece_ready & (emit ? fill_sum <= 7'(LANES + 8) : fill_sum <= 7'(LANES));
  assign half = fill_after[3];

  logic [LANES-1:0][31:0] lanes_next;
  logic [5:0]             fill_next;
  logic [SLOTS-1:0]       slot_last_next;
  logic [SLOTS-1:0][5:0]  slot_bytes_next;
  logic [SLOTS-1:0][1:0]  slot_user_next;
  logic [SLOTS-1:0]       slot_rewrite_next;
  logic                   lanes_load;
  logic                   lanes_clk;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (piece_take && lane >= int'(fill_after) && lane < int'(fill_end)) begin
        lanes_next[lane] = half ? piece_data[(lane + 8) & 15] : piece_data[lane & 15];
      end else if (emit && lane < LANES - 8) begin
        lanes_next[lane] = lanes[lane + 8];
      end else begin
        lanes_next[lane] = lanes[lane];
      end
    end

    for (int slot = 0; slot < SLOTS; slot++) begin
      if (emit && slot < SLOTS - 1) begin
        slot_last_next[slot] = slot_last[slot + 1];
        slot_bytes_next[slot] = slot_bytes[slot + 1];
        slot_user_next[slot] = slot_user[slot + 1];
        slot_rewrite_next[slot] = slot_rewrite[slot + 1];
      end else begin
        slot_last_next[slot] = slot_last[slot];
        slot_bytes_next[slot] = slot_bytes[slot];
        slot_user_next[slot] = slot_user[slot];
        slot_rewrite_next[slot] = slot_rewrite[slot];
      end
      if (emit && slot == SLOTS - 1) begin
        slot_rewrite_next[slot] = 1'b0;
      end
      if (piece_take && slot >= int'(fill_after[5:3]) && 8 * slot < int'(fill_end)) begin
        slot_last_next[slot] = piece_packet_end && (8 * slot + 8 >= int'(fill_end));
        slot_bytes_next[slot] = piece_last_bytes;
        slot_user_next[slot] = piece_user;
        // A short head piece shares its slot with the pieces after it, and
        // those must not clear the slot's patch
        slot_rewrite_next[slot] = slot_rewrite_next[slot] || (piece_rewrite && slot == int'(fill_after[5:3]));
      end
    end

    fill_next = fill_after;
    if (piece_take) begin
      fill_next = piece_packet_end ? (fill_end + 6'd7) & 6'b111000 : fill_end;
    end
  end

  assign lanes_load = emit | piece_take;

  fru_clock_gate u_lanes_gate (
    .clk         (clk),
    .enable      (lanes_load),
    .test_enable (scan_en),
    .gated_clk   (lanes_clk)
  );

  always_ff @(posedge lanes_clk) begin
    lanes <= lanes_next;
    slot_last <= slot_last_next;
    slot_bytes <= slot_bytes_next;
    slot_user <= slot_user_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_rewrite <= '0;
    end else begin
      slot_rewrite <= slot_rewrite_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill <= '0;
    end else begin
      fill <= fill_next;
    end
  end

  // Egress registers with a skid register, so that m_axis_tready only
  // steers these and never the accumulator
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic [1:0]   beat_user;
  logic         beat_last;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic [1:0]   skid_user;
  logic         skid_last;
  logic         egress_free;
  logic         egress_load;
  logic         skid_load;
  logic         egress_clk;
  logic         skid_clk;

  always_comb begin
    beat_data = lanes[7:0];
    if (slot_rewrite[0] && !patch_ipv6) begin
      beat_data[23:16] = patch_length[15:8];
      beat_data[31:24] = patch_length[7:0];
      beat_data[55:48] = patch_flags[15:8];
      beat_data[63:56] = patch_flags[7:0];
      beat_data[87:80] = check_final[15:8];
      beat_data[95:88] = check_final[7:0];
    end
    if (slot_rewrite[0] && patch_ipv6) begin
      beat_data[39:32] = patch_length[15:8];
      beat_data[47:40] = patch_length[7:0];
    end
  end
  assign beat_keep = !slot_last[0] ? '1
                   : slot_bytes[0] == 6'd32 ? '1 : (32'd1 << slot_bytes[0]) - 32'd1;
  assign beat_user = slot_user[0];
  assign beat_last = slot_last[0];

  assign egress_free = ~m_axis_tvalid | m_axis_tready;
  assign egress_load = egress_free & (skid_valid | emit);
  assign skid_load = ~egress_free & emit;

  fru_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (egress_load),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  fru_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge egress_clk) begin
    m_axis_tdata <= skid_valid ? skid_data : beat_data;
    m_axis_tkeep <= skid_valid ? skid_keep : beat_keep;
    m_axis_tuser <= skid_valid ? skid_user : beat_user;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_keep <= beat_keep;
    skid_user <= beat_user;
    skid_last <= beat_last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      skid_valid <= 1'b0;
      datagram_sent <= 1'b0;
      pass_sent <= 1'b0;
    end else begin
      if (egress_free) begin
        m_axis_tvalid <= skid_valid | emit;
        if (skid_valid | emit) begin
          m_axis_tlast <= skid_valid ? skid_last : beat_last;
        end
        skid_valid <= 1'b0;
      end else if (emit) begin
        skid_valid <= 1'b1;
      end
      datagram_sent <= m_axis_tvalid & m_axis_tready & m_axis_tlast & ~m_axis_tuser[USER_PASS];
      pass_sent <= m_axis_tvalid & m_axis_tready & m_axis_tlast & m_axis_tuser[USER_PASS];
    end
  end

endmodule
