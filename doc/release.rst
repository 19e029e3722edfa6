Release 1.0
===========

Release 1.0 of Broadway-RTR is the ``router`` block at commit ``f2fb7d5``.
The RTL is that of the freeze at ``41673eb``. The layout
is the one first signed off at ``1d3530a`` (record *Whole sign-off on the
turned floorplan*), since the commits between them change only documents,
run records and a comment in the tools' settings, and the release build
reproduced it with the same figures.

Verdict
-------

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
---------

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
-----------------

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
