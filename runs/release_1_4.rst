Release 1.4 run
===============

``make signoff`` was run once from a clean clone of commit 613a89d ("Slice trial of the
metal-only stage rerun with the clock rules held back") with an empty ``build/``, at the fixed
thread counts (8 for both flows and the top's sign-off run, 6 for the slice's sign-off run beside
the top flow, 4 for the metal-only ECO stage). Nothing was run by hand between its steps, and no
other run shared the machine. The make target ended with "signoff: every run and check passed"
(exit status 0).

Release 1.4 is a metal revision of release 1.3's top (Design specification, section Release 1.4,
a metal revision): STATUS bits 11 to 8 keep each quad FIFO's full history and ID reads
0x4653_5202 (Interface document, sections Register map and FIFO full history). The run rebuilt
release 1.3's slice and top from the committed files, held the rebuilt top to release 1.3's
digests, applied eco/fsr_top_1_4.patch to a copy of the RTL and testbench, resynthesised it, and
applied the change list eco/fsr_top_1_4.changes to the rebuilt top in metal alone.

Wall time
---------

=========================================================  ========  ========
step                                                       start     minutes
=========================================================  ========  ========
slice flow, synthesis to the routed, filled database       20:35     26
slice repair rounds (routing repair, setup, hold)          21:01     43
slice final report, GDS and its three views                21:45     2
slice sign-off run (beside the top flow, 6 threads)        21:47     7
top flow to the routed, filled database                    21:47     26
top repair rounds (trunks and six rounds, extracted)       22:13     55
top final report and GDS                                   23:08     2
base identity, patched RTL copy, resynthesis               23:10     1
metal-only ECO stage (4 threads)                           23:11     21
top sign-off run, the changed top                          23:32     25
own checks                                                 23:57     7
hand-off                                                   00:04     0
whole run                                                  20:35     208
=========================================================  ========  ========

The metal-only stage took 21 min 3 s: changing and routing 16.8 minutes, final report and GDS
1.8, timing before and after 1.8, sign-off's frozen check 0.6. Release 1.3 took 220 minutes with
other work beside it (runs/release_1_3.rst); this run had the machine to itself, and its slice
took 71 minutes against 93.

Verdicts
--------

============  ==============================================================================
run           verdict
============  ==============================================================================
fsr_slice     SIGNOFF PASS, 30 checks, ``rebuilt`` and ``record`` among them
fsr_top       SIGNOFF PASS, 32 checks, ``frozen``, ``equiv``, ``rtl``, ``bench``,
              ``gatesim``, ``faults``, ``slack``, ``clocks``, ``grid``, ``ir``, ``drc``,
              ``lvs``, ``levels`` and ``record`` among them; not applicable: antenna,
              rebuilt
base          ``make metal-base-check`` PASS: the rebuilt top's DEF and GDS (dates zeroed)
              equal release 1.3's
ECO stage     PASS: every instance keeps its master, location and orientation, 0 router
              markers left, sign-off's frozen check passes
own checks    PASS: flat timing in all four sessions and the budget table; scan shift (8
              slice chains, 40 top chains with the 4 used spare flops on chains 34 and 35);
              the reset check on the changed RTL and the final netlists; the Vt share; the
              top floorplan check; the spare check of both levels (PASS on the bases,
              REPORT on the changed top)
hand-off      PASS, 35 files
============  ==============================================================================

.. code-block:: text

   SIGNOFF PASS fsr_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS fsr_top: 32 passed; not applicable: antenna, rebuilt
   flat_timing: PASS SS func: setup 26.3 ps, hold 30.3 ps
   flat_timing: PASS SS shift: setup 3065.6 ps, hold 30.3 ps
   flat_timing: PASS FF func: setup 251.0 ps, hold 6.9 ps
   flat_timing: PASS FF shift: setup 3310.5 ps, hold 6.9 ps
   budget_table: PASS 22 ports in 4 instances, no negative flat slack
   scan_shift: PASS 8 chains of fsr_slice
   scan_shift: chains 32 to 39 hold all 2966 scan flops of fsr_top, ok
   scan_shift: PASS 40 chains of fsr_top
   reset_xcheck: PASS 306 cycles, no unknown control output
   vt_share: fsr_slice         18952    2006    6160   10786      10.6% ok
   vt_share: fsr_top own       20121    2052    6438   11631      10.2% ok
   vt_share: fsr_top flat      95929   10076   31078   54775      10.5% ok
   vt_share: PASS every level at or below 32% SLVT
   check_top_floorplan: PASS
   spare_check: PASS fsr_slice
   spare_check: PASS fsr_top
   spare_check: REPORT fsr_top
   handoff: PASS

