Area recovery for release 1.5, development
==========================================

Release 1.5 moves hold repair to the kit's hold buffers and recovers setup slack at both levels
(Design specification, section Area recovery). This record keeps the trials that decided how,
in the order they ran, on the tree with release 1.4's change folded in. The builds ran at the
fixed thread counts of ``make signoff`` (8 for the flows); the trials on copies of databases ran
at 2 to 4 threads beside them. The breakdown they start from is breakdown_1_4.rst.

Trial on release 1.4's slice after the tree
-------------------------------------------

Release 1.4's slice database after the clock tree (``4_1_cts.odb``), with its 1,373 hold buffers
removed (``remove_buffers`` by name), was padded again on placement estimates with a 10 ps hold
margin, once as before and once with the hold buffers freed:

==============================================  ======================  ===========  =========
hold repair                                     cells                   area (um2)   hold (ps)
==============================================  ======================  ===========  =========
BUFx2 alone (as release 1.4)                    1,360 BUFx2             99.14        +10.0
HB1xp67 to HB4xp67 freed                        654 HB4xp67, 1 BUFx2    66.82        +3.9
HB4xp67 with 20 ps of setup kept, then BUFx2    653 HB4xp67, 7 BUFx2    67.16        +10.0
==============================================  ======================  ===========  =========

Offered all four, the resizer took HB4xp67 for every insertion, the one with the most delay for
its area. Alone it left one scan enable pin at +3.9 ps (RSZ-0064), where a whole HB4xp67 would
have broken setup; a second pass with plain buffers finished it.

``repair_timing -recover_power 100`` on the same database resized 2,632 cells and took the
standard-cell area from 2,552.1 to 2,535.5 um2, with the same result for ``-setup_margin 0`` and
``-setup_margin 50``: the recovery ignores the setup margin. It took the endpoints under 10 ps
of setup slack from 257 to 1,245. The recovery round therefore raises the setup uncertainty by
the guard band while it runs (flow/scripts/recover_slack.tcl).

Slice builds
------------

**Try 1** freed the hold buffers at every hold repair and changed nothing else. The slice routed
with no marker and 201.4 mm of wire (release 1.4: 203.9 mm), with 769 hold cells before the
routed rounds (719 HB4xp67, 42 BUFx4 and 8 BUFx2; the BUFx4 were hold buffers that the setup
repair after global routing had sized up). The routed setup rounds then sped up the paths that
carry hold buffers: on ``scan_in[5]`` the repair removed an HB4xp67 and sized the port buffer up,
and hold fell to -25.7 ps. The last hold round found 243 endpoints and added 239 cells, to 1,001
hold cells and 2,559.5 um2. That round had also stopped once in ``repair_design``
(RSZ-0074, a net whose global route reached 7 of its 8 loads); nets changed in the routed rounds
are now estimated from placement (flow/scripts/eco_timing.tcl).

**Try 2** held the hold cells (dont_touch) in every setup repair after the first hold repair.
The first routed setup round stopped: the resizer tried to put a buffer in front of a held hold
cell (RSZ-3006). **Try 3** restricted those repairs to buffer removal, threshold swaps and
upsizing; the second setup round ended in a segmentation fault in buffer removal.

**Try 4** offered HB4xp67 only where 40 ps of setup slack stay, then HB2xp67, then BUFx2
(flow/scripts/hold_cells.tcl), since on ``wb_in`` a whole HB4xp67 costs more setup at SS than
the two BUFx2 it replaces. The setup repairs held the hold cells and only swapped threshold
voltages and sized cells up. Before the routed rounds the slice held 725 hold cells (716
HB4xp67, 8 HB2xp67, 1 BUFx2). The second routed setup round (40 ps margin) then ground through
1,700 moves with its worst path, a scan enable pin behind the ``scan_en`` buffer tree, stuck at
-19 ps on the global routes: without buffering the repair could not mend that tree. Swapping
hold buffers on failing paths back to BUFx2 with ``replace_cell`` left the parasitics
inconsistent for the resizer (EST-0104) and was dropped.

