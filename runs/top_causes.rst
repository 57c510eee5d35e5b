Top misses at their causes
==========================

The release 1.0 run left the top with two single-pin failures (a clock slew and a signal slew),
5,298 hold buffers, and two flat misses (SS setup on ``scan_en``, FF hold on ``quad_data[1]``).
This build fixed each at its cause and was built from an empty ``build/`` at 8 threads: the slice
with the inputs of release 1.0 (its flow did not change) and new views, then the top from synthesis
at commit 8af3eb8. It is a development build, not a clean ``make signoff``: the top's repair rounds
ran on global-route estimates, because its ``make`` had read the rounds' recipe before the change
that gave them extracted wires. Its third round then stopped after writing its database, since the
round's script was edited while it ran, and the final report and GDS (``do-6_report do-gds``) were
run by hand. The figures below come from its logs and its sign-off run.

Wall time
---------

=================================================  ========  ========
step                                               start     minutes
=================================================  ========  ========
slice flow, synthesis to its three views           20:29     71
slice sign-off run (6 threads)                     22:45     8
top flow to the routed, filled database            22:19     38
top repair rounds (three, each routed once)        22:57     40
top sign-off run                                   23:41     21
=================================================  ========  ========

The top reached the routed database in 38 minutes and spent 40 in its three rounds, against 140
minutes for the top in the release 1.0 run, where nine rounds each routed the design again. The
third round changed no cell and still took 11 minutes in the detailed router; a round that changes
nothing is now not routed.

Clock slew at the top's registers
---------------------------------

The core reset synchronizer sits at the north edge beside the ``rst_n`` port, among splitter and
FIFO flops. The tree builder's clusters take 20 sinks, the leaves near it were full, and it hung
``u_core_sync.u_stage2`` on a leaf 89 um to the south (75 um in the release run). After the tree,
flow/top/clock_sinks.tcl now moves every register that is more than 30 um from its leaf buffer to
the nearest leaf of the same tree. In this build it moved five FIFO flops (30 to 36 um away) to
leaves 5 to 7 um away; the synchronizer had landed on a near leaf by itself this time.

=====  =========================================================  ======================================================
rank   before: the release flow, after the tree, SS estimate      after: this build, routed, SS extracted
=====  =========================================================  ======================================================
1      67.7 ps ``u_core_sync.u_stage2/CLK``                        50.9 ps ``u_slice_nw/clk``
2      49.3 ps ``u_slice_ne/clk``                                  50.0 ps ``u_slice_se/clk``
3      49.1 ps ``u_slice_nw/clk``                                  49.9 ps ``u_slice_ne/clk``
4      48.9 ps ``u_slice_sw/clk``                                  49.4 ps ``u_slice_sw/clk``
5      48.8 ps ``u_slice_se/clk``                                  32.0 ps ``g_slice_port[3].u_quad_fifo.entries[1][14]``
6      37.9 ps ``g_slice_port[1].u_counters.count[32]``             32.0 ps ``g_slice_port[3].u_quad_fifo.head[10]``
7      32.3 ps ``g_slice_port[1].u_counters.count[46]``             31.9 ps ``g_slice_port[3].u_quad_fifo.head[12]``
8      31.7 ps ``g_slice_port[1].u_counters.count[48]``             31.9 ps ``g_slice_port[3].u_quad_fifo.head[6]``
9      29.6 ps ``g_slice_port[1].u_quad_fifo.entries[2][39]``       31.8 ps ``g_slice_port[1].u_quad_fifo.head[23]``
10     29.6 ps ``g_slice_port[1].u_quad_fifo.head[50]``             31.8 ps ``g_slice_port[1].u_quad_fifo.entries[1][20]``
=====  =========================================================  ======================================================

The "before" column is a trial top built with the release 1.0 flow on this session's slice (the
placement estimate after the tree; the release run read 87.4 ps on extracted wires). The top's
sign-off run passed ``clocks`` (13 of 13). The slice clock pins stay near 50 ps at SS behind the
trunks' last BUFx4 pad.

Signal slew at the slices' pins
-------------------------------

The slice views carry no slew limit on their inputs, and their setup and hold constraints are
scalars. Nothing in the flow therefore looked at the far end of the spine wires into the south
slices, whose FIFOs and counters sit at the north end of the spine. The first top of this session,
routed and extracted at SS, had:

