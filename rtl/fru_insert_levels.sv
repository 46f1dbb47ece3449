// Skip-list level memories with their write queues, the gather's level-0 port
// and the grant of level slots to the search lanes
module fru_insert_levels
  import fru_pkg::*;
#(
  parameter int LANES = 2,
  parameter int QUEUE_DEPTH = 8,
  parameter int TAGS = 8
) (
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,
  output logic                              phase,

  // Level slots of the lanes: the slot each lane holds, and the level that
  // each starting lane asks for in the next cycle's phase
  input  logic [LANES-1:0]                  held_valid,
  input  logic [LANES-1:0][1:0]             held_level,
  input  logic [LANES-1:0]                  held_parity,
  input  logic [LANES-1:0]                  start_request,
  input  logic [LANES-1:0][1:0]             start_level,
  output logic [LANES-1:0]                  start_grant,
  output logic [1:0][3:0]                   slots_held,
  output logic [3:0]                        levels_granted,

  // Lane reads, each lane only in cycles of the slot it holds
  input  logic [LANES-1:0]                  read_valid,
  input  logic [LANES-1:0][1:0]             read_level,
  input  logic [LANES-1:0][DESC_BITS-1:0]   read_descriptor,
  output logic [LANES-1:0]                  result_valid,
  output logic [LANES-1:0][63:0]            result_data,
  output logic [LANES-1:0][4:0]             result_select,
  output logic [4:0][OFF8_BITS-1:0]         memory_start8,
  output logic [OFF8_BITS-1:0]              level2_next_start8,
  output logic [OFF8_BITS-1:0]              level2_below_start8,

  // Node writes of one commit: slots 2L and 2L+1 are level L
  input  logic [7:0]                        write_valid,
  input  logic [7:0][DESC_BITS-1:0]         write_descriptor,
  input  logic [7:0][63:0]                  write_data,
  input  logic [$clog2(TAGS)-1:0]           write_tag,
  input  logic [7:0]                        write_claim,
  output logic                              write_space,
  output logic [TAGS-1:0]                   tag_pending,

  // Level-0 reads of the gather
  input  logic                              level0_read_valid,
  input  logic [DESC_BITS-1:0]              level0_read_descriptor,
  output logic                              level0_read_ready,
  output logic                              level0_result_valid,
  output level0_node_t                      level0_result
);

  // Memories: 0 and 1 are the level-0 banks, 2 to 4 levels 1 to 3
  localparam int MEMORIES = 5;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  function automatic logic [2:0] memory_of(input logic [1:0] level, input logic [DESC_BITS-1:0] descriptor);
    return level == 2'd0 ? {2'b00, descriptor[0]} : 3'(level) + 3'd1;
  endfunction

  function automatic logic [7:0] address_of(input logic [1:0] level, input logic [DESC_BITS-1:0] descriptor);
    case (level)
      2'd0: return descriptor[8:1];
      2'd1: return descriptor[7:0];
      2'd2: return {1'b0, descriptor[6:0]};
      default: return {2'b00, descriptor[5:0]};
    endcase
  endfunction

  // Level slots. A slot is one phase of one level (the two level-0 banks
  // count as one level), and at most one lane holds it. A free slot of the
  // next cycle's phase goes to one starting lane, chosen in turn from a
  // pointer that moves every cycle, so that no lane waits behind the others
  // for long. A lane moving down from the level above takes a slot only when
  // no start has been granted it, so starts need not wait on compares.
  logic [3:0] slots_even;
  logic [3:0] slots_odd;
  logic [3:0] slots_next;

  always_comb begin
    slots_even = '0;
    slots_odd = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (held_valid[lane] && !held_parity[lane]) begin
        slots_even[held_level[lane]] = 1'b1;
      end
      if (held_valid[lane] && held_parity[lane]) begin
        slots_odd[held_level[lane]] = 1'b1;
      end
    end
  end

  assign slots_held = {slots_odd, slots_even};
  assign slots_next = phase ? slots_even : slots_odd;

  logic [$clog2(LANES)-1:0] turn;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 1'b1;
    end
  end

  always_comb begin
    start_grant = '0;
    levels_granted = '0;
    for (int level = 0; level < 4; level++) begin
      logic [LANES-1:0] asking;
      logic             found;

      for (int lane = 0; lane < LANES; lane++) begin
        asking[lane] = start_request[lane] && start_level[lane] == 2'(level) && !slots_next[level];
      end
      found = 1'b0;
      for (int offset = 0; offset < LANES; offset++) begin
        logic [$clog2(LANES)-1:0] lane;

        lane = turn + $clog2(LANES)'(offset);
        if (asking[lane] && !found) begin
          found = 1'b1;
          start_grant[lane] = 1'b1;
        end
      end
      levels_granted[level] = found;
    end
  end

  // Lane reads of this cycle. Lanes never share a slot (asserted below), so
  // each memory ORs the addresses of its lanes instead of choosing by
  // priority, which keeps eight lanes to a shallow tree on the level step's
  // path. Each memory shifts the descriptor by its own level, which keeps the
  // lane's level select off the address path.
  logic [LANES-1:0] lane_active;

  assign lane_active = read_valid;

  logic [MEMORIES-1:0]      lane_here;
  logic [MEMORIES-1:0][7:0] lane_address;
  logic [LANES-1:0]         lane_served;

  always_comb begin
    lane_here = '0;
    lane_address = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int memory = 0; memory < MEMORIES; memory++) begin
        if (lane_active[lane] && memory_of(read_level[lane], read_descriptor[lane]) == 3'(memory)) begin
          lane_here[memory] = 1'b1;
          lane_address[memory] = lane_address[memory] | address_of(memory < 2 ? 2'd0 : 2'(memory - 1), read_descriptor[lane]);
        end
      end
    end
    lane_served = lane_active;
  end

  // Two lanes in one memory would lose a read
  always_ff @(posedge clk) begin
    for (int first = 0; first < LANES; first++) begin
      for (int second = first + 1; second < LANES; second++) begin
        assert (!(reset_n && lane_active[first] && lane_active[second]
            && memory_of(read_level[first], read_descriptor[first])
               == memory_of(read_level[second], read_descriptor[second])))
          else $error("lanes %0d and %0d read one level memory in the same cycle", first, second);
      end
    end
  end

  // Write queues
  logic [MEMORIES-1:0]       queue_valid;
  logic [MEMORIES-1:0][7:0]  queue_address;
  logic [MEMORIES-1:0][63:0] queue_data;
  logic [MEMORIES-1:0]       queue_pop;
  logic [MEMORIES-1:0]       queue_nearly_full_next;
  logic [MEMORIES-1:0]       queue_half_full;
  logic [MEMORIES-1:0][TAGS-1:0] queue_tags;

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_queue
    logic       first_claim;
    logic       second_claim;
    logic       first_valid;
    logic [7:0] first_address;
    logic [63:0] first_data;
    logic       second_valid;
    logic [7:0] second_address;
    logic [63:0] second_data;

    if (memory < 2) begin : g_bank
      assign first_claim = write_claim[0] && write_descriptor[0][0] == memory[0];
      assign second_claim = write_claim[1] && write_descriptor[1][0] == memory[0];
      assign first_valid = write_valid[0] && write_descriptor[0][0] == memory[0];
      assign first_address = write_descriptor[0][8:1];
      assign first_data = write_data[0];
      assign second_valid = write_valid[1] && write_descriptor[1][0] == memory[0];
      assign second_address = write_descriptor[1][8:1];
      assign second_data = write_data[1];
    end else begin : g_upper
      assign first_claim = write_claim[2*(memory-1)];
      assign second_claim = write_claim[2*(memory-1)+1];
      assign first_valid = write_valid[2*(memory-1)];
      assign first_address = address_of(2'(memory-1), write_descriptor[2*(memory-1)]);
      assign first_data = write_data[2*(memory-1)];
      assign second_valid = write_valid[2*(memory-1)+1];
      assign second_address = address_of(2'(memory-1), write_descriptor[2*(memory-1)+1]);
      assign second_data = write_data[2*(memory-1)+1];
    end

    // Upper levels queue only the bits of their node
    localparam int DATA_BITS = memory < 2 ? 64 : memory == 3 ? $bits(level2_node_t) : $bits(level_node_t);
    logic [DATA_BITS-1:0] head_data;

    assign queue_data[memory] = 64'(head_data);

    fru_insert_write_queue #(
      .DEPTH     (QUEUE_DEPTH),
      .DATA_BITS (DATA_BITS),
      .TAGS      (TAGS)
    ) u_queue (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .first_claim    (first_claim),
      .second_claim   (second_claim),
      .first_valid    (first_valid),
      .first_address  (first_address),
      .first_data     (first_data[DATA_BITS-1:0]),
      .second_valid   (second_valid),
      .second_address (second_address),
      .second_data    (second_data[DATA_BITS-1:0]),
      .tag            (write_tag),
      .head_valid     (queue_valid[memory]),
      .head_address   (queue_address[memory]),
      .head_data      (head_data),
      .pop            (queue_pop[memory]),
      .nearly_full_next (queue_nearly_full_next[memory]),
      .half_full      (queue_half_full[memory]),
      .tag_pending_next (queue_tags[memory])
    );
  end

  // Room for the next commit, registered from the queues' next counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_space <= 1'b1;
    end else begin
      write_space <= ~|queue_nearly_full_next;
    end
  end

  // Tags with writes queued, registered from the queues' next state. The
  // tag of a commit counts from its claim, whether or not the writes go, to
  // keep the apply decision off this path. It is pending one cycle too long
  // at worst.
  logic [TAGS-1:0] tag_pending_next;

  always_comb begin
    tag_pending_next = '0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      tag_pending_next = tag_pending_next | queue_tags[memory];
    end
    if (write_claim != '0) begin
      tag_pending_next[write_tag] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_pending <= '0;
    end else begin
      tag_pending <= tag_pending_next;
    end
  end

  // Port of each memory: lane read, then the gather, then a queued write. The
  // gather yields to writes once a queue is half full.
  logic [MEMORIES-1:0]       use_gather;
  logic [MEMORIES-1:0]       use_write;
  logic [MEMORIES-1:0]       enable;
  logic [MEMORIES-1:0][7:0]  address;
  logic [MEMORIES-1:0][63:0] read_data;

  always_comb begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      logic gather_here;
      gather_here = memory < 2 && level0_read_valid && level0_read_descriptor[0] == memory[0];
      use_gather[memory] = !lane_here[memory] && gather_here
          && (!queue_valid[memory] || !queue_half_full[memory]);
      use_write[memory] = !lane_here[memory] && !use_gather[memory] && queue_valid[memory];
      enable[memory] = lane_here[memory] || use_gather[memory] || use_write[memory];
      if (lane_here[memory]) begin
        address[memory] = lane_address[memory];
      end else if (use_gather[memory]) begin
        address[memory] = level0_read_descriptor[8:1];
      end else begin
        address[memory] = queue_address[memory];
      end
    end
  end

  assign queue_pop = use_write;
  assign level0_read_ready = use_gather[0] || use_gather[1];

  // Macros
  fru_sram #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_level0_bank0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable[0]),
    .write      (use_write[0]),
    .address    (address[0]),
    .write_data (queue_data[0]),
    .read_data  (read_data[0])
  );

  fru_sram #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_level0_bank1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable[1]),
    .write      (use_write[1]),
    .address    (address[1]),
    .write_data (queue_data[1]),
    .read_data  (read_data[1])
  );

  logic [31:0] level1_read;
  logic [63:0] level2_read;
  logic [27:0] level3_read;

  fru_sram #(
    .DEPTH (256),
    .WIDTH (32)
  ) u_level1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable[2]),
    .write      (use_write[2]),
    .address    (address[2]),
    .write_data (queue_data[2][31:0]),
    .read_data  (level1_read)
  );

  fru_sram #(
    .DEPTH (128),
    .WIDTH (64)
  ) u_level2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable[3]),
    .write      (use_write[3]),
    .address    (address[3][6:0]),
    .write_data (queue_data[3]),
    .read_data  (level2_read)
  );

  fru_sram #(
    .DEPTH (64),
    .WIDTH (28)
  ) u_level3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable[4]),
    .write      (use_write[4]),
    .address    (address[4][5:0]),
    .write_data (queue_data[4][27:0]),
    .read_data  (level3_read)
  );

  assign read_data[2] = {32'd0, level1_read};
  assign read_data[3] = level2_read;
  assign read_data[4] = {36'd0, level3_read};

  // Read results, one cycle after the access
  // A lane's result comes through a one-hot select registered with the read,
  // because the search compare follows the macro in the same cycle.
  logic [LANES-1:0]                  lane_read_last;
  logic             gather_last;
  logic             gather_bank_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_read_last <= '0;
      gather_last <= 1'b0;
    end else begin
      lane_read_last <= lane_served;
      gather_last <= level0_read_ready;
    end
  end

  always_ff @(posedge clk) begin
    gather_bank_last <= level0_read_descriptor[0];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_result
    logic [MEMORIES-1:0] memory_last;
    logic [63:0]         result;

    always_ff @(posedge clk) begin
      if (lane_active[lane]) begin
        for (int memory = 0; memory < MEMORIES; memory++) begin
          memory_last[memory] <= memory_of(read_level[lane], read_descriptor[lane]) == 3'(memory);
        end
      end
    end

    always_comb begin
      result = '0;
      for (int memory = 0; memory < MEMORIES; memory++) begin
        result = result | (read_data[memory] & {64{memory_last[memory]}});
      end
    end

    assign result_data[lane] = result;
    assign result_select[lane] = memory_last;
  end

  // Offset field of every memory's output, for the lanes' compares
  assign memory_start8[0] = read_data[0][53:41];
  assign memory_start8[1] = read_data[1][53:41];
  assign memory_start8[2] = read_data[2][12:0];
  assign memory_start8[3] = read_data[3][12:0];
  assign memory_start8[4] = read_data[4][12:0];

  level2_node_t level2_word;

  assign level2_word = read_data[3][$bits(level2_node_t)-1:0];
  assign level2_next_start8 = level2_word.next_start8;
  assign level2_below_start8 = level2_word.below_start8;

  assign result_valid = lane_read_last;
  assign level0_result_valid = gather_last;
  assign level0_result = read_data[gather_bank_last];

endmodule
