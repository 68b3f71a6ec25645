Silverbell-ICF interface
========================

This document gives what is seen at the ports and registers of ``silverbell_icf`` and
``icf_partition``. The function behind them is described in *Silverbell-ICF specification*.

Every port on ``clk`` is sampled at the rising edge. Cycle n is the clock cycle that begins at
rising edge n, so a signal driven in cycle n is sampled at edge n+1. A transfer on a valid/ready
port takes place in each cycle in which both are high. Reset values are those held while the reset
of the port's clock domain is in effect. Outputs of both levels come from registers, except where the
table says that a clamp or gate stands between the register and the port.


Top ports
---------

.. list-table:: ``silverbell_icf`` ports (N = 0 to 7)
   :header-rows: 1
   :widths: 24 7 7 10 10 42

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Main clock, 666.6 ps
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Reset of the clk domain, active low, held low at least 4 clk cycles
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - Ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - Reset of the ring_clk domain, active low
   * - ``fetchN_req_valid``
     - in
     - 1
     - clk
     -
     - Core N presents a fetch
   * - ``fetchN_req_ready``
     - out
     - 1
     - clk
     - 0
     - Partition N takes a fetch in this cycle
   * - ``fetchN_req_addr``
     - in
     - 48
     - clk
     -
     - Fetch byte address
   * - ``fetchN_rsp_valid``
     - out
     - 1
     - clk
     - 0
     - Response to the fetch taken four cycles earlier
   * - ``fetchN_rsp_hit``
     - out
     - 1
     - clk
     - 0
     - 1: the data are valid. 0: miss, send the fetch again later. 0 when ``fetchN_rsp_valid``
       is 0.
   * - ``fetchN_rsp_data``
     - out
     - 512
     - clk
     - none
     - Half line that holds the address. Byte i on bits [8i+7:8i]. Meaningful only with
       ``fetchN_rsp_hit`` = 1.
   * - ``l2_req_valid``
     - out
     - 1
     - clk
     - 0
     - One L2 request in this cycle
   * - ``l2_req_data``
     - out
     - 64
     - clk
     - none
     - Request word (L2 protocol below). Not reset. Changes only with ``l2_req_valid``, except that
       the requests that an assertion of ``rst_n`` cuts off appear on it in cycles a+2 and a+3 (Reset
       windows) with ``l2_req_valid`` 0. Random after power-up.
   * - ``l2_req_credit``
     - in
     - 1
     - clk
     -
     - One credit per cycle in which it is high
   * - ``l2_fill_valid``
     - in
     - 1
     - clk
     -
     - One fill beat in this cycle
   * - ``l2_fill_id``
     - in
     - 4
     - clk
     -
     - Id of the request that the beat answers
   * - ``l2_fill_beat``
     - in
     - 2
     - clk
     -
     - Beat number, 0 to 3 in order
   * - ``l2_fill_data``
     - in
     - 256
     - clk
     -
     - Line bytes 32b to 32b+31 of beat b, byte j on bits [8j+7:8j]
   * - ``tex_in_valid``
     - in
     - 1
     - clk
     -
     - Texture bus word valid (east edge)
   * - ``tex_in_data``
     - in
     - 512
     - clk
     -
     - Texture bus word
   * - ``tex_out_valid``
     - out
     - 1
     - clk
     - none
     - ``tex_in_valid`` two cycles later (west edge)
   * - ``tex_out_data``
     - out
     - 512
     - clk
     - none
     - ``tex_in_data`` two cycles later, held while not valid
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     -
     - A ring frame arrives
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     -
     - Ring frame
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - 0
     - A ring frame leaves
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - none
     - Ring frame. Not reset. Changes only with ``ring_out_valid``, except during a ring reset,
       when its value is free. Random after power-up.
   * - ``pwr_sleep_req``
     - in
     - 1
     - async
     -
     - Power controller asks to turn the switched rail off
   * - ``pwr_sleep_ack``
     - out
     - 1
     - clk
     - 1
     - The partitions are off and isolated
   * - ``pwr_rail_good``
     - in
     - 1
     - async
     -
     - The switched rail is within its limits
   * - ``scan_en``
     - in
     - 1
     - clk, ring_clk
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - Test mode. Holds the rail sequencer's outputs at their ON values.
   * - ``scan_in``
     - in
     - 73
     - clk, ring_clk
     -
     - Chain inputs (map under Test ports)
   * - ``scan_out``
     - out
     - 73
     - clk, ring_clk
     - none
     - Chain outputs

