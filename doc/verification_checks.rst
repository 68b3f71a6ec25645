Verification checks
===================

Three short four-state simulations of the top check what the testbench does not: unknown values
after reset, the partitions' rail switched off, and the fill latency. Each is a make target that fails
when its simulation cannot be built or run, ends without its pass line, or finds a fault. Each runs in
a few seconds on two threads, and its files are written under ``build/verification``. The benches are
in ``tests/`` and drive only the top's ports, except where a check below says that it reaches inside.
``make sim-selftest`` shows that each check fails on a bad input.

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
   * - ``sim-selftest``
     - Each check on a bad input, which it must fail

The netlist runs use the kit's cell models where the kit keeps them. The kit has models of the
regular threshold voltage only, so a run-time copy under ``build/verification/cells`` renames them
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
   * - Fetch outputs and ``scan_out`` while off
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
