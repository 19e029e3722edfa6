Release 1.0: sign-off, release run and hand-off views
=====================================================

Release 1.0 is commit ``f2fb7d5``. Its layout inputs
differ from those of the last recorded sign-off (record *Whole sign-off on
the turned floorplan*, ``1d3530a``) only in documents, run records and one
comment in the tools' settings. We ran the release steps from a clean
work tree of ``f2fb7d5`` with an empty build folder of its own, on one
machine, one after the other except where noted. CI ran afterwards on a
fresh clone.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Wall time
     - Result
   * - ``make signoff NUM_CORES=8 SIGNOFF_OPTIONS="-j 12 --record"``
     - 41 min
     - exit 0
   * - ``signoff run signoff/router.toml --release -j 10 --out
       build/signoff_release``
     - 28 min
     - exit 0
   * - ``make handoff NUM_CORES=4 -j2``, beside the release run
     - 3 min
     - exit 0
   * - ``make picture-route NUM_CORES=4``
     - 1 min
     - exit 0

Sign-off
--------

The whole sign-off rebuilt synthesis, the layout flow, the ECO stage and
the views, then ran the sign-off command and the project's checks::

    route: 0 router violations, 0 antenna violations, slow setup 0.170 ns, fast hold 0.124 ns
    ok   reserved met4 tracks               0 shapes on 745 tracks, clearance 0.45 um
    ok   clock trunk layers                 0 segments below met4 on 7 trunk nets, 45 pieces at pins
    ok   signal layers                      0 signal shapes above met4, 2876 clock nets (3179 clock shapes above it)
    ok   placement padding                  0 sides under one site among 35685 padded cells of 225 masters
    rule check passed
    route gate passed
    SIGNOFF PASS router: 30 passed; not applicable: frozen, rebuilt, levels, record
    FOUR-STATE PASS
    SCAN-SHIFT PASS: 17 chains, 15937 scan flops, 1246 shift cycles

The equivalence proof of the routed netlist against the RTL ended with the
verdict equivalent and exit status 0 (the tools' notes keep its log line).
The command rewrote ``runs/signoff.csv`` (``--record``), and the file came
out byte for byte as committed, so every figure of the record *Whole
sign-off on the turned floorplan* holds for the release: setup +0.314 ns
at the slow corner, hold +0.109 ns at the fast corner, 254.7 mW, static IR
drop 0.67% on VGND and 0.59% on VPWR, 0 DRC, router and antenna violations,
LVS passing, 75,055 cells. ``make picture-route`` drew the release GDS
byte for byte as ``runs/route_turned.png``, the picture in the README.

Release run
-----------

With ``--release`` nothing may be open, and the goals, the planted faults
and the record check are judged as well::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 134 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS router: 31 passed; not applicable: frozen, rebuilt, levels

DRC was the longest check, at 1,662 s.

Hand-off views
--------------

``make handoff`` wrote every view into ``build/flow/handoff`` from the
release database and read each back. The timing read-back loads the
routed netlist, one corner's SPEF and one mode's SDC in the static timing
tool, with the flow's own extraction, so its slack differs from
sign-off's by a few tens of picoseconds.

=====================  ======================================================
View                   Read-back
=====================  ======================================================
GDS and LEF            one top cell, outline 2740.680 x 2108.000 um in both,
                       1,174 pin shapes agreeing, no met4 of the GDS outside
                       the LEF's obstruction and pins
LEF abstract check     0 obstructed spans on 745 reserved tracks (1,762 open
                       spans), 0 faults among 1,101 ports
netlist with supplies  read by the LVS tool, 0 cells it does not know
pin list               0 faults among 1,099 signal pins in 23 groups of the
                       pin order
Liberty                model pins all present; fast 3.79, typical 5.36, slow
                       11.69 ns worst clock-to-output entry, in corner order
netlist, SPEF, SDC     0 unconstrained endpoints in every corner and mode;
                       setup / hold slack: slow +0.167 / +0.507, typical
                       +2.510 / +0.261, fast +2.918 / +0.126 ns (func);
                       shift setup +16.6 ns and more
=====================  ======================================================

The views' checksums (``SHA256SUMS`` in the hand-off folder) begin::

    5df2081b2242f522...  router.gds
    918e7b251a532b88...  router.lef
    9dba32a0cf969954...  router.v

CI
--

``.ci/run`` on a fresh clone of ``f2fb7d5``, with an empty build folder and
an empty home folder, passed in 5 min 14 s (the flow on its default of 8
threads): lock, design, bench, coverage and mutants, the floorplan and scan
target check, the early sign-off run on the placement, the rule check, the
route gate (the same 0.170 ns and 0.124 ns), the four-state check, the scan
shift simulation and the equivalence proof.

What was not checked
--------------------

* DRC does not look inside the kit's SRAM macros, and the release runs did
  not check density (see the next section).
* Paths through the SRAMs, and the SRAM arcs of the timing models, rest on
  the macro's typical view scaled to the slow corner, so they are
  estimates, as are the SRAMs' share of power and IR drop.
* The known limitations of ``doc/release.rst`` stand: short packets (review
  case C1), the plan's own clock budgets (skew 0.524 ns against 0.50 ns at
  the slow corner, ``s_axi_aclk`` 0.674 ns early) and the band crossings at
  placement (review row F6).

Density, after the release
--------------------------

Neither release run checked metal density, which the sign-off command leaves
out of a block unless asked. We then ran its DRC with the kit's density deck
on the release GDS, with a copy of the present configuration (which adds
``density = true`` under ``decks``), as ``signoff run ... --only drc -j 8``
with an output folder of its own, in 25 minutes::

    PASS  drc          3 of 3 items passed, 1476 s
            note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows

The block carries no metal fill, and this check says nothing about a
minimum density or local windows. The SPEF and timing models are of the
block without fill.
