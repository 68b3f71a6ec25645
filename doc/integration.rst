Silverbell-ICF integration
==========================

Silverbell-ICF is placed on the chip 16 times, once for each shader cluster. Each copy is a hard
macro of 1,280.2 by 376.9 um that serves the eight cores of its cluster, connects them to the L2,
carries the texture return bus of its cluster from east to west, and is one node of the register
ring. The function and the timing at the ports are given in *Silverbell-ICF specification* and
*Silverbell-ICF interface*. This document states what the chip must provide to each copy.


Placements
----------

A copy may be placed R0 or MX. Both orientations keep the L2 port, the ring, the rail handshake,
the scan ports and ``tex_out`` on the west edge and ``tex_in`` on the east edge. MX exchanges the
north and south edges, so fetch ports 0 to 3 face south and 4 to 7 face north, and ``clk`` enters at
the north edge. MY and the rotations are not allowed, because they move the L2 port and the texture
bus to the wrong sides.

.. list-table:: What each of the 16 copies needs
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Per copy
   * - Cores
     - Eight fetch ports, core N on ``fetchN_*``, each at the outer edge of partition N
   * - L2
     - One request port and one fill port, with its own credits and ids
   * - Texture bus
     - The cluster's texture unit on ``tex_in_*`` at the east edge, its consumer on ``tex_out_*`` at
       the west edge
   * - Register ring
     - One node, addressed by its hop count from the ring master
   * - Switched rail
     - The cluster's ``VDD_SW`` and one rail handshake with the power controller
   * - Clocks and resets
     - ``clk`` and ``rst_n`` of the cluster, ``ring_clk`` and ``ring_rst_n`` of the ring
   * - Bumps
     - The 175 supply sites of the bump plan, on the chip's 50 um grid

The bump sites of a copy lie at x = 40.1 + 50c um and y = 38.5 + 50r um from its lower-left corner
(c = 0 to 24, r = 0 to 6). Site (c, r) carries ``VSS`` where c + r is even. Of the others, ``VDD``
takes row 3 and the sites of rows 0 and 6 with c mod 4 = 1, and ``VDD_SW`` the rest. The grid is
centred on the copy, so R0 and MX give the same positions and the same rail at each. A copy must
therefore be placed with its lower-left corner on the chip's bump grid offset by (40.1, 38.5) um.


Ports and budgets
-----------------

Every budget is the delay outside the copy, from the mean clock arrival at the port registers, at
the slow corner with 5% OCV. The chip must meet it on its side.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 24 12 12 12 40

   * - Ports
     - Edge
     - Clock
     - Budget outside
     - Note
   * - ``fetch*``
     - north, south
     - clk
     - 235 ps
     - In and out. Each port at its partition's outer edge.
   * - ``l2_*``
     - west
     - clk
     - 300 ps
     - In and out
   * - ``tex_*``
     - east in, west out
     - clk
     - 330 ps
     - In and out
   * - ``ring_in_*``, ``ring_out_*``
     - west
     - ring_clk
     - 2.0 ns
     -
   * - ``pwr_sleep_req``, ``pwr_rail_good``
     - west
     - async
     -
     - Synchronized inside. Hold each level for at least three clk cycles.
   * - ``rst_n``, ``ring_rst_n``
     - west
     - async
     -
     - Synchronized inside, assertion and release
   * - ``pwr_sleep_ack``
     - west
     - clk
     -
     - From a register. The controller synchronizes it.
   * - ``scan_*``, ``test_mode``
     - west
     - 10 ns
     -
     - Shift mode only
   * - ``clk``
     - south (R0)
     -
     -
     - At x = 640 um
   * - ``ring_clk``
     - west
     -
     -
     -

The copy was timed with every input driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
10 fF (chosen values). A stronger driver or a lighter load is safe. A heavier load must be checked
with the copy's Liberty view.


Cores
-----

Each core runs its fetch port as a valid/ready port and matches responses to fetches by order. Its
obligations are these.

* A fetch is taken only in a cycle in which ``fetchN_req_ready`` is high. The response follows four
  cycles later.
* A response with ``fetchN_rsp_hit`` = 0 is a miss, and the core sends the fetch again later.
* When ``rst_n`` is asserted the core drops every fetch still outstanding and expects no response to
  it.
* The cores share the switched rail. Before the power controller raises ``pwr_sleep_req`` every core
  should have stopped fetching. The copy closes its fetch ports early in the drain and answers every
  fetch it took before the clamps close.


L2
--

The L2 is reset by the same ``rst_n`` as the copy. Its obligations are these.

* It grants credits with one-cycle pulses on ``l2_req_credit`` and keeps at most 16 outstanding.
* It sends its first credit and first fill beat no earlier than the fourth rising clk edge at which
  ``rst_n`` is high. The copy takes a credit at that edge, with no edge to spare, so ``rst_n`` must
  rise clear of a clk edge at the copy (released from a clk register, for example). If it rises
  so close to an edge that the copy's first synchronizer flop resolves late, a credit or beat at
  the L2's fourth edge is lost. A credit driven in cycle t allows a request at the port in cycle t+4
  at the earliest.
* It returns one line of four beats for each request, with the request's id, beats 0 to 3 on
  consecutive cycles, and no other line between them. Lines may return in any order.
* When ``rst_n`` is asserted it drops every request outstanding, ignores requests while ``rst_n`` is
  low, and never returns a fill for a request sent before the reset.

