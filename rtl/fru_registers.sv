// AXI4-Lite slave for the settings, status and event counters. The settings
// live in the register domain and are read directly by the core. The counters
// live in the core domain, and a read of a core value goes through one core
// register that is loaded between the address edge and the data edge of the
// register clock. A write takes effect when its response is accepted, and a read
// samples the settings when its address is accepted.
module fru_registers
  import fru_pkg::*;
#(
  parameter int RESET_COPIES = 6
) (

  // Register domain
  input  logic                  axil_clk,
  input  logic                  axil_reset_n,
  input  logic                  axil_ready,
  input  logic [11:0]           s_axil_awaddr,
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  output logic [1:0]            s_axil_bresp,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  input  logic [11:0]           s_axil_araddr,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,
  output settings_t             settings,

  // Core domain
  input  logic                  clk,
  input  logic [RESET_COPIES-1:0] reset_n,
  input  logic                  scan_en,
  input  logic [3:0][COUNTERS-1:0] events,
  input  logic [CELL_BITS-1:0]  cells_free,
  input  logic [9:0]            descriptors_free,
  input  logic [8:0]            contexts_live
);

  // Register map
  localparam logic [11:0] ADDRESS_ID               = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL          = 12'h004;
  localparam logic [11:0] ADDRESS_TIMEOUT          = 12'h008;
  localparam logic [11:0] ADDRESS_TICK_CYCLES      = 12'h00C;
  localparam logic [11:0] ADDRESS_FRAGMENT_LIMIT   = 12'h010;
  localparam logic [11:0] ADDRESS_CELLS_FREE       = 12'h014;
  localparam logic [11:0] ADDRESS_DESCRIPTORS_FREE = 12'h018;
  localparam logic [11:0] ADDRESS_CONTEXTS_LIVE    = 12'h01C;

  localparam logic [31:0] BLOCK_ID = 32'h46525531;

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // Enable, timeout, tick cycles and fragment limit
  localparam settings_t SETTINGS_RESET = {1'b1, 12'd1000, 24'd999999, 7'd64};

  // Address decode
  function automatic logic is_counter(input logic [11:0] address);
    return address[11:8] == 4'h1 && address[7:2] < 6'(COUNTERS) && address[1:0] == 2'b00;
  endfunction

  function automatic logic is_status(input logic [11:0] address);
    return address == ADDRESS_CELLS_FREE || address == ADDRESS_DESCRIPTORS_FREE || address == ADDRESS_CONTEXTS_LIVE;
  endfunction

  function automatic logic is_listed(input logic [11:0] address);
    return (address[11:5] == 7'd0 && address[1:0] == 2'b00) || is_counter(address);
  endfunction

  function automatic logic [31:0] local_value(input settings_t current, input logic [11:0] address);
    logic [31:0] value;
    value = '0;
    case (address)
      ADDRESS_ID:             value = BLOCK_ID;
      ADDRESS_CONTROL:        value[0] = current.enable;
      ADDRESS_TIMEOUT:        value[TIME_BITS-1:0] = current.timeout;
      ADDRESS_TICK_CYCLES:    value[23:0] = current.tick_cycles;
      ADDRESS_FRAGMENT_LIMIT: value[6:0] = current.fragment_limit;
      default:                value = '0;
    endcase
    return value;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      value[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : old_value[8*lane +: 8];
    end
    return value;
  endfunction

  // Handshakes
  // Every ready and valid is masked with axil_ready, which falls on the first
  // edge that samples the reset pin low, two cycles before the domain reset.
  logic write_address_held;
  logic write_data_held;
  logic write_response_valid;
  logic read_address_held;
  logic read_response_valid;
  logic write_address_taken;
  logic write_data_taken;
  logic write_done;
  logic read_address_taken;
  logic read_done;

  assign s_axil_awready = axil_ready & ~write_address_held;
  assign s_axil_wready = axil_ready & ~write_data_held;
  assign s_axil_bvalid = axil_ready & write_response_valid;
  assign s_axil_arready = axil_ready & ~read_address_held & ~read_response_valid;
  assign s_axil_rvalid = axil_ready & read_response_valid;

  assign write_address_taken = s_axil_awvalid & s_axil_awready;
  assign write_data_taken = s_axil_wvalid & s_axil_wready;
  assign write_done = s_axil_bvalid & s_axil_bready;
  assign read_address_taken = s_axil_arvalid & s_axil_arready;
  assign read_done = s_axil_rvalid & s_axil_rready;

  // Write channel
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] write_merged;

  always_ff @(posedge axil_clk) begin
    if (!axil_ready) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_response_valid <= 1'b0;
    end else if (write_done) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_response_valid <= 1'b0;
    end else begin
      if (write_address_taken) begin
        write_address_held <= 1'b1;
      end
      if (write_data_taken) begin
        write_data_held <= 1'b1;
      end
      if (write_address_held && write_data_held) begin
        write_response_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (write_address_taken) begin
      write_address <= s_axil_awaddr;
    end
    if (write_data_taken) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  assign s_axil_bresp = is_listed(write_address) ? RESPONSE_OKAY : RESPONSE_SLVERR;

  // Settings
  assign write_merged = merge(local_value(settings, write_address), write_data, write_strobe);

  always_ff @(posedge axil_clk) begin
    if (!axil_reset_n) begin
      settings <= SETTINGS_RESET;
    end else if (write_done) begin
      case (write_address)
        ADDRESS_CONTROL:        settings.enable <= write_merged[0];
        ADDRESS_TIMEOUT:        settings.timeout <= write_merged[TIME_BITS-1:0];
        ADDRESS_TICK_CYCLES:    settings.tick_cycles <= write_merged[23:0];
        ADDRESS_FRAGMENT_LIMIT: settings.fragment_limit <= write_merged[6:0];
        default:                settings <= settings;
      endcase
    end
  end

  // Read channel
  logic [11:0] read_address;
  logic [31:0] read_local;
  logic        read_from_core;
  logic        read_error;
  logic [31:0] core_value;

  always_ff @(posedge axil_clk) begin
    if (!axil_ready) begin
      read_address_held <= 1'b0;
      read_response_valid <= 1'b0;
    end else begin
      if (read_address_taken) begin
        read_address_held <= 1'b1;
      end
      if (read_address_held) begin
        read_address_held <= 1'b0;
        read_response_valid <= 1'b1;
      end
      if (read_done) begin
        read_response_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (read_address_taken) begin
      read_address <= s_axil_araddr;
      read_local <= local_value(settings, s_axil_araddr);
      read_from_core <= is_counter(s_axil_araddr) | is_status(s_axil_araddr);
      read_error <= ~is_listed(s_axil_araddr);
    end
    if (read_address_held) begin
      s_axil_rdata <= read_from_core ? core_value : read_local;
      s_axil_rresp <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

  // Reset copies
  // The last copy masks the core read, and the others are shared out over
  // the counters, a few counters to each.
  localparam int COUNTER_RESETS = RESET_COPIES > 1 ? RESET_COPIES - 1 : 1;
  localparam int COUNTERS_PER_RESET = (COUNTERS + COUNTER_RESETS - 1) / COUNTER_RESETS;

  logic read_reset_n;

  assign read_reset_n = reset_n[RESET_COPIES-1];

  // Event increments
  // Events are registered before they reach the adders and clock gates, so a
  // count lands one cycle after its event.
  logic [COUNTERS-1:0][2:0] increment;
  logic [COUNTERS-1:0][31:0] counts;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_reset_n;
    logic        counter_enable;
    logic        counter_clk;
    logic [31:0] count;

    assign counter_reset_n = reset_n[index / COUNTERS_PER_RESET];

    always_ff @(posedge clk) begin
      if (!counter_reset_n) begin
        increment[index] <= '0;
      end else begin
        increment[index] <= 3'(events[0][index]) + 3'(events[1][index]) + 3'(events[2][index]) + 3'(events[3][index]);
      end
    end

    // Counter
    assign counter_enable = ~counter_reset_n | (|increment[index]);

    fru_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_enable),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!counter_reset_n) begin
        count <= '0;
      end else begin
        count <= count + 32'(increment[index]);
      end
    end

    assign counts[index] = count;
  end

  // Core read register
  // core_value is loaded on the core edge between the address edge and the
  // data edge of the register clock, and the data edge samples that copy. All
  // 32 bits of it come from one core edge, so a counter can't be read torn.
  logic [4:0]  counter_index;
  logic [31:0] core_next;

  assign counter_index = read_address[6:2];

  always_comb begin
    core_next = '0;
    if (is_counter(read_address)) begin
      if (read_reset_n) begin
        core_next = counts[counter_index];
      end
    end else begin
      case (read_address)
        ADDRESS_CELLS_FREE:       core_next[CELL_BITS-1:0] = cells_free;
        ADDRESS_DESCRIPTORS_FREE: core_next[9:0] = descriptors_free;
        ADDRESS_CONTEXTS_LIVE:    core_next[8:0] = contexts_live;
        default:                  core_next = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    core_value <= core_next;
  end

endmodule
