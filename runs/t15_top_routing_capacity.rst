Top runs t15 to t21: the global router's layer shares, start registers, hold pads, the zoned grid
=================================================================================================

Each run is the top's flow from a copy of the working tree with eight threads, on the partition that the
flow of commit 5ebc1a3 rebuilt on a new machine (the same figures as run p11: +12.5 ps of setup at the
slow corner and +8.0 ps of hold at the fast one on its extracted wires). Runs named e and x are trials:
an e run is the flow with one setting changed, an x run one stage of the flow run again on an earlier
run's database with a changed script. The figures are the flow's own at the slow corner: placement with
ideal clocks, the tree and global route stages on the global routes with the built tree, the routed
figures on extracted wires. Where a figure is by class, it comes from a script outside the flow that
groups the failing ends of a database by their worst path's start and end (bit indices and partition
numbers taken out), on the same extraction and constraints as the flow's final report.

Run t15 (commit 5ebc1a3) repeated run t14 to the figure: placed -32.9 ps, tree -335.1 ps, global route
-216.1 ps, routed -230.6 ps with +2.2 ps of hold at the fast corner and 0 router markers. On this
machine the whole top flow took 31 minutes, 20 of them in detailed route.

What was found
--------------

* The long nets' wires. Placed, the texture's middle span met with 20.7 ps to spare: its x12 repeaters
  took 59 ps for each 110 um, 0.54 ps per um, on the placement estimate. Routed, the same span took 1.03
  ps per um (the flow's failing-path listing gives 0.37 ps per um as the best wires would take) and
  missed by 230.6 ps. A piece between two repeaters, 100 um apart, ran 41 um on M2, 43 um on M4, 8 um
  on M3, 6 um on M5 and 17 um on M6 with 141 vias; at its far end the edge took 195 ps, and the wire
  alone 65 ps, which fits about 45 ohm per um. The partition's extracted wires give 34 ohm per um on
  M2, 23 on M4 and 22 on M5 with their vias; the kit's figure for M6 is 12. A chain model of x12
  repeaters at the slow corner gives 0.53 ps per um on 20 ohm and 0.19 fF per um and 1.03 ps per um on
  40 ohm and 0.30 fF per um, so the wires, not the repeaters, set the span's time.
* The global routes already changed layer every few um: the guides of that piece held 21 pieces of M4,
  19 of M5, 21 of M6 and 9 of M7 over 100 um. The global router took every track as free (no layer
  share set aside), so that it filled M2 and M3, which the cells' pins and the detailed router need, and
  the detailed router then took the long nets down and up around them. About 97% of the texture's
  horizontal wire lay within the spine's 40 um; the partitions' M6 above and below it held almost none.
* The timing repair on the routed wires changed no setup path in run t15 (its chains are kept as they
  are, and it judged the wires too crowded for its own rerouting of late nets; run x1, the ECO stage
  with that rerouting allowed, ended with the same figures), and sized few registers: in run e7 the
  worst path started at an x1 register whose 13 fF output rose in 172 ps, 132 ps after its clock.
* The repair's hold rounds stopped short of their margin (RSZ-0064) on the fetch address inputs, whose
  window is narrow: 2.2 ps of hold at the fast corner at ``fetch6_req_addr[33]``, with 29.7 ps of setup
  at the slow corner. Run t14's sign-off run, which reads the partition flat, found that end at -2.4
  ps. A delay cell costs about twice at the slow corner what it gives at the fast one (HB1xp67_R: 33
  and 15 ps; the SLVT x2 buffer 17 and 10 ps, read on a chain of three cells).

What changed
------------

* The global router leaves a share of each layer aside (``TOP_LAYER_ADJUSTMENTS``): 0.6 of M2, 0.4 of
  M3 and 0.15 of M4 to M7 (commit 6c8dcf1).
* Layer ranges for the texture and the broadcast apart (``TOP_TEXTURE_LAYERS``,
  ``TOP_BROADCAST_LAYERS``, both empty), in place of the one range for both.
* The ECO stage tries each register that starts a failing path at drive 4, and keeps the size where the
  worst setup slack of its paths gains and their hold stays over 8 ps (or does not fall), then
  legalizes with the other cells locked and routes the sized cells' nets again (commit 14af32f).
* The ECO stage pads each end under 8 ps of hold at the fast corner with the least of four cells (SLVT
  and LVT x2 buffers, LVT and RVT delay cells) that lifts it over 8 ps while 5 ps of setup stays, or
  else the largest that keeps that setup; an end that no cell serves keeps none (commit 6c8dcf1).

Trials
------

=====  ==============================================  ===================  ===============================
Run    Change over run t15                             Global route         Routed (ECO stage)
=====  ==============================================  ===================  ===============================
t15    none (commit 5ebc1a3)                           -216.1, overflow 3   -230.6, hold +2.2, 0 markers
e2     texture on M4-M7                                -247.6, overflow 40  stopped
e3     texture and broadcast on M4-M7                  -366.7               stopped
e4     texture on M6-M7, the spine's M6 capacity cut   -286.9, overflow     not routed
       by 0.9                                          43,038
e5     e4 with the texture's repeaters 180 um apart    -367.6               not routed
e6     M2 0.6 and M3 0.4 set aside                     -265.8               not routed
e7     M2 0.6, M3 0.4 and M4 to M7 0.15 set aside      -188.5               -150.3, hold +1.0, 0 markers
e8     M2 0.7, M3 0.5 and M4 to M7 0.3 set aside       -269.7, overflow     not routed
                                                       120,889
=====  ==============================================  ===================  ===============================

Run e7's detailed route ended clean in its first call and took 5 minutes (run t15: 20). By class, against
run t15 on the same analysis at global route, e7 gained 44 ps on the texture's middle span (-187.6
against -231.2), 42 and 47 ps on its input and output spans, 36 ps on the broadcast's data and 72 ps on
the L2 request's line. In e4 the texture's pieces climbed to M6 over the partitions, as the
specification draws them, but their way from each repeater in the spine up and back took 321,000 um of
M7, and global route overflowed; the repeaters stand only in top area, so a piece over a partition
pays that climb at each end.

