module icf_miss_arbiter
  import icf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [PARTITIONS-1:0]             band_rst_n,
  input  logic                              scan_en,

  // partition miss ports, after the clamps and the input gating
  input  logic [PARTITIONS-1:0]             miss_valid,
  input  logic [PARTITIONS-1:0][LINE_W-1:0] miss_line,
  input  logic [PARTITIONS-1:0]             miss_ready,
  output logic [PARTITIONS-1:0]             buffer_free,

  // grant to the table
  output logic                              grant_valid,
  output logic [LINE_W-1:0]                 grant_line,
  output logic [PARTITIONS-1:0]             grant_set,
  input  logic                              grant_taken,

  // claims on the next free entry, decoded from the table's registers
  input  logic [PARTITIONS-1:0]             claimed,
  input  logic [PARTITIONS-1:0]             claim_first
);

  localparam int DEPTH = SLOTS;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  // copies of each queue's head selects, one for each group of about five line bits
  localparam int SELECT_COPIES = 8;

  logic [PARTITIONS-1:0]             accept;
  logic [PARTITIONS-1:0]             arrive;
  logic [LINE_W-1:0]                 band_line [PARTITIONS];
  logic [PARTITIONS-1:0]             arrived;
  logic [PARTITIONS-1:0]             held;
  logic [LINE_W-1:0]                 head_line [PARTITIONS];
  logic [LINE_W-1:0]                 upcoming_line [PARTITIONS];
  logic [PARTITIONS-1:0]             same_line [PARTITIONS];
  logic [LINE_W-1:0]                 stay_line [PARTITIONS];
  logic [LINE_W-1:0]                 shift_line [PARTITIONS];
  logic [LINE_W-1:0]                 verdict_line [PARTITIONS];
  logic [PARTITIONS-1:0]             verdict_set;
  logic                              verdict_taken;
  logic [PARTITIONS-1:0]             taken_q;
  logic [PARTITIONS-1:0]             eligible;
  logic [PARTITIONS-1:0]             eligible_kept;
  logic [PARTITIONS-1:0]             eligible_taken;
  logic [PARTITIONS-1:0]             priority_mask;
  logic [PARTITIONS-1:0]             first_ready;
  logic                              first_pick;
  logic [PARTITIONS-1:0]             grant;
  logic [PARTITIONS-1:0]             grant_kept;
  logic [PARTITIONS-1:0]             grant_taken_case;
  logic [PARTITIONS-1:0]             grant_turn;
  logic [PARTITIONS-1:0]             pick_kept;
  logic [PARTITIONS-1:0]             pick_taken;
  logic [PARTITIONS-1:0]             next_set;
  logic [PARTITIONS-1:0]             set_kept;
  logic [PARTITIONS-1:0]             set_taken;
  logic [LINE_W-1:0]                 next_line;
  logic [LINE_W-1:0]                 line_kept;
  logic [LINE_W-1:0]                 line_taken;

  assign accept = miss_valid & miss_ready;

  // band stage
  // each band holds one credit for every free entry of its queue at the centre, so miss_ready comes
  // from a register of its own and a miss can be taken in every cycle. the table's registered verdict
  // is registered again in the band before it returns the credit, so the wire from the centre ends
  // at a flop.
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_band
    logic [COUNT_W-1:0] credits;
    logic               ready;
    logic               band_arrive;
    logic               band_taken;
    logic               line_clk;
    logic [LINE_W-1:0]  stored_line;

    always_ff @(posedge clk) begin
      if (!band_rst_n[p]) begin
        credits <= COUNT_W'(DEPTH);
        ready <= 1'b1;
        band_arrive <= 1'b0;
        band_taken <= 1'b0;
      end else begin
        credits <= credits - COUNT_W'(accept[p]) + COUNT_W'(band_taken);
        ready <= accept[p] ? credits > COUNT_W'(1) || band_taken : credits != '0 || band_taken;
        band_arrive <= accept[p];
        band_taken <= taken_q[p];
      end
    end

    // the line follows the port while a credit is in hand, so the gate is enabled by the band's own
    // flag rather than by the partition's miss_valid
    icf_clock_gate u_gate (
      .clk(clk),
      .enable(ready),
      .scan_enable(scan_en),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      stored_line <= miss_line[p];
    end

    assign buffer_free[p] = ready;
    assign arrive[p] = band_arrive;
    assign band_line[p] = stored_line;

    credits_in_range: assert property (@(posedge clk) disable iff (band_rst_n[p] !== 1'b1)
      credits <= COUNT_W'(DEPTH));
  end

  // arrival at the centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= '0;
    end else begin
      arrived <= arrive;
    end
  end

  // queues at the centre
  // entry 0 is the head. the line and the pulse cross from the band into centre registers, and a
  // miss is written one cycle later into the first entry left free after this cycle's verdict. the
  // incoming copy loads in every cycle, so no gate waits for the long wire. a taken head shifts the
  // queue, on the registered verdict only.
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_queue
    logic [LINE_W-1:0]  incoming_line;
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] remaining;
    logic [COUNT_W-1:0] count_next;
    logic               held_q;
    logic [SELECT_COPIES-1:0] stay_incoming_q;
    logic [SELECT_COPIES-1:0] shift_incoming_q;
    logic [SELECT_COPIES-1:0] verdict_copy_q;
    logic [SELECT_COPIES-1:0] taken_incoming_q;
    logic [SELECT_COPIES-1:0] taken_entry1_q;
    logic [SELECT_COPIES-1:0] taken_entry0_q;
    logic               stay_incoming_next;
    logic               shift_incoming_next;
    logic [DEPTH-1:0]   write;
    logic [DEPTH-1:0]   load;
    logic [LINE_W-1:0]  entry_line [DEPTH];
    logic [LINE_W-1:0]  entry_next [DEPTH];

    always_ff @(posedge clk) begin
      incoming_line <= band_line[p];
    end

    assign remaining = count - COUNT_W'(taken_q[p]);
    assign count_next = remaining + COUNT_W'(arrived[p]);

    // the head's state after the next edge is decoded ahead from the count and the arrival pulse that
    // the edge loads, so the head's line select, its held flag and the pick start at registers. the
    // head for a taken verdict is one of three sources (the incoming line, entry 1 or entry 0), and its
    // one-hot select is decoded ahead too, so that line is one gate from registers
    assign stay_incoming_next = arrive[p] && count_next == '0;
    assign shift_incoming_next = arrive[p] && count_next == COUNT_W'(1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        held_q <= 1'b0;
        stay_incoming_q <= '0;
        shift_incoming_q <= '0;
        verdict_copy_q <= '0;
        taken_incoming_q <= '0;
        taken_entry1_q <= '0;
        taken_entry0_q <= '1;
      end else begin
        count <= count_next;
        held_q <= count_next != '0;
        stay_incoming_q <= {SELECT_COPIES{stay_incoming_next}};
        shift_incoming_q <= {SELECT_COPIES{shift_incoming_next}};
        verdict_copy_q <= {SELECT_COPIES{grant_set[p]}};
        taken_incoming_q <= {SELECT_COPIES{grant_set[p] ? shift_incoming_next : stay_incoming_next}};
        taken_entry1_q <= {SELECT_COPIES{grant_set[p] && !shift_incoming_next}};
        taken_entry0_q <= {SELECT_COPIES{!grant_set[p] && !stay_incoming_next}};
      end
    end

    head_flags_decoded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      held_q == (count != '0) && stay_incoming_q == {SELECT_COPIES{arrived[p] && count == '0}}
      && shift_incoming_q == {SELECT_COPIES{arrived[p] && count == COUNT_W'(1)}}
      && verdict_copy_q == {SELECT_COPIES{verdict_set[p]}});

    taken_select_decoded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      taken_incoming_q == (verdict_copy_q & shift_incoming_q | ~verdict_copy_q & stay_incoming_q)
      && taken_entry1_q == (verdict_copy_q & ~shift_incoming_q)
      && taken_entry0_q == (~verdict_copy_q & ~stay_incoming_q));

    for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
      logic              entry_clk;
      logic [LINE_W-1:0] following_line;
      logic [LINE_W-1:0] stored_line;

      // the last entry has nothing behind it, and after a shift it is free until written
      if (k < DEPTH - 1) begin : gen_follow
        assign following_line = entry_line[k+1];
      end else begin : gen_last
        assign following_line = incoming_line;
      end

      assign write[k] = arrived[p] && remaining == COUNT_W'(k);
      assign load[k] = write[k] || taken_q[p];
      assign entry_next[k] = write[k] ? incoming_line : following_line;

      icf_clock_gate u_gate (
        .clk(clk),
        .enable(load[k]),
        .scan_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_line <= entry_next[k];
      end

      assign entry_line[k] = stored_line;
    end

    // head after this edge, for a kept and for a taken head
    // both come from registers alone, so the verdict only selects between them
    assign held[p] = held_q;
    assign head_line[p] = entry_line[0];
    // each copy of a select drives one group of the line's bits
    for (genvar b = 0; b < LINE_W; b++) begin : gen_select_bit
      localparam int C = b * SELECT_COPIES / LINE_W;
      assign stay_line[p][b] = stay_incoming_q[C] ? incoming_line[b] : entry_line[0][b];
      if (DEPTH > 1) begin : gen_shift
        assign shift_line[p][b] = shift_incoming_q[C] ? incoming_line[b] : entry_line[1][b];
        assign verdict_line[p][b] = taken_incoming_q[C] & incoming_line[b]
                                  | taken_entry1_q[C] & entry_line[1][b]
                                  | taken_entry0_q[C] & entry_line[0][b];
      end else begin : gen_shift_last
        assign shift_line[p][b] = incoming_line[b];
        assign verdict_line[p][b] = verdict_copy_q[C] ? shift_line[p][b] : stay_line[p][b];
      end
    end
    assign upcoming_line[p] = taken_q[p] ? shift_line[p] : stay_line[p];

    queue_no_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !arrived[p] || remaining < COUNT_W'(DEPTH));

    verdict_on_head: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !taken_q[p] || held[p]);
  end

  // pairwise compare of the heads, registered
  // each pair is compared on the lines the heads take at the edge, so the registered result is
  // exact for the heads in every cycle. the verdict is late, and it takes either every head of the
  // set in the verdict register or none, so both outcomes are compared and the verdict picks one
  for (genvar i = 0; i < PARTITIONS; i++) begin : gen_row
    for (genvar j = 0; j < PARTITIONS; j++) begin : gen_column
      if (i == j) begin : gen_self
        assign same_line[i][j] = 1'b1;
      end else if (i < j) begin : gen_compare
        logic same_kept;
        logic same_taken;
        logic same_q;

        assign same_kept = stay_line[i] == stay_line[j];
        assign same_taken = verdict_line[i] == verdict_line[j];

        always_ff @(posedge clk) begin
          same_q <= verdict_taken ? same_taken : same_kept;
        end

        upcoming_compare: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
          same_q === $past(upcoming_line[i] == upcoming_line[j]));

        assign same_line[i][j] = same_q;
      end else begin : gen_mirror
        assign same_line[i][j] = same_line[j][i];
      end
    end
  end

  // round-robin pick among held heads in neither the table stage nor the verdict register
  // a head whose verdict says not taken stays, with its compares, and may be picked again at once.
  // the pick and the merge are made for both outcomes of the verdict, which then selects one
  assign eligible_kept = held & ~grant_set;
  assign eligible_taken = held & ~grant_set & ~verdict_set;
  assign eligible = verdict_taken ? eligible_taken : eligible_kept;

  function automatic logic [PARTITIONS-1:0] round_robin(logic [PARTITIONS-1:0] request,
                                                         logic [PARTITIONS-1:0] mask);
    logic [PARTITIONS-1:0] masked;
    logic [PARTITIONS-1:0] pick_from;
    masked = request & mask;
    pick_from = (masked != '0) ? masked : request;
    return pick_from & (~pick_from + 1'b1);
  endfunction

  assign grant_kept = round_robin(eligible_kept, priority_mask);
  assign grant_taken_case = round_robin(eligible_taken, priority_mask);
  assign grant_turn = verdict_taken ? grant_taken_case : grant_kept;

  // the oldest claimant on the next free entry is picked ahead of the round robin whenever it is not
  // in the table stage. its claim is dropped in the cycle its set is taken, so it is never in a taken
  // verdict and is eligible for either outcome. the claims are decoded from the table's registers in a
  // few gates, so the select is settled with the round robin. the pointer moves on round-robin picks only, so the
  // claimant's picks leave the turn order as it was
  assign first_ready = claim_first & ~grant_set;
  assign first_pick = first_ready != '0;
  assign grant = first_pick ? first_ready : grant_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (!first_pick && grant_turn != '0) begin
      priority_mask <= ~((grant_turn << 1) - 1'b1);
    end
  end

  // merge every eligible head holding the granted line
  assign pick_kept = first_pick ? first_ready : grant_kept;
  assign pick_taken = first_pick ? first_ready : grant_taken_case;

  always_comb begin
    set_kept = '0;
    set_taken = '0;
    line_kept = '0;
    line_taken = '0;
    for (int i = 0; i < PARTITIONS; i++) begin
      if (pick_kept[i]) begin
        set_kept = set_kept | (same_line[i] & eligible_kept);
        line_kept = line_kept | head_line[i];
      end
      if (pick_taken[i]) begin
        set_taken = set_taken | (same_line[i] & eligible_taken);
        line_taken = line_taken | head_line[i];
      end
    end
  end

  assign next_set = verdict_taken ? set_taken : set_kept;
  assign next_line = verdict_taken ? line_taken : line_kept;

  // claims stand only on held heads, and the oldest claimant on none that is being taken
  claim_on_held_head: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (claimed & ~held) == '0 && (claim_first & ~claimed) == '0);

  claim_first_eligible: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (first_ready & ~eligible) == '0);

  // grant register, before the table stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_set <= '0;
    end else begin
      grant_valid <= grant != '0;
      grant_set <= next_set;
    end
  end

  always_ff @(posedge clk) begin
    grant_line <= next_line;
  end

  // verdict register
  // the table's outcome moves the queues one cycle after the table stage. it holds the set in the
  // table stage and whether the table took it, since the table takes the whole set or none of it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_set <= '0;
      verdict_taken <= 1'b0;
    end else begin
      verdict_set <= grant_set;
      verdict_taken <= grant_valid & grant_taken;
    end
  end

  assign taken_q = verdict_set & {PARTITIONS{verdict_taken}};

endmodule
