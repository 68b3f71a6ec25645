Top runs g1 to g5: the claims retimed, the clock branches balanced, the scan chains by clock leaf
================================================================================================

Each run is the top's flow from a copy of the working tree with eight threads, on the partition as
built from commit e2592ce's files on this machine (its views and GDS). Flow figures are the flow's
own at the slow corner unless a corner is named: placed on placement estimates with ideal clocks,
the tree and global route stages on global routes with the built tree, routed on extracted wires.
Class figures group the failing ends of the routed database by their worst path's start and end
(bit indices and partition numbers taken out), read with the flow's own timing set-up on the final
database and its extracted wires. Cell and hold cell counts are read from the final database and
the ECO stage's log. Runs g1 and g2 ran beside each other, g3 and g4 beside a sign-off run; run
g2 was stopped at global route.

Why
---

Run f1 (commit d391975), the layout that carried the claims, the 10 fF loads and the timed clamp
enable paths, was worse than run m1 before it: hold failed at sign-off (-12.1 ps slow on texture
inputs, -2.4 ps fast on L2 fill inputs), the routed top held 59,588 cells (at most 56,000), its
worst register path missed by 126.0 ps at sign-off (m1: 66.9 ps), the drop on VDD was 7.92% (m1:
3.80%) and nine texture lane ends were over the slew limit (m1: five).

What was found on run f1
------------------------

* The ECO stage added 7,179 hold cells on 2,411 ends (routed hold -92.0 ps slow, -68.6 ps fast
  before it). By the end each chain of them feeds: 1,069 on the scan inputs of the arbiter's
  queue entries, 971 on those of the table's entries, over 3,500 on scan inputs in all, 415 on the
  L2 fill registers' data inputs, 373 on input buffers. The fetch responses took 97 (output
  buffers' inputs). A scan hop between registers on different clock gates must hold against the
  skew of the gates' trees and the on-chip variation of both branches; the snake order by place
  interleaves the queue entries of one queue, which hang on four gates.
* 2,566 delay cells stood on port registers' clock pins (1,369 of 1,441 port registers delayed).
  Within 40 um of the worst VDD point, the sign-off power run's instance figures give 0.614 of
  1.250 mW to 304 of these cells and 0.351 mW to the 133 texture stage registers they clock.