Runs on one stage's database (x runs):

=====  ===================================================  ==================================================
Run    Trial                                                Result
=====  ===================================================  ==================================================
x1     run t15's route, ECO stage with the repair's own     the same figures as run t15
       rerouting of late nets on faster layers
x2     run t15's route, ECO stage with hold pads            worst fast hold +2.2 to +4.2 ps; setup unchanged
x4     run e7's route, ECO stage with hold pads             worst fast hold +1.0 to +1.7 ps (22 ends padded)
x5     run e7's global route, the rail handshake's nets     no change: the detailed route follows the guides
       held within 1.3 times their span at detailed route
x6     run e7's tree, that bound from global route on       -131.3 ps routed, ``pwr_sleep_ack`` -82.9 ps
                                                            (run e7: -105.7 ps), but see run t17
x7     run e7's route, ECO stage with start registers       1,192 registers to x4: -150.3 to -124.1 ps, total
       sized and hold pads                                  -294.4 to -277.2 ns, worst fast hold +3.8 ps
=====  ===================================================  ==================================================

Runs of the whole flow:

=====  ===========================================  ==========  ==========  ==========  ==============================
Run    Flow                                         Placed      Tree        Global      Routed (ECO stage)
                                                                            route
=====  ===========================================  ==========  ==========  ==========  ==============================
t15    commit 5ebc1a3                               -32.9       -335.1      -216.1      -230.6, hold +2.2, 0 markers
t16    commit 6c8dcf1 (layer shares, hold pads)     -32.9       -209.8      -188.5      -150.3, hold +1.7, 0 markers
t17    t16 with the handshake bound and start       -32.9       -215.9      -193.4      -171.8, hold +2.0, 0 markers
       registers (not kept)
t18    commit 14af32f (t16 with start registers)    -32.9       -209.8      -188.5      -124.1, hold +3.8, 0 markers
=====  ===========================================  ==========  ==========  ==========  ==============================

Run t16 matched run e7 with run x4's ECO stage, and run t18 matched run x7, to the figure. In run t17
the handshake's bound, set from the tree stage on, left ``pwr_sleep_ack`` at -156.1 ps: its pieces kept
within the bound but climbed between M6 and M7 at about every 1 um (up to 152 vias in a 107 um piece), and
the texture's middle span ended at -171.8 ps; the bound was taken out again. Single classes move by
30 to 50 ps between runs whose global routes differ, so a trial that changes the global route is judged
on the class table and a whole run, not on its worst path alone.

