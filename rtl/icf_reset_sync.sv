module icf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  // assertion passes the synchronizer too, so every ready changes at a clock edge
  icf_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(rst_n_sync)
  );

endmodule
