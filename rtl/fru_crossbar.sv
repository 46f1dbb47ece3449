// Fragment buffer crossbar. A cell is striped over a bank pair, word 0 in the
// north bank and word 1 in its south partner, so one read returns all 64
// bytes. Two pairs share a channel with its station flops, read mux and
// channel register, and the channel registers meet in one 3-to-1 mux at the
// output register. Every bank sees the same four stages, so a read returns
// exactly GATHER_LATENCY cycles after it is issued, and a read always wins
// its pair. A word write first waits in the port register, where the gather
// can see it before it issues a read, and it stays there while its pair is
// read.
module fru_crossbar
  import fru_pkg::*;
#(
  parameter int BANKS = BANKS_DEFAULT
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Word writes from the cell writer
  input  logic                  write_valid,
  input  logic [CELL_BITS-1:0]  write_cell,
  input  logic                  write_word,
  input  logic [255:0]          write_data,
  output logic                  write_ready,
  output logic                  write_held_valid,
  output logic [2:0]            write_held_pair,

  // Cell reads from the gather; data follows GATHER_LATENCY cycles later
  input  logic                  read_valid,
  input  logic [CELL_BITS-1:0]  read_cell,
  output logic                  read_data_valid,
  output logic [511:0]          read_data
);

  localparam int PAIRS = BANKS / 2;
  localparam int CHANNELS = (PAIRS + 1) / 2;
  localparam int SLICES = 8;
  localparam int SLICE_BITS = 512 / SLICES;

  logic [2:0] read_pair;
  logic [2:0] write_pair;
  logic       write_accept;

  // Port register
  logic                 held_valid;
  logic [CELL_BITS-1:0] held_cell;
  logic                 held_word;
  logic [255:0]         held_data;
  logic                 held_clk;
  logic                 write_take;

  assign read_pair = read_cell[10:8];
  assign write_pair = held_cell[10:8];
  assign write_accept = held_valid & ~(read_valid & (read_pair == write_pair));
  assign write_ready = ~held_valid | write_accept;
  assign write_take = write_valid & write_ready;
  assign write_held_valid = held_valid;
  assign write_held_pair = write_pair;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else if (write_ready) begin
      held_valid <= write_valid;
    end
  end

  fru_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (write_take),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_cell <= write_cell;
    held_word <= write_word;
    held_data <= write_data;
  end

  // Channels
  logic [512*CHANNELS-1:0]     channel_data;
  logic [SLICES*CHANNELS-1:0]  channel_read_late;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    localparam int PAIRS_HERE = (2 * channel + 1 < PAIRS) ? 2 : 1;
    localparam logic [1:0] CHANNEL_ID = channel;

    // Write data station
    logic         write_here;
    logic         write_data_clk;
    logic [255:0] write_station;

    assign write_here = write_accept & (write_pair[2:1] == CHANNEL_ID);

    fru_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gated_clk   (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
      write_station <= held_data;
    end

    // Banks, each driven from its own station flops
    logic [1:0][1:0][255:0] bank_data;

    for (genvar slot = 0; slot < PAIRS_HERE; slot++) begin : g_pair
      localparam logic [2:0] PAIR = 2 * channel + slot;

      logic read_hit;

      assign read_hit = read_valid & (read_pair == PAIR);

      for (genvar row = 0; row < 2; row++) begin : g_bank
        logic       write_hit;
        logic       enable;
        logic       write;
        logic [7:0] address;

        assign write_hit = write_accept & (write_pair == PAIR) & (held_word == row[0]);

        always_ff @(posedge clk) begin
          if (!reset_n) begin
            enable <= 1'b0;
            write <= 1'b0;
          end else begin
            enable <= read_hit | write_hit;
            write <= write_hit;
          end
        end

        always_ff @(posedge clk) begin
          address <= read_hit ? read_cell[7:0] : held_cell[7:0];
        end

        fru_sram #(
          .DEPTH (256),
          .WIDTH (256)
        ) u_bank (
          .clk        (clk),
          .scan_en    (scan_en),
          .enable     (enable),
          .write      (write),
          .address    (address),
          .write_data (write_station),
          .read_data  (bank_data[slot][row])
        );
      end
    end

    if (PAIRS_HERE == 1) begin : g_single
      assign bank_data[1] = '0;
    end

    // Read control: station, then the SRAM cycle
    logic read_station;
    logic read_sram;
    logic slot_station;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        read_station <= 1'b0;
        read_sram <= 1'b0;
      end else begin
        read_station <= read_valid & (read_pair[2:1] == CHANNEL_ID);
        read_sram <= read_station;
      end
    end

    always_ff @(posedge clk) begin
      slot_station <= read_pair[0];
    end

    // Channel register after the pair mux
    logic         channel_clk;
    logic [511:0] channel_register;
    logic [511:0] pair_data [2];

    fru_clock_gate u_channel_gate (
      .clk         (clk),
      .enable      (read_sram),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    assign pair_data[0] = {bank_data[0][1], bank_data[0][0]};
    assign pair_data[1] = {bank_data[1][1], bank_data[1][0]};

    // The pair select and the late read flag are copied per slice, each
    // copy beside its slice, so that no one flop drives 512 mux inputs
    // across the channel. The keep stops synthesis from merging the copies.
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      logic slot_sram;
      logic read_late;

      (* keep *)
      always_ff @(posedge clk) begin
        slot_sram <= slot_station;
      end

      (* keep *)
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          read_late <= 1'b0;
        end else begin
          read_late <= read_sram;
        end
      end

      always_ff @(posedge channel_clk) begin
        channel_register[slice * SLICE_BITS +: SLICE_BITS]
          <= slot_sram ? pair_data[1][slice * SLICE_BITS +: SLICE_BITS]
                       : pair_data[0][slice * SLICE_BITS +: SLICE_BITS];
      end

      assign channel_read_late[SLICES * channel + slice] = read_late;
    end

    assign channel_data[512 * channel +: 512] = channel_register;
  end

  // Output register after the channel mux
  logic [511:0] channel_pick;
  logic         output_clk;
  logic         output_load;

  logic         output_late;

  always_comb begin
    output_late = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      output_late = output_late | channel_read_late[SLICES * channel];
    end
  end

  assign output_load = output_late;

  always_comb begin
    channel_pick = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        channel_pick[slice * SLICE_BITS +: SLICE_BITS] = channel_pick[slice * SLICE_BITS +: SLICE_BITS]
          | ({SLICE_BITS{channel_read_late[SLICES * channel + slice]}}
             & channel_data[512 * channel + SLICE_BITS * slice +: SLICE_BITS]);
      end
    end
  end

  fru_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= channel_pick;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= output_load;
    end
  end

endmodule
