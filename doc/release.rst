Releases
========

Release 1.4
-----------

Release 1.4 mends a fault of 1.3's route refresh. When software cleared
``ROUTE_ENABLE`` while an input took up its waiting heads again, a head
that arrived in the first cycle with the bit clear could take the route
and body count of an entry being read back, and its queue then hung or
lost its framing (specification, section Release 1.4). An input now holds
off captures and refills in any cycle in which a refresh read lands. With
the bit set the function is 1.3's, and ``PARAMS`` reads 0x14 in bits
31:24. The AXI ports are now timed from the chip's edge at the mean
arrival of ``clk`` (integration notes, section Port budgets). The layout
is made afresh by the flow's own stages in 1.0's frame, with 1.3's timing
ECO stage and 1.2's spare stage after them. The layouts and ECO stages of
1.0 to 1.3 are no longer part of the build, and run at commit
``c0e9588``.

Verdict
~~~~~~~

Release 1.4 is commit ``8095a87``. In the work tree at ``d7ad79f``, whose
inputs equal ``8095a87``'s but for 1.4's rows of ``runs/signoff.csv``,
``make r14-signoff`` built the layout's GDS and views, ran the whole
sign-off and every project check of 1.4 (record *Release 1.4: refresh
against a clearing write, AXI budgets from clk's mean, new layout*)::

    SIGNOFF PASS router_1_4: 30 passed; not applicable: frozen, rebuilt, levels, record

with its goals met (every short-packet figure 1.000, 30.24 Gb/s for nine
streams and for one-flit packets, 6 cycles of head latency), setup slack
+0.245 ns and hold slack +0.045 ns (1.3: +0.141 and +0.086), 263.6 mW and
95,231 cells. The project's checks passed: rule check, route gate (0
open nets), frame against 1.3's digest, floorplan and scan targets, spare
check, release field check on the synthesized and routed netlists
(0x14), four-state, scan shift through all 17 chains, equivalence of the
routed netlist to 1.4's RTL, and the clock tree measurement. The new
``config_change`` cases fail with 1.3's queue control and pass on 1.4 at
one and two VCs per class.

The release run at ``8095a87``, ``signoff run signoff/router_1_4.toml
--release``, which runs every check of the whole sign-off and the release
bars, ended in::

    SIGNOFF PASS router_1_4: 31 passed; not applicable: frozen, rebuilt, levels

with its figures equal to the recorded ones. ``make r14-handoff`` built
and read back every view, with the list of the 3,471 spare and tie cells
(267 groups).

Changes at the pins and in timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No pin, pin position, outline, power grid shape or SRAM place changed:
  the frame check finds the final database's frame facts equal to the
  digest of 1.3's.
* The AXI ports are timed from ``clk``'s mean arrival, 0.830, 0.263 and
  0.434 ns after ``s_axi_aclk``'s at the slow, fast and typical corners.
  The worst AXI slack is +2.143 ns for setup (an output, slow corner) and
  +0.130 ns for hold (an input, fast corner). Timed the same way, 1.3's
  layout misses the output hold of ``s_axi_rvalid`` by 0.129 ns slow and
  0.067 ns fast.
* Setup slack at the slow corner is +0.245 ns, and hold slack at the fast
  corner +0.045 ns. The placed utilization is 69.88% (1.3: 69.74%).
* The mean arrival of ``clk`` over all its sinks is 4.719 ns slow and
  1.643 ns fast with the flow's extraction (1.3: 4.837 and 1.684 ns), and
  its skew 0.613 ns slow and 0.209 ns fast; no SRAM read clock is
  delayed. Sign-off measures the mean arrival at the registers as
  4.876 ns for ``clk`` and 4.046 ns for ``s_axi_aclk`` at the slow
  corner. The scan chains hold up to 1,290 flops. Power at the workload's
  activity is 263.6 mW (1.3: 263.1 mW), and the static drop stays at
  0.67% on VGND and 0.59% on VPWR.
