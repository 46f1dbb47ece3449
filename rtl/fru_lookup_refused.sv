// Table of keys refused for lack of room, each aged from its last fragment
module fru_lookup_refused
  import fru_pkg::*;
#(
  parameter int ENTRIES = 16,
  parameter int KEY_WIDTH = KEY_BITS + 1,
  localparam int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic [TIME_BITS-1:0]  now,
  input  logic [TIME_BITS-1:0]  timeout,

  // Compare, result registered
  input  logic                  compare,
  input  logic [KEY_WIDTH-1:0]  compare_key,
  output logic [ENTRIES-1:0]    hit,

  // Record a key in the first free entry, or renew the entries that hit
  output logic                  full,
  input  logic                  record,
  input  logic [KEY_WIDTH-1:0]  record_key,
  input  logic                  touch,
  input  logic [ENTRIES-1:0]    touch_mask,

  // Ageing, one entry at a time, named a cycle before the strobe
  input  logic                  age,
  input  logic [INDEX_BITS-1:0] age_index,

  output logic [ENTRIES-1:0]    live
);

  logic [KEY_WIDTH-1:0]              key [ENTRIES];
  logic [ENTRIES-1:0][TIME_BITS-1:0] last_seen;
  logic [ENTRIES-1:0]                free_first;
  logic [TIME_BITS-1:0]              age_of;
  logic                              age_out;

  assign full = &live;

  always_comb begin
    free_first = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!live[index]) begin
        free_first = '0;
        free_first[index] = 1'b1;
      end
    end
  end

  // The entry to age is named a cycle ahead of the age strobe, so its time
  // of last use is registered from its next state to take the read mux out
  // of the age compare
  logic [TIME_BITS-1:0] age_seen;
  logic                 age_renewed;

  assign age_renewed = (record && free_first[age_index]) || (touch && touch_mask[age_index]);

  always_ff @(posedge clk) begin
    age_seen <= age_renewed ? now : last_seen[age_index];
  end

  assign age_of = now - age_seen;
  assign age_out = age && live[age_index] && age_of >= timeout &&
                   !(touch && touch_mask[age_index]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      live <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (record && free_first[index]) begin
          live[index] <= 1'b1;
        end else if (age_out && age_index == INDEX_BITS'(index)) begin
          live[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if ((record && free_first[index]) || (touch && touch_mask[index])) begin
        last_seen[index] <= now;
      end
    end
  end

  // Keys change only when recorded
  for (genvar index = 0; index < ENTRIES; index++) begin : g_key
    logic                 gated_clk;
    logic [KEY_WIDTH-1:0] value;

    fru_clock_gate u_gate (
      .clk         (clk),
      .enable      (record && free_first[index]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= record_key;
    end

    assign key[index] = value;
  end

  always_ff @(posedge clk) begin
    if (compare) begin
      for (int index = 0; index < ENTRIES; index++) begin
        hit[index] <= live[index] && key[index] == compare_key;
      end
    end
  end

endmodule
