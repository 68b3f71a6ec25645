# Silverbell-ICF

Silverbell-ICF is the instruction fill network and the eight per-core instruction caches of one
compute-GPU shader cluster, in ASAP7 at 1.5 GHz. Each of the eight identical partitions
(`icf_partition`) is one core's 32 KB, 8-way instruction cache with 128-byte lines in 16 data and 8
tag SRAM macros, on a switched rail. The top (`silverbell_icf`), on the always-on rail, merges the
partitions' misses in a 16-entry pending-subscriber table, sends one request per line on a
credit-based L2 port, broadcasts every fill beat to all subscribers at once, and carries the
texture return bus, a register ring node, the rail sequencer and the clamps. The block is placed
16 times on the chip.

![Routed partition (run p10): the sixteen data macros in facing pairs, the tag macros in the band
between the rows, and the wires of M4 and M5](doc/pictures/icf_partition_routed.png)

![Routed top (run g7): the texture bus's global routes on M6 and M7 (blue) over both partition rows,
its registers and repeaters (magenta) in the channels at a quarter, a half and three quarters of the
width, the clock tree (yellow) and the other cells (grey) in the spine between the rows](doc/pictures/silverbell_icf_routed.png)

**Status: not signed off.** Both levels are routed and have GDS, and a whole sign-off run has been
made at each level. The partition's run (p10, repeated to the figure as run p11) ends SIGNOFF OPEN:
27 groups pass and only its static drop is open. The top's layout of record is run g7 (commit
1683cdd, runs/g7_top_clock_trim.rst): run g6's routed database (commit c0b9748,
runs/g1_top_clock_balance.rst) through the ECO stage of commit 1683cdd, which takes out the clock
delay cells that came out too long once routed and judges the last hold pads on OpenROAD's
extraction, the one that sign-off reads. Every top output is timed at the specification's 10 fF, the
paths from the fetch clamp enables to the fetch responses are timed, the drop analysis counts each
partition with its own cells, and the pending table gives a refused miss a claim on the next free
entry, updated from the registered outcome so that the table's line compares end at three registers.
Run g7 has 55,423 cells and 0 router violations. Its whole sign-off run (`signoff run --record` on
its build, from a copy of the tree at commit ab96713) ends SIGNOFF FAIL: 23 groups pass, and slack,
electrical, ir, levels and goals are open. Setup misses by 86.6 ps at the slow corner at one end
(the texture's stage-2 clock gate enable, whose register stands about 640 um away), the next by 43.6
ps (the table's line compares into its state), 557 register endpoints and 7.90 ns in all, against
655 and 10.2 ns on run g6 and 272 and 2.5 ns on run m1; `pwr_sleep_ack` is 11.2 ps over its bound
and the fetch responses pass at 10 fF; hold is met at every corner (+0.9 ps fast at the worst, where
run g6 missed by 13.6 ps on the texture inputs). Fourteen pins are over the slew limit at the slow
corner: seven texture lane ends (0.3615 ns, the worst) and one x1 clock gate's output net (0.3487
ns). The drop on VDD is 4.02% (VDD_SW 0.86% and VSS 1.28% pass). The clocks group measured all 24 of
its items within their limits, port skew at every corner among them (run g6 failed it on 519 port
registers), and failed only because signoff/pending at commit ab96713 still listed run g6's port
skew row, which is removed since; that row alone makes the verdict FAIL rather than OPEN.
runs/signoff.csv holds run g7's recorded figures. The figures come from the runs and commits named
in each row, runs/ holds the records, and signoff/pending lists every miss. This README describes
commit 1683cdd and its successors up to the one that changed it last.

**RTL freeze.** The RTL is frozen at commit a7b3bf9. A later change to rtl/ needs a reason from a
report, a review finding or a failing test, named in its commit message. Since the freeze: 2faf02b
(a7b3bf9) decodes the miss arbiter's taken-head selects a cycle ahead, for the top's placed timing
(runs/t11_top_arbiter_selects.rst), and d294f33 gives a miss refused for want of a table entry a claim
on the next free one, served oldest first (the bench's `starve` run, which failed before it), and
keeps the L2 port's beat-order assertions off while `rst_n` is low at the pin (the `l2_reset_cut`
run). 38d1d05 and a507991 update the claims from the registered outcome and decode the oldest
claimant a cycle ahead, for the top's timing (the table's decision paths, run f1); all 14 bench runs
give output identical to the RTL before them. The bench's cycle figures did not change with any.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition size | about 32,000 cells, at most 64,000 | 23,175 placed and routed (`WAYS` = 8) | p10, f7a9941 |
| Top size, own cells | about 28,000 cells, at most 56,000 | 28,323 synthesized (ea0534b); 55,423 in the routed layout of run g7, 55,309 in run g6's, 59,588 in run f1's, 54,539 in run m1's | synthesis; count of the final database of g7 (1683cdd), g6 (c0b9748) and f1 (d391975); layout measurement, m1 |
| Hit throughput per core | 64 bytes per cycle | 64 | bench workload, 5d8639b |
| Hit latency | at most 5 cycles | 4 in every run | bench, 5d8639b; again on d294f33 |
| Line delivery at a kernel launch | one line every 4 cycles | 5.09 cycles per line (open), from the first line's beat 0 to the last line's beat 3 at the L2 port. The workload has 64 new lines, two per set, whose half 0 all eight cores fetch in the same order from the same cycle. Each core presents one fetch a cycle, sweeping over the first 24 lines that it has not yet hit, so a missed line is fetched again when the sweep returns to it, after one fetch of each other line in the window. The L2 sends beat 0 in the cycle after the request, oldest request first, and returns each of its 16 credits in the cycle after a line's beat 3. | bench workload, 5d8639b, repeated on e2592ce and d294f33 |
| Fill latency, L2 port to SRAM write | at most 7 cycles | 7 (first beat of a half), 6 (second), RTL and placed top netlist | check-fill-latency, check-fill-latency-layout, 350effd; the RTL again on d294f33, both in CI's run of d391975 |
| Texture bus | exactly 2 register stages | 2 in every run | bench, 5d8639b |
| Bench time, all runs together | under 40 s | 36.5 s in Verilator for the 12 runs and the two at `WAYS` = 4, on a loaded machine (a507991); 16.3 s wall in the four-state simulator, all runs from one compile (116.9 s of processor time) | bench, a507991; bench-sim in CI's run of ab96713 |
| Mutants caught (bars 26 of 30, 14 of 20) | | 27 and 18 (partition), 28 and 17 (top, same survivors on a7b3bf9) | sign-off mutants, 5d8639b; top `--only mutants` on a7b3bf9 |
| Coverage of lines and branches | 90% | 98.1% and 98.0% (partition), 99.3% and 99.2% (top, also on a7b3bf9) | sign-off coverage, 5d8639b; top `--only coverage` on a7b3bf9 |
| Partition setup slack, slow corner, at CI's last stage | at least -33 ps placed | CI now routes the partition: +1.9 ps setup and +8.5 ps hold (fast) in the flow metric on the routed partition, 0 router violations | CI rehearsals, 8ffd560 and d391975 |
| Top placed setup slack, slow corner | at least -33 ps | -114.2 ps in CI's flow metric (open: the bands' fetch clamp enable copies into the partitions' fetch address inputs on placement estimates with ideal clocks); -400.3 ps at d391975, before the claims were retimed; -32.8 ps before the lanes (runs t21 and t23) | CI rehearsals, dc8329d and ab96713; d391975; t21, t23 |
| Partition routed | no violation, setup slack 0 | 0 router violations, setup +2.6 ps and hold +7.5 ps in sign-off | p10, f7a9941 (p11 repeats it at fdf3a6c) |
| Top routed | no violation, setup slack 0 | 0 router violations on the final database; run g7's whole sign-off run: setup -86.6 ps slow in func and rail_off at the texture's stage-2 clock gate enable, the next -43.6 ps, 557 register endpoints missing by 7.90 ns in all, met typical and fast, `pwr_sleep_ack` 11.2 ps over its 666 ps bound, hold met at every corner (+0.9 ps fast), 14 pins over the slew limit at the slow corner (seven lane ends up to 0.3615 ns, one clock gate's output net at 0.3487 ns) and seven at the others; in the flow on OpenROAD's extraction -86.8 ps, hold +9.8 ps slow and +2.2 ps fast; run g6: -123.3 ps, 655 endpoints, 10.2 ns, hold -13.6 ps slow on 213 texture inputs; run f1: -126.0 ps, 1,029 endpoints, 37.3 ns; run m1 (outputs at 4 and 6 fF, clamp enable paths false): -66.9 ps, 272 endpoints, 2.5 ns, hold met, five lane ends | g7, 1683cdd; g6, c0b9748; f1, d391975; m1, ea0534b |
| Partition utilization | 63% | 57.6% (open) | p10, f7a9941 |
| Channels between partitions | at most 12 um | 10.06 um | layout measurement, t7e and t23 |
| SLVT share | at most 28% of cells | 15.5% (partition), 15.4% (top, run g7's ECO stage), 10.2% (run m1) | layout measurement, p11, m1; flow, g7 |
| Static IR drop | at most 3% at 1.25 times peak power, 0.4% in a partition and 2.0% in the top | top, run g7's whole run: 4.02% on VDD (open: the channel of the texture's stage-1 registers over the south row), 0.86% on VDD_SW and 1.28% on VSS with each partition at 115.0 mW; run g6: 4.26% on VDD; run f1: 7.92%; run m1: 3.80% with the partitions at 92.0 mW; partition 1.0% against its 0.4% share (open) | g7; g6; whole run f1; whole run m1; p11 |

## What is closed and what is open

Closed:

* The specification, the interface and the integration notes (doc/), with the design review table
  whose every row names the test or run that covers it.
* Two Murphi models of the fill protocol and of the lookup pipeline, which pass at their smallest
  colliding size, and whose broken variants each fail (`make model`).
* The RTL of both levels at full size, frozen at a7b3bf9, and the self-checking testbench with its
  reference model. Every run passes in Verilator and in the four-state simulator, and the mutant bars
  and coverage are met at both levels (sign-off function groups on 5d8639b, and at the top again on
  a7b3bf9 with the same survivors). Each check added for a
  surviving mutant or a review case was seen to fail on a hand mutation, and each survivor of the
  sign-off draw is listed with the reason it cannot show at the ports (doc/verification_checks.rst).
* The project's own checks, each seen to fail on its bad input: no unknown control output after
  reset (RTL and synthesized top), the rail-off run with every partition output forced unknown (RTL
  and the placed top's netlist), the fill latency of each beat (RTL and placed top), scan shift
  through every chain of the partition, flat timing across the hierarchy at the slow and fast
  corners, and the layout figures (utilization, channels, SLVT share, supply rails, layers). CI runs
  them on its layouts.
* The partition (run p10, repeated as run p11): routed with no violation, DRC and LVS clean, setup and
  hold met at every corner, no slew or capacitance break; the whole sign-off run passes 27 groups, with
  the drop open.
* Placed timing of the partition within the -33 ps target: the routed partition meets setup and hold
  (+1.9 and +8.5 ps in CI's flow metric). The partition's timing views hold its extracted wires: before
  commit 8ffd560 they held none (clock to `fetch_rsp_data` 298 ps at the slow corner where the wires
  give 495 ps), and every top run before t13 was placed and balanced against them. Sign-off, which
  reads the layouts flat, was not misled.
* The texture bus on lanes over the partitions (commits 700c87c and ea0534b,
  runs/l1_top_texture_lanes.rst), as the plan puts its wires: each bit has one M6 height over a
  partition row, on which its pins, its stage registers in the channels at a quarter and three
  quarters of the width and its repeater in the middle channel stand, so each span is one straight
  wire of about 320 um on layers the partitions leave free, and the spine is left to the fill
  broadcast and the miss path. Sign-off at the slow corner went from -160.2 ps with 2,045 endpoints
  missing by 102.3 ns (run t23) to -88.4 ps, 475 endpoints and 13.5 ns (run l1) and -72.1 ps, 449
  endpoints and 14.7 ns (run l3), with the texture's spans and the fill broadcast met; the routed top
  has 54,539 cells where run t23 had 62,801, and its detailed route takes under a minute. Run m1's whole run: -66.9 ps, 272
  endpoints and 2.5 ns at the slow corner, the typical and fast corners and hold met.
* The top's routing (runs t15 to t23, runs/t15_top_routing_capacity.rst): with every track taken as
  free, the global router put the spine's long nets on M2 and M3 and changed layer every few um (a
  100 um texture piece crossed M2, M4 and M6 with 141 vias, about 45 ohm per um), so the texture's
  routed wire took about 1 ps per um where the placement estimate gave 0.55. The global router now
  leaves a share of each layer aside (commit 6c8dcf1): the routed top went from -230.6 to -150.3 ps in
  the flow (run t16), and its detailed route ends clean in one call in 5 minutes, where it took 20. The
  ECO stage sizes up the registers that start failing paths (commit 14af32f, run t18: -124.1 ps), pads
  hold ends that its repair leaves under 8 ps where setup allows, and repairs the drivers to the slew
  limits less 20%, since sign-off read one long net 22% slower than the flow (commit f0a3b22).
* The top (run g7, commit 1683cdd): its whole sign-off run passes lock, size, structure, design,
  equiv, rtl, bench, coverage, gatesim, mutants, crossings, placement, macros, grid, parasitics,
  corners, power, drc, exceptions, constrained, sdc, lvs and routing, and all 24 measured items of
  clocks, with hold met at every corner and setup at the typical and fast corners. Run m1's whole
  run (commit ea0534b) before it passed size, structure, design, equiv, rtl, bench, coverage,
  gatesim, mutants, crossings, placement, lvs, parasitics, corners, power, drc, constrained,
  exceptions, sdc, grid, macros and routing, and run f1's (commit d391975) lvs, grid, parasitics,
  corners, macros and drc too. Run t18's whole run (commit 14af32f) before them passed drc, lvs,
  routing, grid, macros, power, crossings, placement, parasitics, corners, constrained, exceptions,
  sdc, gatesim, equiv, rtl, structure, size, bench, coverage and mutants.
* The top's tree stage (commits dc8329d and c0b9748, runs/g1_top_clock_balance.rst) judges each clock
  gate and leaf buffer by the mean clock arrival of the registers below it, moves a late one up its
  branch and gives an early one delay cells, and then stitches each scan chain again leaf by leaf at
  the scan pins, keeping the port buffers. Against run f1, the ECO stage's hold cells fell from 7,179
  to 3,351 (run g6), the port registers' own clock delay cells from 2,566 to 625 of them delayed, the
  routed top from 59,588 to 55,309 cells, and the drop on VDD from 7.92% to 4.26%; the port skew
  bar, on the other hand, failed on 519 port registers of run g6 where run m1 failed on 31.
* The top's ECO stage (commit 1683cdd, runs/g7_top_clock_trim.rst) judges its first and last steps on
  OpenROAD's extraction, since the router's own extraction read run g6's hold at the slow corner 15.6
  ps better than it (+0.5 against -15.1 ps, the sign-off figure being -13.6 ps) and its setup 17.9 ps
  better. Right after the route it takes delay cells out of the chains whose registers come over 10
  ps after the mean clock arrival (the tree stage inserts them while the timer reads their nets
  without wires, and they came out longer once routed), and at the end it pads the ends under 8 ps
  of hold at either corner. On run g6's routed database (run g7): 146 delay cells out of 64 chains,
  hold met at every corner in sign-off, setup from -123.3 to -86.6 ps and from 10.2 to 7.90 ns in
  all, port skew from 519 port registers over the bar to none, the drop on VDD from 4.26% to 4.02%.
* Electrical of the top: run t18's whole run found two pins over the 320 ps slew limit (360 and 349
  ps, where the flow read 296 and 298 ps); with the ECO stage of commit f0a3b22, which repairs to the
  limits less 20%, run t23 passes the electrical group (19 of 19 items). Runs m1 and f1 fail it on
  five and nine lane ends, and runs g6 and g7 on seven lane ends and, at the slow corner, the seven
  pins of one x1 clock gate's output net (open, below): the ECO stage can't repair a lane, which is
  kept as it is, and leaves clock gates as they are.
* Clocks of the top: in run t18's whole run the texture's output registers, sized up by the ECO
  stage, came 37.5 ps after the mean clock arrival against the 33.3 ps port skew bar; since commit
  5ad0827 the port registers keep their size, and run t23 passes the clocks group (24 of 24 items).
  Run m1 failed its port skew on 31 registers, run g6 on 519, and run g7 meets it at every corner
  (the run failed the clocks group only on the stale pending row).
* The top's static drop with the zoned M8 grid and the partition's supply straps given to the top in
  7.5 um pieces (commit 82d3072): 0.69% on VDD_SW, 1.01% on VDD and 1.08% on VSS against the top's 2.0%
  (`signoff run --only ir,grid` on run t20, which also passes the grid group; run t20 routed with no
  violation in the first call).
* The top (run t7e): routed with no violation, GDS holding the partition's final layout eight times with
  the north row mirrored, every port buffered in run t7e (not in run t8, above), no slew or capacitance break, DRC and LVS clean, and hold
  met in every mode and corner. Its placement flow restitches the scan chains on the timed placement,
  builds the texture bus, the fill broadcast and the rail inputs as even repeater chains, routes the
  nets between the spine and the strips through the channels, and boxes the arbiter, the table and the
  fill lookup with their gates (runs/t7_top_buses.rst). Scan is stitched at both levels (the shift
  simulation passes through all 73 chains of run t7e's netlist), the clock trees are built, and the top
  has its power intent (constraints/silverbell_icf.upf) and the bump sources of the drop analysis.
* A whole `signoff run --record` at each level, with the excerpts in runs/p10_partition_channel_mouth.rst,
  runs/t15_top_routing_capacity.rst (run t18), runs/l1_top_texture_lanes.rst (run m1) and
  runs/g7_top_clock_trim.rst (run g7), and run g7's figures in runs/signoff.csv.
* Fairness of the pending table when it is full: a miss refused for want of an entry claims the next
  free one, and claims are served oldest first while merges go on (commit d294f33). The bench's
  `starve` run, which failed before (partitions 0, 2 and 4 got 8, 4 and 7 requests in 5,000 cycles
  against about 410 for the others), now gives each of partitions 0 to 5 208 or 209 requests with at
  most 7 allocations of wait, at `WAYS` = 8 and 4; `l2_reset_cut` shows no beat-order assertion
  firing when an L2 reset by `rst_n` cuts a line. The claims are updated from the registered outcome and the oldest
  claimant decoded a cycle ahead (commits 38d1d05 and a507991), which took the placed top from -400.3
  to -114.2 ps and the table's decision paths from -106.1 ps (run f1) to -54.3 ps (run g6) routed in
  the flow, with every bench run's output unchanged.
* The constraints and checks as stated: every top output is timed at 10 fF in every mode and in
  sign-off, the paths from the fetch clamp enables to the fetch responses are timed, the drop
  analysis counts each partition at its specified macro power plus its own cells (115.0 mW), and CI's
  flow gate judges the router's violation count of every routed level (its self test fails on a
  layout with 3 violations). What they show is listed below where it misses.
* The bench's runs in the four-state simulator: all twelve from one compile, 16.3 s wall in CI's run of ab96713; CI runs them.
* The equivalence of each level's netlists with the RTL, in two jobs (RTL against synthesis from a held
  reset, synthesis against the latest layout register by register).