.. code-block:: text

   worst_pins:     645.4  u_slice_se/scan_in[3]  from wire3346/Y (BUFx16f_ASAP7_75t_R)
   worst_pins:     589.4  u_slice_sw/scan_in[2]  from wire3361/Y (BUFx16f_ASAP7_75t_R)
   worst_pins:     588.0  u_slice_se/scan_in[4]  from wire3344/Y (BUFx16f_ASAP7_75t_R)
   worst_pins:     474.2  u_slice_sw/scan_in[3]  from wire3359/Y (BUFx16f_ASAP7_75t_R)
   worst_pins:     460.0  u_slice_se/cfg_wave_beats[1]  from place4322/Y (BUFx3_ASAP7_75t_L)
   worst_pins:     440.8  u_slice_se/cfg_wave_beats[2]  from place4325/Y (BUFx3_ASAP7_75t_L)
   worst_pins:     434.5  u_slice_sw/scan_in[4]  from wire3357/Y (BUFx16f_ASAP7_75t_R)
   worst_pins:     425.0  u_slice_se/scan_in[2]  from wire3348/Y (BUFx16f_ASAP7_75t_R)
   worst_pins:     407.4  u_slice_sw/cfg_wave_beats[0]  from place4323/Y (BUFx2_ASAP7_75t_L)
   worst_pins:     402.4  u_slice_sw/quad_valid  from place4493/Y (BUFx2_ASAP7_75t_L)

The top constraints now apply the kit's 320 ps limit to every pin (``set_max_transition 320
[current_design]``), so the placement, global-route and repair rounds' design repairs buffer these
nets, with the flow's 20% slew margin. This build, routed and extracted at SS before its last round:

.. code-block:: text

   worst_pins:     239.1  place4019/A  from _21642_/Y (AND2x6_ASAP7_75t_R)
   worst_pins:     236.2  _24259_/C  from _23948_/Y (INVx4_ASAP7_75t_SL)
   worst_pins:     225.7  wire3729/A  from u_slice_ne/scan_out[4] (fsr_slice)
   worst_pins:     224.1  _24330_/B  from place4106/Y (BUFx10_ASAP7_75t_L)
   worst_pins:     223.4  g_slice_port\[1\].u_counters.count\[75\]$_SDFF_PP0_/SE  from place4458/Y (BUFx5_ASAP7_75t_L)
   worst_pins:     221.7  g_slice_port\[0\].u_quad_fifo.count\[1\]$_SDFF_PN0_/SE  from place4500/Y (BUFx10_ASAP7_75t_L)
   worst_pins:     221.1  _20752_/A2  from place4421/Y (BUFx5_ASAP7_75t_L)
   worst_pins:     221.0  u_slice_se/quad_data[55]  from place4211/Y (BUFx6f_ASAP7_75t_L)
   worst_pins:     220.4  u_splitter.beat_quad\[151\]$_DFFE_PP_/SE  from place4467/Y (BUFx6f_ASAP7_75t_L)
   worst_pins:     218.9  g_slice_port\[0\].u_quad_fifo.entries\[3\]\[32\]$_DFFE_PP_/SE  from place4487/Y (BUFx10_ASAP7_75t_L)

The largest net capacitances, before (first top) and after (this build), both routed at SS:

=====  ============================================  ============================================
rank   before                                        after
=====  ============================================  ============================================
1      86.2 fF ``place4699/Y`` (BUFx16f)             103.9 fF ``place4106/Y`` (BUFx10)
2      85.0 fF ``place4733/Y`` (BUFx10)              94.3 fF ``place4487/Y`` (BUFx10)
3      80.5 fF ``place4178/Y`` (BUFx10)              89.0 fF ``place4426/Y`` (BUFx10)
4      74.3 fF ``place4376/Y`` (BUFx6f)              84.8 fF ``place4464/Y`` (BUFx24)
5      73.6 fF ``place4373/Y`` (BUFx6f)              83.8 fF ``place4442/Y`` (BUFx12f)
6      73.4 fF ``place4650/Y`` (BUFx10)              79.8 fF ``place4424/Y`` (BUFx10)
7      71.8 fF ``place4682/Y`` (BUFx10)              78.7 fF ``place4500/Y`` (BUFx10)
8      66.4 fF ``place4377/Y`` (BUFx6f)              78.7 fF ``place4467/Y`` (BUFx6f)
9      66.1 fF ``place4340/Y`` (BUFx6f)              78.5 fF ``place4143/Y`` (BUFx6f)
10     65.9 fF ``place4671/Y`` (BUFx6f)              --
=====  ============================================  ============================================

