Release 1.4 development: the metal revision on release 1.3's top
================================================================

These runs developed release 1.4's metal revision (Design specification,
section Release 1.4, a metal revision) on the databases of the release 1.3
run (runs/release_1_3.rst). They are development runs from a working tree
and not the release: the clean ``make signoff`` of release 1.4 has not been
run yet. The machine was shared with other runs throughout, so wall times
are upper bounds.

Change list
-----------

The revised RTL was synthesised with the top's settings, and the cones of
the four new ``full_seen`` registers and of read data bits 0, 1 and 8 to 11
were read in that netlist and in the base's. Four stage runs on release
1.3's routed top followed, each started from the base:

=====  ===============================================  =========  ============  ===========  ==========
try    change list                                      stage      other nets    frozen       sign-off
                                                                   rerouted      nets
=====  ===============================================  =========  ============  ===========  ==========
1      logic only, strobe from group 13's NAND2         PASS       12            60           equiv, rtl
                                                                                              PASS
2      used flops on the scan chains                    PASS       12            68           electrical
                                                                                              FAIL
3      status read strobe through a strong buffer       stopped    --            --           --
4      as 3, with the stage's router change             PASS       2             62           PASS
=====  ===============================================  =========  ============  ===========  ==========

Try 1 proved the logic at once: sign-off's ``equiv`` and ``rtl`` checks
passed against the resynthesised RTL (6 of 6 and 7 of 7 items). Try 2 put
the four used flops on the top's chains, and its sign-off failed only the
slew limit on the status read strobe, which one NAND2 drove to four groups
along the spine::

   fail slew/func/SS: 5 pins over; worst spare_g04_nor2/A 0.3415 ns (at most 0.32), spare_g15_nor2/A 0.341 ns (at most 0.32)

The strobe moved to group 15, next to its inputs, as an OAI21 with both A
inputs joined, driving the groups through that group's strong buffer. Try 3
was stopped when the router change below was ready, and try 4 carries both.

Router reach
------------

In the release 1.3 trial the router took up 31 nets that the change did not
name, and the stage counted 33 rerouted nets where sign-off's ``frozen``
counted 25. Both had a cause that could be shown:

* The base's 12 nets with the clock tree's non-default rule (double
  spacing), ``clk_regs``, ``clknet_0_clk``, ``clknet_0_axi_clk`` and the
  ``register_clock_delay`` nets among them, carry spacing markers in a new
  detailed-route session (19 in iteration 0 of the trial), and the router
  rips them up with their neighbours. Held back from their rules while the
  changed nets route, iteration 0 found 6 recheck markers and no unnamed
  net changed. The incremental global route changed the guides of the two
  changed nets only.
* The stage compared wire encodings, and 8 nets had been written again with
  the same shapes, in another order or without a via's taper flag. Compared
  by shapes, as ``frozen`` compares them, the counts agree.

The stage now routes with the rule taken off every net that it does not
route again, gives the rules back and puts back each base wire whose shapes
are unchanged (doc/metal_eco.rst, section Routing). On the one-net trial it
then took up no other net (``frozen``: 2 nets rerouted, the two named), and
timing equalled the base's in every mode and corner. On release 1.4's change
(try 4) it took up 2 unnamed signal nets, ``_02781_`` and ``net5207``, and
no clock net::

   metal_eco: 12 of 12 untouched nets with their own rule keep their base wire
   metal_eco: 60 nets routed again for the changes: _00002_ _00031_ ...
   metal_eco: 2 other nets rerouted by the router: _02781_ net5207
   metal_eco: frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 62

The slice trial of release 1.3 (tests/cases/eco_trial_slice.changes on the
release 1.3 run's slice) ran again with the changed stage: 8 of 8 nets with
a rule kept their base wires, no other net was rerouted (3 clock roots
before), ``frozen`` counted the 2 named nets, every slack equalled the
base's (FF hold 0.9 ps, 0.5 before the change) and the stage took 9 min 35
s instead of 18 min 22 s.

Try 4's stage took 22 min 51 s on four threads: changing and routing 18.5
min, final report and GDS 1.9, timing 1.8, frozen check 0.7.

Timing before and after
-----------------------

The stage's table for try 4, worst slack in ps, base and result:

======  ======  =======  =======  =====  =====
mode    corner  setup    after    hold   after
======  ======  =======  =======  =====  =====
func    slow    43.4     43.7     29.6   29.5
func    fast    227.1    227.3    11.2   11.2
shift   slow    3068.4   3068.4   15.2   15.0
shift   fast    3315.9   3315.9   11.0   11.0
======  ======  =======  =======  =====  =====

The new paths' own slack is tabulated in the Design specification. Their
worst are read data bit 10's setup at SS (+407.5 ps, 559.8 in the base,
one AO22 more) and the hold of slice 1's new chain hop at FF (+20.2 ps).

Sign-off of try 4
-----------------

``signoff run signoff/fsr_top.toml`` with ``-D base``, ``eco``, ``synth`` and
``slice`` on release 1.3's base and slice and try 4's result::

   PASS  frozen       3 of 3 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  bench        15 of 15 items passed, 382 s
   PASS  faults       11 of 11 items passed, 280 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fsr_top: 32 passed; not applicable: antenna, rebuilt

