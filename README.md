# Silverbell-ICF

Silverbell-ICF is the instruction fill network and the eight per-core instruction caches of one
compute-GPU shader cluster, in ASAP7 at 1.5 GHz. Each of the eight identical partitions
(`icf_partition`) is one core's 32 KB, 8-way instruction cache with 128-byte lines in 16 data and 8
tag SRAM macros, on a switched rail. The top (`silverbell_icf`), on the always-on rail, merges the
partitions' misses in a 16-entry pending-subscriber table, sends one request per line on a
credit-based L2 port, broadcasts every fill beat to all subscribers at once, and carries the
texture return bus, a register ring node, the rail sequencer and the clamps. The block is placed
16 times on the chip.

![Routed partition (run p9): the sixteen data macros in facing pairs, the tag macros in the band
between the rows, and the wires of M1 to M5](doc/pictures/icf_partition_routed.png)

![Routed top (run t5): the eight partitions, the north row mirrored, with the spine between the
rows and the always-on strips along the north and south edges](doc/pictures/silverbell_icf_routed.png)

**Status: not signed off.** Both levels are routed and have GDS, and the whole sign-off run has been
made at each level in every mode. Neither passes: the partition keeps 96 router violations, both
levels miss setup at the slow corner, and the sign-off lists further misses below. The figures come
from the runs and commits named in each row, runs/ holds the records, and signoff/pending lists every
miss. This README describes commit ac457e1 and its successors up to the one that changed it last;
each figure names the run and commit that made it.

**RTL freeze.** The RTL is frozen at commit 2faf02b. A later change to rtl/ needs a reason from a
report, a review finding or a failing test, named in its commit message.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition size | about 32,000 cells, at most 64,000 | 22,749 placed and routed (`WAYS` = 8) | p9, fb75f8f |
| Top size, own cells | about 28,000 cells, at most 56,000 | 28,227 synthesized; 62,864 in the routed layout (open) | sign-off size and layout measurement, t5, 1145061 |
| Hit throughput per core | 64 bytes per cycle | 64 | bench workload, a6c7907 |
| Hit latency | at most 5 cycles | 4 in every run | bench, a6c7907 |
| Line delivery at a kernel launch | one line every 4 cycles | 5.09 cycles per line (open) | bench workload, a6c7907 |
| Fill latency, L2 port to SRAM write | at most 7 cycles | 7 (first beat of a half), 6 (second), RTL and placed top netlist | check-fill-latency, check-fill-latency-layout, 350effd |
| Texture bus | exactly 2 register stages | 2 in every run | bench, a6c7907 |
| Bench time, all runs together | under 40 s | about 31 s in Verilator; about 50 s in the four-state simulator (open) | bench, c8669d2 |
| Mutants caught (bars 26 of 30, 14 of 20) | | 27 and 18 (partition), 27 and 17 (top) | sign-off function groups, c8669d2 |
| Coverage of lines and branches | 90% | 98.1% and 98.0% (partition), 99.3% and 99.2% (top) | sign-off coverage, c8669d2 |
| Partition setup slack, slow corner, at CI's last stage | at least -33 ps placed | -17.1 ps at global route in the flow metric (listed in signoff/pending) | CI rehearsal, ac457e1 |
| Top placed setup slack, slow corner | at least -33 ps | -26.8 ps at density 0.55 before the rows moved; -446.5 ps at density 0.35, which routes (open) | t5, 1145061 |
| Partition routed | no violation, setup slack 0 | 96 router violations, -174.9 ps setup, +2.3 ps hold (open) | p9, fb75f8f |
| Top routed | no violation, setup slack 0 | 0 router violations, -289.0 ps setup, +1.2 ps hold (open) | t5, 1145061 |
| Partition utilization | 63% | 57.6% (open) | p9, fb75f8f |
| Channels between partitions | at most 12 um | 10.04 um | check-floorplan, CI rehearsal, 8a976b0 |
| SLVT share | at most 28% of cells | 12.8% (partition), 18.8% (top at global route) | p9, t5 |
| Static IR drop | at most 3% at 1.25 times peak power, 0.4% in a partition and 2.0% in the top | 1.63% at the top (partition power at its specified 92 mW not yet included); 1.0% in the partition against its 0.4% share (open) | sign-off ir, runs t5 and p9 |

