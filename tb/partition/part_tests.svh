  // a snapshot of what the PHY holds
  logic [6:0] held_code [2][LANES];
  logic [5:0] held_vref [2][PCS];
  logic       held_rpr_en [BYTES];
  logic [3:0] held_rpr_lane [BYTES];
  int         held_dly [PCS];
  int         held_vref_loads [PCS];
  int         held_rpr [PCS];

  function automatic void hold_phy();
    for (int i = 0; i < 2 * LANES; i++)
      held_code[i / LANES][i % LANES] = u_phy.code[i / LANES][i % LANES];
    for (int c = 0; c < PCS; c++) begin
      held_vref[0][c] = u_phy.vref[0][c];
      held_vref[1][c] = u_phy.vref[1][c];
      held_dly[c] = u_phy.dly_loads[c];
      held_vref_loads[c] = u_phy.vref_loads[c];
      held_rpr[c] = u_phy.rpr_loads[c];
    end
    for (int b = 0; b < BYTES; b++) begin
      held_rpr_en[b] = u_phy.rpr_en[b];
      held_rpr_lane[b] = u_phy.rpr_lane[b];
    end
  endfunction

  // nothing has been loaded into the PHY since the snapshot
  function automatic void check_held(string when);
    int changed;
    changed = 0;
    for (int c = 0; c < PCS; c++)
      if (u_phy.dly_loads[c] != held_dly[c] || u_phy.vref_loads[c] != held_vref_loads[c]
          || u_phy.rpr_loads[c] != held_rpr[c] || u_phy.vref[0][c] != held_vref[0][c]
          || u_phy.vref[1][c] != held_vref[1][c])
        changed++;
    for (int i = 0; i < 2 * LANES; i++)
      if (u_phy.code[i / LANES][i % LANES] != held_code[i / LANES][i % LANES])
        changed++;
    for (int b = 0; b < BYTES; b++)
      if (u_phy.rpr_en[b] != held_rpr_en[b] || u_phy.rpr_lane[b] != held_rpr_lane[b])
        changed++;
    if (changed > 0)
      fail($sformatf("the PHY took %0d new strobes, codes, Vref or repairs %s", changed, when));
  endfunction

  // APPLY of the chosen strobes, after loads of random values when loads is set
  logic [31:0] loaded_fields [PCS][2][QUADS];
  logic [5:0]  loaded_vref [PCS][2];
  logic        loaded_rpr_en [BYTES];
  logic [3:0]  loaded_rpr_lane [BYTES];

  task automatic apply_check(int pc, logic direction, logic [2:0] choice, bit loads, logic [7:0] quiet);
    int waited;
    int wrong;
    hold_phy();
    if (loads) begin
      for (int q = 0; q < QUADS; q++) begin
        loaded_fields[pc][direction][q] = $urandom;
        u_cmd.push(load_code_word(pc, direction, q, loaded_fields[pc][direction][q]));
      end
      loaded_vref[pc][direction] = 6'($urandom);
      u_cmd.push(load_vref_word(pc, direction, loaded_vref[pc][direction]));
      for (int b = 0; b < 4; b++) begin
        loaded_rpr_en[4 * pc + b] = 1'($urandom);
        loaded_rpr_lane[4 * pc + b] = 4'($urandom_range(9));
        u_cmd.push(load_rpr_word(pc, b, loaded_rpr_en[4 * pc + b], loaded_rpr_lane[4 * pc + b]));
      end
    end
    u_cmd.push(apply_word(pc, direction, choice));
    wait_sent();
    waited = 0;
    while (waited < 64 && !((!choice[0] || u_phy.dly_loads[pc] != held_dly[pc])
                            && (!choice[1] || u_phy.vref_loads[pc] != held_vref_loads[pc])
                            && (!choice[2] || u_phy.rpr_loads[pc] != held_rpr[pc]))) begin
      @(negedge core_clk);
      waited++;
    end
    wait_cycles(16);

    // strobes of the chosen kinds, once, in one cycle
    if (u_phy.dly_loads[pc] - held_dly[pc] != int'(choice[0])
        || u_phy.vref_loads[pc] - held_vref_loads[pc] != int'(choice[1])
        || u_phy.rpr_loads[pc] - held_rpr[pc] != int'(choice[2]))
      fail($sformatf("APPLY %b of PC %0d gave %0d code, %0d Vref and %0d repair strobes", choice, pc,
                     u_phy.dly_loads[pc] - held_dly[pc], u_phy.vref_loads[pc] - held_vref_loads[pc],
                     u_phy.rpr_loads[pc] - held_rpr[pc]));
    else begin
      longint strobe_cycle;
      strobe_cycle = choice[0] ? u_phy.dly_load_cycle[pc] : choice[1] ? u_phy.vref_load_cycle[pc]
                                                                      : u_phy.rpr_load_cycle[pc];
      if ((choice[1] && u_phy.vref_load_cycle[pc] != strobe_cycle)
          || (choice[2] && u_phy.rpr_load_cycle[pc] != strobe_cycle))
        fail($sformatf("APPLY %b of PC %0d raised its strobes in different cycles", choice, pc));
      if (choice[0] && u_phy.dly_load_target[pc] != direction)
        fail($sformatf("APPLY of PC %0d loads codes with target %b", pc, u_phy.dly_load_target[pc]));
      if (choice[1] && u_phy.vref_load_target[pc] != direction)
        fail($sformatf("APPLY of PC %0d loads Vref with target %b", pc, u_phy.vref_load_target[pc]));
    end
    for (int c = 0; c < PCS; c++)
      if (c != pc && quiet[c] && (u_phy.dly_loads[c] != held_dly[c] || u_phy.vref_loads[c] != held_vref_loads[c]
                                  || u_phy.rpr_loads[c] != held_rpr[c]))
        fail($sformatf("APPLY of PC %0d raised strobes of PC %0d", pc, c));

    // values at the PHY
    wrong = 0;
    for (int i = 0; i < 2 * PC_LANES; i++) begin
      int d;
      int lane;
      logic [6:0] expected;
      d = i / PC_LANES;
      lane = pc * PC_LANES + i % PC_LANES;
      expected = (choice[0] && d == direction) ? loaded_fields[pc][d][(i % PC_LANES) / 4][8 * (i % 4) +: 7]
                                               : held_code[d][lane];
      if (u_phy.code[d][lane] != expected)
        wrong++;
    end
    if (wrong > 0)
      fail($sformatf("APPLY %b of PC %0d direction %0d left %0d wrong codes at the PHY", choice, pc, direction, wrong));
    if (u_phy.vref[direction][pc] != (choice[1] ? loaded_vref[pc][direction] : held_vref[direction][pc])
        || u_phy.vref[!direction][pc] != held_vref[!direction][pc])
      fail($sformatf("APPLY %b of PC %0d direction %0d left Vref %0d/%0d at the PHY", choice, pc, direction,
                     u_phy.vref[0][pc], u_phy.vref[1][pc]));
    for (int b = 4 * pc; b < 4 * pc + 4; b++) begin
      logic       enable;
      logic [3:0] lane;
      enable = choice[2] ? loaded_rpr_en[b] : held_rpr_en[b];
      lane = choice[2] ? loaded_rpr_lane[b] : held_rpr_lane[b];
      if (u_phy.rpr_en[b] != enable || (enable && u_phy.rpr_lane[b] != lane))
        fail($sformatf("byte %0d holds repair %b/%0d after APPLY %b, expected %b/%0d", b, u_phy.rpr_en[b],
                       u_phy.rpr_lane[b], choice, enable, lane));
    end
  endtask

  function automatic int first_run(int pc);
    foreach (run_pc[r])
      if (run_pc[r] == pc)
        return r;
    return -1;
  endfunction

  // directed loads before PC 0 trains: every choice of strobes, both directions
  task automatic loads_before_run();
    int pcs [$];
    logic directions [$];
    logic [2:0] choices [$];
    for (int c = 1; c < PCS; c++) begin
      pcs.push_back(c);
      directions.push_back(1'($urandom));
      choices.push_back(3'(c));
    end
    pcs.push_back(5);
    directions.push_back(1'b0);
    choices.push_back(3'b111);
    pcs.push_back(5);
    directions.push_back(1'b1);
    choices.push_back(3'b111);
    pcs.push_back(0);
    directions.push_back(1'b0);
    choices.push_back(3'b100);
    foreach (pcs[i])
      apply_check(pcs[i], directions[i], choices[i], 1, '1);

    // loads alone raise no strobe
    hold_phy();
    for (int q = 0; q < QUADS; q++)
      u_cmd.push(load_code_word(2, 1'b0, q, $urandom));
    u_cmd.push(load_vref_word(2, 1'b1, 6'($urandom)));
    u_cmd.push(load_rpr_word(2, 1, 1'b1, 4'd3));
    wait_sent();
    wait_cycles(64);
    check_held("after loads without APPLY");
  endtask

  // commands that PC 0 ignores while it trains, and loads of the idle PC 3
  task automatic loads_during_run(int burst);
    logic direction;
    direction = (burst == 1 || burst == 2);
    for (int q = 0; q < QUADS; q++)
      u_cmd.push(load_code_word(0, direction, q, $urandom));
    u_cmd.push(load_vref_word(0, direction, 6'($urandom)));
    for (int b = 0; b < 4; b++)
      u_cmd.push(load_rpr_word(0, b, 1'b1, 4'(b + 5)));
    u_cmd.push(apply_word(0, direction, 3'b111));
    u_cmd.push(apply_word(0, !direction, 3'b001));
    u_cmd.push(mask_word(0, '1));
    u_cmd.push(train_word(0, 2'b11, 1'b0));
    if (burst == 0)
      apply_check(3, 1'b1, 3'b111, 1, 8'b1111_1110);
  endtask

  // a reset in mid-run, and a command offered in the first cycle after it
  task automatic interrupted_run();
    settings_t odd;
    settings_t defaults;
    logic [64:0] answers [$];
    odd = settings;
    odd.dwell = 40;
    odd.settle = 30;
    odd.threshold = 3;
    odd.start_code = 50;
    odd.pat_mode = 1;
    odd.pat_seed = 'h1234;
    odd.pat_latency = 12;
    u_phy.set_case(odd, valid_low);
    configure(odd);
    for (int c = 0; c < PCS; c++)
      start_run(first_run(c));
    while (u_phy.step[0] < 1 || u_phy.run_probes[0] < 20)
      @(negedge core_clk);
    wait_cycles($urandom_range(200));

    // strobes may still rise in the first two cycles, before the pin register passes the reset on
    @(posedge core_clk);
    core_srst_n <= 1'b0;
    u_cmd.flush();
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    hold_phy();
    repeat ($urandom_range(6, 10)) @(posedge core_clk);
    core_srst_n <= 1'b1;
    @(negedge core_clk);
    u_cmd.push(mem_rd_word(BANK_RESULT_BEST, 240));
    collect_reads(1, answers);
    if (answers.size() == 1 && answers[0][64])
      fail("MEM_RD of a result bank after the reset answered READ_BUSY");
    check_held("across the reset");

    // the registers are back at their reset values, so only the others are written
    defaults = reset_settings();
    u_res.clear();
    u_phy.set_case(settings, valid_low);
    if (settings.dwell != defaults.dwell) u_cmd.push(cfg_word(REG_DWELL, settings.dwell));
    if (settings.settle != defaults.settle) u_cmd.push(cfg_word(REG_SETTLE, settings.settle));
    if (settings.threshold != defaults.threshold) u_cmd.push(cfg_word(REG_THRESHOLD, settings.threshold));
    if (settings.vref_steps != defaults.vref_steps) u_cmd.push(cfg_word(REG_VREF_STEPS, settings.vref_steps));
    if (settings.vref_start != defaults.vref_start) u_cmd.push(cfg_word(REG_VREF_START, settings.vref_start));
    if (settings.vref_inc != defaults.vref_inc) u_cmd.push(cfg_word(REG_VREF_INC, settings.vref_inc));
    if (settings.start_code != defaults.start_code) u_cmd.push(cfg_word(REG_START_CODE, settings.start_code));
    if (settings.pat_mode != defaults.pat_mode) u_cmd.push(cfg_word(REG_PAT_MODE, settings.pat_mode));
    if (settings.pat_seed != defaults.pat_seed) u_cmd.push(cfg_word(REG_PAT_SEED, settings.pat_seed));
    if (settings.pat_latency != defaults.pat_latency) u_cmd.push(cfg_word(REG_PAT_LATENCY, settings.pat_latency));
    if (settings.min_width != defaults.min_width) u_cmd.push(cfg_word(REG_MIN_WIDTH, settings.min_width));
    wait_sent();
  endtask

  // A read run of PC 7 over one step of eyes set here. Byte 0 is unrepairable: lane 4 passes on
  // two separate ranges, so that its edges are found and its center probe fails, and its spare
  // never passes. Byte 1 is repaired: lane 2 never passes and the spare is the narrowest lane that
  // is not narrow. The SUMMARY must count 35 data lanes with an eye, the narrowest 21 codes wide.
  task automatic figure_run();
    settings_t s;
    logic [63:0] words [$];
    int done_before;
    int waited;
    s = settings;
    s.vref_steps = 1;
    s.start_code = 64;
    s.min_width = 12;
    s.threshold = 0;
    configure(s);
    u_phy.set_case(s, valid_low & 8'h7f);
    for (int l = 0; l < PC_LANES; l++) begin
      logic [47:0] line;
      line = {16'd0, 16'd0, 8'd100, 8'h80 | 8'd30};
      if (l == 4)
        line = {16'd0, 8'd90, 8'h80 | 8'd78, 8'd50, 8'h80 | 8'd40};
      else if (l == 9 || l == 12)
        line = '0;
      else if (l == 19)
        line = {16'd0, 16'd0, 8'd70, 8'h80 | 8'd50};
      u_phy.set_eye(7, 0, 0, l, line);
    end
    u_res.stream_words[7].delete();
    done_before = u_res.done_count[7];
    u_phy.trained_start[7] = 0;
    u_cmd.push(mask_word(7, '0));
    u_cmd.push(train_word(7, 2'b01, 1'b0));
    waited = 0;
    while (u_res.done_count[7] == done_before && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    for (int n = 0; n < STREAM_RESULTS + 2; n++)
      if (u_res.stream_words[7].size() > 0)
        words.push_back(u_res.stream_words[7].pop_front());
    if (words.size() != STREAM_RESULTS + 2) begin
      fail($sformatf("figure run: PC 7 streamed %0d words in %0d cycles", words.size(), waited));
      return;
    end
    void'(check_figure(7, 0, words, 0, '0, s.min_width, "figure run"));
    if (words[STREAM_RESULTS][41:36] != 6'd35 || words[STREAM_RESULTS][35:28] != 8'd21)
      fail($sformatf("figure run: SUMMARY %h, expected 35 data lanes with an eye and width 21",
                     words[STREAM_RESULTS]));
    $display("figure run: SUMMARY %h after %0d cycles", words[STREAM_RESULTS], waited);
    for (int b = 0; b < 4; b++)
      spare_figure_run(b, s.min_width);
  endtask

  // A read run of PC 7 over one step in which every byte is repaired: lane 2 of each byte never
  // passes, and the spares pass 61 codes, but that of byte narrow_byte 21. Each byte keeps its
  // spare's width apart, so the SUMMARY's width of 21 (36 data lanes with an eye) shows that
  // byte's spare width, which no other byte's can stand in for.
  task automatic spare_figure_run(int narrow_byte, int min_width);
    logic [63:0] words [$];
    int done_before;
    int waited;
    for (int l = 0; l < PC_LANES; l++) begin
      logic [47:0] line;
      line = {16'd0, 16'd0, 8'd100, 8'h80 | 8'd30};
      if (l % 10 == 2)
        line = '0;
      else if (l % 10 == 9)
        line = (l / 10 == narrow_byte) ? {16'd0, 16'd0, 8'd70, 8'h80 | 8'd50}
                                       : {16'd0, 16'd0, 8'd90, 8'h80 | 8'd30};
      u_phy.set_eye(7, 0, 0, l, line);
    end
    u_res.stream_words[7].delete();
    done_before = u_res.done_count[7];
    u_cmd.push(train_word(7, 2'b01, 1'b0));
    waited = 0;
    while (u_res.done_count[7] == done_before && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    for (int n = 0; n < STREAM_RESULTS + 2; n++)
      if (u_res.stream_words[7].size() > 0)
        words.push_back(u_res.stream_words[7].pop_front());
    if (words.size() != STREAM_RESULTS + 2) begin
      fail($sformatf("spare figure run %0d: PC 7 streamed %0d words in %0d cycles", narrow_byte, words.size(),
                     waited));
      return;
    end
    void'(check_figure(7, 0, words, 0, '0, min_width, $sformatf("spare figure run %0d", narrow_byte)));
    if (words[STREAM_RESULTS][41:36] != 6'd36 || words[STREAM_RESULTS][35:28] != 8'd21)
      fail($sformatf("spare figure run %0d: SUMMARY %h, expected 36 data lanes with an eye and width 21",
                     narrow_byte, words[STREAM_RESULTS]));
    $display("spare figure run %0d: SUMMARY %h after %0d cycles", narrow_byte, words[STREAM_RESULTS], waited);
  endtask

  // a whole case on one partition
  task automatic train_case(string name, int part, logic [7:0] pcs, test_mode_t mode, bit full);
    if (!load_case(name, part))
      return;
    reset_partition(10);
    u_res.clear();

    // masks of every lane before a reset, which must clear them
    if (mode == MODE_MASKS) begin
      for (int c = 0; c < PCS; c++) begin
        u_cmd.push(mask_word(c, '1));
        mask_since_reset[c] = 0;
      end
      wait_sent();
      wait_cycles(64);
      reset_partition(10);
      masks_from_reset = 1;
    end
    if (mode == MODE_RESET)
      interrupted_run();
    else
      configure(settings);
    if (mode == MODE_LOADS)
      loads_before_run();
    for (int phase = 0; phase < phases; phase++) begin
      run_phase(phase, pcs, mode);
      checkpoint(checkpoints - phases + phase, pcs, full && phase == phases - 1);
    end

    // the repairs loaded before the run are still there
    if (mode == MODE_LOADS)
      apply_check(0, 1'b0, 3'b100, 0, '1);
    if (mode == MODE_MASKS)
      $display("%0d runs ranked against the masks that the reset cleared", masks_left_out);
    check_banks(pcs, full);
  endtask

  initial begin
    string test;
    string cases [$];
    logic [7:0] pcs;
    test_mode_t mode;
    test = "workload";
    void'($value$plusargs("test=%s", test));

    // the parts set their own start values at time zero first
    @(negedge core_clk);
    u_res.stall_percent = 10;
    u_res.stall_longest = 4;
    u_cmd.gap_percent = 10;
    pcs = '1;
    mode = MODE_PLAIN;
    $display("test %s, %0d lanes a checker, core period %0.4f ns", test, LANES_PER_CHECKER, period_ns);
    case (test)
      "workload": cases.push_back("workload_partition");
      "counts": begin
        u_res.stall_percent = 40;
        u_res.stall_longest = 12;
        u_cmd.gap_percent = 40;
        cases.push_back("counts");
      end
      "best_step": cases.push_back("best_step");
      "eyes": cases.push_back("eyes");
      "threshold": begin
        cases.push_back("threshold_0");
        cases.push_back("threshold_254");
      end
      "valid_low": cases.push_back("valid_low");
      "retrain": cases.push_back("retrain");
      "saturation": cases.push_back("saturation");
      "sweep": begin
        cases.push_back("sweep");
        mode = MODE_BUSY;
      end
      "loads": begin
        cases.push_back("eyes");
        pcs = 8'b0000_0001;
        mode = MODE_LOADS;
      end
      "reset": begin
        cases.push_back("valid_low");
        mode = MODE_RESET;
      end
      "spare": begin
        cases.push_back("spare_partition");
        mode = MODE_MASKS;
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    foreach (cases[i])
      train_case(cases[i], 0, pcs, mode, test == "counts");
    if (test == "best_step")
      figure_run();
    if (test == "workload") begin
      $display("all 8 PCs in a compare window for %0d cycles, %0d UI compared in them", u_phy.busy_cycles,
               u_phy.busy_ui);
      if (u_phy.busy_cycles == 0)
        fail("no cycle had all 8 PCs in a compare window");
      else
        $display("FIGURE partition_ui_per_cycle %0d", u_phy.busy_ui / u_phy.busy_cycles);
    end
    finish();
  end
