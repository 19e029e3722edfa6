Design review
=============

The plan was reviewed before design work, from the requirements and the
plan alone, by working concrete cases through it and recomputing its
budgets. A second round worked through the interface decisions that
followed. Each row below is a fault shown by a failing case. The plan was
changed as the fix column says, and no requirement was eased. Testbench
runs are named by their ``+test=`` plusarg, and layout runs by the title of
their record in ``runs/``. Every testbench run named here passes with one
and with two VCs per class.

A third round worked through the changes made to the architecture after
the first: one VC grant per hop class in each cycle, the class-wide block
of the tail hand-over, and head capture only into an entry that is free at
the start of the cycle, all at one VC per class. Each of its rows (A1 to
A5) was confirmed in a directed simulation of the RTL and is now fixed.
The fixed RTL was simulated on the same cases with one and with two VCs
per class, and the testbench is being extended with them in the runs that
the table names.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Link 0 streams 4-flit packets to the local port on one tag. The
       ejection VC is freed by each tail and allocated again, so the output
       idles one cycle per packet. This hits every ejection stream, and
       every stream with one VC per class, and nine streams fall below
       30 Gb/s.
     - serious
     - At the tail grant the VC passes straight to the same queue's next
       packet when it may use that output and the hand-over is not
       blocked by another requester, as the specification defines.
     - ``workload``, ``back_to_back``, and the ``allocator_pipeline``
       model
   * - R2
     - An output is held by another input while 4-flit packets keep
       arriving. The third head is not captured, so it is read once for
       its route and again to be sent, five reads for four flits. The
       queue never drains and the port stays at 80%.
     - serious
     - Every flit takes the read port once. A head that cannot be
       captured is read once into a head entry and sent from there.
     - ``blocked_output``
   * - R3
     - ``rst_n`` falls just after a ``clk`` edge. The AXI readies were set
       while it was high, so a write completes into a register file
       already in reset and is lost under an OKAY response. Gating the
       readies from the pin leaves -3.18 ns.
     - serious
     - The pin is registered and the core reset comes four cycles later.
       The slave drops its readies at the first ``s_axi_aclk`` edge that
       sees the pin low and raises them after the core leaves reset.
     - ``core_reset`` with the pin falling on each ``clk`` phase during
       writes, and an access in the first cycle after release
   * - R4
     - ``rst_n`` pulses at one router alone while an upstream credit
       counter is at 0. The cleared queue returns no credit, so that VC
       is dead, a resumed body flit is taken as a head, and our restarted
       counters overflow the neighbour.
     - serious
     - ``rst_n`` is machine-wide, at every router and local interface in
       the same cycle, because the links carry no reset handshake.
     - ``core_reset`` in mid-traffic, with the link models reset by
       ``rst_n`` and every credit count checked full on both sides, and
       the ``credit_protocol`` model
   * - R5
     - The switch allocator loop has about 23 gate levels plus clock to
       output, setup and 1 mm of wire, 9.5 to 11.4 ns at the slow corner
       against about 8.76 ns.
     - serious
     - Eligibility is registered with one grant of lookahead, leaving two
       arbiters and a select in the loop. The input stage's choice drives
       the SRAM address. A register beside each macro, at a head latency
       of seven, is the fallback.
     - the loop's slack in *Placement with one virtual channel per
       class*, slow-corner sign-off timing in *First clock tree and
       routing at full size*, and ``latency``
   * - R6
     - The macros block met1 to met4, so every strip-to-center wire passes
       about 444 um of gaps per column, 652 met3 tracks. Four links need
       about 480 wires before clock, scan and reset.
     - serious
     - Crossings are counted against the met1 and met3 tracks of the gaps
       and kept under 70% at the first placement. Write pointers and the
       credit return stay beside each macro. Above 70%, the top macro of
       each column moves inward.
     - crossing count and overflow map in *Placement with one virtual
       channel per class*; settled by routing at the frozen outline: no
       overflow at the global route and no router violation outside the
       SRAM pins (*Whole sign-off at the frozen outline*)
   * - R7
     - A flit sent without credit to a full queue puts one address on both
       SRAM ports in one cycle. The read races the write, the occupancy
       reads 33 and framing is lost.
     - minor
     - A free count per queue, checked before each write. A flit at a
       full queue, or on an illegal tag, is not written and is counted as
       an error.
     - ``protocol_errors``, with the testbench's assertion that no
       address is on both ports
   * - R8
     - Node 0x34 injects a packet for 0x35 on local tag 14 (class 7). One
       rule sends it on class 0 and another drops it as a class 7 arrival.
     - minor
     - The class 7 drop applies only to packets that arrived on a link.
     - ``local_tags`` on tags 14 and 15
   * - R9
     - The crossbar path from the in3 read register to the link 4 output
       register is at least 3.6 mm, about 4.1 mm routed, not the 2.5 mm
       budgeted. It still closes at about 5.2 ns.
     - minor
     - The budget is 4.1 mm and 5.2 ns.
     - slow-corner sign-off timing in *First clock tree and routing at
       full size*
   * - R10
     - Five met4 pins of every SRAM (``din0[12]``, ``din0[15]``,
       ``din0[17]``, ``din0[22]``, ``dout1[3]``) lie within 0.26 um of a
       reserved track at every x shift and in both orientations, so no
       straight met4 drop reaches them. The router makes no jog inside the
       0.62 um strip at the SRAM edge, and detailed routing leaves 71
       violations at these pins and their neighbours.
     - serious
     - Fixed by turning every SRAM by 90 degrees (rows F1 to F13 below).
       Both met4 pin edges are upright, each pin is entered by a via3 at
       the edge and a met3 wire, and no pin lies under a reserved track.
       The upright floorplan's x shifts, met3 edge tracks and ECO wire
       edits are gone.
     - *Turned SRAMs: floorplan trials*: the first detailed route on the
       turned floorplan has no router violation and no antenna violation,
       and the rule check counts no shape on a reserved track
   * - C1
     - A queue of one-flit packets cannot send one flit per cycle even
       when it is not backed up, and a backed-up queue of two-flit packets
       cannot either. A head is captured only into an entry that was free
       at the start of the cycle, and refilling an entry from the SRAM
       takes about four cycles.
     - minor
     - None. The interface document promises minimum rates for a queue
       that streams alone at its input, and full rate for one-flit
       packets is not reached, so the limit stays open.
     - ``back_to_back`` measures the short-packet rates, holds them to
       the minimums and fails on any idle cycle with three or four
       flits
   * - C2
     - The number of head registers was open. One per input deadlocks a
       ring of routers, and one per queue can be overwritten by the next
       head while the first still waits.
     - serious
     - Two head entries per queue, each holding one route, never shared
       between queues.
     - ``blocked_output``, ``random`` with seeds 1 and 2, and the
       ``allocator_pipeline`` model
   * - C3
     - The SRAM has a typical view only. A 10% derate does not cover the
       slow corner, where the kit's cells are up to 1.93 times slower.
     - serious
     - The macro's access and setup times at the slow corner are scaled
       by the slow-to-typical ratio measured on the kit's cells, 1.93.
     - slow-corner sign-off timing in *First clock tree and routing at
       full size*
   * - C4
     - The local interface ignores the reset delay. A flit in the first
       cycle after release is lost, and a short pulse leaves credit counts
       above the queue depth.
     - serious
     - Every neighbour and the local interface apply the same reset delay
       as the router, as the interface document states.
     - ``core_reset`` with a two-cycle pulse, and the ``credit_protocol``
       model, which fails with a delay one stage short at either end
   * - C5
     - After reset every node's ID is 0, so routers that software has not
       configured yet misroute the first packets.
     - serious
     - ``CONTROL.ROUTE_ENABLE``, cleared by reset. No packet is routed
       until software sets it after writing the node ID and dimension
       enables. A packet that waits while the bit is clear is routed with
       the node ID and enables in force when it is set: each input forms
       the mask and ejection bit of every waiting head again before it
       routes (specification, section ECO of release 1.3). A head read
       back in the cycle after the bit is cleared holds off captures and
       refills in that cycle (section Release 1.4).
     - ``local_tags`` and ``config_change``, from release 1.3 the
       bring-up cases of ``core_reset`` (a packet for this node and a
       class 7 packet for it, each sent before the node ID is written) and
       ``config_change`` (a dimension disabled before the bit is set), and
       from release 1.4 the cases of ``config_change`` that clear the bit
       while an input reads its heads back
   * - A1
     - Links 0 to 6 stream 4-flit packets from their class 0 queues to
       links 1 to 7, link 7 ejects and the local input sends to link 0.
       Every tail finds a head of output class 1 waiting, so no hand-over
       takes place and the seven link streams share one class 1 grant
       per cycle. Each of those outputs carries 4 flits in 7 cycles, and
       the router 20.16 Gb/s. Packets of 3, 5 and 6 flits give 16.80,
       23.52 and 26.88 Gb/s. Seven flits or more reach 30.24 Gb/s.
     - serious
     - Fixed. A link hand-over is blocked only by a waiting head whose
       mask includes that link, so each stream is allocated once.
     - ``workload``, in a phase whose link streams share class 0
       (``FIGURE throughput_shared_class_gbps``), 30.24 Gb/s with 3 to 6
       flits; the ``allocator_pipeline`` model (a tail keeps its link
       while no head of another queue waits for it)
   * - A2
     - Links 2 to 5 stream 4-flit class 0 packets to links 3 to 6, and a
       one-flit class 0 packet on link 1 also asks for link 6. Its wait
       blocks every hand-over of the class, so the four streams ask again
       in turn, one per cycle. Link 6's channel is free only in the cycle
       after link 5's tail, when the class arbiter's priority stands just
       past link 4's queue, so link 5's next packet wins every time. The
       packet on link 1 was still waiting after 20,000 cycles. With two
       to four such streams of 2 to 8 flits it starved in 47 of 60 runs
       that varied the length and its arrival. Hop classes then no longer
       guarantee delivery.
     - serious
     - Fixed. Each link of each class has its own round-robin arbiter
       over the requesters that picked it, whose priority moves only
       when that link is granted.
     - ``blocked_output``. In a sweep of 80 runs of steady class 0
       streams, in which it had starved 49 times, the packet was served
       in every run, within 14 cycles.
   * - A3
     - Three class 0 heads are sampled at one edge on links 0 to 2 for
       free links 1 to 3 with credit. Their queues are empty and they
       contend for no channel or port, yet they leave after 6, 7 and 8
       cycles, because the class allocator grants one per cycle. Eight
       such heads, one of them ejecting, take up to 12. The interface
       document meets the seven cycles only by counting any waiting head
       of the class as contention, and with the fallback register beside
       each macro two such heads would take 8.
     - serious
     - Fixed. Heads that pick different links are granted in one cycle
       by their links' own arbiters, and the interface document no
       longer counts a waiting head of the class as contention.
     - ``latency``, with three and with eight such heads all at 6
       cycles; the ``allocator_pipeline`` model (every link that a head
       picked grants one of them in that cycle)
   * - A4
     - Link 0's class 1 queue holds twelve one-flit packets for link 1
       that refill from the SRAM. A one-flit head for link 2 on link 0's
       empty class 2 queue is sampled while a class 1 refill is loaded,
       so it stays in the SRAM and waits for a refill of its own. It
       leaves after 9 cycles at one arrival phase in three, and after 6
       at the others, although it contends for no channel and no output
       port.
     - serious
     - Fixed. A captured head has its own path into the head entries
       beside the refill path, so it no longer waits for a refill of
       another queue.
     - ``latency``, with the head at 6 cycles; the ``allocator_pipeline``
       model shows only that a capture and a refill never load one queue
       in one cycle, since it has one queue per input
   * - A5
     - Link 0 streams 4-flit class 0 packets to link 1, which nothing else
       uses. A class 0 head on link 4 waits for link 3, whose downstream
       holds back the credits of its class 1 channel. For as long as it
       waits every tail on link 1 releases the channel, and link 1
       carries 4 flits in 5 cycles, or 16 in 17 with 16-flit packets.
     - serious
     - Fixed by the hand-over block per link of A1, which a head that
       waits for another link no longer triggers.
     - ``blocked_output``, with link 1 at one flit per cycle while the
       head waits; the ``allocator_pipeline`` model (a tail keeps its link
       while no head of another queue waits for it)

