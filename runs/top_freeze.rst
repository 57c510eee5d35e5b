Top at RTL freeze
=================

The top was rebuilt from synthesis on the views of the signed-off slice (`Slice at RTL freeze`_),
with ``flow/top/top.mk`` on 4 threads, then repaired on its routed database and signed off with
``signoff run signoff/fsr_top.toml --out build/signoff/fsr_top``. The flow now repairs slew with a
20% margin.

.. _Slice at RTL freeze: slice_freeze.rst

Flow
----

=====================  =========  ========  ========  ========  =======  ==========
stage                  setup WNS  TNS       hold WNS  overflow  markers  area um2
=====================  =========  ========  ========  ========  =======  ==========
synthesis              --         --        --        --        --       15,906 cells
placement              0.0 ps     0         +0.7 ps   --        --       2,675
clock tree, repaired   +4.5 ps    0         --        --        --       2,759
global route           -18.9 ps   -109 ps   --        0         --       3,042
detailed route         -21.6 ps   -963 ps   --        --        0        3,042
=====================  =========  ========  ========  ========  =======  ==========

Figures are the flow's own, with both corners loaded in one session, and its hold figures after the
clock tree are left out (see below). The trunks placed the slices' flops within 8.7 ps of the top
registers' mean arrival (480.8 ps at SS), for a slice insertion delay of 198.6 ps. Detailed routing reached 0 markers in 30 minutes.

Hold in the flow
----------------

The flow's hold figures at the fast corner are not real. With two corners loaded in one OpenSTA
session, the generated ``axi_clk`` takes the slow corner's latency up to its clock gate at the fast
corner too, so every path from ``clk`` into the AXI registers looked about 150 ps short of hold:

.. code-block:: text

   scan_in[35] (in)                                        256.9
   u_reset_control.axi_reset_n$_DFF_P_/SI                  340.5
   register_clock_delay_64797/Y (BUFx4_ASAP7_75t_L)  41.3  ...  (slow delay at the fast corner)
   u_reset_control.axi_reset_n$_DFF_P_/CLK                 474.4
   slack (VIOLATED)                                       -147.0

The clock tree's repair spent 3,500 hold buffers on this before it gave up (RSZ-0064), and the
global route's repair 151 more. Sign-off, which loads one corner at a time, found func hold met at
every corner (+2.6 ps at FF), so the buffers only pad paths that had slack. The flow should repair
hold on these paths with one corner loaded; that is not done yet.

Repair rounds on the routed top
-------------------------------

``top-eco`` runs ``flow/scripts/eco_timing.tcl`` three times on the routed database: slew and setup
in the functional mode, slew and hold in the shift mode, which the flow does not time, and setup in
the functional mode again. Each round
places only new and resized cells and routes again the nets whose pins changed or moved.

==========================  ======================================================================
round                       result
==========================  ======================================================================
func: slew 20%, setup 20    2 slew repairs, 35 cells; estimate -7.2 ps to +14.9 ps; 0 markers
shift: hold                 7 hold buffers on ``rst_n`` into the core reset synchronizer; 0 markers
shift: slew 30%, hold       15 slew repairs, 32 hold buffers; 0 markers
func: setup 20              8 cells resized on ``scan_en``, estimate -7.7 ps to +14.6 ps; 0 markers
==========================  ======================================================================

The first shift round read the raw shift SDC without the built tree, so ``at_mean_arrival``
measured no latency and the round saw removal misses of -550 ps. It was stopped before it changed
anything, and the script now sets ``::clock_tree_built`` first. The round that then ran fixed the
core reset synchronizer but not the AXI one, because OpenSTA passes no edge through an ICG whose
``SE`` is held at 1, so in the shift mode the registers behind the AXI clock gate were untimed in the
flow while sign-off timed them. The last round frees ``scan_en`` for itself, with its own hold paths
dropped, and reached the AXI synchronizer and the AXI inputs. Its slew repairs cost 11 ps of setup
on ``scan_en`` (a second sign-off run read -4.3 ps at SS), which the last functional round took back.
The recorded database had both shift rounds; ``make top-eco`` from a clean build runs only the last
form.

Sign-off
--------

First run, after the first functional round and the first shift round:

================================  ==============================================================
check                             result
================================  ==============================================================
setup, func SS / TT / FF          +7.3 / +119.4 / +169.4 ps
hold, func SS / TT / FF           +15.1 / +9.1 / +2.6 ps
removal, shift SS / TT / FF       -103.6 / -62.1 / -40.8 ps, ``s_axi_aresetn`` into the AXI
                                  reset synchronizer
hold, shift SS                    -10.2 ps, 16 endpoints, ``s_axi_araddr`` into the AXI slave
slew                              1 pin at 330 ps against 320 ps at SS
static IR drop                    VDD 3.76% (26.3 mV in ``u_slice_se``), VSS 2.97%, limit 2.2%
DRC                               0 beyond the stock markers, on 198 of 990 windows
LVS                               pass
lines, branches covered           100%, 99.1%
mutants caught                    90.0%, control 95.0%
power on the workload             464.9 mW, 454.2 mW of it in the slices
================================  ==============================================================

