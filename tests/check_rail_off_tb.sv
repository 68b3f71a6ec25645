`timescale 1ns/1ps

module check_rail_off_tb;
  import check_pkg::*;

  `include "check_top_ports.svh"
  `include "check_partition_ports.svh"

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
  bit rail_off;
  bit early_off;
  int off_cycles;
  int off_resets;
  int off_words;
  int off_frames;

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

  // l2, texture and ring outputs known at every edge; the texture and ring data are checked by their models
  always @(posedge clk) begin
    if ($isunknown({l2_req_valid, l2_req_data})) fail($sformatf("l2 request unknown: %b %h", l2_req_valid, l2_req_data));
    if ($isunknown({tex_out_valid, tex_out_data})) fail("texture output unknown");
    if ($isunknown(pwr_sleep_ack)) fail("pwr_sleep_ack unknown");
  end

  always @(posedge ring_clk) begin
    if ($isunknown({ring_out_valid, ring_out_data})) fail("ring output unknown");
  end

  // while the rail is off the clamps hold every partition output at its idle value, the l2 sees no
  // request and every partition input is driven low
  always @(posedge clk) begin
    if (rail_off) begin
      off_cycles++;
      if (!rst_n) begin
        off_resets++;
      end
      if (tex_out_valid === 1'b1) begin
        off_words++;
      end
      if ({fetch_req_ready, fetch_rsp_valid, fetch_rsp_hit} !== '0) begin
        fail($sformatf("clamps open while the rail is off: ready %b valid %b hit %b", fetch_req_ready, fetch_rsp_valid, fetch_rsp_hit));
      end
      if (fetch_rsp_data !== '0) fail("fetch data not held at 0 while the rail is off");
      // the top's own chains end on scan_out[72:64], on the always-on rail, and stay free in a stitched netlist
      if (scan_out[63:0] !== '0) fail("partition scan_out not held at 0 while the rail is off");
      if (l2_req_valid !== 1'b0) fail("l2 request while the rail is off");
      if (pwr_sleep_ack !== 1'b1) fail("pwr_sleep_ack dropped while the rail is off");
      if (`CHECK_PARTITION_INPUTS(0) !== '0) fail("partition 0 inputs not low while the rail is off");
      if (`CHECK_PARTITION_INPUTS(1) !== '0) fail("partition 1 inputs not low while the rail is off");
      if (`CHECK_PARTITION_INPUTS(2) !== '0) fail("partition 2 inputs not low while the rail is off");
      if (`CHECK_PARTITION_INPUTS(3) !== '0) fail("partition 3 inputs not low while the rail is off");
      if (`CHECK_PARTITION_INPUTS(4) !== '0) fail("partition 4 inputs not low while the rail is off");
      if (`CHECK_PARTITION_INPUTS(5) !== '0) fail("partition 5 inputs not low while the rail is off");
      if (`CHECK_PARTITION_INPUTS(6) !== '0) fail("partition 6 inputs not low while the rail is off");
      if (`CHECK_PARTITION_INPUTS(7) !== '0) fail("partition 7 inputs not low while the rail is off");
    end
  end

  always @(posedge ring_clk) begin
    if (rail_off && ring_out_valid === 1'b1) begin
      off_frames++;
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

  task automatic switch_off();
    rail_off = 1'b1;
    pwr_rail_good = 1'b0;
    `CHECK_FORCE_OFF(0)
    `CHECK_FORCE_OFF(1)
    `CHECK_FORCE_OFF(2)
    `CHECK_FORCE_OFF(3)
    `CHECK_FORCE_OFF(4)
    `CHECK_FORCE_OFF(5)
    `CHECK_FORCE_OFF(6)
    `CHECK_FORCE_OFF(7)
  endtask

  // the partition registers keep the unknown value until they are loaded after the wake
  task automatic switch_on();
    `CHECK_RELEASE_OFF(0)
    `CHECK_RELEASE_OFF(1)
    `CHECK_RELEASE_OFF(2)
    `CHECK_RELEASE_OFF(3)
    `CHECK_RELEASE_OFF(4)
    `CHECK_RELEASE_OFF(5)
    `CHECK_RELEASE_OFF(6)
    `CHECK_RELEASE_OFF(7)
    pwr_rail_good = 1'b1;
    rail_off = 1'b0;
  endtask

  initial begin
    traffic = 1'b0;
    fetching = 1'b0;
    rail_off = 1'b0;
    off_cycles = 0;
    off_resets = 0;
    off_words = 0;
    off_frames = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    pwr_sleep_req = 1'b0;
    pwr_rail_good = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // the rail switched off too early, only to show that the check fails
    early_off = $test$plusargs("early_off");

    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    clocks(8);
    rst_n = 1'b1;
    traffic = 1'b1;
    fetching = 1'b1;
    wait_ready(80);
    clocks(300);

    // the cores go quiet, the sleep request rises, and the rail goes off once it is acknowledged
    fetching = 1'b0;
    clocks(10);
    pwr_sleep_req = 1'b1;
    if (early_off) begin
      switch_off();
    end
    wait_acknowledge(600);
    clocks(1);
    switch_off();
    clocks(60);

    // a block reset while the rail is off keeps the clamps on
    rst_n = 1'b0;
    clocks(6);
    rst_n = 1'b1;
    clocks(100);

    // rail on, then the request drops and the block wakes
    switch_on();
    clocks(10);
    pwr_sleep_req = 1'b0;
    wait_ready(80);
    fetching = 1'b1;
    clocks(300);

    traffic = 1'b0;
    fetching = 1'b0;
    clocks(150);
    if (ring_busy) fail("ring frames or a reply still outstanding at the end");
    if (requests_open != 0) fail($sformatf("%0d l2 requests never filled", requests_open));
    if (responses != accepted) fail($sformatf("%0d fetches taken, %0d answered", accepted, responses));
    if (off_cycles < 100 || off_resets == 0 || off_words == 0 || off_frames == 0 || hits == 0) begin
      fail($sformatf("too little traffic: %0d cycles off with %0d in reset, %0d texture words and %0d frames while off, %0d hits",
        off_cycles, off_resets, off_words, off_frames, hits));
    end
    $display("CHECK rail_off: %0d cycles, %0d off (%0d in reset), %0d texture words and %0d ring frames while off",
      cycle, off_cycles, off_resets, off_words, off_frames);
    $display("CHECK rail_off: %0d fetches taken, %0d hits, %0d texture words, %0d frames forwarded, %0d replies",
      accepted, hits, words, forwarded, replies);
    if (errors == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL %0d errors", errors);
      $error("rail-off check failed");
    end
    $finish;
  end

endmodule
