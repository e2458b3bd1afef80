module trn_top_tb;
  import trn_tb_pkg::*;

  // clocks and resets
  realtime core_period = 0.6896;
  realtime cfg_period = 1.0;
  logic    core_clk = 1'b0;
  logic    cfg_clk = 1'b0;
  logic    core_rst_n = 1'b0;
  logic    cfg_rst_n = 1'b0;
  logic    armed = 1'b0;

  // design ports
  logic          cfg_rx_valid;
  logic [63:0]   cfg_rx_data;
  logic          cfg_rx_ready;
  logic          cfg_tx_valid;
  logic [63:0]   cfg_tx_data;
  logic          cfg_tx_ready;
  logic          scan_en = 1'b0;
  logic [71:0]   scan_in = '0;
  logic [71:0]   scan_out;
  logic [5119:0] phy_rx_data;
  logic [31:0]   phy_rx_valid;
  logic [8959:0] phy_dly_code;
  logic [31:0]   phy_dly_load;
  logic [31:0]   phy_dly_target;
  logic [191:0]  phy_vref_code;
  logic [31:0]   phy_vref_load;
  logic [31:0]   phy_vref_target;
  logic [31:0]   phy_pat_start;
  logic [31:0]   phy_pat_dir;
  logic [7:0]    phy_pat_mode;
  logic [123:0]  phy_pat_seed;
  logic [511:0]  phy_rpr_lane;
  logic [127:0]  phy_rpr_en;
  logic [31:0]   phy_rpr_load;

  trn_top dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_rx_valid    (cfg_rx_valid),
    .cfg_rx_data     (cfg_rx_data),
    .cfg_rx_ready    (cfg_rx_ready),
    .cfg_tx_valid    (cfg_tx_valid),
    .cfg_tx_data     (cfg_tx_data),
    .cfg_tx_ready    (cfg_tx_ready),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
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

  cfg_link_agent link (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .core_rst_n   (core_rst_n),
    .cfg_rx_valid (cfg_rx_valid),
    .cfg_rx_data  (cfg_rx_data),
    .cfg_rx_ready (cfg_rx_ready),
    .cfg_tx_valid (cfg_tx_valid),
    .cfg_tx_data  (cfg_tx_data),
    .cfg_tx_ready (cfg_tx_ready)
  );

  phy_model phy (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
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

  trn_top_checks rules (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .armed           (armed),
    .cfg_rx_valid    (cfg_rx_valid),
    .cfg_rx_ready    (cfg_rx_ready),
    .cfg_tx_valid    (cfg_tx_valid),
    .cfg_tx_ready    (cfg_tx_ready),
    .phy_dly_load    (phy_dly_load),
    .phy_dly_target  (phy_dly_target),
    .phy_vref_load   (phy_vref_load),
    .phy_vref_target (phy_vref_target),
    .phy_pat_start   (phy_pat_start),
    .phy_pat_dir     (phy_pat_dir),
    .phy_pat_mode    (phy_pat_mode),
    .phy_pat_seed    (phy_pat_seed),
    .phy_rpr_load    (phy_rpr_load)
  );

  trn_case case_files ();

  string   test_name = "workload";
  string   case_list = "";
  longint  core_cycle = 0;
  longint  cycle_limit = 100_000;
  bit      full_readback = 0;
  logic [31:0] counter_pcs = '0;
  logic [31:0] result_pcs = '0;
  logic [31:0] summary_pcs = '0;
  int      starts_checked [PCS];
  int      cases_run = 0;
  bit      status_told [PCS];

  // a load strobe reaches the PHY port at most this many core cycles after the busy bit
  // clears or the restore's trailer leaves the core
  localparam int STROBE_LAG = 16;

  // trained_wr reads made while other PCs' results are written
  typedef struct {
    int          id;
    int          word;
    logic [31:0] pcs;
    int          starts [PCS];
  } shared_read_t;
  shared_read_t shared_reads [$];

  // registers as written
  logic [63:0] shadow [16];
  logic [31:0] previous_mask = '0;
  int          previous_starts = 0;
  int          previous_id = -1;

  always @(posedge core_clk)
    core_cycle++;

  // watchdog
  always @(posedge core_clk)
    if (core_cycle == cycle_limit) begin
      fail($sformatf("watchdog: %0d core cycles in test %s", cycle_limit, test_name));
      finish_run();
    end

  initial begin
    real period;
    int unsigned seed;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    if ($value$plusargs("cfg_period_ns=%f", period))
      cfg_period = period;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    #(cfg_period * real'(random_below(97) + 1) / 100.0);
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  initial begin
    #(core_period / 3.0);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // reset helpers: asserted between edges, released between edges

  task automatic between_core_edges();
    @(posedge core_clk);
    #(core_period * real'(random_below(80) + 10) / 100.0);
  endtask

  task automatic between_cfg_edges();
    @(posedge cfg_clk);
    #(cfg_period * real'(random_below(80) + 10) / 100.0);
  endtask

  task automatic reset_registers();
    for (int address = 0; address < 16; address++)
      shadow[address] = reg_range(address[15:0]).reset;
    apply_registers();
  endtask

  task automatic apply_registers();
    phy.dwell = int'(shadow[REG_DWELL]);
    phy.settle = int'(shadow[REG_SETTLE]);
    phy.threshold = int'(shadow[REG_THRESHOLD]);
    phy.vref_steps = int'(shadow[REG_VREF_STEPS]);
    phy.vref_start = int'(shadow[REG_VREF_START]);
    phy.vref_inc = int'(shadow[REG_VREF_INC]);
    phy.start_code = int'(shadow[REG_START_CODE]);
    phy.pat_mode = int'(shadow[REG_PAT_MODE]);
    phy.pat_seed = int'(shadow[REG_PAT_SEED]);
    phy.pat_latency = int'(shadow[REG_PAT_LATENCY]);
    phy.min_width = int'(shadow[REG_MIN_WIDTH]);
  endtask

  task automatic wait_ready(string what);
    longint limit;
    limit = core_cycle + 2000;
    while (cfg_rx_ready !== 1'b1) begin
      @(posedge cfg_clk);
      if (core_cycle > limit) begin
        fail($sformatf("cfg_rx_ready never rose after %s", what));
        finish_run();
      end
    end
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (12) @(posedge cfg_clk);
    armed = 1'b1;
    fork
      begin
        between_core_edges();
        core_rst_n = 1'b1;
      end
      begin
        repeat (random_below(4)) @(posedge cfg_clk);
        between_cfg_edges();
        cfg_rst_n = 1'b1;
      end
    join
    reset_registers();
    wait_ready("power-up");
  endtask

  // A reset is held for at least 8 cycles of both clocks; the registers return to their reset
  // values and the PHY keeps its state.
  task automatic core_reset(int cycles);
    between_core_edges();
    core_rst_n = 1'b0;
    repeat (cycles < 8 ? 8 : cycles) @(posedge cfg_clk);
    between_core_edges();
    core_rst_n = 1'b1;
    reset_registers();
  endtask

  task automatic link_reset(int cycles);
    between_cfg_edges();
    cfg_rst_n = 1'b0;
    repeat (cycles < 8 ? 8 : cycles) @(posedge cfg_clk);
    between_cfg_edges();
    cfg_rst_n = 1'b1;
  endtask

  // requests

  function automatic int post(logic [63:0] header, logic [63:0] data, logic [3:0] status,
                              string what, bit check_data = 0, logic [63:0] expected = '0);
    return link.post(header, data, status, check_data, expected, what);
  endfunction

  task automatic register_write(logic [15:0] address, logic [63:0] value, logic [3:0] status);
    int id;
    logic [3:0] seen;
    logic [63:0] data;
    id = post(request_header(OP_REG_WR, link.tag(), address), value, status,
              $sformatf("write of register 0x%0h = 0x%0h", address, value));
    link.wait_answer(id, seen, data);
    if (seen == ST_OK && status == ST_OK) begin
      shadow[address[3:0]] = value;
      apply_registers();
    end
  endtask

  task automatic register_read(logic [15:0] address, logic [63:0] expected, bit check,
                               output logic [63:0] value);
    int id;
    logic [3:0] seen;
    id = link.post(request_header(OP_REG_RD, link.tag(), address), '0, ST_OK, check, expected,
                   $sformatf("read of register 0x%0h", address));
    link.wait_answer(id, seen, value);
  endtask

  // requests sent back to back; the agent checks their answers in order
  function automatic void write_posted(logic [15:0] address, logic [63:0] value,
                                       logic [3:0] status);
    void'(post(request_header(OP_REG_WR, link.tag(), address), value, status,
               $sformatf("write of register 0x%0h = 0x%0h", address, value)));
  endfunction

  function automatic void read_posted(logic [15:0] address, logic [63:0] expected);
    void'(link.post(request_header(OP_REG_RD, link.tag(), address), '0, ST_OK, 1, expected,
                    $sformatf("read of register 0x%0h", address)));
  endfunction

  function automatic int memory_read(logic [3:0] select, int partition, int bank, int address,
                                     logic [3:0] status, bit check, logic [63:0] expected,
                                     string what);
    return link.post(memory_header(link.tag(), select, partition[1:0], bank[3:0], address[7:0]),
                     '0, status, check, expected, what);
  endfunction

  function automatic logic [63:0] trained_mask();
    logic [31:0] mask;
    for (int pc = 0; pc < pc_count; pc++)
      mask[pc] = phy.trained_bit[pc];
    return {mask, 32'd0};
  endfunction

  // a PC counts as training until its results are written and its repair command is sent
  task automatic check_status(logic [63:0] status);
    for (int pc = 0; pc < pc_count; pc++) begin
      if (status_told[pc] || status[pc])
        continue;
      if (phy.run_on[pc] || phy.repair_due[pc]) begin
        status_told[pc] = 1;
        watch_idle_claim(pc, status);
      end else if (phy.trained_bit[pc] && !status[32 + pc]) begin
        status_told[pc] = 1;
        fail($sformatf("STATUS 0x%0h shows PC %0d idle before its trained bit is set", status,
                       pc));
      end
    end
  endtask

  // The busy bit was read in the core before the response reached the pins, so the bound on
  // the repair strobe is taken from the response, which can only loosen it.
  task automatic watch_idle_claim(int pc, logic [63:0] status);
    fork
      begin
        realtime seen;
        int waited;
        seen = $realtime;
        waited = 0;
        while ((phy.run_on[pc] || phy.repair_due[pc]) && waited < 4 * STROBE_LAG) begin
          @(posedge core_clk);
          waited++;
        end
        if (phy.run_on[pc] || phy.repair_due[pc])
          fail($sformatf("STATUS 0x%0h read at %t shows PC %0d idle, no repair load %0d cycles later",
                         status, seen, pc, waited));
        else if (phy.repair_time[pc] - core_period > seen + STROBE_LAG * core_period)
          fail($sformatf("STATUS 0x%0h read at %t shows PC %0d idle, its repair is loaded at %t",
                         status, seen, pc, phy.repair_time[pc]));
      end
    join_none
  endtask

  // wait until no PC is queued or training and every run's results and repairs are out
  task automatic wait_design_idle(string what);
    longint limit;
    logic [63:0] status;
    int mismatches;
    int owed_polls;
    limit = core_cycle + 400_000;
    mismatches = 0;
    owed_polls = 0;
    link.wait_idle();
    forever begin
      register_read(REG_STATUS, '0, 0, status);
      check_status(status);
      if (status[31:0] == 0 && phy.runs_idle() && phy.extra_reads_owed() != 0) begin
        owed_polls++;
        if (owed_polls == 3) begin
          fail($sformatf("%s: STATUS 0x%0h shows every PC idle, PCs 0x%0h owe a read run", what,
                         status, phy.extra_reads_owed()));
          phy.drop_extra_reads();
        end
      end
      if (status[31:0] == 0 && phy.all_idle()) begin
        if (status[63:32] == trained_mask()[63:32])
          break;
        mismatches++;
        if (mismatches == 3) begin
          fail($sformatf("%s: idle with STATUS 0x%0h, trained bits expected 0x%0h", what, status,
                         trained_mask()[63:32]));
          break;
        end
      end
      if (core_cycle > limit) begin
        fail($sformatf("%s: still busy, STATUS 0x%0h, trained bits expected 0x%0h", what,
                       status, trained_mask()[63:32]));
        finish_run();
      end
      if ($test$plusargs("shared_reads"))
        read_while_writing();
      else
        repeat (60) @(posedge cfg_clk);
    end
  endtask

  // Reads of trained_wr meet the intake's writes of other PCs. A word whose PCs were idle when
  // it was asked for and never run again in the case must read as the case's final word.
  task automatic read_while_writing();
    for (int k = 0; k < 8; k++) begin
      shared_read_t entry;
      entry.word = int'(random_below(164));
      entry.pcs = '0;
      if (entry.word < 160)
        entry.pcs[entry.word / 5] = 1'b1;
      else
        entry.pcs[8 * (entry.word - 160) +: 8] = 8'hFF;
      for (int pc = 0; pc < pc_count; pc++) begin
        entry.starts[pc] = phy.pattern_starts[pc];
        if (entry.pcs[pc] && (phy.run_on[pc] || phy.repair_due[pc]))
          entry.starts[pc] = -1;
      end
      entry.id = link.post(memory_header(link.tag(), MEM_TRAINED_WR, 2'd0, 4'd0, entry.word[7:0]),
                           '0, ST_OK, 0, '0, $sformatf("trained_wr word %0d while training",
                                                        entry.word), 1);
      shared_reads.push_back(entry);
    end
    link.wait_idle();
  endtask

  task automatic check_shared_reads();
    int checked;
    checked = 0;
    foreach (shared_reads[k]) begin
      logic [3:0] status;
      logic [63:0] value;
      bit stable;
      stable = 1;
      for (int pc = 0; pc < pc_count; pc++)
        if (shared_reads[k].pcs[pc] && shared_reads[k].starts[pc] != phy.pattern_starts[pc])
          stable = 0;
      link.wait_answer(shared_reads[k].id, status, value);
      if (!stable || status != ST_OK)
        continue;
      checked++;
      if (value !== case_files.trained_wr[shared_reads[k].word])
        fail($sformatf("trained_wr word %0d read during training as 0x%0h, expected 0x%0h",
                       shared_reads[k].word, value, case_files.trained_wr[shared_reads[k].word]));
    end
    note($sformatf("%0d of %0d trained_wr reads during training checked", checked,
                   shared_reads.size()));
    shared_reads.delete();
  endtask

  function automatic string load_kind(int k);
    case (k)
      0: return "read";
      1: return "write";
      default: return "repair";
    endcase
  endfunction

  // The answer to a RESTORE and its last strobes can come in either order. The trailer leaves
  // the core before it is sampled at the pins, so the bound is taken from the pins.
  task automatic watch_restore(int id, logic [31:0] mask, logic [2:0] options);
    int target [PCS][3];
    for (int pc = 0; pc < pc_count; pc++)
      for (int k = 0; k < 3; k++)
        target[pc][k] = phy.restore_asked[pc][k];
    fork
      begin
        logic [3:0] seen;
        logic [63:0] data;
        link.wait_answer(id, seen, data);
        if (seen == ST_OK) begin
          repeat (STROBE_LAG + 4) @(posedge core_clk);
          for (int pc = 0; pc < pc_count; pc++)
            for (int k = 0; k < 3; k++)
              if (mask[pc] && options[k] && phy.restore_done[pc][k] < target[pc][k])
                fail($sformatf("RESTORE of mask 0x%0h answered at %t, no %s load of PC %0d %0d cycles later",
                               mask, link.answer_time[id], load_kind(k), pc, STROBE_LAG + 4));
              else if (mask[pc] && options[k] && phy.restore_time[pc][k] - core_period
                       > link.answer_time[id] + STROBE_LAG * core_period)
                fail($sformatf("RESTORE of mask 0x%0h answered at %t, the %s load of PC %0d taken at %t",
                               mask, link.answer_time[id], load_kind(k), pc,
                               phy.restore_time[pc][k]));
        end
      end
    join_none
  endtask

  // case runner

  task automatic load_case(string name);
    case_files.load(name);
    if (case_files.pcs() != 32) begin
      fail($sformatf("case %s holds %0d PCs, the top bench runs cases of 32", name,
                     case_files.pcs()));
      finish_run();
    end
    phy.load_case(case_files.folder, case_files.vref_steps(), case_files.valid_low());
    check_pattern();
    for (int k = 0; k < case_files.grant_count(); k++)
      phy.expect_run(int'(case_files.grants[k][4:0]), int'(case_files.grants[k][9:8]),
                     case_files.grants[k][12]);
    note($sformatf("case %s: %0d requests, %0d runs", name, case_files.request_count(),
                   case_files.grant_count()));
  endtask

  // the bench's pattern generator against the model's first cycles
  task automatic check_pattern();
    logic [30:0] state;
    logic [1:0] mode;
    mode = case_files.config_words[7][1:0];
    state = prbs_seed(mode, case_files.config_words[8][30:0]);
    for (int n = 0; n < pattern_lines; n++) begin
      logic [39:0] bits;
      {state, bits} = prbs_cycle(mode, state);
      if (bits !== case_files.pattern[n]) begin
        fail($sformatf("pattern cycle %0d: bench 0x%0h, case 0x%0h", n, bits,
                       case_files.pattern[n]));
        break;
      end
    end
  endtask

  // register of each config.hex line
  function automatic logic [15:0] case_register(int line);
    case (line)
      0: return REG_DWELL;
      1: return REG_SETTLE;
      2: return REG_THRESHOLD;
      3: return REG_VREF_STEPS;
      4: return REG_VREF_START;
      5: return REG_VREF_INC;
      6: return REG_START_CODE;
      7: return REG_PAT_MODE;
      8: return REG_PAT_SEED;
      9: return REG_PAT_LATENCY;
      10: return REG_MIN_WIDTH;
      default: return REG_MAX_ACTIVE;
    endcase
  endfunction

  task automatic configure_case();
    for (int k = 0; k < config_registers; k++)
      write_posted(case_register(k), case_files.config_words[k], ST_OK);
    link.wait_idle();
    for (int k = 0; k < config_registers; k++)
      shadow[case_register(k)] = case_files.config_words[k];
    apply_registers();
  endtask

  task automatic wait_started(logic [31:0] mask, int starts_before);
    int pc;
    longint limit;
    pc = 0;
    while (pc < 31 && !mask[pc])
      pc++;
    limit = core_cycle + 200_000;
    while (phy.pattern_starts[pc] == starts_before) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("PC %0d never started", pc));
        finish_run();
      end
    end
  endtask

  task automatic send_case_request(logic [139:0] line, int index);
    logic [3:0] opcode;
    logic [3:0] status;
    logic [63:0] header;
    logic [63:0] data;
    int id;
    status = line[131:128];
    header = line[127:64];
    data = line[63:0];
    opcode = header[63:60];
    if (opcode == OP_RESTORE && status == ST_OK)
      for (int pc = 0; pc < pc_count; pc++)
        if (data[pc])
          phy.expect_restore(pc, int'(data[34:32]));
    id = link.post(header, data, status, 0, '0,
                   $sformatf("case %s request %0d", case_files.folder, index));
    if (opcode == OP_RESTORE)
      watch_restore(id, data[31:0], data[34:32]);
    if (opcode == OP_REG_WR && status == ST_OK) begin
      shadow[header[3:0]] = data;
      apply_registers();
    end
    if (opcode == OP_RETRAIN || opcode == OP_RESTORE) begin
      previous_mask = data[31:0];
      previous_starts = phy.pattern_starts[lowest_pc(previous_mask)];
    end
    previous_id = id;
  endtask

  function automatic int lowest_pc(logic [31:0] mask);
    for (int pc = 0; pc < pc_count; pc++)
      if (mask[pc])
        return pc;
    return 0;
  endfunction

  task automatic run_case_requests(int first_checkpoint);
    int checkpoint;
    checkpoint = first_checkpoint;
    for (int index = 0; index < case_files.request_count(); index++) begin
      logic [139:0] line;
      logic [3:0] seen;
      logic [63:0] value;
      line = case_files.requests[index];
      case (line[135:132])
        4'd0: wait_design_idle($sformatf("request %0d", index));
        4'd1: if (previous_id >= 0) link.wait_answer(previous_id, seen, value);
        4'd2: begin
          if (previous_id >= 0)
            link.wait_answer(previous_id, seen, value);
          wait_started(previous_mask, previous_starts);
        end
        default: fail($sformatf("request %0d: unknown condition %0d", index, line[135:132]));
      endcase
      case (line[139:136])
        4'd0: begin
          send_case_request(line, index);
          if (index == 0 && cases_run == 0)
            training_hooks();
        end
        4'd1: begin
          core_reset(8 + random_below(8));
          wait_ready("a case's core reset");
          previous_id = -1;
        end
        4'd2: begin
          wait_design_idle("checkpoint");
          check_counters(checkpoint);
          checkpoint++;
        end
        4'd3: power_up_scramble(line[63:0], index);
        default: fail($sformatf("request %0d: unknown action %0d", index, line[139:136]));
      endcase
    end
  endtask

  // The bench cannot write the design's memories or registers, so the scramble is the
  // simulator's random initial state, and the seed of the case line goes unused. It can only
  // come before the first run, and the reads show that the memories came up scrambled.
  task automatic power_up_scramble(logic [63:0] seed, int index);
    int ids [136];
    int set_bits;
    int valid_bits;
    int started;
    started = 0;
    for (int pc = 0; pc < pc_count; pc++)
      started += phy.pattern_starts[pc];
    if (cases_run > 0 || started > 0) begin
      fail($sformatf("request %0d: a power-up scramble can only come first in a run", index));
      return;
    end
    for (int word = 0; word < 128; word++)
      ids[word] = memory_read(MEM_REPAIR_MAP, 0, 0, word, ST_OK, 0, '0,
                              $sformatf("repair_map word %0d after power-up", word));
    for (int word = 0; word < 8; word++)
      ids[128 + word] = memory_read(word < 4 ? MEM_TRAINED_RD : MEM_TRAINED_WR, 0, 0,
                                    160 + word % 4, ST_OK, 0, '0,
                                    $sformatf("Vref word %0d after power-up", word));
    set_bits = 0;
    valid_bits = 0;
    foreach (ids[k]) begin
      logic [3:0] status;
      logic [63:0] value;
      link.wait_answer(ids[k], status, value);
      if (k < 128)
        set_bits += $countones(value[31:6]);
      else
        for (int c = 0; c < 8; c++)
          valid_bits += int'(value[8 * c + 7]);
    end
    note($sformatf("power-up (case seed 0x%0h unused): %0d narrow-lane bits set in repair_map, %0d of 64 Vref valid bits set",
                   seed, set_bits, valid_bits));
    if (set_bits == 0)
      fail("power-up scramble: repair_map reads all zero, so the run needs the simulator's random initial state");
    phy.forget_stored_lanes();
  endtask

  // PCs whose banks and memory words are read back, as the case names them
  task automatic choose_readback();
    counter_pcs = full_readback ? 32'hFFFF_FFFF : case_files.read_counters();
    result_pcs = full_readback ? 32'hFFFF_FFFF : case_files.read_results();
    summary_pcs = case_files.read_summaries() | result_pcs;
    if (counter_pcs == 0)
      fail($sformatf("case %s names no PC whose counter bank is read back", case_files.folder));
    for (int pc = 0; pc < pc_count; pc++)
      starts_checked[pc] = phy.pattern_starts[pc];
  endtask

  // checks made while the case's first training runs
  task automatic training_hooks();
    logic [3:0] seen;
    logic [63:0] value;
    if (!$test$plusargs("busy") && !$test$plusargs("link_resets"))
      return;
    link.wait_answer(previous_id, seen, value);
    wait_started(32'h1, 0);
    if ($test$plusargs("busy"))
      busy_checks();
    if ($test$plusargs("link_resets"))
      link_reset_checks();
  endtask

  // counter banks: the bench's counts against the model's for every PC, the design's for the
  // read-back PCs that trained since the last checkpoint
  task automatic check_counters(int checkpoint);
    int steps;
    steps = case_files.vref_steps();
    for (int pc = 0; pc < pc_count; pc++)
      for (int word = 0; word < steps * 10; word++) begin
        logic [63:0] counted;
        for (int k = 0; k < four; k++) begin
          int unsigned count;
          count = phy.step_errors[(pc * 40 + 4 * (word % 10) + k) * MAX_STEPS + word / 10];
          counted[16 * k +: 16] = count[15:0];
        end
        if (counted !== model_counter(checkpoint, pc, word)) begin
          fail($sformatf("checkpoint %0d PC %0d counter word %0d: bench counted 0x%0h, model 0x%0h",
                         checkpoint, pc, word, counted, model_counter(checkpoint, pc, word)));
          break;
        end
      end
    for (int pc = 0; pc < pc_count; pc++) begin
      if (!counter_pcs[pc] || phy.pattern_starts[pc] == starts_checked[pc])
        continue;
      starts_checked[pc] = phy.pattern_starts[pc];
      for (int word = 0; word < 256; word++) begin
        if (!full_readback && word > steps * 10 && word < 255)
          continue;
        void'(memory_read(MEM_PARTITION, pc / 8, pc % 8, word, ST_OK, 1,
                          word < steps * 10 ? model_counter(checkpoint, pc, word) : '0,
                          $sformatf("checkpoint %0d PC %0d counter word %0d", checkpoint, pc,
                                    word)));
      end
    end
    link.wait_idle();
  endtask

  function automatic logic [63:0] model_counter(int checkpoint, int pc, int word);
    int steps;
    steps = case_files.vref_steps();
    return case_files.counters[((checkpoint * 32 + pc) * steps + word / 10) * 10 + word % 10];
  endfunction

  function automatic logic [63:0] result_word(int bank, int pc, int word);
    logic [63:0] expected;
    int d;
    int kind;
    int g;
    d = word / 120;
    kind = (word % 120) / 40;
    g = word % 5;
    for (int k = 0; k < 8; k++) begin
      logic [23:0] fields;
      int line;
      line = (pc * 2 + d) * 40 + 8 * g + k;
      fields = bank == 1 ? case_files.best[line] : case_files.last[line];
      expected[8 * k +: 8] = fields[8 * kind +: 8];
    end
    return expected;
  endfunction

  // partition result banks, top memories, registers and what the PHY holds
  task automatic check_results();
    int log_ids [256];
    int entries;
    logic [63:0] value;

    // result banks and summaries
    for (int pc = 0; pc < pc_count; pc++) begin
      if (!summary_pcs[pc])
        continue;
      for (int bank = 0; bank < two && result_pcs[pc]; bank++)
        for (int d = 0; d < two; d++)
          for (int kind = 0; kind < 3; kind++)
            for (int g = 0; g < 5; g++) begin
              int word;
              if (bank == 0 && kind != 2 && !full_readback)
                continue;
              word = d * 120 + kind * 40 + (pc % 8) * 5 + g;
              void'(memory_read(MEM_PARTITION, pc / 8, 8 + bank, word, ST_OK, 1,
                                result_word(bank, pc, word),
                                $sformatf("PC %0d result bank %0d word %0d", pc, bank, word)));
            end
      for (int d = 0; d < two; d++)
        void'(memory_read(MEM_PARTITION, pc / 8, 9, 240 + 8 * d + pc % 8, ST_OK, 1,
                          case_files.summary[pc * 2 + d],
                          $sformatf("PC %0d summary word of direction %0d", pc, d)));
    end

    // top memories: the words of the PCs whose banks are read, and every Vref word
    for (int pc = 0; pc < pc_count; pc++)
      for (int g = 0; g < 5 && (counter_pcs[pc] || result_pcs[pc]); g++) begin
        int word;
        word = pc * 5 + g;
        void'(memory_read(MEM_TRAINED_RD, 0, 0, word, ST_OK, 1, case_files.trained_rd[word],
                          $sformatf("trained_rd word %0d", word)));
        void'(memory_read(MEM_TRAINED_WR, 0, 0, word, ST_OK, 1, case_files.trained_wr[word],
                          $sformatf("trained_wr word %0d", word)));
      end
    for (int word = 160; word < 164; word++) begin
      void'(memory_read(MEM_TRAINED_RD, 0, 0, word, ST_OK, 1, case_files.trained_rd[word],
                        $sformatf("trained_rd word %0d", word)));
      void'(memory_read(MEM_TRAINED_WR, 0, 0, word, ST_OK, 1, case_files.trained_wr[word],
                        $sformatf("trained_wr word %0d", word)));
    end
    for (int b = 0; b < byte_total; b++)
      if (full_readback || case_files.repair_map[b][31:6] != 0 || counter_pcs[b / 4]
          || summary_pcs[b / 4])
        void'(memory_read(MEM_REPAIR_MAP, 0, 0, b, ST_OK, 1, {32'd0, case_files.repair_map[b]},
                          $sformatf("repair_map word %0d", b)));
    entries = case_files.log_entries();
    for (int word = 0; word < entries; word++)
      log_ids[word] = memory_read(MEM_FAIL_LOG, 0, 0, word, ST_OK, 0, '0,
                                  $sformatf("fail_log word %0d", word));
    register_read(REG_FAIL_COUNT, {48'd0, case_files.fail_count()}, 1, value);
    register_read(REG_STATUS, case_files.status(), 1, value);
    link.wait_idle();
    check_fail_log(log_ids, entries);
    check_bench_against_model();
    check_phy_state();
  endtask

  // the log's order is binding within a PC and free between PCs
  task automatic check_fail_log(int log_ids [256], int entries);
    logic [31:0] words [256];
    for (int word = 0; word < entries; word++) begin
      logic [3:0] status;
      logic [63:0] value;
      link.wait_answer(log_ids[word], status, value);
      words[word] = value[31:0];
      if (value[63:32] != 0)
        fail($sformatf("fail_log word %0d: 0x%0h is not zero-extended", word, value));
    end
    for (int pc = 0; pc < pc_count; pc++) begin
      logic [31:0] seen [$];
      logic [31:0] wanted [$];
      for (int word = 0; word < entries; word++) begin
        if (int'(words[word][27:23]) == pc)
          seen.push_back(words[word]);
        if (int'(case_files.fail_log[word][27:23]) == pc)
          wanted.push_back(case_files.fail_log[word]);
      end
      if (seen.size() != wanted.size())
        fail($sformatf("fail_log: %0d entries of PC %0d, expected %0d", seen.size(), pc,
                       wanted.size()));
      else
        foreach (seen[k])
          if (seen[k] !== wanted[k]) begin
            fail($sformatf("fail_log: entry %0d of PC %0d is 0x%0h, expected 0x%0h", k, pc,
                           seen[k], wanted[k]));
            break;
          end
    end
  endtask

  // the bench's own search and repair predictions against the model's results
  task automatic check_bench_against_model();
    for (int pc = 0; pc < pc_count; pc++)
      for (int d = 0; d < two; d++) begin
        if (phy.trained_vref[d][pc] !== case_files.summary[pc * 2 + d][47:42])
          fail($sformatf("PC %0d direction %0d: bench trained Vref %0d, model %0d", pc, d,
                         phy.trained_vref[d][pc], case_files.summary[pc * 2 + d][47:42]));
        for (int lane = 0; lane < pc_lanes; lane++)
          if (phy.trained_center[d][pc * PC_LANES + lane]
              !== case_files.best[(pc * 2 + d) * 40 + lane][23:16]) begin
            fail($sformatf("PC %0d direction %0d lane %0d: bench center 0x%0h, model 0x%0h", pc,
                           d, lane, phy.trained_center[d][pc * PC_LANES + lane],
                           case_files.best[(pc * 2 + d) * 40 + lane][23:16]));
            break;
          end
      end
    for (int b = 0; b < byte_total; b++)
      if (phy.repair_known[b] && (phy.repair_expected_enable[b] !== case_files.repair_map[b][31]
          || phy.repair_expected_lane[b] !== case_files.repair_map[b][29:26]))
        fail($sformatf("byte %0d: bench repair %0b lane %0d, model word 0x%0h", b,
                       phy.repair_expected_enable[b], phy.repair_expected_lane[b],
                       case_files.repair_map[b]));
  endtask

  task automatic check_phy_state(logic [31:0] read_left_out = '0);
    for (int pc = 0; pc < pc_count; pc++) begin
      for (int d = 0; d < two; d++) begin
        logic [5:0] vref;
        if (d == 0 && read_left_out[pc])
          continue;
        vref = case_files.summary[pc * 2 + d][47:42];
        if (phy.vref_held[d][pc] !== vref)
          fail($sformatf("PHY holds Vref %0d for PC %0d direction %0d, expected %0d",
                         phy.vref_held[d][pc], pc, d, vref));
        for (int lane = 0; lane < pc_lanes; lane++) begin
          logic [6:0] code;
          code = case_files.best[(pc * 2 + d) * 40 + lane][22:16];
          if (phy.code_held[d][pc * PC_LANES + lane] !== code) begin
            fail($sformatf("PHY holds code %0d for PC %0d direction %0d lane %0d, expected %0d",
                           phy.code_held[d][pc * PC_LANES + lane], pc, d, lane, code));
            break;
          end
        end
      end
    end
    for (int b = 0; b < byte_total; b++) begin
      logic [31:0] word;
      word = case_files.repair_map[b];
      if (phy.repair_enable[b] !== word[31] || (word[31] && phy.repair_lane[b] !== word[29:26]))
        fail($sformatf("PHY holds repair %0b lane %0d for byte %0d, repair_map word 0x%0h",
                       phy.repair_enable[b], phy.repair_lane[b], b, word));
    end
  endtask

  // a RESTORE is refused while a chosen direction's Vref valid bit is clear for a PC of its mask
  function automatic logic [3:0] restore_status(logic [31:0] mask, logic [2:0] options,
                                                string what);
    logic [3:0] status;
    status = ST_OK;
    for (int pc = 0; pc < pc_count; pc++)
      for (int d = 0; d < two; d++)
        if (mask[pc] && options[d]) begin
          if (!phy.vref_known[d][pc])
            fail($sformatf("%s: the bench cannot tell the Vref valid bit of PC %0d direction %0d",
                           what, pc, d));
          else if (!phy.vref_valid[d][pc])
            status = ST_BAD;
        end
    return status;
  endfunction

  // A restore loads the top memories into the PHY, where they are compared. A refused one
  // must leave every strobe of its PCs low.
  task automatic restore_pcs(logic [31:0] mask, logic [2:0] options, string what);
    int id;
    logic [3:0] status;
    int strobes [PCS];
    status = restore_status(mask, options, what);
    for (int pc = 0; pc < pc_count; pc++) begin
      strobes[pc] = phy.load_strobes[pc];
      if (mask[pc] && status == ST_OK)
        phy.expect_restore(pc, int'(options));
    end
    id = post(request_header(OP_RESTORE, link.tag(), 16'd0), {29'd0, options, mask}, status, what);
    if (status == ST_OK)
      watch_restore(id, mask, options);
    link.wait_idle();
    repeat (STROBE_LAG + 4) @(posedge core_clk);
    if (status == ST_OK && phy.restore_pending(mask))
      fail($sformatf("%s: some loads never came", what));
    for (int pc = 0; pc < pc_count; pc++)
      if (mask[pc] && status != ST_OK && phy.load_strobes[pc] != strobes[pc])
        fail($sformatf("%s: refused, yet PC %0d took %0d load strobes", what, pc,
                       phy.load_strobes[pc] - strobes[pc]));
  endtask

  // words 160 to 163 of both memories: each PC's Vref valid bit, and its code while valid
  task automatic check_vref_words(string what);
    int ids [2][4];
    for (int d = 0; d < two; d++)
      for (int word = 0; word < four; word++)
        ids[d][word] = memory_read(d == 0 ? MEM_TRAINED_RD : MEM_TRAINED_WR, 0, 0, 160 + word,
                                   ST_OK, 0, '0, $sformatf("%s: %s word %0d", what,
                                                           d == 0 ? "trained_rd" : "trained_wr",
                                                           160 + word));
    for (int d = 0; d < two; d++)
      for (int word = 0; word < four; word++) begin
        logic [3:0] status;
        logic [63:0] value;
        link.wait_answer(ids[d][word], status, value);
        if (status != ST_OK)
          continue;
        for (int c = 0; c < 8; c++) begin
          int pc;
          logic [7:0] field;
          pc = 8 * word + c;
          field = value[8 * c +: 8];
          if (!phy.vref_known[d][pc])
            continue;
          if (field[7] !== phy.vref_valid[d][pc])
            fail($sformatf("%s: Vref valid bit of PC %0d direction %0d is %0b, expected %0b", what,
                           pc, d, field[7], phy.vref_valid[d][pc]));
          else if (field[7] && phy.trained_known[d][pc] && field[5:0] !== phy.trained_vref[d][pc])
            fail($sformatf("%s: Vref code of PC %0d direction %0d is %0d, expected %0d", what, pc,
                           d, field[5:0], phy.trained_vref[d][pc]));
        end
      end
  endtask

  task automatic run_case(string name);
    load_case(name);
    choose_readback();
    configure_case();
    run_case_requests(0);
    wait_design_idle("end of case");
    note($sformatf("case %s trained by core cycle %0d", name, core_cycle));
    check_results();
    check_shared_reads();
    phy.finish_case_runs();
    note($sformatf("case %s read back by core cycle %0d", name, core_cycle));
    // every PC at once, so that the command links of all four partitions back up
    restore_pcs(32'hFFFF_FFFF, 3'd7, $sformatf("restore after case %s", name));
    check_phy_state();
  endtask

  // register file: reset values, ranges, read-only registers and refused requests
  task automatic register_test();
    read_posted(REG_ID, ID_VALUE);
    read_posted(REG_STATUS, 64'd0);
    read_posted(REG_FAIL_COUNT, 64'd0);
    for (int address = 2; address < 14; address++)
      read_posted(address[15:0], reg_range(address[15:0]).reset);
    for (int address = 2; address < 14; address++) begin
      reg_range_t range;
      range = reg_range(address[15:0]);
      if (range.lowest > 0)
        write_posted(address[15:0], range.lowest - 1, ST_BAD);
      write_posted(address[15:0], range.highest + 1, ST_BAD);
      write_posted(address[15:0], range.lowest | 64'h1_0000_0000_0000, ST_BAD);
      write_posted(address[15:0], range.highest, ST_OK);
      read_posted(address[15:0], range.highest);
      write_posted(address[15:0], range.lowest, ST_OK);
      read_posted(address[15:0], range.lowest);
    end
    write_posted(REG_THRESHOLD, 64'd255, ST_BAD);
    read_posted(REG_THRESHOLD, reg_range(REG_THRESHOLD).lowest);
    write_posted(REG_ID, 64'd0, ST_BAD);
    write_posted(REG_STATUS, 64'd0, ST_BAD);
    write_posted(REG_FAIL_COUNT, 64'd1, ST_BAD);
    write_posted(16'h00F, 64'd0, ST_BAD);
    write_posted(16'h100, 64'd0, ST_BAD);
    read_posted(REG_ID, ID_VALUE);
    void'(post(request_header(4'h0, link.tag(), 16'd0), '0, ST_BAD, "opcode 0x0"));
    void'(post(request_header(4'h8, link.tag(), 16'd0), '0, ST_BAD, "opcode 0x8"));
    void'(post(request_header(4'hF, link.tag(), 16'd0), '0, ST_BAD, "opcode 0xF"));
    void'(post(request_header(OP_REG_RD, link.tag(), 16'h0F0), '0, ST_BAD, "read of register 0x0F0"));
    void'(memory_read(4'h5, 0, 0, 0, ST_BAD, 0, '0, "memory select 5"));
    void'(memory_read(MEM_PARTITION, 1, 10, 0, ST_BAD, 0, '0, "partition bank 10"));
    void'(post(request_header(OP_RETRAIN, link.tag(), 16'd0), {29'd0, 3'd3, 32'd0}, ST_BAD,
               "RETRAIN with an empty mask"));
    void'(post(request_header(OP_RETRAIN, link.tag(), 16'd0), {29'd0, 3'd4, 32'd1}, ST_BAD,
               "RETRAIN with no direction"));
    void'(post(request_header(OP_RESTORE, link.tag(), 16'd0), {29'd0, 3'd0, 32'd1}, ST_BAD,
               "RESTORE with no option"));
    void'(post(request_header(OP_RESTORE, link.tag(), 16'd0), {29'd0, 3'd7, 32'd0}, ST_BAD,
               "RESTORE with an empty mask"));
    void'(link.post(request_header(OP_STATUS, link.tag(), 16'd0), '0, ST_OK, 1, 64'd0,
                    "STATUS request"));
    link_word_walk();
    for (int address = 2; address < 14; address++)
      write_posted(address[15:0], reg_range(address[15:0]).reset, ST_OK);
    for (int address = 2; address < 14; address++)
      read_posted(address[15:0], reg_range(address[15:0]).reset);
    link.wait_idle();
    reset_registers();
  endtask

  // Every bit of both request words is set and cleared in every entry of the request FIFO. A
  // header always lands in an even entry, so each unknown address is sent four times running.
  task automatic link_word_walk();
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      logic [63:0] single;
      single = 64'd1 << bit_index;
      write_posted(REG_PAT_SEED, single, ST_OK);
      read_posted(REG_PAT_SEED, single);
      write_posted(REG_PAT_SEED, ~single & 64'h7FFF_FFFF, ST_OK);
      read_posted(REG_PAT_SEED, ~single & 64'h7FFF_FFFF);
      read_posted(REG_ID, ID_VALUE);
    end
    for (int bit_index = 31; bit_index < 64; bit_index++)
      write_posted(REG_PAT_SEED, (64'd1 << bit_index) | 64'd5, ST_BAD);
    read_posted(REG_PAT_SEED, 64'h7FFF_FFFF & ~64'h4000_0000);
    for (int bit_index = 4; bit_index < 16; bit_index++)
      for (int k = 0; k < four; k++)
        void'(post(request_header(OP_REG_RD, link.tag(), 16'd1 << bit_index), '0, ST_BAD,
                   $sformatf("read of register 0x%0h", 16'd1 << bit_index)));
  endtask

  // requests while PCs are queued or training: refused or answered, never applied
  task automatic busy_checks();
    logic [63:0] value;
    void'(memory_read(MEM_PARTITION, 0, 0, 0, ST_BUSY, 0, '0, "counter bank read while PC 0 trains"));
    void'(memory_read(MEM_PARTITION, 3, 7, 5, ST_BUSY, 0, '0, "counter bank read while PC 31 trains"));
    void'(link.post(memory_header(link.tag(), MEM_PARTITION, 2'd1, 4'd9, 8'd240), '0, ST_OK, 0, '0,
                    "result bank read during training", 0));
    void'(link.post(memory_header(link.tag(), MEM_TRAINED_RD, 2'd0, 4'd0, 8'd3), '0, ST_OK, 0, '0,
                    "trained_rd read during training", 0));
    void'(post(request_header(OP_RESTORE, link.tag(), 16'd0), {29'd0, 3'd7, 32'h0000_0001},
               ST_BUSY, "RESTORE of a training PC"));
    register_write(REG_DWELL, 64'd40, ST_BUSY);
    register_write(REG_MIN_WIDTH, 64'd3, ST_BUSY);
    register_read(REG_DWELL, shadow[REG_DWELL], 1, value);
    register_write(REG_MAX_ACTIVE, shadow[REG_MAX_ACTIVE], ST_OK);
    link.wait_idle();
  endtask

  // a link reset alone while training runs: cut requests and responses, then a request at once
  task automatic link_reset_checks();
    int id;
    logic [3:0] status;
    logic [63:0] value;

    // request cut after its header
    id = link.post(request_header(OP_REG_RD, link.tag(), REG_ID), '0, ST_OK, 0, '0,
                   "request cut by a link reset", 0, '1, 1);
    while (link.owed.size() == 0)
      @(posedge cfg_clk);
    repeat (3) @(posedge cfg_clk);
    link_reset(6);
    link.release_data = 0;
    id = link.post(request_header(OP_REG_RD, link.tag(), REG_ID), '0, ST_OK, 1, ID_VALUE,
                   "first request after a link reset");
    link.wait_answer(id, status, value);

    // response cut after its data word
    link.tx_hold_low = 1;
    repeat (8) @(posedge cfg_clk);
    id = link.post(request_header(OP_REG_RD, link.tag(), REG_ID), '0, ST_OK, 1, ID_VALUE,
                   "response cut by a link reset");
    repeat (40) @(posedge cfg_clk);
    while (!link.data_word_pending) begin
      link.tx_pulses = 1;
      repeat (5) @(posedge cfg_clk);
    end
    link_reset(5);
    link.tx_hold_low = 0;
    id = link.post(request_header(OP_REG_RD, link.tag(), REG_ID), '0, ST_OK, 1, ID_VALUE,
                   "first request after the second link reset");
    link.wait_answer(id, status, value);
    note("link resets done, training goes on");
  endtask

  // core resets alone with the link busy: owed responses, cut packets, requests right after
  task automatic core_reset_checks();
    int id;
    int first;
    int second;
    logic [3:0] status;
    logic [63:0] value;

    // two reads taken and owed, a core reset, a third read at once
    link.tx_hold_low = 1;
    repeat (4) @(posedge cfg_clk);
    first = memory_read(MEM_TRAINED_RD, 0, 0, 1, ST_RESET, 0, '0, "first owed read");
    second = memory_read(MEM_TRAINED_WR, 0, 0, 2, ST_RESET, 0, '0, "second owed read");
    while (link.send_queue.size() > 0 || link.sending)
      @(posedge cfg_clk);
    repeat (60) @(posedge cfg_clk);
    core_reset(6);
    id = memory_read(MEM_TRAINED_RD, 0, 0, 3, ST_OK, 1, case_files.trained_rd[3],
                     "third read, right after the core reset");
    repeat (30) @(posedge cfg_clk);
    link.tx_hold_low = 0;
    link.wait_answer(id, status, value);

    // a request cut after its header: the rest is taken after the reset and answered RESET
    id = link.post(request_header(OP_REG_RD, link.tag(), REG_ID), '0, ST_RESET, 0, '0,
                   "request cut by a core reset", 0, '1, 1);
    while (link.owed.size() == 0)
      @(posedge cfg_clk);
    repeat (5) @(posedge cfg_clk);
    core_reset(5);
    link.release_data = 1;
    id = link.post(request_header(OP_REG_RD, link.tag(), REG_DWELL), '0, ST_OK, 1, 64'd32,
                   "first request after the core reset");
    link.wait_answer(id, status, value);

    // a response cut after its data word is completed with a RESET trailer
    link.tx_hold_low = 1;
    repeat (4) @(posedge cfg_clk);
    id = link.post(request_header(OP_REG_RD, link.tag(), REG_ID), '0, ST_OK, 1, ID_VALUE,
                   "response cut by a core reset");
    repeat (60) @(posedge cfg_clk);
    while (!link.data_word_pending) begin
      link.tx_pulses = 1;
      repeat (5) @(posedge cfg_clk);
    end
    core_reset(5);
    link.tx_hold_low = 0;
    link.wait_answer(id, status, value);
    if (status != ST_RESET)
      fail($sformatf("cut response completed with status %0d, expected RESET", status));
    id = link.post(request_header(OP_REG_RD, link.tag(), REG_STATUS), '0, ST_OK, 1, 64'd0,
                   "STATUS after core resets");
    link.wait_answer(id, status, value);
  endtask

  // The framer's queue of owed requests filled to its 16 entries. Requests owed at a core reset
  // stay in the queue until their RESET answers go out, while the requests taken after it fill
  // the emptied FIFOs and the decoder behind them. With responses held back, the framer must
  // lower cfg_rx_ready before a request would take the entry of one still owed. kept is the
  // number of RESET answers still owed when the new requests come. The link clock runs at a
  // third of its rate while they come, so that the decoder empties the request FIFO as fast as
  // words arrive and only the owed queue can hold the link back.
  task automatic owed_queue_fill(int kept);
    int sent;
    link.tx_hold_low = 1;
    link.rx_gap_percent = 0;
    repeat (4) @(posedge cfg_clk);
    for (int k = 0; k < 14; k++)
      void'(link.post(request_header(OP_REG_RD, link.tag(), REG_ID), '0, ST_RESET, 0, '0,
                      $sformatf("read %0d around a core reset", k), 1));
    sent = -1;
    while (link.send_queue.size() != sent) begin
      sent = link.send_queue.size();
      repeat (40) @(posedge cfg_clk);
    end
    core_reset(8);
    while (link.owed.size() > kept) begin
      link.tx_pulses = 1;
      repeat (4) @(posedge cfg_clk);
    end
    wait_ready("the core reset with the owed queue filled");
    cfg_period = 3.0 * cfg_period;
    for (int k = 0; k < 14; k++)
      void'(link.post(request_header(OP_REG_RD, link.tag(), REG_ID), '0, ST_OK, 1, ID_VALUE,
                      $sformatf("read %0d after a core reset, answers held", k)));
    sent = -1;
    while (link.send_queue.size() != sent) begin
      sent = link.send_queue.size();
      repeat (40) @(posedge cfg_clk);
    end
    note($sformatf("owed queue: %0d requests owed with answers held", link.owed.size()));
    cfg_period = cfg_period / 3.0;
    link.tx_hold_low = 0;
    link.rx_gap_percent = 15;
    link.wait_idle();
  endtask

  // a core reset during a retrain: no strobe until a restore, which brings the trained state back
  task automatic core_reset_in_training();
    logic [31:0] retrained;
    int id;
    int starts;
    logic [3:0] status;
    logic [63:0] value;
    retrained = 32'h0804_0201;
    configure_case();
    for (int pc = 0; pc < pc_count; pc++)
      if (retrained[pc])
        phy.expect_run(pc, 1, phy.trained_bit[pc]);
    starts = phy.pattern_starts[0];
    id = post(request_header(OP_RETRAIN, link.tag(), 16'd0), {29'd0, 3'd1, retrained}, ST_OK,
              "RETRAIN before a core reset");
    link.wait_answer(id, status, value);
    wait_started(32'h1, starts);
    repeat (300) @(posedge core_clk);
    link.rx_gap_percent = 40;
    for (int k = 0; k < 6; k++)
      void'(link.post(memory_header(link.tag(), MEM_REPAIR_MAP, 2'd0, 4'd0, k[7:0]), '0, ST_OK, 0,
                      '0, "read in flight at a core reset", 1));
    repeat (3) @(posedge cfg_clk);
    core_reset(8);
    wait_ready("the core reset during training");
    link.rx_gap_percent = 15;
    link.wait_idle();
    phy.expected_runs.delete();
    repeat (500) @(posedge core_clk);
    register_read(REG_STATUS, 64'd0, 1, value);
    register_read(REG_DWELL, 64'd32, 1, value);
    restore_pcs(retrained, 3'd6, "restore after a core reset during training");
    register_read(REG_STATUS, {retrained, 32'd0}, 1, value);
    check_phy_state(retrained);
  endtask

  // an answer that never comes fails here rather than at the watchdog
  task automatic wait_answer_within(int id, int cycles, string what, output logic [3:0] status,
                                    output logic [63:0] value);
    longint limit;
    limit = core_cycle + cycles;
    while (!link.answered.exists(id) && !link.dropped.exists(id) && core_cycle < limit)
      @(posedge core_clk);
    if (!link.answered.exists(id) && !link.dropped.exists(id)) begin
      fail($sformatf("%s: no answer within %0d core cycles", what, cycles));
      finish_run();
    end
    link.wait_answer(id, status, value);
  endtask

  // Each reset alone and both together, asserted while reads of every partition's result bank
  // are in flight. Requests already queued go out in the first cycle that cfg_rx_ready allows:
  // the case's register values, which the top passes to every partition, then a read of each
  // partition. A read run of one PC in each partition then trains with the values written
  // after the last reset, one step long to keep the run short.
  task automatic first_access_after_resets();
    logic [31:0] retrained;
    logic [63:0] expected [4];
    int ids [$];
    logic [3:0] status;
    logic [63:0] value;
    int id;
    retrained = 32'h8040_2010;
    configure_case();
    link.rx_gap_percent = 0;
    for (int p = 0; p < four; p++) begin
      id = memory_read(MEM_PARTITION, p, 9, 80 + p, ST_OK, 0, '0,
                       $sformatf("partition %0d result bank 1 word %0d", p, 80 + p));
      wait_answer_within(id, 4000, "result bank read before the resets", status, expected[p]);
    end

    for (int kind = 0; kind < 3; kind++) begin
      string name;
      name = kind == 0 ? "core reset" : kind == 1 ? "link reset" : "core and link reset";

      // reads in flight when the reset comes
      for (int k = 0; k < 8; k++)
        void'(memory_read(MEM_PARTITION, k % 4, 9, 80 + k % 4, ST_OK, 1, expected[k % 4],
                          $sformatf("partition %0d read before the %s", k % 4, name)));
      while (link.owed.size() < 3)
        @(posedge cfg_clk);
      between_cfg_edges();
      if (kind != 1)
        core_rst_n = 1'b0;
      if (kind != 0)
        cfg_rst_n = 1'b0;
      while (cfg_rx_ready !== 1'b0)
        @(posedge cfg_clk);

      // queued during the reset, sent as soon as it ends
      ids.delete();
      write_posted(REG_DWELL, 64'd36, ST_OK);
      write_posted(REG_VREF_STEPS, 64'd1, ST_OK);
      for (int k = 0; k < config_registers; k++)
        if (k != 0 && k != 3)
          write_posted(case_register(k), case_files.config_words[k], ST_OK);
      for (int p = 0; p < four; p++)
        ids.push_back(memory_read(MEM_PARTITION, p, 9, 80 + p, ST_OK, 1, expected[p],
                                  $sformatf("partition %0d read in the first cycle after the %s", p,
                                            name)));
      repeat (10) @(posedge cfg_clk);
      repeat (10) @(posedge core_clk);
      fork
        if (kind != 1) begin
          between_core_edges();
          core_rst_n = 1'b1;
        end
        if (kind != 0) begin
          between_cfg_edges();
          cfg_rst_n = 1'b1;
        end
      join
      if (kind != 1)
        reset_registers();
      foreach (ids[k])
        wait_answer_within(ids[k], 4000, $sformatf("read after the %s", name), status, value);
      link.wait_idle();
    end
    for (int k = 0; k < config_registers; k++)
      shadow[case_register(k)] = case_files.config_words[k];
    shadow[REG_DWELL] = 64'd36;
    shadow[REG_VREF_STEPS] = 64'd1;
    apply_registers();
    train_read(retrained, "read run after the resets");
    link.rx_gap_percent = 15;
  endtask

  task automatic train_read(logic [31:0] mask, string what);
    int id;
    logic [3:0] status;
    logic [63:0] value;
    for (int pc = 0; pc < pc_count; pc++)
      if (mask[pc])
        phy.expect_run(pc, 1, phy.trained_bit[pc]);
    id = post(request_header(OP_RETRAIN, link.tag(), 16'd0), {29'd0, 3'd1, mask}, ST_OK, what);
    link.wait_answer(id, status, value);
    wait_design_idle(what);
    phy.finish_case_runs();
  endtask

  // A core reset while a read run's results are taken in: the run's Vref valid bits stay clear,
  // so the top memories cannot be restored as a mix of two runs until a later run ends. It
  // follows a case, whose runs were all restored. Each run has its own Vref code, so a code read
  // back tells whether that run's summary was written and a restore shows which run it loaded.
  task automatic cut_marking();
    logic [31:0] retrained;
    logic [31:0] cut;
    logic [31:0] later;
    logic [31:0] mixed;
    int id;
    logic [3:0] status;
    logic [63:0] value;
    longint limit;
    bit ended;
    retrained = 32'h2010_0804;
    check_vref_words("before the cut");

    // a run cut by a core reset while the top takes in its results
    configure_case();
    register_write(REG_DWELL, 64'd32, ST_OK);
    register_write(REG_VREF_START, 64'd17, ST_OK);
    for (int pc = 0; pc < pc_count; pc++)
      if (retrained[pc])
        phy.expect_run(pc, 1, phy.trained_bit[pc]);
    id = post(request_header(OP_RETRAIN, link.tag(), 16'd0), {29'd0, 3'd1, retrained}, ST_OK,
              "read run to be cut");
    link.wait_answer(id, status, value);
    limit = core_cycle + 20_000;
    ended = 0;
    while (!ended) begin
      @(posedge core_clk);
      for (int pc = 0; pc < pc_count; pc++)
        if (retrained[pc] && phy.repair_due[pc])
          ended = 1;
      if (core_cycle > limit) begin
        fail("the run to be cut never ended");
        finish_run();
      end
    end
    // Results reach the top some 50 cycles after a PC's final load and the summaries over a
    // hundred cycles later, so the reset lands in the intake; the codes read back tell what it cut.
    repeat (90) @(posedge core_clk);
    core_reset(8);
    wait_ready("the core reset during the intake");

    // a run whose Vref code is in place had its summary written; the others were cut
    cut = '0;
    for (int word = 0; word < four; word++) begin
      id = memory_read(MEM_TRAINED_RD, 0, 0, 160 + word, ST_OK, 0, '0,
                       $sformatf("trained_rd word %0d after the cut", 160 + word));
      link.wait_answer(id, status, value);
      for (int c = 0; c < 8; c++)
        if (retrained[8 * word + c]) begin
          if (!phy.vref_known[0][8 * word + c])
            phy.settle_run(8 * word + c, 0, value[8 * c +: 6] === 6'd17);
          cut[8 * word + c] = !phy.vref_valid[0][8 * word + c];
        end
    end
    if (cut == 0) begin
      fail("every run's summary was written before the core reset, no run was cut");
      finish_run();
    end
    note($sformatf("runs of PCs 0x%0h cut by the core reset", cut));
    check_vref_words("after the cut run");
    later = cut & 32'h2000_0004;
    if (later == 0)
      later = cut & -cut;
    mixed = 32'h0000_0008 | later;

    // refused restores of the cut direction, alone or with others
    restore_pcs(cut, 3'd1, "read restore of the cut PCs");
    restore_pcs(cut, 3'd7, "full restore of the cut PCs");
    restore_pcs(mixed, 3'd3, "restore of cut and uncut PCs");
    register_read(REG_STATUS, trained_mask(), 1, value);

    // a later run of some of them, with the registers the reset cleared
    configure_case();
    register_write(REG_DWELL, 64'd32, ST_OK);
    register_write(REG_VREF_START, 64'd29, ST_OK);
    train_read(later, "later read run");
    check_vref_words("after the later run");

    // repairs and the write direction restore; the later run's codes come back
    restore_pcs(retrained, 3'd4, "repair restore after the cut");
    restore_pcs(retrained, 3'd2, "write restore after the cut");
    if ((cut & ~later) != 0)
      restore_pcs(cut & ~later, 3'd1, "read restore of the PCs still cut");
    restore_pcs(later, 3'd7, "restore after the later run");
    for (int pc = 0; pc < pc_count; pc++)
      if (later[pc]) begin
        if (phy.vref_held[0][pc] !== 6'd29)
          fail($sformatf("PC %0d: PHY holds read Vref %0d after the restore, the later run has 29",
                         pc, phy.vref_held[0][pc]));
        for (int lane = 0; lane < pc_lanes; lane++) begin
          int g;
          g = pc * PC_LANES + lane;
          if (phy.code_held[0][g] !== phy.trained_center[0][g][6:0]) begin
            fail($sformatf("PC %0d lane %0d: PHY holds read code %0d, the later run has %0d", pc,
                           lane, phy.code_held[0][g], phy.trained_center[0][g][6:0]));
            break;
          end
        end
      end
    register_read(REG_STATUS, trained_mask(), 1, value);
  endtask

  // the bench's own count for a counter-bank word of the PC's last direction
  function automatic logic [63:0] counted_word(int pc, int word);
    logic [63:0] counted;
    for (int k = 0; k < four; k++) begin
      int unsigned count;
      count = phy.step_errors[(pc * 40 + 4 * (word % 10) + k) * MAX_STEPS + word / 10];
      counted[16 * k +: 16] = count[15:0];
    end
    return counted;
  endfunction

  // a center word of result bank 1 as the bench's trained centers give it
  function automatic logic [63:0] center_word(int pc, int d, int g);
    logic [63:0] word;
    for (int k = 0; k < 8; k++)
      word[8 * k +: 8] = phy.trained_center[d][pc * PC_LANES + 8 * g + k];
    return word;
  endfunction

  // Partition 3 takes command words from every source at once: the repairs of its ending runs,
  // the loads of a restore of its other PCs and bank reads, while responses are held back.
  // Every answer and every load at the PHY is checked as usual.
  task automatic command_backlog();
    logic [31:0] running;
    logic [31:0] restored;
    logic [2:0] options;
    int steps;
    int words [3];
    int id;
    int restore_id;
    logic [3:0] status;
    logic [63:0] value;
    longint limit;
    bit ended;
    running = 32'h0F00_0000;
    restored = 32'hF000_0000;
    options = 3'd7;
    steps = case_files.vref_steps();
    words = '{0, steps * 10 - 1, steps * 10};
    configure_case();
    register_write(REG_VREF_STEPS, 64'd1, ST_OK);
    for (int pc = 0; pc < pc_count; pc++)
      if (running[pc])
        phy.expect_run(pc, 1, phy.trained_bit[pc]);
    id = post(request_header(OP_RETRAIN, link.tag(), 16'd0), {29'd0, 3'd1, running}, ST_OK,
              "read run of PCs 24 to 27");
    link.wait_answer(id, status, value);

    // start as the first run ends, so that its repairs meet the restore
    limit = core_cycle + 20_000;
    ended = 0;
    while (!ended) begin
      @(posedge core_clk);
      for (int pc = 0; pc < pc_count; pc++)
        if (running[pc] && phy.repair_due[pc])
          ended = 1;
      if (core_cycle > limit) begin
        fail("the runs of PCs 24 to 27 never ended");
        finish_run();
      end
    end
    link.tx_hold_low = 1;
    status = restore_status(restored, options, "restore of PCs 28 to 31");
    for (int pc = 0; pc < pc_count; pc++)
      if (restored[pc] && status == ST_OK)
        phy.expect_restore(pc, int'(options));
    restore_id = post(request_header(OP_RESTORE, link.tag(), 16'd0), {29'd0, options, restored},
                      status, "restore of PCs 28 to 31");
    if (status == ST_OK)
      watch_restore(restore_id, restored, options);
    for (int pc = 28; pc < pc_count; pc++) begin
      foreach (words[k])
        void'(memory_read(MEM_PARTITION, 3, pc % 8, words[k], ST_OK, 1,
                          words[k] < steps * 10 ? counted_word(pc, words[k]) : '0,
                          $sformatf("PC %0d counter word %0d", pc, words[k])));
      for (int g = 0; g < 5; g += 2)
        void'(memory_read(MEM_PARTITION, 3, 9, 80 + (pc % 8) * 5 + g, ST_OK, 1,
                          center_word(pc, 0, g), $sformatf("PC %0d read center word %0d", pc, g)));
    end
    repeat (200) @(posedge cfg_clk);
    link.tx_hold_low = 0;
    wait_design_idle("command backlog");
    phy.finish_case_runs();
    if (phy.restore_pending(restored))
      fail("restore of PCs 28 to 31: some loads never came");

    // what the PHY holds for partition 3
    for (int pc = 24; pc < pc_count; pc++)
      for (int d = 0; d < two; d++) begin
        if (phy.vref_held[d][pc] !== phy.trained_vref[d][pc])
          fail($sformatf("PHY holds Vref %0d for PC %0d direction %0d, trained %0d",
                         phy.vref_held[d][pc], pc, d, phy.trained_vref[d][pc]));
        for (int lane = 0; lane < pc_lanes; lane++) begin
          int g;
          g = pc * PC_LANES + lane;
          if (phy.code_held[d][g] !== phy.trained_center[d][g][6:0]) begin
            fail($sformatf("PHY holds code %0d for PC %0d direction %0d lane %0d, trained %0d",
                           phy.code_held[d][g], pc, d, lane, phy.trained_center[d][g][6:0]));
            break;
          end
        end
      end
    for (int b = 96; b < byte_total; b++)
      if (phy.repair_enable[b] !== phy.repair_expected_enable[b]
          || (phy.repair_expected_enable[b] && phy.repair_lane[b] !== phy.repair_expected_lane[b]))
        fail($sformatf("PHY holds repair %0b lane %0d for byte %0d, expected %0b lane %0d",
                       phy.repair_enable[b], phy.repair_lane[b], b, phy.repair_expected_enable[b],
                       phy.repair_expected_lane[b]));
  endtask

  // Partition 3's command link backed up past what its queue and relay hold. At MIN_WIDTH 128
  // every lane is narrow, so each run's pass through the repair mapper is long, and the mapper
  // takes the lowest partition first. PCs 24 and 25 are granted after the PCs of partitions 0 to
  // 2, so partition 3's results wait behind PC 24's DONE while those partitions' passes go on,
  // and a bank read of partition 3 cannot return its answer: the partition takes no command.
  // PCs 26 to 31 are held by MAX_ACTIVE until that read is on its way, and their twelve MASK and
  // TRAIN words then come behind it and must be held at the top. Every PC must run once and
  // every read be answered.
  task automatic link_backlog();
    logic [31:0] groups [3];
    int starts [PCS];
    int id;
    int reads;
    logic [3:0] status;
    logic [63:0] value;
    longint limit;
    bit started;
    groups = '{32'h00FF_FFFF, 32'h0300_0000, 32'hFC00_0000};
    configure_case();
    register_write(REG_VREF_STEPS, 64'd1, ST_OK);
    register_write(REG_MIN_WIDTH, 64'd128, ST_OK);
    for (int pc = 0; pc < pc_count; pc++)
      starts[pc] = phy.pattern_starts[pc];
    limit = core_cycle + 40_000;

    // grants in the order of the groups, the last one held back
    for (int k = 0; k < 3; k++) begin
      int last;
      if (k == 2)
        register_write(REG_MAX_ACTIVE, 64'd1, ST_OK);
      for (int pc = 0; pc < pc_count; pc++)
        if (groups[k][pc]) begin
          phy.expect_run(pc, 1, phy.trained_bit[pc]);
          last = pc;
        end
      id = post(request_header(OP_RETRAIN, link.tag(), 16'd0), {29'd0, 3'd1, groups[k]}, ST_OK,
                $sformatf("read run of PCs 0x%0h", groups[k]));
      link.wait_answer(id, status, value);
      while (k < 2 && phy.pattern_starts[last] == starts[last] && core_cycle < limit)
        @(posedge core_clk);
    end

    // PC 25's results follow PC 24's DONE through the partition's queue and relay
    while (!phy.repair_due[25] && core_cycle < limit)
      @(posedge core_clk);
    repeat (120) @(posedge core_clk);
    write_posted(REG_MAX_ACTIVE, 64'd32, ST_OK);
    limit = core_cycle + 10_000;
    reads = 0;
    started = 0;
    while (!started) begin
      if (core_cycle > limit) begin
        fail("PCs 26 to 31 did not all start within 10000 cycles of their grants");
        finish_run();
      end
      id = memory_read(MEM_PARTITION, 3, 9, 80 + reads % 40, ST_OK, 0, '0,
                       $sformatf("partition 3 bank read %0d", reads));
      wait_answer_within(id, 8000, "a bank read of partition 3", status, value);
      reads++;
      started = 1;
      for (int pc = 26; pc < pc_count; pc++)
        if (phy.pattern_starts[pc] == starts[pc])
          started = 0;
    end
    note($sformatf("link backlog: %0d bank reads of partition 3 by core cycle %0d", reads, core_cycle));
    wait_design_idle("link backlog");
    phy.finish_case_runs();
  endtask

  // workload figures: UI compared a cycle over the cycles in which the most PCs compare
  task automatic report_workload();
    int smallest;
    if (phy.level_cycles[4] == 0) begin
      fail("no compare window in the workload");
      return;
    end
    smallest = 0;
    for (int p = 1; p < four; p++)
      if (phy.level_ui[p] / phy.level_cycles[p] < phy.level_ui[smallest] / phy.level_cycles[smallest])
        smallest = p;
    if (phy.compare_level[4] < PCS)
      note($sformatf("at most %0d PCs compare in one cycle, never all %0d", phy.compare_level[4],
                     PCS));
    $display("FIGURE ui_per_cycle %0d", phy.level_ui[4] / phy.level_cycles[4]);
    $display("FIGURE comparing_pcs %0d", phy.compare_level[4]);
    $display("FIGURE comparing_cycles %0d", phy.level_cycles[4]);
    $display("FIGURE comparing_stretch %0d", phy.longest_stretch[4]);
    $display("FIGURE partition_ui_per_cycle %0d", phy.level_ui[smallest] / phy.level_cycles[smallest]);
    $display("FIGURE partition_comparing_pcs %0d", phy.compare_level[smallest]);
    $display("FIGURE partition_comparing_cycles %0d", phy.level_cycles[smallest]);
    $display("FIGURE mean_ui_per_cycle %0d", phy.total_compared_ui
             / (phy.last_window_cycle - phy.first_window_cycle + 1));
    $display("FIGURE train_cycles %0d", phy.last_window_cycle - phy.first_window_cycle + 1);
    $display("FIGURE train_start_ns %0d", longint'(phy.first_window_time));
    $display("FIGURE train_end_ns %0d", longint'(phy.last_window_time));
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  // end of the run

  task automatic finish_run();
    $display("BENCH NOTE %s: %0d failures, %0d responses, %0d core cycles", test_name, failures,
             link.responses, core_cycle);
    if (failures != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d failures in test %s", failures, test_name);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    string name;
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_list));
    void'($value$plusargs("max_cycles=%d", cycle_limit));
    void'($value$plusargs("lanes_per_checker=%d", phy.lanes_per_checker));
    full_readback = $test$plusargs("full_readback");
    foreach (status_told[pc])
      status_told[pc] = 0;
    reset_registers();
    power_up();
    if ($test$plusargs("registers"))
      register_test();
    case (test_name)
      "workload": begin
        run_case("workload");
        report_workload();
      end
      "cases": begin
        name = "";
        for (int k = 0; k <= case_list.len(); k++) begin
          if (k == case_list.len() || case_list[k] == ",") begin
            if (name != "") begin
              if (cases_run > 0) begin
                core_reset(6);
                wait_ready("the core reset between cases");
              end
              run_case(name);
              cases_run++;
            end
            name = "";
          end else begin
            name = {name, case_list.substr(k, k)};
          end
        end
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if ($test$plusargs("core_resets")) begin
      core_reset_checks();
      for (int kept = 6; kept <= 10; kept++)
        owed_queue_fill(kept);
    end
    if ($test$plusargs("reset_in_training"))
      core_reset_in_training();
    if ($test$plusargs("cut_marking"))
      cut_marking();
    if ($test$plusargs("command_backlog")) begin
      command_backlog();
      link_backlog();
    end
    if ($test$plusargs("first_access"))
      first_access_after_resets();
    link.wait_idle();
    repeat (20) @(posedge core_clk);
    finish_run();
  end
endmodule
