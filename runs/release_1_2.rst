Release 1.2 run
===============

``make signoff`` was run once from a clean clone of commit 908b742 ("Top closed on the rebudgeted
slice views in the development build") with an empty ``build/``, at the fixed thread counts (8 for
both flows and the top's sign-off run, 6 for the slice's sign-off run beside the top flow). Nothing
was run by hand between its steps, and nothing else ran on the machine during it. The make target
ended with "signoff: every run and check passed".

The slice was built on the rebudgeted constraint set that scripts/budget_derive.py writes (Design
specification, section Revised budgets; rebudget_1_2.rst), the set that ``make budgets-check``
holds the slice constraints, the slice's sign-off entries and the Design specification's table to.

Wall time
---------

=========================================================  ========  ========
step                                                       start     minutes
=========================================================  ========  ========
slice flow, synthesis to the routed, filled database       21:07     29
slice repair rounds (routing repair, setup, hold)          21:37     48
slice final report, GDS and its three views                22:25     3
slice sign-off run (beside the top flow, 6 threads)        22:28     10
top flow to the routed, filled database                    22:28     31
top repair rounds (trunks and six rounds, extracted)       22:59     82
top final report and GDS                                   00:21     3
top sign-off run                                           00:24     20
own checks                                                 00:44     9
hand-off                                                   00:53     0
whole run                                                  21:07     226
=========================================================  ========  ========

Release 1.1 took 221 minutes (release_1_1.rst). The slice took 80 minutes here against 62: its
routing repair, which keeps the gaps beside the memories' unused pins free, and the last hold round
on extracted wires are new in this release. The top took 116 minutes against 130.

Verdicts
--------

============  ==============================================================================
run           verdict
============  ==============================================================================
fsr_slice     SIGNOFF PASS, 30 checks, ``rebuilt`` and ``record`` among them: the three
              rebuilt views are byte for byte the committed ones, and the figures equal
              those in runs/signoff.csv
fsr_top       SIGNOFF PASS, 30 checks, ``slack``, ``clocks``, ``electrical`` and
              ``record`` among them; not applicable: frozen, antenna, rebuilt, faults
own checks    PASS: flat timing met in all four sessions and the budget table has no
              negative flat slack; scan shift (8 slice chains, 40 top chains), the reset
              check on the RTL and the final netlists, the Vt share and the top floorplan
              check
hand-off      PASS
============  ==============================================================================

.. code-block:: text

   SIGNOFF PASS fsr_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS fsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat_timing: PASS SS func: setup 51.0 ps, hold 22.9 ps
   flat_timing: PASS SS shift: setup 3040.9 ps, hold 15.3 ps
   flat_timing: PASS FF func: setup 228.7 ps, hold 6.6 ps
   flat_timing: PASS FF shift: setup 3315.6 ps, hold 6.6 ps
   budget_table: PASS 22 ports in 4 instances, no negative flat slack
   scan_shift: PASS 8 chains of fsr_slice
   scan_shift: PASS 40 chains of fsr_top
   reset_xcheck: PASS 306 cycles, no unknown control output
   vt_share: fsr_slice         18901    2035    6082   10784      10.8% ok
   vt_share: fsr_top own       19897    2065    6380   11452      10.4% ok
   vt_share: fsr_top flat      95501   10205   30708   54588      10.7% ok
   vt_share: PASS every level at or below 32% SLVT
   check_top_floorplan: PASS

Both sign-off runs compared their figures with runs/signoff.csv as committed at 908b742 (``record``:
16 of 16 items at the slice, 17 of 17 at the top). Those rows had been written by ``--record`` on
the development build; this run gave the same values to the last recorded digit (slice setup
+17.398 ps, hold +6.604 ps, cell area 2,543.89 um2; top setup +30.154 ps, hold +1.39 ps, cell area
2,659.76 um2), so the file was left as it was. The top's repair steps, tabulated from this run's
logs by scripts/top_rounds.py (top_rounds_1_2.rst), gave the development build's counts too.

Worst paths
-----------

The worst path of each report of the sign-off runs (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``). Slice:

================  ==========  ======================================================================
check             slack       path
================  ==========  ======================================================================
setup, func SS    +17.4 ps    ``wb_in[256]`` to the writeback data clock gate ``u_writeback.u_data_gate.u_icg``
setup, func FF    +148.2 ps   the same
hold, func SS     +31.7 ps    ``u_dispatch.gen_lane[0].u_lane.in_wave[24]`` to ``in_wave[17]`` (scan shift path)
hold, func FF     +6.6 ps     ``u_append.a2_tail[29]`` to a node bank's SRAM (``gen_buffer[1].gen_bank[3]``)
setup, shift SS   +2.92 ns    ``scan_en`` to ``scan_out[6]`` (output)
hold, shift SS    +31.7 ps    as func SS
hold, shift FF    +6.6 ps     as func FF
================  ==========  ======================================================================

Top:

