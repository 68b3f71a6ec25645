Silverbell-ICF specification
============================

Silverbell-ICF holds the eight instruction caches of one shader cluster and the network that fills
them from the L2. It is built in ASAP7 for a 1.5 GHz clock and is placed 16 times on the chip, once
for each cluster.

The block has two levels. Eight copies of one hardened partition, ``icf_partition``, each hold the
32 KB instruction cache of one core and sit on the switched rail ``VDD_SW``, which the cores share.
The top, ``silverbell_icf``, sits on the always-on rail ``VDD``. It merges the partitions' misses
in a pending-subscriber table, sends one request per line to the L2, broadcasts each fill beat to
every partition that asked for the line, and carries the texture return bus of another block. It
also holds the register ring node, the rail sequencer, and the clamps that isolate the partitions
while their rail is off.

.. list-table:: Names
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Levels
     - ``silverbell_icf`` (top), ``icf_partition``
   * - Partition instances
     - ``u_partition0`` to ``u_partition7``. Numbers 0 to 3 form the north row and 4 to 7 the
       south row, each from west to east. Partition p serves core p.
   * - Clocks
     - ``clk`` (666.6 ps), ``ring_clk`` (5 ns), asynchronous to each other. Both run at 10 ns in
       scan shift.
   * - Modes
     - ``func``, ``rail_off`` (top only), ``shift``
   * - Resets
     - ``rst_n`` (clk domain) and ``ring_rst_n`` (ring_clk domain), both active low
   * - Supplies
     - ``VDD`` always-on, ``VDD_SW`` switched, ``VSS`` shared, 0.7 V nominal
   * - Sizing parameter
     - ``WAYS`` in the package ``icf_pkg``, 8 or 4

The ports and registers of both levels, with the outcome wherever two requests meet, are given in
*Silverbell-ICF interface*. The chip's side of the connections is given in *Silverbell-ICF
integration*.


Partition
---------

Address map and memories
~~~~~~~~~~~~~~~~~~~~~~~~

A partition is a 32 KB cache with 128-byte lines, which holds 256 lines. A fetch address has 48
bits. Bits [6:0] are the byte offset, of which bit 6 selects the half line that a hit returns. The
line address is ``addr[47:7]`` (41 bits), which is ``{tag, set}`` and travels on the miss and fill
ports.

.. list-table:: Address map
   :header-rows: 1
   :widths: 28 36 36

   * - Field
     - ``WAYS`` = 8
     - ``WAYS`` = 4
   * - Sets
     - 32
     - 64
   * - Set
     - ``addr[11:7]``
     - ``addr[12:7]``
   * - Tag
     - ``addr[47:12]`` (36 bits)
     - ``addr[47:13]`` (35 bits)
   * - Half line
     - ``addr[6]``
     - ``addr[6]``
   * - Pseudo-LRU bits per set
     - 7
     - 3

The cache uses 24 macros at either value of ``WAYS``. Each data macro (``fakeram7_64x256``) holds
64 words of 256 bits, and each tag macro (``fakeram_32x46``) holds 32 words of 46 bits. Both are
single-port memories whose read data appear after the clock edge that samples the address.

.. list-table:: Memories
   :header-rows: 1
   :widths: 16 42 42

   * - Memory
     - ``WAYS`` = 8
     - ``WAYS`` = 4
   * - Data
     - 16 macros, two per way. The low macro holds bytes 0 to 31 of each half line and the high
       macro bytes 32 to 63. Word address ``{set[4:0], half}``.
     - 16 macros, four per way (low and high, for ``set[5]`` = 0 and 1). Word address
       ``{set[4:0], half}``.
   * - Tag
     - 8 macros, one per way. Word address ``set[4:0]``.
     - 8 macros, two per way, chosen by ``set[5]``. Word address ``set[4:0]``.

Byte i of a half line is returned on ``fetch_rsp_data[8i+7:8i]``. The low macro therefore drives
``fetch_rsp_data[255:0]`` and the high macro ``fetch_rsp_data[511:256]``.

.. list-table:: Tag word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - [35:0]
     - Tag. With ``WAYS`` = 4 the tag is [34:0] and bit 35 is 0.
   * - [36]
     - Valid
   * - [39:37]
     - 0
   * - [44:40]
     - Even parity of bytes 0 to 4 of bits [39:0]. Bit 40+i is the exclusive OR of bits
       [8i+7:8i].
   * - [45]
     - 0

An invalid word is written as all zeros, whose parity is correct. A fill writes the tag of its line,
the valid bit and the five parity bits.

Units
~~~~~

.. list-table:: Partition units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``icf_fetch_port``
     - Accepts one request a cycle on a valid/ready port and registers it. Returns one response per
       accepted request, in order, exactly four cycles later. Drives ``fetch_req_ready`` from a
       register.
   * - ``icf_tag_lookup``
     - Reads the tag word of every way, checks its parity, compares it with the request and
       registers a one-hot hit vector. Applies the reservation and collision rules below. Selects the
       512-bit half line of the hit way and registers the response.
   * - ``icf_fill_slots``
     - Four fill slots, each holding a line address, a victim way and a state. Reserves a slot and a
       victim on a clean miss, sends each slot's miss on the miss port in reservation order, and
       frees the slot after its tag write. Keeps the tree pseudo-LRU bits of every set in flops.
   * - ``icf_fill_writer``
     - Registers each fill beat at the pins, holds the first beat of a half line for one cycle, and
       writes the half line to the two data macros of the victim way. Writes the tag with the second
       half.
   * - ``icf_mbist``
     - Runs March C- on all 24 macros in parallel and reports pass or fail.
   * - ``icf_data_ram``, ``icf_tag_ram``
     - Wrappers around the macros. Each holds the multiplexer that gives the BIST access.

Lookup pipeline
~~~~~~~~~~~~~~~