==========================================  ===================  ===================
figure                                      release 1.3 run      try 4
==========================================  ===================  ===================
setup func SS / TT / FF, ps                 +46.2 / +162.8 /     +46.4 / +162.7 /
                                            +228.3               +228.5
hold func SS / TT / FF, ps                  +32.1 / +20.4 /      +32.1 / +20.4 /
                                            +11.2                +11.2
hold shift SS / TT / FF, ps                 +20.2 / +17.2 /      +19.8 / +16.8 /
                                            +11.2                +11.2
cells, placed                               20,121               20,121
cell area, um2                              2,690.2              2,690.2
wire length, um                             157,115              157,842
power, mW                                   322.70               322.70
IR drop, worst rail                         1.46%                1.46%
coverage, lines / branches                  100% / 99.07%        100% / 99.08%
mutants, all / control                      90.0% / 95.0%        90.0% / 95.0%
throughput, fragments per cycle             15.852               15.852
==========================================  ===================  ===================

The bench ran the new testbench, whose ``+test=axi,history`` run carries
the directed tests of the STATUS history and the ID, on the RTL and, in
``gatesim`` (24 of 24 items), on the resynthesised and the final netlist.
Each of the 11 faults in the changed logic (tests/cases/faults) failed the
bench, as ``faults`` requires. The slice was not signed off again: its
release 1.3 run stands, and ``levels`` passed on it.

Own checks
----------

``make own-checks`` on try 4's sign-off output and release 1.3's slice
run, all passed::

   flat_timing: PASS SS func: setup 26.3 ps, hold 30.3 ps
   flat_timing: PASS FF func: setup 251.0 ps, hold 6.9 ps
   flat_timing: PASS FF shift: setup 3310.5 ps, hold 6.9 ps
   scan_shift: chain 35: scan_in[35] to scan_out[35], 374 flops, pattern true after 374 shifts, ok
   scan_shift: chains 32 to 39 hold all 2966 scan flops of fsr_top, ok
   reset_xcheck: PASS 306 cycles, no unknown control output
   vt_share: PASS every level at or below 32% SLVT
   check_top_floorplan: PASS
   spare_check: PASS fsr_top
   spare_check: fsr_top: 20 groups, 15 complete, 24 spare cells in use
   spare_check: fsr_top: farthest logic cell 70.5 um from a complete group, u_reset_control.u_core_sync.u_stage1_15 at (177.3, 328.2) um
   spare_check: REPORT fsr_top

The spare check holds release 1.3's base to its limits (PASS) and reports
the revised top without holding it: 24 cells in use in five groups, 216
unused, 15 complete groups, 1.19% of the cells in spares, and the farthest
logic cell 70.5 um from a complete group, against 17.9 um on the base.
The top floorplan check ran on the base's placed database, which the
revision shares.

Base rebuild
------------

A clone of e688585 rebuilt the top flow from its committed files, with the
release 1.3 run's slice views, on the same eight threads. Its ``.odb`` sha1
prefixes equalled the release run's at every stage from synthesis to
``6_1_fill``, and the final database equals it byte for byte. The final GDS
differs only in its header dates, so ``make metal-base-check`` passed on
it::

   base_identity: def .../base13_build/.../6_final.def equals the released base (d21b52899033b3eb)
   base_identity: gds .../base13_build/.../6_final.gds equals the released base (6d668d4cae174f87)
   base_identity: PASS

The last repair round of that rebuild was stopped by mistake and run again
from the database of the round before (``make top-eco-last``); the result
equals the release all the same.

Make targets
------------

A clone of the landed tree then ran the release's own steps on the rebuilt
top of the section above (its build folder linked to that rebuild and to
the release 1.3 run's slice): ``make metal-eco`` passed in 22 min 35 s
(base identity PASS, stage PASS, frozen 62 nets rerouted, 2 of them
unnamed), and its ``6_final.def`` equals try 4's byte for byte. Sign-off
with the configuration's default folders gave ``SIGNOFF PASS fsr_top: 32
passed`` in about 27 minutes, and ``make own-checks`` (every check passed,
with the figures of try 4) and ``make handoff`` (35 files, PASS) took 5
more. CI (``.ci/run`` from a fresh clone with an empty
HOME) passed in 14 min 42 s.

Pictures
--------

runs/fsr_top_1_4_placed.png and runs/fsr_top_1_4_routed.png show try 4's
top, with the 24 used spare cells in light blue at the north end of the
spine and the unused groups in black.

Not done
--------

* The clean ``make signoff`` of release 1.4, from a clean checkout and an
  empty build, has not been run. These figures come from a working tree on
  the release 1.3 run's databases, with the slice sign-off of that run.
* runs/signoff.csv was not recorded again; the ``record`` check passed
  against release 1.3's rows.
* The stage times the slow and the fast corner only. TT comes from
  sign-off, on the whole design.
* The changed nets keep only the default spacing from the clock nets while
  routing.
* No ATPG was run, so no test coverage figure is given for the new logic.
* The bench's checks of STATUS bits 11 to 8 are exact in the directed tests
  and loose in random traffic, where the interface does not give the edge
  at which a FIFO fills. A COUNTER_CLEAR whose response is lost in an AXI
  reset may or may not clear the bits (Interface document, AXI reset); no
  test covers that case.