A fourth round worked through the floorplan with the SRAMs turned by 90
degrees, the fix of R10. Rows F1 to F4 come from a first reading of that
change, rows F5 to F13 from a review of the changed plan against the
requirements alone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - Turned, a macro's met4 supply pins are stripes 1.74 um wide along
       its two short ends (``vssd1`` 2.23 um from each end, ``vccd1`` 3.4
       um further in, behind a met4 obstruction). They run parallel to
       the met5 straps, and the 27.2 um strap pitch reaches at most one of
       ``vccd1`` and ``vssd1`` of each macro. Met4 straps cannot reach
       ``vccd1``.
     - serious
     - A met5 strap centred on each of the four stripes, with a via4
       every 3.2 um along the stripe. The macros of a row stand at one
       height and share the eight straps, which run the core's width.
       Regular straps within a spacing of them are left out. The grid
       builder drops the second strap of each 3.4 um pair, so the power
       stage draws these straps itself and checks every stripe's vias.
     - the power stage's checks (4,608 vias, both nets connected); IR
       drop and LVS of the whole sign-off
   * - F2
     - 416.54 um is 0.70 um more than a whole number of met4 and of
       reserved-track pitches, so the two upright edges of a macro sit
       differently on the met4 grid. Placed naively, one edge has no
       legal via3 at any position the router tries (the window is 0 to
       0.16 um inside the edge), and that edge holds all the wired pins
       of one port.
     - serious
     - Each left edge 0.84 um right of a reserved track, with a met4
       track 0.08 um inside it; one met4 track added 0.08 um inside each
       right edge; row bottoms 0.15 um above the met3 grid, so that a
       met3 track runs through every pin centre. The floorplan check
       tests both edges of every macro.
     - *Turned SRAMs: floorplan trials* (no router violation at SRAM
       pins; the floorplan check seen failing on a macro moved 0.5 um)
   * - F3
     - Turned, no met4 pin edge of the local SRAM can face south; one
       short end carries the met3 pins of port 0 or port 1.
     - minor
     - Port 0's end toward the south, the macro a halo and two rows
       above the core edge in the south row, the local receive pins and
       input register at its write side (west). The local write path is
       in the path budgets.
     - *Turned SRAMs: floorplan trials*; timing of the whole sign-off
   * - F4
     - The fallback of moving the top macro of each column into the
       center no longer fits beside the turned local SRAM.
     - minor
     - Dropped. If crossings run high, the column channels are widened.
     - the crossing counts at placement
   * - F5
     - The rows beside the side macros are 34.18 um wide in a column
       channel and about 38 um in an edge strip, inside the halos, and
       the VPWR and VGND met4 straps stand 44.16 um apart, so some of
       these rows cross straps of one net only and that net's rail has
       no feed.
     - serious
     - The grid builder adds a strap of the missing net in such a row
       (three in this floorplan), and the power stage fails if any shape
       of either net is left unconnected. The plan now says so.
     - the power stage's connectivity check on both nets
   * - F6
     - At every met4 strap, the via stacks on the rails block the two
       met3 tracks beside each rail, so only 1,952 of the band's 2,440
       tracks pass a strap column. The placement's crossings are then 74%
       (west) and 81% (east), over the 70% limit.
     - serious
     - No change of arrangement. The band cannot grow within the frozen
       outline, and the crossings come from the units that fill the band
       on both sides of the counting line. The placement report now gives
       both shares, and the route decides: no overflow at the final
       global route and no router violation.
     - *Turned SRAMs: floorplan trials*
   * - F7
     - The plan gave no clock tree for the turned floorplan. The tree's
       quadrant buffers stood at a quarter of the core's width and height,
       now on the inner macros, and their nets ran along the south row's
       top edge on met1 to met3, against the trunk rule. The ``clk0``
       pins of the south row lie at 38.91 um, reachable only from the
       two rows below the halo, and ``clk0`` and ``clk1`` of one macro
       are 1,029 um apart.
     - serious
     - The plan now has a clock tree section. The trunk buffers stand on
       one line across the band between two met5 straps, each quadrant's
       tap on that line at the centre of its sinks and off the macros, so
       the trunk runs on met5 with short met4 legs; the met5 straps are
       27.2 um apart and the trunk has no wider spacing rule. ``clk0`` is
       left out of the end-pin buffers and hangs on its quadrant's tree
       with ``clk1``. Insertion delay and skew have budgets, measured by
       the project's own script over every register and SRAM clock pin.
     - *Clock tree: insertion delay and skew* (0 trunk segments below
       met4, skew 0.52 ns against 0.50 at the slow corner); the rule
       check of the whole sign-off
   * - F8
     - The edge strips were given as 60 um, but that is from the die
       edge. In the core they are 50.06 um (west) and 49.52 um (east),
       and the gaps beside the local SRAM are 209.06 and 212.74 um.
     - minor
     - The plan gives the figures measured in the core.
     - the floorplan report
   * - F9
     - The head storage of one input, 0.035 mm² placed, does not fit in
       the rows of a column channel beside its macro (0.023 mm²), so the
       input units cannot stand on the center side of their columns.
     - minor
     - The plan places the input units in the band, where the placement
       puts them.
     - the unit picture of the placement in *Turned SRAMs: floorplan
       trials*
   * - F10
     - The plan counted 737 reserved tracks, which fits a die about 2,709
       um wide. The frozen die has 745, and only 180 of them run the full
       height clear of the SRAMs, which the chip's route plan needs.
     - minor
     - The plan and the integration notes give 745 tracks and the 180
       full-height tracks by region.
     - the rule check's track count (745)
   * - F11
     - The read address to ``addr1[8:7]`` on the write edge of an outer
       macro runs up to 2.3 mm from the center, not the 1.6 mm budgeted.
     - minor
     - The budget is about 2.3 mm and 4.7 ns of the 8.76 ns.
     - slow-corner timing of the whole sign-off
   * - F12
     - The gaps beside the local SRAM carry the read data of the local
       and the inner macros and the south pins, and the first placement
       congested there, but no count covered them.
     - minor
     - The placement report counts the nets through each gap against
       its met2 and met4 tracks (45% and 62%).
     - the placement report
   * - F13
     - The plan said that all met4 pins of a port lie on one edge, but
       ``addr1[8:7]`` of port 1 is on the write edge, and that the
       output registers stand in the band.
     - minor
     - Wording corrected. The output units stand where the band meets
       the center.
     - none needed


