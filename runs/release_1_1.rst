Release 1.1 run
===============

``make signoff`` was run once from a clean checkout of commit 2c564e9 ("Top causes record: how the
development build's last steps were run") with an empty ``build/``, at the fixed thread counts (8
for both flows and the top's sign-off run, 6 for the slice's sign-off run beside the top flow).
Nothing was run by hand between its steps. Beside it ran only single-thread timing sessions on an
older build during the slice flow, and, from the own checks on, a second DRC draw and the
measurements below. Every run and check passed: the make target ended with "signoff: every run and check
passed".

The flow of 2c564e9 is that of 9701685, which added the sixth repair round after the first release
1.1 run (release_1_1_first.rst); the commits since 9701685 changed only records and documents. After
the run, scripts/flat_timing.tcl gained an optional hook (``FLAT_AFTER_SDC``) for the probes below,
which the own checks leave unset; the flow, constraints and RTL are unchanged since 2c564e9.

Wall time
---------

====================================================  ========  ========
step                                                  start     minutes
====================================================  ========  ========
slice flow, synthesis to GDS and its three views      03:27     62
slice sign-off run (beside the top flow, 6 threads)   04:29     9
top flow to the routed, filled database               04:29     37
top repair rounds (trunks and six rounds, extracted)  05:06     93
top sign-off run                                      06:39     22
own checks                                            07:01     7
hand-off                                              07:08     0
whole run                                             03:27     221
====================================================  ========  ========

The first release 1.1 run took 191 minutes with five rounds; release 1.0 took 235. The rounds took
13 to 16 minutes each here, extraction included.

Verdicts
--------

============  ==============================================================================
run           verdict
============  ==============================================================================
fsr_slice     SIGNOFF PASS, 30 checks, ``rebuilt`` and ``record`` among them: the views
              and figures equal those committed
fsr_top       SIGNOFF PASS, 30 checks, ``slack``, ``clocks``, ``electrical`` and
              ``record`` among them; not applicable: frozen, antenna, rebuilt, faults
own checks    PASS: flat timing met in all four sessions and the budget table has no
              negative slack; scan shift (8 slice chains, 40 top chains), the reset check
              on the final netlists, the Vt share and the top floorplan check
hand-off      PASS, 32 files
============  ==============================================================================

.. code-block:: text

   SIGNOFF PASS fsr_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS fsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat_timing: PASS SS func: setup 39.6 ps, hold 19.5 ps
   flat_timing: PASS SS shift: setup 3030.4 ps, hold 19.3 ps
   flat_timing: PASS FF func: setup 263.4 ps, hold 4.9 ps
   flat_timing: PASS FF shift: setup 3260.5 ps, hold 4.9 ps
   budget_table: PASS 22 ports in 4 instances, no negative slack
   scan_shift: PASS 8 chains of fsr_slice
   scan_shift: PASS 40 chains of fsr_top
   reset_xcheck: PASS 306 cycles, no unknown control output
   vt_share: PASS every level at or below 32% SLVT
   check_top_floorplan: PASS

The top's record check compared this run with the figures that runs/signoff.csv held at 2c564e9,
which a trial sign-off run of the five-round top had written (hold -0.25 ps, cell area
2,730.1 um2, setup +26.9 ps); this run's figures were within the check's limits. The top was then
run once more on the same build with ``--record`` (below), so that runs/signoff.csv holds this
run's own figures. The
pictures runs/fsr_top_routed.png and runs/fsr_slice_routed.png, drawn again from this run's
databases, came out byte for byte equal to the committed ones.

Top repair rounds
-----------------

=======================================================  ===========================================
step                                                     change
=======================================================  ===========================================
hold repair after the tree, fast corner (4_2_hold)       1,843 hold buffers
trunks measured at SS on extracted wires                 slices' flops +0.7 to +16.4 ps from the
                                                         mean; no pad buffer added or taken off
round 1, SS: trunks, design repair, setup                11 cells new or resized
round 2, FF functional hold, 10 ps margin                477 endpoints, 756 hold buffers
round 3, FF shift-mode hold, 10 ps margin                5 endpoints, 10 hold buffers
round 4, SS shift-mode hold, 5 ps margin                 18 endpoints, 18 hold buffers
round 5, SS functional hold, design repair, setup        13 cells new or resized
round 6, SS shift-mode hold, 10 ps margin                7 endpoints, 7 hold buffers
=======================================================  ===========================================

Every round left 0 router markers.

Worst paths
-----------

Slice, from its sign-off run (the shift mode's worst hold paths are the functional mode's):

