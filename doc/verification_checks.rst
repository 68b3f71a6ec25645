Verification checks
===================

Short four-state simulations check what the testbench does not: unknown values after reset, the
partitions' rail switched off, the fill latency, and scan shift through every chain. The first three
run on the RTL and on the top's netlists, and the scan shift runs on the layout netlists of both
levels. Scripts then measure the layouts for the targets that the sign-off command does not judge, and
time the top flat with every partition beneath it. Each is a make target that fails when its input is
missing, its run cannot be built or ends early, a line it reads cannot be parsed, or it finds a fault.
The simulations run on two threads in seconds, under ``build/verification``, and the measurements
under ``build/measure``. The benches are in ``tests/`` and drive only the top's ports, except where a
check below says that it reaches inside. Each check has a self-test target that shows it failing on a
bad input.

.. list-table:: Targets
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Run
   * - ``check-xprop``
     - Unknown control outputs after reset, on the RTL and, once synthesis has written it, on the
       synthesized top with the partition RTL beneath it
   * - ``check-rail-off``
     - The rail through sleep, off and wake, on the RTL, or on a top netlist given as
       ``SIM_TOP_NETLIST``
   * - ``check-fill-latency``
     - Fill latency of every beat to every subscriber, on the RTL or on ``SIM_TOP_NETLIST``
   * - ``check-rail-off-layout``, ``check-fill-latency-layout``
     - The same two benches on the top's latest layout netlist, ``RAIL_OFF_TOP_NETLIST``
   * - ``check-scan-partition``, ``check-scan-top``
     - Scan shift through every chain of the level's final netlist, in the order of its chain file
   * - ``views-partition-layout``, ``views-top-layout``
     - Netlist, parasitics and chain order of a level's latest layout database
   * - ``flat-timing-slow``, ``flat-timing-fast``
     - Setup at the slow corner and hold at the fast corner of the top with the partitions' netlists
   * - ``measure-partition``, ``measure-top``, ``measure-layers``
     - Utilization, channels, threshold mix, supply rails and wire length per layer
   * - ``sim-selftest``, ``scan-selftest``, ``rail-off-layout-selftest``, ``flat-timing-selftest``,
       ``measure-selftest``
     - Each check on a bad input, which it must fail

The netlist runs use the kit's cell models where the kit keeps them. The kit has models of the
regular threshold voltage only, so a run-time copy under ``build/verification`` renames them
for the other threshold voltages. Timing checks and specify paths are off.

Unknown control outputs after reset
-----------------------------------

Every register of the design starts unknown, and every input is driven to a known value. Both resets
are held low, the rail sequencer wakes the partitions, and the cores fetch from a pool of lines that
misses, fills and then hits, while texture words and ring frames pass. The cores then go quiet and
the rail is put to sleep and woken, ``rst_n`` is pulsed in mid-traffic, and then ``ring_rst_n``.

The reset reaches the top's registers through the two flops of its synchronizer, so a register is
known after the third rising edge at which the reset is low. From the fourth such edge on, every
rising clk edge checks that ``fetchN_req_ready``, ``fetchN_rsp_valid``, ``fetchN_rsp_hit``,
``l2_req_valid``, ``pwr_sleep_ack`` and ``tex_out_valid`` are known, and every rising ring_clk edge
checks ``ring_out_valid`` in the same way.

The top's own assertions are dropped from this run, because from an unknown start they see an
unknown reset at the first edges. Data outputs are not checked, since they may be unknown while their
valid is low. The partitions' macro models start with unknown contents.

The rail switched off
---------------------

After a wake and fetch traffic, the cores go quiet and a power controller in the bench raises
``pwr_sleep_req``. When ``pwr_sleep_ack`` rises, ``pwr_rail_good`` falls and the bench forces every
output port of every partition instance (``u_partition0`` to ``u_partition7``) to unknown. Texture
words and ring frames pass throughout, and ``rst_n`` is pulsed while the rail is off. The bench then
releases the outputs and raises ``pwr_rail_good``, the request falls, the block wakes and the cores
fetch again. The partition registers keep the forced unknown until they are loaded.

Registers start at 0 in this run, so that every unknown value comes from the forced outputs. The
check fails when any of the following is seen.

