// Fragment buffer crossbar. A cell is striped over a bank pair, word 0 in the
// north bank and word 1 in its south partner, so one read returns all 64
// bytes. Two pairs share a channel with its station flops, read mux and
// channel register, and the channel registers meet in one 3-to-1 mux at the
// output register. Every bank sees the same four stages, so a read returns
// exactly GATHER_LATENCY cycles after it is issued, and a read always wins
// its pair. A word write first waits in the port register, and one that
// can't go to its bank from there is parked in one of two places until its
// pair is free, so write_ready falls only while both places stay taken.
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
  output logic [CELL_BITS-1:0]  write_held_cell,
  output logic [1:0]            write_parked_valid,
  output logic [1:0][CELL_BITS-1:0] write_parked_cell,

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
  assign write_take = write_valid & write_ready;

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

  // Parking places
  localparam int PARKS = 2;

  logic [PARKS-1:0]                park_valid;
  logic [PARKS-1:0][CELL_BITS-1:0] park_cell;
  logic [PARKS-1:0]                park_word;
  logic [PARKS-1:0][255:0]         park_data;
  logic [PARKS-1:0]                park_ready;
  logic [PARKS-1:0]                park_same;
  logic [PARKS-1:0]                park_stays;
  logic [PARKS-1:0]                park_load;
  logic                 park_older;
  logic                 park_room;
  logic                 drain;
  logic                 drain_index;
  logic [CELL_BITS-1:0] drain_cell;
  logic                 drain_word;
  logic [255:0]         drain_data;
  logic [2:0]           drain_pair;
  logic                 held_read;
  logic                 held_park;

  // The older of two parked words on one pair must land first, and a held
  // word waits behind a parked word of its pair, so that a later write to a
  // cell never overtakes an earlier one. Words on different pairs go in any
  // order.
  always_comb begin
    for (int k = 0; k < PARKS; k++) begin
      logic [CELL_BITS-1:0] parked;

      parked = park_cell[k];
      park_ready[k] = park_valid[k] & ~(read_valid & (read_pair == parked[10:8]));
      park_same[k] = park_valid[k] & (parked[10:8] == write_pair);
    end
    drain = park_ready[0] | park_ready[1];
    drain_index = (park_ready[0] & park_ready[1]) ? park_older : park_ready[1];
    drain_cell = park_cell[drain_index];
    drain_word = park_word[drain_index];
    drain_data = park_data[drain_index];
  end

  // Held word: to its bank, to a parking place, or it stays
  assign drain_pair = drain_cell[10:8];
  assign held_read = read_valid & (read_pair == write_pair);
  assign write_accept = held_valid & ~held_read & ~(park_same[0] | park_same[1])
                      & ~(drain & (drain_pair[2:1] == write_pair[2:1]));
  assign park_room = ~park_valid[0] | ~park_valid[1] | drain;
  assign held_park = held_valid & ~write_accept & park_room;
  assign write_ready = ~held_valid | write_accept | park_room;

  always_comb begin
    for (int k = 0; k < PARKS; k++) begin
      park_stays[k] = park_valid[k] & ~(drain & (drain_index == 1'(k)));
    end
    park_load[0] = held_park & ~park_stays[0];
    park_load[1] = held_park & park_stays[0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      park_older <= 1'b0;
    end else if (park_load[0] | park_load[1]) begin
      park_older <= park_load[0];
    end
  end

  for (genvar k = 0; k < PARKS; k++) begin : g_park
    logic park_clk;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        park_valid[k] <= 1'b0;
      end else begin
        park_valid[k] <= park_load[k] | park_stays[k];
      end
    end

    fru_clock_gate u_park_gate (
      .clk         (clk),
      .enable      (park_load[k]),
      .test_enable (scan_en),
      .gated_clk   (park_clk)
    );

    always_ff @(posedge park_clk) begin
      park_cell[k] <= held_cell;
      park_word[k] <= held_word;
      park_data[k] <= held_data;
    end
  end

  // Waiting words, for the gather's choice to give way
  assign write_held_valid = held_valid;
  assign write_held_cell = held_cell;
  assign write_parked_valid = park_valid;
  assign write_parked_cell = park_cell;

  // Channels
  logic [512*CHANNELS-1:0]     channel_data;
  logic [SLICES*CHANNELS-1:0]  channel_read_late;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    localparam int PAIRS_HERE = (2 * channel + 1 < PAIRS) ? 2 : 1;
    localparam logic [1:0] CHANNEL_ID = channel;

    // Write data station, for the held word or a parked one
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
      write_station <= drain_here ? drain_data : held_data;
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
        assign write_hit = (write_accept & (write_pair == PAIR) & (held_word == row[0])) | drain_hit;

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
          address <= read_hit ? read_cell[7:0] : drain_hit ? drain_cell[7:0] : held_cell[7:0];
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
