Integration notes
=================

Broadway-RTR is handed to the node chip as one flat hard block in sky130hd,
with its nine SRAM macros inside. It has pins on the west, east and south
edges and none on the north edge. The chip's processor-to-pad buses cross
it from north to south on reserved met4 tracks. The outline is derived in
the specification (section Floorplan) and was fixed at RTL freeze:
2740.68 x 2108.00 um, 5.777 mm2. The core is inset 10.12 um at the sides
and 19.04 um at top and bottom.

What has been signed off, and what has not, is kept in the README. These
notes describe the layout of release 1.0 (commit ``f2fb7d5``), which
repeats that of commit ``1d3530a`` with the same figures, and the last
sections say what changes with releases 1.1, 1.2 and 1.3. Figures name the
run that made them.


Pins and edges
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Ports, from the south or west end
     - Layer
   * - west
     - link 0 beside the south-west SRAM, links 1 and 2 beside the band
       between the SRAM rows, link 3 beside the north-west SRAM; each
       link's receive side south of its transmit side
     - met3
   * - east
     - links 4 to 7 in the same way
     - met3
   * - south
     - west of the local SRAM: ``scan_in``, ``scan_en``, ``rst_n``,
       ``s_axi_aclk``, the AXI4-Lite slave, the local receive side and
       ``clk``; east of it: the local transmit side and ``scan_out``
     - met2, with ``clk`` and ``s_axi_aclk`` on met4
   * - north
     - none
     -

The pin order file ``flow/pin_order.tcl`` is the source of the positions,
and ``make r14-handoff`` writes the pin list (name, direction, edge, layer,
position) from the final database beside a copy of it. Link D connects to
the neighbour across dimension D through the link pads at the die edge.
Our ``linkD_tx_*`` drives the neighbour's receive side, and the neighbour's
``rx_credit`` comes back on our ``linkD_tx_credit``. The local port
connects to the node's own logic in the same way. Every port, its width
and its behaviour are in the interface document.


Port budgets
------------

The block is timed with the input and output delays of the specification,
counted from the mean clock arrival at the block's registers, so the chip
sees each budget at the pins when its clock edge reaches the block's
registers at that mean. The chip balances both clock pins to the mean
arrival of ``clk`` (section Clocks), so its AXI side is clocked later than
``s_axi_aclk`` reaches our registers, by the lag between the two means.
Sign-off measures that lag at each corner and times the AXI ports from
the chip's edge: an AXI input may arrive 8.6 ns after that edge, and an
AXI output holds until that edge. AXI input hold and output setup are
timed from ``s_axi_aclk``'s own mean, which is earlier and so stricter
than the chip needs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Delay outside the block
     - Inside the block at the slow corner
   * - links
     - 4.8 ns
     - 9.523 - 4.8 - 0.3 = 4.42 ns
   * - local port, ``rst_n``, ``scan_en``
     - 3.8 ns
     - 5.42 ns
   * - AXI4-Lite inputs, against ``s_axi_aclk`` from ``clk``'s mean
     - 8.6 ns
     - 19.046 - 8.6 - 0.3 - 0.830 = 9.32 ns in 1.4
   * - AXI4-Lite outputs, against ``s_axi_aclk``
     - 8.6 ns, held 0.830 ns in 1.4
     - 10.15 ns
   * - every port in shift mode
     - 10 ns
     - 29.7 ns

Every input is driven by a ``sky130_fd_sc_hd__buf_4``, every link output
loads 20 fF and every other output 10 fF. The minimum input and output
delay is 0, so the block's hold repair has added delay to every input path
for its own insertion delay.


Clocks
------

``clk`` and ``s_axi_aclk`` come from one source. ``s_axi_aclk`` is ``clk``
divided by two outside the block, and its rising edges must coincide with
every other rising edge of ``clk`` at our pins. The paths between the AXI
slave and the register file are timed as synchronous paths with no
synchronizer, so any skew between the two clock pins adds to the 50 ps hold
uncertainty of those paths. The chip must report that skew so that the
block can be timed with it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``clk``
     - ``s_axi_aclk``
     - ``scan_en``
   * - functional
     - 9.523 ns
     - 19.046 ns
     - 0
   * - scan shift
     - 40 ns
     - 40 ns
     - 1

