module phy_model
  import trn_tb_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  output logic [5119:0] phy_rx_data,
  output logic [31:0]   phy_rx_valid,
  input  logic [8959:0] phy_dly_code,
  input  logic [31:0]   phy_dly_load,
  input  logic [31:0]   phy_dly_target,
  input  logic [191:0]  phy_vref_code,
  input  logic [31:0]   phy_vref_load,
  input  logic [31:0]   phy_vref_target,
  input  logic [31:0]   phy_pat_start,
  input  logic [31:0]   phy_pat_dir,
  input  logic [7:0]    phy_pat_mode,
  input  logic [123:0]  phy_pat_seed,
  input  logic [511:0]  phy_rpr_lane,
  input  logic [127:0]  phy_rpr_en,
  input  logic [31:0]   phy_rpr_load
);

  // A core reset reaches the partitions' strobe registers through the synchronizer and four
  // register stages, so strobes sampled in the first edges after it are still taken.
  localparam int RESET_STROBE_GRACE = 8;
  localparam int STEP_LIMIT = 7;
  localparam int FINAL_LOAD_LIMIT = 256;
  // A direction's 30 result words precede its SUMMARY at one word a cycle at most, so a core
  // reset asserted this soon after a run's final load cuts the run before any summary is written.
  localparam int CUT_WINDOW = 20;

  // registers as the design holds them
  int dwell = 32;
  int settle = 24;
  int threshold = 0;
  int vref_steps = 25;
  int vref_start = 0;
  int vref_inc = 2;
  int start_code = 64;
  int pat_mode = 2;
  int pat_seed = 32'h7FFF_FFFF;
  int pat_latency = 8;
  int min_width = 12;
  int lanes_per_checker = 1;

  // eye table of the case
  logic [47:0] eyes [PCS * 2 * MAX_STEPS * PC_LANES];
  int          table_steps = 1;
  logic [31:0] valid_low = '0;

  // what the PHY holds
  logic [6:0]  code_held [2][LANES];
  logic [5:0]  vref_held [2][PCS];
  logic        repair_enable [BYTES];
  logic [3:0]  repair_lane [BYTES];
  bit          pass_now [LANES];
  int          noise_now [LANES];
  logic [159:0] fail_mask [PCS];
  int          noisy_lanes [PCS][$];
  longint      settling_until [PCS];

  // loopback pattern
  bit          pattern_on [PCS];
  bit          pattern_dir [PCS];
  longint      pattern_first [PCS];
  logic [1:0]  pattern_mode [PCS];
  logic [30:0] pattern_state [PCS];
  int          pattern_starts [PCS];

  // expected runs, in grant order
  typedef struct {
    int pc;
    int directions;
    bit from_trained;
    bit matched;
  } run_t;
  run_t        expected_runs[$];

  // run tracking
  bit          run_on [PCS];
  int          run_directions [PCS];
  bit          run_from_trained [PCS];
  int          run_done_directions [PCS];
  bit          direction_on [PCS];
  int          direction [PCS];
  int          step [PCS];
  int          probe [PCS];
  int          step_probes [PCS];
  bit          coarse [PCS];
  bit          window_open [PCS];
  longint      window_start [PCS];
  longint      window_end [PCS];
  bit          awaiting_load [PCS];
  longint      window_last [PCS];
  bit          code_mismatch_told [PCS];

  // lane search, as the bench predicts it
  int          start [LANES];
  int          origin [LANES];
  bit          has_origin [LANES];
  bit          start_failed [LANES];
  bit          active [LANES];
  int          low [LANES];
  int          high [LANES];
  int          last_code [LANES];
  int          predicted [LANES];
  int          left_edge [LANES];
  int          right_edge [LANES];
  int          center [LANES];
  bit          lane_eye [LANES];
  int          best_left [LANES];
  int          best_right [LANES];
  int          best_center [LANES];
  bit          best_valid [LANES];
  int          best_step [PCS];
  int          best_lanes [PCS];
  int          best_width [PCS];

  // narrow lanes, lane j of byte b at bit 10b + j, of the other direction (which the open
  // direction ranks against), the open step, the best step so far and read's chosen step
  logic [39:0] other_narrow [PCS];
  logic [39:0] step_narrow [PCS];
  logic [39:0] best_narrow [PCS];
  logic [39:0] read_narrow [PCS];

  // errors in the open window and in each step of the direction
  int unsigned window_errors [LANES];
  int unsigned noise_errors [LANES];
  int          window_cycles [PCS];
  int unsigned step_errors [LANES * MAX_STEPS];

  // results of the open run, written to the top memories when it ends
  logic [7:0]  run_center [2][LANES];
  logic [5:0]  run_vref [2][PCS];
  int          run_width [2][LANES];

  // trained results, as the top memories should hold them
  logic [7:0]  trained_center [2][LANES];
  logic [5:0]  trained_vref [2][PCS];
  bit          trained_known [2][PCS];
  bit          vref_valid [2][PCS];
  bit          vref_known [2][PCS];
  longint      run_end_cycle [PCS];
  int          trained_width [2][LANES];
  bit          trained_bit [PCS];
  logic [9:0]  narrow_lanes [2][BYTES];
  bit          narrow_known [2][BYTES];
  bit          extra_read_due [PCS];
  logic        repair_known [BYTES];
  logic        repair_expected_enable [BYTES];
  logic [3:0]  repair_expected_lane [BYTES];
  logic [9:0]  repair_before_narrow [2][BYTES];
  bit          repair_before_narrow_known [2][BYTES];
  logic        repair_before_known [BYTES];
  logic        repair_before_enable [BYTES];
  logic [3:0]  repair_before_lane [BYTES];
  bit          repair_due [PCS];
  realtime     repair_time [PCS];
  int          restore_asked [PCS][3];
  int          restore_done [PCS][3];
  realtime     restore_time [PCS][3];

  // throughput over the cycles in which the most PCs compare, for the top and each partition
  int          compare_level [5];
  longint      level_cycles [5];
  longint      level_ui [5];
  longint      stretch_length [5];
  longint      longest_stretch [5];
  longint      cycle = 0;
  longint      total_compared_ui = 0;
  longint      first_window_cycle = -1;
  longint      last_window_cycle = -1;
  realtime     first_window_time = 0;
  realtime     last_window_time = 0;

  bit          trace = 0;
  int          load_strobes [PCS];

  // core reset
  longint      reset_abort_cycle = -1;
  bit          reset_pending = 0;
  int          reset_edges = 0;
  bit          live = 0;

  initial begin
    trace = $test$plusargs("trace");
    phy_rx_data = '0;
    phy_rx_valid = '1;
    for (int d = 0; d < two; d++) begin
      for (int lane = 0; lane < lane_total; lane++) begin
        code_held[d][lane] = 7'd0;
        trained_center[d][lane] = 8'd0;
        trained_width[d][lane] = 0;
      end
      for (int pc = 0; pc < pc_count; pc++) begin
        vref_held[d][pc] = 6'd0;
        trained_vref[d][pc] = 6'd0;
        trained_known[d][pc] = 0;
        vref_valid[d][pc] = 0;
        vref_known[d][pc] = 0;
      end
    end
    for (int b = 0; b < byte_total; b++) begin
      repair_enable[b] = 1'b0;
      repair_lane[b] = 4'd0;
      repair_known[b] = 1'b0;
      narrow_lanes[0][b] = '0;
      narrow_lanes[1][b] = '0;
      narrow_known[0][b] = 0;
      narrow_known[1][b] = 0;
      repair_expected_enable[b] = 1'b0;
      repair_expected_lane[b] = 4'd0;
    end
    for (int pc = 0; pc < pc_count; pc++) begin
      abort_pc(pc);
      fail_mask[pc] = '1;
      window_cycles[pc] = 0;
      pattern_dir[pc] = 0;
      pattern_on[pc] = 0;
      pattern_starts[pc] = 0;
      settling_until[pc] = -1;
      trained_bit[pc] = 0;
      for (int k = 0; k < 3; k++) begin
        restore_asked[pc][k] = 0;
        restore_done[pc][k] = 0;
      end
      repair_due[pc] = 0;
      extra_read_due[pc] = 0;
      load_strobes[pc] = 0;
      other_narrow[pc] = '0;
      read_narrow[pc] = '0;
    end
    for (int lane = 0; lane < lane_total; lane++) begin
      pass_now[lane] = 0;
      noise_now[lane] = 0;
      window_errors[lane] = 0;
      noise_errors[lane] = 0;
    end
    for (int k = 0; k < lane_total * step_total; k++)
      step_errors[k] = 0;
    for (int s = 0; s < 5; s++) begin
      compare_level[s] = 0;
      level_cycles[s] = 0;
      level_ui[s] = 0;
      stretch_length[s] = 0;
      longest_stretch[s] = 0;
    end
  end

  // case set-up

  task automatic load_case(string folder, int steps, logic [31:0] low_mask);
    $readmemh({folder, "/eyes.hex"}, eyes);
    table_steps = steps;
    valid_low = low_mask;
    for (int pc = 0; pc < pc_count; pc++)
      update_pass(pc);
  endtask

  function automatic int vref_code_of(int v);
    return (vref_start + v * vref_inc) % 64;
  endfunction

  function automatic int step_of_code(logic [5:0] code);
    for (int v = 0; v < table_steps; v++)
      if (((vref_start + v * vref_inc) % 64) == int'(code))
        return v;
    return -1;
  endfunction

  function automatic bit eye_passes(logic [47:0] entry, logic [6:0] code);
    if (entry[31])
      return 0;
    if (entry[7] && code >= entry[6:0] && code <= entry[14:8])
      return 1;
    if (entry[23] && code >= entry[22:16] && code <= entry[30:24])
      return 1;
    return 0;
  endfunction

  function automatic int eye_index(int pc, int d, int v, int lane);
    return ((pc * 2 + d) * table_steps + v) * PC_LANES + lane;
  endfunction

  // the pass state of a PC's lanes follows its pattern's direction
  function automatic void update_pass(int pc);
    int d;
    int v;
    d = pattern_dir[pc];
    v = step_of_code(vref_held[d][pc]);
    noisy_lanes[pc].delete();
    for (int lane = 0; lane < pc_lanes; lane++) begin
      int g;
      g = pc * PC_LANES + lane;
      if (v < 0 || valid_low[pc]) begin
        pass_now[g] = 0;
        noise_now[g] = 0;
      end else begin
        pass_now[g] = eye_passes(eyes[eye_index(pc, d, v, lane)], code_held[d][g]);
        noise_now[g] = int'(eyes[eye_index(pc, d, v, lane)][47:32]);
      end
      fail_mask[pc][4 * lane +: 4] = pass_now[g] ? 4'h0 : 4'hF;
      if (pass_now[g] && noise_now[g] > 0)
        noisy_lanes[pc].push_back(lane);
    end
  endfunction

  // expected runs and loads

  function automatic void expect_run(int pc, int directions, bit from_trained);
    run_t run;
    run.pc = pc;
    run.directions = directions;
    run.from_trained = from_trained;
    run.matched = 0;
    expected_runs.push_back(run);
  endfunction

  // loads asked for by restores (read codes, write codes, repairs) and loads seen
  function automatic void expect_restore(int pc, int options);
    for (int k = 0; k < 3; k++)
      if (options[k])
        restore_asked[pc][k]++;
  endfunction

  function automatic bit restore_owed(int pc, int k);
    return restore_done[pc][k] < restore_asked[pc][k];
  endfunction

  function automatic bit restore_pending(logic [31:0] mask);
    for (int pc = 0; pc < pc_count; pc++)
      for (int k = 0; k < 3; k++)
        if (mask[pc] && restore_owed(pc, k))
          return 1;
    return 0;
  endfunction

  function automatic bit all_idle();
    for (int pc = 0; pc < pc_count; pc++)
      if (run_on[pc] || repair_due[pc] || extra_read_due[pc])
        return 0;
    return 1;
  endfunction

  function automatic bit runs_idle();
    for (int pc = 0; pc < pc_count; pc++)
      if (run_on[pc] || repair_due[pc])
        return 0;
    return 1;
  endfunction

  function automatic void drop_extra_reads();
    for (int pc = 0; pc < pc_count; pc++)
      extra_read_due[pc] = 0;
  endfunction

  function automatic logic [31:0] extra_reads_owed();
    logic [31:0] owed;
    for (int pc = 0; pc < pc_count; pc++)
      owed[pc] = extra_read_due[pc];
    return owed;
  endfunction

  // after power-up the memories and Vref valid bits hold whatever the simulator drew
  function automatic void forget_stored_lanes();
    for (int pc = 0; pc < pc_count; pc++)
      for (int d = 0; d < two; d++) begin
        vref_known[d][pc] = 0;
        trained_known[d][pc] = 0;
      end
    for (int b = 0; b < byte_total; b++) begin
      narrow_known[0][b] = 0;
      narrow_known[1][b] = 0;
    end
  endfunction

  function automatic void finish_case_runs();
    foreach (expected_runs[k])
      if (!expected_runs[k].matched)
        fail($sformatf("run %0d of PC %0d (directions %0d) never started", k,
                       expected_runs[k].pc, expected_runs[k].directions));
    for (int pc = 0; pc < pc_count; pc++) begin
      if (run_on[pc])
        fail($sformatf("PC %0d: run still open", pc));
      if (repair_due[pc])
        fail($sformatf("PC %0d: no phy_rpr_load after its run", pc));
      if (extra_read_due[pc])
        fail($sformatf("PC %0d: a run of both directions left a byte unrepairable, and no read run followed",
                       pc));
      extra_read_due[pc] = 0;
    end
    expected_runs.delete();
  endfunction

  function automatic void abort_pc(int pc);
    run_on[pc] = 0;
    direction_on[pc] = 0;
    window_open[pc] = 0;
    awaiting_load[pc] = 0;
    repair_due[pc] = 0;
    for (int k = 0; k < 3; k++)
      restore_done[pc][k] = restore_asked[pc][k];
  endfunction

  // What a core reset leaves in the top memories. A run in progress or cut within CUT_WINDOW
  // of its final load keeps its directions' Vref valid bits clear and its old repairs; a run
  // that ended earlier but whose repair load never came may or may not have been written.
  function automatic void core_reset_taken(longint asserted);
    foreach (expected_runs[k])
      if (!expected_runs[k].matched)
        for (int d = 0; d < two; d++)
          if (expected_runs[k].directions[d])
            vref_known[d][expected_runs[k].pc] = 0;
    for (int pc = 0; pc < pc_count; pc++) begin
      if (run_on[pc]) begin
        for (int d = 0; d < two; d++)
          if (run_directions[pc][d]) begin
            vref_valid[d][pc] = 0;
            vref_known[d][pc] = 1;
          end
      end else if (repair_due[pc] && run_end_cycle[pc] >= asserted - CUT_WINDOW) begin
        for (int d = 0; d < two; d++)
          if (run_directions[pc][d])
            settle_run(pc, d, 0);
      end else if (repair_due[pc]) begin
        note($sformatf("PC %0d: core reset %0d cycles after its run ended, its results are unknown",
                       pc, asserted - run_end_cycle[pc]));
        for (int d = 0; d < two; d++)
          if (run_directions[pc][d]) begin
            vref_known[d][pc] = 0;
            trained_known[d][pc] = 0;
          end
        for (int b = pc * 4; b < pc * four + four; b++) begin
          repair_known[b] = 0;
          for (int d = 0; d < two; d++)
            if (run_directions[pc][d])
              narrow_known[d][b] = 0;
        end
      end
    end
    for (int pc = 0; pc < pc_count; pc++) begin
      abort_pc(pc);
      fail_mask[pc] = '1;
      window_cycles[pc] = 0;
      pattern_dir[pc] = 0;
      trained_bit[pc] = 0;
      extra_read_due[pc] = 0;
    end
    expected_runs.delete();
  endfunction

  // A run that ended before a core reset, once it is known whether its summary was written.
  // Without the summary its repairs were not written either.
  function automatic void settle_run(int pc, int d, bit written);
    vref_valid[d][pc] = written;
    vref_known[d][pc] = 1;
    trained_known[d][pc] = written;
    if (!written)
      for (int b = pc * 4; b < pc * four + four; b++) begin
        narrow_lanes[0][b] = repair_before_narrow[0][b];
        narrow_lanes[1][b] = repair_before_narrow[1][b];
        narrow_known[0][b] = repair_before_narrow_known[0][b];
        narrow_known[1][b] = repair_before_narrow_known[1][b];
        repair_known[b] = repair_before_known[b];
        repair_expected_enable[b] = repair_before_enable[b];
        repair_expected_lane[b] = repair_before_lane[b];
      end
  endfunction

  // search prediction

  function automatic int start_code_of(int pc, int d, int lane);
    int g;
    g = pc * PC_LANES + lane;
    if (run_from_trained[pc] && trained_center[d][g][7])
      return int'(trained_center[d][g][6:0]);
    return start_code;
  endfunction

  function automatic void predict_probe(int pc, int k);
    int base;
    base = coarse[pc] ? 9 : 1;
    for (int lane = 0; lane < pc_lanes; lane++) begin
      int g;
      int code;
      g = pc * PC_LANES + lane;
      active[g] = 0;
      code = last_code[g];
      if (k == 0) begin
        code = start[g];
      end else if (coarse[pc] && k <= 8) begin
        if (start_failed[g])
          code = 8 + 16 * (k - 1);
      end else if (k < base + 7) begin
        if (k == base) begin
          low[g] = 0;
          high[g] = has_origin[g] ? origin[g] : 0;
        end
        if (has_origin[g] && low[g] < high[g]) begin
          active[g] = 1;
          code = (low[g] + high[g]) / 2;
        end
      end else if (k < base + 14) begin
        if (k == base + 7) begin
          left_edge[g] = high[g];
          low[g] = has_origin[g] ? origin[g] : 0;
          high[g] = 127;
        end
        if (has_origin[g] && low[g] < high[g]) begin
          active[g] = 1;
          code = (low[g] + high[g] + 1) / 2;
        end
      end else begin
        right_edge[g] = low[g];
        center[g] = (left_edge[g] + right_edge[g]) / 2;
        if (has_origin[g])
          code = center[g];
      end
      predicted[g] = code;
    end
  endfunction

  function automatic void take_probe(int pc, int k);
    int base;
    bit any_failed;
    base = coarse[pc] ? 9 : 1;
    any_failed = 0;
    for (int lane = 0; lane < pc_lanes; lane++) begin
      int g;
      bit passed;
      g = pc * PC_LANES + lane;
      passed = window_errors[g] <= threshold && window_errors[g] < 255;
      last_code[g] = predicted[g];
      if (k == 0) begin
        start_failed[g] = !passed;
        has_origin[g] = passed;
        origin[g] = start[g];
        any_failed |= !passed;
      end else if (coarse[pc] && k <= 8) begin
        if (start_failed[g] && !has_origin[g] && passed) begin
          has_origin[g] = 1;
          origin[g] = predicted[g];
        end
      end else if (k < base + 7) begin
        if (active[g]) begin
          if (passed)
            high[g] = predicted[g];
          else
            low[g] = predicted[g] + 1;
        end
      end else if (k < base + 14) begin
        if (active[g]) begin
          if (passed)
            low[g] = predicted[g];
          else
            high[g] = predicted[g] - 1;
        end
      end else begin
        lane_eye[g] = has_origin[g] && passed;
      end
    end
    if (k == 0) begin
      coarse[pc] = any_failed;
      step_probes[pc] = any_failed ? 24 : 16;
    end
  endfunction

  // Step results, figure and best step. The lanes narrow at the step are joined with the other
  // direction's. A healthy byte leaves out its spare, a repairable one its narrow lane, and an
  // unrepairable one its spare, with every narrow lane 0 to 8 counted as having no eye.
  function automatic void finish_step(int pc);
    int widths [PC_LANES];
    int lanes_open;
    int smallest;
    for (int lane = 0; lane < pc_lanes; lane++) begin
      int g;
      g = pc * PC_LANES + lane;
      if (!lane_eye[g]) begin
        left_edge[g] = start[g];
        right_edge[g] = start[g];
        center[g] = start[g];
      end
      widths[lane] = lane_eye[g] ? right_edge[g] - left_edge[g] + 1 : 0;
      step_narrow[pc][lane] = widths[lane] < min_width;
    end
    lanes_open = 0;
    smallest = 0;
    for (int b = 0; b < four; b++) begin
      logic [9:0] joined;
      logic [9:0] counted;
      int narrow_count;
      bit spare_sound;
      joined = step_narrow[pc][10 * b +: 10] | other_narrow[pc][10 * b +: 10];
      narrow_count = $countones(joined[8:0]);
      spare_sound = !joined[9];
      counted = 10'h1FF;
      if (narrow_count == 1 && spare_sound)
        counted = {1'b1, ~joined[8:0]};
      for (int j = 0; j < ten; j++) begin
        int w;
        w = widths[b * 10 + j];
        if (counted[j] && !(j < 9 && joined[j]) && w > 0) begin
          if (lanes_open == 0 || w < smallest)
            smallest = w;
          lanes_open++;
        end
      end
    end
    if (trace)
      note($sformatf("PC %0d direction %0d step %0d: %0d lanes, smallest %0d, narrow 0x%0h, other 0x%0h",
                     pc, direction[pc], step[pc], lanes_open, smallest, step_narrow[pc],
                     other_narrow[pc]));
    if (step[pc] == 0 || lanes_open > best_lanes[pc]
        || (lanes_open == best_lanes[pc] && smallest > best_width[pc])) begin
      best_step[pc] = step[pc];
      best_lanes[pc] = lanes_open;
      best_width[pc] = smallest;
      best_narrow[pc] = step_narrow[pc];
      for (int lane = 0; lane < pc_lanes; lane++) begin
        int g;
        g = pc * PC_LANES + lane;
        best_left[g] = left_edge[g];
        best_right[g] = right_edge[g];
        best_center[g] = center[g];
        best_valid[g] = lane_eye[g];
      end
    end
    for (int lane = 0; lane < pc_lanes; lane++) begin
      int g;
      g = pc * PC_LANES + lane;
      start[g] = lane_eye[g] ? center[g] : start[g];
    end
  endfunction

  function automatic void begin_step(int pc);
    probe[pc] = 0;
    step_probes[pc] = 16;
    coarse[pc] = 0;
    predict_probe(pc, 0);
  endfunction

  // Repair of the run's bytes: the narrow lanes of the run's directions, and for a direction
  // that the run does not train, those that its last run left in the byte's repair_map word where
  // that direction's Vref valid bit is set, none where it is clear.
  function automatic void predict_repair(int pc);
    bit unrepairable;
    unrepairable = 0;
    for (int b = 0; b < four; b++) begin
      int byte_index;
      logic [9:0] narrow;
      int narrow_count;
      int narrow_lane;
      bit known;
      byte_index = pc * 4 + b;
      repair_before_narrow[0][byte_index] = narrow_lanes[0][byte_index];
      repair_before_narrow[1][byte_index] = narrow_lanes[1][byte_index];
      repair_before_narrow_known[0][byte_index] = narrow_known[0][byte_index];
      repair_before_narrow_known[1][byte_index] = narrow_known[1][byte_index];
      repair_before_known[byte_index] = repair_known[byte_index];
      repair_before_enable[byte_index] = repair_expected_enable[byte_index];
      repair_before_lane[byte_index] = repair_expected_lane[byte_index];
      for (int d = 0; d < two; d++)
        if (run_directions[pc][d]) begin
          for (int j = 0; j < ten; j++)
            narrow_lanes[d][byte_index][j] = trained_width[d][pc * PC_LANES + b * 10 + j]
                                             < min_width;
          narrow_known[d][byte_index] = 1;
        end else if (vref_known[d][pc] && !vref_valid[d][pc]) begin
          narrow_lanes[d][byte_index] = '0;
          narrow_known[d][byte_index] = 1;
        end else if (!vref_known[d][pc]) begin
          narrow_known[d][byte_index] = 0;
        end
      known = narrow_known[0][byte_index] && narrow_known[1][byte_index];
      narrow = narrow_lanes[0][byte_index] | narrow_lanes[1][byte_index];
      narrow_count = 0;
      narrow_lane = 0;
      for (int j = 0; j < 9; j++)
        if (narrow[j]) begin
          narrow_count++;
          narrow_lane = j;
        end
      repair_known[byte_index] = known;
      repair_expected_enable[byte_index] = narrow_count == 1 && !narrow[9];
      repair_expected_lane[byte_index] = repair_expected_enable[byte_index] ? narrow_lane[3:0]
                                                                            : 4'd0;
      if (known && (narrow_count > 1 || (narrow_count == 1 && narrow[9])))
        unrepairable = 1;
    end
    repair_due[pc] = 1;

    // the sequencer owes the PC one more read run
    if (run_directions[pc] == 3 && unrepairable) begin
      extra_read_due[pc] = 1;
      if (trace)
        note($sformatf("PC %0d: a byte is unrepairable, a read run is due", pc));
    end
  endfunction

  // loads

  function automatic void tell_mismatch(int pc, string what);
    if (!code_mismatch_told[pc]) begin
      code_mismatch_told[pc] = 1;
      fail($sformatf("PC %0d direction %0d step %0d probe %0d: %s", pc, direction[pc], step[pc],
                     probe[pc], what));
    end
  endfunction

  function automatic void check_codes(int pc, string what);
    for (int lane = 0; lane < pc_lanes; lane++) begin
      int g;
      g = pc * PC_LANES + lane;
      if (int'(phy_dly_code[7 * g +: 7]) != predicted[g]) begin
        tell_mismatch(pc, $sformatf("%s: lane %0d code %0d, expected %0d", what, lane,
                                    phy_dly_code[7 * g +: 7], predicted[g]));
        return;
      end
    end
  endfunction

  function automatic void start_direction(int pc, int d);
    int p;
    p = pc / 8;
    if (int'(phy_pat_mode[2 * p +: 2]) != pat_mode || int'(phy_pat_seed[31 * p +: 31]) != pat_seed)
      fail($sformatf("PC %0d: phy_pat_mode %0d and seed 0x%0h, registers %0d and 0x%0h", pc,
                     phy_pat_mode[2 * p +: 2], phy_pat_seed[31 * p +: 31], pat_mode, pat_seed));
    direction_on[pc] = 1;
    direction[pc] = d;
    other_narrow[pc] = '0;
    if (run_directions[pc] == 3) begin
      if (d == 1)
        other_narrow[pc] = read_narrow[pc];
    end else if (!vref_known[1 - d][pc]) begin
      fail($sformatf("PC %0d: run of direction %0d, and the bench cannot tell the other direction's Vref valid bit",
                     pc, d));
    end else if (vref_valid[1 - d][pc]) begin
      for (int b = 0; b < four; b++) begin
        if (!narrow_known[1 - d][pc * 4 + b])
          fail($sformatf("PC %0d: run of direction %0d, and the bench cannot tell byte %0d's stored lanes",
                         pc, d, b));
        other_narrow[pc][10 * b +: 10] = narrow_lanes[1 - d][pc * 4 + b];
      end
    end
    step[pc] = -1;
    probe[pc] = 0;
    window_open[pc] = 0;
    awaiting_load[pc] = 0;
    code_mismatch_told[pc] = 0;
    for (int lane = 0; lane < pc_lanes; lane++) begin
      int g;
      g = pc * PC_LANES + lane;
      start[g] = start_code_of(pc, d, lane);
      for (int v = 0; v < step_total; v++)
        step_errors[g * MAX_STEPS + v] = 0;
    end
  endfunction

  function automatic void take_pattern_start(int pc);
    int d;
    int first_direction;
    d = int'(phy_pat_dir[pc]);
    pattern_on[pc] = 1;
    pattern_dir[pc] = d[0];
    pattern_first[pc] = cycle + pat_latency;
    pattern_mode[pc] = phy_pat_mode[2 * (pc / 8) +: 2];
    pattern_state[pc] = prbs_seed(pattern_mode[pc], phy_pat_seed[31 * (pc / 8) +: 31]);
    pattern_starts[pc]++;
    if (trace)
      note($sformatf("PC %0d: phy_pat_start direction %0d", pc, phy_pat_dir[pc]));
    update_pass(pc);
    if (direction_on[pc]) begin
      fail($sformatf("PC %0d: phy_pat_start during direction %0d", pc, direction[pc]));
      return;
    end
    if (!run_on[pc]) begin
      int found;
      found = -1;
      foreach (expected_runs[k])
        if (found < 0 && !expected_runs[k].matched && expected_runs[k].pc == pc)
          found = k;
      if (found < 0) begin
        fail($sformatf("PC %0d: phy_pat_start with no run expected", pc));
        return;
      end
      for (int k = 0; k < found; k++)
        if (!expected_runs[k].matched && expected_runs[k].pc / 8 == pc / 8)
          fail($sformatf("PC %0d started before PC %0d, granted earlier in its partition", pc,
                         expected_runs[k].pc));
      if (repair_due[pc])
        fail($sformatf("PC %0d: a new run starts before the repair of its last run is loaded", pc));
      if (extra_read_due[pc] && !expected_runs[found].directions[0])
        fail($sformatf("PC %0d: the run after an unrepairable run of both directions has directions %0d",
                       pc, expected_runs[found].directions));
      extra_read_due[pc] = 0;
      expected_runs[found].matched = 1;
      run_on[pc] = 1;
      run_directions[pc] = expected_runs[found].directions;
      run_from_trained[pc] = expected_runs[found].from_trained;
      run_done_directions[pc] = 0;
      for (int k = 0; k < two; k++)
        if (run_directions[pc][k]) begin
          vref_valid[k][pc] = 0;
          vref_known[k][pc] = 1;
        end
    end
    first_direction = run_directions[pc][0] && !run_done_directions[pc][0] ? 0 : 1;
    if (d != first_direction || !run_directions[pc][d] || run_done_directions[pc][d])
      fail($sformatf("PC %0d: phy_pat_start direction %0d, expected %0d", pc, d,
                     first_direction));
    start_direction(pc, d);
  endfunction

  function automatic void finish_direction(int pc);
    int d;
    d = direction[pc];
    for (int lane = 0; lane < pc_lanes; lane++) begin
      int g;
      g = pc * PC_LANES + lane;
      predicted[g] = best_center[g];
      run_center[d][g] = {best_valid[g], best_center[g][6:0]};
      run_width[d][g] = best_valid[g] ? best_right[g] - best_left[g] + 1 : 0;
    end
    check_codes(pc, "final load");
    if (int'(phy_vref_code[6 * pc +: 6]) != vref_code_of(best_step[pc]))
      fail($sformatf("PC %0d direction %0d: final Vref code %0d, best step %0d has %0d", pc, d,
                     phy_vref_code[6 * pc +: 6], best_step[pc], vref_code_of(best_step[pc])));
    run_vref[d][pc] = vref_code_of(best_step[pc]);
    if (d == 0)
      read_narrow[pc] = best_narrow[pc];
    direction_on[pc] = 0;
    run_done_directions[pc] |= 1 << d;
    if (run_done_directions[pc] == run_directions[pc])
      finish_run(pc);
  endfunction

  function automatic void finish_run(int pc);
    for (int d = 0; d < two; d++) begin
      if (!run_directions[pc][d])
        continue;
      for (int lane = 0; lane < pc_lanes; lane++) begin
        trained_center[d][pc * PC_LANES + lane] = run_center[d][pc * PC_LANES + lane];
        trained_width[d][pc * PC_LANES + lane] = run_width[d][pc * PC_LANES + lane];
      end
      trained_vref[d][pc] = run_vref[d][pc];
      trained_known[d][pc] = 1;
      vref_valid[d][pc] = 1;
      vref_known[d][pc] = 1;
    end
    run_end_cycle[pc] = cycle;
    if (trace)
      note($sformatf("PC %0d: run ends", pc));
    run_on[pc] = 0;
    trained_bit[pc] = 1;
    predict_repair(pc);
  endfunction

  // a probe load, step boundaries included, within 7 cycles, and the final load within 256
  function automatic bit final_load_due(int pc);
    return step[pc] + 1 == vref_steps && probe[pc] == step_probes[pc];
  endfunction

  function automatic int load_limit(int pc);
    return final_load_due(pc) ? FINAL_LOAD_LIMIT : STEP_LIMIT;
  endfunction

  function automatic string load_name(int pc);
    if (final_load_due(pc))
      return "final load of the best step's centers";
    if (probe[pc] == step_probes[pc])
      return $sformatf("first load of step %0d", step[pc] + 1);
    return $sformatf("load of probe %0d of step %0d", probe[pc], step[pc]);
  endfunction

  function automatic void take_training_load(int pc);
    int d;
    d = direction[pc];
    if (window_open[pc]) begin
      fail($sformatf("PC %0d: phy_dly_load in cycle %0d, before its window ends in cycle %0d", pc,
                     cycle, window_end[pc]));
      end_window(pc);
    end
    if (awaiting_load[pc] && cycle > window_last[pc] + load_limit(pc))
      fail($sformatf("PC %0d direction %0d: %s %0d cycles after the window that ended in cycle %0d, limit %0d",
                     pc, d, load_name(pc), cycle - window_last[pc], window_last[pc],
                     load_limit(pc)));
    awaiting_load[pc] = 0;
    if (phy_dly_target[pc] !== d[0] || (phy_vref_load[pc] && phy_vref_target[pc] !== d[0]))
      fail($sformatf("PC %0d: load target %0b/%0b in direction %0d", pc, phy_dly_target[pc],
                     phy_vref_target[pc], d));
    if (phy_vref_load[pc]) begin
      if (step[pc] >= 0 && probe[pc] != step_probes[pc])
        fail($sformatf("PC %0d direction %0d: step %0d ended after %0d probes, expected %0d", pc,
                       d, step[pc], probe[pc], step_probes[pc]));
      step[pc]++;
      if (step[pc] == vref_steps) begin
        finish_direction(pc);
        return;
      end
      if (int'(phy_vref_code[6 * pc +: 6]) != vref_code_of(step[pc]))
        fail($sformatf("PC %0d direction %0d step %0d: Vref code %0d, expected %0d", pc, d,
                       step[pc], phy_vref_code[6 * pc +: 6], vref_code_of(step[pc])));
      begin_step(pc);
    end else if (step[pc] < 0) begin
      fail($sformatf("PC %0d: first load of a direction without phy_vref_load", pc));
      step[pc] = 0;
      begin_step(pc);
    end else if (probe[pc] >= step_probes[pc]) begin
      fail($sformatf("PC %0d direction %0d step %0d: more than %0d probes", pc, d, step[pc],
                     step_probes[pc]));
    end
    check_codes(pc, "probe");
    window_open[pc] = 1;
    window_start[pc] = cycle + settle;
    window_end[pc] = cycle + settle + lanes_per_checker * dwell - 1;
    if (window_start[pc] < pattern_first[pc])
      fail($sformatf("PC %0d: window from cycle %0d, pattern only from %0d", pc,
                     window_start[pc], pattern_first[pc]));
    window_cycles[pc] = 0;
    for (int lane = 0; lane < pc_lanes; lane++)
      noise_errors[pc * PC_LANES + lane] = 0;
  endfunction

  function automatic void take_restore_load(int pc);
    int d;
    d = int'(phy_dly_target[pc]);
    if (!phy_vref_load[pc] || phy_vref_target[pc] !== phy_dly_target[pc]) begin
      fail($sformatf("PC %0d: restore loads codes and Vref apart", pc));
      return;
    end
    if (!restore_owed(pc, d)) begin
      fail($sformatf("PC %0d: restore load of direction %0d not asked for", pc, d));
      return;
    end
    if (d == 1 && restore_owed(pc, 0))
      fail($sformatf("PC %0d: restore loads write before read", pc));
    restore_done[pc][d]++;
    restore_time[pc][d] = $realtime;
    if (trained_known[d][pc]) begin
      for (int lane = 0; lane < pc_lanes; lane++) begin
        int g;
        g = pc * PC_LANES + lane;
        if (phy_dly_code[7 * g +: 7] !== trained_center[d][g][6:0]) begin
          fail($sformatf("PC %0d direction %0d lane %0d: restored code %0d, trained %0d", pc, d,
                         lane, phy_dly_code[7 * g +: 7], trained_center[d][g][6:0]));
          break;
        end
      end
      if (phy_vref_code[6 * pc +: 6] !== trained_vref[d][pc])
        fail($sformatf("PC %0d direction %0d: restored Vref %0d, trained %0d", pc, d,
                       phy_vref_code[6 * pc +: 6], trained_vref[d][pc]));
    end
    trained_bit[pc] = 1;
  endfunction

  function automatic void take_repair_load(int pc);
    bit by_run;
    by_run = repair_due[pc];
    if (!repair_due[pc] && !restore_owed(pc, 2)) begin
      fail($sformatf("PC %0d: phy_rpr_load with no run ended and no restore", pc));
      return;
    end
    if (trace)
      note($sformatf("PC %0d: phy_rpr_load %s", pc, by_run ? "after its run" : "of a restore"));
    if (by_run) begin
      repair_due[pc] = 0;
      repair_time[pc] = $realtime;
    end else begin
      restore_done[pc][2]++;
      restore_time[pc][2] = $realtime;
    end
    for (int b = pc * 4; b < pc * four + four; b++) begin
      if (!repair_known[b])
        continue;
      if (phy_rpr_en[b] !== repair_expected_enable[b]
          || (repair_expected_enable[b] && phy_rpr_lane[4 * b +: 4] !== repair_expected_lane[b]))
        fail($sformatf("byte %0d: %s repair enable %0b lane %0d, expected %0b lane %0d", b,
                       by_run ? "run" : "restore", phy_rpr_en[b], phy_rpr_lane[4 * b +: 4],
                       repair_expected_enable[b], repair_expected_lane[b]));
    end
    if (by_run)
      trained_bit[pc] = 1;
  endfunction

  // end of a compare window: probe outcome, counts and the next codes
  function automatic void end_window(int pc);
    int v;
    v = step[pc];
    window_open[pc] = 0;
    awaiting_load[pc] = 1;
    window_last[pc] = window_end[pc];
    for (int lane = 0; lane < pc_lanes; lane++) begin
      int g;
      int unsigned sum;
      int unsigned compared;
      g = pc * PC_LANES + lane;
      compared = (window_cycles[pc] + lanes_per_checker - 1 - g % lanes_per_checker)
                 / lanes_per_checker;
      if (valid_low[pc] || !pass_now[g])
        window_errors[g] = 4 * compared;
      else
        window_errors[g] = noise_errors[g];
      sum = step_errors[g * MAX_STEPS + v] + window_errors[g];
      step_errors[g * MAX_STEPS + v] = (sum > 65535) ? 65535 : sum;
    end
    take_probe(pc, probe[pc]);
    probe[pc]++;
    if (probe[pc] < step_probes[pc]) begin
      predict_probe(pc, probe[pc]);
    end else begin
      finish_step(pc);
      if (step[pc] + 1 < vref_steps) begin
        for (int lane = 0; lane < pc_lanes; lane++)
          predicted[pc * PC_LANES + lane] = start[pc * PC_LANES + lane];
      end
    end
  endfunction

  // strobes

  function automatic void take_strobes();
    if ((phy_dly_load | phy_vref_load | phy_pat_start | phy_rpr_load) == 32'd0)
      return;
    for (int pc = 0; pc < pc_count; pc++) begin
      bit loaded;
      loaded = 0;
      if (phy_pat_start[pc] === 1'b1)
        take_pattern_start(pc);
      if ((phy_dly_load[pc] | phy_vref_load[pc] | phy_rpr_load[pc]) !== 1'b0)
        load_strobes[pc]++;

      if (phy_dly_load[pc] === 1'b1) begin
        int d;
        d = int'(phy_dly_target[pc]);
        if ($isunknown(phy_dly_code[280 * pc +: 280]))
          fail($sformatf("PC %0d: phy_dly_code unknown at its load", pc));
        for (int lane = 0; lane < pc_lanes; lane++)
          code_held[d][pc * PC_LANES + lane] = phy_dly_code[7 * (pc * PC_LANES + lane) +: 7];
        loaded = 1;
      end
      if (phy_vref_load[pc] === 1'b1) begin
        if ($isunknown(phy_vref_code[6 * pc +: 6]))
          fail($sformatf("PC %0d: phy_vref_code unknown at its load", pc));
        vref_held[int'(phy_vref_target[pc])][pc] = phy_vref_code[6 * pc +: 6];
        loaded = 1;
      end
      if (loaded) begin
        settling_until[pc] = cycle + settle - 1;
        if (direction_on[pc]) begin
          if (phy_dly_load[pc] === 1'b1)
            take_training_load(pc);
          else
            fail($sformatf("PC %0d: phy_vref_load without phy_dly_load during training", pc));
        end else if (restore_owed(pc, 0) || restore_owed(pc, 1)) begin
          take_restore_load(pc);
        end else begin
          fail($sformatf("PC %0d: load strobe (delay %0b, Vref %0b) with no run or restore", pc,
                         phy_dly_load[pc], phy_vref_load[pc]));
        end
        update_pass(pc);
      end

      if (phy_rpr_load[pc] === 1'b1) begin
        if ($isunknown(phy_rpr_en[4 * pc +: 4]) || $isunknown(phy_rpr_lane[16 * pc +: 16]))
          fail($sformatf("PC %0d: repair outputs unknown at their load", pc));
        take_repair_load(pc);
        for (int b = pc * 4; b < pc * four + four; b++) begin
          repair_enable[b] = phy_rpr_en[b];
          repair_lane[b] = phy_rpr_lane[4 * b +: 4];
        end
      end
    end
  endfunction

  // core reset: strobes stop, and tracking ends once the reset has reached the strobes
  always @(negedge core_rst_n) begin
    reset_pending = 1;
    reset_abort_cycle = cycle + RESET_STROBE_GRACE;
    for (int pc = 0; pc < pc_count; pc++)
      awaiting_load[pc] = 0;
  end

  // one core cycle: take the strobes of this cycle, drive the data of the next
  always @(posedge core_clk) begin
    logic [5119:0] data;
    longint next;
    int in_window_pcs;
    longint cycle_ui;
    longint partition_ui [4];
    int partition_pcs [4];

    cycle++;
    if (reset_pending && cycle >= reset_abort_cycle) begin
      reset_pending = 0;
      core_reset_taken(reset_abort_cycle - RESET_STROBE_GRACE);
    end

    // strobes are undefined from power-up until the first core reset has reached them
    reset_edges = core_rst_n ? 0 : reset_edges + 1;
    if (reset_edges > RESET_STROBE_GRACE)
      live = 1;
    if (live)
      take_strobes();

    for (int pc = 0; pc < pc_count; pc++)
      if (awaiting_load[pc] && cycle > window_last[pc] + FINAL_LOAD_LIMIT) begin
        fail($sformatf("PC %0d: no phy_dly_load after the window that ended in cycle %0d", pc,
                       window_last[pc]));
        awaiting_load[pc] = 0;
      end

    next = cycle + 1;
    in_window_pcs = 0;
    cycle_ui = 0;
    for (int p = 0; p < four; p++) begin
      partition_ui[p] = 0;
      partition_pcs[p] = 0;
    end
    for (int pc = 0; pc < pc_count; pc++) begin
      logic [39:0] chunk;
      logic [159:0] errors;
      bit in_window;
      longint w;
      chunk = '0;
      if (pattern_on[pc] && next >= pattern_first[pc])
        {pattern_state[pc], chunk} = prbs_cycle(pattern_mode[pc], pattern_state[pc]);
      in_window = window_open[pc] && next >= window_start[pc] && next <= window_end[pc];
      w = next - window_start[pc];
      // Every UI is in error outside the compare windows of a run, so that a window that opens
      // early or closes late shows in the counts.
      if (direction_on[pc] ? !in_window : next <= settling_until[pc]) begin
        errors = '1;
      end else begin
        errors = fail_mask[pc];
        if (in_window)
          for (int n = 0; n < noisy_lanes[pc].size(); n++) begin
            int lane;
            int g;
            lane = noisy_lanes[pc][n];
            g = pc * PC_LANES + lane;
            if (lanes_per_checker == 1 || (w % 2) == (g % 2))
              for (int u = 0; u < four; u++)
                if ((w / lanes_per_checker) * 4 + u < noise_now[g]) begin
                  errors[4 * lane + u] = 1'b1;
                  noise_errors[g]++;
                end
          end
      end
      data[160 * pc +: 160] = {chunk, chunk, chunk, chunk} ^ errors;
      if (in_window) begin
        in_window_pcs++;
        partition_pcs[pc / 8]++;
        window_cycles[pc]++;
        if (!valid_low[pc]) begin
          cycle_ui += 160 / lanes_per_checker;
          partition_ui[pc / 8] += 160 / lanes_per_checker;
        end
        if (next == window_end[pc])
          end_window(pc);
      end
    end

    // throughput
    total_compared_ui += cycle_ui;
    if (in_window_pcs > 0) begin
      if (first_window_cycle < 0) begin
        first_window_cycle = next;
        first_window_time = $realtime;
      end
      last_window_cycle = next;
      last_window_time = $realtime;
    end
    for (int s = 0; s < 5; s++) begin
      int count;
      longint ui;
      count = s == 4 ? in_window_pcs : partition_pcs[s];
      ui = s == 4 ? cycle_ui : partition_ui[s];
      if (count > compare_level[s]) begin
        compare_level[s] = count;
        level_cycles[s] = 0;
        level_ui[s] = 0;
        longest_stretch[s] = 0;
        stretch_length[s] = 0;
      end
      if (count > 0 && count == compare_level[s]) begin
        level_cycles[s]++;
        level_ui[s] += ui;
        stretch_length[s]++;
        if (stretch_length[s] > longest_stretch[s])
          longest_stretch[s] = stretch_length[s];
      end else begin
        stretch_length[s] = 0;
      end
    end

    phy_rx_data <= data;
    for (int pc = 0; pc < pc_count; pc++)
      phy_rx_valid[pc] <= !valid_low[pc];
  end

endmodule