``fetchN_*`` connect to partition N through the always-on strip. ``fetchN_req_ready`` is the
partition's registered ready, gated by the clamp, whose enable is a register in the always-on strip
that the synchronized ``rst_n`` clears. The response ports pass a clamp. No register is added, so the
cycles at the top ports equal the partition's.


Partition ports
---------------

.. list-table:: ``icf_partition`` ports
   :header-rows: 1
   :widths: 22 7 7 10 54

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Gated clock from the top
   * - ``rst_n``
     - in
     - 1
     -
     - Synchronous reset, active low, already synchronized by the top
   * - ``fetch_req_valid``
     - in
     - 1
     -
     - Fetch presented
   * - ``fetch_req_ready``
     - out
     - 1
     - 0
     - Fetch taken in this cycle. Low in reset, during the tag invalidation after every reset, from
       the cycle after ``ctl_bist_start`` until BIST ends, and from the cycle after ``ctl_sleep``
       rises through the cycle in which it falls. High otherwise. It does not depend on
       ``fetch_req_valid``.
   * - ``fetch_req_addr``
     - in
     - 48
     -
     - Fetch byte address
   * - ``fetch_rsp_valid``
     - out
     - 1
     - 0
     - Response, four cycles after the fetch was taken
   * - ``fetch_rsp_hit``
     - out
     - 1
     - 0
     - Hit (1) or miss (0)
   * - ``fetch_rsp_data``
     - out
     - 512
     - none
     - Half line, valid with a hit. Changes during BIST while ``fetch_rsp_valid`` is low, and holds
       the last background read by the test until the next hit.
   * - ``miss_valid``
     - out
     - 1
     - 0
     - A reserved slot's miss is offered, at the earliest in the cycle of the miss response. Held
       with ``miss_line`` stable until taken.
   * - ``miss_ready``
     - in
     - 1
     -
     - The top takes the miss in this cycle. Registered in the top, high while the partition's band
       holds a credit for its queue at the centre.
   * - ``miss_line``
     - out
     - 41
     - 0
     - Line address ``addr[47:7]`` of the miss
   * - ``fill_valid``
     - in
     - 1
     -
     - A fill beat for a line that this partition subscribed to
   * - ``fill_line``
     - in
     - 41
     -
     - Line address of the beat
   * - ``fill_beat``
     - in
     - 2
     -
     - Beat number
   * - ``fill_data``
     - in
     - 256
     -
     - Beat data
   * - ``ctl_sleep``
     - in
     - 1
     -
     - No new reservations and no fetch taken while high
   * - ``ctl_idle``
     - out
     - 1
     - 0
     - No slot busy or being reserved, miss port empty, no invalidation or BIST running, and while
       ``ctl_sleep`` is high no lookup in its cycles 1 to 3 (a response in the register of cycle 4
       does not count). Low in the first cycle of ``ctl_sleep``.
   * - ``ctl_bist_start``
     - in
     - 1
     -
     - One-cycle pulse that starts BIST, or restarts it from any state
   * - ``ctl_bist_done``
     - out
     - 1
     - 0
     - BIST finished. Rises 3,234 cycles after the start pulse in an idle partition (b+2+w+3,232 with
       a drain that waits w cycles beyond its first). Held until the next start pulse or reset.
   * - ``ctl_bist_fail``
     - out
     - 1
     - 0
     - BIST found a fault. Final five cycles after the test's last read, and valid while
       ``ctl_bist_done`` is high.
   * - ``ctl_parity_error``
     - out
     - 1
     - 0
     - One-cycle pulse in cycle 3 of each lookup that found a tag parity error
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode
   * - ``scan_in``
     - in
     - 8
     -
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - none
     - Chain outputs

Every partition output comes straight from a register, with no combinational path from an input.
While the partition is off, the top drives every input except ``clk`` and ``rst_n`` low, and holds
every output at its idle value, which is 0 except for ``ctl_idle`` (1).


Fetch port
----------