Run t18 by class (the worst of each, ps): the texture's middle span -124.1 (396 ends), its input span
-119.5, its output span -112.7, the arbiter's grant to the verdict -119.8 and to the table's states
-107.3, the broadcast's data -102.2, ``pwr_sleep_ack`` -92.8, the fill inputs -69.2. The fetch responses,
-115.6 ps at 3,511 ends in the flow, are timed there through the partition's view from the top's clock
pin; the sign-off run reads them flat.

Slew margin, hooks and the zoned grid (runs t19 to t21)
--------------------------------------------------------

* Slew margin (commit f0a3b22). Run t18's whole sign-off run (below) found two pins over the 320 ps slew
  limit, an input gate's buffer 250 um from its driver at 360 ps where the flow read 296 ps, and a
  second at 349 ps (298 ps in the flow). The ECO stage now repairs the drivers to the limits less 20%
  after its timing repair, and on the last routes sizes up a step each buffer whose loads still see
  over 256 ps. On run t18's route (run x8) the first pin stands at 67 ps and the second is mended
  (one buffer sized up after the later steps' routes), setup -123.2 ps, hold +3.7 ps, 0 router markers.
  Six pins at the inputs of the kept repeater chains stay between 269 and 299 ps in the flow; the
  sign-off run flagged none of them on run t18.
* Hooks (commits cffbcbf and 37a8eba). The layout scripts call the router's own steps on a routed
  design through a hook in tools/. The partition rebuilt from them (run p12) is the same to the byte as
  the partition of run p11 (DEF and timing views), and the top (run t19) matches run t18 to the figure.
* Zoned grid (commit 82d3072). The M8 grid in zones and the partition's supply straps given to the top
  in 7.5 um pieces, as commit 138fe52 had them (runs/t7_top_buses.rst), where run t7k's detailed route
  had not converged: with the layer shares, run t20 (commit 37a8eba with that grid) routed with no
  violation in its first call, and ``signoff run --only ir,grid`` on its layout passed the grid group
  and found 0.69% of drop on VDD_SW, 1.01% on VDD and 1.08% on VSS against the top's 2.0% (run t14: 3.34%
  and 3.30%); the ir group failed only on its pending row, which the check asks to remove. The flow read
  run t20 at -140.7 ps, 16.6 ps worse than run t18.

=====  ===========================================  ==========  ==========  ==============================
Run    Flow                                         Global      Route       Routed (ECO stage)
                                                    route       calls
=====  ===========================================  ==========  ==========  ==============================
t19    commit 37a8eba (hooks)                       -188.5      1 (0)       -124.1, hold +3.8, 0 markers
t20    commit 37a8eba with the zoned grid           -225.3      1 (0)       -140.7, hold +1.6, 0 markers
t21    commit 82d3072 (zoned grid, slew margin)     -225.3      1 (0)       -140.8, hold +1.6, 0 markers
t23    commit 5ad0827 (port registers keep size)    -225.3      1 (0)       -141.6, hold +1.0, 0 markers
=====  ===========================================  ==========  ==========  ==============================

