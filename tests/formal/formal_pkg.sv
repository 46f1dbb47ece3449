// Free inputs of the search stage, as the rest of the insert engine gives
// them, and the level memories' ports at the engine's size
package formal_pkg;
  import fru_pkg::*;

  // Search lanes of the insert engine
  localparam int LANES = 8;

  typedef struct packed {
    logic [6:0]           fragment_limit;
    logic                 start_valid;
    insert_job_t          start_job;
    logic                 start_expire;
    logic                 start_fetch;
    logic [4:0]           start_entry;
    logic                 start_tail_valid;
    logic [DESC_BITS-1:0] start_tail_descriptor;
    logic [OFF8_BITS-1:0] start_tail_start8;
    context_word_t        word;
    logic                 writes_pending;
    logic                 ahead;
    logic                 other_apply;
    logic                 other_close;
    logic                 fetch_grant;
    logic                 fetch_valid;
    logic                 walk_ready;
    logic                 walk_result_valid;
    logic [CELL_BITS-1:0] walk_result_next;
    logic                 commit_grant;
    logic                 apply_valid;
    logic                 apply_done;
    logic                 apply_next;
    logic                 apply_walk;
    logic [7:0]           apply_walk_cells;
    logic [OFF8_BITS-1:0] remainder_start8;
    logic [CELL_BITS-1:0] remainder_first_cell;
    logic [3:0]           remainder_header_units;
    logic                 sets_total_next;
    logic                 linked_any_next;
    logic                 trimmed_any_next;
    logic                 owner_valid_next;
    logic [DESC_BITS-1:0] owner_descriptor_next;
    level0_node_t         owner_node_next;
  } lane_inputs_t;

  typedef struct packed {
    logic [7:0]                write_valid;
    logic [7:0][DESC_BITS-1:0] write_descriptor;
    logic [7:0][63:0]          write_data;
    logic [4:0]                write_tag;
    logic [7:0]                write_claim;
    logic                      level0_read_valid;
    logic [DESC_BITS-1:0]      level0_read_descriptor;
  } level_inputs_t;

  typedef struct packed {
    logic [LANES-1:0]                valid;
    logic [LANES-1:0][1:0]           level;
    logic [LANES-1:0][DESC_BITS-1:0] descriptor;
  } lane_reads_t;

  typedef struct packed {
    logic [LANES-1:0]      held_valid;
    logic [LANES-1:0][1:0] held_level;
    logic [LANES-1:0]      held_parity;
    logic [LANES-1:0]      start_request;
    logic [LANES-1:0][1:0] start_level;
  } lane_slots_t;

  typedef struct packed {
    logic                      phase;
    logic [LANES-1:0]          start_grant;
    logic [1:0][3:0]           slots_held;
    logic [3:0]                levels_granted;
    logic [LANES-1:0]          result_valid;
    logic [LANES-1:0][63:0]    result_data;
    logic [LANES-1:0][4:0]     result_select;
    logic [4:0][OFF8_BITS-1:0] memory_start8;
    logic [OFF8_BITS-1:0]      level2_next_start8;
    logic [OFF8_BITS-1:0]      level2_below_start8;
    logic                      write_space;
    logic [19:0]               tag_pending;
  } level_outputs_t;

endpackage
