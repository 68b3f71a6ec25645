Partition run p2: way pairs fenced in their channels
====================================================

Commit 1cab203, on the RTL of commit 0d51fb9, in which the first select level and the BIST compare of
each facing macro pair stand in their own module (``icf_way_pair``). Synthesis keeps that module with
its own ports, and the floorplan fences its cells in the pair's channel. The steps below were all
run at full size.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - WNS (ps)
     - Overflow (tracks)
   * - b2
     - one fence per channel, strips as in p1, 10 um channels
     - -147
     - about 18,500
   * - b3
     - strips 12 and 18 um
     - -91
     - 6,820
   * - b4
     - 11 um channels
     - -95
     - 4,026
   * - c1
     - outline 310 x 160.11 um, central band 35.7 um
     - +4
     - 2,428
   * - c2
     - two fences per channel, read zone 18 um
     - -129
     - 3,637
   * - c3
     - read zone 24 um
     - -52
     - 50
   * - p2
     - new repair cells join the fence they stand in
     - +20
     - 73

With one fence per channel the placer spread the pair's cells along the whole channel, and the wires
to the macro pins filled its vertical tracks. Two fences, one beside the write pins for the cells
that drive the macro inputs and one beside the read pins for the select, cured that. The channel
width of 11 um is the widest that fits four pairs in 310 um, and 10 um overflowed 70% more. A run at
the old height of 153.09 um with the final settings overflowed 5,903 tracks, so the outline stays at
310 x 160.11 um, where utilization is 56.5% against the target of 63%. The plan's 63% assumed about
4,500 um2 of cells, and the logic needs about 2,450 um2, so the macro rows set the outline.

SLVT cells are held back until a last swap step, which brought 12.1% of the cells to SLVT (limit
28%). Without them the best placed slack reached was -37 ps.

At global route, with no repair after it, the slack fell to -320 ps::

  g_row[1].g_pair[3].u_way_pair/u_data_ram_b.u_macro/wd_in[51]   -319.78
  u_fetch_port.fetch_rsp_data[245]                                 -273.68
  g_row[0].g_pair[2].u_way_pair/u_data_ram_a.u_macro/wd_in[58]    -214.56

The write data of the row along the outer edge comes straight from the fill input register at the
spine pins, about 150 um away, and fans out over four channels. The BIST control flops each drive all
eight pairs, and the fill input port drives a clock-gate enable. Fixes that followed: the rows swap,
so that the row written from the gather register (which holds the first beat for a cycle) lies along
the outer edge; each pair gets its own copy of the BIST control; the fill input register loads
without a clock gate on the port's valid; and the flow repairs timing after global routing.
