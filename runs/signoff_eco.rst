Whole sign-off after the ECO stage
==================================

The whole sign-off of the present netlist at the frozen outline, with the
route stage's SRAM edge tracks and pin buffers and the ECO stage (record
*SRAM pin access under the reserved tracks*). It ran twice with
``make signoff NUM_CORES=8 SIGNOFF_OPTIONS="-j 12 --record"`` (``-j 10``
the first time) in a clean work tree with a build folder of its own:

* at commit ``47ae959``, in 49 minutes: SIGNOFF FAIL, with routing and
  antenna open and DRC failing only on a pending row that no longer
  covered anything;
* at commit ``e6bc48b``, in 44 minutes, after the ECO stage had been given
  diodes beside the three antenna pins and the two stale rows had been
  removed: SIGNOFF OPEN, with routing alone open.

The figures below are from the second run unless a line names the first.
``runs/signoff.csv`` holds the second run's figures, which the sign-off
command wrote (``--record``).

.. image:: route_eco.png
   :width: 600

The picture is the GDS's metal, drawn by ``flow/views_picture.py``
(``make picture-route``).

Route, ECO stage and rule check
-------------------------------

::

  route stage:
  overflowed gcell edges       0 at the global route
  router violations            66
  antenna violations           1 (819 after the first detailed route)
  slow  setup    0.175 ns   hold    0.406 ns
  fast  setup    2.970 ns   hold    0.081 ns

  ECO stage:
  router violations            13
  antenna violations           0 (6 after the first detailed route)
  slow  setup    0.188 ns   hold    0.396 ns
  fast  setup    2.970 ns   hold    0.081 ns
  diodes beside pins           3

  ok   routed nets                        103570 nets have wires
  FAIL reserved met4 tracks               25 shapes on 745 tracks, clearance 0.45 um
  ok   clock trunk layers                 0 segments below met4 on 11 trunk nets, 127 pieces at pins
  ok   signal layers                      0 signal shapes above met4, 2361 clock nets (1555 clock shapes above it)
  ok   placement padding                  0 sides under one site among 35754 padded cells of 225 masters

The route gate passed with the router and rule-check rows of
``signoff/pending``. In the first run the ECO stage left 3 antenna nets,
since its repair rounds reported diodes that did not stay in the
database. The stage now puts a diode on the nearest free site beside each
pin that is still over the ratio, preferring sites between the pin's two
reserved tracks, and routes it.

Sign-off
--------

Its last line::

  SIGNOFF OPEN router (not signed off): 29 passed; open: routing; not
  applicable: frozen, rebuilt, levels, record

The open item, shortened::

  OPEN  routing   fail rules/Metal_Spacing/met4: 26 ... _000036_ and obstruction: at 243.262 953.233 um,
                  _000100_ and obstruction: at 243.262 435.732 um and 23 more

The 26 routing markers are met4 spacing to the reserved-track obstructions
at SRAM pins beside the tracks, two at each of 13 nets, against 115 markers
in the record *Whole sign-off at the frozen outline*. Antenna and DRC
passed. In the first run, antenna found three nets (one clock leaf net on
via4 at 6.01 against 6.00, and two met3 nets into repair buffers at 1,442
and 679 against 400), and DRC found no marker but failed on its stale
pending row::

  OPEN  antenna   fail nets: 3 nets break an antenna rule: clknet_0__000758_ on via4 at
                  clkbuf_leaf_1__000758_/A (ratio 6.01, at most 6.00), net22825 on met3 at
                  rebuffer22826/A (ratio 1442.31, at most 400.00), net3372 on met3 at
                  rebuffer36565/A (ratio 679.10, at most 400.00)
  FAIL  drc       fail pending/*: nothing fails under the pending row router:drc: remove the row

Every other check passed in both runs, among them LVS, equivalence of the
routed netlist, gate-level simulation, crossings, structure, timing in
both modes at all three corners, electrical rules, power, IR drop and the
three planted faults.

====================================  ======================================
figure                                value
====================================  ======================================
setup slack, func, ss_100C_1v60       +0.359 ns
setup slack, func, tt_025C_1v80       +2.683 ns
hold slack, func, ff_n40C_1v95        +0.078 ns
hold slack, func, tt_025C_1v80        +0.173 ns
setup slack, shift, ss_100C_1v60      +16.821 ns
clock latency (ss), skew, port skew   5.20 ns, 0.75 ns, 0.42 ns
clock slew                            114 ps
power, typical corner                 256.5 mW, 142.5 of it in the SRAMs
IR drop                               1.38 mV (0.08%)
wire, vias                            6.60 m, 931,910
placed cells, utilisation             103,012, 64.4%
synthesized cells (sign-off's count)  75,055
router markers, DRC markers           26, 0
antenna nets                          0
lines, branches                       100%, 100%
mutants (all, control)                100%, 95% (90%, 95% in the first run)
====================================  ======================================

The testbench of commit ``47ae959`` let three mutants survive over all
modules: a clock inverted at one clock gate and at one SRAM read port, and
a stuck-at-0 bit in a link arbiter's prefix OR. The testbench of the
second run catches all three with the same draw. The survivor in control
logic, the refill condition of one queue control stuck at 1, only delays
the next head of a queue whose pick lost its output to another input, and
the interface document leaves that order free.

The project's own checks after the sign-off command: the four-state reset
check and the scan shift simulation of all 17 chains (15,937 scan flops,
1,246 shift cycles) passed, and the routed netlist was proved equivalent
to the RTL with ``scan_en`` held at 0. ``make signoff`` exited 1 in both
runs because the project's rule check fails on the 25 shapes on reserved
tracks, as it must.

CI
--

``CI=true bash .ci/run`` on a fresh clone at commit ``6e90b55`` (the
scripts of the second run, with later records only) and a fresh build
folder passed in about 8 minutes: the sign-off command's lock, design,
bench, coverage and mutants checks, the flow through the ECO and final
stages, the early sign-off on the placed design, the floorplan and scan
target check, the route gate, the four-state reset check, the scan shift
simulation and the equivalence proof.

Unchecked
---------

- Paths through the SRAMs are estimates, from its typical view scaled to
  the slow corner, and so are its power and the IR drop.
- LVS and DRC treat the SRAMs as black boxes. DRC left out the density
  rules, since the layout has no fill shapes.
- Equivalence and the RTL check compare with ``scan_en`` low only. Shift
  mode is covered by the scan shift simulation.
