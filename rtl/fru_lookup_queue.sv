// Header queue of the lookup: a shift register, so the three oldest entries need no read mux
module fru_lookup_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,

  output logic [COUNT_BITS-1:0] count,
  output logic [WIDTH-1:0]      oldest,
  output logic [WIDTH-1:0]      second,
  output logic [WIDTH-1:0]      third
);

  localparam int SLICE = 64;
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  logic [WIDTH-1:0]            entry [DEPTH];
  logic [COUNT_BITS-1:0]       fill;
  logic [COUNT_BITS-1:0]       count_next;

  // Where the pushed header lands after this cycle's pop
  assign fill = pop ? count - COUNT_BITS'(1) : count;
  assign count_next = fill + COUNT_BITS'(push);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             load;
    logic             take_push;
    logic             gated_clk;
    logic [WIDTH-1:0] next;
    logic [WIDTH-1:0] value;

    assign take_push = push && fill == COUNT_BITS'(index);
    assign load = take_push || (pop && COUNT_BITS'(index) < count);

    if (index == DEPTH - 1) begin : g_last
      assign next = push_data;
    end else begin : g_inner
      // An entry that loads takes the one above it when that one is
      // occupied, and the pushed header otherwise, with or without a pop. The
      // choice depends on the count alone, so it is registered, once for
      // each 64-bit slice to keep the pop and push decisions off the data
      // selects.
      for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        localparam int LOW = slice * SLICE;
        localparam int BITS = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;

        logic shift;

        (* keep *)
        always_ff @(posedge clk) begin
          if (!reset_n) begin
            shift <= 1'b0;
          end else begin
            shift <= count_next > COUNT_BITS'(index + 1);
          end
        end

        assign next[LOW +: BITS] = shift ? entry[index + 1][LOW +: BITS] : push_data[LOW +: BITS];
      end
    end

    fru_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= next;
    end

    assign entry[index] = value;
  end

  assign oldest = entry[0];
  assign second = entry[1];
  assign third = entry[2];

endmodule