Open (each miss of the sign-off command that a run has shown is listed in signoff/pending with its figure and cause):

* Timing of the top. Run g7, the layout of record (commit 1683cdd), in its whole sign-off run:
  setup -86.6 ps at the slow corner in func and rail_off at one end, the texture's stage-2 clock gate
  enable from `stage1_valid`, whose register stands about 640 um from the gate and whose path spends
  0.32 ns in three repeaters (-63.1 ps on run m1); the next are the table's line compares into its
  state (-43.6 ps), the rail sequencer's `ctl_idle` inputs (-41.1 ps), the L2 fill inputs (-37.8 ps)
  and the fill broadcast into the partitions (-36.3 ps); 557 register endpoints miss by 7.90 ns in
  all (run g6: -123.3 ps, 655, 10.2 ns; run f1: -126.0 ps, 1,029 endpoints, 37.3 ns; run m1: -66.9
  ps, 272, 2.5 ns). `pwr_sleep_ack` misses its 666 ps bound by 11.2 ps; the fetch responses pass at
  10 fF. Hold is met at every corner. Electrical fails on seven texture lane ends over the 320 ps slew
  limit at every corner (up to 0.3615 ns, 0.3556 ns fast, so the wire sets it) and, at the slow
  corner, on the output net of the x1 clock gate of the arbiter's queue 5 entry 3, which drives six
  buffers of its branch at 0.3487 ns; on the flow's timer an x2 gate read 178 ps there but put its
  branch earlier and hold at the fast corner at -2.2 ps, and no layout with it was made. Timing-driven
  placement, and the skew between leaves after the tree stage (38.9 ps of spread on run g4), move
  these by tens of ps from run to run.
