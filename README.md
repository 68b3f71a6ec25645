# Silverbell-ICF

Silverbell-ICF is the instruction fill network and the eight per-core instruction caches of one
compute-GPU shader cluster, in ASAP7 at 1.5 GHz. Each of the eight identical partitions
(`icf_partition`) is one core's 32 KB, 8-way instruction cache with 128-byte lines in 16 data and 8
tag SRAM macros, on a switched rail. The top (`silverbell_icf`), on the always-on rail, merges the
partitions' misses in a 16-entry pending-subscriber table, sends one request per line on a
credit-based L2 port, broadcasts every fill beat to all subscribers at once, and carries the
texture return bus, a register ring node, the rail sequencer and the clamps. The block is placed
16 times on the chip.

![Partition after placement (run p7): the sixteen data macros in facing pairs (grey) with the way
select of each pair fenced in its channel (orange), the tag macros in the band, and the rest of the
logic (blue); the outer edge with the fetch pins is at the bottom](doc/pictures/icf_partition_placed.png)

**Status: not signed off.** Both levels are synthesized at full size and placed on their designed
floorplans. Neither level is routed yet. The figures below come from the runs and commits named in
each row; runs/ holds the records.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition size | about 32,000 cells, at most 64,000 | 11,342 synthesized, 18,039 placed (`WAYS` = 8) | p7, 134436a |
| Top size, own cells | about 28,000 cells, at most 56,000 | 25,564 synthesized, 39,383 placed | t4, 7f84a89 |
| Hit throughput per core | 64 bytes per cycle | 64 | bench workload, 63cb5bc |
| Hit latency | at most 5 cycles | 4 in every run | bench, 63cb5bc |
| Line delivery at a kernel launch | one line every 4 cycles | 5.09 cycles per line (open) | bench workload, 63cb5bc |
| Fill latency, L2 port to SRAM write | at most 7 cycles | 7 (first beat of a half), 6 (second) | check-fill-latency, 63cb5bc |
| Texture bus | exactly 2 register stages | 2 in every run | bench, 63cb5bc |
| Partition placed setup slack, slow corner | at least -33 ps | +6.5 ps | p7, 134436a |
| Top placed setup slack, slow corner | at least -33 ps | -106.7 ps (open; -38.2 ps in run t3 with a one-entry miss buffer) | t4, 7f84a89 |
| Partition setup slack at global route | 0 | -173.6 ps, no overflow, 17,189 tracks over 115% (open) | p8, 44d8b2c |
| Top setup slack at global route | 0 | -339.8 ps, no overflow (open) | t3, 2e4f36e |
| Partition utilization | 63% | 56.6% (open) | p7, 134436a |
| Channels between partitions | at most 12 um | 10.04 to 10.06 um | t3, 2e4f36e |
| Channels between facing macros | about 10 um | 11 um, set from the congestion map | p2, 1cab203 |
| SLVT share | at most 28% of cells | 13.4% (partition) | p7, 134436a |
| Mutants caught (bars 26 of 30, 14 of 20) | | 26 and 18 (partition), 26 and 15 (top) | sign-off in CI, 63cb5bc |
| Coverage of lines and branches | 90% | 99.0% and 99.0% (partition), 99.7% and 99.5% (top) | sign-off, cbb2fb2 |
| Static IR drop | at most 3% at 1.25 times peak power | not run | |

## What is closed and what is open

Closed:

* The specification, the interface and the integration notes (doc/), with the design review table
  whose every row names the test or run that covers it.
* Two Murphi models of the fill protocol and of the lookup pipeline, which pass at their smallest
  colliding size, and whose broken variants each fail (`make model`).
* The RTL of both levels at full size, and the self-checking testbench with its reference model. All
  ten runs pass in Verilator and in the four-state simulator (commit 70953c0), and the mutant bars
  and coverage are met at both levels.
* The project's own checks: no unknown control output after reset, the rail-off run with every
  partition output forced unknown, and the fill latency of each beat. Each is seen to fail on its
  bad input.
