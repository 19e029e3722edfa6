Broadway-RTR specification
==========================

Broadway-RTR is the router in the node chip of a 256-node signal-processing
machine whose nodes form a binary hypercube. It has eight link ports, one
per dimension, and a local port to the node. Packets are routed minimally
and adaptively. A packet on its h-th hop travels in hop class h, so the
channel dependency graph is acyclic without an escape channel, and any
dimension in which a packet still differs from its destination is a legal
next hop.

The block runs at 105 MHz in sky130hd and is built flat, as one level. It
holds nine 512x32 SRAM macros (``sky130_sram_2kbyte_1rw1r_32x512_8``), one
per input, and the standard cells whose count is given under Size below.
What is seen at the pins and registers is specified in the interface
document. This document covers how the block is built and why it meets its
targets.


Data flow
---------

A flit is captured by the input register at its pins and written into the
SRAM of its input. Each input has ``NUM_QUEUES`` queues, one per hop class
and virtual channel, each in its own region of the SRAM. The head of a
packet is also held in a head entry of its input unit, while the
routing state of that entry lives in the center with the rest of the
allocation state. An allocated flit is read from the SRAM once, or taken
from its head entry, into the read register. It then passes the 9x9
crossbar and leaves from the output register at the pins of its output.

.. list-table::
   :header-rows: 1
   :widths: 18 8 16 58

   * - Unit
     - Copies
     - Place
     - Contents
   * - ``input_unit``
     - 9
     - beside its SRAM
     - input register, route computation, write pointers, SRAM write
       port, head data, read register, credit return
   * - ``queue_ram``
     - 9
     - macro
     - wrapper of the SRAM, port 0 writes, port 1 reads
   * - ``queue_control``
     - 9
     - center
     - per queue a read pointer, a scan pointer, a fetch pointer,
       occupancy, the owned output channel, the routing state of its
       three head entries (two in release 1.0), registered eligibility
       and the free count of the write side
   * - ``vc_allocator``
     - 1
     - center
     - split by output hop class, a round-robin arbiter per link of
       each class and per ejection channel
   * - ``credit_matrix``
     - 1
     - center
     - one counter per downstream queue, 9 x ``NUM_QUEUES`` counters of
       0 to ``QUEUE_DEPTH``
   * - ``switch_allocator``
     - 1
     - center
     - separable, ``NUM_QUEUES``:1 round-robin per input, then 9:1
       round-robin per output
   * - ``crossbar``
     - 1
     - center
     - 9x9, 37 bits (flit, tag, valid)
   * - ``output_unit``
     - 9
     - where the band between the SRAM rows meets the center
     - output register, credit receive register
   * - ``axi_slave``
     - 1
     - south
     - AXI4-Lite handshakes on ``s_axi_aclk``
   * - ``register_file``
     - 1
     - south
     - configuration and counters on ``clk``
   * - ``reset_delay``
     - 1
     - south
     - registered ``rst_n`` for the core
   * - ``clock_gate``
     - one per head entry in each of two units
     - with its registers
     - wrapper of ``sky130_fd_sc_hd__sdlclkp_1``, test enable from
       ``scan_en``

Queue q of an input occupies SRAM words ``q * QUEUE_DEPTH`` onward. Every
flit is written to the SRAM, including a head that goes straight into an
entry. The SRAM never sees one address on both ports in one cycle. A slot is
read only after it was written, rewritten only after its credit has been
returned, and a flit without credit is never written. The project's
simulation model of the SRAM asserts this.

Routing is done per queue from the head in its entry. The profitable
dimension mask is ``(destination ^ node_id) & dimension_enable``, and a
zero difference means ejection. The rules for drops, classes and the
``ROUTE_ENABLE`` bit are those of the interface document.


Size
----

``VCS_PER_CLASS`` is 1 in the package, because that setting comes nearest
the planned 75,000 cells. A value of 2 stays accepted, and the testbench
runs at both. The cell and register counts below come from our synthesis at
``ss_100C_1v60``, and the other rows follow from the parameters. Release
1.1 adds a third head entry per queue and the refill state, so its counts
stand beside those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``VCS_PER_CLASS`` = 1
     - ``VCS_PER_CLASS`` = 2
   * - queues per input (``NUM_QUEUES``)
     - 8
     - 16
   * - slots per queue (``QUEUE_DEPTH``)
     - 64
     - 32
   * - head entries, 1.0
     - 144
     - 288
   * - head entries, 1.1
     - 216
     - 432
   * - clock gates, 1.0
     - 288
     - 576
   * - clock gates, 1.1
     - 432
     - 864
   * - synthesized cells, 1.0
     - 75,064
     - 145,780
   * - synthesized cells, 1.1
     - 92,721
     - 185,605
   * - registers, 1.0
     - 15,937
     - 27,942
   * - registers, 1.1
     - 20,590
     - 36,825

Every head entry has one clock gate for its head data in the input unit
and one for its routing state in queue control. Of the cells at one VC per
class, about 4,800 are the per-link arbiters of the VC allocator and about
4,700 the capture path into the head entries.


Head entries
------------

Each queue has three head entries, never shared with another queue. One
entry per input would deadlock a ring of routers, because a head that
waits for a busy output then blocks the heads of every other queue of that
input, and those can be the packets that would free the output. The
entries of a queue hold, in order, the heads of its oldest packets that
have not been sent. Release 1.0 had two entries per queue and one refill
in flight, and streamed packets of one or two flits below one flit per
cycle (review case C1). Release 1.1 has the scheme below, applied as an ECO
(section ECO of release 1.1).

* An entry holds the whole 32-bit head flit in the input unit and its
  routing state (ejection, mask, body count) in queue control. It does not
  store the head's SRAM slot. The read pointer locates the packet being
  sent, and a scan pointer per queue locates the oldest head that waits in
  the SRAM without an entry.
* The entries form a ring of three with a front and a load position. A
  head is loaded at the load position and leaves from the front.
* A head is captured from the input register when no older head of its
  queue waits in the SRAM and fewer than three entries of the queue are
  valid at the start of the cycle. Otherwise it stays in the SRAM and is
  read back later by a refill.
* An entry frees when its head is granted, or removed as the first flit
  of a dropped packet, which takes a grant like any flit. It can be loaded
  again from the next edge on, not at the grant's edge, because the send
  stage reads the head data in the cycle after the grant.
* A head is always sent from its entry, and its SRAM slot is passed
  without a read. Body flits are read from the SRAM at their grant, exactly
  once.

Refills are pipelined, so that a backed-up queue of one-flit packets
gets one head into an entry in every cycle. A refill read issued in cycle
r is in flight from cycle r + 1 to its landing in cycle r + 2, one per
stage and input.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Refill stage
   * - r
     - the refill arbiter of the input chooses a queue, whose fetch slot
       drives the SRAM read address
   * - r + 1
     - SRAM read, data after the falling edge into the refill register
       (stage 1 holds the queue and slot)
   * - r + 2
     - landing: slot check against the scan pointer, route computation
       from the refill register, entry load at the edge (stage 2)
   * - r + 3
     - the head is valid in its entry, and a tail grant can hand its
       channel over to it

* A fetch pointer per queue gives the slot of its next refill read. It is
  loaded with the scan pointer at every edge after which the queue has no
  refill in flight: after a capture, after the last landing of a run of
  refills and after a drop. Each refill read advances it by the body count
  of the queue's last loaded head plus one. In a backlog of packets of one length this guess finds
  every next head. A wrong guess is caught when the refill lands, and
  costs the refills behind it.
* A refill read goes out in a cycle in which the read port is not used for
  a body flit, that is, with the pick of a head or with no pick. A
  round-robin arbiter per input chooses among the queues that need one.
* A queue needs a refill when more of its heads wait in the SRAM than it
  has refills in flight, the fetch slot holds a flit of the queue that was
  written and not yet sent, and its valid entries and refills in flight
  add up to less than three. While the queue's front head can leave in the
  next cycle, the bound is five instead of three, because entries free at
  every grant while the refills are in flight. That holds while the queue
  owns an output channel that has a credit, while it drops a packet, and
  in the first cycle in which its front head asks for VC allocation. A
  head that asked and lost does not read ahead again until it wins, so a
  queue that waits does not take the read port from one that sends.
* A refill lands two cycles after its read, in the refill register, and
  loads the load position in that cycle's edge when its slot equals the
  queue's scan pointer, a head of the queue waits in the SRAM, and fewer
  than three entries are valid at the start of the cycle. It then advances
  the scan pointer past the packet, by its body count plus one.
* Otherwise the landed refill is dropped, and the queue starts its refills
  again. The refill of the queue that is one stage behind is cancelled, no
  refill of the queue goes out in that cycle, and the fetch pointer is set
  to the scan pointer.
* The fetch slot is checked against the written, unsent flits of the queue
  (the read pointer and the occupancy), so a refill never reads a slot
  that is being written or was never written. The SRAM rule of section
  Data flow holds with refills in flight.

A captured head and a refilled head reach the entries on paths of their
own, so a capture never waits for a refill of another queue. Every queue's
entries select between the input register and the refill register.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Events on one queue in one cycle
     - Outcome
   * - capture and refill landing
     - cannot load both: a capture needs no head waiting in the SRAM and a
       loading refill needs one, so the refill is dropped and the queue
       starts its refills again from the scan pointer after the capture
   * - capture or landing, and a grant of the front head
     - the load takes the load position if an entry was free at the start
       of the cycle; the front entry frees at the same edge and can be
       loaded from the next one
   * - capture or landing with three valid entries and a grant
     - no load: the captured head stays in the SRAM, the landed refill is
       dropped and the queue starts its refills again
   * - refill landing and a refill read of the same queue
     - both go ahead when the landing loads; when it is dropped, the read
       is not issued and the one behind it is cancelled
   * - landing with a slot other than the scan pointer
     - dropped (a wrong guess of the body count), refills start again
   * - body read of any queue and a refill read
     - the body read takes the port, the refill waits

The argument against deadlock is unchanged: entries are never shared
between queues, the entries of a queue hold its oldest waiting heads in
order, and a queue whose front head cannot leave stops issuing refills once
its entries and refills in flight reach three, so each of its refills then
has an entry when it lands. A dropped refill takes a read port cycle that
no body read wanted, but the round-robin choice may give it ahead of a
refill of another queue of the input.

With one VC per class a queue's head state is as follows, counted from the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 46 16 22 16

   * - Item
     - Cells
     - Cell used
     - Area (mm²)
   * - head data in the input units, 9 x 8 x 3 entries of 32 bits
     - 6,912
     - ``sdfxtp_1``, 26.28 um²
     - 0.182
   * - routing state in ``queue_control``, 15 bits each (mask 8,
       ejection, body count 6)
     - 3,240
     - ``sdfxtp_1``
     - 0.085
   * - clock gates, one per entry in each unit
     - 432
     - ``sdlclkp_1``, 18.77 um²
     - 0.008
   * - entry select, input register or refill register, 32 bits per
       queue
     - 2,304
     - ``mux2_1``, 11.26 um²
     - 0.026
   * - routing state select, capture or refill, 15 bits per queue
     - 1,080
     - ``mux2_1``
     - 0.012
   * - read-out of 24 entries, 32 bits per input
     - about 2,300
     - ``mux4_1``, 26.28 um²
     - 0.060
   * - refill state per queue: fetch pointer 6, last body count 6,
       front 2, load position 2, valid 3
     - 1,368
     - ``sdfxtp_1``
     - 0.036
   * - refill logic per queue: fetch adder, window and slot compares,
       bounds, about 50 cells
     - about 3,600
     - mixed, about 7 um²
     - 0.025
   * - total
     - about 21,200
     -
     - 0.43