Each is within its driver's limit; the repairs trade long, slow wires for stronger drivers. The
top's sign-off run passed ``electrical`` (13 of 13). ``insert_buffer -location`` is no longer used
on the routed top: the repair rounds place new cells with the repair commands and the detailed
placer, and the failing command of release 1.0 (a floating-point exception in
``dpl::Opendp::pointOffMacro``) was not run again.

Scan chains against the tree
----------------------------

The top's chains were stitched by place at global placement, before the tree existed, so
neighbours in a chain sat on different leaves. In the trial with the release flow the eight chains
changed leaf 1,333 times, the top's registers' clocks spread over 75 ps at FF (placement estimate),
and 755 scan inputs were within the 15 ps hold margin of a miss after the tree (312 data inputs and
382 slice inputs besides); with the chains reordered on the same database, 134 scan inputs were. clock_sinks.tcl now reorders each chain after
the tree, keeping its flops, its ports and its length: the gated flops first, then leaf by leaf
from the scan input in nearest-neighbour order. In this build the leaf changes fell from 1,323 to
246, and the hold repair after the tree put in 1,843 buffers, against 2,811 for the release flow
on the same slice in a trial.

=====================================  =======  =============  ===================
step (this build)                      cells    hold buffers   cell area (um2)
=====================================  =======  =============  ===================
placement                              17,891   0              2,442.3
tree, trunks, setup repair             18,214   0              2,533.7
hold repair after the tree (FF, 15)    20,057   1,843          2,668.1
routed                                 20,068   1,843          2,670.3
round 1 (SS design and setup)          +11 new or resized
round 2 (FF hold, margin 10)           +329     2,172
round 3 (SS)                           no change
=====================================  =======  =============  ===================

Cells here are standard cells without fillers and taps. The release 1.0 top had 23,529 cells and
5,298 hold buffers, 2,409 of them from an FF round at a 25 ps margin. That round is gone: its margin
made up for the 15 to 20 ps by which the global routes read hold better than extraction does, and
the rounds now read extracted wires instead.

Whether the top's registers need the insertion delay that the balance to the slices gives them
(seven BUFx4 ahead of the register tree, about 180 ps at SS) was not measured. (Measured after the
release 1.1 run with ``make insertion-probe``: with those seven buffers set to zero delay, flat
timing of that run's top misses SS setup by 104.2 ps, and hold by 142.0 ps at SS and 95.9 ps at FF.
A top built and repaired without the delay was not built.) Without it the top's
registers would be clocked about 180 ps ahead of the slices' flops, and the slice port budgets,
which count from a common mean arrival, would lose that much setup on every path from a slice to the
top.

Hold at the slices' inputs
--------------------------

The slice views now take the clock slew that the top delivers at each slice's ``clk`` (49, 34 and
26 ps at SS, TT and FF; flow/common.mk), where they had taken an ideal edge. At FF that moved the
views' insertion and clock-to-output by about 3.6 ps. The slice's constraint set and its budgets did
not change.

This build's second round, on global routes, read the ten worst slice-input pins at FF:

.. code-block:: text

   before round 2                          after round 2
   -1.9  u_slice_ne/wb_in[140]             9.9  u_slice_ne/wb_in[33]
   -1.8  u_slice_ne/wb_in[97]             10.0  u_slice_ne/wb_in[16]
   -1.8  u_slice_ne/wb_in[21]             10.1  u_slice_ne/wb_in[29]
   -1.8  u_slice_ne/wb_in[101]            10.1  u_slice_nw/wb_in[144]
   -1.7  u_slice_ne/wb_in[176]            10.1  u_slice_ne/wb_in[218]
   -1.7  u_slice_ne/wb_in[43]             10.1  u_slice_ne/wb_in[31]
   -1.6  u_slice_ne/wb_in[29]             10.1  u_slice_ne/wb_in[176]
   -1.6  u_slice_ne/wb_in[218]            10.1  u_slice_nw/wb_in[26]
   -1.6  u_slice_ne/wb_in[33]             10.2  u_slice_ne/wb_in[217]
   -1.6  u_slice_ne/wb_in[49]             10.2  u_slice_nw/wb_in[109]

