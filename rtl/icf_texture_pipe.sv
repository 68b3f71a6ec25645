module icf_texture_pipe #(
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             stage1_valid;
  logic [WIDTH-1:0] stage1_data;
  logic             stage1_clk;
  logic             stage2_clk;

  // no reset, so traffic of the other block passes through a reset of this one
  always_ff @(posedge clk) begin
    stage1_valid <= in_valid;
    out_valid <= stage1_valid;
  end

  // stage 1
  icf_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
  end

  // stage 2
  icf_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .scan_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    out_data <= stage1_data;
  end

endmodule
