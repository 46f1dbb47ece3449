// Free descriptors and free level entries, as bitmaps in flip-flops. A
// two-stage search hands free descriptors to a small admission queue and to a
// spare slot, so both offers are registers and always name different
// descriptors. The first stage registers a group with a free bit and that bit,
// both one-hot, the second clears the bit, and the group being searched is
// masked from the next first stage. Level entries are claimed combinationally
// and return with the descriptor's free.
module fru_descriptor_pool
  import fru_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // Admission: offered only while more than DESC_RESERVE are free, taken in
  // the cycle after the offer
  output logic                  admit_valid,
  output logic [DESC_BITS-1:0]  admit_descriptor,
  input  logic                  admit_take,

  // Split pieces: offered while any is free
  output logic                  spare_valid,
  output logic [DESC_BITS-1:0]  spare_descriptor,
  input  logic                  spare_take,

  // Level entries for a linked descriptor
  input  logic                  claim_valid,
  input  logic [DESC_BITS-1:0]  claim_descriptor,
  input  logic [1:0]            claim_level,
  output logic [1:0]            claim_granted_level,

  // Frees from the gather and from the insert engine
  input  logic                  free_gather_valid,
  input  logic [DESC_BITS-1:0]  free_gather_descriptor,
  input  logic [1:0]            free_gather_level,
  input  logic                  free_insert_valid,
  input  logic [DESC_BITS-1:0]  free_insert_descriptor,
  input  logic [1:0]            free_insert_level,

  output logic [9:0]            descriptors_free
);

  localparam int GROUPS = DESCRIPTORS / 32;

  // Bitmaps, one bit per free descriptor or entry
  logic [DESCRIPTORS-1:0]   free_map;
  logic [DESCRIPTORS/2-1:0] level1_free;
  logic [DESCRIPTORS/4-1:0] level2_free;
  logic [DESCRIPTORS/8-1:0] level3_free;
  logic [9:0]               free_count;

  // Offers
  logic                     spare_full;
  logic [DESC_BITS-1:0]     spare_entry;
  logic [1:0]               admit_count;
  logic [DESC_BITS-1:0]     admit_entry [2];

  assign admit_valid = (admit_count != 2'd0) && (free_count > 10'(DESC_RESERVE));
  assign admit_descriptor = admit_entry[0];
  assign spare_valid = spare_full;
  assign spare_descriptor = spare_entry;
  assign descriptors_free = free_count;

  logic admit_taken;
  logic spare_taken;

  // The lookup decides on the offer and takes it a cycle later, so its take
  // stands even when a spare take has since brought the count to the reserve
  assign admit_taken = admit_take;
  assign spare_taken = spare_valid & spare_take;

  // Search, first stage: a group with a free descriptor
  logic                      search_busy;
  logic [$clog2(GROUPS)-1:0] search_group;
  logic [GROUPS-1:0]         search_select;
  logic [GROUPS-1:0]         group_free;
  logic [GROUPS-1:0]         group_candidates;
  logic                      group_found;
  logic [$clog2(GROUPS)-1:0] group_first;
  logic [GROUPS-1:0]         group_first_select;
  logic [31:0]               group_first_bits;
  logic [31:0]               bit_first_select;
  logic [1:0]                slots_empty;
  logic                      search_start;

  // Descriptors whose level entries are all free come first, so that a node
  // drawn for an upper level gets it while the pool holds many descriptors
  logic [DESCRIPTORS-1:0] rich_map;
  logic [DESCRIPTORS-1:0] pick_map;
  logic [GROUPS-1:0]      group_rich;
  logic                   rich_found;

  assign rich_map = free_map & {2{level1_free}} & {4{level2_free}} & {8{level3_free}};

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] = |free_map[g*32 +: 32];
      group_rich[g] = |rich_map[g*32 +: 32];
    end
    rich_found = |(group_rich & ~(search_busy ? search_select : '0));
    pick_map = rich_found ? rich_map : free_map;
    group_candidates = (rich_found ? group_rich : group_free) & ~(search_busy ? search_select : '0);
    group_found = |group_candidates;
    group_first = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_candidates[g]) begin
        group_first = g[$clog2(GROUPS)-1:0];
      end
    end
    group_first_select = group_candidates & ~(group_candidates - 1'b1);
    group_first_bits = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_first_bits = group_first_bits | (pick_map[g*32 +: 32] & {32{group_first_select[g]}});
    end
    bit_first_select = group_first_bits & ~(group_first_bits - 1'b1);
  end

  // A search starts only when a slot will still be empty as it finishes
  assign slots_empty = 2'(!spare_full) + (2'd2 - admit_count);
  assign search_start = group_found && (slots_empty > {1'b0, search_busy});

  // Search, second stage: the bit chosen a cycle earlier. Only the search
  // clears free bits, and it never takes one group twice in a row, so the bit
  // is still free.
  logic [31:0]          bit_select;
  logic [4:0]           bit_first;
  logic [DESC_BITS-1:0] found;

  always_comb begin
    bit_first = '0;
    for (int b = 0; b < 32; b++) begin
      if (bit_select[b]) begin
        bit_first = bit_first | b[4:0];
      end
    end
  end

  assign found = {search_group, bit_first};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      search_busy <= 1'b0;
      search_group <= '0;
      search_select <= '0;
    end else begin
      search_busy <= search_start;
      if (search_start) begin
        search_group <= group_first;
        search_select <= group_first_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      bit_select <= bit_first_select;
    end
  end

  // Offer slots
  logic deliver_spare;
  logic deliver_admit;
  logic move_to_spare;

  assign deliver_spare = search_busy && !spare_full;
  assign deliver_admit = search_busy && spare_full;

  // Descriptors held for admission move to the spare slot once admission
  // stops, so the last free descriptors still reach a split. The offer taken
  // in this cycle stays with the lookup.
  assign move_to_spare = !spare_full && !search_busy && (admit_count != 2'd0) && !admit_valid && !admit_take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spare_full <= 1'b0;
      admit_count <= 2'd0;
    end else begin
      spare_full <= (spare_full && !spare_taken) || deliver_spare || move_to_spare;
      admit_count <= admit_count - 2'(admit_taken) - 2'(move_to_spare) + 2'(deliver_admit);
    end
  end

  // A take always finds the offer that it was decided on
  always_ff @(posedge clk) begin
    assert (!(reset_n && admit_take && admit_count == 2'd0))
      else $error("descriptor take without an offer");
  end

  always_ff @(posedge clk) begin
    if (deliver_spare) begin
      spare_entry <= found;
    end else if (move_to_spare) begin
      spare_entry <= admit_entry[0];
    end

    if (admit_taken || move_to_spare) begin
      admit_entry[0] <= admit_entry[1];
    end
    if (deliver_admit) begin
      if (admit_count == 2'd0 || (admit_count == 2'd1 && admit_taken)) begin
        admit_entry[0] <= found;
      end else begin
        admit_entry[1] <= found;
      end
    end
  end

  // Level entries. The claimed descriptor is decoded once for each level, and
  // the decode serves both the granted level and the clears.
  logic [DESCRIPTORS/2-1:0] level1_select;
  logic [DESCRIPTORS/4-1:0] level2_select;
  logic [DESCRIPTORS/8-1:0] level3_select;
  logic                     level1_hit;
  logic                     level2_hit;
  logic                     level3_hit;

  always_comb begin
    for (int entry = 0; entry < DESCRIPTORS / 2; entry++) begin
      level1_select[entry] = claim_descriptor[7:0] == 8'(entry);
    end
    for (int entry = 0; entry < DESCRIPTORS / 4; entry++) begin
      level2_select[entry] = claim_descriptor[6:0] == 7'(entry);
    end
    for (int entry = 0; entry < DESCRIPTORS / 8; entry++) begin
      level3_select[entry] = claim_descriptor[5:0] == 6'(entry);
    end
  end

  assign level1_hit = |(level1_free & level1_select);
  assign level2_hit = |(level2_free & level2_select);
  assign level3_hit = |(level3_free & level3_select);

  always_comb begin
    claim_granted_level = 2'd0;
    if (claim_level >= 2'd1 && level1_hit) begin
      claim_granted_level = 2'd1;
      if (claim_level >= 2'd2 && level2_hit) begin
        claim_granted_level = 2'd2;
        if (claim_level == 2'd3 && level3_hit) begin
          claim_granted_level = 2'd3;
        end
      end
    end
  end

  // Level entry clears, from the entries above each one in place of the
  // granted level, which needs the whole bitmap. Clearing a bit that is
  // already clear changes nothing.
  logic [DESCRIPTORS/4-1:0] level2_clear;
  logic [DESCRIPTORS/8-1:0] level3_clear;

  always_comb begin
    for (int entry = 0; entry < DESCRIPTORS / 4; entry++) begin
      level2_clear[entry] = level2_select[entry] && level1_free[entry + 128 * 32'(claim_descriptor[7])];
    end
    for (int entry = 0; entry < DESCRIPTORS / 8; entry++) begin
      level3_clear[entry] = level3_select[entry]
          && level1_free[entry + 64 * 32'(claim_descriptor[7:6])]
          && level2_free[entry + 64 * 32'(claim_descriptor[6])];
    end
  end

  // Bitmap updates
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_map <= '1;
      level1_free <= '1;
      level2_free <= '1;
      level3_free <= '1;
      free_count <= 10'(DESCRIPTORS);
    end else begin
      // One-hot group and bit of the search, so that no decode of the found
      // descriptor reaches the bitmap
      for (int g = 0; g < GROUPS; g++) begin
        if (search_busy && search_select[g]) begin
          free_map[g*32 +: 32] <= free_map[g*32 +: 32] & ~bit_select;
        end
      end

      if (claim_valid && claim_level >= 2'd1) begin
        level1_free <= level1_free & ~level1_select;
      end
      if (claim_valid && claim_level >= 2'd2) begin
        level2_free <= level2_free & ~level2_clear;
      end
      if (claim_valid && claim_level == 2'd3) begin
        level3_free <= level3_free & ~level3_clear;
      end

      if (free_gather_valid) begin
        free_map[free_gather_descriptor] <= 1'b1;
        if (free_gather_level >= 2'd1) begin
          level1_free[free_gather_descriptor[7:0]] <= 1'b1;
        end
        if (free_gather_level >= 2'd2) begin
          level2_free[free_gather_descriptor[6:0]] <= 1'b1;
        end
        if (free_gather_level == 2'd3) begin
          level3_free[free_gather_descriptor[5:0]] <= 1'b1;
        end
      end

      if (free_insert_valid) begin
        free_map[free_insert_descriptor] <= 1'b1;
        if (free_insert_level >= 2'd1) begin
          level1_free[free_insert_descriptor[7:0]] <= 1'b1;
        end
        if (free_insert_level >= 2'd2) begin
          level2_free[free_insert_descriptor[6:0]] <= 1'b1;
        end
        if (free_insert_level == 2'd3) begin
          level3_free[free_insert_descriptor[5:0]] <= 1'b1;
        end
      end

      free_count <= free_count + 10'(free_gather_valid) + 10'(free_insert_valid)
                    - 10'(admit_taken) - 10'(spare_taken);
    end
  end

endmodule
