Top runs t8 to t10: port budgets on each stage's wires, early input registers, register sizes
=============================================================================================

Each run is the top's flow from a copy of the working tree on the partition of run p11 (its views, its
abstract and its GDS), with eight threads. Run t8 is the flow of commit 39e0e5a without the
fast-corner guard of the port balance; run t9 is commit 39e0e5a itself, and matched run t8 to the
figure through global route (the guard took no cell out), so it was stopped there. Run t8's ECO stage
was made twice: first as committed at 39e0e5a, then with the port buffers kept through its repair
(the ECO part of commit 7e769ab), which changed its figures by 0.1 ps. Run t10 is commit 7e769ab
from a clean build folder. E1 was a trial at global route, not kept. The figures are the flow's own, at
the slow corner: placement with ideal clocks on placement wires, the tree and global route stages on
the global routes with the built tree, the ECO stage on extracted wires.

What was found, and what changed
--------------------------------

* Port budgets on the wrong register. The SDC counts the port delays from the register whose clock
  arrival lies nearest the mean (``at_mean_arrival``), and that register is chosen when the
  constraints are read. Every stage read them before it had wires: run t7e's ECO stage chose an
  arbiter register on the unextracted design, which the extracted wires then put 54 ps (slow) and
  43 ps (fast) before the mean (read on run t7e's final layout, with that stage's constraints and
  read again after extraction). The fill inputs thus seemed to need about 40 ps more hold delay than
  sign-off asks: ``l2_fill_data[154]`` had six delay cells, 460 ps at the slow corner, and 77 ps of hold
  slack at the fast corner once the constraints were read on the extracted wires. The constraints are
  now read again once a stage has its wires, and after the port balance (flow/top_corners.tcl,
  ``refresh_port_budgets``).
* On-chip variation at the ports. At a port the sign-off timing credits no common clock path between
  the reference register and the port register (the report shows no reconvergence credit there), so
  each port path carries the 5% derates of two whole clock paths: about 80 ps at the slow corner and
  50 ps at the fast one, with the clock's mean arrival at 800 and 530 ps in this flow. A register that
  only captures from an input now stays early, down to 30 ps before the mean (``TOP_PORT_INPUT_AIM``);
  in run t7e one delay cell had taken the fill port's registers from 12 ps before the mean to 10 ps
  after it. No delay cell may put a register more than 28 ps after the mean at the fast corner
  (``TOP_PORT_FAST_LATE``); in run t9 none did, so run t9 matched run t8.
* Register sizes. Every scan flop was x1: the list of unused cells bars every scan flop from
  synthesis, and so from the repairs too. On run t7e's placement the worst paths started at x1 flops
  driving 7 to 9 fF at 118 to 127 ps of slew. The repairs may now size registers up to x4 in the R and
  L flavours (``TOP_FLOP_SIZES``); one setup repair on run t7e's placement sized 445 registers up.
* Rail acknowledge and handshake. ``pwr_sleep_ack`` ran from the sequencer to the west edge through
  eight buffers of uneven reach and missed its 666 ps bound by 111.6 ps at sign-off. It now gets an
  even repeater chain from the gate that drives it (``rebuild_output_port_buses``), and the 40 to 47
  nets of the resets and the rail handshake run on M6 and M7 (``TOP_HANDSHAKE_LAYERS``).
* Port buffers. In run t8 the repair at global route took out the buffers (hold cells) of
  ``l2_fill_valid`` and ``l2_req_credit``, so that a clock gate's enable and an AND gate met the port
  nets themselves. The buffers on the port nets are now kept through the repairs of the tree, global
  route and ECO stages (commit 7e769ab); in run t10 both ports have their buffer at global route.

Figures
-------

=====  ===============================================  ==========  ==========  =======================  ==========================
Run    Change over the run before                       Placed      Tree        Global route             Routed (ECO stage)
=====  ===============================================  ==========  ==========  =======================  ==========================
t7e    (previous record, commit 9bca9ad)                -85.9       -257.6      -255.6, TNS -464.6 ns    -222.3, TNS -379.3 ns
t8     all of the above but the port buffers and the    -38.8       -243.9      -224.6, TNS -221.3 ns    -185.4, TNS -130.0 ns
       fast-corner guard
t9     t8 with the fast-corner guard (commit 39e0e5a)   -38.8       -243.9      -224.6, TNS -221.3 ns    stopped at detailed route
E1     t9 with TOP_BUS_LAYERS = M6-M7 on the bus nets   -38.8       -292.0      -280.1, overflow 14,680  not routed
       whose pins span 60 um or more                                            before the reroute
