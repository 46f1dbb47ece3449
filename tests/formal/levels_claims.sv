// Level memories with free lanes, commits and gather reads, held only to the
// rules of the engine that drive them
module formal_levels_claims
  import fru_pkg::*;
  import formal_pkg::*;
#(
  parameter bit CLAIM_RULE = 1'b1
) (
  input logic          clk,
  input logic          reset_n,
  input lane_slots_t   slots,
  input lane_reads_t   reads,
  input level_inputs_t levels_in
);

  level_outputs_t levels_out;
  logic           started;

  formal_levels u_memories (.*);
  formal_start u_start (.*);

  // A claim comes from the apply registers, loaded by a settle, and the
  // settle stage stops while write_space is low (Unit interfaces, Insert
  // engine sizes). The engine's own proof holds it to this.
  if (CLAIM_RULE) begin : g_claim_rule
    formal_claim_rule #(
      .ASSUMED (1'b1)
    ) u_claim_rule (
      .clk         (clk),
      .enable      (started),
      .write_space (levels_out.write_space),
      .write_claim (levels_in.write_claim)
    );
  end

  // Every commit write has its claim, and the writes of one commit to one
  // memory go or stay together (same section)
  for (genvar memory = 0; memory < 5; memory++) begin : g_commit_rule
    always_comb begin
      if (u_memories.u_levels.g_queue[memory].u_queue.push) begin
        assume (u_memories.u_levels.g_queue[memory].u_queue.first_valid == u_memories.u_levels.g_queue[memory].u_queue.first_claim);
        assume (u_memories.u_levels.g_queue[memory].u_queue.second_valid == u_memories.u_levels.g_queue[memory].u_queue.second_claim);
      end
    end
  end

  // No two lanes read one memory in a cycle, which the slots proof shows of
  // the lanes
  function automatic logic [2:0] memory_of(input logic [1:0] level, input logic [DESC_BITS-1:0] descriptor);
    return level == 2'd0 ? {2'b00, descriptor[0]} : 3'(level) + 3'd1;
  endfunction

  always_comb begin
    for (int first = 0; first < LANES; first++) begin
      for (int second = first + 1; second < LANES; second++) begin
        assume (!(reset_n && reads.valid[first] && reads.valid[second]
            && memory_of(reads.level[first], reads.descriptor[first])
               == memory_of(reads.level[second], reads.descriptor[second])));
      end
    end
  end

  // write_space is high exactly when no queue holds more than 4 writes
  logic [4:0] crowded;

  for (genvar memory = 0; memory < 5; memory++) begin : g_crowded
    assign crowded[memory] = u_memories.u_levels.g_queue[memory].u_queue.count > 4'd4;

    // The queue's checks start after the reset of the first cycle
    always_comb begin
      assert (u_memories.u_levels.g_queue[memory].u_queue.u_formal_checks.reset_seen == started);
    end
  end

  always_comb begin
    if (started) begin
      assert (levels_out.write_space == (crowded == '0));
    end
  end

  // Reachability: two claims into a queue that holds 6 writes, and a full
  // queue
  for (genvar memory = 0; memory < 5; memory++) begin : g_reach
    always_comb begin
      if (started) begin
        cover (u_memories.u_levels.g_queue[memory].u_queue.count == 4'd6
            && u_memories.u_levels.g_queue[memory].u_queue.first_claim && u_memories.u_levels.g_queue[memory].u_queue.second_claim);
        cover (u_memories.u_levels.g_queue[memory].u_queue.count == 4'd8);
      end
    end
  end

endmodule