A fifth round worked through the head pipeline of release 1.1 (three
entries per queue and pipelined refills), from the requirements and the
changed plan and interface document alone. Rows H1 to H8 are its findings.
Rows T1 to T3 name the testbench checks that changed with the interface
document's promise, and rows W1 to W6 weaknesses that the patched
testbench, its review and the models showed and that stay open. Every run named here is a run of the
patched testbench (``eco/tb.patch``) on the patched RTL, and passes with
one and with two VCs per class. A later review of a planned fix for row
W1, an input whose queues hold a backlog that moves one flit per cycle
whatever the mix of lengths, worked row W1 again against section Head
entries of the specification and added row W7. Row W7 is the exception
to the runs above: two probes outside CI cover it, one on a model and one
on release 1.2's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - A queue whose head waits for a channel that another input holds,
       or that owns a channel with no credit, counted as served and read
       ahead up to five. Its refills always found three full entries and
       were dropped, and they took the read port from a backed-up queue
       beside it, which fell to 0.68 flits per cycle (0.16 beside seven
       such queues).
     - serious
     - A queue reads ahead of its free entries only while its front head
       can leave in the next cycle: it owns a channel with a credit, drops
       a packet, or asks for VC allocation for the first cycle. A head
       that asked and lost does not read ahead again until it wins.
     - ``back_to_back`` (two queues of one input, full queues with
       packets following), ``blocked_output`` (credits that run out in a
       one-flit stream and return)
   * - H2
     - A backlog of mixed lengths (1, 2, 1, 5, 1, 1, 3 flits) runs below
       one flit per cycle, since each wrong guess of the next head's slot
       drops a refill and the one behind it. The interface document
       promised one flit per cycle for every length from a backlog.
     - serious
     - The promise covers a backlog whose packets have one length, and
       streams of any length that are not backed up. No rate is promised
       for a backlog of mixed lengths (row W1).
     - ``back_to_back`` (mixed lengths streaming, without idle cycles,
       and from a backlog, checked for order and content)
   * - H3
     - The VC allocation path, worst in the synthesis estimate of 1.0,
       gains a select of three entries for the front head's routing
       state.
     - minor
     - The front pointer is decoded and the three entries are selected by
       AND-OR gates. The synthesis estimate and the sign-off's setup
       slack of release 1.1 show the margin (section ECO of release 1.1).
     - slow-corner timing of the release 1.1 sign-off
   * - H4
     - The plan did not say when a refill lands, and its model still
       landed three cycles after issue, which would hold a backlog of
       one-flit packets to about 0.75 flits per cycle.
     - minor
     - The plan gives the refill stages cycle by cycle (issue in r, SRAM
       read in r + 1, landing in r + 2, valid in r + 3).
     - the ``allocator_pipeline`` model
   * - H5
     - The plan's size, unit and scan figures were 1.0's. With about
       20,600 flip-flops, 17 chains are about 1,280 flops long, and
       deriving the chain count again would add scan pins to a frozen
       pin plan.
     - minor
     - The chain count stays 17, so the pins stay as released. Chains are
       about 1,280 flops long and shift in about 51 us. The figures come
       from the release 1.1 netlist.
     - the scan shift check of the release 1.1 layout
   * - H6
     - The plan cited a section on the ECO of release 1.1 that it did not
       have, and did not say how the new flip-flops are placed.
     - minor
     - Added section ECO of release 1.1 with the flow, the frame taken
       from 1.0 and the utilization.
     - the placement and route of release 1.1
   * - H7
     - Read literally, an entry freed only at a grant, so the entry of a
       dropped head never freed.
     - minor
     - The head of a dropped packet takes a grant like any flit, and its
       entry frees then. Wording corrected.
     - ``protocol_errors``, ``config_change`` (drops)
   * - H8
     - The pipeline model still followed 1.0, so the order of speculative
       refills was not model-checked.
     - minor
     - The model follows the 1.1 pipeline (section Model checking).
     - ``make model``
   * - T1
     - Short packets: one-flit packets streaming and from a backlog, and
       two-flit packets from a backlog, were held to one flit in three
       cycles and two in three.
     - check
     - Each is held to one flit per cycle, with no idle output cycle
       between the first and the last flit, as the interface document now
       promises.
     - ``back_to_back``
   * - T2
     - Nine inputs streaming one-flit packets had no check of their own.
     - check
     - Measured like the workload figure and printed as
       ``throughput_1flit_gbps``; the run fails below 30.0 Gb/s.
     - ``workload``
   * - T3
     - Resets and credit stalls were not tried in the middle of a
       one-flit stream with refills in flight.
     - check
     - A machine reset and an AXI reset in the middle of a one-flit
       stream, with heads in the first cycles after each, and credits that
       run out and return, each checked against the reference model and
       the latency and rate promises.
     - ``core_reset``, ``axi_reset``, ``blocked_output``
   * - W1
     - A backlog of alternating one-flit and two-flit packets sends 0.342
       flits per cycle, below the 0.504 of release 1.0 (1, 1, 1, 2: 0.459;
       1, 3: 0.582). A head's body count is known only when its refill
       lands, two cycles after the read, so the SRAM alone locates one next
       head in every two cycles at best. The write port is busy meanwhile
       with the flits that follow as the credits return.
     - open
     - No rate is promised for mixed lengths. A wrong guess could be
       caught one cycle earlier by checking the refill behind a landing,
       but that check would sit on the path to the SRAM's read address.
       An exact scheme must know the packet boundaries before the reads,
       which takes at least 44 bits per queue, or 4,608 flip-flops as a
       mark per slot. The marks would take the core to 63.27% synthesized
       and 71.24% placed, against 62% and 70%, and the chains to 1,569
       flops against 1,400, with no scan pins to add (section Mixed
       lengths of the specification).
     - ``back_to_back`` reports the idle cycles. The cost of an exact
       scheme is worked from the release 1.2 netlists and reports, not
       built.
   * - W2
     - After a backed-up one-flit queue has shared the local output with
       other inputs, the output can idle one or two cycles (one VC per
       class), when a refill lands on three full entries and the queue
       starts its refills again.
     - open
     - The interface document's rule for three one-flit packets still
       holds. The idle cycles are reported, not failed.
     - ``blocked_output`` reports the idle cycles
   * - W3
     - The 1.0 testbench's AXI reset case presents its transfers of the
       first cycle after the reset one ``s_axi_aclk`` cycle late, so that
       cycle itself is not tried there.
     - open
     - The 1.0 check stays as released. The 1.1 patch adds a case that
       presents a write and a read at the first edge after the reset.
     - ``axi_reset`` (1.1)
   * - W4
     - Every rate check of the short packets runs with a credit delay of
       zero or one cycle. Slow credit return with one-flit streams is
       tried only in ``random`` with seed 2, which checks order and
       content, not rate.
     - open
     - The rate promise holds while the neighbour returns the credit of a
       flit sampled at edge k by edge k + ``QUEUE_DEPTH`` - 5 (interface
       document, section Credits); no slower return is measured for rate.
     - ``random`` (seed 2)
   * - W5
     - A queue that owns a channel with a credit but loses its output to
       other inputs keeps reading ahead, and its refills land on three
       full entries and are dropped, in up to two of every three cycles.
       They take turns of the refill arbiter from the other queues of the
       input, never a body read.
     - open
     - Correct by the landing check. The cost is read port cycles and
       SRAM power while the output is contended.
     - the ``allocator_pipeline`` model (observed, not failed)
   * - W6
     - The counterexample case ``heads_behind_dry_channel`` fails a wrong
       fetch rule only when the credits return in one particular cycle;
       at later cycles the wrong rule recovers through a dropped refill
       and the fourth head leaves three cycles late, inside the case's
       bound.
     - open
     - The case tries six return cycles, including the failing one; eight
       other runs of the testbench also fail on that wrong rule.
     - ``blocked_output``
   * - W7
     - Two queues of one input both own a channel with a credit, A with
       two-flit packets and B with one-flit packets, both backed up with
       three valid entries. Both read ahead to five while the picks
       alternate, so A's refill issued in cycle 2 lands in cycle 4 on three
       valid entries and is dropped, and so are those issued in cycles 10
       and 18, although every guess is right. B's entries pay for the three
       lost read port cycles. Its tail releases its channel in cycle 14,
       and from cycle 19 the grants go to A twice and to B once in turn.
     - open
     - None. Judged per input over all its outputs, the input is granted
       in every cycle (293 flits in 293 cycles), and each queue then sends
       one packet in every three cycles. The first worked bound of 0.875
       flits per cycle for the input assumed that each dropped refill
       costs the input a cycle. The RTL probe shows the input granted in
       every cycle instead, and the lost read port cycles come out of B's
       entries. No rate is promised for a queue that shares its input
       (section Shared inputs of the specification).
     - The model probe ``make model-probes``, whose shared-input probe
       must fail after eight cycles, and the RTL probe ``make
       shared-input-probe``, which runs the case on release 1.2's sources
       and gives the cycle figures. Both run outside CI.


