module icf_fill_broadcast
  import icf_pkg::*;
#(
  localparam int ENTRY_W = $clog2(TABLE_ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // beat from the fill port register at the west edge
  input  logic                  port_valid,
  input  logic [ENTRY_W-1:0]    port_entry,
  input  logic [1:0]            port_beat,
  input  logic [BEAT_W-1:0]     port_data,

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

  // centre register, so the hop from the west edge has a cycle of its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= port_valid;
    end
  end

  icf_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(port_valid),
    .scan_enable(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_entry <= port_entry;
    lookup_beat <= port_beat;
    lookup_data <= port_data;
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