Against release 1.0 the table grows by about 9,200 cells and 0.17 mm²:
the third entry's data and state (2,304 and 1,080 flip-flops, 144 clock
gates), the wider read-out (about 860 ``mux4_1``), and the refill state
and logic, which replace 1.0's single front bit and one-refill flag. The
frozen core holds 5.631 mm², of which the SRAMs take 2.561 mm². At 1.0 the
synthesized cells took 0.700 mm², 57.91% with the SRAMs. With 0.17 mm²
more, utilization at the floorplan comes to (0.870 + 2.561) / 5.631 =
60.9%, below the floorplan stage's stop at 62%. The synthesized netlist
gives the real figure (section ECO of release 1.1).

The head data, its select and its read-out come to about 0.030 mm² of
cells per input, 0.052 mm² placed at 58%. That is more than the rows of a
column channel beside one macro hold (34.18 x 683.1 = 0.023 mm²), so the
input units stand in the band between the SRAM rows, next to the read
edges of the inner columns.

The switch allocator loop (arbitration, credit check, queue pointer
update) gains no gate level. Its worst path at 1.0 runs from
``eligible_q`` of a queue control through the input and output arbiters to
a credit counter, with +0.314 ns at the slow corner in the whole sign-off
of release 1.0 (record *Release 1.0: sign-off, release run and hand-off
views*). The new state enters
it only where a grant selects between prepared values: the front pointer
counts modulo three instead of toggling, and the next head's routing state
for the hand-over is a 3:1 select on registers, made before the grant. The
refill read no longer waits for the grant (1.0 landed a refill that
reused a picked head's entry only if the head was granted), so the path
from the output stage's grant into the refill registers is gone. The
refill issue still follows the input stage's pick, through the
round-robin choice among the queues' registered needs, as in 1.0. The
landing decision compares the refill register's slot with the scan
pointer, both registers, and drives the entries' clock gates and the
cancel of the stage behind it.

Short packets now stream at one flit per cycle. A stream of one-flit
packets keeps two entries valid: the head granted in this cycle and the
one granted in the next, so the third is free for the head that arrives.
From a backlog the refill reads go out in every cycle, each guessing a
body count of zero, and each lands into the entry that the head granted
two cycles before it left. Two-flit packets from a backlog read a body in
every second cycle and a refill in the others. The testbench run
``back_to_back`` measures every short-packet rate and holds each to one
flit per cycle, together with the streams of three and four flits.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Packet length
     - Streaming (flits per cycle)
     - From a backlog, one VC per class
     - From a backlog, two VCs per class
   * - 1 flit
     - 1.000 (1.0: 0.348)
     - 1.000 (1.0: 0.340)
     - 1.000 (1.0: 0.348)
   * - 2 flits
     - 1.000 (1.0: 1.000)
     - 1.000 (1.0: 0.681)
     - 1.000 (1.0: 0.696)
   * - 3 or 4 flits
     - no idle cycle
     - no idle cycle
     - no idle cycle

These rates hold for a queue that streams alone at its input, to an output
with credits and no other requester, and from a backlog for packets of one
length. A refill waits for a free read port, so a queue beside another
queue of its input that reads body flits in every cycle can fall below
them. In a backlog of mixed lengths each wrong guess of the next head's
slot costs idle cycles: a backlog of alternating one-flit and two-flit
packets sends about one flit in every three cycles. The interface document
gives the rates that are promised.

Mixed lengths
~~~~~~~~~~~~~

A backlog of mixed lengths stays below one flit per cycle in this outline.
The fetch pointer guesses where the next head starts from the body count of
the last loaded head, and the true count is known only when a refill lands,
two cycles after its read. From the SRAM alone a queue can therefore locate
one next head in every two cycles at best, where a backlog of one-flit
packets needs one in every cycle. The write port cannot serve as a second
read port, because while a backlog drains the sender writes the freed slots
again as their credits return. The mixed-length cases of ``back_to_back``
are such backlogs. Each fills its queue with ``QUEUE_DEPTH`` flits while
``ROUTE_ENABLE`` is clear and sends about 2 x ``QUEUE_DEPTH`` more as the
credits come back.

An exact scheme must know the packet boundaries ahead of the reads. A queue
of 64 slots that holds one-flit and two-flit packets can be divided into
packets in F(65) = 17,167,680,177,565 ways, about 2^44, so the boundaries
take at least 44 bits per queue, 3,168 flip-flops for the 72 queues. The
simple form is a mark per slot, set when a head is written, which takes
9 x 512 = 4,608 flip-flops. The SRAM word has no spare bit for it, since the
flit fills all 32. Neither form fits release 1.2, even before the logic that
sets and reads the bits.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Limit
     - Release 1.2
     - With 3,168 bits
     - With a mark per slot
   * - synthesized cells and SRAMs, stop at 62% of the core
     - 61.63%, 0.021 mm² left
     - 62.76% (0.063 mm²)
     - 63.27% (0.092 mm²)
   * - placed cells and SRAMs, limit 70%
     - 69.09%, 0.051 mm² left
     - 70.57% (0.083 mm²)
     - 71.24% (0.121 mm²)
   * - flops per ``clk`` chain, limit 1,400
     - 1,281, room for 1,914 more in the 16 chains
     - 1,479
     - 1,569

The core holds 5.631 mm². The synthesized netlist counts a plain register
as ``dfxtp_1`` (20.02 um²), and scan insertion replaces it with
``sdfxtp_1`` (26.28 um²), the cell of most of the design's scan flops. The
chain count cannot grow, because the scan ports are pins of the released
abstract. An exact scheme therefore needs a new outline and pin plan, and
review row W1 stays open.

Shared inputs
~~~~~~~~~~~~~

Two queues of one input share its read port and its picks, and each reads
ahead to the bound of five while its front head can leave in the next
cycle. When the picks alternate between them, each queue is granted at
most in every second cycle, so a refill read ahead can land on three valid
entries and be dropped although its guess was right. ``make
shared-input-probe`` runs the case on the sources of release 1.2 in a
directed testbench of its own, outside CI. Queue A (class 1) holds
two-flit packets and queue B (class 4) one-flit packets, both on input 3
and backed up with three valid entries, and more flits arrive as the
credits return. Their outputs have credits and no other requester. Cycle 0
is the cycle in which both front heads ask for VC allocation. The table
below follows the cycle table that the probe prints.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Events
   * - 0
     - both heads ask for VC allocation, and A issues a refill of its fourth
       head (slot 6)
   * - 1
     - A's head is granted, and B issues a refill
   * - 2
     - B is granted, A's refill loads the entry that A's head freed, and A
       issues a refill of slot 8
   * - 3
     - A's body flit is granted and takes the read port, and B's refill
       loads
   * - 4
     - B is granted, and A's refill of slot 8 lands on three valid entries
       and is dropped
   * - 5 to 11
     - A reads slot 8 again, the picks still alternate, and B's valid
       entries fall to two and then to one
   * - 12
     - A's refill of slot 12, issued in cycle 10, is dropped in the same way
   * - 14
     - B's tail finds no next head in its entries and releases its channel,
       so B asks for VC allocation again before its next packet
   * - 19
     - B has no valid entry, and A is granted in two cycles in a row
   * - 20
     - A's refill of slot 16, issued in cycle 18, is dropped
   * - 21 on
     - the grants go to B, A and A in turn, with no further drop

Each drop costs one read port cycle, and B's entries pay for it. The input
is still granted in every cycle: 293 flits in 293 cycles while both queues
held flits, and 773 in 773 with 512 flits in each queue. From cycle 17 on
each queue sends one packet in every three cycles, two flits of A and one
of B. The first worked bound of 0.875 flits per cycle for the input
assumed that each dropped refill costs the input a cycle. The probe
shows the input granted in every cycle instead, and the lost read port
cycles come out of B's entries.

The probe runs three more cases, each with a grant in every cycle while
both queues hold flits:

* with the two classes swapped, A's refills are dropped in cycles 5, 13
  and 21, and 294 flits leave in 294 cycles
* with the two lengths swapped, B's refills are dropped in cycles 5, 13
  and 21, and 294 flits leave in 294 cycles
* with three-flit packets in A, A's refills are dropped in cycles 4, 10 and
  16 and B's in cycle 263, and 264 flits leave in 264 cycles

It must also fail on two inputs. With B's stream left out, no cycle has
flits in both queues, although A's refill issued in cycle 1 is dropped in
cycle 3 on three valid entries. With one-flit packets in both queues, the
input is granted in all 383 cycles and no refill is dropped.

We therefore take the rate of a shared input per input, over all its
outputs. The interface document promises none, for one of its queues or
for the input. Review row W7 keeps the case, and the model probe of
section Model checking reproduces the drop.


Allocation
----------

The VC allocator is split by output hop class. The paper "Crossbar Analysis
for Optimal Deadlock Recovery Router Architecture" (section 3.2, Decoupled
Designs) splits a router crossbar into sub-crossbars by virtual network,
which pays off when packets seldom change network. Hop classes make that
split exact for the VC allocator. A packet in class c can only ask for
class c + 1 on a link, so each output class has its own small allocator.

* Output class k (1 to 7) is asked for only by the link queues of class
  k - 1, which are 8 x ``VCS_PER_CLASS`` queues for 8 x ``VCS_PER_CLASS``
  link VCs.
* Output class 0 is asked for only by the ``NUM_QUEUES`` local queues.
* An ejection VC keeps the queue's tag, so the ejection channel of a queue
  index is asked for only by that queue of the nine inputs, one 9:1
  arbiter per channel.

Within a class, each requester picks one link of its mask that has a
channel of the class free with a credit. It takes the first such link
counted from a starting link of its own, which differs between
requesters, and with two VCs per class VC 0 is taken before VC 1. Each
link of each class then has its own round-robin arbiter over the
requesters of the class that picked it. The arbiter's priority moves only
when its link is granted, so a requester that waits for a link rises
until it is served. Heads that pick different links are granted in the
same cycle. Each ejection channel keeps its own arbiter and grants one
queue per cycle.

Two requesters can pick the same link in one cycle while another link in
one of their masks stays unused for that cycle. The loser picks again in
the next cycle, and the per-link priorities bound how often it can lose.
A unified allocator would arbitrate all queues of the nine inputs against
every output VC. We keep one unified 9x9 crossbar.

The switch allocator closes one loop per cycle, so that a queue streams one
flit per cycle. A queue requests when it owns an output VC, holds a flit
and that VC has a credit. Each queue owns at most one output VC and each VC
has at most one owner, so a queue's next eligibility depends only on its
own grant. We register eligibility with one grant of lookahead (eligible if
granted, eligible if not). The loop is then the input arbiter over the
``NUM_QUEUES`` queues of an input, the 9:1 output arbiter and a final
select of the next pointer, occupancy, credit count and eligibility. The
input stage's choice drives the SRAM read address directly, and the output
stage's grant only qualifies the read data.

The tail grant releases the output VC. When the next packet of the same
queue is routed to allow that output, the VC passes to it at the tail
grant without VC allocation, unless the hand-over is blocked. Without this
hand-over every ejection stream, and every stream with one VC per class,
would lose a cycle per packet.

* An ejection channel is blocked when another queue requests it.
* A link channel is blocked when a head of the same output class waits
  for VC allocation with that link in its mask. With two VCs per class it
  is blocked only when the link's other channel of the class is not free
  with a credit too.

A blocked hand-over releases the VC, which is legal at the pins but costs
the idle cycle.

The input unit writes a flit only when its queue has a free slot. Queue
control makes that free count from the occupancy and the grants of the
last three cycles, whose credit bits have not yet reached the sender, so a
queue counts as full exactly when a sender that keeps the credit rule has
no credit left.


Pipeline
--------

