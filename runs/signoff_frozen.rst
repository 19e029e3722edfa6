Whole sign-off at the frozen outline
====================================

The first whole sign-off of the present netlist (75,064 cells after the fix
of review rows A1 to A5) on the outline fixed at RTL freeze. We ran
``make signoff NUM_CORES=3 SIGNOFF_OPTIONS="-j 3"`` at commit ``29fb9dc``
in a clean work tree with a build folder of its own, beside other layout
runs. The flow was rebuilt from synthesis. The run took 100 minutes: about
10 for the layout, 80 for the sign-off command and 2 for the project's own
checks. The route stage of this commit has neither the SRAM edge tracks,
the SRAM pin buffers nor the ECO stage, which came later (record *SRAM pin
access under the reserved tracks*).

Route and rule check
--------------------

The route is the same as in the record *Layout after the allocator fix*,
since the flow repeats itself on the same netlist and outline::

  overflowed gcell edges       0 at the global route
  router violations            79
  antenna violations           8 (881 after the first detailed route)
  detailed route, extracted:
  slow  setup    0.095 ns, total      0.00 ns   hold    0.408 ns, total     0.00 ns
  fast  setup    2.946 ns, total      0.00 ns   hold    0.080 ns, total     0.00 ns

  ok   routed nets                        102233 nets have wires
  FAIL reserved met4 tracks               150 shapes on 745 tracks, clearance 0.45 um
  FAIL clock trunk layers                 2 segments below met4 on 11 trunk nets, 121 pieces at pins
  FAIL signal layers                      6 signal shapes above met4, 2361 clock nets (1554 clock shapes above it)
  ok   placement padding                  0 sides under one site among 35754 padded cells of 225 masters

Sign-off
--------

Its last line::

  SIGNOFF FAIL router (not signed off): 27 passed; failed: record; open:
  routing, antenna, drc; not applicable: frozen, rebuilt, levels

The failing and open items, shortened::

  OPEN  antenna   fail nets: 8 nets break an antenna rule: _034971_ on met3 at
                  g_port[1].u_input.u_ram.u_macro/csb1 (ratio 2096.80, at most 400.00),
                  _035091_ on met3 at g_port[1].u_input.u_ram.u_macro/addr1[3] (ratio 3040.80),
                  _043803_ on met3 at ...u_gate.gate_cell/GATE (ratio 648.00) and 5 more
  OPEN  drc       fail rule/via4.2: 2 of 'via4.2 : min. via4 spacing : 0.8um'
                  at (530.70, 953.70) in router, (530.70, 436.90) in router
  OPEN  routing   fail rules/Cut_Spacing/via4: 2
                  fail rules/Metal_Spacing/met4: 49 ... _000164_ and obstruction: at 243.262 1470.773 um
                  fail rules/Short/met3: 22 ... _000034_ and inst:g_port[1].u_input.u_ram.u_macro
                  fail rules/Short/met4: 42 ... _000059_ and obstruction: at 530.263 953.835 um
  FAIL  record    fail listed: 3 figures are not in runs/signoff.csv (--record writes them)
                  fail setup_slack_ns: 0.37507, recorded as 0.67319 (within 0.19)
                  fail synth_cells: 75055, recorded as 65580 (within 1.31e+03)
                  ... and 7 more figures of the earlier netlist

Every routing and DRC marker lies at an SRAM edge, at pins on or beside a
reserved met4 track (review finding R10). The antenna nets are five SRAM
side pins of port 1 on met3, one clock gate input and two long signal
nets. The record check failed because ``runs/signoff.csv`` still held the
figures of the first whole sign-off on the earlier netlist, and this run
was not given ``--record``. Every other check passed, among them LVS,
equivalence of the routed netlist, gate-level simulation, crossings,
structure (with the unread credit bits allowed), timing in both modes at
all three corners, electrical rules, power, IR drop and the three planted
faults.

====================================  ======================================
figure                                value
====================================  ======================================
setup slack, func, ss_100C_1v60       +0.375 ns
setup slack, func, tt_025C_1v80       +2.621 ns
hold slack, func, ff_n40C_1v95        +0.076 ns
hold slack, func, tt_025C_1v80        +0.167 ns
setup slack, shift, ss_100C_1v60      +16.808 ns
clock latency (ss), skew, port skew   5.21 ns, 0.68 ns, 0.38 ns
clock slew                            114 ps
power, typical corner                 256.5 mW, 142.5 of it in the SRAMs
IR drop                               1.38 mV (0.08%)
wire, vias                            6.61 m, 927,237
placed cells, utilisation             101,670, 64.4%
synthesized cells (sign-off's count)  75,055
router markers, DRC markers           115, 2
====================================  ======================================

Mutant survivors named by the mutants check: a clock inverted at one clock
gate and at one SRAM read port, a stuck-at-0 bit in a link arbiter's
prefix OR, and the refill condition of one queue control stuck at 1 in
control logic.

The project's own checks after the sign-off command: the four-state reset
check and the scan shift simulation of all 17 chains (15,937 scan flops,
1,246 shift cycles) passed, and the routed netlist was proved equivalent
to the RTL with ``scan_en`` held at 0 (22 s). ``make signoff`` exited 1, as
it must after a SIGNOFF FAIL.

Unchecked
---------

- Paths through the SRAMs are estimates, from its typical view scaled to
  the slow corner, and so are its power and the IR drop.
- LVS and DRC treat the SRAMs as black boxes. DRC left out the density
  rules, since the layout has no fill shapes.
- Equivalence and the RTL check compare with ``scan_en`` low only. Shift
  mode is covered by the scan shift simulation.