.. list-table:: Rail-off failures
   :header-rows: 1
   :widths: 35 65

   * - Where
     - Failure
   * - ``l2_*``, ``tex_out_*``, ``ring_out_*``, ``pwr_sleep_ack``
     - Unknown at any clock edge of their domain
   * - Texture bus
     - A word that is not the one sent two cycles before, or a valid that differs
   * - Ring
     - A forwarded frame that differs from the frame sent with its hop count lowered by one, a reply
       to the identity read that is wrong or missing, or a frame with no match
   * - Fetch outputs and ``scan_out[63:0]`` while off
     - Any bit that is not 0, which shows an open clamp, also during and after the reset
   * - Partition inputs while off
     - Any bit but the clock and reset that is not 0
   * - ``l2_req_valid`` and ``pwr_sleep_ack`` while off
     - A request, or the acknowledge low
   * - Any net of the top
     - Unknown for any time, read from the simulator's activity file by ``scripts/check_unknown.py``

The nets that carry a partition output to its clamp are left out of the last row. They are found
from the partition instances' connections in the top's source, RTL or netlist, and as the data
input of each clamp. The script fails unless some of them were unknown, which shows that the forcing
acted. The partitions' internal state is not made unknown, only their outputs.

Fill latency
------------

The cores first all fetch one sequence of lines, so that misses merge and each fill goes to many
partitions, and then draw from a larger pool. The L2 model sends each line's beats on consecutive
cycles, and each beat carries its own number in every 32-bit lane. A probe bound to every data macro
model sees each write at the macro's ``ce_in`` and ``we_in`` and finds the beat by its data. The
latency of a beat is counted from its cycle at the L2 port (cycle 0) to the edge that writes it, as in
the specification's fill table. The check fails when any write comes later than 7 cycles, when a write
carries data of no beat, or when a partition's data macro writes differ from four per miss that it
sent.

.. list-table:: Figures printed
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Meaning
   * - ``fill_first_beat_latency_cycles``
     - Largest latency of beats 0 and 2, which wait for their partner
   * - ``fill_second_beat_latency_cycles``
     - Largest latency of beats 1 and 3

The check measures the latency of the logic only. The timing of the two long hops in the placed
design is left to the timing runs.

Scan shift
----------

Every chain is loaded and unloaded through its scan ports in one shift of twice the longest chain's
length plus one cycle, with ``scan_en`` and ``test_mode`` high and both clocks at 10 ns. The chain
order comes from the chain file that the layout flow traces on its database, one line for each flop
with its chain, position, cell and the count of inversions from the scan input to its scan input pin,
and one end line for each chain with the count at its scan output. The kit's scan flops have only an
inverting output, so a chain inverts once at every flop. ``scripts/scan_shift_setup.py`` reads the
chain file, checks that every flop it names is in the netlist as the same cell, and writes the
bench's chain table and a copy of the netlist without its fill, tap and decap cells. At the top it
also traces each partition chain through the top's netlist, from ``scan_in[8p+k]`` through buffers,
inverters and the input gate to the pin of ``u_partitionP``, and from that partition's scan output
through its clamp to ``scan_out[8p+k]``, so that a partition chain at the top is the partition's
chain file with the top's inversions on either side. The partitions are their final netlist.

The bench drives a random pattern, the same for every run of one seed. After shift edge t, the
output of a chain of n flops must show the bit that entered at edge t - n + 1, inverted once for
every inversion of the chain. In the middle of the shift the bench also reads the inverting output
of every flop of every chain and compares it with the bit that the flop's place in the chain file
gives it, so a chain file whose order or inversions differ from the netlist fails flop by flop.

At the top the rail sequencer and every band's copies of the rail controls are scan flops, and in
shift they take pattern bits, which would close the clamps and gate the partitions' scan inputs if
``test_mode`` did not hold the rail-on state (review row DR-7). The bench therefore starts with a
reset of 12 cycles, which leaves the sequencer in OFF and every band with its clamps on, partition
reset asserted and clock stopped, and records each of these registers. The resets stay low through
the shift. The pattern is then set so that at the middle of the shift every one of these registers
holds its OFF value again, while every chain is half loaded, and the bench checks that they do.

