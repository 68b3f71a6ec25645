module silverbell_icf_tb;

  import icf_pkg::*;
  import icf_bench_pkg::*;

  // clocks and resets
  real period_ns = 0.6666;
  real ring_period_ns = 5.0;
  real watchdog_ns = 120000.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // ports
  logic [PARTITIONS-1:0] fetch_req_valid;
  logic [PARTITIONS-1:0] fetch_req_ready;
  logic [PARTITIONS-1:0][ADDR_W-1:0] fetch_req_addr;
  logic [PARTITIONS-1:0] fetch_rsp_valid;
  logic [PARTITIONS-1:0] fetch_rsp_hit;
  logic [PARTITIONS-1:0][HALF_W-1:0] fetch_rsp_data;
  logic l2_req_valid;
  logic [63:0] l2_req_data;
  logic l2_req_credit;
  logic l2_fill_valid;
  logic [3:0] l2_fill_id;
  logic [1:0] l2_fill_beat;
  logic [BEAT_W-1:0] l2_fill_data;
  logic tex_in_valid;
  logic [HALF_W-1:0] tex_in_data;
  logic tex_out_valid;
  logic [HALF_W-1:0] tex_out_data;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic pwr_sleep_req;
  logic pwr_sleep_ack;
  logic pwr_rail_good;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;

  // bench controls
  int texture_percent = 0;
  bit ring_background = 1'b0;
  longint tag_counter = 64'h100;
  longint ring_release_cycle = 0;

  silverbell_icf dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .fetch0_req_valid(fetch_req_valid[0]),
    .fetch0_req_ready(fetch_req_ready[0]),
    .fetch0_req_addr(fetch_req_addr[0]),
    .fetch0_rsp_valid(fetch_rsp_valid[0]),
    .fetch0_rsp_hit(fetch_rsp_hit[0]),
    .fetch0_rsp_data(fetch_rsp_data[0]),
    .fetch1_req_valid(fetch_req_valid[1]),
    .fetch1_req_ready(fetch_req_ready[1]),
    .fetch1_req_addr(fetch_req_addr[1]),
    .fetch1_rsp_valid(fetch_rsp_valid[1]),
    .fetch1_rsp_hit(fetch_rsp_hit[1]),
    .fetch1_rsp_data(fetch_rsp_data[1]),
    .fetch2_req_valid(fetch_req_valid[2]),
    .fetch2_req_ready(fetch_req_ready[2]),
    .fetch2_req_addr(fetch_req_addr[2]),
    .fetch2_rsp_valid(fetch_rsp_valid[2]),
    .fetch2_rsp_hit(fetch_rsp_hit[2]),
    .fetch2_rsp_data(fetch_rsp_data[2]),
    .fetch3_req_valid(fetch_req_valid[3]),
    .fetch3_req_ready(fetch_req_ready[3]),
    .fetch3_req_addr(fetch_req_addr[3]),
    .fetch3_rsp_valid(fetch_rsp_valid[3]),
    .fetch3_rsp_hit(fetch_rsp_hit[3]),
    .fetch3_rsp_data(fetch_rsp_data[3]),
    .fetch4_req_valid(fetch_req_valid[4]),
    .fetch4_req_ready(fetch_req_ready[4]),
    .fetch4_req_addr(fetch_req_addr[4]),
    .fetch4_rsp_valid(fetch_rsp_valid[4]),
    .fetch4_rsp_hit(fetch_rsp_hit[4]),
    .fetch4_rsp_data(fetch_rsp_data[4]),
    .fetch5_req_valid(fetch_req_valid[5]),
    .fetch5_req_ready(fetch_req_ready[5]),
    .fetch5_req_addr(fetch_req_addr[5]),
    .fetch5_rsp_valid(fetch_rsp_valid[5]),
    .fetch5_rsp_hit(fetch_rsp_hit[5]),
    .fetch5_rsp_data(fetch_rsp_data[5]),
    .fetch6_req_valid(fetch_req_valid[6]),
    .fetch6_req_ready(fetch_req_ready[6]),
    .fetch6_req_addr(fetch_req_addr[6]),
    .fetch6_rsp_valid(fetch_rsp_valid[6]),
    .fetch6_rsp_hit(fetch_rsp_hit[6]),
    .fetch6_rsp_data(fetch_rsp_data[6]),
    .fetch7_req_valid(fetch_req_valid[7]),
    .fetch7_req_ready(fetch_req_ready[7]),
    .fetch7_req_addr(fetch_req_addr[7]),
    .fetch7_rsp_valid(fetch_rsp_valid[7]),
    .fetch7_rsp_hit(fetch_rsp_hit[7]),
    .fetch7_rsp_data(fetch_rsp_data[7]),
    .l2_req_valid(l2_req_valid),
    .l2_req_data(l2_req_data),
    .l2_req_credit(l2_req_credit),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_id(l2_fill_id),
    .l2_fill_beat(l2_fill_beat),
    .l2_fill_data(l2_fill_data),
    .tex_in_valid(tex_in_valid),
    .tex_in_data(tex_in_data),
    .tex_out_valid(tex_out_valid),
    .tex_out_data(tex_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .pwr_sleep_req(pwr_sleep_req),
    .pwr_sleep_ack(pwr_sleep_ack),
    .pwr_rail_good(pwr_rail_good),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // cores
  for (genvar core = 0; core < PARTITIONS; core++) begin : g_core
    icf_core_model #(.INDEX(core)) u_core (
      .clk(clk),
      .rst_n(rst_n),
      .rail_off(pwr_sleep_ack),
      .req_valid(fetch_req_valid[core]),
      .req_ready(fetch_req_ready[core]),
      .req_addr(fetch_req_addr[core]),
      .rsp_valid(fetch_rsp_valid[core]),
      .rsp_hit(fetch_rsp_hit[core])
    );
  end

  icf_l2_model u_l2 (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(l2_req_valid),
    .req_data(l2_req_data),
    .req_credit(l2_req_credit),
    .fill_valid(l2_fill_valid),
    .fill_id(l2_fill_id),
    .fill_beat(l2_fill_beat),
    .fill_data(l2_fill_data)
  );

  icf_ring_master u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  icf_power_model u_power (
    .clk(clk),
    .sleep_req(pwr_sleep_req),
    .sleep_ack(pwr_sleep_ack),
    .rail_good(pwr_rail_good)
  );

  icf_texture_source u_texture (
    .clk(clk),
    .percent(texture_percent),
    .in_valid(tex_in_valid),
    .in_data(tex_in_data)
  );

  icf_ref_model u_ref (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_ready(fetch_req_ready),
    .fetch_req_addr(fetch_req_addr),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_hit(fetch_rsp_hit),
    .fetch_rsp_data(fetch_rsp_data),
    .l2_req_valid(l2_req_valid),
    .l2_req_data(l2_req_data),
    .l2_req_credit(l2_req_credit),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_id(l2_fill_id),
    .l2_fill_beat(l2_fill_beat),
    .l2_fill_data(l2_fill_data),
    .tex_in_valid(tex_in_valid),
    .tex_in_data(tex_in_data),
    .tex_out_valid(tex_out_valid),
    .tex_out_data(tex_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .pwr_sleep_req(pwr_sleep_req),
    .pwr_sleep_ack(pwr_sleep_ack),
    .pwr_rail_good(pwr_rail_good),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    #(0.217);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(negedge clk) begin
    cycle++;
  end

  // ring reset release, counted in ring edges
  longint ring_edges_high = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      ring_edges_high++;
    end else begin
      ring_edges_high = 0;
    end
  end

  // the switched rail is off once the block has acknowledged and the controller reports the rail bad,
  // and the partition clocks are then stopped, so a macro model that sees a clock edge reports it. The
  // check starts once the first reset has set the sequencer and its clock gate controls.
  longint reset_low_edges = 0;
  bit supply_armed = 1'b0;
  int unsigned off_edges_reported = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_low_edges++;
    end else begin
      reset_low_edges = 0;
    end
    if (reset_low_edges > RESET_ACTED_EDGES + 2) begin
      supply_armed = 1'b1;
    end
    icf_ram_fault_pkg::supply_off = supply_armed && pwr_rail_good === 1'b0 && pwr_sleep_ack === 1'b1;
    if (icf_ram_fault_pkg::off_clock_edges != off_edges_reported) begin
      fail("rail off", $sformatf("%0d macro clock edges while the switched rail was off, the first at %s",
                                 icf_ram_fault_pkg::off_clock_edges - off_edges_reported, icf_ram_fault_pkg::off_clock_path));
      off_edges_reported = icf_ram_fault_pkg::off_clock_edges;
      icf_ram_fault_pkg::off_clock_path = "";
    end
  end

  // self test windows at the fetch ports, sampled at the end of each cycle. With bist_exact_mask set
  // when the port falls, the window must last exactly BIST_READY_LOW_CYCLES and the drain's wait. The
  // drain waits until the lookup pipeline is empty, which is in the cycle that the response of the
  // last fetch taken reaches the port, so a fetch taken in the port's last open cycle adds three
  // cycles. A tag upset armed for the window is applied after the march's last tag read and before
  // the final invalidation, which must clear it.
  logic [PARTITIONS-1:0] bist_exact_mask = '0;
  logic [PARTITIONS-1:0] ready_sampled = '0;
  logic [PARTITIONS-1:0] window_exact = '0;
  longint ready_fell[PARTITIONS];
  longint last_accept[PARTITIONS] = '{default: -100};
  longint drain_wait[PARTITIONS] = '{default: 0};
  longint bist_windows = 0;
  bit upset_armed = 1'b0;
  longint upset_at = -1;

  always @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (rst_n !== 1'b1 || pwr_sleep_ack !== 1'b0) begin
        window_exact[p] = 1'b0;
      end else if (ready_sampled[p] === 1'b1 && fetch_req_ready[p] === 1'b0) begin
        ready_fell[p] = cycle;
        drain_wait[p] = last_accept[p] + HIT_LATENCY > cycle ? last_accept[p] + HIT_LATENCY - cycle : 0;
        window_exact[p] = bist_exact_mask[p];
        if (p == 0 && upset_armed && bist_exact_mask[0]) begin
          upset_at = cycle + UPSET_AFTER_FALL;
          upset_armed = 1'b0;
        end
      end else if (ready_sampled[p] === 1'b0 && fetch_req_ready[p] === 1'b1 && window_exact[p]) begin
        window_exact[p] = 1'b0;
        bist_windows++;
        if (cycle - ready_fell[p] != BIST_READY_LOW_CYCLES + drain_wait[p]) begin
          fail("self test cycles", $sformatf("fetch port %0d was low for %0d cycles in a self test whose drain waits %0d cycles for the last fetch, expected %0d",
                                             p, cycle - ready_fell[p], drain_wait[p], BIST_READY_LOW_CYCLES + drain_wait[p]));
        end
      end
      if (fetch_req_valid[p] === 1'b1 && fetch_req_ready[p] === 1'b1) begin
        last_accept[p] = cycle;
      end
      ready_sampled[p] = fetch_req_ready[p];
    end
  end

  always @(negedge clk) begin
    if (upset_at >= 0 && cycle >= upset_at) begin
      icf_ram_fault_pkg::tag_upset_enable = cycle < upset_at + 3;
      if (!icf_ram_fault_pkg::tag_upset_enable) begin
        upset_at = -1;
      end
    end
  end

  // addresses
  function automatic line_t fresh_line(int set);
    tag_counter++;
    return make_line(tag_counter, set % SETS);
  endfunction

  function automatic address_t fetch_address(line_t line, bit half);
    return make_address(line, half, 6'($urandom));
  endfunction

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // resets, asserted and released away from the clock edges unless a test asks otherwise
  task automatic assert_reset(real offset_ns);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
  endtask

  task automatic release_reset();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
  endtask

  task automatic wait_wake(int limit);
    int waited;
    waited = 0;
    while ((pwr_sleep_ack !== 1'b0 || fetch_req_ready !== '1) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("wake", $sformatf("the block did not wake with every fetch port ready within %0d cycles", limit));
    end
    progress_mark = cycle;
  endtask

  // the clk side of the ring handshake has no reset of its own and is idle only once the ring reset
  // has passed both synchronizers, so the clk domain is released after that
  task automatic power_on_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_ACTED_EDGES) @(posedge ring_clk);
    #(0.29);
    ring_rst_n = 1'b1;
    clocks(RESET_LOW_CYCLES);
    release_reset();
    progress_mark = cycle;
  endtask

  task automatic power_up();
    power_on_reset();
    wait_wake(800);
  endtask

  function automatic bit cores_idle(logic [PARTITIONS-1:0] mask);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (mask[p] && !core_idle(p)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit pending_done(logic [PARTITIONS-1:0] mask);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (mask[p] && core_pending[p].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_idle(logic [PARTITIONS-1:0] mask, int limit, string what);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!cores_idle(mask) && waited < limit);
    if (!cores_idle(mask)) begin
      fail(what, $sformatf("cores %b did not finish their fetches within %0d cycles", mask, limit));
    end
  endtask

  task automatic wait_pending(logic [PARTITIONS-1:0] mask, int limit, string what);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!pending_done(mask) && waited < limit);
    if (!pending_done(mask)) begin
      fail(what, $sformatf("cores %b did not hit every line within %0d cycles", mask, limit));
    end
  endtask

  task automatic wait_l2_drained(int limit);
    int waited;
    waited = 0;
    while (l2_in_flight > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (l2_in_flight > 0) begin
      fail("drain", $sformatf("%0d L2 requests still unfilled after %0d cycles", l2_in_flight, limit));
    end
  endtask

  task automatic stop_cores();
    @(negedge clk);
    for (int p = 0; p < PARTITIONS; p++) begin
      core_stop(p);
    end
  endtask

  task automatic quiesce();
    stop_cores();
    wait_idle('1, 400, "quiesce");
    wait_l2_drained(6000);
    clocks(12);
  endtask

  // ring accesses, each reply checked by the reference model
  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    bit error;
    u_ring.read(address, value, error);
    if (error) begin
      fail("ring reply", $sformatf("read of %h got no reply or an error reply", address));
    end
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data);
    bit error;
    u_ring.write(address, data, error);
    if (error) begin
      fail("ring reply", $sformatf("write of %h got no reply or an error reply", address));
    end
  endtask

  task automatic read_registers();
    logic [15:0] value;
    ring_read(REG_ID, value);
    ring_read(REG_RAIL, value);
    ring_read(REG_BIST_CTRL, value);
    ring_read(REG_BIST_STATUS, value);
    for (int p = 0; p < PARTITIONS; p++) begin
      ring_read(REG_PARITY_COUNT + 8'(p), value);
      ring_read(REG_MISS_COUNT + 8'(p), value);
    end
    ring_read(8'h04, value);
    ring_read(8'h0F, value);
    ring_read(8'h20, value);
    ring_read(8'hFF, value);
  endtask

  task automatic clear_counters();
    for (int p = 0; p < PARTITIONS; p++) begin
      ring_write(REG_PARITY_COUNT + 8'(p), 16'($urandom));
      ring_write(REG_MISS_COUNT + 8'(p), 16'($urandom));
    end
  endtask

  task automatic ring_quiet();
    ring_background = 1'b0;
    wait (!u_ring.busy);
    repeat (2) @(posedge ring_clk);
  endtask

  // ring traffic behind every test that asks for it
  initial begin : ring_traffic
    logic [15:0] value;
    bit error;
    int choice;
    logic [7:0] address;
    forever begin
      @(posedge ring_clk);
      if (ring_background && ring_rst_n === 1'b1 && ring_edges_high > RING_FIRST_EDGE) begin
        choice = $urandom_range(99);
        if (choice < 40) begin
          case ($urandom_range(5))
            0: address = REG_ID;
            1: address = REG_RAIL;
            2: address = REG_BIST_CTRL;
            3: address = REG_BIST_STATUS;
            4: address = REG_PARITY_COUNT + 8'($urandom_range(PARTITIONS - 1));
            default: address = REG_MISS_COUNT + 8'($urandom_range(PARTITIONS - 1));
          endcase
          u_ring.read(address, value, error);
        end else if (choice < 55) begin
          u_ring.pass(make_frame(1'b0, 1'($urandom), 1'b0, 5'($urandom_range(31, 1)), 8'($urandom), 16'($urandom)));
        end else if (choice < 65) begin
          u_ring.pass(make_frame(1'b1, 1'($urandom), 1'($urandom), 5'($urandom), 8'($urandom), 16'($urandom)));
        end else if (choice < 75) begin
          u_ring.read(8'($urandom_range(255, 32)), value, error);
        end else if (choice < 82) begin
          u_ring.write(REG_MISS_COUNT + 8'($urandom_range(PARTITIONS - 1)), 16'($urandom), error);
        end else if (choice < 87) begin
          u_ring.write(REG_PARITY_COUNT + 8'($urandom_range(PARTITIONS - 1)), 16'($urandom), error);
        end else if (choice < 92) begin
          case ($urandom_range(3))
            0: address = REG_ID;
            1: address = REG_RAIL;
            2: address = REG_BIST_STATUS;
            default: address = 8'($urandom_range(15, 4));
          endcase
          u_ring.write(address, 16'($urandom), error);
        end else begin
          u_ring.read(8'($urandom_range(15, 4)), value, error);
        end
        repeat ($urandom_range(4)) @(posedge ring_clk);
      end
    end
  end

  // rail handshake around a quiet block, which proves that every slot was freed
  task automatic sleep_and_wake(int limit);
    bit acked;
    bit woken;
    u_power.sleep(limit, acked);
    if (acked) begin
      clocks($urandom_range(80, 30));
      u_power.wake(800, woken);
    end
    wait_wake(800);
  endtask


  // exact cycles of the rail handshake, sampled between clock edges. With DRAIN entered in cycle D
  // the fetch ports close in D+2, an idle block enters ISOLATE in D+8 and OFF five cycles later, and
  // the acknowledge rises in the cycle after OFF, so 12 cycles after the ports close. A drain held by
  // a fill ends on the slot: W1 = f+8 frees it, ctl_idle is registered in the partition and in the
  // band and is seen in W1+3, so ISOLATE comes in W1+4 and the acknowledge in f+18. On the wake the
  // request is acted on two or three cycles after it falls, the acknowledge falls 45 cycles after
  // WAKE_CLOCK, one sample more or less for the moment of the drop, and the fetch ports open in the
  // same cycle.
  task automatic drain_cycles(int core, bit fill_held, output longint ack_after);
    line_t line;
    longint closed;
    longint beat0;
    longint acked;
    longint count;
    bit woken;

    wait_idle('1, 400, "drain cycles");
    wait_l2_drained(400);
    clocks(4);
    closed = -1;
    beat0 = -1;
    acked = -1;
    count = 0;
    if (fill_held) begin
      line = fresh_line(core * 3 + 1);
      l2_extra_latency[line] = 40;
      @(negedge clk);
      core_add(core, fetch_address(line, 1'b0));
      while (!l2_request_cycles.exists(line) && count < 400) begin
        @(negedge clk);
        count++;
      end
      clocks(4);
    end
    u_power.raise_request();
    count = 0;
    while (acked < 0 && count < 600) begin
      @(negedge clk);
      count++;
      if (closed < 0 && fetch_req_ready == '0) begin
        closed = count;
      end
      if (beat0 < 0 && l2_fill_valid === 1'b1 && l2_fill_beat == 2'd0) begin
        beat0 = count;
      end
      if (pwr_sleep_ack === 1'b1) begin
        acked = count;
      end
    end
    ack_after = -1;
    if (acked < 0 || closed < 0 || (fill_held && beat0 < 0)) begin
      fail("drain cycles", $sformatf("partition %0d: no acknowledge, port closure or fill seen (%0d, %0d, %0d)",
                                     core, acked, closed, beat0));
    end else if (fill_held) begin
      ack_after = acked - beat0;
      if (acked - beat0 != DRAIN_FILL_ACK_CYCLES) begin
        fail("drain cycles", $sformatf("partition %0d: acknowledge %0d cycles after beat 0 of the fill holding the drain, expected %0d",
                                       core, acked - beat0, DRAIN_FILL_ACK_CYCLES));
      end
    end else begin
      ack_after = acked - closed;
      if (acked - closed != DRAIN_IDLE_ACK_CYCLES) begin
        fail("drain cycles", $sformatf("acknowledge %0d cycles after the fetch ports closed in an idle drain, expected %0d",
                                       acked - closed, DRAIN_IDLE_ACK_CYCLES));
      end
    end

    // wake: the ports open in the cycle the acknowledge falls
    clocks($urandom_range(8, 2));
    u_power.set_rail(1'b0);
    clocks(20);
    u_power.set_rail(1'b1);
    clocks($urandom_range(6, 2));
    u_power.drop_request();
    timed_wake("wake cycles", count);
    $display("drain cycles: partition %0d, fill held %0b, acknowledge after %0d cycles, wake after %0d cycles",
             core, fill_held, ack_after, count);
    wait_wake(100);
  endtask

  // the last wake condition has just been met: the acknowledge falls 47 to 49 cycles later, and the
  // fetch ports stay closed until that cycle and open in it
  task automatic timed_wake(string what, output int count);
    bit woken;
    count = 0;
    woken = 1'b0;
    while (!woken && count < 200) begin
      @(negedge clk);
      count++;
      if (pwr_sleep_ack === 1'b0) begin
        woken = 1'b1;
        if (count < WAKE_ACK_MIN_CYCLES || count > WAKE_ACK_MAX_CYCLES) begin
          fail(what, $sformatf("acknowledge fell %0d cycles after the last wake condition, expected %0d to %0d",
                               count, WAKE_ACK_MIN_CYCLES, WAKE_ACK_MAX_CYCLES));
        end
        if (fetch_req_ready !== '1) begin
          fail(what, $sformatf("fetch ports %b in the cycle the acknowledge fell", fetch_req_ready));
        end
      end else if (fetch_req_ready !== '0) begin
        fail(what, $sformatf("fetch ports %b open while the acknowledge is high", fetch_req_ready));
      end
    end
    if (!woken) begin
      fail(what, "the acknowledge did not fall within 200 cycles of the wake");
    end
  endtask

  task automatic drain_timing();
    longint after;
    drain_cycles(0, 1'b0, after);
    for (int p = 0; p < PARTITIONS; p++) begin
      drain_cycles(p, 1'b1, after);
    end
    drain_cycles(3, 1'b0, after);
  endtask

  // sustained workload: kernel launch, all-hit phase and the peak power phase
  task automatic test_workload();
    line_t kernel[$];
    line_t fresh[$];
    longint least;
    longint span;
    longint window;
    real peak_from;
    real peak_to;
    int lines;

    lines = 64;
    window = 800;
    texture_percent = 60;
    l2_latency_min = 1;
    l2_latency_max = 1;
    power_up();
    ring_background = 1'b1;

    // kernel launch
    for (int i = 0; i < lines; i++) begin
      kernel.push_back(fresh_line(i));
    end
    @(negedge clk);
    fill_window_start = cycle;
    fill_window_end = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int p = 0; p < PARTITIONS; p++) begin
      core_window[p] = 24;
      core_sweep[p] = 1'b1;
      foreach (kernel[i]) begin
        core_add(p, fetch_address(kernel[i], 1'b0));
      end
    end
    wait_idle('1, 20000, "kernel launch");
    fill_window_end = cycle;
    foreach (kernel[i]) begin
      if (!l2_requests_of.exists(kernel[i]) || l2_requests_of[kernel[i]] != 1) begin
        fail("kernel launch", $sformatf("line %h was requested %0d times, expected once for all eight cores",
                                        kernel[i], l2_requests_of.exists(kernel[i]) ? l2_requests_of[kernel[i]] : 0));
      end
    end
    span = fill_window_last - fill_window_first + 1;
    $display("kernel launch: %0d lines filled in %0d cycles from the first beat to the last", fill_window_lines, span);
    $display("FIGURE fill_cycles_per_line %0.2f", real'(span) / lines);

    // all-hit phase
    stop_cores();
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int round = 0; round < 8; round++) begin
        foreach (kernel[i]) begin
          core_add(p, fetch_address(kernel[i], 1'b0));
          core_add(p, fetch_address(kernel[i], 1'b1));
        end
      end
    end
    hit_window_start = cycle + 16;
    hit_window_end = hit_window_start + window;
    wait_idle('1, 4000, "all-hit phase");
    least = window;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (window_hits[p] < least) begin
        least = window_hits[p];
      end
    end
    $display("all-hit phase: least hits in %0d cycles over the cores %0d", window, least);
    $display("FIGURE hit_bytes_per_cycle %0d", least * 64 / window);

    // peak power: every core fetches each cycle while fills go to all eight
    for (int i = 0; i < 96; i++) begin
      fresh.push_back(fresh_line(i));
    end
    stop_cores();
    for (int p = 0; p < PARTITIONS; p++) begin
      core_window[p] = 5;
      core_sweep[p] = 1'b1;
      core_sweep_period[p] = 2;
      foreach (kernel[i]) begin
        core_filler[p].push_back(fetch_address(kernel[i], 1'b0));
        core_filler[p].push_back(fetch_address(kernel[i], 1'b1));
      end
      foreach (fresh[i]) begin
        core_add(p, fetch_address(fresh[i], 1'b0));
      end
    end
    peak_from = $realtime;
    wait_pending('1, 20000, "peak phase");
    peak_to = $realtime;
    $display("FIGURE peak_from_ns %0d", longint'(peak_from));
    $display("FIGURE peak_to_ns %0d", longint'(peak_to));

    // counters and drain
    quiesce();
    ring_quiet();
    read_registers();
    clear_counters();
    read_registers();
    sleep_and_wake(3000);
  endtask

  // random traffic with collisions
  task automatic test_random(int variant);
    address_t pool[$];
    int sets;
    int tags;
    int duration;
    int set;
    int core;

    texture_percent = 50;
    l2_latency_min = 1;
    l2_latency_max = variant == 1 ? 30 : 6;
    l2_random_order = 1'b1;
    l2_gap_percent = 15;
    power_up();
    ring_background = 1'b1;

    sets = variant == 1 ? 4 : 2;
    tags = WAYS + (variant == 1 ? 4 : 2);
    duration = variant == 1 ? 12000 : 12000;
    for (int s = 0; s < sets; s++) begin
      set = (s * 7 + variant) % SETS;
      for (int t = 0; t < tags; t++) begin
        random_pool.push_back(make_address(make_line(64'h5000 + t, set), 1'b0, 6'b0));
        random_pool.push_back(make_address(make_line(64'h5000 + t, set), 1'b1, 6'b0));
        pool.push_back(make_address(make_line(64'h5000 + t, set), 1'($urandom), 6'($urandom)));
      end
    end
    @(negedge clk);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (variant == 1 && p >= 6) begin
        pool.shuffle();
        foreach (pool[i]) begin
          core_add(p, pool[i]);
        end
      end else begin
        core_random_percent[p] = variant == 1 ? 70 : 90;
      end
    end
    for (int step = 0; step < duration / 100; step++) begin
      clocks(100);
      @(negedge clk);
      core = $urandom_range(PARTITIONS - 1);
      core_hammer_address[core] = random_pool[$urandom_range(random_pool.size() - 1)];
      core_hammer_until[core] = cycle + $urandom_range(24, 4);
      if (variant == 1 && core_pending[6].size() == 0) begin
        pool.shuffle();
        foreach (pool[i]) begin
          core_add(6, pool[i]);
          core_add(7, pool[pool.size() - 1 - i]);
        end
      end
    end

    quiesce();
    ring_quiet();
    read_registers();
    sleep_and_wake(3000);
    read_registers();
  endtask

  // lookups placed cycle by cycle around a tag write, in every partition at once. Way w holds line A,
  // the pseudo-LRU victim of its full set, and is reserved for line B, whose beat 0 is at the L2 port
  // in cycle f, so W0 = f+6 and W1 = f+8. The other three slots wait for slow fills, so that A cannot
  // reserve. A is fetched in its first half, which W1 does not write, so only the reservation keeps the
  // lookup of A that compares in W1 from a hit. A fetch accepted in cycle a compares in a+2, and the
  // interface's table gives its answer:
  // A misses from the reservation on, B misses until it compares in W1+2, and a lookup whose tag read
  // falls in W1 is a retry miss. B is requested once.
  task automatic tag_write_lookups();
    line_t lines[$];
    line_t slow[$];
    line_t line_a;
    line_t line_b;
    longint reserved;
    longint beat0;
    longint offsets[$];
    bit expect_hit[$];
    bit is_b[$];
    int set;

    for (int form = 0; form < 2; form++) begin
      set = 17 + 3 * form;
      lines.delete();
      slow.delete();
      for (int way = 0; way < WAYS; way++) begin
        lines.push_back(fresh_line(set));
      end
      line_a = lines[0];
      line_b = fresh_line(set);

      // the set filled one line at a time, so the first line is the next victim
      foreach (lines[i]) begin
        @(negedge clk);
        for (int p = 0; p < PARTITIONS; p++) begin
          core_add(p, fetch_address(lines[i], 1'b0));
          core_add(p, fetch_address(lines[i], 1'b1));
        end
        wait_idle('1, 3000, "tag write lookups");
      end
      for (int slot = 1; slot < SLOTS; slot++) begin
        slow.push_back(fresh_line(set + 1 + slot));
        l2_extra_latency[slow[slot - 1]] = 150;
      end
      @(negedge clk);
      for (int p = 0; p < PARTITIONS; p++) begin
        foreach (slow[i]) begin
          core_add(p, fetch_address(slow[i], 1'b0));
        end
      end
      while (!l2_request_cycles.exists(slow[SLOTS - 2])) begin
        @(negedge clk);
      end
      clocks(8);

      // B misses, and its fill waits until released
      l2_hold_fills = 1'b1;
      @(negedge clk);
      reserved = cycle + 3;
      for (int p = 0; p < PARTITIONS; p++) begin
        core_at(p, reserved, fetch_address(line_b, 1'b0));
      end
      while (!l2_request_cycles.exists(line_b)) begin
        @(negedge clk);
      end
      clocks(2);
      @(negedge clk);
      l2_hold_fills = 1'b0;
      outcome_recording = 1'b1;
      while (!line_fills.exists(line_b)) begin
        @(negedge clk);
      end
      beat0 = line_fills[line_b][0].beat0;
      offsets.delete();
      expect_hit.delete();
      is_b.delete();
      if (form == 0) begin
        offsets = '{5, 6, 7, 8, 9};
        is_b = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0};
        expect_hit = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
      end else begin
        offsets = '{5, 6, 7, 8};
        is_b = '{1'b0, 1'b1, 1'b0, 1'b1};
        expect_hit = '{1'b0, 1'b0, 1'b0, 1'b1};
      end
      if (cycle >= beat0 + offsets[0]) begin
        fail("tag write lookups", $sformatf("beat 0 of B in cycle %0d was seen too late in cycle %0d", beat0, cycle));
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        foreach (offsets[i]) begin
          core_at(p, beat0 + offsets[i], fetch_address(is_b[i] ? line_b : line_a, is_b[i] ? 1'(i % 2) : 1'b0));
        end
      end
      clocks(16);
      outcome_recording = 1'b0;
      for (int p = 0; p < PARTITIONS; p++) begin
        foreach (offsets[i]) begin
          if (!lookup_outcome[p].exists(beat0 + offsets[i])) begin
            fail("tag write lookups", $sformatf("partition %0d took no fetch in cycle f+%0d", p, offsets[i]));
          end else if (lookup_outcome[p][beat0 + offsets[i]] != expect_hit[i]) begin
            fail("tag write lookups", $sformatf("partition %0d: the fetch of %s accepted in f+%0d, which compares in W1%0d, gave %0d hits, expected %0d",
                                                p, is_b[i] ? "B" : "A", offsets[i], offsets[i] - 6,
                                                lookup_outcome[p][beat0 + offsets[i]], expect_hit[i]));
          end
        end
        if (last_hit[p].exists(line_a) && last_hit[p][line_a] > reserved) begin
          fail("tag write lookups", $sformatf("partition %0d hit A, accepted in cycle %0d after B reserved its way", p, last_hit[p][line_a]));
        end
        lookup_outcome[p].delete();
      end
      @(negedge clk);
      for (int p = 0; p < PARTITIONS; p++) begin
        core_add(p, fetch_address(line_b, 1'b1));
        core_add(p, fetch_address(line_a, 1'b0));
      end
      wait_idle('1, 3000, "tag write lookups");
      if (l2_requests_of[line_b] != 1) begin
        fail("tag write lookups", $sformatf("line B was requested %0d times", l2_requests_of[line_b]));
      end
      $display("tag write lookups: form %0d, beat 0 of B in cycle %0d, %0d fetches placed in every partition around W1",
               form, beat0, offsets.size());
      quiesce();
    end
  endtask

  // DR-1: a second partition misses the line of an open, closing and freed table entry
  task automatic test_dr1();
    line_t line;
    line_t lines[$];
    line_t fresh[$];
    longint start;
    longint end_fill;
    longint span;
    longint latency;
    longint worst;
    int first;
    int second;
    int offsets;
    int resident;

    texture_percent = 30;
    l2_latency_min = 6;
    l2_latency_max = 6;
    power_up();
    ring_background = 1'b1;

    // sweep of the second partition's first miss over the entry's life
    offsets = 0;
    span = 0;
    for (int offset = 0; offset <= offsets; offset++) begin
      line = fresh_line(offset);
      first = offset % PARTITIONS;
      second = (first + 1 + offset % (PARTITIONS - 1)) % PARTITIONS;
      @(negedge clk);
      start = cycle;
      core_add(first, fetch_address(line, 1'b0));
      while (cycle < start + offset) begin
        @(negedge clk);
      end
      core_add(second, fetch_address(line, 1'b0));
      wait_idle('1, 3000, "DR-1 sweep");
      if (!l2_requests_of.exists(line) || l2_requests_of[line] > 2) begin
        fail("DR-1 sweep", $sformatf("line %h was requested %0d times", line,
                                     l2_requests_of.exists(line) ? l2_requests_of[line] : 0));
      end
      if (offset == 0 && line_fills.exists(line)) begin
        span = line_fills[line][0].beat3 - start;
        offsets = int'(span) + 4;
        $display("DR-1 sweep: the entry of the first miss is freed %0d cycles after its fetch, sweeping %0d offsets",
                 span + 1, offsets + 1);
      end
    end

    // the second partition misses the line in every cycle of the entry's life
    for (int trial = 0; trial < PARTITIONS; trial++) begin
      line = fresh_line(trial + 3);
      first = trial;
      second = (trial + 3) % PARTITIONS;
      @(negedge clk);
      core_add(first, fetch_address(line, 1'b0));
      core_hammer_address[second] = fetch_address(line, 1'b1);
      core_hammer_until[second] = cycle + span + 6;
      core_add(second, fetch_address(line, 1'b1));
      wait_idle('1, 3000, "DR-1 every cycle");
    end

    // a lookup of every line of a full set while a fill replaces one of them; the other three slots
    // wait for slow fills, so that the evicted line cannot reserve a slot of its own
    for (int trial = 0; trial < PARTITIONS; trial++) begin
      lines.delete();
      fresh.delete();
      for (int way = 0; way < WAYS; way++) begin
        lines.push_back(fresh_line(9 + trial));
      end
      line = fresh_line(9 + trial);

      // one line at a time, so that each fill takes the next way in pseudo-LRU order and the set is full
      foreach (lines[i]) begin
        @(negedge clk);
        core_add(trial, fetch_address(lines[i], 1'b0));
        core_add(trial, fetch_address(lines[i], 1'b1));
        wait_idle('1, 3000, "fill around lookups");
      end
      for (int slot = 1; slot < SLOTS; slot++) begin
        fresh.push_back(fresh_line(20 + slot));
        l2_extra_latency[fresh[slot - 1]] = 300;
      end
      @(negedge clk);
      foreach (fresh[i]) begin
        core_add(trial, fetch_address(fresh[i], 1'b0));
      end
      while (!l2_request_cycles.exists(fresh[SLOTS - 2])) begin
        @(negedge clk);
      end

      l2_latency_min = 1 + trial;
      l2_latency_max = 1 + trial;
      @(negedge clk);
      for (int half = 0; half < 2; half++) begin
        foreach (lines[i]) begin
          core_filler[trial].push_back(fetch_address(lines[i], 1'(half)));
        end
        core_filler[trial].push_back(fetch_address(line, 1'(half)));
      end
      core_filler_index[trial] = $urandom_range(WAYS);
      while (!line_fills.exists(line)) begin
        @(negedge clk);
      end
      end_fill = line_fills[line][0].beat3;
      while (cycle < end_fill + 4 + WAYS + 1) begin
        @(negedge clk);
      end
      core_filler[trial].delete();
      clocks(8);
      resident = 0;
      lines.push_back(line);
      foreach (lines[i]) begin
        if (last_hit[trial].exists(lines[i]) && last_hit[trial][lines[i]] >= end_fill + 4) begin
          resident++;
        end
      end
      if (resident > WAYS) begin
        fail("fill around lookups", $sformatf("%0d lines of one set hit in partition %0d within %0d cycles after the fill, the set has %0d ways",
                                              resident, trial, WAYS + 1, WAYS));
      end
      @(negedge clk);
      core_add(trial, fetch_address(line, 1'b1));
      wait_idle('1, 3000, "fill around lookups");

      // a lookup that read the old tag must not reserve the filled line again; a line evicted by the
      // fill can take the freed slot and evict the filled line in turn, but not within 24 cycles
      resident = 0;
      for (int i = 0; i < l2_request_cycles[line].size(); i++) begin
        if (l2_request_cycles[line][i] <= end_fill + 24) begin
          resident++;
        end
      end
      if (resident != 1) begin
        fail("fill around lookups", $sformatf("line %h was requested %0d times by one partition up to 24 cycles after its fill",
                                              line, resident));
      end
      quiesce();
    end

    tag_write_lookups();

    // fill latency seen by a core that fetches the line in every cycle
    l2_latency_min = 3;
    l2_latency_max = 3;
    worst = 0;
    for (int trial = 0; trial < 4; trial++) begin
      line = fresh_line(20 + trial);
      @(negedge clk);
      for (int p = 0; p < PARTITIONS; p++) begin
        core_hammer_address[p] = fetch_address(line, 1'(trial));
        core_hammer_until[p] = cycle + 80;
      end
      clocks(90);
      if (!line_fills.exists(line)) begin
        fail("fill latency", $sformatf("line %h was never filled", line));
      end else begin
        for (int p = 0; p < PARTITIONS; p++) begin
          if (!first_hit[p].exists(line)) begin
            fail("fill latency", $sformatf("partition %0d never hit line %h", p, line));
          end else begin
            latency = first_hit[p][line] - line_fills[line][0].beat3;
            if (latency > worst) begin
              worst = latency;
            end
          end
        end
      end
    end
    $display("fill latency: the first hit was accepted %0d cycles after the last beat at the L2 port", worst);
    if (worst > FILL_WRITE_LIMIT - 1) begin
      fail("fill latency", $sformatf("first hit %0d cycles after the last beat, so the write took more than %0d cycles",
                                     worst, FILL_WRITE_LIMIT));
    end

    // back-to-back fills into every partition under a hit in every cycle
    lines.delete();
    for (int i = 0; i < 4; i++) begin
      lines.push_back(fresh_line(30 + i));
    end
    @(negedge clk);
    for (int p = 0; p < PARTITIONS; p++) begin
      foreach (lines[i]) begin
        core_add(p, fetch_address(lines[i], 1'b0));
      end
    end
    wait_idle('1, 3000, "back-to-back fills");
    for (int trial = 0; trial < 6; trial++) begin
      l2_latency_min = 1 + trial;
      l2_latency_max = 1 + trial;
      fresh.delete();
      for (int i = 0; i < 3; i++) begin
        fresh.push_back(fresh_line(40 + i + 3 * trial));
      end
      @(negedge clk);
      for (int p = 0; p < PARTITIONS; p++) begin
        foreach (lines[i]) begin
          core_filler[p].push_back(fetch_address(lines[i], 1'b0));
        end
        core_sweep[p] = 1'b1;
        core_window[p] = 3;
        core_sweep_period[p] = 3;
        foreach (fresh[i]) begin
          core_add(p, fetch_address(fresh[i], 1'b0));
        end
      end
      wait_pending('1, 3000, "back-to-back fills");
      quiesce();
    end

    ring_quiet();
    read_registers();
    sleep_and_wake(3000);
  endtask

  task automatic random_traffic(int sets, int extra_tags, int percent);
    int set;
    random_pool.delete();
    for (int s = 0; s < sets; s++) begin
      set = (s * 5 + 3) % SETS;
      for (int t = 0; t < WAYS + extra_tags; t++) begin
        random_pool.push_back(make_address(make_line(64'h7000 + t, set), 1'b0, 6'b0));
        random_pool.push_back(make_address(make_line(64'h7000 + t, set), 1'b1, 6'b0));
      end
    end
    @(negedge clk);
    for (int p = 0; p < PARTITIONS; p++) begin
      core_random_percent[p] = percent;
    end
  endtask

  // each reset of rst_n alone, in traffic, with the credit on the first allowed edge
  task automatic test_reset_clk();
    real offsets[6];
    logic [15:0] value;
    bit error;
    longint requests_before;
    bit woken;

    offsets[0] = 0.001;
    offsets[1] = period_ns - 0.020;
    offsets[2] = period_ns * 0.5;
    offsets[3] = period_ns - 0.005;
    offsets[4] = 0.011;
    offsets[5] = period_ns * 0.8;
    texture_percent = 60;
    l2_latency_min = 2;
    l2_latency_max = 20;
    l2_random_order = 1'b1;
    power_up();
    ring_background = 1'b1;
    random_traffic(3, 3, 80);
    clocks(1500);
    for (int k = 0; k < 6; k++) begin
      l2_auto_credit = 1'b0;
      l2_initial_credits = 1;
      if (k == 4) begin
        while (l2_fill_valid !== 1'b1) begin
          @(posedge clk);
        end
      end
      if (k == 5) begin
        u_power.raise_request();
        clocks(6);
      end
      if (k == 1 || k == 3) begin
        @(negedge clk);
        for (int p = 0; p < PARTITIONS; p++) begin
          core_hammer_address[p] = random_pool[$urandom_range(random_pool.size() - 1)];
          core_hammer_until[p] = cycle + 12;
        end
        clocks(4);
        @(posedge clk);
        #(offsets[k] - 0.001);
        if (fetch_req_valid !== '1 || fetch_req_ready !== '1) begin
          fail("reset in a transfer", $sformatf("valid %b and ready %b just before rst_n falls", fetch_req_valid, fetch_req_ready));
        end
        #(0.001);
        rst_n = 1'b0;
      end else begin
        assert_reset(offsets[k]);
      end
      clocks(RESET_LOW_CYCLES + k);
      release_reset();
      requests_before = l2_request_count;
      if (k == 5) begin
        clocks(200);
        if (pwr_sleep_ack !== 1'b1) begin
          fail("rail reset state", "the block woke after reset although the sleep request was high");
        end
        u_power.set_rail(1'b0);
        clocks(40);
        u_power.wake(800, woken);
      end
      wait_wake(800);
      clocks(150);
      if (l2_request_count - requests_before != 1) begin
        fail("reset credit", $sformatf("%0d L2 requests after reset %0d with the one credit sent on edge %0d, expected 1",
                                       l2_request_count - requests_before, k, L2_FIRST_EDGE));
      end
      l2_auto_credit = 1'b1;
      l2_initial_credits = L2_MAX_CREDITS;
      l2_credits_queued += L2_MAX_CREDITS - 1;
      clocks(1200);
    end

    // ring accesses carried out while the clk domain is in reset get an error reply and have no effect
    ring_quiet();
    assert_reset(0.3);
    clocks(RESET_ACTED_EDGES);
    u_ring.read(REG_MISS_COUNT + 8'd1, value, error);
    if (!error) begin
      fail("ring in reset", "a read carried out while rst_n was asserted got no error");
    end
    u_ring.write(REG_BIST_CTRL, 16'h00FF, error);
    if (!error) begin
      fail("ring in reset", "a write carried out while rst_n was asserted got no error");
    end
    release_reset();
    wait_wake(800);
    ring_background = 1'b1;
    clocks(600);

    quiesce();
    ring_quiet();
    read_registers();
    sleep_and_wake(3000);
  endtask

  // ring protocol and ring_rst_n alone in mid traffic
  task automatic test_ring();
    logic [15:0] value;
    bit error;
    logic [7:0] address;

    texture_percent = 40;
    l2_latency_min = 2;
    l2_latency_max = 12;
    power_up();
    random_traffic(4, 2, 70);
    clocks(200);

    // accesses back to back, each sent as soon as the last reply arrived
    for (int i = 0; i < 48; i++) begin
      address = i % 3 == 0 ? REG_MISS_COUNT + 8'(i % PARTITIONS) : (i % 3 == 1 ? REG_PARITY_COUNT + 8'(i % PARTITIONS) : 8'(i % 5));
      if (i % 7 == 3) begin
        u_ring.write(address, 16'($urandom), error);
      end else begin
        u_ring.read(address, value, error);
      end
      if (error) begin
        fail("ring back to back", $sformatf("access %0d to %h got no reply or an error", i, address));
      end
    end

    // a frame for another node meeting this node's reply
    for (int delay = 0; delay < 16; delay++) begin
      fork
        begin
          u_ring.read(REG_MISS_COUNT + 8'(delay % PARTITIONS), value, error);
          if (error) begin
            fail("ring forward", $sformatf("read with a frame passing %0d cycles later got no reply", delay));
          end
        end
        begin
          repeat (delay + 2) @(posedge ring_clk);
          u_ring.send(make_frame(delay % 2 == 1, 1'($urandom), 1'b0, 5'($urandom_range(31, 1)), 8'($urandom), 16'($urandom)));
        end
      join
      repeat (3) @(posedge ring_clk);
    end

    // a read of this node followed by a frame for another node in every one of the next cycles, so
    // that the reply waits for the first cycle without a forwarded frame, then a write the same way
    for (int n = 0; n < 4; n++) begin
      logic [31:0] frames[$];
      logic [31:0] reply;
      bit replied;
      int length;
      length = 2 + 4 * n;
      frames.delete();
      for (int i = 0; i < length; i++) begin
        if (i % 3 == 2) begin
          frames.push_back(make_frame(1'b1, 1'($urandom), 1'($urandom), 5'($urandom), 8'($urandom), 16'($urandom)));
        end else begin
          frames.push_back(make_frame(1'b0, 1'($urandom), 1'b0, 5'($urandom_range(31, 1)), 8'($urandom), 16'($urandom)));
        end
      end
      u_ring.access_then_frames(1'(n % 2), n % 2 == 0 ? REG_ID : REG_MISS_COUNT + 8'(n),
                                16'($urandom), frames, reply, replied);
      if (!replied || frame_error(reply)) begin
        fail("ring forward", $sformatf("access followed by %0d frames for other nodes got no reply or an error", length));
      end
      repeat (3) @(posedge ring_clk);
    end

    // ring reset alone while an access is crossing, then an access on the first allowed edge
    for (int k = 0; k < 8; k++) begin
      fork
        begin
          if (k % 2 == 1) begin
            u_ring.write(REG_MISS_COUNT + 8'(k), 16'($urandom), error);
          end else begin
            u_ring.read(REG_PARITY_COUNT + 8'(k), value, error);
          end
        end
        begin
          repeat (k + 1) @(posedge ring_clk);
          #(0.7 + 0.37 * k);
          ring_rst_n = 1'b0;
        end
      join
      repeat (2) @(posedge ring_clk);
      u_ring.send(make_frame(1'b0, 1'b0, 1'b0, 5'd0, REG_ID, 16'h0));
      u_ring.send(make_frame(1'b0, 1'b0, 1'b0, 5'd3, REG_ID, 16'h0));
      repeat (2 + k % 3) @(posedge ring_clk);
      #(1.1);
      ring_rst_n = 1'b1;
      wait (ring_edges_high == RING_FIRST_EDGE - 2);
      u_ring.read(k % 2 == 1 ? REG_MISS_COUNT + 8'(k) : REG_ID, value, error);
      if (error) begin
        fail("ring reset", $sformatf("access on the first allowed edge after ring reset %0d got no reply or an error", k));
      end
      repeat (4) @(posedge ring_clk);
    end

    ring_background = 1'b1;
    clocks(2000);
    quiesce();
    ring_quiet();
    read_registers();
    sleep_and_wake(3000);
  endtask

  // rail off and on with sleep requests at awkward moments
  task automatic test_rail();
    bit acked;
    bit woken;
    line_t line;
    int waited;
    int drops[7];

    drops[0] = 1;
    drops[1] = 2;
    drops[2] = 3;
    drops[3] = 5;
    drops[4] = 8;
    drops[5] = 13;
    drops[6] = 21;
    texture_percent = 60;
    l2_latency_min = 2;
    l2_latency_max = 40;
    l2_random_order = 1'b1;

    // power-up with the rail off keeps the block off
    u_power.set_rail(1'b0);
    power_on_reset();
    ring_background = 1'b1;
    clocks(300);
    if (pwr_sleep_ack !== 1'b1) begin
      fail("rail power-up", "the block left the off state with rail_good low");
    end
    u_power.set_rail(1'b1);
    timed_wake("rail power-up", waited);
    wait_wake(800);

    // exact handshake cycles, idle and held by one fill in each partition
    drain_timing();
    random_traffic(4, 4, 80);

    // sleep while misses wait for fills
    clocks(600);
    sleep_and_wake(4000);
    clocks(300);

    // sleep while table entries wait for credits
    l2_auto_credit = 1'b0;
    clocks(400);
    u_power.raise_request();
    clocks(300);
    if (pwr_sleep_ack !== 1'b0) begin
      fail("rail drain", "pwr_sleep_ack rose while misses waited for L2 credits");
    end
    l2_auto_credit = 1'b1;
    l2_credits_queued += L2_MAX_CREDITS;
    u_power.wait_ack(1'b1, 4000, acked);
    if (!acked) begin
      fail("rail drain", "no acknowledge after the credits returned");
    end else begin
      clocks(20);
      u_power.set_rail(1'b0);
      clocks(60);
      u_power.wake(800, woken);
    end
    wait_wake(800);

    // request dropped during the drain
    foreach (drops[i]) begin
      clocks(200);
      u_power.raise_request();
      clocks(drops[i]);
      u_power.drop_request();
      clocks(40);
      if (pwr_sleep_ack === 1'b1) begin
        u_power.raise_request();
        clocks(10);
        u_power.set_rail(1'b0);
        clocks(40);
        u_power.wake(800, woken);
        wait_wake(800);
      end
      line = fresh_line(i);
      @(negedge clk);
      core_add(0, fetch_address(line, 1'b0));
      waited = 0;
      while (core_pending[0].size() > 0 && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (core_pending[0].size() > 0) begin
        fail("rail abort", $sformatf("a miss was never filled after the sleep request was dropped after %0d cycles", drops[i]));
        core_pending[0].delete();
      end
    end

    // sleep again right after a wake
    sleep_and_wake(4000);
    clocks($urandom_range(3));
    sleep_and_wake(4000);

    // reset while the rail is off keeps the clamps on
    u_power.sleep(4000, acked);
    clocks(30);
    assert_reset(0.23);
    clocks(6);
    release_reset();
    clocks(200);
    if (pwr_sleep_ack !== 1'b1) begin
      fail("rail reset state", "pwr_sleep_ack fell after a reset while the rail was off");
    end
    u_power.drop_request();
    clocks(200);
    if (pwr_sleep_ack !== 1'b1) begin
      fail("rail reset state", "the block woke with rail_good low");
    end

    // rail_good bounces while the request is high
    u_power.raise_request();
    for (int i = 0; i < 3; i++) begin
      u_power.set_rail(1'b1);
      clocks($urandom_range(20, 2));
      u_power.set_rail(1'b0);
      clocks($urandom_range(20, 2));
    end
    clocks(100);
    if (pwr_sleep_ack !== 1'b1) begin
      fail("rail handshake", "the block woke while the sleep request was high");
    end

    // self test requested while the rail is off is ignored, and a second reset pulse in the off state,
    // with the request low, leaves it only through the wake sequence once the rail is good
    ring_quiet();
    ring_write(REG_BIST_CTRL, 16'h00FF);
    read_registers();
    u_power.drop_request();
    clocks(20);
    assert_reset(0.41);
    clocks(RESET_LOW_CYCLES + 1);
    release_reset();
    clocks(120);
    if (pwr_sleep_ack !== 1'b1 || fetch_req_ready !== '0) begin
      fail("rail reset state", "the block left the off state after a reset with rail_good low");
    end
    u_power.set_rail(1'b1);
    timed_wake("rail reset state", waited);
    wait_wake(800);
    read_registers();
    ring_background = 1'b1;

    // reset while the request is high and the rail is on
    clocks(300);
    u_power.raise_request();
    clocks(3);
    assert_reset(0.31);
    clocks(5);
    release_reset();
    clocks(200);
    if (pwr_sleep_ack !== 1'b1) begin
      fail("rail reset state", "the block woke after reset although the sleep request was high");
    end
    u_power.set_rail(1'b0);
    clocks(50);
    u_power.wake(800, woken);
    wait_wake(800);
    clocks(500);

    quiesce();
    ring_quiet();
    read_registers();
    sleep_and_wake(3000);
  endtask

  // built-in self test, the reference model checks the status it reads
  task automatic bist_run(logic [7:0] mask);
    logic [15:0] value;
    int polls;
    int waited;
    ring_write(REG_BIST_CTRL, {8'h00, mask});
    ring_read(REG_BIST_CTRL, value);
    if ((value[7:0] & mask) != mask) begin
      fail("self test", $sformatf("BIST_CTRL busy %b right after starting %b", value[7:0], mask));
    end
    polls = 0;
    while ((value[7:0] & mask) != 0 && polls < 1200) begin
      repeat (2) @(posedge ring_clk);
      ring_read(REG_BIST_CTRL, value);
      polls++;
    end
    if ((value[7:0] & mask) != 0) begin
      fail("self test", $sformatf("self test of %b still busy after %0d polls", mask, polls));
    end
    waited = 0;
    while ((fetch_req_ready & mask) != mask && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if ((fetch_req_ready & mask) != mask) begin
      fail("self test", $sformatf("fetch ports %b not ready %0d cycles after the self test", mask, waited));
    end
    ring_read(REG_BIST_STATUS, value);
    progress_mark = cycle;
  endtask

  // the fault hook finds a macro by parts of its instance path: the partition's instance and the macro's
  // path inside the partition. Each self test faults a different macro in every partition, so that all
  // eight partitions must report a failure, and two tests cover the sixteen data macros and one the eight
  // tag macros. The data macros of a row share the response register's compare, so the stuck bit moves
  // to another 16-bit part of the row for each macro, and the sixteen macros cover all 32 parts of the
  // response. The cores are quiet meanwhile.
  task automatic single_macro_faults();
    int macro_index;
    int index;
    int row;
    int pair;
    int macro;
    line_t line;
    stop_cores();
    texture_percent = 0;
    wait_idle('1, 400, "self test");
    wait_l2_drained(6000);
    clocks(12);
    bist_exact_mask = '1;

    // first a clean self test, started while every partition fetches one line that it holds in every
    // other cycle, so that the lookup pipeline holds one fetch or two when the port falls and the
    // drain must wait for the last one, which the exact window checks
    line = fresh_line(11);
    @(negedge clk);
    for (int p = 0; p < PARTITIONS; p++) begin
      core_add(p, fetch_address(line, 1'(p)));
    end
    wait_idle('1, 400, "self test drain");
    @(negedge clk);
    for (int p = 0; p < PARTITIONS; p++) begin
      core_sweep[p] = 1'b1;
      core_sweep_period[p] = 2;
      core_window[p] = 1;
      repeat (100) begin
        core_add(p, fetch_address(line, 1'($urandom)));
      end
    end
    bist_run('1);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (drain_wait[p] < 2) begin
        fail("self test drain", $sformatf("partition %0d took no fetch in the last two cycles before its port fell", p));
      end
    end
    $display("self test drain: the drain waited %0d cycles for the last fetch in partition 0", drain_wait[0]);
    stop_cores();
    wait_idle('1, 400, "self test");
    clocks(12);

    bist_fault_mask = '1;
    for (int round = 0; round < ROWS * ROW_PAIRS * 2 / PARTITIONS; round++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        index = round * PARTITIONS + p;
        row = index / (ROW_PAIRS * 2);
        pair = (index / 2) % ROW_PAIRS;
        macro = index % 2;
        macro_index = pair * 2 + macro;
        icf_ram_fault_pkg::data_stuck_partition[p] = $sformatf("u_partition%0d.", p);
        icf_ram_fault_pkg::data_stuck_macro[p] = $sformatf("g_row[%0d].g_pair[%0d].u_way_pair.u_data_ram_%s.",
                                                           row, pair, macro == 0 ? "a" : "b");
        icf_ram_fault_pkg::data_stuck_bits[p] = 8'(16 * macro_index + (5 * row + 3 * pair + 7 * macro) % 16);
        icf_ram_fault_pkg::data_stuck_values[p] = 1'((macro_index + row) % 2);
      end
      icf_ram_fault_pkg::data_stuck_count = PARTITIONS;
      icf_ram_fault_pkg::fault_generation++;
      bist_run('1);
      icf_ram_fault_pkg::data_stuck_count = 0;
    end
    // every tag macro, one in each partition. In the same run a parity bit of one word of every tag
    // macro is upset after the march has read it, so the final invalidation must clear it, or the
    // lookups of that set that follow count parity errors
    for (int p = 0; p < PARTITIONS; p++) begin
      icf_ram_fault_pkg::tag_flip_partition[p] = $sformatf("u_partition%0d.", p);
      icf_ram_fault_pkg::tag_flip_macro[p] = $sformatf("g_tag[%0d].", p % TAG_MACROS);
      icf_ram_fault_pkg::tag_flip_bits[p] = 6'((p * 11 + 2) % TAG_WORD_W);
    end
    icf_ram_fault_pkg::tag_flip_count = PARTITIONS;
    icf_ram_fault_pkg::fault_generation++;
    icf_ram_fault_pkg::tag_upset_scope = "";
    icf_ram_fault_pkg::tag_upset_address = 5'(UPSET_ADDRESS);
    icf_ram_fault_pkg::tag_upset_bit = 6'(TAG_PARITY_LSB);
    upset_armed = 1'b1;
    bist_run('1);
    icf_ram_fault_pkg::tag_flip_count = 0;
    if (upset_armed || upset_at >= 0) begin
      fail("self test", "the tag upset after the march was not applied");
    end
    bist_exact_mask = '0;
    bist_fault_mask = '0;
    texture_percent = 40;
    for (int p = 0; p < PARTITIONS; p++) begin
      core_random_percent[p] = 80;
    end
  endtask

  task automatic test_bist();
    logic [15:0] value;
    bit acked;
    bit woken;

    texture_percent = 40;
    l2_latency_min = 2;
    l2_latency_max = 30;
    power_up();

    // in traffic, with fills outstanding. Each self test takes over 3,000 cycles, so the passing runs
    // are this one and the one under the sleep request, which cover every partition
    random_traffic(4, 4, 80);
    clocks(400);
    bist_run(8'h7E);
    clocks(300);

    // a fault in any one macro alone fails the self test, so that no macro's compare is left out of
    // the result
    single_macro_faults();

    clocks(300);

    // sleep request during the self test
    ring_write(REG_BIST_CTRL, 16'h0081);
    u_power.sleep(6000, acked);
    clocks(40);
    u_power.wake(800, woken);
    wait_wake(800);
    read_registers();

    // status is cleared by reset, after a failing run
    @(negedge clk);
    core_stop(4);
    wait_idle(8'h10, 400, "self test");
    clocks(8);
    icf_ram_fault_pkg::data_stuck_scope = "u_partition4.";
    icf_ram_fault_pkg::data_stuck_bit = 8'd77;
    icf_ram_fault_pkg::data_stuck_enable = 1'b1;
    bist_fault_mask = 8'h10;
    bist_run(8'h18);
    icf_ram_fault_pkg::data_stuck_enable = 1'b0;
    bist_fault_mask = 8'h00;
    core_random_percent[4] = 80;
    assert_reset(0.2);
    clocks(6);
    release_reset();
    wait_wake(800);
    read_registers();

    quiesce();
    read_registers();
    sleep_and_wake(3000);
  endtask

  // tag parity errors and misses at full rate, read back exactly through the ring
  task automatic test_parity();
    int duration;
    bit woken;

    duration = 3000;
    texture_percent = 40;
    l2_latency_min = 2;
    l2_latency_max = 10;
    l2_auto_credit = 1'b0;
    l2_initial_credits = 0;
    power_up();

    // every lookup in every partition meets a flipped tag bit, and no fill writes a tag meanwhile
    icf_ram_fault_pkg::tag_flip_scope = "";
    icf_ram_fault_pkg::tag_flip_bit = 5;
    icf_ram_fault_pkg::tag_flip_enable = 1'b1;
    parity_fault_mask = 8'hFF;
    random_traffic(16, 0, 100);
    clocks(duration);
    stop_cores();
    wait_idle('1, 200, "parity");
    clocks(8);
    icf_ram_fault_pkg::tag_flip_enable = 1'b0;
    parity_fault_mask = 8'h00;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (accept_count[p] < duration - 20) begin
        fail("parity", $sformatf("fetch port %0d took %0d requests in %0d cycles at full rate", p, accept_count[p], duration));
      end
    end
    read_registers();
    clear_counters();
    read_registers();

    // one partition only
    icf_ram_fault_pkg::tag_flip_scope = "u_partition3.";
    icf_ram_fault_pkg::tag_flip_bit = 40;
    icf_ram_fault_pkg::tag_flip_enable = 1'b1;
    parity_fault_mask = 8'h08;
    random_traffic(16, 0, 100);
    clocks(1000);
    stop_cores();
    wait_idle('1, 200, "parity");
    clocks(8);
    icf_ram_fault_pkg::tag_flip_enable = 1'b0;
    parity_fault_mask = 8'h00;
    read_registers();

    // both counters saturate, in a longer run of its own
    if ($test$plusargs("saturate")) begin
      clear_counters();
      icf_ram_fault_pkg::tag_flip_scope = "u_partition2.";
      icf_ram_fault_pkg::tag_flip_bit = 7;
      icf_ram_fault_pkg::tag_flip_enable = 1'b1;
      parity_fault_mask = 8'h04;
      random_traffic(16, 0, 100);
      clocks(COUNT_MAX + 200);
      stop_cores();
      wait_idle('1, 200, "parity");
      clocks(8);
      icf_ram_fault_pkg::tag_flip_enable = 1'b0;
      parity_fault_mask = 8'h00;
      read_registers();
    end

    // credits return and the reserved slots fill
    l2_auto_credit = 1'b1;
    l2_credits_queued += L2_MAX_CREDITS;
    wait_l2_drained(6000);
    clocks(200);
    wait_l2_drained(6000);
    random_traffic(4, 0, 60);
    clocks(1000);
    quiesce();
    read_registers();
    sleep_and_wake(3000);
  endtask

  // every way of every set holds a line: each core fetches eight new lines of every set, the next line
  // of a set only after the last one hit, so that each fill takes the pseudo-LRU victim and the eight
  // fills of a set take its eight ways. Then every half of every line must hit.
  task automatic every_way_resident();
    line_t lines[$];
    longint misses_before[PARTITIONS];
    longint hits_before[PARTITIONS];

    for (int way = 0; way < WAYS; way++) begin
      for (int set = 0; set < SETS; set++) begin
        lines.push_back(fresh_line(set));
      end
    end
    @(negedge clk);
    for (int p = 0; p < PARTITIONS; p++) begin
      core_window[p] = 8;
      foreach (lines[i]) begin
        core_add(p, fetch_address(lines[i], 1'b0));
      end
    end
    wait_idle('1, 12000, "every way");

    @(negedge clk);
    for (int p = 0; p < PARTITIONS; p++) begin
      misses_before[p] = miss_count[p];
      hits_before[p] = hit_count[p];
      core_window[p] = 16;
      foreach (lines[i]) begin
        core_add(p, fetch_address(lines[i], 1'b1));
        core_add(p, fetch_address(lines[i], 1'b0));
      end
    end
    wait_idle('1, 4000, "every way");
    clocks(2);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (miss_count[p] != misses_before[p] || hit_count[p] - hits_before[p] != 2 * lines.size()) begin
        fail("every way", $sformatf("partition %0d answered %0d of %0d fetches of resident lines with a miss",
                                    p, miss_count[p] - misses_before[p], 2 * lines.size()));
      end
    end
  endtask


  // a line fetched in every cycle until it hits, so the lookups right behind its reservation see the
  // line held and reserve no second way. Eight such lines of one set take its eight ways, and all of
  // them must hit afterwards.
  task automatic hammered_lines_resident();
    line_t lines[$];
    longint misses_before[PARTITIONS];
    longint hits_before[PARTITIONS];
    int set;

    set = $urandom_range(SETS - 1);
    for (int way = 0; way < WAYS; way++) begin
      lines.push_back(fresh_line(set));
    end
    foreach (lines[i]) begin
      @(negedge clk);
      for (int p = 0; p < PARTITIONS; p++) begin
        core_hammer_address[p] = fetch_address(lines[i], 1'(i % 2));
        core_hammer_until[p] = cycle + 70;
      end
      clocks(80);
      for (int p = 0; p < PARTITIONS; p++) begin
        if (!first_hit[p].exists(lines[i])) begin
          fail("hammered line", $sformatf("partition %0d never hit line %h fetched in every cycle", p, lines[i]));
        end
      end
    end
    wait_idle('1, 400, "hammered line");

    @(negedge clk);
    for (int p = 0; p < PARTITIONS; p++) begin
      misses_before[p] = miss_count[p];
      hits_before[p] = hit_count[p];
      foreach (lines[i]) begin
        core_add(p, fetch_address(lines[i], 1'b0));
        core_add(p, fetch_address(lines[i], 1'b1));
      end
    end
    wait_idle('1, 400, "hammered line");
    clocks(2);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (miss_count[p] != misses_before[p] || hit_count[p] - hits_before[p] != 2 * lines.size()) begin
        fail("hammered line", $sformatf("partition %0d answered %0d of %0d fetches of the %0d hammered lines of set %0d with a miss",
                                        p, miss_count[p] - misses_before[p], 2 * lines.size(), WAYS, set));
      end
    end
  endtask

  // merge of lines that differ in one bit
  // in a star trial the centre partition misses line S and the seven others line O = S with bit b
  // inverted, all in one cycle, so the eight heads meet in the pick stage. The round-robin pointer
  // stands at the centre, which is picked first and compared with every other head, and a false merge
  // leaves a partition subscribed to a line that it did not ask for, whose own line then never fills.
  // In the taken form every partition misses a common line Z one cycle before, and the star heads are
  // compared as the queues shift on Z's verdict. The pointer moves to the partition after each pick:
  // a kept star with centre c leaves it at c+2, a taken one at c+2 as well with Z picked at c-1, and a
  // lone miss of partition q at q+1. Each round of one bit takes every partition as the centre once, so
  // every pair meets once with each partition's line holding the bit, which finds either operand of
  // the pair's compare stuck at either value in that bit. A trial's misses
  // must reserve, so no fill may write a tag while their tags are read: the L2 starts no line whose
  // beat 0 would fall 5 to 8 cycles before the trial's first fetch.

  typedef struct {
    line_t centre;
    line_t other;
    line_t common;
    bit taken;
  } merge_trial_t;

  bit merge_used[line_t];
  line_t merge_lines[$];
  merge_trial_t merge_trials[$];
  int merge_pointer;
  longint merge_next_at;
  scripted_t merge_later[PARTITIONS][$];

  // a fetch that the core repeats until it hits, added once the trial's own fetch has been taken
  always @(negedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      while (merge_later[p].size() > 0 && merge_later[p][0].at <= cycle) begin
        core_add(p, merge_later[p][0].address);
        void'(merge_later[p].pop_front());
      end
    end
  end

  function automatic void merge_repeat(int core, longint at, address_t address);
    scripted_t item;
    item.at = at;
    item.address = address;
    merge_later[core].push_back(item);
  endfunction

  function automatic line_t merge_line(int bit_index, bit value);
    line_t line;
    do begin
      line = {$urandom, $urandom};
      line[bit_index] = value;
    end while (merge_used.exists(line) || merge_used.exists(line ^ (line_t'(1) << bit_index)) || l2_requests_of.exists(line));
    merge_used[line] = 1'b1;
    return line;
  endfunction

  // the trial's first fetch is placed 12 cycles ahead, and the next trial follows after its spacing
  task automatic merge_slot(int spacing, bit taken, output longint at);
    while (cycle < merge_next_at - 12) begin
      @(negedge clk);
    end
    at = merge_next_at;
    merge_next_at += spacing;
    for (longint c = at - 8; c <= at - 5 + taken; c++) begin
      l2_beat0_blocked[c] = 1'b1;
    end
  endtask

  task automatic merge_lone(int core);
    line_t line;
    longint at;
    line = merge_line(0, 1'($urandom));
    merge_lines.push_back(line);
    merge_slot(8, 1'b0, at);
    core_at(core, at, fetch_address(line, 1'($urandom)));
    merge_repeat(core, at + 2, fetch_address(line, 1'b0));
    merge_pointer = (core + 1) % PARTITIONS;
  endtask

  task automatic merge_star(int bit_index, bit value, bit taken);
    line_t common;
    line_t centre_line;
    line_t other_line;
    longint at;
    int centre;

    centre = taken ? (merge_pointer + 1) % PARTITIONS : merge_pointer;
    other_line = merge_line(bit_index, value);
    centre_line = other_line ^ (line_t'(1) << bit_index);
    merge_used[centre_line] = 1'b1;
    merge_lines.push_back(other_line);
    merge_lines.push_back(centre_line);
    common = '0;
    if (taken) begin
      common = merge_line(0, 1'($urandom));
      merge_lines.push_back(common);
    end
    merge_trials.push_back('{centre: centre_line, other: other_line, common: common, taken: taken});
    merge_slot(taken ? 19 : 12, taken, at);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (taken) begin
        core_at(p, at, fetch_address(common, 1'($urandom)));
        merge_repeat(p, at + 3, fetch_address(common, 1'b0));
      end
      core_at(p, at + taken, fetch_address(p == centre ? centre_line : other_line, 1'($urandom)));
      merge_repeat(p, at + 3, fetch_address(p == centre ? centre_line : other_line, 1'b1));
    end
    merge_pointer = (centre + 2) % PARTITIONS;
  endtask

  task automatic merge_sweep();
    longint requests_before;
    int bad;

    stop_cores();
    wait_idle('1, 400, "merge sweep");
    wait_l2_drained(6000);
    clocks(12);
    l2_latency_min = 1;
    l2_latency_max = 1;
    l2_random_order = 1'b0;
    l2_gap_percent = 0;
    requests_before = l2_request_count;
    merge_lines.delete();
    merge_trials.delete();
    merge_next_at = cycle + 16;
    merge_lone(PARTITIONS - 1);
    for (int taken = 0; taken < 2; taken++) begin
      for (int bit_index = 0; bit_index < LINE_W; bit_index++) begin
        if (taken == 0) begin
          for (int star = 0; star < 4; star++) begin
            merge_star(bit_index, 1'(bit_index % 2), 1'b0);
          end
          merge_lone(merge_pointer);
          for (int star = 0; star < 4; star++) begin
            merge_star(bit_index, 1'(bit_index % 2), 1'b0);
          end
        end else begin
          for (int star = 0; star < PARTITIONS; star++) begin
            merge_star(bit_index, 1'((bit_index + 1) % 2), 1'b1);
          end
        end
      end
    end
    clocks(16);
    wait_idle('1, 3000, "merge sweep");
    l2_beat0_blocked.delete();
    bad = 0;
    foreach (merge_lines[i]) begin
      if (!l2_requests_of.exists(merge_lines[i]) || l2_requests_of[merge_lines[i]] != 1) begin
        bad++;
        if (bad <= 4) begin
          fail("merge sweep", $sformatf("line %h was requested %0d times, expected once", merge_lines[i],
                                        l2_requests_of.exists(merge_lines[i]) ? l2_requests_of[merge_lines[i]] : 0));
        end
      end
    end
    // the pick order is round robin from the partition after the last pick, so the centre's line is
    // requested before the others' line, and after the common line in the taken form
    foreach (merge_trials[i]) begin
      if (l2_requests_of.exists(merge_trials[i].centre) && l2_requests_of.exists(merge_trials[i].other)
          && l2_request_cycles[merge_trials[i].centre][0] > l2_request_cycles[merge_trials[i].other][0]) begin
        bad++;
        if (bad <= 4) begin
          fail("merge sweep", $sformatf("centre line %h was requested after the other partitions' line %h, so the round-robin pick did not start at the centre",
                                        merge_trials[i].centre, merge_trials[i].other));
        end
      end
      if (merge_trials[i].taken && l2_requests_of.exists(merge_trials[i].centre) && l2_requests_of.exists(merge_trials[i].common)
          && l2_request_cycles[merge_trials[i].common][0] > l2_request_cycles[merge_trials[i].centre][0]) begin
        bad++;
        if (bad <= 4) begin
          fail("merge sweep", $sformatf("common line %h was requested after the centre's line %h", merge_trials[i].common,
                                        merge_trials[i].centre));
        end
      end
    end
    $display("merge sweep: %0d trials, %0d lines, %0d L2 requests, %0d lines not requested once or out of order",
             merge_trials.size(), merge_lines.size(), l2_request_count - requests_before, bad);
  endtask

  // table full, every slot busy and no credit
  task automatic test_table();
    line_t common[$];
    line_t line;
    longint requests_before;

    texture_percent = 30;
    l2_latency_min = 2;
    l2_latency_max = 16;
    l2_random_order = 1'b1;
    l2_auto_credit = 1'b0;
    l2_initial_credits = 0;
    power_up();
    ring_background = 1'b1;

    for (int i = 0; i < 2; i++) begin
      common.push_back(fresh_line(50 + i));
    end
    @(negedge clk);
    for (int p = 0; p < PARTITIONS; p++) begin
      core_window[p] = 6;
      for (int i = 0; i < 4; i++) begin
        line = fresh_line(p * 4 + i);
        core_add(p, fetch_address(line, 1'b0));
      end
      foreach (common[i]) begin
        core_add(p, fetch_address(common[i], 1'b1));
      end
    end

    // no credit, no request
    clocks(300);
    if (l2_request_count != 0) begin
      fail("credit", $sformatf("%0d L2 requests without a credit", l2_request_count));
    end

    // three credits, three requests, and no fill returned
    l2_hold_fills = 1'b1;
    l2_credits_queued += 3;
    clocks(100);
    if (l2_request_count != 3) begin
      fail("credit", $sformatf("%0d L2 requests after three credits", l2_request_count));
    end

    // every entry requested
    l2_credits_queued += L2_MAX_CREDITS - 3;
    clocks(200);
    if (l2_request_count != TABLE_ENTRIES) begin
      fail("table full", $sformatf("%0d L2 requests with the table full, expected %0d", l2_request_count, TABLE_ENTRIES));
    end
    if (l2_in_flight != TABLE_ENTRIES) begin
      fail("table full", $sformatf("%0d lines in flight, expected %0d", l2_in_flight, TABLE_ENTRIES));
    end

    // a line already in the table is merged while the table is full
    requests_before = l2_request_count;
    @(negedge clk);
    core_add(7, fetch_address(common[0], 1'b0));
    clocks(200);

    // fills return and every line completes
    l2_hold_fills = 1'b0;
    l2_auto_credit = 1'b1;
    wait_idle('1, 8000, "table full");
    $display("table full: %0d L2 requests for %0d distinct lines", l2_request_count, l2_requests_of.size());
    clocks(50);

    every_way_resident();
    hammered_lines_resident();
    merge_sweep();
    ring_quiet();
    read_registers();
    sleep_and_wake(3000);
  endtask

  // fairness of the table with every entry in use
  // cores 6 and 7 hold eight entries with slow lines, and cores 0 to 5 each fetch a new line in every
  // cycle, so each of them always has a miss waiting while the other eight entries turn over. A miss
  // at the head of its queue is picked again in its round-robin turn, and a waiting miss does not hold
  // up the misses of other partitions, so a partition with a waiting miss must get an entry within a
  // bounded number of allocations. The bound here is 2 x PARTITIONS allocations, twice one full turn
  // of the eight partitions. A core's requests are those of its own lines, and the L2 serves them in
  // order, so the allocations are counted as the L2 requests between the head's arrival and its own
  // request. The head's arrival is taken as the later of the partition's previous request and the
  // reuse of a slot: the slot of a line whose beat 3 is at the port in cycle t is free in t+5, a fetch
  // in every cycle reserves it, and the miss reaches the head of its queue in t+10 at the earliest.
  // Cores 0 to 5 ask for lines alike, so their request counts over the window may differ by no more
  // than STARVE_RATIO.
  localparam int STARVE_ALLOCATIONS = 2 * PARTITIONS;
  localparam int STARVE_SETTLE = 10;
  localparam real STARVE_RATIO = 1.5;
  localparam int STARVE_EQUAL = 6;

  int merger_cores[2] = '{2, 6};
  bit starve_measuring = 1'b0;
  longint starve_end = 0;
  line_t starve_id_line[16];
  longint starve_free_at[PARTITIONS][$];
  longint starve_last_request[PARTITIONS];
  longint starve_requests[PARTITIONS];
  longint starve_worst_allocations[PARTITIONS];
  longint starve_worst_cycles[PARTITIONS];
  longint starve_request_log[$];

  function automatic longint requests_after(longint from);
    longint count;
    count = 0;
    for (int i = starve_request_log.size() - 1; i >= 0 && starve_request_log[i] > from; i--) begin
      count++;
    end
    return count;
  endfunction

  function automatic void starve_wait(int p, longint since, longint upto);
    longint allocations;
    allocations = requests_after(since);
    if (allocations > starve_worst_allocations[p]) begin
      starve_worst_allocations[p] = allocations;
    end
    if (upto - since > starve_worst_cycles[p]) begin
      starve_worst_cycles[p] = upto - since;
    end
  endfunction

  function automatic longint head_since(int p);
    longint since;
    since = starve_free_at[p][0];
    if (since < starve_last_request[p]) begin
      since = starve_last_request[p];
    end
    return since;
  endfunction

  always @(posedge clk) begin
    line_t line;
    int p;
    longint since;

    if (starve_measuring && rst_n === 1'b1) begin
      if (l2_fill_valid === 1'b1 && l2_fill_beat == 2'd3) begin
        p = stream_owner(starve_id_line[l2_fill_id]);
        if (p >= 0) begin
          starve_free_at[p].push_back(cycle + STARVE_SETTLE);
        end
      end
      if (l2_req_valid === 1'b1) begin
        line = l2_req_data[40:0];
        starve_id_line[l2_req_data[44:41]] = line;
        p = stream_owner(line);
        if (p >= 0 && cycle < starve_end) begin
          if (starve_free_at[p].size() == 0) begin
            fail("starve", $sformatf("partition %0d sent line %h with no slot freed for it", p, line));
          end else begin
            since = head_since(p);
            void'(starve_free_at[p].pop_front());
            if (since < cycle) begin
              starve_wait(p, since, cycle);
            end
          end
          starve_requests[p]++;
          starve_last_request[p] = cycle;
          starve_request_log.push_back(cycle);
        end
      end
    end
  end

  // one variant: the window opens with every core streaming and every slot free
  task automatic starve_window(string variant, int window, bit merge_check);
    longint start;
    longint least;
    longint most;
    longint beat3;
    longint in_flight;
    line_t merged;
    int merged_index;
    int merger;

    start = cycle;
    starve_end = start + window;
    starve_request_log.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      starve_free_at[p].delete();
      for (int slot = 0; slot < SLOTS; slot++) begin
        starve_free_at[p].push_back(start);
      end
      starve_last_request[p] = start;
      starve_requests[p] = 0;
      starve_worst_allocations[p] = 0;
      starve_worst_cycles[p] = 0;
    end
    starve_measuring = 1'b1;
    clocks(window);

    // a partition still waiting at the end of the window counts too
    for (int p = 0; p < PARTITIONS; p++) begin
      if (starve_free_at[p].size() > 0 && head_since(p) < starve_end) begin
        starve_wait(p, head_since(p), starve_end);
      end
    end
    least = starve_requests[0];
    most = starve_requests[0];
    for (int p = 0; p < PARTITIONS; p++) begin
      $display("starve %s: partition %0d, %0d L2 requests in %0d cycles, longest wait %0d allocations and %0d cycles",
               variant, p, starve_requests[p], window, starve_worst_allocations[p], starve_worst_cycles[p]);
      if (starve_worst_allocations[p] > STARVE_ALLOCATIONS) begin
        fail("starve", $sformatf("%s: partition %0d waited %0d allocations and %0d cycles for an entry, the bound is %0d allocations",
                                 variant, p, starve_worst_allocations[p], starve_worst_cycles[p], STARVE_ALLOCATIONS));
      end
      if (p < STARVE_EQUAL) begin
        least = starve_requests[p] < least ? starve_requests[p] : least;
        most = starve_requests[p] > most ? starve_requests[p] : most;
      end
    end
    if (real'(most) > STARVE_RATIO * real'(least)) begin
      fail("starve", $sformatf("%s: partitions 0 to %0d of equal demand got %0d to %0d L2 requests, more than %0.1f times apart",
                               variant, STARVE_EQUAL - 1, least, most, STARVE_RATIO));
    end

    // a miss to a line in an open entry is merged while every entry is in use: core 2 fetches a line of
    // core 6 that waits for its fill, the L2 gets that line once, and both partitions hit it right
    // after its fill
    if (merge_check) begin
      @(negedge clk);
      core_stream[6] = 1'b0;
      core_stream[7] = 1'b0;
      merged_index = -1;
      for (int i = 0; i < core_stream_count[6] && merged_index < 0; i++) begin
        if (l2_requests_of.exists(stream_line(6, i)) && !line_fills.exists(stream_line(6, i))) begin
          merged_index = i;
        end
      end
      if (merged_index < 0) begin
        fail("starve merge", "no line of core 6 waits for its fill at the end of the window");
      end else begin
        merged = stream_line(6, merged_index);
        in_flight = l2_in_flight;
        $display("starve %s: cores 2 and 6 fetch line %h with %0d L2 requests in flight", variant, merged, in_flight);
        if (in_flight < TABLE_ENTRIES - 4) begin
          fail("starve merge", $sformatf("only %0d lines in flight when the merge starts, so the table was not in use", in_flight));
        end
        foreach (merger_cores[i]) begin
          merger = merger_cores[i];
          core_hammer_address[merger] = make_address(merged, 1'b0, 6'($urandom));
          core_hammer_until[merger] = cycle + 100000;
        end
        while (!line_fills.exists(merged) && cycle < start + window + 12000) begin
          @(negedge clk);
        end
        clocks(40);
        foreach (merger_cores[i]) begin
          core_hammer_until[merger_cores[i]] = 0;
        end
        if (!line_fills.exists(merged)) begin
          fail("starve merge", $sformatf("line %h was never filled", merged));
        end else begin
          beat3 = line_fills[merged][0].beat3;
          foreach (merger_cores[i]) begin
            merger = merger_cores[i];
            if (!first_hit[merger].exists(merged) || first_hit[merger][merged] > beat3 + 20) begin
              fail("starve merge", $sformatf("partition %0d did not hit line %h within 20 cycles after its fill",
                                             merger, merged));
            end
          end
        end
        if (l2_requests_of[merged] != 1) begin
          fail("starve merge", $sformatf("line %h was requested %0d times, expected once", merged, l2_requests_of[merged]));
        end
      end
    end
    starve_measuring = 1'b0;
    stop_cores();
    wait_idle('1, 400, "starve");
    wait_l2_drained(8000);
    clocks(12);
  endtask

  task automatic test_starve();
    int window;

    window = 5000;
    void'($value$plusargs("starve_window=%d", window));

    // cores 0 to 5 get each line 3 cycles after its request, cores 6 and 7 after 6,000 cycles
    l2_latency_min = 3;
    l2_latency_max = 3;
    for (int p = 0; p < PARTITIONS; p++) begin
      core_stream[p] = 1'b1;
      if (p >= STARVE_EQUAL) begin
        core_stream_extra_min[p] = 6000 - 3;
        core_stream_extra_max[p] = 6000 - 3;
      end
    end
    power_up();
    starve_window("slow 6000", window, 1'b1);

    // lines of cores 0 to 5 after 15 to 20 cycles, of cores 6 and 7 after 400 to 800
    l2_latency_min = 15;
    l2_latency_max = 20;
    @(negedge clk);
    for (int p = 0; p < PARTITIONS; p++) begin
      core_stream[p] = 1'b1;
      if (p >= STARVE_EQUAL) begin
        core_stream_extra_min[p] = 400 - 15;
        core_stream_extra_max[p] = 800 - 20;
      end
    end
    starve_window("slow 400 to 800", window + 1000, 1'b0);
    sleep_and_wake(3000);
  endtask

  // an L2 reset by rst_n cuts a line
  // the L2 drops its valid outputs as soon as rst_n falls, in the cycle before edge a, while it drives
  // the beat after beat k. With k = 0 to 2 the line stops after beat k, and with k = 3 the whole line
  // was sent and beat 0 of the next one is cut. rst_n is held low for 12 cycles. The partial line is
  // discarded, so no assertion fires, every partition invalidates its tags, and the cut line is
  // requested once more and hits with its own data after the release.
  localparam int CUT_LOW_CYCLES = 12;

  task automatic test_l2_reset_cut();
    int first;
    int last;
    int beat;
    int waited;
    real offset;
    bit previous_valid;
    logic [1:0] previous_beat;
    line_t cut_line;
    line_t sent_line;
    int requests_before;

    first = 0;
    last = 7;
    if ($value$plusargs("cut=%d", first)) begin
      last = first;
    end
    texture_percent = 30;
    l2_latency_min = 2;
    l2_latency_max = 6;
    l2_async_reset = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) begin
      core_stream[p] = 1'b1;
    end
    power_up();
    ring_background = 1'b1;

    for (int cut = first; cut <= last; cut++) begin
      beat = cut % 4;
      offset = cut < 4 ? 0.1 : period_ns * 0.8;
      @(negedge clk);
      for (int p = 0; p < PARTITIONS; p++) begin
        core_stream[p] = 1'b1;
      end
      clocks(100);

      // the beats as driven in each cycle, seen after the L2's drive delay
      previous_valid = 1'b0;
      previous_beat = '0;
      waited = 0;
      forever begin
        @(posedge clk);
        #(0.1);
        if (previous_valid && previous_beat == 2'(beat) && l2_fill_valid === 1'b1
            && l2_fill_beat == 2'(beat + 1)) begin
          break;
        end
        previous_valid = l2_fill_valid;
        previous_beat = l2_fill_beat;
        sent_line = u_l2.current.line;
        waited++;
        if (waited > 2000) begin
          fail("l2 reset cut", $sformatf("the L2 never drove beat %0d after beat %0d", beat + 1, beat));
          break;
        end
      end
      cut_line = beat == 3 ? u_l2.current.line : sent_line;
      requests_before = l2_requests_of.exists(cut_line) ? l2_requests_of[cut_line] : 0;
      #(offset - 0.1);
      $display("l2 reset cut %0d: rst_n falls at %0.3f ns, in cycle %0d after beat %0d of line %h", cut, $realtime,
               cycle, beat, beat == 3 ? sent_line : cut_line);
      rst_n = 1'b0;
      #(0.001);
      if (l2_fill_valid !== 1'b0 || l2_req_credit !== 1'b0) begin
        fail("bench", "the L2 model did not drop its outputs with rst_n");
      end
      clocks(CUT_LOW_CYCLES);
      release_reset();
      wait_wake(800);
      clocks(200);

      // the cut line is fetched by every core at once and requested once
      stop_cores();
      wait_idle('1, 400, "l2 reset cut");
      wait_l2_drained(2000);
      clocks(12);
      @(negedge clk);
      for (int p = 0; p < PARTITIONS; p++) begin
        core_add(p, fetch_address(cut_line, 1'(p)));
      end
      wait_idle('1, 800, "l2 reset cut");
      $display("l2 reset cut %0d: line %h was requested %0d times after the release", cut, cut_line,
               l2_requests_of[cut_line] - requests_before);
      if (l2_requests_of[cut_line] - requests_before != 1) begin
        fail("l2 reset cut", $sformatf("line %h, cut after beat %0d, was requested %0d times after the release, expected once",
                                       cut_line, beat, l2_requests_of[cut_line] - requests_before));
      end
    end
    l2_async_reset = 1'b0;
    quiesce();
    ring_quiet();
    read_registers();
    sleep_and_wake(3000);
  endtask

  // run control
  task automatic finish_run();
    $display("run %s: %0d hits, %0d misses, %0d L2 requests, %0d texture transfers, %0d fetch responses cut by the clamps",
             run_name, hit_count.sum(), miss_count.sum(), l2_request_count, tex_transfers, clamp_losses);
    if (max_hit_latency < 0) begin
      fail("bench", "no hit in this run");
    end
    $display("FIGURE hit_latency_cycles %0d", max_hit_latency);
    if (tex_transfers > 0) begin
      $display("FIGURE tex_latency_cycles %0d", tex_max_latency);
    end
    $display("ring replies after %0d to %0d ring cycles, %0d exact self test windows", ring_reply_min, ring_reply_max, bist_windows);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed, first %s", error_count, first_error);
      $error("bench failed: %s", first_error);
    end
    $finish;
  endtask

  initial begin : main
    string test;
    int seed;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      run_name = $sformatf("%s seed %0d", test, seed);
    end else begin
      run_name = test;
    end
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    begin
      real clk_ns;
      real ring_ns;
      clk_ns = 0.6666;
      ring_ns = 5.0;
      void'($value$plusargs("period_ns=%f", clk_ns));
      void'($value$plusargs("ring_period_ns=%f", ring_ns));
      ring_reply_timed = clk_ns > 0.66 && clk_ns < 0.67 && ring_ns == 5.0;
    end

    // the design's assertions are disabled by its synchronized resets, which a four-state simulator
    // holds unknown until each synchronizer has seen two edges
    $assertoff;
    fork
      begin
        repeat (RESET_ACTED_EDGES) @(posedge clk);
        repeat (RESET_ACTED_EDGES) @(posedge ring_clk);
        $asserton;
      end
    join_none

    fork
      begin
        #(watchdog_ns);
        fail("watchdog", $sformatf("run %s did not end within %0.0f ns", run_name, watchdog_ns));
        finish_run();
      end
    join_none

    case (test)
      "workload": test_workload();
      "random": test_random(1);
      "collisions": test_random(2);
      "dr1": test_dr1();
      "reset": test_reset_clk();
      "ring": test_ring();
      "rail": test_rail();
      "bist": test_bist();
      "parity": test_parity();
      "table": test_table();
      "starve": test_starve();
      "l2_reset_cut": test_l2_reset_cut();
      default: fail("bench", $sformatf("unknown test %s", test));
    endcase
    clocks(20);
    finish_run();
  end

endmodule
