module cfg_link_agent
  import trn_tb_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n,
  output logic        cfg_rx_valid,
  output logic [63:0] cfg_rx_data,
  input  logic        cfg_rx_ready,
  input  logic        cfg_tx_valid,
  input  logic [63:0] cfg_tx_data,
  output logic        cfg_tx_ready
);

  // a word may still come this many cycles after a reset is asserted
  localparam int RESET_GRACE = 4;

  typedef struct {
    int          id;
    logic [63:0] header;
    logic [63:0] data;
    logic [3:0]  status;
    bit          any_status;
    bit          check_data;
    logic [63:0] expected;
    logic [63:0] mask;
    bit          hold_data;
    bit          must_reset;
    bit          may_answer;
    longint      answer_until;
    string       what;
  } request_t;

  request_t send_queue[$];
  request_t owed[$];

  // results by request id
  bit          answered[int];
  bit          dropped[int];
  logic [3:0]  answer_status[int];
  logic [63:0] answer_data[int];
  realtime     answer_time[int];
  int          next_id = 0;
  logic [7:0]  next_tag = 8'h80;

  // stimulus settings
  int unsigned rx_gap_percent = 15;
  int unsigned tx_ready_percent = 75;
  bit          tx_hold_low = 0;
  int          tx_pulses = 0;
  bit          release_data = 0;

  // observation
  bit          trace = 0;
  longint      cycle = 0;
  int          responses = 0;
  bit          core_reset_open = 0;
  bit          data_word_pending = 0;
  logic [63:0] data_word;
  longint      data_word_cycle;
  int          core_low_cycles = 0;
  int          link_low_cycles = 0;
  bit          watching = 0;

  // driver state
  bit          sending = 0;
  request_t    current;
  int          word_index;
  logic        rx_ready_last = 0;
  logic [2:0]  tx_ready_history = 3'b000;

  initial begin
    trace = $test$plusargs("trace");
    void'($value$plusargs("rx_gap_percent=%d", rx_gap_percent));
    void'($value$plusargs("tx_ready_percent=%d", tx_ready_percent));
    cfg_rx_valid = 1'b0;
    cfg_rx_data = '0;
    cfg_tx_ready = 1'b0;
  end

  // requests

  function automatic int post(logic [63:0] header, logic [63:0] data, logic [3:0] status,
                              bit check_data, logic [63:0] expected, string what,
                              bit any_status = 0, logic [63:0] mask = '1,
                              bit hold_data = 0);
    request_t request;
    request.id = next_id++;
    request.header = header;
    request.data = data;
    request.status = status;
    request.any_status = any_status;
    request.check_data = check_data;
    request.expected = expected;
    request.mask = mask;
    request.hold_data = hold_data;
    request.must_reset = 0;
    request.may_answer = 0;
    request.answer_until = 0;
    request.what = what;
    send_queue.push_back(request);
    return request.id;
  endfunction

  function automatic logic [7:0] tag();
    next_tag++;
    return next_tag;
  endfunction

  function automatic bit idle();
    return send_queue.size() == 0 && !sending && owed.size() == 0;
  endfunction

  task automatic wait_answer(int id, output logic [3:0] status, output logic [63:0] data);
    while (!answered.exists(id) && !dropped.exists(id))
      @(posedge cfg_clk);
    status = answered.exists(id) ? answer_status[id] : 4'hF;
    data = answered.exists(id) ? answer_data[id] : '0;
  endtask

  task automatic wait_idle();
    while (!idle())
      @(posedge cfg_clk);
  endtask

  task automatic call(logic [63:0] header, logic [63:0] data, logic [3:0] status,
                      output logic [63:0] value, input string what);
    int id;
    logic [3:0] seen;
    id = post(header, data, status, 0, '0, what);
    wait_answer(id, seen, value);
  endtask

  // the far end takes every response word; its ready follows the settings
  function automatic logic next_tx_ready();
    if (!cfg_rst_n)
      return 1'b0;
    if (tx_pulses > 0) begin
      tx_pulses--;
      return 1'b1;
    end
    return !tx_hold_low && chance(tx_ready_percent);
  endfunction

  // response check
  function automatic void take_response(logic [63:0] value, longint value_cycle,
                                        logic [63:0] trailer);
    request_t request;
    logic [3:0] status;
    bit near_reset;
    responses++;
    if (owed.size() == 0) begin
      fail($sformatf("response 0x%0h 0x%0h with no request owed", value, trailer));
      return;
    end
    request = owed.pop_front();
    status = trailer[51:48];
    if (trace)
      note($sformatf("response to %s: status %0d data 0x%0h", request.what, status, value));
    if (trailer[63:60] !== request.header[63:60] || trailer[59:52] !== request.header[59:52]
        || trailer[47:0] !== 48'd0)
      fail($sformatf("%s: trailer 0x%0h for request 0x%0h", request.what, trailer,
                     request.header));
    answered[request.id] = 1;
    answer_status[request.id] = status;
    answer_time[request.id] = $realtime;
    answer_data[request.id] = value;
    near_reset = request.may_answer && cycle <= request.answer_until;
    if (request.must_reset && !(near_reset && status != ST_RESET)) begin
      if (status !== ST_RESET)
        fail($sformatf("%s: status %0d after a core reset, expected RESET", request.what,
                       status));
      else if (value !== 64'd0 && value_cycle > request.answer_until)
        fail($sformatf("%s: RESET response with data 0x%0h", request.what, value));
      return;
    end
    if (!request.any_status && status !== request.status)
      fail($sformatf("%s: status %0d, expected %0d", request.what, status, request.status));
    else if (status == ST_OK && request.check_data
             && (value & request.mask) !== (request.expected & request.mask))
      fail($sformatf("%s: data 0x%0h, expected 0x%0h", request.what, value & request.mask,
                     request.expected & request.mask));
    else if (status != ST_OK && value !== 64'd0)
      fail($sformatf("%s: data 0x%0h with status %0d", request.what, value, status));
  endfunction

  // link reset: owed responses are never sent, a cut request is dropped
  always @(negedge cfg_rst_n) begin
    foreach (owed[k])
      dropped[owed[k].id] = 1;
    owed.delete();
    if (sending)
      dropped[current.id] = 1;
    sending = 0;
    data_word_pending = 0;
  end

  // core reset: whatever is owed is answered RESET, unless it was already on its way
  always @(negedge core_rst_n) begin
    foreach (owed[k]) begin
      owed[k].must_reset = 1;
      owed[k].may_answer = 1;
      owed[k].answer_until = cycle + RESET_GRACE + 2;
    end
    core_reset_open = 1;
  end

  always @(posedge cfg_clk) begin
    logic allowed;
    logic [63:0] word;
    logic send;
    cycle++;

    // reset checks on the ready of the link
    core_low_cycles = core_rst_n ? 0 : core_low_cycles + 1;
    link_low_cycles = cfg_rst_n ? 0 : link_low_cycles + 1;
    if ((core_low_cycles > RESET_GRACE || link_low_cycles > RESET_GRACE) && cfg_rx_ready !== 1'b0)
      fail("cfg_rx_ready is not low while a reset is asserted");
    if (core_reset_open && core_rst_n && cfg_rx_ready === 1'b1)
      core_reset_open = 0;

    // The response side holds no defined value at power-up, so nothing on it is judged before
    // the first link reset has reached the framer.
    if (link_low_cycles > RESET_GRACE)
      watching = 1;

    // response monitor: a word only two cycles after the far end was ready
    tx_ready_history = {tx_ready_history[1:0], cfg_tx_ready};
    if (watching && cfg_tx_valid === 1'b1) begin
      if (!tx_ready_history[2])
        fail("cfg_tx_valid without cfg_tx_ready two cycles earlier");
      if (link_low_cycles > RESET_GRACE)
        fail("response word during a link reset");
      else if (cfg_rst_n) begin
        if (!data_word_pending) begin
          data_word = cfg_tx_data;
          data_word_cycle = cycle;
          data_word_pending = 1;
        end else begin
          data_word_pending = 0;
          take_response(data_word, data_word_cycle, cfg_tx_data);
        end
      end
    end else if (watching && cfg_tx_valid !== 1'b0 && cfg_rst_n && core_rst_n) begin
      fail("cfg_tx_valid is unknown");
    end
    cfg_tx_ready <= next_tx_ready();

    // request driver: a word only two cycles after the block was ready
    allowed = rx_ready_last;
    rx_ready_last = (cfg_rx_ready === 1'b1);
    send = 1'b0;
    word = '0;
    if (cfg_rst_n && allowed && !chance(rx_gap_percent)) begin
      if (!sending && send_queue.size() > 0) begin
        current = send_queue.pop_front();
        sending = 1;
        word_index = 0;
      end
      if (sending && (word_index == 0 || !current.hold_data || release_data)) begin
        send = 1'b1;
        if (word_index == 0) begin
          word = current.header;
          if (core_reset_open)
            current.must_reset = 1;
          owed.push_back(current);
          word_index = 1;
        end else begin
          word = current.data;
          sending = 0;
          if (current.hold_data)
            release_data = 0;
        end
      end
    end
    cfg_rx_valid <= send;
    cfg_rx_data <= send ? word : {random32(), random32()};
  end

endmodule
