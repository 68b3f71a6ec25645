Top run t4: miss queues with a registered grant
===============================================

Commit 7f84a89, the flow of run t3 on the RTL with a credit queue of four misses per partition at the
centre and the partition views written from the partition's global route of run p7. Placement at the
slow corner with ideal clocks ended at -106.7 ps::

  139  -106.7  view  u_fill_broadcast.broadcast_data -> u_partitionN/fill_data
   27   -97.9  top   u_miss_arbiter.taken_q -> gen_compare.same_q
   41   -97.4  top   u_miss_arbiter.taken_q -> u_miss_arbiter.grant_line
   32   -66.8  top   u_miss_arbiter.grant_line -> u_pending_table.state
    2   -38.9  top   u_l2_port.credit -> u_l2_port.credit_count

The commit before it granted a queue head in its arrival cycle, with the merge compares in front of
the round-robin pick. That placed at -510 ps (a CI run of commit 1066676: queue read pointer into the
compares -401 ps, compares into the grant -313 ps) and gave 4.86 cycles per line at a kernel launch.
Registering the compares, the grant and the table's verdict brought placement to -106.7 ps and the
kernel launch to 5.09 cycles per line. Run t3, with a one-entry buffer per partition, placed at
-38.2 ps and gave 6.06 cycles per line.

The worst path now ends in the partition's view: the fill inputs of the views from run p7 need about
170 ps of setup. The arbiter's verdict register still reaches the compares and the grant in one
cycle at about -98 ps. Both stay open.