Cycles are counted from the cycle in which a head is valid on the receive
pins.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - flit on the receive pins, captured by the input register
   * - 1
     - route computation, SRAM write, head captured into its entry
   * - 2
     - VC allocation
   * - 3
     - switch allocation, whose input stage drives the SRAM read address
   * - 4
     - SRAM read, data after the falling edge into the read register (a
       head is loaded from its entry instead)
   * - 5
     - crossbar, captured by the output register
   * - 6
     - flit on the transmit pins

The limit is seven cycles and we use six, keeping one in reserve. If placed
timing cannot meet the read address path, a register beside each macro
takes the reserve cycle and the head latency becomes seven.

The credit round trip that limits one virtual channel starts with a grant
in switch allocation in cycle g. The flit passes the read register and our
output register and is sampled by the neighbour at edge g + 3. The
neighbour's credit bit for it, sampled at our pins at edge j, passes our
credit receive register into the credit counter and the registered
eligibility, and can serve a grant in cycle j + 2. Our part of the loop is
five cycles, so a virtual channel streams while the neighbour's credit for
a flit that it sampled at edge k reaches our pins by edge
k + ``QUEUE_DEPTH`` - 5. The peak throughput is
9 x 32 bit x 105 MHz = 30.24 Gb/s, so the workload may lose at most one
cycle in 126 on each port to reach 30 Gb/s.


Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 9.523 ns
     - data path, allocators, register file, counters
   * - ``s_axi_aclk``
     - 19.046 ns
     - AXI slave only, ``clk`` divided by two outside the block, rising
       with every other ``clk`` edge

The two clocks come from one source and are timed together, so the paths
between the AXI slave and the register file have no synchronizer. Each
clock is defined on its own port with its own waveform, so the AXI ports are
timed against the clock they arrive with.

* Functional mode (``func``) has both clocks at their periods above.
* Shift mode (``shift``) has both clocks at 40 ns, 25 MHz.

``rst_n`` is machine-wide and passes ``RESET_DELAY`` flops in
``reset_delay`` before it resets the core synchronously. The core reset net
reaches every core flop, so it is buffered as a tree and timed as a normal
data path from the last stage. ``s_axi_aresetn`` resets only the AXI slave.
The cycle-exact behaviour is in the interface document.

The AXI slave passes each write and each read to the register file as a
request that the register file acknowledges (``wr_request`` and
``wr_done``, ``rd_request`` and ``rd_done``). A request stays high until it
is acknowledged, and a new one waits until the acknowledge has fallen, so
neither reset alone can make the register file take a transfer twice or
take one that was never requested. The error bit of the response is
registered when the register file takes the request. The slave takes one
write every three ``s_axi_aclk`` cycles.

The slave drops its readies from the first ``s_axi_aclk`` edge that samples
``rst_n`` low and raises them when the core has left reset. A one-cycle
pulse sampled at a ``clk`` edge between two ``s_axi_aclk`` edges is not
seen by the slave. A write accepted at the last ``s_axi_aclk`` edge before
the core reset then keeps its request up through the reset and lands once,
after the core has left it. Either way no transfer lands in a register file
that is in reset.

Gating the AXI readies from the ``rst_n`` pin directly would leave 9.523 -
3.8 - 8.6 - 0.3 = -3.18 ns of slack. This is why the pin is registered and
the core reset delayed.


Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle with width 1.3 times height, at 58% utilization
of cells and macros over the core. Padding is not counted as cell area. The
core is at least 10 um inside the die on every side. The margins, 10.12 um
at the sides and 19.04 um at top and bottom, were fixed with the outline
and keep the core a whole number of sites and rows.

* Macro area A_m is 9 x 683.1 um x 416.54 um = 2.561 mm², from the macro's
  LEF.
* Cell area A_c is the synthesized netlist's.
* Core area is (A_c + A_m) / 0.58.
* The die height h solves (1.3 h - 2 m_x)(h - 2 m_y) = (A_c + A_m) / 0.58,
  with the margins m_x and m_y, and is rounded up to whole rows. The width
  is rounded to whole sites.
* The 7 mm² cap (3,017 um by 2,321 um) allows up to about 1.41 mm² of
  cells.

RTL freeze
^^^^^^^^^^

The RTL is frozen at commit ``41673eb``, the fix of review rows A1 to A5.
The outline was fixed then from that netlist's measured cell area by the
rule above, and ``flow/settings.tcl`` now holds it as a fixed die
(``frozen_die_width``, ``frozen_die_height``). Later netlists keep this
outline. The floorplan stage reports their utilization on it and stops if
one fills more than 62% of the core. An RTL change after the freeze needs a
reason from a report, a review finding or a failing test, named in its
commit.

The figures come from the floorplan of that netlist (``make floorplan``,
``build/flow/reports/floorplan.rpt``), the same as in the record *Layout
after the allocator fix*.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Frozen outline
   * - cell area A_c, synthesized netlist of 75,064 cells
     - 700,174 um²
   * - core
     - 2720.44 um x 2069.92 um = 5.631 mm²
   * - die
     - 2740.68 um x 2108.00 um = 5.777 mm², width 1.3001 times height
   * - utilization at the floorplan, padding not counted
     - 57.91%
   * - halo around each SRAM, kept free of cells
     - 12 um

Placement
~~~~~~~~~

.. code-block:: text

                  north: no pins, reserved met4 tracks run north-south
   +----+--------+--+--------+----------------------+--------+--+--------+----+
   |    | in3    |  | in2    |                      | in6    |  | in7    |    |
   |    | W    R |ch| W    R |  queue_control x9    | R    W |ch| R    W |    |
   | W  |        |  |        |  vc_allocator        |        |  |        | E  |
   |    +--------+--+--------+  switch_allocator    +--------+--+--------+    |
   |link  0..3     input and output registers,  credit_matrix, crossbar  4..7 |
   |    +--------+--+--------+--+-----------+--+   +--------+--+--------+    |
   |    | in0    |  | in1    |  | in8 local |  |   | in5    |  | in4    |    |
   |    | W    R |ch| W    R |  | W       R |  |   | R    W |ch| R    W |    |
   +----+--------+--+--------+--+-----------+--+---+--------+--+--------+----+
            south: AXI4-Lite, local port, clocks, reset, scan

   W: write port (din0, met4 edge)   R: read port (dout1, met4 edge)

* The SRAMs are turned by 90 degrees and stand in two rows. Each side has
  two columns of two, an outer one beside the edge strip and an inner one
  beside the center. The local SRAM stands between the inner columns in
  the south row. A turned macro is 416.54 um wide and 683.1 um tall.
* West macros are ``MXR90`` and east macros ``R90``. Both met4 pin edges are
  then upright: port 0 (``din0``, ``addr0[1:0]``, ``wmask0``, and
  ``addr1[8:7]``) on the outer side and port 1 (``dout1``, ``addr1[1:0]``,
  ``clk1``) on the inner side. Port 0's met3 end (``clk0``, ``csb0``,
  ``web0``, ``addr0[8:2]``) is at the south end of every macro and port 1's
  (``addr1[6:2]``, ``csb1``) at the north end.
* The outer column's write edge faces the die edge and its read edge the
  channel between the columns. The inner column's write edge faces that
  channel and its read edge the center. The local SRAM is ``MXR90`` too,
  with its write edge toward the local port pins west of it.
* Data flow on a side: link pins, input register, write edge; read edge,
  read register, crossbar in the center, output register, link pins.
  Everything an outer macro reads, and everything an inner macro of links
  1, 2, 5 and 6 is written with, goes through the band between the rows.
* The band between the rows, 663.98 um tall, holds the input units and
  most of the queue state, the center holds the allocators and the
  crossbar, and the output units stand where the band meets the center. All allocation state stays in the band and
  the center, the routing state of the head entries included, so the
  switch allocator loop stays short.
* Both rows stand 19.87 um from their core edge, a halo and two rows more,
  so that every end pin on met3 has room for its buffer and the rows under
  the ends get taps. The outer columns stand 60 um from the die edge, 50.06
  um (west) and 49.52 um (east) from the core edge. The channels between
  the columns are 58.18 um, the center between the inner columns 838.34
  um, and the gaps beside the local SRAM 209.06 um (west) and 212.74 um
  (east).
* The flow finds macros, pins and registers by query and places them from
  this plan. The pin order is a file of its own.

Before the first run we compared this arrangement with its mirror in y,
the rows meeting in the middle of the core, by the floorplan's figures. The
mirror has two bands of 332 um at the core edges instead of one of 664 um,
the same 2,440 horizontal tracks in all. But each band then carries only
the links and macros on its own half, the inner macros' read edges face
the middle of the center away from both bands, and the local SRAM, which
must stand a halo and a row from the south edge, fills the south band's
mouth into the center. We kept one band.

The first placement had 100 um column channels and the AXI4-Lite pins east
of the local SRAM. Its global route was congested where the band meets the
center and in the gap east of the local SRAM, where the read edges of the
local and the east inner macro face each other. Narrower channels (58 um,
62% of their tracks at placement) widen the center by 80 um, and the AXI
pins moved west of the local SRAM. The record *Turned SRAMs: floorplan
trials* has both placements.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Edge
     - Ports
     - Pins
   * - west
     - links 0 to 3, 106 pins each
     - 424
   * - east
     - links 4 to 7
     - 424
   * - south
     - local port (106), AXI4-Lite (108), ``clk``, ``rst_n``,
       ``scan_en``, 17 scan inputs and 17 outputs
     - 251
   * - north
     - none
     - 0

The links of the outer columns (0, 3, 4, 7) stand beside their own macro,
683 um of edge, so their pins are 6.4 um apart. The links of the inner
columns (1, 2, 5, 6) share the edge beside the band, about 146 um each. The
south pins stand beside the local SRAM, whose south end leaves only 19.87
um to the core edge: AXI4-Lite, the local receive side, test, reset and
both clocks in the 209 um west of it, on its write side, and the local
transmit side and the scan outputs in the 209 um east of it. Side pins are
on met3 and south pins on met2. The two clock pins are on met4, off the
reserved tracks.

Crossings
~~~~~~~~~

The macros block met1 to met4, so every east-west wire between a link pin
or an outer macro and the center crosses the band between the rows, and
every wire from an outer macro's read edge or to an inner macro's write
edge runs along the channel between the columns.

* The band has 976 met3 tracks (0.68 um pitch) and 1,464 met1 tracks
  (0.34 um pitch, two of eight taken by the rails), 2,440 in all.
* A column channel of 58.18 um has 126 met2 tracks (0.46 um pitch) and 47
  met4 tracks (0.92 um pitch less the reserved quarter), 173 in all.

* Each gap beside the local SRAM is about 210 um wide, with about 450
  met2 and 170 met4 tracks.

At every met4 strap the via stacks on the rails block the two met3 tracks
beside each rail, so a long east-west wire passes a strap column on only
half of the met3 tracks: 1,952 tracks in the band, not 2,440.

The placement stage counts, for each side, the nets that cross the line
one halo beyond the inner column's read edge other than at that edge; for
each channel, the nets with an SRAM pin on an edge facing it; and for each
gap beside the local SRAM, the nets with a terminal in it below the row's
top edge and one above. The limit at placement is 70% of the tracks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Channel
     - Nets
     - Share of the tracks
   * - band, west crossing
     - 1,449 of 2,440
     - 59%
   * - band, east crossing
     - 1,588 of 2,440
     - 65%
   * - each column channel, south and north, both sides
     - 107 of 173
     - 62%
   * - gap west of the local SRAM
     - 280 of 624
     - 45%
   * - gap east of the local SRAM
     - 391 of 635
     - 62%

Against the 1,952 band tracks that pass a strap column, the band counts are
74% (west) and 81% (east), over the limit. We keep the arrangement because
the route decides it: the global route of that placement has no overflow,
and the detailed route no violation (record *Turned SRAMs: floorplan
trials*).

The band counts are high because the input units, output registers and
queue control fill the band on both sides of the counting line, so many
nets within one unit cross it. They come from the placement of the run
recorded in *Turned SRAMs: floorplan trials*.

