// Level memories with free lanes, commits and gather reads, held only to the
// rules of the engine that drive them
module formal_levels_claims
  import fru_pkg::*;
#(
  parameter bit CLAIM_RULE = 1'b1
) (
  input logic                            clk,
  input logic                            reset_n,
  input logic [3:0]                      read_valid,
  input logic [3:0][1:0]                 read_level,
  input logic [3:0][DESC_BITS-1:0]       read_descriptor,
  input logic [7:0]                      write_valid,
  input logic [7:0][DESC_BITS-1:0]       write_descriptor,
  input logic [7:0][63:0]                write_data,
  input logic [4:0]                      write_tag,
  input logic [7:0]                      write_claim,
  input logic                            level0_read_valid,
  input logic [DESC_BITS-1:0]            level0_read_descriptor
);

  logic        phase;
  logic        write_space;
  logic [19:0] tag_pending;

  fru_insert_levels #(
    .LANES (4),
    .TAGS  (20)
  ) u_levels (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (1'b0),
    .phase                  (phase),
    .read_valid             (read_valid),
    .read_level             (read_level),
    .read_descriptor        (read_descriptor),
    .result_valid           (),
    .result_data            (),
    .result_select          (),
    .memory_start8          (),
    .write_valid            (write_valid),
    .write_descriptor       (write_descriptor),
    .write_data             (write_data),
    .write_tag              (write_tag),
    .write_claim            (write_claim),
    .write_space            (write_space),
    .tag_pending            (tag_pending),
    .level0_read_valid      (level0_read_valid),
    .level0_read_descriptor (level0_read_descriptor),
    .level0_read_ready      (),
    .level0_result_valid    (),
    .level0_result          ()
  );

  // Reset in the first cycle
  logic started = 1'b0;
  logic write_space_last;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    write_space_last <= write_space;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // A claim comes from the apply registers, loaded by a settle, and the
  // settle stage stops while write_space is low (Unit interfaces, Insert
  // engine sizes). The engine's own proof holds it to this.
  always_comb begin
    if (CLAIM_RULE && started && write_claim != '0) begin
      assume (write_space_last);
    end
  end

  // Every commit write has its claim, and the writes of one commit to one
  // memory go or stay together (same section)
  for (genvar memory = 0; memory < 5; memory++) begin : g_commit_rule
    always_comb begin
      if (u_levels.g_queue[memory].u_queue.push) begin
        assume (u_levels.g_queue[memory].u_queue.first_valid == u_levels.g_queue[memory].u_queue.first_claim);
        assume (u_levels.g_queue[memory].u_queue.second_valid == u_levels.g_queue[memory].u_queue.second_claim);
      end
    end
  end

  // Two lanes of a phase never read one memory (Shantou-FRU design, Search)
  function automatic logic [2:0] memory_of(input logic [1:0] level, input logic [DESC_BITS-1:0] descriptor);
    return level == 2'd0 ? {2'b00, descriptor[0]} : 3'(level) + 3'd1;
  endfunction

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      assume (!(read_valid[lane] && read_valid[lane + 2] && phase == lane[0]
          && memory_of(read_level[lane], read_descriptor[lane])
             == memory_of(read_level[lane + 2], read_descriptor[lane + 2])));
    end
  end

  // write_space is high exactly when no queue holds more than 4 writes
  logic [4:0] crowded;

  for (genvar memory = 0; memory < 5; memory++) begin : g_crowded
    assign crowded[memory] = u_levels.g_queue[memory].u_queue.count > 4'd4;

    // The queue's checks start after the reset of the first cycle
    always_comb begin
      assert (u_levels.g_queue[memory].u_queue.u_formal_checks.reset_seen == started);
    end
  end

  always_comb begin
    if (started) begin
      assert (write_space == (crowded == '0));
    end
  end

  // Reachability: two claims into a queue that holds 6 writes, and a full
  // queue
  for (genvar memory = 0; memory < 5; memory++) begin : g_reach
    always_comb begin
      if (started) begin
        cover (u_levels.g_queue[memory].u_queue.count == 4'd6
            && u_levels.g_queue[memory].u_queue.first_claim && u_levels.g_queue[memory].u_queue.second_claim);
        cover (u_levels.g_queue[memory].u_queue.count == 4'd8);
      end
    end
  end

endmodule
