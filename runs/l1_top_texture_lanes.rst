Top runs l1 to l8 and m1: the texture bus on lanes over the partitions
=======================================================================

Each run is the top's flow from a copy of the working tree with eight threads (run l6 with six), on the
partition of run p11 (its views and GDS unchanged). The flow's figures are its own at the slow corner:
the tree and global route stages on the global routes with the built tree, the routed figures on
extracted wires. Sign-off figures come from ``signoff run ... --only slack,clocks,electrical`` on the
run's database; class figures group the failing ends by their worst path's start and end (bit indices
and partition numbers taken out).

Why
---

Through run t23 the texture bus ran along the spine: 513 wires a span, each through x12 repeaters
every 110 um, beside the fill broadcast and the miss path. Routed, those wires changed layer every few
um and took about 1 ps per um, and the texture's spans, the stage-2 clock gate's enable and the fill
broadcast were the worst classes at sign-off (run t23: -160.2 ps, 2,045 of 15,209 endpoints missing by
102.3 ns at the slow corner). The plan puts the texture's wires over the partitions on M6 and M7 and
its registers and repeaters in top area; the partitions route on M1 to M5 only.

What changed
------------

* Lanes (``flow/top_lanes.tcl``): each bit has one M6 height over a partition row, the valid bit and
  data bits 0 to 255 over the north row and bits 256 to 511 over the south row. Its input and output
  pins (on M6 at the east and west edges), its stage-1 register in the channel at 0.75 of the die
  width, one repeater in the channel at the middle and its stage-2 register in the channel at 0.25 all
  stand on the lane, so each span is one straight wire of about 320 um over a partition. The stage
  registers are placed before global placement and held (FIRM) while the other cells are spread. The
  stage-2 clock gate stands in the spine at its channel.
* The lanes' input ports' buffers become x12 repeaters at the edge, each register drives an x12
  repeater beside it, and each lane ends at an x6 receiver before its loads (from run l4 on).
* The stage registers are x4 scan flops from placement on (from run l3 on), and the lanes keep 8 um
  from a row's edges (3 um in runs l1 to l6).
* A placement bug: the timing repair inside placement sizes some inverters to the kit's clock inverters
  (CKINVDCx20), which the chain builder did not take for inverters, so in the first try of run l1 every
  texture register's inverter stayed in the spine and its span ran there and back (-492.9 ps placed).
* Regions of their own for the gate of the l2 request's valid register (run l2 placed it beside the
  reset synchronizer, 530 um from the register: -239.7 ps placed) and for the ring node (run l4 drew
  one of its registers 720 um east, and the ring_clk tree took 13 levels).
