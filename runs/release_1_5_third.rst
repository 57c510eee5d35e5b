Release 1.5, third run
======================

``make signoff`` was run from a clean clone of commit 953258b with an empty ``build/``, at the
fixed thread counts, starting at 20:23:17. Its flow is that of 6dd5a3e, whose slice rounds end in
the guard round (the second run, release_1_5.rst, had no guard round); 953258b adds only a row to
``signoff/pending``. Beside it ran ``.ci/run`` on 11f4aca (20:38 to 21:24, 4 threads) and one
``signoff run --only design,bench`` of the top at 4 threads, on a copy with the splitter's ready
fault.

The top flow was stopped in detailed routing at 01:41, unfinished, so the run gives the slice
alone. Its top's figures, the top's sign-off verdict and the own checks are not in this record.

Wall time
---------

=====================================================  ========  ========
step                                                   start     minutes
=====================================================  ========  ========
slice flow, synthesis to the routed, filled database   20:23     69
slice routing repair (two tries), setup, hold,         21:32     224
recovery, last round, guard round
slice sign-off run (beside the top flow, 6 threads)    01:16     24
top flow, stopped in detailed routing                  01:16     25
=====================================================  ========  ========

In the logs of the second setup round, the hold round and the guard round, the detail router spent
its last iterations on one or two markers. The second run's slice rounds, without the guard round,
took 80 minutes.

Slice
-----

The slice sign-off gave SIGNOFF FAIL with 29 checks passed and one failed, ``rebuilt``: the
committed views were the second run's slice, without the guard round, and the guard round's seven
resized cells moved the ``scan_en`` constraint and the ``scan_out[4]``, ``scan_out[6]`` arcs by up
to 12.7 ps at SS. This run's views are committed with 9fc5637, and ``signoff run --only rebuilt``
on this run's slice with them passes (3 of 3). The full slice sign-off was not repeated with them.

=============================  ==================  ==================
figure                         second run          this run
=============================  ==================  ==================
setup, func SS / TT / FF, ps   +16.6 / +111.1 /    +26.7 / +110.9 /
                               +147.1              +147.1
hold, func SS / TT / FF, ps    +30.1 / +15.8 /     +30.1 / +15.8 /
                               +6.2                +6.2
standard-cell area, um2        2,505.1             2,505.3
hold cells (flow's count)      813                 813
power on the workload, mW      77.773              77.773
static drop VDD / VSS, %       0.497 / 0.522       0.497 / 0.522
goals, record                  --                  pass, pass
=============================  ==================  ==================

The guard round, from its log::

    eco: parasitics from 6_eco_guard.spef
    [INFO RSZ-0094] Found 50 endpoints with setup violations.
    [INFO RSZ-0051] Resized 7 instances: 1 up, 0 up match, 0 down, 6 VT
    eco: 7 cells new or resized
    eco: cell area 2505.3 um2, 813 hold buffers

The 50 endpoints are those under the round's 25 ps margin. Setup at SS is now above the guard
band's +20 ps floor, as on the development copy of the second run's slice.

Not done
--------

The top of this run was stopped unfinished; the top's area with this slice is not from
this run. The own checks, the hand-off and the second DRC draw were not run on it.
