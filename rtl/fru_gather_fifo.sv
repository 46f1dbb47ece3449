// Register FIFO of the gather. Wide entries are clock gated, and the low
// FAST_BITS of the head entry are also kept in a register of their own, for
// consumers whose pop decision depends on them. A deep FIFO can read its head
// through a one-hot pointer (ONE_HOT), so that no pointer bit steers the
// whole read mux.
module fru_gather_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0,
  parameter bit ONE_HOT = 1'b0,
  parameter int FAST_BITS = 1,
  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      pop_data,
  output logic [FAST_BITS-1:0]  fast_data,
  output logic                  not_empty,
  output logic                  full,
  output logic [COUNT_BITS-1:0] count
);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  function automatic logic [POINTER_BITS-1:0] advance(logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // Pointers, with the empty and full flags registered
  logic [COUNT_BITS-1:0] count_next;

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      not_empty <= 1'b0;
      full <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count_next;
      not_empty <= count_next != '0;
      full <= count_next == COUNT_BITS'(DEPTH);
    end
  end
  // Head read
  if (ONE_HOT) begin : g_one_hot
    logic [DEPTH-1:0] read_select;
    logic [WIDTH-1:0] selected;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        read_select <= DEPTH'(1);
      end else if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end

    always_comb begin
      selected = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        selected = selected | ({WIDTH{read_select[entry]}} & entries[entry]);
      end
    end

    assign pop_data = selected;
  end else begin : g_binary
    assign pop_data = entries[read_pointer];
  end

  // Registered copy of the head's low bits. Both candidates are chosen ahead
  // of pop, which comes late in the cycle.
  logic [POINTER_BITS-1:0] read_pointer_advanced;
  logic [FAST_BITS-1:0]    fast_stay;
  logic [FAST_BITS-1:0]    fast_advance;

  logic [WIDTH-1:0]        next_entry;

  assign read_pointer_advanced = advance(read_pointer);
  assign next_entry = entries[read_pointer_advanced];
  assign fast_stay = push && write_pointer == read_pointer ? push_data[FAST_BITS-1:0]
                                                           : pop_data[FAST_BITS-1:0];
  assign fast_advance = push && write_pointer == read_pointer_advanced
                      ? push_data[FAST_BITS-1:0]
                      : next_entry[FAST_BITS-1:0];

  always_ff @(posedge clk) begin
    fast_data <= pop ? fast_advance : fast_stay;
  end

  // Entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic load;
    logic [WIDTH-1:0] value;

    assign load = push & (write_pointer == POINTER_BITS'(entry));

    if (GATED) begin : g_gated
      logic entry_clk;

      fru_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= push_data;
      end
    end else begin : g_enabled
      always_ff @(posedge clk) begin
        if (load) begin
          value <= push_data;
        end
      end
    end

    assign entries[entry] = value;
  end

endmodule
