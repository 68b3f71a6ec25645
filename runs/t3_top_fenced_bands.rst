Top run t3: fenced bands and strips
===================================

Commit 2e4f36e, on the RTL of commit 7009cd8 and the partition views of run p4.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ps)
     - Global route WNS (ps)
   * - P1
     - new register names only, fences applied after placement
     - -565.6
     -
   * - P2
     - strips and bands fenced before placement, reset synchronizer and sequencer at the centre
     - -82.8
     -
   * - A
     - L2 port input gates and the arbiter's centre stage fenced
     - -16.6
     - -316.8
   * - B
     - reset and rail nets on M6 and M7
     - -16.6
     - -292.7
   * - D
     - repair without noise buffers
     - -16.6
     - -290.4
   * - t3
     - clamp-enable copies to the fetch responses false
     - -38.2
     - -339.8

Placement varies by about 20 ps between runs whose netlists differ slightly (D met the placed
target, t3 misses it by 5 ps). The worst placed paths are the arbiter's grant line into the table
(-38.2 ps) and the credit counter (-33.9 ps).

At global route the clock insertion delay is about 1 ns at the top's registers, so the texture spans
(-195 to -280 ps) fail there although they pass at placement by 60 to 86 ps. The fill broadcast into
the partitions (-339 ps) and the fetch responses (-143 ps) rest on the partition views, whose fill
setup is 170 to 192 ps and whose response arcs are about 800 ps. One register still reaches the whole
die (the synchronized reset into the L2 port's accepts, -316 ps).

Fixes that followed: a reset copy at the L2 port, registered clock-gate enables in the pending table,
a register on the request queue's hop, and an assertion for the clamp-enable false path.
