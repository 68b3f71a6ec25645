module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [255:0] memory [64];
  string path;
  int unsigned slot_generation = '1;
  int slot = -1;

  initial begin
    path = $sformatf("%m");
  end

  function automatic logic [255:0] faulty(input logic [255:0] word);
    faulty = word;
    if (icf_ram_fault_pkg::data_stuck_enable && icf_ram_fault_pkg::scope_match(path, icf_ram_fault_pkg::data_stuck_scope)) begin
      faulty[icf_ram_fault_pkg::data_stuck_bit] = icf_ram_fault_pkg::data_stuck_value;
    end
    if (icf_ram_fault_pkg::data_stuck_count > 0) begin
      if (slot_generation != icf_ram_fault_pkg::fault_generation) begin
        slot_generation = icf_ram_fault_pkg::fault_generation;
        slot = -1;
        for (int i = 0; i < icf_ram_fault_pkg::data_stuck_count; i++) begin
          if (icf_ram_fault_pkg::scope_match(path, icf_ram_fault_pkg::data_stuck_partition[i]) &&
              icf_ram_fault_pkg::scope_match(path, icf_ram_fault_pkg::data_stuck_macro[i])) begin
            slot = i;
          end
        end
      end
      if (slot >= 0 && slot < icf_ram_fault_pkg::data_stuck_count) begin
        faulty[icf_ram_fault_pkg::data_stuck_bits[slot]] = icf_ram_fault_pkg::data_stuck_values[slot];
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
  end

endmodule