If a later placement needs more, the channels between the columns are
widened first, at the cost of the center.

Reserved tracks and SRAM pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The met4 pitch is 0.92 um with its first track at 0.46 um, so every fourth
track lies at x = 0.46 + 3.68 k um from the die origin, 745 tracks across
the die. Each is a routing obstruction over the full die height, cut at
the SRAM footprints. The cut stops one met4 spacing (0.3 um) short of each
SRAM edge. 180 of them run the full height clear of every SRAM, 174 inside
the core.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Region
     - Full-height tracks
   * - west edge strip
     - 17
   * - west column channel
     - 16
   * - gap west of the local SRAM
     - 57
   * - gap east of the local SRAM
     - 58
   * - east column channel
     - 16
   * - east edge strip
     - 16

A turned macro has its met4 pins on its two upright edges, each edge at
one x: port 0 and ``addr1[8:7]`` on the write edge, the rest of port 1 on
the read edge.
Each pin is a stub 1.06 um long and 0.38 um tall that starts at the edge.
The pins start on a 0.68 um grid along the edge, so the row heights are
chosen to put a met3 track through every pin centre (bottom edges 0.15 um
above the met3 grid, 38.91 um and 1,385.99 um). A via3 onto a pin is legal
only from the edge to 0.16 um inside it, where its met3 pad keeps its
spacing to the macro's met3 obstruction at 0.62 um. The wire then leaves
along met3, its preferred direction, and crosses the reserved tracks
below them.

The macro's width, 416.54 um, is 0.70 um more than a whole number of met4
pitches (and of reserved-track pitches), so its two upright edges sit
differently on the met4 grid. Each left edge is placed 0.84 um right of a
reserved track, which puts a met4 track 0.08 um inside it. The right edge
then ends 1.54 um past a reserved track, 2.14 um short of the next, with
no met4 track in its 0.16 um window, so the floorplan stage adds one met4
track 0.08 um inside each right edge (five, one per column). Both edges
keep their reserved tracks more than 0.6 um away. The floorplan check
holds every macro to these positions.

The met3 end pins are reached from met2 below. An SRAM input pin on met3
carries only 0.06 um² of gate, so the route stage drives each signal pin
there from a buffer on the first row outside the halo, in line with the
pin. ``clk0`` is left to the clock tree.


Clock tree
~~~~~~~~~~

Each clock pin on the south edge feeds a root buffer just inside the core.
The root of ``clk`` drives a centre buffer in the middle of the band
between the SRAM rows, which drives one buffer in the middle of each half,
and each of those drives two taps, one for each quadrant. Below each tap
the tree builder makes one tree over its quadrant, edge strips, SRAM clock
pins and clock gates included, 3,500 to 4,300 sinks a tap. The trunk
buffers are ``clkbuf_16``. ``s_axi_aclk`` clocks only the AXI slave (104
registers), and its root drives one tap at the centre of those registers,
behind delay buffers that bring its mean arrival to that of ``clk`` at the
clock tree stage.

* The centre, half and tap buffers stand on one line across the band,
  midway between two met5 straps. The trunk then runs east-west on met5
  and leaves it on met4 only to climb from the root through the gap west
  of the local SRAM and for the short legs to the taps, half a strap step
  (27.2 um) above and below the line.
* Each tap stands at the centre of the sinks of its quadrant, off the
  SRAMs, their halos and the channel blockages. Quadrant centres fall on
  the inner macros.
* The trunk has no wider spacing rule. With double spacing the global
  router found no room for it on met5 between the straps and took its
  long legs to met3.
* ``clk0`` of each macro is on the met3 end at the south, 41.67 um from
  the write edge, and ``clk1`` on the read edge 28.8 um from the north
  end, 1,029 um apart. Both are sinks of their quadrant's tree like any
  register, and the SRAM's view gives them no internal delay, so they are
  held to the same window as the flops.

We budget the mean arrival of ``clk`` at its sinks at 5.0 ns at the slow
corner and 1.8 ns at the fast corner, and its skew over all sinks at 0.50
ns and 0.20 ns, with the registers on port paths within 0.25 ns of the
mean.

* The trunk runs about 1.05 mm from the south edge to the band's centre
  and up to 0.7 mm along the line to a tap. The root and three stages of
  ``clkbuf_16`` take about 2 ns at the slow corner. A tree of about 4,000
  sinks has six or seven levels of 0.3 to 0.7 ns.
* The 5% derate acts on the part of two clock paths that they do not
  share, everything below the centre for registers on different taps,
  about 3 ns at the slow corner. A path across the die loses 2 x 0.05 x 3
  = 0.3 ns of setup to it, and its skew on top. The switch allocator loop
  and the paths from queue control to the credit counters cross the die.
* Every input register needs hold delay equal to the insertion delay at
  the fast corner, about 1.6 ns. The hold repair adds it to every input
  path.
* The specification's window for registers on port paths is 0.5 ns about
  the mean. Half of it is kept for the difference between the flow's
  extraction and sign-off's.
* ``s_axi_aclk`` should land within 0.3 ns of ``clk`` at the slow corner
  and 0.1 ns at the fast corner, since the paths between the AXI slave
  and the register file have no synchronizer. Its delay buffers are
  matched on the placement estimate and do not grow with routing as the
  wire of ``clk`` does.

The project's script ``scripts/clock_tree.tcl`` (``make clock-tree``)
measures every register and SRAM clock pin on the extracted parasitics of
the ECO stage, one corner a session. The sign-off command's own figures
count one level's registers only. The figures below are from the layout
of commit ``1d3530a``.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - Figure
     - Budget
     - Measured
   * - ``clk`` mean arrival, slow
     - 5.0 ns
     - 4.54 ns
   * - ``clk`` mean arrival, fast
     - 1.8 ns
     - 1.59 ns
   * - ``clk`` skew over 15,851 sinks, slow
     - 0.50 ns
     - 0.52 ns (missed)
   * - ``clk`` skew, fast
     - 0.20 ns
     - 0.15 ns
   * - ``s_axi_aclk`` mean against ``clk``, slow
     - within 0.3 ns
     - 0.67 ns early (missed)
   * - ``s_axi_aclk`` mean against ``clk``, fast
     - within 0.1 ns
     - 0.15 ns early (missed)

The slow-corner skew of 0.52 ns is 0.02 ns over its budget. It lies inside
the quadrant trees (flops 0.44 ns, gated flops 0.41 ns). The early
``s_axi_aclk`` misses its budget because its delay buffers are matched
before routing. Both misses are timed in sign-off, which passes setup and
hold with them. The record *Clock tree: insertion delay and skew* has the
analysis and the trials that set the tree.

The tree of release 1.1 misses the same two budgets by about as much: the
skew of ``clk`` is 0.522 ns at the slow corner over 20,504 sinks (0.153 ns
at the fast corner), and ``s_axi_aclk`` arrives 0.650 ns before ``clk`` at
the slow corner and 0.141 ns before it at the fast one. Both budgets were
set before any path was timed, as allowances inside the path budgets, and
sign-off times every path with its own launch and capture arrivals. We
therefore derive each budget from the paths that it protects. The figures
below are the flow's, on the extracted parasitics of the ECO stage of
release 1.1 (``make eco-clock-tree``), for the worst register-to-register
path of each pair of clocks.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 16 34

   * - Paths
     - Check
     - Slack
     - Clock at capture less launch
     - What the budget protects
   * - ``clk`` to ``clk``
     - setup, slow
     - +0.057 ns
     - -0.239 ns
     - the switch allocator loop and the VC allocation across the die
   * - ``clk`` to ``clk``
     - hold, fast
     - +0.151 ns
     - +0.044 ns
     - short paths between neighbouring registers
   * - ``s_axi_aclk`` to ``clk``
     - setup, slow
     - +0.797 ns
     - +0.520 ns
     - AXI slave to register file, one ``clk`` period
   * - ``s_axi_aclk`` to ``clk``
     - hold, fast
     - +0.217 ns
     - +0.163 ns
     - AXI slave to register file, no synchronizer
   * - ``clk`` to ``s_axi_aclk``
     - setup, slow
     - +2.607 ns
     - -0.782 ns
     - register file and reset to the AXI slave
   * - ``clk`` to ``s_axi_aclk``
     - hold, fast
     - +0.258 ns
     - -0.108 ns
     - register file to the AXI slave

* The skew over all sinks bounds the skew of any one path, and a path
  loses setup slack only to the difference of its own two arrivals. The
  worst setup path of ``clk`` sees 0.239 ns of it and keeps +0.057 ns. The
  skew budget is thus the setup slack that each path keeps with its own
  arrivals, and the 0.522 ns over all sinks is safe because no failing
  path results from it in the flow or in sign-off.
* The early ``s_axi_aclk`` helps setup from the AXI slave to the register
  file and costs hold on the same paths. At the fast corner those paths
  keep +0.217 ns of hold in the flow with 0.163 ns of offset against them.
  At the slow corner the offset costs setup only on paths from ``clk`` to
  ``s_axi_aclk``, which keep +2.607 ns. The budget of the offset is
  therefore the hold slack of the AXI paths at the fast corner, after the
  flow's hold repair has added delay for the offset that it sees.
* Sign-off extracts the layout again and reads less: the worst hold path
  of release 1.1 in sign-off is such an AXI path (``wr_data[13]`` of the
  AXI slave to a counter of the register file) at +0.079 ns, and the worst
  setup path is the VC allocation at +0.118 ns. Both offsets are safe
  because sign-off times every path with its real arrivals and passes, but
  the hold margin of the AXI paths is the smallest in the block and would
  be the first to go if the offset grew (record *Release 1.1: sign-off,
  release run and hand-off views*).


ECO stage
~~~~~~~~~

The routed database goes through one ECO stage before the final stage
(``flow/eco.tcl``). It repairs setup and hold on the route stage's
extracted parasitics with the route stage's margins, destroys the wires of
every net on a new, resized or moved cell, routes them again, and repeats
the antenna repair. On the first route of the turned floorplan the route
stage ended at -0.164 ns of setup and -0.014 ns of hold with no router
violation, which is what calls for it. The wire edits that the upright
floorplan needed at SRAM pins (via slides, jogs, met5 bridges of the
trunk, diodes beside pins) are gone, since that route left no violation
at any SRAM pin.


ECO of release 1.1
~~~~~~~~~~~~~~~~~~

Release 1.1 changes the head entries of every input (section Head
entries) as a functional ECO on the database of release 1.0. The frozen
RTL, testbench and stage scripts stay as released, so that ``make``
rebuilds 1.0's database, and the change is a patch in ``eco/`` that make
applies to a copy of the sources (``make eco-source``, ``build/eco/src``).
The chip keeps 1.0's abstract: the outline, the pins and their order, the
SRAM places and the power grid.

The netlist change decides how much of the layout is kept. Against 1.0's
netlist (``make eco-netlist-change``), synthesis of the patched RTL adds
24,891 cells, removes 7,234 and changes 425, net +0.179 mm² of cell area,
and 92,721 cells stand where 75,064 did. Of the added cells, 12,061 carry
the names of the input units and queue controls of all nine ports, and
most of the rest are gates that synthesis names only by port or shares
between units. Those units fill the band
between the SRAM rows and the centre, so the change reaches nearly every
placed row of the core, and copying fan-in cones into 1.0's placement
would leave too little of it to be worth keeping. The ECO therefore
places and routes every standard cell again inside 1.0's frame.

* ``flow/eco_base.tcl`` reads 1.0's final database and writes its frame
  (SRAMs, taps, ports and power grid) as a DEF, with a list of its facts.
* The floorplan and scan stages run on the patched netlist as for 1.0.
  The floorplan stage measures 61.10% utilization on the frozen core,
  below its stop at 62%.