A lookup never stalls. Cycle 0 is the cycle in which ``fetch_req_valid`` and ``fetch_req_ready``
are both high, and the request is registered at its end.

.. list-table:: Lookup pipeline
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - Request accepted at the port and registered.
   * - 1
     - Every tag macro is addressed with the set (tag read).
   * - 2
     - Tag compare and parity check of every way, with the reservation and collision rules, into a
       registered one-hot hit vector. Every data macro is addressed with ``{set, half}`` (data read).
       The miss decision and any slot reservation are made in this cycle (compare cycle).
   * - 3
     - WAYS:1 select of 512 bits, driven by the registered hit vector, into the response register.
   * - 4
     - ``fetch_rsp_valid``, ``fetch_rsp_hit`` and ``fetch_rsp_data`` at the port.

The hit latency is four cycles for every lookup, against the limit of five. The tags are read one
cycle ahead of the data, so the wide select in cycle 3 is driven from a register and follows the
data read directly.

A reservation made in compare cycle t is seen by the lookup whose compare cycle is t+1. The RTL may
register the decision into cycle 3, provided it bypasses it to the next compare. The pseudo-LRU bits
of a set are updated at the end of the compare cycle and are also seen by the next compare.

Misses and fill slots
~~~~~~~~~~~~~~~~~~~~~

A lookup that does not hit answers ``fetch_rsp_hit`` = 0. The core sends the request again later.
There are three kinds of miss, which look the same at the fetch port.

.. list-table:: Miss kinds
   :header-rows: 1
   :widths: 18 50 32

   * - Kind
     - Condition
     - Effect
   * - Clean miss
     - No way hits, no collision (below), no slot of this partition holds the line, a slot is free,
       the set has a way that no other slot has reserved, ``ctl_sleep`` was low in the cycle before
       the compare, and no BIST is pending.
     - A slot and a victim way are reserved.
   * - Plain miss
     - No way hits and no collision, but one of the other conditions of a clean miss fails.
     - Nothing is reserved.
   * - Retry miss
     - The lookup had a collision and ends as a miss, or its hit way's data read was lost.
     - Nothing is reserved.

The victim is chosen by the tree pseudo-LRU bits of the set (``WAYS``-1 bits). Each node bit points
to the half of its subtree that was used less recently, 0 for the lower way numbers. The choice walks
from the root and follows each node bit unless every way below that side is reserved by a slot in
this set, in which case it takes the other side. A hit moves every node on the path to point away
from the hit way, and a reservation does the same for the victim. Invalid ways are not preferred.
``rst_n`` clears the bits to zero, so way 0 is the first victim of each set. BIST and the tag
invalidation leave them unchanged.

A slot goes through four states: free, reserved with its miss waiting for the miss port, waiting for
its fill, and filling. The miss port offers one slot's miss at a time, in reservation order, with
``miss_valid`` and ``miss_line`` from flops. A slot's miss is offered at the earliest in the cycle
after its reservation. After ``miss_valid`` and ``miss_ready`` are both high the slot waits for its
fill, which cannot be refused.

Fill writes
~~~~~~~~~~~

The partition sees ``fill_valid`` only for lines that it subscribed to, and finds the slot by
``fill_line``. The four beats of a line arrive in the order 0, 1, 2, 3 on consecutive cycles. Beat b
carries line bytes 32b to 32b+31, with byte j of the beat on ``fill_data[8j+7:8j]``, so beats 0 and
2 go to the low macros and beats 1 and 3 to the high macros. In the table, cycle c is the cycle in
which beat 0 is at the partition's pins.

.. list-table:: Fill writes in the partition
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - c
     - Beat 0 at the pins, registered in the fill input register at the end of the cycle.
   * - c+1
     - Beat 0 in the fill input register, held for one cycle. Beat 1 at the pins.
   * - c+2
     - Beat 1 in the fill input register. Half 0 is written to the low and high data macros of the
       victim way at ``{set, 0}`` (write W0).
   * - c+3
     - Beat 2 in the fill input register, held.
   * - c+4
     - Beat 3 in the fill input register. Half 1 is written at ``{set, 1}``, and the tag macro of the
       victim way is written with the tag, valid = 1 and its parity (write W1). The slot is freed at
       the end of this cycle.

A write uses only the victim way's macros (two data macros, and its tag macro with the second half).
Writes take priority over lookups, and no stage waits for them. Fills of two lines to one partition
may follow each other with no gap, so the writes of the second line fall in cycles c+6 and c+8.

Lookups against fill writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four rules keep a lookup from returning a line that a fill is replacing, or filling one line twice.

a. A lookup treats as invalid every way that a slot has reserved in its set, judged in its compare
   cycle.
b. A slot stays reserved through the cycle of its tag write (W1) and is freed at the end of that
   cycle.
c. A lookup whose tag read (cycle 1) coincides with a tag write to way w treats way w as invalid and
   reports no parity error for it, whatever set was written. A lookup whose hit way has a data macro
   written in its cycle 2 loses that read. A lookup with either collision that ends without a hit
   answers a retry miss and reserves nothing.
d. A miss reserves a slot only as a clean miss, so a partition never holds two slots for one line.

The collision of rule c is judged by way, whatever the set. At ``WAYS`` = 4 a write to one of a
way's two tag macros, or to two of its four data macros, therefore counts against every lookup of
that way. This costs an occasional retry miss and keeps the rule the same at both sizes.

Rules a and b cover a lookup that read the old tag of a victim way before W1 and compares after it.
Rule c covers the lookup whose tag read falls in W1 itself. Rule b, with rule d, also keeps a second
slot from being reserved for a line whose tag is about to become valid. The outcome of a lookup in
every cycle around W0 and W1 is tabulated in *Silverbell-ICF interface*.

Tag parity
~~~~~~~~~~

