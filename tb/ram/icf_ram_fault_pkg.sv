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

  // one stored tag bit upset, once in each matching macro while enabled
  bit tag_upset_enable = 1'b0;
  bit [4:0] tag_upset_address = 0;
  bit [5:0] tag_upset_bit = 0;
  string tag_upset_scope = "";

  // the switched rail is off: a macro must then see no clock edge
  bit supply_off = 1'b0;
  int unsigned off_clock_edges = 0;
  string off_clock_path = "";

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

  function automatic void clock_edge(string path);
    off_clock_edges++;
    if (off_clock_path == "") begin
      off_clock_path = path;
    end
  endfunction

endpackage
