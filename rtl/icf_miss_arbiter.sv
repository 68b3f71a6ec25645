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
  input  logic                              grant_taken
);

  localparam int DEPTH = SLOTS;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int CREDIT_W = $clog2(DEPTH + 1);

  logic [PARTITIONS-1:0]             accept;
  logic [PARTITIONS-1:0]             arrive;
  logic [LINE_W-1:0]                 band_line [PARTITIONS];
  logic [PARTITIONS-1:0]             taken;
  logic [PARTITIONS-1:0]             taken_q;
  logic [PARTITIONS-1:0]             held;
  logic [LINE_W-1:0]                 head_line [PARTITIONS];
  logic [PARTITIONS-1:0]             compared;
  logic [PARTITIONS-1:0]             same_line [PARTITIONS];
  logic [PARTITIONS-1:0]             granted;
  logic [PARTITIONS-1:0]             merged;
  logic [PARTITIONS-1:0]             eligible;
  logic [PARTITIONS-1:0]             priority_mask;
  logic [PARTITIONS-1:0]             masked;
  logic [PARTITIONS-1:0]             pick_from;
  logic [PARTITIONS-1:0]             grant;
  logic [LINE_W-1:0]                 next_line;

  assign accept = miss_valid & miss_ready;
  assign taken = grant_set & {PARTITIONS{grant_taken}};

  // band stage
  // each band holds one credit for every free entry of its queue at the centre, so miss_ready comes
  // from a register of its own and a miss can be taken in every cycle. a taken miss comes back as a
  // registered credit from the centre.
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_band
    logic [CREDIT_W-1:0] credits;
    logic                ready;
    logic                band_arrive;
    logic                line_clk;
    logic [LINE_W-1:0]   stored_line;

    always_ff @(posedge clk) begin
      if (!band_rst_n[p]) begin
        credits <= CREDIT_W'(DEPTH);
        ready <= 1'b1;
        band_arrive <= 1'b0;
      end else begin
        credits <= credits - CREDIT_W'(accept[p]) + CREDIT_W'(taken_q[p]);
        ready <= accept[p] ? credits > CREDIT_W'(1) || taken_q[p] : credits != '0 || taken_q[p];
        band_arrive <= accept[p];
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
      credits <= CREDIT_W'(DEPTH));
  end

  // queues at the centre
  // a miss is written one cycle after it leaves the band, into the entry at the write pointer. that
  // entry loads the band's line in every cycle while it is empty, so no gate waits for the long wire.
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_queue
    logic [DEPTH-1:0]     valid;
    logic [POINTER_W-1:0] write_pointer;
    logic [POINTER_W-1:0] read_pointer;
    logic [LINE_W-1:0]    entry_line [DEPTH];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        for (int k = 0; k < DEPTH; k++) begin
          if (arrive[p] && write_pointer == POINTER_W'(k)) begin
            valid[k] <= 1'b1;
          end else if (taken[p] && read_pointer == POINTER_W'(k)) begin
            valid[k] <= 1'b0;
          end
        end
        write_pointer <= write_pointer + POINTER_W'(arrive[p]);
        read_pointer <= read_pointer + POINTER_W'(taken[p]);
      end
    end

    for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
      logic entry_clk;
      logic [LINE_W-1:0] stored_line;

      icf_clock_gate u_gate (
        .clk(clk),
        .enable(write_pointer == POINTER_W'(k) && !valid[k]),
        .scan_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_line <= band_line[p];
      end

      assign entry_line[k] = stored_line;
    end

    assign held[p] = valid[read_pointer];
    assign head_line[p] = entry_line[read_pointer];

    queue_no_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !arrive[p] || !valid[write_pointer]);
  end

  // pairwise compare of the queue heads, registered
  // a head that is not taken stays, so a compare registered in one cycle is exact in the next for
  // every head that was not in that cycle's table stage
  for (genvar i = 0; i < PARTITIONS; i++) begin : gen_row
    for (genvar j = 0; j < PARTITIONS; j++) begin : gen_column
      if (i == j) begin : gen_self
        assign same_line[i][j] = 1'b1;
      end else if (i < j) begin : gen_compare
        logic same_q;

        always_ff @(posedge clk) begin
          same_q <= head_line[i] == head_line[j];
        end

        assign same_line[i][j] = same_q;
      end else begin : gen_mirror
        assign same_line[i][j] = same_line[j][i];
      end
    end
  end

  // merge, in the table stage
  // every head that was held in the grant cycle and holds the granted line joins the grant
  always_comb begin
    merged = '0;
    for (int i = 0; i < PARTITIONS; i++) begin
      merged = merged | ({PARTITIONS{granted[i]}} & same_line[i] & compared);
    end
  end

  assign grant_set = granted | merged;

  // round-robin pick among held heads not in the table stage
  assign eligible = held & ~grant_set;
  assign masked = eligible & priority_mask;
  assign pick_from = (masked != '0) ? masked : eligible;
  assign grant = pick_from & (~pick_from + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (grant != '0) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

  always_comb begin
    next_line = '0;
    for (int i = 0; i < PARTITIONS; i++) begin
      next_line = next_line | ({LINE_W{grant[i]}} & head_line[i]);
    end
  end

  // grant register, before the table stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      granted <= '0;
      compared <= '0;
      taken_q <= '0;
    end else begin
      grant_valid <= grant != '0;
      granted <= grant;
      compared <= eligible;
      taken_q <= taken;
    end
  end

  always_ff @(posedge clk) begin
    grant_line <= next_line;
  end

endmodule
