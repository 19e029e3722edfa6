Router interface
================

Broadway-RTR connects one node chip of a 256-node binary hypercube to its
eight neighbours, one per dimension, and to the node's own logic through the
local port. Each of these nine ports carries one flit per cycle in each
direction, with a 4-bit virtual-channel tag, and returns credits per tag. An
AXI4-Lite slave holds the configuration and the per-port counters.

Everything in this document can be observed at the pins of the top module
``router``. Where the text says a choice is free, a testbench must accept
every outcome that the rest of the document allows.


Parameters
----------

The parameters live in the RTL package ``router_pkg``. The top module has
none of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Name
     - Value
     - Meaning
   * - ``VCS_PER_CLASS``
     - 1
     - virtual channels per hop class (2 is also supported)
   * - ``NUM_PORTS``
     - 9
     - port index 0 to 7 is link dimension d, 8 is the local port
   * - ``NUM_TAGS``
     - 16
     - tags per port
   * - ``NUM_QUEUES``
     - 8
     - queues per input, ``8 * VCS_PER_CLASS`` (16 with two VCs per class)
   * - ``QUEUE_DEPTH``
     - 64
     - flits per queue, ``512 / NUM_QUEUES`` (32 with two VCs per class)
   * - ``RESET_DELAY``
     - 4
     - ``clk`` stages between the ``rst_n`` pin and the core
   * - ``SCAN_CHAINS``
     - 17
     - scan chains, 16 on ``clk`` and one on ``s_axi_aclk``

The project's own simulation with two virtual channels per class defines
``ROUTER_VCS_PER_CLASS`` on the command line, which overrides
``VCS_PER_CLASS``. Every value in this document that depends on the
setting is given for both.


Ports
-----

Link and local ports
~~~~~~~~~~~~~~~~~~~~

Each link port D (0 to 7) has the signals below. The local port has the same
signals with the prefix ``local_`` (``local_rx_valid``). Receive means toward
the router and transmit means away from it. Both sides of link D connect to
the neighbour across dimension D.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``linkD_rx_valid``
     - in
     - 1
     - a flit is present on ``linkD_rx_flit``
   * - ``linkD_rx_vc``
     - in
     - 4
     - tag of the received flit
   * - ``linkD_rx_flit``
     - in
     - 32
     - received flit
   * - ``linkD_rx_credit``
     - out
     - 16
     - one bit per tag, high for one cycle per freed queue slot
   * - ``linkD_tx_valid``
     - out
     - 1
     - a flit is present on ``linkD_tx_flit``
   * - ``linkD_tx_vc``
     - out
     - 4
     - tag of the transmitted flit
   * - ``linkD_tx_flit``
     - out
     - 32
     - transmitted flit
   * - ``linkD_tx_credit``
     - in
     - 16
     - one bit per tag from the downstream neighbour, high for one cycle
       per slot it freed

All of these are sampled and driven at rising edges of ``clk``. While a
valid is low, the tag and flit beside it carry no meaning.

AXI4-Lite slave
~~~~~~~~~~~~~~~

The slave follows the AXI4-Lite protocol on ``s_axi_aclk``. It has no
protection or cache signals.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``s_axi_aclk``
     - in
     - 1
     - AXI clock
   * - ``s_axi_aresetn``
     - in
     - 1
     - AXI reset, active low, synchronous to ``s_axi_aclk``
   * - ``s_axi_awaddr``
     - in
     - 12
     - write byte address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - write byte strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - write response, OKAY (00) or SLVERR (10)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - read byte address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - read response, OKAY (00) or SLVERR (10)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - read data handshake

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - machine reset, active low, synchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - one input per scan chain
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - one output per scan chain

In the RTL ``scan_out`` is tied to 0 and ``scan_en`` only drives the test
enable of the clock gates. The chains are stitched in the layout flow, each
chain on one clock.

The control outputs are ``*_tx_valid``, ``*_rx_credit``, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``.
They are known (0 or 1) from the end of the first reset of their domain.


Clocks
------

``clk`` runs at 105 MHz (period 9.523 ns). ``s_axi_aclk`` is ``clk`` divided
by two outside the block, and each of its rising edges coincides with every
other rising edge of ``clk``. The two clocks are synchronous and timed
together, so no path between them has a synchronizer.

