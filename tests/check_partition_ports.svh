// every output of partition N unknown, as while its rail is off
`define CHECK_FORCE_OFF(N) \
  force dut.u_partition``N``.fetch_req_ready = 'x; \
  force dut.u_partition``N``.fetch_rsp_valid = 'x; \
  force dut.u_partition``N``.fetch_rsp_hit = 'x; \
  force dut.u_partition``N``.fetch_rsp_data = 'x; \
  force dut.u_partition``N``.miss_valid = 'x; \
  force dut.u_partition``N``.miss_line = 'x; \
  force dut.u_partition``N``.ctl_idle = 'x; \
  force dut.u_partition``N``.ctl_bist_done = 'x; \
  force dut.u_partition``N``.ctl_bist_fail = 'x; \
  force dut.u_partition``N``.ctl_parity_error = 'x; \
  force dut.u_partition``N``.scan_out = 'x;

`define CHECK_RELEASE_OFF(N) \
  release dut.u_partition``N``.fetch_req_ready; \
  release dut.u_partition``N``.fetch_rsp_valid; \
  release dut.u_partition``N``.fetch_rsp_hit; \
  release dut.u_partition``N``.fetch_rsp_data; \
  release dut.u_partition``N``.miss_valid; \
  release dut.u_partition``N``.miss_line; \
  release dut.u_partition``N``.ctl_idle; \
  release dut.u_partition``N``.ctl_bist_done; \
  release dut.u_partition``N``.ctl_bist_fail; \
  release dut.u_partition``N``.ctl_parity_error; \
  release dut.u_partition``N``.scan_out;

// inputs of partition N as the top drives them, all bits
`define CHECK_PARTITION_INPUTS(N) \
  {dut.u_partition``N``.fetch_req_valid, dut.u_partition``N``.fetch_req_addr, dut.u_partition``N``.miss_ready, dut.u_partition``N``.fill_valid, dut.u_partition``N``.fill_line, dut.u_partition``N``.fill_beat, dut.u_partition``N``.fill_data, dut.u_partition``N``.ctl_sleep, dut.u_partition``N``.ctl_bist_start, dut.u_partition``N``.scan_en, dut.u_partition``N``.test_mode, dut.u_partition``N``.scan_in}
