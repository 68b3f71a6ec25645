Partition run p9: first routed partition
========================================

Working tree on commit c8669d2, built from a clean build folder with eight threads
(``make views-partition``). Run p8 stopped after detailed routing with 140 router violations, and
extraction then stopped on 54 shorts, so it wrote no GDS and no views of the routed database. This
run reaches the GDS, the parasitics and the partition's LEF and Liberty views from the routed
database. The router still leaves violations, and setup misses at the slow corner.

Changes
-------

The buffers that the flow makes itself (the spine row's write data buffers and the feed buffers of
the gathered copies at placement, the macro clock buffers at the clock tree, the macro clock delay
buffers at global route) had no supply connection, 2,104 cells at global route. Each of these stages
now joins the supplies before it saves its database. Joined in the middle of the incremental global
route, they changed the repair's outcome, so the global route stage joins them once its repair is done.

Neighbouring macro pairs in a row stood 14 nm apart, closer than the spacing of the macros'
obstructions on M1 to M4, and the router marked each of the six edges on every one of those layers
(24 of the 127 violations left on the p8 state). Macro b of each pair now abuts the next pair's
macro a; a gap of one site was still marked on M4.

The detailed route is called again while its count of violations falls; a call that ends worse is
taken back. An ECO stage on the routed database follows: timing repair on extracted wires (taken
back if the worst setup slack ends lower), then rounds on the router's last violations (the cells
near each violation get more free sites, are legalized again and their nets routed again), the
router's own clean-up of its markers, fill, and the final database. The buffers made at placement
shared their names with their output nets (2,084 of them), which a netlist reader takes as one name
declared twice; the ECO stage renames those nets. Extraction goes on past the
router's faults where any are left, with a warning. Each corner's view session also writes its
SPEF.

Congestion
----------

With the macro gap fixed alone, and with the supplies joined at various points, the same placement
routed to between 729 and 2,100 violations after the router stopped gaining, against 127 for the p8
state; small changes moved the result that far. The router named the cause in each run: more nets
than tracks around the mouths of pair 1's channels and the band between them and the tag macros of
ways 2 and 3, with the advice of more room at those places. The timed placement now keeps one free
site on each side of every cell (``PARTITION_CELL_PADDING``). Partial blockages over the band
centre instead gave 99 overflow tracks at global route, and two sites of padding 99 as well.

==========================================  ===========================  ======================
Placement and floorplan                     Global route (stage)         Router, after call 1
==========================================  ===========================  ======================
p8 state (pairs 14 nm apart)                -125.2 ps, 0 overflow        140 (127 after call 2)
pairs abut, no padding                      -485.0 ps, 1 track           1,435 (729 at the end)
pairs 14 nm apart, no padding               -124.1 ps, 0 overflow        1,693
pairs 14 nm apart, padding 1                -126.0 ps, 0 overflow        124 (105 at the end)
pairs abut, padding 1 (this run)            -423.6 ps, 1 track           102
pairs abut, padding 2                       -348.1 ps, 99 tracks         not routed
==========================================  ===========================  ======================

The global route stage of this run ends with one track short on one gcell edge of no capacity at a
macro corner; the route stage routes the guides afresh, and that route had no short edge.

Results
-------

===================================  =====================  ==========================
Figure                               p8                     p9
===================================  =====================  ==========================
Router violations                    140 (10 rounds)        102, 102 (two calls), 96 after the ECO
Setup, slow corner                   -173.6 ps (global)     -174.9 ps (extracted)
Setup TNS, slow corner               n/a                    -4,359 ps
Hold, fast corner                    +9.5 ps (global)       +2.3 ps (extracted)
Signal wire length                   n/a                    764,057 um
Cells, utilization, SLVT             n/a, 57.1%             22,749, 57.6%, 12.8%
GDS and views                        none                   written
===================================  =====================  ==========================

The 96 violations (35 shorts, 38 end-of-line keep-outs, 14 end-of-line spacings, 5 cut spacings,
4 metal spacings) lie at the top of pair 1's channel in the outer row, between the macros and under
the fence of the gathered copy, where the router reported more nets than tracks at (113 to 120, 65 to
67) um. The ECO did not reduce them: the timing repair kept its first routing, since its own route
had more violations; the round on the violations moved 623 cells, left 1,308 violations after one
call and was taken back; the router's clean-up took the count from 102 to 96.

The worst setup paths end at the address inputs of pair 1's macros in the outer row
(``g_gather.late_test_address[1]`` through a NOR2 and an AO331 to ``addr_in[1]``, -174.9 ps): the
flop drives 21 fF at 336 ps of slew, and the NOR2 25 fF at 337 ps, on detours around the same
channel mouth. Next come the fill slot registers (-97 ps) and the spine row's write data (-88 ps).
Fifty-two pins break the slew or capacitance limits, the worst the hold delay cells at pair 1's
channel (752 ps against 320 ps). Hold at the fast corner is met by 2.3 ps, at the macros' write
data inputs.

Sign-off
--------

The whole sign-off run on this database (``signoff run signoff/icf_partition.toml``, with the build
folder given as ``-D build=...``) ends ``SIGNOFF FAIL``: 21 groups passed, among them equiv, rtl,
crossings, parasitics, gatesim, bench, coverage, mutants, grid, power, placement, macros, clocks and
sdc. Its failed groups:

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 7 unread inputs ...: fetch_req_addr[0], fetch_req_addr[1], ... and 2 more
    FAIL  electrical   3 of 13 items passed
            fail slew/func/SS: 39 pins over; worst g_row[0].g_pair[1].u_way_pair/hold46449/Y 0.7251 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.16217 ns ...; 91 of 10252 endpoints miss, by 2.167 ns in all
    FAIL  routing      4 of 19 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (117.46, 66.83) ...
    FAIL  lvs          6 of 7 items passed
            fail shorts: 28 shorts ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.0017 % (at most 0.4), 7.01 mV at g_tag[3].u_tag_ram.u_macro (148.894, 84.432)
            fail drop/VSS: 0.91557 % (at most 0.4), 6.41 mV at g_tag[7].u_tag_ram.u_macro (237.508, 84.432)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for icf_partition

Its figures: 115 router violations by its own checker, 763,877 um of signal wire and 406,088 vias,
setup -162.2 ps at SS, +19.1 ps at TT and +52.3 ps at FF, hold +3.2 ps at FF and +23.6 ps at SS,
clock skew 49 ps, port skew 31 ps, clock slew 36 ps, power 216 mW (193 mW of it the macros' stated
figures, an estimate) and an IR drop of 1.0%. Routing, drc and lvs fail on the same places as the
router, at the top of pair 1's channel in the outer row. The drop and the unread byte offset inputs
are outside this run's changes.

Open
----

- The channel mouths of pair 1 need more tracks or fewer nets: the router's violations, the setup
  paths and the slew breaks all lie there.
- The router's violations stop extraction; the views and the final report extract past them.
- The hold delay cells that drive long wires at pair 1's channel break the slew limit.
- The static drop of 1.0% on VDD and 0.9% on VSS, at the tag macros, against 0.4%.
