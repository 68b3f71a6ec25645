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
       register. Holds the second level of the way select (an OR of the four pairs of each row), and
       compares the response register against the BIST background.
   * - ``icf_tag_lookup``
     - Reads the tag word of every way, checks its parity, compares it with the request and
       registers the one-hot hit vector. Sends the hit vector to the way pairs, which register their
       own copies of it to drive the way select. Applies the reservation and
       collision rules below.
   * - ``icf_fill_slots``
     - Four fill slots, each holding a line address, a victim way and a state. Reserves a slot and a
       victim on a clean miss, sends each slot's miss on the miss port in reservation order, and
       frees the slot after its tag write. Keeps the tree pseudo-LRU bits of every set in flops.
       Drives ``ctl_idle``.
   * - ``icf_fill_writer``
     - Registers each fill beat at the pins, finds its slot, holds the slot, macro and tag word of the
       first beat of a half line for one cycle, and writes the half line to the two data macros of the
       victim way. Writes the tag with the second half.
   * - ``icf_way_pair``
     - One facing pair of data macros (eight per partition, four in each row) with the first level of
       its own register of the two select bits, the first level of the way select and a register stage
       on the BIST controls. Each pair of row 0 also holds its own copy of the gathered first beat.
   * - ``icf_mbist``
     - Writes every tag invalid after a reset, runs March C- on all 24 macros in parallel, and
       reports pass or fail.
   * - ``icf_data_ram``, ``icf_tag_ram``
     - Wrappers around the macros. Each holds the multiplexer of address and controls that gives the
       BIST access. The tag wrapper also selects the BIST's write data, and the data macros take
       theirs from the fill write path.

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
       registered one-hot hit vector (compare cycle). Every data macro is addressed with
       ``{set, half}`` (data read). The victim way is chosen and registered.
   * - 3
     - WAYS:1 select of 512 bits, driven by the hit vector registered in each way pair, into the
       response register.
       The miss decision, any slot reservation and the pseudo-LRU update are made and registered
       (decision cycle). ``ctl_parity_error`` is high in this cycle.
   * - 4
     - ``fetch_rsp_valid``, ``fetch_rsp_hit`` and ``fetch_rsp_data`` at the port. ``miss_valid`` of
       a reservation made in cycle 3 rises in this cycle if the miss port is free.

The hit latency is four cycles for every lookup, against the limit of five. The tags are read one
cycle ahead of the data, so the wide select in cycle 3 is driven from a register and follows the
data read directly.

