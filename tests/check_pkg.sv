package check_pkg;

  // clk cycle count, advanced on the falling edge so that every sampler at a rising edge reads one value
  int unsigned cycle;
  int errors;

  // fill beats sent on the l2 port, by tag
  int unsigned beat_sent_cycle [int unsigned];
  logic [40:0] beat_line [int unsigned];
  int beat_number [int unsigned];

  // fill writes seen at the data macros
  int latency_max [2];
  int latency_count [2];
  int latency_limit = 7;
  int half_writes [8];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %0d %s", cycle, message);
    end
  endfunction

  // beat data carry their tag in every 32-bit lane, so a macro write names the beat it stores
  function automatic logic [255:0] beat_word(input int unsigned tag);
    for (int lane = 0; lane < 8; lane++) begin
      beat_word[32*lane +: 32] = {8'hf1, tag[23:0]};
    end
  endfunction

  function automatic bit beat_tag(input logic [255:0] word, output int unsigned tag);
    tag = word[23:0];
    if ($isunknown(word) || word[31:24] != 8'hf1) begin
      return 1'b0;
    end
    for (int lane = 1; lane < 8; lane++) begin
      if (word[32*lane +: 32] != word[31:0]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

endpackage
