`timescale 1ns/1ps

module check_fill_latency_tb;
  import check_pkg::*;

  `include "check_top_ports.svh"

  logic traffic;
  logic fetching;
  logic shared;
  int accepted;
  int responses;
  int hits;
  int requests_open;
  int forwarded;
  int replies;
  bit ring_busy;
  int words;
  int misses [8];
  int subscribers;

  bind fakeram7_64x256 check_fill_probe u_check_fill_probe (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .wd_in(wd_in)
  );

  check_cores u_cores (
    .clk(clk),
    .rst_n(rst_n),
    .enable(fetching),
    .shared(shared),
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

  // misses taken from each partition, each one answered by a line of four beats
  always @(posedge clk) begin
    if (dut.u_partition0.miss_valid === 1'b1 && dut.u_partition0.miss_ready === 1'b1) begin
      misses[0]++;
    end
    if (dut.u_partition1.miss_valid === 1'b1 && dut.u_partition1.miss_ready === 1'b1) begin
      misses[1]++;
    end
    if (dut.u_partition2.miss_valid === 1'b1 && dut.u_partition2.miss_ready === 1'b1) begin
      misses[2]++;
    end
    if (dut.u_partition3.miss_valid === 1'b1 && dut.u_partition3.miss_ready === 1'b1) begin
      misses[3]++;
    end
    if (dut.u_partition4.miss_valid === 1'b1 && dut.u_partition4.miss_ready === 1'b1) begin
      misses[4]++;
    end
    if (dut.u_partition5.miss_valid === 1'b1 && dut.u_partition5.miss_ready === 1'b1) begin
      misses[5]++;
    end
    if (dut.u_partition6.miss_valid === 1'b1 && dut.u_partition6.miss_ready === 1'b1) begin
      misses[6]++;
    end
    if (dut.u_partition7.miss_valid === 1'b1 && dut.u_partition7.miss_ready === 1'b1) begin
      misses[7]++;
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
    traffic = 1'b0;
    fetching = 1'b0;
    shared = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    pwr_sleep_req = 1'b0;
    pwr_rail_good = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    foreach (misses[p]) begin
      misses[p] = 0;
    end
    if (!$value$plusargs("latency_limit=%d", latency_limit)) begin
      latency_limit = 7;
    end

    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    clocks(8);
    rst_n = 1'b1;
    traffic = 1'b1;
    wait_ready(80);

    // every core on one sequence of lines, so that misses merge and fills go to many partitions
    fetching = 1'b1;
    clocks(400);

    // every core on its own random lines
    shared = 1'b0;
    clocks(400);

    // every open request is filled, then the last beats reach the macros
    fetching = 1'b0;
    clocks(20);
    for (int waited = 0; waited < 500 && requests_open != 0; waited++) begin
      clocks(1);
    end
    clocks(20);

    // each miss taken is answered by four beats, each written as half of a half-line write
    for (int p = 0; p < 8; p++) begin
      subscribers += misses[p];
      if (half_writes[p] != 4 * misses[p]) begin
        fail($sformatf("partition %0d: %0d misses taken, %0d data macro writes, %0d expected",
          p, misses[p], half_writes[p], 4 * misses[p]));
      end
    end
    if (requests_open != 0) fail($sformatf("%0d l2 requests never filled", requests_open));
    if (latency_count[0] == 0 || latency_count[1] == 0) fail("no fill beat was written");
    if (subscribers <= beat_sent_cycle.num() / 4) fail("no line had more than one subscriber");
    $display("CHECK fill_latency: %0d lines sent, %0d subscriptions, %0d first and %0d second beats written",
      beat_sent_cycle.num() / 4, subscribers, latency_count[0], latency_count[1]);
    $display("FIGURE fill_first_beat_latency_cycles %0d", latency_max[0]);
    $display("FIGURE fill_second_beat_latency_cycles %0d", latency_max[1]);
    if (errors == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL %0d errors", errors);
      $error("fill latency check failed");
    end
    $finish;
  end

endmodule
