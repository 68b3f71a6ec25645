module icf_event_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             count_event,
  input  logic             clear,
  output logic [WIDTH-1:0] count
);

  logic saturated;
  logic enable;
  logic counter_clk;

  assign saturated = &count;
  assign enable = ~rst_n | clear | (count_event & ~saturated);

  icf_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .scan_enable(scan_en),
    .gated_clk(counter_clk)
  );

  // a clear wins over an event in the same cycle
  always_ff @(posedge counter_clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

endmodule