A core may raise ``fetch_req_valid`` in any cycle and may change or drop it while
``fetch_req_ready`` is low. A fetch is taken in a cycle in which both are high (cycle 0 of its
lookup). Its response is at the port in cycle 4, whatever else happens. Responses come in order,
one per fetch taken. With ``fetch_rsp_hit`` = 1, ``fetch_rsp_data`` holds the 64-byte half line
selected by ``addr[6]`` of the line ``addr[47:7]``. With ``fetch_rsp_hit`` = 0 the core sends the
fetch again later. The partition does not tell a clean, plain or retry miss apart at the port.

.. list-table:: Fetch timing
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - At the port
   * - 0
     - ``fetch_req_valid`` and ``fetch_req_ready`` high, address sampled at the end of the cycle
   * - 1 to 3
     - The port may take a new fetch in each cycle
   * - 4
     - ``fetch_rsp_valid`` = 1, with ``fetch_rsp_hit`` and ``fetch_rsp_data``

A lookup hits when exactly one way that no slot in the set has reserved holds a valid tag word of the
address's tag with correct parity, and that way is not hit by a collision. A line is in two ways only
while a slot has reserved one of them.


Miss and fill ports of the partition
------------------------------------

The miss port offers one reserved slot's miss at a time, in reservation order. ``miss_valid`` rises
at the earliest in the cycle after the reservation (the lookup's cycle 4, with its miss response),
and holds with ``miss_line`` stable until a cycle in which ``miss_ready`` is high. ``miss_ready`` may be high with
``miss_valid`` low.

The top presents a line's four beats on ``fill_valid``, ``fill_line``, ``fill_beat`` and
``fill_data`` in the order 0, 1, 2, 3 on consecutive cycles, and only for a line whose miss this
partition sent and which it has not yet received. The partition cannot refuse a beat. With beat 0 at
the pins in cycle c, the half lines are written in cycles c+2 (W0) and c+4 (W1, with the tag), and
the slot is free from cycle c+5. A second line may follow with its beat 0 in cycle c+4. The partition's
cycle c is cycle f+4 of the top, where beat 0 was at the L2 port in cycle f.


L2 protocol
-----------

.. list-table:: L2 request word ``l2_req_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - [40:0]
     - Line address ``addr[47:7]``
   * - [44:41]
     - Id, the number (0 to 15) of the pending-table entry
   * - [63:45]
     - 0

The L2 grants credits with one-cycle pulses on ``l2_req_credit``, at most one per cycle. The block
registers them at the port and counts them in a 5-bit counter that resets to 0, and sends a request
(``l2_req_valid`` high for one cycle) only with a credit in hand. A credit driven in cycle t can be
spent from cycle t+2, so its request is at the port in cycle t+4 at the earliest. A credit and a
request in the same cycle leave the count unchanged. The L2 keeps at most 16 credits outstanding
(credits granted less requests received).

For each request the L2 returns exactly one line of four beats with the request's id. The rules
below bind the L2.

* The beats of a line come in the order 0, 1, 2, 3 on consecutive cycles.
* Lines are not interleaved. Beat 0 of the next line may follow beat 3 in the next cycle.
* Lines may be returned in any order with respect to the requests, with no minimum delay after the
  request.
* No credit and no fill is sent before the fourth rising clk edge at which ``rst_n`` is high
  (Reset windows below), and no fill answers a request sent before the last assertion of ``rst_n``.

The block reuses an id only after the fourth beat of its previous fill has been looked up.
Assertions in the top check the order of the beats, that each beat follows the previous one of its
line in the next cycle, and that beat 0 names an open entry and beats 1 to 3 a closed one. A beat that
breaks these rules is a fault of the L2, which the block does not filter.

.. list-table:: Top timing of one miss and its fill, uncontended
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Event
   * - m
     - Partition p's miss taken into its band register (the lookup's cycle 4)
   * - m+1
     - Miss registered at the spine centre
   * - m+2
     - Miss written into p's queue
   * - m+3
     - Head of p's queue, pick stage
   * - m+4
     - Table stage (decision cycle d). Entry allocated.
   * - m+5
     - Allocation register
   * - m+6
     - p's band gets its credit back
   * - m+7
     - ``l2_req_valid`` high, if a credit was in hand in m+5 and no older request waits
   * - f
     - Beat 0 at the L2 port (any cycle after the request)
   * - f+3
     - Beat 0 looked up by id at the centre (F). The entry closes.
   * - f+4
     - Beat 0 at the pins of every subscriber (partition cycle c)
   * - f+6
     - Half 0 written in every subscriber (W0), sampled by the macros at the end of the cycle. Beat 3
       looked up, and the entry is freed at the end of the cycle.
   * - f+8
     - Half 1 and the tag written (W1). The slot is freed at the end of the cycle. A fetch taken in
       this cycle is the first to hit.