A tag word whose parity fails counts as invalid in that way, whatever its valid bit. The check
covers every way that has no tag collision, reserved ways included. ``ctl_parity_error`` is high for
one cycle for each lookup in which at least one such way failed, in the lookup's cycle 3, one cycle
before its response is at the port. A failing word is left in place and is replaced when its way is next chosen
as a victim.

Reset and tag invalidation
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is a synchronous reset, already synchronized by the top. It clears the control state:
slots, pseudo-LRU bits, pipeline valid bits, the fill input valid bit, the BIST state and the
outputs. Data registers have no reset. From the first rising edge at which ``rst_n`` is sampled high
(edge P), the partition writes the all-zero word to every tag macro, one word address per cycle, in
cycles P to P+31, with ``fetch_req_ready`` low. ``fetch_req_ready`` is high from cycle P+32.

BIST
~~~~

A one-cycle pulse on ``ctl_bist_start`` starts the memory test. The partition then works through
these steps.

1. ``fetch_req_ready`` goes low in the next cycle and ``ctl_idle`` goes low. No slot is reserved
   by a lookup whose compare cycle follows the pulse.
2. The partition waits until the lookup pipeline is empty, every slot is free and the miss port
   holds nothing.
3. ``icf_mbist`` runs March C- on all 24 macros in parallel through the wrappers' multiplexers.
4. Every tag word is written invalid (32 cycles).
5. ``ctl_bist_done`` rises with ``ctl_bist_fail`` valid, and ``fetch_req_ready`` and ``ctl_idle``
   rise in the same cycle.

``ctl_bist_done`` and ``ctl_bist_fail`` hold until the next start pulse or reset. A start pulse
while BIST or the tag invalidation runs is ignored. The March algorithm is given under Test.

Sleep
~~~~~

While ``ctl_sleep`` is high, misses are answered as plain misses and hits continue. Slots already
reserved go on to complete their fills. ``ctl_idle`` is high when no slot is busy, the miss port
holds nothing, and neither the tag invalidation nor BIST is running. It comes from a register.


Top
---

Miss path and pending table
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition's miss port ends in a one-entry buffer in the top, beside the partition. Its
``miss_ready`` is high while the buffer is empty and comes from a register, so no combinational path
crosses the boundary.

The pending-subscriber table (``icf_pending_table``) holds 16 entries in flops. Each entry holds a
line address, an 8-bit subscriber vector and a state, which is free, open (allocated, first beat not
yet looked up) or closed (first beat looked up). The entry number is the request's id on the L2
port.

The miss arbiter has two stages. In the grant stage it chooses one full buffer in round-robin
order, starting at the partition after the last one granted, and takes in the same grant every
other full buffer that holds the same line. Buffers already in the table stage are not chosen. In the
table stage, one cycle later, the table takes or refuses the grant. This cycle is called the table
decision cycle d. A refused grant leaves its buffers full, and they are granted again in their
round-robin turn, so a waiting miss does not hold up the misses of other partitions.

.. list-table:: Miss path, uncontended
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - m
     - ``miss_valid`` and ``miss_ready`` high at the partition's miss port. The buffer is loaded at
       the end of the cycle.
   * - m+1
     - Grant stage. Round-robin grant and the line compares of the buffers against each other.
   * - m+2
     - Table stage (d = m+2). The granted line is compared with every entry. The subscriber bits are
       set in an open entry, or a free entry is allocated and its request queued. The granted
       buffers are freed and their ``miss_ready`` rises in the next cycle.
   * - m+3
     - ``l2_req_valid`` at the L2 port, if a credit is in hand and no older request waits.

The outcome is decided against the state that each entry will have at the end of cycle d, which
includes the closing or freeing by a fill lookup in cycle d. The allocation made by the previous
grant was written at the end of cycle d-1 and is seen. A free entry is the lowest-numbered one that
is free at the start of cycle d.

.. list-table:: Table decision for a miss to line X in cycle d
   :header-rows: 1
   :widths: 45 55

   * - State of X in the table at the end of cycle d
     - Outcome
   * - In an open entry
     - Subscriber bits of the miss and its merged misses are set.
   * - In an entry that closes in cycle d, or is closed
     - The grant is refused. The misses wait in their buffers and are granted again later.
   * - In an entry that is freed in cycle d, or in no entry
     - A free entry is allocated with the subscribers and one request is queued. An entry freed in
       cycle d can be allocated from cycle d+1. If no entry is free the misses wait.

The table therefore never holds one line twice. Every subscriber of an entry was a subscriber
before its first beat was looked up, so every subscriber receives all four beats.

L2 requests and credits
~~~~~~~~~~~~~~~~~~~~~~~