Since a setup repair only works on paths under its margin, holding the hold cells protected only
the cells that those paths run through, which it must be free to speed up. The setup repairs
after the first hold repair now keep every move but buffer removal, which is what took hold
cells out; a hold cell that a repair sizes up is padded again by the next hold repair, with
HB4xp67 only where its setup can take it.

**Try 5**, the tree's flow as committed with this record, rebuilt the slice from global routing.
The figures are the flow's own (the ``eco:`` lines of each round's log; areas count the standard
cells as sign-off does, without taps and fill):

===========================================  ===========  ==========  ==============================
after                                        hold cells   area (um2)  worst slack (ps)
===========================================  ===========  ==========  ==============================
routed rounds' first setup repair (20 ps)    768          2,531.8     setup -5.1 on global routes
second setup repair (40 ps)                  768          2,531.9     setup +15.1 on global routes
hold round on the extracted wires            989          2,554.2     hold -25.7 before, +5.2 after
recovery round (25 ps guard band)            991          2,541.3     setup -39.6 before and after
===========================================  ===========  ==========  ==============================

Release 1.4's slice had 1,537 hold cells and 2,567.4 um2. The setup repairs on the global routes
sized up the HB4xp67 on ``wb_in`` that they found under their margin, and the hold round on the
extracted wires then padded 225 endpoints again, mostly ``u_writeback.data_q`` behind ``wb_in``,
with HB2xp67 and BUFx2: 221 cells and 22.3 um2. The recovery resized 1,223 cells (threshold swaps
and downsizing) for 12.9 um2 and left the worst setup path as it was. The worst setup path of the
flow's functional session, -39.6 ps on the extracted wires, is timed with ``scan_en`` free, as the
flow's constraints leave it; sign-off holds ``scan_en`` at 0 in the functional mode and times the
scan enable tree in the shift mode. The slice misses the hold-cell target (991 against at most
922) and the area target (2,541.3 against at most 2,516 um2) in this build.

A sign-off run of this slice (``signoff run signoff/fsr_slice.toml -j 6``, its views written by
``make slice-views``) failed two checks beside the record and rebuilt ones::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 980 pins over; worst _23643_/B 0.6514 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
           fail setup/func/SS: -0.039676 ns (at least 0), wb_in[128] to u_writeback.data_q[128]$_DFF_P_/D;
                324 of 6589 endpoints miss
           fail output_setup/func/SS: -0.027784 ns (at least 0), u_wave_queue.read_pointer[1]$_SDFF_PN0_/QN
                to wave_data[159]; 58 of 486 endpoints miss

The ``wb_in`` misses were there before the recovery (the round's own timing read -39.6 ps before
and after it), so they come from the hold round's padding on the extracted wires. The slew misses
and the output misses are the recovery's: it downsized drivers, and no slew repair follows it in
the round, so the guard band did not hold where a slower edge reached the next stage. Lock,
placement, LVS, parasitics, corners, grid, equivalence, crossings, routing, constraints, clocks and
coverage passed, and so did the bench (15 of 15), gatesim (24 of 24), RTL, mutants, power, IR,
and DRC on the sampled windows: the narrow hold buffers routed with no router marker and pass
``drc`` and ``lvs``. The verdict was SIGNOFF FAIL (25 passed; failed: slack, electrical,
rebuilt; open: goals, record), with these figures::

   figures: bench_cycles=5188 bench_fragments_per_cycle=15.852 cell_area_um2=2541.3
            wire_length_um=2.0263e+05 power_mw=78.214 setup_slack_ns=-0.039676

=====================================  ==========================  ==========================
figure                                 release 1.4                 development slice
=====================================  ==========================  ==========================
setup func SS / TT / FF (ps)           +38.8 / +115.5 / +157.8     -39.7 / +83.0 / +148.3
hold func SS / TT / FF (ps)            +30.3 / +15.4 / +4.6        +30.2 / +15.5 / +3.4
cell area (um2)                        2,567.4                     2,541.3
power on this testbench (mW)           78.268                      78.214
worst static drop                      0.59% (VSS)                 0.59%
=====================================  ==========================  ==========================