Texture bus
-----------

``tex_out_valid`` and ``tex_out_data`` in cycle t+2 equal ``tex_in_valid`` and ``tex_in_data`` in
cycle t, in every state of the block, through a reset of either clock domain and while the rail is
off. The bus has no ready. The pipe has no reset, so ``tex_out_valid`` is known two cycles after
``tex_in_valid`` first is. ``tex_out_data`` holds its value while ``tex_out_valid`` is 0, and the
first stage loads ``tex_in_data`` in every cycle.


Register ring
-------------

Frame format
~~~~~~~~~~~~

.. list-table:: Ring frame (``ring_in_data``, ``ring_out_data``)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [31]
     - reply
     - 0 for a request, 1 for a reply
   * - [30]
     - write
     - 1 for a write, 0 for a read. A reply carries the request's value.
   * - [29]
     - error
     - In a reply, 1 when the access found the clk domain in reset and had no effect. Sent as 0 in
       a request and ignored.
   * - [28:24]
     - hop
     - Nodes still to pass. A request with hop 0 is for the node that receives it.
   * - [23:16]
     - address
     - Register address
   * - [15:0]
     - data
     - Write data, or read data in a reply

Node behaviour
~~~~~~~~~~~~~~

A frame is present in each ring_clk cycle in which ``ring_in_valid`` is high. The node handles it as
follows, and each frame it sends leaves on ``ring_out_valid`` and ``ring_out_data`` one cycle after
it arrived.

.. list-table:: Ring node
   :header-rows: 1
   :widths: 35 65

   * - Frame
     - Action
   * - Reply
     - Forwarded unchanged
   * - Request with hop not 0
     - Forwarded with hop reduced by one
   * - Request with hop 0, node idle
     - Taken. The access is carried out in the clk domain, and the reply leaves 6 ring_clk cycles
       after the request arrived (seen in simulation at 5 ns and 666.6 ps). The synchronizers can
       move it by a cycle.
   * - Request with hop 0 while an access is pending
     - Discarded with no reply and no effect. The ring allows one outstanding access, so this is a
       fault of the ring master.

The reply has reply = 1, the request's write bit and address, and hop 0. Its data are the value read,
or the data written for a write. If the access was carried out in a clk cycle from cycle a+2 of an
assertion of ``rst_n`` through cycle 2 of its release (Reset windows), the reply has error = 1, data
0 for a read, and the access had no effect. If a forwarded frame and the reply are due in one cycle,
the forwarded frame leaves first and the reply leaves in the next cycle without a forwarded frame.

One access at most is outstanding on the whole ring. The master waits for each reply, for a write
too, before it sends the next request to any node.

Register map
~~~~~~~~~~~~

The registers live in the clk domain. A read returns the value held in the clk cycle in which the
access is carried out, before any event of that cycle. Addresses not listed read 0, and writes to
them and to read-only registers have no effect. Bits not listed read 0. A write uses bits [7:0] of
the frame's data. Its reply returns all 16 bits as sent.

.. list-table:: Registers
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - R
     - 0x1CF1
     - Block identity
   * - 0x01
     - RAIL
     - R
     - [1] = 1, state OFF
     - [0] rail on (states ON, DRAIN and ISOLATE). [1] ``pwr_sleep_ack``. [2]
       ``pwr_sleep_req`` after its synchronizer. [3] ``pwr_rail_good`` after its synchronizer.
       [7:4] sequencer state code. Bits [3:2] have no reset value.
   * - 0x02
     - BIST_CTRL
     - W, R
     - 0
     - Write: [7:0] start mask. For each set bit p, ``ctl_bist_start`` of partition p pulses for
       one cycle at the partition pins two cycles after the access, if the rail-on bit is 1. A
       partition already busy restarts its test. Otherwise the write has no effect. A pulse from a
       write in ISOLATE reaches the pins after the input gates have closed and starts no test. Read:
       [7:0] busy.
   * - 0x03
     - BIST_STATUS
     - R
     - 0
     - [7:0] ``ctl_bist_done`` of each partition. [15:8] ``ctl_bist_fail`` of each partition.
       Read after the clamps and two registers, so 0 while the rail is off.
   * - 0x10 + p
     - PARITY_COUNT[p]
     - R, W
     - 0
     - 16-bit count of partition p's ``ctl_parity_error`` pulses, held at 0xFFFF once reached. A
       write of any value clears it.
   * - 0x18 + p
     - MISS_COUNT[p]
     - R, W
     - 0
     - 16-bit count of partition p's miss responses (``fetch_rsp_valid`` and not
       ``fetch_rsp_hit``), held at 0xFFFF once reached. A write of any value clears it.

