Partition run p10: pair 1's channel mouth cleared
=================================================

Working tree on commit 315e1bb, built from a clean build folder with eight threads (``make
views-partition``), then the whole sign-off run on that build. Run p9 left 96 router violations (115 by
the sign-off check), all at the top of pair 1's channel in the outer row, with its worst setup paths and
slew breaks at the same place. This run routes with no violation after the router's first call, and the
timing repair on extracted wires meets setup at the slow corner.

Cause
-----

The outer row's write data come from the pair's gathered copy, in its fence in the band just above the
channel, and every bit enters the channel at its top, where the macros' address, enable and clock pins
also lie. A macro input needs 50 ps of hold. The copy's flops are clocked through their own clock gate,
an RVT cell in a tree of LVT buffers, so at the fast corner their branch runs ahead of the macros'
branch: by 13 ps on the placement estimate and by up to 28 ps for pair 1 on the global routes. Each
write data bit then needed about 40 ps of hold delay. Hold repair put the delay cells beside the macro
pins, the step that clears the channels moved them to the channel end nearest their driver, which is
the top, and legalization packed them into the top rows of the channel, since the copy's exclusive fence
stands right above it.

In run p9's global route, 324 of pair 1's 652 delay cells stood in its channel, most of them in its top
5 um, against about 280 cells in all for pairs 0 and 3 and one for pair 2, whose macros are clocked
earliest. M3 and M5 in the top of pair 1's channel were at every one of their tracks, and the router
reported more nets than tracks there. The worst setup paths ran round the same place, and the delay
cells that drove those detours broke the slew limit.

Changes
-------

- A hold delay cell whose driver stands in a fence outside the channels now joins that fence beside its
  driver, where it also drives the whole wire to the pins; other cells still go to the channel end. The
  copies' fences took 536 cells at the clock tree stage and 162 at global route. At global route 19 of
  pair 1's 691 delay cells stand in its channel, and 637 in its copy's fence.
- At global route a macro clock is moved later only in whole delay steps within its hold slack over the
  margin. The step was rounded before, so a move of 20 ps could take 17.5 ps of slack and call for new
  delay cells at the macro inputs.
- The ECO stage's timing repair on extracted wires routes a round for any gain and aims 25 ps past 0.
  Held to rounds of a large gain it stopped at -151 ps on this route, and the whole extraction of the
  sign-off read the fetch port's inputs about 20 ps worse than the repair's own.
- After that repair, a cell over the slew or capacitance limit takes its SLVT twin, which needs no new
  wire, and the electrical repair resizes any cell still over, with the nets of the cells that changed
  routed again. The repair had left four delay cells of pair 1's write data over the slew limit.

Two other changes were run and dropped:

- Delay buffers behind each copy's clock gate (two or three LVT buffers) made the write data meet hold
  without delay cells, and the partition routed with no violation. But the 1,064 flops of the copies
  are over a third of the 2,806 registers, so the mean clock arrival, from which the port budgets count,
  moved from about 317 to about 360 ps at the slow corner. The fill input register then stood about 70 ps
  before the mean, against the sign-off bar of 33 ps, and the input paths lost the same time.
- Denser M5 straps over the tag macros, for the drop (below), changed placement and the clock tree, and
  the global route overflowed.

==================================================  =========================  ===========================
Variant                                             Global route (stage)       Router
==================================================  =========================  ===========================
p9                                                  -423.6 ps, 1 track         102 after call 1
copies' clock delayed (dropped)                     -118.5 ps, 0 overflow      1 after call 1, 0 after 2
delay cells beside their driver (this run)          -146.8 ps, 2 tracks        0 after call 1
and straps every 0.54 um over the tag macros        -200.9 ps, 313 tracks      stopped on the overflow
==================================================  =========================  ===========================

On the same route the ECO stage's repair gave these figures.

==============================================  ==============  ==============  ====================
ECO timing repair                               Setup (flow)    Hold (flow)     Sign-off SS setup
==============================================  ==============  ==============  ====================
rounds of a large gain only                     -151.2 ps       +8.1 ps         not run
rounds for any gain, aim 0                      +0.4 ps         +8.1 ps         -19.4 ps, 2 endpoints
rounds for any gain, aim 25 ps                  +12.5 ps        +8.0 ps         +2.6 ps
==============================================  ==============  ==============  ====================

The aim of 0 left no slew break; the aim of 25 ps left three at the slow corner in sign-off (hold40698
0.494 ns, hold40688 0.380 ns against 0.32 ns), which the last change above takes on.

Results
-------

