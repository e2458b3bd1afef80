module part_phy
  import part_bench_pkg::*;
#(
  parameter int LANES_PER_CHECKER = 1
) (
  input  logic          clk,
  input  logic          srst_n,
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

  localparam int TABLE = PCS * 2 * MAX_STEPS * PC_LANES;

  settings_t settings;

  // eye table
  logic [127:0] pass_mask [TABLE];
  logic         dead [TABLE];
  int           noise [TABLE];
  int           step_of_vref [64];
  logic [7:0]   valid_low;

  // what the PHY holds
  logic [6:0]   code [2][LANES];
  logic [5:0]   vref [2][PCS];
  logic         rpr_en [BYTES];
  logic [3:0]   rpr_lane [BYTES];
  int           dly_loads [PCS];
  int           vref_loads [PCS];
  int           rpr_loads [PCS];
  longint       dly_load_cycle [PCS];
  longint       vref_load_cycle [PCS];
  longint       rpr_load_cycle [PCS];
  logic         dly_load_target [PCS];
  logic         vref_load_target [PCS];

  // loopback pattern
  logic         pattern_armed [PCS];
  logic         pattern_direction [PCS];
  longint       pattern_first [PCS];
  logic [30:0]  pattern_state [PCS];
  logic [1:0]   pattern_mode [PCS];
  int           pattern_starts [PCS];

  // probes of the current direction
  bit           run_open [PCS];
  int           step [PCS];
  int           step_probes [PCS][2][MAX_STEPS];
  int           run_probes [PCS];
  longint       window_start [PCS];
  longint       window_end [PCS];
  bit           window_probe [PCS];
  int           noise_phase [PCS];
  bit           final_seen [PCS][2];
  logic [6:0]   final_code [PCS][2][PC_LANES];
  logic [5:0]   final_vref [PCS][2];

  // errors delivered in compared UI, by step and lane, of the current direction
  int           errors [PCS][MAX_STEPS][PC_LANES];
  longint       busy_cycles;
  longint       busy_ui;

  // search model of the probe codes
  bit           trained_start [PCS];
  int           window_errors [PCS][PC_LANES];
  int           wrong_loads [PCS];
  bit           coarse_scan [PCS];
  bit           start_passed [PCS][PC_LANES];
  bit           eye_found [PCS][PC_LANES];
  bit           searching [PCS][PC_LANES];
  int           search_code [PCS][PC_LANES];
  int           search_start [PCS][PC_LANES];
  int           step_start [PCS][PC_LANES];
  int           search_low [PCS][PC_LANES];
  int           search_high [PCS][PC_LANES];
  int           left_edge [PCS][PC_LANES];

  longint       cycle;

  initial begin
    settings = reset_settings();
    cycle = 0;
    valid_low = '0;
    busy_cycles = 0;
    busy_ui = 0;
    for (int i = 0; i < 64; i++)
      step_of_vref[i] = -1;
    for (int i = 0; i < TABLE; i++) begin
      pass_mask[i] = '0;
      dead[i] = 1'b0;
      noise[i] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      code[0][l] = '0;
      code[1][l] = '0;
    end
    for (int b = 0; b < BYTES; b++) begin
      rpr_en[b] = 1'b0;
      rpr_lane[b] = '0;
    end
    for (int c = 0; c < PCS; c++) begin
      vref[0][c] = '0;
      vref[1][c] = '0;
      dly_loads[c] = 0;
      vref_loads[c] = 0;
      rpr_loads[c] = 0;
      dly_load_cycle[c] = -1;
      vref_load_cycle[c] = -1;
      rpr_load_cycle[c] = -1;
      dly_load_target[c] = 1'b0;
      vref_load_target[c] = 1'b0;
      pattern_armed[c] = 1'b0;
      pattern_direction[c] = 1'b0;
      pattern_first[c] = 0;
      pattern_state[c] = '0;
      pattern_mode[c] = '0;
      pattern_starts[c] = 0;
      run_open[c] = 0;
      window_probe[c] = 0;
      window_start[c] = 0;
      window_end[c] = 0;
      noise_phase[c] = 0;
      final_seen[c][0] = 0;
      final_seen[c][1] = 0;
      step[c] = 0;
      run_probes[c] = 0;
      trained_start[c] = 0;
      wrong_loads[c] = 0;
      for (int l = 0; l < PC_LANES; l++)
        window_errors[c][l] = 0;
      for (int v = 0; v < MAX_STEPS; v++) begin
        step_probes[c][0][v] = 0;
        step_probes[c][1][v] = 0;
      end
      clear_direction(c);
    end
    phy_rx_data = '0;
    phy_rx_valid = '1;
  end

  function automatic int entry(int pc, int direction, int v, int lane);
    return ((pc * 2 + direction) * MAX_STEPS + v) * PC_LANES + lane;
  endfunction

  // case setting and eye table
  function automatic void set_case(settings_t s, logic [7:0] low_mask);
    settings = s;
    valid_low = low_mask;
    for (int i = 0; i < 64; i++)
      step_of_vref[i] = -1;
    for (int v = s.vref_steps - 1; v >= 0; v--)
      step_of_vref[step_vref(s, v)] = v;
  endfunction

  function automatic void set_eye(int pc, int direction, int v, int lane, logic [47:0] line);
    int i;
    i = entry(pc, direction, v, lane);
    for (int x = 0; x < 128; x++)
      pass_mask[i][x] = (line[7] && x >= line[6:0] && x <= line[14:8])
                     || (line[23] && x >= line[22:16] && x <= line[30:24]);
    dead[i] = line[31];
    noise[i] = line[47:32];
  endfunction

  // forty bits of a cycle, returned below the next state
  function automatic logic [70:0] pattern_cycle(logic [30:0] state, logic [1:0] mode);
    logic [39:0] bits;
    for (int k = 0; k < 40; k++) begin
      logic next;
      case (mode)
        2'd0: begin
          next = state[6] ^ state[5];
          state = {24'd0, state[5:0], next};
        end
        2'd1: begin
          next = state[14] ^ state[13];
          state = {16'd0, state[13:0], next};
        end
        default: begin
          next = state[30] ^ state[27];
          state = {state[29:0], next};
        end
      endcase
      bits[k] = next;
    end
    return {state, bits};
  endfunction

  function automatic logic [30:0] seed_state(logic [30:0] seed, logic [1:0] mode);
    case (mode)
      2'd0: return {24'd0, seed[6:0]};
      2'd1: return {16'd0, seed[14:0]};
      default: return seed;
    endcase
  endfunction

  // the generator against the model's own pattern lines
  function automatic void check_pattern(string path, settings_t s);
    logic [39:0] lines [64];
    logic [30:0] state;
    logic [39:0] bits;
    for (int n = 0; n < 64; n++)
      lines[n] = 'x;
    $readmemh(path, lines);
    state = seed_state(31'(s.pat_seed), 2'(s.pat_mode));
    for (int n = 0; n < 64; n++) begin
      {state, bits} = pattern_cycle(state, 2'(s.pat_mode));
      if (bits !== lines[n]) begin
        fail($sformatf("%s: pattern of cycle %0d is %h, the generator gives %h", path, n, lines[n], bits));
        break;
      end
    end
  endfunction

  function automatic void clear_direction(int pc);
    for (int v = 0; v < MAX_STEPS; v++) begin
      step_probes[pc][pattern_direction[pc]][v] = 0;
      for (int l = 0; l < PC_LANES; l++)
        errors[pc][v][l] = 0;
    end
  endfunction

  // a lane is compared in every window cycle, or in every second one at half rate
  function automatic bit compared(int pc, int lane, longint now);
    if (!window_probe[pc] || now < window_start[pc] || now > window_end[pc])
      return 0;
    if (LANES_PER_CHECKER == 1)
      return 1;
    return ((now - window_start[pc]) % 2) == (lane % 2);
  endfunction

  function automatic bit lane_passes(int pc, int lane);
    int direction;
    int v;
    int i;
    direction = pattern_direction[pc];
    v = step_of_vref[vref[direction][pc]];
    if (v < 0)
      return 0;
    i = entry(pc, direction, v, lane);
    return pass_mask[i][code[direction][pc * PC_LANES + lane]] && !dead[i];
  endfunction

  function automatic int lane_noise(int pc, int lane);
    int v;
    v = step_of_vref[vref[pattern_direction[pc]][pc]];
    if (v < 0)
      return 0;
    return noise[entry(pc, pattern_direction[pc], v, lane)];
  endfunction

  // the window may be the direction's last, which the final load follows within 256 cycles
  function automatic bit last_probe(int pc);
    int probes;
    probes = step_probes[pc][pattern_direction[pc]][step[pc]];
    return step[pc] == settings.vref_steps - 1 && (probes == 16 || probes == 24);
  endfunction

  function automatic bit probe_passed(int pc, int lane);
    int count;
    count = window_errors[pc][lane] > 255 ? 255 : window_errors[pc][lane];
    return count <= settings.threshold && count < 255;
  endfunction

  // each lane's code for the probe that loads now
  function automatic void search_probe(int pc, int probe);
    int left_first;
    if (probe == 1) begin
      coarse_scan[pc] = 0;
      for (int l = 0; l < PC_LANES; l++) begin
        start_passed[pc][l] = probe_passed(pc, l);
        eye_found[pc][l] = start_passed[pc][l];
        if (!start_passed[pc][l])
          coarse_scan[pc] = 1;
      end
    end
    left_first = coarse_scan[pc] ? 9 : 1;
    for (int l = 0; l < PC_LANES; l++) begin
      bit passed;
      int last;
      passed = probe_passed(pc, l);
      last = probe - 1;

      // start probe
      if (probe == 0) begin
        if (step[pc] == 0)
          step_start[pc][l] = trained_start[pc] ? int'(phy_dly_code[7 * (pc * PC_LANES + l) +: 7])
                                                : settings.start_code;
        else if (eye_found[pc][l] && passed)
          step_start[pc][l] = search_code[pc][l];
        search_start[pc][l] = step_start[pc][l];
        search_code[pc][l] = step_start[pc][l];
        continue;
      end

      // outcome of the probe before
      if (last >= 1 && last < left_first) begin
        if (!eye_found[pc][l] && passed) begin
          eye_found[pc][l] = 1;
          search_start[pc][l] = search_code[pc][l];
        end
      end else if (last >= left_first && last < left_first + 7 && searching[pc][l]) begin
        if (passed)
          search_high[pc][l] = search_code[pc][l];
        else
          search_low[pc][l] = search_code[pc][l] + 1;
      end else if (last >= left_first + 7 && last < left_first + 14 && searching[pc][l]) begin
        if (passed)
          search_low[pc][l] = search_code[pc][l];
        else
          search_high[pc][l] = search_code[pc][l] - 1;
      end

      // code of this probe
      if (probe < left_first) begin
        if (!start_passed[pc][l])
          search_code[pc][l] = 16 * probe - 8;
      end else if (probe < left_first + 7) begin
        if (probe == left_first) begin
          search_low[pc][l] = 0;
          search_high[pc][l] = search_start[pc][l];
        end
        searching[pc][l] = eye_found[pc][l] && search_low[pc][l] < search_high[pc][l];
        if (searching[pc][l])
          search_code[pc][l] = (search_low[pc][l] + search_high[pc][l]) / 2;
      end else if (probe < left_first + 14) begin
        if (probe == left_first + 7) begin
          left_edge[pc][l] = search_high[pc][l];
          search_low[pc][l] = search_start[pc][l];
          search_high[pc][l] = 127;
        end
        searching[pc][l] = eye_found[pc][l] && search_low[pc][l] < search_high[pc][l];
        if (searching[pc][l])
          search_code[pc][l] = (search_low[pc][l] + search_high[pc][l] + 1) / 2;
      end else begin
        searching[pc][l] = 0;
        if (eye_found[pc][l])
          search_code[pc][l] = (left_edge[pc][l] + search_low[pc][l]) / 2;
      end
    end
  endfunction

  // after a wrong load the model goes on from the loaded codes, so that later probes are judged
  // against what the PHY holds
  function automatic void check_probe_codes(int pc);
    int probe;
    int wrong;
    int first;
    probe = step_probes[pc][pattern_direction[pc]][step[pc]];
    search_probe(pc, probe);
    wrong = 0;
    first = -1;
    for (int l = 0; l < PC_LANES; l++) begin
      int loaded;
      loaded = int'(phy_dly_code[7 * (pc * PC_LANES + l) +: 7]);
      if (loaded != search_code[pc][l]) begin
        if (first < 0)
          first = l;
        wrong++;
      end
    end
    if (wrong > 0) begin
      wrong_loads[pc]++;
      if (wrong_loads[pc] <= 4)
        fail($sformatf("PC %0d direction %0d step %0d probe %0d loads code %0d on lane %0d, the search gives %0d (%0d lanes differ)",
                       pc, pattern_direction[pc], step[pc], probe,
                       phy_dly_code[7 * (pc * PC_LANES + first) +: 7], first, search_code[pc][first], wrong));
      for (int l = 0; l < PC_LANES; l++)
        search_code[pc][l] = int'(phy_dly_code[7 * (pc * PC_LANES + l) +: 7]);
    end
    for (int l = 0; l < PC_LANES; l++)
      window_errors[pc][l] = 0;
  endfunction

  // a load strobe of a run: probe, or the direction's final load
  function automatic void run_load(int pc, longint now);
    int total_window;
    bit final_load;
    total_window = settings.dwell * LANES_PER_CHECKER;
    final_load = phy_vref_load[pc] === 1'b1 && step[pc] + 1 == settings.vref_steps;
    if (phy_dly_target[pc] !== pattern_direction[pc])
      fail($sformatf("PC %0d loads codes with target %b in direction %0d", pc, phy_dly_target[pc], pattern_direction[pc]));
    if (window_probe[pc]) begin
      if (now <= window_end[pc])
        fail($sformatf("PC %0d loads codes in cycle %0d, inside the window ending in cycle %0d", pc, now, window_end[pc]));
      else if (now > window_end[pc] + (final_load ? 256 : 7))
        fail($sformatf("PC %0d %s comes %0d cycles after the last window cycle", pc,
                       final_load ? "final load" : "probe load", now - window_end[pc]));
    end else if (step[pc] < 0 && now + settings.settle < pattern_first[pc])
      fail($sformatf("PC %0d opens its first window before the pattern arrives", pc));
    if (phy_vref_load[pc] === 1'b1) begin
      step[pc]++;
      if (phy_vref_target[pc] !== pattern_direction[pc])
        fail($sformatf("PC %0d loads Vref with target %b in direction %0d", pc, phy_vref_target[pc], pattern_direction[pc]));
      if (step[pc] > 0 && step[pc] <= settings.vref_steps
          && step_probes[pc][pattern_direction[pc]][step[pc] - 1] != 16
          && step_probes[pc][pattern_direction[pc]][step[pc] - 1] != 24)
        fail($sformatf("PC %0d step %0d had %0d probes", pc, step[pc] - 1,
                       step_probes[pc][pattern_direction[pc]][step[pc] - 1]));
      if (step[pc] < settings.vref_steps && phy_vref_code[6 * pc +: 6] != 6'(step_vref(settings, step[pc])))
        fail($sformatf("PC %0d step %0d loads Vref %0d, expected %0d", pc, step[pc], phy_vref_code[6 * pc +: 6],
                       step_vref(settings, step[pc])));
    end else if (step[pc] < 0)
      fail($sformatf("PC %0d first probe of the direction without a Vref load", pc));
    window_probe[pc] = 0;
    if (step[pc] >= 0 && step[pc] < settings.vref_steps) begin
      check_probe_codes(pc);
      step_probes[pc][pattern_direction[pc]][step[pc]]++;
      run_probes[pc]++;
      window_probe[pc] = 1;
      window_start[pc] = now + settings.settle;
      window_end[pc] = now + settings.settle + total_window - 1;
      noise_phase[pc] = $urandom_range(4 * settings.dwell - 1);
    end else if (step[pc] == settings.vref_steps) begin
      final_seen[pc][pattern_direction[pc]] = 1;
      for (int l = 0; l < PC_LANES; l++)
        final_code[pc][pattern_direction[pc]][l] = phy_dly_code[7 * (pc * PC_LANES + l) +: 7];
      final_vref[pc][pattern_direction[pc]] = phy_vref_code[6 * pc +: 6];
      run_open[pc] = 0;
    end
  endfunction

  // a netlist starts from a random state, so strobes count only once the
  // first reset has reached the outputs
  int first_reset_edges = 0;

  always @(posedge clk) begin
    longint now;
    logic [1279:0] data;
    bit busy;
    int cycle_ui;

    // strobes of the cycle that just ended
    now = cycle;
    cycle = cycle + 1;
    if (!srst_n && first_reset_edges < 3)
      first_reset_edges++;
    if (!srst_n)
      for (int c = 0; c < PCS; c++) begin
        run_open[c] = 0;
        window_probe[c] = 0;
      end
    for (int c = 0; c < PCS && first_reset_edges >= 3; c++) begin
      if (phy_pat_start[c] === 1'b1) begin
        if (run_open[c])
          fail($sformatf("PC %0d starts a pattern before the final load of direction %0d", c, pattern_direction[c]));
        if (phy_pat_mode !== 2'(settings.pat_mode) || phy_pat_seed !== 31'(settings.pat_seed))
          fail($sformatf("PC %0d pattern mode %0d seed %h, expected %0d %h", c, phy_pat_mode, phy_pat_seed,
                         settings.pat_mode, settings.pat_seed));
        pattern_armed[c] = 1'b1;
        pattern_direction[c] = phy_pat_dir[c];
        pattern_first[c] = now + settings.pat_latency;
        pattern_mode[c] = phy_pat_mode;
        pattern_state[c] = seed_state(phy_pat_seed, phy_pat_mode);
        pattern_starts[c]++;
        run_open[c] = 1;
        step[c] = -1;
        window_probe[c] = 0;
        final_seen[c][phy_pat_dir[c]] = 0;
        wrong_loads[c] = 0;
        clear_direction(c);
      end
      if (phy_dly_load[c] === 1'b1) begin
        if (run_open[c])
          run_load(c, now);
        dly_loads[c]++;
        dly_load_cycle[c] = now;
        dly_load_target[c] = phy_dly_target[c];
        for (int l = 0; l < PC_LANES; l++)
          code[phy_dly_target[c]][c * PC_LANES + l] = phy_dly_code[7 * (c * PC_LANES + l) +: 7];
      end else if (phy_vref_load[c] === 1'b1 && run_open[c])
        fail($sformatf("PC %0d loads Vref alone during its run", c));
      if (phy_vref_load[c] === 1'b1) begin
        vref_loads[c]++;
        vref_load_cycle[c] = now;
        vref_load_target[c] = phy_vref_target[c];
        vref[phy_vref_target[c]][c] = phy_vref_code[6 * c +: 6];
      end
      if (phy_rpr_load[c] === 1'b1) begin
        if (run_open[c])
          fail($sformatf("PC %0d loads repairs during its run", c));
        rpr_loads[c]++;
        rpr_load_cycle[c] = now;
        for (int b = 4 * c; b < 4 * c + 4; b++) begin
          rpr_en[b] = phy_rpr_en[b];
          rpr_lane[b] = phy_rpr_lane[4 * b +: 4];
        end
      end
    end

    // Data of the cycle that starts now. Every UI outside the compare windows of the
    // interface's timing is inverted, so a window that opens early or closes late shows in
    // the counts. At half rate a lane's UI in the other lane's cycles are inverted too.
    busy = 1;
    cycle_ui = 0;
    for (int c = 0; c < PCS; c++) begin
      logic [39:0] expected;
      if (pattern_armed[c] && cycle >= pattern_first[c])
        {pattern_state[c], expected} = pattern_cycle(pattern_state[c], pattern_mode[c]);
      else
        expected = 40'({$urandom, $urandom});
      if (!(window_probe[c] && cycle >= window_start[c] && cycle <= window_end[c]))
        busy = 0;
      if (window_probe[c] && cycle == window_end[c] + 8 && !last_probe(c))
        fail($sformatf("PC %0d has no probe load within 7 cycles of the window ending in cycle %0d", c,
                       window_end[c]));
      if (window_probe[c] && cycle == window_end[c] + 257)
        fail($sformatf("PC %0d has no load within 256 cycles of the window ending in cycle %0d", c, window_end[c]));
      for (int l = 0; l < PC_LANES; l++) begin
        logic [3:0] sent;
        logic [3:0] wanted;
        int lane;
        lane = c * PC_LANES + l;
        wanted = expected[4 * (l % 10) +: 4];
        sent = ~wanted;
        if (compared(c, lane, cycle)) begin
          if (lane_passes(c, l)) begin
            int k;
            int total;
            k = lane_noise(c, l);
            total = 4 * settings.dwell;
            sent = wanted;
            // k errors spread evenly over the 4 * DWELL compared UI, from a random phase
            for (int u = 0; u < 4; u++) begin
              longint position;
              position = 4 * ((cycle - window_start[c]) / LANES_PER_CHECKER) + u + noise_phase[c] + l;
              if (k > 0 && ((position * k) % total) < k)
                sent[u] = ~wanted[u];
            end
          end
          errors[c][step[c]][l] += valid_low[c] ? 4 : $countones(sent ^ wanted);
          window_errors[c][l] += valid_low[c] ? 4 : $countones(sent ^ wanted);
          cycle_ui += 4;
        end
        data[4 * lane +: 4] = sent;
      end
    end
    if (busy) begin
      busy_cycles++;
      busy_ui += cycle_ui;
    end
    phy_rx_data <= data;
    phy_rx_valid <= ~valid_low;
  end

endmodule
