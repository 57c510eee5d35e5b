Cell and power breakdown of release 1.4
=======================================

Release 1.4's slice and top were broken down by cell class, by hold-fix chain and by power class
before the next release moves hold repair to the kit's hold buffers (HB1xp67 to HB4xp67). Every
figure here comes from the release 1.4 run's build (runs/release_1_4.rst), which was read and not
changed. In the commands, ``$REL14`` stands for that build folder.

The breakdown is ``make cell-breakdown`` (scripts/breakdown.mk). It runs two OpenSTA sessions on
the level's sign-off netlist in the functional mode (scan_en_idle.sdc and the level's
functional constraints, propagated clocks), one at FF with FF.spef and one at SS with SS.spef,
through scripts/cell_breakdown.tcl, and then scripts/cell_breakdown.py, which reads the
sign-off run's DEF, netlist, report.json and power/instances.tsv. The slices were timed at the
top through their views, as sign-off times them. ::

   make cell-breakdown BREAKDOWN_LEVEL=fsr_slice BREAKDOWN_RUN=$REL14/signoff/fsr_slice
   make cell-breakdown BREAKDOWN_LEVEL=fsr_top BREAKDOWN_RUN=$REL14/signoff/fsr_top \
     BREAKDOWN_SLICE_RUN=$REL14/signoff/fsr_slice BREAKDOWN_SLICE_VIEWS=$REL14/fsr_slice/views

Both passed. The sessions agree with sign-off's slack to 0.2 ps::

   cell_breakdown: FF session worst hold 4.7 ps, sign-off 4.6 ps
   cell_breakdown: SS session worst setup 38.6 ps, sign-off 38.8 ps
   cell_breakdown: fsr_slice: 1537 hold cells in 1208 chains, 11 groups
   cell_breakdown: FF session worst hold 11.2 ps, sign-off 11.2 ps
   cell_breakdown: SS session worst setup 46.2 ps, sign-off 46.4 ps
   cell_breakdown: fsr_top: 1633 hold cells in 1146 chains, 8 groups

Cell classes
------------

Each placed instance takes the first class whose rule it meets:

=====================  ===========================================================================
class                  rule
=====================  ===========================================================================
macros                 LEF class BLOCK: the 16 SRAMs of a slice, the 4 slices at the top
taps, fill, decap      LEF class CORE WELLTAP, or CORE SPACER (DECAP* apart from FILLER*)
edge cells             LEF class ENDCAP (none in ASAP7)
spares                 ``spare_g*`` (flow/scripts/spare_cells.tcl), used ones included
ties                   TIEHI and TIELO masters
hold fix               ``hold*``, named so by ``repair_timing`` in every hold repair
port buffers           ``input*`` and ``output*`` from ``buffer_ports``
clock tree             ``clkbuf_*`` and ``clkload*`` of the clock tree, ``memory_clock_*``,
                       ``slice_clock_*``, ``clock_spur_*``, ``register_clock_delay_*``,
                       ``gate_clock_delay_*`` of the project's clock scripts, and ICG masters
registers              DFF, SDF, DHL and DLL masters
timing repair          ``place*`` (``repair_design`` in timing-driven global placement),
                       ``wire*`` and ``load_slew*`` (``repair_design``), ``rebuffer*``, ``split*``
                       and ``clone*`` (``repair_timing -setup``)
logic                  ``_N_`` from synthesis and ``scan_out_gate*`` from the scan stitch
=====================  ===========================================================================

An instance that meets no rule, a master that no LEF defines, or a placed cell that is not in the
netlist but is not a tap, fill or edge cell stops the script. Sign-off's ``cell_area_um2`` is the
area of every placed instance except macros, taps, fill and decap cells, tie cells included, and
``placed_cells`` counts the same instances. The standard-cell rows below add up to both exactly
(2,567.3922 um2 and 18,952 at the slice, 2,690.2433 um2 and 20,121 at the top). The top counts
only its own cells.

==============  ===========  =========  =======  =========  =========  =====
class           slice count  slice um2  slice %  top count    top um2  top %
==============  ===========  =========  =======  =========  =========  =====
registers             2,826   1,030.14     40.1      2,966   1,081.17   40.2
clock tree              254     102.48      4.0        315      89.93    3.3
logic                11,258   1,077.70     42.0     11,795   1,106.71   41.1
timing repair         1,204     113.71      4.4        839      88.34    3.3
hold fix              1,537     112.05      4.4      1,633     119.05    4.4
port buffers            829      60.87      2.4      2,317     169.07    6.3
spares                  240      35.28      1.4        240      35.28    1.3
ties                    804      35.17      1.4         16       0.70    0.0
standard cells       18,952   2,567.39    100.0     20,121   2,690.24  100.0
taps                  4,950     144.34               7,947     231.73
fill                 13,582     283.17              14,955     313.47
decap                26,685   6,229.60              41,438  10,460.04
edge cells                0       0.00                   0       0.00
macros                   16   7,490.56                   4  80,640.23
==============  ===========  =========  =======  =========  =========  =====

