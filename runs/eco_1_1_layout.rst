Release 1.1 ECO: netlist change, frame and first layouts
=========================================================

Release 1.1 replaces the head entries of every input (plan, section Head
entries) as a functional ECO on the database of release 1.0 (plan, section
ECO of release 1.1). This record covers the measurement that decided how
much of 1.0's layout the ECO keeps, and the first layouts of the patched
netlist, which failed three of the project's checks.

Netlist change
--------------

``make eco-netlist-change`` compares 1.0's netlist with the patched one,
cell by cell, with gates that carry no register name counted by cell kind
in the module of their name. The largest rows::

    module                                   cells 1.0     ECO   added removed changed   net um2
    g_port[*].u_queue_control                    21000   26501    6629    1128     169  +68948.6
    g_port[*].u_input                            13666   18236    5432     862     234  +62339.8
    (several)                                    14631   18251    4617     997       0  +20527.2
    g_port[*].*                                   4932    9064    4775     643       0  +26583.0
    u_register_file                               7817    7619     597     795      17   -1512.7
    all modules                                  75064   92721   24891    7234     425 +179499.7

A third of the netlist is new, in the input units and queue controls of
all nine ports, which fill the band between the SRAM rows and the centre.
Keeping 1.0's placement would mean copying the fan-in cones of most
registers of those units into rows that have no room for them, so the ECO
keeps 1.0's frame (outline, rows, tracks, SRAM places, taps, pins and
power grid) and places and routes every standard cell again inside it.
Synthesis gives 61.10% utilization on the frozen core, under the
floorplan stage's stop at 62%.

First layout
------------

The first ECO layout (patched RTL of ``2436f92``, ``make eco-ci``) routed
with no overflow and no router or antenna violation, and the frame check
found all 116,227 facts equal to 1.0's. Three checks failed. The rule
check printed::

    FAIL clock trunk layers                 86 segments below met4 on 7 trunk nets, 37 pieces at pins
           clock_trunk_clk_root_out: met3 1369.500 1043.990 1370.720 1044.290

The floorplan and scan target check failed on the longest scan chain,
1,281 flops against its limit of 1,100, and the equivalence proof of the
routed netlist ended without a verdict (exit status 2).

* Clock trunk. In 1.0 the centre buffer of the ``clk`` trunk stands on its
  line between two met5 straps, at y = 1066.24 um. With the denser netlist
  its site was taken, and legalizing moved it to 1055.36 um, 4.6 um to the
  east. The router then laid the whole root net, from the south edge to
  the centre, on met2 and met3. Routing that net again alone in the routed
  database left 81 segments below met4, so the cause lay in the buffer's
  place, not in the order of routing. The frame stage now holds the
  centre and half buffer sites free with soft blockages during placement
  (a hard blockage covered two tap cells and failed the placement check),
  and the ECO's placement stage releases them. The centre and half
  buffers then stand on the line, at 1066.24 um, and the net keeps to met4
  and met5.
* Scan chains. The 17 chains are the released scan pins, so 20,486 flops
  on ``clk`` make chains of 1,280 or 1,281 flops, where the check held
  1.0's to 1,100. The ECO's check holds them to 1,400, the same 10% over
  the length as for 1.0 (plan, section Scan).
* Equivalence. The three entries are addressed by 2-bit pointers, and the
  RTL read ``entry[front]`` for a pointer value of 3 that no reset state
  reaches. That read is unknown in the RTL, which the proof takes as a
  free value, so no relation between the registers could be proved. The
  front pointer is now decoded and each entry selected by name, and the
  proof of the synthesized netlist passed in 16 s. A run with the resets
  named instead ran out of its budget after 23 minutes without a verdict.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First layout
     - Trunk sites held free, decoded pointers
   * - trunk segments below met4
     - 86
     - 0
   * - longest scan chain, limit
     - 1,281, 1,100
     - 1,281, 1,400
   * - equivalence of the routed netlist
     - no verdict
     - equivalent, 18 s
   * - synthesized cells
     - 92,470
     - 92,721
   * - utilization at the floorplan, after placement
     - 61.10%, 67.81%
     - 61.10%, 67.66%
   * - slow setup slack after the ECO stage (flow)
     - +0.058 ns
     - +0.057 ns
   * - fast hold slack after the ECO stage (flow)
     - not read
     - +0.139 ns

The figures of the second column come from the ECO's layout at the content
of commit ``8662a78``. The route gate, the frame check, the floorplan and
scan target check, the four-state check, the scan shift simulation of all
17 chains and the equivalence proof passed on it.

Function checks
---------------

The sign-off command's function checks on the ECO's configuration
(``make eco-signoff-function``) passed: the bench, coverage (375 of 375
lines, 157 of 157 branches) and mutants (30 of 30 over all modules, 19 of
20 in control logic). The one surviving mutant holds the third select of
the front entry's valid bit at 1 (``at_front[2]`` in ``front_valid``). It
changes the result only when entry 2 is valid while the front entry is
not. The valid entries of a queue always follow on from its front in ring
order, so that state is not reachable from reset and no test can catch the
mutant. It stays listed here, and the testbench was not changed for it.