The masks that a compare needs (ways reserved in its set, whether a slot holds its line, and the
set's pseudo-LRU bits) are computed in cycle 1 from the slot state, with slots freed in that cycle
dropped and the reservation of that cycle added. In cycle 2 the reservation and update made in that
cycle by the lookup one ahead are added too. A reservation or update made in decision cycle t is
therefore seen by the lookup whose decision cycle is t+1, as if the slots were read in its compare
cycle.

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
     - No way hits, no collision (below), no slot of this partition holds the line, a slot is free
       in the decision cycle, the set has a way that no other slot has reserved, ``ctl_sleep`` was
       low at the pins in the compare cycle, and no BIST start pulse came in or before the compare
       cycle.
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
The bits are cleared to zero one cycle after ``rst_n`` is sampled low, from a register, so way 0 is
the first victim of each set. A reset lasts at least four cycles, so no lookup reaches its decision
cycle before the bits are clear. BIST and the tag invalidation leave them unchanged.

A slot goes through four states: free, reserved with its miss waiting for the miss port, waiting for
its fill, and filling. The miss port offers one slot's miss at a time, in reservation order, with
``miss_valid`` and ``miss_line`` from flops. A slot's miss is offered at the earliest in the cycle
after its reservation, the lookup's cycle 4, together with the miss response. After ``miss_valid``
and ``miss_ready`` are both high the slot waits for its fill, which cannot be refused.

Fill writes
~~~~~~~~~~~

The partition sees ``fill_valid`` only for lines that it subscribed to, and finds the slot by
``fill_line``. The four beats of a line arrive in the order 0, 1, 2, 3 on consecutive cycles. Beat b
carries line bytes 32b to 32b+31, with byte j of the beat on ``fill_data[8j+7:8j]``, so beats 0 and
2 go to the low macros (row 0) and beats 1 and 3 to the high macros (row 1). In the table, cycle c is the cycle in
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
Writes take priority over lookups, and no stage waits for them. The first beat of a half carries
bytes 0 to 31 and is written to row 0. Each of the four way pairs of row 0 loads its own copy of that
beat in cycle c+1 (and c+3), because one register at the spine pins cannot reach the four channels
along the outer edge in the write cycle. Row 1 is written from the fill input register. Fills of two
lines to one partition may follow each other with no gap, so the writes of the second line fall in
cycles c+6 and c+8.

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
before its response is at the port. A failing word is left in place and is replaced when its way is
next chosen as a victim.

Reset and tag invalidation
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is a synchronous reset, already synchronized by the top. It clears the control state:
slots, pipeline valid bits, the fill input valid bit, the BIST state and the outputs. The
pseudo-LRU bits clear one cycle later, and data registers have no reset. Edge P
is the first rising edge at which ``rst_n`` is sampled high. The partition writes the all-zero word to
word address a of every tag macro in cycle P-1+a (a = 0 to 31), so the last write is in cycle P+30,
and ``fetch_req_ready`` is high from cycle P+31.

BIST
~~~~

A one-cycle pulse on ``ctl_bist_start`` in cycle b starts the memory test from any state, the tag
invalidation and a running test included. The partition then works through these steps.

1. ``fetch_req_ready`` and ``ctl_idle`` are low from cycle b+1, and ``ctl_bist_done`` and
   ``ctl_bist_fail`` are cleared. No slot is reserved by a lookup whose decision cycle is b+1 or
   later. The fetch taken in cycle b is answered normally.
2. The partition waits until no lookup is in its cycles 1 to 3 and every slot is free.
3. ``icf_mbist`` runs March C- on all 24 macros (3,200 cycles). The wrappers' multiplexers give it
   the macros' address and controls. The solid backgrounds reach the data macros through the fill
   write-data registers (the fill input register, and row 0's gathered copies as well), so no macro
   input bit has a multiplexer. Each way pair registers the test controls once more, and the pairs
   of row 0 twice, so the data macros of row 1 run one cycle and those of row 0 two cycles behind
   the tag macros. The data macros are read one way pair at a time through the way select and
   checked at the response register. ``fetch_rsp_data`` therefore changes during the test while
   ``fetch_rsp_valid`` is low, and holds the last background read until the next hit.
4. Every tag word is written invalid (32 cycles).
5. ``ctl_bist_done`` rises with ``ctl_bist_fail`` valid, and ``fetch_req_ready`` and ``ctl_idle``
   rise in the same cycle.

``ctl_bist_done`` rises in cycle b+2+w+3,232, where w is the number of cycles that the drain waits
beyond its first. With an empty partition w is 0 and ``ctl_bist_done`` rises in cycle b+3,234.
``ctl_bist_done`` and ``ctl_bist_fail`` hold until the next start pulse or reset. The March algorithm
is given under Test.

Sleep
~~~~~

While ``ctl_sleep`` is high, misses are answered as plain misses, hits continue and slots already
reserved complete their fills. ``fetch_req_ready`` is low from the cycle after ``ctl_sleep`` rises and
rises again in the cycle after ``ctl_sleep`` falls, so every fetch taken in the drain is answered
before the top closes the clamps. ``ctl_idle`` comes from a register. It is high when the partition is
in normal operation (no invalidation or BIST), no slot is busy, no reservation is being made, the miss
port holds nothing and, while ``ctl_sleep`` is high, no lookup is in its cycles 1 to 3 (a response in
the register of cycle 4 does not count). In the first cycle that ``ctl_sleep`` is high, ``ctl_idle``
is computed low.


Top
---

Miss path and pending table
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition's miss port ends in a register in its own spine band, and each partition has a queue
of four misses (one per slot) at the spine centre. The band holds one credit for each free queue
entry, and ``miss_ready`` is a register that is high while a credit is in hand, so a partition can
hand over a miss in every cycle and no combinational path crosses the boundary. A taken miss crosses
to a register at the centre in the next cycle and is written into its queue in the cycle after. A
credit returns to the band two cycles after the table takes the miss, through the verdict register
and a band register. Only registers cross between the bands and the centre.

The pending-subscriber table (``icf_pending_table``) holds 16 entries in flops. Each entry holds a
line address, an 8-bit subscriber vector and a state, which is free, open (allocated, first beat not
yet looked up) or closed (first beat looked up). The entry number is the request's id on the L2
port.

The miss arbiter (``icf_miss_arbiter``) sees the head of each partition's queue. In the pick stage it
chooses one head and registers the compares of every pair of heads. The head of the partition that
holds the oldest claim (below) is picked whenever it is not in the table stage. Otherwise the pick is
in round-robin order, starting at the partition after the last round-robin pick, and only a
round-robin pick moves the pointer. The first pick after a reset starts at partition 0. Heads in the
table stage are not picked, and neither is the head of a queue whose head the registered verdict
takes in that cycle. That queue's next head is picked one cycle later, once its compares are
registered, so two misses of one partition in consecutive cycles reach the L2 three cycles apart. In
the table stage, one cycle later, every head that could be picked in the pick cycle and holds the
granted line joins the grant, and the table takes or refuses it. This cycle is called the table
decision cycle d. A refused grant leaves its heads in their queues, and they can be picked again
from the next cycle, so a waiting miss does not hold up the misses of other partitions. It does hold
up the later misses in its own queue. A head that arrives after a pick is not merged into that grant
and is picked on its own later.

A grant that needs an entry and cannot have one gives a claim on the next free entry to each of its
partitions that holds none. A new claim is younger than every claim held, and claims made by one
grant are ordered by partition number, lowest oldest. While any claim is held, a free entry is
allocated only to a grant that contains the oldest claimant. Merges into open entries are never held
back. A taken grant, allocated or merged, drops the claims of its partitions. The table registers the
claims (one bit per partition) and their order (one bit per pair of partitions) as they stood in the
cycle before, with that cycle's outcome (the set, and whether it was taken or refused for want of an
entry), from which each cycle's claims and their order are decoded. The oldest claimant (one-hot)
after each of the three outcomes is decoded a cycle ahead into registers, and the registered outcome
selects one. The line compares therefore end at the outcome registers and the entries' state, and the
allocation test and the pick start a few gates from registers. A miss refused
for want of an entry therefore gets one before at most seven other allocations, one for each older
claim. A held head is picked within 16 cycles of reaching the head of its queue: at most seven
round-robin picks of other partitions come first, and the oldest claimant is picked at most every
other cycle, because it is in the table stage in the cycle after its pick. A miss whose line's entry
is closed is refused without a claim until that entry is freed.

The table's verdict is registered, and it moves the queues in the cycle after the table stage. It
arrives late in the pick cycle, and it takes either every head of the set it judged or none of them.
The pick, the merge and the compares of the heads after the edge are therefore formed for both
outcomes from registers alone, and the registered verdict selects one of each in a last multiplexer.
The head that each outcome leaves is chosen by one-hot selects decoded a cycle ahead into registers
(the incoming line or entry 0 if the verdict keeps the head, the incoming line or entry 1 if it takes
it), eight copies of each, so the lines compared are one gate from registers. An assertion checks each
registered compare against the compare of the heads that it stands for, and another the decoded
selects against the queue state they stand for. The oldest claimant is never in a taken verdict,
because its claim is dropped in the decision cycle, so its pick is the same for both outcomes.
Assertions check that claims stand only on held heads, that the oldest claimant is unique and is the
one the claims and their order give, and that no entry is allocated past it.

.. list-table:: Miss path, uncontended
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - m
     - ``miss_valid`` and ``miss_ready`` high at the partition's miss port (the lookup's cycle 4).
       The band register is loaded at the end of the cycle.
   * - m+1
     - The miss crosses to the centre and is registered there.
   * - m+2
     - The miss is written into its queue.
   * - m+3
     - Head of the queue. Pick stage, head compares and grant registered.
   * - m+4
     - Table stage (d = m+4). Merge of the heads with the same line. The granted line is compared
       with every entry. The subscriber bits are set in an open entry, or a free entry is allocated.
   * - m+5
     - Allocation register. With the request queue empty and a credit in hand, the request register
       is loaded directly.
   * - m+6
     - Request register. The band gets its credit back.
   * - m+7
     - ``l2_req_valid`` at the L2 port.

