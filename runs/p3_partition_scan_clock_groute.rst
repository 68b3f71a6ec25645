Partition run p3: scan, clock tree and global route
===================================================

Commit d025388 on the RTL of commit 7dbe111's parent (single gather register). The flow now swaps
every flop for a scan flop (2,102 flops, eight chains of 262 or 263), builds the clock tree with the
macros on the register tree, and repairs timing after global routing. The macro rows were swapped so
that the row written from the gather register lies along the outer edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS slow (ps)
     - Hold fast (ps)
     - Overflow (tracks)
   * - rows swapped
     - global route
     - -299.1
     - +4.8
     - 676
   * - old row order, same flow
     - global route
     - -458.8
     - +4.7
     - 1,730
   * - rows swapped, macros clocked one buffer early
     - global route
     - -786.4
     - -23.8
     - 576

The swap cut overflow from 1,730 to 676 tracks and the slack from -459 to -299 ps, so it stays.
Clocking the macros one buffer early made hold before repair worse (-43 to -95 ps) and was dropped.
The overflow came from what the later stages add: about 2,100 hold buffers, 2,100 buffers from the
electrical repair after global routing, and scan flops 25% wider than plain flops. The worst path was
the gather register feeding all four channels of its row across the 310 um width, a broadcast rather
than a short hop, at -299 ps.

Fix that followed: each way pair of that row got its own copy of the gathered beat (commit 7dbe111).
