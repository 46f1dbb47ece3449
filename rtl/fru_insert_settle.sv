// Trim, link and context update for one piece of a fragment. We take the
// piece's level-0 neighbours (from a search, or the cached tail on the append
// path) and the predecessor on every upper level, and produce the node writes,
// the new context word and tails, and what the retire stage must free and
// count. A piece that swallows its successor is a split: the part in front is
// linked under a spare descriptor and the rest comes back as a new piece.
// Upper levels are linked up to the drawn level. The apply stage drops what
// the pool did not grant, and adds the kept bytes to the byte count.
module fru_insert_settle
  import fru_pkg::*;
(
  // Fragment and current piece
  input  logic                       first_piece,
  input  logic                       sets_total,
  input  logic                       linked_any,
  input  logic                       trimmed_any,
  input  logic                       ipv6,
  input  logic                       more,
  input  logic [15:0]                end_bytes,
  input  logic [13:0]                end8,
  input  logic [DESC_BITS-1:0]       descriptor,
  input  logic [CELL_BITS-1:0]       last_cell,
  input  logic [OFF8_BITS-1:0]       start8,
  input  logic [CELL_BITS-1:0]       first_cell,
  input  logic [3:0]                 header_units,
  input  logic                       at_limit,

  // Bound checks of the piece against its neighbours, made by the caller
  input  logic                       head_cut,
  input  logic                       tail_cut,
  input  logic                       empty,
  input  logic                       succ_inside,
  input  context_word_t              word,

  // Neighbours
  input  logic                       pred0_valid,
  input  logic [DESC_BITS-1:0]       pred0_descriptor,
  input  level0_node_t               pred0_node,
  input  logic                       succ0_valid,
  input  level0_node_t               succ0_node,
  input  logic [3:1]                 pred_valid,
  input  logic [3:1][DESC_BITS-1:0]  pred_descriptor,
  input  logic [3:1][OFF8_BITS-1:0]  pred_start8,
  input  logic [3:1]                 pred_next_valid,
  input  logic [3:1][DESC_BITS-1:0]  pred_next,
  input  logic [3:1]                 succ_valid,
  input  logic [OFF8_BITS-1:0]       succ2_start8,
  input  logic [OFF8_BITS-1:0]       succ1_start8,
  input  logic [OFF8_BITS-1:0]       pred2_below_start8,
  input  logic                       pred1_upper,
  input  logic                       pred2_below_known,
  input  logic                       pred2_below_valid,
  input  logic [DESC_BITS-1:0]       pred2_below,

  // Cached tails
  input  logic [3:0][DESC_BITS-1:0]  tail_descriptor,
  input  logic [3:1][OFF8_BITS-1:0]  tail_start8,
  input  level0_node_t               tail0_node,

  // Earlier linked piece of the same fragment
  input  logic                       owner_valid,
  input  logic [DESC_BITS-1:0]       owner_descriptor,
  input  level0_node_t               owner_node,

  // Split support
  input  logic [CELL_BITS-1:0]       walk_before,
  input  logic [CELL_BITS-1:0]       walk_first,
  input  logic [16:0]                remainder_offset,
  input  logic [DESC_BITS-1:0]       spare_descriptor,
  input  logic [1:0]                 drawn_level,

  // Decision
  output logic                       limit_drop,
  output logic                       split,
  output logic                       linked,
  output logic [7:0]                 walk_cells,
  output logic                       finished,
  output logic [DESC_BITS-1:0]       piece_descriptor,
  output logic [16:0]                kept_end,
  output logic [13:0]                kept_start8,

  // Node writes: slot 0 predecessor or owner on level 0, slot 1 the piece,
  // slots 2L and 2L+1 the same on level L
  output logic [7:0]                 write_valid,
  output logic [7:0][DESC_BITS-1:0]  write_descriptor,
  output logic [7:0][63:0]           write_data,
  output logic                       below_write,
  output logic [63:0]                below_data,

  // Next state
  output context_word_t              word_next,
  output logic [3:0][DESC_BITS-1:0]  tail_descriptor_next,
  output logic [3:1][OFF8_BITS-1:0]  tail_start8_next,
  output level0_node_t               tail0_node_next,
  output logic                       tail0_piece,
  output logic [3:0]                 tail_update,
  output logic                       owner_valid_next,
  output logic [DESC_BITS-1:0]       owner_descriptor_next,
  output level0_node_t               owner_node_next,
  output logic                       sets_total_next,
  output logic                       linked_any_next,
  output logic                       trimmed_any_next,
  output logic [OFF8_BITS-1:0]       remainder_start8,
  output logic [CELL_BITS-1:0]       remainder_first_cell,
  output logic [3:0]                 remainder_header_units,

  // Retire work
  output logic                       release_valid,
  output logic [CELL_BITS-1:0]       release_first,
  output logic [CELL_BITS-1:0]       release_last,
  output logic                       free_valid,
  output logic                       spare_take,
  output logic [COUNTERS-1:0]        events
);

  localparam logic [CELL_BITS-1:0] NO_CELL = CELL_BITS'(CELL_NONE);

  // Piece bounds in 8-byte units
  logic [13:0] start;
  logic [13:0] pred_end;
  logic [13:0] succ_start;
  logic [13:0] succ_end;
  logic [13:0] effective_start;
  logic [13:0] piece_end;

  assign start = 14'(start8);
  assign pred_end = 14'(pred0_node.end8);
  assign succ_start = 14'(succ0_node.start8);
  assign succ_end = 14'(succ0_node.end8);

  assign effective_start = head_cut ? pred_end : start;
  assign piece_end = tail_cut ? succ_start : end8;

  // Job checks, made once on the first piece
  logic        prior_offset0;
  logic        first_offset0;
  logic        total_conflict;
  logic        total_now;
  logic [16:0] header_extra;
  logic [16:0] stash_extra;
  logic        header_over;
  logic        tail_over;
  logic        invalid;
  logic        overlap6;

  assign limit_drop = first_piece && at_limit;
  assign prior_offset0 = pred0_valid && pred0_node.start8 == '0;
  assign first_offset0 = first_piece && start8 == '0 && !prior_offset0 && !limit_drop;
  assign total_conflict = first_piece && word.total_known
      && (end_bytes > word.total_bytes || (!more && end_bytes != word.total_bytes));
  assign total_now = first_piece && !more && !word.total_known;

  // Header bytes kept in front of the payload (IPv6: extension headers only)
  always_comb begin
    if (ipv6) begin
      header_extra = header_units >= 4'd4 ? (17'(header_units) + 17'd1) * 17'd8 - 17'd40 : '0;
      stash_extra = word.total_bytes[3:0] >= 4'd4 ? (17'(word.total_bytes[3:0]) + 17'd1) * 17'd8 - 17'd40 : '0;
    end else begin
      header_extra = 17'(header_units) * 17'd4;
      stash_extra = 17'(word.total_bytes[3:0]) * 17'd4;
    end
  end

  // While the total is unknown its field holds the offset-0 header length
  always_comb begin
    header_over = 1'b0;
    if (first_offset0 && word.total_known) begin
      header_over = header_extra + 17'(word.total_bytes) > 17'd65535;
    end
    if (total_now && word.total_bytes[15]) begin
      header_over = stash_extra + 17'(end_bytes) > 17'd65535;
    end
  end

  // Every stored fragment is a middle one while the total is unknown, so its
  // end is exact and the last fragment must not fall short of any of them.
  assign tail_over = (pred0_valid && {pred_end, 3'b000} > 17'(end_bytes))
      || (succ0_valid && ({succ_end, 3'b000} > 17'(end_bytes) || succ0_node.next_valid));

  assign split = !limit_drop && succ_inside;
  assign finished = limit_drop || !split;
  assign linked = !limit_drop && !empty;
  assign sets_total_next = first_piece ? total_now : sets_total;

  assign invalid = limit_drop || total_conflict || header_over
      || (finished && sets_total_next && tail_over);
  assign overlap6 = ipv6 && !limit_drop && (head_cut || tail_cut);

  // Bytes kept, summed in the apply stage
  assign kept_end = !tail_cut ? 17'(end_bytes) : {succ_start, 3'b000};
  assign kept_start8 = effective_start;

  // Cells in front of the remainder
  assign walk_cells = remainder_offset[13:6];
  assign remainder_start8 = succ0_node.end8;
  assign remainder_first_cell = walk_cells != '0 ? walk_first : first_cell;
  assign remainder_header_units = remainder_offset[5:2];

  // The new node
  level0_node_t piece_node;
  logic [CELL_BITS-1:0] piece_last;

  assign piece_descriptor = split ? spare_descriptor : descriptor;
  assign piece_last = !split ? last_cell : (walk_cells != '0 ? walk_before : NO_CELL);

  always_comb begin
    piece_node.next_valid = pred0_valid ? pred0_node.next_valid : word.head_valid[0];
    piece_node.next = pred0_valid ? pred0_node.next : word.heads[DESC_BITS-1:0];
    piece_node.start8 = start8;
    piece_node.end8 = piece_end[OFF8_BITS-1:0];
    piece_node.first_cell = first_cell;
    piece_node.last_cell = piece_last;
    piece_node.header_units = header_units;
    piece_node.level = drawn_level;
  end

  // Cells the owner takes over when this piece is empty
  logic                 give_to_owner;
  level0_node_t         owner_grown;

  assign give_to_owner = !limit_drop && empty && owner_valid
      && (split ? walk_cells != '0 : first_cell != NO_CELL);

  always_comb begin
    owner_grown = owner_node;
    owner_grown.last_cell = split ? walk_before : last_cell;
  end

  // Heads as plain vectors, because Icarus takes no variable select of a
  // struct member
  logic [3:0][DESC_BITS-1:0] word_heads;
  logic [3:0]                word_head_valid;

  assign word_heads = word.heads;
  assign word_head_valid = word.head_valid;

  // Node writes and head updates
  always_comb begin
    level_node_t upper_pred;
    level_node_t upper_piece;
    level_node_t piece_below;
    level2_node_t level2_pred;
    level2_node_t level2_kept;
    level2_node_t level2_piece;
    level0_node_t pred_rewrite;
    logic [3:0][DESC_BITS-1:0] heads;
    logic [3:0] head_valid;

    write_valid = '0;
    write_descriptor = '0;
    write_data = '0;
    word_next = word;
    heads = word.heads;
    head_valid = word.head_valid;

    pred_rewrite = pred0_node;
    pred_rewrite.next_valid = 1'b1;
    pred_rewrite.next = piece_descriptor;

    if (linked) begin
      write_valid[1] = 1'b1;
      write_descriptor[1] = piece_descriptor;
      write_data[1] = piece_node;
      if (pred0_valid) begin
        write_valid[0] = 1'b1;
        write_descriptor[0] = pred0_descriptor;
        write_data[0] = pred_rewrite;
      end else begin
        head_valid[0] = 1'b1;
        heads[0] = piece_descriptor;
      end
    end else if (give_to_owner) begin
      write_valid[0] = 1'b1;
      write_descriptor[0] = owner_descriptor;
      write_data[0] = owner_grown;
    end

    piece_below = '0;
    below_write = 1'b0;
    below_data = '0;
    for (int level = 1; level < 4; level++) begin
      upper_pred.next_valid = 1'b1;
      upper_pred.next = piece_descriptor;
      upper_pred.start8 = pred_start8[level];
      upper_piece.start8 = start8;
      if (pred_valid[level]) begin
        upper_piece.next_valid = pred_next_valid[level];
        upper_piece.next = pred_next[level];
      end else begin
        upper_piece.next_valid = word_head_valid[level];
        upper_piece.next = word_heads[level];
      end
      if (linked && drawn_level >= 2'(level)) begin
        write_valid[2*level+1] = 1'b1;
        write_descriptor[2*level+1] = piece_descriptor;
        write_data[2*level+1] = 64'(upper_piece);
        if (pred_valid[level]) begin
          write_valid[2*level] = 1'b1;
          write_descriptor[2*level] = pred_descriptor[level];
          write_data[2*level] = 64'(upper_pred);
        end else begin
          head_valid[level] = 1'b1;
          heads[level] = piece_descriptor;
        end
      end

      // Level-2 words carry the level-1 successor. The predecessor's word is
      // also written when the piece goes in right behind it on level 1 only.
      if (level == 1) begin
        piece_below = upper_piece;
      end
      if (level == 2) begin
        level2_piece.node = upper_piece;
        level2_piece.next_start8 = succ2_start8;
        level2_piece.below_known = 1'b1;
        level2_piece.below_valid = piece_below.next_valid;
        level2_piece.below = piece_below.next;
        level2_piece.below_start8 = succ1_start8;
        write_data[5] = 64'(level2_piece);

        level2_pred.node = upper_pred;
        level2_pred.next_start8 = start8;
        level2_pred.below_known = pred1_upper || pred2_below_known;
        level2_pred.below_valid = pred1_upper || pred2_below_valid;
        level2_pred.below = pred1_upper ? piece_descriptor : pred2_below;
        level2_pred.below_start8 = pred1_upper ? start8 : pred2_below_start8;
        level2_kept = level2_pred;
        level2_kept.node.next_valid = pred_next_valid[2];
        level2_kept.node.next = pred_next[2];
        level2_kept.next_start8 = succ2_start8;
        write_data[4] = drawn_level >= 2'd2 ? 64'(level2_pred) : 64'(level2_kept);

        // The predecessor's word as it stands with the piece on level 1 only,
        // for the apply stage when the pool grants level 1 alone
        below_write = linked && pred_valid[2] && pred1_upper && drawn_level != 2'd0;
        below_data = 64'(level2_kept);
        if (below_write) begin
          write_valid[4] = 1'b1;
          write_descriptor[4] = pred_descriptor[2];
        end
      end
    end
    word_next.heads = heads;
    word_next.head_valid = head_valid;

    // Context fields
    if (total_now) begin
      word_next.total_known = 1'b1;
      word_next.total_bytes = end_bytes;
    end else if (first_offset0 && !word.total_known) begin
      word_next.total_bytes = {1'b1, 11'd0, header_units};
    end
    if (linked && !linked_any) begin
      word_next.fragments = word.fragments + 7'd1;
    end
    if (invalid || overlap6) begin
      word_next.discard = 1'b1;
    end
  end

  // Tails: a level without a successor now ends at the piece or the predecessor
  assign tail_update = limit_drop ? 4'b0000 : {~succ_valid, !succ0_valid};

  always_comb begin
    tail_descriptor_next = tail_descriptor;
    tail_start8_next = tail_start8;
    tail0_node_next = tail0_node;
    tail0_piece = 1'b0;
    if (!limit_drop) begin
      if (!succ0_valid) begin
        tail0_piece = linked;
        if (linked) begin
          tail_descriptor_next[0] = piece_descriptor;
          tail0_node_next = piece_node;
        end else begin
          tail_descriptor_next[0] = pred0_descriptor;
          tail0_node_next = pred0_node;
        end
      end
      for (int level = 1; level < 4; level++) begin
        if (!succ_valid[level]) begin
          if (linked && drawn_level >= 2'(level)) begin
            tail_descriptor_next[level] = piece_descriptor;
            tail_start8_next[level] = start8;
          end else begin
            tail_descriptor_next[level] = pred_descriptor[level];
            tail_start8_next[level] = pred_start8[level];
          end
        end
      end
    end
  end

  // Ownership of the cells in front of the remainder
  always_comb begin
    owner_valid_next = owner_valid;
    owner_descriptor_next = owner_descriptor;
    owner_node_next = owner_node;
    if (linked) begin
      owner_valid_next = 1'b1;
      owner_descriptor_next = piece_descriptor;
      owner_node_next = piece_node;
    end else if (give_to_owner) begin
      owner_node_next = owner_grown;
    end
  end

  // Cells nobody reads go back at once
  always_comb begin
    release_valid = 1'b0;
    release_first = first_cell;
    release_last = last_cell;
    if (limit_drop) begin
      release_valid = first_cell != NO_CELL;
    end else if (empty && !owner_valid) begin
      if (split) begin
        release_valid = walk_cells != '0;
        release_last = walk_before;
      end else begin
        release_valid = first_cell != NO_CELL;
      end
    end
  end

  assign free_valid = limit_drop || (finished && !linked);
  assign spare_take = split && linked;
  assign linked_any_next = linked_any || linked;
  assign trimmed_any_next = trimmed_any || (!limit_drop && (head_cut || tail_cut));

  // Events
  always_comb begin
    events = '0;
    if (!word.discard && (invalid || overlap6)) begin
      if (overlap6) begin
        events[COUNT_DISCARD_OVERLAP] = 1'b1;
      end else begin
        events[COUNT_DISCARD_INVALID] = 1'b1;
      end
    end
    if (limit_drop) begin
      events[COUNT_DROP_LIMIT] = 1'b1;
    end else if (finished) begin
      events[COUNT_INSERTED] = linked_any_next;
      events[COUNT_DUPLICATES] = !linked_any_next;
      events[COUNT_TRIMMED] = linked_any_next && trimmed_any_next && !ipv6;
    end
  end

endmodule