Busy bit p is set with partition p's start pulse, cleared three cycles after its ``ctl_bist_done``
rises at the pins, and cleared while the rail-on bit is 0 or by ``rst_n``. The counters count the
partition's outputs after the clamps, through a register in the partition's band and one beside the
counter, so an event at the pins in cycle t is counted at the end of cycle t+2. Nothing is counted
while the rail is off, and the counts keep their values through a rail cycle. A clear and an event
in one cycle leave the count at 0.


Rail handshake
--------------

``pwr_sleep_req`` and ``pwr_rail_good`` are asynchronous and pass a synchronizer of two clk flops,
so the block acts on a change two or three cycles later.

.. list-table:: Rail handshake, normal sequence
   :header-rows: 1
   :widths: 8 42 50

   * - Step
     - Power controller
     - Block
   * - 1
     - Raises ``pwr_sleep_req`` with the cores quiet
     - Enters DRAIN in cycle D. ``ctl_sleep`` is high at the partitions from D+1, so no new slot is
       reserved, and the fetch ports are closed from D+2.
   * - 2
     -
     - Waits at least 8 cycles, and until every ``ctl_idle`` is high and the table is empty
   * - 3
     -
     - ISOLATE (1 cycle). STOP_RESET (4 cycles), clamps on, inputs forced low, partition resets
       asserted.
   * - 4
     -
     - OFF. Partition clocks stopped, ``pwr_sleep_ack`` rises.
   * - 5
     - Turns ``VDD_SW`` off, and later on again. Raises ``pwr_rail_good`` when the rail is within
       its limits, then drops ``pwr_sleep_req``.
     -
   * - 6
     -
     - In OFF with the request low and the rail good: WAKE_CLOCK (4 cycles), clocks running with
       resets asserted. WAKE_INIT (40 cycles), resets released.
   * - 7
     -
     - ON. Clamps open, ``pwr_sleep_ack`` falls, ``fetchN_req_ready`` rises.
   * - 8
     - May raise ``pwr_sleep_req`` again
     -

The clamps close two cycles after ISOLATE is entered, in the same cycle as the partition resets reach
the partition pins, and the rail-on bit falls one cycle after ISOLATE is entered. The acknowledge
rises in the cycle after OFF is entered. ``pwr_sleep_ack`` falls and the fetch ports open 45 cycles after the sequencer enters
WAKE_CLOCK.

.. list-table:: Rail transitions at other moments
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Outcome
   * - Request rises in WAKE_CLOCK or WAKE_INIT
     - The wake completes to ON, the acknowledge falls, and DRAIN starts in the next cycle.
   * - Request falls in DRAIN
     - Back to ON. ``ctl_sleep`` falls, the fetch ports open again and reservations resume. The
       acknowledge stays 0.
   * - Request falls in ISOLATE or STOP_RESET
     - The sequence completes to OFF and the acknowledge rises. The block then wakes at once if
       the rail is good.
   * - Request pulse shorter than the synchronizer
     - May be missed. If seen in ON, DRAIN is entered and left again.
   * - Request rises in ON while BIST runs in a partition
     - DRAIN waits, because ``ctl_idle`` is low until BIST ends.
   * - Request rises with slots waiting for fills, credits at 0 or a miss waiting on a closed
       entry
     - DRAIN waits until every fill has been written.
   * - A fetch in DRAIN
     - Taken only in the first two cycles (D and D+1) and answered by D+5, before the clamps close.
       ``ctl_idle`` waits for it. The cores should be quiet before the request rises.
   * - ``pwr_rail_good`` low in OFF with the request low
     - The block stays in OFF until the rail is good.
   * - ``pwr_rail_good`` changes in any state but OFF
     - No effect. The controller must keep the rail on until the acknowledge is high.
   * - ``rst_n`` while OFF, rail off
     - The sequencer stays in OFF with clamps on, inputs forced low, partitions in reset, clocks
       stopped and the acknowledge at 1. It wakes only when the request is low and the rail good.
   * - ``rst_n`` in any other state
     - OFF as soon as the synchronized reset takes effect. The acknowledge rises. After the
       release the block wakes by itself if the request is low and the rail good, and stays in OFF
       if the request is high.
   * - BIST_CTRL written in any state but ON, DRAIN or ISOLATE
     - No start pulse
   * - BIST_CTRL written in ISOLATE
     - The pulse arrives after the clamps and input gates have closed, so no test runs. The busy bit
       stays 0.
   * - BIST_CTRL written in DRAIN
     - Free. The test runs with the drain waiting for it, or, written in the last cycles of a drain
       whose other conditions hold, it starts and the partition reset of STOP_RESET cuts it off. Its
       result is lost with the rail. BIST is started in ON.
   * - Ring and texture traffic in any state
     - Passed as normal. The counters keep their values.
   * - ``test_mode`` high
     - Clamps open, no input forcing, partition resets released, clocks running, acknowledge 0,
       whatever the state

