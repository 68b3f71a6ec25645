Top runs c1, c2 and f1: outputs at 10 fF, the clamp enable paths timed, the partitions' clock lead and the table's claims
=======================================================================================================================

Each run is the top's flow from a copy of the working tree with eight threads, on the partition as
built from commit e2592ce's files on this machine (its views and GDS; the partition's RTL, constraints
and flow did not change but for the router's count that its ECO stage now writes, 0). The flow's
figures are its own at the slow corner: the tree and global route stages on global routes with the
built tree, the routed figures on extracted wires. Class figures group the failing ends of the routed
database by their worst path's start and end (bit indices and partition numbers taken out), read with
the flow's own timing set-up on the final database and its extracted wires.

Why
---

* The top's constraints loaded the fetch ports with 4 fF and the others with 6 fF, where the
  specification gives 10 fF for every output.
* The paths from the fetch clamp enable copies to the fetch response ports were false, but a reset
  closes the clamps at edge a+2, in the cycle in which the partition answers a fetch taken in a-2.
* With the pending table full, a refused pick left no claim on an entry, and some partitions' misses
  were never served (specification, Miss path and pending table, as it now stands).

What changed and what each run showed
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - Change
     - Flow figures (slow corner unless named)
   * - c1
     - Commit e2592ce's RTL with 10 fF on every output and the clamp enable paths timed
       (constraints of commit a5326c4)
     - placed -331.2 ps, routed -182.1 ps, 208.8 ns in all, hold +15.6 ps; 0 router
       violations. 3,828 failing ends: the partitions' fetch responses to the ports -129.1 ps on
       3,583 ends, the partitions' miss outputs into the bands' credit registers -182.1 ps, the
       texture output lanes -155.2 ps.
   * - c2
     - c1 with the partitions' registers aimed 95 ps before the mean at the tree stage
       (commit 3048b60); the same placement as c1
     - routed -149.8 ps, 13.4 ns in all, hold +15.3 ps slow and +9.7 ps fast; 0 router violations.
       907 failing ends: the texture output lanes -149.8 ps (25), a band's clock gate enable
       -119.4 ps (2), the fill lookup into the table state -99.8 ps (10), the texture stage-2 clock
       gate enable -97.4 ps, the miss outputs -92.0 ps, the fetch responses -32.6 ps (470), the fetch
       inputs -37.8 ps (125), the broadcast into the partitions -45.3 ps (158).
   * - f1
     - Commit d294f33 (the table's claims) with the partitions' clock enable registers at their
       clock pins (commit d391975, the layout of record)
     - placed -400.3 ps (the clamp enable copies to the fetch responses on placement estimates with
       ideal clocks), tree -198.1 ps, global route -187.5 ps, routed -169.8 ps, 48.4 ns in all, hold
       +1.8 ps slow and +0.3 ps fast, setup +104.6 ps fast; 0 router violations; SLVT 7.3%. 1,503
       failing ends: the fetch responses -169.8 ps (450), the arbiter's compares -138.0 ps, the
       table's line compares into its claim, state and age registers -106.1 ps, the arbiter's grant
       line -102.7 ps, the broadcast into the partitions -100.7 ps (267), the fetch inputs -75.9 ps
       (167), the clamp enable copies to the fetch responses -84.4 ps (29), the L2 fill inputs -39.8
       ps (256). The bands' clock gate enables pass.

What was found
--------------

* The partitions came about 95 ps after the top's mean clock arrival on the routed top of run c1,
  though the tree stage balanced them to the mean: from the tree stage to the extracted wires the
  mean fell from 929 to 802 ps, while partition 3's clock pin, behind 8 delay cells and its clock
  gate, fell from 687 to 658 ps. Aiming the partitions 95 ps early (run c2) took the routed top from
  208.8 to 13.4 ns of failing setup on the same placement.
* The band's clock gate for a partition is early in the tree by the partition's own tree delay (about
  240 ps), so its enable from the band's run register has under half a cycle; placement had put that
  register 153 um and its test mode gate 264 um from the clock gate (run c2, band 1). At the clock pin
  (run f1) the enables pass.
* The port budgets count from the register whose clock arrival lies nearest the mean. In run c2 that
  was a fetch clamp enable copy in a strip; in run f1 a texture output register at the west edge,
  whose clock path leaves the partitions' early in the tree. The fetch port paths then carry the
  late and early derates of the reference's whole latency with little common path to take back: the
  fetch responses went from -32.6 ps (c2) to -169.8 ps (f1), the fetch inputs from -37.8 to -75.9 ps,
  and each fetch response bit took four hold buffers at the fast corner in run f1. This is read from
  the two runs' reports; no run isolated it.
* The table's entry registers are clocked through their clock gates, whose gated trees add about 110
  ps after the leaf buffer that feeds the gate (run f1: the gate's clock at 829.1 ps, table entry 0's
  registers at 938.4 ps, against a mean of 870.1 ps), so the line compares start late and the table's
  decision into its new claim registers misses by up to 106.1 ps. The arbiter's queue entries are
  gated the same way; their clock arrivals were not read.
* With the claims the placed top's table decision paths read -170 ps where run c2's read -59 ps;
  routed they miss by 85 to 106 ps (run f1).
* The clamp enable copies to the fetch responses, now timed, miss by up to 84.4 ps routed (run f1)
  and by 68.3 ps in run c2; on placement estimates with ideal clocks they read -400.3 ps.
* On run f1's database, read with the whole sign-off run's libraries, extracted wires (slow corner)
  and the func constraints in the timer (a query of its own, not the sign-off command's report), the
  clamp enable copies reach the fetch response ports at -6.8 ps (the worst fetch response there is
  -69.9 ps, from partition 3), the bands' miss event registers at +83.2 ps, and hold at the ports is
  met by 162.1 ps.

Run f1's whole sign-off run
---------------------------

``signoff run signoff/silverbell_icf.toml --record`` on run f1's build, from a copy of the tree at
commit d391975 (the documents as committed after it). Excerpt of its log as far as it had reported
when this record was written (the items' pending notes cut); the run found no lock folder beside its
copy, and ``--only lock`` passed 2 of 2 in a run of its own::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  size         2 of 2 items passed, 125 s
  PASS  structure    7 of 7 items passed, 130 s
  PASS  design       14 of 14 items passed, 146 s
  PASS  equiv        6 of 6 items passed, 158 s
  PASS  rtl          6 of 6 items passed, 213 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        16 of 16 items passed, 274 s
  PASS  coverage     3 of 3 items passed, 301 s
  PASS  gatesim      24 of 24 items passed, 540 s
  PASS  mutants      2 of 2 items passed, 661 s
  PASS  placement    4 of 4 items passed, 891 s
  PASS  power        4 of 4 items passed, 3804 s
  PASS  crossings    11 of 11 items passed, 3821 s
  PASS  lvs          7 of 7 items passed, 6075 s
  PASS  grid         9 of 9 items passed, 7329 s
  PASS  parasitics   3 of 3 items passed, 7686 s
  OPEN  electrical   10 of 19 items passed, 7688 s
          fail slew/func/SS: 9 pins over; worst bus_repeater26672/A 0.3906 ns (at most 0.32), bus_repeater26667/A 0.3896 ns (at most 0.32)
          fail slew/func/TT: 9 pins over; worst bus_repeater26672/A 0.3864 ns (at most 0.32), bus_repeater26667/A 0.3851 ns (at most 0.32)
          fail slew/func/FF: 8 pins over; worst bus_repeater26672/A 0.385 ns (at most 0.32), bus_repeater26667/A 0.3836 ns (at most 0.32)
          fail slew/rail_off/SS: 9 pins over; worst bus_repeater26672/A 0.3906 ns (at most 0.32), bus_repeater26667/A 0.3896 ns (at most 0.32)
          fail slew/rail_off/TT: 9 pins over; worst bus_repeater26672/A 0.3864 ns (at most 0.32), bus_repeater26667/A 0.3851 ns (at most 0.32)
          fail slew/rail_off/FF: 8 pins over; worst bus_repeater26672/A 0.385 ns (at most 0.32), bus_repeater26667/A 0.3836 ns (at most 0.32)
          fail slew/shift/SS: 9 pins over; worst bus_repeater26672/A 0.3906 ns (at most 0.32), bus_repeater26667/A 0.3896 ns (at most 0.32)
          fail slew/shift/TT: 9 pins over; worst bus_repeater26672/A 0.3864 ns (at most 0.32), bus_repeater26667/A 0.3851 ns (at most 0.32)
          fail slew/shift/FF: 8 pins over; worst bus_repeater26672/A 0.385 ns (at most 0.32), bus_repeater26667/A 0.3836 ns (at most 0.32)
  OPEN  slack        41 of 54 items passed, 7690 s
          fail output_setup/func/SS: -0.069852 ns (at least 0), u_partition3/fetch_rsp_data[315] to fetch3_rsp_data[315]; 31 of 4713 endpoints miss, by 0.8268 ns in all
          fail setup/func/SS: -0.12604 ns (at least 0), u_miss_arbiter.gen_queue[5].taken_incoming_q[6]$_DFF_P_/QN to u_miss_arbiter.gen_row[4].gen_column[5].gen_compare.same_q$_DFF_P_/D; 998 of 15302 endpoints miss, by 36.5 ns in all
          fail hold/func/SS: -0.012098 ns (at least 0), tex_in_data[265] to u_texture_pipe.stage1_data[265]$_DFF_P_/D; 214 of 15279 endpoints miss, by 0.8258 ns in all
          fail hold/func/TT: -0.002518 ns (at least 0), tex_in_data[265] to u_texture_pipe.stage1_data[265]$_DFF_P_/D; 6 of 15279 endpoints miss, by 0.009534 ns in all
          fail hold/func/FF: -0.002399 ns (at least 0), l2_fill_data[0] to u_l2_port.fill_data[0]$_DFF_P_/D; 47 of 15279 endpoints miss, by 0.0558 ns in all
          fail output_setup/rail_off/SS: -0.068265 ns (at least 0), u_rail_sequencer.acknowledge_port$_SDFF_PP1_/QN to pwr_sleep_ack; 13 of 4713 endpoints miss, by 0.1386 ns in all
          fail setup/rail_off/SS: -0.12604 ns (at least 0), u_miss_arbiter.gen_queue[5].taken_incoming_q[6]$_DFF_P_/QN to u_miss_arbiter.gen_row[4].gen_column[5].gen_compare.same_q$_DFF_P_/D; 998 of 15302 endpoints miss, by 36.37 ns in all
          fail hold/rail_off/SS: -0.012098 ns (at least 0), tex_in_data[265] to u_texture_pipe.stage1_data[265]$_DFF_P_/D; 214 of 15279 endpoints miss, by 0.8258 ns in all
          fail hold/rail_off/TT: -0.002518 ns (at least 0), tex_in_data[265] to u_texture_pipe.stage1_data[265]$_DFF_P_/D; 6 of 15279 endpoints miss, by 0.009534 ns in all
          fail hold/rail_off/FF: -0.002399 ns (at least 0), l2_fill_data[0] to u_l2_port.fill_data[0]$_DFF_P_/D; 47 of 15279 endpoints miss, by 0.0558 ns in all
          fail hold/shift/SS: -0.012098 ns (at least 0), tex_in_data[265] to u_texture_pipe.stage1_data[265]$_DFF_P_/D; 214 of 15328 endpoints miss, by 0.8258 ns in all
          fail hold/shift/TT: -0.002518 ns (at least 0), tex_in_data[265] to u_texture_pipe.stage1_data[265]$_DFF_P_/D; 6 of 15328 endpoints miss, by 0.009534 ns in all
  PASS  corners      14 of 14 items passed, 7690 s
  PASS  macros       7 of 7 items passed, 7915 s
  PASS  drc          3 of 3 items passed, 8151 s
  OPEN  ir           2 of 3 items passed, 10404 s
          fail drop/VDD: 7.9246 % (at most 2), 55.5 mV at clkbuf_17_20_0_clk (956.88, 296.46)