* The worst register path (the arbiter's head compares) started at a register 130 ps after the
  register it ended at; the table's line compares (-106.1 ps) started at entry registers 128 ps
  after the state register they ended at, behind the entry's clock gate, whose tree added 109 ps
  after the leaf that fed the gate.

What changed and what each run showed
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - Change
     - Flow figures
   * - g1
     - Commit 38d1d05: the claims updated from the registered outcome. Tree stage: each clock
       gate moved up its branch by the lateness of its registers, and delay cells shared at the
       leaf buffers of early port registers (a first form, not kept)
     - placed -755.7 ps (the clamp enable copies to the fetch responses, the ring's bist_start
       registers -572.7 ps), tree -578.5 ps, global route -439.1 ps, routed -346.9 ps, 44.1 ns in
       all, hold +16.6 ps slow and +8.1 ps fast; 57,274 cells, 5,834 hold cells at ECO, 125 shared
       and about 1,500 own port delay cells. Classes: a partition's miss output into its band's
       credits -346.9 ps (one end), the ring's bist_start -328.2 ps (8), the table's decision into
       its state -187.0 ps (32), the claim registers through the claimant's pick into the grant
       line -146.9 ps (41). On the routed wires the arbiter's centre registers came 50 to 80 ps
       after the mean (804 ps) and the table's 15 to 30 ps before it; the grant line into the
       table state path had 611 ps of logic and 227 ps of skew against it.
   * - g2
     - g1's RTL; the tree stage balance of flow/top_clock_balance.tcl (gates and leaf buffers)
     - tree -487.9 ps, global route -419.3 ps; stopped
   * - g3
     - Commit a507991 (the oldest claimant after each outcome registered); the balance at the tree
       stage and again on the extracted wires of the ECO stage
     - placed -114.2 ps, tree -169.5 ps, global route -145.4 ps, routed -172.6 ps before the ECO
       stage's balance and -193.8 ps after it, with hold -268.2 ps slow and -125.2 ps fast; 8,346
       hold cells at ECO, 60,521 cells; final -173.2 ps, 40.4 ns in all
   * - g4
     - g3 without the ECO stage's balance, with the scan chains stitched again by clock leaf after
       the tree stage's balance (commit dc8329d)
     - placed -114.2 ps, tree -161.9 ps, global route -151.9 ps, routed -192.7 ps, final -192.6 ps,
       41.3 ns in all, hold +0.8 ps slow and +0.6 ps fast, setup +74.2 ps fast; 0 router
       violations; 3,925 hold cells at ECO (and 83 in its later rounds), 56,209 cells, 625 port
       registers with own delay cells. Classes: the fetch responses -192.6 ps (1,055 ends), the
       claimant registers through the pick into the grant line -116.7 ps (35) and into the grant
       set -73.0 ps (7), the texture stage-2 gate enable -112.3 ps, the table's decision into its
       state -51.2 ps (28), the arbiter's compares -58.1 ps (18), the fetch address inputs -43.7
       ps (123), the texture inputs -15.3 ps (248)
   * - g5
     - g4 with the tree stage's balance in three passes, each on the global routes of the one
       before
     - tree -238.3 ps (the mean rose from 928 to 993 ps over the passes), routed -146.5 ps, final
       -151.4 ps, 111.8 ns in all; 5,359 hold cells at ECO, 59,108 cells. Not kept

   * - g6
     - g4 with the chains stitched again at the scan pins, the port buffers kept (commit c0b9748,
       the layout of record). Run g4's whole sign-off run had failed structure (nine fighting
       drivers on scan_out[64] to [72] and a loop through scan_out[64]), equiv and rtl, since its
       restitch freed the scan ports themselves; it was stopped
     - placed -114.2 ps, tree -151.6 ps, routed -105.7 ps, final -105.6 ps, 50.0 ns in all, hold
       +0.5 ps slow and +0.4 ps fast, setup +103.0 ps fast; 0 router violations; 3,351 hold cells
       at ECO (and 29 in its later rounds), 55,309 cells; 366 repeaters without a load removed by
       the restitch. Classes: the texture stage-2 clock gate enable -105.6 ps (one end), the fetch
       responses -89.4 ps (1,338), the table's decision into its state -54.3 ps (29), the
       clamp enable copies to the fetch responses -48.4 ps (95), the arbiter's compares -42.4 ps
       (11), the claimant registers into the grant line -41.8 ps (33), the L2 fill inputs -40.1 ps
       (250), the fetch address inputs -34.9 ps (86)

What was learnt
---------------

* Retiming the claims (commits 38d1d05 and a507991) leaves the behaviour cycle for cycle the same:
  the 14 bench runs gave output identical to the RTL before, the simulator's own timing lines
  aside. With the outcome registered and the claimant decoded a cycle ahead, the placed top went
  from -400.3 ps (f1) to -114.2 ps, the table's decision paths from -106.1 to -51.2 ps routed.
* The balance's moves read optimistic: the timer has no wires on a changed net until the next
  global route. On run g4 the registers' arrivals after the tree stage still spread by 38.9 ps
  (one standard deviation) about the mean, and 33.8 ps on the routed wires; a straight line fits
  routed against tree-stage arrivals with a slope of 0.61 and 24.1 ps of residual spread.
* The scan chains by clock leaf took the ECO stage's hold cells from 8,346 (g3) to 3,925 (g4).
  Their wires grew from 26.1 to 32.0 mm (86 hops over 50 um against 75).
* On g4 the claimant's pick into the grant line was the worst register path in the flow; its
  launch register came 143 ps after the grant line register at the slow corner (a path of
  -81.1 ps read with its full clock paths). On g6 it reads -41.8 ps: the same RTL and tree stage,
  a different restitch, so the skew between two leaves moves by tens of ps from run to run.
* Run g4's power and ir groups (a run of their own, `--only power,ir`): the drop on VDD fell from
  7.92% (f1) to 4.26%, now at a clock buffer in the south row's texture channel (957.4, 93.4 um);
  within 40 um of it the texture stage registers draw 0.344 of 0.645 mW and 40 leaf delay cells
  0.082 mW.

Run g6's sign-off runs
----------------------