Each clock pin drives a root buffer and a trunk on met4 and met5 to four
quadrant taps (specification, section Clock tree). The chip must drive both
clock pins with coincident edges and balance them together to the mean
arrival of ``clk`` at the block's registers, the arrival from which every
port budget counts, not each pin to its own mean. Clock gates and SRAM
clock pins are left out of that mean.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Clock, corner
     - Earliest sink
     - Mean
     - Latest sink
     - Skew
   * - ``clk``, slow (ss, 1.60 V, 100 C)
     - 4.269 ns
     - 4.541 ns
     - 4.792 ns
     - 0.524 ns
   * - ``clk``, fast (ff, 1.95 V, -40 C)
     - 1.508 ns
     - 1.590 ns
     - 1.655 ns
     - 0.147 ns
   * - ``s_axi_aclk``, slow
     - 3.864 ns
     - 3.867 ns
     - 3.871 ns
     - 0.007 ns
   * - ``s_axi_aclk``, fast
     - 1.435 ns
     - 1.437 ns
     - 1.439 ns
     - 0.004 ns

The figures are from ``make clock-tree`` on the layout of commit
``1d3530a``, with the flow's own extraction, over 15,851 sinks of ``clk``
(9,065 flops, 6,768 flops behind clock gates and the 18 SRAM clock pins)
and 104 of ``s_axi_aclk``. Inside the block ``s_axi_aclk`` reaches its
registers 0.674 ns before ``clk`` at the slow corner and 0.153 ns at the
fast corner; the block's timing includes this.


Resets
------

* ``rst_n`` is the machine reset. It must reach every router and every
  local interface in the same ``clk`` cycle, because the links carry no
  reset handshake. A router reset alone would corrupt its neighbours'
  credit counts.
* The router delays ``rst_n`` by ``RESET_DELAY`` (4) cycles of ``clk``
  before its core is reset. Every neighbour and the local interface must
  apply the same four-cycle delay to their own credit counters and send
  nothing before the core leaves reset. A mismatch of one stage loses
  framing or overflows a credit counter. The cycle-exact rule is in the
  interface document (section Resets).
* A one-cycle ``rst_n`` pulse that falls between two ``s_axi_aclk`` edges
  is not seen by the AXI slave, so its readies stay high. A write that the
  slave accepts at its last edge before the core reset lands once, after
  the core has left reset, and is answered normally. Software that writes
  during a machine reset must therefore expect the write to survive it.
* ``s_axi_aresetn`` resets only the AXI slave and can be used alone.
* Both resets must be applied after power-up.
* Every ``rst_n`` clears ``CONTROL.ROUTE_ENABLE`` and sets the node ID to 0.
  Software must write ``NODE_ID`` and ``DIM_ENABLE`` and then set
  ``ROUTE_ENABLE`` after each machine reset. Until then no packet is
  routed. From release 1.3 a packet that neighbours send meanwhile is
  routed with the values software wrote, and each input routes at most 29
  cycles (53 with two VCs per class) after the write that sets the bit
  takes effect. Releases 1.0 to 1.2 route such a packet with the node ID
  and enables in force when its head arrived, node ID 0 after a reset, so
  there it can be sent on a wrong or disabled link, ejected at the wrong
  node or dropped.


Scan
----

``scan_en`` selects shift mode. ``scan_in[16:0]`` and ``scan_out[16:0]``
are one pair per chain. Each chain holds the flops of one clock only.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Length
   * - 0 to 15
     - ``clk``
     - 989 or 990 flops each
   * - 16
     - ``s_axi_aclk``
     - 104 flops

Shift runs at 25 MHz (40 ns) on both clocks, so a full load of 990 flops
takes 39.6 us. ``scan_en`` is timed as an input with 3.8 ns outside the
block in functional mode, where it must stay at 0, and 10 ns in shift
mode. It also opens every clock gate in shift mode. The flow's stitching report lists every chain with its clock
and length, and ``make r14-scan-shift`` shifts a pattern through every chain of
the routed netlist.


Power
-----

The supply nets are ``VPWR`` and ``VGND``, with their pins on the met5
straps. The block's grid has met1 rails, met4 straps between the reserved
tracks (88.32 um pitch) and met5 straps across the block (VGND and VPWR
27.2 um apart), and one met5 strap on each of the four met4 supply stripes
of every SRAM. The chip connects to the met5 straps.

Each SRAM is taken at 10 mW, 90 mW for the nine. The specification allows
3% static drop per rail in all. The block's own drop, from its met5 straps
to the cells and macros, is 0.67% on VGND (12.1 mV) and 0.59% on VPWR at
the workload's activity, by the sign-off of commit ``1d3530a`` with ideal
supplies on the met5 pins. That leaves 2.3% of the 3% to the chip's grid
down to the block's straps.


