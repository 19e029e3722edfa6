Release 1.4: refresh against a clearing write, AXI budgets from clk's
mean, new layout
======================================================================================

Release 1.4 mends the route refresh of 1.3 where ``ROUTE_ENABLE`` is
cleared while an input reads its heads back, times the AXI ports from the
chip's edge at the mean arrival of ``clk``, and is laid out afresh by the
flow's own stages (specification, section Release 1.4). The figures of the
final layout and its checks come from the build folder of the work tree at
``d7ad79f``, on a machine of 15 cores and 47 GB.

The fault
---------

A refresh read lands two cycles after its issue, and ``refresh_read`` and
``refresh_land`` clear only at the edge after the bit falls. In the first
cycle with the bit clear a read can still land while ``refreshing`` is
already 0, so ``can_capture`` admits a head into the queue whose entry is
landing. The captured entry then takes the refill path's mask, ejection
bit and body count, and ``scan_next`` moves the scan pointer by that
count. A temporary print in the simulation of 1.3's RTL showed the
meeting: at the case's edge 115 link 4 had ``refresh_land`` for queue 0,
entry 2, with ``route_enable`` at 0 and ``capture_valid`` for queue 0.

The mend counts an input as refreshing in any cycle in which a refresh
read lands, whatever the bit, so that captures and refill reads wait in
that cycle. With the bit set a read lands only during the refresh, so the
function there is 1.3's.

Testbench
---------

The patch adds two cases to ``+test=config_change``. The directed case
pulses both resets after three one-flit heads, so that every entry holds a
body count of 0, and then follows the failing sequence: ``NODE_ID`` 0xAC,
``DIM_ENABLE`` 0xFF and ``CONTROL`` 0 accepted at edges 23, 31 and 39, a
one-flit head on every legal tag of link 4 from edge 45 (16 heads with two
VCs per class), ``CONTROL`` 1 accepted at 107 and ``CONTROL`` 0 at 113, at
the first write's response edge, a 4-flit head on tag 0 at 114, ``CONTROL``
1 again at 141, and from 257 40 two-flit packets on tag 0 for node 0xAE
while link 1 returns each credit 300 cycles late. The case fails itself
if the clear is not accepted at 113 or the head not sampled at 114. Six
seeded rounds then pick an input, 6 to 14 edges between the two writes
and heads of 2 to 5 flits on every tag around the clear. The reference
model changes only in ``RELEASE``; its scoreboard and drain checks catch
the fault.

==============================  =====================  =====================
Sources                         one VC per class       two VCs per class
==============================  =====================  =====================
1.4                             12 passed, 0 failed    12 passed, 0 failed
1.4 with 1.3's queue control    ``config_change``      ``config_change``
                                fails, 11 pass         fails, 11 pass
==============================  =====================  =====================

With 1.3's queue control, one VC per class::

    MISMATCH: edge 5436: output 5 tag 2: head f6c98a0c names no packet
    MISMATCH: edge 25117: traffic did not drain

and two VCs per class::

    MISMATCH: edge 6131: output 1 tag 2: head 3b1a1257 names no packet
    MISMATCH: edge 6151: output 1 tag 2: body 1 of packet 2186 (input 4 tag 0 dest ae, 2 flits, head in at edge 5867) is 022301ae, expected b593425f
    MISMATCH: edge 25813: traffic did not drain

The first 35 of the 40 packets leave, and a body flit is then sent as a
head. The failure is not the one first seen, five packets kept in one
queue, because the stale entry data differs. With the directed case
switched off, the rounds still fail 1.3 on their own (round 2 at one VC,
round 4 at two). They meet the landing at the exact edge in 3 of 6 rounds
at each setting, aim through the order of the read-back, and clear at
most 14 edges after the set, so no clear late in a long read-back is
tried. ``config_change`` takes 8,604 cycles (11,150 at two VCs) against
4,816 and 5,512 before. In sign-off the bench check passed its 16 items,
with 30.24 Gb/s, 6 cycles of head latency and 1.000 in the four
short-packet cases.

AXI budgets
-----------

