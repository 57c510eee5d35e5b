Release 1.3 run
===============

``make signoff`` was run once from a clean clone of commit e688585 ("Top spur buffers are tied to
the supplies before they are held") with an empty ``build/``, at the fixed thread counts (8 for
both flows and the top's sign-off run, 6 for the slice's sign-off run beside the top flow). Nothing
was run by hand between its steps. Other work shared the machine during it: the development top
of runs/spares_1_3.rst finished its sign-off run and own checks until about 11:57, the slice's
metal-only ECO trial ran from 12:59 to 13:17, CI (``.ci/run`` on commit cc854d9) from 14:19 to
14:32, and the top's metal-only ECO trial from 14:37 to 15:05, beside the top's sign-off run and
the own checks. The make target ended with "signoff: every run and check passed".

Release 1.3 adds spare groups to both levels and the metal-only ECO stage (Design specification,
section Spare cells and metal-only changes; doc/metal_eco.rst). The RTL, the testbench, the
constraints and the locked limits are those of release 1.2.

Wall time
---------

=========================================================  ========  ========
step                                                       start     minutes
=========================================================  ========  ========
slice flow, synthesis to the routed, filled database       11:24     38
slice repair rounds (routing repair, setup, hold)          12:02     53
slice final report, GDS and its three views                12:55     3
slice sign-off run (beside the top flow, 6 threads)        12:57     9
top flow to the routed, filled database                    12:57     31
top repair rounds (trunks and six rounds, extracted)       13:28     64
top final report and GDS                                   14:32     3
top sign-off run                                           14:34     20
own checks                                                 14:55     9
hand-off                                                   15:04     0
whole run                                                  11:24     220
=========================================================  ========  ========

Release 1.2 took 226 minutes (release_1_2.rst) with nothing beside it. The slice flow took 38
minutes here against 29 while the development top ran beside it; the top took 98 minutes against
116.

Verdicts
--------

============  ==============================================================================
run           verdict
============  ==============================================================================
fsr_slice     SIGNOFF PASS, 30 checks, ``rebuilt`` and ``record`` among them: the three
              rebuilt views are byte for byte the committed ones, and the figures equal
              those in runs/signoff.csv
fsr_top       SIGNOFF PASS, 30 checks, ``slack``, ``clocks``, ``grid``, ``ir``, ``levels``
              and ``record`` among them; not applicable: frozen, antenna, rebuilt, faults
own checks    PASS: flat timing met in all four sessions and the budget table has no
              negative flat slack; scan shift (8 slice chains, 40 top chains, the 40 spare
              flops of each level counted off them), the reset check on the RTL and the
              final netlists, the Vt share, the top floorplan check and the spare check of
              both levels
hand-off      PASS, the two spare lists among its files
============  ==============================================================================

.. code-block:: text

   SIGNOFF PASS fsr_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS fsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat_timing: PASS SS func: setup 26.6 ps, hold 30.3 ps
   flat_timing: PASS SS shift: setup 3065.6 ps, hold 30.3 ps
   flat_timing: PASS FF func: setup 251.0 ps, hold 6.9 ps
   flat_timing: PASS FF shift: setup 3310.5 ps, hold 6.9 ps
   budget_table: PASS 22 ports in 4 instances, no negative flat slack
   scan_shift: PASS 8 chains of fsr_slice
   scan_shift: PASS 40 chains of fsr_top
   reset_xcheck: PASS 306 cycles, no unknown control output
   vt_share: fsr_slice         18952    2006    6160   10786      10.6% ok
   vt_share: fsr_top own       20121    2052    6438   11631      10.2% ok
   vt_share: fsr_top flat      95929   10076   31078   54775      10.5% ok
   vt_share: PASS every level at or below 32% SLVT
   check_top_floorplan: PASS
   spare_check: PASS fsr_slice
   spare_check: PASS fsr_top

