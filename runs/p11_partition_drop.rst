Partition runs p11, p11a to p11e and p12a to p12f: the static drop at the tag macros and beside the macros
==========================================================================================================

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

Runs p12a to p12f: feeding the macros' clock ends
-------------------------------------------------

A second series, on the same netlist and flow (synthesis byte for byte the same as run p11a's), with
changes to flow/partition_pdn.tcl only; none is kept. The cause of the drop at the clock ends, read
from run p11a's sign-off current tables and a drop model (the grid built by the flow's own tool on
run p11a's placement and solved with the sign-off command's resistances, powers and M5 sources, which
gives run p11a's 4.15 mV on both nets):

* the rows stop one halo (1 um) short of every macro, so the rails at a channel's clock end are fed
  from one side only (a row-end cell 3.8 um from its nearest stack);
* each macro clock buffer (BUFx12f, 46 uW) stands on the channel's centre line there and draws about
  90 uA through one stack of about 20 ohm;
* along the south edge, 30 um of M3 pins took the rail's stacks (2.65 mV at a response register even
  in run p11a).

The change of run p12b, in the model 2.29 and 2.31 mV (0.33%): rails carried one strap pitch into the
halo band at each channel end, the tag macros' straps of run p11a, 19 short straps at channel clock
ends that no strap of the net passes, and 35 short M3 links from the edge rail to the next one where
pins took a stack.

================  ==========================================  =====================  ===========================
Run               Grid change                                 Global route           Router, sign-off
================  ==========================================  =====================  ===========================
p12a              halo-band rails the full width, tag         0, -202.3 ps           not routed
                  straps, clock-end straps, edge links
p12b              p12a with the rails one pitch into the      0, -195.3 ps           1,829 after the first pass,
                  band                                                               159 after the ECO stage
p12c              p12b without the clock-end straps           hold repair 1,950      detailed placement stopped
                                                              buffers                (DPL-0036)
p12d              bands above the north row only              53 tracks, -396.3 ps   not routed
p12e              tag straps and edge links only              0, -141.3 ps           not routed
p12f              bands above the north row and below the     8 tracks, -257.0 ps    not routed
                  south row
================  ==========================================  =====================  ===========================

Run p12b's sign-off groups (``--only ir,slack,electrical,routing``): the drop on VDD passes, 0.350%
(2.45 mV); VSS misses at 0.428% (3.00 mV) at the clock tree's root buffer in the 6 um gap between tag
macros 3 and 4, where no clock end faces and so no strap was added; every clock end and tag macro
stands at or under 2.45 mV. Setup misses by 77.7 ps (583 endpoints, ``select`` to ``fetch_rsp_data``),
12 pins break the slew and 3 the capacitance limit, and routing fails with 159 violations at the
mouths of channel 0_1.

Every run had 341 to 1,163 endpoints missing hold at the macro inputs at global route, against 30 in
run p11a and 67 in run p11: the macros' clock came about 36 ps after the launching registers at the
fast corner, and the hold repair then filled the channel mouths with buffers, after which setup and
routing failed. Run p12e, whose only changes are the tag straps and the 35 edge links, moved those
endpoints from 30 to 405, so the grid change moves the tree and placement far more than its size
suggests. The grid fix holds the drop on a new placement; what is open is the macro clock's lead at
the fast corner (the tree and the repairs at global route), a strap pair at the clock root, and drc and
the top's drop with the partition's new short M5 pins, which were not run.