A power-up with ``VDD`` first and ``rst_n`` low leaves the block in OFF. It wakes after the release
once the controller reports the rail good with the request low.


Reset windows
-------------

Assertion of rst_n
~~~~~~~~~~~~~~~~~~

Edge a is the first rising clk edge at which ``rst_n`` is sampled low.

.. list-table:: Assertion of ``rst_n``
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Effect
   * - a
     - The block works normally. A transfer in this cycle counts on the block's side.
   * - a+1
     - The synchronized reset is low. The block still works, and a fetch in this cycle is taken.
       The L2 port sends no request at the end of the cycle. A credit or fill beat in this cycle is
       registered at the port and discarded with the rest of the fill path.
   * - a+2
     - Every ``fetchN_req_ready`` is low and the clamps are on. The partition resets are asserted
       at the partition pins. The sequencer is in OFF and ``pwr_sleep_ack`` is high.
   * - a+3
     - The top's registers are cleared at the end of this cycle. The partitions are reset at the
       end of this cycle, and their clocks stop after it.

If ``rst_n`` falls close to edge a, the first synchronizer flop can resolve late and every step moves
one cycle later. The readies still change only at clock edges, so a core and the block agree on
every transfer. Each core drops every fetch still outstanding when ``rst_n`` is asserted, including
any taken in cycles a and a+1, and their responses are not sent. A lookup in the partition pipeline is
lost. The L2 drops every request outstanding and sends no fill for it, and a partial line in the fill
path is discarded. The beat-order assertions are not checked from the moment ``rst_n`` falls at the
pin until the reset copies are released (cycle 3 of the release), so a line that the L2 cuts when
``rst_n`` falls fires none of them.

Release of rst_n
~~~~~~~~~~~~~~~~

Edge 1 is the first rising clk edge at which ``rst_n`` is sampled high. The table assumes the
request is low and the rail good.

.. list-table:: Release of ``rst_n``
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Effect
   * - 2
     - The synchronized reset is released. A credit or fill beat driven in this cycle is not taken.
   * - 3
     - The reset copies are released, the L2 port's included, and the top's logic runs. A ring access
       carried out from this cycle on has no error. The sequencer is in WAKE_CLOCK. First cycle in
       which the L2 may drive a credit or a fill beat (sampled at edge 4), which is taken. If the
       first synchronizer flop resolves late, every step moves one cycle later and a beat or credit
       at edge 4 is lost, so ``rst_n`` must rise clear of a clk edge.
   * - 5
     - First rising edge of the partition clocks.
   * - 7
     - WAKE_INIT
   * - 8
     - The partition reset is released at the partition pins.
   * - 8 to 39
     - Tag invalidation in every partition (edge P = 9)
   * - 40
     - The partitions' ready is high behind the clamps.
   * - 47
     - ON
   * - 48
     - ``fetchN_req_ready`` is high and ``pwr_sleep_ack`` low. A fetch presented in this cycle is
       taken and answered in cycle 52.

The bench sends the first credit in cycle 3 and holds a fetch valid on every port from the release,
so it is taken in cycle 48. At the partition alone, a fetch is first taken in cycle P+31.