Reserved met4 tracks
--------------------

Every fourth met4 track is reserved for the chip's buses, at x = 0.46 +
3.68 k um from the block's origin, 745 tracks across the block. The chip
must place the block with its origin on a multiple of 3.68 um in its own
met4 track grid, so that the tracks line up. The block puts no wire, pin
or power strap on them outside its SRAMs; the project's rule check counts
0 shapes on them in the routed layout of commit ``1d3530a``.

The SRAMs block met4, so the tracks over them are cut at their footprints,
one met4 spacing beyond each SRAM edge. 180 tracks run the full height clear
of every SRAM:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Region
     - Tracks
     - x range (um)
   * - west edge strip
     - 17
     - 0 to 60.18
   * - west column channel
     - 16
     - 476.72 to 534.90
   * - gap west of the local SRAM
     - 57
     - 951.44 to 1160.50
   * - gap east of the local SRAM
     - 58
     - 1577.04 to 1789.78
   * - east column channel
     - 16
     - 2206.32 to 2264.50
   * - east edge strip
     - 16
     - 2681.04 to 2740.68

The other tracks over the center run from the north edge to the local
SRAM, over the band from one SRAM row to the other, or from the south edge
to the south row. The LEF abstract leaves every reserved track open
outside the SRAMs, and its own check (``check-lef``, run by the hand-off target) reads the LEF
back and fails where one is obstructed.

The three technology rules are applied by ``flow/rules.tcl``, which the
layout flow sources after the floorplan: one site of padding beside every
flop and five-pin cell, the clock trunk on met4 and met5, and the reserved
tracks as routing obstructions. The chip applies the same script to its
own layout, so that its router keeps to the same tracks.


Hand-off views
--------------

``make r14-handoff`` builds every view of release 1.4 from its final
database into ``build/r14/flow/handoff``, each at the sign-off's corners
and modes, and reads each back with the tool that uses it. None is
committed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``router.gds``
     - the layout merged with the cell and SRAM layouts, pin shapes also
       on datatype 20
   * - ``router.lef``
     - the abstract: pins on their layers, supply pins on the met5
       straps, obstructions that leave the reserved tracks open
   * - ``router_pwr.v``, ``router.v``
     - the scan-inserted netlist as routed, with supply pins for LVS and
       without them for simulation and timing
   * - ``router_slow.lib``, ``router_typical.lib``, ``router_fast.lib``
     - timing models at the three corners, functional mode, each written
       in a session of its own
   * - ``router_slow.spef``, ``router_typical.spef``, ``router_fast.spef``
     - the extracted parasitics at each corner
   * - ``router_func.sdc``, ``router_shift.sdc``
     - the constraints of each mode, written out with plain numbers
   * - ``router_pins.csv``, ``pin_order.tcl``
     - the pin list from the database and its source

The constraints are in ``constraints/``, one file per clock and interface.
Timing through the SRAMs rests on the macro's typical view, scaled to the
slow corner as the specification describes, so those figures, the timing
models' SRAM arcs among them, are estimates. The SRAM's power of 10 mW is
the specification's figure, not a measurement.

The block carries no metal fill. The kit's density deck passes on the
released GDS, but it bounds each metal only from above over the whole die
(record *Release 1.0: sign-off, release run and hand-off views*). If the
chip's fill adds shapes inside the outline, they must keep off the reserved
met4 tracks, and the block's timing must then be checked again with them,
since the SPEF and the timing models are of the block without fill.


Release 1.1
-----------

Release 1.1 is a functional ECO on the database of 1.0 (specification,
section ECO of release 1.1). It keeps 1.0's outline, pins and their order,
SRAM places, tap cells, power grid and reserved met4 tracks, so the
chip's floorplan, pin connections, power connections and bus routes over
the block stay as they are. Sign-off's frozen check found no change in the
pins, their order, the outline or the power grid's met5 and via4 shapes
against 1.0's final layout, and the project's frame check found all
116,227 facts of the frame equal.

