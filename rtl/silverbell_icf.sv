module silverbell_icf
  import icf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  input  logic                  fetch0_req_valid,
  output logic                  fetch0_req_ready,
  input  logic [ADDR_W-1:0]     fetch0_req_addr,
  output logic                  fetch0_rsp_valid,
  output logic                  fetch0_rsp_hit,
  output logic [HALF_W-1:0]     fetch0_rsp_data,

  input  logic                  fetch1_req_valid,
  output logic                  fetch1_req_ready,
  input  logic [ADDR_W-1:0]     fetch1_req_addr,
  output logic                  fetch1_rsp_valid,
  output logic                  fetch1_rsp_hit,
  output logic [HALF_W-1:0]     fetch1_rsp_data,

  input  logic                  fetch2_req_valid,
  output logic                  fetch2_req_ready,
  input  logic [ADDR_W-1:0]     fetch2_req_addr,
  output logic                  fetch2_rsp_valid,
  output logic                  fetch2_rsp_hit,
  output logic [HALF_W-1:0]     fetch2_rsp_data,

  input  logic                  fetch3_req_valid,
  output logic                  fetch3_req_ready,
  input  logic [ADDR_W-1:0]     fetch3_req_addr,
  output logic                  fetch3_rsp_valid,
  output logic                  fetch3_rsp_hit,
  output logic [HALF_W-1:0]     fetch3_rsp_data,

  input  logic                  fetch4_req_valid,
  output logic                  fetch4_req_ready,
  input  logic [ADDR_W-1:0]     fetch4_req_addr,
  output logic                  fetch4_rsp_valid,
  output logic                  fetch4_rsp_hit,
  output logic [HALF_W-1:0]     fetch4_rsp_data,

  input  logic                  fetch5_req_valid,
  output logic                  fetch5_req_ready,
  input  logic [ADDR_W-1:0]     fetch5_req_addr,
  output logic                  fetch5_rsp_valid,
  output logic                  fetch5_rsp_hit,
  output logic [HALF_W-1:0]     fetch5_rsp_data,

  input  logic                  fetch6_req_valid,
  output logic                  fetch6_req_ready,
  input  logic [ADDR_W-1:0]     fetch6_req_addr,
  output logic                  fetch6_rsp_valid,
  output logic                  fetch6_rsp_hit,
  output logic [HALF_W-1:0]     fetch6_rsp_data,

  input  logic                  fetch7_req_valid,
  output logic                  fetch7_req_ready,
  input  logic [ADDR_W-1:0]     fetch7_req_addr,
  output logic                  fetch7_rsp_valid,
  output logic                  fetch7_rsp_hit,
  output logic [HALF_W-1:0]     fetch7_rsp_data,

  output logic                  l2_req_valid,
  output logic [63:0]           l2_req_data,
  input  logic                  l2_req_credit,
  input  logic                  l2_fill_valid,
  input  logic [3:0]            l2_fill_id,
  input  logic [1:0]            l2_fill_beat,
  input  logic [BEAT_W-1:0]     l2_fill_data,

  input  logic                  tex_in_valid,
  input  logic [HALF_W-1:0]     tex_in_data,
  output logic                  tex_out_valid,
  output logic [HALF_W-1:0]     tex_out_data,

  input  logic                  ring_in_valid,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [31:0]           ring_out_data,

  input  logic                  pwr_sleep_req,
  output logic                  pwr_sleep_ack,
  input  logic                  pwr_rail_good,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out
);

  localparam int CHAINS = CHAINS_PER_PARTITION;

  logic                              rst_n_sync;
  logic                              ring_rst_n_sync;
  logic [PARTITIONS-1:0]             fetch_req_valid;
  logic [PARTITIONS-1:0][ADDR_W-1:0] fetch_req_addr;
  logic [PARTITIONS-1:0]             fetch_req_ready;
  logic [PARTITIONS-1:0]             fetch_rsp_valid;
  logic [PARTITIONS-1:0]             fetch_rsp_hit;
  logic [PARTITIONS-1:0][HALF_W-1:0] fetch_rsp_data;
  logic [PARTITIONS-1:0]             miss_valid;
  logic [PARTITIONS-1:0][LINE_W-1:0] miss_line;
  logic [PARTITIONS-1:0]             miss_free;
  logic [PARTITIONS-1:0]             ctl_idle;
  logic [PARTITIONS-1:0]             ctl_bist_start;
  logic [PARTITIONS-1:0]             band_bist_done;
  logic [PARTITIONS-1:0]             band_bist_fail;
  logic [PARTITIONS-1:0]             band_parity_event;
  logic [PARTITIONS-1:0]             band_miss_event;
  logic [PARTITIONS-1:0]             partition_clk;
  logic [PARTITIONS-1:0]             partition_rst_n;
  logic [PARTITIONS-1:0]             band_rst_n;
  logic                              arbiter_rst_n;
  logic                              table_rst_n;
  logic                              request_rst_n;
  logic                              broadcast_rst_n;
  logic                              registers_rst_n;
  logic                              partition_open;
  logic                              partition_open_lead;
  logic                              partition_reset;
  logic                              partition_clock_run;
  logic                              partition_sleep;
  logic [PARTITIONS-1:0]             part_fetch_req_valid;
  logic [PARTITIONS-1:0][ADDR_W-1:0] part_fetch_req_addr;
  logic [PARTITIONS-1:0]             part_fetch_req_ready;
  logic [PARTITIONS-1:0]             part_fetch_rsp_valid;
  logic [PARTITIONS-1:0]             part_fetch_rsp_hit;
  logic [PARTITIONS-1:0][HALF_W-1:0] part_fetch_rsp_data;
  logic [PARTITIONS-1:0]             part_miss_valid;
  logic [PARTITIONS-1:0]             part_miss_ready;
  logic [PARTITIONS-1:0][LINE_W-1:0] part_miss_line;
  logic [PARTITIONS-1:0]             part_fill_valid;
  logic [PARTITIONS-1:0][LINE_W-1:0] part_fill_line;
  logic [PARTITIONS-1:0][1:0]        part_fill_beat;
  logic [PARTITIONS-1:0][BEAT_W-1:0] part_fill_data;
  logic [PARTITIONS-1:0]             part_ctl_sleep;
  logic [PARTITIONS-1:0]             part_ctl_idle;
  logic [PARTITIONS-1:0]             part_ctl_bist_start;
  logic [PARTITIONS-1:0]             part_ctl_bist_done;
  logic [PARTITIONS-1:0]             part_ctl_bist_fail;
  logic [PARTITIONS-1:0]             part_ctl_parity_error;
  logic [PARTITIONS-1:0]             part_scan_en;
  logic [PARTITIONS-1:0]             part_test_mode;
  logic [PARTITIONS-1:0][CHAINS-1:0] part_scan_in;
  logic [PARTITIONS-1:0][CHAINS-1:0] part_scan_out;
  logic                              grant_valid;
  logic [LINE_W-1:0]                 grant_line;
  logic [PARTITIONS-1:0]             grant_set;
  logic                              grant_taken;
  logic [PARTITIONS-1:0]             claimed;
  logic [PARTITIONS-1:0]             claim_first;
  logic                              allocate_valid;
  logic [3:0]                        allocate_entry;
  logic [3:0]                        request_entry;
  logic [LINE_W-1:0]                 request_line;
  logic                              relay_valid;
  logic [3:0]                        relay_entry;
  logic [1:0]                        relay_beat;
  logic [BEAT_W-1:0]                 relay_data;
  logic                              lookup_valid;
  logic [3:0]                        lookup_entry;
  logic [1:0]                        lookup_beat;
  logic [LINE_W-1:0]                 lookup_line;
  logic [PARTITIONS-1:0]             lookup_subscribers;
  logic                              table_empty;
  logic [PARTITIONS-1:0]             broadcast_valid;
  logic [LINE_W-1:0]                 broadcast_line;
  logic [1:0]                        broadcast_beat;
  logic [BEAT_W-1:0]                 broadcast_data;
  logic                              access_request;
  logic                              access_write;
  logic [7:0]                        access_address;
  logic [7:0]                        access_data;
  logic                              access_acknowledge;
  logic                              read_error;
  logic [15:0]                       read_data;
  logic                              rail_on;
  logic [7:0]                        rail_status;
  logic                              scan_unused;

  // reset synchronizers
  icf_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sync(rst_n_sync)
  );

  icf_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .rst_n_sync(ring_rst_n_sync)
  );

  // reset copies, one per unit of the spine; each partition band holds its own in its boundary
  // the synchronizer output drives only these copies, the rail sequencer, the L2 port's own copy and
  // its request register at the west edge, and the band and strip copies. the copies release one cycle
  // after the synchronizer.
  always_ff @(posedge clk) begin
    arbiter_rst_n <= rst_n_sync;
    table_rst_n <= rst_n_sync;
    request_rst_n <= rst_n_sync;
    broadcast_rst_n <= rst_n_sync;
    registers_rst_n <= rst_n_sync;
  end

  // fetch ports
  assign fetch_req_valid[0] = fetch0_req_valid;
  assign fetch_req_addr[0] = fetch0_req_addr;
  assign fetch0_req_ready = fetch_req_ready[0];
  assign fetch0_rsp_valid = fetch_rsp_valid[0];
  assign fetch0_rsp_hit = fetch_rsp_hit[0];
  assign fetch0_rsp_data = fetch_rsp_data[0];

  assign fetch_req_valid[1] = fetch1_req_valid;
  assign fetch_req_addr[1] = fetch1_req_addr;
  assign fetch1_req_ready = fetch_req_ready[1];
  assign fetch1_rsp_valid = fetch_rsp_valid[1];
  assign fetch1_rsp_hit = fetch_rsp_hit[1];
  assign fetch1_rsp_data = fetch_rsp_data[1];

  assign fetch_req_valid[2] = fetch2_req_valid;
  assign fetch_req_addr[2] = fetch2_req_addr;
  assign fetch2_req_ready = fetch_req_ready[2];
  assign fetch2_rsp_valid = fetch_rsp_valid[2];
  assign fetch2_rsp_hit = fetch_rsp_hit[2];
  assign fetch2_rsp_data = fetch_rsp_data[2];

  assign fetch_req_valid[3] = fetch3_req_valid;
  assign fetch_req_addr[3] = fetch3_req_addr;
  assign fetch3_req_ready = fetch_req_ready[3];
  assign fetch3_rsp_valid = fetch_rsp_valid[3];
  assign fetch3_rsp_hit = fetch_rsp_hit[3];
  assign fetch3_rsp_data = fetch_rsp_data[3];

  assign fetch_req_valid[4] = fetch4_req_valid;
  assign fetch_req_addr[4] = fetch4_req_addr;
  assign fetch4_req_ready = fetch_req_ready[4];
  assign fetch4_rsp_valid = fetch_rsp_valid[4];
  assign fetch4_rsp_hit = fetch_rsp_hit[4];
  assign fetch4_rsp_data = fetch_rsp_data[4];

  assign fetch_req_valid[5] = fetch5_req_valid;
  assign fetch_req_addr[5] = fetch5_req_addr;
  assign fetch5_req_ready = fetch_req_ready[5];
  assign fetch5_rsp_valid = fetch_rsp_valid[5];
  assign fetch5_rsp_hit = fetch_rsp_hit[5];
  assign fetch5_rsp_data = fetch_rsp_data[5];

  assign fetch_req_valid[6] = fetch6_req_valid;
  assign fetch_req_addr[6] = fetch6_req_addr;
  assign fetch6_req_ready = fetch_req_ready[6];
  assign fetch6_rsp_valid = fetch_rsp_valid[6];
  assign fetch6_rsp_hit = fetch_rsp_hit[6];
  assign fetch6_rsp_data = fetch_rsp_data[6];

  assign fetch_req_valid[7] = fetch7_req_valid;
  assign fetch_req_addr[7] = fetch7_req_addr;
  assign fetch7_req_ready = fetch_req_ready[7];
  assign fetch7_rsp_valid = fetch_rsp_valid[7];
  assign fetch7_rsp_hit = fetch_rsp_hit[7];
  assign fetch7_rsp_data = fetch_rsp_data[7];

  // partitions
  icf_partition u_partition0 (
    .clk(partition_clk[0]),
    .rst_n(partition_rst_n[0]),
    .fetch_req_valid(part_fetch_req_valid[0]),
    .fetch_req_ready(part_fetch_req_ready[0]),
    .fetch_req_addr(part_fetch_req_addr[0]),
    .fetch_rsp_valid(part_fetch_rsp_valid[0]),
    .fetch_rsp_hit(part_fetch_rsp_hit[0]),
    .fetch_rsp_data(part_fetch_rsp_data[0]),
    .miss_valid(part_miss_valid[0]),
    .miss_ready(part_miss_ready[0]),
    .miss_line(part_miss_line[0]),
    .fill_valid(part_fill_valid[0]),
    .fill_line(part_fill_line[0]),
    .fill_beat(part_fill_beat[0]),
    .fill_data(part_fill_data[0]),
    .ctl_sleep(part_ctl_sleep[0]),
    .ctl_idle(part_ctl_idle[0]),
    .ctl_bist_start(part_ctl_bist_start[0]),
    .ctl_bist_done(part_ctl_bist_done[0]),
    .ctl_bist_fail(part_ctl_bist_fail[0]),
    .ctl_parity_error(part_ctl_parity_error[0]),
    .scan_en(part_scan_en[0]),
    .test_mode(part_test_mode[0]),
    .scan_in(part_scan_in[0]),
    .scan_out(part_scan_out[0])
  );

  icf_partition u_partition1 (
    .clk(partition_clk[1]),
    .rst_n(partition_rst_n[1]),
    .fetch_req_valid(part_fetch_req_valid[1]),
    .fetch_req_ready(part_fetch_req_ready[1]),
    .fetch_req_addr(part_fetch_req_addr[1]),
    .fetch_rsp_valid(part_fetch_rsp_valid[1]),
    .fetch_rsp_hit(part_fetch_rsp_hit[1]),
    .fetch_rsp_data(part_fetch_rsp_data[1]),
    .miss_valid(part_miss_valid[1]),
    .miss_ready(part_miss_ready[1]),
    .miss_line(part_miss_line[1]),
    .fill_valid(part_fill_valid[1]),
    .fill_line(part_fill_line[1]),
    .fill_beat(part_fill_beat[1]),
    .fill_data(part_fill_data[1]),
    .ctl_sleep(part_ctl_sleep[1]),
    .ctl_idle(part_ctl_idle[1]),
    .ctl_bist_start(part_ctl_bist_start[1]),
    .ctl_bist_done(part_ctl_bist_done[1]),
    .ctl_bist_fail(part_ctl_bist_fail[1]),
    .ctl_parity_error(part_ctl_parity_error[1]),
    .scan_en(part_scan_en[1]),
    .test_mode(part_test_mode[1]),
    .scan_in(part_scan_in[1]),
    .scan_out(part_scan_out[1])
  );

  icf_partition u_partition2 (
    .clk(partition_clk[2]),
    .rst_n(partition_rst_n[2]),
    .fetch_req_valid(part_fetch_req_valid[2]),
    .fetch_req_ready(part_fetch_req_ready[2]),
    .fetch_req_addr(part_fetch_req_addr[2]),
    .fetch_rsp_valid(part_fetch_rsp_valid[2]),
    .fetch_rsp_hit(part_fetch_rsp_hit[2]),
    .fetch_rsp_data(part_fetch_rsp_data[2]),
    .miss_valid(part_miss_valid[2]),
    .miss_ready(part_miss_ready[2]),
    .miss_line(part_miss_line[2]),
    .fill_valid(part_fill_valid[2]),
    .fill_line(part_fill_line[2]),
    .fill_beat(part_fill_beat[2]),
    .fill_data(part_fill_data[2]),
    .ctl_sleep(part_ctl_sleep[2]),
    .ctl_idle(part_ctl_idle[2]),
    .ctl_bist_start(part_ctl_bist_start[2]),
    .ctl_bist_done(part_ctl_bist_done[2]),
    .ctl_bist_fail(part_ctl_bist_fail[2]),
    .ctl_parity_error(part_ctl_parity_error[2]),
    .scan_en(part_scan_en[2]),
    .test_mode(part_test_mode[2]),
    .scan_in(part_scan_in[2]),
    .scan_out(part_scan_out[2])
  );

  icf_partition u_partition3 (
    .clk(partition_clk[3]),
    .rst_n(partition_rst_n[3]),
    .fetch_req_valid(part_fetch_req_valid[3]),
    .fetch_req_ready(part_fetch_req_ready[3]),
    .fetch_req_addr(part_fetch_req_addr[3]),
    .fetch_rsp_valid(part_fetch_rsp_valid[3]),
    .fetch_rsp_hit(part_fetch_rsp_hit[3]),
    .fetch_rsp_data(part_fetch_rsp_data[3]),
    .miss_valid(part_miss_valid[3]),
    .miss_ready(part_miss_ready[3]),
    .miss_line(part_miss_line[3]),
    .fill_valid(part_fill_valid[3]),
    .fill_line(part_fill_line[3]),
    .fill_beat(part_fill_beat[3]),
    .fill_data(part_fill_data[3]),
    .ctl_sleep(part_ctl_sleep[3]),
    .ctl_idle(part_ctl_idle[3]),
    .ctl_bist_start(part_ctl_bist_start[3]),
    .ctl_bist_done(part_ctl_bist_done[3]),
    .ctl_bist_fail(part_ctl_bist_fail[3]),
    .ctl_parity_error(part_ctl_parity_error[3]),
    .scan_en(part_scan_en[3]),
    .test_mode(part_test_mode[3]),
    .scan_in(part_scan_in[3]),
    .scan_out(part_scan_out[3])
  );

  icf_partition u_partition4 (
    .clk(partition_clk[4]),
    .rst_n(partition_rst_n[4]),
    .fetch_req_valid(part_fetch_req_valid[4]),
    .fetch_req_ready(part_fetch_req_ready[4]),
    .fetch_req_addr(part_fetch_req_addr[4]),
    .fetch_rsp_valid(part_fetch_rsp_valid[4]),
    .fetch_rsp_hit(part_fetch_rsp_hit[4]),
    .fetch_rsp_data(part_fetch_rsp_data[4]),
    .miss_valid(part_miss_valid[4]),
    .miss_ready(part_miss_ready[4]),
    .miss_line(part_miss_line[4]),
    .fill_valid(part_fill_valid[4]),
    .fill_line(part_fill_line[4]),
    .fill_beat(part_fill_beat[4]),
    .fill_data(part_fill_data[4]),
    .ctl_sleep(part_ctl_sleep[4]),
    .ctl_idle(part_ctl_idle[4]),
    .ctl_bist_start(part_ctl_bist_start[4]),
    .ctl_bist_done(part_ctl_bist_done[4]),
    .ctl_bist_fail(part_ctl_bist_fail[4]),
    .ctl_parity_error(part_ctl_parity_error[4]),
    .scan_en(part_scan_en[4]),
    .test_mode(part_test_mode[4]),
    .scan_in(part_scan_in[4]),
    .scan_out(part_scan_out[4])
  );

  icf_partition u_partition5 (
    .clk(partition_clk[5]),
    .rst_n(partition_rst_n[5]),
    .fetch_req_valid(part_fetch_req_valid[5]),
    .fetch_req_ready(part_fetch_req_ready[5]),
    .fetch_req_addr(part_fetch_req_addr[5]),
    .fetch_rsp_valid(part_fetch_rsp_valid[5]),
    .fetch_rsp_hit(part_fetch_rsp_hit[5]),
    .fetch_rsp_data(part_fetch_rsp_data[5]),
    .miss_valid(part_miss_valid[5]),
    .miss_ready(part_miss_ready[5]),
    .miss_line(part_miss_line[5]),
    .fill_valid(part_fill_valid[5]),
    .fill_line(part_fill_line[5]),
    .fill_beat(part_fill_beat[5]),
    .fill_data(part_fill_data[5]),
    .ctl_sleep(part_ctl_sleep[5]),
    .ctl_idle(part_ctl_idle[5]),
    .ctl_bist_start(part_ctl_bist_start[5]),
    .ctl_bist_done(part_ctl_bist_done[5]),
    .ctl_bist_fail(part_ctl_bist_fail[5]),
    .ctl_parity_error(part_ctl_parity_error[5]),
    .scan_en(part_scan_en[5]),
    .test_mode(part_test_mode[5]),
    .scan_in(part_scan_in[5]),
    .scan_out(part_scan_out[5])
  );

  icf_partition u_partition6 (
    .clk(partition_clk[6]),
    .rst_n(partition_rst_n[6]),
    .fetch_req_valid(part_fetch_req_valid[6]),
    .fetch_req_ready(part_fetch_req_ready[6]),
    .fetch_req_addr(part_fetch_req_addr[6]),
    .fetch_rsp_valid(part_fetch_rsp_valid[6]),
    .fetch_rsp_hit(part_fetch_rsp_hit[6]),
    .fetch_rsp_data(part_fetch_rsp_data[6]),
    .miss_valid(part_miss_valid[6]),
    .miss_ready(part_miss_ready[6]),
    .miss_line(part_miss_line[6]),
    .fill_valid(part_fill_valid[6]),
    .fill_line(part_fill_line[6]),
    .fill_beat(part_fill_beat[6]),
    .fill_data(part_fill_data[6]),
    .ctl_sleep(part_ctl_sleep[6]),
    .ctl_idle(part_ctl_idle[6]),
    .ctl_bist_start(part_ctl_bist_start[6]),
    .ctl_bist_done(part_ctl_bist_done[6]),
    .ctl_bist_fail(part_ctl_bist_fail[6]),
    .ctl_parity_error(part_ctl_parity_error[6]),
    .scan_en(part_scan_en[6]),
    .test_mode(part_test_mode[6]),
    .scan_in(part_scan_in[6]),
    .scan_out(part_scan_out[6])
  );

  icf_partition u_partition7 (
    .clk(partition_clk[7]),
    .rst_n(partition_rst_n[7]),
    .fetch_req_valid(part_fetch_req_valid[7]),
    .fetch_req_ready(part_fetch_req_ready[7]),
    .fetch_req_addr(part_fetch_req_addr[7]),
    .fetch_rsp_valid(part_fetch_rsp_valid[7]),
    .fetch_rsp_hit(part_fetch_rsp_hit[7]),
    .fetch_rsp_data(part_fetch_rsp_data[7]),
    .miss_valid(part_miss_valid[7]),
    .miss_ready(part_miss_ready[7]),
    .miss_line(part_miss_line[7]),
    .fill_valid(part_fill_valid[7]),
    .fill_line(part_fill_line[7]),
    .fill_beat(part_fill_beat[7]),
    .fill_data(part_fill_data[7]),
    .ctl_sleep(part_ctl_sleep[7]),
    .ctl_idle(part_ctl_idle[7]),
    .ctl_bist_start(part_ctl_bist_start[7]),
    .ctl_bist_done(part_ctl_bist_done[7]),
    .ctl_bist_fail(part_ctl_bist_fail[7]),
    .ctl_parity_error(part_ctl_parity_error[7]),
    .scan_en(part_scan_en[7]),
    .test_mode(part_test_mode[7]),
    .scan_in(part_scan_in[7]),
    .scan_out(part_scan_out[7])
  );

  // clamps, input gating and clock gate of each partition
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_boundary
    icf_partition_boundary u_boundary (
      .clk(clk),
      .rst_n(rst_n_sync),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .rail_open(partition_open),
      .rail_open_lead(partition_open_lead),
      .rail_reset(partition_reset),
      .rail_run(partition_clock_run),
      .rail_sleep(partition_sleep),
      .partition_clk(partition_clk[p]),
      .partition_rst_n(partition_rst_n[p]),
      .band_rst_n(band_rst_n[p]),
      .fetch_req_valid(fetch_req_valid[p]),
      .fetch_req_addr(fetch_req_addr[p]),
      .miss_ready(miss_free[p]),
      .fill_valid(broadcast_valid[p]),
      .fill_line(broadcast_line),
      .fill_beat(broadcast_beat),
      .fill_data(broadcast_data),
      .ctl_bist_start(ctl_bist_start[p]),
      .scan_in(scan_in[CHAINS*p +: CHAINS]),
      .part_fetch_req_valid(part_fetch_req_valid[p]),
      .part_fetch_req_addr(part_fetch_req_addr[p]),
      .part_miss_ready(part_miss_ready[p]),
      .part_fill_valid(part_fill_valid[p]),
      .part_fill_line(part_fill_line[p]),
      .part_fill_beat(part_fill_beat[p]),
      .part_fill_data(part_fill_data[p]),
      .part_ctl_sleep(part_ctl_sleep[p]),
      .part_ctl_bist_start(part_ctl_bist_start[p]),
      .part_scan_en(part_scan_en[p]),
      .part_test_mode(part_test_mode[p]),
      .part_scan_in(part_scan_in[p]),
      .part_fetch_req_ready(part_fetch_req_ready[p]),
      .part_fetch_rsp_valid(part_fetch_rsp_valid[p]),
      .part_fetch_rsp_hit(part_fetch_rsp_hit[p]),
      .part_fetch_rsp_data(part_fetch_rsp_data[p]),
      .part_miss_valid(part_miss_valid[p]),
      .part_miss_line(part_miss_line[p]),
      .part_ctl_idle(part_ctl_idle[p]),
      .part_ctl_bist_done(part_ctl_bist_done[p]),
      .part_ctl_bist_fail(part_ctl_bist_fail[p]),
      .part_ctl_parity_error(part_ctl_parity_error[p]),
      .part_scan_out(part_scan_out[p]),
      .fetch_req_ready(fetch_req_ready[p]),
      .fetch_rsp_valid(fetch_rsp_valid[p]),
      .fetch_rsp_hit(fetch_rsp_hit[p]),
      .fetch_rsp_data(fetch_rsp_data[p]),
      .miss_valid(miss_valid[p]),
      .miss_line(miss_line[p]),
      .ctl_idle(ctl_idle[p]),
      .scan_out(scan_out[CHAINS*p +: CHAINS]),
      .band_bist_done(band_bist_done[p]),
      .band_bist_fail(band_bist_fail[p]),
      .band_parity_event(band_parity_event[p]),
      .band_miss_event(band_miss_event[p])
    );
  end

  // the top's own chains are stitched at scan insertion
  assign scan_out[SCAN_PORTS-1:PARTITIONS*CHAINS] = '0;
  assign scan_unused = ^scan_in[SCAN_PORTS-1:PARTITIONS*CHAINS];

  // miss buffers and arbiter
  icf_miss_arbiter u_miss_arbiter (
    .clk(clk),
    .rst_n(arbiter_rst_n),
    .band_rst_n(band_rst_n),
    .scan_en(scan_en),
    .miss_valid(miss_valid),
    .miss_line(miss_line),
    .miss_ready(part_miss_ready),
    .buffer_free(miss_free),
    .grant_valid(grant_valid),
    .grant_line(grant_line),
    .grant_set(grant_set),
    .grant_taken(grant_taken),
    .claimed(claimed),
    .claim_first(claim_first)
  );

  // pending-subscriber table
  icf_pending_table u_pending_table (
    .clk(clk),
    .rst_n(table_rst_n),
    .scan_en(scan_en),
    .grant_valid(grant_valid),
    .grant_line(grant_line),
    .grant_set(grant_set),
    .grant_taken(grant_taken),
    .claimed(claimed),
    .claim_first(claim_first),
    .allocate_valid(allocate_valid),
    .allocate_entry(allocate_entry),
    .request_entry(request_entry),
    .request_line(request_line),
    .fill_valid(lookup_valid),
    .fill_entry(lookup_entry),
    .fill_beat(lookup_beat),
    .fill_line(lookup_line),
    .fill_subscribers(lookup_subscribers),
    .empty(table_empty)
  );

  // l2 port
  icf_l2_port u_l2_port (
    .clk(clk),
    .rst_n(request_rst_n),
    .sync_rst_n(rst_n_sync),
    .pin_rst_n(rst_n),
    .scan_en(scan_en),
    .l2_req_valid(l2_req_valid),
    .l2_req_data(l2_req_data),
    .l2_req_credit(l2_req_credit),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_id(l2_fill_id),
    .l2_fill_beat(l2_fill_beat),
    .l2_fill_data(l2_fill_data),
    .grant_valid(grant_valid),
    .allocate_valid(allocate_valid),
    .allocate_entry(allocate_entry),
    .allocate_line(grant_line),
    .request_entry(request_entry),
    .request_line(request_line),
    .relay_valid(relay_valid),
    .relay_entry(relay_entry),
    .relay_beat(relay_beat),
    .relay_data(relay_data)
  );

  // fill relay to the centre, lookup at the centre and broadcast
  icf_fill_broadcast u_fill_broadcast (
    .clk(clk),
    .rst_n(broadcast_rst_n),
    .scan_en(scan_en),
    .relay_valid(relay_valid),
    .relay_entry(relay_entry),
    .relay_beat(relay_beat),
    .relay_data(relay_data),
    .lookup_valid(lookup_valid),
    .lookup_entry(lookup_entry),
    .lookup_beat(lookup_beat),
    .lookup_line(lookup_line),
    .lookup_subscribers(lookup_subscribers),
    .broadcast_valid(broadcast_valid),
    .broadcast_line(broadcast_line),
    .broadcast_beat(broadcast_beat),
    .broadcast_data(broadcast_data)
  );

  // texture return bus
  icf_texture_pipe u_texture_pipe (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(tex_in_valid),
    .in_data(tex_in_data),
    .out_valid(tex_out_valid),
    .out_data(tex_out_data)
  );

  // register ring
  icf_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n_sync),
    .scan_en(scan_en),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_acknowledge(access_acknowledge),
    .read_error(read_error),
    .read_data(read_data)
  );

  icf_ring_registers u_ring_registers (
    .clk(clk),
    .rst_n(registers_rst_n),
    .scan_en(scan_en),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_acknowledge(access_acknowledge),
    .read_error(read_error),
    .read_data(read_data),
    .band_parity_event(band_parity_event),
    .band_miss_event(band_miss_event),
    .band_bist_done(band_bist_done),
    .band_bist_fail(band_bist_fail),
    .bist_start(ctl_bist_start),
    .rail_on(rail_on),
    .rail_status(rail_status)
  );

  // rail sequencer
  icf_rail_sequencer u_rail_sequencer (
    .clk(clk),
    .rst_n(rst_n_sync),
    .test_mode(test_mode),
    .sleep_request(pwr_sleep_req),
    .rail_good(pwr_rail_good),
    .sleep_acknowledge(pwr_sleep_ack),
    .partitions_idle(&ctl_idle),
    .table_empty(table_empty),
    .partition_sleep(partition_sleep),
    .partition_open(partition_open),
    .partition_open_lead(partition_open_lead),
    .partition_reset(partition_reset),
    .partition_clock_run(partition_clock_run),
    .rail_on(rail_on),
    .status(rail_status)
  );
endmodule
