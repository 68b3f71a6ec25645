module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0] addr_in,
  input  logic we_in,
  input  logic [45:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [45:0] memory [32];
  string path;
  int unsigned slot_generation = '1;
  int slot = -1;
  bit upset_done = 1'b0;

  initial begin
    path = $sformatf("%m");
  end

  function automatic logic [45:0] faulty(input logic [45:0] word);
    faulty = word;
    if (icf_ram_fault_pkg::tag_flip_enable && icf_ram_fault_pkg::scope_match(path, icf_ram_fault_pkg::tag_flip_scope)) begin
      faulty[icf_ram_fault_pkg::tag_flip_bit] = ~word[icf_ram_fault_pkg::tag_flip_bit];
    end
    if (icf_ram_fault_pkg::tag_flip_count > 0) begin
      if (slot_generation != icf_ram_fault_pkg::fault_generation) begin
        slot_generation = icf_ram_fault_pkg::fault_generation;
        slot = -1;
        for (int i = 0; i < icf_ram_fault_pkg::tag_flip_count; i++) begin
          if (icf_ram_fault_pkg::scope_match(path, icf_ram_fault_pkg::tag_flip_partition[i]) &&
              icf_ram_fault_pkg::scope_match(path, icf_ram_fault_pkg::tag_flip_macro[i])) begin
            slot = i;
          end
        end
      end
      if (slot >= 0 && slot < icf_ram_fault_pkg::tag_flip_count) begin
        faulty[icf_ram_fault_pkg::tag_flip_bits[slot]] = ~word[icf_ram_fault_pkg::tag_flip_bits[slot]];
      end
    end
  endfunction

  // read before write
  always @(posedge clk) begin
    if (icf_ram_fault_pkg::supply_off) begin
      icf_ram_fault_pkg::clock_edge(path);
    end
    if (ce_in) begin
      rd_out <= faulty(memory[addr_in]);
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
    if (!icf_ram_fault_pkg::tag_upset_enable) begin
      upset_done = 1'b0;
    end else if (!upset_done && icf_ram_fault_pkg::scope_match(path, icf_ram_fault_pkg::tag_upset_scope)) begin
      memory[icf_ram_fault_pkg::tag_upset_address][icf_ram_fault_pkg::tag_upset_bit] <=
        ~memory[icf_ram_fault_pkg::tag_upset_address][icf_ram_fault_pkg::tag_upset_bit];
      upset_done = 1'b1;
    end
  end

endmodule
