Runs
====

Each row is one flow run that decided something. WNS and TNS are setup at SS with 5% OCV, hold is
the worst hold slack, overflow is global routing's, area is the standard-cell area.

===========================  ==========  ========  ========  ========  ========  =====  =========  ==============================
run                          stage       WNS ps    TNS ps    hold ps   overflow  DRC    area um2   record
===========================  ==========  ========  ========  ========  ========  =====  =========  ==============================
slice, first budgets         placement   +28.8     0         -5.6      0         --     2,315      `Slice placement`_
top, placeholder slice       placement   -168      --        -5.2      --        --     --         `Top placement`_
slice, revised budgets       placement   -31.9     -31.9     -6.3      --        --     2,498      `Slice placement`_
===========================  ==========  ========  ========  ========  ========  =====  =========  ==============================

.. _Slice placement: slice_placement.rst
.. _Top placement: top_placement.rst

Other records: first synthesis and the FIFO depth (first_synthesis.rst), the top grid's early
static drop (top_grid_early.rst).
