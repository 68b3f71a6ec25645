Partition runs p4 and p5: fences by pin, macro clock and BIST write path
========================================================================

Run p4 (commit c8dc20b, RTL of commit 7dbe111 with a gather copy in each way pair) fenced the gather
copies beside each pair's write pins, the two halves of the response register under the fetch pins
and the fill input register under the spine pins.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - WNS slow (ps)
     - Hold fast (ps)
     - Overflow
     - Hold buffers at the tree
   * - r1
     - fences by pin, LVT clock buffers, delay cells for hold
     - -323.7
     - -38.2
     - 5,871
     - 2,992
   * - r2
     - one clock buffer per macro pair
     - -258.1
     - +3.3
     - 8,333
     - 1,865
   * - r4
     - write fence 24 to 58 um, skew limit 40 ps
     - -191.5
     - -7.6
     - 1,175
     - 401
   * - p4
     - macro feed level chosen by timing
     - -208.1
     - +4.9
     - 1,054
     - 501

Hanging the macros on a register leaf after the tree is built put them about 50 ps after the gather
flops at the fast corner, which caused about 2,900 hold buffers in the channels. A clock buffer per
pair, fed higher in the tree, brought that to about 500. The lead set on placement estimates grows by
60 to 80 ps at global route, so the macros end up about 110 ps early there, which costs the write
paths about 80 ps. The remaining overflow sits in the channels of the outer row, 20 to 25 um above
the macro bottom, where the read cells meet the write pins.

Run p5 (commit 5166093) removed the BIST multiplexer in front of every macro input bit; the March
backgrounds now go through the fill write-data registers. It gave -155.9 ps and 1,733 overflow
tracks, with a new hold miss of -29.2 ps on the fill input through the background gate. A trial with
a register copy of the select per row made overflow 4,716 and was dropped.

Open: the BIST read compare still stands in the channels and is now the largest block in the outer
row's read zones, and the macro clock lead is tuned on placement estimates.
