Silverbell-ICF design review
============================

Each row is a case that failed on the reviewed architecture, with the fix that the specification now
holds and the test or run that covers it. Rows DR-1 to DR-10 come from the review before design work,
rows R2-1 to R2-6 from a second review of the specification, row M-1 from the protocol models, and rows
C-1 to C-17 are later changes to the architecture, each with the failing case that it avoids. Row O-1
is an open conflict. Bench runs are named as in the testbench (``workload``, ``random``,
``collisions``, ``dr1``, ``reset``, ``ring``, ``rail``, ``bist``, ``parity``, ``table``, ``starve``,
``l2_reset_cut``), and every
one of them passes on the current RTL. Both Murphi models pass, and each of their fault variants fails
as it must. The own checks ``check-xprop``, ``check-rail-off`` and ``check-fill-latency`` pass.
Coverage marked planned has not run.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - Partition A's request for line X is out and beats 0 and 1 have gone to A alone. Partition B
       then misses X and joins the entry, so it gets only beats 2 and 3, sets the tag valid and later
       hits stale bytes in half 0. A join in the cycle that the fourth beat frees the entry leaves
       B's slot waiting for ever, so the rail can never be turned off.
     - high
     - An entry closes when its first beat is looked up, and a grant is judged against the entry's
       state at the end of its decision cycle. A miss to a closed entry's line waits until the entry
       is freed, then takes a new entry.
     - Model ``fill_protocol``, pass. Bench ``dr1`` (sweep of the second miss over the entry's life,
       and a miss in every cycle of it), pass.
   * - DR-2
     - At a kernel launch all eight cores miss every line. One miss taken per cycle costs eight
       cycles per line, against one line every four cycles.
     - medium
     - The grant takes every queued miss to the granted line in the same cycle.
     - Bench ``workload``, every kernel line requested once, pass. The throughput itself is open
       (O-1).
   * - DR-3
     - The two half writes of a fill are two cycles apart. A hit taken just before the first meets
       both stalls and is answered after 6 cycles, against at most 5.
     - medium
     - Superseded by C-1. Lookups never stall, so every hit is answered after 4 cycles.
     - ``hit_latency_cycles`` 4 in every bench run, pass
   * - DR-4
     - The fill latency counted only the second beat of a half line. The first beat waits for its
       partner, and one idle cycle between beats put its write at edge 8, against at most 7.
     - medium
     - The L2 sends a line's beats on consecutive cycles, checked by assertions. The path has
       exactly the registers that the placed top needed (C-9), so the first beat is written at edge
       7 and the second at edge 6.
     - ``check-fill-latency``, pass (7 and 6). Beat-order assertions in every bench run, pass.
       Timing of the hops, open: run t3 misses the broadcast into the partitions by 339 ps at
       global route.
   * - DR-5
     - Parity-error and miss counters on the 200 MHz ring clock see events that come up to once per
       clk cycle through a synchronizer, and lose about 95% of them.
     - medium
     - Saturating counters in the clk domain, fed through band registers. The ring reads a snapshot
       through the handshake.
     - Bench ``parity`` (every lookup of every partition with a parity error, counts read exactly),
       pass
   * - DR-6
     - Resets act some edges after ``rst_n`` moves. Credits sent right after the release are lost,
       so no request ever leaves. A fetch taken in the cycle that the reset arrives is dropped.
       Fills of requests from before a reset come back under reused ids.
     - high
     - Every ready and accept is gated through the reset copies, which follow the synchronizer. The
       credit and fill port registers take their own copy at the port, released with the others, so
       a credit sampled at the fourth edge after the release counts, with no edge to spare for a
       synchronizer flop that resolves late. The L2 answers no request from before a reset. The texture pipe has
       no reset.
     - Bench ``reset`` (six offsets of ``rst_n`` to the clock, one credit on the first allowed edge),
       and ``ring`` (``ring_rst_n`` alone), pass
   * - DR-7
     - In scan shift the rail sequencer's flops take pattern bits, so the clamps close and the
       partitions' scan inputs are forced low in some cycles. Every partition chain fails to shift.
     - high
     - While ``test_mode`` is high every band applies the rail-on state after its register copies.
     - ``check-scan-partition`` on the partition's layout netlist (8 chains of 2,782 flops), pass, in
       CI. ``check-scan-top`` on the routed top of run t5 with the routed partition of run p9: 73
       chains, 28,258 flops, the 115 rail registers on chains held OFF at shift 740 while every chain
       shifts in place, pass
   * - DR-8
     - With the partitions' outer edges on the die edge there is no always-on area for the fetch
       clamps, input gates and port buffers. In the spine they double each fetch wire across the
       partition and break the 235 ps budget.
     - high
     - Always-on strips of 8.64 um along the north and south die edges hold them, and the clamp is
       counted in the fetch budget.
     - ``check-floorplan`` on the placed top (strips, pin sides). Run t1, fetch paths through the
       clamps +67 to +86 ps and fetch inputs +170 ps at placement. Run t3, fetch responses -143 ps at
       global route, open.
   * - DR-9
     - Eight macro pairs in two rows with 12 um channels need 314 um before halos, against 300 um.
       A channel that carries both the write data and the select outputs through one end needs
       about 530 tracks against about 580, before power and hold buffers.
     - high
     - Write data enter each channel at one end and the select leaves at the other, with two fences
       per channel. The partition is 310.01 by 160.11 um with 11 um channels, set from the congestion
       maps of run p2.
     - Runs p2 to p5, global route with 73, 676, 1,054 and 1,733 overflow tracks as the later stages
       added cells. Run p9 routes with 96 router violations, all at the mouth of pair 1's channel in
       the outer row, where its hold delay cells were packed. Run p10, with those cells kept in their
       driver's fence: 0 router violations, sign-off routing, drc and lvs pass, setup +2.6 ps at the
       slow corner.
   * - DR-10
     - The drop was split 0.6% to a partition and 1.8% to the top. Scaled from measured ASAP7
       grids, the macros alone use about 1.6% of the top's share at 2 W/mm2, while a partition's own
       drop is about 0.2%.
     - medium
     - The split is 0.4% in a partition and 2.0% in the top, with M8 and M9 as a dense mesh fed at
       the straps under each bump.
     - Static IR of the sign-off runs on the peak phase of ``workload``: top 1.63% (run t5, pass,
       without the partitions' power), 5.17% on ``VDD_SW`` and 4.64% on ``VSS`` with each partition's
       specified 92 mW (runs t6 and t7e; the check draws a partition's current at the middle of each
       of its supply straps), 3.34% and 3.30% with feed points along the strap under each pad (run t7e, commit 90c6088); partition 1.0% against its 0.4% (runs p9 to p11: one M5 strap of
       each net crosses a 6 um tag macro, counted at 5.67 mW), open
   * - R2-1
     - Way 3 of a set holds line A and is reserved for line B. A fetch of A reads the tags, then
       stalls for B's tag write, which frees B's slot. Its compare then runs on the old tags and
       returns B's bytes as a hit. A fetch of B at the same moment fills B into a second way.
     - high
     - Lookups never stall (C-1). A slot stays reserved through its tag write, and a lookup whose tag
       read meets a tag write treats that way as invalid and answers a retry miss.
     - Model ``lookup_pipeline``, pass. Bench ``dr1`` (every line of a full set looked up around a
       fill, and ``tag_write_lookups``: A in the reserved way and B fetched in each cycle around B's
       tag write, each outcome against the interface's table), ``collisions``, pass.
   * - R2-2
     - The rail is off, the clamps on and the acknowledge high, and ``rst_n`` is pulsed, as also
       happens at power-up with ``VDD`` first. A sequencer that resets awake opens the clamps onto
       unpowered outputs.
     - high
     - The sequencer resets to OFF and leaves only through the wake sequence (C-3).
     - Bench ``rail`` (power-up with the rail off, reset while off, each left only by a timed wake
       after ``pwr_rail_good``, no partition clock edge while off), ``check-rail-off`` and
       ``check-rail-off-layout`` (reset while off, every partition output forced unknown), pass
   * - R2-3
     - The ring has no backpressure. A reply due in the cycle that a frame for another node arrives
       is lost, and a second write to this node while the first crosses is lost.
     - medium
     - One access at most is outstanding on the ring (C-4). A forwarded frame goes first and the
       reply waits a cycle.
     - Bench ``ring`` (back-to-back accesses, a frame passing in each of 16 cycles after a read,
       reads and writes followed by 2 to 14 frames for other nodes with the reply's delay checked),
       pass
   * - R2-4
     - ``rst_n`` falls shortly before a clk edge with a fetch valid and ready. The core counts a
       fetch that the partition has dropped and pairs the next response with it.
     - high
     - The assertion of ``rst_n`` is synchronized too, so every ready changes at a clock edge, and each
       core drops its outstanding fetches when ``rst_n`` is asserted (C-2).
     - Bench ``reset``, assertion at six offsets from the clock edge, with every port's fetch valid
       and ready as ``rst_n`` falls 20 ps and 5 ps before an edge, pass
   * - R2-5
     - BIST is started in traffic with a fill outstanding. A fetch reads March data as a hit, and the
       fill's write is dropped or upsets the test. ``ctl_idle`` is undefined, so the rail can be
       turned off in mid-test.
     - high
     - BIST drains the partition first and invalidates the tags after the test, with ready and
       ``ctl_idle`` low until it ends (C-5).
     - Bench ``bist`` (in traffic with fills outstanding, stuck data bit, flipped tag bit, each of
       the 24 macros alone in one partition, a different macro in each partition at once, sleep
       request during the test), pass
   * - R2-6
     - Line X's writes fall in cycles 1 and 3 and line Y's first write in cycle 5. A fetch taken in
       cycle 2 is stalled by both and answered after 6 cycles.
     - medium
     - Lookups never stall (C-1), so back-to-back fills cannot delay a hit.
     - Bench ``dr1`` (back-to-back fills under a hit every cycle), ``hit_latency_cycles`` 4, pass
   * - M-1
     - ``ctl_idle`` is a register. A reservation made just before ``ctl_sleep`` arrives is not yet
       in ``ctl_idle`` in the first drain cycle, so a sequencer that acts then turns the rail off with
       misses on their way to the top.
     - high
     - The sequencer tests ``ctl_idle`` only from the eighth cycle of DRAIN. The wait is derived in
       *Silverbell-ICF specification*, Protocol model.
     - Model ``fill_protocol`` (variant ``DRAIN_WAIT=0`` fails), bench ``rail`` (sleep with misses
       waiting for fills and credits), pass
   * - C-1
     - Avoids R2-1, R2-6 and DR-3. Write stalls of the lookup allowed stale hits, and a second stall
       could not be foreseen at the port.
     - high
     - Lookups never stall and fill writes take the victim way's macros. A collision that ends as a
       miss gives a retry miss that reserves nothing.
     - As R2-1 and R2-6
   * - C-2
     - Avoids R2-4. An asynchronous reset assertion let a core and its partition disagree on an
       accepted fetch.
     - high
     - Both the assertion and the release of ``rst_n`` and ``ring_rst_n`` pass two-flop
       synchronizers. Cores drop their outstanding fetches on ``rst_n``.
     - As R2-4, and ``check-xprop``, pass
   * - C-3
     - Avoids R2-2. A reset while the rail is off opened the clamps onto unpowered outputs.
     - high
     - The sequencer's reset state is OFF with the acknowledge high.
     - As R2-2
   * - C-4
     - Avoids R2-3. A second access, or a reply that meets a forwarded frame, was lost.
     - medium
     - One outstanding access on the whole ring. A new access raises its request only after the
       previous acknowledge has fallen, and a ring reset abandons a pending handshake with no stale
       reply.
     - Bench ``ring`` (ring reset in each of eight cycles of a crossing access, then an access on the
       first allowed edge), pass
   * - C-5
     - Avoids R2-5. BIST in traffic returned test patterns as instructions and met fills.
     - high
     - BIST drains the partition first. A new start pulse restarts the test from any state.
     - As R2-5
   * - C-6
     - Avoids a combinational path across the partition boundary. With ``miss_ready`` taken from the
       arbiter's decision, the path runs from the partition through the arbiter and back in one cycle.
     - medium
     - Each miss port ends in a band register in the top with a registered ready.
     - Run t1 (no path across the boundary among the failing ones)
   * - C-7
     - Avoids a long path in the top. Round-robin grant, the line compares of eight misses against
       each other and 16 entries, and the table update in one cycle form the top's deepest logic.
     - medium
     - The arbiter picks in one cycle and registers the compares of the queue heads. In the next
       cycle the heads with the granted line join the grant and the table judges it.
     - Model ``fill_protocol`` (two-stage arbiter), bench ``dr1``, pass. Placed timing, open.
   * - C-8
     - The partition's row 0 was written from one fill input register at the spine pins, about 150 um
       away, fanning out over four channels. At global route its write data missed by up to 320 ps
       (``g_row[1].g_pair[3]...wd_in[51]`` -319.78 ps). The BIST controls each drove all eight pairs.
     - high
     - The rows are swapped, so row 0 (bytes 0 to 31, the first beat) lies along the outer edge, and
       each of its way pairs writes from its own copy of the gathered beat. The BIST controls are
       registered in each pair.
     - Run p3 (swap: overflow 1,730 to 676 tracks, slack -459 to -299 ps), run p4 (copies: -208 ps
       at global route), open. Bench ``bist`` (each of the 24 macros alone, in one partition), pass.
   * - C-9
     - The top's clamp enable, partition resets and rail controls came from single registers that
       drove the whole die in one cycle, and the fill path crossed the die in two hops. Run t1:
       -1,609 ps (``open_q`` through the clamps to ``ctl_idle``), 7,444 of 7,801 failing endpoints.
     - high
     - Every partition's band holds its own copies of the reset, clamp enables, rail controls, BIST
       start, BIST status and counter events. The fill path gains a relay register about 320 um from
       the west edge and a centre register, so the fill latency is now 7 of the 7 allowed.
     - Runs t1 and t2 (before). ``check-fill-latency``, pass. Run t3, placed -38.2 ps and global
       route -339.8 ps, open.
   * - C-10
     - A buffered miss crossed half the die to the arbiter in the cycle of its grant, with the merge
       compare in the same cycle. Run t1 missed by 195 ps from ``stored_line`` to ``grant_set``. The
       first pipelined form kept a one-entry buffer in each band, so a partition handed over a miss
       only every 6 cycles, and the kernel launch took 6.06 cycles per line.
     - medium
     - The miss path is pipelined: a register in the partition's band, a register at the centre, a
       queue of four misses per partition behind credits returned through a band register, compares
       of the queue heads registered before the pick, a registered grant, the table decision and a
       registered verdict that moves the queue. A partition can hand over a miss every cycle. Granting
       a head in its arrival cycle, with the compares in front of the pick, gave 4.86 cycles per line
       but missed placement by about 400 ps, and was dropped. Run t4 placed at -98 ps from the
       verdict register into the compares and the grant, so both outcomes of the verdict are now
       formed ahead of it and the verdict only selects between them. Runs t4a and t4b: the head
       selects, held flags and a copy of the verdict set are decoded a cycle ahead into registers, in
       four copies per select (-208.0 ps to -170.6 ps placed). Run t11: the head for a taken verdict
       is one AND-OR gate from registers, its one-hot select among the incoming line, entry 1 and
       entry 0 decoded a cycle ahead, with eight copies of each select (-38.8 ps to -0.2 ps placed).
     - Bench ``dr1``, ``table``, pass. ``fill_cycles_per_line`` 5.09 in ``workload`` (O-1). Placed
       timing of the top -0.2 ps at the slow corner against the -33 ps target (run t11,
       runs/t11_top_arbiter_selects.rst); routed timing of the top, open (runs/runs.csv).
   * - C-11
     - While the rail drained, a fetch taken late in DRAIN was answered after the clamps closed, and
       its response was lost. Found by the bench ``rail`` run.
     - high
     - The partition holds ``fetch_req_ready`` low while ``ctl_sleep`` is high, and ``ctl_idle``
       waits for the lookups in flight.
     - Bench ``rail`` (responses cut by the clamps counted, none allowed), pass
   * - C-12
     - With the texture registers a third of the die from each edge, each edge span has only what the
       330 ps port budget leaves of the cycle, and the output span also carries its register's delay.
     - medium
     - Each bit runs on a lane over the partitions (one M6 height), with stage 1 in the channel at
       0.75 of the die width, a repeater in the middle channel and stage 2 in the channel at 0.25, so
       every span is one wire of about 320 um; stage 1 loads every cycle without a clock gate.
     - Bench ``tex_latency_cycles`` 2 in every run, pass. Run t18 (repeater chains along the spine):
       the middle span missed by 128.7 ps in its whole sign-off run at the slow corner. On the lanes,
       run m1's whole sign-off run (commit ea0534b): the middle and output spans met at every corner;
       71 input ends miss by up to 38.4 ps and the stage-2 clock gate's enable by 63.1 ps at the slow
       corner, and five lane ends are over the slew limit (0.3555 ns), open
       (runs/l1_top_texture_lanes.rst).
   * - C-13
     - The pseudo-LRU row gates and the clock-gate enables took ``rst_n`` and the port inputs in their
       own cycle, which arrive too late for a gate's enable.
     - low
     - The pseudo-LRU rows clear one cycle after ``rst_n`` from a register, and no input port drives a
       clock-gate enable in its own cycle.
     - Bench ``reset``, pass
   * - C-14
     - A BIST multiplexer on each of the 256 write data bits of every data macro put about 2,000 cells
       into the channels, where the write and read fences already overflowed at global route (run p2,
       73 tracks).
     - medium
     - The March backgrounds pass through the fill input register and row 0's gathered copies, and
       the wrappers multiplex only address and controls. The data macros are compared at the
       response register, one way pair a read, so the test takes 3,232 cycles, and each way pair
       holds its own copy of the select bits.
     - Bench ``bist`` (a fault in each of the 24 macros alone, in one partition), pass. Run p5 (compare in the pairs),
       -155.9 ps and 1,733 overflow tracks at global route, hold -29.2 ps, open.
   * - C-15
     - The constraints take the paths from the fetch clamp enable copies to the fetch response ports
       as false. A copy that changed next to a response at the port would cut that response, and no
       timing check would see it.
     - medium
     - The paths from the enable copies to the fetch response ports and to the band's miss event
       register are timed in every mode, as one-cycle paths. A reset closes the clamps at edge a+2,
       in the cycle in which the partition answers a fetch taken in a-2, and the interface gives
       that cycle's outputs with the clamps on. The strip copies load from a band register of the
       sequencer's lead control, so every clamp closes in the cycle that the partition reset reaches
       its pin.
     - Assertions ``fetch_clamp_change_idle`` and ``fetch_clamp_change_next_idle`` in every bench
       run, pass. Timed on run f1's database with the sign-off run's libraries, extracted wires and
       func constraints at the slow corner: to the fetch response ports -6.8 ps (open, in the slack
       row of the pending list), to the miss event registers +83.2 ps, hold +162.1 ps.
   * - C-16
     - With the pending table full, cores 6 and 7 hold eight entries open on a slow L2 while cores 0
       to 5 miss a new line every cycle on a fast one. A refused pick moved the round-robin pointer
       and left no claim, so each freed entry went to the partitions whose turn met it: partitions 0,
       2 and 4 got 8, 4 and 7 requests in 5,000 cycles against about 410 for 1, 3 and 5.
     - high
     - A miss refused for want of an entry claims the next free entry; claims are served oldest
       first, the oldest claimant is picked ahead of the round robin, and merges into open entries
       are never held back (Miss path and pending table).
     - Bench ``starve`` at ``WAYS`` = 8 and 4 (each partition within 16 allocations, equal shares
       within a ratio of 1.5, a merge with the table full), fails before the claims and passes with
       them: 208 or 209 requests for each of partitions 0 to 5, at most 7 allocations of wait. The
       fill protocol model with claims and its fault variant ``CLAIM_DROP``.
   * - C-17
     - An L2 reset by ``rst_n`` drops ``l2_fill_valid`` as ``rst_n`` falls, cutting a line two edges
       before the synchronized reset is low, and the beat-order assertion ``fill_beat_continues``
       stopped the simulation.
     - low
     - The beat-order assertions are also disabled while ``rst_n`` is low at the pin.
     - Bench ``l2_reset_cut`` (cuts after each beat, ``rst_n`` falling early and late in the cycle),
       fails before and passes after.
   * - O-1
     - Kernel launch: all eight cores miss 64 new lines. The block must deliver a line to all
       subscribers every 4 cycles. Each partition has four slots, and a slot is busy from its
       reservation to its tag write, 15 cycles plus the L2's delay from request to first beat. Four
       slots therefore leave no margin at one line every 4 cycles, even at the bench's shortest L2
       delay, and a refused grant or a gap between fills costs throughput directly.
     - medium
     - Open. More slots or a shorter round trip would change the partition's area or the placed
       timing that C-9 and C-10 bought.
     - Bench ``workload`` (shortest L2 delay), ``fill_cycles_per_line`` 5.09 against at most 4,
       fails the target. It was 6.06 with a one-entry miss buffer per partition and 4.86 with the grant
       in the arrival cycle, which did not place.
