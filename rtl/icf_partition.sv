module icf_partition
  import icf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic fetch_req_valid,
  output logic fetch_req_ready,
  input  logic [47:0] fetch_req_addr,
  output logic fetch_rsp_valid,
  output logic fetch_rsp_hit,
  output logic [511:0] fetch_rsp_data,
  output logic miss_valid,
  input  logic miss_ready,
  output logic [40:0] miss_line,
  input  logic fill_valid,
  input  logic [40:0] fill_line,
  input  logic [1:0] fill_beat,
  input  logic [255:0] fill_data,
  input  logic ctl_sleep,
  output logic ctl_idle,
  input  logic ctl_bist_start,
  output logic ctl_bist_done,
  output logic ctl_bist_fail,
  output logic ctl_parity_error,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan chains are stitched in layout
  input  logic test_mode,
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  logic ready_next;
  logic accept_next;
  logic reserve_allowed;
  logic request_valid;
  logic [LINE_W-1:0] request_line;
  logic request_half;
  logic [BANKS-1:0] tag_read_enable;
  logic [TAG_ADDR_W-1:0] tag_read_address;
  logic [TAG_MACROS-1:0][TAG_WORD_W-1:0] tag_read_data;
  logic [BANKS-1:0] data_read_enable;
  logic [DATA_ADDR_W-1:0] data_read_address;
  logic [ROWS-1:0][ROW_PAIRS-1:0][DATA_WORD_W-1:0] pair_data;
  logic compare_valid;
  logic [LINE_W-1:0] compare_line;
  logic select_valid;
  logic [LINE_W-1:0] select_line;
  logic select_hit;
  logic [WAYS-1:0] select_hit_way;
  logic [PAIRS-1:0] select_way_bank_next;
  logic select_retry;
  logic [WAYS-1:0] reserved_way;
  logic [SLOTS-1:0][LINE_W-1:0] slot_line;
  logic [SLOTS-1:0][WAYS-1:0] slot_way;
  logic [SLOTS-1:0] slot_sent;
  logic [SLOTS-1:0] slot_free;
  logic slots_empty;
  logic [WAYS-1:0] data_write_way;
  logic [PAIRS-1:0] data_write_enable;
  logic [DATA_ADDR_W-1:0] data_write_address;
  logic data_gather;
  logic [DATA_WORD_W-1:0] data_write_beat;
  logic [WAYS-1:0] tag_write_way;
  logic [TAG_MACROS-1:0] tag_write_enable;
  logic [TAG_ADDR_W-1:0] tag_write_address;
  logic [TAG_WORD_W-1:0] tag_write_word;
  logic lookups_empty;
  logic drained;
  logic test_enable;
  logic test_data_access;
  logic test_tag_access;
  logic test_write;
  logic [DATA_ADDR_W-1:0] test_address;
  logic test_bit;
  logic [PAIRS-1:0] test_select;
  logic test_capture;
  logic test_check;
  logic test_expect;
  logic response_mismatch;
  logic test_data_one;
  logic test_data_zero;

  assign scan_out = '0;

  // no fetch is accepted while the partition drains for sleep
  assign accept_next = ready_next & ~ctl_sleep;

  icf_fetch_port u_fetch_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_ready(fetch_req_ready),
    .fetch_req_addr(fetch_req_addr),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_hit(fetch_rsp_hit),
    .fetch_rsp_data(fetch_rsp_data),
    .ready_next(accept_next),
    .request_valid(request_valid),
    .request_line(request_line),
    .request_half(request_half),
    .response_valid(select_valid),
    .response_hit(select_hit),
    .response_pair_data(pair_data),
    .test_capture(test_capture),
    .test_check(test_check),
    .test_expect(test_expect),
    .test_mismatch(response_mismatch)
  );

  icf_tag_lookup u_tag_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_line(request_line),
    .request_half(request_half),
    .tag_read_enable(tag_read_enable),
    .tag_read_address(tag_read_address),
    .tag_read_data(tag_read_data),
    .tag_write_way(tag_write_way),
    .data_write_way(data_write_way),
    .reserved_way(reserved_way),
    .test_select(test_select),
    .data_read_enable(data_read_enable),
    .data_read_address(data_read_address),
    .compare_valid(compare_valid),
    .compare_line(compare_line),
    .select_valid(select_valid),
    .select_line(select_line),
    .select_hit(select_hit),
    .select_hit_way(select_hit_way),
    .select_way_bank_next(select_way_bank_next),
    .select_retry(select_retry),
    .parity_error(ctl_parity_error)
  );

  icf_fill_slots u_fill_slots (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ctl_sleep(ctl_sleep),
    .reserve_allowed(reserve_allowed),
    .run_next(ready_next),
    .lookups_empty(lookups_empty),
    .request_line(request_line),
    .compare_line(compare_line),
    .select_valid(select_valid),
    .select_line(select_line),
    .select_hit(select_hit),
    .select_hit_way(select_hit_way),
    .select_retry(select_retry),
    .slot_free(slot_free),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_line(miss_line),
    .reserved_way(reserved_way),
    .slot_line(slot_line),
    .slot_way(slot_way),
    .slot_sent(slot_sent),
    .slots_empty(slots_empty),
    .ctl_idle(ctl_idle)
  );

  icf_fill_writer u_fill_writer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .test_data_one(test_data_one),
    .test_data_zero(test_data_zero),
    .slot_line(slot_line),
    .slot_way(slot_way),
    .slot_sent(slot_sent),
    .data_write_way(data_write_way),
    .data_write_enable(data_write_enable),
    .data_write_address(data_write_address),
    .data_gather(data_gather),
    .data_write_beat(data_write_beat),
    .tag_write_way(tag_write_way),
    .tag_write_enable(tag_write_enable),
    .tag_write_address(tag_write_address),
    .tag_write_word(tag_write_word),
    .slot_free(slot_free)
  );

  // memory test waits for an empty pipeline and no busy slot
  assign lookups_empty = ~request_valid & ~compare_valid & ~select_valid;
  assign drained = lookups_empty & slots_empty;

  icf_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_bist_start(ctl_bist_start),
    .drained(drained),
    .response_mismatch(response_mismatch),
    .tag_read_data(tag_read_data),
    .test_enable(test_enable),
    .test_data_access(test_data_access),
    .test_tag_access(test_tag_access),
    .test_write(test_write),
    .test_address(test_address),
    .test_bit(test_bit),
    .test_select(test_select),
    .test_capture(test_capture),
    .test_check(test_check),
    .test_expect(test_expect),
    .test_data_one(test_data_one),
    .test_data_zero(test_data_zero),
    .run_next(ready_next),
    .reserve_allowed(reserve_allowed),
    .ctl_bist_done(ctl_bist_done),
    .ctl_bist_fail(ctl_bist_fail)
  );

  // data macros in facing pairs, low row for bytes 0 to 31 of the half line and high row for 32 to 63
  // pair k holds ways 2k and 2k+1, or with two banks way k's two banks
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar pair = 0; pair < ROW_PAIRS; pair++) begin : g_pair
      icf_way_pair #(
        .GATHER(row == 0)
      ) u_way_pair (
        .clk(clk),
        .scan_en(scan_en),
        .gather(data_gather),
        .read_enable({data_read_enable[(2 * pair + 1) % BANKS], data_read_enable[(2 * pair) % BANKS]}),
        .read_address(data_read_address),
        .write_enable(data_write_enable[2 * pair +: 2]),
        .write_address(data_write_address),
        .write_data(data_write_beat),
        .select_next(select_way_bank_next[2 * pair +: 2]),
        .test_enable(test_enable),
        .test_access(test_data_access),
        .test_write(test_write),
        .test_address(test_address),
        .pair_data(pair_data[row][pair])
      );
    end
  end

  // tag macros, one per way and bank
  for (genvar macro = 0; macro < TAG_MACROS; macro++) begin : g_tag
    icf_tag_ram u_tag_ram (
      .clk(clk),
      .read_enable(tag_read_enable[macro % BANKS]),
      .read_address(tag_read_address),
      .write_enable(tag_write_enable[macro]),
      .write_address(tag_write_address),
      .write_data(tag_write_word),
      .test_enable(test_enable),
      .test_access(test_tag_access),
      .test_write(test_write),
      .test_address(test_address[TAG_ADDR_W-1:0]),
      .test_bit(test_bit),
      .read_data(tag_read_data[macro])
    );
  end

endmodule
