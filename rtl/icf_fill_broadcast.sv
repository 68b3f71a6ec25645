module icf_fill_broadcast
  import icf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // beat from the fill port register, with the entry looked up by id
  input  logic                  fill_valid,
  input  logic [1:0]            fill_beat,
  input  logic [BEAT_W-1:0]     fill_data,
  input  logic [LINE_W-1:0]     fill_line,
  input  logic [PARTITIONS-1:0] fill_subscribers,

  // broadcast register at the spine centre
  output logic [PARTITIONS-1:0] broadcast_valid,
  output logic [LINE_W-1:0]     broadcast_line,
  output logic [1:0]            broadcast_beat,
  output logic [BEAT_W-1:0]     broadcast_data
);

  logic broadcast_clk;

  // one valid per partition, so the spine carries no logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_valid <= '0;
    end else begin
      broadcast_valid <= fill_subscribers & {PARTITIONS{fill_valid}};
    end
  end

  icf_clock_gate u_gate (
    .clk(clk),
    .enable(fill_valid),
    .scan_enable(scan_en),
    .gated_clk(broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_line <= fill_line;
    broadcast_beat <= fill_beat;
    broadcast_data <= fill_data;
  end

endmodule
