module icf_fetch_port
  import icf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic fetch_req_valid,
  output logic fetch_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // byte offset inside the half line is not needed
  input  logic [ADDR_W-1:0] fetch_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic fetch_rsp_valid,
  output logic fetch_rsp_hit,
  output logic [HALF_W-1:0] fetch_rsp_data,
  input  logic ready_next,
  output logic request_valid,
  output logic [LINE_W-1:0] request_line,
  output logic request_half,
  input  logic response_valid,
  input  logic response_hit,
  input  logic [ROWS-1:0][ROW_PAIRS-1:0][DATA_WORD_W-1:0] response_pair_data,
  input  logic test_capture,
  input  logic test_check,
  input  logic test_expect,
  output logic test_mismatch
);

  localparam int PARTS = 32;
  localparam int PART_W = HALF_W / PARTS;

  logic accept;
  logic response_enable;
  logic response_clk;
  logic [ROWS-1:0][DATA_WORD_W-1:0] response_data;
  logic [PARTS-1:0] partial_mismatch;

  assign accept = fetch_req_valid & fetch_req_ready;
  assign response_enable = (response_valid & response_hit) | test_capture;

  // ready and request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_req_ready <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      fetch_req_ready <= ready_next;
      request_valid <= accept;
    end
  end

  // the request loads every cycle and request_valid qualifies it, because fetch_req_valid arrives too
  // late for a clock gate's enable
  always_ff @(posedge clk) begin
    request_line <= fetch_req_addr[ADDR_W-1:OFFSET_W];
    request_half <= fetch_req_addr[OFFSET_W-1];
  end

  // second level of the way select, one row per half of the response
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      response_data[row] = '0;
      for (int pair = 0; pair < ROW_PAIRS; pair++) begin
        response_data[row] |= response_pair_data[row][pair];
      end
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_rsp_valid <= 1'b0;
      fetch_rsp_hit <= 1'b0;
    end else begin
      fetch_rsp_valid <= response_valid;
      fetch_rsp_hit <= response_hit;
    end
  end

  icf_clock_gate u_response_gate (
    .clk(clk),
    .enable(response_enable),
    .scan_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    fetch_rsp_data <= response_data;
  end

  // memory test compare against the solid background, reduced over two cycles
  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      partial_mismatch[part] <= test_check & (|(fetch_rsp_data[PART_W*part +: PART_W] ^ {PART_W{test_expect}}));
    end
  end

  always_ff @(posedge clk) begin
    test_mismatch <= |partial_mismatch;
  end

endmodule
