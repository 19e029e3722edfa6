First clock tree and routing at full size
=========================================

We ran the stages after placement (``make route`` and the final stage, in a
folder of our own) on the placement of the one-VC netlist: 65,278
synthesized cells, 15,489 registers, 288 clock gates and nine SRAMs on a die
of 2708.94 x 2083.52 um (5.644 mm2). Each stage takes one to two minutes on
six threads. Detailed routing takes 35 to 60 s.

The layout routes with timing met at both corners, but the router leaves 71
violations, every one of them at an SRAM pin that lies on or beside a
reserved met4 track. No setting of the router or of the reservation closes
them within the rule, so the route stage stops there and the final stage has
not run from ``make``. The figures below come from a final stage run by hand
on that database. They are not a sign-off layout.

.. image:: route_first.png
   :width: 600

Clock tree
----------

The trunk is an H-tree of clkbuf_16 from a root beside each clock port: core
centre, the middles of the west and east halves, the four quadrant centres
and sixteen taps, one in the middle of each sixteenth of the core. The tree
builder then builds the leaf trees below the taps, with the trunk held.

Each leaf tree came out balanced within itself, but not against the other
taps. Taps over the edge strips and the AXI slave carry 40 to 100 registers
and got shallow trees, so their registers were clocked about 1 ns early. The
port registers sit on exactly those taps, so they missed the window of the
port check (500 ps about the mean). Bounding the skew of the tree builder and
building the gated trees first changed nothing. The stage now measures the
mean arrival of each tap's registers and puts delay buffers in front of the
early taps until they reach the latest one.

=====================================  ==========  ==========  ============
tree                                   clk skew    port regs   slow setup
=====================================  ==========  ==========  ============
trees on tap and gate nets alone       2.31 ns     failed      -0.251 ns
trunk held, tree from the taps         1.49 ns     failed      +0.007 ns
same, taps balanced by delay buffers   0.57 ns     0.35 ns     +0.958 ns
=====================================  ==========  ==========  ============

After balancing, the sixteen taps of clk lie within 0.18 ns of each other,
the registers of clk within -0.195 and +0.321 ns of their mean (4.42 ns at
the slow corner), and those of s_axi_aclk, on one tap, within 3 ps. Each
SRAM's clock pins arrive within 0.33 ns of the registers that launch into
them. The scan_en net is a tree of 1,442 buffers in 13 levels with at most 31
loads a net.

Global route
------------

The layer adjustments of the placement stage (0.45, 0.35, 0.2, 0.1) steer
the placer and left overflow on the global route. The route stage keeps back
less capacity, and its last global route must end without overflow before
detailed routing starts.

=========================  ==========  ===========  ============
met1, met2, met3, met4     overflow    slow setup   fast hold
=========================  ==========  ===========  ============
0.30, 0.25, 0.15, 0.05     146 edges   +0.423 ns    +0.098 ns
0.25, 0.20, 0.12, 0.05     14 edges    +0.805 ns    +0.097 ns
0.20, 0.15, 0.08, 0.05     7 edges     +0.366 ns    +0.099 ns
0.15, 0.10, 0.05, 0.00     0           +0.360 ns    +0.099 ns
=========================  ==========  ===========  ============

Each overflowed edge was one track over the kept-back capacity, with free
tracks under it. The route of the last row uses 31.9% of the capacity, most
on met2 (39.5%).

Detailed route
--------------

The first detailed route left 177 violations, all within 1.5 um of the top
or bottom edge of an SRAM. The reservation of a met4 track stopped exactly at
the SRAM edge, so the way into a pin on the track kept less than the met4
spacing from it. The reservation now stops one met4 spacing short of each
SRAM edge (``flow/rules.tcl``). That gap is too short to hold a wire, and it
took the count to 72. Layer ranges for the trunk nets (met4 and met5) and
the signal nets (met1 to met4) followed, since the clock range of the rules
did not reach the trunk nets, which had been routed on met3. Port buffers
left 71::

  overflowed gcell edges       0 at the global route
  router violations            71
  slow  setup    0.347 ns, total      0.00 ns   hold    0.327 ns, total     0.00 ns
  fast  setup    2.940 ns, total      0.00 ns   hold    0.079 ns, total     0.00 ns

Every SRAM has 26 wired met4 pins within 0.6 um of a reserved track. Five of
them (din0[12], din0[15], din0[17], din0[22], dout1[3]) lie within 0.26 um
of the track at any shift and in either orientation, so no straight wire
reaches them from outside the footprint. The only legal way is a met4 jog of
about 1.5 um along the 0.62 um strip inside the SRAM edge, against the
preferred direction. The router makes no such jog. We tried the following
on the same global route:

=================================================  ==========  =====================
trial                                              violations  on reserved tracks
=================================================  ==========  =====================
reservation cut at the SRAM edge                   177         yes, at the edges
reservation cut one spacing (0.3 um) past it       72          99 via pads
jogs drawn as wire before detailed routing         184
the same jogs as special wiring of each net        545
wires allowed off the tracks                       137
reservation cut 0.6 um past the edge               10          257 shapes
reservation cut 1.0 um past the edge               0           376 shapes
=================================================  ==========  =====================

The jogs drawn beforehand are not taken as the way into the pin, so the
router still reaches for the pin on the track. With the reservation cut
1.0 um past each SRAM edge the route closes, but only because vias and
wires then run onto the reserved tracks outside the footprint, every one of
them within 0.49 um of an SRAM edge, which the rule forbids.

A pad bus on such a track already has to stop one met4 spacing (0.3 um)
short of the SRAM, whose pin sits on the track, and it has to leave the
track to pass the SRAM in any case. The access wires take at most 0.49 um
more of a track that is cut there. We propose that the rule reserve the
tracks from 1 um beyond each SRAM edge. The layout stages would then route
clean with the reservation cut at 1 um and the rule check's footprints grown
by the same margin.