=====================  ======================================================================
check                  worst
=====================  ======================================================================
setup, func SS         +39.6 ps, ``u_dispatch.d1_wave_last`` to ``u_dispatch.gen_lane[1].u_lane.in_wave[8]``
hold, func SS          +21.4 ps, ``wb_in[1]`` to ``u_writeback.data_q[1]``
hold, func FF          +4.9 ps, ``u_append.a1_coverage[14]`` to a node bank's SRAM (``gen_buffer[0].gen_bank[3]``)
setup, shift SS        +3.53 ns, ``scan_en`` to ``scan_out[6]`` (output)
=====================  ======================================================================

Top, from its sign-off run:

=====================  ======================================================================
check                  worst
=====================  ======================================================================
setup, func SS         +26.5 ps, ``u_slice_se`` (its view's ``scan_out`` arc) to ``scan_out[30]``
hold, func SS          +8.7 ps, ``scan_in[36]`` to ``u_axi_slave.write_address[8]``
hold, func FF          +8.4 ps, ``wb_west_in[60]`` to ``u_slice_nw`` (``wb_in[60]``)
setup, shift SS        +3.07 ns, ``scan_en`` to ``scan_out[30]``
hold, shift SS         +8.8 ps, ``scan_in[36]`` to ``u_axi_slave.write_address[8]``
hold, shift FF         +8.1 ps, ``wb_west_in[60]`` to ``u_slice_nw``
=====================  ======================================================================

Flat timing across both levels (the own checks, reports in the hand-off): SS func setup +39.6 ps,
hold +19.5 ps; SS shift hold +19.3 ps; FF func and shift hold +4.9 ps. The slice port budgets with
their worst flat slack are in flat_budget_table.rst, generated from this run.

Figures
-------

========================================  ======================================
figure                                    value
========================================  ======================================
top setup, func SS / TT / FF              +26.5 / +139.5 / +195.7 ps
top hold, func SS / TT / FF               +8.7 / +9.2 / +8.4 ps
top hold, shift SS / TT / FF              +8.8 / +8.8 / +8.1 ps
top cells placed, cell area               20,883, 2,730.6 um2
top power on the workload (TT)            320.3 mW (each slice at its own 77.55 mW)
top static drop                           1.44%
top clock skew, worst clock slew          30.5 ps, 23.7 ps
slice setup, func SS / TT / FF            +39.6 / +133.2 / +158.0 ps
slice hold, func SS / TT / FF             +21.4 / +12.1 / +4.9 ps
slice cells placed, cell area             17,879, 2,464.0 um2
slice power (TT), static drop             77.55 mW, 0.50%
========================================  ======================================

Measurements on this run
------------------------

Both were run on this run's sign-off netlists and SPEF after it ended; neither is a sign-off
check.

* ``make view-gap`` (view_gap_ff_func.rst): at FF, with both sessions timing the ports from the
  same reference pins, the slice views read hold at the slices' inputs up to 9.4 ps better than
  flat timing (``wb_in``, median 1.7 ps over the 514 pins within 30 ps of failing; ``quad_data``
  up to 6.4 ps, ``wave_ready`` 7.1 ps). The top's FF hold round pads with a 10 ps margin, and
  flat timing met FF hold with +4.9 ps.
* ``make insertion-probe``: with the seven delay buffers ahead of the top's register tree set to
  zero delay, flat timing misses SS setup by 104.2 ps and hold by 142.0 ps at SS and 95.9 ps at FF.
  As built, the top's registers need the insertion delay that balances them to the slices. A top
  built without it, with its tree, repairs and slice budgets made for that, was not built.

Sign-off run with ``--record``
------------------------------

``signoff run signoff/fsr_top.toml -j 8 --record`` on this run's build gave SIGNOFF PASS (29
checks; ``record`` writes rather than compares) with the same figures, and wrote the top's rows of
runs/signoff.csv: hold +8.1 ps, setup +26.5 ps, cell area 2,730.6 um2, 157,630 um of wire. The
slice's rows were left as they were: its record check passed with 16 of 16 items against them.

Second DRC draw
---------------

``signoff run signoff/fsr_top.toml -j 6 --only drc --seed 2`` on this run's build drew another 198
of the top's 990 windows: PASS, 0 markers beyond the 19 rules that stock blocks break too. The two
draws overlap in part; how many distinct windows they cover together was not counted by a
committed script.

Not done
--------

* The top's DRC ran on two draws of 198 windows each, not on the whole die.
* The top's four surviving mutants are those of the README.