* The interface document's Routing section lets software clear
  ``ROUTE_ENABLE`` at any edge. The integration notes (section Release
  1.4) list what the chip takes over.

Known limitations
~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. The limits listed for 1.3 (below) stand,
but for the AXI budgets, with these notes:

* The new ``config_change`` cases fail on 1.3 by broken framing and
  traffic that does not drain, not by the five packets kept in one queue
  that the fault showed first. Their six random rounds aim at the hazard
  through the order of the read-back, and meet the landing at the exact
  edge in three rounds at each setting. A clear late in the longest
  read-back (up to 53 cycles) is not tried.
* The hand-off SDC carries the flow's fixed AXI lag of 1.2 ns, above the
  lag that sign-off measures.
* The hold margin is smaller than in 1.3 (+0.045 ns against +0.086 ns), since
  hold repair after detailed routing no longer pads ends that meet its
  margin.

Release 1.3
-----------

Release 1.3 routes a packet that waited while ``ROUTE_ENABLE`` was 0 with
the ``NODE_ID`` and ``DIM_ENABLE`` in force when the bit is set, where
1.0 to 1.2 routed it with the values in force when its head arrived, so
that a packet sent before software had configured the node could leave
on a wrong or disabled link, eject at the wrong node or be dropped
(review row C5; specification, section ECO of release 1.3). When the bit
is set each input forms the route of its waiting heads again, and it
routes at most 29 cycles (53 with two VCs per class) after the write
takes effect. With the bit set the function is 1.2's, and ``PARAMS``
reads 0x13 in bits 31:24. The RTL and testbench changes are patches in
``eco/release_1_3/`` on 1.2's copy. Every standard cell is placed and
routed again in 1.2's frame, a timing ECO stage mends the last setup and
slew misses on the routed database, and 1.2's spare stage places 266
spare groups on the new layout.

Verdict
~~~~~~~

Release 1.3 is commit ``1dcb464``. In the work tree at ``a3b1adc``, whose
inputs equal ``1dcb464``'s but for 1.3's rows of ``runs/signoff.csv``,
``make r13-signoff`` built the layout's GDS and views, ran the whole
sign-off and every project check of 1.3 (record *Release 1.3: routing
after ROUTE_ENABLE, layout and sign-off*)::

    SIGNOFF PASS router_1_3: 31 passed; not applicable: rebuilt, levels, record

with its goals met (every short-packet figure 1.000, 30.24 Gb/s for nine
streams and for one-flit packets, 6 cycles of head latency), setup slack
+0.141 ns and hold slack +0.086 ns (1.2: +0.116 and +0.078), 263.1 mW
and 95,253 cells. The project's checks passed: rule check, route gate
(0 open nets), frame, floorplan and scan targets, spare check, release
field check on the synthesized and routed netlists (0x13), four-state,
scan shift through all 17 chains, equivalence of the routed netlist to
1.3's RTL, and the clock tree measurement. The testbench patch's three
bring-up cases fail on 1.2 and pass on 1.3 at one and two VCs per class.

The release run at ``1dcb464``, ``signoff run signoff/router_1_3.toml
--release``, which runs every check of the whole sign-off and the release
bars, ended in::

    SIGNOFF PASS router_1_3: 32 passed; not applicable: rebuilt, levels

with its figures equal to the recorded ones. ``make r13-handoff`` built
and read back every view, with the list of the 3,458 spare and tie
cells.

