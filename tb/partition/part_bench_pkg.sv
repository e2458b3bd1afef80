package part_bench_pkg;

  localparam int PCS = 8;
  localparam int PC_LANES = 40;
  localparam int LANES = 320;
  localparam int QUADS = 10;
  localparam int GROUPS = 5;
  localparam int BYTES = 32;
  localparam int MAX_STEPS = 25;

  // command opcodes
  localparam logic [3:0] CMD_CFG = 4'h1;
  localparam logic [3:0] CMD_MEM_RD = 4'h2;
  localparam logic [3:0] CMD_TRAIN = 4'h3;
  localparam logic [3:0] CMD_LOAD_CODE = 4'h4;
  localparam logic [3:0] CMD_LOAD_VREF = 4'h5;
  localparam logic [3:0] CMD_LOAD_RPR = 4'h6;
  localparam logic [3:0] CMD_APPLY = 4'h7;
  localparam logic [3:0] CMD_MASK = 4'h8;

  // result word types
  localparam logic [3:0] RES_RESULT = 4'h1;
  localparam logic [3:0] RES_SUMMARY = 4'h2;
  localparam logic [3:0] RES_DONE = 4'h3;
  localparam logic [3:0] RES_READ = 4'h4;
  localparam logic [3:0] RES_READ_BUSY = 4'h5;

  // registers
  localparam logic [11:0] REG_DWELL = 12'h003;
  localparam logic [11:0] REG_SETTLE = 12'h004;
  localparam logic [11:0] REG_THRESHOLD = 12'h005;
  localparam logic [11:0] REG_VREF_STEPS = 12'h006;
  localparam logic [11:0] REG_VREF_START = 12'h007;
  localparam logic [11:0] REG_VREF_INC = 12'h008;
  localparam logic [11:0] REG_START_CODE = 12'h009;
  localparam logic [11:0] REG_PAT_MODE = 12'h00A;
  localparam logic [11:0] REG_PAT_SEED = 12'h00B;
  localparam logic [11:0] REG_PAT_LATENCY = 12'h00C;
  localparam logic [11:0] REG_MIN_WIDTH = 12'h00D;

  // memory banks of MEM_RD
  localparam int BANK_RESULT_LAST = 8;
  localparam int BANK_RESULT_BEST = 9;

  typedef struct {
    int dwell;
    int settle;
    int threshold;
    int vref_steps;
    int vref_start;
    int vref_inc;
    int start_code;
    int pat_mode;
    int pat_seed;
    int pat_latency;
    int min_width;
  } settings_t;

  function automatic settings_t reset_settings();
    settings_t s;
    s.dwell = 32;
    s.settle = 24;
    s.threshold = 0;
    s.vref_steps = 25;
    s.vref_start = 0;
    s.vref_inc = 2;
    s.start_code = 64;
    s.pat_mode = 2;
    s.pat_seed = 32'h7fff_ffff;
    s.pat_latency = 8;
    s.min_width = 12;
    return s;
  endfunction

  function automatic int step_vref(settings_t s, int step);
    return (s.vref_start + step * s.vref_inc) % 64;
  endfunction

  typedef enum int {
    MODE_PLAIN,
    MODE_RESET,
    MODE_LOADS,
    MODE_BUSY,
    MODE_MASKS
  } test_mode_t;

  // command words
  function automatic logic [63:0] cfg_word(logic [11:0] address, logic [31:0] value);
    return {CMD_CFG, 16'd0, address, value};
  endfunction

  function automatic logic [63:0] mem_rd_word(int bank, int address);
    logic [63:0] word;
    word = '0;
    word[63:60] = CMD_MEM_RD;
    word[39:36] = 4'(bank);
    word[7:0] = 8'(address);
    return word;
  endfunction

  function automatic logic [63:0] train_word(int pc, logic [1:0] directions, logic from_trained);
    logic [63:0] word;
    word = '0;
    word[63:60] = CMD_TRAIN;
    word[42:40] = 3'(pc);
    word[34] = from_trained;
    word[33:32] = directions;
    return word;
  endfunction

  function automatic logic [63:0] mask_word(int pc, logic [39:0] narrow);
    logic [63:0] word;
    word = '0;
    word[63:60] = CMD_MASK;
    word[42:40] = 3'(pc);
    word[39:0] = narrow;
    return word;
  endfunction

  function automatic logic [63:0] load_code_word(int pc, logic direction, int quad, logic [31:0] fields);
    logic [63:0] word;
    word = '0;
    word[63:60] = CMD_LOAD_CODE;
    word[42:40] = 3'(pc);
    word[39] = direction;
    word[38:35] = 4'(quad);
    word[31:0] = fields;
    return word;
  endfunction

  function automatic logic [63:0] load_vref_word(int pc, logic direction, logic [5:0] code);
    logic [63:0] word;
    word = '0;
    word[63:60] = CMD_LOAD_VREF;
    word[42:40] = 3'(pc);
    word[39] = direction;
    word[5:0] = code;
    return word;
  endfunction

  function automatic logic [63:0] load_rpr_word(int pc, int byte_index, logic enable, logic [3:0] lane);
    logic [63:0] word;
    word = '0;
    word[63:60] = CMD_LOAD_RPR;
    word[42:40] = 3'(pc);
    word[37:36] = 2'(byte_index);
    word[4] = enable;
    word[3:0] = lane;
    return word;
  endfunction

  function automatic logic [63:0] apply_word(int pc, logic direction, logic [2:0] choice);
    logic [63:0] word;
    word = '0;
    word[63:60] = CMD_APPLY;
    word[42:40] = 3'(pc);
    word[39] = direction;
    word[2:0] = choice;
    return word;
  endfunction

  // position of a word in a direction's result stream
  function automatic int stream_kind(int position);
    return (position % 6) / 2;
  endfunction

  function automatic int stream_quad(int position);
    return 2 * (position / 6) + position % 2;
  endfunction

  localparam int STREAM_RESULTS = 30;

  // failures of every bench part
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0t: %s", $time, message);
  endfunction

endpackage