In this document "edge k" is the k-th rising edge of ``clk``. A signal "in
cycle k" is the value sampled at edge k.


Flits, tags and packets
-----------------------

A tag is ``{hop class[2:0], virtual channel}`` in bits 3:1 and 0. With two
virtual channels per class the queue index at an input equals the tag. With
one, the queue index is the class and a tag with bit 0 set is illegal.

A packet is a head flit followed by B body flits, 1 to 64 flits in all.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Head bits
     - Contents
   * - 7:0
     - destination node
   * - 13:8
     - body count B (0 to 63)
   * - 31:14
     - payload

Body flits are 32 bits of payload. On one tag of one port, packets are not
interleaved: after a head with body count B, the next B flits on that tag
are its body and the flit after them is a head. Flits of different tags may
interleave freely. The router forwards every flit unchanged, the head
included, and only the tag changes.


Credits
-------

Every sender keeps one counter per tag of its receiver. The counter is set
to ``QUEUE_DEPTH`` when the reset ends, decremented for every flit sent on
that tag, and incremented once for every cycle in which the receiver's
credit bit of that tag is high. A flit may be sent in cycle k only if the
counter, after the updates of edge k-1, is above 0. The router follows this
rule on every transmit port, and expects it of every neighbour and of the
local interface.

On the receive side, ``*_rx_credit[t]`` is high for one cycle for each slot
that is freed in the queue of tag t, and several bits can be high in one
cycle. With one virtual channel per class only the even bits are used. A
slot is freed when its flit leaves the queue, either into the crossbar path
or as part of a dropped packet. The credit bit of a sent flit is high in the
cycle before the flit is on the transmit pins. Credits of one queue are
returned in slot order.

On the transmit side, ``*_tx_credit[t]`` is counted in every cycle in which
it is high, outside reset. The local transmit side (ejection) has 16 tags
of ``QUEUE_DEPTH`` slots each, exactly like a link, so the local interface
must return credits in the same way.

One virtual channel streams at one flit per cycle while the neighbour's
credit bit for each flit that it sampled at edge k is high in cycle
k + ``QUEUE_DEPTH`` - 5 or earlier (cycle k + 59, or k + 27 with two
virtual channels per class).


Routing
-------

A packet in queue tag (c, v) of input port p, with destination ``dest``, is
routed with the values of ``NODE_ID`` and ``DIM_ENABLE`` at the time it is
routed:

#. If ``dest ^ NODE_ID`` is 0, the packet leaves on the local output with
   its tag unchanged. This also holds for a packet from the local input.
#. Otherwise, if p is a link and c is 7, the packet is dropped. The class 7
   rule does not apply to the local input.
#. Otherwise the mask is ``(dest ^ NODE_ID) & DIM_ENABLE``. If the mask is
   0, the packet is dropped.
#. Otherwise the packet leaves on a link d with mask bit d set. Its class
   is c + 1 when it came from a link and 0 when it came from the local
   input, and its virtual channel is any of 0 to ``VCS_PER_CLASS`` - 1.

The choice among legal links and virtual channels is free. A packet is
routed when it is assigned an output virtual channel or marked to drop. A
routed packet keeps its output. Routing is adaptive, so two packets of one
queue can leave on different links.

The local tag of an injected packet only picks one of the injection queues.
A class 7 local tag is legal.

Routing waits for ``CONTROL.ROUTE_ENABLE``, which every ``rst_n`` clears.
While it is 0, no packet is routed or dropped. Flits are still written into
their queues until the senders run out of credits, and heads wait at the
front of their queues. Packets routed before the bit was cleared complete
normally. Software sets the bit after it has written ``NODE_ID`` and
``DIM_ENABLE``, because every router comes out of reset with node ID 0. A
packet that waits while the bit is 0 is routed with the values in force
when the bit is set.

When the bit is set, each input first takes up again the routing of the
heads that wait in its queues. Meanwhile it routes no packet and sends no
flit, and new heads wait in their queues. An input routes again 4 cycles
after the edge at which the write takes effect when no queue of the input
holds a packet, and at most 5 + 3q cycles after it when q queues do (29
cycles, or 53 with two virtual channels per class, when every queue does).
Software may clear the bit again at any edge, also before the input routes
again. The input then stops taking up its heads, and takes all of them up
again the next time the bit is set.

