module part_bench
  import part_bench_pkg::*;
#(
  parameter int LANES_PER_CHECKER = 1
) (
  output logic          core_clk,
  output logic          core_srst_n,
  output logic          cmd_valid,
  output logic [63:0]   cmd_data,
  input  logic          cmd_ready,
  input  logic          res_valid,
  input  logic [63:0]   res_data,
  output logic          res_ready,
  output logic          scan_en,
  output logic [15:0]   scan_in,
  input  logic [15:0]   scan_out,
  output logic [1279:0] phy_rx_data,
  output logic [7:0]    phy_rx_valid,
  input  logic [2239:0] phy_dly_code,
  input  logic [7:0]    phy_dly_load,
  input  logic [7:0]    phy_dly_target,
  input  logic [47:0]   phy_vref_code,
  input  logic [7:0]    phy_vref_load,
  input  logic [7:0]    phy_vref_target,
  input  logic [7:0]    phy_pat_start,
  input  logic [7:0]    phy_pat_dir,
  input  logic [1:0]    phy_pat_mode,
  input  logic [30:0]   phy_pat_seed,
  input  logic [127:0]  phy_rpr_lane,
  input  logic [31:0]   phy_rpr_en,
  input  logic [7:0]    phy_rpr_load
);

  timeunit 1ns;
  timeprecision 1ps;

  // bench parts
  part_cmd_driver u_cmd (
    .clk       (core_clk),
    .cmd_valid (cmd_valid),
    .cmd_data  (cmd_data),
    .cmd_ready (cmd_ready)
  );

  part_res_monitor u_res (
    .clk       (core_clk),
    .srst_n    (core_srst_n),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready)
  );

  part_phy #(
    .LANES_PER_CHECKER (LANES_PER_CHECKER)
  ) u_phy (
    .clk             (core_clk),
    .srst_n          (core_srst_n),
    .phy_rx_data     (phy_rx_data),
    .phy_rx_valid    (phy_rx_valid),
    .phy_dly_code    (phy_dly_code),
    .phy_dly_load    (phy_dly_load),
    .phy_dly_target  (phy_dly_target),
    .phy_vref_code   (phy_vref_code),
    .phy_vref_load   (phy_vref_load),
    .phy_vref_target (phy_vref_target),
    .phy_pat_start   (phy_pat_start),
    .phy_pat_dir     (phy_pat_dir),
    .phy_pat_mode    (phy_pat_mode),
    .phy_pat_seed    (phy_pat_seed),
    .phy_rpr_lane    (phy_rpr_lane),
    .phy_rpr_en      (phy_rpr_en),
    .phy_rpr_load    (phy_rpr_load)
  );

  part_checks u_checks (
    .clk             (core_clk),
    .srst_n          (core_srst_n),
    .cmd_ready       (cmd_ready),
    .res_valid       (res_valid),
    .phy_dly_code    (phy_dly_code),
    .phy_dly_load    (phy_dly_load),
    .phy_dly_target  (phy_dly_target),
    .phy_vref_code   (phy_vref_code),
    .phy_vref_load   (phy_vref_load),
    .phy_vref_target (phy_vref_target),
    .phy_pat_start   (phy_pat_start),
    .phy_pat_dir     (phy_pat_dir),
    .phy_pat_mode    (phy_pat_mode),
    .phy_pat_seed    (phy_pat_seed),
    .phy_rpr_lane    (phy_rpr_lane),
    .phy_rpr_en      (phy_rpr_en),
    .phy_rpr_load    (phy_rpr_load)
  );

  // clock, reset and watchdog
  real    period_ns;
  longint cycle;
  longint cycle_limit;

  initial begin
    period_ns = 0.6896;
    void'($value$plusargs("period_ns=%f", period_ns));
    cycle = 0;
    cycle_limit = 150000;
    core_clk = 1'b0;
    core_srst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle == cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      finish();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic reset_partition(int length);
    @(posedge core_clk);
    core_srst_n <= 1'b0;
    repeat (length) @(posedge core_clk);
    core_srst_n <= 1'b1;
    @(negedge core_clk);
  endtask

  task automatic finish();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // case files
  localparam int MAX_EYES = 32 * 2 * MAX_STEPS * PC_LANES;

  logic [63:0]  config_lines [20];
  logic [139:0] request_lines [256];
  logic [63:0]  grant_lines [1024];
  logic [47:0]  eye_lines [MAX_EYES];
  logic [23:0]  best_lines [2560];
  logic [23:0]  last_lines [2560];
  logic [63:0]  summary_lines [64];
  logic [63:0]  counter_lines [4 * 32 * MAX_STEPS * QUADS];
  logic [63:0]  stream_lines [16384];

  string     case_path;
  settings_t settings;
  int        case_pcs;
  int        partition;
  logic [7:0] valid_low;
  int        checkpoints;

  // runs of this partition: local PC, directions, start, mask, stream offset, phase
  int          run_pc [$];
  logic [1:0]  run_directions [$];
  logic        run_trained [$];
  logic        run_masked [$];
  logic [39:0] run_mask [$];
  int         run_offset [$];
  int         run_in_phase [$];
  int         phases;

  function automatic int top_pc(int pc);
    return 8 * partition + pc;
  endfunction

  function automatic int directions_of(logic [1:0] directions);
    return int'(directions[0]) + int'(directions[1]);
  endfunction

  function automatic bit load_case(string name, int part);
    int requests;
    int grants;
    int offset;
    int phase;
    int phase_end;
    int phase_grants [$];
    bit exact;

    case_path = {"tests/cases/", name, "/"};
    partition = part;
    foreach (config_lines[i])
      config_lines[i] = 'x;
    $readmemh({case_path, "config.hex"}, config_lines);
    if ($isunknown(config_lines[19])) begin
      fail($sformatf("case %s: config.hex missing or short", name));
      return 0;
    end
    settings.dwell = int'(config_lines[0]);
    settings.settle = int'(config_lines[1]);
    settings.threshold = int'(config_lines[2]);
    settings.vref_steps = int'(config_lines[3]);
    settings.vref_start = int'(config_lines[4]);
    settings.vref_inc = int'(config_lines[5]);
    settings.start_code = int'(config_lines[6]);
    settings.pat_mode = int'(config_lines[7]);
    settings.pat_seed = int'(config_lines[8]);
    settings.pat_latency = int'(config_lines[9]);
    settings.min_width = int'(config_lines[10]);
    case_pcs = int'(config_lines[12]);
    valid_low = config_lines[13][8 * part +: 8];
    requests = int'(config_lines[14]);
    grants = int'(config_lines[15]);
    checkpoints = int'(config_lines[18]);
    if (8 * part + 8 > case_pcs || settings.vref_steps > MAX_STEPS) begin
      fail($sformatf("case %s has no partition %0d", name, part));
      return 0;
    end

    foreach (request_lines[i])
      request_lines[i] = 'x;
    foreach (grant_lines[i])
      grant_lines[i] = 'x;
    foreach (eye_lines[i])
      eye_lines[i] = 'x;
    foreach (best_lines[i]) begin
      best_lines[i] = 'x;
      last_lines[i] = 'x;
    end
    foreach (summary_lines[i])
      summary_lines[i] = 'x;
    foreach (counter_lines[i])
      counter_lines[i] = 'x;
    foreach (stream_lines[i])
      stream_lines[i] = 'x;
    $readmemh({case_path, "requests.hex"}, request_lines);
    $readmemh({case_path, "grants.hex"}, grant_lines);
    $readmemh({case_path, "eyes.hex"}, eye_lines);
    $readmemh({case_path, "best.hex"}, best_lines);
    $readmemh({case_path, "last.hex"}, last_lines);
    $readmemh({case_path, "summary.hex"}, summary_lines);
    $readmemh({case_path, "counters.hex"}, counter_lines);
    $readmemh({case_path, "stream.hex"}, stream_lines);

    // grants between checkpoints, where the requests tell them exactly
    exact = 1;
    phase_grants.push_back(0);
    for (int r = 0; r < requests; r++) begin
      logic [3:0] action;
      logic [3:0] opcode;
      action = request_lines[r][139:136];
      opcode = request_lines[r][127:124];
      if (action == 4'd2) begin
        if (r != requests - 1)
          phase_grants.push_back(0);
      end else if (action == 4'd1)
        exact = 0;
      else if (opcode == 4'h4 || opcode == 4'h5) begin
        if (request_lines[r][135:132] != 4'd0)
          exact = 0;
        phase_grants[$] += (opcode == 4'h4) ? case_pcs : $countones(request_lines[r][31:0]);
      end
    end
    if (phase_grants.sum() != grants || phase_grants.size() != checkpoints)
      exact = 0;
    if (!exact) begin
      phase_grants.delete();
      phase_grants.push_back(grants);
    end
    phases = phase_grants.size();

    run_pc.delete();
    run_directions.delete();
    run_trained.delete();
    run_masked.delete();
    run_mask.delete();
    run_offset.delete();
    run_in_phase.delete();
    offset = 0;
    phase = 0;
    phase_end = phase_grants[0];
    for (int g = 0; g < grants; g++) begin
      logic [63:0] line;
      line = grant_lines[g];
      while (phase < phases - 1 && g >= phase_end) begin
        phase++;
        phase_end += phase_grants[phase];
      end
      if (line[4:0] / 8 == part) begin
        run_pc.push_back(line[4:0] % 8);
        run_directions.push_back(line[9:8]);
        run_trained.push_back(line[12]);
        run_masked.push_back(line[13]);
        run_mask.push_back(line[55:16]);
        run_offset.push_back(offset);
        run_in_phase.push_back(phase);
      end
      offset += 31 * directions_of(line[9:8]) + 1;
    end
    if ($isunknown(request_lines[requests - 1]) || $isunknown(grant_lines[grants - 1])
        || $isunknown(eye_lines[case_pcs * 2 * settings.vref_steps * PC_LANES - 1])
        || $isunknown(best_lines[case_pcs * 2 * PC_LANES - 1]) || $isunknown(last_lines[case_pcs * 2 * PC_LANES - 1])
        || $isunknown(summary_lines[case_pcs * 2 - 1])
        || $isunknown(counter_lines[checkpoints * case_pcs * settings.vref_steps * QUADS - 1])
        || $isunknown(stream_lines[offset - 1])) begin
      fail($sformatf("case %s: a file is missing or short", name));
      return 0;
    end

    u_phy.set_case(settings, valid_low);
    for (int i = 0; i < PCS * 2 * settings.vref_steps * PC_LANES; i++) begin
      int c;
      int d;
      int v;
      int l;
      l = i % PC_LANES;
      v = (i / PC_LANES) % settings.vref_steps;
      d = (i / (PC_LANES * settings.vref_steps)) % 2;
      c = i / (PC_LANES * settings.vref_steps * 2);
      u_phy.set_eye(c, d, v, l, eye_lines[((top_pc(c) * 2 + d) * settings.vref_steps + v) * PC_LANES + l]);
    end
    u_phy.check_pattern({case_path, "pattern.hex"}, settings);
    $display("case %s partition %0d: %0d runs in %0d phases, %0d steps, dwell %0d, min width %0d", name, part,
             run_pc.size(), phases, settings.vref_steps, settings.dwell, settings.min_width);
    return 1;
  endfunction

  function automatic logic [63:0] expected_counter(int block, int pc, int word);
    if (word >= settings.vref_steps * QUADS)
      return '0;
    return counter_lines[((block * case_pcs + top_pc(pc)) * settings.vref_steps + word / QUADS) * QUADS + word % QUADS];
  endfunction

  function automatic logic [7:0] best_field(int pc, int direction, int lane, int kind);
    return best_lines[(top_pc(pc) * 2 + direction) * PC_LANES + lane][8 * kind +: 8];
  endfunction

  function automatic logic [7:0] last_field(int pc, int direction, int lane, int kind);
    return last_lines[(top_pc(pc) * 2 + direction) * PC_LANES + lane][8 * kind +: 8];
  endfunction

  // configuration
  task automatic configure(settings_t s);
    u_cmd.push(cfg_word(REG_DWELL, s.dwell));
    u_cmd.push(cfg_word(REG_SETTLE, s.settle));
    u_cmd.push(cfg_word(REG_THRESHOLD, s.threshold));
    u_cmd.push(cfg_word(REG_VREF_STEPS, s.vref_steps));
    u_cmd.push(cfg_word(REG_VREF_START, s.vref_start));
    u_cmd.push(cfg_word(REG_VREF_INC, s.vref_inc));
    u_cmd.push(cfg_word(REG_START_CODE, s.start_code));
    u_cmd.push(cfg_word(REG_PAT_MODE, s.pat_mode));
    u_cmd.push(cfg_word(REG_PAT_SEED, s.pat_seed));
    u_cmd.push(cfg_word(REG_PAT_LATENCY, s.pat_latency));
    u_cmd.push(cfg_word(REG_MIN_WIDTH, s.min_width));
    wait_sent();
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while (!u_cmd.idle() && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!u_cmd.idle())
      fail("cmd_ready never let the commands out");
  endtask

  // MEM_RD answers, in order
  task automatic collect_reads(int count, output logic [64:0] answers [$]);
    int waited;
    waited = 0;
    answers.delete();
    while (u_res.reads.size() < count && waited < 40000) begin
      @(negedge core_clk);
      waited++;
    end
    if (u_res.reads.size() < count)
      fail($sformatf("%0d of %0d MEM_RD answers arrived", u_res.reads.size(), count));
    while (u_res.reads.size() > 0 && answers.size() < count)
      answers.push_back(u_res.reads.pop_front());
  endtask

  // read probes while PCs train
  int probe_bank [$];
  bit probe_busy [$];

  function automatic void check_probe_answers();
    while (u_res.reads.size() > 0 && probe_bank.size() > 0) begin
      logic [64:0] answer;
      int bank;
      bit busy;
      answer = u_res.reads.pop_front();
      bank = probe_bank.pop_front();
      busy = probe_busy.pop_front();
      if (answer[64] != busy)
        fail($sformatf("MEM_RD of bank %0d answered %s, expected %s", bank, answer[64] ? "READ_BUSY" : "READ",
                       busy ? "READ_BUSY" : "READ"));
    end
  endfunction

  // one run of a PC, checked when its DONE has arrived
  int start_dly [PCS];
  int start_vref [PCS];
  int start_rpr [PCS];
  int start_pattern [PCS];

  // A zero MASK that would be the PC's first since the reset is left out when masks_from_reset
  // is set, so that the run ranks against the cleared mask.
  bit masks_from_reset = 0;
  bit mask_since_reset [PCS];
  int masks_left_out = 0;

  task automatic start_run(int run);
    int c;
    c = run_pc[run];
    start_dly[c] = u_phy.dly_loads[c];
    start_vref[c] = u_phy.vref_loads[c];
    start_rpr[c] = u_phy.rpr_loads[c];
    start_pattern[c] = u_phy.pattern_starts[c];
    u_phy.run_probes[c] = 0;
    u_phy.trained_start[c] = run_trained[run];
    if (run_masked[run] && masks_from_reset && !mask_since_reset[c] && run_mask[run] == 0)
      masks_left_out++;
    else if (run_masked[run]) begin
      u_cmd.push(mask_word(c, run_mask[run]));
      mask_since_reset[c] = 1;
    end
    u_cmd.push(train_word(c, run_directions[run], run_trained[run]));
  endtask

  // The SUMMARY's count of data lanes with an eye and their smallest width, from the best step's
  // RESULT words of the same stream and the other direction's narrow lanes, by the rules of the
  // best step. Returns the direction's own narrow lanes at that step.
  function automatic logic [39:0] check_figure(int pc, int direction, logic [63:0] words [$], int first,
                                               logic [39:0] other, int min_width, string what);
    logic [7:0]  left [PC_LANES];
    logic [7:0]  right [PC_LANES];
    logic [39:0] own;
    logic [63:0] summary;
    int          count;
    int          smallest;

    foreach (left[l]) begin
      left[l] = '0;
      right[l] = '0;
    end
    for (int n = 0; n < STREAM_RESULTS; n++) begin
      logic [63:0] word;
      word = words[first + n];
      for (int k = 0; k < 4; k++) begin
        int l;
        l = 4 * int'(word[53:50]) + k;
        if (l >= PC_LANES)
          continue;
        if (word[58:57] == 2'd0)
          left[l] = word[8 * k +: 8];
        else if (word[58:57] == 2'd1)
          right[l] = word[8 * k +: 8];
      end
    end
    summary = words[first + STREAM_RESULTS];

    // narrow: no eye, or right - left + 1 below MIN_WIDTH
    for (int l = 0; l < PC_LANES; l++)
      own[l] = !(left[l][7] && right[l][7]) || (int'(right[l][6:0]) - int'(left[l][6:0]) + 1 < min_width);

    count = 0;
    smallest = -1;
    for (int b = 0; b < 4; b++) begin
      int narrow_data;
      bit spare_narrow;
      narrow_data = 0;
      for (int j = 0; j < 9; j++)
        narrow_data += int'(own[10 * b + j] || other[10 * b + j]);
      spare_narrow = own[10 * b + 9] || other[10 * b + 9];
      for (int j = 0; j < 10; j++) begin
        int l;
        bit counted;
        l = 10 * b + j;
        counted = (j < 9) ? !(own[l] || other[l]) : (narrow_data == 1 && !spare_narrow);
        if (!counted)
          continue;
        count++;
        if (smallest < 0 || int'(right[l][6:0]) - int'(left[l][6:0]) + 1 < smallest)
          smallest = int'(right[l][6:0]) - int'(left[l][6:0]) + 1;
      end
    end
    if (smallest < 0)
      smallest = 0;
    if (int'(summary[41:36]) != count || int'(summary[35:28]) != smallest)
      fail($sformatf("%s: PC %0d direction %0d SUMMARY gives %0d data lanes with an eye and width %0d, its RESULT words %0d and %0d",
                     what, pc, direction, summary[41:36], summary[35:28], count, smallest));
    return own;
  endfunction

  function automatic void check_run(int run);
    int c;
    int length;
    int first;
    int count;
    c = run_pc[run];
    count = directions_of(run_directions[run]);
    length = 31 * count + 1;

    // step figures, where the other direction's lanes are known: in a run of both directions read
    // ranks alone and write against read's best step, a run of one direction against its MASK
    if (u_res.stream_words[c].size() >= length) begin
      logic [39:0] other;
      other = '0;
      if (run_directions[run] == 2'b11)
        other = check_figure(c, 0, u_res.stream_words[c], 0, '0, settings.min_width, "run");
      if (run_directions[run] == 2'b11 || run_masked[run])
        void'(check_figure(c, run_directions[run][1], u_res.stream_words[c], length - 32,
                           run_directions[run] == 2'b11 ? other : run_mask[run], settings.min_width, "run"));
    end

    // streamed words
    if (u_res.stream_words[c].size() < length)
      fail($sformatf("PC %0d streamed %0d words, expected %0d", c, u_res.stream_words[c].size(), length));
    else begin
      int mismatches;
      mismatches = 0;
      for (int n = 0; n < length; n++) begin
        logic [63:0] word;
        word = u_res.stream_words[c].pop_front();
        if (word !== stream_lines[run_offset[run] + n] && mismatches < 4) begin
          fail($sformatf("PC %0d stream word %0d is %h, expected %h", c, n, word, stream_lines[run_offset[run] + n]));
          mismatches++;
        end
      end
    end

    // strobes of the run
    if (u_phy.pattern_starts[c] - start_pattern[c] != count)
      fail($sformatf("PC %0d started %0d patterns for %0d directions", c, u_phy.pattern_starts[c] - start_pattern[c],
                     count));
    if (u_phy.dly_loads[c] - start_dly[c] != u_phy.run_probes[c] + count)
      fail($sformatf("PC %0d loaded codes %0d times for %0d probes and %0d final loads", c,
                     u_phy.dly_loads[c] - start_dly[c], u_phy.run_probes[c], count));
    if (u_phy.vref_loads[c] - start_vref[c] != (settings.vref_steps + 1) * count)
      fail($sformatf("PC %0d loaded Vref %0d times", c, u_phy.vref_loads[c] - start_vref[c]));
    if (u_phy.rpr_loads[c] != start_rpr[c])
      fail($sformatf("PC %0d loaded repairs during its run", c));

    // final loads, coarse scan flag
    for (int i = 0; i < 2 * PC_LANES; i++) begin
      int d;
      int l;
      int block;
      logic [63:0] summary;
      logic [63:0] word;
      logic [6:0] center;
      d = i / PC_LANES;
      l = i % PC_LANES;
      if (!run_directions[run][d])
        continue;
      block = run_offset[run] + ((d == 1 && run_directions[run][0]) ? 31 : 0);
      summary = stream_lines[block + 30];
      word = stream_lines[block + 6 * (l / 8) + 4 + (l % 8) / 4];
      center = word[8 * (l % 4) +: 7];
      if (!u_phy.final_seen[c][d]) begin
        if (l == 0)
          fail($sformatf("PC %0d direction %0d ended without its final load", c, d));
        continue;
      end
      if (u_phy.final_code[c][d][l] != center)
        fail($sformatf("PC %0d direction %0d lane %0d final code %0d, expected %0d", c, d, l,
                       u_phy.final_code[c][d][l], center));
      if (l == 0) begin
        int best;
        best = int'(summary[52:48]);
        if (u_phy.final_vref[c][d] != summary[47:42])
          fail($sformatf("PC %0d direction %0d final Vref %0d, expected %0d", c, d, u_phy.final_vref[c][d],
                         summary[47:42]));
        if (best < settings.vref_steps && (u_phy.step_probes[c][d][best] == 24) != summary[27])
          fail($sformatf("PC %0d direction %0d best step %0d had %0d probes, coarse flag %b", c, d, best,
                         u_phy.step_probes[c][d][best], summary[27]));
      end
    end
  endfunction

  // a phase: each PC's runs in grant order, one after the other
  task automatic run_phase(int phase, logic [7:0] pcs, test_mode_t mode);
    int queue [PCS][$];
    int current [PCS];
    int done_seen [PCS];
    int finished [$];
    int left;
    int waited;
    bit probed;
    logic [3:0] bursts;
    bit retrained [PCS];
    int masked [PCS];
    longint first_cycle;

    left = 0;
    foreach (run_pc[r])
      if (run_in_phase[r] == phase && pcs[run_pc[r]]) begin
        queue[run_pc[r]].push_back(r);
        left++;
      end
    for (int c = 0; c < PCS; c++) begin
      current[c] = -1;
      done_seen[c] = u_res.done_count[c];
      retrained[c] = 0;
      masked[c] = -1;
    end
    probed = 0;
    bursts = '0;
    waited = 0;
    first_cycle = cycle;
    u_phy.busy_cycles = 0;
    u_phy.busy_ui = 0;
    while (left > 0 && waited < 300000) begin
      @(negedge core_clk);
      waited++;
      finished.delete();
      for (int c = 0; c < PCS; c++)
        if (current[c] >= 0 && u_res.done_count[c] > done_seen[c]) begin
          done_seen[c]++;
          finished.push_back(c);
        end
      foreach (finished[i]) begin
        check_run(current[finished[i]]);
        current[finished[i]] = -1;
        left--;
      end
      for (int c = 0; c < PCS; c++)
        if (current[c] < 0 && queue[c].size() > 0) begin
          current[c] = queue[c].pop_front();
          start_run(current[c]);
        end

      // counter banks of training PCs answer READ_BUSY, the others and the result banks READ
      if (!probed) begin
        bit ready;
        ready = 1;
        for (int c = 0; c < PCS; c++)
          if (current[c] >= 0 && u_phy.run_probes[c] == 0)
            ready = 0;
        if (ready) begin
          for (int c = 0; c < PCS; c++) begin
            u_cmd.push(mem_rd_word(c, $urandom_range(255)));
            probe_bank.push_back(c);
            probe_busy.push_back(current[c] >= 0);
          end
          u_cmd.push(mem_rd_word($urandom_range(BANK_RESULT_BEST, BANK_RESULT_LAST), $urandom_range(255)));
          probe_bank.push_back(BANK_RESULT_LAST);
          probe_busy.push_back(0);
          probed = 1;
        end
      end
      check_probe_answers();
      // commands for PC 0 early in its first step and late in its last, in each direction, with
      // code loads of both directions
      if (mode == MODE_LOADS && current[0] >= 0 && u_phy.run_open[0] && u_phy.step[0] >= 0
          && u_phy.step[0] < settings.vref_steps) begin
        int burst;
        int probes;
        probes = u_phy.step_probes[0][u_phy.pattern_direction[0]][u_phy.step[0]];
        burst = -1;
        if (u_phy.step[0] == settings.vref_steps - 1 && probes >= 10)
          burst = 2 * int'(u_phy.pattern_direction[0]) + 1;
        else if (u_phy.step[0] == 0 && probes >= 3)
          burst = 2 * int'(u_phy.pattern_direction[0]);
        if (burst >= 0 && !bursts[burst]) begin
          bursts[burst] = 1'b1;
          loads_during_run(burst);
        end
      end

      // TRAIN and MASK for a training PC, which the partition ignores. A mask of every lane,
      // sent as the direction that ranks against the other's lanes reaches its second step,
      // would leave every byte unrepairable from there on.
      if (mode == MODE_BUSY)
        for (int c = 0; c < PCS; c++) begin
          if (current[c] >= 0 && !retrained[c] && u_phy.run_probes[c] >= 3) begin
            u_cmd.push(train_word(c, 2'b01, 1'b0));
            u_cmd.push(mask_word(c, '1));
            u_cmd.push(train_word(c, 2'b10, 1'b1));
            retrained[c] = 1;
          end
          if (current[c] >= 0 && masked[c] != current[c] && u_phy.step[c] == 1
              && (u_phy.pattern_direction[c] || run_directions[current[c]] != 2'b11)) begin
            u_cmd.push(mask_word(c, '1));
            masked[c] = current[c];
          end
        end
    end
    if (left > 0)
      fail($sformatf("phase %0d: %0d runs did not finish", phase, left));
    wait_cycles(20);
    check_probe_answers();
    if (probe_bank.size() > 0)
      fail($sformatf("%0d MEM_RD probes unanswered", probe_bank.size()));
    for (int c = 0; c < PCS; c++)
      if (u_res.stream_words[c].size() > 0)
        fail($sformatf("PC %0d streamed %0d words more than its runs", c, u_res.stream_words[c].size()));
    $display("phase %0d: runs done in %0d cycles", phase, cycle - first_cycle);
  endtask

  // MEM_RD of a list of words, compared in order
  int          read_bank [$];
  int          read_address [$];
  logic [63:0] read_expected [$];
  logic [63:0] read_own [$];

  function automatic void read_later(int bank, int address, logic [63:0] expected, logic [63:0] own);
    read_bank.push_back(bank);
    read_address.push_back(address);
    read_expected.push_back(expected);
    read_own.push_back(own);
  endfunction

  task automatic read_and_compare(string what);
    logic [64:0] answers [$];
    longint first_cycle;
    int mismatches;
    foreach (read_bank[i])
      u_cmd.push(mem_rd_word(read_bank[i], read_address[i]));
    first_cycle = cycle;
    collect_reads(read_bank.size(), answers);
    $display("%s: %0d words read in %0d cycles", what, read_bank.size(), cycle - first_cycle);
    mismatches = 0;
    foreach (answers[i]) begin
      string source;
      source = read_bank[i] < BANK_RESULT_LAST ? $sformatf("counter bank %0d", read_bank[i])
                                               : $sformatf("result bank %0d", read_bank[i] - BANK_RESULT_LAST);
      if (answers[i][64])
        fail($sformatf("%s word %0d answered READ_BUSY with the PC idle", source, read_address[i]));
      else if (answers[i][63:0] !== read_expected[i] && mismatches < 8) begin
        fail($sformatf("%s word %0d is %h, the model gives %h", source, read_address[i], answers[i][63:0],
                       read_expected[i]));
        mismatches++;
      end else if (answers[i][63:0] !== read_own[i] && mismatches < 8) begin
        fail($sformatf("%s word %0d is %h, the PHY delivered %h", source, read_address[i], answers[i][63:0],
                       read_own[i]));
        mismatches++;
      end
    end
    read_bank.delete();
    read_address.delete();
    read_expected.delete();
    read_own.delete();
  endtask

  // Counter banks at a checkpoint, against the model's block and the errors that the PHY put into the
  // compare windows. A full read takes about ten cycles a word, so other runs read the used words, the
  // next step's, the last six and a few at random.
  task automatic checkpoint(int block, logic [7:0] pcs, bit full);
    for (int i = 0; i < PCS * 256; i++) begin
      int c;
      int w;
      logic [63:0] own;
      c = i / 256;
      w = i % 256;
      if (!pcs[c])
        continue;
      if (!full && w >= (settings.vref_steps + 1) * QUADS && w < 250 && $urandom_range(63) != 0)
        continue;
      own = '0;
      if (w < settings.vref_steps * QUADS)
        for (int k = 0; k < 4; k++) begin
          int errors;
          errors = u_phy.errors[c][w / QUADS][4 * (w % QUADS) + k];
          own[16 * k +: 16] = errors > 65535 ? 16'hffff : 16'(errors);
        end
      read_later(c, w, expected_counter(block, c, w), own);
    end
    read_and_compare($sformatf("checkpoint %0d", block));
  endtask

  // result bank words in reading order: bank, direction, kind, PC, group, then the summaries
  localparam int FIELD_WORDS = 2 * 2 * 3 * PCS * GROUPS;

  function automatic int bank_word(int i, output int bank, output int pc, output logic [63:0] expected);
    int d;
    int kind;
    int g;
    if (i >= FIELD_WORDS) begin
      d = (i - FIELD_WORDS) / PCS;
      pc = (i - FIELD_WORDS) % PCS;
      bank = BANK_RESULT_BEST;
      expected = summary_lines[top_pc(pc) * 2 + d];
      return 240 + 8 * d + pc;
    end
    g = i % GROUPS;
    pc = (i / GROUPS) % PCS;
    kind = (i / (GROUPS * PCS)) % 3;
    d = (i / (GROUPS * PCS * 3)) % 2;
    bank = BANK_RESULT_LAST + i / (GROUPS * PCS * 6);
    for (int k = 0; k < 8; k++)
      expected[8 * k +: 8] = bank == BANK_RESULT_BEST ? best_field(pc, d, 8 * g + k, kind)
                                                      : last_field(pc, d, 8 * g + k, kind);
    return d * 120 + kind * 40 + pc * 5 + g;
  endfunction

  // result banks, every word or one in eight with the summaries, and what the PHY holds at the end
  task automatic check_banks(logic [7:0] pcs, bit full);
    int mismatches;
    for (int i = 0; i < FIELD_WORDS + 2 * PCS; i++) begin
      int bank;
      int pc;
      int address;
      logic [63:0] expected;
      address = bank_word(i, bank, pc, expected);
      if (pcs[pc] && (full || i >= FIELD_WORDS || $urandom_range(7) == 0))
        read_later(bank, address, expected, expected);
    end
    read_and_compare("result banks");

    mismatches = 0;
    for (int i = 0; i < PCS * 2 * PC_LANES; i++) begin
      int c;
      int d;
      int l;
      logic [6:0] center;
      c = i / (2 * PC_LANES);
      d = (i / PC_LANES) % 2;
      l = i % PC_LANES;
      if (!pcs[c])
        continue;
      center = best_field(c, d, l, 2)[6:0];
      if (l == 0 && u_phy.vref[d][c] != summary_lines[top_pc(c) * 2 + d][47:42])
        fail($sformatf("PHY holds Vref %0d for PC %0d direction %0d, expected %0d", u_phy.vref[d][c], c, d,
                       summary_lines[top_pc(c) * 2 + d][47:42]));
      if (u_phy.code[d][c * PC_LANES + l] != center && mismatches < 8) begin
        fail($sformatf("PHY holds code %0d for PC %0d direction %0d lane %0d, expected %0d",
                       u_phy.code[d][c * PC_LANES + l], c, d, l, center));
        mismatches++;
      end
    end
  endtask

  `include "part_tests.svh"

endmodule