Reset of ring_rst_n alone
~~~~~~~~~~~~~~~~~~~~~~~~~

Counting ring_clk edges from the first at which ``ring_rst_n`` is sampled high, the node runs from
edge 3 and a frame may first arrive in the cycle sampled at edge 4. During the ring reset every frame
that arrives is lost and ``ring_out_valid`` is 0. The clk domain keeps running.

.. list-table:: ``ring_rst_n`` with an access pending
   :header-rows: 1
   :widths: 40 60

   * - Moment of the ring reset
     - Outcome
   * - Before the clk side has seen the request
     - The request drops before it is seen. No access, no reply.
   * - After the clk side has carried out the access
     - A write has taken effect, a read has none. No reply is sent. The clk side drops its
       acknowledge when it sees the request low.
   * - After the reset, with the acknowledge still high
     - The ring side takes a new request but raises it only after it sees the acknowledge low. No
       stale reply is sent.

The ring master is reset by ``ring_rst_n`` too and drops its outstanding access.

Reset of rst_n alone
~~~~~~~~~~~~~~~~~~~~

The ring node keeps forwarding frames. The clk side of the handshake is not reset by ``rst_n``
and follows the ring side's request, so it starts idle once the ring reset has passed through the
synchronizer. An access carried out in the cycles given under Node behaviour is answered with
error = 1 and has no effect. The counters, the busy bits and the BIST state are cleared.

First allowed cycles
~~~~~~~~~~~~~~~~~~~~

.. list-table:: First transfer after a reset
   :header-rows: 1
   :widths: 30 70

   * - Port
     - First allowed
   * - ``l2_req_credit``, ``l2_fill_*``
     - Sampled at the fourth rising clk edge at which ``rst_n`` is high
   * - ``fetchN_req_*``
     - The first cycle with ``fetchN_req_ready`` high (cycle 48 after a release with the rail good)
   * - ``ring_in_*``
     - Sampled at the fourth rising ring_clk edge at which ``ring_rst_n`` is high
   * - ``tex_in_*``
     - Any cycle
   * - Partition ``fetch_req_*``
     - Cycle P+31 after the partition's ``rst_n`` is first sampled high at edge P


Lookups against fill writes
---------------------------

A fill of line B into set s replaces line A in way w. The lookup that reserved the slot compared in
cycle R and made its decision in R+1. W0 and W1 = W0+2 are the cycles of the two half writes, and W1 also writes the tag. The
outcome of another lookup depends on its compare cycle t (its cycle 2). Line D is held in way w of
another set, and line E in another way of set s.

.. list-table:: Outcome by compare cycle t
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - t
     - Fetch of A
     - Fetch of B
     - Fetch of D
     - Fetch of E
   * - t < R
     - hit (A)
     - miss
     - hit
     - hit
   * - R < t < W0
     - miss (way ignored)
     - plain miss
     - hit
     - hit
   * - W0
     - miss (way ignored)
     - plain miss
     - retry miss
     - hit
   * - W0+1
     - miss (way ignored)
     - plain miss
     - hit
     - hit
   * - W1
     - miss (way ignored)
     - plain miss
     - retry miss
     - hit
   * - W1+1
     - retry miss
     - retry miss
     - retry miss
     - hit
   * - W1+2 and later
     - miss
     - hit (B)
     - hit
     - hit

A miss of A in the table is a clean miss when the other conditions hold, and reserves a second way
for A. In cycle W1+1 the tag read of the lookup coincided with the tag write, so way w counts as
invalid for every set and no parity error is reported for it. A fetch of B never hits before both
halves and the tag are written, and a second slot for B is never reserved, because B's slot is held
through W1 and every later lookup sees either the reservation, the collision or the new tag.

Two lookups in consecutive cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Lookups with compare cycles t and t+1
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Both miss line X, which no slot holds
     - The first is a clean miss and reserves. The second is a plain miss.
   * - Both miss different lines of one set
     - The second's victim is chosen from the bits updated by the first and skips the first's
       victim.
   * - The first hits way u of a set, the second misses in that set
     - The second's victim is chosen from the bits updated towards u.
   * - Every way of the set reserved
     - Plain miss
   * - Every slot busy
     - Plain miss
   * - ``ctl_sleep`` high at the pins in cycle t
     - The lookup comparing in t reserves nothing.
   * - ``ctl_bist_start`` in cycle b
     - Lookups comparing in cycle b or later reserve nothing. The fetch taken in cycle b is
       answered normally.


