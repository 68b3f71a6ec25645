Partition runs p11 and p11a to p11e: the static drop at the tag macros and beside the macros
==========================================================================================

Run p11 is run p10's flow rebuilt from a clean build folder on commit fdf3a6c with eight threads
(``make views-partition``). It repeats run p10 to the figure: setup +12.5 ps and hold +8.0 ps in the
flow's last report, 0 router violations. Its views and GDS are the ones the top's runs t7a to t7k use.

Its whole sign-off run (``signoff run signoff/icf_partition.toml --record``, on commit 90c6088) ends
``SIGNOFF OPEN``: 27 groups pass and only ir is open, at run p10's figures (1.0017% on VDD at
``g_tag[3]``, 0.91557% on VSS at ``g_tag[7]``); the figures in runs/signoff.csv did not change.

Runs p11a to p11e tried grid changes for the partition's drop, which is its only open sign-off group
(1.00% on VDD and 0.92% on VSS against its 0.4% share, run p10). None is kept: the flow is run p10's.

Where the drop was
------------------

Read from the sign-off ir group's voltage and current tables of run p11 (the same 7.01 and 6.41 mV as
run p10):

* Every M5 pin shape is a feed point of the check, so all the drop lies below M5.
* The check counts each tag macro at 5.67 mW: the 4.17 mW that the kit's Liberty view of
  ``fakeram_32x46`` gives at the workload's activity, plus the 1.5 mW that the locked limits add to each
  instance (``macro_mw``). The requirements take 1.5 mW for a tag macro accessed every cycle. The current
  enters at the middle of each of the macro's M4 supply pins.
* ``g_tag[3]``, VDD, 7.01 mV: 3.6 mV along the M4 pin from its middle to the one VDD strap that crosses
  the 6 um macro (1.2 um of 0.096 um metal), and 3.4 mV in the two V4 cuts there.
* Behind the tags, 146 VDD and 29 VSS cells already stood over 2.8 mV (0.4%), worst 4.46 mV, at the
  macros' clock ends (channel mouths and the tops of the tag channels), where the macro clock buffers
  and pin drivers stand: about 2 mV along M1 and M2 rails fed from one side and 1.5 to 2.2 mV in one
  M2-to-M5 via stack.

Runs
----

================  ==========================================  =====================  =========================  =================
Run               Grid change                                 Global route           Router                     Setup / hold (flow)
================  ==========================================  =====================  =========================  =================
p11               none (run p10's flow)                       2 tracks, -146.8 ps    0                          +12.5 / +8.0 ps
p11a              two M5 straps of each net over each tag     0, -131.6 ps           1 after route, 0 after     -19.2 / +8.1 ps
                  macro's middle, joined to every M4 pin                             the ECO stage
p11b              p11a and full-height straps at every row    1 track, -176.8 ps     10,402 (8,758 at the new   not finished
                  end beside a macro                                                 stacks' M3 pads)
p11c              p11b with one M3 rectangle at each stack    1 track, -162.8 ps     2,367 after the ECO stage  -130.9 / +7.5 ps
p11d              p11a and straps at the macros' clock ends   0, -178.0 ps           2,316 after the ECO stage  -158.0 / +7.9 ps
p11e              p11d in the channels only                   1 track, -189.5 ps     1,233, stopped             not finished
================  ==========================================  =====================  =========================  =================

Run p11a's sign-off groups (``--only ir,slack,routing,electrical,drc``): the drop at every macro falls
under the share (tags 1.42 to 2.01 mV on VDD, data macros up to 1.71 mV), but the cells at the macros'
clock ends then set it: 0.594% on VDD and 0.593% on VSS. Routing and drc pass; setup misses by 20.6 ps at
the slow corner (``rd_out`` to ``fetch_rsp_data``, 11 endpoints), and 22 pins break the slew limit (worst
0.608 ns against 0.32), since the changed grid moved placement, where run p10 closed with 2.6 ps to spare.

Every change that also fed the cells at the clock ends broke detailed routing. The straps took room at
the channel mouths, and the changed placement and clock tree took more hold cells (1,272 in run p11e
against 811 in p11a and 741 in p11), which crowd the same channel mouths as in run p9.

Not done
--------

* The cells' drop at the macros' clock ends needs room at the channel mouths, or the macro clock
  buffers and the hold cells placed elsewhere; neither was tried.
* Run p11a's other sign-off groups were not run, nor a top on its pins.