Run t23 is the top's layout of record. Its ECO stage was first tried on run t21's route (run x9), whose
final DEF run t23 repeats byte for byte; 288 registers are sized in place of 1,313, since the port
registers keep their size (commit 5ad0827, after run t18's port skew, below).

Run t21 has 62,801 cells in its layout measurement, 17.1% of them SLVT. By class (the worst of each, ps):
the fetch responses -140.8 (through the partition's view), the texture's stage-2 gate enable -138.4, its
middle span -129.6, the broadcast's data -125.4, the arbiter's compares -120.5, the texture's input span
-113.0, the fetch address inputs -111.1, the texture's output span -82.2. The fetch address inputs
missed by at most 18 ps in run t18; in run t21 the ECO stage's hold repair gave ``fetch3_req_addr[28]``
an HB2 delay cell and three buffers (about 150 ps at the slow corner) for hold at the fast corner, where
the path's window is narrow (above).

Sign-off
--------

``signoff run signoff/silverbell_icf.toml --record`` on run t18's layout (commit 14af32f's tree, ``-D
partition`` at the partition rebuilt on this machine) took 1 hour 56 minutes beside other runs and ends
``SIGNOFF FAIL``: 23 groups pass, among them drc, lvs, routing, grid, macros, power, crossings,
constrained, exceptions, sdc, gatesim, bench, coverage and mutants. Its other groups::

  FAIL  electrical   slew/func/SS: 2 pins over; worst gen_boundary[7].u_boundary.u_input_gate/
                     max_length33746/A 0.3596 ns (at most 0.32), max_length33755/A 0.3491 ns
  FAIL  clocks       port_skew/func/SS/clk: 0.037489 ns (at most 0.03333),
                     u_texture_pipe.out_data[248]$_DFF_P_/CLK at 0.768, mean 0.7305; 139 of 1376 port
                     registers over (TT 37.9 ps, FF 38.0 ps)
  OPEN  slack        setup/func/SS: -0.12868 ns, u_texture_pipe.stage1_data[401] to out_data[401];
                     1780 of 15209 endpoints miss, by 76.43 ns in all; setup/func/TT -0.026233 ns
                     (tex_in_data[446] to stage1_data[446], 22 endpoints); output_setup/func/SS
                     -0.099771 ns to pwr_sleep_ack; setup/shift/SS -0.040347 ns, pwr_sleep_req to its
                     synchronizer (rail_off as func); the fast corner and hold at every corner pass
  OPEN  ir           drop/VDD_SW 3.337 %, drop/VSS 3.2977 % (at most 2)
  OPEN  levels       the partition's own run is OPEN on its drop
  OPEN  goals        bench_fill_cycles_per_line 5.09 (at most 4)

Against run t14's whole run: setup -180.3 to -128.7 ps at the slow corner, 97.8 to 76.4 ns in all,
-69.8 to -26.2 ps at the typical corner, -10.7 ps to met at the fast one, hold -2.4 to +5.2 ps. The
sign-off timing came within 10 ps of the flow's worst slack (run t18: -128.7 against -124.1 ps; run t16:
-140.8 against -150.3 ps), but it read the two slew pins 20% slower: the ECO stage of commit f0a3b22
takes the drivers to the limits less 20%. The port skew came with
the sized registers: the texture's output registers, sized to x4 for their paths to ``tex_out``, load
their clock branch, and since commit 5ad0827 the port registers keep their size.

``signoff run signoff/silverbell_icf.toml --only slack,electrical,clocks,ir`` on run t23's layout (run
x9's, which run t23 repeats byte for byte; the configuration and pending list of commit 5ad0827 without
the drop's row)::

  OPEN  slack        setup/func/SS -0.1602 ns, u_texture_pipe.stage1_valid to
                     u_texture_pipe.u_stage2_gate/u_cell/ENA; 2045 of 15209 endpoints miss, by 102.3 ns
                     in all; setup/func/TT -0.024839 ns (stage1_data[219] to out_data[219], 19
                     endpoints); output_setup/func/SS -0.092832 ns to pwr_sleep_ack; setup/shift/SS
                     -0.025011 ns, pwr_sleep_req to its synchronizer (rail_off as func); the fast corner
                     and hold at every corner pass (+1.9 ps at the fast one)
  PASS  electrical   19 of 19 items passed
  PASS  clocks       24 of 24 items passed
  PASS  ir           3 of 3 items passed (drop 0.69% on VDD_SW, 1.01% on VDD, 1.08% on VSS)

The texture's middle span reads -143.1 ps there and the broadcast -130.8 ps. Against run t18 the zoned
grid cost 31.5 ps of worst setup and 25.9 ns of total at the slow corner, and the slew pins are mended.

``signoff run --only slack`` on run t16's layout was stopped after its functional mode at the slow
corner, to give the machine to the whole run: setup -140.8 ps there (``grant_line[37]`` to the
verdict, which run t18's sized register mends in the flow), the texture's middle span -125.1 ps,
``pwr_sleep_ack`` -111.4 ps, ``pwr_sleep_req`` -41.1 ps and ``rst_n`` -11.6 ps against their bounds, and
hold +39.6 ps at that corner. The flow read that layout at -150.3 ps.