Of the slice's timing-repair cells, 1,194 are ``place*`` buffers from timing-driven global
placement. Every hold cell at both levels is a BUFx2_ASAP7_75t_R.

Hold-fix chains
---------------

A chain is a hold cell whose input is not driven by another hold cell, with every hold cell that
it drives in turn. Each chain is grouped by the worst FF hold path through its first cell: the
path's startpoint (an input port, a register, a slice) and its endpoint (a register's D or scan
input, an SRAM pin, a slice pin). Ports are grouped by bus, and at the top by interface. Where the
mode drops a chain's hold check, its worst setup path names the group instead, marked "no hold
check". The columns are:

* FF delay: the longest run of hold cells from the chain's first cell to a load, as the sum of
  each cell's A-to-Y delay at FF (mean of rise and fall), mean and maximum over the group's
  chains. Wires are not included.
* FF hold: the worst hold slack at FF through any of the group's cells.
* SS setup: the worst setup slack at SS through any of the group's cells.
* SS endpoint: the worst setup slack at SS at the endpoints of the chains' worst hold paths.

Slice:

===============================  ======  =====  ======  ========  ========  =======  ========  ===========
group                            chains  cells  um2     FF mean   FF max    FF hold  SS setup  SS endpoint
===============================  ======  =====  ======  ========  ========  =======  ========  ===========
wb_in to register                   512    723   52.71   25.7 ps   59.4 ps     +4.7     +41.0        +41.0
register to memory                  265    337   24.57   23.6 ps   48.0 ps     +6.9    +126.7       +249.3
register to register scan input     215    227   16.55   17.0 ps   48.1 ps     +9.8    +360.3       +874.9
quad_data to register               185    206   15.02   15.6 ps   28.6 ps     +8.0    +173.4       +186.2
scan_in to register scan input       13     22    1.60   24.1 ps   37.5 ps     +9.6     +38.6        +38.6
cfg_wave_beats to register            7      7    0.51   15.6 ps   19.5 ps    +12.0    +383.2       +383.2
rst_n to register                     2      5    0.36   31.9 ps   37.3 ps    +14.9    +388.9       +388.9
quad_valid to register                3      4    0.29   19.0 ps   28.1 ps    +22.5    +356.7       +186.5
quad_last to register                 3      3    0.22   14.4 ps   14.9 ps    +14.3    +373.3       +394.5
wave_ready to register                2      2    0.15   18.0 ps   22.3 ps    +15.5     +81.2       +197.8
scan_en (untimed)                     1      1    0.07   23.5 ps   23.5 ps  untimed   untimed      untimed
===============================  ======  =====  ======  ========  ========  =======  ========  ===========

Top:

===============================================  ======  =====  ======  ========  ========  =======  ========  ===========
group                                            chains  cells  um2     FF mean   FF max    FF hold  SS setup  SS endpoint
===============================================  ======  =====  ======  ========  ========  =======  ========  ===========
rast_* (rasterizer) to register                     911  1,325   96.59   19.1 ps   48.3 ps    +20.1    +163.3       +163.3
register to register scan input                     130    159   11.59   19.1 ps   96.4 ps    +19.0    +732.1       +732.1
s_axi_* (AXI4-Lite) to register                      28     55    4.01   26.7 ps   32.2 ps    +29.6    +773.5       +773.5
register to register                                 53     54    3.94   13.8 ps   32.7 ps    +28.1    +163.3       +163.3
scan_in to register scan input                       15     23    1.68   23.1 ps   54.7 ps    +15.0    +270.7       +270.7
rst_n to register (no hold check)                     2      7    0.51   50.3 ps   51.2 ps  untimed    +871.7      untimed
scan_in to fsr_slice scan_in                          5      5    0.36   15.3 ps   16.0 ps    +17.7    +321.6       +321.6
s_axi_* (AXI4-Lite) to register (no hold check)       2      5    0.36   32.9 ps   38.4 ps  untimed    +950.2      untimed
===============================================  ======  =====  ======  ========  ========  =======  ========  ===========

Half of the slice's hold area sits on ``wb_in``, whose minimum budget carries the top's early
arrival, and those chains leave only +41.0 ps of setup at SS. The slice's worst setup path at SS
(+38.6 ps) runs through the ``scan_in`` chains. At the top, 81% of the hold cells sit behind the
rasterizer ports, where at least +20.1 ps of FF hold and +163.3 ps of SS setup are left, against
the flow's 10 ps hold margin. Only 5 top hold cells serve a slice pin, and none serves a slice
output. The two "no hold check" groups sit behind ``rst_n`` and ``s_axi_aresetn`` (grouped with
AXI by name), whose hold checks the functional constraints drop. The slice's untimed cell is on
``scan_en``, which the functional mode holds at 0.