* ``flow/eco_frame.tcl`` takes the pins, taps and power grid from that
  DEF in place of 1.0's pin, tap and grid stages, and stops unless every
  one of the 116,227 facts of outline, tracks, rows, blockages, SRAMs,
  taps, pins and grid equals 1.0's.
* Placement, clock tree, routing, the timing ECO stage and the final stage
  are 1.0's scripts. Scan chains are stitched again through every flop and
  the clock tree is built again, since its sinks changed.
* The denser netlist filled the sites of the trunk's centre and half
  buffers, and legalizing moved the centre buffer 11 um off its line
  between two met5 straps. The router then laid the whole root net of the
  trunk on met2 and met3. The frame stage holds those three sites free
  with soft blockages, and the ECO's placement stage
  (``flow/eco_place.tcl``) releases them after placement.
* ``make eco-check-frame`` compares the frame of the final database with
  1.0's again, and sign-off's ``frozen`` check compares pins, pin order,
  outline and the met5 and via4 shapes of the power grid with 1.0's final
  DEF.

The placement reaches 67.66% without padding, against 1.0's 63.40%. The
route has no overflow and no router or antenna violation, and after the
timing ECO stage the flow reads +0.057 ns of setup slack at the slow corner
and +0.139 ns of hold slack at the fast one.


ECO of release 1.2
~~~~~~~~~~~~~~~~~~

Release 1.2 adds the ``RELEASE`` field of ``PARAMS`` (interface document,
section Registers) and the spare cells (section Spare cells) as an ECO on
release 1.1's final database that moves no cell of 1.1. Its function is
1.1's apart from the field. The RTL change is a patch of its own in
``eco/release_1_2/``, applied after 1.1's patches to a copy of the
sources, and the layout change is one stage script on 1.1's final
database, which ``make`` rebuilds.

The field's eight bits come from the wrapper ``release_field``, one
``conb_1`` tie cell per bit with the bit's output on its ``HI`` or ``LO``
pin, so that a metal change can flip any bit. Synthesis folds a constant
into the logic that reads it, even from a kept cell, so it reads the
wrapper as a black box and the wrapper's cells join the netlist after it.
The netlist then holds, for every bit and whatever its value, a gate of
that bit's ``PARAMS`` read logic fed by the bit's own tie cell. A project
check holds that on the synthesized and the routed netlist.

In 1.1 the eight bits read 0, so the ECO needs no 1.1 cell removed. The
read data register loads ``read_value`` when a read is captured, and for a
capture at ``PARAMS`` those bits were 0. For each bit i the ECO puts one
``a21o`` in front of the D pin of ``rd_data[24+i]``, which ORs the old D
net with the AND of the field bit and a ``PARAMS`` capture term. That term
is built by new gates from the registers that hold the read request, its
acknowledge, the read address and the core reset. The registers and their
names stay 1.1's, so sign-off's equivalence check compares the routed
netlist with the synthesized 1.2 netlist register by register.

The stage script:

* reads 1.1's final database and locks every 1.1 instance in place;
* adds the field's tie cells, the capture term and the eight gates, and
  the spare groups, each cell on the nearest free sites to its point;
* takes out only the fill cells under the new cells and their padding;
* routes the new and changed nets incrementally;
* fills the gaps again under the prefix ``ECO12_FILL_`` and writes the
  final database, netlist, DEF and GDS.

Timing repair, where the incremental route needs it, may only add cells in
free sites. Every 1.1 instance is ``dont_touch`` during repair and stays
locked through legalization, and the bar is sign-off's slack. A 1.1 cell
that must still change is listed with its path and reason under
``except`` in the sign-off configuration, as are the fill cells that give
way.

Sign-off of 1.2 has its own configuration, ``signoff/router_1_2.toml``,
with the locked limits, 1.1's goals and a ``[frozen]`` table against 1.1's
final database that keeps placement, clock tree, pins, pin order and
outline, and the met5 and via4 shapes. New nets put wire on met1 to met4,
so those layers are held by the frame check's comparison of the grid, not
by ``[frozen]``. Setup and hold slack in sign-off must stay within 0.02 ns
of 1.1's (+0.118 ns and +0.079 ns).


ECO of release 1.3
~~~~~~~~~~~~~~~~~~

Release 1.3 routes a packet that waited while ``ROUTE_ENABLE`` was 0 with
the ``NODE_ID`` and ``DIM_ENABLE`` in force when the bit is set (interface
document, section Routing). A head's ejection bit and mask are formed when
it loads its entry, from the registers of that cycle, and the VC
allocation path reads them from the entry's flops (review row H3), so
they are formed again when the bit rises:

* In the cycle in which ``ROUTE_ENABLE`` is first seen set, each input's
  queue control clears the eligibility of its queues and stops captures
  and refill reads. New heads wait in the SRAM, as they do behind full
  entries.
* Two cycles later, when refills already issued have landed and the last
  granted flit has left the send stage, the input reads its entries one a
  cycle through the idle send stage, all three entries of each queue that
  holds a head and none of the other queues. A read's queue and entry
  stand in the send and credit return stages, and its head, in the read
  register, takes the refill path into its entry, which forms the mask and
  ejection bit again.
* Two cycles after the last read the input routes again. An input with no
  head in its entries does so 4 cycles after the write takes effect, and
  one with q holding queues at most 5 + 3q cycles after it.

A backlog built while the bit was clear keeps full entries, so it streams
at one flit per cycle from its first flit. Keeping heads out of the
entries until the bit is set would start it on empty entries and lose
cycles to the refill pipeline. With the bit set nothing changes, so the
head latency, rates and counters are 1.2's. The patch is
``eco/release_1_3/rtl.patch`` on 1.2's copy of the sources, and it sets
``RELEASE`` to 0x13.

Synthesis gives 95,255 cells (1.2: 93,108), 13,546 um² more, 11,400 of it
in the queue controls (25 flops and their logic per input). The change
reaches every input unit and queue control, so, as for 1.1, every
standard cell is placed and routed again inside the frame of 1.2's final
database, which is 1.0's frame:

* ``flow/eco_base.tcl``, ``flow/eco_frame.tcl`` and ``flow/eco_place.tcl``
  run as for 1.1, with 1.2's final database as the base. The floorplan
  stage measures 61.37% on the frozen core.
* ``flow/timing_eco.tcl`` runs on the final database of that layout. The
  ECO stage left the refill address path of one SRAM 0.078 ns short, and
  those of four more under 0.10 ns, where its repair made no further
  step. Those paths end at the SRAM's read clock pin, which the tree
  reaches about 0.7 ns before the queue controls' registers, while the
  read data paths that the pin launches had over 0.9 ns to spare. The
  stage puts a ``clkdlybuf4s15_1`` in front of the read clock pin of each
  SRAM whose address slack is under 0.10 ns (five of the nine), which
  moves about 0.35 ns from read data to address. It also sizes up, or
  buffers at the load, the drivers of the ten nets whose extracted slew is
  over the SDC's limit, gives each bit of the release field its own tie
  cell again where placement's repair merged two, and routes the changed
  nets again, a second time for any net that the router leaves with wire
  above the signal layers.
* The spare stage of 1.2 then adds the spare groups on free sites of that
  layout and leaves the release field, which the netlist holds, as it
  stands (section Spare cells).

Sign-off of 1.3 has its own configuration, ``signoff/router_1_3.toml``,
with the locked limits, 1.1's goals, and a ``[frozen]`` table against
1.2's final DEF that keeps pins, pin order, outline and the met5 and via4
shapes, as 1.1's configuration does against 1.0.

Release 1.4
~~~~~~~~~~~

Release 1.4 mends the route refresh of 1.3 where ``ROUTE_ENABLE`` is
cleared while an input reads its entries back, and times the AXI ports
from the clock arrival at which the chip clocks its AXI side.

A refresh read lands two cycles after its issue, and the refresh
registers clear at the first edge at which the bit reads 0. A read issued
two cycles before the bit falls therefore lands in the first cycle with
the bit clear, when the input no longer counts as refreshing. In 1.3 a
head that arrived in that cycle was captured into a free entry of the
landing queue, took the landing read's mask, ejection bit and body count,
and moved the queue's scan pointer by that count, so later heads that
waited in the SRAM were read from the wrong slot or never. In 1.4 an
input also counts as refreshing in any cycle in which a refresh read
lands, with the bit set or not:

* Captures and refill reads wait in that cycle, as they do during the
  refresh, and the head goes to the SRAM. The landing loads its own entry,
  and the next time the bit is set every entry is read again.
* A refill read lands two cycles after its issue, as a refresh read does,
  and no refill read is issued while the input refreshes, so no refill
  landing meets a refresh landing.
* A core reset clears ``ROUTE_ENABLE``, the refresh registers and the
  entries at one edge. A reset of the AXI side leaves the bit as it is.
* With the bit set a refresh read lands only while the input refreshes,
  so the function and every figure of 1.3 stand: head latency 6 cycles,
  the streaming rates, 30.24 Gb/s for nine streams, and the bring-up
  bound of 5 + 3q cycles.

The patch is ``eco/release_1_4/rtl.patch`` on 1.3's copy of the sources,
and it sets ``RELEASE`` to 0x14. The testbench patch adds two cases to
``config_change``, at one and two VCs per class:

* Every queue of link 4 holds a head, ``CONTROL`` is written 1 and then 0
  at the first write's response edge, a 4-flit head arrives on tag 0 at
  the edge after, and once the bit is set again 40 two-flit packets on
  tag 0 build a backlog behind a link that returns credits 300 cycles
  late.
* Six seeded rounds of the same kind on a random input, with 6 to 14
  edges between the two writes and heads of 2 to 5 flits on every tag
  around the clear. Half of them meet the landing at the exact edge.

Synthesis gives 95,233 cells (1.3: 95,255).

The chip balances both clock pins to the mean arrival of ``clk`` at our
registers, so its AXI side is clocked later than ``s_axi_aclk`` reaches
our registers, by the lag between the two means. The constraints move the
AXI budgets by that lag where it tightens them: an input's data arrives
the lag later for setup, and an output holds the lag longer. Input hold
and output setup stay against ``s_axi_aclk``'s own mean, which is the
stricter reference. Sign-off measures the lag at each corner on the
extracted layout: 0.830 ns slow, 0.263 ns fast and 0.434 ns typical on
1.4's. The layout flow reads the constraints before extraction, and so do
sign-off's runs that read no parasitics, so they take a fixed 1.2 ns,
above the 0.944 ns that sign-off measured on 1.3's layout at the slow
corner. Timed this way, 1.3's AXI outputs miss hold by 0.129 ns slow and
0.067 ns fast.

Release 1.4 is laid out afresh by the flow's own stages, from the
floorplan to the final stage, as 1.0 was. The floorplan, pin, tap and
power grid stages draw 1.0's frame, which 1.1 to 1.3 kept, and the frame
check compares the final database's 116,227 frame facts with a digest of
1.3's (``flow/frame.digest``). Two repairs are narrower than in 1.3, since
the first layout came to 70.24% placed utilization:

* Setup repair on the global routes sizes cells and swaps pins only. Its
  buffering step had put in 3,920 buffers and taken out 1,074 for the
  last 0.1 ns on the SRAM address paths.
* Hold repair after detailed routing mends only the ends under its
  margin. It had padded ends that met the margin too, with 2,726 buffers
  for 28 ends, most of them on scan paths.

The final layout has 69.88%. ``flow/timing_eco.tcl`` then runs on the
final database. It delays no SRAM read clock in 1.4, and it drives the
four far loads of one 1 mm net, whose ``inv_16`` cannot be sized up, from
a ``buf_16`` halfway along. The spare stage of 1.2 places the spare
groups.
Neither the frame stage of 1.1 (``flow/eco_base.tcl``,
``flow/eco_frame.tcl``, ``flow/eco_place.tcl``) nor the layouts of 1.0 to
1.3 are needed any more. Sign-off of 1.4 has its own configuration,
``signoff/router_1_4.toml``, with the locked limits and 1.1's goals, and
no ``[frozen]`` table, since the layout starts from no earlier database.

