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

![Routed top (run t14): the eight partitions, the north row mirrored, with the spine between the
rows and the always-on strips along the north and south edges](doc/pictures/silverbell_icf_routed.png)

**Status: not signed off.** Both levels are routed and have GDS, and a whole sign-off run has been
made at each level in every mode. The partition's run (p10, repeated to the figure as run p11) ends
SIGNOFF OPEN: 27 groups pass and only its static drop is open. The top's latest whole run is on run
t14 (flow of commit 8c8caff, routed with no router marker, on partition views that now hold the
partition's wires) ends SIGNOFF FAIL: 23 groups pass, among them drc, lvs, routing, grid, crossings,
sdc, constrained, exceptions and gatesim; clocks and electrical fail only because signoff/pending still
listed them (all their checks pass; the rows are now removed), and slack, ir, levels and goals are open.
The previous whole run (t8, commit 39e0e5a) ended SIGNOFF FAIL with 23 groups passing. Placed timing
is within the -33 ps target at both levels in CI. The figures come from the runs and commits named in
each row, runs/ holds the records, and signoff/pending lists every miss. This README describes
commit e836213 and its successors up to the one that changed it last.

**RTL freeze.** The RTL is frozen at commit a7b3bf9. A later change to rtl/ needs a reason from a
report, a review finding or a failing test, named in its commit message. The one change since the
freeze at 2faf02b (a7b3bf9) decodes the miss arbiter's taken-head selects a cycle ahead, for the top's
placed timing (runs/t11_top_arbiter_selects.rst); the bench's cycle figures did not change.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition size | about 32,000 cells, at most 64,000 | 23,175 placed and routed (`WAYS` = 8) | p10, f7a9941 |
| Top size, own cells | about 28,000 cells, at most 56,000 | 28,323 synthesized; 62,070 in the routed layout, with the port buffers, the bus repeaters and the hold cells (open) | synthesis and layout measurement, t14, 8c8caff |
| Hit throughput per core | 64 bytes per cycle | 64 | bench workload, 5d8639b |
| Hit latency | at most 5 cycles | 4 in every run | bench, 5d8639b |
| Line delivery at a kernel launch | one line every 4 cycles | 5.09 cycles per line (open) | bench workload, 5d8639b |
| Fill latency, L2 port to SRAM write | at most 7 cycles | 7 (first beat of a half), 6 (second), RTL and placed top netlist | check-fill-latency, check-fill-latency-layout, 350effd |
| Texture bus | exactly 2 register stages | 2 in every run | bench, 5d8639b |
| Bench time, all runs together | under 40 s | 18.3 s in Verilator (5d8639b); 17.5 s wall in the four-state simulator, all runs from one compile (79 s of processor time, load 15) | bench, bench-sim, 858041d; 15.3 s in CI's run at 9bca9ad |
| Mutants caught (bars 26 of 30, 14 of 20) | | 27 and 18 (partition), 28 and 17 (top, same survivors on a7b3bf9) | sign-off mutants, 5d8639b; top `--only mutants` on a7b3bf9 |
| Coverage of lines and branches | 90% | 98.1% and 98.0% (partition), 99.3% and 99.2% (top, also on a7b3bf9) | sign-off coverage, 5d8639b; top `--only coverage` on a7b3bf9 |
| Partition setup slack, slow corner, at CI's last stage | at least -33 ps placed | CI now routes the partition: +1.9 ps setup and +8.5 ps hold (fast) in the flow metric on the routed partition | CI rehearsal, 8ffd560 |
| Top placed setup slack, slow corner | at least -33 ps | -32.9 ps in CI's flow metric (below 0, so listed in signoff/pending); run t11 -0.2 ps, run t13 -15.3 ps, run t14 -32.9 ps (the arbiter's compares) | CI rehearsal, e836213; t11, t13, t14 |
| Partition routed | no violation, setup slack 0 | 0 router violations, setup +2.6 ps and hold +7.5 ps in sign-off | p10, f7a9941 (p11 repeats it at fdf3a6c) |
| Top routed | no violation, setup slack 0 | 0 router markers after the ECO stage, setup -230.6 ps slow and hold +2.2 ps fast in the flow; in its whole sign-off run setup -180.3 ps (open), hold -2.4 ps at the fast corner at one fetch input (open), drc, lvs and electrical met | t14, 8c8caff |
| Partition utilization | 63% | 57.6% (open) | p10, f7a9941 |
| Channels between partitions | at most 12 um | 10.06 um | layout measurement, t7e |
| SLVT share | at most 28% of cells | 15.5% (partition), 15.5% (top) | layout measurement, p11, t14 |
| Static IR drop | at most 3% at 1.25 times peak power, 0.4% in a partition and 2.0% in the top | top: 5.17% on VDD_SW and 4.64% on VSS with one feed point a strap at each pad's centre (whole run, 9bca9ad), 3.34% and 3.30% with feed points along the strap segment under each pad (90c6088), VDD within (open); partition 1.0% against its 0.4% share (open) | sign-off ir, runs t7e (whole run and `--only ir`) and p11; run t14's whole run gave 3.34% and 3.30% again |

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
* Placed timing at the slow corner within the -33 ps target at both levels: the routed partition meets
  setup and hold (+1.9 and +8.5 ps in CI's flow metric), and the top places at -32.9 ps in CI (runs
  t11 to t14, runs/t11_top_arbiter_selects.rst). The partition's timing views now hold its extracted
  wires: before commit 8ffd560 they held none (clock to `fetch_rsp_data` 298 ps at the slow corner where
  the wires give 495 ps), and every top run before t13 was placed and balanced against them. Sign-off,
  which reads the layouts flat, was not misled.