On the extracted wires of the same database the view read -5.0 ps at ``u_slice_nw/wb_in[144]``,
and the top's sign-off run -5.4 ps there: the global routes had read it 15 ps better. Flat timing on this build's final netlists (``make own-checks``) met
the functional mode at both corners: SS setup +39.6 ps and hold +4.4 ps, FF hold +3.7 ps. At the ten
slice inputs that the view reads worst, flat timing now reads 9 to 11 ps better than the view, where
in release 1.0 it read about 6.5 ps worse:

==============================  ==================  ==================
slice input (FF, functional)    view, hold ps       flat, hold ps
==============================  ==================  ==================
``u_slice_nw/wb_in[144]``       -5.0                +6.1
``u_slice_nw/wb_in[174]``       -4.8                +7.4
``u_slice_nw/wb_in[109]``       -4.8                +6.6
``u_slice_nw/wb_in[26]``        -4.7                +3.7
``u_slice_nw/wb_in[150]``       -4.3                +7.7
``u_slice_nw/wb_in[88]``        -4.3                +6.4
``u_slice_nw/wb_in[126]``       -4.2                +7.5
``u_slice_nw/wb_in[119]``       -4.2                +7.1
``u_slice_nw/wb_in[69]``        -4.2                +6.8
``u_slice_nw/wb_in[85]``        -4.1                +6.2
``u_slice_ne/quad_data[1]``     --                  +13.9
==============================  ==================  ==================

The view column is the top's extracted wires at FF before the trial round below; the flat column is
the port's worst hold over the slice's inside loads.

Correction, after the release 1.1 run: this table compares unlike figures. The sign-off command's
SDC library counts every port budget from the register clock pin nearest the mean clock arrival,
and flat timing counts the slices' flops into that mean, so its reference pin falls 14.8 ps later
at FF than the view session's in the release 1.1 run (13.5 ps in its first run), and every ``wb_in`` path, which starts at a top port, reads
that much more hold flat. Timed from the same reference pins (``make view-gap``,
view_gap_ff_func.rst, on the release 1.1 run), the views read hold at the slice inputs up to 9.4 ps
*better* than flat timing, not worse: the view is still optimistic at these pins, by less than the
10 ps margin of the top's FF hold round. The release 1.1 run's flat timing met FF hold with +4.9 ps. The release 1.0 pin ``quad_data[1]`` of
``u_slice_ne`` (view +4.1, flat -2.6 ps then) is not among the view's worst here. The shift mode
failed flat timing as it failed sign-off (removal -90.4 ps at SS, -50.8 ps at FF). Scan shift, the
reset check (RTL and final netlists), the Vt share (slice 11.2%, top 10.0%, flat 10.9% SLVT) and the
top floorplan check passed; the top's scan shift ran through its 40 chains in their new order.

Scan enable
-----------

The scan protocol is now a slow scan enable (doc/plan.rst, Scan): sign-off's functional mode holds
``scan_en`` at 0, and the shift mode times its transitions into every ``SE`` pin and clock gate test
enable at 10 ns. The slice's sign-off run shows them there (``setup/shift/TT``: 6.68 ns, ``scan_en``
to ``u_append.a0_entry[46]/SE``), and its functional setup slack at SS rose from +15.2 to +39.6 ps,
since the worst path had been ``scan_en``.

Sign-off
--------

``fsr_slice``: SIGNOFF PASS, 29 checks, recorded with ``--record``; setup +39.6 / +133.2 / +158.0 ps
and hold +21.4 / +12.1 / +4.9 ps at SS / TT / FF.

``fsr_top``: SIGNOFF FAIL, 28 checks pass and ``slack`` and ``record`` fail. ``clocks`` and
``electrical`` pass. ``record`` compares with the release 1.0 figures in runs/signoff.csv, which
this build's top no longer matches (cell area 2,695.7 against 2,894.6 um2, 7 exceptions against 8).

.. code-block:: text

   FAIL  slack        30 of 39 items passed
         fail hold/func/SS: -0.002253 ns, wb_west_in[26] to u_slice_nw/wb_in[26]; 6 of 7303 endpoints miss
         fail hold/func/TT: -0.002397 ns, scan_in[6] to u_slice_nw/scan_in[6]; 6 of 7303 endpoints miss
         fail hold/func/FF: -0.005365 ns, wb_west_in[144] to u_slice_nw/wb_in[144]; 105 of 7303 endpoints miss
         fail removal/shift/SS: -0.10239 ns, s_axi_aresetn to u_reset_control.u_axi_sync.u_stage2/SETN; 4 of 4 endpoints miss
         fail hold/shift/SS: -0.016919 ns, s_axi_rready to u_axi_slave.rvalid_q$_SDFF_PN0_/D; 22 of 10270 endpoints miss
         fail hold/shift/FF: -0.018474 ns, rst_n to u_reset_control.slice_reset_n$_DFF_P_/D; 108 of 10270 endpoints miss