Requests wait in a queue of entry numbers in allocation order, which holds at most 16. A request is
sent only with a credit in hand. The credit counter has 5 bits, resets to 0, counts up by one for
each cycle in which ``l2_req_credit`` is high and down by one for each request. Both may happen in
one cycle. The L2 never has more than 16 credits outstanding. ``l2_req_valid`` is high for one cycle
per request, with ``l2_req_data`` = ``{19'b0, id[3:0], line[40:0]}``.

Fill path
~~~~~~~~~

The L2 returns the four beats of a line in order on consecutive cycles and does not interleave
lines. Lines may come back in any order. In the table, cycle f is the cycle in which a beat is at the
L2 port, and edge n is the rising edge at the end of cycle f+n-1.

.. list-table:: Fill path, edge by edge
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Work
   * - 1
     - Beat registered at the west edge.
   * - 2
     - Carried to the spine centre and looked up by id. Line, beat, data and subscriber vector are
       registered in the broadcast register. The first beat closes the entry and the fourth frees it.
   * - 3
     - Broadcast along the spine to the fill input register of every partition. ``fill_valid`` of
       partition p is the beat's valid AND subscriber bit p, passed through the input gates.
   * - 4
     - A beat that completes its half line (beat 1 or 3) is written with its partner.
   * - 5
     - The first beat of a half line (beat 0 or 2), held for one cycle, is written with its partner.

The fill latency from the L2 port to the macro write in every subscriber is therefore 5 edges for the
first beat of each half and 4 for the second, against the limit of 7. All subscribers write in the
same cycle. The two spare edges are kept for one extra register stage on either long hop (west edge
to centre, or centre to the farthest partition) if placed timing needs one. If a stage is added the
interface timing moves by one cycle and is corrected there. A beat may pass
through the path every cycle, so a line reaches all its subscribers every four cycles.

An assertion in the top checks that each line's four beats arrive in order on consecutive cycles,
that no other line interleaves, and that each id names an open or closed entry. A beat whose id names
a free entry is given to no partition.

Texture pipe
~~~~~~~~~~~~

``icf_texture_pipe`` carries another block's 512-bit bus through exactly two register stages in the
top, so ``tex_out_valid`` and ``tex_out_data`` follow ``tex_in_valid`` and ``tex_in_data`` exactly
two cycles later. Each stage holds a valid bit and 512 data bits. The data registers are clock-gated
by the valid bit and hold their value otherwise. The pipe has no reset, so the bus passes traffic
through a reset of this block and while the partitions' rail is off.

Register ring node
~~~~~~~~~~~~~~~~~~

``icf_ring_node`` is one node of the chip's daisy-chained register ring, on ``ring_clk``. A 32-bit
frame enters on ``ring_in`` and leaves on ``ring_out`` one cycle later. A request addressed to this
node (hop count 0) is taken. Any other request is forwarded with its hop count reduced by one, and a
reply is forwarded unchanged. One access at most is outstanding on the whole ring.

A taken request crosses into the clk domain through one four-phase handshake synchronizer
(``icf_sync`` on request and acknowledge) and is carried out there in one clk cycle, as a write or as
a snapshot for a read. The node sends its reply as soon as it sees the acknowledge, about 5
ring_clk cycles after the request is taken (an estimate until the RTL is simulated). It raises the
request of a later access only after the previous acknowledge has fallen, so an access never meets
a handshake that is still returning to idle. If a forwarded frame and a reply are due in the same
cycle, the forwarded frame goes first and the reply waits for the next cycle without a forwarded
frame.

The registers that the ring reads and writes live in the clk domain beside their events. The
parity-error and miss counters count events that can come every clk cycle, which a counter on the
200 MHz ring clock would miss. The register map is in *Silverbell-ICF interface*.

Rail sequencer
~~~~~~~~~~~~~~

``icf_rail_sequencer`` runs the four-phase handshake with the power controller and controls the
clamps, the partition resets and the partition clock gates. ``pwr_sleep_req`` and ``pwr_rail_good``
are asynchronous and pass an ``icf_sync`` each.

.. list-table:: Rail sequencer states
   :header-rows: 1
   :widths: 14 7 10 10 11 10 8 30

   * - State
     - Code
     - Clamps and input forcing
     - Partition resets
     - Partition clocks
     - ``ctl_sleep``
     - ``pwr_sleep_ack``
     - Leaves for
   * - OFF
     - 0
     - on
     - asserted
     - stopped
     - 0
     - 1
     - WAKE_CLOCK when the request is low and the rail is good
   * - WAKE_CLOCK
     - 1
     - on
     - asserted
     - running
     - 0
     - 1
     - WAKE_INIT after 4 cycles
   * - WAKE_INIT
     - 2
     - on
     - released
     - running
     - 0
     - 1
     - ON after 40 cycles
   * - ON
     - 3
     - open
     - released
     - running
     - 0
     - 0
     - DRAIN when the request is high
   * - DRAIN
     - 4
     - open
     - released
     - running
     - 1
     - 0
     - ON when the request falls. ISOLATE when at least 8 cycles have passed in DRAIN, every
       ``ctl_idle`` is high and the table is empty.
   * - ISOLATE
     - 5
     - on
     - released
     - running
     - 0
     - 0
     - STOP_RESET after 1 cycle
   * - STOP_RESET
     - 6
     - on
     - asserted
     - running
     - 0
     - 0
     - OFF after 4 cycles

``rst_n`` puts the sequencer in OFF. It leaves OFF only through the wake sequence, so a reset while
the rail is off keeps the clamps on and the acknowledge high. After a reset with the request low and
the rail good, the block wakes by itself. A change of the request is acted on only in ON, OFF and
DRAIN. An empty table also means that no request is queued. DRAIN lasts at least 8 cycles, so a
fetch taken in its first cycles is answered before the clamps close. The partition resets stay
asserted for 4 cycles with the clocks running on both ways, because the partition reset is
synchronous. The partition reset passes one more register in the top. The 40 cycles of WAKE_INIT
cover the partition's 32 cycles of
tag invalidation with margin, so the clamps open onto a partition that is ready.

While ``test_mode`` is high every sequencer output is held at its ON value (clamps open, no input
forcing, partition resets released, clocks running, acknowledge low). Shift and capture therefore do
not depend on the sequencer's scanned flops.

Clamps and input gating
~~~~~~~~~~~~~~~~~~~~~~~

Every partition output that enters the top, the scan outputs included, passes a clamp
(``icf_clamp``) on the always-on side. The clamp is an AND gate for an output whose idle value is 0
and an OR gate for ``ctl_idle``, whose idle value is 1. Every partition input except ``clk`` and
``rst_n`` passes an AND gate (also ``icf_clamp``) that drives it low while the partition is off. The
partition clock is stopped by its clock gate in the top, and ``rst_n`` is low while off anyway. The
fetch clamps, the fetch input gates and the fetch port buffers stand in the always-on strips along
the north and south die edges, and the clamps of the spine-edge pins stand in the spine.


Protocol model
--------------

The merge, subscribe and fill protocol and the lookup pipeline's use of the slot and tag state are
to be model-checked in Murphi before the RTL of the table and the fill slots is written. No model
has run at the time of writing, so this section holds no findings yet. The findings, each decision
that a model's writer had to take, and what a cut-down model leaves out will be entered here, and
each counterexample becomes a bench test.


Clocks and resets
-----------------

Clocks
~~~~~~

``clk`` enters at the south edge in the channel between partitions 5 and 6, is carried up that
channel to the spine centre, and runs along the spine to the east and the west. Each partition has
its clock pin at the middle of its spine edge, fed through its own clock gate (``icf_clock_gate``)
in the top, which the rail sequencer stops while the partition is off. ``ring_clk`` enters at the
west edge and clocks only the ring node, the ring side of the handshake and one scan chain. The
two clocks are asynchronous. In shift mode both run at 10 ns from their own ports.

Register groups with an enable are clock-gated through ``icf_clock_gate``, which wraps the kit's
``ICGx1_ASAP7_75t_R``, with its test enable on ``scan_en``.

Asynchronous inputs and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Asynchronous inputs and crossings
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Into
     - Scheme
   * - ``rst_n``
     - clk
     - Two-flop synchronizer, assertion and release
   * - ``ring_rst_n``
     - ring_clk
     - Two-flop synchronizer, assertion and release
   * - ``pwr_sleep_req``, ``pwr_rail_good``
     - clk
     - ``icf_sync``
   * - Ring request (address, write bit, data held stable)
     - clk
     - Four-phase handshake, ``icf_sync`` on the request
   * - Ring acknowledge (read data, error held stable)
     - ring_clk
     - ``icf_sync`` on the acknowledge

Reset of the clk domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both the assertion and the release of ``rst_n`` pass the two-flop synchronizer, so every ready in
the top changes only at a clk edge and has no asynchronous path from the port. Every ready and every
accept in the top is gated with the synchronized reset. ``rst_n`` is held low for at least 4 clk
cycles.

When ``rst_n`` is asserted, the synchronized reset follows two or three edges later. Until then the
block works normally, and a transfer that both sides see at an edge counts for both. From then on
the top's control state is cleared: table, queue, credit counter, miss buffers, fill path valid
bits, and the counters and BIST state behind the ring's registers. The clk side of the ring
handshake is not reset by ``rst_n``, because it must still answer. The sequencer goes to OFF, which
closes the clamps and stops and resets the partitions. Cores and the L2 are reset by ``rst_n`` and
drop every outstanding transfer when it is asserted, and the L2 never returns a fill for a request
sent before a reset. The ring node keeps forwarding, and an access that reaches the clk domain
while its reset is in effect gets an error reply and has no effect. The texture pipe is not reset.

Edges after a release are counted from edge 1, the first rising clk edge at which ``rst_n`` is
sampled high. The synchronized reset is released after edge 2, and the top's logic runs from edge 3.
The L2 may send its first credit and its first fill beat to be sampled at edge 4, which leaves one
edge for a synchronizer flop that resolves late. The rail sequencer then wakes the partitions, and
a fetch is first accepted when ``fetchN_req_ready`` rises (about 47 cycles after edge 1, given in
*Silverbell-ICF interface*).

Reset of the ring domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ring_rst_n`` resets the ring node through its own two-flop synchronizer, and the clk domain keeps
running. A frame that arrives during the ring reset is lost and ``ring_out_valid`` is low. A pending
handshake is abandoned cleanly. The ring side drops its request and sends no reply. The clk side
either completes the access or has not started it, returns to idle when it sees the request low,
and leaves no acknowledge that a later access could mistake for its own. The ring side raises a new
request only after it has seen the acknowledge low. The first frame after a release may be sampled
at the fourth ring_clk edge at which ``ring_rst_n`` is high.


Test
----

Scan
~~~~

Every flop is a scan flop of the kit. Each chain stays inside one partition or inside the top and
never mixes clocks, so no chain crosses the switched rail. No chain ends on the first stage of a
synchronizer.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 26 12 14 48

   * - Level
     - Chains
     - Clock
     - Top ports
   * - Partition p (0 to 7)
     - 8
     - ``clk``
     - ``scan_in[8p+k]``, ``scan_out[8p+k]`` for chain k. The outputs pass the clamps.
   * - Top
     - 8
     - ``clk``
     - ``scan_in[64+k]``, ``scan_out[64+k]`` for chain k
   * - Top
     - 1
     - ``ring_clk``
     - ``scan_in[72]``, ``scan_out[72]``

A partition holds about 1,800 flops and the top about 3,200 on ``clk`` and 200 on ``ring_clk``
(estimates before synthesis), so a clk chain is about 230 flops in a partition and 400 in the top.
One load takes about 4 us at the 100 MHz shift clock. The chains are stitched by location after the
first global placement. Before stitching, the RTL ties the partitions' ``scan_out`` and the top's
``scan_out[72:64]`` to 0. ``scan_en`` is also the test enable of every clock gate, and
``test_mode`` holds the rail sequencer's outputs at their ON values.

Memory BIST
~~~~~~~~~~~

``icf_mbist`` runs March C- with word backgrounds of all zeros and all ones, on all 24 macros in
parallel. N is the number of words (64 for a data macro and 32 for a tag macro).

.. list-table:: March C-
   :header-rows: 1
   :widths: 12 28 30 30

   * - Element
     - Order
     - Operations
     - Cycles (data macro)
   * - 1
     - either
     - write 0
     - 64
   * - 2
     - up
     - read 0, write 1
     - 128
   * - 3
     - up
     - read 1, write 0
     - 128
   * - 4
     - down
     - read 0, write 1
     - 128
   * - 5
     - down
     - read 1, write 0
     - 128
   * - 6
     - either
     - read 0
     - 64

The test takes 10N = 640 operations on the data macros, and the tag macros finish within that time.
With the drain and the 32 cycles of invalidation a BIST run lasts about 700 clk cycles (an estimate).
A read that differs from its expected word in any bit of any macro sets ``ctl_bist_fail``. The
simulation models of both macros have a fault hook, set from package variables, through which a
test injects a stuck data bit or a flipped tag bit.


Power
-----

Domains and UPF intent
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Power domains
   :header-rows: 1
   :widths: 20 20 60

   * - Domain
     - Supply
     - Contents
   * - Top
     - ``VDD``, ``VSS``
     - Every cell of ``silverbell_icf`` outside the partitions: table, fill path, texture pipe, ring
       node, sequencer, clamps, input gates, port buffers, clock gates
   * - Partitions
     - ``VDD_SW``, ``VSS``
     - ``u_partition0`` to ``u_partition7``

The UPF declares the two domains and their supply ports. ``VDD_SW`` is switched outside the die by
the on-package regulator, so no switch cell is placed, and its power states are on at 0.7 V and off.
The power state table allows both on, and ``VDD`` on with ``VDD_SW`` off. The clamps are declared as
isolation on the parent side, powered from ``VDD``, with the sequencer's clamp signal as enable and
the idle values above as clamp values. Both rails are at the same voltage, so there are no level
shifters. No state is retained, because the tags are invalidated after every wake.

Peak power
~~~~~~~~~~

The peak case is every core fetching each cycle while a kernel launch broadcasts fills to all eight
partitions. Every macro is then accessed each cycle, counted at 5 mW for a data macro and 1.5 mW for
a tag macro.

.. list-table:: Macro power at peak
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Per partition
     - Eight partitions
     - Current at 0.7 V
   * - 16 data macros at 5 mW
     - 80 mW
     - 640 mW
     -
   * - 8 tag macros at 1.5 mW
     - 12 mW
     - 96 mW
     -
   * - Total on ``VDD_SW``
     - 92 mW
     - 736 mW
     - 1.05 A

The macros alone draw 1.6 W/mm2 over the die, and about 2 W/mm2 with the logic. The power of the
standard cells of both levels is taken from the peak phase of the bench's sustained workload and is
not known before that run.

IR drop budget
~~~~~~~~~~~~~~

The static drop may reach 3% of the supply at 1.25 times peak power. The drop scales with current,
so the limit is 3% / 1.25 = 2.4% at peak power, which is 16.8 mV at 0.7 V. The drops of the two
levels add along the path from bump to cell, so the limit is shared between them on every supply
net.

.. list-table:: IR drop split at peak power
   :header-rows: 1
   :widths: 30 15 15 40

   * - Level
     - Share
     - At 0.7 V
     - Grid
   * - Partition
     - 0.4%
     - 2.8 mV
     - M1 to M5, pins on M5
   * - Top
     - 2.0%
     - 14.0 mV
     - M8 and M9 mesh, via stacks to the partition pins, and the top's own grid below M8
   * - Total
     - 2.4%
     - 16.8 mV
     -

Scaled from measured ASAP7 grids, a partition's own drop is about 0.2% and the macros' current uses
about 1.6% in the top's grid, which leaves margin in both shares (estimates until the static IR runs
of both levels). M8 and M9 carry nothing but power, so they are used as a dense mesh. The feed points
are the strap segments under each bump, which are given to the IR analysis as sources.