``signoff run signoff/silverbell_icf.toml`` on run g6's build from a copy of the tree at commit
c0b9748, with ``--only slack,electrical,clocks`` and ``--only power,ir`` in runs of their own beside
the whole run (``--record``). Excerpts (pending notes cut)::

  OPEN  electrical   10 of 19 items passed
          fail slew/func/SS: 14 pins over; worst bus_repeater31733/A 0.3614 ns (at most 0.32), bus_repeater30448/A 0.35 ns (at most 0.32)
          fail slew/func/TT: 7 pins over; worst bus_repeater31733/A 0.357 ns (at most 0.32), bus_repeater30448/A 0.3459 ns (at most 0.32)
          fail slew/func/FF: 7 pins over; worst bus_repeater31733/A 0.3555 ns (at most 0.32), bus_repeater30448/A 0.3447 ns (at most 0.32)
  OPEN  slack        41 of 54 items passed
          fail output_setup/func/SS: -0.013399 ns (at least 0), u_rail_sequencer.acknowledge_port$_SDFF_PP1_/QN to pwr_sleep_ack; 1 of 4713 endpoints miss, by 0.0134 ns in all
          fail setup/func/SS: -0.1233 ns (at least 0), u_texture_pipe.stage1_valid$_DFF_P_/QN to u_texture_pipe.u_stage2_gate/u_cell/ENA; 655 of 15354 endpoints miss, by 10.21 ns in all
          fail hold/func/SS: -0.01361 ns (at least 0), tex_in_data[363] to u_texture_pipe.stage1_data[363]$_DFF_P_/D; 213 of 15331 endpoints miss, by 0.9686 ns in all
          fail hold/func/TT: -0.006788 ns (at least 0), tex_in_data[363] to u_texture_pipe.stage1_data[363]$_DFF_P_/D; 126 of 15331 endpoints miss, by 0.3288 ns in all
          fail hold/func/FF: -0.003332 ns (at least 0), tex_in_data[363] to u_texture_pipe.stage1_data[363]$_DFF_P_/D; 117 of 15331 endpoints miss, by 0.1425 ns in all
          (rail_off and shift alike)
  PASS  power        4 of 4 items passed
  OPEN  ir           2 of 3 items passed
          fail drop/VDD: 4.2619 % (at most 2), 29.8 mV at clkbuf_18_15_0_clk (957.42, 93.42)
          (drop/VDD_SW 0.85857 %, drop/VSS 1.2703 %: pass)

  OPEN  clocks       18 of 24 items passed
          fail port_skew/func/SS/clk: 0.075022 ns (at most 0.03333), gen_boundary[7].u_boundary.data_open_q[0]$_SDFF_PP0_/CLK at 0.9039, mean 0.8289; 519 of 1376 port registers over
          fail port_skew/func/TT/clk: 0.058 ns (at most 0.03333), gen_boundary[7].u_boundary.data_open_q[0]$_SDFF_PP0_/CLK at 0.6962, mean 0.6382; 371 of 1376 port registers over
          fail port_skew/func/FF/clk: 0.04639 ns (at most 0.03333), gen_boundary[7].u_boundary.data_open_q[3]$_SDFF_PP0_/CLK at 0.5749, mean 0.5285; 171 of 1376 port registers over
          (rail_off alike)

The worst paths of func at the slow corner in the slack group's report, by start and end: the texture
stage-2 clock gate enable -123.3 ps, the table's line compares into its state -43.6 ps, the L2 fill
inputs -40.2 ps, the rail sequencer's ctl_idle inputs -40.1 ps, the fetch address inputs into the
partitions -37.7 ps, pwr_sleep_ack -13.4 ps. The whole run had passed lock, size, structure, equiv,
design, rtl, bench, coverage, gatesim, mutants, placement and crossings, and the runs of their own
grid, lvs, parasitics and crossings, when this record was written; drc, macros, corners, routing,
sdc, constrained, exceptions, levels and goals had not reported.

The port skew bar, which run m1 failed on 31 registers, fails on 519: the tree stage's balance holds
the branches to 10 ps of the mean on its estimated wires only, and its per-register port delay cells
are given to early registers alone. A balance on the extracted wires (run g3's ECO stage) made hold
worse, as its moves were judged before the changed nets had wires.
