module icf_fill_slots
  import icf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic ctl_sleep,
  input  logic reserve_allowed,
  input  logic run_next,
  input  logic lookups_empty,
  input  logic [LINE_W-1:0] request_line,
  input  logic [LINE_W-1:0] compare_line,
  input  logic select_valid,
  input  logic [LINE_W-1:0] select_line,
  input  logic select_hit,
  input  logic [WAYS-1:0] select_hit_way,
  input  logic select_retry,
  input  logic [SLOTS-1:0] slot_free,
  output logic miss_valid,
  input  logic miss_ready,
  output logic [LINE_W-1:0] miss_line,
  output logic [WAYS-1:0] reserved_way,
  output logic [SLOTS-1:0][LINE_W-1:0] slot_line,
  output logic [SLOTS-1:0][WAYS-1:0] slot_way,
  output logic [SLOTS-1:0] slot_sent,
  output logic slots_empty,
  output logic ctl_idle
);

  localparam int SLOT_W = $clog2(SLOTS);

  logic sleep;
  logic [SLOTS-1:0] slot_busy;
  logic [SET_W-1:0] request_set;
  logic [SET_W-1:0] compare_set;
  logic [SET_W-1:0] select_set;
  logic [SLOTS-1:0] staying;
  logic [WAYS-1:0] request_reserved;
  logic request_held;
  logic [WAYS-2:0] request_row;
  logic [WAYS-1:0] early_reserved;
  logic early_held;
  logic [WAYS-2:0] early_row;
  logic same_set;
  logic same_line;
  logic [WAYS-1:0] compare_reserved;
  logic compare_held;
  logic [WAYS-2:0] compare_row;
  logic [WAYS-1:0] victim_way;
  logic victim_found;
  logic line_held;
  logic [WAYS-2:0] select_row;
  logic [SLOTS-1:0] free_slot;
  logic [SLOT_W-1:0] free_index;
  logic reserve;
  logic update;
  logic [WAYS-1:0] update_way;
  logic [WAYS-2:0] update_row;
  logic plru_reset;
  logic [WAYS-2:0] plru [SETS];
  logic [SLOT_W-1:0] order [SLOTS];
  logic [SLOT_W-1:0] head;
  logic [SLOT_W-1:0] tail;
  logic [SLOT_W:0] count;
  logic order_clk;
  logic queue_empty;
  logic port_open;
  logic push;
  logic pop;
  logic load;
  logic sent;
  logic drain_done;
  logic [SLOT_W-1:0] miss_slot;

  // tree pseudo-LRU, node n at row bit n-1, set bit points to the upper half
  function automatic logic [WAYS-1:0] plru_victim(input logic [WAYS-2:0] row, input logic [WAYS-1:0] reserved);
    logic [2*WAYS-1:1] full;
    logic [WAYS-1:1] direction;
    logic [WAYS-1:0] victim;
    for (int way = 0; way < WAYS; way++) begin
      full[WAYS + way] = reserved[way];
    end
    for (int node = WAYS - 1; node >= 1; node--) begin
      full[node] = full[2 * node] & full[2 * node + 1];
    end
    // a subtree whose ways are all reserved is skipped
    for (int node = 1; node < WAYS; node++) begin
      direction[node] = row[node - 1] ? ~full[2 * node + 1] : full[2 * node];
    end
    for (int way = 0; way < WAYS; way++) begin
      victim[way] = 1'b1;
      for (int level = 0; level < WAY_W; level++) begin
        victim[way] &= direction[(WAYS + way) >> (WAY_W - level)] == way[WAY_W - 1 - level];
      end
    end
    return victim;
  endfunction

  function automatic logic [WAYS-2:0] plru_update(input logic [WAYS-2:0] row, input logic [WAYS-1:0] way_used);
    logic [WAYS-1:1] below;
    logic [WAYS-1:1] upper;
    logic [WAYS-2:0] result;
    below = '0;
    upper = '0;
    for (int way = 0; way < WAYS; way++) begin
      for (int level = 0; level < WAY_W; level++) begin
        below[(WAYS + way) >> (WAY_W - level)] |= way_used[way];
        upper[(WAYS + way) >> (WAY_W - level)] |= way_used[way] & way[WAY_W - 1 - level];
      end
    end
    // point every node on the path away from the way used
    for (int node = 1; node < WAYS; node++) begin
      result[node - 1] = below[node] ? ~upper[node] : row[node - 1];
    end
    return result;
  endfunction

  assign request_set = request_line[SET_W-1:0];
  assign compare_set = compare_line[SET_W-1:0];
  assign select_set = select_line[SET_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sleep <= 1'b0;
    end else begin
      sleep <= ctl_sleep;
    end
  end

  // cycle 1: reserved ways, held lines and pseudo-LRU row as they stand in cycle 2
  // slots freed in this cycle drop out, and the reservation of this cycle is bypassed
  always_comb begin
    request_reserved = {WAYS{reserve & (select_set == request_set)}} & victim_way;
    request_held = reserve & (select_line == request_line);
    for (int slot = 0; slot < SLOTS; slot++) begin
      staying[slot] = slot_busy[slot] & ~slot_free[slot];
      request_reserved |= {WAYS{staying[slot] & (slot_line[slot][SET_W-1:0] == request_set)}} & slot_way[slot];
      request_held |= staying[slot] & (slot_line[slot] == request_line);
    end
  end

  assign request_row = (update & (select_set == request_set)) ? update_row : plru[request_set];

  always_ff @(posedge clk) begin
    early_reserved <= request_reserved;
    early_held <= request_held;
    early_row <= request_row;
    same_set <= request_set == compare_set;
    same_line <= request_line == compare_line;
  end

  // cycle 2: victim, with the reservation of cycle 3 bypassed
  assign compare_reserved = early_reserved | ({WAYS{reserve & same_set}} & victim_way);
  assign compare_held = early_held | (reserve & same_line);
  assign compare_row = (update & same_set) ? update_row : early_row;
  assign reserved_way = compare_reserved;

  always_ff @(posedge clk) begin
    victim_way <= plru_victim(compare_row, compare_reserved);
    victim_found <= ~&compare_reserved;
    line_held <= compare_held;
    select_row <= compare_row;
  end

  // cycle 3: reservation and pseudo-LRU update
  always_comb begin
    free_slot = '0;
    free_index = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_busy[slot]) begin
        free_slot = '0;
        free_slot[slot] = 1'b1;
        free_index = SLOT_W'(slot);
      end
    end
  end

  assign reserve = select_valid & ~select_hit & ~select_retry & ~line_held & victim_found & ~&slot_busy & ~sleep & reserve_allowed;
  assign update = select_hit | reserve;
  assign update_way = select_hit ? select_hit_way : victim_way;
  assign update_row = plru_update(select_row, update_way);

  // pseudo-LRU rows
  // the rows clear one cycle after rst_n, from a register, because rst_n arrives too late for the row
  // gates' enables. A reset lasts several cycles, so no lookup reaches cycle 3 in the cycle after it.
  always_ff @(posedge clk) begin
    plru_reset <= ~rst_n;
  end

  for (genvar set = 0; set < SETS; set++) begin : g_plru
    logic row_enable;
    logic row_clk;
    logic [WAYS-2:0] row;

    assign row_enable = (update & (select_set == set)) | plru_reset;

    icf_clock_gate u_row_gate (
      .clk(clk),
      .enable(row_enable),
      .scan_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (plru_reset) begin
        row <= '0;
      end else begin
        row <= update_row;
      end
    end

    assign plru[set] = row;
  end

  // slot entries
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic entry_clk;
    logic [LINE_W-1:0] line;
    logic [WAYS-1:0] way;

    icf_clock_gate u_entry_gate (
      .clk(clk),
      .enable(reserve & free_slot[slot]),
      .scan_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line <= select_line;
      way <= victim_way;
    end

    assign slot_line[slot] = line;
    assign slot_way[slot] = way;

    // a slot is freed at the end of its tag write
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_busy[slot] <= 1'b0;
        slot_sent[slot] <= 1'b0;
      end else if (slot_free[slot]) begin
        slot_busy[slot] <= 1'b0;
        slot_sent[slot] <= 1'b0;
      end else if (reserve & free_slot[slot]) begin
        slot_busy[slot] <= 1'b1;
      end else if (sent & (miss_slot == slot)) begin
        slot_sent[slot] <= 1'b1;
      end
    end
  end

  assign slots_empty = ~|slot_busy;

  // miss order
  // a reservation meeting an empty queue and a free miss port goes straight into the miss register and
  // is not queued. The order entry is still written on every reservation, because miss_ready arrives too
  // late for a clock gate's enable, and an entry that is not queued is overwritten by the next one.
  assign queue_empty = count == 0;
  assign port_open = ~miss_valid | miss_ready;
  assign push = reserve & ~(queue_empty & port_open);
  assign pop = port_open & ~queue_empty;
  assign load = pop | (port_open & reserve);
  assign sent = miss_valid & miss_ready;

  icf_clock_gate u_order_gate (
    .clk(clk),
    .enable(reserve),
    .scan_enable(scan_en),
    .gated_clk(order_clk)
  );

  always_ff @(posedge order_clk) begin
    order[tail] <= free_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + SLOT_W'(pop);
      tail <= tail + SLOT_W'(push);
      count <= count + (SLOT_W + 1)'(push) - (SLOT_W + 1)'(pop);
    end
  end

  // miss port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else if (load) begin
      miss_valid <= 1'b1;
    end else if (miss_ready) begin
      miss_valid <= 1'b0;
    end
  end

  // the miss register holds through a multiplexer, because miss_ready arrives too late for a clock
  // gate's enable
  always_ff @(posedge clk) begin
    if (load) begin
      if (queue_empty) begin
        miss_slot <= free_index;
        miss_line <= select_line;
      end else begin
        miss_slot <= order[head];
        miss_line <= slot_line[order[head]];
      end
    end
  end

  // idle
  // while asleep no fetch is accepted, and idle also waits for the lookups in flight. In the first cycle
  // of ctl_sleep a fetch can still be accepted, so idle is held low for that cycle.
  assign drain_done = sleep ? lookups_empty : ~ctl_sleep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_idle <= 1'b0;
    end else begin
      ctl_idle <= run_next & ~|slot_busy & ~reserve & ~miss_valid & drain_done;
    end
  end

endmodule