Technology rules
----------------

One rule script, sourced by the flow, applies the three rules to the
installed kit at build time. They only tighten it.

* One site (0.46 um) of placement padding on each side of every flop and
  of every cell with five or more signal pins, chosen by query from the
  Liberty. Padding costs 2 x 0.46 x 2.72 = 2.50 um² per padded cell, which
  is not counted in the utilization.
* Non-leaf clock nets, from the clock pins through the trunk buffers, are
  routed on met4 and met5 only. Leaf nets are free.
* The reserved met4 tracks above, outside the SRAMs. Pins and met4 power
  straps stay off them.

Signals use met1 to met4 less the reserved tracks. A separate project
script checks the routed database for the three rules and the layer use.


Power
-----

* Rails on met1 along the cell rows.
* Vertical straps on met4 between reserved tracks, 1.6 um wide, VPWR and
  VGND 44.16 um apart on an 88.32 um pitch. A strap can be at most 3.68 -
  0.3 - 2 x 0.3 = 2.78 um wide to keep spacing to the reserved wires on
  both sides.
* Horizontal straps on met5, 1.6 um wide, VGND and VPWR alternating every
  27.2 um over the core, which leaves lanes on met5 for the clock trunk.
* The SRAM straps. A turned macro has its met4 supply pins as horizontal
  stripes 1.74 um wide along its two short ends, ``vssd1`` 2.23 um from
  each end and ``vccd1`` 3.4 um further in, behind the macro's met4
  obstruction. A met4 strap cannot reach ``vccd1``, and the regular met5
  pitch lands on at most one stripe of each macro. Each stripe therefore
  gets a met5 strap of its own, centred on it, with a via4 every 3.2 um
  along the stripe. The macros of a row stand at one height, so eight
  straps serve all nine macros. They run the core's width and take vias
  onto every met4 strap of their net that they cross in the strips, the
  channels and the center. Regular met5 straps that would come within a
  spacing of them are left out (one).

The rows beside the side macros are short: 34.18 um in a column channel
and about 38 um in an edge strip, inside the halos, while VPWR and VGND
met4 straps stand 44.16 um apart. Some of these rows are therefore crossed
by a strap of one net only. The grid builder adds a strap of the other
net there (three in this floorplan: VGND at x = 490.9 um in the west
channel, VPWR at 2,220.5 um in the east channel and VGND at 2,695.3 um in
the east strip), so every rail is fed.

The power stage checks that every stripe of every SRAM has vias to its
strap and that all shapes of both nets are connected.

Static IR drop is at most 3% per rail, 48 mV at 1.60 V, with 10 mW per SRAM
(6.3 mA each). The cells' share comes from the workload's activity.


Timing budgets
--------------

Every budget is at the slow corner (ss, 1.60 V, 100 C), with 0.3 ns setup
uncertainty and 5% OCV. A register-to-register path in one ``clk`` period
then has (9.523 - 0.3) x 0.95 = 8.76 ns for clock-to-output, logic, wire and
setup. A ``dfxtp_1`` takes 0.68 ns from clock to output at mid slew and load
and about 0.3 ns of setup at this corner.

SRAM view at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM comes with a typical Liberty view only (TT, 1.8 V, 25 C). We scale
its access and setup times by the slow-to-typical delay ratio of the kit's
own cells. The ratio is the mean of the rise and fall delays in
``sky130_fd_sc_hd__ss_100C_1v60`` over ``sky130_fd_sc_hd__tt_025C_1v80``,
interpolated at 0.122 ns input slew and 9.5 fF load, the middle point of
the typical tables.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Cell
     - Typical (ns)
     - Slow (ns)
     - Ratio
   * - ``inv_1``
     - 0.104
     - 0.147
     - 1.41
   * - ``nand2_1``
     - 0.120
     - 0.194
     - 1.62
   * - ``dfxtp_1``
     - 0.360
     - 0.684
     - 1.90

The single slowest arc is the rising output of ``dfxtp_1`` at 1.93. The
macro's read is a clocked path like a flop's, so we apply 1.93 to the
macro. That is far above the 10% that sign-off asks of a typical-only view.
Every figure below that rests on the scaled view is an estimate.

* Read access from the falling edge of ``clk1`` is 0.529 ns typical at the
  table's largest slew and load and 1.02 ns scaled.
* Address, data and control setup is 0.103 ns typical and 0.20 ns scaled.
* The minimum clock pulse width is 0.978 ns typical and 1.89 ns scaled,
  well inside the 4.76 ns half period.

The view also limits the transition on its address and mask inputs to 0.04
ns. At the slow corner even a ``buf_8`` into one 6.9 fF address pin gives
about 0.045 ns, so no cell of the kit meets that limit. These pins are held
to the block's own transition limit instead, and each is driven by a buffer
placed at the pin.

Path budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Path
     - Budget
     - Estimate
   * - switch allocator loop
     - 8.76 ns
     - about 18 gate levels (16:1 arbiter 7, fan-out 2, 9:1 arbiter 6,
       select 3) at 0.34 to 0.42 ns, 6.1 to 7.6 ns, plus 0.68 clock to
       output and 0.3 setup, 7.1 to 8.6 ns
   * - VC allocation, from a queue's head entry through the link pick
       and the per-link arbiter to the channel state
     - 8.76 ns
     - the worst path of the present netlist in synthesis' estimate of
       the layout, which meets the period with 0.06 ns to spare, ahead
       of the switch allocator loop
   * - SRAM read to read register
     - 4.76 - 0.3 = 4.46 ns
     - 1.02 ns access, the select between head entry and SRAM data with
       about 0.1 mm of wire, about 0.5 ns, and 0.3 ns setup, leaving about
       2.6 ns
   * - input stage choice to the farthest SRAM address pins
     - 8.76 ns
     - 0.68 ns clock to output, 16:1 arbiter about 2.7 ns, up to 2.3 mm
       of wire from the center to ``addr1[8:7]`` on the write edge of an
       outer macro, about 1.1 ns, and 0.2 ns scaled setup, about 4.7 ns
       in all
   * - read register through the crossbar to the output register
     - 8.76 ns
     - up to about 4.1 mm of wire (in3 read register to the link 4 output
       register), about 5.2 ns
   * - link pin to input register, output register to link pin
     - 9.523 - 4.8 - 0.3 = 4.42 ns
     - under 60 um of wire in the strip
   * - local pin to register and back
     - 9.523 - 3.8 - 0.3 = 5.42 ns
     -
   * - AXI pin to register, against ``s_axi_aclk``, from the chip's
       edge at the mean arrival of ``clk`` (section Release 1.4)
     - 19.046 - 8.6 - 0.3 - lag = 9.32 ns at 1.4's lag of 0.830 ns
     -
   * - register to AXI pin, against ``s_axi_aclk``
     - 19.046 - 8.6 - 0.3 = 10.15 ns, and the output holds for the lag
     -
   * - other functional pins (``rst_n``, ``scan_en``)
     - 9.523 - 3.8 - 0.3 = 5.42 ns
     -
   * - every pin in shift mode
     - 40 - 10 - 0.3 = 29.7 ns
     -

The nand2_1 at the slow corner takes 0.385 ns at 0.3 ns slew and 20 fF,
which is where the 0.34 to 0.42 ns per level comes from. Without the
lookahead the loop had about 23 levels, 9.5 to 11.4 ns. Placed timing at the
slow corner, with scan flops, clock gates, OCV and uncertainty, must come
within 5% of the period before the trial netlist is accepted. The arbiter
figures are for two VCs per class. With one, the input arbiter is 8:1 and
shorter. After the first detailed routing of the one-VC netlist the worst
setup slack is +0.347 ns at the slow corner and the worst hold slack
+0.079 ns at the fast corner, on the SRAM's scaled view. That netlist
predates the per-link arbiters and the capture path, and the present one
has not been placed yet.

The input delays have a minimum of 0, so every input register needs hold
delay equal to its clock insertion delay at the fast corner. Port
registers hang on the quadrant trees like any other register (section
Clock tree), and the hold repair of the flow adds that delay to every
input path.


Scan
----

Full scan with clock gating. Chains are separate per clock, about 1,000
flops long, stitched by placement. ``scan_en`` is buffered as a tree and
drives the test enable of every clock gate.

The synthesized netlist with one VC per class has 15,833 flops on ``clk``
and 104 on ``s_axi_aclk``. That makes 16 chains on ``clk`` of 989 or 990
flops and one chain on ``s_axi_aclk``, so ``SCAN_CHAINS`` is 17. A chain of
990 flops shifts in 39.6 us.

Release 1.1 has 20,486 flops on ``clk``. Its chain count stays 17, because
the scan ports are pins of the released abstract, so its 16 chains on
``clk`` are 1,280 or 1,281 flops long and shift in 51.2 us. The floorplan
and scan target check holds them to 1,400, 1.0's margin of 10% over the
length, where it holds 1.0's to 1,100.


Spare cells
-----------

