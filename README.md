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

![Routed top (run t6): the eight partitions, the north row mirrored, with the spine between the
rows and the always-on strips along the north and south edges](doc/pictures/silverbell_icf_routed.png)

**Status: not signed off.** Both levels are routed with no router violation and have GDS, and a whole
sign-off run has been made at each level in every mode. The partition's run (p10) ends SIGNOFF OPEN:
27 groups pass and only its static drop is open. The top's run (t6) ends SIGNOFF FAIL: 23 groups pass;
ir, clocks and drc fail (drc only on a pending row that the run showed to be stale, since removed),
and slack, levels and goals are open. The figures come from the runs and commits named in each row, runs/ holds the records, and signoff/pending lists
every miss. This README describes commit ac21922 and its successors up to the one that
changed it last; each figure names the run and commit that made it.

**RTL freeze.** The RTL is frozen at commit 2faf02b. A later change to rtl/ needs a reason from a
report, a review finding or a failing test, named in its commit message. No RTL change was made since.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition size | about 32,000 cells, at most 64,000 | 23,175 placed and routed (`WAYS` = 8) | p10, f7a9941 |
| Top size, own cells | about 28,000 cells, at most 56,000 | 28,254 synthesized; 64,322 in the routed layout, with 4,642 port buffers added at placement (open) | sign-off size and layout measurement, t6, 358307e |
| Hit throughput per core | 64 bytes per cycle | 64 | bench workload, 5d8639b |
| Hit latency | at most 5 cycles | 4 in every run | bench, 5d8639b |
| Line delivery at a kernel launch | one line every 4 cycles | 5.09 cycles per line (open) | bench workload, 5d8639b |
| Fill latency, L2 port to SRAM write | at most 7 cycles | 7 (first beat of a half), 6 (second), RTL and placed top netlist | check-fill-latency, check-fill-latency-layout, 350effd |
| Texture bus | exactly 2 register stages | 2 in every run | bench, 5d8639b |
| Bench time, all runs together | under 40 s | 18.3 s in Verilator; 43.4 s in the four-state simulator on a loaded machine (open) | bench and bench-sim, 5d8639b |
| Mutants caught (bars 26 of 30, 14 of 20) | | 27 and 18 (partition), 28 and 17 (top) | sign-off mutants, 5d8639b |
| Coverage of lines and branches | 90% | 98.1% and 98.0% (partition), 99.3% and 99.2% (top) | sign-off coverage, 5d8639b |
| Partition setup slack, slow corner, at CI's last stage | at least -33 ps placed | -19.0 ps at global route in the flow metric (listed in signoff/pending) | CI rehearsal, ac21922 |
| Top placed setup slack, slow corner | at least -33 ps | -188.0 ps (run t6); -354.1 ps in CI's placement on the partition's global-route views (open) | t6, 358307e; CI rehearsal, ac21922 |
| Partition routed | no violation, setup slack 0 | 0 router violations, setup +2.6 ps and hold +7.5 ps in sign-off | p10, f7a9941 |
| Top routed | no violation, setup slack 0 | 0 router violations, setup -239.0 ps and hold +3.6 ps in the whole sign-off run (open) | t6, 358307e |
| Partition utilization | 63% | 57.6% (open) | p10, f7a9941 |
| Channels between partitions | at most 12 um | 10.06 um | layout measurement, t6 |
| SLVT share | at most 28% of cells | 15.5% (partition), 21.0% (top) | p10, t6 |
| Static IR drop | at most 3% at 1.25 times peak power, 0.4% in a partition and 2.0% in the top | 5.17% on VDD_SW and 4.64% on VSS with the partitions' specified power, VDD within (open) at the top; 1.0% in the partition against its 0.4% share (open) | sign-off ir, runs t6 and p10 |

## What is closed and what is open

Closed:

* The specification, the interface and the integration notes (doc/), with the design review table
  whose every row names the test or run that covers it.
* Two Murphi models of the fill protocol and of the lookup pipeline, which pass at their smallest
  colliding size, and whose broken variants each fail (`make model`).