Changes at the pins and in timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No pin, pin position, outline or power grid shape changed (sign-off's
  frozen check against 1.2's final DEF: 0 changes in pins, pin order and
  outline, and in met5 and via4 only on the clock network), and the SRAMs
  stand in their places (the project's frame check). The LEF's met4
  obstructions and the pins' antenna figures come from the new routing.
* Setup slack at the slow corner is +0.141 ns, from a queue's eligibility
  register to a credit counter, and hold slack at the fast corner +0.086
  ns, from the input ``link1_rx_vc[0]``; no path between the two clocks
  is below +0.124 ns of hold.
* The mean insertion delay of ``clk`` is 4.837 ns slow and 1.684 ns fast
  (1.2: 4.606 and 1.605 ns), and its skew 0.617 ns slow, where five SRAM
  read clock pins are delayed on purpose (0.560 ns over the flops).
  ``s_axi_aclk`` reaches its registers 0.773 ns before ``clk`` (1.2:
  0.652 ns). The scan chains hold up to 1,290 flops. Power at the workload's
  activity is 263.1 mW (1.2: 259.4 mW), and the static drop stays at
  0.67% on VGND and 0.59% on VPWR.
* The interface document's Routing section states the bring-up rule and
  its delay, and its table of requests that meet allows either value
  only for packets that wait while ``ROUTE_ENABLE`` is 1. The integration
  notes (section Release 1.3) list what the chip takes over.

Known limitations
~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. The limits listed for 1.1 (below) stand,
with these changes:

* One control mutant survives, the front entry's valid bit of the local
  port's queue 0 stuck on (``at_front[2]`` in ``front_valid``). Valid
  entries always form an unbroken run from the front, so no reachable
  state tells it apart.
* 91 function cells stand in the pockets between the ends of the column
  channels and the core edge, up to 475.5 um from a spare of some kind;
  the spare stage and the spare check hold them to no distance, as they
  hold the cells in the channels and SRAM halos (273, up to 505.2 um).
* The plan's clock budgets are missed by more than in 1.2: skew 0.617 ns
  against 0.50 ns at the slow corner (0.560 ns over the flops), and
  ``s_axi_aclk`` 0.773 ns early against 0.3 ns.
* The refill fix of review row W5 is not in 1.3, which mends the
  bring-up routing alone.

Release 1.2
-----------

Release 1.2 adds the ``RELEASE`` field of ``PARAMS`` (0x12 in bits
31:24, where 1.0 and 1.1 read 0) and 254 groups of spare cells as an ECO
on 1.1's final database that moves no cell of 1.1 (specification,
sections ECO of release 1.2 and Spare cells; integration notes, section
Release 1.2). Its function is 1.1's apart from the field.

Verdict
~~~~~~~

Release 1.2 is commit ``c63d3e1``. From a clean checkout of ``258f0dd``,
whose inputs equal ``c63d3e1``'s but for 1.2's rows of
``runs/signoff.csv``, ``make signoff`` rebuilt the three layouts and
signed off all three releases (record *Release 1.2: sign-off, release run
and hand-off views*)::

    SIGNOFF PASS router: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS router_eco: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS router_1_2: 31 passed; not applicable: rebuilt, levels, record

with the frozen check of 1.2 against 1.1's final layout passing (no cell
of 1.1 moved), its goals met (every short-packet figure 1.000, the
one-flit workload 30.24 Gb/s), setup slack +0.116 ns and hold slack
+0.078 ns (1.1: +0.118 and +0.079), 259.4 mW and 93,106 cells, and every
project check of 1.2 passing. ``make r12-handoff`` built and read back
every view and the spare list. The first sign-off attempt, at
``e57ff71``, had failed the electrical check on the field's read gates
(record *Release 1.2: sign-off attempt at e57ff71*); ``4ac1f3c`` builds
those gates stronger.

The release run at ``c63d3e1``, ``signoff run signoff/router_1_2.toml
--release``, which runs every check of the whole sign-off and the release
bars, ended in::

    SIGNOFF PASS router_1_2: 32 passed; not applicable: rebuilt, levels

with its figures equal to the recorded ones.

Release 1.1
-----------

Release 1.1 of Broadway-RTR streams packets of one and two flits at one
flit per cycle, where release 1.0 reached 0.35 and 0.68 flits per cycle
(review case C1). Each queue has three head entries in place of two, and
heads that wait in the SRAM are read back by pipelined refills that guess
the next head's slot (specification, section Head entries). It is a
functional ECO on the database of 1.0: the frozen RTL and testbench stay
as released, the changes are the patches ``eco/rtl.patch`` and
``eco/tb.patch``, and the layout keeps 1.0's outline, pins, pin order,
SRAM places and power grid while every standard cell is placed and routed
again (section ECO of release 1.1).