The shift-mode misses are paths that only the shift mode times: the reset ports into the
synchronizers' asynchronous pins (the functional mode drops their hold and removal) and the AXI
ports against ``clk``. The release 1.0 flow padded them in its shift rounds, which this build's three
rounds had left out. The flow now has five rounds on extracted wires, with hold and removal in the
shift mode at FF and SS (commit 2eca4a6); a trial round on this build's database, reading its
extracted wires at FF, found the 453 functional hold endpoints within 12 ps and padded them with 552
buffers.

Trial of the five extracted rounds
----------------------------------

The routed database of this build was copied and run again through the rounds of commit 2eca4a6
(``make top-eco``, 6 threads), each on its corner's extracted wires: round 1 (SS) read setup -0.8 ps
and mended it with 11 cells; round 2 (FF, functional) read hold -11.9 ps and put in 756 buffers;
round 3 (FF, shift) read -52.0 ps and put in 10; round 4 (SS, shift) read -11.5 ps and put in 18;
round 5 (SS) found no hold miss and mended 8 slews and setup with 13 cells. Its sign-off run (with
``--record``, which wrote the top's figures into runs/signoff.csv) gave:

.. code-block:: text

   FAIL  slack        38 of 39 items passed
         fail hold/shift/SS: -0.000248 ns (at least 0), s_axi_wdata[1] to u_axi_slave.write_data[1]$_DFFE_PP_/D; 1 of 10270 endpoints miss
   figures: ... cell_area_um2=2730.1 wire_length_um=1.5757e+05 power_mw=320.33 setup_slack_ns=0.026861 hold_slack_ns=-0.000248
   SIGNOFF FAIL fsr_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, ``clocks``, ``electrical``, ``drc`` and ``lvs`` among them. Round 5's setup
repair sped up the one AXI input path that round 4 had padded, so the flow now ends with a sixth
round (``make top-eco-last``, SS, shift-mode hold at a 5 ps margin, not routed when it changes
nothing).

Flat timing on the trial database's final netlists (``make own-checks``, with the budget table's
rule brought to the slow scan enable at 603d505) met every session: SS functional setup +39.6 ps and
hold +19.0 ps, SS shift hold +10.3 ps, FF functional and shift hold +4.9 ps. The budget table of that
run is runs/flat_budget_table.rst. Scan shift (8 slice and 40 top chains), the reset check, the Vt
share and the top floorplan check passed on it too.

Last round and sign-off
-----------------------

The sixth round (``make top-eco-last``, SS, shift-mode hold), first at a 5 ps margin, read +5.2 ps
at its worst endpoint on its own extraction and changed nothing, where sign-off had read -0.25 ps.
At a 10 ps margin (commit 9701685) it found 7 endpoints and put in 7 buffers (+11.5 ps after, on
global routes). The sign-off run of that database:

.. code-block:: text

   SIGNOFF PASS fsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================================  ==============================================================
figure                                 value
=====================================  ==============================================================
setup, func SS / TT / FF               +26.5 / +139.5 / +195.7 ps
hold, func SS / TT / FF                +8.7 / +9.2 / +8.4 ps
hold, shift SS / TT / FF               +8.8 / +8.8 / +8.1 ps
removal, shift SS / TT / FF            +17.7 / +20.3 / +11.1 ps
cells, cell area                       20,883 placed, 2,730.6 um2
worst register clock slew (TT)         23.7 ps
static IR drop                         VDD 0.87%, VSS 1.44% (limit 2.2%)
power on the workload                  320.3 mW
=====================================  ==============================================================

Its worst setup path at SS runs from ``u_slice_se/quad_ready`` into a FIFO entry of slice port 3,
and its worst hold at FF from ``wb_west_in[60]`` into ``u_slice_nw/wb_in[60]``. This is the first top
of the current flow with SIGNOFF PASS. It is not a clean ``make signoff``: it is this build's routed
database run through the rounds of 2eca4a6 and then the sixth round of 9701685, and its record check
compared with the figures that the same database's previous sign-off run had recorded.