Release 1.2 carries spare cells, so that a fault found after tape-out can
be mended by a change of metal alone. Such a change keeps the base layers
(well, diffusion, poly, local interconnect and every cell's own shapes) and
may change the contacts from li1 to met1, the signal metals met1 to met4
and the vias between them. A fix disconnects a spare's inputs from its tie
cell, wires them to the logic it mends and wires its output in. Met5 and
via4 carry the power grid and the clock trunk and are not changed by the
fix itself (section Use and limits says what the router does to them).

Mix
~~~

The mix follows the cells that the control logic uses. Of the 92,721
cells of release 1.1's netlist, two-input gates are 26%, flip-flops 22%,
and-or gates 21%, or-and gates 12%, inverters 9% and three- and four-input
gates 8%. Synthesis maps selects to and-or gates, so the netlist holds
almost no multiplexers, and buffers are under 1%. Every flip-flop is a
scan cell without a reset pin (``sdfxtp``, 20,059, and ``sedfxtp`` with a
load enable, 531), because every reset of the design is synchronous and
is a gate ahead of D. A spare flip-flop with a reset pin would therefore
serve no fix that the design's own style calls for, and a reset is added
to a spare flip-flop through a spare gate.

Each group of spares stands together with one tie cell:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Serves
   * - ``nand2_1``, ``nor2_1``
     - 2 each
     - two-input gates
   * - ``inv_1``
     - 2
     - inverters, and the inverted input of a gate
   * - ``a21oi_1``, ``o21ai_1``
     - 1 each
     - and-or and or-and terms, a synchronous reset or enable
   * - ``mux2_1``
     - 1
     - a select or a hold in one cell
   * - ``buf_4``
     - 1
     - a wire to a spare that stands farther than the distance below
   * - ``sdfxtp_1``
     - 1
     - a register
   * - ``sedfxtp_1``
     - 1
     - a register with a load enable
   * - ``conb_1``
     - 1
     - tie cell of the group

A group is 12 spares and a tie cell, 117.6 um² of cells.

* Every input of a spare is tied low through the group's tie cell, and its
  output is open. The spares and tie cells are ``dont_touch`` and are named
  ``spare_<group>_<kind>_<n>`` and ``spare_<group>_tie``, so that a query
  on ``spare_*`` finds them all.
* Spare flip-flops are scan cells whose data, scan input, scan enable, load
  enable and clock pins are all tied. They load no clock tree and stand in
  no scan chain while unused, so they are unclocked by design. A fix that
  uses one wires its clock to the nearest leaf net of the same clock and
  the same gating as the registers it joins (most leaf nets near the
  queues are behind a head entry's clock gate, so a register that must
  load in every cycle takes the nearest ungated leaf, which can stand
  farther away), and its scan input and enable into the nearest chain in
  the same metal change, so that full scan holds for every functional
  flip-flop.
* The floorplan and scan target check counts the spares on their own (a
  scan cell, its clock pin on a tie net, in no chain) and holds every other
  flip-flop to its present rules. The timing read-back of the hand-off
  views leaves the unclocked pins of spare flip-flops out of its check and
  prints their count. The sign-off command needs no entry for spares.
* The technology rules hold for spares as for every cell: one site of
  padding beside every spare flip-flop, and the tie cell's own site of
  padding on each side that the placement stage gives every tie cell. No
  other spare has five signal pins.

Distance
~~~~~~~~

A fix adds two wires: from the logic to the spare and from the spare back.
At the slow corner the signal wire of the flow (met2 and met3 averaged)
has 0.176 fF and 0.525 ohm per um. Over a few hundred um the wire's own
delay, 0.5 r c L², is 1.8 ps at 200 um, so the delay is set by each
driver's resistance charging its wire. The drive resistance of each kind
at the slow corner is the growth of its delay with load in the Liberty
(worse edge, middle input slew):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - kOhm
     - Reach for 0.5 ns on both wires
   * - ``buf_4``
     - 3.0
     - 473 um
   * - ``inv_1``
     - 8.4
     - 169 um
   * - ``mux2_1``, ``sedfxtp_1``, ``sdfxtp_1``
     - 9.6 to 10.2
     - 139 to 148 um
   * - ``nand2_1``
     - 11.5
     - 123 um
   * - ``nor2_1``
     - 20.4
     - 70 um
   * - ``o21ai_1``
     - 21.8
     - 65 um
   * - ``a21oi_1``
     - 23.1
     - 62 um

We allow a fix 0.5 ns of added wire delay for both wires. With both wires
driven through about 10 kOhm (the logic's own driver and a strong spare)
that gives

    2 x 10 kOhm x 0.176 fF/um x d <= 0.5 ns, so d <= 142 um,

and the placement rule is that every standard cell of the function logic
has a spare of each kind within 140 um (Manhattan distance between cell
centres). The rule is derived for the strong kinds. The ``nor2`` and
three-input spares are two to two and a half times weaker and reach 62 to
70 um within the same budget, or 86 to 93 um when the logic's own 10 kOhm
driver takes the first wire. Farther away, a fix lets the weak spare drive
a short wire to the group's ``buf_4`` (0.53 ps per um) or to an ``inv_1``
pair, which adds that cell's own delay. The budget leaves out the spare's
own delay and the load that its input pins add to the logic's net. The
distance rule therefore says where spares stand, not that a fix meets
timing: every fix is timed on the database before it is taken (section
Use and limits).

Regions and count
~~~~~~~~~~~~~~~~~

The floorplan has four kinds of region, and each function cell belongs to
the region of the registers that it feeds:

* each input unit's part of the band (input unit and queue control of one
  port, nine regions);
* the centre (VC and switch allocators, credit matrix, crossbar, reset
  delay);
* the AXI slave and register file, south of the centre;
* the output registers where the band meets the centre.

We sized the input units' spares from a real change, the fix of review
row W5 written as a patch on 1.2's copy (``eco/next/refill_rtl.patch``),
the candidate of the next release. We chose W5 over W2 because W5 costs on
every input whose output is contended, in read port cycles taken from the
other queues of that input and in SRAM power, while W2 costs one or two
idle cycles at the local output alone after it was shared. The fix also
lies inside the input units, where most of the control logic stands.

The fix adds one register per queue, ``output_lost``, set when the queue's
pick lost its output to another input in the last cycle. While it is set
the queue reads ahead only into free entries. As a metal change on 1.2,
each queue needs:

* a flip-flop, and a ``nand2`` and a ``nor2`` for its D term (reset, pick
  and the input's grant);
* two inverters, two ``nand2`` and an ``a21oi`` to take the register
  into the read-ahead term, rebuilt from the old term's net as (served and
  not lost) or dropping or (requested and not waited).

With eight queues per input (one VC per class) an input unit needs 8
flip-flops, 24 ``nand2``, 8 ``nor2``, 16 inverters and 8 ``a21oi``. At 18
groups per input unit the region holds 36 flip-flops, 36 ``nand2``, 36
``nor2``, 36 inverters and 18 ``a21oi``, 1.5 times the need or more of
every kind. That count holds for the region as a whole, not near each
queue. On the layout, 148 ``nand2`` stand within 140 um of the 72 queues'
served gates, where the fix takes 216 (three per queue), and input 3 has
12 ``nand2`` within 140 um of its queue control against 24. The count by
region therefore does not show that the trial fits in metal, and the fix
cannot be made in metal on 1.2 for its timing anyway (section Use and
limits). The other regions have no trial change and are sized by the
distance rule below, with a least count of 6 groups in the centre, 2 at
the AXI slave and 4 among the output registers.

Synthesis of the patched copy gives another picture: against 1.2's
netlist it adds 4,395 cells, removes 4,042 and changes 429 (against
1.1's, 4,879, 4,132 and 505), spread over every module, although the RTL
adds 8 registers and about 8 gates per port. That is synthesis choosing other gates, and a metal change copies
only the logic of the changed registers by hand. The run record of the
trial lists both counts.

Placement
~~~~~~~~~

* A region's groups stand at the centres of a k-means partition of its
  cells, so that each group serves the cells nearest to it. Groups are
  then added, each at the function cell farthest from a spare of some
  kind, until every function cell is within 140 um of a spare of every
  kind.
* Each spare takes the nearest run of free sites to its group's point
  that holds it and its padding. Free sites are those that hold only fill
  cells. Sites in the SRAMs' halos, under the channel blockages between
  the SRAM columns and under the clock trunk's buffer sites are never
  taken, so a spare beside a halo stands on the first free row outside
  it, and the channels keep their tracks for routing.
* Only the fill cells under a spare and its padding are taken out, and
  the gaps are filled again under a name prefix of the ECO's own.
* A group's spares stand around its tie cell, most within a few tens of
  um. Where the free sites near the group's point run out, beside the
  SRAM halos and the channels, a spare takes the nearest free run farther
  away, and some groups spread 460 to 490 um from their tie cell. A fix
  that takes such a spare ties the inputs it leaves unused to the nearest
  group's tie cell.

Utilization
~~~~~~~~~~~

The ECO of release 1.2 placed 254 groups, 3,302 spare and tie cells of
29,874 um², and the field's 20 cells. Every input unit has 23 to 26
groups, the centre 13, the AXI slave 7 and the output registers 14. Every
function cell has a spare of each kind within 139.5 um, apart from 285
repair buffers and port cells that stand in the channels between the SRAM
columns and in the SRAM halos, where no spare may stand, up to 414 um from
one. A fix there takes a spare at the channel's mouth and drives the long
wire with the group's ``buf_4``.

With the spares the synthesized cells fill 61.63% of the frozen core,
against 1.1's 61.10%, below the floorplan stage's stop at 62%. Every placed
cell but the fill, with the SRAMs and without padding, fills 69.09% (the
flow's repair buffers, clock tree and tap cells included), under the
floorplan check's limit of 70%. The spares are 3.4% of
the cells and 3.3% of the cell area.

Release 1.3 places and routes every cell again, so the same stage places
its spares again on 1.3's layout: 266 groups, 3,458 spare and tie cells,
which take 31,290 um² with two diodes that the router added.
Every function cell has a spare of each kind within 139.6 um, apart from
273 cells in the channels and halos (up to 505 um) and 91 cells in the
pockets between the ends of the column channels and the core edge,
up to 475.5 um from a spare. A pocket's only sites within reach are its
own, and in 1.3 the repair inverters of the layout fill them, so the
stage and the spare check hold pocket cells to no distance, as they hold
the channels' cells (in 1.2 the 97 pocket cells lay within 42.5 um). With
the spares the synthesized cells fill 61.92% of the frozen core and the
placed cells 69.74%, under the stop at 62% and the limit of 70%.

Use and limits
~~~~~~~~~~~~~~

A metal change on 1.2 can use the spares for fixes of a few tens of gates
and a few registers in the function logic, on paths with the slack for a
spare's own delay and its wires. Each fix is timed on a copy of the
database with its wires routed before it is taken. A change cannot:

* take the trial's fix of row W5 (section Regions and count). The served
  term that the fix rebuilds feeds the SRAM's read address through the
  refill arbiter, on paths with +0.108 to +0.583 ns at the slow corner.
  With its gates and register wired to the nearest spares of each kind,
  those paths end at -0.215 to -1.189 ns. The fix waits for a release
  that places new cells, or for a form of it off the read address path;
* add more registers to a region than its groups hold (46 to 52 per input
  unit), or more of a kind near one queue than stand within reach of it;
* mend a path of the SRAM address and data drivers in the column
  channels: they stand up to 414 um from a spare, for example a repair
  buffer at +0.186 ns whose nearest spare is 255 um away, and a group has
  one ``buf_4``;
* add a clock gate, since the mix has none; a register with a new enable
  takes a ``sedfxtp`` or a ``mux2`` ahead of a ``sdfxtp``;
* widen a datapath, add SRAM capacity or change a port;
* put a spare on a path whose slack is smaller than the spare's own delay
  and its wires, such as the VC allocation path at +0.118 ns.

The router's incremental mode does not keep to the nets it is given. The
ECO of release 1.2 asked it to route the field's and the spares' nets, and
it also took up and routed again 3,409 nets of release 1.1, about 130 of
them clock nets, and moved via4 shapes on two clock nets
(``clock_tap_s_axi_aclk_00_out`` and
``clknet_4_2__f_clock_tap_clk_01_out``). The stage's report counts the 549
nets that it handed to the router; sign-off's ``[frozen]`` check counts
3,611 nets routed again in all. A later metal change done the same way
would touch met5 and via4 on clock nets too, so its sign-off keeps the
clock network among the exceptions of those layers, as 1.2's does, and
holds every other met5 and via4 shape.


Verification
------------

The interface document and a reference model come before the RTL. The
hardest unit, the switch allocator with ``queue_control``, is written
first. The self-checking testbench is written from the interface document
by someone other than the RTL's author.

* Its workload streams nine inputs to nine distinct outputs, each stream
  held in one queue and one of them ejecting, and prints
  ``FIGURE throughput_gbps``, flits delivered times 32 bits over the
  window.
* A directed uncontended run prints ``FIGURE head_latency_cycles``, the
  largest head latency seen.
* The same testbench also runs with ``VCS_PER_CLASS`` at 2, the other
  accepted setting, in a simulation of the project's own.

The testbench has twelve runs, named by their ``+test=`` plusarg. All
twelve pass at both settings. The two figures with a target are the same
at both. Release 1.1's testbench is a patch (``eco/tb.patch``) with the
same twelve runs, which fails on the 1.0 RTL and passes on the 1.1 RTL at
both settings, and adds the figures of its goals.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Run
     - Figure
     - Target
     - Measured
   * - ``workload``
     - throughput
     - at least 30.0 Gb/s
     - 30.24 Gb/s
   * - ``latency``
     - head latency
     - at most 7 cycles
     - 6 cycles
   * - ``workload`` (release 1.1)
     - throughput of nine one-flit streams
     - at least 30.0 Gb/s
     - 30.24 Gb/s
   * - ``back_to_back`` (release 1.1)
     - one-flit and two-flit packets, streaming and from a backlog
     - one flit per cycle
     - 1.000 in all four

Model checking
~~~~~~~~~~~~~~

The credit protocol and the allocator pipeline are checked in three Murphi
models. ``make model`` translates each with Rumur 2025.02.02 (the Debian
package), compiles the C with ``-O2 -mcx16`` and runs it on four threads,
outside CI. A model that finds an error, gives no verdict or runs past five
minutes fails the target. ``make model-faults`` applies each fault patch in
``tests/faults/`` to a copy of the models and passes only when the model
then fails. Every model was seen to fail on its planted faults, listed
below.

The credit model has one link with two tags and a queue depth of two, two
sources of two packets each of one or two flits, an in-order link with any
latency, and four reset delay stages at each end. A message that the
receiving state does not expect is an error: a flit at a full queue, a body
flit taken as a head, a head taken as a body, a credit above the depth, and
a flit of a packet that a reset cut short. It checks that every channel has
one owner, that credits, flits in flight and queued flits add up to the
depth, that nothing is lost once the link has drained, and that the link
always drains. Its writer had to decide the following:

* Clock edges are modelled only inside a reset sequence. Outside it the
  model has no clock, and flits and credits advance in any interleaving.
* A flit or credit sent between two edges sits in the sender's output
  register until the next edge.
* A core does nothing from the edge at which its last delay stage goes low.
* A receiver reset drops what is on the wire and its own fresh credits. A
  sender reset drops its fresh flits and the credits it samples.
* One reset happens per run.

The model shows that the neighbour rule is necessary. Every router and the
local interface must apply the same reset delay, and a mismatch of one
stage fails either way. With a receiver delay of three, a stale flit
arrives after the receiver has left reset and a body flit is taken as a
head. With a sender delay of three, a credit arrives at a counter that is
already full.

Two pipeline models follow the head pipeline of release 1.1 at one VC per
class, cycle by cycle. They share their code and differ only in size.

* ``allocator_pipeline`` has one input with two queues whose heads ask for
  the same two links of one hop class, as the local input's queues do. Each
  link has one channel with one credit, and each queue has four slots.
  Queue 0 carries packets of one and two flits, so that a refill's guess of
  the body count is sometimes wrong, and its heads may take either link.
  Queue 1 carries one-flit packets, and each of its heads may take its own
  link or either link.
* ``head_pipeline`` has one queue of six slots with packets of one to three
  flits and two credits per channel. With four slots a queue whose head
  waits in the SRAM is full or nearly so, and every slot lies in the fetch
  window. With six, slots can lie outside the window, and a queue can
  reach the refill bound of five.

Both hold the head pipeline as section Head entries gives it:

* the three entries of a queue as a ring with a front and a load position,
  and the capture rule
* refill reads that land two cycles later in the refill register, and the
  fetch pointer that guesses the body count from the last loaded head
* the refill need with its bounds of three and five, the landing check, and
  the drop with the cancel of the refill behind it
* the read port, which a picked body flit takes before any refill, and a
  round-robin arbiter among the queues that need a refill

The allocation is kept from release 1.0. Each head picks the first free
link of its mask with a credit, starting from its queue's own link, and a
round-robin arbiter per link moves its priority only when that link is
granted. A tail hands its link over to the next packet of its queue when
that packet may use the link and no head of another queue waits for it.
Eligibility is registered one grant ahead, and a round-robin arbiter picks
among the eligible queues of the input. ``ROUTE_ENABLE`` starts clear and
may be set in any cycle.

The models check the following in every cycle or state:

* Every channel has one owner, no queue is granted two links, and every
  link that a head picked grants one of them.
* A tail keeps its link only while no head of another queue waits for it,
  and never releases a link that its next packet could keep (R1).
* The registered eligibility equals the ideal one.
* The entries hold the oldest waiting heads in order, the load position
  follows the valid entries, the scan pointer is the slot after the packets
  of the entries, and the count of heads in the SRAM matches the heads
  written there.
* A landed refill loads only the oldest waiting head, with the word read
  from its slot, and that slot was not written again while the refill was
  in flight.
* Heads leave from their entries in order, with their own data and on a
  link of their mask, and packets do not interleave on a channel.
* A body read or a refill read only finds a written, unsent flit, never the
  slot written in the same cycle, and no flit is written over an unsent
  one.
* Credits and flits downstream add up to the depth.
* Refills in flight never outnumber the heads in the SRAM, and a refill of
  a queue that is not served always finds a free entry.
* A queue that can move is granted within seven cycles (two queues) or
  five cycles (one queue).

Their writer had to decide the following:

* The fetch pointer is loaded with the scan pointer at every edge after
  which the queue has no refill in flight, so after every capture, after
  the last landing of a run of refills and after every drop. Section Head
  entries states that the two are equal then, but names only the drop.
* The refill need is that of the state at the start of the cycle. Both
  stages count as refills in flight, including the refill that lands in
  that cycle.
* A queue whose landed refill is dropped is left out of the refill arbiter
  in that cycle, so another queue of the input can take the port.
* A refill carries the SRAM word that its slot held in the cycle of its
  read.
* A queue is served while it owns a channel or its front head waits for VC
  allocation with ``ROUTE_ENABLE`` set. Drops are not modelled. The RTL
  reads ahead of its free entries under a narrower rule (row H1 of the
  review table), so it issues a subset of the model's refills, and the
  landing check keeps the order with either rule.
* With one input, the output stage grants every pick, so the input
  arbiter's priority moves at every pick. The refill arbiter's priority
  moves at every refill read.
* Credits may return in the cycle after a grant, and a slot that a grant
  frees may be sent again in the next cycle, which is faster than any real
  link.
* A head's mask is chosen when the head loads its entry and, from release
  1.3, again when ``ROUTE_ENABLE`` is set (section ECO of release 1.3),
  which the models leave out, since they set the bit once and keep the
  configuration. Slot numbers are
  kept relative to the read pointer and ring positions relative to the
  front, which folds states that differ only by a rotation.

With the rules of section Head entries and these decisions no check fails.
Runs with an added assertion or a changed rule, which are not kept, also
show the following:

* The longest wait of a queue that can move is six cycles with two queues
  and four with one. The six are a lost refill arbitration, the refill's
  read, SRAM and landing cycles, VC allocation and a lost input
  arbitration.
* A capture into one queue meets a refill of the other queue landing or
  being read in the same cycle, and both go ahead (the case of row A4).
* A capture and a landing never meet in one queue. A capture needs no
  head in the SRAM, and refills in flight never outnumber those heads, so
  no refill is then in flight. For the same reason the landing's condition
  that a head waits in the SRAM never decides.
* From reset until ``ROUTE_ENABLE`` is set no refill goes out. While it is
  clear, a head stays in the SRAM only when three entries are valid, and
  the bound of three then stops the queue's refills.
* The bound of five is reached only with six one-flit packets in a queue,
  so only ``head_pipeline`` reaches it.
* A refill can read a slot behind the scan pointer. A wrong guess carries
  the fetch pointer past the written flits of a full queue, and the window
  check, made modulo the depth, passes on an older flit. The landing check
  drops that refill.
* A served queue whose three entries are valid while its front head waits
  keeps issuing refills that are dropped, in up to two of every three
  cycles. They use only read port cycles that no body read wanted, but
  they take turns of the refill arbiter from the other queues of the input.
* The cancel of the refill behind a drop is not needed for the order and
  data checks. Without it that refill lands and is dropped in the next
  cycle, and the longest wait grows beyond six cycles.
* No slot is written again while a refill of it is in flight.

The fetch rule of the first decision is needed. If only a drop sets the
fetch pointer to the scan pointer, ``head_pipeline`` deadlocks, as one of
the fault patches below shows. The counterexample is the testbench case
``heads_behind_dry_channel`` of the run ``blocked_output``, for one queue
that is empty at the start and an output channel that has no credit
before cycle 3, tried with the credits back at six different cycles on a
link and on the ejection output. On a copy of the RTL whose fetch pointer
only a drop or a refill read moves, the fourth head of that case is never
sent and the run fails; with the RTL's rule it leaves 12 cycles after the
first head arrived.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Events
   * - 0 to 3
     - one-flit heads A, B, C and D are on the receive pins, one per cycle
   * - 1 to 3
     - A, B and C are captured into the three entries, and the scan and
       fetch pointers move to slot 3
   * - 3
     - credits return, and A is allocated its output channel
   * - 4
     - D is written into slot 3 with three entries valid at the start of
       the cycle and waits in the SRAM, while A is granted and frees slot 0
   * - 5
     - B is granted, and D's refill reads slot 3
   * - 6
     - C is granted and releases the channel
   * - 7
     - D's refill lands and loads an entry
   * - 8 and 9
     - D is allocated the channel and granted

A fetch pointer that only a drop moves stays at slot 0 through the
captures. Slot 0 leaves the fetch window in cycle 4, so D's refill never
goes out and D is never sent.

The pipeline models leave out the following:

* more than one input or two queues, two VCs per class, several hop
  classes on one output, and arbitration between inputs at an output, so
  the starvation case of row A2 too
* drops, ejection, a ``ROUTE_ENABLE`` that is cleared again, and resets
* two-flit packets on queue 1 and a choice of mask for each head of
  queue 0, with which ``allocator_pipeline`` ran past five minutes
* more than one credit per channel in ``allocator_pipeline``
* the real depths of 64 and 32 slots, since pointers wrap at four and six
  slots
* body data and head fields other than the length, and a real credit
  round trip
* the rates, which the testbench run ``back_to_back`` measures

Eight fault patches make their model fail.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Fault
     - Model
     - Check that fails
   * - a channel offered to a second owner
     - ``allocator_pipeline``
     - registered eligibility
   * - a head that asks every free link of its mask
     - ``allocator_pipeline``
     - a queue granted two links
   * - a head captured past one still in the SRAM
     - ``allocator_pipeline``
     - order of the entries
   * - a landing without the compare of its slot with the scan pointer
     - ``allocator_pipeline``
     - a refill loads the oldest waiting head
   * - a refill read without the fetch window check
     - ``allocator_pipeline``
     - slot read before it is written
   * - the bound of five for a queue that is not served
     - ``allocator_pipeline``
     - a free entry for such a refill
   * - a fetch pointer that only a drop sets to the scan pointer
     - ``head_pipeline``
     - bounded wait (deadlock)
   * - a reset delay one stage short
     - ``credit_protocol``
     - credits, flits and slots add up

A probe patch sets up one case on a copy of a model, and the model must
then fail in the check that the patch's first line names. ``make
model-probes`` applies each probe in ``tests/cases/`` and passes only on
that counterexample. The shared-input probe (section Shared inputs) gives
``head_pipeline`` two queues of one input, each on its own link with its
credits back in the cycle after each grant. Queue 0 carries two-flit
packets and queue 1 one-flit packets, and the sender writes a flit in every
cycle in which a queue has a free slot. The probe adds the invariant that a
refill of a queue that owns a channel with a credit is never dropped, and
the model fails it after eight cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Events
   * - 1 to 5
     - with ``ROUTE_ENABLE`` clear, queue 0 captures the head of one packet
       and queue 1 fills its three entries
   * - 6
     - queue 1's fourth head waits in the SRAM, and ``ROUTE_ENABLE`` is set
   * - 7
     - both heads win their links, and queue 1, now served, issues a refill
       of its fourth head
   * - 8
     - the input picks queue 0's head, so queue 1 still has three valid
       entries when its refill reaches the refill register

This is the drop of section Shared inputs at its shortest, in the first
cycles after both queues win their channels. With the invariant taken out,
the probed model passes over its 5,571 states and the target fails.

Model results
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Model
     - States
     - Time
     - Result
   * - ``credit_protocol``
     - 5,977,205
     - 111 to 121 s
     - no error
   * - ``allocator_pipeline``
     - 1,722,237
     - 133 to 137 s
     - no error
   * - ``head_pipeline``
     - 386,368
     - 18 to 19 s
     - no error
   * - ``head_pipeline`` with the shared-input probe
     - 2,689
     - under 1 s
     - the required counterexample

The figures come from ``make model`` at commit ``992458e``, on four
threads with the machine's load average between 5 and 12. The times vary
with the load by 10% or more. The probe's row comes from ``make
model-probes`` on one thread.
