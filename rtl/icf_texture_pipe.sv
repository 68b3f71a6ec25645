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
  logic             stage2_clk;

  // no reset, so traffic of the other block passes through a reset of this one

  // stage 1
  // loaded in every cycle, because the port's budget leaves no time for a clock gate's enable this
  // far from the east edge
  always_ff @(posedge clk) begin
    stage1_valid <= in_valid;
    stage1_data <= in_data;
  end

  // stage 2
  always_ff @(posedge clk) begin
    out_valid <= stage1_valid;
  end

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
