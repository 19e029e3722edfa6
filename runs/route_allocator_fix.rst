Layout after the allocator fix
==============================

The review of the allocator's departures from the plan found five faults
(rows A1 to A5 of the review table). The fix gives each link channel of a
hop class its own arbiter and a captured head its own path into the head
entries. It raised the synthesized netlist from 65,278 to 75,064 cells and
from 15,489 to 15,937 registers. We took the RTL and flow of commit
``41673eb`` through every stage with ``make FLOW_DIR=build/flow_v2
NUM_CORES=4 place final gds picture-route check-rules`` to see what the
larger netlist does to the outline, timing and routing.

.. image:: route_allocator_fix.png
   :width: 600

Results
-------

=====================================  ===================  ===================
figure                                 earlier netlist      after the fix
=====================================  ===================  ===================
synthesized cells                      65,278               75,064
cell area of the netlist               626,995 um2          700,174 um2
die                                    5.644 mm2            5.777 mm2
die size (um)                          2708.94 x 2083.52    2740.68 x 2108.00
utilization at the floorplan           57.97%               57.91%
setup, placement estimate              +1.302 ns            +1.051 ns
setup, global route estimate           +0.522 ns            +0.811 ns
setup after detailed route, slow       +0.347 ns            +0.095 ns
hold after detailed route, fast        +0.079 ns            +0.080 ns
router violations                      71                   79
antenna violations                     5                    8
=====================================  ===================  ===================

Slack is the flow's own, from its extraction with the kit   's RC rules at the
slow and fast corners. The sign-off command's timing read +0.471 ns of setup
on the earlier layout. This one has not been through it.

The outline grew by 2.4% with the cell area and stays under the
specification's cap of 7 mm2. The clock tree balanced the sixteen taps of
``clk`` to mean arrivals between 4.44 and 4.58 ns. Setup after detailed
routing is thinner than before, at +0.095 ns, and still positive at the
slow corner with the SRAM scaled by 1.93.

Router violations
-----------------

All 79 router violations lie at SRAM pins on or beside the reserved met4
tracks, as in the first routing. There are 46 shorts, 31 metal spacing
violations and 2 via4 cut spacing violations, for example::

  Metal Spacing  net net21982, inst g_port[3].u_input.u_ram.u_macro  met4 (245.95, 1571.97)
  Cut Spacing    net _000123_                                         via4 (530.51, 436.50)

The rule check gives the same picture::

  FAIL reserved met4 tracks               150 shapes on 745 tracks, clearance 0.45 um
  FAIL clock trunk layers                 2 segments below met4 on 11 trunk nets, 121 pieces at pins
  FAIL signal layers                      6 signal shapes above met4, 2361 clock nets (1554 clock shapes above it)
  ok   placement padding                  0 sides under one site among 35754 padded cells of 225 masters

Open
----

- The SRAM pins on reserved tracks (finding R10) stay open. The fix did not
  touch them.
- The antenna violations rose from 5 to 8, four of them at SRAM pins.
- The sign-off command has not run on this layout.
