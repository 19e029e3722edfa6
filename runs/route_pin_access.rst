SRAM pin access under the reserved tracks
=========================================

Review finding R10: met4 signal pins of every SRAM lie on or beside a
reserved met4 track, and the router reached them over the track. This
record covers three changes to the route and the stage after it, each run
on the present netlist (75,064 cells) at the frozen outline, and what is
left. The flow's own figures: router violations and antenna nets from the
route report, shapes from the project's rule check, slack extracted with
the kit's RC rules.

Where the legal way in lies
---------------------------

A signal pin at the bottom edge is a met4 rectangle 0.38 um wide that
reaches 1.06 um into the macro. Inside the footprint, met4 is free only in
the 0.62 um strip along the edge, between the pins. met3 is blocked by a
thin obstruction at 0.62 to 0.76 um, and met1 and met2 from 0.62 um. A
via3 onto the pin cannot stay inside the footprint: its met4 enclosure
needs its centre at least 0.165 um inside the edge, and its met3 pad with
0.3 um of spacing to the met3 obstruction at most 0.16 um. The only way in
that keeps off a reserved track is a met4 wire on a free position outside
the footprint and a met4 jog inside the strip, 0.15 to 0.17 um inside the
edge. The top edge is the same, mirrored.

Route and ECO stages
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - run
     - router violations
     - shapes on reserved tracks
     - trunk below met4
     - signal above met4
     - antenna nets
     - slow setup (ns)
   * - route before these changes (``flow_v2``)
     - 79
     - 150
     - 2
     - 6
     - 8
     - +0.095
   * - one met3 track 0.16 um inside each SRAM edge (``flow_r10a``, ``52436fc``)
     - 66
     - 113
     - 2
     - 0
     - 8
     - +0.097
   * - and a buffer at the halo edge for each SRAM input pin on met3 (``flow_ant``, ``1502851``)
     - 66
     - 113
     - 6
     - 0
     - 1
     - +0.175
   * - and the ECO stage (``build/flow``, ``0fed6d6``)
     - 13
     - 25
     - 6
     - 0
     - 3
     - +0.177
   * - and the ECO stage's clock trunk bridges and diodes (``e6bc48b``)
     - 13
     - 25
     - 0
     - 0
     - 0
     - +0.188
   * - ECO stage alone on the first route (``flow_r10b``, ``1a25e18``)
     - 11
     - 5
     - 1
     - 0
     - 6
     - +0.113

Hold at the fast corner stayed between +0.078 and +0.082 ns in every run.

*Edge tracks.* The router lays its met4 jogs into edge pins along met3
track positions. With the first met3 track 0.34 um inside the edge, every
jog came too near the macro's met4 obstruction. The route stage now adds
one met3 track 0.16 um inside each SRAM edge, found by query, and the jogs
land at the legal height. The six met5 shapes at SRAM edges went with it.

*Pin buffers.* Five of the antenna nets ended at SRAM side pins on met3,
whose gate area of 0.06 um2 allows about 14 um of met3, while the router
left them on met3 for 55 to 260 um. The route stage puts a ``clkbuf_2`` on
the first row site outside the halo in line with every SRAM input pin on
met3 (135 buffers), so the long wire ends at a cell among the rows. The
repair after detailed routing keeps a 15% margin after its first round.

*ECO stage* (``flow/eco.tcl``, ``flow/eco_wires.tcl``). It finds every
SRAM met4 pin within 0.6 um of a reserved track (153 on the present
layout) and edits the router's own wires in place: it slides a via3 on the
pin along the edge strip until its pad clears the track, redraws a jog
0.15 um inside the edge from the free track on the pin's side, lifts vias
set into the macro's met3 obstruction to the strip, and turns a met3 piece
of the clock trunk between two via3 into a met4 jog where it crosses no
reserved track. An incremental detailed route and the antenna repair
follow. On the present layout it moved 95 vias and drew 42 jogs anew, and
left 16 pins as routed. A met3 piece of the trunk that crosses a reserved
track goes onto a met5 bridge between the free met4 tracks on either side,
at the nearest met5 track that keeps the trunk rule's spacing (or met5's
own, where another clock net holds the one track between two straps that
keeps it). A pin still over the antenna ratio after the repair rounds gets
a diode on the nearest free site, preferring sites between the pin's two
reserved tracks.

Router-only trials
------------------

Each was one detailed route from the same global route, against a
reference of 80 violations and 100 shapes on reserved tracks:

========================================================  ==========  ========
trial                                                     violations  reserved
                                                                      shapes
========================================================  ==========  ========
met3 track 0.16 um inside each edge (kept)                66          113
the same at 0.165 um                                      101         15
via-in-pin options of the router                          no change   no change
cross track on met4's own grid                            80          100
extra track on met5                                       135         139
zero-spacing blockers in the 0.3 um gap at the edges      209         109
met3 blockers in the edge strip                           192         109
reservation widened to +-0.45 um                          433         112
a via pad rule of 0.35 um on met4                         no change   no change
the nets beside reserved tracks routed first              no change   no change
the same without timing                                   89          113
spreading off the tracks                                  71          126
legal entries drawn as wire before routing                no change   no change
========================================================  ==========  ========

The router fixes where its via onto a pin goes and does not move it for
obstructions, blockers, pad rules, net order or wire drawn beforehand. Only
the track grid changes where the via lands. A run with the edge tracks left
out and the ECO stage after it gave 11 router violations, 25 shapes on
reserved tracks and -0.005 ns of slow setup, so the edge tracks stay.

What is left
------------

- 13 router violations and 25 met4 shapes on reserved tracks, all at SRAM
  pins. Most are ``dout1[3]`` of each SRAM, 0.2 um beside a track, with
  the macro's wide met4 obstructions 0.6 um from both sides of the pin. The
  wide obstruction wants 0.4 um of spacing, so a 0.3 um jog needs 0.7 um of
  the 0.62 um strip, and no met4 way into this pin keeps the band, that
  spacing and the router's minimum overlap at once (the nearest is 5 nm
  short). The router then enters it with a via3 set into the macro's met3
  obstruction.
- At every x shift, in both orientations, at least five wired met4 pins of
  port 1 lie within 0.56 um of a reserved track (three within 0.3 um): a
  count over the macro's LEF in steps of 5 nm across one track pitch. Such
  a pin has no straight way in from outside the footprint, so the
  placement of the macros alone cannot close R10.

Closing R10 within the rule as written needs another macro orientation
(rotated by 90 degrees, the pins on one vertical edge could sit between
two tracks, but the plan and its floorplan keep the macros unrotated), a
macro abstract with a narrower obstruction at the pins, or the rule's
owner accepting the reservation from 1 um beyond each SRAM edge, which
routed clean in the record *First clock tree and routing at full size*.
