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
  assign merge = grant_valid && merge_hit != '0;
  assign allocate = grant_valid && merge_hit == '0 && blocked_hit == '0 && is_free != '0;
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

  // new entry for the l2 port, in the decision cycle
  assign allocate_valid = allocate;
  assign allocate_entry = first_free_entry;

  // read ports
  assign request_line = line[request_entry];
  assign fill_line = line[fill_entry];
  assign fill_subscribers = subscribers[fill_entry];

  // protocol checks
  assign fill_state = state[fill_entry];

  fill_entry_in_use: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !fill_valid || (fill_beat == 2'd0 ? fill_state == OPEN : fill_state == CLOSED));

endmodule