Bump plan
~~~~~~~~~

Supply enters by bumps on a 50 um pitch over the whole die, each rail on its own sites, with
``VSS`` shared. The sites form a grid of 25 columns and 7 rows at x = 40 + 50c um and y = 33 + 50r um
from the die's south-west corner. Site (c, r) carries ``VSS`` where (c + r) mod 3 = 0,
``VDD_SW`` where it is 1 and ``VDD`` where it is 2.

.. list-table:: Bump sites
   :header-rows: 1
   :widths: 30 20 50

   * - Net
     - Sites
     - Nearest sites of the same net
   * - ``VSS``
     - 59
     - 71 um (diagonal), then 112 um
   * - ``VDD_SW``
     - 58
     - 71 um (diagonal), then 112 um
   * - ``VDD``
     - 58
     - 71 um (diagonal), then 112 um

Each rail's bumps are thus 70 to 110 um apart. At peak the 58 ``VDD_SW`` bumps carry about 18 mA
each from the macros.


Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The utilization target of 63% counts cells and macros over the core area.

.. list-table:: Partition area
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Size
     - Area (um2)
   * - 16 data macros
     - 33.25 x 46.8 um
     - 24,898
   * - 8 tag macros
     - 6.08 x 11.2 um
     - 545
   * - Standard cells (estimate)
     -
     - 4,500
   * - Total
     -
     - 29,942
   * - Core at 63%
     -
     - 47,527
   * - Chosen outline
     - 310 x 153 um
     - 47,430 (63.1%)

