module icf_texture_source
  import icf_pkg::*;
  import icf_bench_pkg::*;
(
  input  logic clk,
  input  int percent,
  output logic in_valid,
  output logic [HALF_W-1:0] in_data
);

  initial begin
    in_valid = 1'b0;
    in_data = '0;
  end

  // the texture bus belongs to another block and runs through every reset of this one
  always @(posedge clk) begin
    in_valid <= #(DRIVE_DELAY_NS) $urandom_range(99) < percent;
    for (int word = 0; word < HALF_W / 32; word++) begin
      in_data[32*word +: 32] <= #(DRIVE_DELAY_NS) $urandom;
    end
  end

endmodule