The outcome is decided against the state that each entry will have at the end of cycle d, which
includes the closing or freeing by a fill lookup in cycle d. The allocation made by the previous
grant was written at the end of cycle d-1 and is seen. A free entry is the lowest-numbered one that
is free at the start of cycle d, so an entry freed in cycle d is not allocated in that cycle. While a
claim is held, a free entry is allocated only to a grant that contains the oldest claimant.

.. list-table:: Table decision for a miss to line X in cycle d
   :header-rows: 1
   :widths: 45 55

   * - State of X in the table at the end of cycle d
     - Outcome
   * - In an open entry
     - Subscriber bits of the miss and its merged misses are set.
   * - In an entry that closes in cycle d, or is closed
     - The grant is refused. The misses stay at the heads of their queues and are picked again
       later.
   * - In an entry that is freed in cycle d, or in no entry
     - A free entry is allocated with the subscribers and one request is queued, unless a claim is
       held and the grant does not contain the oldest claimant. An entry freed in cycle d can be
       allocated from cycle d+1. A grant that gets no entry is refused, and each of its partitions
       without a claim gets one.

The table therefore never holds one line twice. Every subscriber of an entry was a subscriber
before its first beat was looked up, so every subscriber receives all four beats.

L2 requests and credits
~~~~~~~~~~~~~~~~~~~~~~~

Each allocation is registered in the cycle after its decision and written to a queue of entry
numbers in allocation order, which holds at most 16. The oldest queued request is sent first. An
allocation that meets an empty queue with a credit in hand loads the request register at once. The
request register and the port register at the west edge follow, so ``l2_req_valid`` comes three
cycles after the decision.

``l2_req_credit`` is registered at the port. The credit counter has 5 bits, resets to 0, counts up by
one for each credit and down by one for each request, and both may happen in one cycle. A credit
driven in cycle t is in the counter from cycle t+2, so the request it allows is at the port in cycle
t+4 at the earliest. The L2 never has more than 16 credits outstanding. ``l2_req_valid`` is high for
one cycle per request, with ``l2_req_data`` = ``{19'b0, id[3:0], line[40:0]}``.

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
     - Beat registered at the west edge (port register).
   * - 2
     - Relay register, about 320 um from the west edge.
   * - 3
     - Centre register at the spine centre. In cycle f+3 the beat's id reads the table. The first beat
       closes the entry and the fourth frees it.
   * - 4
     - Broadcast register. Line, beat, data and one valid per partition (the beat's valid AND the
       subscriber bit read in cycle f+3).
   * - 5
     - Fill input register of every subscriber, after the spine and the input gates.
   * - 6
     - A beat that completes its half line (beat 1 or 3) is written with its partner.
   * - 7
     - The first beat of a half line (beat 0 or 2), held for one cycle, is written with its partner.

The fill latency from the L2 port to the macro write in every subscriber is therefore 7 edges for the
first beat of each half and 6 for the second, against the limit of 7. All subscribers write in the
same cycle. A beat may pass through the path every cycle, so a line reaches all its subscribers every
four cycles. Each long hop (west edge to relay, relay to centre, centre to the farthest partition) has
a cycle of its own.

Assertions in the top check that each line's four beats arrive in order on consecutive cycles, that no
other line interleaves, and that each beat's id names an open entry (beat 0) or a closed entry (beats
1 to 3).