The width follows from the data macros. They stand in two rows of eight, and in each row the macros
face each other in pairs (MY and R0) across a logic channel of 10 um. Four pairs take
4 x (2 x 33.25 + 10) = 306 um, which leaves 4 um for the gaps between neighbouring pairs, which stand
back to back, and the margins at the sides. The channel width is set from a global-route congestion
map of the partition. Each channel takes its shared write data from one end and gives its select
output at the other, which halves the nets at either end. At ``WAYS`` = 8 a pair holds two ways, and
at ``WAYS`` = 4 the two ``set[5]`` halves of one way.

.. list-table:: Partition rows, from the outer edge (partition's own frame)
   :header-rows: 1
   :widths: 30 15 55

   * - Band
     - Height (um)
     - Contents
   * - Outer strip
     - 14.4
     - High half of the select, response register, fetch pins
   * - High macro row
     - 46.8
     - Eight high data macros in four pairs
   * - Central band
     - 45.0
     - Eight tag macros, tag lookup, low half of the select, fill slots, BIST, control
   * - Low macro row
     - 46.8
     - Eight low data macros in four pairs
   * - Total
     - 153.0
     -

The fetch pins leave the outer edge, and the miss, fill, control, scan and clock pins the spine edge.
The partition is laid out once with its outer edge at the south. The south row is placed R0 and the
north row MX, so every partition's outer edge is on the die edge and its spine edge faces the spine.
The outline is snapped to the placement row and site grid by the floorplan script.

Die
~~~

.. list-table:: Die, from south to north
   :header-rows: 1
   :widths: 30 15 55

   * - Band
     - Height (um)
     - Contents
   * - South strip
     - 8
     - Always-on. Clamps, input gates and port buffers of fetch ports 4 to 7.
   * - South row
     - 153
     - Partitions 4 to 7
   * - Spine
     - 44
     - Miss buffers, arbiter and table, fill path, L2 port logic, texture registers and repeaters,
       ring node, sequencer, partition clock gates, clamps and input gates of the spine-edge pins
   * - North row
     - 153
     - Partitions 0 to 3
   * - North strip
     - 8
     - Always-on. Clamps, input gates and port buffers of fetch ports 0 to 3.
   * - Total
     - 366
     -

Across the die, four partitions of 310 um and three channels of 10 um take 1,270 um, and a margin
of 5 um at the west and east edges gives 1,280 um. The die is 1,280 by 366 um (3.50:1, against the
target of about 3.5:1). The channels between neighbours in a row are 10 um, under the limit of
12 um, and belong to the top. The spine takes the 4 um left over from the nominal 40 um, because it
carries the densest top routing.

.. list-table:: Partition placements (lower-left corner of the outline)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Instance
     - x (um)
     - y (um)
     - Orientation
     - Row
   * - ``u_partition0``
     - 5
     - 205
     - MX
     - north
   * - ``u_partition1``
     - 325
     - 205
     - MX
     - north
   * - ``u_partition2``
     - 645
     - 205
     - MX
     - north
   * - ``u_partition3``
     - 965
     - 205
     - MX
     - north
   * - ``u_partition4``
     - 5
     - 8
     - R0
     - south
   * - ``u_partition5``
     - 325
     - 8
     - R0
     - south
   * - ``u_partition6``
     - 645
     - 8
     - R0
     - south
   * - ``u_partition7``
     - 965
     - 8
     - R0
     - south

The die area is 468,480 um2, of which the partitions take 379,440 um2 and the top 89,040 um2.

Pins by edge
~~~~~~~~~~~~

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 22 58 20

   * - Edge
     - Ports
     - Pins
   * - Partition outer edge
     - ``fetch_req_*``, ``fetch_rsp_*``
     - 564
   * - Partition spine edge
     - ``clk``, ``rst_n``, miss, fill, ``ctl_*``, scan
     - 369
   * - Die north
     - Fetch ports 0 to 3, each above its partition
     - 2,256
   * - Die south
     - Fetch ports 4 to 7, each below its partition, and ``clk`` at x = 640 um
     - 2,257
   * - Die west
     - L2 request and fill, ``tex_out_*``, ring, rail handshake, scan, ``rst_n``, ``ring_clk``,
       ``ring_rst_n``
     - 1,062
   * - Die east
     - ``tex_in_*``
     - 513

The west edge takes 1,062 pins on 366 um, an average spacing of 0.34 um, which fits on the
horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch). A partition's 564 fetch pins spread over
its 310 um outer edge at about 0.55 um.

