package icf_ram_fault_pkg;

  // stuck-at bit on data macro reads
  bit data_stuck_enable = 1'b0;
  bit [7:0] data_stuck_bit = 0;
  bit data_stuck_value = 1'b1;
  string data_stuck_scope = "";

  // flipped bit on tag macro reads
  bit tag_flip_enable = 1'b0;
  bit [5:0] tag_flip_bit = 0;
  string tag_flip_scope = "";

  // an empty pattern matches every instance
  function automatic bit scope_match(string path, string pattern);
    int length;
    length = pattern.len();
    if (length == 0) begin
      return 1'b1;
    end
    for (int start = 0; start + length <= path.len(); start++) begin
      if (path.substr(start, start + length - 1) == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