A sixth round worked through release 1.2: the ``RELEASE`` field and the
spare cells, from the requirements and the changed plan. It ran on the
1.2 layout of ``f84cc14`` (whose stage script is unchanged since), after
the RTL patch and the layout stage of 1.2 had first been committed, so its
findings changed the plan's text after the layout was made and the layout
was not made again for them. It worked these cases through on copies of
the database: a metal-only fix of the size of the trial patch of row W5 in
one input unit, timed to the nearest spares; spares next to an SRAM halo
and a channel; a bit of the field flipped in metal; the padding rule;
timing repair beside locked cells; and the scan chains and clock tree
after insertion. It found sound: the field bit flip needs only a change of
the li1 to met1 contact and met1, and the changed copy's netlist is
equivalent to the 1.2 RTL with that bit inverted (17 s) and not
equivalent to the unchanged RTL (on ``s_axi_rdata[24]``); the field check
passes on the value 0x13 against an expected 0x13 and fails it against
0x12; the 774 padded cells that the ECO adds have their padding, no side
under one site; every input unit has free sites for repair cells except two AXI port
cells; a group takes 117.61 um² of cells; a chain with its input unit's
spare flops joined would be 1,281 + 72 flops long, under the 1,400 of the
scan plan. Rows S1 to S9 are its faults. Each fix is in the specification,
section Spare cells, unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The trial's fix of row W5 as a metal change on 1.2: the served
       term that it rebuilds feeds the SRAM's read address through the
       refill arbiter, on paths of +0.108 to +0.583 ns. Wired to the
       nearest spares of each kind, those paths end at -0.215 to -1.189
       ns. The plan said the spares held a fix of the trial's size in
       every input unit.
     - serious
     - Open. The plan lists the fix among what a metal change on 1.2
       cannot do: it waits for a release that places new cells, or for a
       form off the read address path. The trial's run record says so.
     - the review's timing of the fix on a copy of the database; run
       record *Release 1.2 ECO*
   * - S2
     - The regions were sized by count: 148 ``nand2`` stand within
       140 um of the 72 queues' served gates, where the fix takes 216, and
       input 3 has 12 within 140 um of its queue control against 24.
     - medium
     - Open. The plan says the count holds by region, not near each
       queue, and does not claim the trial fits. No groups were added,
       since row S1 rules the fix out in metal.
     - the review's count on the 1.2 layout
   * - S3
     - The distance rule took 10 kOhm for the weakest driver. At the slow
       corner ``a21oi_1`` has 23.1 kOhm and ``nor2_1`` 20.4, which reach
       62 to 70 um by the same formula; the rule also left out the
       spare's own delay and the load of its inputs.
     - medium
     - The plan gives each kind's drive and reach, says the 140 um rule
       is derived for the strong kinds and places spares, and that every
       fix is timed on the database before it is taken. The spares were
       not placed again.
     - the Liberty tables of the slow corner
   * - S4
     - SRAM address and data drivers in the column channels, such as a
       repair buffer at +0.186 ns whose nearest spare is 255 um away,
       cannot be mended: a group has one ``buf_4``.
     - medium
     - Listed under what a metal change cannot do.
     - the stage's report of cells held to no distance (285)
   * - S5
     - The plan wired a used spare flop to the nearest leaf clock net,
       which near the queues is mostly behind a head entry's clock gate.
       Two groups of input 3 stand 395 to 538 um from any clock sink.
     - medium
     - The plan takes the nearest leaf of the same clock and gating, an
       ungated one for a register that loads in every cycle. The two
       groups were not moved.
     - the review's search of the clock tree's leaf nets
   * - S6
     - The incremental route of the ECO also routed again 3,409 nets of
       1.1 (about 130 clock nets) and moved via4 on two clock nets, while
       the stage's report counted the 549 nets it gave the router. A
       metal change done the same way would touch met5 and via4.
     - medium
     - The plan and the integration notes say so, give both counts, and
       keep the clock network among the exceptions of met5 and via4 in
       sign-off, with every other shape of those layers held.
     - sign-off's ``[frozen]`` check of 1.2 (3,611 nets routed again,
       placement unchanged)
   * - S7
     - The plan counted 456 ``sedfxtp`` in 1.1; its netlist has 531.
     - minor
     - Corrected.
     - the 1.1 final netlist
   * - S8
     - The plan gave the synthesized cells' utilization (61.63%) but not
       that of the placed cells, which the floorplan check holds to 70%.
     - minor
     - Section Utilization gives both (69.09% placed).
     - the floorplan and scan target check of 1.2
   * - S9
     - Some groups spread 460 to 490 um from their tie cell, where free
       sites run out beside halos and channels, while the plan said each
       group stands together.
     - minor
     - The plan says where and how a fix ties the inputs that it leaves
       unused. The groups were not placed again.
     - the stage's log (spread of each group)
