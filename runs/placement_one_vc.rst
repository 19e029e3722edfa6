Placement with one virtual channel per class
============================================

With ``VCS_PER_CLASS`` set to 1 in the package, synthesis gives 65,278 cells,
15,489 registers and 626,995 um2 of cells besides the nine SRAMs. We placed
that netlist with ``make place picture check-floorplan`` and the settings
that the first placement record derives. The whole flow ran on 8 threads in
31 s, of which global placement took 10 s, timing repair 7 s and the two
global routes 4 s.

Floorplan
---------

====================================  ==========================================
die                                   2708.94 x 2083.52 um, 5.644 mm2, aspect 1.3002
core                                  2688.70 x 2045.44 um
utilization of the sized core         57.97%
SRAM columns                          x 62.075 (west, R0) and 1964.230 (east, MY)
SRAM rows                             y 19.04, 529.64, 1040.24, 1550.84, channels 94.06 um
local SRAM                            x 1015.190, y 101.840, R0
x modulo 3.68 um                      west 3.195, east 2.790, local 3.190
met4 pins on reserved tracks          17 of 75 wired pins on each SRAM
gaps of one column                    379.28 um, 557 met3 and 836 met1 tracks
pins                                  424 west, 424 east, 251 south, none north
clock ports on met4                   clk at x 1003.26, s_axi_aclk at 1709.82
taps                                  35,993 in 2,206 rows, none under 14 um
met4 straps                           174 pieces, 88.32 um apart
====================================  ==========================================

Placement
---------

Slack is at the slow corner with the 5% derate and the specification's
uncertainty, on placement estimates after repair (placed) and on the
parasitics of the global route estimate (routes).

====================================  ==========================================
cells placed, taps included           119,568
utilization, padding not counted      62.89%
worst setup slack, placed             +1.302 ns, no failing endpoint
worst setup slack, routes             +0.522 ns, no failing endpoint
switch allocator loop, placed/routes  +1.377 / +0.860 ns
global route usage                    43.0%, 3,720 tracks of overflow
die above the router's capacity       0.3%, at most 106%
strip-to-centre crossings             207 west, 234 east, of 1393 tracks (15%, 17%)
scan chains                           16 on clk of 961 or 962 flops, 1 on s_axi_aclk of 104
IR drop estimate                      0.32% on each rail
====================================  ==========================================

On placement estimates the worst paths end in queue control (the refill of
a head from the SRAM, 1.302 ns) and at the SRAM's half-cycle read into the
read register (1.311 ns). On the global routes the credit path comes first,
from an output unit's credit register through VC allocation to the queue
control of another port::

  +0.522 g_port[5].u_output.credit_return[2] -> g_port[5].u_queue_control.g_queue[0].owned_port[5]
  +0.860 u_switch_allocator.g_input[0].u_queue_arbiter.above_last[7] -> u_credit_matrix.g_port[6].g_channel[5].count[6]

The only crowded area lies among the allocators in the middle of the centre,
about 600 um across, where 0.3% of the die asks for up to 6% more than
detailed routing can fill.
Strips, channels and SRAM edges are clear, and no signal uses met5. The
input units sit on the centre side of their columns and above the top SRAMs,
and the strips are nearly empty. The floorplan check
passes, and the early sign-off run on the placed DEF passes its tap,
constraint and exception checks. ``make picture`` draws the placement, the
units' registers and the congested gcells of the estimate into
``6_place.png``, ``6_place_units.png`` and ``6_place_congestion.png`` in the
flow's build folder.

Open
----

- No clock tree, detailed route or hold repair has run. Hold, the clock
  trunk's layers and the access to the 17 blocked met4 pins of each SRAM are
  unchecked.
- The IR estimate takes a uniform activity of 0.2, not the workload's.
