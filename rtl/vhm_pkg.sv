// Shared sizes, word formats and hash functions
package vhm_pkg;

  // Lane count, fixed here because hardened blocks take no parameter override
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int LANE_ID_W = 3;

  // Scan chains of one partition: chains 0 to 2 on clk, chain 3 on ring_clk
  localparam int SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = SCAN_CHAINS * (2 + BANKS);

  // Block key and offset
  localparam int BLOCK_W = 12;
  localparam int KEY_W = 3 * BLOCK_W;
  localparam int OFFSET_W = 6;

  // Update word, lane to bank
  localparam int UPD_W = 2 + 1 + KEY_W + OFFSET_W;
  localparam int BANK_IN_W = LANE_ID_W + UPD_W;

  typedef enum logic [1:0] {
    KIND_UPDATE = 2'd0,
    KIND_FRAME  = 2'd1,
    KIND_FLUSH  = 2'd2
  } kind_e;

  typedef struct packed {
    logic [1:0]          kind;
    logic                sign;
    logic [KEY_W-1:0]    key;
    logic [OFFSET_W-1:0] offset;
  } update_t;

  // Credits
  localparam int LANE_QUEUE_DEPTH = 4;
  localparam int BANK_FIFO_DEPTH = 8;
  localparam int EVICT_BEATS = 5;

  // Bank geometry
  localparam int BUCKETS = 32;
  localparam int WAYS = 4;
  localparam int POOL_BLOCKS = 64;
  localparam int BUCKET_W = 5;
  localparam int POOL_W = 6;
  localparam int AGE_W = 3;
  localparam int STAMP_W = 9;
  localparam int ENTRY_W = KEY_W + POOL_W + 1 + AGE_W;

  // Eviction reasons in the packet header
  localparam logic [1:0] REASON_ALLOCATE = 2'd0;
  localparam logic [1:0] REASON_IDLE     = 2'd1;
  localparam logic [1:0] REASON_FLUSH    = 2'd2;

  // Ring node numbers
  localparam logic [7:0] NODE_TOP  = 8'd0;
  localparam logic [7:0] NODE_RAY  = 8'd1;
  localparam logic [7:0] NODE_BANK = 8'd2;

  // Bucket 0: every key bit folded once into five bits
  function automatic logic [BUCKET_W-1:0] hash0(input logic [KEY_W-1:0] key);
    logic [39:0] padded;
    padded = {4'b0, key};
    return padded[4:0] ^ padded[9:5] ^ padded[14:10] ^ padded[19:15]
         ^ padded[24:20] ^ padded[29:25] ^ padded[34:30] ^ padded[39:35];
  endfunction

  // Bucket 1: bucket 0 moved by an odd, key-dependent distance, so it never equals bucket 0
  function automatic logic [BUCKET_W-1:0] hash1(input logic [KEY_W-1:0] key);
    logic [KEY_W-1:0] turned;
    logic [3:0] fold;
    turned = {key[17:0], key[35:18]};
    fold = turned[3:0] ^ turned[7:4] ^ turned[11:8] ^ turned[15:12] ^ turned[19:16]
         ^ turned[23:20] ^ turned[27:24] ^ turned[31:28] ^ turned[35:32];
    return hash0(key) ^ {fold, 1'b1};
  endfunction

endpackage
