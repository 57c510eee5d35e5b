Integration notes
=================

Alabaster-FSR is delivered as one hardened top, ``fsr_top``, which contains
four placed copies of the hardened slice ``fsr_slice``. You place the top as a
block and connect its ports as the Interface document gives them. This page
lists what you need beyond the port list.

Hand-off views
--------------

``make handoff`` collects the views in ``build/handoff``. It expects the flow
and sign-off runs of ``make signoff`` to have finished, and it stops with the
name of each missing file and leaves no ``build/handoff`` behind. The netlists
and SPEF files are those of the sign-off runs. ASAP7 has one set of RC rules,
so the three SPEF files of a level are the same.

==========================  ====================================================
view                        file
==========================  ====================================================
slice GDS                   ``fsr_slice/fsr_slice.gds``
slice abstract              ``fsr_slice/fsr_slice.lef``
slice Liberty               ``fsr_slice/fsr_slice_slow.lib``, ``_typical``, ``_fast``
slice netlist and SPEF      ``fsr_slice/fsr_slice.v``, ``fsr_slice/fsr_slice_SS.spef``, ``_TT``, ``_FF``
top GDS, netlist and SPEF   ``fsr_top/fsr_top.gds``, ``fsr_top.v``, ``fsr_top_SS.spef``, ``_TT``, ``_FF``
constraints                 ``constraints/fsr_{slice,top}_{func,shift}.sdc`` and ``budget_table.rst``
flat timing reports         ``flat_timing/``, a report, log and port table for SS and FF in each mode
==========================  ====================================================

The slice Liberty views are written one corner per OpenROAD session, from the
slice SDC without ``set_driving_cell``. With several corners loaded, the fast
view would take the slow clock-to-output time and hide hold misses at the top.

The SRAM macros have typical views only. Every timing figure that rests on
them is an estimate, and the constraints derate them by 10% at every corner.

Clocks and resets
-----------------

``clk`` is the only clock input. Drive ``axi_clk_en`` high in every other
cycle, in the cycle before each rising edge of your 450 MHz AXI clock, so that
the internal ``axi_clk`` and your AXI master share edges. The AXI4-Lite ports
are timed against ``axi_clk`` with 1.1 ns outside the block.

``rst_n`` and ``s_axi_aresetn`` are asynchronous inputs. Each has its own
synchronizer, so you can assert either at any time. In test mode
(``test_mode`` = 1) both bypass their synchronizers and must be driven by the
tester on its own timing.

Port timing
-----------

The top's ports meet these budgets, counted from the mean clock arrival at
the top's registers:

============================  ===========================
ports                         outside delay, in and out
============================  ===========================
rasterizer (``rast_*``)       500 ps
waves (``wave*``)             450 ps
writeback (``wb_*``)          560 ps, 10 fF load
AXI4-Lite (``s_axi_*``)       1.1 ns on ``axi_clk``
other ports                   500 ps
every port in shift mode      3.0 ns of 10 ns
============================  ===========================

Drive every input with the strength of a ``BUFx4_ASAP7_75t_R`` or more.

Floorplan and power
-------------------

The rasterizer and AXI4-Lite pins sit at the north end of the spine. The
writeback inputs are on the north edge above each slice column and the
outputs on the south edge below it, each bit at the same x. The wave ports of
slices 0 and 2 are on the west edge and those of slices 1 and 3 on the east
edge. The top routes signals on M1 to M7. Supply the top from bumps 40 um
apart for each rail, each feeding a pad-sized area of about 16 um square of
the top's M9 straps. The static drop is shared out as 0.8% inside a slice and
2.2% at the top.

Scan
----

``scan_in[8n+7:8n]`` and ``scan_out[8n+7:8n]`` are the eight chains of slice
n, and bits 39 to 32 are the top's own chains. Chains are built from ``SDFH``
flops, which have only an inverted output, so a chain inverts once per flop.
Each ``scan_out`` is gated by ``scan_en`` and reads 0 outside shift. Hold
``scan_en`` and ``test_mode`` low in functional operation.

Known limits
------------

A slice takes a bin of N quads about every N + L cycles with L of about 2, so
equal bins of 192 quads give about 15.9 fragments per cycle. Bins of unequal
size cost more, because a bin cannot open until the buffer of the bin two
back is free. The design is not signed off yet; the README lists what is open.
