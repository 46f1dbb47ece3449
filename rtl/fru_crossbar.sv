// Fragment buffer crossbar. A cell is striped over a bank pair, word 0 in the
// north bank and word 1 in its south partner, so one read returns all 64
// bytes. Two pairs share a channel with its station flops, read mux and
// channel register, and the channel registers meet in one 3-to-1 mux at the
// output register. Every bank sees the same four stages, so a read returns
// exactly GATHER_LATENCY cycles after it is issued, and a read always wins
// its pair. A write that loses its pair is parked and written in a later
// cycle, while the writes behind it go on to other pairs, so write_ready
// falls only while both parking places are taken.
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

  assign read_pair = read_cell[10:8];
  assign write_pair = write_cell[10:8];

  // Parked writes, two so that both words of a cell can wait out reads of
  // their pair in a row. One drains a cycle, ahead of a new write to its
  // channel, since the two share the channel's data station.
  localparam int PARKS = 2;

  logic [PARKS-1:0]                 park_valid;
  logic [PARKS-1:0][CELL_BITS-1:0]  park_cell;
  logic [PARKS-1:0]                 park_word;
  logic [PARKS-1:0][255:0]          park_data;
  logic [PARKS-1:0]                 park_ready;
  logic [PARKS-1:0]                 park_free;
  logic [PARKS-1:0]                 park_load;
  logic                 drain;
  logic                 drain_index;
  logic [CELL_BITS-1:0] drain_cell;
  logic                 drain_word;
  logic [255:0]         drain_data;
  logic [2:0]           drain_pair;
  logic                 write_blocked;

  always_comb begin
    for (int k = 0; k < PARKS; k++) begin
      park_ready[k] = park_valid[k] & ~(read_valid & (read_pair == park_cell[k][10:8]));
    end
    drain = park_ready[0] | park_ready[1];
    drain_index = !park_ready[0];
    drain_cell = park_cell[drain_index];
    drain_word = park_word[drain_index];
    drain_data = park_data[drain_index];
  end

  // A new write is taken while a parking place is free or one drains in
  // this cycle, so write_ready does not wait for the choice of drain. With
  // both places stuck behind a read of their pair a write to another pair
  // waits a cycle too, which is rare.
  assign drain_pair = drain_cell[10:8];
  assign write_blocked = (read_valid & (read_pair == write_pair)) | (drain & (drain_pair[2:1] == write_pair[2:1]));
  assign write_ready = ~(park_valid[0] & park_valid[1]) | park_ready[0] | park_ready[1];
  assign write_accept = write_valid & write_ready & ~write_blocked;

  always_comb begin
    for (int k = 0; k < PARKS; k++) begin
      park_free[k] = !park_valid[k] | (drain & drain_index == 1'(k));
    end
    park_load[0] = write_valid & write_ready & write_blocked & park_free[0];
    park_load[1] = write_valid & write_ready & write_blocked & !park_free[0] & park_free[1];
  end

  for (genvar k = 0; k < PARKS; k++) begin : g_park
    logic park_clk;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        park_valid[k] <= 1'b0;
      end else begin
        park_valid[k] <= park_load[k] | (park_valid[k] & !(drain & drain_index == 1'(k)));
      end
    end

    fru_clock_gate u_park_gate (
      .clk         (clk),
      .enable      (park_load[k]),
      .test_enable (scan_en),
      .gated_clk   (park_clk)
    );

    always_ff @(posedge park_clk) begin
      park_cell[k] <= write_cell;
      park_word[k] <= write_word;
      park_data[k] <= write_data;
    end
  end

  // Channels
  logic [512*CHANNELS-1:0]     channel_data;
  logic [SLICES*CHANNELS-1:0]  channel_read_late;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    localparam int PAIRS_HERE = (2 * channel + 1 < PAIRS) ? 2 : 1;
    localparam logic [1:0] CHANNEL_ID = channel;

    // Write data station, for a new write or the parked one
    logic         write_here;
    logic         drain_here;
    logic         write_data_clk;
    logic [255:0] write_station;

    assign write_here = write_accept & (write_pair[2:1] == CHANNEL_ID);
    assign drain_here = drain & (drain_pair[2:1] == CHANNEL_ID);

    fru_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_here | drain_here),
      .test_enable (scan_en),
      .gated_clk   (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
      write_station <= drain_here ? drain_data : write_data;
    end

    // Banks, each driven from its own station flops
    logic [1:0][1:0][255:0] bank_data;

    for (genvar slot = 0; slot < PAIRS_HERE; slot++) begin : g_pair
      localparam logic [2:0] PAIR = 2 * channel + slot;

      logic read_hit;

      assign read_hit = read_valid & (read_pair == PAIR);

      for (genvar row = 0; row < 2; row++) begin : g_bank
        logic       write_hit;
        logic       drain_hit;
        logic       enable;
        logic       write;
        logic [7:0] address;

        assign drain_hit = drain & (drain_pair == PAIR) & (drain_word == row[0]);
        assign write_hit = (write_accept & (write_pair == PAIR) & (write_word == row[0])) | drain_hit;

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
          address <= read_hit ? read_cell[7:0] : drain_hit ? drain_cell[7:0] : write_cell[7:0];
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