===================================  ==========================  ==========================
Figure                               p9                          p10
===================================  ==========================  ==========================
Router violations                    102, 96 after the ECO       0 after call 1 and after the ECO
Setup, slow corner, flow             -174.9 ps                   +12.5 ps (extracted)
Setup TNS, slow corner, flow         -4,359 ps                   0
Hold, fast corner, flow              +2.3 ps                     +8.0 ps (extracted)
Signal wire length                   764,057 um                  758,448 um
Cells, utilization, SLVT             22,749, 57.6%, 12.8%        23,175, 57.6%, 15.5%
Clock to fetch_rsp_data, slow view   709.7 ps (table maximum)    696.8 ps (table maximum)
===================================  ==========================  ==========================

Sign-off
--------

The whole sign-off run on this build (``signoff run signoff/icf_partition.toml`` with the build folder
given as ``-D build=...``) ends ``SIGNOFF FAIL``. Every item of routing, drc, lvs, slack and electrical
passes; those groups fail only because signoff/pending still lists their misses of run p9, and record
fails because the recorded setup figure is run p9's. The drop stays open.

::

    PASS  clocks       10 of 10 items passed
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row icf_partition:electrical: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row icf_partition:slack: remove the row
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row icf_partition:lvs: remove the row
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row icf_partition:routing: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row icf_partition:drc: remove the row
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 1.0017 % (at most 0.4), 7.01 mV at g_tag[3].u_tag_ram.u_macro (148.894, 84.432)
            fail drop/VSS: 0.91557 % (at most 0.4), 6.41 mV at g_tag[7].u_tag_ram.u_macro (237.508, 84.432)
    FAIL  record       19 of 20 items passed
            fail setup_slack_ns: 0.002583, recorded as -0.16217 (within 0.0133)
    SIGNOFF FAIL icf_partition (not signed off): 22 passed; failed: routing, drc, lvs, slack, electrical,
    record; open: ir

Its figures: 0 router violations by its own checker, 0 opens and 0 shorts in routing and lvs, 0 DRC
markers of 258 rules, 758,284 um of signal wire, setup +2.6 ps at SS, +88.4 ps at TT and +115.9 ps at FF,
hold +7.5 ps at FF, +13.8 ps at TT and +22.4 ps at SS, no pin over the slew or capacitance limits (worst
slew 0.303 ns against 0.32 at SS), clock skew 52 ps, port skew 32.9 ps against 33.3, mean clock arrival
317 ps at SS, power 216 mW and a drop of 1.0%. The worst setup path is fetch_req_addr[22] to
u_fetch_port.request_line[15], the worst hold path a gathered copy bit to its macro of pair 0.

Static drop
-----------

The drop stays at 1.0% on VDD and 0.9% on VSS, at the tag macros. A tag macro is 6 um wide, so one
strap of each net crosses it, and its supply pins on M4 carry its current several microns along 0.1 um
of metal. A drop analysis of the floorplan alone, with the macros' power of the sign-off run and the
same layer resistances, gave the same 7.01 mV at g_tag[3] and 1.6 mV (0.23%) at the data macros. M5
straps of 0.216 um at the same pitch gave 0.57%, half the pitch 0.47%, and straps every 0.54 um over the
tag macros' columns 0.31% on VDD and 0.29% on VSS; that last grid overflowed the global route, as the
table above shows. Wider straps take two more M5 tracks each in the channel tops, which are at 10 to 12
of their 12 M5 tracks at global route, and a finer pitch over the whole partition would do the same. Any
of these changes the supply pins of the abstract that the top's grid lands on.

Open
----

- The static drop at the tag macros, 1.0% on VDD and 0.9% on VSS against 0.4%. The floorplan analysis
  above points at more straps over the tag macros, which needs room on M5 that the channel tops and, in
  this run, the global route did not have; any such grid also changes the supply pins that the top lands
  on.
- signoff/pending still lists the partition's routing, drc, lvs, slack and electrical misses of run p9,
  and runs/signoff.csv holds run p9's setup figure; this run passes every item of those groups.
- The clock to fetch_rsp_data arc of the slow view is 696.8 ps at its table's largest load and slew
  (median 658.4 ps), against 709.7 ps in run p9: this run does not change it. Of the 585.8 ps on the
  extracted route for fetch_rsp_data[110], the worst, 351 ps are the clock's latency through the response
  register's clock gate and six levels of its tree, 114 ps the flop driving 9 fF, and the rest an
  inverter and the port buffer.
- The inputs of the fetch port carry hold delay chains of up to four cells, added at global route where
  a clock net of the register tree (from a leaf buffer in pair 2's outer-row channel) was estimated
  about 100 ps slower than it routes. The ECO stage's repair met setup past them, with 2.6 ps left at
  sign-off.
- Port skew is 32.9 ps against the bar of 33.3 ps (u_fill_writer.beat_line[38]), as in run p9 (31.4 ps).
- Hold at the fast corner is +7.5 ps in sign-off; flat timing at the top has read hold 4 to 6 ps worse
  than the partition alone.
- Utilization stays at 57.6% against 63%.