* The RTL of both levels at full size, frozen at 2faf02b, and the self-checking testbench with its
  reference model. Every run passes in Verilator and in the four-state simulator, and the mutant bars
  and coverage are met at both levels (sign-off function groups on 5d8639b). Each check added for a
  surviving mutant or a review case was seen to fail on a hand mutation, and each survivor of the
  sign-off draw is listed with the reason it cannot show at the ports (doc/verification_checks.rst).
* The project's own checks, each seen to fail on its bad input: no unknown control output after
  reset (RTL and synthesized top), the rail-off run with every partition output forced unknown (RTL
  and the placed top's netlist), the fill latency of each beat (RTL and placed top), scan shift
  through every chain of the partition, flat timing across the hierarchy at the slow and fast
  corners, and the layout figures (utilization, channels, SLVT share, supply rails, layers). CI runs
  them on its layouts.
* The partition (run p10): routed with no violation, DRC and LVS clean, setup and hold met at every
  corner, no slew or capacitance break; the whole sign-off run passes 27 groups, with the drop open.
* The top (run t6): routed with no violation, GDS holding the partition's final layout eight times with
  the north row mirrored, every port buffered, no slew or capacitance break, and hold met in every mode
  and corner. Scan is stitched at both levels, the clock trees are built, and the top has its power
  intent (constraints/silverbell_icf.upf) and the bump sources of the drop analysis.
* A whole `signoff run --record` at each level, with the excerpts in runs/p10_partition_channel_mouth.rst
  and runs/t6_top_spine.rst, and the figures in runs/signoff.csv.
* The equivalence of each level's netlists with the RTL, in two jobs (RTL against synthesis from a held
  reset, synthesis against the latest layout register by register).

Open, each listed in signoff/pending with its figure and cause:

* Timing of the top: setup -239.0 ps at the slow corner in sign-off (run t6), at the miss arbiter's line
  compares in the spine centre, with the texture spans (-177.1 ps between its stages, -56.5 ps at
  `tex_out`) and the fill broadcast (-118.9 ps) next. It placed at -188.0 ps, against the placed target
  of -33 ps; about 140 ps of the texture span's miss is the derate on some 750 ps of clock tree that its
  registers, 700 um apart, do not share. In shift mode `pwr_rail_good` misses its bound by 0.14 ps.
* The partition's static drop: 1.0% on VDD and 0.9% on VSS at the tag macros against its 0.4% share.
  One M5 strap of each net crosses a 6 um tag macro; denser straps there gave 0.31% in a drop analysis
  of the floorplan but overflowed the global route (run p10).
* The kernel-launch delivery rate, 5.09 cycles per line against 4. Each partition has four fill
  slots, and a slot stays busy about 17 cycles from its reservation to its tag write, so four lines
  are in flight at most (review table, row O-1).
* The top's static drop with the partitions' specified power, 5.17% on VDD_SW and 4.64% on VSS against 2.0%, and the port skew of the bands' clamp-enable registers, clocked about 60 ps before the mean against 33.3 ps (run t6); neither cause was looked into. The levels check stays open until the partition's own run passes.
* Top size: 64,322 cells in the routed layout against at most 56,000. Partition utilization: 57.6%
  against 63%.
* Bench time in the four-state simulator: 43.4 s against under 40 s, measured on a machine loaded by
  other runs; no measurement on an idle machine was made (18.3 s in Verilator).
* The macro models hold their read data while the chip enable is low, where the kit's tag macro model
  returns unknown; a design that relied on held read data would not be caught by the bench.
* CI runs the flow through global route and placement, not through detailed routing (see below).

## Building and testing

The project needs the sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures
and the GDS merge, Verilator, Python 3 and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. `make model` also needs rumur.

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the sign-off command's function groups (lock, design, bench, mutants) at both levels, the
flow at full size at both levels through global route (partition) and placement (top), the early
sign-off checks on the placed layouts, the flow gate, the project's own checks on those layouts and
the equivalence of each level's latest netlist with the RTL. In a fresh clone with an empty HOME it
passed at commit 961641d in 9.5 minutes (8 threads; 14 minutes at ac21922). The top does not yet meet timing when routed, and
the routed stages of both levels add about an hour, so CI stops before detailed routing; the routed
stages and the whole sign-off runs are made from make as below (`make signoff`).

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
