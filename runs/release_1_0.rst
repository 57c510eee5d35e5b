Release 1.0 run
===============

``make signoff`` was run once from a clean checkout of commit bf9b3db ("Slice views without the
loads on inputs; committed views rewritten") with an empty ``build/``, at fixed thread counts: 8
for the slice and top flows (``SLICE_CORES``, ``TOP_CORES``), 6 for the slice's sign-off run, which
runs beside the top flow, and 8 for the top's. Nothing was run by hand between its steps. The
release figures in the README come from this run; the commits after bf9b3db change documents and
records only.

Wall time
---------

====================================================  ========  ========
step                                                  start     minutes
====================================================  ========  ========
slice flow, synthesis to GDS with its repair rounds   06:22     70
and its three timing views
top flow to GDS, repair rounds (slice sign-off run    07:32     140
beside it, 6 threads)
top sign-off run                                      09:52     19
own checks                                            10:11     6
hand-off                                              10:17     0
whole run                                             06:22     235
====================================================  ========  ========

Verdicts
--------

============  ==============================================================================
run           verdict
============  ==============================================================================
fsr_slice     SIGNOFF PASS, 30 checks. A second run with ``--release`` (same database) also
              gave SIGNOFF PASS. The rebuilt check found 0 entries that differ between the
              committed views and the rebuilt ones at all three corners: the slice rebuilt
              bit for bit.
fsr_top       SIGNOFF FAIL: 28 checks pass; ``clocks`` and ``electrical`` fail, one pin each
              (below)
own checks    flat timing FAIL (SS func setup, FF func and shift hold); scan shift PASS (8
              slice chains, 40 top chains); reset check PASS (RTL and final netlists, 306
              cycles); SLVT share PASS; top floorplan check PASS
hand-off      PASS, 31 files
============  ==============================================================================

``make signoff`` ended with "not passed: the top sign-off run, the own checks" and exit status 2.

Top failures
~~~~~~~~~~~~

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         slew/func/SS  1 pins over; worst place4486/Y 0.3416 ns (at most 0.32)
   FAIL  clocks       11 of 13 items passed
         slew/func/TT  83.93 ps (at most 60), u_reset_control.u_core_sync.u_stage2/CLK; 1 of 2966 pins over

Both were read on the signed-off database. ``place4486`` is a BUFx2 from placement that drives
``u_slice_sw/quad_valid`` over 51.0 fF of wire: the FIFO of slice 2 sits at the north end of the
spine, about 200 um from the pin. The clock pin of the second stage of the core reset
synchronizer hangs on the leaf buffer ``clkbuf_leaf_81_clk_regs`` with 20 FIFO and counter
flops, 75 um away from them at the north edge; it is the only register clock pin over 60 ps
(87.4 ps at SS; the next is a slice clock pin at 49.4 ps). The closure build, whose top differed in
its hold pads, had neither miss. Neither is repaired in this release.

Flat timing
~~~~~~~~~~~

.. code-block:: text

   flat_timing: FAIL SS func: setup -33.9 ps, hold 19.6 ps
   flat_timing: PASS SS shift: setup 6432.2 ps, hold 19.9 ps
   flat_timing: FAIL FF func: setup 119.9 ps, hold -2.6 ps
   flat_timing: FAIL FF shift: setup 6586.6 ps, hold -2.6 ps

* SS setup: ``scan_en`` into the scan enable tree of ``u_slice_se`` (-33.9 ps) and ``u_slice_sw``
  (-28.9 ps). The top's own sign-off, which reads the slice views, gives this path +9.2 ps at the
  slice pin. Flat, the input delay of ``scan_en`` counts from the mean register arrival over both
  levels (a flop of ``u_slice_sw`` at 488.6 ps), where the top's run counts from the top's own
  registers and the slice pins, and the slice's insertion delay is derated flat but not inside a
  view's constraint arcs. The closure build had +1.6 ps here.
* FF hold: ``quad_data[1]`` into ``u_slice_ne`` (-2.6 ps; the view gives +4.1 ps at the top).
  With the views now written without the input loads the gap between view and flat fell from
  17.7 to about 6.5 ps on this pin; the rest is the ideal clock edge that a view assumes at the
  slice's ``clk`` (the top delivers 48 to 49 ps of slew there at SS, and about 26 ps at FF, worth
  3.6 ps of hold on this pin when the FF view was written with it) and the data slew. The FF hold
  round at a 25 ps margin left this pin at +4.1 ps.

The budget table of this run is runs/flat_budget_table.rst (generated).

Top figures
-----------

========================================  ======================================
figure                                    value
========================================  ======================================
setup slack, func SS / TT / FF            +9.2 / +110.3 / +159.9 ps
hold slack, func SS / TT / FF             +17.7 / +11.3 / +4.1 ps
setup slack, shift SS                     +6.41 ns
cells at synthesis, final                 15,906, 23,529 (5,298 hold buffers)
cell area, utilization                    2,919.1 um2, 86.4% of the free area
static IR drop                            VDD 0.87%, VSS 1.72% (limit 2.2%)
DRC, LVS, router                          0 beyond stock, LVS passes, 0 violations
coverage, lines and branches              100%, 99.1%
mutants, all and control                  90.0%, 95.0%
power on the workload (TT)                320.4 mW
========================================  ======================================

The top's repair rounds, from its logs: the trunk round mended slew and setup; the first FF hold
rounds put in 7 (functional) and 37 (shift) buffers, the SS hold rounds 1 and 0, the FF rounds at a
25 ps margin 2,409 and 30, and the scan enable round found no pad to take off.

Not done
--------

* No repair of the two failing pins and of the flat misses was made on this build. One scripted
  round was tried on a copy of the routed top (commit 44b5057, reverted in 6a7494e): it found the
  synchronizer's clock pin at 81.8 ps on the round's SS estimate, and OpenROAD's
  ``insert_buffer -location`` then stopped with a floating-point exception in the detailed
  placer's legality check (``dpl::Opendp::pointOffMacro``). Without ``-location`` a quick trial
  found no instance under the given buffer name. The round was not run further, and the release
  database was left as the run wrote it.
* ``.ci/run`` passed (exit 0, 11 minutes 20 seconds of wall time) from an empty build with an
  empty HOME on commit e01f01d.
* The top's DRC ran on the windows that the sign-off command samples, as at every earlier top run.