The power goal (below 78.268 mW) was met on this slice, and the area goal was not. The
``rebuilt`` check failed because the run compared the views with this slice's own, copied into
views/ for it; the committed views stay release 1.4's until a release 1.5 slice passes.

The recovery round's detailed route stopped twice on a pin without an access point (DRT-1231,
on ``u_wave_queue.data_entry[2][125]/D`` and ``u_buffer_control.sort_map[143]/SE``), and the
round was run again with those nets taken up too, as flow/scripts/eco_round.sh does.

**Try 6** kept setup slack for the later setup repairs: HB4xp67 only where 50 ps stay, HB2xp67
and plain buffers where 40 ps stay before routing (25 ps in the routed rounds), then plain
buffers with no margin. It was stopped at detailed routing, once its global routes showed that
the keep did not stop the ping-pong. After the tree the slice held 660 hold cells (651
HB4xp67, 4 HB2xp67, 5 BUFx2); the setup repair on the global routes found 540 endpoints under
zero and sized 43 hold cells up to ``BUFx4_ASAP7_75t_SL``, and the hold repair after it padded
108 endpoints again, to 768 cells, as many as try 5 had there. The worst path of the global
routes' report::

   wb_in[105] (in)                                1036.67 v
   hold5014/Y (BUFx4_ASAP7_75t_SL)     42.04      1078.71 v   sized up from HB4xp67
   hold5489/Y (HB4xp67_ASAP7_75t_R)   156.30      1237.19 v   5.49 fF, 110 ps slew
   input899/Y (BUFx2_ASAP7_75t_L)      42.98      1283.81 v   port buffer beside the flop
   u_writeback.data_q[105]$_DFF_P_/D               1283.94     slack -5.03 ps at SS

The resizer had left both hold cells on the wire from the ``wb_in`` pin at the slice's top edge
(53.3, 156.4 um) to the port buffer at (53.4, 79.7 um), at (43.1, 118.3) and (43.1, 99.1 um), so
the HB4xp67, whose output is weak, drove 30 um of wire: 156 ps at SS, against about 80 ps into
a light load. Of the 768 hold cells, 404 drove a net of more than 5 um.

On a copy of try 6's global-route database, timed on placement estimates, every hold chain was
moved beside the loads of its last cell and legalized (largest move 2.6 um); the hold cells were
the same:

==========================  ============  ==========  ========================================
                            worst setup   setup TNS   hold endpoints under 10 ps (under 0)
==========================  ============  ==========  ========================================
as the resizer left them    -19.6 ps      -759.3 ps   191 (13)
chains beside their loads   -14.8 ps      -17.1 ps    206 (14)
==========================  ============  ==========  ========================================

On ``wb_in[105]`` setup went from -16.9 to +40.9 ps and hold from +67.4 to +45.6 ps: the driver
now drives the wire, and the hold cells drive 0.6 fF each. The flow now moves each new chain so
after every hold repair in the slice (flow/scripts/hold_cells.tcl, FSR_HOLD_CHAINS_AT_LOADS);
the top keeps its hold cells where the resizer puts them.

**Try 7** is the flow of the release run: try 6's setup keep with the chain move, rebuilt from
the clock tree, then the rounds as the tree has them. Its recovery round first stopped in the
slew repair after the recovery (RSZ-0074 on a resized driver's net, ``net3627``, found routes
to 1 of 39 pins), since the recovery leaves the parasitics on the global routes; the round now
sets them back to placement after it, and was run again on the same database. From the flow's
logs:

=========================================  ===========  ==========  ===============================
after                                      hold cells   area (um2)  worst slack (ps)
=========================================  ===========  ==========  ===============================
hold repair after the tree                 660          -           -
global routing                             729          -           setup -14.9 on global routes
routed rounds' first setup repair (20 ps)  729          2,527.5     setup -3.3 on global routes
second setup repair (40 ps)                729          2,532.5     setup +14.8 on global routes
hold round on the extracted wires          732          2,533.1     hold -10.9 before
recovery round (25 ps guard band)          732          2,544.4     setup +21.9 before, +25.4 after
last round on the extracted wires          732          2,546.5     hold +1.2 before
=========================================  ===========  ==========  ===============================