Verdict
~~~~~~~

Release 1.1 is commit ``158ed18``. Its figures come from the release run
of the sign-off command at that commit, below, which runs every check of
the whole sign-off and the release bars. Before it, from a clean checkout
of ``b14fdcc`` (record *Release 1.1: sign-off,
release run and hand-off views*), ``make signoff`` first signed off 1.0
again::

    SIGNOFF PASS router: 30 passed; not applicable: frozen, rebuilt, levels, record

with ``runs/signoff.csv`` rewritten unchanged, and then the ECO::

    SIGNOFF PASS router_eco: 31 passed; not applicable: rebuilt, levels, record

The project's own checks passed for both: the rule check, the route gate,
the four-state reset check, the scan shift simulation through all 17
chains and the equivalence proof of the routed netlist, and for the ECO
also the frame check, the floorplan and scan target check and the clock
tree measurement. The goals of 1.1 are met: 1.000 flits per cycle for
one-flit and two-flit packets, streaming and from a backlog, and 30.24
Gb/s for nine streams of one-flit packets. The release run of the sign-off
command at ``158ed18``, whose testbench patch adds the case
``heads_behind_dry_channel`` and which changes nothing else of the ECO's
inputs, ended in::

    SIGNOFF PASS router_eco: 32 passed; not applicable: rebuilt, levels

with setup slack +0.118 ns, hold slack +0.079 ns, 259.4 mW and 92,712
cells, the same figures as at ``b14fdcc``.

``make eco-handoff`` built every view of 1.0's list (Delivered, below) into
``build/eco/flow/handoff``, and each read back in the tool that uses it. CI
passes on both releases together in about 16 minutes.

Changes at the pins and in timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No pin, pin position, outline, SRAM place or power grid shape changed.
  The LEF differs from 1.0's in its pins' antenna figures only.
* Setup slack at the slow corner is +0.118 ns (1.0: +0.314 ns), on the VC
  allocation path from a queue's front pointer to a channel's busy
  register. Hold slack at the fast corner is +0.079 ns (1.0: +0.109 ns),
  on a path from the AXI slave to the register file.
* The mean insertion delay of ``clk`` is 4.604 ns slow and 1.605 ns fast
  (1.0: 4.541 and 1.590 ns). The scan chains hold up to 1,281 flops (1.0:
  990). Power at the workload's activity is 259.4 mW (1.0: 254.7 mW).
* The interface document promises one flit per cycle for a queue that
  streams alone, also for short packets and from a backlog of packets of
  one length. The integration notes (section Release 1.1) list what the
  chip takes over.

Known limitations
~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. These limits stand:

* A backlog of packets of mixed lengths runs below one flit per cycle,
  and alternating one-flit and two-flit packets send 0.342 flits per cycle,
  below 1.0's 0.504 (review row W1). No rate is promised for it. A
  head's length is known only two cycles after its read, and an exact
  scheme fits neither the frozen core nor the released scan chains
  (specification, section Head entries).
* Two backed-up queues of one input drop a few refills at first although
  every guess is right (review row W7). In the probe the input is still
  granted in every cycle, and no rate is promised for a queue that shares
  its input.
* After a backed-up one-flit queue has shared the local output, the output
  can idle one or two cycles (review row W2).
* The plan's clock budgets are missed as figures (skew 0.522 ns against
  0.50 ns at the slow corner, ``s_axi_aclk`` 0.650 ns early against 0.3
  ns); the specification derives them from the paths they protect, and
  sign-off passes with them.
* One mutant of the front entry's valid bit survives, since no reachable
  state can tell it apart.
