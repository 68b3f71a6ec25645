`timescale 1ns/1ps

module check_xprop_tb;
  import check_pkg::*;

  `include "check_top_ports.svh"

  // the reset synchronizer's two flops and then the register itself: a register reset by the
  // synchronized reset is known after the third rising edge at which the reset is low
  localparam int RESET_EDGES = 3;

  logic traffic;
  logic fetching;
  int accepted;
  int responses;
  int hits;
  int requests_open;
  int forwarded;
  int replies;
  bit ring_busy;
  int words;
  int clk_low_edges;
  int ring_low_edges;
  bit clk_checked;
  bit ring_checked;

  check_cores u_cores (
    .clk(clk),
    .rst_n(rst_n),
    .enable(fetching),
    .shared(1'b0),
    .req_ready(fetch_req_ready),
    .req_valid(fetch_req_valid),
    .req_addr(fetch_req_addr),
    .rsp_valid(fetch_rsp_valid),
    .rsp_hit(fetch_rsp_hit),
    .accepted(accepted),
    .responses(responses),
    .hits(hits)
  );

  check_l2 u_l2 (
    .clk(clk),
    .rst_n(rst_n),
    .l2_req_valid(l2_req_valid),
    .l2_req_data(l2_req_data),
    .l2_req_credit(l2_req_credit),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_id(l2_fill_id),
    .l2_fill_beat(l2_fill_beat),
    .l2_fill_data(l2_fill_data),
    .requests_open(requests_open)
  );

  check_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .clk_rst_n(rst_n),
    .enable(traffic),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .forwarded(forwarded),
    .replies(replies),
    .busy(ring_busy)
  );

  check_texture u_texture (
    .clk(clk),
    .enable(traffic),
    .tex_in_valid(tex_in_valid),
    .tex_in_data(tex_in_data),
    .tex_out_valid(tex_out_valid),
    .tex_out_data(tex_out_data),
    .words(words)
  );

  // clocks, ring_clk at its 5 ns against clk's 0.667 ns, scaled
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3;
    forever #37.5 ring_clk = ~ring_clk;
  end

  always @(negedge clk) begin
    cycle++;
  end

  // control outputs, at every edge once the reset has acted
  always @(posedge clk) begin
    if (!rst_n) begin
      clk_low_edges++;
    end
    if (clk_low_edges >= RESET_EDGES + 1) begin
      clk_checked = 1'b1;
    end
    if (clk_checked) begin
      if ($isunknown(fetch_req_ready)) fail($sformatf("fetchN_req_ready unknown: %b", fetch_req_ready));
      if ($isunknown(fetch_rsp_valid)) fail($sformatf("fetchN_rsp_valid unknown: %b", fetch_rsp_valid));
      if ($isunknown(fetch_rsp_hit)) fail($sformatf("fetchN_rsp_hit unknown: %b", fetch_rsp_hit));
      if ($isunknown(l2_req_valid)) fail("l2_req_valid unknown");
      if ($isunknown(pwr_sleep_ack)) fail("pwr_sleep_ack unknown");
      if ($isunknown(tex_out_valid)) fail("tex_out_valid unknown");
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges++;
    end
    if (ring_low_edges >= RESET_EDGES + 1) begin
      ring_checked = 1'b1;
    end
    if (ring_checked && $isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown");
    end
  end

  // a run that hangs ends as a failure
  initial begin
    #40us;
    fail("watchdog: the run did not end in 40 us");
    $display("CHECK FAIL %0d errors", errors);
    $error("watchdog");
    $finish;
  end

  task automatic clocks(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_acknowledge(input int limit);
    int waited;
    waited = 0;
    while (pwr_sleep_ack !== 1'b1 && waited < limit) begin
      clocks(1);
      waited++;
    end
    if (pwr_sleep_ack !== 1'b1) begin
      fail($sformatf("no sleep acknowledge %0d cycles after the request", limit));
    end
  endtask

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (fetch_req_ready !== 8'hff && waited < limit) begin
      clocks(1);
      waited++;
    end
    if (fetch_req_ready !== 8'hff) begin
      fail($sformatf("fetch ports not ready %0d cycles after the reset", limit));
    end
  endtask

  initial begin
    clk_low_edges = 0;
    ring_low_edges = 0;
    clk_checked = 1'b0;
    ring_checked = 1'b0;
    traffic = 1'b0;
    fetching = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    pwr_sleep_req = 1'b0;
    pwr_rail_good = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // reset from the unknown start, both resets held for more than the synchronizer, then wake
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    clocks(8);
    rst_n = 1'b1;
    traffic = 1'b1;
    fetching = 1'b1;
    wait_ready(80);
    clocks(300);

    // sleep and wake with texture and ring traffic
    fetching = 1'b0;
    clocks(10);
    pwr_sleep_req = 1'b1;
    wait_acknowledge(600);
    clocks(20);
    pwr_sleep_req = 1'b0;
    wait_ready(80);
    fetching = 1'b1;
    clocks(150);

    // each reset alone in mid-traffic
    rst_n = 1'b0;
    clocks(6);
    rst_n = 1'b1;
    wait_ready(80);
    clocks(100);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    clocks(200);

    traffic = 1'b0;
    fetching = 1'b0;
    clocks(100);
    if (!clk_checked || !ring_checked) begin
      fail("the checks never started");
    end
    if (hits == 0 || words == 0 || forwarded == 0 || replies == 0) begin
      fail($sformatf("too little traffic: %0d hits, %0d texture words, %0d frames forwarded, %0d replies",
        hits, words, forwarded, replies));
    end
    $display("CHECK xprop: %0d cycles, %0d fetches taken, %0d hits, %0d texture words, %0d frames, %0d replies",
      cycle, accepted, hits, words, forwarded, replies);
    if (errors == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL %0d errors", errors);
      $error("xprop check failed");
    end
    $finish;
  end

endmodule
