Release 1.2: sign-off, release run and hand-off views
=====================================================

Release 1.2 is the ECO of the release field and the spare cells on 1.1's
final database (record *Release 1.2 ECO: netlist change, spare trial and
layout*). Its first sign-off, at ``e57ff71``, failed the electrical check
on the field's read gates (record *Release 1.2: sign-off attempt at
e57ff71*); the stage script now builds the field's capture gate as an
``and4_4`` and its address decode as ``nor4_2`` (``4ac1f3c``).

The runs below come from one clean checkout of ``258f0dd`` with an empty
build folder, on one machine of 15 cores and 47 GB: ``make signoff
NUM_CORES=8 SIGNOFF_OPTIONS="--record"``, from 19:25 to 23:58 (4 h 33
min), which rebuilt the layouts of 1.0, 1.1 and 1.2 one after the other
(19:25 to 19:50) and then ran the three sign-offs and the project's
checks two side by side at ``-j 3`` (``SIGNOFF_JOBS`` 2,
``SIGNOFF_CORES`` 3). CI ran beside the sign-offs from 21:46 to 22:38.
``c63d3e1`` adds the rows of ``router_1_2`` that ``--record`` wrote to
``runs/signoff.csv``, and is release 1.2's commit: its inputs equal
``258f0dd``'s but for those rows.

Layout
------

The stage script ``flow/release_1_2.tcl`` on 1.1's final database
printed (``build/r12/flow/reports/release_1_2.rpt``)::

    router violations            0
    antenna violations           0
    release 1.1, extracted:
    slow  setup    0.056 ns, total      0.00 ns   hold    0.509 ns, total     0.00 ns
    fast  setup    2.792 ns, total      0.00 ns   hold    0.139 ns, total     0.00 ns
    release 1.2, extracted:
    slow  setup    0.056 ns, total      0.00 ns   hold    0.510 ns, total     0.00 ns
    fast  setup    2.791 ns, total      0.00 ns   hold    0.141 ns, total     0.00 ns
    release field cells          20
    spare groups                 254
    cells added                  3322, 0 of them by the router
    fill cells taken out         4909
    fill cells added             5714
    release 1.1 instances        433910 in place, 0 moved
    nets routed again            549

Against the layout of ``e57ff71`` the stage adds one cell fewer, since the
router needed no antenna diode, and takes out two more fill cells, since
the ``and4_4`` and ``nor4_2`` are wider than the ``and4_1`` and
``nor4_1``. The fill cells are instances of 1.1, so 1.1's instances in
place fall by those two, to 433,910: 433,910 in place and 4,909 fill
cells taken out make the 438,819 instances of 1.1's final database, which
is the count that sign-off's frozen check read from it. The two fill
cells are in ``build/r12/flow/reports/fill_removed.txt`` with the rest;
sign-off's placement comparison leaves fill cells out, so they need no
entry in the configuration's except list. The spare report is that of
the record *Release 1.2 ECO: netlist change, spare trial and layout*,
unchanged.

Whole sign-off
--------------

The three sign-offs ended in::

    SIGNOFF PASS router: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS router_eco: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS router_1_2: 31 passed; not applicable: rebuilt, levels, record

1.0's at 21:32, 1.1's at 21:45 and 1.2's at 23:56. ``--record`` rewrote the rows of ``router`` and ``router_eco`` in
``runs/signoff.csv`` byte for byte as committed, so 1.0's and 1.1's
figures hold at this commit, and wrote the rows of ``router_1_2``. 1.2's
run printed, among its checks::

    PASS  frozen       8 of 8 items passed, 1467 s
            note: clock_tree: frozen.except allows 508 changes
            note: layer/met5: frozen.except allows 1 changes
            note: layer/via4: frozen.except allows 1 changes
    PASS  electrical   19 of 19 items passed
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 730 s

