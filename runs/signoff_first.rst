First whole sign-off on the routed layout
=========================================

The route stage now writes its database, DEF and reports whatever the
router leaves, so the final stage, the GDS, the views and the whole sign-off
run on the routed layout. We ran ``make signoff`` once from a clean clone at
commit 5f379e2, with a build folder of its own and 8 threads. The flow was
rebuilt from synthesis (65,589 cells, 15,489 registers) on a die of
2712.16 x 2086.24 um. The RTL of later commits (up to 75,064 cells) has not
been through it.

Route
-----

The route stage ended with timing met at both corners and the same kind of
violations as the first routing run, at the SRAM pins on reserved met4
tracks (finding R10 of the design review)::

  overflowed gcell edges       0 at the global route
  router violations            80
  antenna violations           10 (837 after the first detailed route)
  detailed route, extracted:
  slow  setup    0.529 ns, total      0.00 ns   hold    0.375 ns, total     0.00 ns
  fast  setup    2.833 ns, total      0.00 ns   hold    0.074 ns, total     0.00 ns

The rule check failed three of its five checks::

  ok   routed nets                        87890 nets have wires
  FAIL reserved met4 tracks               103 shapes on 737 tracks, clearance 0.45 um
  FAIL clock trunk layers                 4 segments below met4 on 11 trunk nets, 112 pieces at pins
  FAIL signal layers                      3 signal shapes above met4, 1670 clock nets (1529 clock shapes above it)
  ok   placement padding                  0 sides under one site among 32102 padded cells of 225 masters

Route gate
----------

``make check-route`` (``scripts/check_route.tcl``) reads the route report
and the rule check's log. Router violations, antenna violations, negative
slack and a failed rule check pass only while ``signoff/pending`` lists
them under ``router:routing``, ``router:antenna``, ``router:slack`` and
``router_rules``. CI and ``make signoff`` run it. It came in after the
commit of this run, so it was run on the run's reports afterwards, with the
pending list below::

  pending router:routing  80 router violations
  pending router:antenna  10 antenna violations
  pending router_rules    rule check failed: reserved met4 tracks 103 shapes on 737 tracks, ...
  route: 80 router violations, 10 antenna violations, slow setup 0.529 ns, fast hold 0.074 ns
  route gate passed

It failed, as it must, on copies of the reports of the first routing run:
with the ``router:routing`` or the ``router_rules`` row taken out of the
pending list, with the slow setup slack set to -0.047 ns and no
``router:slack`` row, with the fast corner's line removed, with a count
spelt out in words, with a rule check log that has no verdict line, with a
missing report, and with a report older than the routed database::

  FAIL    router:routing  71 router violations, not in pending_no_routing
  route gate FAILED: 1 items not pending
  FAIL    router:slack    negative slack: slow setup -0.047 ns, not in pending_no_slack
  Error: check_route.tcl, 53 route_short.rpt has no extracted slack at the fast corner
  Error: check_route.tcl, 43 unparsed line in route_bad.rpt: router violations            seventy-one
  Error: check_route.tcl, 68 rules_noverdict.log has no verdict of the rule check that agrees with its lines
  Error: check_route.tcl, 43 route.rpt is older than db_new.odb

Sign-off
--------

The run took 57 minutes: 13 for the layout and its views, 42 for sign-off
(DRC ended 2,500 s into it) and 2 for the project's own checks. Its last line::

  SIGNOFF FAIL router (not signed off): 5 passed; failed: mutants, gatesim,
  equiv, rtl, crossings, placement, macros, grid, power, ir, lvs, corners,
  parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
  faults, record; open: structure, routing, antenna, drc; not applicable:
  lock, frozen, rebuilt, levels

