// Comrie-BTBP shared types

package btbp_pkg;

  // branch kinds
  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_JUMP = 3'd1;
  localparam logic [2:0] KIND_COND = 3'd2;
  localparam logic [2:0] KIND_CALL = 3'd3;
  localparam logic [2:0] KIND_RETURN = 3'd4;
  localparam logic [2:0] KIND_INDIRECT = 3'd5;
  localparam logic [2:0] KIND_INDIRECT_CALL = 3'd6;

  // branch record, 54 bits
  typedef struct packed {
    logic [2:0] kind;
    logic [2:0] offset;
    logic [47:0] target;
  } branch_t;

  // install entry from the compactor, 156 bits
  typedef struct packed {
    logic [42:0] block;
    logic [2:0] way;
    logic [1:0] more;
    branch_t br0;
    branch_t br1;
  } install_t;

  // prefetch buffer word, 128 bits
  typedef struct packed {
    logic valid;
    logic [13:0] tag;
    logic [2:0] way;
    logic [1:0] more;
    branch_t br0;
    branch_t br1;
  } buffer_word_t;

  // lookup payload of one way, 113 bits
  typedef struct packed {
    logic [2:0] way;
    logic [1:0] more;
    branch_t br0;
    branch_t br1;
  } payload_t;

  // footprint table word, 64 bits
  typedef struct packed {
    logic valid;
    logic [28:0] tag;
    logic [31:0] footprint;
    logic [1:0] spare;
  } region_word_t;

  // MBIST command to every collar
  typedef struct packed {
    logic active;
    logic clear_fail;
    logic read;
    logic write;
    logic [7:0] addr;
    logic invert;
    logic checkerboard;
  } mbist_cmd_t;

  // event counters
  localparam int EVENT_FILL_LINES = 0;
  localparam int EVENT_INSTALLS = 1;
  localparam int EVENT_INSTALL_DROPS = 2;
  localparam int EVENT_LOOKUPS = 3;
  localparam int EVENT_LOOKUP_HITS = 4;
  localparam int EVENT_REGION_ENTRIES = 5;
  localparam int EVENT_REGION_DROPS = 6;
  localparam int EVENT_TABLE_HITS = 7;
  localparam int EVENT_REPLAY_DROPS = 8;
  localparam int EVENT_L2_REQUESTS = 9;
  localparam int EVENT_L2_FILTERED = 10;
  localparam int EVENT_MISALIGNED = 11;
  localparam int EVENTS = 12;

  function automatic logic [13:0] buffer_tag(logic [42:0] block);
    logic [31:0] upper;
    upper = block[42:11];
    return upper[13:0] ^ upper[27:14] ^ {10'd0, upper[31:28]};
  endfunction

  // MBIST data background of one macro word
  function automatic logic [127:0] mbist_pattern(logic [7:0] addr, logic invert, logic checkerboard);
    logic [127:0] pattern;
    for (int i = 0; i < 128; i++) begin
      pattern[i] = invert ^ (checkerboard & (i[0] ^ addr[0]));
    end
    return pattern;
  endfunction

endpackage
