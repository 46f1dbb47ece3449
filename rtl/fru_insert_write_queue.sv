// Node writes waiting for a free cycle of one level memory. A write is placed
// by its claim, which comes from a flop, and its late valid only decides
// whether the queue keeps it, so the slots' enables and data selects stay
// shallow. The pop is decided late by the memory's port arbitration, so the
// read side works from a one-hot pointer and fill flags registered from the
// next count.
module fru_insert_write_queue #(
  parameter int DEPTH = 8,
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 64,
  parameter int TAGS = 8
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // Up to two writes a cycle, first then second. A valid is set only with
  // its claim, and once either valid is set, both match their claims.
  input  logic                    first_claim,
  input  logic                    second_claim,
  input  logic                    first_valid,
  input  logic [ADDRESS_BITS-1:0] first_address,
  input  logic [DATA_BITS-1:0]    first_data,
  input  logic                    second_valid,
  input  logic [ADDRESS_BITS-1:0] second_address,
  input  logic [DATA_BITS-1:0]    second_data,
  input  logic [$clog2(TAGS)-1:0] tag,

  // Oldest write
  output logic                    head_valid,
  output logic [ADDRESS_BITS-1:0] head_address,
  output logic [DATA_BITS-1:0]    head_data,
  input  logic                    pop,

  output logic                    nearly_full_next,
  output logic                    half_full,
  output logic [TAGS-1:0]         tag_pending_next
);

  localparam int COUNT_BITS = $clog2(DEPTH) + 1;
  localparam int SLICES = (DATA_BITS + 31) / 32;

  logic [DEPTH-1:0]                   slot_valid;
  logic [DEPTH-1:0][$clog2(TAGS)-1:0] slot_tag;
  logic [DEPTH-1:0][ADDRESS_BITS-1:0] slot_address;
  logic [DEPTH-1:0][DATA_BITS-1:0]    slot_data;
  logic [DEPTH-1:0]                   read_select;
  logic [DEPTH-1:0]                   write_select;
  logic [COUNT_BITS-1:0]              count;

  // Write placement
  logic [DEPTH-1:0] second_select;
  logic [DEPTH-1:0] first_here;
  logic [DEPTH-1:0] second_here;
  logic [1:0]       claims;
  logic             push;

  assign second_select = first_claim ? {write_select[DEPTH-2:0], write_select[DEPTH-1]} : write_select;
  assign first_here = first_claim ? write_select : '0;
  assign second_here = second_claim ? second_select : '0;
  assign claims = 2'(first_claim) + 2'(second_claim);
  assign push = first_valid || second_valid;

  // Count for each outcome of push and pop, worked out from flops
  logic [3:0][COUNT_BITS-1:0] count_case;
  logic [3:0]                 nonzero_case;
  logic [3:0]                 half_case;
  logic [3:0]                 nearly_case;
  logic [1:0]                 outcome;

  always_comb begin
    count_case[0] = count;
    count_case[1] = count - 1'b1;
    count_case[2] = count + COUNT_BITS'(claims);
    count_case[3] = count + COUNT_BITS'(claims) - 1'b1;
    for (int index = 0; index < 4; index++) begin
      nonzero_case[index] = count_case[index] != '0;
      half_case[index] = count_case[index] >= COUNT_BITS'(DEPTH / 2);
      nearly_case[index] = count_case[index] > COUNT_BITS'(DEPTH - 4);
    end
  end

  assign outcome = {push, pop};
  assign nearly_full_next = nearly_case[outcome];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
      read_select <= DEPTH'(1);
      write_select <= DEPTH'(1);
      count <= '0;
      head_valid <= 1'b0;
      half_full <= 1'b0;
    end else begin
      slot_valid <= (slot_valid & ~(pop ? read_select : '0)) | (push ? first_here | second_here : '0);
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push) begin
        write_select <= second_claim ? {second_select[DEPTH-2:0], second_select[DEPTH-1]}
            : {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      count <= count_case[outcome];
      head_valid <= nonzero_case[outcome];
      half_full <= half_case[outcome];
    end
  end

  // Slots, each behind its own clock gate. A claimed write is taken into a
  // free slot whether or not it turns out valid, and a slot still in use is
  // never overwritten by a claim.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic                    slot_clk;
    logic [$clog2(TAGS)-1:0] tag_value;
    logic [ADDRESS_BITS-1:0] address_value;
    logic [DATA_BITS-1:0]    data_value;

    fru_clock_gate u_gate (
      .clk         (clk),
      .enable      ((first_here[slot] || second_here[slot]) && !slot_valid[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      tag_value <= tag;
      address_value <= second_here[slot] ? second_address : first_address;
      data_value <= second_here[slot] ? second_data : first_data;
    end

    assign slot_tag[slot] = tag_value;
    assign slot_address[slot] = address_value;
    assign slot_data[slot] = data_value;
  end

  // Head select, one copy of the read pointer for the address and one per
  // 32 bits of data. The keep stops synthesis from merging the copies.
  logic [DEPTH-1:0] address_select;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_select <= DEPTH'(1);
    end else if (pop) begin
      address_select <= {address_select[DEPTH-2:0], address_select[DEPTH-1]};
    end
  end

  always_comb begin
    head_address = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_address = head_address | (slot_address[slot] & {ADDRESS_BITS{address_select[slot]}});
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LOW = 32 * slice;
    localparam int WIDTH = DATA_BITS - LOW < 32 ? DATA_BITS - LOW : 32;
    logic [DEPTH-1:0]            data_select;
    logic [DEPTH-1:0][WIDTH-1:0] slice_data;
    logic [WIDTH-1:0]            data;

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_part
      assign slice_data[slot] = slot_data[slot][LOW +: WIDTH];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        data_select <= DEPTH'(1);
      end else if (pop) begin
        data_select <= {data_select[DEPTH-2:0], data_select[DEPTH-1]};
      end
    end

    always_comb begin
      data = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        data = data | (slice_data[slot] & {WIDTH{data_select[slot]}});
      end
    end

    assign head_data[LOW +: WIDTH] = data;
  end

  // Tags that stay queued into the next cycle. The head's tag is split off,
  // so that the late pop only gates it. Writes pushed in this cycle are added
  // by the caller.
  logic [TAGS-1:0] tag_staying;
  logic [TAGS-1:0] tag_head;

  always_comb begin
    tag_staying = '0;
    tag_head = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (slot_valid[slot] && read_select[slot]) begin
        tag_head[slot_tag[slot]] = 1'b1;
      end
      if (slot_valid[slot] && !read_select[slot]) begin
        tag_staying[slot_tag[slot]] = 1'b1;
      end
    end
    tag_pending_next = tag_staying | (pop ? '0 : tag_head);
  end

  // Claim and valid rules, and no write into a slot in use
  always_ff @(posedge clk) begin
    assert (!(reset_n && push && (first_valid != first_claim || second_valid != second_claim)))
      else $error("write valid without its claim, or a claim without its valid");
    assert (!(reset_n && push && ((first_here | second_here) & slot_valid) != '0))
      else $error("write into a queue slot in use");
  end

endmodule
