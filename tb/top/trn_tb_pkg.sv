package trn_tb_pkg;

  localparam int PCS = 32;
  localparam int LANES = 1280;
  localparam int BYTES = 128;
  localparam int PC_LANES = 40;
  localparam int MAX_STEPS = 25;

  // Loop bounds live in variables because Verilator unrolls loops with constant bounds, and
  // the bench's nested loops then take minutes to compile.
  int pc_count = PCS;
  int pc_lanes = PC_LANES;
  int lane_total = LANES;
  int byte_total = BYTES;
  int step_total = MAX_STEPS;
  int four = 4;
  int ten = 10;
  int two = 2;
  int pattern_lines = 64;
  int config_registers = 12;
  int summary_words = 16;

  // request opcodes
  localparam logic [3:0] OP_REG_WR = 4'h1;
  localparam logic [3:0] OP_REG_RD = 4'h2;
  localparam logic [3:0] OP_MEM_RD = 4'h3;
  localparam logic [3:0] OP_TRAIN = 4'h4;
  localparam logic [3:0] OP_RETRAIN = 4'h5;
  localparam logic [3:0] OP_RESTORE = 4'h6;
  localparam logic [3:0] OP_STATUS = 4'h7;

  // response status
  localparam logic [3:0] ST_OK = 4'h0;
  localparam logic [3:0] ST_BUSY = 4'h1;
  localparam logic [3:0] ST_BAD = 4'h2;
  localparam logic [3:0] ST_RESET = 4'h3;

  // registers
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_STATUS = 16'h001;
  localparam logic [15:0] REG_MAX_ACTIVE = 16'h002;
  localparam logic [15:0] REG_DWELL = 16'h003;
  localparam logic [15:0] REG_SETTLE = 16'h004;
  localparam logic [15:0] REG_THRESHOLD = 16'h005;
  localparam logic [15:0] REG_VREF_STEPS = 16'h006;
  localparam logic [15:0] REG_VREF_START = 16'h007;
  localparam logic [15:0] REG_VREF_INC = 16'h008;
  localparam logic [15:0] REG_START_CODE = 16'h009;
  localparam logic [15:0] REG_PAT_MODE = 16'h00A;
  localparam logic [15:0] REG_PAT_SEED = 16'h00B;
  localparam logic [15:0] REG_PAT_LATENCY = 16'h00C;
  localparam logic [15:0] REG_MIN_WIDTH = 16'h00D;
  localparam logic [15:0] REG_FAIL_COUNT = 16'h00E;

  localparam logic [63:0] ID_VALUE = 64'h54524E00_00000500;

  // memory selects
  localparam logic [3:0] MEM_TRAINED_RD = 4'h0;
  localparam logic [3:0] MEM_TRAINED_WR = 4'h1;
  localparam logic [3:0] MEM_REPAIR_MAP = 4'h2;
  localparam logic [3:0] MEM_FAIL_LOG = 4'h3;
  localparam logic [3:0] MEM_PARTITION = 4'h4;

  // register file: reset value, lowest, highest (addresses 0x002 to 0x00D)
  typedef struct {
    logic [63:0] reset;
    logic [63:0] lowest;
    logic [63:0] highest;
  } reg_range_t;

  function automatic reg_range_t reg_range(logic [15:0] address);
    case (address)
      REG_MAX_ACTIVE:  return '{64'd32, 64'd1, 64'd32};
      REG_DWELL:       return '{64'd32, 64'd32, 64'd65535};
      REG_SETTLE:      return '{64'd24, 64'd24, 64'd65535};
      REG_THRESHOLD:   return '{64'd0, 64'd0, 64'd254};
      REG_VREF_STEPS:  return '{64'd25, 64'd1, 64'd25};
      REG_VREF_START:  return '{64'd0, 64'd0, 64'd63};
      REG_VREF_INC:    return '{64'd2, 64'd0, 64'd63};
      REG_START_CODE:  return '{64'd64, 64'd0, 64'd127};
      REG_PAT_MODE:    return '{64'd2, 64'd0, 64'd2};
      REG_PAT_SEED:    return '{64'h7FFF_FFFF, 64'd1, 64'h7FFF_FFFF};
      REG_PAT_LATENCY: return '{64'd8, 64'd2, 64'd255};
      REG_MIN_WIDTH:   return '{64'd12, 64'd1, 64'd128};
      default:         return '{64'd0, 64'd0, 64'd0};
    endcase
  endfunction

  // failures and the end of a run
  int unsigned failures = 0;
  int unsigned fail_limit = 200;

  function automatic void fail(string what);
    failures++;
    if (failures <= fail_limit)
      $display("BENCH FAIL %t: %s", $realtime, what);
  endfunction

  function automatic void note(string what);
    $display("BENCH NOTE %t: %s", $realtime, what);
  endfunction

  // random numbers: xorshift, so that every simulator draws the same stimulus
  int unsigned rng_state = 32'h1234_5679;

  function automatic void seed_random(int unsigned seed);
    rng_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic int unsigned random32();
    int unsigned x;
    x = rng_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng_state = x;
    return x;
  endfunction

  function automatic int unsigned random_below(int unsigned bound);
    return (bound == 0) ? 0 : random32() % bound;
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // packets
  function automatic logic [63:0] request_header(logic [3:0] opcode, logic [7:0] tag,
                                                 logic [15:0] address);
    return {opcode, tag, 36'd0, address};
  endfunction

  function automatic logic [63:0] memory_header(logic [7:0] tag, logic [3:0] select,
                                                logic [1:0] partition, logic [3:0] bank,
                                                logic [7:0] address);
    return {OP_MEM_RD, tag, select, 6'd0, partition, bank, 20'd0, 8'd0, address};
  endfunction

  // loopback pattern
  function automatic logic [30:0] prbs_seed(logic [1:0] mode, logic [30:0] seed);
    case (mode)
      2'd0: return seed & 31'h7F;
      2'd1: return seed & 31'h7FFF;
      default: return seed;
    endcase
  endfunction

  // Forty bits a call, returned below the next state. With v[j] = x[39 - j] and the state
  // above bit 39, the recurrence x[n] = x[n - a] ^ x[n - b] fills b new bits of v per step.
  function automatic logic [70:0] prbs_cycle(logic [1:0] mode, logic [30:0] state);
    logic [70:0] v;
    logic [70:0] mask;
    logic [39:0] bits;
    int a;
    int b;
    int known;
    case (mode)
      2'd0: begin a = 7; b = 6; end
      2'd1: begin a = 15; b = 14; end
      default: begin a = 31; b = 28; end
    endcase
    v = {state, 40'd0};
    known = 40;
    while (known > 0) begin
      int low;
      low = (known > b) ? known - b : 0;
      mask = ((71'd1 << known) - 71'd1) ^ ((71'd1 << low) - 71'd1);
      v |= ((v >> a) ^ (v >> b)) & mask;
      known = low;
    end
    for (int k = 0; k < 40; k++)
      bits[k] = v[39 - k];
    return {prbs_seed(mode, v[30:0]), bits};
  endfunction

endpackage