The remaining failures of that run were pending rows whose trunk name clash is gone (``rtl``,
``equiv``, ``crossings``, ``power``, ``gatesim``, ``parasitics``, ``drc``, ``levels``), and
``structure``, which listed two response bits that are always 0 and 41 AXI inputs that the register
map does not read. Those are now listed with their reasons in ``signoff/fsr_top.toml``.

The final run, after all rounds, gave **SIGNOFF OPEN**: 28 checks passed, and only ``ir`` failed,
which stands in ``signoff/pending``. Its figures are recorded in ``runs/signoff.csv``.

================================  ==============================================================
figure                            value
================================  ==============================================================
setup, func SS / TT / FF          +6.9 / +121.1 / +177.9 ps
hold, func SS / TT / FF           +15.0 / +8.9 / +2.3 ps
hold, shift SS / FF               +12.0 / +2.0 ps (removal met)
setup, shift SS                   +6.40 ns
clock latency, skew, port skew    449 ps, 35 ps, 22 ps
placed cells, cell area           22,021, 2,816 um2
static IR drop                    VDD 3.76% (26.3 mV in ``u_slice_se``), VSS 2.97%, limit 2.2%
DRC, LVS                          0 beyond the stock markers on 198 of 990 windows, pass
lines, branches, mutants          100%, 99.1%, 90.0% (control 95.0%)
================================  ==============================================================

Static drop
-----------

The early grid analysis (``top_grid_early.rst``) gave 2.10% with each slice at 63.6 mW. Sign-off
counts each slice at the 113.6 mW of its own run, in which each memory draws its Liberty power plus
the specification's 3.5 mW (node bank) or 2.0 mW (table), 104.2 mW in all where the specification
gives 44 mW for IR. With 1.8 times the load the drop rose to 3.76%, worst inside ``u_slice_se``, of
which about 0.7 points are the slice's own. The slices' M6 pins are fed by M7 straps of 0.544 um at
a 10.8 um pitch from bumps 40 um apart. A denser and wider M7 over the slices is the next change to
the top grid; it needs a new top floorplan and was not run.

Flat timing
-----------

``make flat-timing`` timed both final netlists flat in OpenSTA, with each slice copy's SPEF read by
``-path``, in both modes at SS and FF with 5% OCV. Two of the four sessions failed:

=========  =========  =========  ===============================================================
session    setup      hold       worst
=========  =========  =========  ===============================================================
SS func    -28.9 ps   +4.8 ps    ``scan_en`` into ``u_slice_se`` (-18.1 ps into ``u_slice_sw``)
FF func    +136.8 ps  -10.0 ps   ``quad_data`` into ``u_slice_nw`` (-4.6 ps into ``u_slice_ne``)
SS shift   +6.42 ns   +4.8 ps
FF shift   +6.57 ns   -10.0 ps   the same ``quad_data`` paths
=========  =========  =========  ===============================================================

Both misses are at slice ports where the view-based sign-off passes, and both come from the clock
skew between the top's registers and the slices' flops. On the worst hold path a FIFO head register
is clocked at 242.2 ps and the slice's skid register at 321.7 ps (FF):

.. code-block:: text

   g_slice_port[0].u_quad_fifo.head[61]$_DFFE_PP_/CLK        242.2
   u_slice_nw/u_append.skid_entry[61]$_DFF_P_/D               324.5
   u_slice_nw/u_append.skid_entry[61]$_DFF_P_/CLK             321.7
   slack (VIOLATED)                                           -10.0

The trunks delay the slices' clock so that their flops meet the top registers' mean arrival, which
the flow estimated at 480.8 ps (SS) with both corners loaded and wires estimated from placement.
Sign-off puts that mean at 437.6 ps. Flat timing also sets the port budgets against the mean over
every register, which the slices' flops dominate, so ``scan_en`` is launched about 60 ps later than
the top's own constraints launch it. Balancing the trunks on the top registers' arrival from a
one-corner session on the routed top is the next run; it needs a new clock tree and was not run.
The table of every slice port's worst flat slack in each instance, with the budgets before and
after the rebudget, is ``flat_budget_table.rst``.

Own checks on the final netlists
--------------------------------

==================================  ======================================================
check                               result
==================================  ======================================================
scan shift                          PASS, 40 chains of the top (8 of its own, 370 or 371
                                    flops), 8 chains of the slice
four-state reset, RTL and netlists  PASS, 306 cycles, no unknown control output
SLVT share                          slice 11.2%, top 9.5%, flat 10.8%, limit 32%
top floorplan                       PASS, channels 5.4 um, spine 30.264 um, west slices MY
==================================  ======================================================

.. image:: fsr_top_routed.png
   :width: 300

