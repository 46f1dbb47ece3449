// Fragment header extractor.
// IPv4 fields all sit in the first beat. For IPv6 we walk the extension chain
// one beat at a time: the first stage works out, for each 8-byte slot where a
// header could start, where the chain leaves the beat, so the second stage only
// picks one of four precomputed results and keeps up with beats back to back.
// The header is reported three cycles after the deciding beat (the first beat
// for IPv4 and other versions, the fourth or last beat for IPv6), which keeps
// packets in order.
module fru_header_extract
  import fru_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [31:0]  beat_keep,
  input  logic         beat_last,

  output logic         header_valid,
  output header_t      header
);

  localparam logic [1:0] STEP_EXIT = 2'd0;
  localparam logic [1:0] STEP_FRAG = 2'd1;
  localparam logic [1:0] STEP_BAD  = 2'd2;

  localparam logic [7:0] NEXT_HOP_BY_HOP = 8'd0;
  localparam logic [7:0] NEXT_ROUTING    = 8'd43;
  localparam logic [7:0] NEXT_FRAGMENT   = 8'd44;
  localparam logic [7:0] NEXT_OPTIONS    = 8'd60;

  function automatic logic is_extension(input logic [7:0] next_header);
    return next_header == NEXT_HOP_BY_HOP || next_header == NEXT_ROUTING ||
           next_header == NEXT_OPTIONS;
  endfunction

  function automatic logic [7:0] byte_at(input logic [255:0] data, input int index);
    return data[8*index +: 8];
  endfunction

  // Beat position within the packet
  logic [2:0] beat_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_index <= '0;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_index <= '0;
      end else if (beat_index != 3'd4) begin
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  // Chain steps inside one beat, for each slot where a header may start
  logic [3:0][1:0] step_kind;
  logic [3:0][4:0] step_next;
  logic [3:0][7:0] step_type;
  logic [3:0][1:0] step_last;

  always_comb begin
    logic [3:0]      present;
    logic [9:0]      reach;
    logic [1:0]      target;
    logic [7:0]      next_header;
    logic [7:0]      length;

    for (int slot = 0; slot < 4; slot++) begin
      present[slot] = beat_keep[8*slot + 7];
    end

    step_kind = '0;
    step_next = '0;
    step_type = '0;
    step_last = '0;

    for (int slot = 3; slot >= 0; slot--) begin
      next_header = byte_at(beat_data, 8*slot);
      length = byte_at(beat_data, 8*slot + 1);
      reach = 10'(slot) + 10'(length) + 10'd1;
      target = reach[1:0];
      step_type[slot] = next_header;
      step_last[slot] = 2'(slot);
      step_next[slot] = (reach > 10'd16) ? 5'd16 : reach[4:0];
      if (!present[slot]) begin
        step_kind[slot] = STEP_BAD;
      end else if (reach >= 10'd4) begin
        step_kind[slot] = STEP_EXIT;
      end else if (next_header == NEXT_FRAGMENT) begin
        step_kind[slot] = present[target] ? STEP_FRAG : STEP_BAD;
        step_next[slot] = 5'(target);
      end else if (is_extension(next_header)) begin
        step_kind[slot] = step_kind[target];
        step_next[slot] = step_next[target];
        step_type[slot] = step_type[target];
        step_last[slot] = step_last[target];
      end else begin
        step_kind[slot] = STEP_BAD;
      end
    end
  end

  // Stage 1
  logic            s1_valid;
  logic            s1_last;
  logic [2:0]      s1_index;
  logic [255:0]    s1_data;
  logic [31:0]     s1_keep;
  logic [3:0][1:0] s1_step_kind;
  logic [3:0][4:0] s1_step_next;
  logic [3:0][7:0] s1_step_type;
  logic [3:0][1:0] s1_step_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      s1_last <= beat_last;
      s1_index <= beat_index;
      s1_data <= beat_data;
      s1_keep <= beat_keep;
      s1_step_kind <= step_kind;
      s1_step_next <= step_next;
      s1_step_type <= step_type;
      s1_step_last <= step_last;
    end
  end

  // Stage 2: packet fields and the walk
  logic [3:0]     packet_version;
  logic           enough_ipv4;
  logic           length_ipv4_read;
  logic           length_ipv6_read;
  logic           short_ipv6;
  logic [3:0]     ihl;
  logic [15:0]    total_length;
  logic [15:0]    identification;
  logic           ipv4_more;
  logic [12:0]    ipv4_offset;
  logic [7:0]     protocol;
  logic [31:0]    ipv4_source;
  logic [31:0]    ipv4_destination;
  logic [15:0]    ipv6_payload_length;
  logic [127:0]   ipv6_source;
  logic [127:0]   ipv6_destination;

  logic           first_beat;
  logic [3:0]     version;
  logic           decide;

  assign first_beat = s1_valid && s1_index == 3'd0;
  assign version = first_beat ? s1_data[7:4] : packet_version;
  assign decide = s1_valid &&
                  (first_beat ? (version != 4'd6 || s1_last)
                              : (packet_version == 4'd6 && s1_index <= 3'd3 &&
                                 (s1_index == 3'd3 || s1_last)));

  always_ff @(posedge clk) begin
    if (first_beat) begin
      packet_version <= s1_data[7:4];
      ihl <= s1_data[3:0];
      enough_ipv4 <= !s1_last || s1_keep[19];
      length_ipv4_read <= s1_keep[3];
      length_ipv6_read <= s1_keep[5];
      total_length <= {byte_at(s1_data, 2), byte_at(s1_data, 3)};
      identification <= {byte_at(s1_data, 4), byte_at(s1_data, 5)};
      ipv4_more <= s1_data[53];
      ipv4_offset <= {s1_data[52:48], byte_at(s1_data, 7)};
      protocol <= byte_at(s1_data, 9);
      ipv6_payload_length <= {byte_at(s1_data, 4), byte_at(s1_data, 5)};
      for (int index = 0; index < 4; index++) begin
        ipv4_source[31 - 8*index -: 8] <= byte_at(s1_data, 12 + index);
        ipv4_destination[31 - 8*index -: 8] <= byte_at(s1_data, 16 + index);
      end
      for (int index = 0; index < 16; index++) begin
        ipv6_source[127 - 8*index -: 8] <= byte_at(s1_data, 8 + index);
      end
      for (int index = 0; index < 8; index++) begin
        ipv6_destination[127 - 8*index -: 8] <= byte_at(s1_data, 24 + index);
      end
    end
    if (s1_valid && s1_index == 3'd1) begin
      for (int index = 0; index < 8; index++) begin
        ipv6_destination[63 - 8*index -: 8] <= byte_at(s1_data, index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      short_ipv6 <= 1'b0;
    end else if (first_beat) begin
      short_ipv6 <= s1_last;
    end else if (s1_valid && s1_index == 3'd1 && !s1_keep[7]) begin
      short_ipv6 <= 1'b1;
    end
  end

  // Walk state: next header start (8-byte slot, 16 = past 128 bytes), its type
  // and the byte that named it
  logic [4:0]     walk_slot;
  logic [7:0]     walk_type;
  logic [6:0]     walk_named_at;
  logic           walk_found;
  logic           walk_bad;
  logic [1:0]     entry;
  logic [1:0]     beat_number;
  logic [3:0]     present_now;
  logic [4:0]     exit_slot;
  logic           step_here;
  logic [1:0]     found_slot;
  logic           found_now;
  logic [4:0]     entry_next;

  assign entry = walk_slot[1:0];
  assign beat_number = s1_index[1:0];
  assign step_here = s1_valid && s1_index >= 3'd1 && s1_index <= 3'd3 &&
                     packet_version == 4'd6 && !walk_found && !walk_bad &&
                     walk_slot[4:2] == s1_index;
  assign exit_slot = ({1'b0, beat_number, 2'b00} + entry_next > 5'd16) ?
                     5'd16 : {1'b0, beat_number, 2'b00} + entry_next;

  assign entry_next = s1_step_next[entry];

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      present_now[slot] = s1_keep[8*slot + 7];
    end
    found_now = 1'b0;
    found_slot = entry;
    if (step_here && present_now[entry]) begin
      if (walk_type == NEXT_FRAGMENT) begin
        found_now = 1'b1;
      end else if (is_extension(walk_type) && s1_step_kind[entry] == STEP_FRAG) begin
        found_now = 1'b1;
        found_slot = entry_next[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_found <= 1'b0;
      walk_bad <= 1'b0;
      walk_slot <= '0;
    end else if (first_beat) begin
      walk_found <= 1'b0;
      walk_bad <= 1'b0;
      walk_slot <= 5'd5;
    end else if (step_here) begin
      if (!present_now[entry]) begin
        walk_bad <= 1'b1;
      end else if (found_now) begin
        walk_found <= 1'b1;
      end else if (!is_extension(walk_type) || s1_step_kind[entry] == STEP_BAD) begin
        walk_bad <= 1'b1;
      end else begin
        walk_slot <= exit_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      walk_type <= byte_at(s1_data, 6);
      walk_named_at <= 7'd6;
    end else if (step_here && is_extension(walk_type) &&
                 s1_step_kind[entry] != STEP_BAD) begin
      walk_type <= s1_step_type[entry];
      walk_named_at <= {beat_number, s1_step_last[entry], 3'b000};
    end
  end

  // Fragment header fields
  logic [6:0]     frag_at;
  logic [7:0]     frag_next;
  logic [12:0]    frag_offset;
  logic           frag_more;
  logic [31:0]    frag_identification;
  logic [63:0]    frag_slot_data;

  assign frag_slot_data = s1_data[64*found_slot +: 64];

  always_ff @(posedge clk) begin
    if (found_now) begin
      frag_at <= {beat_number, found_slot, 3'b000};
      frag_next <= frag_slot_data[7:0];
      frag_offset <= {frag_slot_data[23:16], frag_slot_data[31:27]};
      frag_more <= frag_slot_data[24];
      frag_identification <= {frag_slot_data[39:32], frag_slot_data[47:40],
                              frag_slot_data[55:48], frag_slot_data[63:56]};
    end
  end

  // Stage 3: lengths, checks and the report
  logic           report;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      report <= 1'b0;
    end else begin
      report <= decide;
    end
  end

  logic           is_ipv4;
  logic           is_ipv6;
  logic [7:0]     ipv4_header_bytes;
  logic [16:0]    ipv4_payload;
  logic [7:0]     ipv6_header_bytes;
  logic [16:0]    ipv6_stated;
  logic [16:0]    ipv6_payload;
  logic           ipv4_supported;
  logic           ipv6_supported;
  logic           ipv4_malformed;
  logic           ipv6_malformed;
  logic [16:0]    stated_length;
  logic [15:0]    pass_length;
  header_t        result;

  assign is_ipv4 = packet_version == 4'd4;
  assign is_ipv6 = packet_version == 4'd6;

  assign ipv4_header_bytes = {2'b00, ihl, 2'b00};
  assign ipv4_payload = {1'b0, total_length} - {9'd0, ipv4_header_bytes};
  assign ipv4_supported = enough_ipv4 && ihl >= 4'd5 && (ipv4_more || ipv4_offset != '0);
  assign ipv4_malformed = ipv4_payload[16] ||
                          (ipv4_more && (ipv4_payload == '0 || ipv4_payload[2:0] != '0)) ||
                          {1'b0, ipv4_offset, 3'b000} + ipv4_payload > 17'd65528 ||
                          total_length > 16'(MAX_PACKET_BYTES);

  assign ipv6_header_bytes = {1'b0, frag_at} + 8'd8;
  assign ipv6_stated = {1'b0, ipv6_payload_length} + 17'd40;
  assign ipv6_payload = ipv6_stated - {9'd0, ipv6_header_bytes};
  assign ipv6_supported = walk_found && !short_ipv6 && (frag_more || frag_offset != '0);
  assign ipv6_malformed = ipv6_payload[16] ||
                          (frag_more && (ipv6_payload == '0 || ipv6_payload[2:0] != '0)) ||
                          {1'b0, frag_offset, 3'b000} + ipv6_payload > 17'd65528 ||
                          ipv6_stated > 17'(MAX_PACKET_BYTES);

  // An unsupported packet is stored as it stands, so the lookup reserves for
  // its stated length, or for the largest packet when that is unreadable or
  // shorter than any IP header.
  always_comb begin
    if (is_ipv4 && length_ipv4_read && total_length >= 16'd20) begin
      stated_length = {1'b0, total_length};
    end else if (is_ipv6 && length_ipv6_read) begin
      stated_length = ipv6_stated;
    end else begin
      stated_length = 17'(MAX_PACKET_BYTES);
    end
    pass_length = (stated_length > 17'(MAX_PACKET_BYTES)) ? 16'(MAX_PACKET_BYTES)
                                                           : stated_length[15:0];
  end

  always_comb begin
    result = '0;
    result.ipv6 = is_ipv6;
    if (is_ipv6) begin
      result.key = {ipv6_source, ipv6_destination, frag_identification};
      result.offset8 = frag_offset;
      result.more = frag_more;
      result.header_bytes = ipv6_header_bytes;
      result.payload_bytes = ipv6_payload[15:0];
      result.frag_header_at = frag_at;
      result.frag_next_header = frag_next;
      result.next_header_at = walk_named_at;
      result.unsupported = !ipv6_supported;
      result.malformed = ipv6_malformed;
    end else begin
      result.key = {200'd0, ipv4_source, ipv4_destination, protocol, identification};
      result.offset8 = ipv4_offset;
      result.more = ipv4_more;
      result.header_bytes = ipv4_header_bytes;
      result.payload_bytes = ipv4_payload[15:0];
      result.unsupported = !(is_ipv4 && ipv4_supported);
      result.malformed = ipv4_malformed;
    end
    if (result.unsupported) begin
      result.header_bytes = '0;
      result.payload_bytes = pass_length;
      result.malformed = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= report;
    end
  end

  always_ff @(posedge clk) begin
    if (report) begin
      header <= result;
    end
  end

endmodule