* Drop of the top on run g7: 4.02% of static drop on VDD (28.2 mV) in the channel over the south row
  where the texture's stage-1 registers and their clock buffers stand (4.26% on run g6, 7.92% on run
  f1, 3.80% on run m1), with each partition counted at 115.0 mW, its own cells' 22.95 mW with the
  specified macro power; VDD_SW reads 0.86% and VSS 1.28%.
* The partition's static drop: 1.0% on VDD and 0.9% on VSS at the tag macros against its 0.4% share.
  The check counts a tag macro at 5.67 mW (the kit's Liberty view gives 4.17 mW and the limits add the
  specified 1.5 mW). Two straps over each tag macro brought the macros under the share, but cells at the
  macros' clock ends then stood at 0.59%, and setup and slew broke (run p11a); every change that also fed
  those cells broke detailed routing (runs/p11_partition_drop.rst).
* The kernel-launch delivery rate, 5.09 cycles per line against 4. Each partition has four fill
  slots, and a slot stays busy about 17 cycles from its reservation to its tag write, so four lines
  are in flight at most (review table, row O-1).
* The levels check: no sign-off run of the partition has judged the GDS that the top holds (the
  partition built from commit e2592ce's files on this machine), and the partition's own whole run
  (p10) is open on its drop.
* Partition utilization: 57.6% against 63%.
* The macro models hold their read data while the chip enable is low, where the kit's tag macro model
  returns unknown; a design that relied on held read data would not be caught by the bench.
* CI routes the partition but places the top only: the top's stages after placement, about 20
  minutes at eight threads with its GDS (run g6) and more at CI's four, would take CI past its 30
  minute aim (see below).
* The bench's four-state runs take 116.9 s of processor time in all, in parallel; 16.3 s is their wall time (CI's run of ab96713).