The AXI budgets counted from ``s_axi_aclk``'s own mean arrival, which is
earlier than ``clk``'s, to which the chip balances both pins. The
constraints now measure the lag between the two means in sign-off and
move the AXI input setup and output hold budgets by it. The AXI paths of
1.3's sign-off layout, timed in one openroad session a corner on
sign-off's parasitics, first as before and then from ``clk``'s mean:

=====================  ==================  ==================
Worst slack (ns)       slow, lag 0.944     fast, lag 0.302
=====================  ==================  ==================
input setup            +7.186, +6.241      +9.177, +8.875
input hold             +0.540, +0.540      +0.131, +0.131
output setup           +8.310, +8.310      +9.633, +9.633
output hold            +0.815, **-0.129**  +0.235, **-0.067**
=====================  ==================  ==================

Both misses are on ``s_axi_rvalid``. With 2 ns of source latency added to
``s_axi_aclk`` in a scratch copy of the constraints, the SDC stopped
(``s_axi_aclk reaches its registers 1.0555 ns after clk``). In the first
whole sign-off of 1.4 the crossings check read the SDC with no
parasitics, where ``clk``'s mean came out 1.52 ns before ``s_axi_aclk``'s,
and stopped the same way; the SDC now measures only on extracted
parasitics and takes the flow's 1.2 ns elsewhere. On 1.4's final layout:

=====================  ============  ============  ============
Worst slack (ns)       slow          fast          typical
=====================  ============  ============  ============
lag                    0.830         0.263         0.434
input setup            +6.555        +9.032        +8.316
input hold             +0.598        +0.130        +0.248
output setup           +2.143        +7.673        +6.347
output hold            +4.892        +1.676        +2.470
=====================  ============  ============  ============

The flow's fixed lag of 1.2 ns makes its hold repair add far more delay to
the AXI outputs than the measured lag needs, hence the large output hold
and the smaller output setup margins.

Layout runs
-----------

``make r14-route NUM_CORES=8`` takes about 5 minutes from synthesis to
the spare stage. On 1.4's netlist the floorplan, pin, tap and power grid
stages gave frame facts equal to those that 1.3 took from 1.2's final
database (116,227 lines, ten kinds). ``flow/frame.digest`` holds their
counts and hashes, written from 1.3's final database, and the frame check
failed on a copy of 1.4's final database with ``s_axi_rvalid`` moved by
0.46 um (``FAIL pin ... hash differs``).

======  ===============================  ========  =========  =================
Run     Change                           Placed    Flow       Sign-off slack
                                                   setup      and electrical
======  ===============================  ========  =========  =================
1       1.3's flow                       70.24%    +0.183     +0.291, +0.121
                                         (fails)              ns; passes
2       setup repair on global routes    69.88%    +0.057     +0.247, +0.045;
        sizes and swaps pins only; hold                       4 pins over the
        repair after routing mends only                       slew limit
        ends under its margin
3       one ``buf_4`` halfway on the     69.88%    +0.056     5 pins over,
        long net                                              0.968 ns
4       one ``buf_16`` halfway           69.88%    +0.057     +0.245, +0.045;
                                                              passes
======  ===============================  ========  =========  =================

Run 1 met timing by more than 1.3 but came to 70.24% placed, over the
plan's 70%. Cell area at each stage, against 1.3's, showed where: the
route stage's setup repair added 58,000 um2 (1.3: 46,000), 3,920 buffers
of it in a buffering step that took out 1,074 for the last 0.1 ns on the
SRAM address paths, and the ECO stage's hold repair put in 2,726 buffers
for 28 ends under its 0.10 ns margin, padding ends that met it, most on
scan paths. Sizing and pin swaps alone reached +0.126 ns on the global
routes with 9,400 um2 less, and with hold repair kept to the failing ends
the ECO stage added 31 buffers. The two settings are in the tools'
settings file; a lower setup margin instead still buffered. The tree
builder's clock network also grew, to 4,269 cells (1.3: 3,678), which was
left as it is.