The slice is release 1.3's byte for byte: its ``6_final.odb`` and ``6_final.def`` have the same
SHA-1 as the release 1.3 run's, and its sign-off figures equal that run's (setup +38.8 ps, hold
+4.6 ps at FF, 78.27 mW). The top's sign-off compared its figures with runs/signoff.csv as
committed at 613a89d, which held release 1.3's top rows; ``record`` passed 17 of 17.

Base and change
---------------

``make metal-base-check`` on the rebuilt top:

.. code-block:: text

   base_identity: def .../fsr_top/results/asap7/fsr_top/base/6_final.def equals the released base (d21b52899033b3eb)
   base_identity: gds .../fsr_top/results/asap7/fsr_top/base/6_final.gds equals the released base (6d668d4cae174f87)
   base_identity: PASS

The stage on it, with eco/fsr_top_1_4.changes:

.. code-block:: text

   metal_eco: 204 changes accepted from /work/rel14/eco/fsr_top_1_4.changes (24 net, 78 disconnect, 102 connect)
   metal_eco: base .../base/6_final.odb, 84465 instances, 22709 nets
   metal_eco: guard: all 84465 instances keep their master, location and orientation after the changes
   metal_eco: 12 untouched nets route with the default rule instead of their own
   metal_eco: 0 router markers left
   metal_eco: 12 of 12 untouched nets with their own rule keep their base wire
   metal_eco: guard: all 84465 instances keep their master, location and orientation after routing
   metal_eco: 60 nets routed again for the changes: _00002_ _00031_ _00043_ _00056_ _00071_ ...
   metal_eco: 2 other nets rerouted by the router: _02781_ net5207
   metal_eco: 0 other nets written again with the same shapes:
   PASS  frozen       3 of 3 items passed, 36 s
   metal_eco: frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 62
   metal_eco: fsr_top PASS, wall time 21 min 3 s

The result's ``6_final.def`` has the same SHA-1 as that of the development try 4 and of the
rehearsal of runs/metal_1_4.rst, and the stage's timing table and list of rerouted nets are the
same as try 4's line for line.

Router markers: the detailed router's iteration 0 ended with 500 markers (334 at its last
progress line), iteration 1 with 29, iteration 2 with 27 and the guide-tile iteration with 0; no
marker was left, and sign-off's ``routing`` (0 violations, 0 shorts, 0 of 22,731 signal nets open)
and ``drc`` checks passed on the result.

Sign-off's ``frozen`` check of the top (base layers, pins, outline against the rebuilt base):

=====================  =======
figure                 value
=====================  =======
base layers            0 changes
pins                   0 changes
outline                0 changes
cells added            0
cells removed          0
cells resized          0
cells moved            0
nets rerouted          62
=====================  =======

The 62 are the 60 nets that the change names and ``_02781_`` and ``net5207``, two signal nets that
the router took up beside them. No clock net was rerouted.

Spares used
-----------

The spare check of the changed top (``make spare-check`` reads the stage's result and reports it
without holding it to the limits, since spares are in use):

.. code-block:: text

   spare_check: group 00 is in use: spare_g00_nor2 spare_g00_nand2 spare_g00_mux spare_g00_aoi21 spare_g00_flop_0
   spare_check: group 04 is in use: spare_g04_mux spare_g04_nand2 spare_g04_aoi21 spare_g04_nor2 spare_g04_flop_0
   spare_check: group 08 is in use: spare_g08_flop_0 spare_g08_nor2 spare_g08_mux spare_g08_nand2 spare_g08_aoi21
   spare_check: group 13 is in use: spare_g13_nor2 spare_g13_mux
   spare_check: group 15 is in use: spare_g15_flop_0 spare_g15_strongbuf spare_g15_nor2 spare_g15_mux spare_g15_nand2 spare_g15_aoi21 spare_g15_oai21
   spare_check: fsr_top: 20 groups, 15 complete, 24 spare cells in use
   spare_check: fsr_top: 216 spare cells unused
   spare_check: fsr_top: farthest logic cell 70.5 um from a complete group, u_reset_control.u_core_sync.u_stage1_15 at (177.3, 328.2) um
   spare_check: fsr_top: 3515 port buffers, the farthest 154.1 um from a complete group, output1223 at (295.1, 321.2) um
   spare_check: REPORT fsr_top

