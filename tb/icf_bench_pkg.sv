package icf_bench_pkg;

  import icf_pkg::*;

  // timing rules of the specification
  localparam int HIT_LATENCY = 4;
  localparam int HIT_LATENCY_LIMIT = 5;
  localparam int TEX_LATENCY = 2;
  localparam int L2_FIRST_EDGE = 4;
  localparam int RING_FIRST_EDGE = 4;
  localparam int L2_MAX_CREDITS = 16;
  localparam int FILL_WRITE_LIMIT = 7;
  localparam int RESET_LOW_CYCLES = 4;
  localparam int INVALIDATION_CYCLES = 32;
  localparam int RESET_ACTED_EDGES = 4;
  localparam int WAKE_READY_EDGES = 3;
  localparam int RING_REPLY_LIMIT = 40;
  localparam int CLAMP_GRACE = 16;

  // March C- makes ten passes over the 64 words of a data macro, and the tags are invalidated after it
  localparam int BIST_MIN_CYCLES = 10 * 64 + INVALIDATION_CYCLES;
  localparam int DRAIN_IDLE_ACK_CYCLES = 12;
  localparam int DRAIN_FILL_ACK_CYCLES = 18;
  localparam int WAKE_ACK_MIN_CYCLES = 47;
  localparam int WAKE_ACK_MAX_CYCLES = 49;

  // an idle partition's fetch port is low from the cycle after the start pulse until ctl_bist_done
  // rises, 3,234 cycles after it
  localparam int BIST_READY_LOW_CYCLES = 3233;

  // the march reads the tag words for the last time by cycle 2,913 after the start pulse, and the final
  // invalidation writes word a in cycle 3,202 + a, counted from the port's first low cycle less one
  localparam int UPSET_AFTER_FALL = 2999;
  localparam int UPSET_ADDRESS = 3;

  // a ring reply leaves 6 ring cycles after its request, one more or less for the synchronizers, and
  // one more for each forwarded frame that goes ahead of it
  localparam int RING_REPLY_CYCLES = 6;

  // inputs change this long after the clock edge, as they would through the port delay, so that no
  // register on a gated clock races the bench
  localparam real DRIVE_DELAY_NS = 0.03;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_RAIL = 8'h01;
  localparam logic [7:0] REG_BIST_CTRL = 8'h02;
  localparam logic [7:0] REG_BIST_STATUS = 8'h03;
  localparam logic [7:0] REG_PARITY_COUNT = 8'h10;
  localparam logic [7:0] REG_MISS_COUNT = 8'h18;
  localparam logic [15:0] ID_VALUE = 16'h1CF1;
  localparam int COUNTERS = 2 * PARTITIONS;
  localparam longint COUNT_MAX = 65535;

  typedef logic [ADDR_W-1:0] address_t;
  typedef logic [LINE_W-1:0] line_t;

  // ring frame fields
  function automatic logic [31:0] make_frame(bit reply, bit write, bit error, logic [4:0] hop,
                                             logic [7:0] address, logic [15:0] data);
    return {reply, write, error, hop, address, data};
  endfunction

  function automatic bit frame_reply(logic [31:0] frame);
    return frame[31];
  endfunction

  function automatic bit frame_write(logic [31:0] frame);
    return frame[30];
  endfunction

  function automatic bit frame_error(logic [31:0] frame);
    return frame[29];
  endfunction

  function automatic logic [4:0] frame_hop(logic [31:0] frame);
    return frame[28:24];
  endfunction

  function automatic logic [7:0] frame_address(logic [31:0] frame);
    return frame[23:16];
  endfunction

  function automatic logic [15:0] frame_data(logic [31:0] frame);
    return frame[15:0];
  endfunction

  // run state
  string run_name = "";
  int unsigned error_count = 0;
  string first_error = "";
  longint cycle = 0;

  function automatic void fail(string check, string message);
    error_count++;
    if (error_count == 1) begin
      first_error = $sformatf("%s at cycle %0d: %s", check, cycle, message);
    end
    if (error_count <= 25) begin
      $display("FAIL %s cycle %0d time %0.3f ns: %s: %s", run_name, cycle, $realtime, check, message);
    end
  endfunction

  // instruction memory contents
  function automatic logic [31:0] memory_word(line_t line, int index);
    logic [31:0] value;
    value = line[31:0] * 32'h9E3779B1;
    value = value + {23'b0, line[40:32]} * 32'h85EBCA77;
    value = value + index * 32'hC2B2AE3D;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 13);
    value = value ^ line[40:9];
    return value;
  endfunction

  function automatic logic [HALF_W-1:0] half_data(line_t line, bit half);
    logic [HALF_W-1:0] data;
    for (int word = 0; word < HALF_W / 32; word++) begin
      data[32*word +: 32] = memory_word(line, 16 * half + word);
    end
    return data;
  endfunction

  function automatic logic [BEAT_W-1:0] beat_data(line_t line, logic [1:0] beat);
    logic [HALF_W-1:0] data;
    data = half_data(line, beat[1]);
    return beat[0] ? data[HALF_W-1:BEAT_W] : data[BEAT_W-1:0];
  endfunction

  // addresses
  function automatic line_t make_line(longint tag, int set);
    line_t line;
    line = line_t'(tag) << SET_W;
    line[SET_W-1:0] = set[SET_W-1:0];
    return line;
  endfunction

  function automatic address_t make_address(line_t line, bit half, logic [5:0] offset);
    return {line, half, offset};
  endfunction

  function automatic line_t line_of(address_t address);
    return address[ADDR_W-1:OFFSET_W];
  endfunction

  function automatic int set_of(line_t line);
    return int'(line[SET_W-1:0]);
  endfunction

  // core programs, written by the tests and read by the core models
  typedef struct {
    address_t address;
    int id;
    int in_flight;
    longint first_issue;
    longint last_issue;
  } pending_t;

  pending_t core_pending[PARTITIONS][$];
  int core_window[PARTITIONS] = '{default: 8};
  bit core_sweep[PARTITIONS] = '{default: 1'b0};
  int core_sweep_period[PARTITIONS] = '{default: 1};
  address_t core_filler[PARTITIONS][$];
  int core_filler_index[PARTITIONS] = '{default: 0};
  address_t core_hammer_address[PARTITIONS];
  longint core_hammer_until[PARTITIONS] = '{default: 0};
  int core_random_percent[PARTITIONS] = '{default: 0};

  // fetches presented in given cycles, ahead of everything else, each accepted in its cycle
  typedef struct {
    longint at;
    address_t address;
  } scripted_t;

  scripted_t core_script[PARTITIONS][$];
  address_t random_pool[$];
  int core_next_id[PARTITIONS] = '{default: 0};
  int core_in_flight[PARTITIONS] = '{default: 0};
  longint core_progress_limit = 6000;
  longint progress_mark = 0;
  bit progress_hold = 1'b0;

  // a new line in every cycle, each fetched once. The tag carries the core's number, so every L2
  // request of such a line is known by its core
  localparam longint STREAM_TAG = 64'hC000_0000;

  bit core_stream[PARTITIONS] = '{default: 1'b0};
  int core_stream_count[PARTITIONS] = '{default: 0};
  int core_stream_extra_min[PARTITIONS] = '{default: 0};
  int core_stream_extra_max[PARTITIONS] = '{default: 0};

  function automatic line_t stream_line(int core, int index);
    return make_line(STREAM_TAG | (longint'(core) << 24) | longint'(index), index % SETS);
  endfunction

  function automatic int stream_owner(line_t line);
    longint tag;
    tag = longint'(line >> SET_W);
    if ((tag & ~64'h3FFF_FFFF) != STREAM_TAG) begin
      return -1;
    end
    return int'((tag >> 24) & 63);
  endfunction

  function automatic void core_add(int core, address_t address);
    pending_t item;
    item.address = address;
    item.id = core_next_id[core];
    item.in_flight = 0;
    item.first_issue = -1;
    item.last_issue = -1;
    core_next_id[core]++;
    core_pending[core].push_back(item);
  endfunction

  function automatic void core_at(int core, longint at, address_t address);
    scripted_t item;
    item.at = at;
    item.address = address;
    core_script[core].push_back(item);
  endfunction

  function automatic bit core_idle(int core);
    return core_pending[core].size() == 0 && core_in_flight[core] == 0 && core_hammer_until[core] <= cycle
           && core_random_percent[core] == 0 && core_filler[core].size() == 0 && core_script[core].size() == 0
           && !core_stream[core];
  endfunction

  function automatic void core_stop(int core);
    core_pending[core].delete();
    core_script[core].delete();
    core_filler[core].delete();
    core_filler_index[core] = 0;
    core_hammer_until[core] = 0;
    core_random_percent[core] = 0;
    core_sweep[core] = 1'b0;
    core_sweep_period[core] = 1;
    core_window[core] = 8;
    core_stream[core] = 1'b0;
    core_stream_extra_min[core] = 0;
    core_stream_extra_max[core] = 0;
  endfunction

  // level 2 memory settings, written by the tests and read by the memory model
  int l2_latency_min = 4;
  int l2_latency_max = 4;
  bit l2_random_order = 1'b0;
  int l2_gap_percent = 0;
  bit l2_auto_credit = 1'b1;
  int l2_initial_credits = L2_MAX_CREDITS;
  int l2_credits_queued = 0;
  bit l2_hold_fills = 1'b0;
  bit l2_beat0_blocked[longint];
  int l2_extra_latency[line_t];
  int l2_outstanding = 0;
  // outputs reset at once by rst_n, as an L2 with an asynchronous reset drives them
  bit l2_async_reset = 1'b0;

  // observed fills, recorded by the reference model
  typedef struct {
    longint beat0;
    longint beat3;
  } fill_t;

  fill_t line_fills[line_t][$];
  int l2_requests_of[line_t];
  longint l2_request_cycles[line_t][$];
  longint l2_request_count = 0;
  longint l2_in_flight = 0;

  // faults injected by the tests, as the reference model expects them
  bit [PARTITIONS-1:0] parity_fault_mask = '0;
  bit [PARTITIONS-1:0] bist_fault_mask = '0;

  // observed hits, recorded by the reference model
  longint last_hit[PARTITIONS][line_t];
  longint first_hit[PARTITIONS][line_t];
  longint hit_count[PARTITIONS] = '{default: 0};
  longint miss_count[PARTITIONS] = '{default: 0};
  longint accept_count[PARTITIONS] = '{default: 0};
  longint max_hit_latency = -1;
  longint clamp_losses = 0;

  // outcome of every lookup while recording, by the cycle in which it was accepted: 1 hit, 0 miss
  bit outcome_recording = 1'b0;
  int lookup_outcome[PARTITIONS][longint];

  // ring reply delays seen, in ring cycles from the request, and checked at the specified clocks only
  bit ring_reply_timed = 1'b1;
  longint ring_reply_min = -1;
  longint ring_reply_max = -1;

  // measurement windows
  longint hit_window_start = -1;
  longint hit_window_end = -1;
  longint window_hits[PARTITIONS] = '{default: 0};
  longint fill_window_start = -1;
  longint fill_window_end = -1;
  longint fill_window_first = -1;
  longint fill_window_last = -1;
  longint fill_window_lines = 0;
  longint tex_min_latency = -1;
  longint tex_max_latency = -1;
  longint tex_transfers = 0;

endpackage
