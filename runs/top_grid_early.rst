Top grid, early static drop
===========================

The top grid was solved on the first placed floorplan (``3_place.odb``, placeholder slice abstract)
with ``flow/top/grid_drop.tcl``, to confirm the split of the drop limit between the levels (0.8% in the
slice, 2.2% at the top) before the slice is closed. The sources are the bump pads, which are the only
pins of VDD and VSS: 16 um squares of M9 straps, each rail's pads 40 um apart and the two rails offset
by 20 um. Each slice is a 63.6 mW load on its M6 pins (44.0 mW of memories at 3.5 mW a node bank and
2.0 mW a table, 19.6 mW of logic scaled from the top's own cells). These figures are estimates.

.. code-block:: text

   grid_drop: slice 63.6 mW (memories 44.0, logic 19.6)
   Net              : VDD
   Total power      : 2.71e-01 W
   Worstcase IR drop: 1.27e-02 V
   Percentage drop  : 1.81 %
   Net              : VSS
   Worstcase IR drop: 1.47e-02 V
   Percentage drop  : 2.10 %

=====  ============  ==========  =====
rail   worst drop    of 0.70 V   limit
=====  ============  ==========  =====
VDD    12.7 mV       1.81%       2.2%
VSS    14.7 mV       2.10%       2.2%
=====  ============  ==========  =====

Both rails are within the top's share, VSS with 0.1 point to spare. Fed at one point a bump, the
design review expected 2.3 to 2.9%, so spreading each bump over its pad is what keeps the top inside
its share.

Not checked: the slice logic power is scaled, not measured. The session had the slow and fast corners
only, so cell power is at the slow corner while the drop is taken against 0.70 V. M1 to M7 take the
platform's RC settings and M8 and M9 0.34 and 0.36 ohm a square, where sign-off uses the kit's values
(M9 0.4 ohm a square). Signoff's ir check, with these pads, is the figure that counts.