The request word is ``{19'b0, id[3:0], line[40:0]}``, where the line is ``addr[47:7]``. The fill data
carry line bytes 32b to 32b+31 in beat b.


Power controller
----------------

The controller and the copy run a four-phase handshake, which the power controller must follow.

1. With the cores quiet, raise ``pwr_sleep_req``.
2. Wait for ``pwr_sleep_ack`` high. Only then may ``VDD_SW`` be turned off.
3. To wake, turn ``VDD_SW`` on, raise ``pwr_rail_good`` once the rail is within its limits, then
   drop ``pwr_sleep_req``.
4. Wait for ``pwr_sleep_ack`` low, which comes 45 clk cycles after the copy starts its wake, before
   raising the request again.

The controller may drop the request before the acknowledge rises, and the copy then returns to
normal work. ``pwr_rail_good`` must stay high from the wake until the next acknowledge. The copy
resets into the OFF state with ``pwr_sleep_ack`` high. After a reset with the request low and the
rail good, it wakes by itself and drops the acknowledge. The controller must treat an acknowledge
that rises after a reset, with no request, as this case and keep the rail on. Where several clusters
share one switched rail, the controller turns it off only when every copy on it acknowledges.

While ``test_mode`` is high the acknowledge is 0 and the partitions are held on, so the rail must be
on throughout a test.


Register ring
-------------

The ring master addresses this copy's node with a request whose hop count is the number of nodes
between them. A node forwards a frame one ring_clk cycle after it arrives. The ring has no
backpressure, so the master must keep one access at most outstanding on the whole ring and wait for
its reply, a write included, before sending the next. The reply leaves the node about 6 ring_clk
cycles after the request reaches it (6 in simulation at the nominal clocks), plus one cycle for each
node it passes. The master is reset by
``ring_rst_n`` too and drops its outstanding access. It sends its first frame no earlier than the
fourth rising ring_clk edge at which ``ring_rst_n`` is high. A reply with error = 1 means that the
copy's clk domain was in reset and the access had no effect. The frame format and the register map
are in *Silverbell-ICF interface*.


Texture bus
-----------

The bus passes through exactly two register stages, which are on the always-on rail and have no
reset. It carries traffic through a reset of the copy and while the partitions are off, and it has no
ready. The texture unit and its consumer see a delay of two clk cycles.

Its pins are on M6, spread over the height of the two partition rows: ``tex_in_*`` on the east edge
and ``tex_out_*`` on the west edge, each bit at the same height on both edges (the valid bit and data
bits 0 to 255 over the north row from its spine side outward, bits 256 to 511 over the south row
likewise), about 0.6 um apart. A copy placed beside another along the bus meets its neighbour's pins
straight across; in MX the rows, and with them the bits, change sides. The bus's wires cross the copy
on M6 and M7 on the same heights.


Clocks and resets
-----------------

``clk`` enters at x = 640.1 um on the south edge (north in MX) and must be the cluster's clock at
666.6 ps. ``ring_clk`` is the ring's clock at 5 ns, asynchronous to ``clk``. Both are timed as ideal
at the copy's pins with the chosen driver, and the copy's own trees start there. ``rst_n`` must be
held low for at least 4 clk cycles with ``clk`` running, and ``ring_rst_n`` for at least 4 ring_clk
cycles with ``ring_clk`` running.


Scan
----

The copy has 73 chains, brought to ``scan_in[72:0]`` and ``scan_out[72:0]`` on the west edge.
Chains 0 to 63 belong to the partitions (chain k of partition p at index 8p+k), chains 64 to 71 to
the top on ``clk``, and chain 72 to the top on ``ring_clk``. No chain crosses the switched rail. Shift
runs at 10 ns on both clocks with ``scan_en`` and ``test_mode`` high. The chip's test controller must
keep ``test_mode`` high through shift and capture, and keep ``VDD_SW`` on.


Supplies
--------

``VDD`` is the always-on rail, which feeds the top. ``VDD_SW`` is the cluster's switched rail,
shared with the cores, which feeds the partitions. ``VSS`` is shared. All are 0.7 V nominal, so no
level shifter is needed. The switch is outside the die, in the on-package regulator.

The copy's static drop limit is 2.4% of the supply at peak power, 0.4% inside a partition and 2.0%
in the top's grid from the bump to the partition pins. The chip's drop in the package and the bumps
is outside this budget. At peak, every macro accessed in each cycle, the partitions' macros alone
draw about 736 mW (1.05 A) from ``VDD_SW``. M8 and M9 carry only power over the whole copy, and the
chip must route no signal over the copy on those layers. M6 and M7 over the partitions carry the
copy's own texture and fill wires.


Views
-----

.. list-table:: Views delivered for each level
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - Layout of the copy, with the eight partitions merged in
   * - LEF
     - Abstract of the copy, with pins by edge, obstructions on M1 to M7 and power pins on M8 and M9
   * - Liberty
     - Timing model of the copy for the slow, typical and fast corners, each written in a session
       of its own from an SDC without the driving cell
   * - Netlist
     - Verilog of the routed top with the partition netlists
   * - SPEF
     - Parasitics of the top and of the partition for each corner
   * - SDC
     - Constraints for the modes ``func``, ``rail_off`` and ``shift``
   * - UPF
     - The two power domains, the switched supply and the clamps as isolation on the parent side

The kit's data macro has a typical-only timing model, so the timing in every view that includes the
macros is an estimate. The views are built by the Makefile from a clean checkout. No run of record
has routed either level yet, so no hand-off view has been delivered.
