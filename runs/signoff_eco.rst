Whole sign-off after the ECO stage
==================================

The whole sign-off of the present netlist at the frozen outline, with the
route stage's SRAM edge tracks and pin buffers and the ECO stage (record
*SRAM pin access under the reserved tracks*). We ran
``make signoff NUM_CORES=8 SIGNOFF_OPTIONS="-j 10 --record"`` at commit
``47ae959`` in a clean work tree with a build folder of its own. The flow
was rebuilt from the routing stage on. The run took 49 minutes, about 10 of
them for the layout and its views. Its figures are in ``runs/signoff.csv``,
which the sign-off command wrote (``--record``).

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
  antenna violations           3 (6 after the first detailed route)
  slow  setup    0.188 ns   hold    0.396 ns
  fast  setup    2.970 ns   hold    0.081 ns

  ok   routed nets                        103570 nets have wires
  FAIL reserved met4 tracks               25 shapes on 745 tracks, clearance 0.45 um
  ok   clock trunk layers                 0 segments below met4 on 11 trunk nets, 127 pieces at pins
  ok   signal layers                      0 signal shapes above met4, 2361 clock nets (1555 clock shapes above it)
  ok   placement padding                  0 sides under one site among 35754 padded cells of 225 masters

The route gate passed with the router, antenna and rule-check rows of
``signoff/pending``.

Sign-off
--------

Its last line::

  SIGNOFF FAIL router (not signed off): 27 passed; failed: drc; open:
  routing, antenna; not applicable: frozen, rebuilt, levels, record

The items that did not pass, shortened::

  OPEN  antenna   fail nets: 3 nets break an antenna rule: clknet_0__000758_ on via4 at
                  clkbuf_leaf_1__000758_/A (ratio 6.01, at most 6.00), net22825 on met3 at
                  rebuffer22826/A (ratio 1442.31, at most 400.00), net3372 on met3 at
                  rebuffer36565/A (ratio 679.10, at most 400.00)
  OPEN  routing   fail rules/Metal_Spacing/met4: 26 ... _000036_ and obstruction: at 243.262 953.233 um,
                  _000100_ and obstruction: at 243.262 435.732 um and 23 more
  FAIL  drc       fail pending/*: nothing fails under the pending row router:drc: remove the row

DRC found no marker: the via4 spacing markers of the earlier runs went with
the met5 signal shapes at the SRAM edges. Its only failure was the pending
row that no longer covered anything, which is now removed. The 26 routing
markers are met4 spacing to the reserved-track obstructions at SRAM pins
beside the tracks, two at each of 13 nets, against 115 markers in the
record *Whole sign-off at the frozen outline*. The antenna nets are one
clock leaf net and two met3 nets into repair buffers, one of them
(``net3372``) from an SRAM pin that the ECO stage redrew.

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
wire, vias                            6.60 m, 931,902
placed cells, utilisation             103,009, 64.4%
synthesized cells (sign-off's count)  75,055
router markers, DRC markers           26, 0
lines, branches                       100%, 100%
mutants (all, control)                90%, 95%
====================================  ======================================

The testbench of this commit let three mutants survive over all modules:
a clock inverted at one clock gate and at one SRAM read port, and a
stuck-at-0 bit in a link arbiter's prefix OR. The testbench of commit
``71b0467`` catches all three, with the same draw: the mutants check gave
30 of 30 over all modules and 19 of 20 in control logic there, in a run of
``--only mutants`` and in CI. The survivor in control logic, the refill
condition of one queue control stuck at 1, only delays the next head of a
queue whose pick lost its output to another input, and the interface
document leaves that order free.

The project's own checks after the sign-off command: the four-state reset
check and the scan shift simulation of all 17 chains (15,937 scan flops,
1,246 shift cycles) passed, and the routed netlist was proved equivalent
to the RTL with ``scan_en`` held at 0.

Unchecked
---------

- Paths through the SRAMs are estimates, from its typical view scaled to
  the slow corner, and so are its power and the IR drop.
- LVS and DRC treat the SRAMs as black boxes. DRC left out the density
  rules, since the layout has no fill shapes.
- Equivalence and the RTL check compare with ``scan_en`` low only. Shift
  mode is covered by the scan shift simulation.
- The whole run has not been repeated with the DRC row removed; the
  check's items all passed in it.