The chip must take the new views, built by ``make eco-handoff`` into
``build/eco/flow/handoff`` with the same names as 1.0's. The LEF keeps
1.0's pins and obstructions, and differs in the antenna figures of its
pins. The timing models, SPEF and netlist are new, since every standard
cell was placed and routed again. The functional behaviour at the pins is
1.0's, with the short-packet rates of the interface document (section
Latency and throughput) raised to one flit per cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Clock, corner
     - Earliest sink
     - Mean
     - Latest sink
     - Skew
   * - ``clk``, slow
     - 4.373 ns
     - 4.604 ns
     - 4.895 ns
     - 0.522 ns
   * - ``clk``, fast
     - 1.532 ns
     - 1.605 ns
     - 1.685 ns
     - 0.153 ns
   * - ``s_axi_aclk``, slow
     - 3.946 ns
     - 3.954 ns
     - 3.963 ns
     - 0.017 ns
   * - ``s_axi_aclk``, fast
     - 1.461 ns
     - 1.464 ns
     - 1.468 ns
     - 0.007 ns

The clock figures are from ``make eco-clock-tree`` in the whole sign-off of
the ECO at commit ``b14fdcc``, over 20,504 sinks of ``clk`` and 104 of
``s_axi_aclk``. The mean insertion delay of ``clk`` is 0.063 ns later at
the slow corner and 0.015 ns later at the fast corner than in 1.0, so the
chip's clock balance must follow it. ``s_axi_aclk`` reaches its registers
0.650 ns before ``clk`` at the slow corner and 0.141 ns at the fast one.
The smallest hold margin of the block in sign-off is on the paths from the
AXI slave to the register file, +0.079 ns at the fast corner, so any skew
that the chip adds between the two clock pins must stay below that.

The 16 scan chains on ``clk`` hold 1,280 or 1,281 flops each, and the chain
on ``s_axi_aclk`` 104, so a full load takes 51.2 us at 25 MHz. The scan
ports are unchanged. The power at the workload's activity is 259.4 mW at
the typical corner (1.0: 254.7 mW), and the static drop stays at 0.67% on
VGND and 0.59% on VPWR.



Release 1.2
-----------

Release 1.2 is an ECO on the final database of 1.1 (specification,
sections ECO of release 1.2 and Spare cells). It adds the ``RELEASE``
field of ``PARAMS`` and 254 groups of spare cells in free sites, and no
cell of 1.1 moves. In 1.2's sign-off from a clean checkout of
``258f0dd`` (record *Release 1.2: sign-off, release run and hand-off
views*), the frozen check against 1.1's final layout found no change in
the placement of 1.1's cells, the clock tree, the pins, their order or
the outline, and met5 and via4 changed only on one clock net
(``clknet_4_2__f_clock_tap_clk_01_out``), which the router took up and
routed again; the project's frame check found the frame equal to
1.0's.

What the chip takes over:

* Nothing changes at the pins. The LEF's pins, obstructions and supply
  pins are 1.1's, and so are the function at the pins and every figure of
  the interface document, apart from ``PARAMS``.
* ``PARAMS[31:24]`` reads 0x12 in 1.2, and 0 in 1.0 and 1.1, so software
  can tell the releases apart (interface document, section Registers).
  Each later release, a metal-only one included, reads its own number.
* New views, built by ``make r12-handoff`` into ``build/r12/flow/handoff``
  with the names of 1.0's, and the spare list ``spares.csv`` beside them:
  every spare and tie cell by name, cell, place (lower left corner, um)
  and orientation. Every spare is ``dont_touch`` and named ``spare_*``.
  The spare flops are unclocked by design: their clock pins are tied low
  and they stand in no scan chain, so the timing models and a timing
  check of the block see 508 flops without a clock, which the block's own
  read-back counts and leaves out.
* The clock tree is 1.1's. ``make r12-clock-tree`` measured, in the same
  run, ``clk`` at 4.376, 4.606 and 4.896 ns (earliest, mean and latest
  sink; skew 0.520 ns) at the slow corner and 1.532, 1.605 and 1.685 ns
  at the fast one, and ``s_axi_aclk`` at 3.954 ns and 1.464 ns mean,
  within 0.003 ns of 1.1's. The chip's clock
  balance stays as for 1.1.

A metal-only ECO on 1.2
~~~~~~~~~~~~~~~~~~~~~~~

A later fix that changes metal alone keeps the base layers of 1.2: well,
diffusion, poly, local interconnect, the cells' own shapes and every cell
in its place, fill included. It may change the contacts from li1 to met1,
met1 to met4 and the vias between them. Met5 and via4 hold the power grid
and the clock trunk and are kept. The fix:

1. starts from 1.2's final database, which ``make r12-layout`` rebuilds;
2. disconnects the inputs of the spares it takes from their group's tie
   net, wires them to the logic it mends and wires each spare's output
   in, and clears the ``dont_touch`` of those spares alone; a spare flop
   takes the nearest leaf of the same clock and gating, and joins the
   nearest scan chain, with its chain report updated;