## Building and testing

The project needs the sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures
and the GDS merge, Verilator, Python 3 and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. `make model` also needs rumur.

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the sign-off command's function groups (lock, design, bench, mutants) at both levels, the
flow at full size (the partition through detailed route, its ECO stage and the views of its routed
database; the top through placement on those views), the early sign-off checks on the placed
layouts, the flow gate, the project's own checks on those layouts and the equivalence of each
level's latest netlist with the RTL, and the bench's four-state runs. The flow gate judges the
router's violation count on the final database of every level that is routed, which each level's
ECO stage writes, and cannot run on a routed level without it. In a fresh clone with an empty HOME it
passed at commit bfb7560 in 47.3 minutes, at ab96713 in 47.1, at 956148b in 65.4 and at dc8329d in
55.1, beside sign-off runs and top flow runs on the same machine (at d391975 in 50.2 minutes, at
ea0534b in 25.9). In each of the last four the routed partition read +1.9 ps of setup
and 0 router violations, the top's placement -114.2 ps (the bands' fetch clamp enable copies into the
partitions' fetch address inputs, on placement estimates with ideal clocks), and flat timing at the
slow corner -197.5 ps on band 6's fetch clamp enable copy into partition 6's fetch port registers.
The top's stages after placement
took about 20 minutes at eight threads in run g6 (with its GDS), so CI stops at the top's placement;
they and the whole sign-off runs are made from make as below (`make signoff`).

