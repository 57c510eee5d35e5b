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
slice freeze, setup ECOs     sign-off     +15.2     0         +4.9      0         0      2,464      `Slice at RTL freeze`_
===========================  ==========  ========  ========  ========  ========  =====  =========  ==============================

.. _Slice placement: slice_placement.rst
.. _Top placement: top_placement.rst
.. _Slice back end: slice_backend.rst
.. _Top back end: top_backend.rst
.. _Slice at RTL freeze: slice_freeze.rst

Other records: first synthesis and the FIFO depth (first_synthesis.rst), the top grid's early
static drop (top_grid_early.rst).

RTL freeze
----------

The RTL is frozen at commit 19ccdd7 ("Dispatch: end a short wave only when no pixel outside it is
left"), the last change that the runs above called for. Every build recorded from here on is of
that RTL. A later RTL change needs a reason from a report, a review or a failing test, named in its
commit.

