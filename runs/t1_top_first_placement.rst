Top run t1: first placement
===========================

Commit affcd6c, on the RTL of commit 340a660 and the partition views of run p1. Synthesis gave
18,646 cells of the top's own (3,403 registers, 7,556 two-input gates for the clamps and input
gates). Placement gave 33,319 cells on a 1,280.2 x 362.9 um die with 8.1 um always-on strips, a
40.5 um spine and channels of 10.04 to 10.06 um. Global routing ended with no overflow.

Placed worst slack was -1,609 ps with 7,801 failing endpoints, 7,444 of them behind two registers
that each drive the whole die in one cycle::

  u_rail_sequencer.open_q -> clamp -> ctl_idle -> sequencer        -1609
  u_rail_sequencer.open_q -> clamp -> fetch7_rsp_data               -966
  u_rail_sequencer.partition_rst_n -> partition rst_n               -239
  u_l2_port.fill_entry -> subscriber lookup -> broadcast register   -209 (-290 into the table)
  u_miss_arbiter stored_line -> grant_set                           -195
  broadcast_valid[7] -> u_partition7/fill_valid                      -64

The data paths that placement can repair met: fetch through the clamps +67 to +86 ps, fetch inputs
+170 ps, L2 ports +105 and +227 ps, the texture middle span +85 ps.

Fixes that followed, in the RTL: a registered copy of each partition's clamp enable and reset in its
own spine band, one more register on the fill path at the spine centre (fill latency 6 of the 7
allowed), and the merge compare of the miss arbiter split over two cycles.
