Top run g7: delay cells trimmed on the routed wires, the last hold judged on OpenROAD's extraction
==================================================================================================

Run g7 is the top's ECO stage of commit 1683cdd run on run g6's routed database: the stages from
synthesis to detailed route have the same inputs as run g6's (commit c0b9748), so their content keys
were unchanged and only the ECO stage, its picture and the GDS were made again, with eight threads,
on the partition built from commit e2592ce's files on this machine. Flow figures are at the slow
corner unless a corner is named. "Open extraction" means OpenROAD's extraction of the layout with the
kit's rules and via resistances (flow/open_extract.tcl), the one that the sign-off timing reads;
"the router's extraction" is the one that the flow's repairs use.

Why
---

Run g6's sign-off runs (runs/g1_top_clock_balance.rst) failed hold on 213 texture inputs at the slow
corner (-13.6 ps), where the flow read hold met (+0.5 ps), and port skew on 519 of 1,376 port
registers (75.0 ps at the worst); its worst setup end was the texture's stage-2 clock gate enable
(-123.3 ps).

What was found on run g6
------------------------

* The flow's own timer, given the sign-off run's SPEF files of run g6, read what sign-off read: hold
  -15.1 ps slow (219 ends) and -5.0 ps fast (140 ends), setup -123.5 ps slow. Given the router's
  extraction of the same database it read hold +0.5 and +0.4 ps and setup -105.6 ps. Setting the
  kit's via resistances on the cut layers before the router's extraction, or pricing every net
  exactly, changed none of these figures. The difference lies in the extraction, not in the port
  budgets. One leaf clock net, for example, had 1.53 fF of wire in the router's extraction and 1.16
  fF in OpenROAD's, with about the same resistance (1,084 against 1,107 ohm). OpenROAD's
  extraction of the same DEF, with the commands of flow/open_extract.tcl, gave the flow's timer the
  same figures as the sign-off SPEF (-15.1 ps hold and -123.5 ps setup at the slow corner), in about
  two minutes.
* 1,888 of the 6,150 registers of the clock clk stand behind delay cells that the tree stage put in
  front of early leaves, gates and port registers while the timer read the new nets without wires.
  On the sign-off run's arrivals at the slow corner (mean 828.9 ps), 522 of them came more than 33
  ps after the mean; the texture's stage-1 leaves stood behind six cells and their registers came
  61 to 65 ps late, which made both the stage-2 gate enable from `stage1_valid` and the hold at the
  texture inputs worse. The registers without delay cells came 9.9 ps before the mean on average
  (31.7 ps of spread).
* A trial of the trim on run g6's final database, with the sign-off SPEF and without routing the
  changed nets again: 64 of 707 chains trimmed, 146 delay cells out; the timer then read port skew
  of 0 of 1,441 port registers over 33.3 ps at either corner (521 over before), hold +30.7 ps slow
  and +0.4 ps fast, setup -88.3 ps slow.

What changed
------------

Commit 1683cdd: in the ECO stage, right after the route, each chain of delay cells is judged on the
open extraction by the mean arrival of the registers below it; where they come more than 10 ps
after the mean at the slow corner, the cells nearest the loads are taken out, as many as bring them
nearest the mean at both corners, and the changed nets are routed before the repair. The hold pads
at the end of the stage are judged on the open extraction at both corners, where they were judged
on the router's extraction at the fast corner alone. The stage also reports its final slack on the
open extraction.

Flow figures of run g7
----------------------

* Clock trim: 707 chains, 64 trimmed, 146 delay cells out (the same choice as the trial); no router
  marker after the trim's routes.
* The router's extraction: routed after the trim -94.9 ps (run g6: -105.7 ps); final -94.8 ps,
  54.8 ns in all (run g6: -105.6 ps, 50.0 ns), hold +8.1 ps slow and +1.0 ps fast.
* Open extraction of the final layout: setup -86.8 ps slow (run g6: -123.5 ps on the sign-off SPEF),
  37.5 ns in all, +59.4 ps fast; hold +9.8 ps slow and +2.2 ps fast (run g6: -15.1 and -5.0 ps).
* Eight hold pads (texture inputs into stage 1, each a BUFx2 of the SLVT flavour); 0 router
  violations on the final database; 55,423 cells (run g6: 55,309); SLVT share 15.4%.
* Port skew read by the flow's timer on the open extraction of the final layout: none of 1,441 port
  registers more than 33.3 ps from the mean, 31.1 ps at the worst at the slow corner (mean 822.2 ps)
  and 16.4 ps at the fast one.
* Failing ends on the open extraction, by class (the flow's timer; the fetch responses are read
  much worse there than by sign-off, below): the fetch responses -94.8 ps (1,566 ends), the texture
  stage-2 gate enable -69.1 ps (one end), the table's line compares into its state -54.4 ps (29), the
  arbiter's compares -42.5 ps (11), the refused claimant into the grant line -41.7 ps (30), the L2
  fill inputs -41.3 ps (234), the fetch response ready outputs -37.9 ps (4), the fetch address
  inputs -25.2 ps (70).