After the tree the slice held 651 HB4xp67, 4 HB2xp67 and 5 BUFx2, and after global routing
718, 5 and 6: the setup repair on the global routes sized no hold cell up, and the hold round
on the extracted wires found 4 endpoints and added 3 cells (try 5: 225 endpoints, 221 cells).
The recovery resized 2,061 cells, nearly all of them threshold swaps, for about 0.1% of the
area; the slew repair after it then buffered 61 nets with 116 cells and resized 37, and the
setup repair swapped 91 cells back to a lower threshold voltage, so the round added 11.3 um2.
A first sign-off run after the recovery round read setup +21.6 ps at SS and 5 pins over the
slew limit at SS (355 ps at most, against 320), on nets that the round had timed on placement
estimates. The last round on the extracted wires found 7 nets over the limit with its 10 ps
margin and buffered them with 13 cells.

Sign-off of this slice (``signoff run signoff/fsr_slice.toml -j 6``, views by ``make
slice-views``) gave SIGNOFF OPEN, with 27 checks passed and every failure on a pending row::

   OPEN  rebuilt      0 of 3 items passed   (views/ held release 1.4's views then)
   OPEN  goals        2 of 3 items passed
           fail cell_area_um2: 2546.5 (at most 2516)
   OPEN  record       15 of 16 items passed
           fail wire_length_um: 2.0048e+05, recorded as 2.0487e+05 (within 4.1e+03)
   figures: cell_area_um2=2546.5 wire_length_um=2.0048e+05 power_mw=77.795
            setup_slack_ns=0.02172 hold_slack_ns=0.000597

Setup at SS is +21.7 ps, 1.7 ps above the floor of the guard band; power 77.795 mW meets its
goal (below 78.268); 732 hold cells meet their target (at most 922). The area, 2,546.5 um2 against
at most 2,516, does not: the hold cells took about 38 um2 out (732 cells of about 0.1 um2
against release 1.4's 1,537 BUFx2 of 0.073), and the recovery none, since what its downsizing
took out the slew repair after it put back.

The breakdown of release 1.4 shows one lever that neither try used: the slice's 804 tie cells
(35.2 um2, 1.4% of its area), one for each constant pin. Sharing a tie cell among the pins
near it would take out about as much as the area target still lacks; it was not tried.

Top trial
---------

The top was built beside the slice, against release 1.4's slice views, to try the same steps.
Its hold repair after the tree times the fast corner alone, since with both corners loaded the
generated ``axi_clk`` takes the slow corner's latency at the fast corner too. There it put 527
HB4xp67 in (release 1.4: 1,584 BUFx2), and the top's own standard-cell area after global routing
was 2,630.0 um2 (release 1.4: 2,686.0). The first routed round at SS then found ``scan_en`` into
the slices 65 ps short of its budget: the hold repair, blind to SS, had put an HB4xp67 between the
``scan_en`` port and its port buffer, whose input it drives slowly. With both corners loaded the
hold repair started from -206.5 ps, phantom misses on ``axi_clk`` paths, and ended at -125.1 ps
with setup at -16.6 ps, so that was dropped. The repair after the tree stays at FF and offers the
hold buffers there, and the routed rounds at SS size up any that setup can't take. The routed
rounds at FF alone offer plain buffers only.

The first routed round had also stopped in ``repair_design`` (RSZ-0074) after the trunk
balancing, which estimates the whole top from global routes. With the parasitics source set back
to placement after it (``est::set_parasitics_src placement``) the same database passed; without
it, it stopped again, on a copy with the same steps.

The top trial was then run again from global routing with the flow as committed here. After
global routing its worst setup was +2.3 ps (release 1.4: -2.57 ps) and its own standard-cell
area 2,629.8 um2 (2,861.57 um2 with taps). The routed rounds so far, from the flow's logs:

=====================================  ===========  ==========  =============================
round                                  hold cells   area (um2)  worst slack (ps)
=====================================  ===========  ==========  =============================
1, SS functional: trunks, setup        528          2,630.2     setup +8.5 before, +46.8 after
2, FF functional: hold                 536          2,630.8     hold +0.7 before
3, FF shift: hold                      548          2,631.6     hold -57.7 before
=====================================  ===========  ==========  =============================

The later rounds, the recovery and the final report had not ended when this record was written,
and no sign-off ran on the trial.

Third attempt at the area targets
---------------------------------

The first release run (release_1_5_first.rst) left the slice at 2,546.5 um2 and the top, carried
on after its stop, at 2,672.3 um2. Its logs show where the area went back in: the recovery round
added 11.3 um2 at the slice (2,533.1 before it, 2,544.4 after) and 13.0 um2 at the top (2,658.0,
2,671.0), since its slew repair buffered the nets whose drivers the recovery had downsized (37
resized and 116 buffers at the slice, 32 and 79 at the top). And the slice's breakdown after
counted 804 tie cells, 35.2 um2, of which 792 each held one memory pin. The third attempt takes
both levers at once, together with a port-slew repair at the top that adds area (below):

* Tie cells of one memory and one polarity merged into one before global placement
  (flow/scripts/tie_share.tcl): 768 tie cells removed, 24 left on the memories' pins.
* The recovery gives the drivers of pins over the slew limit, and the drivers ahead of them, their
  masters from before it (``FSR_RECOVER_SLEW_UNDO``), up to four passes, before the slew repair.

On a copy of the continued top after its last round, a second recovery with the undo, run as a
routed round at 4 threads, took 235 pins over the limit back under it by giving 10 cells their
masters back, and its round left 2,668.1 um2 (from 2,672.3). The slice trial, the tree's RTL
rebuilt to detailed routing with the shared tie cells at 4 and 8 threads, read at global routing
(from the flow's metrics, standard cells with taps):

=====================================  ===================  ===================
figure at global routing               first release run    shared tie cells
=====================================  ===================  ===================
standard-cell area with taps           2,670.95 um2         2,640.54 um2
setup WS / TNS at SS                   -14.9 / -1,637.9 ps  -5.7 / -75.3 ps
hold cells moved beside their loads   660                  647
=====================================  ===================  ===================

Its detailed route stopped with 2 to 6 markers between logic nets at bank 3's pixel table pins
(``Lef58EolKeepOut`` on M4), none on a tie net; the routing repair of the flow clears such
markers. In the second release run the same slice came out of the routing repair only at its
second try: the first stopped with DRT-1231 on a scan flop's SE pin, and the routing repair is now
run again with that pin's net taken up, as the setup rounds were (flow/scripts/eco_round.sh). The
slice's rounds in that run, against the first release run, from the flow's logs:

=====================================  ====================  ====================
round                                  first run (um2)       second run (um2)
=====================================  ====================  ====================
1, setup (20 ps margin)                2,527.5, 729 hold     2,499.6, 809 hold
2, setup (40 ps margin)                2,532.5               2,508.0
3, slew and hold on extracted wires    2,533.1, 732 hold     2,508.7, 812 hold
4, recovery, slew, setup, hold         2,544.4               2,504.2
5, last: slew and hold                 2,546.5, 732 hold     2,505.1, 813 hold
=====================================  ====================  ====================

In the second run's recovery round the resizer resized 2,103 cells, which put 1,261 pins over the
slew limit; 68 cells given their masters back took them all under it, and the slew repair after
that buffered 12 nets with 30 cells, the pins within its 10% margin.

What was not done
-----------------

* The top was not built on a release 1.5 slice here; the release run builds it (release_1_5_first.rst).
* The tie sharing and the slew undo were taken together into the second release run, so their
  shares of its area are not measured apart, except as the round table above shows them.
