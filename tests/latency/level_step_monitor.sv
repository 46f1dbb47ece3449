// Level step monitor, bound into every search lane: cycles from one read of a
// level memory to the next read of that memory in the same search, by level.
// A move down to the next level is counted apart, because it may wait for the
// lane of the same phase to leave that level. A search begins when the lane
// sets its cursor to the top head (cursor_start, in its check or once its
// writes are done): the first read of a search, also of a search again of the
// same piece after an apply changed a node that it found, is no step, however
// long its start waited for a level slot. The gap from the last read of one
// search to the first read of the lane's next search of the same piece is
// counted apart as a restart, for information.
module level_step_monitor
  import fru_pkg::*;
(
  input logic                 clk,
  input logic                 reset_n,
  input logic                 read_valid,
  input logic [1:0]           read_level,
  input logic                 idle,
  input logic                 cursor_start,
  input insert_job_t          job,
  input logic [OFF8_BITS-1:0] piece_start8
);

  longint unsigned      cycle;
  longint unsigned      last_cycle;
  logic                 last_valid;
  logic [1:0]           last_level;
  logic [DESC_BITS-1:0] last_descriptor;
  logic [OFF8_BITS-1:0] last_start8;
  longint unsigned      steps [4];
  longint unsigned      worst [4];
  longint unsigned      descents [4];
  longint unsigned      descent_worst [4];
  logic                 restarted;
  longint unsigned      restarts;
  longint unsigned      restart_worst;

  initial begin
    cycle = 0;
    last_valid = 1'b0;
    restarted = 1'b0;
    restarts = 0;
    restart_worst = 0;
    for (int level = 0; level < 4; level++) begin
      steps[level] = 0;
      worst[level] = 0;
      descents[level] = 0;
      descent_worst[level] = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset_n || idle) begin
      last_valid <= 1'b0;
    end else if (read_valid) begin
      restarted <= cursor_start;
      if (last_valid && restarted && last_descriptor == job.descriptor && last_start8 == piece_start8) begin
        restarts <= restarts + 1;
        if (cycle - last_cycle > restart_worst) begin
          restart_worst <= cycle - last_cycle;
        end
      end else if (last_valid && last_descriptor == job.descriptor && last_start8 == piece_start8) begin
        if (read_level == last_level) begin
          steps[last_level] <= steps[last_level] + 1;
          if (cycle - last_cycle > worst[last_level]) begin
            worst[last_level] <= cycle - last_cycle;
          end
        end else begin
          descents[last_level] <= descents[last_level] + 1;
          if (cycle - last_cycle > descent_worst[last_level]) begin
            descent_worst[last_level] <= cycle - last_cycle;
          end
        end
      end
      last_valid <= 1'b1;
      last_cycle <= cycle;
      last_level <= read_level;
      last_descriptor <= job.descriptor;
      last_start8 <= piece_start8;
    end else if (cursor_start) begin
      restarted <= 1'b1;
    end
  end

  final begin
    $display("level restart: %0d worst %0d", restarts, restart_worst);
    for (int level = 0; level < 4; level++) begin
      $display("level step: level %0d steps %0d worst %0d descents %0d worst %0d", level, steps[level],
               worst[level], descents[level], descent_worst[level]);
    end
  end

endmodule

bind fru_insert_lane level_step_monitor u_level_step (.*);