.. list-table:: Scan shift failures
   :header-rows: 1
   :widths: 35 65

   * - Where
     - Failure
   * - Setup
     - A missing netlist or chain file, an unparsed line, a flop that is not in the netlist or is
       another cell, a chain that changes clock, a top scan path that reaches a cell other than a
       buffer, an inverter or a clamp, a scan port with no chain (the run is still made, and the bench
       fails it)
   * - Scan outputs
     - A bit other than the expected one, or unknown, after the chain's length
   * - Flops in the middle of the shift
     - A flop that holds another bit than its place in the chain file gives
   * - Rail registers
     - Unknown after the reset, or not in their OFF value in the middle of the shift

The check reports each chain's length, the bits compared and those that were wrong. A top whose own
chains are not stitched yet can be run by hand with ``--chains none``, which shifts the partition
chains through the top and fails on each of the top's own ports.

Layout netlists
---------------

``check-rail-off-layout`` and ``check-fill-latency-layout`` run the benches of the rail switched off
and of the fill latency on a copy of the top's layout netlist without its unconnected cells, with the
partitions as their RTL beneath it. The rail-off bench forces every partition output unknown while
the rail is off, as on the RTL, and requires the scan outputs of the partition chains
(``scan_out[63:0]``) to stay at 0. The top's own chains end on ``scan_out[72:64]`` on the always-on
rail, so those outputs are free. Every net of the top netlist that is not a partition output or a
clamp's data input must stay known, which includes any buffer that layout puts between a partition's
output pin and its clamp. Such a buffer is an always-on cell whose input floats while the rail is off,
so the check reports it. On the first globally routed top with its chains stitched it reported 97
such nets, behind hold buffers that repair had put between partition outputs and their clamps. The
fill latency run writes its two figures to a JSON through ``scripts/collect_figures.py``.

Flat timing
-----------

``scripts/flat_timing.tcl`` reads the partition's netlist once and the top's netlist, links the top,
and reads the top's SPEF and the partition's SPEF for each of ``u_partition0`` to ``u_partition7``
with ``-path``. Each corner is timed in a session of its own with the functional constraints of the
top. The partition's timing view is not read, so every path inside a partition is timed on its
netlist. Once the top's clock tree is built the SDC is read after the parasitics with
``clock_tree_built`` set, so that the port budgets count from the mean clock arrival at the
registers of both levels, and every clock is propagated. Before that the top's clock is one placed
net, and every clock stays ideal.

The inputs are by default the netlists and SPEFs that ``views-partition-layout`` and
``views-top-layout`` write from each level's newest database. A routed database is extracted with the
kit's rules, and a globally routed or placed one gets wires estimated from its routes or its
placement. A layout with shorts or opens is not extracted unless ``VIEW_ALLOW_FAULTS=1``. A sign-off
run folder may be given instead for either level (``FLAT_PARTITION_RUN``, ``FLAT_TOP_RUN``), whose
``OUT/layout/final.v`` and ``OUT/parasitics/CORNER.spef`` are then read. The estimated parasitics
are the same at both corners.

.. list-table:: Flat timing figures
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Meaning
   * - ``flat_setup_slack_ps``, ``flat_hold_slack_ps``
     - Worst slack anywhere, with its start and end point
   * - ``flat_setup_tns_ps``, ``flat_hold_tns_ps``, ``..._failing_endpoints``
     - Total negative slack and the count of failing endpoints
   * - ``flat_setup_boundaryP_slack_ps``, ``flat_hold_boundaryP_slack_ps``
     - Worst path through a pin of ``u_partitionP``, either way, with its start and end point
   * - ``flat_unannotated_nets``
     - Nets with loads and without parasitics, other than constants from a tie cell or a buffer of one

``scripts/check_flat_timing.py`` reads the figures from the log and writes them to a JSON. It fails
when the log holds an error or lacks a figure, when a net has no parasitics, and when the worst slack
or the worst boundary slack is negative, unless ``signoff/pending`` lists
``silverbell_icf_flat_setup_slack_ps`` or the like.

Layout figures
--------------

