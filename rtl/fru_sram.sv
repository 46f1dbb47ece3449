// Single-port SRAM wrapper: picks the kit macro by shape and holds it off in scan shift
module fru_sram #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 256,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] address,
  input  logic [WIDTH-1:0]     write_data,
  output logic [WIDTH-1:0]     read_data
);

  logic chip_enable;

  assign chip_enable = enable & ~scan_en;

  if (DEPTH == 256 && WIDTH == 256) begin : g_256x256
    fakeram7_256x256 u_macro (
      .clk     (clk),
      .ce_in   (chip_enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else if (DEPTH == 2048 && WIDTH == 39) begin : g_2048x39
    fakeram7_2048x39 u_macro (
      .clk     (clk),
      .ce_in   (chip_enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else if (DEPTH == 256 && WIDTH == 128) begin : g_256x128
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (chip_enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (chip_enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (chip_enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
    fakeram7_128x64 u_macro (
      .clk     (clk),
      .ce_in   (chip_enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else if (DEPTH == 64 && WIDTH == 28) begin : g_64x28
    fakeram7_64x28 u_macro (
      .clk     (clk),
      .ce_in   (chip_enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else begin : g_unsupported
    $error("fru_sram: no macro of %0d x %0d", DEPTH, WIDTH);
  end

endmodule
