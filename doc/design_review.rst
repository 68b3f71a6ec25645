Silverbell-ICF design review
============================

Each row below is a case that failed on the reviewed architecture, with the fix that the
specification now holds and the test or run that covers it. Rows DR-1 to DR-10 come from the review
before design work, rows R2-1 to R2-6 from a second review of the specification, and rows C-1 to C-7
are changes made to the reviewed architecture since, each with the failing case that it avoids.
Coverage marked planned has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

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
     - An entry closes to new subscribers when its first beat is looked up, and a miss is judged
       against the entry's state at the end of its decision cycle. A miss to a closed entry's line
       waits in its buffer until the entry is freed, then takes a new entry.
     - Murphi model of the miss and fill messages (planned). Bench sweep with a second partition
       missing the line in every cycle from the first request to one cycle after the entry is
       freed, checking data and slot release (planned).
   * - DR-2
     - At a kernel launch all eight cores miss every line. One miss taken per cycle costs eight
       cycles per line, against one line every four cycles.
     - medium
     - The grant takes every buffered miss to the granted line in the same cycle.
     - Bench sustained workload, kernel-launch phase, figure ``fill_cycles_per_line`` at most 4
       (planned)
   * - DR-3
     - The two half writes of a fill are two cycles apart. A hit taken just before the first meets
       both stalls and is answered after 6 cycles, against at most 5.
     - medium
     - Superseded by C-1. Lookups never stall, so every hit is answered after 4 cycles.
     - Figure ``hit_latency_cycles`` at most 5 in every bench run, fill-heavy phases included
       (planned)
   * - DR-4
     - The fill latency counted only the second beat of a half line. The first beat waits for its
       partner, and one idle cycle between beats put its write at edge 8, against at most 7.
     - medium
     - The L2 sends a line's beats on consecutive cycles, checked by an assertion. The centre
       register reaches every partition in one cycle, so the first beat is written at edge 5.
     - Fill latency check of the first and second beat of each half line, beat-order assertion,
       placed timing of both long hops (planned)
   * - DR-5
     - Parity-error and miss counters on the 200 MHz ring clock see events that come up to once per
       clk cycle through a synchronizer, and lose about 95% of them.
     - medium
     - Saturating counters in the clk domain beside their events. The ring reads a snapshot through
       the handshake.
     - Bench run with misses and parity errors at full rate, counts read exactly through the ring
       (planned)
   * - DR-6
     - Resets act some edges after ``rst_n`` moves. Credits sent right after the release are lost,
       so no request ever leaves. A fetch taken in the cycle that the reset arrives is dropped.
       Fills of requests from before a reset come back under reused ids.
     - high
     - Every ready and accept is gated with the synchronized reset. The L2 is reset by ``rst_n``,
       sends its first credit at the fourth edge after the release, and never answers a request
       from before a reset. The texture pipe has no reset.
     - Bench runs of each reset alone in mid-traffic, with the first credit at the first allowed
       edge and an access in the first cycle after each reset (planned)
   * - DR-7
     - In scan shift the rail sequencer's flops take pattern bits, so the clamps close and the
       partitions' scan inputs are forced low in some cycles. Every partition chain fails to shift.
     - high
     - While ``test_mode`` is high the sequencer's outputs are held at their ON values.
     - Scan shift simulation through every chain, shifting the sequencer's flops through the OFF
       state (planned)
   * - DR-8
     - With the partitions' outer edges on the die edge there is no always-on area for the 4,500
       fetch clamps, input gates and port buffers. In the spine they double each fetch wire across
       the partition and break the 235 ps budget.
     - high
     - Always-on strips of 8 um along the north and south die edges hold them, and the clamp is
       counted in the fetch budget.
     - Floorplan check (strips present, clamps and port buffers on the always-on rail), placed
       timing of the fetch ports (planned)
   * - DR-9
     - Eight macro pairs in two rows with 12 um channels need 314 um before halos, against 300 um.
       A channel that carries both the write data and the select outputs through one end needs
       about 530 tracks against about 580, before power and hold buffers.
     - high
     - Each channel takes its write data at one end and gives its select output at the other. The
       partition is 310 by 153 um with 10 um channels, set from a congestion map, and the die
       1,280 by 366 um.
     - Partition global route with the designed macro placement, no overflow, congestion map kept
       with the run (planned)
   * - DR-10
     - The drop was split 0.6% to a partition and 1.8% to the top. Scaled from measured ASAP7
       grids, the macros alone use about 1.6% of the top's share at 2 W/mm2, while a partition's own
       drop is about 0.2%.
     - medium
     - The split is 0.4% in a partition and 2.0% in the top, with M8 and M9 as a dense mesh fed at
       the straps under each bump.
     - Static IR run at each level on the peak workload, with the bumps as sources (planned)
   * - R2-1
     - Way 3 of a set holds line A and is reserved for line B. A fetch of A reads the tags, then
       stalls for B's tag write, which frees B's slot. Its compare then runs on the old tags, finds
       A valid in an unreserved way and returns B's bytes as a hit. A fetch of B at the same moment
       misses on the old tag, finds no slot for B, and fills B into a second way.
     - high
     - The lookup no longer stalls (C-1). A slot stays reserved through its tag write, and a lookup
       whose tag read meets a tag write treats that way as invalid and answers a retry miss.
     - Bench sweep of a lookup of A, B and of other lines of the way against a fill, at every
       compare cycle around both half writes (planned). Lookup pipeline model (planned).
   * - R2-2
     - The rail is off, the clamps on and the acknowledge high, and ``rst_n`` is pulsed, as also
       happens at power-up with ``VDD`` first. A sequencer that resets awake opens the clamps onto
       unpowered outputs, so unknown misses enter the table and can send false L2 requests.
     - high
     - The sequencer resets to OFF with clamps on, inputs forced low, partitions in reset, clocks
       stopped and the acknowledge high, and leaves only through the wake sequence (C-3).
     - Bench rail run with a reset while off, rail-off four-state simulation of the final netlist
       with a reset while off (planned)
   * - R2-3
     - The ring has no backpressure. A reply due in the cycle that a frame for another node arrives
       needs ``ring_out`` at the same time, and one is lost. Two writes to this node in consecutive
       ring cycles both need the single handshake, and the second is lost or overwrites the first.
     - medium
     - One access at most is outstanding on the ring, and the master waits for every reply, writes
       included (C-4). A forwarded frame goes first and the reply waits a cycle. An access during a
       clk-domain reset gets an error reply.
     - Bench ring accesses under texture traffic and during each reset, with a frame forwarded in
       the reply cycle (planned)
   * - R2-4
     - ``rst_n`` falls shortly before a clk edge with a fetch valid and ready. The reset reaches the
       partition's accept gate before the edge, but the core still samples ready high, so the core
       counts a fetch that the partition has dropped and pairs the next response with it.
     - high
     - The assertion of ``rst_n`` is synchronized too, so every ready changes only at a clock edge,
       and each core drops its outstanding fetches when ``rst_n`` is asserted (C-2).
     - Bench reset runs with the assertion at several offsets from the clock edge (planned)
   * - R2-5
     - BIST is started by a ring write while partition 0 serves hits and waits for a fill. A fetch in
       its compare cycle reads March data as a hit, and the fill's write is dropped or upsets the
       March test. ``ctl_idle`` is undefined, so the rail can be turned off in mid-test.
     - high
     - The BIST start lowers ``fetch_req_ready``, stops reservations and waits for the pipeline and
       every slot to drain. The tags are invalidated before ready rises, and ``ctl_idle`` stays low
       throughout (C-5).
     - Bench BIST run started in traffic with a fill outstanding, passing and failing on an injected
       fault, with a sleep request during the test (planned)
   * - R2-6
     - Line X's writes fall in cycles 1 and 3 and line Y's first write in cycle 5. A fetch taken in
       cycle 2 is stalled by both and answered after 6 cycles. Ready had to be low in cycle 2, when
       Y's first beat had not yet reached the partition.
     - medium
     - The lookup no longer stalls (C-1), so back-to-back fills cannot delay a hit.
     - Bench kernel-launch phase with back-to-back fills, figure ``hit_latency_cycles`` (planned)
   * - C-1
     - Avoids R2-1, R2-6 and DR-3. Write stalls of the lookup allowed stale hits, and a second stall
       could not be foreseen at the port.
     - high
     - Lookups never stall and fill writes take the victim way's macros. A lookup ignores reserved
       ways, a slot is held through its tag write, and a collision that ends as a miss gives a retry
       miss that reserves nothing. The hit latency is four cycles.
     - As R2-1 and R2-6, and the lookup pipeline model (planned)
   * - C-2
     - Avoids R2-4. An asynchronous reset assertion let a core and its partition disagree on an
       accepted fetch.
     - high
     - Both the assertion and the release of ``rst_n`` and ``ring_rst_n`` pass two-flop
       synchronizers. Cores drop their outstanding fetches on ``rst_n``.
     - As R2-4, crossing check of both resets (planned)
   * - C-3
     - Avoids R2-2. A reset while the rail is off opened the clamps onto unpowered outputs.
     - high
     - The sequencer's reset state is OFF with the acknowledge high, and a wake needs the request
       low and the rail good.
     - As R2-2 (planned)
   * - C-4
     - Avoids R2-3. A second access, or a reply that meets a forwarded frame, was lost.
     - medium
     - One outstanding access on the whole ring. A new access raises its request only after the
       previous acknowledge has fallen, and a ring reset abandons a pending handshake with no stale
       reply.
     - As R2-3, and a ring reset with an access pending (planned)
   * - C-5
     - Avoids R2-5. BIST in traffic returned test patterns as instructions and met fills.
     - high
     - BIST drains the partition first and invalidates the tags after the March test, with ready
       and ``ctl_idle`` low until it ends. A start is acted on only with the rail on.
     - As R2-5 (planned)
   * - C-6
     - Avoids a combinational path across the partition boundary. With ``miss_ready`` taken from
       the arbiter's decision, the path runs from the partition's miss register through the clamp,
       the arbiter and back to the partition in one cycle, and no budget can be set for either
       level.
     - medium
     - Each miss port ends in a one-entry buffer in the top with a registered ready.
     - Placed timing of both levels, with the partition budgets taken from the top (planned)
   * - C-7
     - Avoids a long path in the top. Round-robin grant, the line compares of eight buffers against
       16 entries and each other, and the table update in one cycle form the top's deepest logic.
     - medium
     - The arbiter has a grant stage and a table stage. The outcome is judged against the table in
       the table stage, which already holds the previous grant's allocation. Buffers in the table
       stage are not granted again, so a grant can still be made every cycle.
     - Murphi model of the messages, bench DR-1 sweep, placed timing of the top (planned)
