Scan shift through every chain
==============================

The layout flow swaps every flop for a scan flop after the floorplan and
stitches 17 chains by location after global placement: 16 on ``clk`` and one
on ``s_axi_aclk``. ``make scan-shift`` simulates the last netlist in shift mode
with the kit's functional cell models and no timing, and proves that each
chain returns its scan input delayed by exactly the length that the stitching
wrote into ``reports/scan_chains.rpt``.

Method
------

We hold ``scan_en`` high and run both clocks in phase at the shift period of
40 ns. Each chain gets its own 32-bit LFSR sequence, seeded from the chain's
index, for 256 cycles more than the longest chain. Each output is sampled on
the falling edge, and the measured length is the smallest delay at which the
output repeats that chain's own input over every later sample. A chain fails
when the measured length differs from the report, or when its output is
unknown at any sample after the chain is filled. The check also fails when the
report lacks a chain or does not count every scan flop of the netlist, since a
flop left off every chain would shift only into itself and pass unseen.

Both resets are held asserted for the whole run. Every flop of the netlist is
synchronous, so a reset acts only through the D path, which ``scan_en``
bypasses. The 288 clock gates take ``scan_en`` on their scan enable, and 6,768
of the 15,489 scan flops sit behind them, so the run also shows that every gate
passes the clock in shift. The SRAM model's check for one address on both
ports is turned off, because the SRAM controls follow the shifting flops and
collide at random.

Result
------

The placed netlist ``build/flow/6_place.v`` (sha256 ``21ac1700fdf0...``,
119,662 instances with taps) passed at commit c37f387. The simulator took
1.5 s for 1,218 shift cycles on 4 threads.

=====  ==========  ========  ========  =======  ======
Chain  Clock       Expected  Measured  Unknown  Result
=====  ==========  ========  ========  =======  ======
0      clk              962       962        0  pass
1      clk              961       961        0  pass
2      clk              962       962        0  pass
3      clk              961       961        0  pass
4      clk              962       962        0  pass
5      clk              961       961        0  pass
6      clk              962       962        0  pass
7      clk              962       962        0  pass
8      clk              961       961        0  pass
9      clk              962       962        0  pass
10     clk              961       961        0  pass
11     clk              962       962        0  pass
12     clk              961       961        0  pass
13     clk              962       962        0  pass
14     clk              961       961        0  pass
15     clk              962       962        0  pass
16     s_axi_aclk       104       104        0  pass
=====  ==========  ========  ========  =======  ======

Checks seen failing
-------------------

We broke copies of the netlist under ``build/scan/faults`` by editing one or
two SCD pins on chain 4, and planted a stitching fault in a copy of the flow.
Each run printed ``SCAN-SHIFT FAIL`` and exited 1.

=====================================================  ===============================
Fault                                                  Chain 4 (others unchanged)
=====================================================  ===============================
SCD pins of two flops 300 places apart swapped         measured 662, expected 962
one SCD tied low                                       no delay matches
one SCD tied to an unknown value                       no delay matches, 256 unknown
report of one chain only                               16 chains missing, count differs
=====================================================  ===============================

The planted fault ``tests/faults/scan_chain_short_by_one.patch`` makes the
stitching leave out the last flop of each band while the report still counts
it. After placement with the patched script, every chain measured one flop
short (961 for 962, 103 for 104). A missing netlist also fails the check.

Open points
-----------

- No routed netlist exists yet, so only the placed one was shifted. Once the
  routed flow writes ``final.v``, the check takes it, against the chain report
  written at placement, and must be run again.
- The run has no delays, so it says nothing of hold on the shift paths, which
  is left to timing analysis with the shift constraints.
- Capture with ``scan_en`` low is not simulated here. The equivalence check
  covers the netlist with ``scan_en`` held at 0.
