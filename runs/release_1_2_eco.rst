Release 1.2 ECO: netlist change, spare trial and layout
========================================================

Release 1.2 adds the ``RELEASE`` field of ``PARAMS`` and spare cells as an
ECO on release 1.1's final database (specification, sections ECO of
release 1.2 and Spare cells). This record covers the netlist change
against 1.1, the trial change that sized the spares, and the layout ECO
with the project's checks on it. The figures come from a clean work tree
of ``e57ff71`` with an empty build folder, where ``make signoff`` rebuilt
1.0's layout, 1.1's ECO and 1.2's ECO, unless a paragraph names another
run. An earlier clean build at ``4c7b8c3`` gave the same figures.

Netlist change against 1.1
--------------------------

``make r12-netlist-change`` compares 1.1's synthesized netlist with 1.2's,
cell by cell, with gates that carry no register name counted by cell kind
in the module of their name. The script's columns are headed ``1.0`` and
``ECO``; here they hold 1.1 and 1.2. The largest rows::

    module                                 cells 1.0     ECO   added removed changed   net um2
    (several)                                  18251   18579    1072     744       0   +1066.0
    g_port[*].u_queue_control                  26501   26534     635     602     298    +143.9
    g_port[*].u_input                          18236   18178     390     448     183    +339.1
    g_port[*].*                                 9064    9164     537     437       0    +345.3
    u_register_file                             7619    7607     237     249      12    +151.4
    g_port[*].u_output                          2654    2599     163     218       4    -954.7
    u_credit_matrix                             4571    4594     171     148       2     +78.8
    u_register_file.u_release_field                0       8       8       0       0     +30.0
    all modules                                92721   93115    3804    3410     503   +1566.5

The RTL change is the field's wrapper and eight bits of one read select in
the register file, yet synthesis of the changed sources adds 3,804 cells,
removes 3,410 and changes 503, spread over every module. That is the
synthesis choosing other gates for the same logic, so the ECO does not
take the synthesized netlist's structure: the stage builds the field's
read logic by hand on 1.1's registers (20 cells), and sign-off's
equivalence check proves the routed netlist equal to 1.2's RTL.

Trial change: the refill fix of row W5
--------------------------------------

``eco/next/refill_rtl.patch`` is the candidate of the next release, on
1.2's copy of the sources and applied to no release. A queue whose pick
lost its output to another input in the last cycle reads ahead only into
free head entries (review row W5, specification section Regions and
count). It adds one register per queue, 72 in all at one VC per class.

Function, from the trial's simulation of the patched copy at ``12cf453``
with one and two VCs per class: every one of the twelve testbench runs
passed; every short-packet rate stayed at 1.000 and the workload at
30.24 Gb/s. In ``blocked_output`` the refills dropped on full entries
fell from 573 to 228 with one VC per class (1,927 to 1,752 with two) and
refill reads from 3,470 to 2,729; the lost-output backlog cases dropped
36 refills instead of 321. The drop counts came from a probe of the
refill landing signals in that simulation, which is not kept in the
repository.

Synthesis, by ``make next-netlist-change``, which synthesizes the patched
copy with the same script and settings and compares it with 1.2's
netlist, then with 1.1's (columns renamed here, rows cut to the largest)::

    against 1.2      cells 1.2    next   added removed changed   net um2
    g_port[*].u_queue_control      26534   27196    1113     451     259   +4700.8
    (several)                      18579   18408     681     852       0    +407.9
    g_port[*].u_input              18178   18215     576     539     155    +655.6
    g_port[*].*                     9164    8964     498     698       0   -1238.7
    u_register_file                 7607    7550     387     444       3    -385.4
    g_port[*].u_output              2599    2692     247     154       6   +1441.4
    all modules                    93115   93468    4395    4042     429   +5766.8

    against 1.1      cells 1.1    next   added removed changed   net um2
    g_port[*].u_queue_control      26501   27196    1373     678     283   +4844.6
    all modules                    92721   93468    4879    4132     505   +7333.3

The patched copy has 20,662 registers, 72 more than 1.2, and the
synthesis estimate meets the clock with 0.001 ns to spare (1.2: 0.04 ns).
As for 1.2 itself, most of the change is synthesis choosing other gates:
the queue controls gain 662 cells net, for 8 registers and their few gates
per port, while modules that the patch does not touch gain and lose
hundreds of cells each.

