Top placement on a placeholder slice
====================================

The top was placed (``make top-place``, 4 threads) before the slice had an abstract, on a
placeholder LEF and Liberty of the slice made from its planned outline and port budgets. The
placeholder's arcs are the slice budgets less the uncertainty and the late derate, so the top is
judged against exactly the budget it must meet. Clocks are ideal, so every figure is an estimate.

The die follows the slice outline: 343.44 x 324.0 um with a 30.24 um spine, 5.4 um port strips at the
die edges and a 5.4 um channel between the north and south slices. The west slices are mirrored (MY),
the east ones are not, and no slice is flipped north to south.

========================================  ==========
paths at 3_place, SS, 5% OCV               worst slack
========================================  ==========
all                                        -168 ps
``scan_en`` to the slices                  -168 ps
wave outputs                               -18.5 ps
writeback outputs                          -13.3 ps
top registers on ``clk``                   +23 ps
``axi_clk``                                +503 ps
rasterizer inputs                          +320 ps
hold, ideal clocks                         -5.2 ps
========================================  ==========

The first slice budgets left the top no time outside the slice. The slice took ``scan_en`` at 0.50 ns,
the same as the top's own port budget, so the buffer tree down the spine had nothing. The wave and
writeback outputs left the top 20 and 40 ps, less than one port buffer at SS (38 to 51 ps). The
event pulses met the 32-bit counter increments by 23 ps. The slice budgets were revised once, before
the slice was closed:

==========================================  ========  =======
slice port budget (outside delay)           before    after
==========================================  ========  =======
``scan_en``                                 0.50 ns   0.70 ns
``wave_*`` in and out                       0.47 ns   0.55 ns
``wb_in``, ``wb_out``                       0.60 ns   0.65 ns
``event_*``                                 0.60 ns   0.80 ns
==========================================  ========  =======

Synthesis at ``QUAD_FIFO_DEPTH`` 8 gave 21,123 cells and 3,854 scan flops (8 chains of 482).

.. image:: fsr_top_placed_placeholder.png
   :width: 300