t10    commit 7e769ab (port buffers kept)               -38.8       -253.7      -227.1, TNS -238.2 ns    -182.3, TNS -164.1 ns,
                                                                                                 29 router markers
=====  ===============================================  ==========  ==========  =======================  ==========================

Run t8 placed at -38.8 ps (26 endpoints, the arbiter's line compares), against the -33 ps target; run
t7e placed at -85.9 ps. In CI's placement (commit 39e0e5a, on the partition's global-route views) the
top's placement misses by 58.6 ps at the same compares, and the flow metric reads -53.7 ps (-171.0 ps at
9bca9ad); the flat timing across the hierarchy reads -151.5 ps inside a partition on its global
routes (a data macro's read to ``fetch_rsp_data``) and -109.2 ps at the partition boundaries (the
fill broadcast).

Run t8's detailed route ended at 1 violation after two calls (94,046 in the first iteration, between 1
and 130 from the 27th on), which the ECO stage mended: 0 router markers after its repair. Before the
ECO stage's repair the extracted layout stood at -155.1 ps of setup and -87.9 ps of hold at the fast
corner (the bands' registers into partition 3 and scan inputs into partition 5); the repair closed
hold (+28.7 ps slow, +15.0 ps fast) at the cost of setup, -185.4 ps on the texture's middle span.
``pwr_sleep_ack`` stands at -12.3 ps against its bound in the flow (run t7e: -126.8 ps on its
extracted layout).

Run t10, the flow of commit 7e769ab from a clean build folder, placed as run t8 did; with the port
buffers kept, its tree stage and global route came out 10 and 3 ps worse, and its detailed route
stopped at 30 violations after four calls (85, 34, 30, 30), of which the ECO stage mended one: 29 router
markers remain, so run t10 does not route clean. Setup after its ECO stage is -182.3 ps at the slow
corner and -14.1 ps at the fast one, hold +26.8 and +11.9 ps, and no port is without its buffer.

E1 put the texture and broadcast pieces between repeaters on M6 and M7: the tree stage and global
route came out 48 and 56 ps worse than run t9, with twice the overflow, so the range stays empty.

What is left, read from run t8's reports
----------------------------------------

* The texture bus's middle span (about 700 um in one cycle, -185.4 ps) and the fill broadcast to
  the west partitions (about 640 um, -224.6 ps at global route) need about 0.75 ps per um where the
  chains of x12 repeaters 110 um apart give about 1 ps per um (110 to 130 ps a stage on 30 to 40 fF at
  the slow corner). All three texture spans miss at global route (-172, -199 and -133 ps in an
  analysis of run t8's global route). Their wires on M6 and M7 alone did not help (E1).
* The clock's mean arrival is about 800 ps at the slow corner (17 buffer levels before a register's
  clock gate and two after it), so the derates cost every port path about 80 ps.
* The fill inputs still carry hold cells set at the tree stage, where the clock's estimate differs
  from the routed one: ``l2_fill_data[53]`` had nine cells at global route and 55 ps of hold slack at the
  fast corner (analysis of run t8's global route).

Whole sign-off
--------------

``signoff run signoff/silverbell_icf.toml --record`` on commit 7e769ab's tree, with ``-D build`` at run
t8's build folder and ``-D partition`` at run p11's, took 1 hour 48 minutes and ends ``SIGNOFF FAIL``: 23
groups pass, among them drc, lvs, routing, grid, macros, power, crossings, exceptions, sdc, gatesim,
bench, coverage and mutants. Its other groups::

  FAIL  electrical   port_buffers: 2 ports meet logic with no buffer or pad between: l2_fill_valid,
                     l2_req_credit
  OPEN  slack        setup/func/SS -0.18146 ns, u_texture_pipe.stage1_data[340] to out_data[340];
                     1833 of 14890 endpoints miss, by 106.9 ns in all; setup/func/TT -0.053793 ns;
                     output_setup/func/SS -0.024677 ns to tex_out_data[219] (rail_off as func; shift passes)
  OPEN  clocks       port_skew/func/SS/clk 0.037422 ns (at most 0.03333), texture stage1_data[82] at
                     0.6673, mean 0.7047; 56 of 1376 port registers over
  OPEN  ir           drop/VDD_SW 3.337 %, drop/VSS 3.3001 % (at most 2)
  OPEN  levels       the partition's own run is OPEN on its drop
  OPEN  goals        bench_fill_cycles_per_line 5.09 (at most 4)

On run t10 (``--only electrical,slack,routing``): every port has its buffer, but electrical fails on 8
pins over the slew limit (worst 0.405 ns against 0.32), routing on 29 violations (shorts on M2, M4
and M6 near 617, 185 um), and setup is -173.3 ps at the slow corner (``l2_fill_data[117]``).
