Release 1.1, first run
======================

This is the first of two clean runs for release 1.1. Its top missed one endpoint, and the flow
gained a sixth repair round after it; the second run (release_1_1.rst) is the release.

``make signoff`` was run once from a clean checkout of commit 2eca4a6 ("Top repair rounds: hold and
removal in the shift mode at FF and SS") with an empty ``build/``, at the fixed thread counts (8 for
both flows and the top's sign-off run, 6 for the slice's sign-off run beside the top flow). Nothing
was run by hand between its steps. Another build and a trial run shared the machine for most of
it, so the wall times are longer than the flow alone would take.

Wall time
---------

====================================================  ========  ========
step                                                  start     minutes
====================================================  ========  ========
slice flow, synthesis to GDS and its three views      23:52     63
top flow to the routed, filled database               00:55     39
top repair rounds (five, on extracted wires)          01:34     63
top sign-off run                                      02:37     19
own checks                                            02:56     7
hand-off                                              03:03     0
whole run                                             23:52     191
====================================================  ========  ========

Release 1.0 took 235 minutes, 140 of them in the top flow; here the top flow took 102.

Verdicts
--------

============  ==============================================================================
run           verdict
============  ==============================================================================
fsr_slice     SIGNOFF PASS, 30 checks, ``rebuilt`` and ``record`` among them: the views
              and figures equal those committed from this session's first slice build
fsr_top       SIGNOFF FAIL: 30 checks pass; ``slack`` fails on one endpoint by 0.25 ps,
              and ``record`` fails against the release 1.0 figures that runs/signoff.csv
              held at 2eca4a6
own checks    flat timing met in all four sessions, but ``make flat-timing`` failed: the
              budget table still required a timed path through ``scan_en`` and
              ``scan_out`` in the functional mode, which now holds ``scan_en`` at 0 (fixed
              at 603d505); scan shift, reset check, Vt share and floorplan check PASS
hand-off      PASS, 32 files
============  ==============================================================================

.. code-block:: text

   FAIL  slack        38 of 39 items passed
         fail hold/shift/SS: -0.000248 ns (at least 0), s_axi_wdata[1] to u_axi_slave.write_data[1]$_DFFE_PP_/D; 1 of 10270 endpoints miss
   FAIL  record
         fail cell_area_um2: 2730.1, recorded as 2894.6 (within 57.9)
         fail excepted_endpoints: 12, recorded as 52 (within 0.02)
         fail exceptions: 7, recorded as 8 (within 0.02)

The top matches the trial database of runs/top_causes.rst before its sixth round in every figure
that both sign-off runs give (20,876 cells, 2,730.1 um2, the same endpoint missed by the same
0.25 ps). The sixth round that closed it on the
trial (commit 9701685) and the recorded top figures (written by the trial's sign-off run) came after
this run's checkout.

Worst paths
-----------

Slice, from its sign-off run:

=====================  ======================================================================
check                  worst
=====================  ======================================================================
setup, func SS         +39.6 ps, ``u_dispatch.d1_wave_last`` to ``u_dispatch.gen_lane[1].u_lane.in_wave[8]/D``
hold, func FF          +4.9 ps, ``u_append.a1_coverage[14]`` to a node bank's ``wd_in[22]``
setup, shift SS        +3.53 ns, ``scan_en`` to ``scan_out[6]`` (output)
hold, shift FF         +4.9 ps, the same path as in the functional mode
=====================  ======================================================================

Top, from its sign-off run:

=====================  ======================================================================
check                  worst
=====================  ======================================================================
setup, func SS         +26.9 ps overall; +71.4 ps into a register, ``u_slice_se/quad_ready`` to ``g_slice_port[3].u_quad_fifo.entries[1][20]/D``
hold, func FF          +8.6 ps, ``wb_west_in[60]`` to ``u_slice_nw/wb_in[60]``
setup, shift SS        +6.40 ns, ``scan_en`` to ``g_slice_port[1].u_counters.count[127]/SE``
removal, shift SS      +17.4 ps, ``s_axi_aresetn`` to ``u_reset_control.u_axi_sync.u_stage2/SETN``
hold, shift SS         -0.25 ps, ``s_axi_wdata[1]`` to ``u_axi_slave.write_data[1]/D``
=====================  ======================================================================

Flat timing (the hand-off's reports): SS func setup +39.6 ps and hold +19.0 ps, SS shift hold
+10.3 ps, FF func and shift hold +4.9 ps.

Top figures
-----------

========================================  ======================================
figure                                    value
========================================  ======================================
hold, func SS / TT / FF                   +7.8 / +8.3 / +8.6 ps
hold, shift SS / TT / FF                  -0.25 / +5.0 / +4.6 ps
setup, func SS / TT / FF                  +26.9 / +139.8 / +196.0 ps
cells placed, cell area                   20,876, 2,730.1 um2
power on the workload (TT)                320.3 mW
========================================  ======================================

Not done
--------

* No clean ``make signoff`` of 9701685 or later was run. The sixth round was checked on the trial
  database only, where the top's sign-off passed.
* The top's DRC ran on the windows that the sign-off command samples, as in every top run.
