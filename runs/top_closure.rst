Top closure
===========

This record covers the top built after RTL freeze with the new grid (the Top static IR drop record),
the hold repair at one corner, and the slice trunks balanced on the routed top. The slice is the
frozen one, signed off again at its new power. Every run here used 8 threads (``TOP_CORES=8``).

Flat timing
-----------

At RTL freeze flat timing across both levels missed setup by 28.9 ps at SS on ``scan_en`` into
the south slices and hold by 10.0 ps at FF on ``quad_data`` into the north slices. In both the
slices' flops were clocked after the top's registers. The trunks had been padded after the clock
tree on the flow's estimate of the top registers' mean arrival (480.8 ps at SS), where sign-off
found 437.6 ps. Flat timing takes its reference from the mean over every register of both
levels, which the slices' flops dominate, so a late slice moves the reference of every top port
with it and costs the paths into the slices.

A trunk measurement on the routed top now extracts the routed wires with the slow corner alone
(``flow/top/trunk_measure.tcl``), and the first repair round takes off or adds pads on each trunk
(``flow/top/trunk_balance.tcl``). On this top the global routes still put the top registers 32 ps
later than the extracted wires do:

.. code-block:: text

   slice_clocks: top registers' mean arrival 493.5 ps, slice insertion 198.3 ps   (global routes)
   slice_clocks: top registers' mean arrival 461.4 ps, slice insertion 198.3 ps   (extracted)
   trunk_measure: u_slice_ne flops +25.0 ps from the mean, last trunk buffer 45.3 ps, -1 pads
   trunk_measure: u_slice_nw flops +33.8 ps from the mean, last trunk buffer 45.1 ps, -1 pads
   trunk_measure: u_slice_se flops +23.2 ps from the mean, last trunk buffer 45.1 ps, -1 pads
   trunk_measure: u_slice_sw flops +31.2 ps from the mean, last trunk buffer 44.8 ps, -1 pads
   trunk_balance: 4 pad buffers taken off, 0 added

A fence for the south slices' quad FIFOs in the south half of the spine was tried first, since
the south half held no cells. With the FIFOs and the counters fenced, global routing overflowed
above the fence (465 gcells, all vertical, at y = 130 to 150 um), because the counters' 384 count
bits then ran north to the AXI slave. With the FIFOs alone it overflowed again at the fence's top
edge (3,952 gcells) and the wire length rose from 193 to 308 mm. The fence was dropped, and the
trunk balance is the fix that this build carries.

Hold repair and area
--------------------

The flow's hold repair used to run with both corners loaded. It now runs in a session of its own
with the fast corner alone, after the tree (``flow/top/hold_repair.tcl``), and the post-tree and
global-route repairs mend setup only. The one-corner session still found 1,260 endpoints under the
15 ps margin, most of them scan paths (``SI`` pins) between registers whose clocks the tree had
spread by over 100 ps at FF, so the earlier count was not mostly false misses. The repair rounds
on the routed top load one corner each.

=============================  ================  ================
top cells (no fill or taps)    at RTL freeze     this build
=============================  ================  ================
placed                         17,936            17,954
after the tree and hold        21,766            20,669
routed                         21,951            20,683
hold buffers, routed           3,651             2,399
cell area, routed              2,809.1 um2       2,713.1 um2
=============================  ================  ================

Repair rounds on the routed top
-------------------------------

Each round loads one corner and times on the global routes, and its detailed route must end with
no marker.

==================================  ======  ======================================  ==========
round                               corner  result                                  cells
==================================  ======  ======================================  ==========
trunks, slew and setup, func        SS      4 pads off, setup +5.2 ps before         6
hold, func, 10 ps margin            FF      4 endpoints, worst +0.3 to +11.2 ps     4
hold, shift, 10 ps margin           FF      16 endpoints, worst -57.8 to +10.1 ps   21
setup, func, 20 ps margin           SS      2 endpoints (scan_en), none repaired    0
hold, func, 15 ps margin            SS      3 endpoints, worst +7.2 ps              5
hold, shift, 15 ps margin           SS      19 endpoints, worst -2.3 ps             18
==================================  ======  ======================================  ==========

After the first four rounds (``make top-eco``) sign-off passed setup (+12.4 ps at SS) and found
hold misses that the rounds had not seen, because they time on global routes and the fast-corner
rounds do not time SS:

