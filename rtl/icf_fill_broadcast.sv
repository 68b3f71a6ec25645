module icf_fill_broadcast
  import icf_pkg::*;
#(
  localparam int ENTRY_W = $clog2(TABLE_ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // beat from the fill relay register, midway from the west edge
  input  logic                  relay_valid,
  input  logic [ENTRY_W-1:0]    relay_entry,
  input  logic [1:0]            relay_beat,
  input  logic [BEAT_W-1:0]     relay_data,

  // lookup by id at the spine centre
  output logic                  lookup_valid,
  output logic [ENTRY_W-1:0]    lookup_entry,
  output logic [1:0]            lookup_beat,
  input  logic [LINE_W-1:0]     lookup_line,
  input  logic [PARTITIONS-1:0] lookup_subscribers,

  // broadcast register at the spine centre
  output logic [PARTITIONS-1:0] broadcast_valid,
  output logic [LINE_W-1:0]     broadcast_line,
  output logic [1:0]            broadcast_beat,
  output logic [BEAT_W-1:0]     broadcast_data
);

  logic              lookup_clk;
  logic [BEAT_W-1:0] lookup_data;
  logic              broadcast_clk;

  // centre register, so the hop from the relay has a cycle of its own
  // its gate is enabled by the relay register, half the way from the west edge to the centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= relay_valid;
    end
  end

  icf_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(relay_valid),
    .scan_enable(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_entry <= relay_entry;
    lookup_beat <= relay_beat;
    lookup_data <= relay_data;
  end

  // one valid per partition, so the spine carries no logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_valid <= '0;
    end else begin
      broadcast_valid <= lookup_subscribers & {PARTITIONS{lookup_valid}};
    end
  end

  icf_clock_gate u_gate (
    .clk(clk),
    .enable(lookup_valid),
    .scan_enable(scan_en),
    .gated_clk(broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_line <= lookup_line;
    broadcast_beat <= lookup_beat;
    broadcast_data <= lookup_data;
  end

endmodule