The timing ECO stage delays no SRAM read clock in 1.4. It found four
loads of one net over the slew limit: a placement repair's ``inv_16``
drives 1 mm of wire to them, and cannot be sized up. A ``buf_4`` at each
load left the wire on the inverter (0.79 ns at the new inputs in
sign-off), and one ``buf_4`` halfway gave 0.91 ns on the 850 um it drove;
one ``buf_16`` halfway passes. The final DEF came out byte for byte the
same when the layout was made again after changes to the constraints'
printed text and to the annotation test, and at 4 and at 8 threads.

Whole sign-off
--------------

``make r14-signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_OPTIONS=--record``
in the work tree at ``d7ad79f``, with the machine to itself, ran from
10:04 to 10:48. It ended in::

    PASS  mutants      2 of 2 items passed, 1400 s
            note: survivor 104 (control): ...queue_control.sv:198: g_port[8].u_queue_control.g_queue[0].at_front[2] stuck at 1 ...
    PASS  lvs          10 of 10 items passed, 1456 s
    PASS  drc          3 of 3 items passed, 2268 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 299 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS router_1_4: 30 passed; not applicable: frozen, rebuilt, levels, record

The configuration has no ``[frozen]`` table, since the layout starts from
no earlier database. The project's checks in the same run passed: rule
check, route gate (``route: 0 router violations, 0 antenna violations, 0
open nets, slow setup 0.052 ns, fast hold 0.100 ns``), frame check
(``FRAME CHECK PASS: 116227 facts equal to the digest``), floorplan and
scan targets (61.95% sized, 69.88% placed, 17 chains of up to 1,290
flops), spare check, release field (0x14 from 8 tie cells in both
netlists), four-state, scan shift (17 chains, 20,743 scan flops, 1,546
shift cycles), equivalence of the routed netlist to 1.4's RTL, and the
clock tree measurement. ``8095a87`` commits the 23 rows of ``router_1_4``
and is release 1.4's commit.

Sign-off figures
----------------

=================================================  ==============  ==============
Figure                                             1.3             1.4
=================================================  ==============  ==============
setup slack, func, ss_100C_1v60                    +0.141 ns       +0.245 ns
hold slack, func, ff_n40C_1v95                     +0.086 ns       +0.045 ns
setup slack, shift, ss_100C_1v60                   +15.93 ns       +16.37 ns
static drop VGND, VPWR                             0.67%, 0.59%    0.67%, 0.59%
power, workload, tt_025C_1v80                      263.1 mW        263.6 mW
cells by sign-off's count                          95,253          95,231
cell area                                          1.321 mm2       1.329 mm2
timed endpoints                                    86,812          86,812
wire length                                        8.04 m          7.87 m
clock skew, latency of clk (sign-off)              not recorded    0.646,
4.876 ns
router violations, DRC, antenna, LVS               0, 0, 0, pass   0, 0,
0, pass
=================================================  ==============  ==============

The worst hold path at the fast corner runs from
``g_port[0].u_queue_control.g_queue[5].g_entry[1].stored_body[5]`` to
``g_port[3].u_queue_control.g_queue[3].occupancy[3]``, inside ``clk``. It
is smaller than 1.3's because hold repair after routing no longer pads
ends that meet its margin. The AXI paths between the two clocks keep
+0.127 ns of hold at the fast corner.

Release run and hand-off views
------------------------------

``signoff run signoff/router_1_4.toml --release -j 8``, started at
``8095a87`` at 10:59, ran every check of the whole sign-off and the
release bars. A commit of notes to ``tools/README.rst``, which no check
reads, landed while it ran. It ended at 11:41 in::

    PASS  faults       4 of 4 items passed, 255 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS router_1_4: 31 passed; not applicable: frozen, rebuilt, levels

The record check found the run's figures equal to the rows of ``8095a87``.
Beside it, ``make r14-handoff NUM_CORES=4`` built every view into
``build/r14/flow/handoff`` and read each back (38 read-back checks, none
failed), with the spare list of 3,471 cells in 267 groups, and ``make
r14-picture`` drew ``runs/route_1_4.png``.

Not run
-------

The Murphi models and their probes (``make model``, ``make model-probes``)
were not run: rumur is not installed on this machine, and the probe target
failed for that reason. The spare distance in the channel pockets was not
measured for 1.4. The CI time with 1.4 is in the record *CI time*.
