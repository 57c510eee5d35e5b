Release 1.5 run
===============

``make signoff`` was run from a clean clone of commit e9c1f0f with an empty ``build/``, at the
fixed thread counts (8 for both flows and the top's sign-off run, 6 for the slice's sign-off run
beside the top flow), starting at 22:35:24. Nothing was run by hand between its steps. It is the
second release run of release 1.5; the first, of d2b24cf, stopped in the top's fifth routed round
and is kept in release_1_5_first.rst. Between the two, the flow took three changes for the area
targets and the top's slew (runs/area_1_5.rst, section Third attempt at the area targets):

* tie cells shared at each slice memory (flow/scripts/tie_share.tcl);
* the recovery gives their masters back to the drivers of pins that it pushed over the slew limit,
  at both levels (``FSR_RECOVER_SLEW_UNDO``, flow/scripts/recover_slack.tcl);
* a buffer half way along the wire of each top output port whose extracted slew exceeds 280 ps, in
  the top's first and last routed rounds (flow/scripts/port_slews.tcl).

A start of this run from ef38f0c, the commit with these three, stopped in the slice's routing
repair with DRT-1231 (a scan flop's SE pin without an access point, on a net that the repair had
not taken up); e9c1f0f runs that repair again with the pin's net taken up, as the setup rounds
already were. That start's build was then carried on by hand as a development copy at the same
thread count, ahead of this run: its slice rounds came out equal to this run's, round by round.