Misses to one line
------------------

Two partitions missing one line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition p's miss to line X is taken into its band register in cycle m, and partition q's in cycle
m+k.

.. list-table:: Two partitions miss line X
   :header-rows: 1
   :widths: 25 75

   * - k
     - Outcome
   * - 0
     - One is picked in m+3 in round-robin order and the other is merged in the same grant. One
       entry with both subscriber bits, one L2 request. Both partitions receive all four beats in
       the same cycles.
   * - 1
     - p's entry is allocated in m+4. q's grant is judged in m+5, sees that allocation and sets q's
       bit. One L2 request, both receive all four beats.
   * - 2 or more
     - Decided by the state of X's entry in q's decision cycle, as in the next table.

Miss against a table entry
~~~~~~~~~~~~~~~~~~~~~~~~~~

Line X has entry E. Its beat 0 is looked up in cycle F (f+3), which closes E, and its beat 3 in
cycle F+3, which frees E. A miss to X from a partition that is not a subscriber has its table decision in
cycle d.

.. list-table:: Miss to line X in decision cycle d
   :header-rows: 1
   :widths: 20 80

   * - d
     - Outcome
   * - d < F
     - E is open. The subscriber bit is set, and the partition receives all four beats.
   * - d = F
     - E closes in this cycle. The miss waits at the head of its queue.
   * - d = F+1, F+2
     - E is closed. The miss waits.
   * - d = F+3
     - E is freed in this cycle, so X is in no entry at the end of it. Another free entry is
       allocated and a second request for X is queued. If no other entry is free, the miss waits.
   * - d > F+3
     - X is in no entry. A free entry (E included) is allocated and a request queued.

A waiting miss stays at the head of its partition's queue, and the partition's later misses wait
behind it. ``miss_ready`` stays high while the band has a credit, so the partition can still hand over
its other reserved misses. The waiting miss is picked again in its round-robin turn, or every other cycle
while it holds the oldest claim, and is refused while its line's entry is closed. The misses of other
partitions are picked in between.

Other shared resources
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Other meetings
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Every table entry in use
     - A miss to a line in no entry is refused, waits at the head of its queue and claims the next
       free entry. Claims are served oldest first, those of one grant in partition order. While a
       claim is held, a free entry goes only to the grant with the oldest claimant, whose head is
       picked whenever it is not in the table stage. Misses to open entries are still merged. A
       refused miss gets its entry before at most seven other allocations, and a held head is picked
       within 16 cycles of reaching the head of its queue.
   * - Credit counter at 0
     - Requests wait in the queue in allocation order. Fills keep arriving.
   * - Credit pulse and request in one cycle
     - The count is unchanged.
   * - Two held misses to different lines in one cycle
     - The one that holds the oldest claim is picked. Otherwise one is picked in round-robin order
       from the partition after the last round-robin pick. The other is picked in a later cycle.
   * - Counter event and ring clear in one clk cycle
     - The count is 0.
   * - Ring read of a counter while events arrive
     - The value held before the events of the access cycle
   * - Forwarded frame and reply in one ring cycle
     - The forwarded frame leaves first.
   * - BIST start pulse while a partition runs BIST or its tag invalidation
     - The partition restarts the test from its drain, and ``ctl_bist_done`` stays low until the new
       test ends.


Test ports
----------

In shift mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 10 ns. The chains map to the
ports as follows.

.. list-table:: Scan port map
   :header-rows: 1
   :widths: 30 30 40

   * - Ports
     - Chain
     - Clock
   * - ``scan_in[8p+k]``, ``scan_out[8p+k]``
     - Chain k of partition p (p, k = 0 to 7)
     - ``clk``
   * - ``scan_in[64+k]``, ``scan_out[64+k]``
     - Top chain k (k = 0 to 7)
     - ``clk``
   * - ``scan_in[72]``, ``scan_out[72]``
     - Top ring chain
     - ``ring_clk``

A partition's chain outputs pass the clamps to ``scan_out[63:0]``. ``test_mode`` holds the clamps
open, so the partition chains shift whatever the state of the sequencer's flops. Until the chains
are stitched the RTL ties the partitions' ``scan_out`` and the top's ``scan_out[72:64]`` to 0.
