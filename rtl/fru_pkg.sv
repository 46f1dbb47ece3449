// Shared sizes, field layouts and job formats
package fru_pkg;

  // Buffer geometry
  localparam int BANKS_DEFAULT = 12;
  localparam int CELL_BITS = 11;
  localparam int CELL_NONE = 2047;
  localparam int CTX_BITS = 8;
  localparam int DESC_BITS = 9;
  localparam int DESCRIPTORS = 512;
  localparam int DESC_RESERVE = 4;
  localparam int OFF8_BITS = 13;
  localparam int KEY_BITS = 288;
  localparam int TIME_BITS = 12;
  localparam int MAX_PACKET_BYTES = 9600;
  localparam int MAX_PACKET_CELLS = (MAX_PACKET_BYTES + 63) / 64;
  localparam int GATHER_LATENCY = 4;
  localparam int INSERT_QUEUE = 24;

  // Egress user flags
  localparam int USER_PASS = 0;
  localparam int USER_UNSUPPORTED = 1;

  // Header fields as the extractor reports them
  // IPv4 key: {source, destination, protocol, identification} in bits 87:0.
  // IPv6 key: {source, destination, identification}.
  typedef struct packed {
    logic                  ipv6;
    logic [KEY_BITS-1:0]   key;
    logic [OFF8_BITS-1:0]  offset8;
    logic                  more;
    logic [7:0]            header_bytes;
    logic [15:0]           payload_bytes;
    logic [6:0]            frag_header_at;
    logic [7:0]            frag_next_header;
    logic [6:0]            next_header_at;
    logic                  unsupported;
    logic                  malformed;
  } header_t;

  // What the cell writer needs of a fragment
  typedef struct packed {
    logic                  ipv6;
    logic [OFF8_BITS-1:0]  offset8;
    logic                  more;
    logic [7:0]            header_bytes;
    logic [15:0]           payload_bytes;
    logic [6:0]            frag_header_at;
    logic [7:0]            frag_next_header;
    logic [6:0]            next_header_at;
  } fragment_t;

  // Lookup verdicts
  typedef enum logic [2:0] {
    VERDICT_INSERT      = 3'd0,
    VERDICT_PASS_ROOM   = 3'd1,
    VERDICT_PASS_REFUSED = 3'd2,
    VERDICT_PASS_UNSUPPORTED = 3'd3,
    VERDICT_DROP        = 3'd4
  } verdict_kind_t;

  typedef enum logic [3:0] {
    DROP_NONE        = 4'd0,
    DROP_LATE        = 4'd1,
    DROP_NO_CELLS    = 4'd2,
    DROP_NO_DESC     = 4'd3,
    DROP_MALFORMED   = 4'd4,
    DROP_RX_ERROR    = 4'd5,
    DROP_QUEUE_FULL  = 4'd6,
    DROP_DISABLED    = 4'd7,
    DROP_TOO_LONG    = 4'd8,
    DROP_OVERFLOW    = 4'd9,
    DROP_LIMIT       = 4'd10
  } drop_reason_t;

  // Cell sources: the two free lists and the never-used counter
  localparam logic [1:0] SOURCE_LIST0 = 2'd0;
  localparam logic [1:0] SOURCE_LIST1 = 2'd1;
  localparam logic [1:0] SOURCE_FRESH = 2'd2;

  typedef struct packed {
    verdict_kind_t          kind;
    drop_reason_t           drop;
    logic [CTX_BITS-1:0]    context_id;
    logic [DESC_BITS-1:0]   descriptor;
    logic [1:0]             source;
    logic [7:0]             cells;
    fragment_t              fragment;
  } verdict_t;

  // Insert job, built by the cell writer at the fragment's last beat
  typedef enum logic [1:0] {
    JOB_INSERT = 2'd0,
    JOB_PASS   = 2'd1,
    JOB_DROP   = 2'd2
  } job_kind_t;

  typedef struct packed {
    job_kind_t              kind;
    logic [CTX_BITS-1:0]    context_id;
    logic [DESC_BITS-1:0]   descriptor;
    logic                   ipv6;
    logic [OFF8_BITS-1:0]   start8;
    logic [15:0]            end_bytes;
    logic                   more;
    logic [CELL_BITS-1:0]   first_cell;
    logic [CELL_BITS-1:0]   last_cell;
    logic [3:0]             header_units;
    logic [15:0]            stored_bytes;
    logic [1:0]             user;
    drop_reason_t           drop;
  } insert_job_t;

  // Level-0 node: one per descriptor, entry d[8:1] of bank d[0]
  typedef struct packed {
    logic                   next_valid;
    logic [DESC_BITS-1:0]   next;
    logic [OFF8_BITS-1:0]   start8;
    logic [OFF8_BITS-1:0]   end8;
    logic [CELL_BITS-1:0]   first_cell;
    logic [CELL_BITS-1:0]   last_cell;
    logic [3:0]             header_units;
    logic [1:0]             level;
  } level0_node_t;

  // Level 1 to 3 node: entry d >> L of that level's memory
  typedef struct packed {
    logic                   next_valid;
    logic [DESC_BITS-1:0]   next;
    logic [OFF8_BITS-1:0]   start8;
  } level_node_t;

  // Level-2 word: the node, the offset of its successor on level 2, and its
  // own level-1 successor with that successor's offset. A search compares
  // both offsets without reading the successors, and moving down from level 2
  // takes the level-1 successor instead of reading level 1 again. The
  // level-1 successor is left unknown where the writer doesn't have it.
  typedef struct packed {
    logic [OFF8_BITS-1:0]   below_start8;
    logic [OFF8_BITS-1:0]   next_start8;
    logic                   below_known;
    logic                   below_valid;
    logic [DESC_BITS-1:0]   below;
    level_node_t            node;
  } level2_node_t;

  // Context bank C word (bits 127 and 126 spare)
  typedef struct packed {
    logic [2:0]             spare;
    logic                   discard;
    logic [6:0]             fragments;
    logic [TIME_BITS-1:0]   arrival;
    logic [15:0]            byte_count;
    logic                   total_known;
    logic [15:0]            total_bytes;
    logic [3:0]             head_valid;
    logic [4*DESC_BITS-1:0] heads;
    logic [31:0]            key_rest;
  } context_word_t;

  // Gather queue entry
  typedef enum logic [1:0] {
    GATHER_COMPLETE = 2'd0,
    GATHER_DISCARD  = 2'd1,
    GATHER_PASS     = 2'd2
  } gather_kind_t;

  typedef struct packed {
    gather_kind_t           kind;
    logic [CTX_BITS-1:0]    context_id;
    logic                   ipv6;
    logic                   head_valid;
    logic [DESC_BITS-1:0]   head;
    logic [15:0]            total_bytes;
    logic [CELL_BITS-1:0]   first_cell;
    logic [CELL_BITS-1:0]   last_cell;
    logic [15:0]            stored_bytes;
    logic [1:0]             user;
  } gather_job_t;

  // Event counters, one pulse input each; register address 0x100 + 4 * index
  localparam int COUNT_FRAGMENTS_IN      = 0;
  localparam int COUNT_INSERTED          = 1;
  localparam int COUNT_DATAGRAMS_OUT     = 2;
  localparam int COUNT_PASS_ROOM         = 3;
  localparam int COUNT_PASS_REFUSED      = 4;
  localparam int COUNT_PASS_UNSUPPORTED  = 5;
  localparam int COUNT_PASS_DISABLED     = 6;
  localparam int COUNT_DROP_NO_CELLS     = 7;
  localparam int COUNT_DROP_NO_DESC      = 8;
  localparam int COUNT_DROP_QUEUE_FULL   = 9;
  localparam int COUNT_DROP_LATE         = 10;
  localparam int COUNT_DROP_ERROR        = 11;
  localparam int COUNT_DROP_OVERFLOW     = 12;
  localparam int COUNT_DROP_LIMIT        = 13;
  localparam int COUNT_DUPLICATES        = 14;
  localparam int COUNT_TRIMMED           = 15;
  localparam int COUNT_DISCARD_OVERLAP   = 16;
  localparam int COUNT_DISCARD_INVALID   = 17;
  localparam int COUNT_TIMEOUTS          = 18;
  localparam int COUNT_PASS_OUT          = 19;
  localparam int COUNTERS                = 20;

  // Configuration, from the register domain
  typedef struct packed {
    logic                   enable;
    logic [TIME_BITS-1:0]   timeout;
    logic [23:0]            tick_cycles;
    logic [6:0]             fragment_limit;
  } settings_t;

endpackage
