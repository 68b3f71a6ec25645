Top runs t11 to t14: the arbiter's decoded selects, partition views with wires, the table's box
================================================================================================

Each run is the top's flow from a copy of the working tree with eight threads, on the partition of run
p11 as the flow of each commit rebuilt it (its views, abstract and GDS). The figures are the flow's
own at the slow corner: placement with ideal clocks on placement wires, the tree and global route
stages on the global routes with the built tree, the routed figures on extracted wires.

What was found, and what changed
--------------------------------

* The arbiter's line compares (commit a7b3bf9). Run t10 placed at -38.8 ps, every failing endpoint a
  registered compare of two queue heads. The head that a taken verdict leaves was two multiplexers
  from registers: the shift select chose between the incoming line and entry 1, and a copy of the
  verdict set chose between that and the kept head. Each select register drove about ten line bits and
  an inverter, and each multiplexed bit fed the seven compares of its queue. The head for a taken
  verdict is now one AND-OR gate from registers: its one-hot select among the incoming line, entry 1
  and entry 0 is decoded a cycle ahead (an assertion checks the decoded selects against the queue
  state they stand for), and every select has eight copies, one for each five line bits. 160 more
  registers, 40 more cells after synthesis (28,323). The bench's cycle figures are unchanged (5.09
  cycles per line in ``workload``), and the sign-off mutant draw at the top still catches 28 of 30 and
  17 of 20, with the same survivors, and covers 99.3% of lines and 99.2% of branches.
* Partition views without wires (commit 8ffd560). The views stage extracted the routed partition and
  wrote its SPEF, but the extraction reaches the timer only through a SPEF read back (or one handed to
  it with ``-for_timing``), so every timing view held no wire of the partition: clock to
  ``fetch_rsp_data[0]`` 298 ps at the slow corner where the extracted wires give 495 ps, clock to
  ``miss_valid`` 279 against 445 ps, and the setup constraint of ``fill_data[0]`` 181 against 263 ps.
  Every top run before t13 was placed, repaired and its tree balanced against those views; the sign-off
  command, which reads the layouts flat, was not misled. The views now read their SPEF back before they
  are written. The flow metric on a routed database also stood on no extracted wire (and on global
  route estimates): on the routed partition it read -99.3 ps of setup in the CI rehearsal of commit
  e28f144, and on the routed wires with hold at the slow corner +22.7 and -39.9 ps. It now hands the
  extraction to the timer, judges hold at the fast corner from the tree on, and reads +1.9 ps of
  setup and +8.5 ps of hold on the routed partition, against the sign-off command's +2.6 and +7.5 ps
  (run p11). The top ECO stage's timing between its steps takes the extraction handed to the timer too.