## What is closed and what is open

Closed:

* The specification, the interface and the integration notes (doc/), with the design review table
  whose every row names the test or run that covers it.
* Two Murphi models of the fill protocol and of the lookup pipeline, which pass at their smallest
  colliding size, and whose broken variants each fail (`make model`).
* The RTL of both levels at full size, frozen at 2faf02b, and the self-checking testbench with its
  reference model. Every run passes in Verilator and in the four-state simulator, and the mutant bars
  and coverage are met at both levels (sign-off function groups on c8669d2). Each check added for a
  surviving mutant or a review case was seen to fail on a hand mutation
  (doc/verification_checks.rst).
* The project's own checks, each seen to fail on its bad input: no unknown control output after
  reset (RTL and synthesized top), the rail-off run with every partition output forced unknown (RTL
  and the placed top's netlist), the fill latency of each beat (RTL and placed top), scan shift
  through every chain of the partition, flat timing across the hierarchy at the slow and fast
  corners, and the layout figures (utilization, channels, SLVT share, supply rails, layers). CI runs
  them on its layouts.
* Both levels routed with GDS; the top's GDS holds the partition's eight times, the north row mirrored.
  Scan is stitched at both levels, the clock trees are built, and the top has its power intent
  (constraints/silverbell_icf.upf) and the bump sources of the drop analysis.
* A whole `signoff run` at each level in every mode, with the excerpts in runs/p9_partition_routed.rst
  and runs/t5_top_routed.rst; the partition's figures are recorded in runs/signoff.csv.
* The equivalence of each level's netlists with the RTL, in two jobs (RTL against synthesis from a held
  reset, synthesis against the latest layout register by register).

Open, each listed in signoff/pending with its figure and cause:

* Detailed routing of the partition: 96 router violations (115 by the sign-off check), all at the top
  of pair 1's channel in the outer row, where the router reports more nets than tracks. The same
  place holds the 8 DRC errors, the 28 LVS shorts, the slew misses and the worst setup paths
  (-162.2 ps in the sign-off run). It needs a floorplan change there (run p9).
* Timing of the top: -289.0 ps at the slow corner after routing (run t5), -396.1 ps at placement in CI.
  The partition's clock-to-`fetch_rsp_data` arc is 801.6 ps of a 666.6 ps period, the clock tree pads
  the top's registers to the partitions' inner latency of 314 to 457 ps, and the texture span is
  700 um in one cycle. At density 0.55 the top placed at -26.8 ps but did not route; at 0.35 it routes
  and places at -446.5 ps, so the routed flow misses the placed target of -33 ps.
* The kernel-launch delivery rate, 5.09 cycles per line against 4. Each partition has four fill
  slots, and a slot stays busy about 17 cycles from its reservation to its tag write, so four lines
  are in flight at most (review table, row O-1).
* The rest of the whole sign-off runs: the partition's IR drop (1.0% against 0.4%); at the top, DRC
  at the grid's via stacks (M6 width, V7 enclosure), LVS wells in the partition layout that the
  merged GDS holds (its route before fill), the clamp outputs' load, unbuffered input ports, and the
  levels check, which needs a passing partition. The crossing entries, an exception's comment, the
  gate-level bench fix and the constant-output entries came after the top's whole run and have not been
  judged by another whole run, which takes about 1 hour 50 minutes.
* Top size: 62,864 cells in the routed layout against at most 56,000 (28,227 synthesized).
  Partition utilization: 57.6% against 63%.
* Bench time in the four-state simulator: about 50 s against under 40 s (31 s in Verilator).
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
passed at commit ac457e1 in 14 minutes (8 threads). Neither level routes without a miss
yet, and a routed run of both levels takes about an hour, so CI stops before detailed routing; the
routed stages and the whole sign-off run are made from make as below.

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