* Both levels synthesized and placed on their designed floorplans. The partition meets its placed
  timing.
* The equivalence of each level's netlists with the RTL, in two jobs: the RTL against the synthesized
  netlist from a held reset, and the synthesized netlist against the latest layout register by
  register (commit 8a835f9; each job under 15 s on the netlists of the last CI run).

Open, each listed in signoff/pending or in the table above with its cause:

* The kernel-launch delivery rate, 5.09 cycles per line against 4. Each partition has four fill
  slots, and a slot stays busy about 17 cycles from its reservation through the miss path, the L2
  and the fill path to its tag write, so four lines are in flight at most. Three changes
  (a shorter request path, the miss sent with the miss response, a credit queue per partition)
  brought it from 6.06 to 4.86, and the registered grant that placement needs costs it back to 5.09.
  The review table has the detail (row O-1).
* The top's placed timing, -106.7 ps against -33 ps: the miss arbiter's registered verdict into
  the compares and the grant (-98 ps), and the fill inputs of the partition views (-107 ps). Both
  levels at global route. Neither level is routed: the partition's detailed route left 8,059
  violations in the channels of the row along the spine (run p7).
* Partition utilization of 56.6% against 63%. The logic needs about half the cell area that the
  target assumed, and the macro rows fix the outline.
* Routing: the partition's detailed route on the floorplan of run p8 leaves 140 router violations and
  stops at extraction on 54 shorts, so it has no GDS or final views yet. The top is not routed; its
  scan stitching, power intent, bump sources and route settings are kept on the branch
  `top-layout-wip`, which has not run in CI (global route -297.3 ps there).
* The own checks added in `scripts/measure.mk` and `tools/netlist_sim.mk` (scan shift through every
  chain, flat timing, layout figures, rail-off and fill latency on layout netlists) run from make
  outside CI, see doc/verification_checks.rst. On today's databases they find: 21 macro clock
  buffers of the partition with no supply connection, hold buffers between partition outputs and
  their clamps on the top's global route (branch above), and flat setup about 300 ps short at the
  fill inputs.
* IR drop, the power grid checks, GDS, LVS, a whole sign-off run and the RTL freeze have not been
  done. Scan shift simulation has run on the partition's global route and on the stitched top of the
  branch above, and passed. The flow has scan, clock tree, routing and GDS stages. Scan insertion has run
  in the partition, where its chains are stitched, and the clock tree at both levels. The top's own
  chains are not stitched yet.

## Building and testing

The project needs the sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures
and the GDS merge, Verilator, Python 3 and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. `make model` also needs rumur.

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the sign-off command's function groups (lock, design, bench) at both levels, the flow at
full size at both levels as far as each level goes, the early sign-off checks on the placed
layouts, the project's own checks and the equivalence of each level's latest netlist with the RTL.

| Command | What it does |
|---|---|
| `make bench` | the testbench's runs in Verilator |
| `make model` | the Murphi models of the fill protocol and the lookup pipeline (outside CI) |
| `make place-partition`, `make groute-partition`, `make views-partition` | partition flow stages |
| `make place-top`, `make groute-top` | top flow stages |
| `make check` | floorplan and scan targets, flow gate, self tests of the own checks |
| `make check-xprop check-rail-off check-fill-latency` | the own four-state and latency checks |
| `make equiv-partition equiv-top` | equivalence of the latest netlists with the RTL |

Make `build/` a link to a folder with room (a run of both levels takes a few GB) before the first
build. Every stage is redone when the content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `icf_pkg.sv` holds `WAYS` and the sizes |
| tb/ | the self-checking testbench and its reference model; tb/ram/ the project's macro models |
| tests/ | the own checks' benches; tests/cases/ the inputs that the own checks must fail on |
| model/ | Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | one Tcl script per layout stage, the stage settings and make includes |
| tools/ | everything that names a particular tool: command lines, the synthesis script, hooks |
| scripts/ | the own checks |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review, own checks |
| runs/ | the run table (runs.csv) and the records of the runs that decided something |