``scripts/check_floorplan.py`` prints the partition's utilization, the widest and narrowest channel
between facing data macros, the widest and narrowest channel between neighbouring partitions at the
top, and the always-on strips, as ``FIGURE`` lines and in a JSON. ``scripts/measure_layout.py`` reads
the same DEF for the threshold mix and the supply rails, and a routed DEF for the signal wire length
on each layer. ``measure-partition`` and ``measure-top`` read each level's newest DEF, and
``measure-layers`` the routed ones. On the partition's globally routed DEF the rail check found 21
instances without a supply, the macro clock buffers that the clock tree stage adds after the supplies
are connected.

.. list-table:: Layout figures and limits
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Limit and how it is measured
   * - ``LEVEL_slvt_share_pct``
     - At most 28%. SLVT cells over the placed standard cells, without fill, decaps, taps, macros and
       partitions
   * - ``LEVEL_rail_NET_instances``, ``LEVEL_rail_wrong_instances``, ``LEVEL_rail_unconnected_instances``
     - In a partition every instance with a supply pin is on ``VDD`` and ``VSS``, which the top joins
       to ``VDD_SW``. At the top the eight partitions are on ``VDD_SW`` and every other instance on
       ``VDD``. Read from the special nets of the DEF, where ``*`` stands for every instance with that
       pin
   * - ``LEVEL_wire_um_LAYER``
     - Signal wire length of the routed DEF on each layer, in um. Partitions up to M5, the top up to
       M7

Bad inputs
----------

.. list-table:: ``sim-selftest``
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Bad input and the failure it must give
   * - ``check-xprop``
     - A copy of the RTL under ``build/`` whose L2 credit counter has no reset. ``l2_req_valid``
       must be reported unknown.
   * - ``check-rail-off``
     - The rail switched off as the request rises, before the acknowledge. The bench must report open
       clamps and the script unknown nets in the top.
   * - ``check-fill-latency``
     - Three idle cycles between the beats of each line, with the beat-order assertion dropped. A
       beat written after more than 7 cycles must be reported.

.. list-table:: Layout checks
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Bad input and the failure it must give
   * - ``scan-selftest``
     - A chain file with a line that lacks its inversion count (``tests/cases``), which the setup must
       refuse. The partition's chain file with the flops at positions 100 and 101 of every chain
       swapped, whose flops must be reported out of place. The top's netlist with every load of
       ``test_mode`` tied low, whose partition chains must fail, because the bands' rail controls then
       follow their scanned copies
   * - ``rail-off-layout-selftest``
     - The top's layout netlist with the clamp on partition 0's ``fetch_rsp_valid`` held open. The
       bench must report an open clamp while the rail is off
   * - ``flat-timing-selftest``
     - The top's SPEF without the parasitics of every tenth net, which must be reported as nets
       without parasitics
   * - ``measure-selftest``
     - The top's DEF with partition 3 on ``VDD``, the partition's DEF with every cell turned to SLVT,
       and the routed partition's DEF with its M5 wires moved to M6. Each must fail its limit

Bench checks seen to fail
-------------------------

The testbench's checks added for surviving mutants and for the second review's cases were each run
once against a hand-mutated copy of the RTL, ``tests/cases/bench_hand_mutants.patch``, which selects
one mutation with ``+hand_mutant=N``. Runs of the arbiter's compare mutations had the design's
assertions off, as the sign-off mutant runs have.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - N
     - Mutation
     - Check that fails, run
   * - 18
     - No tag invalidation at the end of the memory test
     - Tag upset after the March test, parity count 63 against 0 (``bist``)
   * - 26, 261, 262
     - One line bit of the arbiter's kept or taken compare stuck
     - Merge sweep: a core never hits, and the round-robin pick-order check fires (``table``)
   * - 28
     - A partition's clock gate held open by its scan enable
     - Macro clock edges while the rail is off (``rail``, ``reset``)
   * - 105
     - The ring's request raised a second time
     - Exact memory-test length at the fetch port, 3,248 cycles against 3,233 (``bist``)
   * - 301
     - No reservation mask in the lookup's miss check
     - ``tag_write_lookups``: line A hits in the cycle before B's tag write (``dr1``)
   * - 401, 403
     - The ring's reply two cycles late, or lost behind a forwarded frame
     - Ring reply delay (``ring``)
   * - 402
     - The wake two cycles late
     - Timed wake after ``pwr_rail_good`` (``rail``)
   * - 501
     - The memory test's drain blind to a lookup in its compare stage
     - Exact self test window with fetches taken every other cycle as the port falls, the mutation
       in partition 2 alone: port 2 low for 3,233 cycles against 3,235 in the four-state simulator,
       3,234 against 3,236 in Verilator, where the last fetch falls one cycle later (``bist``)

