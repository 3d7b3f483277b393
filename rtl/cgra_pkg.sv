package cgra_pkg;

  // cluster size
  localparam int N_CPE = 8;
  localparam int N_MPE = 4;
  localparam int N_PORT = 16;
  localparam int MPE_PORT = 12;
  localparam int N_CTX = 4;
  localparam int N_CLUSTER = 4;

  // scan chains
  localparam int CLUSTER_CHAINS = 6;
  localparam int TILE_CORE_CHAINS = 6;
  localparam int TILE_APB_CHAINS = 1;
  localparam int TILE_CHAINS = TILE_CORE_CHAINS + TILE_APB_CHAINS + N_CLUSTER * CLUSTER_CHAINS;

  // slot timing
  localparam int MIN_SLOT = 16;
  localparam int MAX_SLOT = 64;

  // memory PE modes
  localparam logic [2:0] MODE_IDLE = 3'd0;
  localparam logic [2:0] MODE_READ = 3'd1;
  localparam logic [2:0] MODE_WRITE = 3'd2;
  localparam logic [2:0] MODE_LOOKUP = 3'd3;
  localparam logic [2:0] MODE_RMW = 3'd4;

  // ALU opcodes
  localparam logic [3:0] OP_PASS = 4'd0;
  localparam logic [3:0] OP_ADD = 4'd1;
  localparam logic [3:0] OP_SUB = 4'd2;
  localparam logic [3:0] OP_ADDC = 4'd3;
  localparam logic [3:0] OP_AND = 4'd4;
  localparam logic [3:0] OP_OR = 4'd5;
  localparam logic [3:0] OP_XOR = 4'd6;
  localparam logic [3:0] OP_ANDN = 4'd7;
  localparam logic [3:0] OP_SHL = 4'd8;
  localparam logic [3:0] OP_SHR = 4'd9;
  localparam logic [3:0] OP_EQ = 4'd10;
  localparam logic [3:0] OP_LTU = 4'd11;
  localparam logic [3:0] OP_SEL = 4'd12;
  localparam logic [3:0] OP_MINU = 4'd13;
  localparam logic [3:0] OP_PASSB = 4'd14;
  localparam logic [3:0] OP_SWAP = 4'd15;

  // operand B sources
  localparam logic [2:0] BSEL_R0 = 3'd0;
  localparam logic [2:0] BSEL_R1 = 3'd1;
  localparam logic [2:0] BSEL_IMM = 3'd2;
  localparam logic [2:0] BSEL_STEP = 3'd3;
  localparam logic [2:0] BSEL_RING = 3'd4;
  localparam logic [2:0] BSEL_DESC_LO = 3'd5;
  localparam logic [2:0] BSEL_DESC_HI = 3'd6;
  localparam logic [2:0] BSEL_ZERO = 3'd7;

  // cluster configuration words
  localparam int CPE_CONTROL_BITS = 21;
  localparam int MPE_CONTROL_BITS = 25;
  localparam int SLOT_CONTROL_BITS = 10;
  localparam int SWITCH_STAGES = 7;
  localparam int SWITCH_BITS = 56;
  localparam logic [11:0] CLUSTER_STATUS_ADDR = 12'h100;

  // cluster header path
  localparam int CLUSTER_BEATS = 4;
  localparam int CLUSTER_AREA_BITS = 5;
  // Earliest slot start, in cycles after a header's beat 0 is captured in the
  // inbox, and earliest offer of a finished packet, in cycles after its
  // outbox entry takes it: at line rate every packet then has the same
  // latency (specification, Inbox and outbox)
  localparam int HEADER_AGE = 24;
  localparam int RELEASE_AGE = 20;

  // APB map
  localparam logic [31:0] TILE_ID = 32'h4347_5241;

  // tile streams
  localparam int BEAT_BITS = 256;
  localparam int USER_BITS = 8;
  localparam int DESC_BITS = 32;
  localparam int META_BITS = 32;

  // flow table
  localparam int FT_INDEX_BITS = 11;
  localparam int FT_ENTRY_BITS = 39;
  localparam int FT_TAG_BITS = 16;
  localparam int FT_HIGH_BITS = FT_ENTRY_BITS - 32;

  // header buffer and dispatch
  localparam int PACKET_BITS = 7;
  localparam int HB_ROW_BITS = 8;
  localparam int MAX_WAITING = 16;
  localparam int CLUSTER_CREDITS = 2;

  // egress buffer
  localparam int EGRESS_DEPTH = 8;

endpackage
