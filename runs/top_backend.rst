Top layout, first pass to GDS
=============================

The top was placed on the slice views written after the slice's clock tree (slice at global
routing, parasitics estimated from placement), then taken through the clock tree, routing and the
GDS merge with ``flow/top/top.mk``. Every tool ran with 4 threads. The slice views were not yet
final, so the figures below will move when they are.

Placement
---------

The first views of the slice came from its placement, with an unbuffered clock net. Their clk pin
carried clock tree path arcs of 555 ps (min) and 4830 ps (max) while the data arcs were for an ideal
clock, and OpenSTA takes that path off every slice arc under an ideal clock. The first placement
therefore showed scan_en into the slices 466 ps short and the wave outputs 4.9 ns early. The views
written after the slice's tree are consistent, and the top was placed again on them.

.. code-block:: text

   placed_report: setup, worst corner
   worst slack max -17.91
   tns max -17.91
   placed_report: hold, worst corner
   worst slack min 0.16
   scan_out[32] (output)                 578.00  595.91  -17.91 (VIOLATED)
   u_slice_se/scan_en (fsr_slice)        822.67  798.72   23.95 (MET)
   wave3_data[1] (output)                628.00  447.03  180.97 (MET)
   wb_west_out[114] (output)             518.00  288.77  229.23 (MET)

The only failing path runs from scan_en to a scan_out port, through the AND gate that the scan
stitching now puts in front of every scan_out. It is false in the functional mode, since scan_out
is sampled only in shift mode, and the functional SDC now says so.

=================================  ==================  ==================
stage 3_place, SS, ideal clocks    placement views     post-tree views
=================================  ==================  ==================
worst setup                        -465.9 ps           -17.9 ps
scan_en into the slices            -465.9 ps           +24.0 ps
wave outputs                       +4952.7 ps          +181.0 ps
worst hold                         -488.7 ps           +0.2 ps
=================================  ==================  ==================

Clock tree
----------

The tree builder, given the slices as sinks with their insertion delay, clocked the slices' flops
about 450 ps after the top's registers. The slices are now taken off the clock net for the tree
builder and driven by trunks of their own down the spine, and the register tree is delayed until
the slices' flops (trunk arrival plus the view's insertion delay, midway between its min and max
arcs) are level with the mean of the top's registers.

.. code-block:: text

   post_cts: 18 trunk buffers for 4 slices
   post_cts: slices' flops at 476.7 ps, top registers at 295.2 ps
   post_cts: 7 delay buffers ahead of the register tree, slices' flops at 476.7 ps
   post_cts: 1 delay buffers ahead of the AXI clock gate, AXI registers at 465.9 ps
   post_cts: 12 pad buffers on the slice trunks
   slice_clocks: u_slice_ne   clk pin   266.7 ps, flops   474.5 ps,   -1.5 ps from the top's mean
   slice_clocks: u_slice_nw   clk pin   270.7 ps, flops   478.5 ps,   +2.5 ps from the top's mean
   slice_clocks: u_slice_se   clk pin   260.6 ps, flops   468.4 ps,   -7.6 ps from the top's mean
   slice_clocks: u_slice_sw   clk pin   264.4 ps, flops   472.2 ps,   -3.8 ps from the top's mean

Routing
-------

Global routing had no overflow (M3 at 21.7% and M5 at 15.9% of their capacity, 188,070 um). The
first detailed route stopped at two M5 spacing markers between the clk port's net and the pins
beside it, because the tree builder gives that net double spacing. The rule is now taken off the
clk net before detailed routing.
The second detailed route reached 0 violations after 7 passes (29 minutes 48 seconds, 153,367 um
of wire), and the final report and the GDS merged with the slice GDS were written.

First sign-off run
------------------

``signoff run signoff/fsr_top.toml --out build/signoff/fsr_top.full`` ran on the routed top with the
slice's views and GDS of 17:34. Lock, placement, design, size, grid, macros, corners, lvs, routing,
clocks, constrained, exceptions, sdc, bench and coverage passed. The run is not a valid verdict on
timing, because of a fault in the flow's own trunk script:

======================================  ======================  ============================================
check                                   result                  cause
======================================  ======================  ============================================
rtl, structure, crossings, equiv,       error                   trunk buffers and their nets shared names
power, ir, gatesim                                              (``slice_clock_ne_0``), which Verilog cannot hold
parasitics                              18 nets without         the same name clash
setup, func, SS                         -68.7 ps                ``scan_en`` into ``u_slice_se``; the unannotated
                                                                trunk clocked that slice about 100 ps early
electrical                              46 pins over 320 ps     slew at SS after routing, worst 447 ps
                                        at SS, 19 at FF
removal, shift, SS / TT / FF            -93 / -71 / -60 ps      ``rst_n`` into the synchronizers' set and reset
                                                                pins, which the flow does not repair in shift
hold, shift, FF                         -2.9 ps                 ``rst_n`` to the slices' reset register
drc, mutants, levels                    not finished            still running when the session ended
======================================  ======================  ============================================

The trunk script now names every net apart from its buffer, and the routed database was patched
the same way. The final stage, the GDS and the sign-off run must be repeated on it. The slew misses
and the reset paths in shift mode need a repair round on the routed top, and the tree should be
balanced again on the slice's final views (212.7 ps of insertion against the 207.8 ps it was
balanced on).

.. image:: fsr_top_routed.png
   :width: 300