Long wires
~~~~~~~~~~

The fill broadcast runs from the broadcast register at the spine centre (x = 640 um) to the fill
input register of every partition in one cycle. The farthest pin is about 480 um away when the fill
pins are centred on the partition's spine edge, and the far end of a spine edge is 635 um away.
The west-edge register reaches the centre, about 640 um, in the cycle before.

The texture bus's two registers stand in the spine, the first about a third of the die width from
the east edge (x = 853 um) and the second a third from the west edge (x = 427 um), so the three
spans are about 427 um each. Its wires cross the partitions on M6 and M7, and its repeaters stand
only in top area (spine and channels). The edge spans are the tight ones. Each has the cycle less
the 330 ps budget outside, 20 ps of uncertainty and a register's timing, about 280 ps, while the
middle span has about 600 ps. If placed timing fails on an edge span, the registers move toward the
edges, to about 330 um from the east edge and 300 um from the west, which equalizes the delay per
unit length.

Layers
~~~~~~

Partitions route on M1 to M5 and the top on M1 to M7. M8 and M9 carry only power.


Timing budgets
--------------

Top ports
~~~~~~~~~

Each budget is the delay outside the block, counted from the mean clock arrival at the port
registers. The inside of a path gets the period less the budget and the setup uncertainty of 20 ps.

.. list-table:: Top port budgets (clk 666.6 ps, ring_clk 5 ns)
   :header-rows: 1
   :widths: 22 12 14 52

   * - Ports
     - Outside
     - Inside
     - Path inside the block
   * - ``fetch*``
     - 235 ps
     - 411.6 ps
     - Die pin, port buffer and gate in the strip, partition pin, request register in the
       partition. Response register in the partition, partition pin, clamp and port buffer in the
       strip, die pin.
   * - ``l2_*``
     - 300 ps
     - 346.6 ps
     - Registers at the west edge on both ways
   * - ``tex_*``
     - 330 ps
     - 316.6 ps
     - An edge span of about 427 um to or from a texture register
   * - ``ring_in_*``, ``ring_out_*``
     - 2.0 ns
     - 2.98 ns
     - Ring node registers at the west edge

Every input has a hold budget of 0 ps outside. The registers on port paths must lie within 30 ps of
the mean clock arrival, or 5% of the period. The rail handshake inputs, ``rst_n`` and
``ring_rst_n`` are asynchronous and are bounded by a maximum delay to their synchronizer, with no
hold check. The scan ports are constrained in shift mode only.

Drivers and loads
~~~~~~~~~~~~~~~~~

