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

The first setup round on the routed slice (20 ps margin) stopped with two
Lef58EolKeepOut markers on M4 at the read data pins of node bank 1's
register file (net ``_01455_`` against ``table_read_data[22]`` and
``[23]``). Routing the marked nets again made it worse (2, 4, 6, then 8
markers over three tries; commit 08efdfe), and a round that removes no
buffer (commit 511b330) left the same two; both were taken out again.

Cause and fix
-------------

The setup round did not make the markers. The flow's detailed route left
them (its ``5_route_drc.rpt``), and the routing repair
(flow/scripts/eco_route.tcl), which routes the marked nets again, routed the
same patch once more, reported the two markers and went on.
``drt::check_drc`` on the repair's output found them; the setup round's
router found them again when it worked nearby, and could not clear them.
``_01455_`` (the output of the scan flop ``u_buffer_control.sort_map[117]``)
crosses the register file on M6 and drops beside its pin edge: its M4 patch
sat in the 72 nm gap between the two unused read data pins, 24 nm from each,
as spacing allows, but inside the end-of-line keep-out of their corners
(24.25 nm sideways, 48 nm ahead). None of the setup round's 30 changed nets
was ``_01455_`` (a dry run of the round's repair listed them). In release
1.1 the same kind of markers, at unused read data pins of node bank 3,
were cleared by the repair.

Fixes, both in commit 4d66a66:

- The routing repair puts a blockage one wire wide in the middle of each
  gap beside a macro's unused pin, from the edge outward (512 in the slice),
  routes again the nets that lie in one or within a spacing of it (seven
  here), and now fails when markers are left. A first try with blockages as
  wide as the keep-out counted as wide metal and left eight spacing markers
  at the next pins' wires (72 nm asked, 48 nm there); one wire wide, the
  repair ended with no marker, and ``drt::check_drc`` on its output finds
  none at a macro pin.
- The second setup round then stopped with DRT-1231 (a pin without an
  access point) on the scan input of ``u_wave_queue.data_entry[2][185]``,
  which it had not touched. flow/scripts/eco_round.sh runs such a round
  again with that pin's net routed again too; the second try routed with
  no marker.

``drt::check_drc`` finds about 160 markers in a routed slice that the
router's own count left out: 161 in release 1.1's signed-off slice and 158
after this repair (end-of-line keep-out and spacing, metal spacing, corner
spacing and minimum width; about 60% on M2, the rest on M3 to M5), most of
them within one net's own shapes, and none now at a macro pin (release
1.1's had one, at a node bank's read data pin). Sign-off's
DRC of the GDS passed on release 1.1; they were not traced further.

Slice on the rebudgeted set
---------------------------

A last repair round was added to the slice (commit 13a0043): the second
setup round (40 ps margin) had swapped the hold buffers behind
``scan_in[3]`` to ``[5]`` to SLVT, and the slice's sign-off then missed FF
hold by 14.7 ps (``scan_in[4]`` into ``u_dispatch.gen_lane[0].u_lane.in_wave[50]``)
and FF slew on one net of 83 loads (0.333 ns against 0.32). The round
extracts the routed wires, mends slew (10% margin) and hold (5 ps margin)
with both corners loaded, and inserted one buffer for slew and 42 for
hold.

The development build (the committed flow from the route on, resumed by
hand stage by stage at 8 threads) then gave, in the slice's sign-off run:

==============================  ===============  ==================
figure                          release 1.1      rebudgeted slice
==============================  ===============  ==================
verdict                         SIGNOFF PASS     SIGNOFF PASS (recorded run)
setup slack, SS                 +39.6 ps         +17.4 ps (``wb_in[256]``)
hold slack, FF                  +4.9 ps          +6.6 ps
cell area                       2,464.0 um2      2,543.9 um2 (+3.2%)
hold buffers in the netlist     782              1,734
power                           77.6 mW          78.1 mW
==============================  ===============  ==================

Its views are committed (views/) and its figures recorded in
runs/signoff.csv.

Top on the new views
--------------------

The top was built on those views in the same development build (the
committed top flow, resumed by hand once). Its fifth repair round crashed
the resizer in a buffer removal (segmentation fault); the round now removes
no buffer (commit 7801ba1) and the build went on from it. The top's sign-off
run (with ``--record``) gave SIGNOFF PASS: setup +30.2 ps, hold +1.4 ps,
cell area 2,659.8 um2 (release 1.1: +26.5 ps, +8.1 ps, 2,730.6 um2).

The top's repair steps against release 1.1 are in runs/top_rounds_1_2.rst
(scripts/top_rounds.py): with the minimum budgets carrying the top's early
arrival into the slice, the FF hold round on the routed top inserted 7
buffers where release 1.1's inserted 756, and the top ends with 1,618 hold
buffers (release 1.1: 1,843 after the tree and 791 more in the rounds).

``make view-gap`` on the new build (runs/view_gap_ff_func.rst): through the
views, slice-input hold reads at most 6.3 ps better than flat (``quad_data``;
``wb_in`` +0.9 to +4.8 ps), against 9.4 ps in release 1.1. The top's FF
hold margin of 10 ps covers it and was left as it is: fitting it down needs
another top build, which was not run.

Flat timing on the new netlists (``make flat-timing``, build's own checks):
SS func setup +51.0 ps, hold +22.9 ps; SS shift hold +15.3 ps; FF func and
shift hold +6.6 ps; all four sessions pass, and the budget table
(runs/flat_budget_table.rst) has no negative flat slack at any of 22 port
groups in four instances. Scan shift, the reset check, the Vt share and the
top floorplan check passed on the same netlists. The first flat SS func
session ran before the top's sign-off had written its SPEF and failed on the
missing file; it passed when run again.

Where it stands
---------------

Both levels had SIGNOFF PASS on the rebudgeted set in the development
build, and their views and figures were committed. The release 1.2 run,
one clean ``make signoff`` of 908b742 from an empty build
(release_1_2.rst), gave SIGNOFF PASS at both levels with the same figures,
slice views byte for byte equal to the committed ones, and every own check
passed; the budget table and the view gap it gave are the committed files,
and top_rounds_1_2.rst now tabulates its logs against release 1.1's. The
layout pictures runs/fsr_top_routed.png and runs/fsr_slice_routed.png are
drawn from its databases.