What the spares can hold and what they cannot. The logical change is, per
queue, a flip-flop, a ``nand2`` and a ``nor2`` for its D term and two
inverters, two ``nand2`` and an ``a21oi`` in the read-ahead term: per
input unit 8 flip-flops, 24 ``nand2``, 8 ``nor2``, 16 inverters and
8 ``a21oi``. Every input unit's region holds 23 to 26 groups, so 46 to 52
of each two-per-group kind and 23 to 26 of the others, at least 1.9 times
that need for every kind. The count by region does not make the fix
possible in metal:

* Timing. The served term that the fix rebuilds feeds the SRAM's read
  address through the refill arbiter, on paths of +0.108 to +0.583 ns at
  the slow corner. With the fix's gates and register wired to the nearest
  spares of each kind, those paths end at -0.215 to -1.189 ns (design
  review row S1, timed by the review on a copy of the 1.2 database).
* Reach. 148 ``nand2`` stand within 140 um of the 72 queues' served
  gates, where the fix takes 216; input 3 has 12 within 140 um of its
  queue control against 24 (row S2).

The fix therefore waits for a release that places new cells, or for a
form of it off the read address path. Fixes of a few tens of gates and a
few registers on paths with slack to spare fit in every region.

Layout ECO
----------

``make r12-layout`` rebuilds 1.1's final database and runs the stage
script ``flow/release_1_2.tcl`` on it. The stage printed::

    release 1.1, extracted:
    slow  setup    0.056 ns, total      0.00 ns   hold    0.509 ns, total     0.00 ns
    fast  setup    2.792 ns, total      0.00 ns   hold    0.139 ns, total     0.00 ns
    release 1.2, extracted:
    slow  setup    0.055 ns, total      0.00 ns   hold    0.510 ns, total     0.00 ns
    fast  setup    2.791 ns, total      0.00 ns   hold    0.141 ns, total     0.00 ns
    release field cells          20
    cells added                  3323, 1 of them by the router
    fill cells taken out         4907
    fill cells added             5714
    release 1.1 instances        433912 in place, 0 moved
    nets routed again            549
    router violations            0
    antenna violations           0

The cell added by the router is an antenna diode. After the sign-off
attempt at ``e57ff71``, the stage builds the field's capture and decode
gates stronger (``4ac1f3c``); its printout for that layout, which is
release 1.2's, is in the record *Release 1.2: sign-off, release run and
hand-off views* (3,322 cells added, none by the router, 4,909 fill cells
taken out). The stage takes its
figures from the flow's own timing, whose margins differ from sign-off's;
sign-off's slack is in the record *Release 1.2: sign-off, release run and
hand-off views*. No timing repair was needed, so the stage added no
repair cell. The stage's spare report::

    region    groups   nand2   nor2    inv  a21oi  o21ai   mux2    buf sdfxtp sedfxtp
    axi            7      14     14     14      7      7      7      7      7      7
    centre        13      26     26     26     13     13     13     13     13     13
    input0        24      48     48     48     24     24     24     24     24     24
    input1        23      46     46     46     23     23     23     23     23     23
    input2        25      50     50     50     25     25     25     25     25     25
    input3        24      48     48     48     24     24     24     24     24     24
    input4        26      52     52     52     26     26     26     26     26     26
    input5        24      48     48     48     24     24     24     24     24     24
    input6        23      46     46     46     23     23     23     23     23     23
    input7        26      52     52     52     26     26     26     26     26     26
    input8        25      50     50     50     25     25     25     25     25     25
    output        14      28     28     28     14     14     14     14     14     14
    largest distance from a function cell to a spare, um:
    nand2 136.8, nor2 134.7, inv 136.7, a21oi 138.2, o21ai 139.0, mux2 135.6, buf 137.2, sdfxtp 138.6, sedfxtp 139.5
    groups: 174 at region centres, 80 added for the 140 um limit
    cell area of the netlist        909671.2 um2
    cell area of release 1.1        879673.7 um2
    cell area added                  29997.5 um2

Half the groups have every spare within 23.3 um of the group's point, and
all but five within 146.4 um; five groups (``input1_9``, ``input3_13``,
``input5_5``, ``input7_15``, ``input8_13``) spread 460 to 490 um, where
free sites ran out beside the SRAM halos (review row S9).