A dropped packet leaves nothing on any output. All its flits are removed
from the queue at up to one flit per cycle, body flits that arrive later
included, and their credits are returned. ``DROPPED[p]`` counts the packet
once, at an edge after the drop decision and no later than the edge at which
its last flit's credit bit is sampled.


Ordering and arbitration
------------------------

* On one output virtual channel, the flits of a packet leave in order and
  back to back on that channel. No other packet uses the channel until the
  tail has left.
* Flits of different virtual channels can interleave on one output port,
  one flit per cycle.
* Packets of one input queue that leave on the same output virtual channel
  leave in arrival order. Nothing else about order is promised.
* Every arbiter is round-robin. An arbiter serves a requester that keeps
  asking before it serves any other requester twice. Which requester wins
  a given cycle is otherwise free.


Latency and throughput
----------------------

A head sampled on a receive port at edge 0 is on the transmit port in cycle
6 (sampled by the neighbour at edge 6) when nothing contends for it. That
means ``ROUTE_ENABLE`` was set as section Routing gives and the input has
taken up routing again, its queue is empty, the output virtual
channel it takes has a credit, and no other packet waits for an output
virtual channel that the head may take, for its output port or for the
crossbar input of its port. The limit is 7 cycles.

Each port moves one flit per cycle in each direction. Nine inputs streaming
to nine distinct outputs, each stream held in one queue and one of them
ejecting, deliver at least 30.0 Gb/s.

A queue streams packets at one flit per cycle while it streams alone at
its input to an output that has credits and no other requester. This holds
for packets of every length that arrive at one flit per cycle, and for a
backed-up queue whose packets all have one length. The rate is taken over
the flits of the output from the first to the last. It falls short for a
backed-up queue of one-flit packets that has shared the local output with
other inputs, since the local output can then idle one or two cycles while
the queue streams alone. Release 1.0 promised less for short packets: one
flit in every three cycles for one-flit packets, and two flits in every
three cycles for two-flit packets from a backed-up queue.

Nine inputs streaming one-flit packets to nine distinct outputs, each
stream held in one queue and one of them ejecting, deliver at least 30.0
Gb/s.

No rate is promised in the following cases:

* a backed-up queue whose packets have mixed lengths, which can be slower
  than one flit per cycle
* two or more queues of one input that hold flits at the same time. They
  share the input's read port, so their rate is taken per input over all
  its outputs, and none is promised for one queue or for the input
* a queue whose output port or output virtual channel has another
  requester
* a neighbour whose credit bit for a flit sampled at edge k is high only
  after cycle k + ``QUEUE_DEPTH`` - 5. The channel then idles in some
  cycles, although a counter kept by the rule of section Credits stays
  above 0

A packet that loses its output port to other inputs does not hold back the
read-back of the next head of its queue. Take three one-flit packets that
eject, sampled at edges t, t + 1 and t + 2 into one empty queue, while
``ROUTE_ENABLE`` stays set, their ejection channel has credits, no other
queue asks for it and no other queue of their input holds a packet. If the
first leaves in cycle d and the second in cycle e, the third leaves by the
later of cycles d + 6 and e + 1. It can leave later only while the local
output carries other flits in every cycle until it leaves.


Resets
------

Machine reset
~~~~~~~~~~~~~

``rst_n`` is active low, synchronous to ``clk`` and machine-wide. Every
router and every local interface sees it in the same cycle, because the
ports carry no link reset handshake. Any pulse of one cycle or more is
allowed.

The router delays the pin by ``RESET_DELAY`` stages. For every edge k at
which ``rst_n`` is sampled low, the core is reset at edge k + 4. The core is
the data path, the allocators, the credit counters and the register file.
For a pulse sampled low first at edge e and last at edge f:

* From edge e to edge e + 3 the core runs normally. Whatever it holds at
  edge e + 4 is lost.
* The core is reset at edges e + 4 to f + 4. Flits sampled at these edges
  are not accepted and credit bits sampled at them are ignored.
  ``*_tx_valid`` and ``*_rx_credit`` are low in cycles e + 5 to f + 5.
* Edge f + 5 is the first at which a flit can be accepted. Every queue is
  then empty, every credit counter holds ``QUEUE_DEPTH`` and every register
  has its reset value.

