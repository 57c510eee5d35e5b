Release 1.5, first run
=======================

``make signoff`` was run once from a clean clone of commit d2b24cf ("Merge", the tree with the
last routed round of both levels) with an empty ``build/``, at the fixed thread counts (8 for both
flows and the top's sign-off run, 6 for the slice's sign-off run beside the top flow). Nothing was
run by hand between its steps. Beside it ran the development slice's last round and sign-off, a
top trial that was stopped at its fourth routed round, ``.ci/run`` at 4 threads, and, once the
slice's sign-off run had ended, the records below that read the slice's build. The make target stopped in the top's fifth
routed round, where the resizer failed (RSZ-0074), and ended with "signoff: the top flow failed"
(exit status 2): the top's sign-off run, the own checks and the hand-off did not run. Release 1.5
is therefore not signed off by this run. The cause and its fix are below; the run was not made
again.

Release 1.5 rebuilds both levels from the RTL of the tree, which holds release 1.4's function
(Design specification, section Area recovery). The flow changes against release 1.4's are the
kit's hold buffers in hold repair with a setup keep, hold chains beside their loads in the slice,
setup repairs that remove no buffer after the first hold repair, and a recovery round on each
routed level with a 25 ps guard band, followed by slew, setup and hold repair and, in the last
round, slew and hold on the extracted wires. Three starts of this run came before this one, each
ended in the slice's part, and each change is in runs/area_1_5.rst: the first was stopped at the
clock tree for the chain move, the second stopped itself in the slice's recovery round (RSZ-0074),
and the third was stopped for the last round on the extracted wires.

Wall time
---------

=========================================================  ========  ========
step                                                       start     minutes
=========================================================  ========  ========
slice flow, synthesis to the routed, filled database       16:06     23
slice repair rounds (routing repair, setup, hold,          16:29     62
recovery, last round)
slice final report, GDS and its three views                17:31     3
slice sign-off run (beside the top flow, 6 threads)        17:34     12
top flow to the routed, filled database and its report     17:34     32
top repair rounds: trunks, rounds 1 to 4, round 5 stopped  18:06     47
top sign-off run, own checks, hand-off                     --        not run
whole run, to the stop                                     16:06     167
=========================================================  ========  ========

The slice's repair rounds took 62 minutes against release 1.4's 43: the recovery round and the
last round on the extracted wires are new.

Verdicts
--------

============  ==============================================================================
run           verdict
============  ==============================================================================
fsr_slice     SIGNOFF OPEN, 28 checks passed, ``rebuilt`` among them; open: goals
              (``cell_area_um2`` 2546.5, at most 2516), record (runs/signoff.csv held release
              1.4's slice figures); not applicable: frozen, antenna, levels, faults
top flow      stopped in its fifth routed round (RSZ-0074), after 47 minutes of rounds
fsr_top       not run
own checks    not run
hand-off      not run
============  ==============================================================================

The top's fifth round (SS, functional: hold, then slew, capacitance and fanout, then setup) found
no hold miss, and its slew repair then stopped::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_20506_/Y' and net '_07249_'
   at grid (144495, 273885): found route to 1 pins, expected 2

The round reads the extracted wires and times the nets that it changes on placement estimates
(``est::set_parasitics_src placement``). A hold repair, like the recovery, sets that source back
to the global routes even when it changes nothing, and the slew repair after it then read a net
whose global route did not reach its load. The slice's rounds, where hold repair comes last or
follows the recovery, did not meet it; the top trial of runs/area_1_5.rst had stopped before its
fifth round. flow/scripts/eco_timing.tcl now sets the source back to placement after every hold
repair and recovery (commit 21eeac8), which leaves the slice's rounds as they were.

Up to the stop the top's rounds read, from the flow's logs:

=====================================  ===========  ==========  ===============================
round                                  hold cells   area (um2)  worst slack (ps)
=====================================  ===========  ==========  ===============================
hold repair after the tree (FF)        552          --          hold -73.5 before, +15.0 after
1, SS functional: trunks, setup        552          2,652.8     setup -32.2 before, -10.4 after
2, FF functional: hold                 558          2,653.3     hold -7.1 before
3, FF shift: hold                      569          2,654.1     hold -57.5 before
4, SS shift: hold                      570          2,654.2     hold -1.1 before
=====================================  ===========  ==========  ===============================

The top's own standard-cell area stood at 2,654.2 um2 before the recovery (target at most 2,650,
release 1.4: 2,690.2), and its hold cells at 570 (target at most 979, release 1.4: 1,633). After
global routing its worst setup was +4.4 ps on the global routes.

