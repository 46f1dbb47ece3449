// Node writes waiting for a free cycle of one level memory
module fru_insert_write_queue #(
  parameter int DEPTH = 8,
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 64,
  parameter int TAGS = 8
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // Up to two writes a cycle, first then second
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

  output logic                    nearly_full,
  output logic                    half_full,
  output logic [TAGS-1:0]         tag_pending_next
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]                   slot_valid;
  logic [DEPTH-1:0][$clog2(TAGS)-1:0] slot_tag;
  logic [DEPTH-1:0][ADDRESS_BITS-1:0] slot_address;
  logic [DEPTH-1:0][DATA_BITS-1:0]    slot_data;
  logic [POINTER_BITS-1:0]            read_pointer;
  logic [POINTER_BITS-1:0]            write_pointer;
  logic [POINTER_BITS:0]              count;

  assign head_valid = count != '0;
  assign head_address = slot_address[read_pointer];
  assign head_data = slot_data[read_pointer];
  assign nearly_full = count > (POINTER_BITS+1)'(DEPTH - 4);
  assign half_full = count >= (POINTER_BITS+1)'(DEPTH / 2);

  // Second write lands behind the first, or alone at the write pointer
  logic [POINTER_BITS-1:0] second_pointer;
  logic [1:0]              pushes;

  assign second_pointer = first_valid ? write_pointer + 1'b1 : write_pointer;
  assign pushes = 2'(first_valid) + 2'(second_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        slot_valid[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 1'b1;
      end
      if (first_valid) begin
        slot_valid[write_pointer] <= 1'b1;
      end
      if (second_valid) begin
        slot_valid[second_pointer] <= 1'b1;
      end
      write_pointer <= write_pointer + POINTER_BITS'(pushes);
      count <= count + (POINTER_BITS+1)'(pushes) - (POINTER_BITS+1)'(pop);
    end
  end

  // Slots, each behind its own clock gate
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic first_here;
    logic second_here;
    logic                    slot_clk;
    logic [$clog2(TAGS)-1:0] tag_value;
    logic [ADDRESS_BITS-1:0] address_value;
    logic [DATA_BITS-1:0]    data_value;

    assign first_here = first_valid && write_pointer == POINTER_BITS'(slot);
    assign second_here = second_valid && second_pointer == POINTER_BITS'(slot);

    fru_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_here || second_here),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      tag_value <= tag;
      address_value <= second_here ? second_address : first_address;
      data_value <= second_here ? second_data : first_data;
    end

    assign slot_tag[slot] = tag_value;
    assign slot_address[slot] = address_value;
    assign slot_data[slot] = data_value;
  end

  // Tags that stay queued into the next cycle. Writes pushed in this cycle
  // are added by the caller.
  always_comb begin
    tag_pending_next = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (slot_valid[slot] && !(pop && read_pointer == POINTER_BITS'(slot))) begin
        tag_pending_next[slot_tag[slot]] = 1'b1;
      end
    end
  end

endmodule