| Command | What it does |
|---|---|
| `make bench` | the testbench's runs in Verilator, and the `starve` and `l2_reset_cut` runs again at `WAYS` = 4 |
| `make model` | the Murphi models of the fill protocol and the lookup pipeline (outside CI) |
| `make place-partition`, `make groute-partition`, `make route-partition`, `make eco-partition`, `make views-partition` | partition flow stages, the views from the routed database |
| `make place-top`, `make groute-top`, `make route-top`, `make eco-top` | top flow stages |
| `make check` | floorplan and scan targets, flow gate, self tests of the own checks |
| `make ci-own` | the own simulations and layout measurements that CI runs |
| `make check-scan`, `make measure-layers` | scan shift through the top's chains, layer use of the routed levels |
| `make equiv-partition equiv-top` | equivalence of the latest netlists with the RTL |
| `signoff run signoff/icf_partition.toml --out DIR` | the whole sign-off of a level, after its routed stages |

Make `build/` a link to a folder with room (a run of both levels takes a few GB) before the first
build. Every stage is redone when the content of its inputs changes. Thread counts are pinned
(`THREADS`, default 8; `TOP_THREADS`, default 4), since the results repeat exactly only at a fixed count.
The top's layout of record (run g7, and run g6, whose routed database it continues) was made with
`TOP_THREADS=8`.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `icf_pkg.sv` holds `WAYS` and the sizes |
| tb/ | the self-checking testbench and its reference model; tb/ram/ the project's macro models |
| tests/ | the own checks' benches; tests/cases/ the inputs that the own checks must fail on |
| model/ | Murphi models |
| constraints/ | SDC by level and mode, and the top's power intent |
| flow/ | one Tcl script per layout stage, the stage settings and make includes |
| tools/ | everything that names a particular tool: command lines, the synthesis script, hooks |
| scripts/ | the own checks |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review, own checks, pictures |
| runs/ | the run table (runs.csv) and the records of the runs that decided something |