The slice's views came out byte for byte as those committed in views/, which the development slice
of runs/area_1_5.rst (try 7) had written with the same flow at the same thread count, so its
``rebuilt`` check passed; every figure of its sign-off run equals that slice's.

Slice
-----

Sign-off's worst slack in ps, release 1.4 run and this run:

======  ======  ===========  ===========  ===========  ===========
mode    corner  setup 1.4    setup 1.5    hold 1.4     hold 1.5
======  ======  ===========  ===========  ===========  ===========
func    SS      +38.8        +21.7        +30.3        +13.1
func    TT      +115.5       +117.9       +15.4        +5.4
func    FF      +157.8       +160.9       +4.6         +0.6
======  ======  ===========  ===========  ===========  ===========

Setup at SS is 1.7 ps above the floor of the guard band (at least +20 ps). The worst paths:

================  ==========  ======================================================================
check             slack       path
================  ==========  ======================================================================
setup, func SS    +21.7 ps    ``u_append.a1_buffer`` to the ``wdata_in[47]`` pin of bank 1's
                              pixel table ``gen_buffer[1].gen_bank[1].u_bank.u_table.u_ram``
output setup SS   +25.4 ps    ``u_wave_queue.read_pointer[0]`` to ``wave_data[148]``
setup, func TT    +117.9 ps   ``wb_in[166]`` to ``u_writeback.data_q[166]``
hold, SS/TT/FF    +13.1 /     ``scan_in[7]`` to ``u_writeback.data_q[47]/SI``
                  +5.4 /
                  +0.6 ps
================  ==========  ======================================================================

The SS setup endpoint is a register-to-memory path with hold cells on it: that group of the
breakdown has +21.7 ps of SS setup left (release 1.4: +126.7).

Figures against release 1.4's run:

==========================================  ===================  ===================
figure                                      release 1.4 run      release 1.5 run
==========================================  ===================  ===================
slice cells placed, cell area               18,952, 2,567.4 um2  18,284, 2,546.5 um2
hold cells                                  1,537 (BUFx2)        732 (718 HB4xp67,
                                                                 7 HB2xp67, 7 other)
slice power on the workload (TT)            78.268 mW            77.795 mW
wire length                                 204,870 um           200,481 um
static drop, VDD / VSS                      0.50 / 0.59%         0.497 / 0.475%
throughput, equal bins of 192 quads         15.852               15.852
==========================================  ===================  ===================

Release 1.4's slice power is that of its layout on this testbench (runs/breakdown_1_4.rst).

Breakdown after
---------------

``make cell-breakdown BREAKDOWN_LEVEL=fsr_slice BREAKDOWN_RUN=<this run>/signoff/fsr_slice``
(after the slice's sign-off run ended; its figures add up to sign-off's exactly)::

   cell_breakdown: fsr_slice at SS: worst setup slack 21.7 ps, worst hold slack 12.8 ps
   cell_breakdown: fsr_slice at FF: worst setup slack 160.9 ps, worst hold slack 0.8 ps
   cell_breakdown: 732 hold cells, 720 chain heads