.. code-block:: text

   fail hold/func/SS: -0.000473 ns (at least 0), scan_in[36] to u_axi_slave.write_address[8]$_DFFE_PP_/SI
   fail hold/func/FF: -0.003572 ns (at least 0), wb_east_in[220] to u_slice_ne/wb_in[220]; 104 of 10270 endpoints miss
   fail removal/shift/SS: -0.001203 ns (at least 0), s_axi_aresetn to u_reset_control.u_axi_sync.u_stage2/SETN
   fail hold/shift/SS: -0.009675 ns (at least 0), s_axi_rready to u_axi_slave.rvalid_q$_SDFF_PN0_/D; 16 of 7303 endpoints miss

Flat timing on that build missed by 1.7 ps in setup (SS, ``scan_en`` into ``u_slice_se``) and by
4.6 ps in hold (SS shift, ``wb_west_in`` into ``u_slice_nw``), against 28.9 and 10.0 ps at RTL
freeze. ``make top-eco-hold`` then padded hold at SS in both modes and again at FF with a 25 ps
margin:

==================================  ======  ======================================  ==========
round                               corner  result                                  cells
==================================  ======  ======================================  ==========
hold, func, 25 ps margin            FF      2,331 endpoints, worst +11.2 ps         2,334
hold, shift, 25 ps margin           FF      17 endpoints, worst +20.8 ps            16
unpad and setup, func               SS      2 pads off the scan enable, 58 cells    58
==================================  ======  ======================================  ==========

The 25 ps margin was too blunt. Sign-off then passed hold at every corner, but two of the new
pads sat at the ``scan_en`` port, ahead of the whole enable tree (41 and 22 ps at SS), and setup
missed by 8.4 ps at SS on ``scan_en`` into ``u_slice_se`` (flat, by 44.2 ps). The last round
(``make top-eco-unpad``) takes the pads off the path from the port to each slice's ``scan_en``
pin and repairs setup. The global routes put that build at -156 ps in setup, and sign-off on the
extracted wires found setup met at every corner, so the rounds' own figures are not a guide for
this path. A margin near the 15 ps that the global routes missed by, on the endpoints that
sign-off names, would have served with far fewer buffers; it was not tried.

Result
------

Both sign-off runs of this build pass, and every own check but flat timing passes on its final
netlists.

.. code-block:: text

   SIGNOFF PASS fsr_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS fsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat_timing: PASS SS func: setup 1.6 ps, hold 1.2 ps
   flat_timing: PASS SS shift: setup 6413.4 ps, hold 1.5 ps
   flat_timing: FAIL FF func: setup 161.5 ps, hold -1.0 ps
   flat_timing: FAIL FF shift: setup 6577.1 ps, hold -1.0 ps
   budget_table: miss: func hold u_slice_ne/quad_data -1.0 ps
   scan_shift: PASS 40 chains of fsr_top
   reset_xcheck: PASS 306 cycles, no unknown control output
   vt_share: PASS every level at or below 32% SLVT
   check_top_floorplan: PASS

=================================  ==================  ==================
figure                             RTL freeze          this build
=================================  ==================  ==================
top setup, func SS / TT / FF       +6.9 / +121.1 /     +12.8 / +121.5 /
                                   +177.9 ps           +183.8 ps
top hold, func SS / TT / FF        +15.0 / +8.9 /      +19.9 / +9.0 /
                                   +2.3 ps             +2.2 ps
top static drop, VDD / VSS         3.76% / 2.97%       0.87% / 1.38%
flat setup, worst (SS)             -28.9 ps            +1.6 ps
flat hold, worst (FF)              -10.0 ps            -1.0 ps
top cells, final                   22,005              23,077
hold buffers, final                3,690               4,797
cell area, final                   2,815.5 um2         2,894.6 um2
SLVT share, top / flat             9.5% / 10.8%        9.1% / 10.7%
=================================  ==================  ==================

The flat miss is on ``quad_data`` into ``u_slice_ne`` at FF, where the slice view passes the same
path at the top; flat, the slice's hold inside is about a picosecond worse than its view gives. It
stands in ``signoff/pending``. The slice's node banks land at 3.55 mW each in its sign-off run
(2.55 mW of Liberty power and the 1.0 mW that the limits add), above the specification's 3.5 mW,
and the tables at 4.97 mW.

Not run on this build: ``make model``. The top's DRC ran on 198 of its 990 windows, as the
sign-off command samples a large die. This build is not a clean rebuild from an empty
``build/``: the slice is the frozen one, and the top ran from synthesis with the repair rounds in
the order that ``make signoff`` now runs them.