The hold cells counted here are 1,537 in the slice and 1,633 at the top. The top's figure is the
one that runs/spares_1_3.rst gives for the build that release 1.3 and 1.4 keep. The slice's
1,734 in runs/rebudget_1_2.rst and the README belongs to release 1.2's development build. The
slice was rebuilt with spare groups for release 1.3, and release 1.4 rebuilt it byte for byte.
Its logs give 1,373 hold buffers after the clock tree (4_1_cts.log), 103 at global routing
(5_1_grt.log) and 61 in the last repair round (6_eco_hold.log, "1537 hold buffers"), so 1,537
in all. Why the spare build needed 197 fewer was not traced.

Power
-----

Power is taken from sign-off's per-instance table (TT, the workload's activity). Sign-off adds
power beside Liberty, and the script adds the same: 1.0 mW for each fakeram_256x64 of a slice
(``power.macro_mw`` in signoff/fsr_slice.limits.toml), and at the top each slice at its own
run's ``power_mw``. The totals equal ``power_mw`` in report.json to 1e-11 mW. In mW:

Slice:

===================  ========  =========  =======  =====  ======  =======
class                internal  switching  leakage  added   total  share %
===================  ========  =========  =======  =====  ======  =======
memories               58.113      0.050   2.0624  8.000  68.225     87.2
clock network           2.208      1.530   0.0019  0.000   3.740      4.8
registers               3.207      0.211   0.0073  0.000   3.425      4.4
combinational logic     0.401      0.525   0.0210  0.000   0.947      1.2
hold-fix cells          0.210      0.351   0.0001  0.000   0.561      0.7
others                  0.292      1.076   0.0057  0.000   1.374      1.8
total                  64.430      3.743   2.0983  8.000  78.272    100.0
===================  ========  =========  =======  =====  ======  =======

Top:

===================  ========  =========  =======  =======  =======  =======
class                internal  switching  leakage    added    total  share %
===================  ========  =========  =======  =======  =======  =======
slices                  0.000      0.000   0.0000  313.086  313.086     97.0
clock network           1.824      1.370   0.0018    0.000    3.196      1.0
registers               3.423      0.152   0.0076    0.000    3.583      1.1
combinational logic     0.392      0.408   0.0219    0.000    0.822      0.3
hold-fix cells          0.085      0.055   0.0002    0.000    0.140      0.0
others                  0.428      1.440   0.0050    0.000    1.873      0.6
total                   6.153      3.426   0.0365  313.086  322.702    100.0
===================  ========  =========  =======  =======  =======  =======

"Others" holds the timing-repair cells, port
buffers, spares, ties, taps and fill. The total leakage is 2.0983 mW at the slice and
0.0365 mW of the top's own cells, and the memories' 2.0624 mW of it is the SRAM views' figure.

Slice power on the release 1.5 testbench
----------------------------------------

Release 1.4's slice power (78.2716 mW) came from the testbench before eco/fsr_top_1_4.patch.
With the patch applied to a checkout, its testbench files are release 1.5's, which sign-off's
``lock`` check compares. The slice's power was run again with them on release 1.4's slice
databases, with ``build/fsr_slice`` a link to the release build's slice folder::

   patch -p1 < eco/fsr_top_1_4.patch
   signoff run signoff/fsr_slice.toml -j 4 --only power --out build/signoff/fsr_slice_power14
   make breakdown-power BREAKDOWN_LEVEL=fsr_slice BREAKDOWN_RUN=$REL14/signoff/fsr_slice \
     BREAKDOWN_POWER_RUN=build/signoff/fsr_slice_power14

::

   PASS  power        3 of 3 items passed, 163 s
   figures: power_mw=78.268
   [workload] cycle 5188: counters checked (workload)
   FIGURE cycles 5188

==========================  =================  =====================
figure                      release 1.4 bench  release 1.5 testbench
==========================  =================  =====================
workload cycles             5,180              5,188
workload time               5,754.98 ns        5,763.87 ns
power_mw                    78.2716 mW         78.2680 mW
clock network               3.740 mW           3.740 mW
registers                   3.425 mW           3.424 mW
combinational logic         0.947 mW           0.945 mW
hold-fix cells              0.561 mW           0.561 mW
==========================  =================  =====================

The release 1.5 testbench runs the workload 8 cycles longer and gives 0.0036 mW less. The breakdown's
power part on that run's table adds up to its ``power_mw`` (78.2680 mW).

What was not measured
---------------------

* The shift mode was not timed: the groups come from functional paths only, so the chains behind
  ``rst_n``, ``s_axi_aresetn`` and ``scan_en``, which may serve shift-mode hold, show no hold
  slack here.
* Chain delays are the cells' arc delays from the timing graph, without wires. Whether the
  session's early derate is in them was not checked.
* A chain that serves several endpoints is grouped by its worst hold path alone.
* Power is at TT only, and the SRAM and slice figures are estimates (typical-only SRAM views).
* The slices were timed at the top through their views, not flat.
* The cause of the slice's 197 fewer hold buffers than release 1.2's was not looked for.