==============  =========  =========  =========  =========  ==========
class           1.4 cells    1.4 um2  1.5 cells    1.5 um2  change um2
==============  =========  =========  =========  =========  ==========
registers           2,826   1,030.14      2,826   1,030.14           0
clock tree            254     102.48        254     102.48           0
logic              11,258   1,077.70     11,258   1,074.39       -3.31
timing repair       1,204     113.71      1,341     133.83      +20.12
hold fix            1,537     112.05        732      74.30      -37.75
port buffers          829      60.87        829      60.87           0
spares                240      35.28        240      35.28           0
ties                  804      35.17        804      35.17           0
standard cells     18,952   2,567.39     18,284   2,546.46      -20.93
==============  =========  =========  =========  =========  ==========

The hold cells took 37.8 um2 out, and the timing-repair buffers put 20.1 um2 back: the recovery
round's slew repair buffered 61 nets with 116 cells, the last round 7 nets with 13, and the setup
repairs the rest (runs/area_1_5.rst, try 7). Hold cells by group:

===============================  ======  =====  ========  ==========  =======  ========
group                            chains  cells  area um2  FF ps mean  FF hold  SS setup
===============================  ======  =====  ========  ==========  =======  ========
wb_in to register                   257    258     26.30        50.4     +8.9     +32.3
register to register scan input     211    211     21.53        43.7    +30.2    +325.0
register to memory                  166    169     17.22        49.1    +14.6     +21.7
quad_data to register                70     70      7.14        42.1    +15.2    +109.2
scan_in to register scan input        7     15      1.21        38.9    +12.2     +37.7
eight other groups                   10     10      0.98          --       --        --
===============================  ======  =====  ========  ==========  =======  ========

(release 1.4: ``wb_in`` 512 chains and 723 cells with +41.0 ps of SS setup; register to memory
265 and 337.) Power by class at TT, mW, release 1.4's slice on this testbench
(runs/breakdown_1_4.rst, which gives no memory or other row for that run):

===================  ===========  ===========
class                release 1.4  release 1.5
===================  ===========  ===========
memories                      --       68.224
clock network              3.740        3.742
registers                  3.424        3.425
combinational logic        0.945        0.914
hold-fix cells             0.561        0.071
others                        --        1.419
total                     78.268       77.795
===================  ===========  ===========

Slice VSS drop
--------------

``make ir-worst-point IR_RUN=<this run>/signoff/fsr_slice`` puts the worst VSS point where release
1.4's was (runs/ir_trace_1_4.rst), at the same cause::

   ir_worst_point: VSS worst 3.322 mV (0.475% of 0.70 V) at clkload7 (INVx13_ASAP7_75t_SL) node (85.617, 117.720) um on M1
   ir_worst_point: VSS the point lies on a dead end, fed from the east only: 2.676 um of rail from x 85.104 to 87.780 um
   ir_worst_point: VSS the segment from x 85.104 to 87.780 um draws 52.64 uA

The clock buffer ``clkbuf_4_14__f_clk_regs`` and ``clkload7`` sit on the same 2.7 um dead end of
the VSS rail, fed from one side because the VSS strap of that M5 pair lies in the node bank's
halo; the segment draws 52.64 uA against 58.09 in release 1.4, and the drop is 3.32 mV against
4.11. The worst drop of the slice is now on VDD, 0.497% at the pixel table of bank 0 of buffer
0. The dead end is not fixed.

The top continued on a copy
---------------------------

To see the rest of the top's rounds, the run's top folder was copied after the stop and its rounds
were carried on from the fifth with the fix (commit 21eeac8, 8 threads, the same steps as
``make top-eco`` from there, by a script outside the tree). This is a development top, not part of
the release run. From the flow's logs:

=====================================  ===========  ==========  ====================================
round                                  hold cells   area (um2)  worst slack (ps)
=====================================  ===========  ==========  ====================================
5, SS functional: hold, slew, setup    570          2,658.0     setup -34.0 before; 18 nets buffered
recovery (25 ps guard band)            570          2,671.0     setup +13.2 on the extracted wires
                                                                before; 1,525 cells resized; 56
                                                                nets buffered with 79 cells after