3. times the fix on the database with its new wires routed before it is
   taken (specification, section Use and limits, lists what spares cannot
   mend, the refill fix of row W5 among them);
4. routes the changed nets incrementally and repairs nothing by new cells;
5. changes the field's tie cells in metal, each bit to its new level by
   moving its output from the ``LO`` to the ``HI`` pin of its ``conb_1``
   or back, so that ``PARAMS`` reads the new release.

Its sign-off configuration includes the locked limits and 1.1's goals,
with a ``[frozen]`` table whose start is 1.2's final DEF and whose
``keep`` holds ``base_layers`` (the same cells in the same places, fill
too), ``clock_tree``, ``pins``, ``pin_order`` and ``outline``, and whose
``layers`` hold met5 and via4. The router's incremental mode takes up and
routes again nets beyond those it is given, clock nets among them (1.2's
own ECO moved via4 on one in its signed-off layout, and on two in the
layout of its first sign-off attempt), so the clock network stays among the
exceptions of those layers with its reason, as in 1.2's configuration,
and every other met5 and via4 shape is held. The project's checks run on
it as on 1.2: the field check with the new value, the frame check, the
floorplan and scan target check, scan shift, equivalence of the routed
netlist to the changed RTL, and the clock tree measurement. The spare
check and the floorplan check's count of spares hold every ``spare_*``
cell to its tie cell, so they fail on a spare in use until they are given
the list of spares that the fix takes; that list does not exist yet.


Release 1.3
-----------

Release 1.3 routes a packet that waited while ``ROUTE_ENABLE`` was 0 with
the ``NODE_ID`` and ``DIM_ENABLE`` in force when the bit is set
(specification, section ECO of release 1.3). Every standard cell is placed
and routed again inside 1.2's frame, which is 1.0's, then the spare stage
of 1.2 places 266 spare groups on the new layout. In 1.3's sign-off
(record *Release 1.3: routing after ROUTE_ENABLE, layout and sign-off*),
the frozen check against 1.2's final DEF found no change in the pins,
their order or the outline, and met5 and via4 changed only on the clock
network, under the configuration's exceptions; the project's frame check
found the frame equal to 1.0's.

What the chip takes over:

* Nothing changes at the pins: their places, order and the outline are
  1.2's, and so are the supply pins on met5. The LEF's met4 obstructions
  and the pins' antenna figures come from the new routing.
* The function at the pins is 1.2's with the Routing section of the
  interface document: after a machine reset, packets that neighbours send
  before software has set ``ROUTE_ENABLE`` are routed with the values
  software wrote, and each input routes at most 29 cycles (53 with two
  VCs per class) after the write that sets the bit takes effect.
  ``PARAMS[31:24]`` reads 0x13.
* New views, built by ``make r13-handoff`` into ``build/r13/flow/handoff``
  with the names of 1.0's, and the spare list ``spares.csv`` beside them,
  as for 1.2 (532 unclocked spare flops). Every timing model, the SPEF and
  the netlist are new.
* A new clock tree. ``make r13-clock-tree`` measured, on the final
  database of ``a3b1adc``, over 20,657 sinks of ``clk`` and 104 of
  ``s_axi_aclk``:

  .. list-table::
     :header-rows: 1
     :widths: 30 17 17 18 18

     * - Clock, corner
       - Earliest sink
       - Mean
       - Latest sink
       - Skew
     * - ``clk``, slow
       - 4.528 ns
       - 4.837 ns
       - 5.144 ns
       - 0.617 ns
     * - ``clk``, fast
       - 1.582 ns
       - 1.684 ns
       - 1.791 ns
       - 0.209 ns
     * - ``s_axi_aclk``, slow
       - 4.060 ns
       - 4.063 ns
       - 4.069 ns
       - 0.009 ns
     * - ``s_axi_aclk``, fast
       - 1.503 ns
       - 1.505 ns
       - 1.507 ns
       - 0.004 ns

  The mean insertion delay of ``clk`` is 0.231 ns later at the slow
  corner and 0.079 ns later at the fast corner than in 1.2, so the chip's
  clock balance must follow it. The latest ``clk`` sinks are the read
  clock pins of five SRAMs, which the timing ECO stage delays on purpose
  (specification, section ECO of release 1.3); over the flops alone the
  skew is 0.560 ns slow and 0.171 ns fast. ``s_axi_aclk`` reaches its
  registers 0.773 ns before ``clk`` at the slow corner and 0.180 ns at
  the fast one. The smallest hold margin in 1.3's sign-off is +0.086 ns
  at the fast corner, from the input ``link1_rx_vc[0]``, and no path
  between the two clocks is below +0.124 ns, so any skew that the chip
  adds between the two clock pins must stay below that.
