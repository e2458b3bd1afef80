module part_res_monitor
  import part_bench_pkg::*;
(
  input  logic        clk,
  input  logic        srst_n,
  input  logic        res_valid,
  input  logic [63:0] res_data,
  output logic        res_ready
);

  // stall pattern of res_ready
  int stall_percent;
  int stall_longest;
  int stall_left;

  logic ready_one;
  logic ready_two;

  // streamed words by PC
  logic [63:0] stream_words [PCS][$];
  int          done_count [PCS];

  // stream in progress
  int         stream_pc;
  int         stream_direction;
  int         stream_position;
  logic [1:0] stream_directions;

  // MEM_RD answers, bit 64 set for READ_BUSY
  logic [64:0] reads [$];
  bit          read_half_pending;
  logic [31:0] read_low;

  initial begin
    res_ready = 1'b0;
    ready_one = 1'b0;
    ready_two = 1'b0;
    stall_percent = 0;
    stall_longest = 1;
    stall_left = 0;
    clear();
    cut();
  end

  function automatic void clear();
    for (int c = 0; c < PCS; c++) begin
      stream_words[c].delete();
      done_count[c] = 0;
    end
    reads.delete();
  endfunction

  // a reset cuts the stream and a pending READ pair
  function automatic void cut();
    stream_pc = -1;
    stream_direction = 0;
    stream_position = 0;
    stream_directions = '0;
    read_half_pending = 0;
  endfunction

  function automatic void check_zero(logic [63:0] word, logic [63:0] used, string name);
    if ((word & ~used) != 0)
      fail($sformatf("%s word %h has unused bits set", name, word));
  endfunction

  function automatic void stream_word(int pc, string name);
    if (read_half_pending)
      fail($sformatf("%s word of PC %0d between the two READ words", name, pc));
    if (stream_pc >= 0 && stream_pc != pc)
      fail($sformatf("%s word of PC %0d inside the stream of PC %0d", name, pc, stream_pc));
  endfunction

  function automatic void take_result(logic [63:0] word);
    int direction;
    int kind;
    int pc;
    int quad;
    direction = word[59];
    kind = word[58:57];
    pc = word[56:54];
    quad = word[53:50];
    check_zero(word, 64'hffff_c000_ffff_ffff, "RESULT");
    stream_word(pc, "RESULT");
    if (kind > 2 || quad >= QUADS) begin
      fail($sformatf("RESULT word %h has kind %0d quad %0d", word, kind, quad));
      return;
    end
    if (stream_pc < 0) begin
      stream_pc = pc;
      stream_direction = direction;
      stream_position = 0;
      stream_directions = 2'b00;
    end else if (stream_position == STREAM_RESULTS + 1) begin
      if (stream_direction != 0 || direction != 1)
        fail($sformatf("PC %0d streams direction %0d after direction %0d", pc, direction, stream_direction));
      stream_direction = direction;
      stream_position = 0;
    end
    if (stream_position >= STREAM_RESULTS || direction != stream_direction
        || kind != stream_kind(stream_position) || quad != stream_quad(stream_position))
      fail($sformatf("PC %0d RESULT direction %0d kind %0d quad %0d out of order (position %0d, direction %0d)",
                     pc, direction, kind, quad, stream_position, stream_direction));
    stream_words[pc].push_back(word);
    stream_position++;
  endfunction

  function automatic void take_summary(logic [63:0] word);
    int direction;
    int pc;
    direction = word[59];
    pc = word[56:54];
    check_zero(word, 64'hf9df_ffff_fc00_0000, "SUMMARY");
    stream_word(pc, "SUMMARY");
    if (stream_pc != pc || stream_position != STREAM_RESULTS || stream_direction != direction)
      fail($sformatf("SUMMARY of PC %0d direction %0d out of order (position %0d)", pc, direction, stream_position));
    stream_words[pc].push_back(word);
    stream_directions[direction] = 1'b1;
    stream_position = STREAM_RESULTS + 1;
  endfunction

  function automatic void take_done(logic [63:0] word);
    int pc;
    pc = word[56:54];
    check_zero(word, 64'hf1c0_0003_0000_0000, "DONE");
    stream_word(pc, "DONE");
    if (stream_pc != pc || stream_position != STREAM_RESULTS + 1)
      fail($sformatf("DONE of PC %0d before the end of its stream", pc));
    else if (word[33:32] != stream_directions)
      fail($sformatf("DONE of PC %0d gives directions %b after streaming %b", pc, word[33:32], stream_directions));
    stream_words[pc].push_back(word);
    done_count[pc]++;
    stream_pc = -1;
    stream_position = 0;
    stream_directions = '0;
  endfunction

  function automatic void take_read(logic [63:0] word);
    check_zero(word, 64'hf800_0000_ffff_ffff, "READ");
    if (!read_half_pending) begin
      if (word[59])
        fail("READ high half without its low half");
      read_low = word[31:0];
      read_half_pending = 1;
    end else begin
      if (!word[59])
        fail("two READ low halves in a row");
      reads.push_back({1'b0, word[31:0], read_low});
      read_half_pending = 0;
    end
  endfunction

  function automatic void take_busy(logic [63:0] word);
    check_zero(word, 64'hf000_0000_0000_0000, "READ_BUSY");
    if (read_half_pending)
      fail("READ_BUSY between the two READ words");
    reads.push_back({1'b1, 64'd0});
  endfunction

  function automatic void take(logic [63:0] word);
    case (word[63:60])
      RES_RESULT: take_result(word);
      RES_SUMMARY: take_summary(word);
      RES_DONE: take_done(word);
      RES_READ: take_read(word);
      RES_READ_BUSY: take_busy(word);
      default: fail($sformatf("result word %h has an unknown type", word));
    endcase
  endfunction

  // a netlist starts from a random state, so the link is judged only once
  // the first reset has reached the outputs
  int first_reset_edges = 0;

  // ready_two is res_ready of two cycles back when res_valid is sampled
  always @(posedge clk) begin
    ready_one <= res_ready;
    ready_two <= ready_one;
    if (!srst_n && first_reset_edges < 3)
      first_reset_edges++;
    if (!srst_n) begin
      cut();
      res_ready <= 1'b0;
      stall_left = 0;
    end else begin
      if (stall_left > 0) begin
        stall_left--;
        res_ready <= 1'b0;
      end else if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
        stall_left = $urandom_range(stall_longest - 1);
        res_ready <= 1'b0;
      end else begin
        res_ready <= 1'b1;
      end
    end
    if (res_valid === 1'b1 && first_reset_edges >= 3) begin
      if (!ready_two)
        fail("res_valid high two cycles after res_ready was low");
      // a READ of a word never written carries unknown data, which the SRAM model gives
      if ($isunknown(res_data[63:32]) || (res_data[63:60] != RES_READ && $isunknown(res_data[31:0])))
        fail($sformatf("res_data %h unknown with res_valid high", res_data));
      else if (srst_n)
        take(res_data);
    end
  end

endmodule