Texture pipe
~~~~~~~~~~~~

``icf_texture_pipe`` carries another block's 512-bit bus through exactly two register stages in the
top, so ``tex_out_valid`` and ``tex_out_data`` follow ``tex_in_valid`` and ``tex_in_data`` exactly
two cycles later. Stage 1 loads in every cycle, because the input span leaves no time for a clock
gate's enable. Stage 2 is clock-gated by stage 1's valid bit, so ``tex_out_data`` holds its value
while ``tex_out_valid`` is 0. The pipe has no reset, so the bus passes traffic through a reset of this
block and while the partitions' rail is off.

Register ring node
~~~~~~~~~~~~~~~~~~

``icf_ring_node`` is one node of the chip's daisy-chained register ring, on ``ring_clk``. A 32-bit
frame enters on ``ring_in`` and leaves on ``ring_out`` one cycle later. A request addressed to this
node (hop count 0) is taken. Any other request is forwarded with its hop count reduced by one, and a
reply is forwarded unchanged. One access at most is outstanding on the whole ring.

A taken request crosses into the clk domain through one four-phase handshake (``icf_sync`` on
request and acknowledge) and is carried out there in one clk cycle, as a write or as a snapshot for
a read. Only bits [7:0] of the write data cross, which is all that any register takes. The node sends
its reply in the cycle after it sees the acknowledge. In simulation at 5 ns and 666.6 ps the reply
leaves 6 ring_clk cycles after the request arrived. The node raises the request of a later access
only after the previous acknowledge has fallen. If a forwarded frame and a reply are due in the same
cycle, the forwarded frame goes first and the reply leaves in the next cycle without a forwarded
frame.

The registers that the ring reads and writes live in the clk domain. The parity-error and miss events
and the BIST status of each partition pass a register in the partition's band and another beside the
counters, so an event at a partition's pins in cycle t is counted at the end of cycle t+2. The BIST
start pulse passes a register beside the counters and one in the band, so it reaches the partition
two cycles after the write. The register map is in *Silverbell-ICF interface*.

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
     - ON when the request falls, even in a cycle in which ISOLATE is due. ISOLATE when at least 8
       cycles have passed in DRAIN, every ``ctl_idle`` is high and the table is empty.
   * - ISOLATE
     - 5
     - open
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
DRAIN. An empty table also means that no request is queued.

The sequencer registers its controls, and each partition's spine band registers them again (clamp
enables, partition reset, clock enable, ``ctl_sleep``), so every control acts one cycle after the
sequencer's state. The clamp enable has a lead copy one cycle ahead, which falls on entry to
ISOLATE and rises in the last cycle of WAKE_INIT. The strip copies load from a band register of the
lead copy, so every clamp closes one cycle after STOP_RESET is entered, in the same cycle as the
partition reset reaches its pin, and opens one cycle after ON is entered. The acknowledge passes one
more register too, so it changes with the partition clocks. With DRAIN entered in cycle D,
``ctl_sleep`` is at the partition pins in D+1 and the fetch ports are closed from D+2. ``ctl_idle``
reaches the sequencer through the partition's register and the band's, and is tested from cycle D+7,
so ISOLATE comes in D+8 at the earliest and the clamps close in D+10. The wait is
derived under Protocol model. The partition resets stay asserted for 4 cycles with the clocks running
on both ways, because the partition reset is synchronous. The 40 cycles of WAKE_INIT cover the
partition's 32 cycles of tag invalidation with margin, so the clamps open onto a partition that is
ready. The acknowledge falls and the fetch ports open 45 cycles after the sequencer enters
WAKE_CLOCK.

While ``test_mode`` is high every band applies the rail-on state after its register copies (clamps
open, no input forcing, partition reset released, clock running, ``ctl_sleep`` low), and the
acknowledge is low. Shift and capture therefore do not depend on the sequencer's or the bands'
scanned flops.

Clamps and input gating
~~~~~~~~~~~~~~~~~~~~~~~

Every partition output that enters the top, the scan outputs included, passes a clamp
(``icf_clamp``, one kit gate per bit) on the always-on side. The clamp is an AND gate for an output
whose idle value is 0 and an OR gate for ``ctl_idle``, whose idle value is 1. Every partition input
except ``clk`` and ``rst_n`` passes an AND gate (also ``icf_clamp``) that drives it low while the
partition is off. The partition clock is stopped by its clock gate in the band, and ``rst_n`` is low
while off anyway. The fetch clamps, the fetch input gates and the fetch port buffers stand in the
always-on strips along the north and south die edges, and the clamps of the spine-edge pins stand in
the band. Every band holds its own registered copies of the clamp enable, one per group of about 128
bits and one for the fetch controls, all loaded on the same edge, so no enable net runs across the
partition. The copies in the strip load from a band register of the sequencer's lead copy, so only
the synchronized reset reaches the strip. ``ctl_idle`` is registered in the band after its clamp.

