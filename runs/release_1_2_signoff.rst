Release 1.2: sign-off attempt at e57ff71
========================================

Release 1.2 is not signed off. This record holds the sign-off runs of a
clean work tree of ``e57ff71`` with an empty build folder.

``make signoff NUM_CORES=8 SIGNOFF_OPTIONS="-j 6 --record"`` rebuilt the
layouts of 1.0, 1.1 and 1.2 one after the other and then ran the
sign-offs two side by side. 1.0's ended in::

    SIGNOFF PASS router: 30 passed; not applicable: frozen, rebuilt, levels, record

The kernel killed 1.1's and 1.2's sign-off runs for memory (the machine
has 47 GB; used memory reached 47.5 GB). The project's own checks of both
ran and passed after the kill.

The two sign-offs were then run again in the same work tree,
``make -k -j 2 eco-signoff-judge r12-signoff-judge SIGNOFF_OPTIONS="-j 3
--record"``, while CI ran beside them. Memory reached 44.6 GB; the kernel
killed 1.1's run again, and a timing run of CI's early sign-off of 1.2.
1.2's run ended in::

    FAIL  electrical   17 of 19 items passed, 4183 s
            fail slew/func/ss_100C_1v60: 13 pins over; worst eco12_field_bit_3/A1 0.9787 ns (at most 0.75), eco12_field_bit_5/A1 0.9787 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 13 pins over; worst eco12_field_bit_3/A1 0.9787 ns (at most 0.75), eco12_field_bit_5/A1 0.9787 ns (at most 0.75)
    PASS  frozen       8 of 8 items passed, 1113 s
            note: clock_tree: frozen.except allows 508 changes
            note: layer/met5: frozen.except allows 2 changes
            note: layer/via4: frozen.except allows 2 changes
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF FAIL router_1_2 (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, record

with setup slack +0.118 ns, hold slack +0.079 ns (1.1: +0.118, +0.079),
259.43 mW and 93,106 synthesized cells; every short-packet figure 1.000
and the workload 30.24 Gb/s. The record step wrote its figures to the
work tree's ``runs/signoff.csv``; they are not committed, since the run
failed.

Cause of the failure: the stage script builds the field's capture gate
(``eco12_field_capture``) as a ``sky130_fd_sc_hd__and4_1``, which drives
the ``A1`` pins of the eight ``a21o_1`` read gates, spread over the eight
read registers, and their wire: too much load for it at the slow corner. The fix is a stronger decode gate or a
buffer in a free site, made in ``flow/release_1_2.tcl``; it has not been
made or run yet, so 1.2's sign-off, release run and hand-off views stay
open.

Fix after the attempt
---------------------

After this run, the stage script builds the capture gate as an
``and4_4`` and the two address decode gates as ``nor4_2`` (commit after
``68a107f``). With the ``and4_4`` alone, the stage ran clean (0 router
and antenna violations, 433,912 instances of 1.1 in place, flow slack as
before) and ``signoff run signoff/router_1_2.toml --only electrical``, a
partial run and no sign-off, left 4 pins over the limit, the worst
``eco12_field_capture/B`` at 0.931 ns from the ``nor4_1`` decode gate
``eco12_field_address_high``; hence the ``nor4_2``. With both changes (``4ac1f3c``), the stage ran
clean again (0 router and antenna violations, flow slack +0.056 ns setup
and +0.141 ns hold) and the partial electrical run passed::

    PASS  electrical   19 of 19 items passed, 614 s
    SIGNOFF PARTIAL router_1_2 (not signed off): 1 passed

The stage then counted 433,910 instances of 1.1 in place, two fewer than
before: the two fill cells that the wider gates displace, which the stage
counts among the fill cells taken out (4,909 against 4,907). The whole
sign-off of this layout passed from a clean checkout of ``258f0dd``
(record *Release 1.2: sign-off, release run and hand-off views*); the
figures above are those of ``e57ff71``'s layout.
