module icf_ref_model
  import icf_pkg::*;
  import icf_bench_pkg::*;
(
  input logic clk,
  input logic ring_clk,
  input logic rst_n,
  input logic ring_rst_n,
  input logic [PARTITIONS-1:0] fetch_req_valid,
  input logic [PARTITIONS-1:0] fetch_req_ready,
  input logic [PARTITIONS-1:0][ADDR_W-1:0] fetch_req_addr,
  input logic [PARTITIONS-1:0] fetch_rsp_valid,
  input logic [PARTITIONS-1:0] fetch_rsp_hit,
  input logic [PARTITIONS-1:0][HALF_W-1:0] fetch_rsp_data,
  input logic l2_req_valid,
  input logic [63:0] l2_req_data,
  input logic l2_req_credit,
  input logic l2_fill_valid,
  input logic [3:0] l2_fill_id,
  input logic [1:0] l2_fill_beat,
  input logic [BEAT_W-1:0] l2_fill_data,
  input logic tex_in_valid,
  input logic [HALF_W-1:0] tex_in_data,
  input logic tex_out_valid,
  input logic [HALF_W-1:0] tex_out_data,
  input logic ring_in_valid,
  input logic [31:0] ring_in_data,
  input logic ring_out_valid,
  input logic [31:0] ring_out_data,
  input logic pwr_sleep_req,
  input logic pwr_sleep_ack,
  input logic pwr_rail_good,
  input logic [SCAN_PORTS-1:0] scan_out
);

  localparam int HISTORY = 512;
  localparam int BIST_NONE = 0;
  localparam int BIST_RUNNING = 1;
  localparam int BIST_DONE = 2;
  localparam int BIST_UNKNOWN = 3;

  typedef struct {
    address_t address;
    longint accepted;
  } lookup_t;

  typedef struct {
    logic [31:0] frame;
    longint due;
  } forward_t;

  typedef struct {
    logic [HALF_W-1:0] data;
    longint sent;
  } texture_t;

  // clk domain reset
  longint low_edges = 0;
  longint high_edges = 0;
  bit reset_acted = 1'b0;

  // fetch ports
  lookup_t lookups[PARTITIONS][$];
  longint lost_due[PARTITIONS][$];
  longint first_miss[PARTITIONS][line_t];
  bit fetched_line[line_t];
  logic [PARTITIONS-1:0] ready_previous = '0;

  // level 2 port
  int credits = 0;
  bit id_busy[16];
  line_t id_line[16];
  longint id_beat0[16];
  int id_next_beat[16];
  bit line_busy[line_t];

  // rail handshake
  logic ack_previous = 1'b1;
  // the rail inputs as sampled at the last clk edge; a ring reply is checked at a ring_clk edge, and an
  // input that moved since the last clk edge has not yet reached the change times below
  logic req_at_edge = 1'b0;
  logic good_at_edge = 1'b0;
  longint ack_high_edges = 0;
  longint req_high_edges = 0;
  longint req_low_edges = 0;
  longint good_high_edges = 0;
  longint good_low_edges = 0;
  longint req_change = 0;
  longint good_change = 0;
  longint ack_change = 0;
  longint ready_due = -1;
  logic [3:0] state_on = '0;
  logic [3:0] state_off = '0;
  bit state_on_seen = 1'b0;
  bit state_off_seen = 1'b0;

  // texture bus
  texture_t texture[$];
  longint texture_edges = 0;

  // ring
  longint ring_cycle = 0;
  longint ring_low_edges = 0;
  longint ring_high_edges = 0;
  bit ring_reset_acted = 1'b0;
  forward_t forwards[$];
  bit access_open = 1'b0;
  logic [31:0] access_frame;
  longint access_ring = 0;
  longint access_clk = 0;
  bit access_in_reset = 1'b0;
  bit access_running = 1'b0;
  int forwards_met = 0;
  bit abandoned = 1'b0;
  logic [31:0] abandoned_frame;
  bit abandon_open = 1'b0;
  int abandon_ring_edges = 0;
  longint abandon_until = -1;

  // registers
  longint total[COUNTERS];
  longint history[COUNTERS][HISTORY];
  longint base_low[COUNTERS];
  longint base_high[COUNTERS];
  longint slack[COUNTERS];
  longint reset_cycle = -1;
  longint before_reset_low[COUNTERS];
  longint before_reset_high[COUNTERS];
  longint before_reset_slack[COUNTERS];
  bit parity_uncertain[PARTITIONS];
  int bist_state[PARTITIONS];
  longint bist_changed[PARTITIONS];
  longint bist_requested[PARTITIONS];
  bit bist_expect_fail[PARTITIONS];

  // transaction trace for debugging a run, between +trace_from and +trace_to cycles
  longint trace_from = -1;
  longint trace_to = -1;

  // edges
  realtime clk_edge_time = -1.0;
  realtime ring_edge_time = -1.0;

  initial begin
    for (int c = 0; c < COUNTERS; c++) begin
      total[c] = 0;
      before_reset_low[c] = 0;
      before_reset_high[c] = 0;
      before_reset_slack[c] = 0;
      base_low[c] = 0;
      base_high[c] = 0;
      slack[c] = 0;
      for (int t = 0; t < HISTORY; t++) begin
        history[c][t] = 0;
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      parity_uncertain[p] = 1'b0;
      bist_state[p] = BIST_NONE;
      bist_changed[p] = 0;
      bist_requested[p] = 0;
      bist_expect_fail[p] = 1'b0;
    end
    for (int i = 0; i < 16; i++) begin
      id_busy[i] = 1'b0;
      id_line[i] = '0;
      id_beat0[i] = 0;
      id_next_beat[i] = 0;
    end
    access_frame = '0;
    abandoned_frame = '0;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  function automatic bit tracing();
    return cycle >= trace_from && cycle <= trace_to;
  endfunction

  function automatic longint saturate(longint value);
    if (value < 0) begin
      return 0;
    end
    if (value > COUNT_MAX) begin
      return COUNT_MAX;
    end
    return value;
  endfunction

  function automatic longint total_at(int counter, longint when);
    if (when >= cycle) begin
      return total[counter];
    end
    if (when < 0) begin
      when = 0;
    end
    if (cycle - when >= HISTORY) begin
      when = cycle - HISTORY + 1;
    end
    return history[counter][when % HISTORY];
  endfunction

  function automatic void count_event(int counter);
    total[counter]++;
  endfunction

  function automatic void invalidate(int p);
    first_miss[p].delete();
  endfunction

  // readiness changes only on a clock edge
  always @(posedge clk) begin
    clk_edge_time = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
  end

  always @(fetch_req_ready or fetch_rsp_valid or l2_req_valid or pwr_sleep_ack or tex_out_valid) begin
    if (reset_acted && $realtime != clk_edge_time) begin
      fail("clock edge", $sformatf("a clk domain control output changed %0.3f ns after the last clk edge",
                                   $realtime - clk_edge_time));
    end
  end

  always @(ring_out_valid) begin
    if (ring_reset_acted && $realtime != ring_edge_time) begin
      fail("clock edge", $sformatf("ring_out_valid changed %0.3f ns after the last ring_clk edge",
                                   $realtime - ring_edge_time));
    end
  end

  // clk domain checks
  always @(posedge clk) begin
    lookup_t lookup;
    line_t line;
    longint latency;
    longint miss;
    bit found;
    bit rail_off;
    int lost;
    logic [3:0] id;
    logic [1:0] beat;

    // reset
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
      low_edges = 0;
    end
    if (low_edges >= RESET_ACTED_EDGES) begin
      reset_acted = 1'b1;
    end

    // rail handshake
    if (pwr_sleep_req === 1'b1) begin
      req_high_edges++;
      if (req_low_edges > 0) begin
        req_change = cycle;
      end
      req_low_edges = 0;
    end else begin
      req_low_edges++;
      if (req_high_edges > 0) begin
        req_change = cycle;
      end
      req_high_edges = 0;
    end
    if (pwr_rail_good === 1'b1) begin
      good_high_edges++;
      if (good_low_edges > 0) begin
        good_change = cycle;
      end
      good_low_edges = 0;
    end else begin
      good_low_edges++;
      if (good_high_edges > 0) begin
        good_change = cycle;
      end
      good_high_edges = 0;
    end
    if (reset_acted) begin
      if ($isunknown(pwr_sleep_ack)) begin
        fail("unknown output", "pwr_sleep_ack is unknown");
      end
      if (low_edges >= RESET_ACTED_EDGES && pwr_sleep_ack !== 1'b1) begin
        fail("rail reset state", "pwr_sleep_ack is low while rst_n is asserted");
      end
      if (pwr_sleep_ack === 1'b1 && ack_previous !== 1'b1) begin
        ack_change = cycle;
        if (low_edges == 0 && high_edges > RESET_ACTED_EDGES && req_high_edges < 2) begin
          fail("rail handshake", "pwr_sleep_ack rose without a sleep request");
        end
        if (low_edges == 0 && high_edges > RESET_ACTED_EDGES && l2_in_flight > 0) begin
          fail("rail drain", $sformatf("pwr_sleep_ack rose with %0d L2 requests still unfilled", l2_in_flight));
        end
        // the fetch port stays closed while the partition drains, so the end of a self test is not
        // seen there, and only one too short to have ended is an error
        for (int p = 0; p < PARTITIONS; p++) begin
          if (low_edges == 0 && high_edges > RESET_ACTED_EDGES && bist_state[p] == BIST_RUNNING
              && cycle < bist_requested[p] + BIST_MIN_CYCLES) begin
            fail("rail drain", $sformatf("pwr_sleep_ack rose %0d cycles after partition %0d started its self test",
                                         cycle - bist_requested[p], p));
          end
          // the fetch port is closed while the partition drains, and the drain waits for the lookups,
          // so only the responses that a reset cuts are excused
          invalidate(p);
          lost = lost_due[p].size() + lookups[p].size();
          if (lost > 0 && low_edges == 0 && high_edges > RESET_ACTED_EDGES) begin
            fail("rail drain", $sformatf("%0d fetches taken by port %0d got no response before the rail went off",
                                         lost, p));
          end
          clamp_losses += lost;
          slack[PARTITIONS + p] += lost;
          lost_due[p].delete();
          lookups[p].delete();
          if (bist_state[p] != BIST_NONE) begin
            bist_state[p] = BIST_NONE;
            bist_changed[p] = cycle;
          end
        end
      end
      if (pwr_sleep_ack === 1'b0 && ack_previous === 1'b1) begin
        ack_change = cycle;
        if (low_edges > 0 || req_low_edges < 2 || good_high_edges < 2) begin
          fail("rail handshake", $sformatf("pwr_sleep_ack fell with rst_n %0b, sleep request %0b, rail_good %0b",
                                           rst_n, pwr_sleep_req, pwr_rail_good));
        end
        ready_due = cycle + WAKE_READY_EDGES;
      end
    end
    ack_previous = pwr_sleep_ack;
    req_at_edge = pwr_sleep_req;
    good_at_edge = pwr_rail_good;
    if (pwr_sleep_ack === 1'b1) begin
      ack_high_edges++;
    end else begin
      ack_high_edges = 0;
    end
    rail_off = pwr_sleep_ack === 1'b1 && (req_high_edges >= 2 || good_low_edges >= 1 || low_edges >= RESET_ACTED_EDGES);

    // clamps hold every partition output idle while the rail is off
    if (reset_acted && rail_off) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (fetch_req_ready[p] !== 1'b0 || fetch_rsp_valid[p] !== 1'b0 || fetch_rsp_hit[p] !== 1'b0
            || fetch_rsp_data[p] !== '0) begin
          fail("clamp", $sformatf("fetch port %0d is not idle while the rail is off", p));
        end
      end
      if (scan_out[PARTITIONS*CHAINS_PER_PARTITION-1:0] !== '0) begin
        fail("clamp", "a partition scan output is not idle while the rail is off");
      end
      if (l2_req_valid === 1'b1) begin
        fail("rail", "L2 request while the rail is off");
      end
    end

    // fetch ports
    for (int p = 0; p < PARTITIONS; p++) begin
      if (reset_acted && ($isunknown(fetch_req_ready[p]) || $isunknown(fetch_rsp_valid[p])
                          || $isunknown(fetch_rsp_hit[p]))) begin
        fail("unknown output", $sformatf("fetch port %0d control output is unknown", p));
      end
      if (low_edges >= RESET_ACTED_EDGES && fetch_req_ready[p] !== 1'b0) begin
        fail("reset", $sformatf("fetch%0d_req_ready is high while rst_n is asserted", p));
      end
      if (rst_n && high_edges <= INVALIDATION_CYCLES && reset_acted && fetch_req_ready[p] === 1'b1) begin
        fail("reset", $sformatf("fetch%0d_req_ready is high %0d cycles after reset, during tag invalidation",
                                p, high_edges));
      end
      if (!rst_n) begin
        lookups[p].delete();
        lost_due[p].delete();
        invalidate(p);
        continue;
      end

      // response
      if (tracing() && fetch_rsp_valid[p] === 1'b1) begin
        $display("trace %0d fetch%0d response hit %b", cycle, p, fetch_rsp_hit[p]);
      end
      if (tracing() && fetch_req_valid[p] === 1'b1 && fetch_req_ready[p] === 1'b1) begin
        $display("trace %0d fetch%0d accepted %h line %h", cycle, p, fetch_req_addr[p], line_of(fetch_req_addr[p]));
      end
      if (fetch_rsp_valid[p] === 1'b1) begin
        if (lookups[p].size() == 0) begin
          fail("fetch order", $sformatf("fetch%0d response with no request outstanding", p));
        end else begin
          lookup = lookups[p].pop_front();
          line = line_of(lookup.address);
          latency = cycle - lookup.accepted;
          if (outcome_recording) begin
            lookup_outcome[p][lookup.accepted] = fetch_rsp_hit[p] === 1'b1;
          end
          if (latency != HIT_LATENCY) begin
            fail("fetch latency", $sformatf("fetch%0d response for %h after %0d cycles, expected %0d",
                                            p, lookup.address, latency, HIT_LATENCY));
          end
          if (fetch_rsp_hit[p] === 1'b1) begin
            hit_count[p]++;
            if (latency > max_hit_latency) begin
              max_hit_latency = latency;
            end
            if (lookup.accepted >= hit_window_start && lookup.accepted < hit_window_end) begin
              window_hits[p]++;
            end
            if (fetch_rsp_data[p] !== half_data(line, lookup.address[6])) begin
              for (int word = 0; word < HALF_W / 32; word++) begin
                if (fetch_rsp_data[p][32*word +: 32] !== memory_word(line, 16 * lookup.address[6] + word)) begin
                  fail("hit data", $sformatf("fetch%0d hit on %h: word %0d is %h, expected %h", p,
                                             lookup.address, word, fetch_rsp_data[p][32*word +: 32],
                                             memory_word(line, 16 * lookup.address[6] + word)));
                  break;
                end
              end
            end
            if (!first_miss[p].exists(line)) begin
              fail("hit without fill", $sformatf("fetch%0d hit on %h, but partition %0d never missed the line since its tags were invalidated",
                                                 p, lookup.address, p));
            end else begin
              miss = first_miss[p][line];
              found = 1'b0;
              if (line_fills.exists(line)) begin
                for (int i = 0; i < line_fills[line].size(); i++) begin
                  if (line_fills[line][i].beat0 > miss && line_fills[line][i].beat3 < lookup.accepted) begin
                    found = 1'b1;
                  end
                end
              end
              if (!found) begin
                fail("hit without fill", $sformatf("fetch%0d hit on %h accepted in cycle %0d, but no fill of the line ended before it after the miss in cycle %0d",
                                                   p, lookup.address, lookup.accepted, miss));
              end
            end
            last_hit[p][line] = lookup.accepted;
            if (!first_hit[p].exists(line)) begin
              first_hit[p][line] = lookup.accepted;
            end
          end else if (fetch_rsp_hit[p] === 1'b0) begin
            miss_count[p]++;
            count_event(PARTITIONS + p);
            if (!first_miss[p].exists(line)) begin
              first_miss[p][line] = lookup.accepted;
            end
          end
        end
      end

      // responses cut by the clamps are excused only when the rail goes off soon after
      while (lookups[p].size() > 0 && cycle - lookups[p][0].accepted > HIT_LATENCY_LIMIT) begin
        lookup = lookups[p].pop_front();
        lost_due[p].push_back(cycle);
      end
      while (lost_due[p].size() > 0 && cycle - lost_due[p][0] > CLAMP_GRACE) begin
        void'(lost_due[p].pop_front());
        fail("fetch order", $sformatf("fetch%0d request got no response", p));
      end

      // request
      if (fetch_req_valid[p] === 1'b1 && fetch_req_ready[p] === 1'b1) begin
        lookup.address = fetch_req_addr[p];
        lookup.accepted = cycle;
        lookups[p].push_back(lookup);
        accept_count[p]++;
        fetched_line[line_of(fetch_req_addr[p])] = 1'b1;
        if (parity_fault_mask[p]) begin
          count_event(p);
        end
      end

      // wake and built-in self test
      if (cycle == ready_due && fetch_req_ready[p] !== 1'b1 && bist_state[p] != BIST_RUNNING) begin
        fail("wake", $sformatf("fetch%0d_req_ready is low %0d cycles after the clamps opened", p, WAKE_READY_EDGES));
      end
      if (bist_state[p] == BIST_RUNNING && fetch_req_ready[p] === 1'b1 && ready_previous[p] !== 1'b1) begin
        bist_state[p] = BIST_DONE;
        bist_changed[p] = cycle;
        invalidate(p);
      end
      ready_previous[p] = fetch_req_ready[p];
    end

    // level 2 port
    if (reset_acted && $isunknown(l2_req_valid)) begin
      fail("unknown output", "l2_req_valid is unknown");
    end
    if (low_edges >= RESET_ACTED_EDGES && l2_req_valid === 1'b1) begin
      fail("reset", "L2 request while rst_n is asserted");
    end
    if (!rst_n) begin
      credits = 0;
      for (int i = 0; i < 16; i++) begin
        id_busy[i] = 1'b0;
      end
      line_busy.delete();
      fetched_line.delete();
      l2_in_flight = 0;
    end else begin
      if (l2_req_valid === 1'b1) begin
        if ($isunknown(l2_req_data)) begin
          fail("unknown output", "l2_req_data is unknown with l2_req_valid");
        end
        id = l2_req_data[44:41];
        line = l2_req_data[40:0];
        if (tracing()) begin
          $display("trace %0d L2 request id %0d line %h", cycle, id, line);
        end
        if (credits <= 0) begin
          fail("l2 credit", $sformatf("request for line %h sent without a credit", line));
        end else begin
          credits--;
        end
        if (l2_req_data[63:45] !== '0) begin
          fail("l2 request", $sformatf("request bits 63:45 are %h, expected 0", l2_req_data[63:45]));
        end
        if (id_busy[id]) begin
          fail("l2 request", $sformatf("request id %0d reused while its line %h is in flight", id, id_line[id]));
        end
        if (line_busy.exists(line)) begin
          fail("l2 request", $sformatf("second request for line %h while it is in flight", line));
        end
        if (!fetched_line.exists(line)) begin
          fail("l2 request", $sformatf("request for line %h that no core fetched since reset", line));
        end
        id_busy[id] = 1'b1;
        id_line[id] = line;
        id_next_beat[id] = 0;
        line_busy[line] = 1'b1;
        l2_in_flight++;
        l2_request_count++;
        l2_request_cycles[line].push_back(cycle);
        if (l2_requests_of.exists(line)) begin
          l2_requests_of[line]++;
        end else begin
          l2_requests_of[line] = 1;
        end
      end
      if (l2_req_credit === 1'b1) begin
        credits++;
      end
      if (l2_fill_valid === 1'b1) begin
        id = l2_fill_id;
        beat = l2_fill_beat;
        if (tracing()) begin
          $display("trace %0d L2 fill id %0d beat %0d", cycle, id, beat);
        end
        if (!id_busy[id] || 2'(id_next_beat[id]) != beat) begin
          fail("bench", $sformatf("the L2 model sent beat %0d of id %0d out of turn", beat, id));
        end else begin
          if (beat == 0) begin
            id_beat0[id] = cycle;
          end
          id_next_beat[id]++;
          if (parity_fault_mask != '0) begin
            for (int p = 0; p < PARTITIONS; p++) begin
              if (parity_fault_mask[p]) begin
                parity_uncertain[p] = 1'b1;
              end
            end
          end
          if (beat == 3) begin
            line = id_line[id];
            line_fills[line].push_back('{beat0: id_beat0[id], beat3: cycle});
            id_busy[id] = 1'b0;
            line_busy.delete(line);
            l2_in_flight--;
            if (cycle >= fill_window_start && cycle < fill_window_end) begin
              if (fill_window_first < 0) begin
                fill_window_first = id_beat0[id];
              end
              fill_window_last = cycle;
              fill_window_lines++;
            end
          end
        end
      end
    end

    // texture bus, which has no reset
    texture_edges++;
    if (texture_edges > TEX_LATENCY + 2) begin
      if ($isunknown(tex_out_valid)) begin
        fail("unknown output", "tex_out_valid is unknown");
      end
      if (tex_out_valid === 1'b1) begin
        if (texture.size() == 0) begin
          fail("texture", "tex_out_valid without a transfer on tex_in");
        end else begin
          latency = cycle - texture[0].sent;
          if (latency != TEX_LATENCY) begin
            fail("texture latency", $sformatf("transfer after %0d cycles, expected %0d", latency, TEX_LATENCY));
          end
          if (tex_out_data !== texture[0].data) begin
            fail("texture data", $sformatf("tex_out_data %h, expected %h", tex_out_data[63:0], texture[0].data[63:0]));
          end
          if (tex_min_latency < 0 || latency < tex_min_latency) begin
            tex_min_latency = latency;
          end
          if (latency > tex_max_latency) begin
            tex_max_latency = latency;
          end
          tex_transfers++;
          void'(texture.pop_front());
        end
      end
      while (texture.size() > 0 && cycle - texture[0].sent > TEX_LATENCY) begin
        fail("texture", "a tex_in transfer never reached tex_out");
        void'(texture.pop_front());
      end
    end
    if (tex_in_valid === 1'b1 && texture_edges > TEX_LATENCY) begin
      texture.push_back('{data: tex_in_data, sent: cycle});
    end

    // access window of a ring request into the clk domain
    if (access_open) begin
      if (low_edges >= 1 || high_edges < RESET_ACTED_EDGES) begin
        access_in_reset = 1'b1;
      end
      if (low_edges < RESET_ACTED_EDGES) begin
        access_running = 1'b1;
      end
    end

    // counters, with the bases from before the reset kept for a read carried out in its first cycles
    if (!rst_n) begin
      if (low_edges == 1) begin
        reset_cycle = cycle;
        for (int c = 0; c < COUNTERS; c++) begin
          before_reset_low[c] = base_low[c];
          before_reset_high[c] = base_high[c];
          before_reset_slack[c] = slack[c];
        end
      end
      for (int c = 0; c < COUNTERS; c++) begin
        base_low[c] = total[c];
        base_high[c] = total[c];
        slack[c] = 0;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        parity_uncertain[p] = 1'b0;
        if (bist_state[p] != BIST_NONE) begin
          bist_state[p] = BIST_NONE;
          bist_changed[p] = cycle;
        end
      end
    end
    if (abandon_open) begin
      abandon_write(abandoned_frame);
      if (abandon_until >= 0 && cycle >= abandon_until) begin
        abandon_open = 1'b0;
      end
    end
    for (int c = 0; c < COUNTERS; c++) begin
      history[c][cycle % HISTORY] = total[c];
    end
  end

  // register predictions
  // a read carried out before the synchronized reset acts returns the count from before the reset
  function automatic void check_counter(int counter, logic [15:0] value, longint requested, longint replied);
    longint low;
    longint high;
    longint earlier_low;
    longint earlier_high;
    low = saturate(total_at(counter, requested - 4) - base_high[counter]);
    high = saturate(total_at(counter, replied) - base_low[counter] + slack[counter]);
    if (reset_cycle >= requested - 4 && reset_cycle <= replied) begin
      earlier_low = saturate(total_at(counter, requested - 4) - before_reset_high[counter]);
      earlier_high = saturate(total_at(counter, reset_cycle + 1) - before_reset_low[counter]
                              + before_reset_slack[counter]);
      if (value >= earlier_low && value <= earlier_high) begin
        return;
      end
    end
    if (value < low || value > high) begin
      fail("ring counter", $sformatf("%s_COUNT[%0d] read %0d, expected %0d to %0d",
                                     counter < PARTITIONS ? "PARITY" : "MISS", counter % PARTITIONS, value, low, high));
    end
  endfunction

  function automatic void check_read(logic [7:0] address, logic [15:0] value, longint requested, longint replied);
    bit ack_stable;
    bit req_stable;
    bit good_stable;
    int p;
    ack_stable = ack_change < requested - 8 && pwr_sleep_ack === ack_previous;
    req_stable = req_change < requested - 8 && pwr_sleep_req === req_at_edge;
    good_stable = good_change < requested - 8 && pwr_rail_good === good_at_edge;
    if (address == REG_ID) begin
      if (value != ID_VALUE) begin
        fail("ring register", $sformatf("ID read %h, expected %h", value, ID_VALUE));
      end
    end else if (address == REG_RAIL) begin
      if (ack_stable && value[1] !== pwr_sleep_ack) begin
        fail("ring register", $sformatf("RAIL bit 1 read %0b, pwr_sleep_ack is %0b", value[1], pwr_sleep_ack));
      end
      if (req_stable && value[2] !== pwr_sleep_req) begin
        fail("ring register", $sformatf("RAIL bit 2 read %0b, pwr_sleep_req is %0b", value[2], pwr_sleep_req));
      end
      if (good_stable && value[3] !== pwr_rail_good) begin
        fail("ring register", $sformatf("RAIL bit 3 read %0b, pwr_rail_good is %0b", value[3], pwr_rail_good));
      end
      if (ack_stable && (pwr_sleep_ack === 1'b0 || pwr_sleep_req === 1'b1 || pwr_rail_good === 1'b0)
          && value[0] !== !pwr_sleep_ack) begin
        fail("ring register", $sformatf("RAIL bit 0 read %0b with pwr_sleep_ack %0b", value[0], pwr_sleep_ack));
      end
      if (ack_stable && req_stable && good_stable) begin
        if (pwr_sleep_ack === 1'b0 && pwr_sleep_req === 1'b0) begin
          if (state_on_seen && state_on !== value[7:4]) begin
            fail("ring register", $sformatf("RAIL state code %h in the on state, earlier %h", value[7:4], state_on));
          end
          state_on = value[7:4];
          state_on_seen = 1'b1;
        end
        if (pwr_sleep_ack === 1'b1 && pwr_sleep_req === 1'b1) begin
          if (state_off_seen && state_off !== value[7:4]) begin
            fail("ring register", $sformatf("RAIL state code %h in the off state, earlier %h", value[7:4], state_off));
          end
          state_off = value[7:4];
          state_off_seen = 1'b1;
        end
        if (state_on_seen && state_off_seen && state_on === state_off) begin
          fail("ring register", "RAIL state code is the same on and off");
        end
      end
    end else if (address == REG_BIST_CTRL) begin
      for (p = 0; p < PARTITIONS; p++) begin
        if (bist_changed[p] > requested - 8) begin
          continue;
        end
        if ((bist_state[p] == BIST_NONE || bist_state[p] == BIST_DONE) && value[p] !== 1'b0) begin
          fail("ring register", $sformatf("BIST_CTRL busy bit %0d set with no self test running", p));
        end
      end
    end else if (address == REG_BIST_STATUS) begin
      for (p = 0; p < PARTITIONS; p++) begin
        if (bist_changed[p] > requested - 8) begin
          continue;
        end
        if (bist_state[p] == BIST_NONE && value[p] !== 1'b0) begin
          fail("ring register", $sformatf("BIST_STATUS done bit %0d set with no self test since reset", p));
        end
        if (bist_state[p] == BIST_DONE) begin
          if (value[p] !== 1'b1) begin
            fail("ring register", $sformatf("BIST_STATUS done bit %0d clear after the self test ended", p));
          end else if (value[8 + p] !== bist_expect_fail[p]) begin
            fail("ring register", $sformatf("BIST_STATUS fail bit %0d is %0b, expected %0b", p, value[8 + p],
                                            bist_expect_fail[p]));
          end
        end
      end
    end else if (address >= REG_PARITY_COUNT && address < REG_PARITY_COUNT + PARTITIONS) begin
      p = int'(address - REG_PARITY_COUNT);
      if (!parity_uncertain[p]) begin
        check_counter(p, value, requested, replied);
      end
    end else if (address >= REG_MISS_COUNT && address < REG_MISS_COUNT + PARTITIONS) begin
      p = int'(address - REG_MISS_COUNT);
      check_counter(PARTITIONS + p, value, requested, replied);
    end else if (value !== '0) begin
      fail("ring register", $sformatf("unused address %h read %h, expected 0", address, value));
    end
  endfunction

  function automatic void apply_write(logic [7:0] address, logic [15:0] data, longint requested, longint replied);
    int counter;
    bit rail_on;
    bit rail_off;
    rail_on = pwr_sleep_ack === 1'b0 && ack_change < requested - 8;
    rail_off = pwr_sleep_ack === 1'b1 && ack_change < requested - 8;
    if (address == REG_BIST_CTRL) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (data[p]) begin
          bist_changed[p] = cycle;
          if (rail_on) begin
            bist_state[p] = BIST_RUNNING;
            bist_requested[p] = requested;
            bist_expect_fail[p] = bist_fault_mask[p];
          end else if (!rail_off) begin
            bist_state[p] = BIST_UNKNOWN;
          end
        end
      end
    end
    counter = -1;
    if (address >= REG_PARITY_COUNT && address < REG_PARITY_COUNT + PARTITIONS) begin
      counter = int'(address - REG_PARITY_COUNT);
      parity_uncertain[counter] = 1'b0;
    end
    if (address >= REG_MISS_COUNT && address < REG_MISS_COUNT + PARTITIONS) begin
      counter = PARTITIONS + int'(address - REG_MISS_COUNT);
    end
    if (counter >= 0) begin
      base_low[counter] = total_at(counter, requested - 4);
      base_high[counter] = total_at(counter, replied);
      slack[counter] = 0;
    end
  endfunction

  // an abandoned write may or may not have been done in the clk domain, at any clk edge until the
  // request that the ring reset drops is seen low there
  function automatic void abandon_write(logic [31:0] frame);
    int counter;
    logic [7:0] address;
    logic [15:0] data;
    if (!frame_write(frame)) begin
      return;
    end
    address = frame_address(frame);
    data = frame_data(frame);
    counter = -1;
    if (address >= REG_PARITY_COUNT && address < REG_PARITY_COUNT + PARTITIONS) begin
      counter = int'(address - REG_PARITY_COUNT);
    end
    if (address >= REG_MISS_COUNT && address < REG_MISS_COUNT + PARTITIONS) begin
      counter = PARTITIONS + int'(address - REG_MISS_COUNT);
    end
    if (counter >= 0) begin
      base_high[counter] = total[counter];
    end
    if (address == REG_BIST_CTRL) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (data[p]) begin
          bist_state[p] = BIST_UNKNOWN;
          bist_changed[p] = cycle;
        end
      end
    end
  endfunction

  // ring domain checks
  always @(posedge ring_clk) begin
    logic [31:0] frame;
    forward_t forward;
    bit must_error;
    bit must_run;
    longint reply_delay;

    ring_cycle++;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
      ring_low_edges = 0;
    end
    if (ring_low_edges >= RESET_ACTED_EDGES) begin
      ring_reset_acted = 1'b1;
    end

    // the node's reset passes two synchronizer flops, and a late one adds an edge, so the node may raise
    // the request of an abandoned access until the third edge after ring_rst_n is first sampled low
    if (abandon_open && abandon_until < 0) begin
      abandon_ring_edges++;
      if (abandon_ring_edges >= 3) begin
        abandon_until = cycle + RESET_ACTED_EDGES;
      end
    end
    if (!ring_rst_n) begin
      forwards.delete();
      if (access_open) begin
        abandoned = 1'b1;
        abandoned_frame = access_frame;
        access_open = 1'b0;
        abandon_open = 1'b1;
        abandon_ring_edges = 0;
        abandon_until = -1;
        abandon_write(access_frame);
      end
    end

    // outputs
    if (ring_reset_acted && $isunknown(ring_out_valid)) begin
      fail("unknown output", "ring_out_valid is unknown");
    end
    if (ring_low_edges >= RESET_ACTED_EDGES && ring_out_valid === 1'b1) begin
      fail("ring reset", "ring_out_valid is high while ring_rst_n is asserted");
    end
    if (ring_out_valid === 1'b1 && ring_low_edges == 0) begin
      frame = ring_out_data;
      if ($isunknown(frame)) begin
        fail("unknown output", "ring_out_data is unknown with ring_out_valid");
      end else if (forwards.size() > 0 && forwards[0].due == ring_cycle) begin
        if (frame !== forwards[0].frame) begin
          fail("ring forward", $sformatf("forwarded frame %h, expected %h", frame, forwards[0].frame));
        end
        void'(forwards.pop_front());
        if (access_open) begin
          forwards_met++;
        end
      end else if (access_open && frame_reply(frame) && frame_hop(frame) == 0
                   && frame_address(frame) == frame_address(access_frame)) begin
        access_open = 1'b0;
        reply_delay = ring_cycle - access_ring;
        if (ring_reply_min < 0 || reply_delay < ring_reply_min) begin
          ring_reply_min = reply_delay;
        end
        if (reply_delay > ring_reply_max) begin
          ring_reply_max = reply_delay;
        end
        if (ring_reply_timed && (reply_delay < RING_REPLY_CYCLES - 1 || reply_delay > RING_REPLY_CYCLES + 1 + forwards_met)) begin
          fail("ring reply", $sformatf("reply %h left %0d ring cycles after its request, expected %0d, one more or less",
                                       frame, reply_delay, RING_REPLY_CYCLES));
        end
        must_error = !access_running;
        must_run = !access_in_reset;
        if (frame_write(frame) != frame_write(access_frame)) begin
          fail("ring reply", $sformatf("reply %h has the wrong write bit for request %h", frame, access_frame));
        end else if (must_error && !frame_error(frame)) begin
          fail("ring reply", $sformatf("reply %h without error although the clk domain was in reset throughout", frame));
        end else if (must_run && frame_error(frame)) begin
          fail("ring reply", $sformatf("reply %h with error although the clk domain ran throughout", frame));
        end else if (!frame_error(frame)) begin
          if (frame_write(frame)) begin
            if (frame_data(frame) != frame_data(access_frame)) begin
              fail("ring reply", $sformatf("write reply data %h, expected the written %h", frame_data(frame),
                                           frame_data(access_frame)));
            end
            apply_write(frame_address(frame), frame_data(access_frame), access_clk, cycle);
          end else begin
            check_read(frame_address(frame), frame_data(frame), access_clk, cycle);
          end
        end
      end else if (abandoned && frame_reply(frame) && frame_address(frame) == frame_address(abandoned_frame)) begin
        fail("ring reset", $sformatf("stale reply %h after ring reset", frame));
      end else begin
        fail("ring output", $sformatf("unexpected frame %h", frame));
      end
    end
    if (forwards.size() > 0 && forwards[0].due <= ring_cycle) begin
      fail("ring forward", $sformatf("frame %h was not forwarded one ring cycle after it arrived", forwards[0].frame));
      void'(forwards.pop_front());
    end
    if (access_open && ring_cycle - access_ring > RING_REPLY_LIMIT) begin
      fail("ring reply", $sformatf("no reply to %h within %0d ring cycles", access_frame, RING_REPLY_LIMIT));
      access_open = 1'b0;
    end

    // inputs
    if (ring_in_valid === 1'b1 && ring_rst_n && ring_high_edges > RING_FIRST_EDGE - 1) begin
      frame = ring_in_data;
      if (frame_reply(frame)) begin
        forward.frame = frame;
        forward.due = ring_cycle + 1;
        forwards.push_back(forward);
      end else if (frame_hop(frame) != 0) begin
        forward.frame = frame;
        forward.frame[28:24] = frame_hop(frame) - 5'd1;
        forward.due = ring_cycle + 1;
        forwards.push_back(forward);
      end else begin
        if (access_open) begin
          fail("bench", "a second ring access was sent while one was outstanding");
        end
        access_open = 1'b1;
        forwards_met = 0;
        abandoned = 1'b0;
        access_frame = frame;
        access_ring = ring_cycle;
        access_clk = cycle;
        access_in_reset = !rst_n;
        access_running = 1'b0;
      end
    end
  end

endmodule
