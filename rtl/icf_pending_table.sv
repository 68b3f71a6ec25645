module icf_pending_table
  import icf_pkg::*;
#(
  localparam int ENTRY_W = $clog2(TABLE_ENTRIES)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // grant from the arbiter
  input  logic                      grant_valid,
  input  logic [LINE_W-1:0]         grant_line,
  input  logic [PARTITIONS-1:0]     grant_set,
  output logic                      grant_taken,

  // claims on the next free entry, and the oldest claimant
  output logic [PARTITIONS-1:0]     claimed,
  output logic [PARTITIONS-1:0]     claim_first,

  // new entry, to the l2 port
  output logic                      allocate_valid,
  output logic [ENTRY_W-1:0]        allocate_entry,

  // line of the request being sent
  input  logic [ENTRY_W-1:0]        request_entry,
  output logic [LINE_W-1:0]         request_line,

  // fill lookup by id
  input  logic                      fill_valid,
  input  logic [ENTRY_W-1:0]        fill_entry,
  input  logic [1:0]                fill_beat,
  output logic [LINE_W-1:0]         fill_line,
  output logic [PARTITIONS-1:0]     fill_subscribers,

  output logic                      empty
);

  typedef enum logic [1:0] {
    FREE = 2'd0,
    OPEN = 2'd1,
    CLOSED = 2'd2
  } entry_state_t;

  entry_state_t                      state [TABLE_ENTRIES];
  entry_state_t                      fill_state;
  logic [LINE_W-1:0]                 line [TABLE_ENTRIES];
  logic [PARTITIONS-1:0]             subscribers [TABLE_ENTRIES];
  logic [TABLE_ENTRIES-1:0]          is_free;
  logic [TABLE_ENTRIES-1:0]          match;
  logic [TABLE_ENTRIES-1:0]          closing;
  logic [TABLE_ENTRIES-1:0]          freeing;
  logic [TABLE_ENTRIES-1:0]          merge_hit;
  logic [TABLE_ENTRIES-1:0]          blocked_hit;
  logic [TABLE_ENTRIES-1:0]          first_free;
  logic [TABLE_ENTRIES-1:0]          write;
  logic [ENTRY_W-1:0]                first_free_entry;
  logic                              merge;
  logic                              allocate;
  logic                              wants_entry;
  logic                              entry_ready;
  logic                              claim_refused;
  logic                              claim_held;
  logic [PARTITIONS-1:0]             claim;
  logic [PARTITIONS-1:0][PARTITIONS-1:0] older;

  // compare with every entry, judged against its state after this cycle's fill lookup
  for (genvar k = 0; k < TABLE_ENTRIES; k++) begin : gen_compare
    assign is_free[k] = state[k] == FREE;
    assign match[k] = !is_free[k] && line[k] == grant_line;
    assign closing[k] = fill_valid && fill_entry == k && fill_beat == 2'd0;
    assign freeing[k] = fill_valid && fill_entry == k && fill_beat == 2'd3;
    assign merge_hit[k] = match[k] && state[k] == OPEN && !closing[k];
    assign blocked_hit[k] = match[k] && !merge_hit[k] && !freeing[k];
  end

  // lowest free entry
  assign first_free = is_free & (~is_free + 1'b1);

  always_comb begin
    first_free_entry = '0;
    for (int k = 0; k < TABLE_ENTRIES; k++) begin
      if (first_free[k]) begin
        first_free_entry = first_free_entry | ENTRY_W'(k);
      end
    end
  end

  // outcome of the grant
  // while a claim is held, a free entry goes only to a set with the oldest claimant. both terms are
  // decoded from registers, and are settled before the line compares
  assign claim_held = claim != '0;
  assign entry_ready = is_free != '0 && (!claim_held || (grant_set & claim_first) != '0);
  assign merge = grant_valid && merge_hit != '0;
  assign wants_entry = grant_valid && merge_hit == '0 && blocked_hit == '0;
  assign allocate = wants_entry && entry_ready;
  assign claim_refused = wants_entry && !entry_ready;
  assign grant_taken = merge || allocate;
  assign write = ({TABLE_ENTRIES{merge}} & merge_hit) | ({TABLE_ENTRIES{allocate}} & first_free);
  assign empty = &is_free;

  // entry state
  for (genvar k = 0; k < TABLE_ENTRIES; k++) begin : gen_entry
    logic                  line_clk;
    logic                  subscribers_clk;
    logic [LINE_W-1:0]     stored_line;
    logic [PARTITIONS-1:0] stored_subscribers;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[k] <= FREE;
      end else if (write[k] && allocate) begin
        state[k] <= OPEN;
      end else if (closing[k]) begin
        state[k] <= CLOSED;
      end else if (freeing[k]) begin
        state[k] <= FREE;
      end
    end

    // the gates open on every grant by the entry's own state register, so no compare reaches an
    // enable. a free entry loads the granted line and set whether it is allocated or not, as nothing
    // reads a free entry. an open entry keeps its line and adds the set only on a merge.
    icf_clock_gate u_line_gate (
      .clk(clk),
      .enable(grant_valid && state[k] == FREE),
      .scan_enable(scan_en),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      stored_line <= grant_line;
    end

    icf_clock_gate u_subscribers_gate (
      .clk(clk),
      .enable(grant_valid && state[k] != CLOSED),
      .scan_enable(scan_en),
      .gated_clk(subscribers_clk)
    );

    always_ff @(posedge subscribers_clk) begin
      if (state[k] == FREE) begin
        stored_subscribers <= grant_set;
      end else if (merge_hit[k]) begin
        stored_subscribers <= stored_subscribers | grant_set;
      end
    end

    assign line[k] = stored_line;
    assign subscribers[k] = stored_subscribers;
  end

  // claims
  // a set refused for want of an entry gives a claim to each of its partitions that holds none, younger
  // than every claim held, and among themselves the lower partition first. a taken set drops its
  // claims. older[a][b] (a < b) says that a's claim is older than b's and means nothing unless both
  // are held.
  // the claims of a cycle are those of the cycle before, changed by that cycle's outcome. the outcome
  // (the set, and whether it was taken or refused) is registered, and the claims are updated from it
  // in the next cycle, so the line compares end at those three registers and at the entries' state
  // alone. claim_q and older_q hold the claims of the cycle before.
  logic [PARTITIONS-1:0]                 claim_q;
  logic [PARTITIONS-1:0]                 outcome_set;
  logic                                  outcome_taken;
  logic                                  outcome_refused;
  logic [PARTITIONS-1:0]                 outcome_new;
  logic [PARTITIONS-1:0][PARTITIONS-1:0] older_q;

  function automatic logic [PARTITIONS-1:0] oldest(logic [PARTITIONS-1:0] holders,
                                                    logic [PARTITIONS-1:0][PARTITIONS-1:0] order);
    for (int p = 0; p < PARTITIONS; p++) begin
      oldest[p] = holders[p];
      for (int q = 0; q < PARTITIONS; q++) begin
        if (q < p && holders[q] && order[q][p]) begin
          oldest[p] = 1'b0;
        end
        if (q > p && holders[q] && !order[p][q]) begin
          oldest[p] = 1'b0;
        end
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_set <= '0;
      outcome_taken <= 1'b0;
      outcome_refused <= 1'b0;
    end else begin
      outcome_set <= grant_set;
      outcome_taken <= grant_taken;
      outcome_refused <= claim_refused;
    end
  end

  assign outcome_new = outcome_set & ~claim_q;
  assign claim = outcome_taken ? claim_q & ~outcome_set
               : outcome_refused ? claim_q | outcome_set
               : claim_q;

  // the oldest claimant after each of the three outcomes is decoded a cycle ahead, from this cycle's
  // claims and set, and the registered outcome selects one, so the pick starts a multiplexer from
  // registers. a refused set's new claims are younger than every held one, and among themselves the
  // lower partition first
  logic [PARTITIONS-1:0]                 grant_new;
  logic [PARTITIONS-1:0][PARTITIONS-1:0] older_refused;
  logic [PARTITIONS-1:0]                 first_taken_q;
  logic [PARTITIONS-1:0]                 first_refused_q;
  logic [PARTITIONS-1:0]                 first_kept_q;

  assign grant_new = grant_set & ~claim;

  always_comb begin
    older_refused = older;
    for (int a = 0; a < PARTITIONS; a++) begin
      for (int b = a + 1; b < PARTITIONS; b++) begin
        if (grant_new[a] || grant_new[b]) begin
          older_refused[a][b] = grant_new[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_taken_q <= '0;
      first_refused_q <= '0;
      first_kept_q <= '0;
    end else begin
      first_taken_q <= oldest(claim & ~grant_set, older);
      first_refused_q <= oldest(claim | grant_set, older_refused);
      first_kept_q <= oldest(claim, older);
    end
  end

  assign claim_first = outcome_taken ? first_taken_q : outcome_refused ? first_refused_q : first_kept_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_q <= '0;
    end else begin
      claim_q <= claim;
    end
  end

  for (genvar a = 0; a < PARTITIONS; a++) begin : gen_older_row
    for (genvar b = 0; b < PARTITIONS; b++) begin : gen_older_column
      if (a < b) begin : gen_pair
        logic pair_q;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            pair_q <= 1'b0;
          end else begin
            pair_q <= older[a][b];
          end
        end

        assign older_q[a][b] = pair_q;
        assign older[a][b] = outcome_refused && (outcome_new[a] || outcome_new[b]) ? outcome_new[b]
                           : pair_q;
      end else begin : gen_unused
        assign older_q[a][b] = 1'b0;
        assign older[a][b] = 1'b0;
      end
    end
  end

  assign claimed = claim;

  // new entry for the l2 port, in the decision cycle
  assign allocate_valid = allocate;
  assign allocate_entry = first_free_entry;

  // read ports
  assign request_line = line[request_entry];
  assign fill_line = line[fill_entry];
  assign fill_subscribers = subscribers[fill_entry];

  // protocol checks
  assign fill_state = state[fill_entry];

  claim_first_decoded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    claim_first == oldest(claim, older));

  claim_first_unique: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(claim_first) && (claim_first != '0) == (claim != '0));

  // only a set that holds the oldest claimant, or a merge, is taken while a claim is held
  claim_served_first: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !allocate || claim == '0 || (grant_set & claim_first) != '0);

  fill_entry_in_use: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !fill_valid || (fill_beat == 2'd0 ? fill_state == OPEN : fill_state == CLOSED));

endmodule