* Hold repaired on the routed wires alone (``TOP_HOLD_BEFORE_ROUTE`` = 0).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 8 36 22 34

   * - Run
     - Change against the one before
     - Flow, routed (slow / hold fast)
     - Sign-off, slow corner, func
   * - l1
     - lanes, 3 um margin
     - -124.1 / +0.8 ps, 0 markers; detailed route 35 s
     - setup -88.4 ps (the arbiter's compares), 475 of 15,211 endpoints, 13.5 ns; hold -7.1 ps slow
       and -2.3 ps fast on 297 and 111 texture inputs; 6 stage-2 inputs over the slew limit
       (0.3785 ns); clocks 24 of 24
   * - l2
     - a routing rule of twice the width and spacing on the 2,052 lane nets
     - -128.2 / +2.9 ps, 0 markers
     - not run
   * - l3
     - x4 stage registers
     - -112.6 / +1.0 ps, 0 markers
     - setup -72.1 ps (``l2_req_credit``; the l2 inputs' hold cells), 449 endpoints, 14.7 ns; the
       texture inputs -52.0 ps on 86 ends (setup time of 86 ps at a 277 ps slew); the enable -24.2
       ps; hold -2.0 ps fast on 2 fetch address inputs; 18 stage-2 inputs over the slew limit
       (0.4191 ns); typical and fast setup met
   * - l4
     - receivers, the l2 request gate's region
     - -201.2 / +8.4 ps (ring_clk tree of 13 levels)
     - not run
   * - l5
     - the ring node's region
     - -199.0 ps (the clk tree's mean arrival 974 ps after the tree, about 150 ps over the runs before)
     - not run
   * - l6
     - hold on the routed wires alone (same tree as l5)
     - -193.8 / +0.9 ps; failing total -399.9 ns against -454.5
     - not run
   * - l7
     - 8 um lane margin
     - -170.4 / +1.2 ps
     - not run
   * - l8
     - commit 700c87c: no routing rule, hold on the routed wires alone (as l7 otherwise)
     - -168.7 / +0.8 ps, 0 markers; placed -228.8 ps (the bands' open registers)
     - whole run stopped after the corners group: setup -190.1 ps (``open_q`` to the bands' arbiter
       registers, whose gates placement left 100 um east of band 5), 708 endpoints, 11.6 ns; -32.5 ps
       typical; 4 lane ends over the slew limit (0.3452 ns at a middle repeater's input); the groups
       before it pass (size to power, parasitics, corners)
   * - m1
     - commit ea0534b: run l3's placement (3 um margin, no new regions), x24 lane drivers, receivers,
       hold on the routed wires alone
     - -99.3 / +0.2 ps, 0 markers; placed -83.0 ps; 54,539 cells, SLVT 10.2%
     - whole run, below: setup -66.9 ps, 272 endpoints, 2.5 ns; typical and fast met; hold met

What was found
--------------

* On the lanes the texture's three spans and the fill broadcast no longer miss at sign-off (run l1).
  An input lane of 317 um on M6 took 29.7 fF and 41 ps of wire at the slow corner (4.0 kohm, 12.6 ohm
  per um, in run l3's extraction), where the spine's chains had taken about 1 ps per um.
* The routing rule of run l2 had no effect: the detailed router drew every segment of the lane nets at
  the layers' own width (each tapered in the DEF), so the rule is left out.
* The lanes nearest the spine took up to 50 fF where the others took about 30, and their far ends'
  slews went over the limit (run l3: 0.4191 ns at ``out_data[5]``); the margin of 8 um and the receivers
  answer that, not yet seen at sign-off.
* The stage-2 clock gate's enable loses the depth of the gate's own tree: the gate's clock came 216 to
  256 ps before stage 1's (runs l1 and l7), and its setup time at a 297 to 316 ps slew was 98 to 99 ps.
* Timing-driven placement moves from run to run: the arbiter's compares were -88.4 ps in run l1 and
  -28.7 ps in run l3 at sign-off, and runs l4 to l7 each had a class of their own (the ring node, a
  deeper tree, the bands' open registers).
* The estimated clock wires before routing are about 16% slower than the extracted ones (run l1: the
  mean register arrival 853 ps at global route, 718 ps routed), so the on-chip derates at the ports and
  the hold misses that they make look larger before routing; in run l3 the hold cells on
  ``l2_fill_data[5]`` left 39 ps of hold at the fast corner in sign-off and took 240 ps of its setup at
  the slow one.
* The placement estimate takes every wire at M4 and M5's values, 20 ohm and 0.19 fF per um; on a lane
  that gave 62 fF and 238 ps where the routed lane has about 30 fF and 41 ps, so the placed figure of
  the texture's output span (-82.4 ps in run l4) is no measure of the lanes.

Run m1's whole sign-off run
---------------------------

Run m1 (commit ea0534b, the layout of record) had a whole ``signoff run --record`` (runs/signoff.csv).
Excerpts of its summary:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   FAIL  electrical   10 of 19 items passed
           fail slew/func/SS: 5 pins over; worst bus_repeater26456/A 0.3555 ns (at most 0.32)
   OPEN  slack        50 of 54 items passed
           fail output_setup/func/SS: -0.021018 ns, u_rail_sequencer.acknowledge_port to pwr_sleep_ack
           fail setup/func/SS: -0.066892 ns, u_rail_sequencer.open_q to u_ring_registers.bist_start[4];
                149 of 15209 endpoints miss, by 1.926 ns in all
   PASS  corners      14 of 14 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   FAIL  clocks       22 of 24 items passed
           fail port_skew/func/SS/clk: 0.039245 ns (at most 0.03333), u_texture_pipe.stage1_data[255]
   PASS  grid         9 of 9 items passed
   PASS  macros       7 of 7 items passed
   FAIL  ir           2 of 3 items passed
           fail drop/VDD: 3.7951 % (at most 2), 26.6 mV at clkbuf_19_10_0_clk (963.684, 289.44)
   PASS  routing      6 of 6 items passed
   SIGNOFF FAIL silverbell_icf (not signed off): 23 passed; failed: ir, clocks, electrical;
           open: slack, levels, goals

The worst setup slack of each mode and corner (ns): func and rail_off -0.0669 slow, +0.0365 typical,
+0.0787 fast; shift +0.0510, +0.1400 and +0.1940. The worst hold slack: +0.0362 slow, +0.0201 typical,
+0.0025 fast. By class at the slow corner in func (worst ps, endpoints): the rail sequencer's open
register to the ring's ``bist_start`` -66.9 (8), the stage-2 clock gate's enable -63.1 (1), the
arbiter's compares -43.7 (7) and -23.6 (11), the texture inputs into stage 1 -38.4 (71), the fetch
address inputs -28.2 (24), the fill broadcast -22.9 (23), ``pwr_sleep_ack`` -21.0 (1), the fetch
responses -14.4 (122). The texture's middle and output spans meet at every corner.