FF functional: hold                    571          2,671.1     hold +7.9 before
6, SS shift: slew, hold                572          2,672.3     12 nets over the slew limit
=====================================  ===========  ==========  ====================================

Sign-off of this top, with every check that reads the routed top but the DRC and the function
checks (``signoff run signoff/fsr_top.toml -j 8 --only slack,electrical,power,goals,ir,routing,
lvs,parasitics,corners,clocks``), gave SIGNOFF FAIL::

   PASS  slack        39 of 39 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 4 pins over; worst scan_out[22] 0.4084 ns (at most 0.32),
                scan_out[23] 0.3797 ns (at most 0.32)
   PASS  power, lvs, routing, clocks, ir, corners, parasitics
   figures: wire_length_um=1.5591e+05 power_mw=321.11 setup_slack_ns=0.020492 hold_slack_ns=0.006226

``goals`` errored because the selection measured no cell area. Setup at SS is +20.5 ps (floor +20,
release 1.4 +46.4), on ``u_slice_sw/quad_ready`` into the quad FIFO of slice 2; hold +10.2 ps at FF;
power 321.11 mW, below release 1.4's 322.70; static drop 2.03% (limit 2.2%, release 1.4 1.46%),
which was not traced. The top's own standard-cell area is 2,672.3 um2 by the flow's count (target
at most 2,650, release 1.4 2,690.2): the recovery took nothing out, and the slew repair after it
added 79 cells. Its hold cells are 572 (target at most 979). The slew misses are on two
``scan_out`` ports; their cause was not traced. runs/fsr_top_1_5_continued_routed.png is this top,
drawn by flow/top/top_image.tcl.

Second DRC draw, slice
----------------------

``signoff run signoff/fsr_slice.toml --only drc --seed 2`` on this run's slice (after its sign-off
run, 2 threads, its own output folder) passed on a second draw of 42 of the 208 windows; 17,591
markers lay in 14 rules that stock blocks break too. Its window files differ from those of the
sign-off run's draw; how many windows the two draws share was not read out. The top has no
release 1.5 GDS from this run, so its second draw was not made.

Recorded figures, slice
-----------------------

``signoff run signoff/fsr_slice.toml --record -j 6`` on this run's slice (its own output folder)
wrote the slice's 14 figures into runs/signoff.csv: setup +21.72 ps, hold +0.597 ps, power
77.7951 mW, cell area 2,546.46 um2, wire length 200,481 um, 5,188 bench cycles. Its verdict was
SIGNOFF FAIL on ``record`` alone, because the pending row for the old figures had nothing left to
hold; the row is removed with this record. The top's figures in runs/signoff.csv are still
release 1.4's.

Pictures
--------

flow/scripts/slice_image.tcl and flow/scripts/slice_routed_image.tcl drew
runs/fsr_slice_1_5_first_placed.png and runs/fsr_slice_1_5_first_routed.png from this run's slice databases.
No picture of a release 1.5 top was drawn from this run.

CI
--

``.ci/run`` from a fresh clone of c403561 (the tree of this run with the area record of try 7),
with an empty HOME and 4 threads beside the run, passed in 24 min 4 s, and from a fresh clone of
8613768, with the fix and these records, at the default 8 threads with nothing beside it, in 15 min
57 s.

Not done
--------

* The run did not end: no sign-off of a release 1.5 top, no own checks (flat timing, scan shift,
  the reset check, Vt share, the spare check) and no hand-off on release 1.5. The top continued
  on a copy fails the slew limit at two ``scan_out`` ports and misses its area target.
* The top's recovery round, like the slice's, takes no area: its slew repair puts back more than
  the downsizing took out. The slew-undo variant (``FSR_RECOVER_SLEW_UNDO``) was not run.
* ``make view-gap`` needs the top's sign-off run, and was not run.
* The slice's area target is missed (2,546.5 against at most 2,516 um2); the tie cells, 35.2 um2,
  are the lever not tried (runs/area_1_5.rst).
* The slice's VSS dead end at ``clkload7`` is traced again and not fixed.
