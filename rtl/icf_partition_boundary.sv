module icf_partition_boundary
  import icf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            test_mode,

  // rail controls from the sequencer, registered again here
  input  logic                            rail_open,
  input  logic                            rail_open_lead,
  input  logic                            rail_reset,
  input  logic                            rail_run,
  input  logic                            rail_sleep,
  output logic                            partition_clk,
  output logic                            partition_rst_n,
  output logic                            band_rst_n,

  // top side, into the partition
  input  logic                            fetch_req_valid,
  input  logic [ADDR_W-1:0]               fetch_req_addr,
  input  logic                            miss_ready,
  input  logic                            fill_valid,
  input  logic [LINE_W-1:0]               fill_line,
  input  logic [1:0]                      fill_beat,
  input  logic [BEAT_W-1:0]               fill_data,
  input  logic                            ctl_bist_start,
  input  logic [CHAINS_PER_PARTITION-1:0] scan_in,

  // partition side, into the partition
  output logic                            part_fetch_req_valid,
  output logic [ADDR_W-1:0]               part_fetch_req_addr,
  output logic                            part_miss_ready,
  output logic                            part_fill_valid,
  output logic [LINE_W-1:0]               part_fill_line,
  output logic [1:0]                      part_fill_beat,
  output logic [BEAT_W-1:0]               part_fill_data,
  output logic                            part_ctl_sleep,
  output logic                            part_ctl_bist_start,
  output logic                            part_scan_en,
  output logic                            part_test_mode,
  output logic [CHAINS_PER_PARTITION-1:0] part_scan_in,

  // partition side, out of the partition
  input  logic                            part_fetch_req_ready,
  input  logic                            part_fetch_rsp_valid,
  input  logic                            part_fetch_rsp_hit,
  input  logic [HALF_W-1:0]               part_fetch_rsp_data,
  input  logic                            part_miss_valid,
  input  logic [LINE_W-1:0]               part_miss_line,
  input  logic                            part_ctl_idle,
  input  logic                            part_ctl_bist_done,
  input  logic                            part_ctl_bist_fail,
  input  logic                            part_ctl_parity_error,
  input  logic [CHAINS_PER_PARTITION-1:0] part_scan_out,

  // top side, out of the partition
  output logic                            fetch_req_ready,
  output logic                            fetch_rsp_valid,
  output logic                            fetch_rsp_hit,
  output logic [HALF_W-1:0]               fetch_rsp_data,
  output logic                            miss_valid,
  output logic [LINE_W-1:0]               miss_line,
  output logic                            ctl_idle,
  output logic [CHAINS_PER_PARTITION-1:0] scan_out,

  // registered in the band, towards the ring registers
  output logic                            band_bist_done,
  output logic                            band_bist_fail,
  output logic                            band_parity_event,
  output logic                            band_miss_event
);

  localparam int GROUP_W = 128;
  localparam int DATA_GROUPS = HALF_W / GROUP_W;
  localparam int FILL_GROUPS = BEAT_W / GROUP_W;
  localparam int FETCH_IN_W = 1 + ADDR_W;
  localparam int BAND_IN_W = 1 + 1 + LINE_W + 2 + 1 + 1 + 1 + 1 + CHAINS_PER_PARTITION;
  localparam int INPUT_W = FETCH_IN_W + BAND_IN_W + BEAT_W;
  localparam int FETCH_OUT_W = 1 + 1 + 1;
  localparam int BAND_OUT_W = 1 + LINE_W + 1 + 1 + 1 + CHAINS_PER_PARTITION;
  localparam int OUTPUT_W = FETCH_OUT_W + HALF_W + BAND_OUT_W;

  logic                   open_q;
  logic                   band_open_q;
  logic [FILL_GROUPS-1:0] fill_open_q;
  logic                   fetch_open_q;
  logic [DATA_GROUPS-1:0] data_open_q;
  logic                   reset_q;
  logic                   run_q;
  logic                   sleep_q;
  logic                   bist_start_q;
  logic                   open;
  logic [FILL_GROUPS-1:0] fill_open;
  logic                   fetch_open;
  logic [DATA_GROUPS-1:0] data_open;
  logic [HALF_W-1:0]      data_enable;
  logic [BEAT_W-1:0]      fill_enable;
  logic                   clock_run;
  logic                   ctl_sleep;
  logic                   idle_clamped;
  logic                   ctl_bist_done;
  logic                   ctl_bist_fail;
  logic                   ctl_parity_error;
  logic [DATA_GROUPS:0]   fetch_open_copies;

  // local copies of the reset and the rail controls
  // each partition's clamps, input gates, clock gate and reset pin are driven from registers in its own
  // band, so no control net spans the die. the clamps close and the partition reset is asserted from
  // the same edge of the synchronized reset.
  always_ff @(posedge clk) begin
    band_rst_n <= rst_n;
    open_q <= rst_n && rail_open;
    reset_q <= rst_n && !rail_reset;
    run_q <= rail_run;
    sleep_q <= rail_sleep;
  end

  // clamp enable copies
  // the fill data gates in the band and the fetch clamps and gates in the always-on strip on the
  // outer edge get one copy per group of about 128 bits, so no enable net runs from the band across
  // the partition to the strip. the strip copies load from a band copy of the sequencer's lead
  // control, which runs one cycle ahead of rail_open, so no sequencer net reaches the strip. the
  // synchronized reset still does, so that the fetch ports close two edges after rst_n is sampled low.
  // every copy changes on the same edge as open_q.
  always_ff @(posedge clk) begin
    band_open_q <= rst_n && rail_open_lead;
  end

  always_ff @(posedge clk) begin
    fill_open_q <= {FILL_GROUPS{rst_n && rail_open}};
    fetch_open_q <= rst_n && band_open_q;
    data_open_q <= {DATA_GROUPS{rst_n && band_open_q}};
  end

  // test mode holds the rail-on state after the copies, so shift never depends on them
  assign open = test_mode || open_q;
  assign fill_open = {FILL_GROUPS{test_mode}} | fill_open_q;
  assign fetch_open = test_mode || fetch_open_q;
  assign data_open = {DATA_GROUPS{test_mode}} | data_open_q;
  assign partition_rst_n = test_mode || reset_q;
  assign clock_run = test_mode || run_q;
  assign ctl_sleep = !test_mode && sleep_q;

  // bist start
  // registered here on its way from the ring registers, so neither span crosses the die in a cycle
  always_ff @(posedge clk) begin
    if (!band_rst_n) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= ctl_bist_start;
    end
  end

  // partition clock
  icf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_run),
    .scan_enable(scan_en),
    .gated_clk(partition_clk)
  );

  // one enable copy per group of data bits
  for (genvar g = 0; g < DATA_GROUPS; g++) begin : gen_data_group
    assign data_enable[GROUP_W*g +: GROUP_W] = {GROUP_W{data_open[g]}};
  end

  for (genvar g = 0; g < FILL_GROUPS; g++) begin : gen_fill_group
    assign fill_enable[GROUP_W*g +: GROUP_W] = {GROUP_W{fill_open[g]}};
  end

  // inputs driven low while the partition is off
  icf_clamp #(
    .WIDTH(INPUT_W),
    .IDLE(1'b0)
  ) u_input_gate (
    .enable({{FETCH_IN_W{fetch_open}}, {BAND_IN_W{open}}, fill_enable}),
    .d({fetch_req_valid, fetch_req_addr, miss_ready, fill_valid, fill_line, fill_beat, ctl_sleep, bist_start_q,
        scan_en, test_mode, scan_in, fill_data}),
    .q({part_fetch_req_valid, part_fetch_req_addr, part_miss_ready, part_fill_valid, part_fill_line,
        part_fill_beat, part_ctl_sleep, part_ctl_bist_start, part_scan_en, part_test_mode, part_scan_in,
        part_fill_data})
  );

  // outputs held idle while the partition is off
  icf_clamp #(
    .WIDTH(OUTPUT_W),
    .IDLE(1'b0)
  ) u_output_clamp (
    .enable({{FETCH_OUT_W{fetch_open}}, data_enable, {BAND_OUT_W{open}}}),
    .d({part_fetch_req_ready, part_fetch_rsp_valid, part_fetch_rsp_hit, part_fetch_rsp_data,
        part_miss_valid, part_miss_line, part_ctl_bist_done, part_ctl_bist_fail,
        part_ctl_parity_error, part_scan_out}),
    .q({fetch_req_ready, fetch_rsp_valid, fetch_rsp_hit, fetch_rsp_data, miss_valid, miss_line,
        ctl_bist_done, ctl_bist_fail, ctl_parity_error, scan_out})
  );

  icf_clamp #(
    .WIDTH(1),
    .IDLE(1'b1)
  ) u_idle_clamp (
    .enable(open),
    .d(part_ctl_idle),
    .q(idle_clamped)
  );

  // idle registered in the band, so the sequencer's drain check does not cross the die
  always_ff @(posedge clk) begin
    ctl_idle <= idle_clamped;
  end

  // bist status and events registered in the band
  // each event is kept, one cycle later, so the counters stay exact at one event per cycle
  always_ff @(posedge clk) begin
    if (!band_rst_n) begin
      band_bist_done <= 1'b0;
      band_bist_fail <= 1'b0;
      band_parity_event <= 1'b0;
      band_miss_event <= 1'b0;
    end else begin
      band_bist_done <= ctl_bist_done;
      band_bist_fail <= ctl_bist_fail;
      band_parity_event <= ctl_parity_error;
      band_miss_event <= fetch_rsp_valid && !fetch_rsp_hit;
    end
  end

  // fetch clamp rule
  // the timing constraints take the paths from the strip copies to the fetch response ports as false.
  // that holds only if the partition's fetch_rsp_valid and fetch_rsp_hit are low in the cycle before
  // a copy changes, in the cycle of its new value and in the next. test mode holds the clamps open
  // after the copies, so the rule is checked with test mode low.
  // the partition's outputs are read only inside the checks, so their unknown values while the rail
  // is off reach no net of the top
  assign fetch_open_copies = {fetch_open_q, data_open_q};

  fetch_clamp_change_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0)
    fetch_open_copies == $past(fetch_open_copies)
    || (!part_fetch_rsp_valid && !part_fetch_rsp_hit && !$past(part_fetch_rsp_valid) && !$past(part_fetch_rsp_hit)));

  fetch_clamp_change_next_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0)
    $past(fetch_open_copies) == $past(fetch_open_copies, 2) || (!part_fetch_rsp_valid && !part_fetch_rsp_hit));

endmodule
