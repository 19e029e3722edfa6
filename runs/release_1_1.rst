Release 1.1: sign-off, release run and hand-off views
=====================================================

Release 1.1 is the functional ECO of the head pipeline on the database of
release 1.0 (record *Release 1.1 ECO: netlist change, frame and first
layouts*). We ran the release steps from a clean work tree of ``b14fdcc``
with an empty build folder of its own, on one machine: ``make signoff``
with ``NUM_CORES=8 SIGNOFF_OPTIONS="-j 12 --record"``, which signs off 1.0
and then the ECO, from 00:30 to 01:54 (84 minutes). The work tree then
moved to ``158ed18``, whose inputs differ only in the ECO's testbench
patch (one more directed case in the run ``blocked_output``) and in the
ECO's rows of ``runs/signoff.csv``, for the release run and the hand-off.

Whole sign-off
--------------

For 1.0 the flow rebuilt synthesis, the layout, the ECO stage and the
views, and the sign-off command and the project's checks printed::

    route: 0 router violations, 0 antenna violations, slow setup 0.170 ns, fast hold 0.124 ns
    rule check passed
    route gate passed
    SIGNOFF PASS router: 30 passed; not applicable: frozen, rebuilt, levels, record
    FOUR-STATE PASS
    SCAN-SHIFT PASS: 17 chains, 15937 scan flops, 1246 shift cycles

The equivalence proof of the routed netlist ended with the verdict
equivalent and exit status 0. The command rewrote the rows of ``router``
in ``runs/signoff.csv`` byte for byte as committed, so every figure of 1.0
holds. The ECO then built its patched sources and netlist, read the frame
from 1.0's final database, and placed, routed and signed off its layout::

    ok   reserved met4 tracks               0 shapes on 745 tracks, clearance 0.45 um
    ok   clock trunk layers                 0 segments below met4 on 7 trunk nets, 49 pieces at pins
    ok   signal layers                      0 signal shapes above met4, 2525 clock nets (2783 clock shapes above it)
    ok   placement padding                  0 sides under one site among 45132 padded cells of 225 masters
    route: 0 router violations, 0 antenna violations, slow setup 0.057 ns, fast hold 0.139 ns
    route gate passed
    PASS  frozen       6 of 6 items passed, 501 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 223 s
    SIGNOFF PASS router_eco: 31 passed; not applicable: rebuilt, levels, record
    ok   grid         73586 lines in 1.0, 73586 in the ECO, 0 only in 1.0, 0 only in the ECO
    ok   sized utilization            61.10 % of the frozen core from the synthesized netlist, at most 62 %
    ok   placed utilization           67.66 % without padding, at most 70 %
    ok   scan chains                  17 chains, longest 1281, 0 flops in no chain
    FOUR-STATE PASS
    SCAN-SHIFT PASS: 17 chains, 20590 scan flops, 1537 shift cycles

The frame check found every one of its ten kinds of facts equal to 1.0's,
the equivalence proof of the ECO's routed netlist against the patched RTL
ended with the verdict equivalent and exit status 0, and the clock tree
measurement ran at both corners. ``--record`` wrote the ECO's figures as
the rows of ``router_eco`` in ``runs/signoff.csv``. The frozen check
allowed the clock network's 488 changed shapes on met5 and via4, which the
configuration names with its reason; the power grid's shapes there are
unchanged.

Sign-off figures
----------------

=================================================  ==============  ==============
Figure                                             1.0             1.1
=================================================  ==============  ==============
setup slack, func, ss_100C_1v60                    +0.314 ns       +0.118 ns
hold slack, func, ff_n40C_1v95                     +0.109 ns       +0.079 ns
setup slack, shift, ss_100C_1v60                   +16.67 ns       +16.28 ns
worst setup path (1.1)                             --              front pointer
                                                                   to VC busy
worst hold path (1.1)                              --              AXI slave to
                                                                   register file
static drop VGND, VPWR                             0.67%, 0.59%    0.67%, 0.59%
power, workload, tt_025C_1v80                      254.7 mW        259.4 mW
cells by sign-off's count                          75,055          92,712
cell area                                          1.010 mm2       1.254 mm2
timed endpoints                                    67,230          86,130
wire length                                        6.65 m          7.68 m
router violations, DRC, antenna, LVS               0, 0, 0, pass   0, 0, 0, pass
DRC run time                                       1843 s          2183 s
=================================================  ==============  ==============

Every short-packet goal is met at 1.000 flits per cycle, and the nine
one-flit streams deliver 30.24 Gb/s. Slack on paths through the SRAMs
rests on the macro's typical view and is an estimate.

Not run or not checked: the density deck bounds each metal only from
above over the whole die; DRC does not look inside the SRAM macros.

Release run
-----------

``signoff run signoff/router_eco.toml --release -j 12`` at ``158ed18``,
after ``make eco-source`` had applied the changed testbench patch, ran
from 01:54 to 02:40 (46 minutes)::

    PASS  bench        16 of 16 items passed, 85 s
    PASS  frozen       6 of 6 items passed, 487 s
    PASS  coverage     3 of 3 items passed, 546 s
    PASS  mutants      2 of 2 items passed, 671 s
    PASS  drc          3 of 3 items passed, 2288 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 251 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS router_eco: 32 passed; not applicable: rebuilt, levels

The record check compared the run's figures with the rows of
``router_eco`` that the whole sign-off wrote, so the testbench case added
after it moved none of them. The mutants check left the same survivor as
before (record *Release 1.1 ECO: netlist change, frame and first
layouts*). The three planted faults were each caught through the ECO's
copy: the SRAM read on the write address by the bench, a transmit valid
without reset by the four-state check, and a scan chain one flop short by
the scan shift simulation.

Hand-off views
--------------

``make eco-handoff`` (``NUM_CORES=4``, 02:03 to 02:09 at ``158ed18``) built
every view of the ECO's final database into ``build/eco/flow/handoff`` and
read each back::

    abstract and GDS read back
    netlist with supplies read back
    pin list read back
    timing model slow read back
    timing model typical read back
    timing model fast read back
    netlist, SPEF and SDC at slow in func read back
    netlist, SPEF and SDC at fast in func read back
    ok   abstract outline                   0 differences, SIZE 2740.680 x 2108.000 um against the die's 2740.680 x 2108.000 um
    ok   abstract pins                      0 faults among 1101 ports, 1174 pin shapes
    ok   reserved tracks in abstract        0 obstructed spans on 0 of 745 tracks (1762 open spans), clearance 0.45 um
    abstract check passed

The timing read-back gives +0.055 ns of setup slack at the slow corner
and +0.141 ns of hold slack at the fast corner in functional mode, on the
flow's extraction. Compared line by line with the LEF of release 1.0, the
ECO's LEF differs only in its pins' antenna lines (4,260 lines); the
outline, every pin shape and every obstruction are 1.0's.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of ``35cf331`` with an empty build folder and
an empty HOME passed in 937 s, and again on ``36f495c``, the commit that
records the release run, in 948 s. It ran the function checks, the flow through
routing with the route gate and the project's checks for 1.0, and the
same for the ECO with its frame check.

