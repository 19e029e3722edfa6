Integration notes
=================

Broadway-RTR is handed to the node chip as one flat hard block in sky130hd,
with its nine SRAM macros inside. It has pins on the west, east and south
edges and none on the north edge. The chip's processor-to-pad buses cross
it from north to south on reserved met4 tracks. The outline is derived in
the specification (section Floorplan) and was fixed at RTL freeze:
2740.68 x 2108.00 um, 5.777 mm2.

What has been signed off, and what has not, is kept in the README. These
notes describe the block as designed.


Pins and edges
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Ports, from the south or west end
     - Layer
   * - west
     - links 0 to 3, each beside its own SRAM, receive side south of
       transmit side
     - met3
   * - east
     - links 4 to 7 in the same way
     - met3
   * - south
     - ``scan_in``, ``scan_en``, ``rst_n`` and ``clk`` to the west, the
       local port under the local SRAM, then ``s_axi_aclk``, the
       AXI4-Lite slave and ``scan_out`` to the east
     - met2, with ``clk`` and ``s_axi_aclk`` on met4
   * - north
     - none
     -

The exact order is the pin order file ``flow/pin_order.tcl``. Link D
connects to the neighbour across dimension D through the link pads at the
die edge. Our ``linkD_tx_*`` drives the neighbour's receive side, and the
neighbour's ``rx_credit`` comes back on our ``linkD_tx_credit``. The local
port connects to the node's own logic in the same way. Every port, its
width and its behaviour are in the interface document.

The block is timed with the input and output delays of the specification
(section Timing budgets), with a ``sky130_fd_sc_hd__buf_4`` driving every
input and a load of 20 fF on every link output and 10 fF on every other
output. The minimum input and output delay is 0. The chip must keep its
side of each port within these figures.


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

The clock trunks inside the block run on met4 and met5 only, from the clock
pins through the trunk buffers.


Resets
------

* ``rst_n`` is the machine reset. It must reach every router and every
  local interface in the same ``clk`` cycle, because the links carry no
  reset handshake. A router reset alone would corrupt its neighbours'
  credit counts.
* The router delays ``rst_n`` by ``RESET_DELAY`` cycles before its core
  is reset. Every neighbour and the local interface must apply the same
  delay to their own credit counters and send nothing before the core
  leaves reset. A mismatch of one stage loses framing or overflows a
  credit counter. The cycle-exact rule is in the interface document
  (section Resets).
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
  routed.


Power
-----

The supply nets are ``VPWR`` and ``VGND``. The block's grid has met1 rails,
met4 straps between the reserved tracks and met5 straps across the whole
block, the SRAMs included. The chip connects to the met5 straps.

Each SRAM is taken at 10 mW, 90 mW for the nine. The static IR drop inside
the block, from its met5 straps to the cells and macros, is designed to
stay within 3% per rail. The chip's own grid drop to the block adds to
this, so the chip's budget must leave room for it.


Reserved met4 tracks
--------------------

Every fourth met4 track is reserved for the chip's buses, at x = 0.46 +
3.68 k um from the block's origin. The block is laid out to put no signal
wire, pin or power strap on them, with the exceptions at SRAM edges given
below. The chip must place the block with its origin on a
multiple of 3.68 um in its own met4 track grid, so that the tracks line up.

The SRAMs block met4 over almost their full width, so the reserved tracks
are cut at the SRAM footprints. At the outline of the first placement,
179 of the 737 tracks ran across the full height of the block, in the two edge strips
and in the center beside the local SRAM. Another 186 ran from the north
edge down to the local SRAM. The rest end at the SRAM columns. Some met4
pins of each SRAM lie within 0.26 um of a reserved track. Most are reached
by a jog inside the SRAM footprint, but a few have no legal way in, and
the routed block still has wire on reserved tracks right at those SRAM
edges. A bus on such a track must stop short of the SRAM in any case,
and must leave its track there to pass it (specification, section
Reserved tracks and macro offsets; the README lists the count).


Scan
----

``scan_en`` selects shift mode. ``scan_in[SCAN_CHAINS-1:0]`` and
``scan_out[SCAN_CHAINS-1:0]`` are one pair per chain. Each chain holds the
flops of one clock only. Sixteen chains on ``clk`` hold about 1,000 flops
each and one chain holds the flops on ``s_axi_aclk``. The specification
(section Scan) derives the lengths from the synthesized flop count, and
the flow's stitching report lists every chain with its clock and length.
In functional mode ``scan_en`` must be held at 0.


Hand-off views
--------------

The Makefile builds the hand-off views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - the full layout, the SRAMs and cells merged in
   * - LEF
     - the abstract with pins, obstructions and the reserved tracks kept
       free
   * - Liberty
     - the block's timing at the slow and fast corners
   * - netlist
     - the scan-inserted, routed netlist
   * - SPEF
     - the extracted parasitics of the routed block
   * - SDC
     - the constraints of the functional and shift modes

The constraints are in ``constraints/``, one file per clock and interface.
The rule script that applies the three technology rules to the installed
kit is ``flow/rules.tcl``. Timing through the SRAMs rests on the macro's
typical view, scaled to the slow corner as the specification describes, so
those figures are estimates.
