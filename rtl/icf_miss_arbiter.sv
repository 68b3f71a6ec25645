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

  logic [PARTITIONS-1:0]             full;
  logic [PARTITIONS-1:0]             held;
  logic [PARTITIONS-1:0]             taken;
  logic [PARTITIONS-1:0]             taken_q;
  logic [LINE_W-1:0]                 buffer_line [PARTITIONS];
  logic [PARTITIONS-1:0]             accept;
  logic [PARTITIONS-1:0]             eligible;
  logic [PARTITIONS-1:0]             priority_mask;
  logic [PARTITIONS-1:0]             masked;
  logic [PARTITIONS-1:0]             pick_from;
  logic [PARTITIONS-1:0]             grant;
  logic [PARTITIONS-1:0]             same_line [PARTITIONS];
  logic [PARTITIONS-1:0]             next_set;
  logic [LINE_W-1:0]                 next_line;

  // one-entry buffers
  // the line is stored at the centre beside the compare, while the flag behind miss_ready stays in the
  // partition's band. the band flag is cleared from a registered copy of the grant's outcome, one
  // cycle after the centre's own flag, so no table decision crosses the die in its cycle.
  assign accept = miss_valid & miss_ready;
  assign taken = grant_set & {PARTITIONS{grant_taken}};

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_band
    logic band_full;

    always_ff @(posedge clk) begin
      if (!band_rst_n[p]) begin
        band_full <= 1'b0;
      end else begin
        band_full <= (band_full && !taken_q[p]) || accept[p];
      end
    end

    assign full[p] = band_full;
  end

  assign buffer_free = ~full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      taken_q <= '0;
    end else begin
      held <= (held & ~taken) | accept;
      taken_q <= taken;
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_buffer
    logic              buffer_clk;
    logic [LINE_W-1:0] stored_line;

    icf_clock_gate u_gate (
      .clk(clk),
      .enable(accept[p]),
      .scan_enable(scan_en),
      .gated_clk(buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      stored_line <= miss_line[p];
    end

    assign buffer_line[p] = stored_line;
  end

  // round-robin pick among buffers not already in the table stage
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

  // pairwise line compare
  for (genvar i = 0; i < PARTITIONS; i++) begin : gen_row
    for (genvar j = 0; j < PARTITIONS; j++) begin : gen_column
      if (i == j) begin : gen_self
        assign same_line[i][j] = 1'b1;
      end else if (i < j) begin : gen_compare
        assign same_line[i][j] = buffer_line[i] == buffer_line[j];
      end else begin : gen_mirror
        assign same_line[i][j] = same_line[j][i];
      end
    end
  end

  // merge every eligible buffer holding the granted line
  always_comb begin
    next_set = '0;
    next_line = '0;
    for (int i = 0; i < PARTITIONS; i++) begin
      if (grant[i]) begin
        next_set = next_set | (same_line[i] & eligible);
        next_line = next_line | buffer_line[i];
      end
    end
  end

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

endmodule
