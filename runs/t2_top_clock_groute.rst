Top run t2: clock tree and global route
=======================================

Commit 128bbc2, on the RTL with per-band copies of the reset and rail controls (commit c29ffbc), and
partition views written from the partition's globally routed database with its clock tree built.
The clock trunk runs up the channel between partitions 5 and 6 to the spine centre and each partition
clock pin is balanced against the top's mean register arrival with 9 to 11 small buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS slow, global route (ps)
     - Hold fast (ps)
   * - a
     - partition balance
     - -527
     - met
   * - b
     - fill broadcast and texture bus on M6 and M7
     - -494
     - met
   * - t2
     - repeater spacing 150 um
     - -454
     - +15

Global routing ended with no overflow. The worst paths crossed the die in one cycle: BIST start and
status between the ring registers and the far partitions (-395 to -490 ps), the miss arbiter's
compare and grant (-266 to -318 ps), the texture stage-1 clock-gate enable from the port (-365 ps)
and fill hop 1 into the spine-centre register (-215 to -264 ps). The clock insertion delay of 900 to
1,000 ps costs about 100 ps of OCV on the cross-die paths.

Fixes that followed in the RTL (commit 7009cd8): band registers for the BIST and event signals, a
pipelined miss arbiter, a fill relay register at a quarter of the width, texture stage 1 loading every
cycle.
