First placement at full size
============================

We placed the synthesized netlist of the present RTL (151,545 cells, 28,230
registers, 1,381,992 um2 of cells, nine SRAMs) with ``make place picture
check-floorplan``. It is the planned size, ``VCS_PER_CLASS`` = 2. The flow ran
on 8 threads in five minutes on the shared machine: 45 s of global placement,
100 s of timing repair and 120 s of global routing.

Floorplan
---------

The core is sized from the netlist's measured area at 58% utilization, with
the placement padding left out, and the die is 1.3 times as wide as high.

========================================  ===========================
die                                       3009.32 x 2314.72 um, 6.966 mm2
core                                      2989.08 x 2276.64 um
utilization of the sized core             57.94%
SRAM channels (pitch 565.80 um)           149.26 um
SRAM x shift modulo 3.68 um               west 3.195, east 2.790, local 3.190
met4 pins on reserved tracks, per SRAM    17 of 75 wired pins
gaps of one column                        610.48 um, 897 met3 and 1346 met1 tracks
taps                                      53,596 in 2,293 rows, no row under 14 um
========================================  ===========================

The die leaves only 0.5% to the specification's cap of 7 mm2, so the cap is
reached with 1.7% more cell area. The same flow on the ``VCS_PER_CLASS`` = 1
netlist (78,458 cells) gives a die of 5.837 mm2.

Each shift was chosen by script from the SRAM's pin shapes, counting a wired
met4 pin as blocked when its centre lies within 0.6 um of a reserved track. No
shift brings a macro under 17 blocked pins, and those pins must be reached by
a jog, as finding R10 of the design review expected.

Placement
---------

``placed`` gives slack on the placement estimate after repair, ``routes`` on
the parasitics of the global route estimate after the second repair. Both are
at the slow corner with the 5% derate and the specification's uncertainty.

========================================  ===========================
utilization, padding not counted          67.08%
worst setup slack, placed                 +0.557 ns, no failing endpoint
worst setup slack, routes                 +0.075 ns, no failing endpoint
switch allocator loop, placed / routes    +0.591 / +0.567 ns
global route usage                        61.3%, 26,384 tracks of overflow
die above the router's capacity           1.9%, at most 110%
strip-to-centre crossings                 173 west, 214 east, of 2243 tracks (8%, 10%)
IR drop estimate                          0.32% on each rail
========================================  ===========================

On placement estimates the worst paths run from the eligibility and
ownership registers of one port's queue control, through the switch
allocator, into another port's queue control and the credit matrix. The
loop's worst path starts at the 16:1 arbiter's pointer of input 7::

  +0.591 u_switch_allocator.g_input[7].u_queue_arbiter.above_last[13] -> g_port[0].u_queue_control.g_queue[3].occupancy[5]

On the global routes the SRAM's half-cycle read comes first. Port 4's read
data leaves ``dout1`` 0.83 ns after the falling edge and crosses a select
and five repeaters to the read register, which the placer put 1.8 mm away in
the centre, next to the crossbar that it feeds::

  +0.075 g_port[4].u_input.u_ram.u_macro (falling edge) -> g_port[4].u_input.flit_data[5]

Overflow sits in the centre, where the queue control, allocators and
crossbar stand densest, spread over met1, met3 and met2 (10,300, 8,500 and
7,000 tracks; met4 570). The tightest gcell (110%) lies at the inner edge of
SRAM 6, by its read address pins. The channels and strips are clear. No
signal uses met5.

Cause and fix
-------------

The first placement kept the channels empty with a 4 um halo and repaired
only during global placement. It missed by 2.36 ns on the global routes. With
logic let into the channels and repair after legalization, the placement
estimate met, but the global routes crowded the SRAM pin edges and the
channel mouths, and nets that detoured around them missed by up to 8.7 ns. A
wider halo took most of that away. A repair on the global routes' parasitics,
in the same stage, closed the rest, and empty channels then halved the area
over capacity. The placer's target density moved the figures less than its
seed did.

==================  ========  ========  ==========  ==========  ======  ============
halo, channels      repair    density   placed      routes      over    overflow
==================  ========  ========  ==========  ==========  ======  ============
4 um, empty         placer    0.68      (not run)   -2.359 ns   5.2%    32,822
4 um, 50%           + legal   0.68      +0.538 ns   -8.652 ns   11.0%   75,833
10 um, 40%          + legal   0.68      +0.640 ns   -2.287 ns   8.7%    62,002
12 um, 30%          + legal   0.68      +0.587 ns   -0.734 ns   11.3%   49,391
12 um, 30%          + routes  0.68      +0.587 ns   +0.326 ns   11.3%   49,391
12 um, empty        + routes  0.68      +0.640 ns   +0.236 ns   6.3%    37,663
12 um, empty        + routes  0.65      +0.590 ns   -0.074 ns   24.0%   88,796
12 um, empty        + routes  0.62      +0.557 ns   +0.075 ns   1.9%    26,384
same, seed 2        + routes  0.62      +0.499 ns   +0.335 ns   5.7%    37,373
12 um, empty        + routes  0.56      +0.582 ns   -1.822 ns   6.0%    47,723
==================  ========  ========  ==========  ==========  ======  ============

A second seed at 0.62 moved the area over capacity from 1.9% to 5.7%, so
single placements differ by about as much as the densities between 0.62
and 0.68 do. We kept 0.62, since both of its seeds stayed under the 6.3% of
0.68.

The router of the global route estimate may route the upper layers off the
tracks where they overflow. It did so on every run above but the one at
0.65, whose capacity came out 9% lower and whose overflow is therefore not
comparable. The flow now keeps the estimate to the tracks. Kept so, on the
next netlist (127,667 cells after the allocator paths were shortened), the
densities compare as follows.

========  ==========  ==========  ======  ============
density   placed      routes      over    overflow
========  ==========  ==========  ======  ============
0.68      +0.491 ns   -3.132 ns   23.3%   109,225
0.62      +0.415 ns   +0.060 ns   16.8%   66,445
0.58      +0.526 ns   +0.048 ns   17.9%   61,362
========  ==========  ==========  ======  ============

Holding the flops within two gates of each SRAM's read data in a band above
the SRAM made it worse on that netlist (21.9% over, -0.787 ns on the routes),
so the flow leaves them to the placer.

Open
----

- The floorplan check fails on the scan chains: 24 scan ports give chains of
  1,223 flops, above the planned 1,000. About 30 chains fit the present
  register count.
- The read registers are not held beside their SRAM, so the half-cycle read
  path keeps only 0.075 ns on the routes. Holding them there made the
  congestion worse, as above.
- No clock tree, detailed route or hold repair has run, so hold, the clock
  trunk's layers and the router's view of the pin conflicts are unchecked.
- The IR estimate takes a uniform activity of 0.2, not the workload's.
