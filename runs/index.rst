Runs
====

Each row is one flow run that decided something. WNS and TNS are setup at SS with 5% OCV, hold is
the worst hold slack, overflow is global routing's, DRC is the router's marker count (the KLayout
deck's result is in the record), area is the standard-cell area.

===========================  ==========  ========  ========  ========  ========  =====  =========  ==============================
run                          stage       WNS ps    TNS ps    hold ps   overflow  DRC    area um2   record
===========================  ==========  ========  ========  ========  ========  =====  =========  ==============================
slice, first budgets         placement   +28.8     0         -5.6      0         --     2,315      `Slice placement`_
top, placeholder slice       placement   -168      --        -5.2      --        --     --         `Top placement`_
slice, revised budgets       placement   -31.9     -31.9     -6.3      --        --     2,498      `Slice placement`_
slice cts1, stock tree       clock tree  -0.1      -0.1      -15.2     --        --     2,637      `Slice back end`_
slice cts4, tree reworked    clock tree  +9.6      0         +7.5      --        --     2,465      `Slice back end`_
slice grt1                   global rt   +0.6      0         +7.8      0         --     2,477      `Slice back end`_
slice route1 and ECO         sign-off    +3.5      0         +4.8      0         0      2,512      `Slice back end`_
top, post-tree slice views   placement   -17.9     -17.9     +0.2      --        --     2,670      `Top back end`_
top route                    sign-off    -68.7     --        -2.9      0         0      --         `Top back end`_
slice pdn3, M5 at 2.7 um     global rt   -6.2      -46       +8.5      0         0      --         `Slice back end`_
slice freeze, placement      placement   -3.7      -93       -8.2      --        --     2,453      `Slice at RTL freeze`_
slice freeze, global route   global rt   -20.8     -531      +10.0     0         --     2,604      `Slice at RTL freeze`_
slice freeze, route          route       -17.9     -878      +3.8      --        8      2,604      `Slice at RTL freeze`_
slice freeze, setup ECOs     sign-off    +15.2     0         +4.9      0         0      2,464      `Slice at RTL freeze`_
top freeze, placement        placement   0.0       0         +0.7      --        --     2,675      `Top at RTL freeze`_
top freeze, global route     global rt   -18.9     -109      --        0         --     3,042      `Top at RTL freeze`_
top freeze, route            route       -21.6     -963      --        --        0      3,042      `Top at RTL freeze`_
top freeze, repair rounds    sign-off    +6.9      0         +2.0      0         0      2,816      `Top at RTL freeze`_
top closure, placement       placement   +6.7      0         +0.2      --        --     2,445      `Top closure`_
top closure, global route    global rt   +4.3      0         --        0         --     --         `Top closure`_
top closure, route           route       --        --        --        --        0      2,713      `Top closure`_
top closure, repair rounds   sign-off    +12.8     0         +2.1      0         0      2,895      `Top closure`_
release 1.0, slice           sign-off    +15.2     0         +4.9      0         0      2,464      `Release 1.0`_
release 1.0, top             sign-off    +9.2      0         +4.1      0         0      2,919      `Release 1.0`_
build 8af3eb8, slice         sign-off    +39.6     0         +4.9      0         0      2,464      `Top causes`_
build 8af3eb8, top           sign-off    +27.2     0         -102.4    0         0      2,696      `Top causes`_
release 1.1 first, slice     sign-off    +39.6     0         +4.9      0         0      2,464      `Release 1.1, first run`_
release 1.1 first, top       sign-off    +26.9     0         -0.2      0         0      2,730      `Release 1.1, first run`_
trial, six rounds, top       sign-off    +26.5     0         +8.1      0         0      2,731      `Top causes`_
release 1.1, slice           sign-off    +39.6     0         +4.9      0         0      2,464      `Release 1.1`_
release 1.1, top             sign-off    +26.5     0         +8.1      0         0      2,731      `Release 1.1`_
slice, rebudgeted set        clock tree  +2.8      0         +10.0     --        --     --         `Rebudget`_
release 1.2, slice           sign-off    +17.4     0         +6.6      0         0      2,544      `Release 1.2`_
release 1.2, top             sign-off    +30.2     0         +1.4      0         0      2,660      `Release 1.2`_
spares, slice                sign-off    +38.8     0         +4.6      0         0      2,567      `Spares`_
spares first, top            global rt   --        --        --        9,573     --     --         `Spares`_
spares on tree, top          sign-off    +8.0      0         +10.7     0         0      2,900      `Spares`_
spares on trunks, top        sign-off    +30.3     0         +8.9      0         0      2,686      `Spares`_
spares with spurs, top       sign-off    +46.2     0         +11.2     0         0      2,690      `Spares`_
release 1.3, slice           sign-off    +38.8     0         +4.6      0         0      2,567      `Release 1.3`_
release 1.3, top             sign-off    +46.2     0         +11.2     0         0      2,690      `Release 1.3`_
metal 1.4 try 2, top         sign-off    +46.5     0         +11.2     0         0      2,690      `Metal 1.4`_
metal 1.4 try 4, top         sign-off    +46.4     0         +11.2     0         0      2,690      `Metal 1.4`_
release 1.4, slice           sign-off    +38.8     0         +4.6      0         0      2,567      `Release 1.4`_
release 1.4, top             sign-off    +46.4     0         +11.2     0         0      2,690      `Release 1.4`_
area 1.5 try 5, slice        sign-off    -39.7     --        +3.4      0         0      2,541      `Area 1.5`_
area 1.5 try 7, slice        sign-off    +21.7     0         +0.6      0         0      2,546      `Area 1.5`_
release 1.5 1st, slice       sign-off    +21.7     0         +0.6      0         0      2,546      `Release 1.5, first run`_
release 1.5, slice           sign-off    +16.6     0         +6.2      0         0      2,505      `Release 1.5`_
dev copy, slice guard round  sign-off    +26.7     0         +6.2      0         --     2,505      `Release 1.5`_
release 1.5 3rd, slice       sign-off    +26.7     0         +6.2      0         --     2,505      `Release 1.5, third run`_
===========================  ==========  ========  ========  ========  ========  =====  =========  ==============================

.. _Slice placement: slice_placement.rst
.. _Top placement: top_placement.rst
.. _Slice back end: slice_backend.rst
.. _Top back end: top_backend.rst
.. _Slice at RTL freeze: slice_freeze.rst
.. _Top at RTL freeze: top_freeze.rst
.. _Top closure: top_closure.rst
.. _Release 1.0: release_1_0.rst
.. _Top causes: top_causes.rst
.. _Release 1.1, first run: release_1_1_first.rst
.. _Release 1.1: release_1_1.rst
.. _Rebudget: rebudget_1_2.rst
.. _Release 1.2: release_1_2.rst
.. _Spares: spares_1_3.rst
.. _Release 1.3: release_1_3.rst
.. _Metal 1.4: metal_1_4.rst
.. _Release 1.4: release_1_4.rst
.. _Area 1.5: area_1_5.rst
.. _Release 1.5, first run: release_1_5_first.rst
.. _Release 1.5: release_1_5.rst
.. _Release 1.5, third run: release_1_5_third.rst

Other records: first synthesis and the FIFO depth (first_synthesis.rst), the top grid's early
static drop (top_grid_early.rst), the top's static drop closed with a new grid (top_ir.rst), the
slice's VSS drop at a clock load cell traced to a dead end of its rails (ir_trace_1_4.rst), and the slice port budgets with their worst flat slack
(flat_budget_table.rst, generated by ``make flat-timing``). The cell, hold-fix and power breakdown of
release 1.4 at both levels, and the slice's power on the release 1.5 testbench, is in breakdown_1_4.rst
(``make cell-breakdown``). The development of release 1.5's area recovery, its trials and the top trial,
is in area_1_5.rst.

The release 1.1 run (release_1_1.rst) is one ``make signoff`` from a clean checkout of 2c564e9:
``fsr_slice`` and ``fsr_top`` SIGNOFF PASS, and every own check passed, flat timing in both modes
at SS and FF among them. The first release 1.1 run (release_1_1_first.rst), of 2eca4a6, left the
top one shift-mode hold endpoint short (-0.25 ps); the sixth repair round added after it closed
that endpoint on a trial copy (top_causes.rst) and in the release run. The slice-input hold gap
between the views and flat timing is in view_gap_ff_func.rst, generated by ``make view-gap``.
The rebudget from extracted flat timing and its development builds are in rebudget_1_2.rst. The
release 1.2 run (release_1_2.rst) is one ``make signoff`` from a clean checkout of 908b742, on the
rebudgeted set: ``fsr_slice`` and ``fsr_top`` SIGNOFF PASS, and every own check passed. The top's
repair steps of release 1.2 against release 1.1 are in top_rounds_1_2.rst (scripts/top_rounds.py,
from the two release runs' logs); the budget table and the view gap came out of the release 1.2 run
byte for byte as the development build had given them. The first builds with spare groups, the
four arrangements of the top's groups, the first metal-only ECO trials and the reading of the
slice's bare router markers are in spares_1_3.rst. The release 1.3 run (release_1_3.rst) is one
``make signoff`` from a clean checkout of e688585, with spare groups in both levels:
``fsr_slice`` and ``fsr_top`` SIGNOFF PASS, every own check passed, and the metal-only ECO trials
on its databases passed the base-layer check. The development of release 1.4's metal revision on
the release 1.3 run's databases, four tries, is in metal_1_4.rst, and the release 1.4 run
(release_1_4.rst) is one ``make signoff`` from a clean checkout of 613a89d: the slice rebuilt byte
for byte as release 1.3's, the top rebuilt and held to release 1.3's digests, the change applied in
metal alone, ``fsr_slice`` and the changed ``fsr_top`` SIGNOFF PASS (``frozen`` passing against
the base) and every own check passed. The first release 1.5 run (release_1_5_first.rst) is one
``make signoff`` from a clean checkout of d2b24cf, which builds both levels from the RTL with the
area recovery of area_1_5.rst: ``fsr_slice`` SIGNOFF OPEN, with only its area goal and the record
of the old figures open; the run stopped in the top's fifth routed round (RSZ-0074), so no release
1.5 top was signed off. The second release 1.5 run (release_1_5.rst) is one ``make signoff`` from a
clean checkout of e9c1f0f, with shared tie cells, the recovery's slew undo and the top's port-slew
repeaters: its slice meets the area target (2,505.1 um2) but fails ``rebuilt`` (stale committed
views) and ``goals`` (a stale pending row), and its SS setup, +16.6 ps, is under the guard band's
+20 ps floor. The third release 1.5 run (release_1_5_third.rst) is one ``make signoff`` from a
clean checkout of 953258b, whose slice rounds end in the guard round: its slice has SS setup
+26.7 ps and fails only ``rebuilt`` (views committed since); its top was stopped in detailed routing,
unfinished.

The build of 8af3eb8 (top_causes.rst) is the first of the current flow, from an empty build but not
one ``make signoff``: the release 1.0 misses fixed at their causes, with the top failing only shift-mode
removal and hold and 5.4 ps of FF hold (its hold column is the shift-mode removal).

The release 1.0 run (release_1_0.rst) is one ``make signoff`` from a clean checkout of bf9b3db:
``fsr_slice`` SIGNOFF PASS, ``fsr_top`` SIGNOFF FAIL on two single-pin slews, flat timing missed
(SS setup -33.9 ps, FF hold -2.6 ps). The closure build before it (top_closure.rst) had SIGNOFF PASS
at both levels, with older slice views and not from a clean checkout. The main figures of both
levels are in ``signoff.csv``, which ``signoff run --record`` writes; the release run's record check
passed against it at both levels.

RTL freeze
----------

The RTL is frozen at commit 19ccdd7 ("Dispatch: end a short wave only when no pixel outside it is
left"), the last change that the runs above called for. Every build recorded from here on is of
that RTL. A later RTL change needs a reason from a report, a review or a failing test, named in its
commit. Release 1.4's function change (STATUS bits 11 to 8 and the ID's revision) was asked for
after release 1.3 as a metal-only change. Up to release 1.4 it was a patch on a copy of the frozen
RTL and testbench, and the RTL in rtl/ stayed that of 19ccdd7, so that the flow rebuilt release
1.3's databases as the revision's base. The freeze was declared again at 9c34ec5, the commit that
made the patch. Release 1.5 builds both levels from the RTL, and the freeze is declared again at
83bcd86, the commit that folds release 1.4's change into the tree.
