package mgc_pkg;

  // block sizes
  localparam int SLOTS = 32;
  localparam int KEYS = 16;
  localparam int CHANNELS = 4;
  localparam int BANKS = 8;
  localparam int LINES = 64;
  localparam int CREDITS = 6;
  localparam int WQ_DEPTH_DEFAULT = 3;

  localparam int SLOT_BITS = 5;
  localparam int KEY_BITS = 4;
  localparam int GEN_BITS = 2;
  localparam int TAG_BITS = GEN_BITS + SLOT_BITS + KEY_BITS;
  localparam int DESC_BITS = 85;
  localparam int ROW_BITS = 8;

  // key status in the entry files and the key table
  localparam logic [2:0] ST_NONE = 3'd0;
  localparam logic [2:0] ST_HIT = 3'd1;
  localparam logic [2:0] ST_MISS = 3'd2;
  localparam logic [2:0] ST_ERROR = 3'd3;
  localparam logic [2:0] ST_REDIRECT = 3'd4;
  localparam logic [2:0] ST_TIMEOUT = 3'd5;

  // response channel status
  localparam logic [1:0] RSP_HIT = 2'd0;
  localparam logic [1:0] RSP_MISS = 2'd1;
  localparam logic [1:0] RSP_ERROR = 2'd2;

  // entry file word
  localparam int ENTRY_STATUS_LSB = 0;
  localparam int ENTRY_VALID_BIT = 3;
  localparam int ENTRY_BASE_LSB = 4;
  localparam int ENTRY_COUNT_LSB = 11;
  localparam int ENTRY_LENGTH_LSB = 18;

  function automatic logic [63:0] entry_pack(input logic [2:0] status, input logic [6:0] line_base,
                                             input logic [6:0] line_count, input logic [15:0] length);
    logic [63:0] word;
    word = '0;
    word[ENTRY_STATUS_LSB +: 3] = status;
    word[ENTRY_VALID_BIT] = 1'b1;
    word[ENTRY_BASE_LSB +: 7] = line_base;
    word[ENTRY_COUNT_LSB +: 7] = line_count;
    word[ENTRY_LENGTH_LSB +: 16] = length;
    return word;
  endfunction

  // entry file and address of key k of slot s
  function automatic logic [1:0] entry_file(input logic [4:0] slot, input logic [3:0] key);
    return 2'(key + 4'(slot));
  endfunction

  function automatic logic [6:0] entry_addr(input logic [4:0] slot, input logic [3:0] key);
    return {slot, key[3:2]};
  endfunction

endpackage