The failing items, shortened::

  OPEN  structure    fail unread_input: 72 unread inputs not listed under [[allow]] what = "unread_input":
                     link0_tx_credit[11], link0_tx_credit[13], link0_tx_credit[15], ... and 67 more
  OPEN  routing      fail rules/Cut_Spacing/via4: 1 ... _000123_ at 530.702 436.900 um
                     fail rules/Metal_Spacing/met3: 20 ... inst:g_port[0].u_input.u_ram.u_macro and net794 at 247.020 19.600 um ...
                     fail rules/Short/met3: 59 ... _000034_ and inst:g_port[1].u_input.u_ram.u_macro at 217.120 945.490 um ...
                     fail rules/Short/met4: 26 ... _000059_ and obstruction: at 530.263 947.105 um ...
  OPEN  antenna      fail nets: 11 nets break an antenna rule: _031230_ on met3 at g_port[3].u_input.u_ram.u_macro/addr1[5]
                     (ratio 1305.33, at most 400.00), ... clock_tap_clk_23_out on met3 (ratio 447.61) and 8 more
  OPEN  drc          fail rule/via4.2: 1 of 'via4.2 : min. via4 spacing : 0.8um' at (530.70, 436.90) in router
  ERROR faults       error scan_chain_short_by_one: the command fails without the fault:
                     make[1]: *** [Makefile:76: scan-shift] Error 1
  FAIL  record       fail pending/*: nothing fails under the pending row router:record: remove the row
                     note: 19 figures were written to runs/signoff.csv, not compared

Each of the other failed checks printed only
``fail pending/*: nothing fails under the pending row router:CHECK: remove the row``.

==============  ======================================================
check           result
==============  ======================================================
structure       open: 72 unread inputs
routing         open: 106 markers (80 by the router's count)
antenna         open: 11 nets
drc             open: 1 marker, via4.2
faults          error: the clean copy of the scan chain fault has no
                placed netlist
record          19 figures written to ``runs/signoff.csv``; failed only
                on its old pending row
19 others       failed only on their old pending rows (gatesim, equiv,
                rtl, crossings, placement, macros, grid, power, ir, lvs,
                corners, parasitics, slack, clocks, electrical, sdc,
                constrained, exceptions, mutants)
five others     pass (design, size, bench, coverage, goals)
==============  ======================================================

Sign-off's main figures (timing on its own extraction, SRAM paths and
power are estimates):

====================================  ======================================
figure                                value
====================================  ======================================
setup slack, func, ss_100C_1v60       +0.673 ns
hold slack, func, ff_n40C_1v95        +0.091 ns
clock latency (ss), skew, port skew   4.87 ns, 0.46 ns, 0.26 ns
clock slew                            125 ps
power, typical corner                 245.7 mW, 142.6 of it in the SRAMs
IR drop                               1.42 mV (0.08%)
wire, vias                            5.88 m, 796,370
utilisation                           63.8%
====================================  ======================================

Most of the checks that had waited for a routed layout passed at once:
placement, macros, grid, gate-level simulation, the netlist's equivalence
to the RTL, crossings, every timing check, power, IR drop and LVS. Each of
them failed only because its old pending row covered nothing, and those
rows are gone. The scan shift, four-state and equivalence checks of the
project passed on the routed netlist.

What still fails is the layout around the SRAM pins. Every one of the 106
markers of sign-off's router check lies within about 1 um of the top or
bottom edge of an SRAM: 59 met3 shorts and 20 met3 spacing markers against
the SRAM itself, 26 met4 shorts against the obstructions of the reserved
tracks and one via4 cut spacing marker. The router counts 80 of
them. Four of the 11 antenna nets end at SRAM address and data pins that
only a path past the reserved tracks reaches. The other seven are one clock
tap net on met3 (ratio 447.6 against 400) and six long signal nets into
cell inputs, which the three rounds of repair on the detailed routes did
not reach. The rule check's shapes on reserved tracks and met5 are at the
same pins. Its four met3 segments on the clock trunk (root, centre and two
quadrant nets) are the router's, despite the nets' layer range.

The scan chain fault could not be judged. Sign-off plants each fault in a
copy of the project, and past 3 GB of build it copies only the built files
of over 1 MB that it reads itself or that a fault names among its needs.
The fault's clean run, ``make scan-shift`` on the placed netlist, then found
no netlist. In a scratch copy of the configuration with
``needs = ["build/flow/6_place.v"]`` on that fault, ``--only faults`` passed
all three faults on the same build (237 s). The configuration has since
been given that entry.

Structure fails on 72 unread inputs, the odd bits of the nine
``*_tx_credit`` ports. With one virtual channel per class only the even
tags carry credits. This came to light only now, since structure had never
run on a netlist of the layout. The configuration has since been given an
allowance for these inputs, with that reason, and neither row is left in
the pending list. The whole sign-off has not run again since.

Unchecked
---------

- Paths through the SRAMs are estimates, from its typical view scaled to
  the slow corner, and so are its power and the IR drop.
- Power leaves out glitches, since the activity comes from a simulation
  without delays.
- Equivalence and the RTL check compare with ``scan_en`` low only. Shift
  mode is covered by the scan shift simulation.
- LVS and DRC treat the SRAMs as black boxes, the kit's. DRC left out the
  density rules, since the layout has no fill shapes.
- The reserved-track rule is the customer's and stays as it is. The
  violations at the SRAM pins stay open until a way into those pins is
  found within it.

CI
--

``CI=true bash .ci/run`` on a fresh clone (commit 0cbde9d) and a fresh build
folder passed in 1,029 s (17 minutes), beside this sign-off run on the same
machine. The route stage took about 8 minutes of it. The route gate passed
on the same figures as above (80 router and 10 antenna violations, the
same rule check), since the flow repeats itself on the same netlist.

CI passed again at commit 4e51e86, on the larger RTL (75,064 cells), in
578 s on a quieter machine. Its route left 79 router and 8 antenna
violations with +0.095 ns of slow setup and +0.080 ns of fast hold, and
the rule check found 150 shapes on reserved tracks, 2 trunk segments on
met3 and 6 signal shapes on met5. The whole sign-off has not run on that
netlist.
