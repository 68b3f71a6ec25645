Top runs t7a to t7k: scan restitch, bus chains, logic boxes, port balance and the grid
=====================================================================================

Each run is the top's flow from a copy of the working tree on the partition of run p11 (its views, its
abstract and its GDS), with eight threads, from a clean build folder or from the stage its change
touched. The flow of commit 9bca9ad is run t7e's, which routes with no violation; runs t7f to t7k tried
changes on top of it and the zoned grid, which are not kept. The figures are the flow's own, at the
slow corner: placement with ideal clocks on placement wires, the clock tree stage and the global route
stage on the global routes with the built tree.

What changed, and why
---------------------

* Scan restitch. The chains were stitched on a placement without timing; the timed placement then
  moved flops far from their chain neighbours. At one placement a texture register's next flop in its
  chain stood 116 um away and put 26 fF on its output (248 ps from clock to output), and the repairs
  spent their effort on scan hops of up to 55 fF from the spine to a strip (``incoming_line`` to
  ``band_miss_event``'s scan input, -120.7 ps). The chains are now taken apart and stitched again by
  location after the timed placement, before any repair (flow/top_scan.tcl).
* Long buses. Left to the repairs, the texture spans ran through chains of up to 17 x6 buffers, five of
  them beside another with no wire between (714 ps with ideal clocks for a 700 um span). Each net of
  the texture bus (from the input ports' buffers, between the stages, to the output ports' buffers),
  the fill broadcast, the reset and rail inputs and ``pwr_sleep_ack`` is now rebuilt after placement as
  an even chain of x12 repeaters at most 110 um apart along the spine, with a tap buffer at each group
  of loads, and kept as it is by the later repairs (flow/top_buses.tcl).
* Nets across a partition. The repairs plan repeaters over a partition, where none can stand, and the
  legalizer moves them to its edge: one path from the reset synchronizer to a strip ran through 13 x6
  buffers at one place after a 62 fF span, 1,018 ps with ideal clocks. Nets between the spine and a
  strip's registers and gates now run through the nearest channel with their own repeaters, and a
  buffer that the repairs leave beside another that it alone drives is taken out (317 in one trial,
  -400.6 to -248.8 ps).
* Logic boxes. Synthesis names only registers, so the regions held the arbiter's pick registers and
  none of its gates; placement spread the queues and compares some 300 um along the spine. The miss
  arbiter, the pending table and the fill lookup now each stand in one box with the fan-in gates of
  their registers, sized for half their area in cells (the arbiter 9,895 cells in 144 um), and the
  ring's clk-domain registers stand by the centre, where the events of all eight partitions reach them.
* Port balance. After the tree, a port register of clk that comes more than 12 ps before the mean
  arrival at the slow corner gets delay cells on its own clock pin until it is within 12 ps (run t7e:
  548 registers, most of them the texture's first stage, about 58 ps early). It brought the fill port's
  input registers a few ps past the mean, and hold repair then put four delay cells on each fill input
  (-222.8 ps at sign-off, below). Runs t7f to t7k aimed at 25 ps and put the delay in front of a clock
  gate whose registers are all port registers; they also had the zoned grid, and came out worse.
* Grid (runs t7h to t7k, not kept). The drop analysis draws a hardened partition's current at the middle of each of its supply pin
  shapes, the full-height M5 straps, so a row's whole current entered the top's grid along one line
  through the stacks nearest it (run t6: 36.2 mV, 5.17%, on VDD_SW). Setting one element's resistance to
  zero in the same solve gave 11.5 mV for M5, 15.9 for M9, 26.1 for M8 and 32.3 for the stacks. M8 now
  stands in zones: narrow VDD_SW and VSS straps on each row's pin-middle line, straps of VDD_SW and VSS
  alone over the rest of the partitions (VDD is not needed there), and all three nets in the strips
  and the spine; each bump feeds its net along the whole strap segment under its pad. The top's copy of
  the partition's abstract gave each supply strap as abutting pieces of 7.5 um (run t7k), so that the
  analysis draws the partition's current along its straps, where the top's stacks take it. On run t6's
  flow the zoned grid routed with no violation and passed the grid group, and the drop analysis on a
  routed layout gave 2.19% on VDD_SW and 2.27% on VSS with whole pins, and 0.69% and 1.17% with the
  pieces (analyses outside the flow, not sign-off runs of a flow's layout). With the new placement flow
  (run t7k) the detailed route did not converge (below), so the grid of run t6 stays.

Figures
-------

=====  ==============================================  ==========  ==========  =====================  ========
Run    Change over the run before                      Placed      Tree        Global route           Cells
=====  ==============================================  ==========  ==========  =====================  ========
t6     (the last routed run, previous record)          -188.0      n/a         -284.9, overflow 0     64,322
t7a    restitch, texture rebuilt                        -324.3      n/a         not run                n/a
t7b    ring registers boxed, strip registers,           -400.6      n/a         not run                n/a
       broadcast rebuilt
t7c    arbiter box with its gates                       -141.2      n/a         not run                n/a
t7d    clumps, nets across partitions, table box        -229.7      n/a         not run                n/a
t7e    crossings only for strip cells, centre box       -85.9       -257.6      -255.6, 186            68,060
t7f    port aim 25 ps, gate balance, all buses on       -71.1       -533.3      -542.9, 8,551          69,377
       M4-M7
t7g    only the texture's middle span on M4-M7          -71.1       -372.8      -311.9, 10,587         67,912
t7h    no layer range, new grid                         -71.9       -277.8      -324.2, 8,374          69,891
t7i    table box without the l2 port's registers        -154.1      -395.0      -352.2, 4,747          n/a
=====  ==============================================  ==========  ==========  =====================  ========

The overflow is the figure that the router gives after the repairs' incremental route, before its
further passes. Runs t7f to t7i differ from run t7e also in the grid, which entered the working tree
while they ran; the grid moves placement and the tree, and the routed timing swung by 100 ps between
runs that differed in small ways (t7h against t7i).

Run t7e was routed (0 router violations after the first call) and taken through its ECO stage: setup
-222.3 ps and TNS -379.3 ns at the slow corner, hold +15.3 ps (slow) and +10.2 ps (fast). Its sign-off
groups slack, clocks and electrical (``--only``, on run p11's partition): electrical passes; setup
-222.8 ps at the slow corner in func and rail_off (``l2_fill_data[154]`` into the fill port, the four
hold delay cells above), 2,275 of 14,889 endpoints missing by 179.1 ns in all; -80.7 ps at the typical
corner on the texture's middle span; ``pwr_sleep_ack`` misses its 666 ps bound by 111.6 ps, and in shift
``pwr_sleep_req`` its bound by 43.2 ps.

Run t7k was the flow with the zoned grid, the pieced supply pins, the 25 ps aim and the gate balance
(commit 138fe52). It placed at -145.3 ps (the arbiter's compares), reached -405.0 ps after the tree and
-334.6 ps at global route, with an overflow of 3,981 after the repairs' reroute; the detailed router
stood between 280 and 330 violations (shorts and spacing on M2, M4 and M6) from its 10th to its 23rd
iteration and was stopped. The grid was taken back (commit a57e215) and the flow set to run t7e's
(commit 9bca9ad).

The sign-off of run t7e's clocks group (``--only slack,clocks,electrical``): the port skew passes at
the slow and typical corners, where run t6 failed at every corner (59.7 ps); at the fast corner 6 of
1,376 port registers stand over the bar, worst ``data_open_q[3]`` of band 4 36.9 ps after the mean
(bar 33.3 ps), the delay cells that bring it to the mean at the slow corner putting it late at the fast
one.

Whole sign-off
--------------

``signoff run signoff/silverbell_icf.toml --record`` on commit 9bca9ad, with ``-D build`` at run t7e's
build folder and ``-D partition`` at run p11's, took 1 hour 56 minutes and ends ``SIGNOFF OPEN``: 24
groups pass (run t6: ``SIGNOFF FAIL``, 23), among them drc, lvs, routing, electrical, grid, placement,
power, crossings, exceptions, constrained, sdc, gatesim, bench, coverage and mutants. Its open groups::

  OPEN  slack        47 of 54 items passed
          fail setup/func/SS: -0.22284 ns, l2_fill_data[154] to u_l2_port.fill_data[154]$_DFF_P_/D;
               2275 of 14889 endpoints miss, by 179.1 ns in all
          fail output_setup/func/SS: -0.11155 ns, u_rail_sequencer.acknowledge_port$_SDFF_PP1_/QN to
               pwr_sleep_ack
          fail setup/func/TT: -0.080722 ns, u_texture_pipe.stage1_data[404]$_DFF_P_/QN to
               u_texture_pipe.out_data[404]$_DFF_P_/D
          fail setup/shift/SS: -0.04317 ns, pwr_sleep_req to u_rail_sequencer.u_sync/first[1]$_DFF_P_/D
          (rail_off as func)
  OPEN  clocks       22 of 24 items passed
          fail port_skew/func/FF/clk: 0.036925 ns (at most 0.03333), gen_boundary[4].u_boundary
               .data_open_q[3]$_SDFF_PP0_/CLK at 0.4886, mean 0.4516; 6 of 1376 port registers over
          fail port_skew/rail_off/FF/clk: 0.03568 ns; 2 of 1344 port registers over
  OPEN  ir           1 of 3 items passed
          fail drop/VDD_SW: 5.1717 % (at most 2), 36.2 mV at u_partition0 (159.971, 293.84)
          fail drop/VSS: 4.637 % (at most 2), 32.5 mV at u_partition4 (159.971, 81.929)
  OPEN  levels       icf_partition: no run of its own had judged this GDS (run p11's whole run
                     followed)
  OPEN  goals        bench_fill_cycles_per_line 5.09 (at most 4)
  SIGNOFF OPEN silverbell_icf (not signed off): 24 passed; open: ir, slack, clocks, levels, goals

Its figures: 28,275 cells after synthesis, setup -222.8 ps and hold +13.8 ps (worst over modes and
corners), 2,052,690 um of signal wire, power 783.3 mW with the partitions' specified power. Outside the
sign-off command, on run t7e's layout: the scan shift simulation passes through all 73 chains (28,258
flops, 1,481 shift cycles, every rail register held off), the layout's netlist is proved equal to the
synthesized one, and the layout measurement gives 68,173 cells, 13.4% SLVT, channels of 10.06 um and
signal wires up to M7.

After the whole run, the bump feed points were set along the whole M9 strap segment under each pad, as
the plan states, in place of one point at each pad's centre (commit 90c6088); the grid stage's DEF
is unchanged, byte for byte. The ir group alone (``--only ir``) on run t7e's layout then gives 3.337%
on VDD_SW (23.4 mV at ``u_partition6``) and 3.298% on VSS (23.1 mV at ``u_partition4``), VDD passing.
