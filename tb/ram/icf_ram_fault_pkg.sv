package icf_ram_fault_pkg;

  // stuck-at bit on data macro reads
  bit data_stuck_enable = 1'b0;
  bit [7:0] data_stuck_bit = 0;
  bit data_stuck_value = 1'b1;
  string data_stuck_scope = "";

  // more stuck-at bits, each in the macros whose path holds both its partition part and its macro part,
  // so that one self test can fault a different macro in each partition
  // the bench counts fault_generation up after it changes these, and each macro then finds its entry
  // again, once, since matching paths at every read is slow
  localparam int FAULT_SLOTS = 8;
  int unsigned fault_generation = 0;
  int data_stuck_count = 0;
  string data_stuck_partition[FAULT_SLOTS];
  string data_stuck_macro[FAULT_SLOTS];
  bit [7:0] data_stuck_bits[FAULT_SLOTS];
  bit data_stuck_values[FAULT_SLOTS];

  // flipped bit on tag macro reads
  bit tag_flip_enable = 1'b0;
  bit [5:0] tag_flip_bit = 0;
  string tag_flip_scope = "";

  // more flipped bits, matched as the stuck-at bits above
  int tag_flip_count = 0;
  string tag_flip_partition[FAULT_SLOTS];
  string tag_flip_macro[FAULT_SLOTS];
  bit [5:0] tag_flip_bits[FAULT_SLOTS];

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