The paths from the fetch clamp enable copies to the fetch response ports (``fetchN_rsp_valid``,
``fetchN_rsp_hit``, ``fetchN_rsp_data``) and to the band's miss event register are timed as one-cycle
paths in every mode. Outside a reset a copy changes only while the partition's ``fetch_rsp_valid`` and
``fetch_rsp_hit`` are low, in the cycle before the change, in the cycle of the new value and in the
next: the clamps close after the partition has emptied its lookup pipeline and open before any fetch
can be taken. The assertions ``fetch_clamp_change_idle`` and ``fetch_clamp_change_next_idle`` in
``icf_partition_boundary`` check this with ``rst_n`` high and ``test_mode`` low. A reset closes the
clamps at edge a+2, in the cycle in which the partition answers a fetch taken in a-2, so that
cycle's outputs carry the clamps' event.


Protocol model
--------------

Two Murphi models, described in the models' own notes, check the merge, subscribe and fill protocol
(``fill_protocol``, two partitions of two slots, two entries, two credits) and the lookup pipeline's
use of the slot and tag state (``lookup_pipeline``, one partition, two sets of two ways, two slots).
Both pass at that size, and each fault variant fails as it must. They leave out the full sizes,
pseudo-LRU, parity errors, BIST, the tag invalidation, resets in traffic, the ring and a request
withdrawn during the drain. The findings below are rules of the design, each with the bench test that
its counterexample became.

.. list-table:: Model findings
   :header-rows: 1
   :widths: 6 50 44

   * - Id
     - Finding and the rule as built
     - Counterexample and bench test
   * - F1
     - A grant is judged against each entry's state at the end of the decision cycle. A grant that
       meets its entry in the cycle of the first beat's lookup waits, because that beat's subscriber
       vector was read without it. A grant that meets its entry in the cycle of the fourth beat's
       lookup takes another free entry, because only entries free at the start of the cycle are
       allocated. Each beat is broadcast with the vector read at its lookup.
     - A merge judged against the present state, or entries that never close, give a partition
       beats 1 to 3 only. Bench ``dr1``: a second partition's first miss swept over every cycle from
       the first request to four cycles after the entry is freed, and a miss of the line in every
       cycle of the entry's life, with every hit's bytes, the request count and slot release checked.
   * - F2
     - ``ctl_idle`` is a register, so a reservation made just before ``ctl_sleep`` arrives is not
       yet in it. With DRAIN entered in cycle D, ``ctl_sleep`` is at the pins in D+1 and the last
       reservation is made in D+1. Its effect on ``ctl_idle`` passes the partition's register and the
       band's and reaches the sequencer in D+3, so the sequencer may act from D+3. It tests from D+7,
       which also lets the last fetch (taken in D+1, answered in D+5) leave the pipeline.
     - A sequencer that acts in the first drain cycle turns the rail off with two misses on their way
       to the top. Bench ``rail``: sleep requests while misses wait for fills and for credits, and a
       request dropped after 1 to 21 cycles of the drain. The reference model fails any acknowledge
       that rises with an L2 request unfilled, in every run. A sweep of the request over a single
       clean miss, cycle by cycle, is not in the bench.
   * - F3
     - A lookup of the evicted line whose tag read precedes the tag write compares in the tag write
       cycle, while the slot still masks the way and the way's data macros are busy. One whose tag
       read falls in the tag write cycle is a retry miss and reserves nothing. One whose tag read
       follows sees the new tag. "A slot holds the line" is judged as if read in the compare cycle,
       so a slot in its tag write cycle holds its line. "A slot is free" is judged in the decision
       cycle, so a lookup that compares in the tag write cycle of the last busy slot can reserve that
       slot for another line.
     - A slot freed before its tag write, a tag read without collision beside a tag write, or a
       collided miss that reserves, each reserve a second way for the filled line. Bench ``dr1``:
       every line of a full set looked up in turn while a fill replaces one of them, with the other
       slots held by slow fills. At most eight lines of the set may hit afterwards, and the filled line
       is requested once.
   * - F4
     - The data read collision is judged by way, at any address. Within a set the written way is
       reserved and masked, so the rule acts only between sets that share the way's data macros.
       The tag read collision is likewise any tag write to the way.
     - Without it, a hit in one set reads its data in the cycle a fill writes the same way in another
       set and returns the lost read. Bench ``collisions`` and ``random``: two and four sets hit and
       filled at random at up to 90% of cycles, every hit's bytes checked by the reference model.
   * - F5
     - The arbiter picks the oldest claimant's head, or else one queue head in round-robin order, and
       in the table stage, a cycle later, every head of the same line from the pick cycle joins the
       grant, which the table then judges. A refused grant leaves its heads in place, and one refused
       for want of an entry claims the next free entry. A taken grant drops its claims. A waiting miss
       also blocks the misses behind it in its partition's queue, which is not a deadlock. Heads that
       arrive after a pick are not merged into it.
     - A taken grant that kept its claims leaves a claim on an empty buffer (fault variant). Bench
       ``dr1``, ``table`` (table full, a line merged into a full table) and ``starve`` (table full,
       every partition served within seven allocations of its refusal).
   * - F6
     - A credit and a request in the same cycle leave the counter unchanged. As built, a credit is
       registered at the port and can be spent two cycles after it is driven.
     - No counterexample. Bench ``table`` (no request without a credit, exactly three requests for
       three credits) and ``reset`` (one credit on the first allowed edge gives one request).
   * - F7
     - ``ctl_idle`` is a register of "every slot free and the miss port empty", with the lookups
       added during sleep. A miss in the top's queues or the table always has a busy slot, so the
       sequencer needs only the table to be empty besides ``ctl_idle``.
     - No counterexample. Bench ``rail``.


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
``ICGx1_ASAP7_75t_R``, with its test enable on ``scan_en``. No input port drives a gate's enable in
its own cycle, because the port's budget leaves no time for it. The registers behind such ports (the
fetch request, the fill input register, the miss register, the band's miss line and texture stage 1)
load every cycle or hold through a multiplexer, qualified by their valid bit. The pending-table
entries load through clock gates whose enables come from registers (the grant and the entry's
state), so no compare reaches an enable.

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
the top changes only at a clk edge and has no asynchronous path from the port. ``rst_n`` is held low
for at least 4 clk cycles. The synchronizer's output drives only the rail sequencer, the L2 port's
request register and its own reset copy at the port, one registered copy for each unit of the spine
(arbiter, table, request path, fill path, ring registers) and the copies in each partition's band
and strips. Every reset net therefore stays within one
region, and every ready and accept is gated through these copies.

