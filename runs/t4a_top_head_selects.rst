Top runs t4a and t4b: the miss queues' head selects decoded a cycle ahead
==========================================================================

Both runs use the top's placement flow of commit 8a976b0 (the flow that CI runs, 4 threads, partition
views from the partition's global route, no SLVT cells in the top), each from synthesis.

Run t4a is commit 10086cf, where both outcomes of the arbiter's verdict are formed ahead of the verdict
register. It placed at -208.0 ps at the slow corner with ideal clocks. The worst paths started at a
queue's count, which decoded into the select between the incoming line and the stored head, and ran
through that select (41 bits), the verdict's select and the 41-bit compare into ``same_q``::

   20  -208.0  top  u_miss_arbiter.gen_queue.count -> gen_compare.same_q
    4  -204.7  top  u_reset_sync/u_sync/q -> gen_boundary.u_boundary.data_open_q
    8  -193.9  top  u_miss_arbiter.arrived -> gen_compare.same_q
   41  -159.4  top  u_miss_arbiter.gen_queue.count -> u_miss_arbiter.grant_line

Commit 2faf02b registers the decodes: each queue's held flag and its two head selects are computed
from the next count and the arrival pulse before the edge, and the selects and a copy of the verdict
set stand in four copies, one for each group of about ten line bits. The bench is unchanged (every run
passes, 5.09 cycles per line), and the assertion ``head_flags_decoded`` holds each register to the
decode it replaces.

Run t4b, with the registered decodes in one copy each, placed at -117.7 ps, from a select register
through the compares. With the four copies the selects leave the failing paths. The worst top path
then starts at the incoming line register (-170.6 ps, 24 endpoints): the placement moves from run to
run by about 50 ps on these compares, and the compare of 41 bits and the select of the verdict still
take one cycle. The synchronized reset to the fetch strips' enable copies placed at -28.9 ps in that
run and at -204.7 ps in run t4a.

What it decided: the selects stay registered. The rest of the arbiter's path is left to the layout,
where the top's flow now repairs with SLVT cells (run t5).