================  ==========  ======================================================================
check             slack       path
================  ==========  ======================================================================
setup, func SS    +30.2 ps    ``u_slice_se`` (its view's ``scan_out[6]`` arc) to ``scan_out[30]``
setup, func FF    +207.4 ps   the same
hold, func SS     +9.1 ps     ``scan_in[35]`` to ``u_reset_control.axi_reset_n``
hold, func FF     +9.3 ps     the same
setup, shift SS   +3.05 ns    ``scan_en`` to ``scan_out[30]``
hold, shift SS    +1.4 ps     ``s_axi_araddr[3]`` to ``u_axi_slave.read_address[1]``
hold, shift FF    +5.4 ps     ``s_axi_awaddr[2]`` to ``u_axi_slave.write_address[0]``
================  ==========  ======================================================================

The slice's worst setup path, from its sign-off run (SS, func), is the one input whose budget the
rebudget tightened most against what the slice had used:

.. code-block:: text

   Startpoint: wb_in[256] (input port clocked by clk)
   Endpoint: u_writeback.u_data_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
                                 0.7210    0.9745 ^ input external delay
        1   23.6080    0.0996    0.0646    1.0390 ^ wb_in[256] (in)
        2   12.3958    0.0214    0.0275    1.0665 ^ input1066/Y (BUFx12f_ASAP7_75t_SL)
                       0.0388    0.0109    1.0774 ^ u_writeback.u_data_gate.u_icg/ENA (ICGx4_ASAP7_75t_R)
                                           1.0774   data arrival time
                                           1.0948   data required time
                                           0.0174   slack (MET)

The top's worst hold path (SS, shift mode) runs from an AXI input into the AXI register behind the
gated ``axi_clk``; the register's clock comes through the gate and two delay buffers, 73.6 ps after
the launching reference flop:

.. code-block:: text

   Startpoint: s_axi_araddr[3] (input port clocked by clk)
   Endpoint: u_axi_slave.read_address[1]$_DFFE_PP_
                                 0.0000    0.4024 v input external delay
        1    1.5750    0.0171    0.0031    0.4055 v s_axi_araddr[3] (in)
        1    0.7793    0.0115    0.0283    0.4338 v hold5569/Y (BUFx2_ASAP7_75t_R)
        1    2.0158    0.0149    0.0231    0.4569 v input319/Y (BUFx2_ASAP7_75t_L)
        1    0.8099    0.0149    0.0318    0.4888 v _17482_/Y (AO21x1_ASAP7_75t_R)
                       0.0149    0.0001    0.4888 v u_axi_slave.read_address[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                       0.0154    0.0003    0.4760 ^ u_axi_slave.read_address[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                           0.0014   slack (MET)

Figures
-------

========================================  ======================================
figure                                    value
========================================  ======================================
top setup, func SS / TT / FF              +30.2 / +141.7 / +207.4 ps
top hold, func SS / TT / FF               +9.1 / +8.9 / +9.3 ps
top hold, shift SS / TT / FF              +1.4 / +6.5 / +5.4 ps
top cells placed, cell area               19,897, 2,659.8 um2 (20,883, 2,730.6 in release 1.1)
top power on the workload (TT)            321.9 mW
top static drop                           VDD 0.88%, VSS 1.37%
top clock skew, worst clock slew          24.7 ps, 23.9 ps
slice setup, func SS / TT / FF            +17.4 / +105.3 / +148.2 ps
slice hold, func SS / TT / FF             +31.7 / +16.2 / +6.6 ps
slice cells placed, cell area             18,901, 2,543.9 um2 (17,879, 2,464.0 in release 1.1)
slice power (TT), static drop             78.08 mW, VDD 0.50%, VSS 0.46%
slice clock skew, worst clock slew        64.8 ps, 29.4 ps
throughput, equal bins of 192 quads       15.852 fragments per cycle
coverage, slice / top                     lines 100% / 100%, branches 100% / 99.1%
mutants, slice / top                      100% and 100% / 90.0% and 95.0% (all and control)
top DRC                                   0 markers beyond the 19 rules that stock blocks break
                                          too, on 198 of the die's 990 windows
========================================  ======================================

Measurements on this run
------------------------

Run on this run's netlists and SPEF after it ended; neither is a sign-off check.

* ``make view-gap``: the table came out byte for byte equal to the committed
  view_gap_ff_func.rst, which the development build had given. At FF the views read hold at the
  slices' inputs at most 6.3 ps better than flat timing (9.4 ps in release 1.1). The top's FF hold
  round padded the slice inputs with a 10 ps margin, and flat timing met FF hold with +6.6 ps.
* The budget table that the own checks wrote (``make flat-timing``) is byte for byte the committed
  flat_budget_table.rst.
* ``signoff run signoff/fsr_top.toml -j 6 --only drc --seed 2`` on this run's GDS drew another 198
  of the top's 990 windows: PASS (``drc``: 3 of 3 items), 0 markers beyond the 18 rules that stock
  blocks break too. The two draws overlap in part; how many distinct windows they cover together
  was not counted.
* ``make top-routed-report`` and ``make slice-routed-image`` drew runs/fsr_top_routed.png and
  runs/fsr_slice_routed.png from this run's databases.

Not done
--------

* The top's DRC ran on two draws of 198 of its 990 windows, which overlap, and the slice's on one
  draw of 42 of its 208; the rest of either die is not checked.
* Four mutants survive at the top, those that the README lists: three of the 30 drawn in all
  (table and node bank enables held at 1, a short-wave term of dispatch) and one of the 20 in
  control (a term of the append stage's table read enable).
* The top's FF hold margin at the slice inputs stayed at 10 ps: the gap that it covers measured
  6.3 ps at most, and a top built with a smaller margin was not run (rebudget_1_2.rst).