Every neighbour and the local interface must apply the same delay. They
reset their own credit counters at edges e + 4 to f + 4, restart them full,
and send no flit that would be sampled before edge f + 5. A flit sampled in
the first cycle after the delay ends, at edge f + 5, is accepted and
delivered. For example, a two-cycle pulse sampled low at edges 10 and 11
resets the core at edges 14 and 15, and a flit sampled at edge 16 is
accepted.

On the AXI side, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
are low after every ``s_axi_aclk`` edge at which ``rst_n`` is sampled low,
and stay low through the first ``s_axi_aclk`` edge at which the core is out
of reset (edge f + 5 or the one after it). Each rises at that edge unless a
transfer on its channel is still open or its response is still owed. No
address or data handshake takes place at an edge at which the core is in
reset. A transfer presented while the readies are low is accepted at the
first ``s_axi_aclk`` edge after they rise and completes normally, on
registers that hold their reset values. Responses already owed are still
given.

AXI reset
~~~~~~~~~

``s_axi_aresetn`` is active low and synchronous to ``s_axi_aclk``. It resets
only the AXI slave. The slave is reset at every ``s_axi_aclk`` edge at
which the pin is sampled low, and every ready and valid output of the slave
is low after each of these edges. Open transfers are abandoned without a
response. The register values, the counters and the traffic are not
disturbed. A transfer whose valid is raised in the first cycle after the
reset ends completes normally.

Power-up
~~~~~~~~

Both resets must be applied after power-up. Until then every output is
unknown.


Registers
---------

The registers are 32 bits wide at 12-bit byte addresses. Address bits 1:0
are ignored. Unused bits read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 18 9 9 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``NODE_ID``
     - RW
     - 0x00
     - [7:0] this node's number
   * - 0x004
     - ``DIM_ENABLE``
     - RW
     - 0xFF
     - [7:0] one enable bit per link dimension
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x0
     - [0] ``ROUTE_ENABLE``
   * - 0x00C
     - ``PARAMS``
     - RO
     - see text
     - [3:0] ``VCS_PER_CLASS``, [15:8] ``QUEUE_DEPTH``, [31:24] ``RELEASE``
   * - 0x100 + 4p
     - ``RX_FLITS[p]``
     - RW
     - 0
     - flits written into the queues of input p
   * - 0x140 + 4p
     - ``TX_FLITS[p]``
     - RW
     - 0
     - flits sent on output p
   * - 0x180 + 4p
     - ``DROPPED[p]``
     - RW
     - 0
     - packets dropped at input p
   * - 0x1C0 + 4p
     - ``ERRORS[p]``
     - RW
     - 0
     - flits rejected at input p

Port index p runs from 0 to 8 as in the parameters. ``PARAMS`` reads
0x00002002 with two virtual channels per class and 0x00004001 with one,
with the ``RELEASE`` field added.

``RELEASE`` tells software which release of the layout it runs on. The
upper four bits hold the major and the lower four the minor release
number, so that release 1.3 reads 0x13 and ``PARAMS`` then reads
0x13004001 with one virtual channel per class. Releases 1.0 and 1.1 read 0
there. Every later release, one that changes metal only included, reads its
own number. The field is wired to constants in the layout, so no reset
and no write changes it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Release
     - ``RELEASE``
     - ``PARAMS``, one virtual channel per class
   * - 1.0
     - 0x00
     - 0x00004001
   * - 1.1
     - 0x00
     - 0x00004001
   * - 1.2
     - 0x12
     - 0x12004001
   * - 1.3
     - 0x13
     - 0x13004001
   * - 1.4
     - 0x14
     - 0x14004001

The counters are 32 bits and wrap. A flit sampled on the receive pins at
edge k is counted in ``RX_FLITS`` or ``ERRORS`` at edge k + 2, and a flit on
the transmit pins in cycle k is counted in ``TX_FLITS`` at edge k.
``RX_FLITS`` counts flits written into a queue, dropped ones included and
rejected ones not. Writing a counter loads the written bytes and keeps the
others. Only ``rst_n`` returns the registers to their reset values.

Every write honours ``s_axi_wstrb`` byte by byte. A write to ``PARAMS`` is
ignored and answers OKAY. An address outside the map reads 0 and answers
SLVERR, and a write there changes nothing and answers SLVERR.