The frozen check found 0 changes in the placement of 1.1's cells, the
clock tree, the pins, their order and the outline. The 508 clock tree
changes it allowed are the unclocked spare flops, and the one change on
met5 and via4 is the clock net ``clknet_4_2__f_clock_tap_clk_01_out``
(its 12 wire lines on met5 and via4 differ between the two DEF files
that the check compared, by a comparison of those lines run for this
record); both fall under the
configuration's exceptions and their reason. The electrical check's
worst slew is now an SRAM address pin at 0.522 ns (at most 0.75 ns); the
field's read gates no longer appear. The mutants check left one survivor
in control logic, the same as in 1.1 (``at_front[2]`` stuck at 1 in the
queue control of the local port, record *Release 1.1 ECO: netlist
change, frame and first layouts*).

Sign-off figures
----------------

=================================================  ==============  ==============
Figure                                             1.1             1.2
=================================================  ==============  ==============
setup slack, func, ss_100C_1v60                    +0.118 ns       +0.116 ns
hold slack, func, ff_n40C_1v95                     +0.079 ns       +0.078 ns
setup slack, shift, ss_100C_1v60                   +16.28 ns       +16.28 ns
worst setup path                                   front pointer   front pointer
                                                   to VC busy      to VC busy
worst hold path                                    AXI slave to    AXI slave to
                                                   register file   register file
static drop VGND, VPWR                             0.67%, 0.59%    0.67%, 0.59%
power, workload, tt_025C_1v80                      259.4 mW        259.4 mW
cells by sign-off's count                          92,712          93,106
cell area                                          1.254 mm2       1.284 mm2
timed endpoints                                    86,130          86,130
wire length                                        7.68 m          7.71 m
router violations, DRC, antenna, LVS               0, 0, 0, pass   0, 0, 0, pass
=================================================  ==============  ==============

Setup slack moved by 0.001 ns and hold by 0.0003 ns, within the 0.02 ns
that the ECO's plan allows: the worst setup path is 1.1's, from
``g_port[3].u_queue_control.g_queue[2].front[1]`` to
``u_vc_allocator.busy[0]``, and the worst hold path 1.1's, from
``u_axi_slave.wr_data[13]`` to a counter of the register file. The
spare flops add no timed endpoint, since their clock pins are tied. The
short-packet goals are met at 1.000 flits per cycle and the one-flit
workload at 30.24 Gb/s. Slack on paths through the SRAMs rests on the
macro's typical view and is an estimate; DRC does not look inside the
SRAM macros, and the density deck bounds each metal only from above over
the whole die.

Project checks
--------------

The project's checks of 1.2 ran after its sign-off and all passed: the
rule check and route gate, the frame check (every kind of fact equal to
1.0's, among them 73,586 lines of the power grid), the floorplan and scan
targets (sized utilization 61.63% of the frozen core, placed 69.09%
without padding; 20,590 scan flops in 17 chains, longest 1,281, and
``508 flops and 2540 gates on 254 tie cells, 0 faults`` among the
spares), the spare check (every spare ``dont_touch``, tied and open, and
0 of 122,282 function cells farther than 140 um from a spare of some
kind), the release field check on the synthesized and the routed netlist
(``RELEASE FIELD PASS: 0x12 from 8 tie cells``), four-state, scan shift
through all 17 chains (1,537 shift cycles), the equivalence proof of the
routed netlist against 1.2's patched RTL (verdict equivalent, exit status
0), and the clock tree measurement, with its planted floating spare clock
seen to stop it:

============  ======  =================================  =================================
clock         sinks   slow: min, mean, max, skew (ns)    fast: min, mean, max, skew (ns)
============  ======  =================================  =================================
clk           20,504  4.376, 4.606, 4.896, 0.520         1.532, 1.605, 1.685, 0.154
s_axi_aclk    104     3.947, 3.954, 3.964, 0.017         1.461, 1.464, 1.468, 0.007
============  ======  =================================  =================================

