Slice placement
===============

The slice was placed on its designed floorplan (``make slice-place``, 8 threads): 128.736 x 156.6 um,
aspect 0.822, 50.0% starting utilization, 16 memories in four bank quadrants with their pins facing
the lane channels, and the 257 writeback flops fixed in the band between the north and south
quadrants.

Three runs decided the floorplan. In the first, global placement put the writeback flops 106 to 133
um up, beside the north memories, so each writeback hop would have crossed most of the slice. They
are now fixed under their own ``wb_in`` and ``wb_out`` tracks before global placement. The
placer's congestion figure rose from 1.07 to 1.29, and global routing stayed free of overflow.

The slice budgets were then revised (see the top placement record), and the slice was placed again.

============================  ===========  ==========
figure                        before       after
============================  ===========  ==========
port budgets                  first set    revised
setup WNS at SS, placed       +28.8 ps     -31.9 ps
setup TNS                     0            -31.9 ps
hold WNS, ideal clocks        -5.6 ps      -6.3 ps
placed cells, taps excluded   16,342       not counted
SLVT share                    13.5%        not measured
============================  ===========  ==========

Both figures are within the target of -55 ps at placement. Before the revision the worst path was the
``scan_en`` tree into 2,827 scan-enable pins. After it, the worst path runs from the
``event_fragments[2]`` register to its port, whose output budget grew from 0.60 to 0.80 ns to give the
top's counters room, and the worst hold path, into a node bank's write data, is -6.3 ps with ideal
clocks. Both are left to the repair after the clock tree. ``signoff run
--early`` on the placed database passes lock, placement, exceptions, constrained and sdc, and
``scripts/check_floorplan.sh`` passes (8 chains of 353 or 354 flops).

.. image:: fsr_slice_placed.png
   :width: 300