The incremental route handed 549 nets to the router, which also took up
and routed again nets of 1.1 around them: sign-off's ``[frozen]`` check
counts 3,611 nets routed again, with placement unchanged and met5 and
via4 changed on two clock nets only (review row S6). Those two nets fall
under the clock network's exception of the configuration, with its reason.

The layout picture ``runs/route_1_2.png`` marks each group of spares
(``make r12-picture``).

Project checks
--------------

On 1.2's final database and routed netlist, run by the sign-off target of
1.2::

    rule check passed
    route gate passed
    the frame of build/r12/flow/final.odb is 1.0's
    ok   sized utilization            61.63 % of the frozen core from the synthesized netlist, at most 62 %
    ok   placed utilization           69.09 % without padding, at most 70 %
    ok   padding                      45644 padded cells, 0 without a free site beside them
    ok   scan chains                  17 chains, longest 1281, 0 flops in no chain
    ok   spare cells                  508 flops and 2540 gates on 254 tie cells, 0 faults
    ok   dont_touch                     0 of 3302 spare and tie cells without it
    ok   inputs tied                    0 spare inputs off their group's tie net
    ok   outputs open                   0 spare outputs drive a load
    RELEASE FIELD PASS: 0x12 from 8 tie cells in build/r12/flow/final.v

The rest of 1.2's project checks, from the same run::

    FOUR-STATE PASS
    SCAN-SHIFT PASS: 17 chains, 20590 scan flops, 1537 shift cycles
    equivalence of build/r12/flow/final.v to the 1.2 patched RTL: EQUIVALENT
    RELEASE FIELD PASS: 0x12 from 8 tie cells in build/r12/synth/router.v

The equivalence proof ran with ``scan_en`` held at 0, as for 1.0 and 1.1;
its full log is ``build/r12/equiv/``. The clock tree measurement
(``make r12-clock-tree``), in ns, the arrival midway between early and
late with the derate removed::

    corner  clock        sinks   min    mean   max    skew
    slow    clk          20504   4.376  4.607  4.897  0.521
    slow    s_axi_aclk     104   3.950  3.957  3.967  0.017
    fast    clk          20504   1.532  1.606  1.686  0.153
    fast    s_axi_aclk     104   1.462  1.465  1.469  0.007
    spare flops, their clock pins tied low and left out: 508
    clock network cells: 2526, the same kinds and counts as 1.1

1.1's tree measured 4.604 ns mean and 0.522 ns skew at the slow corner
and 1.605 ns and 0.153 ns at the fast one, so no sink moved by more than
the 0.003 ns that the new wires' coupling accounts for. The planted fault
of the clock tree measurement then stopped as it should (below). In the
same ``make signoff``, 1.0's sign-off ended in ``SIGNOFF PASS router: 30
passed``; 1.1's and 1.2's sign-off runs were killed by the kernel for
memory, two side by side at ``-j 6`` on the 47 GB machine, and were run
again afterwards in the same work tree (record *Release 1.2: sign-off,
release run and hand-off views*).

Checks seen to fail
-------------------

Each check that 1.2 added or changed was run once on a bad input, and
failed, when it was written:

* the spare check (``make r12-check-spares``) on copies of the 1.2
  database with the AXI region's groups removed, a spare input untied, a
  spare flop clocked, a spare output loaded, a spare off its site, a
  spare's ``dont_touch`` cleared, and with its distance limit set to
  100 um;
* the field check (``scripts/check_release_field.py``) on a copy of the
  synthesized netlist whose bit 4 was folded (its tie net cut from its
  gate and the gate's input tied to 1), on one with the tie nets of bits 0
  and 1 swapped, on a synthesis without the black box, on 1.1's
  synthesized and routed netlists, and on a missing, truncated or
  unreadable netlist; the planted fault ``tests/faults/release_field_folded.py``
  is the sign-off's case of the first;
* the floorplan and scan target check on a clocked spare, a chained
  spare, a spare flop without scan and an unchained flop;
* the hand-off timing read-back on an unclocked flop that is not a spare,
  a spare clocked from logic and an unconstrained spare data pin;
* the clock tree measurement (``make r12-clock-tree-fault``) on a copy
  of the 1.2 database with one spare flop's clock pin moved off its tie
  net onto a net that nothing drives; it stopped on that pin::

      clock pins reached from no clock port: 1, among them spare_input3_0_sdfxtp_0/CLK

  Before its change the measurement had stopped on 1.2's database itself,
  at the 508 spare clock pins that no clock port reaches.