Edge a is the first rising clk edge at which ``rst_n`` is sampled low. The block works normally in
cycles a and a+1, and a transfer in those cycles counts on the block's side. The synchronized reset is
low in cycle a+1, so the L2 port sends no request at edge a+2. A credit or fill beat in cycle a+1 is
still registered at the port and is cleared with the rest of the fill path and the counter. From cycle
a+2 the clamps are closed, the fetch ports are not ready, the partition resets are asserted at the
partition pins and the sequencer is in OFF with the acknowledge high. The partition clocks stop after
edge a+3, which resets the partitions. The reset copies clear the table, request queue, credit
counter, miss queues and band credits, fill path valid bits, counters and BIST state at edge a+3. The
clk side of the ring handshake is not reset by ``rst_n``, because it must still answer. Cores and the L2 are reset by ``rst_n`` and
drop every outstanding transfer when it is asserted, and the L2 never returns a fill for a request
sent before a reset. The ring node keeps forwarding, and an access carried out from cycle a+2 through
cycle 2 after the release (counted below), while the ring registers' reset copy is low, gets an
error reply and has no effect. The texture pipe is not reset.

Edges after a release are counted from edge 1, the first rising clk edge at which ``rst_n`` is
sampled high. The synchronized reset is high in cycle 2 and the copies in cycle 3, the L2 port's
copy included. The credit and fill port registers take that copy, so a credit or fill beat counts
from the one sampled at edge 4, the first that the L2 may send. No edge is left for a synchronizer
flop that resolves late, so ``rst_n`` must rise clear of a clk edge (*Silverbell-ICF integration*,
L2). The request port register keeps the synchronizer's output, so that ``l2_req_valid`` is low from
cycle a+2 after an assertion. The rail sequencer then wakes the partitions, and the fetch
ports open in cycle 48 (given in *Silverbell-ICF interface*).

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

The current RTL synthesizes to 3,005 flops in a partition, so a partition chain holds about 380
flops. The top had 3,403 flops at its first synthesis (run t1), about 420 for each clk chain.
One load takes about 4 us at the 100 MHz shift clock. The chains are stitched by location after the
first global placement. Before stitching, the RTL ties the partitions' ``scan_out`` and the top's
``scan_out[72:64]`` to 0. ``scan_en`` is also the test enable of every clock gate, and
``test_mode`` holds every band's rail controls at their ON values.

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
     - read 0 (9 times), write 1
     - 640
   * - 3
     - up
     - read 1 (9 times), write 0
     - 640
   * - 4
     - down
     - read 0 (9 times), write 1
     - 640
   * - 5
     - down
     - read 1 (9 times), write 0
     - 640
   * - 6
     - either
     - read 0 (9 times)
     - 576

The 16 data macros share the response register, so each address is read once for each of the eight
way pairs. Row 0 runs one cycle behind row 1, so each address is read nine times, and reads 1 to 8
drive select lines 0 to 7 two cycles later, when both rows show that address. The response register
takes the selected 512-bit word at the end of that cycle, and the fetch port compares it with the
background in the next, reduced over two cycles. The tag macros are read and checked at every
address below 32 in the same cycles. The test takes 64 + 4 x 640 + 576 = 3,200 cycles, and with the
32 cycles of invalidation the test part of a BIST run is 3,232 cycles. With a drain of one cycle a
run lasts 3,234 clk cycles from the start pulse at the partition pins to ``ctl_bist_done``. A read
that differs from its expected word in any bit of any macro sets ``ctl_bist_fail``, which is final
five cycles after the last read and valid while ``ctl_bist_done`` is high. The
simulation models of both macros have a fault hook, set from package variables, through which a
test injects a stuck data bit or a flipped tag bit, in every macro whose instance path matches, or in
a list of macros given by partition and macro so that one BIST run can fault a different macro in each
partition.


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
of both levels). M8 and M9 carry nothing but power, so they are used as a dense mesh. M9 carries
``VDD_SW``, ``VSS`` and ``VDD`` in turn over the whole die. M8 stands in zones: narrow ``VDD_SW`` and
``VSS`` straps along the line of each partition row's supply pins, so that every partition strap has
a stack of its own net beside it, ``VDD_SW`` and ``VSS`` alone over the rest of the partitions, and all
three nets over the strips and the spine. The feed points are the strap segments under each bump,
which are given to the IR analysis as sources.

