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

  logic [PARTITIONS-1:0]             accept;
  logic [PARTITIONS-1:0]             full;
  logic [PARTITIONS-1:0]             arrive;
  logic [LINE_W-1:0]                 band_line [PARTITIONS];
  logic [PARTITIONS-1:0]             arrived;
  logic [PARTITIONS-1:0]             held;
  logic [PARTITIONS-1:0]             taken;
  logic [PARTITIONS-1:0]             taken_q;
  logic [LINE_W-1:0]                 centre_line [PARTITIONS];
  logic [PARTITIONS-1:0]             same_line [PARTITIONS];
  logic [PARTITIONS-1:0]             eligible;
  logic [PARTITIONS-1:0]             priority_mask;
  logic [PARTITIONS-1:0]             masked;
  logic [PARTITIONS-1:0]             pick_from;
  logic [PARTITIONS-1:0]             grant;
  logic [PARTITIONS-1:0]             next_set;
  logic [LINE_W-1:0]                 next_line;

  // one-entry buffers in the bands
  // the flag behind miss_ready, the line and an arrival pulse are registered in the partition's band,
  // and only registers cross to the centre. the band flag is cleared from a registered copy of the
  // grant's outcome, one cycle after the centre's own flag.
  assign accept = miss_valid & miss_ready;
  assign taken = grant_set & {PARTITIONS{grant_taken}};

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_band
    logic              band_full;
    logic              band_arrive;
    logic              line_clk;
    logic [LINE_W-1:0] stored_line;

    always_ff @(posedge clk) begin
      if (!band_rst_n[p]) begin
        band_full <= 1'b0;
        band_arrive <= 1'b0;
      end else begin
        band_full <= (band_full && !taken_q[p]) || accept[p];
        band_arrive <= accept[p];
      end
    end

    // the line follows the port while the buffer is free and holds once it is full, so the gate is
    // enabled by the band's own flag rather than by the partition's miss_valid
    icf_clock_gate u_gate (
      .clk(clk),
      .enable(!band_full),
      .scan_enable(scan_en),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      stored_line <= miss_line[p];
    end

    assign full[p] = band_full;
    assign arrive[p] = band_arrive;
    assign band_line[p] = stored_line;
  end

  assign buffer_free = ~full;

  // centre copies
  // a line reaches the centre one cycle after its arrival pulse leaves the band; it is held there
  // from the cycle after that, once its compares with every other line are registered. the copy
  // follows the band while the partition holds nothing at the centre.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= '0;
      held <= '0;
      taken_q <= '0;
    end else begin
      arrived <= arrive;
      held <= (held & ~taken) | arrived;
      taken_q <= taken;
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_centre
    logic              centre_clk;
    logic [LINE_W-1:0] stored_line;

    icf_clock_gate u_gate (
      .clk(clk),
      .enable(!held[p]),
      .scan_enable(scan_en),
      .gated_clk(centre_clk)
    );

    always_ff @(posedge centre_clk) begin
      stored_line <= band_line[p];
    end

    assign centre_line[p] = stored_line;
  end

  // pairwise line compare, registered
  // a held line does not change, so each pair is compared in every cycle and the registered result
  // is exact from the cycle a line is held
  for (genvar i = 0; i < PARTITIONS; i++) begin : gen_row
    for (genvar j = 0; j < PARTITIONS; j++) begin : gen_column
      if (i == j) begin : gen_self
        assign same_line[i][j] = 1'b1;
      end else if (i < j) begin : gen_compare
        logic same_q;

        always_ff @(posedge clk) begin
          same_q <= centre_line[i] == centre_line[j];
        end

        assign same_line[i][j] = same_q;
      end else begin : gen_mirror
        assign same_line[i][j] = same_line[j][i];
      end
    end
  end

  // round-robin pick among held buffers not already in the table stage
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

  // merge every eligible buffer holding the granted line
  always_comb begin
    next_set = '0;
    next_line = '0;
    for (int i = 0; i < PARTITIONS; i++) begin
      if (grant[i]) begin
        next_set = next_set | (same_line[i] & eligible);
        next_line = next_line | centre_line[i];
      end
    end
  end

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

endmodule
