Top static IR drop
==================

At RTL freeze the top's sign-off run missed its 2.2% share of the static drop on both rails (VDD
3.76%, VSS 2.97%), with every other check passing. The specification's memory power was then
corrected so that it is counted once, and each slice now draws 77.55 mW in its own sign-off run
(8 node banks at 3.55 mW, 8 tables at 4.97 mW, about 9.4 mW of logic), against 113.55 mW before.
At 0.70 V that is 111 mA per rail per slice.

The early analysis (``make top-ir``, ``flow/top/grid_drop.tcl``) solves each rail of the placed
top from the bump pads, with every slice drawing its sign-off power and the sheet and via
resistances that the sign-off drop analysis uses. On the frozen top at the old load it gave
exactly the sign-off figures, so it serves to judge grids before routing.

.. code-block:: text

   grid_drop: slice 113.55 mW each, top logic 15.4 mW
   Net              : VDD
   Percentage drop  : 3.76 %
   Net              : VSS
   Percentage drop  : 2.97 %

Cause
-----

Sign-off takes each slice's current at the middle of each of its 29 M6 pin straps per rail, 3.8 mA
a strap. The top's M7 straps crossed the slices every 10.8 um, so the path from that point along a
0.288 um M6 strap (1.32 ohm/um) to the nearest M7 strap of its rail ran several microns. Setting
layer groups to no resistance on the placed frozen top, at the new load, gave these shares:

===========================================  ======  ======
placed frozen top, 77.55 mW a slice          VDD     VSS
===========================================  ======  ======
as built                                     2.57%   2.03%
M8, V8 and M9 ideal                          1.48%   1.50%
M6, V6, M7 and V7 ideal                      0.19%   0.18%
M6 ideal                                     0.45%   0.45%
===========================================  ======  ======

Most of the drop is on the slices' M6 pins and the M7 that feeds them. The VDD bumps also stood
20 um off the slices' middles in x, since the two rails' arrays were offset diagonally, while the
VSS bumps stood on them.

Fix
---

``flow/top/pdn.tcl`` gives the slices a grid of their own with M7 straps every 2.7 um, a quarter of
the top's pitch, and a VDD and VSS pair centred on each slice's middle. M7 outside the slices
stays at 10.8 um for the top's signals. ``flow/top/bumps.tcl`` puts both rails in the same bump
columns, through the middle of each slice column, alternating by row 20 um apart, so that each
rail has a bump on the line where the slices' current enters. Each trial was judged on the placed
frozen top by rebuilding its grid in the analysis session:

=====================================================  ======  ======
trial on the placed frozen top, 77.55 mW a slice        VDD     VSS
=====================================================  ======  ======
old grid, shared bump columns                          1.83%   2.03%
M7 every 2.7 um over the slices, old bumps             1.84%   1.16%
M7 every 5.4 um over the slices, shared bump columns   1.45%   1.49%
M7 every 2.7 um over the slices, shared bump columns   1.03%   1.16%
the same, with a strap pair centred on each slice      0.87%   1.03%
=====================================================  ======  ======

Wider M8 and M9 straps (2.0 um every 6 um) were tried too, and the grid generator could not
connect them at the die's north edge (PDN-0179), so they were left as they are.

On the new placed top, built with the final grid:

.. code-block:: text

   grid_drop: slice 77.55 mW each, top logic 15.4 mW
   Net              : VDD
   Percentage drop  : 0.87 %
   Net              : VSS
   Percentage drop  : 1.03 %

Sign-off
--------

The sign-off run of the routed top confirms it. The worst VDD drop is the early analysis's figure;
VSS comes out 0.35 points higher on the routed top, still well inside the share. With the slice's
own drop the two levels add to 1.37% and 1.85% of the 3% limit.

.. code-block:: text

   ir/VDD.log   Worstcase IR drop: 6.11e-03 V   Percentage drop  : 0.87 %
   ir/VSS.log   Worstcase IR drop: 9.65e-03 V   Percentage drop  : 1.38 %

=====================  =============  =============  =====
rail                   RTL freeze     this build     limit
=====================  =============  =============  =====
VDD, top               3.76%          0.87%          2.2%
VSS, top               2.97%          1.38%          2.2%
VDD, slice             0.70%          0.50%          0.8%
VSS, slice             --             0.47%          0.8%
=====================  =============  =============  =====

The freeze column is at the old load of 113.55 mW a slice. Not checked: the drop at the old load
with the new grid.
