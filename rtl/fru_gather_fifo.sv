// Register FIFO of the gather. Wide entries are clock gated, and the low
// FAST_BITS of the head entry are also kept in a register of their own, for
// consumers whose pop decision depends on them.
module fru_gather_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0,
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

  // Pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign not_empty = count != '0;
  assign full = count == COUNT_BITS'(DEPTH);
  assign pop_data = entries[read_pointer];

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