These are 1.1's within 0.003 ns. For 1.0 and 1.1 the same run's project
checks passed as before: the route gate, four-state, scan shift (17
chains of 15,937 and of 20,590 flops) and equivalence (verdict
equivalent), and for 1.1 also the frame, floorplan and scan targets and
the clock tree measurement.

Memory
------

Used memory reached 40.7 GB while 1.0's and 1.1's sign-offs ran side by
side with CI, and each sign-off process held about 15 GB of its own
besides its tools. A release run of 1.2 started beside 1.2's sign-off at
23:07, at ``-j 8`` and with the kernel's out-of-memory score set to make
it the first to go, was killed at 23:38 when used memory reached 47.3 GB;
1.2's sign-off ran on and passed. The release run was then run again
alone (below). Two sign-offs side by side at ``-j 3``, with nothing else
beside them, is what ``make signoff`` runs.

Hand-off views
--------------

``make r12-handoff NUM_CORES=4`` (21:46 to 21:57 at ``258f0dd``) wrote
the spare list (``3302 spare and tie cells written to
build/r12/flow/handoff/spares.csv``: name, cell, place and orientation)
and built every view of 1.2's final database into
``build/r12/flow/handoff``, reading each back::

    abstract and GDS read back
    netlist with supplies read back
    pin list read back
    timing model slow read back
    timing model typical read back
    timing model fast read back
    netlist, SPEF and SDC at slow in func read back
    netlist, SPEF and SDC at typical in func read back
    netlist, SPEF and SDC at fast in func read back
    ok   abstract outline                   0 differences, SIZE 2740.680 x 2108.000 um against the die's 2740.680 x 2108.000 um
    ok   abstract pins                      0 faults among 1101 ports, 1174 pin shapes
    ok   reserved tracks in abstract        0 obstructed spans on 0 of 745 tracks (1762 open spans), clearance 0.45 um
    abstract check passed

Each timing model is written by a run of its own corner. Their
clock-to-output times order as the corners do (fast 3.94 ns, typical
5.59 ns, slow 12.06 ns). The timing read-back of the netlist, SPEF and
SDC in functional mode gives +0.052 ns of setup slack at the slow corner
and +0.142 ns of hold slack at the fast corner, on the flow's
extraction, and leaves out, and counts, the 508 spare flops' clock
pins (``508 spare flop clock pins left out``) and the 3,302 spare
outputs that drive no load.

Release run
-----------

``signoff run signoff/router_1_2.toml --release --out
build/r12/signoff_release -j 10`` at ``c63d3e1`` ran from 23:56 to 01:33
(97 minutes), alone but for the last of 1.2's project checks in its
first minutes; used memory reached 40.4 GB. It ran every check of the
whole sign-off and the release bars, and ended in::

    PASS  frozen       8 of 8 items passed, 1186 s
    PASS  coverage     3 of 3 items passed, 1210 s
    PASS  mutants      2 of 2 items passed, 1269 s
    PASS  lvs          10 of 10 items passed, 2926 s
    PASS  drc          3 of 3 items passed, 5225 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 547 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS router_1_2: 32 passed; not applicable: rebuilt, levels

The record check compared the run's figures with the rows of
``router_1_2`` that ``c63d3e1`` commits, and every figure equals the
whole sign-off's (setup +0.11648 ns, hold +0.078443 ns, 259.43 mW, 93,106
cells). The four planted faults were each caught through the project's
copy.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of ``258f0dd`` with an empty build folder
and an empty HOME, at ``NUM_CORES=6`` beside the sign-offs above, passed
in 51 min 51 s. It ran the function checks, the flow through routing
with the route gate and the early sign-off of each release (on the
placed database of 1.0 and 1.1, on the ECO's database of 1.2), and the project's checks of 1.0, 1.1 and 1.2. The CI service's
own run at ``258f0dd`` passed in 2,218 s (37 min), over the about 30
minutes that the plan gives CI. ``.ci/run`` on a fresh clone of
``ead7f21``, which records the release run, passed alone on this machine
in 49 min 7 s.