The slave handles one write and one read at a time. It accepts a write's
address and data in either order or together, and the write is accepted at
the edge of the later of the two handshakes. Every accepted write reaches
the register file exactly once, apart from the reset cases below. It takes
effect at a ``clk`` edge after it is accepted and no later than the edge of
its write-response handshake. A read returns the register's value as
sampled at some ``clk`` edge after its address handshake and no later than
its data handshake. A write that takes effect at that same edge is not
seen.


Requests that meet
------------------

The outcome of every case in which two requests can meet on one address or
resource is listed here.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Sender's credit bit and a flit on the same tag in one cycle
     - Both are counted, a net change of 0.
   * - Router's credit bit and a flit on the same tag in one cycle
     - The slot of that credit is free only for flits sampled after the
       credit bit, so a queue that was full rejects the flit.
   * - Tail of a packet is sent while the same queue's next packet is
       routed to allow the same output virtual channel
     - An ejection channel passes to the next packet with no idle cycle
       when no other queue waits for it. A link channel passes when no
       head that waits for a channel of the same output hop class has
       that link in its mask, or when the link has another channel of
       that class that is free and has a credit. Otherwise the channel is
       released and allocated again, and which requester gets it is free.
   * - Two queues request one output virtual channel or one output port
     - Round-robin, the winner is free.
   * - AXI write and a counter increment on one counter in one cycle
     - The write wins and that increment is lost. This holds for any
       write to the counter, whatever its strobes.
   * - AXI read and write to one address accepted at the same
       ``s_axi_aclk`` edge
     - The read returns the value from before the write.
   * - AXI read whose address handshake is at or after the edge of a
       write's response handshake to the same address
     - The read returns the written value, or a later one.
   * - AXI read accepted between the acceptance of a write and its
       response
     - The old or the new value, free.
   * - Write to ``NODE_ID``, ``DIM_ENABLE`` or ``CONTROL`` while packets
       wait
     - While ``ROUTE_ENABLE`` is 1, a head sampled 8 or more cycles after
       the write takes effect is routed with the new value, and packets
       already waiting may be routed with either value. A packet that
       waits while ``ROUTE_ENABLE`` is 0 is routed with the values in force
       when the bit is set, or with values written after that. Routed
       packets keep their output.
   * - ``rst_n`` while an AXI write is in flight
     - A write accepted at or before edge e + 1 reaches the register file
       before the core's reset starts, which then clears it. A one-cycle
       pulse sampled at a ``clk`` edge between two ``s_axi_aclk`` edges is
       not seen by the slave, so a write accepted at edge e + 3 reaches
       the register file after the core leaves reset. Either way the
       write lands once and is answered.
   * - ``rst_n`` while only the address or only the data of a write has
       been accepted
     - The slave keeps it, takes the rest after the core leaves reset, and
       the write lands then.
   * - ``rst_n`` while an AXI read is in flight
     - The read returns the value before the reset or the reset value.
   * - ``s_axi_aresetn`` after a write was accepted and before its
       response
     - The write lands exactly once, at the ``clk`` edge after its
       acceptance, and its response is lost. If the core is in reset at
       that edge, whether it lands is free.
   * - ``rst_n`` and ``s_axi_aresetn`` together
     - Each domain is reset as above. The readies rise only when both
       conditions for them hold.


Illegal input
-------------

Unroutable packets
~~~~~~~~~~~~~~~~~~

Packets that rules 2 and 3 of the routing section drop are a normal outcome
and not an error of the neighbour. They are counted in ``DROPPED``.

Flits without credit and illegal tags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A queue is full for a flit sampled at edge k when its flits written since
reset, less the credit bits of its tag sampled at edges before k, number
``QUEUE_DEPTH``. The router thus rejects a flit exactly when a sender that
follows the credit rule would have had no credit for it. A flit that
arrives at a full queue, or on an illegal tag (bit 0 set with one virtual
channel per class), is a protocol error of the neighbour. It is
not written, returns no credit, and ``ERRORS[p]`` counts it. Framing on that
tag of that port is undefined until the next ``rst_n``, so later flits on it
can be taken as heads or bodies and can hold the output virtual channels
they are routed to. Other tags of the port are not affected.

Extra credits
~~~~~~~~~~~~~

A credit bit that would raise a transmit counter above ``QUEUE_DEPTH`` is an
error of the downstream neighbour. The router does not detect it, and the
traffic on that output tag is undefined until the next ``rst_n``. With one
virtual channel per class, credit bits of tags with bit 0 set are ignored.