.. list-table:: Drivers and loads (chosen)
   :header-rows: 1
   :widths: 34 33 33

   * - Ports
     - Driver (chosen)
     - Load (chosen)
   * - Top inputs, clocks included
     - ``BUFx4_ASAP7_75t_R``
     -
   * - Top outputs
     -
     - 10 fF
   * - Partition inputs except ``clk``
     - ``AND2x4_ASAP7_75t_R`` (the top's input gate)
     -
   * - Partition fetch outputs
     -
     - 4 fF (clamp input and strip wire)
   * - Partition spine-edge outputs
     -
     - 6 fF (clamp and up to 20 um of spine)

The partition's timing views are written from an SDC without the driving cells, so that the driver
is not counted again in every arc at the top.

Partition ports
~~~~~~~~~~~~~~~

The partition's port budgets are taken from the top's floorplan. Every figure is at the partition
pin, in ps after the mean clock arrival at the registers, so the clock latencies of the two levels
cancel. On each port path the two levels share 666.6 - 20 = 646.6 ps.

* For an input, the input delay is the top's share of the path up to the partition pin. A path from
  a die port adds that port's budget outside.
* For an output, the output delay is the top's share from the partition pin to its capture register,
  or to the die port with its budget outside.
* The cell delays are those of the slow corner with the 5% late derate: ``BUFx4_ASAP7_75t_R``
  43 ps and ``AND2x4_ASAP7_75t_R`` 39 ps at 20 ps input slew and 6 fF. The wire delays are
  estimates until the first placement of the top, which replaces them with measured figures.

.. list-table:: Partition port budgets (func mode)
   :header-rows: 1
   :widths: 30 40 15 15

   * - Ports
     - Top's share
     - Delay at the pin
     - Partition keeps
   * - ``fetch_req_valid``, ``fetch_req_addr`` (in)
     - 235 outside, port buffer 43, input gate 39, strip wire 3
     - 320
     - 326
   * - ``fetch_req_ready``, ``fetch_rsp_*`` (out)
     - Clamp 39, port buffer 43, strip wire 3, 235 outside
     - 320
     - 326
   * - ``fill_*`` (in)
     - Broadcast register 60, 640 um of repeated wire 320, input gate 40, margin 30
     - 450
     - 196
   * - ``miss_ready`` (in)
     - Buffer flag 60, input gate 40, wire, room for the buffer's place
     - 200
     - 446
   * - ``miss_valid``, ``miss_line`` (out)
     - Clamp 40, wire to the buffer, setup 25, room for the buffer's place
     - 400
     - 246
   * - ``rst_n``, ``ctl_sleep``, ``ctl_bist_start`` (in)
     - Register up to 300 um along the spine, 60 + 150 + 40
     - 300
     - 346
   * - ``ctl_idle``, ``ctl_bist_done``, ``ctl_bist_fail``, ``ctl_parity_error`` (out)
     - Clamp 40, up to 300 um of spine 150, setup 25
     - 400
     - 246
   * - ``scan_in`` (in), ``scan_out`` (out)
     - As the control ports
     - 300, 400
     -

The hold budgets are 15 ps for the fetch inputs (input gate and buffer), 40 ps for inputs from top
registers (fast-corner clock to output and the gate), and 0 for outputs. In shift mode the clock is
10 ns, ``scan_en`` and ``test_mode`` are held at 1, and the scan ports get 3,300 ps on each side,
because the top shifts from registers in the spine. The functional ports keep their functional
budgets, which the shift period covers.

The fill inputs use most of the cycle in the top, so the partition registers them next to its pins.

Lookup timing
~~~~~~~~~~~~~

The kit's Liberty for ``fakeram7_64x256`` gives a read delay of 218 ps and a setup of 50 ps, in a
typical-only model, so the figures below are estimates. In cycle 3 the WAYS:1 select of 512 bits
and the wire in the channels have about 666.6 - 218 - 20 - 15 = 414 ps before the response
register. In cycle 2 the tag read, the 36-bit compare, the parity check and the reservation masks
share the cycle in the same way.


Sizes
-----

.. list-table:: Cell estimates
   :header-rows: 1
   :widths: 30 25 20 25

   * - Level
     - Estimate
     - Macros
     - Sign-off ceiling (cells)
   * - ``icf_partition``
     - 32,000
     - 24
     - 64,000
   * - ``silverbell_icf``
     - 28,000
     - 8 partitions
     - 56,000
   * - Whole block
     - 284,000
     - 192
     -

The whole block is 8 x 32,000 + 28,000 = 284,000 cells. Each level fits the sign-off tools, which
take about 110,000 synthesized cells in one level.

.. list-table:: Where the cells go (estimates before synthesis, WAYS = 8)
   :header-rows: 1
   :widths: 60 20 20

   * - Group
     - Partition
     - Top
   * - Flops (partition about 1,800, top about 3,400)
     - 1,800
     - 3,400
   * - Write-data distribution and BIST multiplexers of 16 data macros of 256 bits
     - 5,500
     -
   * - BIST read compare of 16 data macros and 8 tag macros
     - 5,000
     -
   * - WAYS:1 select of 512 bits
     - 2,500
     -
   * - Tag compare, parity, slots, pseudo-LRU and control
     - 2,500
     -
   * - Clamps and input gates (8 x 569 clamps, 8 x 362 gates)
     -
     - 7,400
   * - Fetch port buffers
     -
     - 4,500
   * - Repeaters of the texture bus and the fill broadcast
     -
     - 9,000
   * - Table, arbiter, ring node, counters, sequencer
     -
     - 2,500
   * - Buffers, hold repair and scan allowance (the rest of the estimate)
     - 14,700
     - 1,200
   * - Total
     - 32,000
     - 28,000

The first synthesis counts the cells of each level. ``WAYS`` is then set within 4 to 8 to come
nearest 32,000 cells per partition, and the count and the choice are recorded with the runs.