* The flow's timer and sign-off disagree on the fetch responses: on run g6's sign-off SPEF the
  flow's timer read `fetch0_rsp_data[13]` at +18.6 ps, where the sign-off run's own endpoint slack
  was +103.2 ps; the two choose different registers as the ports' reference (the flow one arrival
  over both corners, sign-off one corner at a time). The cause of the rest was not isolated.
* A trial on run g7's final database with the flow's timer on the open extraction, nothing routed:
  the x1 clock gate of the arbiter's queue 5 entry 3, whose output net drives a BUFx24 and five
  BUFx12f of its branch at 348 ps of slew at the slow corner, read 178 ps as an x2 gate, 122 ps as
  x3 and 94 ps as x4; its branch then comes earlier, and hold at the fast corner fell to -2.2,
  -10.8 and -14.4 ps. No layout with a larger gate was made.

Run g7's whole sign-off run
---------------------------

``signoff run signoff/silverbell_icf.toml --record -j 8`` on run g7's build, from a copy of the tree
at commit ab96713. Excerpts (pending notes cut)::

  PASS  lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, mutants, crossings,
        placement, macros, grid, parasitics, corners, power, drc, exceptions, constrained, sdc, lvs
  OPEN  electrical   10 of 19 items passed
          fail slew/func/SS: 14 pins over; worst bus_repeater31733/A 0.3615 ns (at most 0.32), bus_repeater30448/A 0.35 ns (at most 0.32)
          fail slew/func/TT: 7 pins over; worst bus_repeater31733/A 0.3571 ns (at most 0.32), bus_repeater30448/A 0.3459 ns (at most 0.32)
          fail slew/func/FF: 7 pins over; worst bus_repeater31733/A 0.3556 ns (at most 0.32), bus_repeater30448/A 0.3447 ns (at most 0.32)
          (rail_off and shift alike)
  OPEN  slack        50 of 54 items passed
          fail output_setup/func/SS: -0.011215 ns (at least 0), u_rail_sequencer.acknowledge_port$_SDFF_PP1_/QN to pwr_sleep_ack; 1 of 4713 endpoints miss, by 0.01121 ns in all
          fail setup/func/SS: -0.086603 ns (at least 0), u_texture_pipe.stage1_valid$_DFF_P_/QN to u_texture_pipe.u_stage2_gate/u_cell/ENA; 557 of 15354 endpoints miss, by 7.895 ns in all
          (rail_off alike, 556 endpoints by 7.879 ns)
  FAIL  clocks       24 of 25 items passed
          fail pending/*: nothing fails under the pending row silverbell_icf:clocks: remove the row
  PASS  routing      6 of 6 items passed
  OPEN  ir           2 of 3 items passed
          fail drop/VDD: 4.0247 % (at most 2), 28.2 mV at clkbuf_18_15_0_clk (957.42, 93.42)
          (drop/VDD_SW 0.86 %, drop/VSS 1.28 %: pass)
  OPEN  levels       0 of 1 items passed
          fail icf_partition: no run of its own has judged this GDS; see 'signoff help levels'
  OPEN  goals        4 of 5 items passed
          fail bench_fill_cycles_per_line: 5.09 (at most 4)
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL silverbell_icf (not signed off): 23 passed; failed: clocks; open: ir, slack, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The slow corner's 14 slew pins are seven lane ends and the x1 clock gate
``u_miss_arbiter.gen_queue[5].gen_entry[3].u_gate`` with the six buffers on its output net (0.3487
ns at the gate's output, up to 0.3489 ns at the buffers' inputs), the same 14 pins as on run g6;
the other corners have the seven lane ends. The hold figures of the timing reports: +9.7 ps slow, +12.2 ps
typical and +0.9 ps fast at the worst; setup +47.5 ps typical and +80.0 ps fast. The clocks group
measured all its 24 items within their limits, port skew at every corner included; it failed only on
the pending list, which still held run g6's port skew row at commit ab96713 (removed since). Within 40
um of the worst VDD point the power run's instance figures give 0.603 mW, 0.344 mW of it to the 133
texture stage registers and 0.040 mW to 19 clock delay cells (run g6: 0.645 mW, 0.082 mW in 40 delay
cells).

What was learnt
---------------

* The flow's timer reads what sign-off reads once it is given OpenROAD's extraction: on run g7's
  final layout the flow reported -86.8 ps setup on it, and sign-off -86.6 ps. The router's extraction
  was optimistic by 15 to 18 ps at the slow corner on run g6, so a repair that ends at 0 on it
  leaves misses at sign-off.
* Delay cells inserted against the timer's wireless reading of their nets need a second look on the
  routed wires: taking 146 of them out cleared the port skew bar and the texture inputs' hold at
  once, and moved the worst setup end by 36.7 ps.
* The texture's stage-2 gate enable stays the worst end: after the trim its launch register still
  stands behind three delay cells and the gate lost its own, and 0.32 ns of the path is in the
  three repeaters that carry it about 640 um.
