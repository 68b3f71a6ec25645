module check_cores (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            enable,
  input  logic            shared,
  input  logic [7:0]      req_ready,
  output logic [7:0]      req_valid,
  output logic [7:0][47:0] req_addr,
  input  logic [7:0]      rsp_valid,
  input  logic [7:0]      rsp_hit,
  output int              accepted,
  output int              responses,
  output int              hits
);
  import check_pkg::*;

  localparam int LINES = 40;

  logic [7:0] taken;
  int position [8];
  int shared_position;

  // a small pool of lines over many sets, so that lines miss, fill and then hit
  function automatic logic [47:0] pool_address(input int index, input bit half);
    logic [40:0] line;
    line = {36'(index * 7919 + 3), 5'(index * 3)};
    pool_address = {line, half, 6'(index)};
  endfunction

  initial begin
    req_valid = '0;
    req_addr = '0;
    accepted = 0;
    responses = 0;
    hits = 0;
    shared_position = 0;
    foreach (position[n]) begin
      position[n] = 0;
    end
  end

  always @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      taken[n] = req_valid[n] && req_ready[n] === 1'b1;
      if (taken[n]) begin
        accepted++;
      end
      if (rsp_valid[n] === 1'b1) begin
        responses++;
        if (rsp_hit[n] === 1'b1) begin
          hits++;
        end
      end
    end
  end

  // shared mode walks every core through one sequence of lines, so misses to one line meet, and the
  // random mode draws from a pool three times larger
  always @(negedge clk) begin
    if (!rst_n || !enable) begin
      req_valid <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (!req_valid[n] || taken[n]) begin
          req_valid[n] <= 1'b1;
          if (shared) begin
            position[n] = taken[n] ? position[n] + 1 : position[n];
            req_addr[n] <= pool_address(position[n] % LINES, position[n] / LINES % 2);
          end else begin
            req_addr[n] <= pool_address($urandom_range(0, 3 * LINES - 1), $urandom_range(0, 1));
          end
        end
      end
    end
  end

endmodule