Bump plan
~~~~~~~~~

Supply enters by bumps on a 50 um pitch over the whole die, each rail on its own sites, with
``VSS`` shared. The sites form a grid of 25 columns and 7 rows centred on the die, at
x = 40.1 + 50c um and y = 38.5 + 50r um from the die's south-west corner. Site (c, r) carries ``VSS``
where c + r is even. Of the other sites, ``VDD`` takes those of row 3, which lies over the spine, and
those of rows 0 and 6 with c mod 4 = 1, over the strips. ``VDD_SW`` takes the rest, which lie over
the partitions.

.. list-table:: Bump sites
   :header-rows: 1
   :widths: 30 20 50

   * - Net
     - Sites
     - Nearest sites of the same net
   * - ``VSS``
     - 88
     - 71 um (diagonal)
   * - ``VDD_SW``
     - 62
     - 71 um (diagonal), 100 um along a row
   * - ``VDD``
     - 25
     - 100 um along the spine, 200 um along the strips

The grid is centred, so the pattern maps onto itself when the die is mirrored about x. At peak the 62
``VDD_SW`` bumps carry about 17 mA each from the macros. ``VDD`` feeds only the top's logic, whose
clamps and buffers in the strips draw little current.


Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is 310.01 by 160.11 um (5,741 sites by 593 rows), a core of 49,636 um2. Its sixteen
data macros (33.25 by 46.8 um) stand in two rows of eight, and in each row the macros face each other
in pairs (MY and R0) across a logic channel of 11 um. Four pairs take 4 x (2 x 33.25 + 11) = 310 um,
so the macros fix the width, and 11 um is the widest channel that fits. A channel of 10 um overflowed
about 70% more tracks at global route (run p2). Each channel takes its write data at one end and gives
its select output at the other, with one fence for the write-side cells and one for the read-side
cells of its way pair. At ``WAYS`` = 8 a pair holds two ways, and at ``WAYS`` = 4 the two ``set[5]``
halves of one way.

.. list-table:: Partition rows, from the outer edge (partition's own frame)
   :header-rows: 1
   :widths: 30 15 55

   * - Band
     - Height (um)
     - Contents
   * - Outer strip
     - 20.0
     - Second level of the way select, response register (each half under its fetch pins), fetch pins
   * - Row 0
     - 46.8
     - Eight data macros holding bytes 0 to 31 of each half line, in four pairs, each pair's copy of
       the gathered first beat in its channel
   * - Central band
     - 35.7
     - Eight tag macros, tag lookup, fill slots, BIST, control
   * - Row 1
     - 46.8
     - Eight data macros holding bytes 32 to 63, in four pairs
   * - Spine strip
     - 10.8
     - Fill input register under its pins, write data of row 0 to the four channels, spine pins
   * - Total
     - 160.11
     -

Row 0 lies along the outer edge, far from the fill pins, because its data (the first beat of each
half) are loaded into each pair's own copy a cycle before the write. Row 1 is written straight from the
fill input register, which stands beside it. With the rows the other way round, the far row was
written from the fill input register across about 150 um and four channels in one cycle, and missed
by 320 ps at global route (run p2). The strip and band heights are set from the global-route
congestion maps of run p2. At the earlier height of 153 um the same settings overflowed 5,903 tracks.

The utilization is about 58% (57.4% in the floorplan check of run p2, 58.1 to 58.4% in runs p3 to
p5), against the target of 63%. The macros alone take 25,443 um2, 51.3% of the core. The target assumed about 4,500 um2 of
cells, and the logic needs about half of that, so the macro rows and the channels fix the outline
and the utilization falls short. Nothing was added to reach the target.

The fetch pins leave the outer edge, and the miss, fill, control, scan and clock pins the spine edge.
The partition is laid out once with its outer edge at the south. The south row is placed R0 and the
north row MX, so every partition's outer edge is on the die edge and its spine edge faces the spine.

Die
~~~

.. list-table:: Die, from south to north
   :header-rows: 1
   :widths: 30 15 55

   * - Band
     - Height (um)
     - Contents
   * - South strip
     - 8.64
     - Always-on. Clamps, input gates and port buffers of fetch ports 4 to 7.
   * - South row
     - 160.11
     - Partitions 4 to 7
   * - Spine
     - 39.42
     - Each partition's band (miss register, clamps and input gates of the spine-edge pins, register
       copies, clock gate), the miss queues, arbiter and table at the centre, L2 port, fill relay,
       centre and broadcast registers, texture registers and repeaters, ring node, sequencer
   * - North row
     - 160.11
     - Partitions 0 to 3
   * - North strip
     - 8.64
     - Always-on. Clamps, input gates and port buffers of fetch ports 0 to 3.
   * - Total
     - 376.92
     -

Across the die, four partitions of 310.014 um, three channels of 10.044 um and edges of 5.022 um give
1,280.23 um. The die is therefore 1,280.23 by 376.92 um (3.40:1, against the target of about 3.5:1),
which the floorplan script derives from the partition's abstract. Run t1 placed the top on the first
partition outline of 153 um, where the die was 1,280.2 by 362.9 um. The channels between neighbours
in a row are 10.04 um, under the limit of 12 um, and belong to the top.