Antennas
--------

Antenna repair on the global routes (ratio margin 30%) added 70 diodes, yet
900 nets broke the rule after detailed routing, since the router cures
antennas only on a route that closes. The stage now repairs on the detailed
routes and routes again, up to three times, with the trunk nets released
from dont_touch. That took the count from 900 to 7 and 5. Four of the five
left end at SRAM pins of the unrouted kind below (din0[12], din0[17] and
addr1[6] of two SRAMs), and one is a long net into an a22o gate.

Sign-off
--------

``signoff run signoff/router.toml --only slack,electrical,clocks`` (16
minutes, most of it in the clock check) on the DEF of the hand-run final
stage. The first run had no port buffers. The second had the buffers and the
antenna rounds, with 71 router violations left:

==================================  ==================  ==================
figure                              first run           second run
==================================  ==================  ==================
setup slack, func, ss_100C_1v60     +0.628 ns           +0.471 ns
setup slack, func, tt_025C_1v80     +2.674 ns           +2.552 ns
hold slack, func, ff_n40C_1v95      +0.052 ns           +0.076 ns
hold slack, func, tt_025C_1v80      +0.130 ns           +0.163 ns
clock latency (ss)                  5.05 ns             5.03 ns
clock skew                          0.57 ns             0.65 ns
port skew                           0.35 ns             0.29 ns
clock slew (tt)                     105 ps              103 ps
slack                               passes              passes
clocks                              passes              passes
electrical                          92 unbuffered       passes
                                    ports
==================================  ==================  ==================

In both runs each of the three checks fails only because its row in the
pending list (``router:slack``, ``router:clocks``, ``router:electrical``)
now covers nothing. Total negative slack is 0 at every corner in both modes.

The rule check (``scripts/check_rules.tcl``) on the last routed database
(71 router violations, 5 antenna violations) fails three of its four
checks::

  FAIL reserved met4 tracks               159 shapes on 737 tracks, clearance 0.45 um
  FAIL clock trunk layers                 3 segments below met4 on 11 trunk nets, 137 pieces at pins
  FAIL signal layers                      3 signal shapes above met4, 1683 clock nets (1511 clock shapes above it)
  ok   placement padding                  0 sides under one site among 31943 padded cells of 225 masters

- The shapes on reserved tracks are all at the SRAM pins above, ending up
  to 0.19 um outside the footprint.
- The trunk segments are met3 jogs of 2.1 to 5.8 um on the root net of clk,
  which the router lays despite the net's layer range.
- The signal shapes above met4 belong to one net, at the same SRAM edge.

On a copy of the database with one signal wire moved onto a track, a trunk
net moved to met3, a signal wire moved to met5 and a flop pushed against its
neighbour, each of the four checks counts exactly one fault more (the 1 um
run below, without the trunk's non-default rule, by ``make check-rules-selftest``)::

  reserved met4 tracks: 0 before, 1 on the copy
  clock trunk layers: 564 before, 565 on the copy
  signal layers: 0 before, 1 on the copy
  placement padding: 0 before, 1 on the copy

The check also fails when it cannot read its database, or reads one that is
not an OpenROAD database.

Reservation from 1 um past the SRAM edges
-----------------------------------------

To show what that change gives, we ran the whole flow once more in a
scratch copy of the scripts with the reservation cut 1.0 um past each SRAM
edge and the rule check's SRAM footprints grown by the same 1.0 um. Nothing
of it is committed.

===========================================  ===============================
router violations, antenna violations        0, 0
slow setup, fast hold (extracted)            +0.387 ns, +0.079 ns
rule check                                   reserved tracks, signal layers
                                             and padding pass; 259 trunk
                                             segments below met4
sign-off placement, grid, macros, antenna,   pass (only their pending rows
routing, slack, clocks                       are left); 0 router violations
                                             by sign-off's own checker
sign-off figures                             setup +0.651 ns (ss), hold
                                             +0.075 ns (ff), clock skew
                                             0.55 ns, port skew 0.25 ns,
                                             wire 5.84 m, 786,595 vias,
                                             utilization 63.8%
sign-off electrical                          2 trunk pins over the 0.75 ns
                                             slew limit (0.778 and 0.760 ns
                                             at the delay buffers of two
                                             east taps)
===========================================  ===============================

The router keeps the trunk nets to met4 and met5 only where it can. In this
run the quadrant nets of the west and east taps, which stand over the SRAM
columns and were legalized into the channels, took met1 to met3 for up to
45 um, and their longer, slower wires are what brought the two east taps over
the slew limit. Taking the trunk's non-default rule off made it worse (564
segments). The trunk needs wiring of its own before the detailed route, or
taps placed in the channels with the quadrant nets along them on met5.

Open
----

- The SRAM pins on reserved tracks need a decision outside the layout
  stages: a reservation that starts 1 um beyond each SRAM edge (routes
  clean, as above), or jogs inside the footprint drawn by a tool that can
  make them. The 1 um run was a single detailed route on the stage's global
  route, without the layer ranges and padding of the stage, so its trunk and
  padding figures do not count.
- The clock trunk keeps to met4 and met5 only as far as the router chooses:
  3 short jogs on met3 in the committed flow's run, 259 segments in the 1 um
  run.
- The final stage, GDS, DRC, LVS and IR sign-off have not run on a clean
  route of the committed flow. The GDS of the routed database streams (249 cell layouts, pin
  shapes copied to datatype 20) but has not been through the decks.
- The SRAM timing is an estimate from its typical view.
