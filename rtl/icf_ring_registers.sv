module icf_ring_registers
  import icf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // handshake from the ring node
  input  logic                  access_request,
  input  logic                  access_write,
  input  logic [7:0]            access_address,
  input  logic [7:0]            access_data,
  output logic                  access_acknowledge,
  output logic                  read_error,
  output logic [15:0]           read_data,

  // partition events and status, registered in each partition's band
  input  logic [PARTITIONS-1:0] band_parity_event,
  input  logic [PARTITIONS-1:0] band_miss_event,
  input  logic [PARTITIONS-1:0] band_bist_done,
  input  logic [PARTITIONS-1:0] band_bist_fail,
  output logic [PARTITIONS-1:0] bist_start,

  // rail status
  input  logic                  rail_on,
  input  logic [7:0]            rail_status
);

  localparam logic [15:0] IDENTITY = 16'h1CF1;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_RAIL = 8'h01;
  localparam logic [7:0] ADDRESS_BIST_CTRL = 8'h02;
  localparam logic [7:0] ADDRESS_BIST_STATUS = 8'h03;
  localparam logic [4:0] ADDRESS_PARITY_COUNT = 5'h02;
  localparam logic [4:0] ADDRESS_MISS_COUNT = 5'h03;

  logic                      request;
  logic                      strobe;
  logic                      write_strobe;
  logic [PARTITIONS-1:0]     parity_event;
  logic [PARTITIONS-1:0]     miss_event;
  logic [PARTITIONS-1:0]     bist_done;
  logic [PARTITIONS-1:0]     bist_fail;
  logic [PARTITIONS-1:0]     bist_done_last;
  logic [PARTITIONS-1:0]     bist_busy;
  logic [15:0]               parity_count [PARTITIONS];
  logic [15:0]               miss_count [PARTITIONS];
  logic [15:0]               read_value;
  logic                      read_clk;

  // request synchronizer
  icf_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(access_request),
    .q(request)
  );

  // the acknowledge follows the request and has no reset of its own: the ring reset clears it
  // through the request, and a reset of this domain must not repeat an access already done
  always_ff @(posedge clk) begin
    access_acknowledge <= request;
  end

  assign strobe = request && !access_acknowledge;
  assign write_strobe = strobe && access_write && rst_n;

  // read snapshot, or an error while this domain is in reset
  icf_clock_gate u_read_gate (
    .clk(clk),
    .enable(strobe),
    .scan_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_error <= !rst_n;
    read_data <= rst_n ? read_value : 16'h0000;
  end

  // event and status registers
  // the band registers and these make two stages from each partition, so an event at a partition's
  // pins in cycle t is counted at the edge that ends cycle t + 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_event <= '0;
      miss_event <= '0;
      bist_done <= '0;
      bist_fail <= '0;
    end else begin
      parity_event <= band_parity_event;
      miss_event <= band_miss_event;
      bist_done <= band_bist_done;
      bist_fail <= band_bist_fail;
    end
  end

  // saturating counters
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_counter
    icf_event_counter #(
      .WIDTH(16)
    ) u_parity_counter (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .count_event(parity_event[p]),
      .clear(write_strobe && access_address == {ADDRESS_PARITY_COUNT, 3'(p)}),
      .count(parity_count[p])
    );

    icf_event_counter #(
      .WIDTH(16)
    ) u_miss_counter (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .count_event(miss_event[p]),
      .clear(write_strobe && access_address == {ADDRESS_MISS_COUNT, 3'(p)}),
      .count(miss_count[p])
    );
  end

  // bist start pulses and busy flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= '0;
      bist_done_last <= '0;
      bist_busy <= '0;
    end else begin
      bist_start <= access_data[PARTITIONS-1:0]
        & {PARTITIONS{write_strobe && access_address == ADDRESS_BIST_CTRL && rail_on}};
      bist_done_last <= bist_done;
      bist_busy <= (bist_start | (bist_busy & ~(bist_done & ~bist_done_last))) & {PARTITIONS{rail_on}};
    end
  end

  // read multiplexer
  always_comb begin
    read_value = 16'h0000;
    case (access_address[7:3])
      5'h00: begin
        case (access_address)
          ADDRESS_ID: read_value = IDENTITY;
          ADDRESS_RAIL: read_value = {8'b0, rail_status};
          ADDRESS_BIST_CTRL: read_value = {8'b0, bist_busy};
          ADDRESS_BIST_STATUS: read_value = {bist_fail, bist_done};
          default: read_value = 16'h0000;
        endcase
      end
      ADDRESS_PARITY_COUNT: read_value = parity_count[access_address[2:0]];
      ADDRESS_MISS_COUNT: read_value = miss_count[access_address[2:0]];
      default: read_value = 16'h0000;
    endcase
  end

endmodule
