module part_cmd_driver (
  input  logic        clk,
  output logic        cmd_valid,
  output logic [63:0] cmd_data,
  input  logic        cmd_ready
);

  logic [63:0] queue [$];
  logic        ready_seen;
  int          gap_percent;

  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
    ready_seen = 1'b0;
    gap_percent = 0;
  end

  function automatic void push(logic [63:0] word);
    queue.push_back(word);
  endfunction

  function automatic void flush();
    queue.delete();
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !cmd_valid;
  endfunction

  // ready_seen holds cmd_ready of two cycles back when the word is decided
  always @(posedge clk) begin
    ready_seen <= cmd_ready;
    if (ready_seen && queue.size() > 0 && ($urandom_range(99) >= gap_percent)) begin
      cmd_valid <= 1'b1;
      cmd_data <= queue.pop_front();
    end else begin
      cmd_valid <= 1'b0;
      cmd_data <= {$urandom, $urandom};
    end
  end

endmodule