Both sign-off runs compared their figures with runs/signoff.csv as committed at e688585. The
slice's rows had been written by ``--record`` on the development build of runs/spares_1_3.rst,
whose slice this run rebuilt byte for byte (database, netlist, views and abstract; only the GDS
header's date differs), and ``record`` passed 16 of 16. The top's rows were still release 1.2's;
``record`` holds each figure to 2% (a slack to 2% of the period), and this run's top was inside
that on all 17 (cell area 2,690.2 against 2,659.8 um2, power 322.7 against 321.9 mW, hold
+11.2 against +1.4 ps). A ``--record`` run of the top on this run's build afterwards
(``signoff run signoff/fsr_top.toml --record -j 8``, SIGNOFF PASS with 29 checks, ``record`` not
judged) wrote the release's figures into runs/signoff.csv: cell area 2,690.24 um2, power
322.704 mW, setup +46.17 ps, hold +11.16 ps, wire length 157,116 um.

Spare cells
-----------

Both levels hold 20 complete, unused groups of 12 cells (2 LVT scan flops, NAND2, NOR2, AOI21,
OAI21, XOR2, AO22 as a mux, INV, BUFx2, BUFx6f and a TIELO). ``make own-checks`` measured them on
the final databases (scripts/spare_check.tcl):

.. code-block:: text

   spare_check: fsr_slice: 240 spare cells in 18952 standard cells, 1.27%, 35.3 um2
   spare_check: fsr_slice: farthest logic cell 25.1 um from a complete group, _27485__6 at (127.1, 88.7) um
   spare_check: fsr_slice: 1917 port buffers, the farthest 30.0 um from a complete group, hold7636 at (11.3, 147.3) um
   spare_check: fsr_top: 240 spare cells in 20121 standard cells, 1.19%, 35.3 um2
   spare_check: fsr_top: farthest logic cell 17.9 um from a complete group, place4380 at (163.0, 158.4) um
   spare_check: fsr_top: 3515 port buffers, the farthest 145.8 um from a complete group, output1733 at (296.5, 14.4) um

===========================================  ==========================  ==========================
figure                                       fsr_slice                   fsr_top
===========================================  ==========================  ==========================
spare cells, share of the standard cells     240 of 18,952, 1.27%        240 of 20,121, 1.19%
spare cell area                              35.3 um2                    35.3 um2
farthest logic cell from a complete group    25.1 um                     17.9 um
farthest port buffer from a complete group   30.0 um                     145.8 um (not held to the
                                                                         limit)
power on the workload (TT)                   78.27 mW (78.08 in 1.2)     322.7 mW (321.9 in 1.2)
leakage, clock power (top: own cells)        2.098, 3.74 mW (2.100,      0.037, 3.20 mW
                                             3.55 in 1.2)
static drop VDD / VSS                        0.50 / 0.59% (0.50 / 0.46   0.88 / 1.46% (0.88 / 1.37
                                             in 1.2)                     in 1.2)
cell area                                    2,567.4 um2 (2,543.9 in     2,690.2 um2 (2,659.8 in
                                             1.2)                        1.2)
===========================================  ==========================  ==========================

The slice's VSS drop rose from 0.46 to 0.59%; its worst point lies at a clock load cell, and the
rise was not traced to a spare group. The top's spare flops are clocked from the slice clock trunks
and register leaves, three groups at the spine's south end through three spur buffers; the worst
clock slew at the top is 28.7 ps (limit 60). Sign-off's top clock skew figure, 291.3 ps against
24.7 in release 1.2, counts these flops, which are clocked up to about 290 ps ahead of the top's
registers; they start and end no timed path, and port skew (19.6 ps) and every timing check
passed. The top's VSS drop rose from 1.37 to 1.46%, at an output buffer on the south edge.

Worst paths
-----------

The worst path of each report of the sign-off runs (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``). Slice:

================  ==========  ======================================================================
check             slack       path
================  ==========  ======================================================================
setup, func SS    +38.8 ps    ``scan_in[2]`` to the scan input of ``u_append.node_write_data[143]``
setup, func FF    +157.8 ps   the same
hold, func SS     +30.3 ps    ``u_append.sealed_q[170]`` to ``sealed_q[53]`` (scan shift path)
hold, func FF     +4.6 ps     ``wb_in[120]`` to ``u_writeback.data_q[120]``
setup, shift SS   +2.89 ns    ``scan_en`` to ``scan_out[0]`` (output)
hold, shift SS    +30.3 ps    as func SS
hold, shift FF    +4.6 ps     as func FF
================  ==========  ======================================================================

Top:

================  ==========  ======================================================================
check             slack       path
================  ==========  ======================================================================
setup, func SS    +46.2 ps    ``u_slice_se`` (its view's ``scan_out[0]`` arc) to ``scan_out[24]``
setup, func FF    +228.3 ps   ``u_slice_se`` to ``scan_out[30]``
hold, func SS     +32.1 ps    ``scan_in[36]`` to ``u_axi_slave.write_address[8]``
hold, func FF     +11.2 ps    ``g_slice_port[0].u_quad_fifo.entries[2][56]`` to ``head[56]``
setup, shift SS   +3.07 ns    ``scan_en`` to ``scan_out[24]``
hold, shift SS    +20.2 ps    ``s_axi_araddr[3]`` to ``u_axi_slave.read_address[1]``
hold, shift FF    +11.2 ps    as func FF
================  ==========  ======================================================================

The top's worst setup path (SS, func) leaves the south-east slice's first chain through the port
repeaters; the capturing clock is the register tree's, behind its seven delay buffers:

.. code-block:: text

   Startpoint: u_slice_se (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[24] (output port clocked by clk)
                    0.0476    0.0012    0.2437 ^ u_slice_se/clk (fsr_slice)
        1    2.6776    0.0180    0.4813    0.7249 v u_slice_se/scan_out[0] (fsr_slice)
        1   21.2675    0.0708    0.0298    0.7547 v place4289/Y (BUFx3_ASAP7_75t_L)
        1   17.0761    0.0686    0.1239    0.8787 v place4288/Y (BUFx3_ASAP7_75t_L)
        1   18.2706    0.0229    0.0932    0.9719 v wire3702/Y (BUFx16f_ASAP7_75t_R)
                       0.0825    0.0257    0.9975 v scan_out[24] (out)
                                           0.9975   data arrival time
                                -0.5000    1.0437   output external delay
                                           1.0437   data required time
                                           0.0462   slack (MET)

The slice's worst setup path (SS, func) runs from the ``scan_in[2]`` port through its hold
buffers into the scan input (``SI``) of the first flop of chain 2, a check that the func mode still
times:

.. code-block:: text

   Startpoint: scan_in[2] (input port clocked by clk)
   Endpoint: u_append.node_write_data[143]$_DFF_P_
                                 0.8010    1.0550 v input external delay
        1    5.6024    0.0273    0.0114    1.0664 v scan_in[2] (in)
        1    0.5200    0.0106    0.0342    1.1005 v hold6006/Y (BUFx2_ASAP7_75t_R)
        1    0.5817    0.0107    0.0282    1.1287 v hold4790/Y (BUFx2_ASAP7_75t_R)
        1    0.5456    0.0105    0.0281    1.1568 v hold6007/Y (BUFx2_ASAP7_75t_R)
        1    1.1566    0.0111    0.0230    1.1797 v input886/Y (BUFx2_ASAP7_75t_L)
        1    0.9938    0.0126    0.0299    1.2096 v hold6008/Y (BUFx2_ASAP7_75t_R)
        1    1.7211    0.0164    0.0328    1.2424 v hold4791/Y (BUFx2_ASAP7_75t_R)
                       0.0164    0.0004    1.2427 v u_append.node_write_data[143]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           1.2816   data required time
                                           0.0388   slack (MET)

Figures
-------

========================================  ======================================
figure                                    value
========================================  ======================================
top setup, func SS / TT / FF              +46.2 / +162.8 / +228.3 ps
top hold, func SS / TT / FF               +32.1 / +20.4 / +11.2 ps
top hold, shift SS / TT / FF              +20.2 / +17.2 / +11.2 ps
top cells placed, cell area               20,121, 2,690.2 um2 (19,897, 2,659.8 in release 1.2)
top power on the workload (TT)            322.7 mW
top static drop                           VDD 0.88%, VSS 1.46%
top worst clock slew, port skew           28.7 ps, 19.6 ps
slice setup, func SS / TT / FF            +38.8 / +115.5 / +157.8 ps
slice hold, func SS / TT / FF             +30.3 / +15.4 / +4.6 ps
slice cells placed, cell area             18,952, 2,567.4 um2 (18,901, 2,543.9 in release 1.2)
slice power (TT), static drop             78.27 mW, VDD 0.50%, VSS 0.59%
slice clock skew, worst clock slew        47.8 ps, 26.1 ps
throughput, equal bins of 192 quads       15.852 fragments per cycle
coverage, slice / top                     lines 100% / 100%, branches 100% / 99.1%
mutants, slice / top                      100% and 100% / 90.0% and 95.0% (all and control)
flat timing, SS / FF                      func setup +26.6 ps, hold +30.3 / +6.9 ps; shift hold
                                          +30.3 / +6.9 ps
SLVT share, slice / top / flat            10.6% / 10.2% / 10.5%
top DRC                                   0 markers beyond the 19 rules that stock blocks break
                                          too, on 198 of the die's 990 windows
========================================  ======================================

Metal-only ECO trials on this run's databases
---------------------------------------------

Both trials ran after the databases were written, from a separate checkout of the same flow, with
their work folders outside this run's ``build/``, on 4 threads. The trial change lists alter no
function: each wires a spare buffer's input onto the output of a gate beside its group and leaves
its output open.

Slice: tests/cases/eco_trial_slice.changes wires ``spare_g05_buf/A`` onto ``_05557_``, the output
of the NOR2 beside the group. ``make slice-metal-eco`` with this run's slice as the base:

.. code-block:: text

   metal_eco: 2 nets routed again for the changes: _05557_ spare_g05_low
   metal_eco: 3 other nets rerouted by the router: clknet_0_clk clknet_0_clk_regs clknet_0_u_writeback.data_clk
   metal_eco: 0 router markers left
   base_check: instance lists: 64185 in the base, 64185 in the result, 0 differ
   base_check: XOR of 17 fixed layers took 9.3 s (deep mode, 2 threads)
   base_check: PASS
   metal_eco: fsr_slice PASS, wall time 18 min 22 s

Top: tests/cases/eco_trial_top.changes wires ``spare_g00_buf/A`` onto ``_10113_``, the output of
the NAND2 beside the group (0.4 um from the spare buffer in this run's placement).
``make top-metal-eco`` with this run's top, slice views and slice GDS as the base:

.. code-block:: text

   metal_eco: 2 nets routed again for the changes: _10113_ spare_g00_low
   metal_eco: 31 other nets rerouted by the router: _00074_ _02443_ _02448_ _02510_ _03244_ _05815_ _13038_ _13386_ _13443_ _13764_ _14114_ clk_regs clknet_0_axi_clk clknet_0_clk clknet_0_clk_regs clknet_leaf_79_clk_regs net3930 net4326 net4619 net4748 ...
   metal_eco: 0 router markers left
   base_check: instance lists: 84465 in the base, 84465 in the result, 0 differ
   base_check: XOR of 18 fixed layers took 22.5 s (deep mode, 2 threads)
   base_check: metal layers with changes, XOR shapes: 19/0 M1 drawing 18, 20/0 M2 drawing 305, 21/0 V1 drawing 56, 25/0 V2 drawing 93, 30/0 M3 drawing 210, 35/0 V3 drawing 44, 40/0 M4 drawing 90, 45/0 V4 drawing 23, 50/0 M5 drawing 31
   base_check: PASS
   metal_eco: fsr_top PASS, wall time 28 min 36 s

=======  ======  ==================  ===============  ==================  ===============
mode     corner  slice setup ps      slice hold ps    top setup ps        top hold ps
=======  ======  ==================  ===============  ==================  ===============
func     slow    42.2 to 42.2        30.3 to 30.3     43.4 to 44.4        29.6 to 29.4
func     fast    162.6 to 162.5      0.9 to 0.5       227.1 to 228.3      11.2 to 11.2
shift    slow    2889.4 to 2889.4    30.3 to 30.3     3068.4 to 3068.4    15.2 to 14.9
shift    fast    3032.1 to 3032.1    0.9 to 0.5       3315.9 to 3315.9    11.0 to 10.8
=======  ======  ==================  ===============  ==================  ===============

Sign-off's ``frozen`` check, run afterwards with signoff/fsr_slice_eco.toml and fsr_top_eco.toml
(``--only frozen``, the base of this run as the start), passed both results: base layers, pins and
outline unchanged, no cell added, removed, resized or moved. It counted 5 nets rerouted at the
slice, as the stage did, and 25 at the top, where the stage named 33; how the two counts differ
was not traced.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 47 s
   SIGNOFF PARTIAL fsr_slice_eco (not signed off): 1 passed; not run: lock, design, ...
   PASS  frozen       3 of 3 items passed, 53 s
   SIGNOFF PARTIAL fsr_top_eco (not signed off): 1 passed; not run: lock, design, ...

The slice trial gave the development build's figures exactly, as its base is byte for byte that
build's. At the top the router rerouted pieces of 31 nets beside the change (the trial on the
second top rerouted 7), clock roots and a register leaf among them, all with no marker left, and
the worst slacks moved by at most 1.2 ps.

The stage times with the flow's own extraction, so its figures give the change's effect only, not
sign-off timing. The trials' outputs are not shipped.

Pictures
--------

flow/top/top_image.tcl, flow/scripts/slice_image.tcl and flow/scripts/slice_routed_image.tcl drew
the placed and routed pictures of both levels from this run's databases, with the spare groups in
black (runs/fsr_top_spares_routed.png, fsr_top_spares_placed.png, fsr_slice_spares_routed.png,
fsr_slice_spares_placed.png; the README's runs/fsr_top_routed.png and the routed slice are the
same drawings). ``make spare-list`` wrote doc/spare_cells.rst from this run's spare lists, and the
budget table that the own checks wrote was runs/flat_budget_table.rst (since
replaced by the release 1.4 run's, runs/release_1_4.rst).

Not done
--------

* The top's DRC ran on one draw of 198 of its 990 windows, and the slice's on one draw of 42 of its
  208; the rest of either die is not checked.
* Four mutants survive at the top, those that the README lists: three of the 30 drawn in all and
  one of the 20 in control.
* The top's spread limit is held for its logic, not for its port buffers, which lie up to 145.8 um
  from a group (README, open items).
* The slice's VSS drop rose from 0.46 to 0.59% at a clock load cell, and the cause was not traced.
* The trials' results passed sign-off's ``frozen`` check only. Their timing is the stage's own,
  on the flow's extraction, and a full sign-off of a changed level is not configured.