24 of the top's 240 spare cells are in use, in groups 00, 04, 08 and 15 (one full history bit
each, group 15 also the status read strobe through its strong buffer) and 13 (the ID's two bits).
216 remain, 15 groups complete; the farthest logic cell lies 70.5 um from a complete group, at the
north end of the spine, against 17.9 um on the base. On the base the check holds both levels to
their limits and passes (slice 25.1 um, top 17.9 um; 1.27% and 1.19% of the cells).

Timing before and after
-----------------------

Sign-off's worst slack in ps: release 1.3's top (the release 1.3 run, whose top this run's base
equals) and release 1.4's:

======  ======  ===========  ===========  ===========  ===========
mode    corner  setup 1.3    setup 1.4    hold 1.3     hold 1.4
======  ======  ===========  ===========  ===========  ===========
func    SS      +46.2        +46.4        +32.1        +32.1
func    TT      +162.8       +162.7       +20.4        +20.4
func    FF      +228.3       +228.5       +11.2        +11.2
shift   SS      +3,068.4     +3,068.4     +20.2        +19.8
shift   TT      +3,225.0     +3,225.0     +17.2        +16.8
shift   FF      +3,315.9     +3,315.9     +11.2        +11.2
======  ======  ===========  ===========  ===========  ===========

Each worst path has the same start and end as in release 1.3. The shift hold paths at SS and TT,
``s_axi_araddr[3]`` to ``u_axi_slave.read_address[1]`` and ``s_axi_awaddr[6]`` to
``u_axi_slave.write_address[4]``, lost 0.4 ps: their capture clock crosses the register clock
delay chain, whose extracted loads rose slightly (the ``clk`` port net 13.205 to 13.273 fF at SS,
one delay stage 0.646 to 0.690 fF) although no clock net was rerouted. A search of both databases
for wire shapes of the 62 rerouted nets within 0.1 um of these clock nets on the same layer found
the cause: in the result, ``_10206_``, ``eco_status_read_n``, ``_04617_`` and ``net4489`` run
beside ``clk`` (54 to 93 nm, on M3 and M4), and ``net4489`` and ``eco_read_data11`` beside two
delay-chain nets at 24 nm on M4, where the base had only ``net5207`` beside ``clk`` (as now) and
``net4489`` 72 and 87 nm from the chain. The changed nets route with the default spacing beside
clock nets (doc/metal_eco.rst, section Routing).
Port skew is 19.6 ps in both, the worst clock slew 28.7 ps in both, and sign-off's clock skew
figure, which counts the spare flops on the trunks, is 291.6 ps against 291.3.

The stage's own timing (flow extraction, slow and fast corners only), base and result:

======  ======  =======  =======  =====  =====
mode    corner  setup    after    hold   after
======  ======  =======  =======  =====  =====
func    slow    43.4     43.7     29.6   29.5
func    fast    227.1    227.3    11.2   11.2
shift   slow    3068.4   3068.4   15.2   15.0
shift   fast    3315.9   3315.9   11.0   11.0
======  ======  =======  =======  =====  =====

The new paths' worst slacks in the stage are those of the Design specification's table: read data
bit 10's setup at SS, +407.5 ps, and the hold of slice 1's new chain hop into ``spare_g00_flop_0``
at FF, +20.2 ps. On sign-off's SS and FF parasitics and constraints (a report_checks through the
same pins, not a sign-off check) they read +407.5 and +20.2 ps.

Worst paths
-----------

The worst path of each sign-off report (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``) of the
changed top:

