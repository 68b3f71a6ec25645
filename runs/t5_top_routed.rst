Top run t5: first routed top
============================

On commit d84b560 with the flow changes below, the RTL with the precomputed arbiter verdicts, and
the partition views written from the partition's global route (those of run p8's lineage). The top
reached GDS for the first time: the detailed route ended with no violation in its first call of the
router, and the ECO stage left no marker and no wiring fault. Timing is far from met.

What changed
------------

* Scan: every flop is swapped for its scan twin in the floorplan, and after a first placement the
  top's 5,922 flops are stitched by location into eight clk chains of 740 flops and one ring_clk chain
  of 82, on ``scan_in[64:72]`` and ``scan_out[64:72]``. No chain mixes clocks or ends on the first
  stage of a synchronizer. ``scan_en`` reaches its loads through a tree of 546 buffers. The route
  stage writes the chain order with each flop's clock for the scan shift simulation.
* The 4,552 nets from the partition outputs to their clamps are kept as they are, so no repair puts a
  buffer on the switched side of a clamp.
* Setup repair works first without threshold swaps and then with them. Where the SLVT share passes
  22%, the SLVT cells with the most slack go back to LVT.
* The clamp-enable false path to the fetch responses also covers the band's miss event register,
  which samples the same clamped valid and hit. That register now stands in the fetch strip.
* UPF for the two domains, with the clamps as parent-side isolation (``constraints/silverbell_icf.upf``).
* Bump feed points, written by the grid stage, are the sources of the drop analysis, and ``[power]``
  takes the peak phase of the workload.
* Partition rows stand where the partition's M4 tracks fall on the top's: south row at y = 8.64 um,
  north row (mirrored) at y = 208.17 um, strips of 8.64 um and a spine of 39.42 um, on an unchanged
  die of 1,280.23 by 376.92 um. At y = 8.1 and 208.71 the router found no access to any of the 2,952
  spine-edge pins (their M3 stubs are 38 nm deep, and no top M4 track crossed them clear of the edge).
* The top reads its own copy of the partition abstract, whose M3 blockage is kept 0.1 um from the
  two pin edges. The partition's abstract blocks every layer over the whole outline and 23 nm past it,
  pins included, so each of the 7,464 pins gave one short (933 a partition).
* The long buses are no longer held to M6 and M7. Held there, their 13,679 nets and the via stacks of
  their repeaters left 4.6 million violations after the router's first pass and 814,444 after three
  calls, all in the spine; without the range the first pass left 47,317.
* Placement density 0.35 in place of 0.55. At 0.55 the densest parts of the spine (2,000 cells in
  20 um of spine) kept 1,864 violations beside the pin shorts after the ECO stage; at 0.35, 57.
* The route stage calls the router again with a new seed while the count falls, and an ECO stage
  repairs setup and hold on extracted wires, mends the router's markers and places fill of every
  threshold flavour.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Density 0.55 (t5b)
     - Density 0.35 (t5)
   * - Placed WNS, slow, ideal clocks (ps)
     - -90.1
     - -446.5
   * - Clock tree WNS, slow (ps)
     - -246.1
     - -277.3
   * - Global route WNS slow / hold fast (ps)
     - -236.5 / +15.0
     - -281.7 / -4.8
   * - Global route overflow
     - 0
     - 0
   * - Router violations after the route stage
     - 12,969
     - 0
   * - After the ECO stage: violations, WNS slow, TNS slow, hold slow / fast
     - 9,296, -253.8 ps, -345 ns, +17.3 / +3.4 ps
     - 0, -289.0 ps, -527 ns, +28.8 / +1.2 ps
   * - SLVT share at global route
     - 21.5%
     - 18.8%

The placed figure of the earlier density, with ideal clocks, was -26.8 ps before the rows were moved
(the worst end the partition's fetch response arc into the port) and -90.1 ps after. The slack at
the routed stage is set by three causes, none of them the placement:

* The partition's clock-to-``fetch_rsp_data`` arc is 801.6 ps in its view, of a 666.6 ps period, so
  with the output budget of 235 ps the path misses by about 250 ps at any balance that the fill
  inputs allow (3,466 ends at global route, -257.1 ps)::

    675.5  675.5 ^ u_partition4/clk (icf_partition)
    801.5 1477.0 v u_partition4/fetch_rsp_data[506] (icf_partition)
     58.1 1535.2 v gen_boundary[4].u_boundary.u_output_clamp/gen_and.gen_bit[559].u_cell/Y
                   -257.1 slack (VIOLATED)

* The clock tree pads the top's registers to the partitions' inner tree of 314 to 457 ps with chains
  of up to 26 buffers, which put about 950 ps of insertion delay at the top's registers and spread
  them by about 200 ps on the global routes. The texture stage 1 registers are clocked 128 ps before
  the mean arrival that the port budgets count from, so ``tex_in`` misses by 137 ps.
* The texture span between its registers is 700 um in one cycle and the fill broadcast reaches
  480 um: 90 to 270 ps a repeater stage on the routed wires.

At density 0.35 the placement also left texture spans with 56 to 66 fF on one driver (235 to 271 ps
a stage) and deeper arbiter compare paths (-404 ps). The setup repair that allowed SLVT cells also
lifted the bar on their small and hold forms (``BUFx2``, ``HB1xp67``, ``INVxp33`` appear in those
paths); the flow now bars them again, which this run did not yet have.

Sign-off
--------

A whole sign-off run on this layout ended ``SIGNOFF FAIL``: 19 checks passed, among them routing (no
router marker, 1,300,996 vias), placement, grid, clocks (skew 46.9 ps, latency 797 ps), power
(42.9 mW) and ir (1.63%, 11.4 mV). The failures::

  FAIL  slack        setup/func/SS -200.1 ps, stage 1 to stage 2 of the texture bus; output_setup/func/SS
                     -169.9 ps, u_partition0/fetch_rsp_data[506]; setup/rail_off/SS -1063 ps, scan_in[56] to
                     u_partition7/scan_in[0]; hold/rail_off/SS -25.1 ps, scan_in[64] to a scan input
  FAIL  electrical   clamp outputs up to 145.8 fF (at most 92.16); 4241 ports reach logic with no buffer
  FAIL  drc          M6.W.2 6109 and V7.M7.EN.1 257 at the grid's via stacks; M4.S.2 145, M5.S.2 6,
                     V4.S.1-2-3 11 inside the partitions
  FAIL  lvs          wells: 61792 n-wells reach no tap, inside the partitions
  FAIL  crossings    no [[crossing]] entries; exceptions: one bound without a comment
  FAIL  structure    19 constant outputs (l2_req_data[45:63]) not listed
  FAIL  gatesim      test=rail from seed 3 on the synthesized and the final netlist alike
  FAIL  levels       no run of the partition has judged its GDS

The drop figure leaves out the partitions' power (``macro_power_mw`` 0); the configuration now
gives each partition the specification's 92 mW. The crossing entries, the comment, the scan-input
false paths of the rail-off mode and the partition power were written after the run and are not yet
judged.

Not done or not checked
-----------------------

* The partition layout in the merged GDS is the partition's detailed route before fill, with its own
  router violations, not a signed-off partition; the views are those of its global route. The well
  and three of the DRC failures are in it.
* The scan shift simulation of the top's chains was not run on this layout.
* Timing: WNS -289.0 ps at the slow corner. The next work is the partition's response arc, a clock
  tree that does not pad the top to the partitions' inner latency, and the routability of the spine
  at a density that keeps the placed timing of 0.55.