* SRAM timing, power and IR rest on the macro's typical view, DRC does not
  look inside the SRAM macros, and the block carries no metal fill.

Release 1.0
-----------

Release 1.0 of Broadway-RTR is the ``router`` block at commit ``f2fb7d5``.
The RTL is that of the freeze at ``41673eb``. The layout
is the one first signed off at ``1d3530a`` (record *Whole sign-off on the
turned floorplan*), since the commits between them change only documents,
run records and a comment in the tools' settings, and the release build
reproduced it with the same figures.

Verdict
~~~~~~~

From a clean checkout of ``f2fb7d5`` (record *Release 1.0: sign-off,
release run and hand-off views*), ``make signoff`` ended in::

    SIGNOFF PASS router: 30 passed; not applicable: frozen, rebuilt, levels, record

and the project's own checks passed with it: the rule check, the route
gate, the four-state reset check, the scan shift simulation through all
17 chains and the equivalence proof of the routed netlist. The release run
of the sign-off command, which also judges the goals, the planted faults
and the record, ended in::

    SIGNOFF PASS router: 31 passed; not applicable: frozen, rebuilt, levels

Setup slack is +0.314 ns at the slow corner and hold slack +0.109 ns at
the fast corner, with 5% OCV and the specification's uncertainties.
``make handoff`` built every view below from the same checkout, and each
read back in the tool that uses it. CI passes on the release commit.

Delivered
~~~~~~~~~

Every view is built by make from a clean checkout; none is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Files
     - Make target
   * - GDS, merged with the cell and SRAM layouts
     - ``build/flow/handoff/router.gds``
     - ``make handoff``
   * - scan-inserted netlist as routed
     - ``router_pwr.v`` (with supply pins), ``router.v`` (without)
     - ``make handoff``
   * - constraints by mode
     - ``constraints/`` (sources), ``router_func.sdc`` and
       ``router_shift.sdc`` written with plain numbers
     - ``make handoff``
   * - pin order
     - ``flow/pin_order.tcl``, and the pin list ``router_pins.csv`` from
       the database
     - ``make handoff``
   * - rule script
     - ``flow/rules.tcl``
     - sourced by the flow
   * - LEF abstract
     - ``router.lef``, reserved tracks open outside the SRAMs
     - ``make handoff`` (``make check-lef`` reads it back)
   * - Liberty
     - ``router_slow.lib``, ``router_typical.lib``, ``router_fast.lib``
     - ``make handoff``
   * - SPEF
     - ``router_slow.spef``, ``router_typical.spef``, ``router_fast.spef``
     - ``make handoff``

The integration notes (``doc/integration.rst``) give the outline, pins,
clocks with their insertion delay at each corner, port budgets, resets,
scan, power and the reserved tracks.

Known limitations
~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. These limits stand, each with its figure:

* Short packets (review case C1): a queue of one-flit packets streams at
  0.348 flits per cycle, and two-flit packets at 0.681 from a backlog. The
  interface document promises these rates as minimums; full rate is not
  reached.
* The plan's clock budgets: the skew of ``clk`` over every register and
  SRAM clock pin is 0.524 ns at the slow corner against 0.50 ns, and
  ``s_axi_aclk`` reaches its registers 0.674 ns before ``clk`` at the slow
  corner (0.153 ns at the fast one). Sign-off timing passes with both.
* Paths through the SRAMs rest on the macro's typical view, scaled to the
  slow corner as the specification says, so their slack and the timing
  models' SRAM arcs are estimates. The SRAM power of 10 mW each is the
  specification's figure.
* DRC does not look inside the kit's SRAM macros. The release sign-off did
  not check density. The kit's density deck, run afterwards on the release
  GDS, passes (record *Release 1.0: sign-off, release run and hand-off
  views*), but it only bounds each metal from above over the whole die.
  The block carries no metal fill.
* The band between the SRAM rows is crossed at placement by 74% and 81% of
  the tracks that pass the power straps, over the plan's 70% (review row
  F6); the route has no overflow and no violation.