The guard of the reset case that checks every port valid and ready just before ``rst_n`` falls was not
seen to fail. The macro models hold their read data while the chip enable is low, where the kit's tag
macro model returns unknown, so a design that relied on held read data would not be caught.

Survivors of the sign-off mutant draw
-------------------------------------

The sign-off command's mutant group met its bars at both levels on the frozen RTL but left the
survivors below. The top level is read flat, so each of its mutations sits in the one instance named
in its place, such as partition 2 for 20 and band 2 for 91. At the partition level the mutated
partition stands in for all eight. Each was judged against what the ports can show, with the cores,
the L2, the ring, the power controller and the texture source driven as the bench drives them and
the scan inputs held low. One shows at the ports and has a new check. For the others the table gives
the reason, read from the RTL and the specification. These reasons are arguments, not proofs. As
evidence, each mutation was also applied by hand to a copy of the RTL, in every instance of its
module (band 2 alone for 91), and all ten runs were made in the four-state simulator with the
design's assertions off, as in the sign-off's mutant runs, tracing at every clock edge the fetch
ports (response data where a hit is answered), the L2 request, ``pwr_sleep_ack``, the scan outputs
and the ring output. For every mutation that cannot show, the trace of every run was the same as the
design's, although band 2's mutated credit compare, for one, acted 779 times in the ``collisions``
run and 1,241 times in the ``table`` run. The mutation that shows changed the trace of the ``bist``
run. With the new check the sign-off's mutant group at the top catches 20 in the ``bist`` run, 28 of
30 in all and 17 of 20 in control logic, and leaves 11, 21, 91, 92 and 96. The partition level is
unchanged at 27 of 30 and 18 of 20, with 3, 6, 16, 90 and 106 left.

