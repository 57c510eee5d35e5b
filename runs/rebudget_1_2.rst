Rebudget from extracted flat timing: derivation and the development build
=========================================================================

This record covers the one rebudget that the requirements ask for (Design
specification, section Revised budgets) and the first development build on
it. Release 1.1 (runs/release_1_1.rst) stays the signed-off release; it is
built from commit 2c564e9.

Derivation
----------

Run on the release 1.1 run's final netlists and SPEF (its build, kept
outside the repository):

- ``make flat-timing-SS-func`` and the three other sessions with
  scripts/flat_timing.tcl, which now also writes each slice pin's arrival
  and required time from its instance's mean register clock arrival
  (``CORNER_MODE.times``). The sessions gave the release 1.1 figures again:
  SS func setup +39.6 ps, hold +19.5 ps; SS shift hold +19.3 ps.
- ``make slice-port-slack-SS-func`` and the three other sessions with the
  new scripts/port_slack.tcl on the release 1.1 slice alone, for the
  modelled drive of each input. The mean register clock arrivals in flat
  timing at SS were 464.0 ps (nw), 449.9 ps (ne), 448.1 ps (sw) and
  453.4 ps (se), over 2,826 flops and latches in each instance.
- scripts/budget_derive.py reduced both to runs/budget_port_times.csv and
  wrote the slice constraints' budgets, the slice sign-off port entries and
  the Design specification's table; ``make budgets-check`` passes on them
  and fails on the stale case in tests/cases.

Three sets were derived in turn; only the last is committed as the
constraints:

======================================  ==================================================
set                                     why it was replaced
======================================  ==================================================
flat arrival at the loads, max at SS,   the slice alone missed ``wb_in`` by 40.9 ps where
min at FF                               flat timing had 58 ps: the budget stands ahead of
                                        the slice's modelled BUFx4 driver (45.3 ps into
                                        ``wb_in[256]`` at SS), which flat timing replaces
                                        by the top's real driver
drive taken off, max at SS, min at FF   at SS the top's side of the ``wb_in`` hold budget
                                        read -6 ps, as the one set holds at both corners
drive taken off, both corners           committed (commit 97aa1c7)
======================================  ==================================================

The release 1.1 slice alone against the committed set (``make
slice-port-slack-*`` with the new constraints): setup -3.9 ps at SS, on
``wb_in[256]`` into the writeback data clock gate's enable; hold -39.0 ps at
FF and -25.4 ps at SS on ``wb_in``, -13.2 ps on ``quad_data``, -8.6 ps on
``scan_in``, -8.1 ps on ``rst_n`` and -4.2 ps on ``cfg_wave_beats`` (FF).

Development build
-----------------

One ``make signoff`` from a fresh clone of 97aa1c7 and an empty build, at
the fixed thread counts, started at 09:25. Its slice flow gave, against
release 1.1:

==============================================  =============  ==================
figure                                          release 1.1    rebudgeted slice
==============================================  =============  ==================
hold buffers after the tree (repair at FF)      657            1,444
area added by that repair                       +0.5%          +1.0%
setup slack after the tree's repair             +0.4 ps        +2.8 ps (``wb_in[256]``
                                                               into the clock gate)
hold slack after the tree's repair              +10.0 ps       +10.0 ps
cell area before the first setup round          --             2,534.3 um2,
                                                               1,692 hold buffers
setup slack before the first setup round        --             +1.5 ps
==============================================  =============  ==================

The first setup round on the routed slice (20 ps margin) removed one buffer,
resized seven cells and cloned one, which took its estimated slack to
about +9 ps; routing its changed nets then left two Lef58EolKeepOut markers on
M4 at the read data pins of node bank 1 (nets ``_01455_`` and
``table_read_data[22]``, ``[23]``), and the round stopped, as it must with
markers left. ``_01455_`` is the output of the scan flop
``u_buffer_control.sort_map[117]``, which already ran past those pins to a
NAND2 at x = 85.2 um before the round; the round's moves on its cells had it
routed again. Taking up the marked nets and routing them again made it
worse (2, 4, 6, then 8 markers over three tries; commit 08efdfe). A round
that removes no buffer (``-skip_buffer_removal``; commit 511b330), resumed
by hand from the failed round at 14:23, resized 24 cells, inserted one
buffer and cloned one gate (estimated slack +16.8 ps) and left the same two
markers: the removed buffer was not the cause, and both changes were taken
out again. Which move makes the router route ``_01455_`` into the node
bank's pins was not traced; the fix has to keep that net off the pins or
let the router clear them, and it is not made yet.

Where it stands
---------------

The development build stops at the slice's first setup round on the
routed database; the slice views, its sign-off on the new set, the top on the new views, the
view gap (``make view-gap``), the top's repair rounds against release 1.1
(scripts/top_rounds.py) and flat timing on the new netlists had not been
run. The committed slice views and runs/signoff.csv are still release 1.1's,
so a ``make signoff`` of this commit fails the slice's ``rebuilt`` and
``record`` checks (listed in signoff/pending) until a build on the new set
has closed and its views and figures are committed. The release 1.2 run
itself, one clean ``make signoff`` on that commit, has not been run.
