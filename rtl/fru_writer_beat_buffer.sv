// Entry store of the cell writer's queues, one clock gate per entry
module fru_writer_beat_buffer #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 272,
  localparam int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  write_enable,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [WIDTH-1:0]      write_data,
  input  logic [DEPTH-1:0]      read_select,
  output logic [WIDTH-1:0]      read_data
);

  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    fru_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_index == INDEX_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[e] = stored;
  end

  // One-hot read, so that each select line drives only its own entry
  always_comb begin
    read_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_data = read_data | ({WIDTH{read_select[e]}} & entry[e]);
    end
  end

endmodule
