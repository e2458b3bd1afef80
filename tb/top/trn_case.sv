module trn_case;

  localparam int MAX_REQUESTS = 256;
  localparam int MAX_GRANTS = 512;
  localparam int MAX_CHECKPOINTS = 8;

  string        folder;
  logic [63:0]  config_words [20];
  logic [139:0] requests [MAX_REQUESTS];
  logic [63:0]  grants [MAX_GRANTS];
  logic [23:0]  best [32 * 2 * 40];
  logic [23:0]  last [32 * 2 * 40];
  logic [63:0]  summary [32 * 2];
  logic [63:0]  counters [MAX_CHECKPOINTS * 32 * 25 * 10];
  logic [63:0]  trained_rd [164];
  logic [63:0]  trained_wr [164];
  logic [31:0]  repair_map [128];
  logic [31:0]  fail_log [256];
  logic [39:0]  pattern [64];
  logic [31:0]  readback [3];

  // config.hex lines
  function automatic int vref_steps();     return int'(config_words[3]);  endfunction
  function automatic int pcs();            return int'(config_words[12]); endfunction
  function automatic logic [31:0] valid_low(); return config_words[13][31:0]; endfunction
  function automatic int request_count();  return int'(config_words[14]); endfunction
  function automatic int grant_count();    return int'(config_words[15]); endfunction
  function automatic int log_entries();    return int'(config_words[16]); endfunction
  function automatic logic [15:0] fail_count(); return config_words[17][15:0]; endfunction
  function automatic int checkpoints();    return int'(config_words[18]); endfunction
  function automatic logic [63:0] status(); return config_words[19]; endfunction

  // focus.hex: PCs whose counter banks, result banks and summary words are read back
  function automatic logic [31:0] read_counters(); return readback[0]; endfunction
  function automatic logic [31:0] read_results(); return readback[1]; endfunction
  function automatic logic [31:0] read_summaries(); return readback[2]; endfunction

  task automatic load(string name);
    folder = {"tests/cases/", name};
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/requests.hex"}, requests, 0, request_count() - 1);
    $readmemh({folder, "/grants.hex"}, grants, 0, grant_count() - 1);
    $readmemh({folder, "/best.hex"}, best, 0, pcs() * 80 - 1);
    $readmemh({folder, "/last.hex"}, last, 0, pcs() * 80 - 1);
    $readmemh({folder, "/summary.hex"}, summary, 0, pcs() * 2 - 1);
    $readmemh({folder, "/counters.hex"}, counters, 0,
              checkpoints() * pcs() * vref_steps() * 10 - 1);
    $readmemh({folder, "/pattern.hex"}, pattern);
    readback = '{32'd0, 32'd0, 32'd0};
    $readmemh({folder, "/focus.hex"}, readback);
    if (pcs() == 32) begin
      $readmemh({folder, "/trained_rd.hex"}, trained_rd);
      $readmemh({folder, "/trained_wr.hex"}, trained_wr);
      $readmemh({folder, "/repair_map.hex"}, repair_map);
      if (log_entries() > 0)
        $readmemh({folder, "/fail_log.hex"}, fail_log, 0, log_entries() - 1);
    end
  endtask

endmodule
