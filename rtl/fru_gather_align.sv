// Read return path and egress of the gather. Each returning cell is rotated in
// two steps so that its first wanted lane lands on the output lane it is
// destined for, and the head cell of a datagram gets its IPv4 or IPv6 length
// fields patched on the way. Cells then wait in a FIFO whose space is the read
// credit of the gather. The accumulator merges them into 32 lanes of 4 bytes
// and hands a full beat to the egress registers every cycle that they are free.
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
  localparam int PIECE_BITS = 5 + 1 + 6 + 2;
  localparam int DATA_COUNT_BITS = $clog2(DATA_DEPTH + 1);

  // Tags in flight
  logic [TAG_BITS-1:0] tag_in;
  logic [TAG_BITS-1:0] tag_out;
  logic                tag_waiting;
  logic [DATA_COUNT_BITS-1:0] tag_count;

  assign tag_in = {tag_rotate, tag_lanes, tag_node_end, tag_packet_end,
                   tag_last_bytes, tag_rewrite, tag_ipv6, tag_length, tag_user};

  fru_gather_fifo #(
    .WIDTH (TAG_BITS),
    .DEPTH (DATA_DEPTH)
  ) u_tags (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (tag_push),
    .push_data (tag_in),
    .pop       (read_data_valid),
    .pop_data  (tag_out),
    .not_empty (tag_waiting),
    .full      (),
    .count     (tag_count)
  );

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

  // Header fields of the head cell, in network byte order
  logic [15:0] old_total;
  logic [15:0] old_flags;
  logic [15:0] old_checksum;
  logic [15:0] new_flags;
  logic [15:0] inverted_checksum;
  logic [15:0] inverted_total;
  logic [15:0] inverted_flags;
  logic [18:0] checksum_sum;

  assign old_total = {read_data[23:16], read_data[31:24]};
  assign old_flags = {read_data[55:48], read_data[63:56]};
  assign old_checksum = {read_data[87:80], read_data[95:88]};
  assign new_flags = old_flags & 16'hC000;

  // Incremental checksum update: sum of ~HC, ~m and m' for both changed words
  assign inverted_checksum = ~old_checksum;
  assign inverted_total = ~old_total;
  assign inverted_flags = ~old_flags;
  assign checksum_sum = 19'(inverted_checksum) + 19'(inverted_total) + 19'(return_length)
                      + 19'(inverted_flags) + 19'(new_flags);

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
  logic [15:0]       stage_flags;
  logic [18:0]       stage_sum;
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
    stage_piece <= {return_lanes, return_packet_end, return_last_bytes, return_user};
    stage_rewrite <= return_rewrite;
    stage_ipv6 <= return_ipv6;
    stage_length <= return_length;
    stage_flags <= new_flags;
    stage_sum <= checksum_sum;
  end

  // Second rotation step, by 0, 4, 8 or 12 lanes, then the header patch
  logic [15:0][31:0] step_two;
  logic [16:0]       fold_once;
  logic [15:0]       fold_twice;
  logic [15:0]       new_checksum;

  assign fold_once = 17'(stage_sum[15:0]) + 17'(stage_sum[18:16]);
  assign fold_twice = fold_once[15:0] + 16'(fold_once[16]);
  assign new_checksum = ~fold_twice;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      step_two[lane] = stage_data[(lane - 4 * int'(stage_rotate)) & 15];
    end
    if (stage_rewrite && !stage_ipv6) begin
      step_two[0][23:16] = stage_length[15:8];
      step_two[0][31:24] = stage_length[7:0];
      step_two[1][23:16] = stage_flags[15:8];
      step_two[1][31:24] = stage_flags[7:0];
      step_two[2][23:16] = new_checksum[15:8];
      step_two[2][31:24] = new_checksum[7:0];
    end
    if (stage_rewrite && stage_ipv6) begin
      step_two[1][7:0] = stage_length[15:8];
      step_two[1][15:8] = stage_length[7:0];
    end
  end

  // Cells waiting for the accumulator
  logic [511+PIECE_BITS:0]     piece_head;
  logic                        piece_ready;
  logic                        piece_take;
  logic [DATA_COUNT_BITS-1:0]  data_count;

  fru_gather_fifo #(
    .WIDTH (512 + PIECE_BITS),
    .DEPTH (DATA_DEPTH),
    .GATED (1'b1)
  ) u_data (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (stage_valid),
    .push_data ({stage_piece, step_two}),
    .pop       (piece_take),
    .pop_data  (piece_head),
    .not_empty (piece_ready),
    .full      (),
    .count     (data_count)
  );

  // A read may issue while its cell is sure of a place in the FIFO
  assign read_credit = (32'(data_count) + 32'(tag_count) + 32'(stage_valid)) < DATA_DEPTH;

  logic [15:0][31:0] piece_data;
  logic [4:0]        piece_lanes;
  logic              piece_packet_end;
  logic [5:0]        piece_last_bytes;
  logic [1:0]        piece_user;

  assign {piece_lanes, piece_packet_end, piece_last_bytes, piece_user, piece_data} = piece_head;

  // Accumulator: 32 lanes, 4 beat slots, filled from lane 0
  logic [31:0][31:0] lanes;
  logic [5:0]        fill;
  logic [3:0]        slot_last;
  logic [3:0][5:0]   slot_bytes;
  logic [3:0][1:0]   slot_user;
  logic              emit;
  logic [5:0]        fill_after;
  logic [5:0]        fill_end;
  logic              half;

  assign emit = (fill >= 6'd8) & (~m_axis_tvalid | m_axis_tready);
  assign fill_after = emit ? fill - 6'd8 : fill;
  assign fill_end = fill_after + 6'(piece_lanes);
  assign piece_take = piece_ready & (fill_end <= 6'd32);
  assign half = fill_after[3];

  logic [31:0][31:0] lanes_next;
  logic [5:0]        fill_next;
  logic [3:0]        slot_last_next;
  logic [3:0][5:0]   slot_bytes_next;
  logic [3:0][1:0]   slot_user_next;
  logic              lanes_load;
  logic              lanes_clk;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      if (piece_take && lane >= int'(fill_after) && lane < int'(fill_end)) begin
        lanes_next[lane] = half ? piece_data[(lane + 8) & 15] : piece_data[lane & 15];
      end else if (emit && lane < 24) begin
        lanes_next[lane] = lanes[lane + 8];
      end else begin
        lanes_next[lane] = lanes[lane];
      end
    end

    for (int slot = 0; slot < 4; slot++) begin
      if (emit && slot < 3) begin
        slot_last_next[slot] = slot_last[slot + 1];
        slot_bytes_next[slot] = slot_bytes[slot + 1];
        slot_user_next[slot] = slot_user[slot + 1];
      end else begin
        slot_last_next[slot] = slot_last[slot];
        slot_bytes_next[slot] = slot_bytes[slot];
        slot_user_next[slot] = slot_user[slot];
      end
      if (piece_take && slot >= int'(fill_after[5:3]) && 8 * slot < int'(fill_end)) begin
        slot_last_next[slot] = piece_packet_end && (8 * slot + 8 >= int'(fill_end));
        slot_bytes_next[slot] = piece_last_bytes;
        slot_user_next[slot] = piece_user;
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
      fill <= '0;
    end else begin
      fill <= fill_next;
    end
  end

  // Egress registers
  logic        egress_clk;
  logic [31:0] last_keep;

  assign last_keep = slot_bytes[0] == 6'd32 ? '1 : (32'd1 << slot_bytes[0]) - 32'd1;

  fru_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    m_axis_tdata <= lanes[7:0];
    m_axis_tkeep <= slot_last[0] ? last_keep : '1;
    m_axis_tuser <= slot_user[0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      datagram_sent <= 1'b0;
      pass_sent <= 1'b0;
    end else begin
      if (emit) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast <= slot_last[0];
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
      datagram_sent <= m_axis_tvalid & m_axis_tready & m_axis_tlast & ~m_axis_tuser[USER_PASS];
      pass_sent <= m_axis_tvalid & m_axis_tready & m_axis_tlast & m_axis_tuser[USER_PASS];
    end
  end

endmodule