The rows stand where the partition's M4 tracks fall on the top's: the south row at y = 8.64 um and the
north row, mirrored, at y = 208.17 um. With the rows at 8.1 and 208.71 um the router found no access to
any of the 2,952 spine-edge pins, whose M3 stubs are 38 nm deep, because no M4 track of the top crossed
them clear of the partition's edge (run t5).

.. list-table:: Partition placements (lower-left corner of the outline)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Instance
     - x (um)
     - y (um)
     - Orientation
     - Row
   * - ``u_partition0``
     - 5.022
     - 208.17
     - MX
     - north
   * - ``u_partition1``
     - 325.080
     - 208.17
     - MX
     - north
   * - ``u_partition2``
     - 645.138
     - 208.17
     - MX
     - north
   * - ``u_partition3``
     - 965.196
     - 208.17
     - MX
     - north
   * - ``u_partition4``
     - 5.022
     - 8.64
     - R0
     - south
   * - ``u_partition5``
     - 325.080
     - 8.64
     - R0
     - south
   * - ``u_partition6``
     - 645.138
     - 8.64
     - R0
     - south
   * - ``u_partition7``
     - 965.196
     - 8.64
     - R0
     - south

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

The west edge takes 1,062 pins on 377 um, an average spacing of 0.35 um, which fits on the
horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch). The texture pins stand on their lanes (see
Long wires), on M6, over the two partition rows; the L2 port's pins enter at the spine's height, the
ring, reset and rail pins just north of them, and the test pins over the south row. A partition's 564 fetch pins spread over
its 310 um outer edge at about 0.55 um.

Long wires
~~~~~~~~~~

The fill path crosses the die in three hops, each with a cycle of its own: from the port register at
the west edge to the relay register about 320 um east, from the relay to the centre register at the
spine centre (x = 640 um), and from the broadcast register at the centre to the fill input register of
every partition. The farthest fill pin is about 480 um from the centre. The miss path has a cycle for
each of its two hops, from the partition's band to its queue at the centre and, for the credit, back
to the band.

The texture bus runs on lanes over the partitions. Each of its 513 bits has a lane, one height on
M6 over a row of partitions: the valid bit and data bits 0 to 255 over the north row and bits 256 to
511 over the south row, spread evenly over the row's height from the spine outward. A bit's input pin
on the east edge, its stage-1 register in the channel at 0.75 of the die width from the west edge
(about 320 um from the east edge), a repeater in the channel at the die's middle, its stage-2
register in the channel at 0.25 of the width and its output pin on the west edge all stand on its
lane, so each span is one straight wire of about 320 um over a partition between two cells: the input
span from the port's buffer at the east edge to stage 1, the middle span from stage 1 through the
middle repeater to stage 2, and the output span from stage 2 to the port's buffer at the west edge.
The input and output spans have what the 330 ps port budgets leave of their cycles, and the middle
span has a whole cycle for its two pieces. Stage 1 has no clock gate, because its enable would come
from the input span too late; stage 2's clock gate stands in the spine at its channel, between the
registers it clocks. The bus's wires cross the partitions on M6 and M7, which the partitions leave
free, and its registers and repeaters stand only in top area (channels and edge columns), so the
spine's tracks are left to the fill broadcast and the miss path.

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
     - The input span of about 320 um to stage 1, or the output span of about 256 um from stage 2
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
  estimates. At the top's first placement (run t1) the fetch paths through the clamps met with +67 to
  +86 ps and the fetch inputs with +170 ps.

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
     - Band register, spine wire and input gate, 60 + 150 + 40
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
register. The first level of the select stands in each pair's channel and the second level beside the
response register. In cycle 2 the tag read, the 36-bit compare and the parity check share the cycle
in the same way. The reservation masks come from registers loaded in cycle 1, and the victim is
registered at the end of cycle 2, so the reservation and the pseudo-LRU update in cycle 3 start from
registers.


Sizes
-----

.. list-table:: Cells by level
   :header-rows: 1
   :widths: 22 16 22 22 18

   * - Level
     - Estimate
     - Synthesized
     - Placed
     - Limit
   * - ``icf_partition``
     - 32,000
     - 10,859 at the first synthesis (run p1), about 15,000 with the BIST compare in the way pairs
     - 20,496 (run p2)
     - 64,000
   * - ``silverbell_icf``, own cells
     - 28,000
     - 18,646 at the first synthesis (run t1)
     - 33,319 (run t1)
     - 56,000

With the BIST compare in the way pairs, the partition synthesized to 14,857 cells with 3,005
registers at ``WAYS`` = 8, the registers including the four 256-bit copies of the gathered beat. ``WAYS`` = 4 gives fewer cells,
so 8 is the value nearest the estimate of 32,000 and stays. The estimate allowed about 5,000 cells
each for the write-data distribution and the BIST compare, which the design needs far less of. The
count with the compare at the response register has no run of record yet.
Nothing was added to reach a size. Of the top's 18,646 cells at the first synthesis, 3,403 were
registers and 7,556 the two-input gates of the clamps and input gates. The limits are twice the
estimates, and both levels stay far under the 110,000 synthesized cells that the sign-off tools take
in one level.