* The 16 scan chains on ``clk`` hold 1,289 or 1,290 flops each and the
  chain on ``s_axi_aclk`` 104, so a full load takes 51.6 us at 25 MHz.
  The scan ports are unchanged. The power at the workload's activity is
  263.1 mW at the typical corner (1.2: 259.4 mW), and the static drop
  stays at 0.67% on VGND and 0.59% on VPWR.



Release 1.4
-----------

Release 1.4 holds off captures in a cycle in which a route refresh read
lands, so that clearing ``ROUTE_ENABLE`` while an input takes up its
waiting heads again no longer corrupts a queue (specification, section
Release 1.4). Its layout is made afresh by the flow's stages, which draw
1.0's frame, and the frame check finds all 116,227 frame facts equal to
1.3's. In 1.4's sign-off (record *Release 1.4: refresh against a clearing
write, AXI budgets from clk's mean, new layout*) the AXI ports are timed
from the chip's edge at the mean arrival of ``clk``, as section Port
budgets gives, at every mode and corner.

What the chip takes over:

* Nothing changes at the pins: their places, order, the outline and the
  supply pins on met5 are 1.3's. The LEF's met4 obstructions and the pins'
  antenna figures come from the new routing.
* The function at the pins is 1.3's, with the Routing section of the
  interface document, which now lets software clear ``ROUTE_ENABLE`` at
  any edge. ``PARAMS[31:24]`` reads 0x14.
* New views, built by ``make r14-handoff`` into ``build/r14/flow/handoff``
  with the names of 1.0's, and the spare list ``spares.csv`` beside them
  (534 unclocked spare flops). Every timing model, the SPEF and
  the netlist are new. The hand-off SDC is written outside sign-off, so it
  carries the flow's fixed lag of 1.2 ns in the AXI budgets, which is
  stricter than the lag that sign-off measured.
* A new clock tree. ``make r14-clock-tree`` measured, on the final
  database of ``d7ad79f``, over 20,657 sinks of ``clk`` and 104 of
  ``s_axi_aclk``, with the flow's extraction:

  .. list-table::
     :header-rows: 1
     :widths: 30 17 17 18 18

     * - Clock, corner
       - Earliest sink
       - Mean
       - Latest sink
       - Skew
     * - ``clk``, slow
       - 4.377 ns
       - 4.719 ns
       - 4.990 ns
       - 0.613 ns
     * - ``clk``, fast
       - 1.526 ns
       - 1.643 ns
       - 1.735 ns
       - 0.209 ns
     * - ``s_axi_aclk``, slow
       - 4.066 ns
       - 4.075 ns
       - 4.093 ns
       - 0.028 ns
     * - ``s_axi_aclk``, fast
       - 1.506 ns
       - 1.510 ns
       - 1.517 ns
       - 0.011 ns

  Sign-off, on its own extraction, measured the mean arrival at the
  registers (clock gates and SRAM pins left out) as 4.876 ns for ``clk``
  and 4.046 ns for ``s_axi_aclk`` at the slow corner, 1.768 and 1.505 ns
  at the fast corner, and 2.682 and 2.248 ns at the typical one. Those are
  the arrivals to which the chip balances both clock pins, and the AXI
  budgets count from ``clk``'s. The smallest hold margin in 1.4's sign-off
  is +0.045 ns at the fast corner, inside ``clk``, from a head entry's
  body count to a queue's occupancy. No path between the two clocks is
  below +0.127 ns, so any skew that the chip adds between the two clock
  pins must stay below that.
* The 16 scan chains on ``clk`` hold 1,289 or 1,290 flops each and the
  chain on ``s_axi_aclk`` 104. The scan ports are unchanged. The power at
  the workload's activity is 263.6 mW at the typical corner (1.3: 263.1 mW),
  and the static drop is 0.67% on VGND, 0.59% on VPWR.

A later fix in metal alone starts from 1.4's final database (``make
r14-route``), with 1.4's spare list and a sign-off configuration whose
``[frozen]`` start is 1.4's final DEF, and follows the steps of section A
metal-only ECO on 1.2.