Beside this run ran, at other thread counts: that development copy's slice rounds (to 23:45),
``.ci/run`` (before this run's start), and, once the slice's sign-off run had ended, the slice
records below and a trial round on the development slice (section Slice, guard band).

Wall time
---------

=========================================================  ========  ========
step                                                       start     minutes
=========================================================  ========  ========
slice flow, synthesis to the routed, filled database       22:35     30
slice routing repair (two tries), setup, hold, recovery,   23:05     80
last round
slice final report, GDS and its three views                00:25     2
slice sign-off run (beside the top flow, 6 threads)        00:27     12
top flow to the routed, filled database and its report     00:27     38
top repair rounds (round 1 at its second try), recovery,   01:05     ~95
last round, final report and GDS
top sign-off run                                           02:42     31
=========================================================  ========  ========

The slice's rounds shared the machine with the development copy's for their first 40 minutes.

Verdicts
--------

============  ==============================================================================
run           verdict
============  ==============================================================================
fsr_slice     SIGNOFF FAIL, 28 checks passed; failed: rebuilt (the committed views were the
              first run's), goals (the pending row for the area goal, which passed, held
              nothing); not applicable: frozen, antenna, levels, faults
fsr_top       SIGNOFF FAIL, 28 checks passed; failed: slack (see Top), levels (the slice's
              report says FAIL); open: record (pending row); goals and electrical pass
own checks    running at landing; flat timing SS functional: PASS, setup +11.5 ps, hold
              +30.1 ps (under the guard band's +15 ps flat floor); the rest not read
============  ==============================================================================

Slice
-----

The slice's sign-off run failed two checks, neither on the layout:

* ``rebuilt``: the committed views in views/ are the first release run's, and the shared tie
  cells changed the slice's placement, so every view differs from the rebuilt one ("1 entries
  differ ... (its groups)" for each corner). The views of this run are committed with this
  record, so that the next run of this commit's flow compares against them.
* ``goals``: the cell-area goal itself passed (2,505.1 um2, at most 2,516), and the pending row
  that had held it open had nothing left to hold ("nothing fails under the pending row ...: remove
  the row"). The row is removed with this record.

Its ``record`` check passed against the first release run's slice figures in runs/signoff.csv.

Sign-off's worst slack in ps, release 1.4 run, the first release 1.5 run and this run:

======  ======  =========  =========  =========  =========  =========  =========
mode    corner  setup 1.4  setup 1st  setup      hold 1.4   hold 1st   hold
======  ======  =========  =========  =========  =========  =========  =========
func    SS      +38.8      +21.7      +16.6      +30.3      +13.1      +30.1
func    TT      +115.5     +117.9     +111.1     +15.4      +5.4       +15.8
func    FF      +157.8     +160.9     +147.1     +4.6       +0.6       +6.2
======  ======  =========  =========  =========  =========  =========  =========

Shift-mode hold equals functional hold at each corner. **Setup at SS, +16.6 ps, is 3.4 ps under
the floor of the guard band (at least +20 ps).** The slack check passes (at least 0); the guard
band is the specification's own and is not met at the slice in this run. The worst paths:

================  ==========  ======================================================================
check             slack       path
================  ==========  ======================================================================
setup, func SS    +16.6 ps    ``u_append.a1_buffer`` to the ``wdata_in[47]`` pin of bank 2's
                              pixel table ``gen_buffer[0].gen_bank[2].u_bank.u_table.u_ram``
output setup SS   +27.3 ps    ``u_wave_queue.read_pointer[1]`` to ``wave_data[159]``
setup, func TT    +111.1 ps   ``scan_in[0]`` to ``u_wave_queue.data_entry[2][142]/SI``
hold, FF          +6.2 ps     ``u_append.a2_tail[24]`` to the ``addr_in[0]`` pin of a node bank
                              (``gen_buffer[1].gen_bank[3].u_bank.u_node.u_ram``)
================  ==========  ======================================================================

The SS setup endpoint is the same register-to-memory path as in the first run (+21.7 ps there).
The recovery round began with the worst SS setup at +24.1 ps on its extracted wires, under the
25 ps that the recovery keeps; the trial round below began at +16.6 ps on the development copy's
extracted wires after the last round, equal to sign-off. The 7.5 ps went in the recovery round
and the last round, which route again the nets that they change; which change took them was not
traced. The breakdown's register-to-memory group, whose hold cells sit on these paths, has
+16.6 ps left.

Figures against release 1.4's run and the first release 1.5 run:

==========================================  ===================  ===================  ===================
figure                                      release 1.4 run      first 1.5 run        this run
==========================================  ===================  ===================  ===================
slice cells placed, cell area               18,952, 2,567.4 um2  18,284, 2,546.5 um2  17,491, 2,505.1 um2
hold cells                                  1,537 (BUFx2)        732                  813 (HB4xp67 794,
                                                                                      HB2xp67 10, other 9)
tie cells                                   804                  804                  36
spare cells (groups of 12)                  240 (20)             240 (20)             276 (23)
slice power on the workload (TT)            78.268 mW            77.795 mW            77.773 mW
wire length                                 204,870 um           200,481 um           200,353 um
static drop, VDD / VSS                      0.50 / 0.59%         0.497 / 0.475%       0.497 / 0.522%
throughput, equal bins of 192 quads         15.852               15.852               15.852
==========================================  ===================  ===================  ===================

The slice meets its area target (at most 2,516 um2), its hold-cell target (at most 922) and its
power target (below 78.268 mW). The spare step placed 23 groups, not 20: it adds groups until
every logic cell lies within 30 um of a complete group, and on this placement that took 23
(1.69% of the placed cells then, within the 1 to 2% that it keeps); the rule is unchanged.

Breakdown after
---------------

``make cell-breakdown BREAKDOWN_LEVEL=fsr_slice BREAKDOWN_RUN=<this run>/signoff/fsr_slice``
(after the slice's sign-off run; its figures add up to sign-off's)::

   cell_breakdown: SS session worst setup 16.6 ps, sign-off 16.6 ps
   cell_breakdown: fsr_slice at FF: worst setup slack 146.9 ps, worst hold slack 6.2 ps
   cell_breakdown: 813 hold cells, 784 chain heads

Its first run stopped on a cell named ``split`` with no number ("fits no class"): the resizer
gives the first cell that a setup repair splits off that bare name. scripts/cell_breakdown.py now
takes the name with or without a number, and the top's ``port_slew`` repeaters as timing repair;
its bad-input cases still fail as they should.

==============  =========  =========  =========  =========  =========  =========
class           1.4 cells    1.4 um2  1st cells    1st um2      cells        um2
==============  =========  =========  =========  =========  =========  =========
registers           2,826   1,030.14      2,826   1,030.14      2,826   1,030.14
clock tree            254     102.48        254     102.48        255     102.42
logic              11,258   1,077.70     11,258   1,074.39     11,258   1,075.39
timing repair       1,204     113.71      1,341     133.83      1,192     111.19
hold fix            1,537     112.05        732      74.30        813      82.51
port buffers          829      60.87        829      60.87        835      61.31
spares                240      35.28        240      35.28        276      40.58
ties                  804      35.17        804      35.17         36       1.57
standard cells     18,952   2,567.39     18,284   2,546.46     17,491   2,505.11
==============  =========  =========  =========  =========  =========  =========

Against the first run the ties took 33.6 um2 out, the timing-repair buffers 22.6 um2 (the
recovery round now adds none: 68 cells given their masters back took its 1,261 pins over the
slew limit back under it), and the hold cells and spares put 8.2 and 5.3 um2 back. Hold cells
by group:

===============================  ======  =====  ========  ==========  =======  ========
group                            chains  cells  area um2  FF ps mean  FF hold  SS setup
===============================  ======  =====  ========  ==========  =======  ========
wb_in to register                   257    259     26.35        49.7    +11.8     +37.5
register to register scan input     243    243     24.80        44.4    +28.2    +779.2
register to memory                  195    195     19.90        49.0    +14.6     +16.6
quad_data to register                69     89      9.08        53.4    +12.7     +92.7
scan_in to register scan input        8     14      1.08        35.6    +10.5     +32.0
seven other groups                   12     13      1.28          --       --        --
===============================  ======  =====  ========  ==========  =======  ========

Power by class at TT, mW:

===================  ===========  ===========  ===========
class                release 1.4  first 1.5    this run
===================  ===========  ===========  ===========
memories                      --       68.224       68.224
clock network              3.740        3.742        3.743
registers                  3.424        3.425        3.428
combinational logic        0.945        0.914        0.949
hold-fix cells             0.561        0.071        0.078
others                        --        1.419        1.350
total                     78.268       77.795       77.773
===================  ===========  ===========  ===========

Slice VSS drop
--------------

``make ir-worst-point IR_RUN=<this run>/signoff/fsr_slice`` traces the worst VSS point to the same
cause as in release 1.4 (runs/ir_trace_1_4.rst), at another place::

   ir_worst_point: VSS worst 3.657 mV (0.522% of 0.70 V) at clkbuf_leaf_93_clk_regs (BUFx24_ASAP7_75t_L) node (86.670, 73.980) um on M1
   ir_worst_point: VSS the point lies on a dead end, fed from the east only: 2.676 um of rail from x 85.104 to 87.780 um
   ir_worst_point: VSS the segment from x 85.104 to 87.780 um draws 70.19 uA

Two clock buffers, the leaf driver ``clkbuf_leaf_93_clk_regs`` (23.49 uA) and ``memory_clock_7``
(46.69 uA), both BUFx24, sit on a 2.7 um dead end of the VSS rail whose west end lies in a node
bank's halo, where the rail's M5 strap is missing, so it is fed from the east alone. The drop is
within its limit (0.8%) and the dead ends are not fixed.

Recorded figures, slice
-----------------------

``signoff run signoff/fsr_slice.toml --record -j 4`` on this run's slice (its own output folder),
from a checkout with this run's views in views/ and without the slice's pending row, had SIGNOFF
PASS (29 checks, ``rebuilt`` and ``goals`` among them; not applicable: frozen, antenna, levels,
faults, and record, which that run writes) and wrote the slice's figures into runs/signoff.csv:
setup +16.567 ps, hold +6.166 ps, power 77.7726 mW, cell area 2,505.11 um2, wire length
200,353 um, 5,188 bench cycles.

Second DRC draw, slice
----------------------

``signoff run signoff/fsr_slice.toml --only drc --seed 2`` on this run's slice (after its sign-off
run, 2 threads, its own output folder) passed on a second draw of 42 of the 208 windows; 16,086
markers lay in 16 rules that stock blocks break too and are not judged. How many windows the two
draws share was not read out.

Slice, guard band
-----------------

The development copy's slice equals this run's round by round, so a round was tried on it after
its last round (4 threads, at 00:41): slew, then setup repaired to 25 ps, then hold, on the wires
extracted after the last round, routed once. The first try, with setup first, stopped in the
resizer (RSZ-0074 on a net whose global route reached 1 of its 10 pins); with slew first it ran::

   worst slack max 16.6        (SS setup on the extracted wires at the round's start)
   [INFO RSZ-0051] Resized 7 instances: 1 up, 0 up match, 0 down, 6 VT
   eco: cell area 2505.3 um2, 813 hold buffers

``signoff run signoff/fsr_slice.toml --only slack,electrical`` on the result passed both checks,
with setup at SS +26.7 ps (now ``u_dispatch.gen_lane[3].u_lane.table_write_address[4]`` to
``u_dispatch.outstanding[2]``), TT +110.9 and FF +147.1 ps, and hold at SS, TT and FF +30.1,
+15.8 and +6.2 ps, as in this run. The flow now ends the slice's rounds with this round
(flow/common.mk, ``6_eco_guard``); no release run has been made with it.


Top
---

The top's rounds, from the flow's logs (the first run's, to its stop, in release_1_5_first.rst):

=====================================  ===========  ==========
round                                  hold cells   area (um2)
=====================================  ===========  ==========
1, SS functional: ports, trunks,       533          2,640.1
slew, setup (second try)
2, FF functional: hold                 542          2,640.8
3, FF shift: hold                      554          2,641.7
4, SS shift: hold                      555          2,641.8
5, SS functional: hold, slew, setup    555          2,643.7
recovery, slew, setup (SS)             555          2,648.1
FF functional hold                     555          2,648.1
6, SS shift: ports, slew, hold         557          2,649.5
=====================================  ===========  ==========

Round 1's first try stopped with DRT-1231 and its second routed clean (flow/scripts/eco_round.sh).
Its port step put a repeater on 3 output ports over 280 ps; the top's ``electrical`` check passed,
so no port is over the slew limit. In the recovery round the resizer resized 1,557 cells, which
put 634 pins over the slew limit; 32 cells given their masters back took them all under it, and
the slew repair after that buffered 26 nets with 45 cells, the pins within its 20% margin. The
top's own standard-cell area came out at 2,649.49 um2 at sign-off (target at most 2,650, release
1.4: 2,690.2; its goal passed), its hold cells at 557 (target at most 979, release 1.4: 1,633),
and its power on the workload at 320.82 mW (below release 1.4's 322.70). Sign-off's other
figures: hold at SS, TT and FF +29.6, +20.9 and +12.3 ps (functional), +20.2, +20.0 and +12.3 ps
(shift); setup at TT and FF +160.3 and +227.2 ps; static drop 1.26%; port skew 16.1 ps.

The top's sign-off fails ``slack``: functional setup at SS is -8.6 ps, 7 of 7,313 endpoints miss
by 31.1 ps in all, every one from the slice output ``u_slice_se/event_bin`` into the event counters
of slice port 3 (``g_slice_port[3].u_counters.count[123]`` the worst)::

   0.2743 ^ u_slice_se/clk (fsr_slice)
   0.7411 ^ u_slice_se/event_bin (fsr_slice)           13.5 fF
   0.8704 ^ place4367/Y (BUFx2_ASAP7_75t_R)            24.3 fF, slew 204 ps
   ...      five OR5x1 and an OR3x1, XNOR2x2, AND2x2
   1.4849 ^ g_slice_port[3].u_counters.count[123]$_SDFF_PP0_/D
   -0.0086  slack (VIOLATED)

A BUFx2 drives 24.3 fF after the slice's output, where the flow's rounds had setup met. Which round
left it so (the recovery, which held the guard band on the wires it estimated, or the hold cells of
the later rounds, which keep no setup margin at the top) was not traced. The fix is the slice's: a
guard round at SS on the wires extracted after the last round, setup then hold; it was not tried on
the top.

Pictures
--------

``make slice-images slice-routed-image`` on this run's slice databases gave
runs/fsr_slice_1_5_placed.png and runs/fsr_slice_1_5_routed.png (the first run's are
runs/fsr_slice_1_5_first_placed.png and runs/fsr_slice_1_5_first_routed.png), and
flow/top/top_image.tcl on the top's 3_place.odb and 6_final.odb gave runs/fsr_top_1_5_placed.png
and runs/fsr_top_1_5_routed.png.

CI
--

``.ci/run`` from a fresh clone with an empty HOME, at 4 threads, passed on bd97db6 in 22.9 minutes
(the flow's three changes, before the routing-repair fix of e9c1f0f, which CI does not reach).

Not done
--------

* The own checks and the hand-off had not ended when this record was written; only the first flat
  timing session is in it.
* No top breakdown after, no ``make view-gap``, no second DRC draw of the top and no ``--record``
  of the top on this run.
* No release run with the slice's guard round, and no guard round at the top.
* doc/spare_cells.rst still gives release 1.3's spare lists.