================  ==========  ======================================================================
check             slack       path
================  ==========  ======================================================================
setup, func SS    +46.4 ps    ``u_slice_se`` (its view's ``scan_out[0]`` arc) to ``scan_out[24]``
setup, func TT    +162.7 ps   the same
setup, func FF    +228.5 ps   ``u_slice_se`` to ``scan_out[30]``
hold, func SS     +32.1 ps    ``scan_in[36]`` to ``u_axi_slave.write_address[8]``
hold, func TT     +20.4 ps    ``g_slice_port[0].u_quad_fifo.entries[2][56]`` to ``head[56]``
hold, func FF     +11.2 ps    the same
setup, shift      +3.07 ns    ``scan_en`` to ``scan_out[24]`` (SS)
hold, shift SS    +19.8 ps    ``s_axi_araddr[3]`` to ``u_axi_slave.read_address[1]``
hold, shift TT    +16.8 ps    ``s_axi_awaddr[6]`` to ``u_axi_slave.write_address[4]``
hold, shift FF    +11.2 ps    as func FF
================  ==========  ======================================================================

The slice's are release 1.3's (runs/release_1_3.rst, section Worst paths).

The worst new setup path, SS, func: slice 0's count bit into read data bit 10, through the
changed read multiplexer (the base's ``_24527_`` AO22 feeds the spare AO22 of group 08, which
adds the history bit), on ``axi_clk``:

.. code-block:: text

   Startpoint: g_slice_port[0].u_counters.count[106]$_SDFF_PP0_ (clocked by clk)
   Endpoint: u_axi_slave.s_axi_rdata[10]$_SDFFCE_PN0P_ (clocked by axi_clk)
                     466.3050 1577.3049   clock network delay (propagated)
    6.1822   71.6615   96.1167 1673.4216 v g_slice_port[0].u_counters.count[106]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    ...
    8.6798  101.0574   65.9837 2072.1206 ^ _24527_/Y (AO22x1_ASAP7_75t_SL)
    7.1059  114.5965  110.0449 2182.1655 ^ spare_g08_mux/Y (AO22x1_ASAP7_75t_R)
            114.9617    4.0701 2186.2356 ^ u_axi_slave.s_axi_rdata[10]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                               2593.7107   data required time
                                407.4751   slack (MET)

The worst new hold path, FF: the chain hop from slice 3's counter bit into the used spare flop of
group 00, whose clock arrives 36.6 ps after the launch's:

.. code-block:: text

   Startpoint: g_slice_port[3].u_counters.count[155]$_SDFF_PP0_ (clocked by clk)
   Endpoint: spare_g00_flop_0 (clocked by clk)
                      245.5374  245.5374   clock network delay (propagated)
    2.9051   22.1876   34.4578  279.9952 v g_slice_port[3].u_counters.count[155]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
             22.2010    0.2611  280.2563 v spare_g00_flop_0/SI (SDFHx1_ASAP7_75t_L)
                      282.1091  282.1091   clock network delay (propagated)
                        8.0000  290.1091   clock uncertainty
                      -35.8674  254.2417   clock reconvergence pessimism
                        5.7765  260.0182   library hold time
                                20.2382   slack (MET)

Figures
-------

==========================================  ===================  ===================
figure                                      release 1.3 run      release 1.4 run
==========================================  ===================  ===================
top cells placed, cell area                 20,121, 2,690.2 um2  20,121, 2,690.2 um2
top cells at synthesis                      15,906               15,901 (changed RTL)
top wire length                             157,115 um           157,842 um
top timed endpoints                         20,531               20,551
top power on the workload (TT)              322.70 mW            322.70 mW
top static drop, VDD / VSS                  0.88 / 1.46%         0.88 / 1.46%
top coverage, lines / branches              100% / 99.07%        100% / 99.08%
top mutants, all / control                  90.0% / 95.0%        90.0% / 95.0%
top faults in the changed logic             --                   11 of 11 caught
throughput, equal bins of 192 quads         15.852               15.852
flat timing, SS setup / FF hold (func)      +26.6 / +6.9 ps      +26.3 / +6.9 ps
SLVT share, slice / top / flat              10.6 / 10.2 / 10.5%  10.6 / 10.2 / 10.5%
==========================================  ===================  ===================

The own checks' budget table, runs/flat_budget_table.rst, is this run's; its slacks differ from
release 1.3's by at most 1 ps. Flat SS setup fell by 0.3 ps on the same path in both runs, from ``scan_in[25]`` through the
top's repeaters into the south-east slice's flop ``u_wave_queue.data_entry[2][116]``; the cause of
the 0.3 ps was not traced.

Recorded figures
----------------

``signoff run signoff/fsr_top.toml --record -j 8`` on this run's build afterwards wrote release
1.4's top figures into runs/signoff.csv (SIGNOFF PASS with 31 checks, ``record`` not judged):
setup +46.36 ps, hold +11.16 ps, power 322.702 mW, cell area 2,690.24 um2, wire length 157,842 um,
15,901 cells at synthesis and 20,551 timed endpoints. The same for the slice (``signoff run
signoff/fsr_slice.toml --record -j 8``, SIGNOFF PASS with 29 checks) wrote its 14 figures with the
values already recorded, since the slice is release 1.3's.

Pictures
--------

flow/top/top_image.tcl drew runs/fsr_top_1_4_routed.png and, with ``IMAGE_PLACED`` (no clock
wires), runs/fsr_top_1_4_placed.png from this run's result database, with the 24 used spare cells
in light blue at the north end of the spine and the 216 unused in black. Both came out byte for
byte as the pictures drawn from the development try 4, whose database this result equals.

CI
--

``.ci/run`` from a fresh clone of 6f700dd, the commit that first carried this record, with an empty
HOME, passed in 16 min 8 s.

Not done
--------

* The top's DRC ran on one draw of 198 of its 990 windows, and the slice's on one draw of 42 of its
  208, as in release 1.3; the rest of either die is not checked.
* The stage times the slow and the fast corner only; TT comes from sign-off.
* The changed nets keep only the default spacing from the clock nets while they route, and the
  clock nets' extracted loads rose slightly where changed wires now run beside them (section
  Timing before and after).
* No ATPG was run, so no test coverage figure is given for the new logic.
* The four top mutants that the README lists still survive.
* The north end of the spine has no complete spare group within 30 um after this change.
