Runs
====

Each run that decided something has its record beside this table. Slack is
at the slow corner (ss_100C_1v60) with the 5% derate and the specification's
uncertainty, hold at the fast corner (ff_n40C_1v95). Before the clock tree
the slack is on the global route estimate, and hold is not timed.

.. list-table::
   :header-rows: 1
   :widths: 18 17 13 9 7 9 14 7 10

   * - Record
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router DRC
     - Die (mm2)
   * - First placement at full size
     - ``VCS_PER_CLASS`` 2, 151,545 cells
     - placement, global route estimate
     - +0.075
     - 0
     - not timed
     - 26,384 tracks
     - not run
     - 6.966
   * - Placement with one virtual channel per class
     - ``VCS_PER_CLASS`` 1, 65,278 cells
     - placement, global route estimate
     - +0.522
     - 0
     - not timed
     - 3,720 tracks
     - not run
     - 5.644
   * - First clock tree and routing at full size
     - ``VCS_PER_CLASS`` 1, 65,278 cells
     - detailed route
     - +0.347
     - 0
     - +0.079
     - 0
     - 71
     - 5.644
   * - First whole sign-off on the routed layout
     - ``VCS_PER_CLASS`` 1, 65,589 cells
     - GDS and sign-off
     - +0.673
     - 0
     - +0.091
     - 0
     - 80 (106 by sign-off)
     - 5.658
   * - Layout after the allocator fix
     - ``VCS_PER_CLASS`` 1, 75,064 cells
     - detailed route, GDS
     - +0.095
     - 0
     - +0.080
     - 0
     - 79
     - 5.777
   * - Whole sign-off at the frozen outline
     - ``VCS_PER_CLASS`` 1, 75,064 cells
     - GDS and sign-off
     - +0.375
     - 0
     - +0.076
     - 0
     - 79 (115 by sign-off)
     - 5.777
   * - SRAM pin access under the reserved tracks
     - ``VCS_PER_CLASS`` 1, 75,064 cells
     - detailed route, ECO, GDS
     - +0.188
     - 0
     - +0.081
     - 0
     - 13
     - 5.777
   * - Whole sign-off after the ECO stage
     - ``VCS_PER_CLASS`` 1, 75,064 cells
     - GDS and sign-off
     - +0.359
     - 0
     - +0.078
     - 0
     - 13 (26 by sign-off)
     - 5.777
   * - Turned SRAMs: floorplan trials (route and ECO stage)
     - ``VCS_PER_CLASS`` 1, 75,064 cells
     - detailed route, ECO
     - +0.014
     - 0
     - +0.114
     - 0
     - 0
     - 5.777
   * - Clock tree: insertion delay and skew (trunk line, ``1d3530a``)
     - ``VCS_PER_CLASS`` 1, 75,064 cells
     - detailed route, ECO, GDS
     - +0.170
     - 0
     - +0.124
     - 0
     - 0
     - 5.777
   * - Whole sign-off on the turned floorplan
     - ``VCS_PER_CLASS`` 1, 75,064 cells
     - GDS and sign-off, SIGNOFF PASS
     - +0.314
     - 0
     - +0.109
     - 0
     - 0 (0 by sign-off)
     - 5.777
   * - Release 1.0: sign-off, release run and hand-off views (``f2fb7d5``)
     - ``VCS_PER_CLASS`` 1, 75,064 cells
     - GDS, sign-off and release run, SIGNOFF PASS; hand-off views
     - +0.314
     - 0
     - +0.109
     - 0
     - 0 (0 by sign-off)
     - 5.777
   * - Release 1.1 ECO: netlist change, frame and first layouts
       (patched RTL of ``2436f92``)
     - ECO, ``VCS_PER_CLASS`` 1, 92,470 cells
     - detailed route, ECO stage; trunk, scan and equivalence checks fail
     - +0.058
     - 0
     - not read
     - 0
     - 0
     - 5.777
   * - the same, trunk sites held free (``8662a78``)
     - ECO, ``VCS_PER_CLASS`` 1, 92,721 cells
     - detailed route, ECO stage, GDS; project's checks pass
     - +0.057
     - 0
     - +0.139
     - 0
     - 0
     - 5.777
   * - Release 1.1: sign-off, release run and hand-off views (``b14fdcc``)
     - ECO, ``VCS_PER_CLASS`` 1, 92,721 cells
     - GDS, sign-off, SIGNOFF PASS; release run; hand-off views
     - +0.118
     - 0
     - +0.079
     - 0
     - 0 (0 by sign-off)
     - 5.777
   * - Release 1.2: sign-off attempt at ``e57ff71``
     - ECO, ``VCS_PER_CLASS`` 1, 93,106 cells
     - GDS, sign-off: SIGNOFF FAIL (electrical, field read gates' slew)
     - +0.118
     - 0
     - +0.079
     - 0
     - 0 (0 by sign-off)
     - 5.777
   * - Release 1.2: sign-off, release run and hand-off views (``258f0dd``,
       release commit ``c63d3e1``)
     - ECO, ``VCS_PER_CLASS`` 1, 93,106 cells
     - GDS, sign-off, SIGNOFF PASS; release run; hand-off views
     - +0.116
     - 0
     - +0.078
     - 0
     - 0 (0 by sign-off)
     - 5.777
   * - Open nets in the routed databases (1.0, 1.1 and 1.2 of ``make ci``
       at ``16acdcd``)
     - ``VCS_PER_CLASS`` 1, 75,064 cells; ECO 92,721 and 93,106 cells
     - route gate with the count of open nets, 0 in each; fails on a
       damaged copy
     - +0.170, +0.057, +0.056
     - 0
     - +0.124, +0.139, +0.141
     - 0
     - 0, 0, 0
     - 5.777
   * - Release 1.3: routing after ROUTE_ENABLE, layout and sign-off
       (``a3b1adc``, release commit ``1dcb464``)
     - 1.3, ``VCS_PER_CLASS`` 1, 95,253 cells
     - GDS, sign-off, SIGNOFF PASS; release run; hand-off
       views
     - +0.141
     - 0
     - +0.086
     - 0
     - 0 (0 by sign-off)
     - 5.777
   * - Release 1.4: refresh against a clearing write, AXI budgets from
       clk's mean, new layout, first layout
     - 1.4, ``VCS_PER_CLASS`` 1, 95,233 cells
     - spare stage; placed utilization 70.24%, over 70%
     - +0.291 (sign-off)
     - 0
     - +0.121 (sign-off)
     - 0
     - 0
     - 5.777
   * - Release 1.4: refresh against a clearing write, AXI budgets from
       clk's mean, new layout (``d7ad79f``, release commit ``8095a87``)
     - 1.4, ``VCS_PER_CLASS`` 1, 95,231 cells
     - GDS, sign-off, SIGNOFF PASS; release run; hand-off views
     - +0.245
     - 0
     - +0.045
     - 0
     - 0 (0 by sign-off)
     - 5.777

The records are ``first_placement.rst``, ``placement_one_vc.rst``,
``route_first.rst``, ``signoff_first.rst``, ``route_allocator_fix.rst``,
``signoff_frozen.rst``, ``route_pin_access.rst``, ``signoff_eco.rst``,
``turned_srams.rst``, ``clock_tree.rst``, ``signoff_turned.rst``,
``release.rst``, ``eco_1_1_layout.rst``, ``release_1_1.rst``,
``release_1_2_eco.rst``, ``release_1_2_signoff.rst``,
``release_1_2.rst``, ``open_nets.rst``, ``release_1_3.rst`` and
``release_1_4.rst``.
The scan shift simulation has its own record, ``scan_shift.rst``, and so has
CI's time, ``ci_time.rst``. The overflow of the two
placement runs is that of the estimate inside the placement stage, with the
layer adjustments that steer the placer. The routing stage keeps back less
capacity and routes without overflow. The slack of the sign-off run is
sign-off's own, on its extraction. Release 1.0's layout is signed off
(SIGNOFF PASS at ``1d3530a``, at the release commit ``f2fb7d5`` and again
at ``b14fdcc``), and so are the ECO's layout of release 1.1 (SIGNOFF
PASS at ``b14fdcc`` and ``258f0dd``), the layout of release 1.2 (SIGNOFF
PASS at ``258f0dd``), that of release 1.3 (SIGNOFF PASS at
``a3b1adc``) and that of release 1.4 (SIGNOFF PASS at ``d7ad79f``); no
other layout is.