* The top (run t14, commit 8c8caff): routed with no router marker after its ECO stage (runs t10 and
  t13 kept 29 and 36 at the pending table's box, now sized for 40%). Its whole sign-off run (commit d226374's tree) passes drc, lvs, grid,
  macros, power, crossings, placement, parasitics, corners, gatesim, equiv, bench, coverage and
  mutants, and meets every slew, capacitance and port-buffer rule: electrical FAILs only because
  signoff/pending still listed it (runs/t11_top_arbiter_selects.rst).
* The top (run t7e): routed with no violation, GDS holding the partition's final layout eight times with
  the north row mirrored, every port buffered in run t7e (not in run t8, above), no slew or capacitance break, DRC and LVS clean, and hold
  met in every mode and corner. Its placement flow restitches the scan chains on the timed placement,
  builds the texture bus, the fill broadcast and the rail inputs as even repeater chains, routes the
  nets between the spine and the strips through the channels, and boxes the arbiter, the table and the
  fill lookup with their gates (runs/t7_top_buses.rst). Scan is stitched at both levels (the shift
  simulation passes through all 73 chains of run t7e's netlist), the clock trees are built, and the top
  has its power intent (constraints/silverbell_icf.upf) and the bump sources of the drop analysis.
* A whole `signoff run --record` at each level, with the excerpts in runs/p10_partition_channel_mouth.rst
  and runs/t7_top_buses.rst, and the figures in runs/signoff.csv.
* The bench's runs in the four-state simulator: all ten from one compile, 17.5 s wall; CI runs them.
* The equivalence of each level's netlists with the RTL, in two jobs (RTL against synthesis from a held
  reset, synthesis against the latest layout register by register).

Open, each listed in signoff/pending with its figure and cause:

* Timing of the top. Run t14's whole sign-off run: setup -180.3 ps at the slow corner in func and
  rail_off (the texture bus's middle span), 1,835 of 15,209 endpoints missing by 97.8 ns in all, -69.8
  ps at the typical corner and -10.7 ps at the fast one (`tex_in_data` into the first texture stage);
  `pwr_sleep_ack` misses its 666 ps bound by 54.1 ps; hold -2.4 ps at the fast corner from
  `fetch6_req_addr[33]` into partition 6. Run t8's whole run (the flow of commit 39e0e5a, on views without
  the partition's wires): setup -181.5 ps at the slow corner in func and
  rail_off, 1,833 of 14,890 endpoints missing by 106.9 ns in all (run t7e: -222.8 ps, 179.1 ns), on the
  texture bus's middle span and the fill broadcast to the west partitions, whose repeater chains give
  about 1 ps per um where 0.75 is needed, and at the ports, where the 5% derates of two 800 ps clock
  paths cost about 80 ps; `tex_out` misses its output budget by 24.7 ps; `pwr_sleep_ack` and
  `pwr_sleep_req` now pass. Port skew 37.4 ps at the slow corner against 33.3 (56 texture first-stage
  registers) (runs/t8_top_port_budgets.rst).
* Electrical of the top: run t8 left `l2_fill_valid` and `l2_req_credit` without a port buffer (the
  whole run FAILs on it). The flow keeps port buffers from commit 7e769ab. Run t14's flow leaves one
  pin 9% over the slew limit (`bus_repeater32230/A`), which sign-off does not see: its electrical
  checks all pass on run t14, and the pending row is removed.
* The partition's static drop: 1.0% on VDD and 0.9% on VSS at the tag macros against its 0.4% share.
  The check counts a tag macro at 5.67 mW (the kit's Liberty view gives 4.17 mW and the limits add the
  specified 1.5 mW). Two straps over each tag macro brought the macros under the share, but cells at the
  macros' clock ends then stood at 0.59%, and setup and slew broke (run p11a); every change that also fed
  those cells broke detailed routing (runs/p11_partition_drop.rst).
* The top's static drop: 3.34% on VDD_SW and 3.30% on VSS against 2.0% (run t8's whole run; `--only ir` on run t7e's layout
  at commit 90c6088 gave the same, feed points along the strap under each pad; 5.17% and 4.64% in the whole run with one
  point at each pad's centre). The check draws each partition's current at the middle of each of its
  full-height supply straps, so a row's current enters the grid along one line. A zoned M8 grid gave
  2.19% and 2.27% in analysis, and 0.69% and 1.17% with the partition's supply pins given in 7.5 um
  pieces, but with the new placement flow its detailed route did not converge (run t7k).
* The kernel-launch delivery rate, 5.09 cycles per line against 4. Each partition has four fill
  slots, and a slot stays busy about 17 cycles from its reservation to its tag write, so four lines
  are in flight at most (review table, row O-1).
* The levels check stays open until the partition's own run passes.
* Top size: 62,070 cells in the routed layout (run t14) against at most 56,000. Partition utilization: 57.6%
  against 63%.
* The macro models hold their read data while the chip enable is low, where the kit's tag macro model
  returns unknown; a design that relied on held read data would not be caught by the bench.
* CI routes the partition but places the top only: the top's routed stages take about 45 minutes
  more (see below).
* The bench's four-state runs take 79 s of processor time in all, in parallel; 17.5 s is their wall time.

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
level's latest netlist with the RTL, and the bench's four-state runs. In a fresh clone with an empty
HOME it passed at commit e836213 in 36.2 minutes, with a whole sign-off run of the top beside it
on the same machine (at e28f144, alone, in 27.7 minutes). There the routed partition read +1.9 ps of
setup and +8.5 ps of hold in the flow metric, the top's placement -32.9 ps, and flat timing at the
slow corner -46.2 ps at the partition boundary (a band's clamp enable into partition 1's fill slots). The top's routed stages add about 45 minutes, so CI stops at its placement; they and the
whole sign-off runs are made from make as below (`make signoff`).

| Command | What it does |
|---|---|
| `make bench` | the testbench's runs in Verilator |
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
