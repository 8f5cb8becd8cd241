package ecr_pkg;

  // stripe geometry
  localparam int DATA_SHARDS = 12;
  localparam int PARITY_SHARDS = 4;
  localparam int SHARDS = 16;
  localparam int MAX_ERASURES = 4;
  localparam int SEGMENT_WORDS = 8;
  localparam int WORD_BITS = 256;

  // block sizes
  localparam int ENGINES = 4;
  localparam int SLOTS = 256;
  localparam int MATRIX_ENTRIES = 256;
  localparam int COEF_BITS = 384;

  // port formats
  localparam int TAG_BITS = 32;
  localparam int OWNER_BITS = 15;
  localparam int JOB_META_BITS = 36;
  localparam int RECORD_BITS = 64;

  // tag fields
  localparam int TAG_SLOT_LSB = 0;
  localparam int TAG_GEN_LSB = 8;
  localparam int TAG_SHARD_LSB = 10;
  localparam int TAG_SEGMENT_LSB = 14;
  localparam int TAG_KIND_LSB = 18;
  localparam int TAG_ENGINE_LSB = 20;
  localparam int TAG_SET_BIT = 22;
  localparam int TAG_POS_LSB = 23;
  localparam int TAG_ATTEMPT_BIT = 27;

  localparam logic [1:0] KIND_ORIGINAL = 2'd0;
  localparam logic [1:0] KIND_SURVIVOR = 2'd1;

  // engine job operations
  localparam logic [1:0] OP_DECODE = 2'd0;
  localparam logic [1:0] OP_CLAIM = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] OP_COEF = 2'd3;

  // completion record status
  localparam logic [2:0] REC_OK = 3'd0;
  localparam logic [2:0] REC_TOO_MANY_ERASURES = 3'd1;
  localparam logic [2:0] REC_SURVIVOR_DEADLINE = 3'd2;
  localparam logic [2:0] REC_ABANDONED = 3'd3;
  localparam logic [2:0] REC_MALFORMED = 3'd4;

  // GF(2^8) field polynomial x^8 + x^4 + x^3 + x^2 + 1
  localparam logic [8:0] GF_POLY = 9'h11D;

  // CRC-32C, reflected
  localparam logic [31:0] CRC32C_POLY_REFLECTED = 32'h82F63B78;

  // TAP
  localparam logic [31:0] IDCODE = 32'h1EC7_0001;

endpackage
