Whole sign-off on the turned floorplan
======================================

The whole sign-off of the present netlist at the frozen outline, with the
SRAMs turned by 90 degrees (record *Turned SRAMs: floorplan trials*), the
clock trunk on one line across the band (record *Clock tree: insertion
delay and skew*) and the ECO stage's timing repair. It ran with
``make signoff NUM_CORES=8 SIGNOFF_OPTIONS="-j 12 --record"`` at commit
``1d3530a``, in a clean work tree with a build folder of its own, in 40
minutes (the sign-off command alone 31 minutes, DRC being the last). Every
step passed and the target exited 0.

::

    SIGNOFF PASS router: 30 passed; not applicable: frozen, rebuilt, levels, record

``runs/signoff.csv`` holds this run's figures, which the sign-off command
wrote (``--record``; the record check is therefore not applicable in this
run).

.. image:: route_turned.png
   :width: 600

The picture is the GDS's metal, drawn by ``flow/views_picture.py``
(``make picture-route``) from the same layout, rebuilt in the main work
tree from the same inputs, whose route and ECO reports matched the
sign-off build to the last digit.

Layout and project checks
-------------------------

::

    route: 0 router violations, 0 antenna violations, slow setup 0.170 ns, fast hold 0.124 ns
    ok   reserved met4 tracks               0 shapes on 745 tracks, clearance 0.45 um
    ok   clock trunk layers                 0 segments below met4 on 7 trunk nets, 45 pieces at pins
    ok   signal layers                      0 signal shapes above met4, 2876 clock nets (3179 clock shapes above it)
    ok   placement padding                  0 sides under one site among 35685 padded cells of 225 masters
    SCAN-SHIFT PASS: 17 chains, 15937 scan flops, 1246 shift cycles

The four-state reset check passed, and the equivalence proof of the routed
netlist against the RTL ended with the verdict equivalent and exit status
0 (the tools' notes keep its log line). The floorplan and scan target
check passed on the placement of the same flow.

Sign-off figures
----------------

=================================================  =====================
Figure                                             Value
=================================================  =====================
setup slack, func, ss_100C_1v60                    +0.314 ns
setup slack, func, tt / ff                         +2.704 / +3.299 ns
hold slack, func, ff_n40C_1v95                     +0.109 ns
hold slack, func, tt / ss                          +0.226 / +0.489 ns
setup slack, shift, ss                             +16.673 ns
output setup, func, ss                             +1.270 ns
clock skew / port skew (sign-off's own)            0.518 / 0.218 ns
power (workload activity)                          254.7 mW
static IR drop, VGND / VPWR                        0.67% (12.1 mV) / 0.59%
router violations, DRC, antenna                    0, 0, 0
LVS                                                pass (10 of 10)
mutants, all / control                             30 of 30 / 20 of 20
coverage, lines / branches                         100% / 100%
synthesized cells                                  75,055
cell area, core, die                               1.010 / 5.631 / 5.777 mm2
=================================================  =====================

The worst setup path runs from ``g_port[0].u_queue_control.g_queue[1].
eligible_q`` to a credit counter of port 4, across the die. The worst
hold is on the AXI write data into the register file at the fast corner.
Paths through the SRAMs rest on the macro's typical view, scaled as the
specification says, so they are estimates. The IR drop is with ideal
supplies on the block's met5 pins, as the sign-off command feeds a block.

What was not checked
--------------------

* DRC does not look inside the SRAM macros, which the kit supplies, and
  did not check density (the command's notes).
* The clock skew over every register and SRAM pin, by the project's own
  script, is 0.524 ns at the slow corner against the plan's budget of
  0.50 ns, and ``s_axi_aclk`` lands 0.674 ns before ``clk`` there; both
  are inside the timing that sign-off passes, and both are listed as
  misses of the plan's own budgets.
* Short packets (review case C1) stay below full rate: 0.348 flits per
  cycle for one-flit packets and 0.681 for two-flit packets from a
  backlog, against the interface document's minimums, which they meet.
