package trn_pkg;

  // configuration link opcodes
  localparam logic [3:0] OP_REG_WR  = 4'h1;
  localparam logic [3:0] OP_REG_RD  = 4'h2;
  localparam logic [3:0] OP_MEM_RD  = 4'h3;
  localparam logic [3:0] OP_TRAIN   = 4'h4;
  localparam logic [3:0] OP_RETRAIN = 4'h5;
  localparam logic [3:0] OP_RESTORE = 4'h6;
  localparam logic [3:0] OP_STATUS  = 4'h7;

  // response status
  localparam logic [3:0] ST_OK    = 4'h0;
  localparam logic [3:0] ST_BUSY  = 4'h1;
  localparam logic [3:0] ST_BAD   = 4'h2;
  localparam logic [3:0] ST_RESET = 4'h3;

  // memory select of a memory read
  localparam logic [3:0] MEM_TRAINED_RD = 4'h0;
  localparam logic [3:0] MEM_TRAINED_WR = 4'h1;
  localparam logic [3:0] MEM_REPAIR_MAP = 4'h2;
  localparam logic [3:0] MEM_FAIL_LOG   = 4'h3;
  localparam logic [3:0] MEM_PARTITION  = 4'h4;

  // register addresses
  localparam logic [15:0] REG_ID          = 16'h000;
  localparam logic [15:0] REG_STATUS      = 16'h001;
  localparam logic [15:0] REG_MAX_ACTIVE  = 16'h002;
  localparam logic [15:0] REG_DWELL       = 16'h003;
  localparam logic [15:0] REG_SETTLE      = 16'h004;
  localparam logic [15:0] REG_THRESHOLD   = 16'h005;
  localparam logic [15:0] REG_VREF_STEPS  = 16'h006;
  localparam logic [15:0] REG_VREF_START  = 16'h007;
  localparam logic [15:0] REG_VREF_INC    = 16'h008;
  localparam logic [15:0] REG_START_CODE  = 16'h009;
  localparam logic [15:0] REG_PAT_MODE    = 16'h00A;
  localparam logic [15:0] REG_PAT_SEED    = 16'h00B;
  localparam logic [15:0] REG_PAT_LATENCY = 16'h00C;
  localparam logic [15:0] REG_MIN_WIDTH   = 16'h00D;
  localparam logic [15:0] REG_FAIL_COUNT  = 16'h00E;

  localparam logic [63:0] ID_VALUE = 64'h54524E00_00000500;

  // partition commands
  localparam logic [3:0] CMD_CFG       = 4'h1;
  localparam logic [3:0] CMD_MEM_RD    = 4'h2;
  localparam logic [3:0] CMD_TRAIN     = 4'h3;
  localparam logic [3:0] CMD_LOAD_CODE = 4'h4;
  localparam logic [3:0] CMD_LOAD_VREF = 4'h5;
  localparam logic [3:0] CMD_LOAD_RPR  = 4'h6;
  localparam logic [3:0] CMD_APPLY     = 4'h7;
  localparam logic [3:0] CMD_MASK      = 4'h8;

  // partition result words
  localparam logic [3:0] RES_RESULT    = 4'h1;
  localparam logic [3:0] RES_SUMMARY   = 4'h2;
  localparam logic [3:0] RES_DONE      = 4'h3;
  localparam logic [3:0] RES_READ      = 4'h4;
  localparam logic [3:0] RES_READ_BUSY = 4'h5;

  // result kinds
  localparam logic [1:0] KIND_LEFT   = 2'd0;
  localparam logic [1:0] KIND_RIGHT  = 2'd1;
  localparam logic [1:0] KIND_CENTER = 2'd2;

  // fail log kinds
  localparam logic [3:0] LOG_NARROW       = 4'h1;
  localparam logic [3:0] LOG_REPAIRED     = 4'h2;
  localparam logic [3:0] LOG_UNREPAIRABLE = 4'h3;

  // pattern modes
  localparam logic [1:0] PAT_PRBS7  = 2'd0;
  localparam logic [1:0] PAT_PRBS15 = 2'd1;
  localparam logic [1:0] PAT_PRBS31 = 2'd2;

  // probe kinds of a training step
  localparam logic [2:0] PROBE_START  = 3'd0;
  localparam logic [2:0] PROBE_COARSE = 3'd1;
  localparam logic [2:0] PROBE_LEFT   = 3'd2;
  localparam logic [2:0] PROBE_RIGHT  = 3'd3;
  localparam logic [2:0] PROBE_CENTER = 3'd4;

endpackage
