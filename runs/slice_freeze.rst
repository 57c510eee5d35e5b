Slice at RTL freeze
===================

The slice was rebuilt from a clean build folder at the commit that ends a short wave in D2 (see
`RTL freeze`_ in the run table), with ``make slice-final`` and ``make slice-eco`` on 8 threads, and
then signed off with ``signoff run signoff/fsr_slice.toml --out build/signoff/fsr_slice``. It is the
first build on the M5 grid at 2.7 um and with the ``scan_en`` gate on every ``scan_out``.

.. _RTL freeze: index.rst

Flow
----

=====================  =========  ========  =========  ========  =======  =========
stage                  setup WNS  TNS       hold WNS   overflow  markers  area um2
=====================  =========  ========  =========  ========  =======  =========
synthesis              --         --        --         --        --       15,815 cells
placement              -3.7 ps    -93 ps    -8.2 ps    --        --       2,453
clock tree, repaired   +0.4 ps    0         +10.0 ps   --        --       2,538
global route           -20.8 ps   -531 ps   +10.0 ps   0         --       2,604
detailed route         -17.9 ps   -878 ps   +3.8 ps    --        8        2,604
marker repair          --         --        --         --        0        2,604
setup round 1          -5.3 ps    -99 ps    +3.8 ps    --        0        2,606
setup round 2          +16.0 ps   0         +3.8 ps    --        0        2,608
=====================  =========  ========  =========  ========  =======  =========

Setup is at SS and hold at FF, from the flow's own reports (the stage's metrics, or the last line
of its repair where the metrics predate the ``POST_CTS_TCL`` repair). The clock tree needed 657
hold buffers. Detailed routing stopped at its limit with 8 M4 end-of-line markers at the pins of
the buffer A pixel table of bank 3, and the marker repair (``flow/scripts/eco_route.tcl``) routed
those nets again to 0.

Setup after routing
-------------------

The routed design missed setup at SS by 17.9 ps in the flow's report and by 18.5 ps in sign-off's
(93 endpoints, -0.94 ns in all), every one of them ``scan_en`` into an ``SE`` pin:

.. code-block:: text

   scan_en (in)                              962.93
   input883/Y (BUFx16f_ASAP7_75t_SL)         988.66
   place4717/Y (BUFx6f_ASAP7_75t_SL)   37   1123.05
   place4710/Y (BUFx24_ASAP7_75t_SL)   43   1217.88
   u_buffer_control.sort_map[244]$_SDFF_PP0_/SE  1241.05
   library setup time                        -58.95
   slack (VIOLATED)                           -5.32   (after the first round)

The flow's last setup repair runs at global route, where this net read about 14 ps faster than it
routed. ``slice-eco`` therefore ends with two setup rounds of ``flow/scripts/eco_timing.tcl`` on the
routed database, with margins of 20 and 40 ps. Each round repairs on global-route parasitics, places
only new and resized cells, takes up the wires of every net whose pins changed or moved and routes
them again. The first round lost most of its 20 ps to the new wires. The second reached +16.0 ps in
the flow's report.

Sign-off
--------

``signoff run signoff/fsr_slice.toml`` gave **SIGNOFF PASS** (28 checks passed, 6 not applicable).
An earlier run on the same database failed only on two pending rows that no longer failed (``ir``
and ``record``), which were then removed; its figures were recorded in ``runs/signoff.csv``.

================================  ==========================================
figure                            value
================================  ==========================================
setup slack, func SS / TT / FF    +15.2 / +86.7 / +118.4 ps
hold slack, func SS / TT / FF     +21.4 / +12.1 / +4.9 ps
setup slack, shift SS             +6.48 ns
clock latency, skew, port skew    231 ps, 51 ps, 34 ps
clock slew                        31.4 ps
cells at synthesis, placed        15,799, 17,879
cell area, utilization            2,464 um2, 51.7%
power on the workload             113.6 mW, 104.2 mW of it in the memories
static IR drop                    0.70% (4.88 mV), limit 0.8%
DRC                               0 beyond the stock markers (19,557 stock)
LVS, router violations            pass, 0
lines, branches covered           100%, 100%
mutants caught                    100%, control 100%
================================  ==========================================

The denser M5 grid brought the static drop from 1.51% to 0.70%. The memories' power is the
specification's figure added to each macro's own Liberty power, so the drop is an estimate that
rests on typical-only SRAM views, as are the slack figures of paths through the memories.

.. image:: fsr_slice_routed.png
   :width: 300
