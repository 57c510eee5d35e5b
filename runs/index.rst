Runs
====

Each row is one flow run that decided something. WNS and TNS are setup at SS with 5% OCV, hold is
the worst hold slack, overflow is global routing's, DRC is the router's marker count (the KLayout deck has
not been run), area is the standard-cell area.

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
slice pdn3, M5 at 2.7 um      global rt   -6.2      -46       +8.5      0         0      --         `Slice back end`_
===========================  ==========  ========  ========  ========  ========  =====  =========  ==============================

.. _Slice placement: slice_placement.rst
.. _Top placement: top_placement.rst
.. _Slice back end: slice_backend.rst
.. _Top back end: top_backend.rst

Other records: first synthesis and the FIFO depth (first_synthesis.rst), the top grid's early
static drop (top_grid_early.rst).
