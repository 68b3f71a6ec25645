Partition run p1: first placement
=================================

The first full-size synthesis and placement of ``icf_partition`` (commit e90be67, ``WAYS`` = 8),
on the floorplan with facing macro pairs across 10 um channels, RVT and LVT cells, slow corner,
ideal clocks, 5% derates and 20 ps setup uncertainty.

Synthesis gave 10,859 cells with 1,828 registers. ``WAYS`` = 4 gives fewer cells, so 8 stays as the
value nearest the planned 32,000 cells. The plan's estimate is about three times what the logic
needs, and nothing was added to reach it. Placement gave 16,538 cells and 58.0% utilization
(macros alone are 53.6% of the 47,460 um2 core).

Worst endpoints after placement repair::

  u_fetch_port.fetch_rsp_data[415]   -45.98  data macro -> 8:1 select -> response register
  u_mbist.data_mismatch[1]           -40.50  data macro -> 256-bit OR reduction
  u_tag_lookup.select_pair[4]        -29.00  tag macro -> compare and parity
  u_fill_slots.victim_way[5]         -27.09  compare_line -> slot match -> victim
  u_fill_slots.line_held             -25.18

Global routing found 34% of the gcells over capacity, worst 411% at the south end of the second
channel of the low row, mostly horizontal, at the macros' M4 pin edges. The select and BIST compare
cells of each macro pair were spread over the partition by synthesis, so every read data bit crossed
the partition instead of ending in its channel.

A trial that let repair use SLVT gained 28 ps but made 35% of the cells SLVT, over the 28% limit,
and was dropped.

Fixes that followed: the first level of the way select and the BIST compare of each macro pair move
into a module of their own (``icf_way_pair``), kept in synthesis and placed in its channel; the BIST
reduction is registered in two steps; the reservation and collision masks and the slot-line match
are computed a cycle ahead of the tag compare.