* The pending table's box (this record's last change). Runs t10 and t13 kept 29 and 36 router markers,
  all but three of them within 10 um of 617, 185 um: the east edge of the pending table's box, 1 um
  from the centre box. After the repairs that corner held 123 um2 of cells in 180 um2 and about 17
  signal pins per um2 (the table's flops and compares, 118 threshold remaps, 45 slew buffers). Run t8,
  which routed clean, had the same box. The table's box is now sized for 40% of its area in cells
  (``TOP_TABLE_DENSITY``) where the arbiter's stays at 50%, 54.9 um wide in place of 43.9 um.

Worst placed path, before and after
-----------------------------------

Run t10 (commit 7e769ab), -38.8 ps::

  u_miss_arbiter.gen_queue[5].stay_incoming_q[1]/QN  SDFHx1_L  fanout 12   98.4
  _31674_ INVx2   fanout 10                                                 145.7
  _31922_ AO32x2  fanout 11  (the kept head's line bit)                     222.1
  _31923_ INVx1   fanout 7                                                  289.6
  _36178_ OA222x2 fanout 6   (the taken head's line bit)                    391.1
  INVx1, XNOR2x2, OR4x1, OR5x1, OR5x1, OAI21x1                              643.1
  u_miss_arbiter.gen_row[1].gen_column[5].gen_compare.same_q/D  required 604.3, slack -38.8

Run t11 (commit a7b3bf9), -0.2 ps, one endpoint::

  u_miss_arbiter.gen_queue[6].incoming_line[29]/QN  SDFHx1_L  fanout 4     97.2
  _33685_ INVx1   fanout 6                                                  181.8
  _33872_ AO32x1  fanout 10  (the kept head's line bit)                     268.1
  _33873_ INVx1   fanout 6                                                  336.1
  AO32x1, AO221x1, OR5x1, OR5x1, INVx1, AO32x1                              607.4
  u_miss_arbiter.gen_row[5].gen_column[6].gen_compare.same_q/D  required 607.2, slack -0.2

Figures
-------

=====  ==========================================  ==========  ==========  =====================  ==============================
Run    Change over the run before                  Placed      Tree        Global route           Routed (ECO stage)
=====  ==========================================  ==========  ==========  =====================  ==============================
t10    (previous record, commit 7e769ab)           -38.8       -253.7      -227.1, TNS -238 ns    -182.3, 29 router markers
t11    the arbiter's decoded selects (a7b3bf9)     -0.2        not run     not run                not run
t12    t11 through the flow                        -0.2        -200.3      -236.9, TNS -251 ns    stopped in detailed route
t13    partition views with wires (8ffd560)        -15.3       -250.5      -219.2, TNS -391 ns    -257.5, hold -8.7 (fast),
                                                                                                  36 router markers
t14    the table's box at 40% (8c8caff)            -32.9       -335.1      -216.1, TNS -316 ns    -230.6, hold +2.2 (fast),
                                                                                                  0 router markers
=====  ==========================================  ==========  ==========  =====================  ==============================

Run t12 was stopped in detailed routing once the views were found to hold no wires, since every
figure after its placement stood on them. With the wires in the views, the partitions' outputs reach
the top about 170 ps later than the old views said, and the top's tree balances against their real
latency: run t13 placed at -15.3 ps (the arbiter's compares again, 12 endpoints), and its global route
misses at twice the total (-391 ns).

Run t13's detailed route stopped at 39 violations after three calls (104, 39, 39). Its ECO stage then
undid all three rounds of timing repair, each of which brought router violations, so it ends where the
route did: setup -257.5 ps at the slow corner, hold -8.7 ps at the fast one, 61 pins over the slew or
capacitance limit, 36 router markers.

Run t14 (the flow of commit 8c8caff; its copy of flow/top.vars lacks one comment line of that commit)
placed at -32.9 ps, the arbiter's compares again (20 endpoints): the wider table box moved the
arbiter's box 11 um west. Its global route left 1,473 tracks of overflow before the repairs' reroute
(run t13: 3,270 for run t12). Its detailed route ended at 0 violations in its first call, the ECO
stage's repair kept its second round, and the layout ends with 0 router markers: setup -230.6 ps at
the slow corner and -45.0 ps at the fast one, hold +35.2 and +2.2 ps, one pin 9% over the slew limit
(``bus_repeater32230/A``), no wiring fault. The layout measurement counts 62,070 cells, 15.5% of them
SLVT.

CI
--

A fresh clone with an empty HOME (``make ci``) passed at commit e28f144 in 27.7 minutes, the first with
the partition routed: the top's placement read -17.2 ps in the flow metric and the routed partition
-99.3 ps, on the metric's old parasitics. At 8ffd560 (29.5 minutes) the metric read +1.9 and +8.5 ps on
the routed partition and -53.4 ps on the top's placement, where the top's own placement report read
-15.3 ps: the metric estimated the top's placed wires on the kit's M2 and M3 figures (a band's reset
copy to its miss event register through a 318 ps repeater), the placement report on M4 and M5. The
metric and the flat timing now take the level's own layers (commits c41673f and e836213). At 4f09eaf
(35.4 minutes, with a whole sign-off run beside it) the top's placement read -32.9 ps in the metric, as
run t14 did.