.. list-table:: Top level
   :header-rows: 1
   :widths: 8 32 60

   * - N
     - Mutation
     - Outcome
   * - 11
     - ``icf_clock_gate``: the test enable (``SE``) of the clock gate cell stuck at 0
     - Cannot show. The test enable is ``scan_en``, which is low in every functional mode, so the
       cell's enable is the same. It acts only in shift, which the bench does not run.
   * - 20
     - ``icf_partition``: ``lookups_empty`` blind to ``compare_valid``
     - Shows. The memory test starts while a fetch is still in its compare stage, so a self test
       that starts with a fetch in that stage and none in the tag read or select stage ends two
       cycles early, as with fetches taken every other cycle. New check in the ``bist`` run: a clean
       self test of all eight partitions starts while every core fetches a line that its partition
       holds in every other cycle, and the exact window must last 3,233 cycles plus the drain's wait
       for the last fetch taken, which the specification gives (the pipeline is empty in the cycle
       that fetch's response reaches the port). Seen to fail as hand mutation 501.
   * - 21
     - ``icf_fill_broadcast``: reset value of ``broadcast_valid[3]`` inverted
     - Cannot show. The broadcast register's reset copy, the band's open copies and the band's
       partition reset are all loaded from the synchronized reset on the same edge. While the
       register holds 1 (in reset and the first cycle after), partition 3's input gate is closed, its
       reset is asserted and from OFF its clock stops. The gate opens only when the sequencer enters
       ON, over 40 cycles after the reset, and the register loads 0 from the empty lookup stage on the
       first edge after the reset.
   * - 91
     - ``icf_miss_arbiter``: ``credits > 1`` inverted in band 2's ``ready``
     - Cannot show. After a miss is taken with two or more credits left, ``miss_ready`` of
       partition 2 falls for one cycle, and with one credit left it stays high as the count
       reaches 0. A fifth miss is never offered while the count is 0, because four untaken misses
       hold all four fill slots. The one-cycle drop delays only a miss offered right after another was taken. It
       reaches the centre one cycle later, behind the first in the partition's queue, and the head
       there is picked, judged at the table and shifted out on the registered verdict, so the second
       miss can first be picked three cycles after the first, after its arrival in either case.
   * - 92
     - ``icf_clamp``: ``enable`` stuck at 1 in the idle clamp's ``~enable``
     - Cannot show at the ports. The band's ``ctl_idle`` then follows the partition's output while
       the clamps are closed, but the sequencer reads it only in DRAIN after its 8-cycle wait, and the
       clamps are open from one cycle after entry to ON. The rail-off check, run by hand on a copy of
       the RTL with this mutation in every band, fails on it: 33 nets of the top are unknown while
       the rail is off, the idle clamps' outputs, the bands' ``ctl_idle`` registers and the
       sequencer's ``partitions_idle``.
   * - 96
     - ``icf_partition_boundary``: reset of ``bist_start_q`` lost
     - Cannot show. The ring registers' start pulse and the band's reset copy are loaded from the
       synchronized reset on the same edge, so the start register takes a pulse in reset only on the
       first edge of the band reset, from a write done in the cycle before. In the next cycle that
       pulse meets the partition's input gate, which is closed, with the partition in reset, and the
       following edge loads 0.

.. list-table:: Partition level
   :header-rows: 1
   :widths: 8 32 60

   * - N
     - Mutation
     - Outcome
   * - 3
     - ``icf_fill_slots``: bit 1 of ``order[head]`` stuck at 1 in the load of ``miss_slot``
     - Cannot show. The order queue is used only when a reservation meets a miss register that
       holds an untaken miss with ``miss_ready`` low. ``miss_ready`` is low only when the band's four
       credits are spent, so four misses of the partition are taken and not yet accepted by the
       table, which holds all four slots and leaves none to reserve. The sign-off coverage at both
       levels lists this branch (``if (queue_empty)`` taken false, lines 306 to 308) as never
       reached.
   * - 6
     - ``icf_data_ram``: chip enable of the data macro stuck at 1
     - Cannot show. The macro then also reads in cycles without a lookup or a test access, which
       changes read data that nothing takes. Outside the memory test the way select registers load the
       lookup's hit vector, which is zero unless a lookup read the macros in that cycle, and the
       response register loads only with a hit, one cycle after its read. Every cycle of the march
       already enables the macros, and any read after it finds the same solid background.
   * - 16
     - ``icf_fill_writer``: ``slot_sent[0]`` stuck at 1 in ``match``
     - Cannot show. A beat reaches a partition only for a line whose miss it has handed over, so the
       line is held by a slot that has sent. Slot 0 could match without having sent only by holding
       the same line: either not yet sent, which cannot be because a line held by one slot is never
       reserved by another (and a lookup that reads the tag in the cycle of the tag write retries),
       or as the stale line of a free slot, which cannot be because a reservation takes the lowest
       free slot. A slot is freed at its tag write, after the line's fourth beat.
   * - 90
     - ``icf_fetch_port``: ``rst_n`` stuck at 1 for ``fetch_req_ready`` and ``request_valid``
     - Cannot show. The partition's reset is asserted on the same band edge that closes its fetch
       clamps and input gate, for a reset of ``rst_n`` and for the rail's STOP_RESET alike. The ready
       that the mutation keeps in the first cycle of reset is clamped, no fetch reaches the partition,
       and after one edge in reset the memory test unit is in its tag invalidation and the ready is
       low again. The clamps open only when the sequencer enters ON, after the reset and the
       invalidation.
   * - 106
     - ``icf_fill_slots``: ``~reserve`` stuck at 1 in ``ctl_idle``
     - Cannot show. With DRAIN entered in cycle D, ``ctl_sleep`` is at the partition from D+1 and its
       register from D+2, which stops every reservation, and ``ctl_idle`` is computed low in D+1. The
       sequencer reads the band's copy only after its 8-cycle wait, which holds the value computed in
       a later cycle, and does not read it outside DRAIN.
