Spare cells and the metal-only ECO stage: the development build
===============================================================

This record covers the first build with spare groups at both levels
(Design specification, Spare cells and metal-only changes), the trials of
the metal-only ECO stage on it, and a reading of the bare router check's
markers in the routed slice. The clean ``make signoff`` of release 1.3, on
the fourth arrangement, is recorded in runs/release_1_3.rst.

The build ran in a clone of the repository with an empty ``build/``, at
the pinned thread counts: ``make signoff`` of commit 8546215 for the slice
and the first top, then the top again from its legalization with the
commits named below.

Slice
-----

The flow placed 20 groups of 12 cells before legalization (240 cells,
1.40% of the 17,153 placed cells then) and set the 40 spare flops
dont_touch once the tree builder had hung them on its leaves:

.. code-block:: text

   spare_cells: 16913 logic cells, groups of 12, 19 to 31 groups
   spare_cells: 20 groups cover every cell
   spare_cells: 20 groups, 240 cells, 1.40% of 17153, 6.5 um wide
   spare_hold: 40 spare flops set dont_touch

The slice's sign-off run on the build failed only ``rebuilt``, since its
views had changed. With the views committed (commit ac457b0) the run with
``--record`` gave SIGNOFF PASS (29 checks; ``record`` is not judged in a
recording run). The spare check on the final database:

.. code-block:: text

   spare_check: fsr_slice: 20 groups, 20 complete, 0 spare cells in use
   spare_check: fsr_slice: 240 spare cells in 18952 standard cells, 1.27%, 35.3 um2
   spare_check: fsr_slice: farthest logic cell 27.4 um from a complete group, input1131 at (43.0, 154.3) um
   spare_check: fsr_slice: 841 port buffers, the farthest 30.0 um from a complete group, hold7636 at (11.3, 147.3) um
   spare_check: PASS fsr_slice

The farthest port buffer is a hold buffer that the repair rounds put on
the ``wb_in[17]`` input near the north-west corner, 30.0 um from the
nearest group. The groups were placed to reach every placed cell within
28 um, and that buffer came later. At the slice the port buffers are served
like the logic, so that figure meets the limit with no margin left, and the
logic cells have 2.6 um. The lines above were written before the port
buffers took in the repeaters on port nets (commit 2b695a0). The check as
committed, run on the same database in the fourth top's build, counts
1,917 port buffers (farthest again hold7636, 30.0 um) and puts the farthest
logic cell at 25.1 um (``_27485__6`` at (127.1, 88.7) um), since
``input1131`` is now a port buffer.

=========================  ===============  ===============
slice sign-off             release 1.2      with spares
=========================  ===============  ===============
setup, SS func             +17.4 ps         +38.8 ps
hold, FF                   +6.6 ps          +4.6 ps
cell area                  2,543.9 um2      2,567.4 um2
power                      78.08 mW         78.27 mW
leakage                    2.100 mW         2.098 mW
clock power                3.55 mW          3.74 mW
static drop VDD / VSS      0.50 / 0.46%     0.50 / 0.59%
wire length                203,952 um       204,874 um
=========================  ===============  ===============

The spares add 35.3 um2 and no leakage that the power check resolves. The
40 spare flops add 0.19 mW of clock power as sinks of the tree. The worst
VSS drop moved to the clock load cell ``clkload7`` at (85.6, 117.7) um and
rose to 0.59% (limit 0.8%); why it rose there was not traced.

Top, first attempt
------------------

At the top the groups were placed like the slice's, to reach every placed
cell, and the port buffers along all four die edges, in strips a few
microns wide beside the slices, took 22 of the 31 groups. Global routing
then failed:

.. code-block:: text

   M2              471935         78166           16.56%             3 /  0 / 7091
   M3              575374        157397           27.36%             0 /  2 / 1874
   Total          2482027        349948           14.10%            11 /  5 / 9573
   [ERROR GRT-0116] Global routing finished with congestion.

Release 1.2's top had no overflow at a demand of 267,996. The 62 spare
flops along the die edges had drawn the register tree around the die:

=============================  ===========  ==============  ===============
register tree                  release 1.2  edge groups     spine groups
=============================  ===========  ==============  ===============
sink clusters                  124          185             125
clock buffers                  143          218             156
average sink wire              84.5 um      233.7 um        185.3 um
global route wire length       191,482 um   242,992 um      196,520 um
overflow                       0            9,573           0
=============================  ===========  ==============  ===============

The top's logic is in its spine. Every standard cell of release 1.2's top
outside the spine's x range (2,405 cells) is a port buffer. The groups
therefore serve the spine and the points along its centre line, and the
port buffers count in the share but not in the spread (commit 19c05b6). A
spare flop needs a clock, since the timer's setup check reports an
unclocked register pin (tried on the slice: "There is 1 unclocked
register/latch pin"), so groups at the edges with flops off the tree were
not an option. The second placement gave 20 groups, 8 of them needed to
reach every logic cell and 12 more to reach the share's floor, in the spine
and at its two ends.

The first repair round of the second top then stopped in setup repair:

.. code-block:: text

   [ERROR GRT-0013] Net net3844 is not present in FastRouteCore structures when trying to merge with net net5107

after two buffer removals, the same kind of failure that made round 5
remove no buffer in release 1.2. Round 1 now removes no buffer either
(commit d6005ba). Its setup repair cloned gates instead, and the fifth
round then stopped in slew repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_18996_/Y' and net '_05950_'
   at grid (158745, 312645): found route to 3 pins, expected 4

Net ``_05950_`` has five pins in the database, one of them on
``clone8902``, which round 1 had made 50 um south of the others. Two
workarounds were tried on round 5 and taken out again (commit 9d8dfec),
since neither helped:

- a fresh global route of every net before the repairs (commit 7430073)
  stopped on the same net the same way;
- Steiner estimates for the nets that the round's SPEF leaves out (commit
  d3f6f9d) stopped on another, ``net4784``, whose three pins lie within
  2 um of each other:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'hold4793/Y' and net 'net4784'
   at grid (144495, 182685): found route to 1 pins, expected 2

Slew repair builds its trees from the incremental global router's routes
whatever the parasitics come from, and in this build some of those routes
reach fewer loads than their nets have. Neither net touches a spare cell.
Release 1.2's round 5 ran the same repairs without the error. The top with
spare groups therefore did not get through the committed flow, and the
release stays open.

Before round 5 the top stood as follows (the rounds' own estimates on
extracted wires):

=========================================  ==============  ===============
top after round 4                          release 1.2     spine groups
=========================================  ==============  ===============
hold buffers after the tree                1,577           4,292
hold buffers after round 4                 1,607           4,325
worst hold after the tree, before repair   -66.5 ps        -191.3 ps
cell area after round 4                    2,656.0 um2     2,899.3 um2
setup at SS before round 5                 not reported    +8.1 ps
hold at SS before round 5                  not reported    +16.4 ps
=========================================  ==============  ===============

The spare flops along the whole spine stretch the register tree (average
sink wire 185 um against 84), and the scan paths between the top's chain
flops then missed hold by up to 191 ps after the tree, against 66.5 ps in
release 1.2, so the hold repair after the tree put in 4,292 buffers instead
of 1,577.

To see where that top stands, it was finished as a diagnostic outside the
committed flow: round 5 with hold repair only, then round 6, the final
report and the top's sign-off run. That gave SIGNOFF FAIL on ``clocks`` and
``record`` only:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.058861 ns (at most 0.05555), u_splitter.input_quad[172]$_DFFE_PP_/CLK at 0.4814, mean 0.4226; 2 of 303 port registers over
   fail cell_area_um2: 2899.9, recorded as 2659.8 (within 53.2)
   SIGNOFF FAIL fsr_top (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

Setup (+8.0 ps) and hold (+10.7 ps) met, and so did the electrical limits.
Release 1.2 had its port registers within 12.7 ps of the mean; the
stretched tree put two of them 58.9 ps after it.

Top, third attempt
------------------

The third attempt keeps the spare flops off the register tree. They are
left unclocked at placement and hung after the tree (flow/top/spare_clocks.tcl)
on the clock net with the pin nearest to each, among the slice clock trunks
that run down the spine and the leaves of the register tree. The first try
used the trunks alone (commit ac1f012). The register tree came out as in
release 1.2 (123 sink clusters, 142 buffers, average sink wire 86.1 um),
and the hold repair after the tree put in 1,721 buffers (worst hold before
it -76.3 ps), but global routing overflowed by 3 at the north end of the
spine, where the port nets enter it:

.. code-block:: text

   Total          2482184        271320           10.93%             3 /  0 /  3
   comment: capacity:21 usage:22 overflow:1
   bbox = (133.3800, 326.6100) - (133.9500, 327.1800) on Layer -

Two groups stood in the strip along the north edge, beyond the spine's
edges, where the legalizer had found room for them, and their flops' clock
wire from the trunk ran through that channel. The groups now stay between
the spine's edges, the flops take the nearest register leaf or trunk, and
the buffers on port nets (repeaters included) are left out of the spread
(commit 2b695a0). With that the tree had 142 buffers and 86.3 um of
average sink wire, the hold repair after it put in 1,532 buffers (worst
hold before it -71.6 ps; release 1.2 1,577 and -66.5 ps), and global
routing had no overflow at a demand of 267,787 (release 1.2 267,996). All
six repair rounds then passed (1,580 hold buffers, cell area 2,686.2 um2),
and the spare check of the final top passed:

.. code-block:: text

   spare_check: fsr_top: 240 spare cells in 20063 standard cells, 1.20%, 35.3 um2
   spare_check: fsr_top: farthest logic cell 17.9 um from a complete group, place4380 at (163.0, 158.4) um
   spare_check: fsr_top: 3474 port buffers, the farthest 145.8 um from a complete group, output1733 at (296.5, 14.4) um
   spare_check: PASS fsr_top

The top's sign-off run failed ``clocks`` on two spare flop clock pins:

.. code-block:: text

   fail slew/func/TT: 99.018 ps (at most 60), spare_g19_flop_0/CLK; 2 of 3006 pins over
   SIGNOFF FAIL fsr_top (not signed off): 27 passed; failed: clocks, levels, record

Setup (+30.3 ps) and hold (+8.9 ps) met. The two flops belong to a group
in the south half of the spine, about 80 um from the nearest pin of a slice
trunk (spare_clocks reported 92.5 um for the farthest flop), and the tree
builder does not buffer a branch added after it. ``levels`` and ``record``
failed because this build's folder held no sign-off run of the slice (its
slice results were copied from the first build), which leaves the slices'
power out of the top's (9.6 mW); neither is a finding on the design. The
fourth attempt reaches the far groups through spur buffers instead.

Top, fourth attempt
-------------------

The fourth attempt keeps the third's groups and tree and reaches the far
groups through spur buffers (commits 4de6559 to e688585). A group more than
30 um from every trunk or leaf pin gets a BUFx4f every 30 um along the spine
from the nearest pin, the last one beside the group, and later groups may
start from a spur buffer. The build ran the top again from the tree on the
third attempt's placement. Three spur buffers took the three south groups:

.. code-block:: text

   spare_clocks: 40 spare flops hung, 8 on the slice clock trunks, 3 spur buffers, the farthest 25.6 um from its net's nearest pin or spur

Three faults were found and mended on the way, each in its own commit:

* insert_buffer stopped the tree step with EST-0104, since the parasitics
  predated the legalization before it. The hook now estimates them again
  ahead of each spur buffer (baeaeaa).
* The hold repair after the tree put in 1,584 buffers (437 endpoints)
  against the third attempt's 1,532 (435), and global routing then
  overflowed by 1 on M4, in the gcell that the north-west slice's top edge
  halves (capacity 9, usage 10), on the port and AXI nets that enter the
  spine from the strip above that slice:

  .. code-block:: text

     Total          2482216        269116           10.84%             1 /  0 /  1
     comment: capacity:9 usage:10 overflow:1
     bbox = (133.3800, 323.7600) - (133.9500, 324.3300) on Layer -

  M4 carries 3.7% of its resources over the top. Global route on the same
  database, run apart, gave no overflow with 20% of M4 held back in place
  of the platform's 25% (demand 268,215), and with 20% on every layer; the
  flow now holds back 20% on M4 alone (5da9868).
* The spur buffers were set dont_touch before the flow's global_connect,
  which leaves such cells alone, so sign-off found their six supply pins
  on no net (``grid``) and could not count their current (``ir``). The hook
  now ties them to the supplies before it holds them and stops if one is
  left unconnected (e688585).

The build itself ran with the first two mended. All six repair rounds
passed (1,633 hold buffers, cell area 2,690.2 um2), and the spare check of
the final top passed with the spur buffers counted among the standard cells:

.. code-block:: text

   spare_check: fsr_top: 240 spare cells in 20121 standard cells, 1.19%, 35.3 um2
   spare_check: fsr_top: farthest logic cell 17.9 um from a complete group, place4380 at (163.0, 158.4) um
   spare_check: fsr_top: 3515 port buffers, the farthest 145.8 um from a complete group, output1733 at (296.5, 14.4) um
   spare_check: PASS fsr_top

Its sign-off run passed ``clocks`` (the worst clock slew 28.7 ps, against
99.0 ps in the third attempt), ``slack`` and ``record``, and failed
``grid`` and ``ir`` on the spur buffers' supply pins, the third fault above:

.. code-block:: text

   fail pins: 6 supply pins are on no net of their kind (global_connect ties cells that were added late): clock_spur_04565/VDD, clock_spur_04565/VSS, clock_spur_14566/VDD, clock_spur_14566/VSS, clock_spur_24567/VDD and 1 more
   SIGNOFF FAIL fsr_top (not signed off): 27 passed; failed: grid, ir, levels; not applicable: frozen, antenna, rebuilt, faults

``levels`` failed because the build's folder held a copy of the
development slice's sign-off run that had failed ``rebuilt`` before its
views were committed; it is no finding on the design. Setup was met by
+46.2 ps (SS func) and hold by +11.2 ps (FF), and every own check passed,
flat timing with SS setup +26.6 ps and FF hold +6.9 ps.

With the spur buffers tied to the supplies in a copy of that final
database (global_connect, nothing else changed), ``signoff run --only
grid,ir`` passed both:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 70 s
   PASS  ir           2 of 2 items passed, 227 s
   drop/VDD: 0.88071 % (at most 2.2), 6.16 mV at u_slice_se (228.768, 83.001)
   drop/VSS: 1.4609 % (at most 2.2), 10.2 mV at output1933 (242.595, 4.32)

The flow with all three mends is the one that the release run builds
(runs/release_1_3.rst).

Pictures
--------

The spare groups are black in the pictures, drawn larger than they are:
the placed slice (fsr_slice_spares_placed.png), the routed slice with its
upper wires (fsr_slice_spares_routed.png) and the placed top with its groups
along the spine (fsr_top_spares_placed.png), and the routed top with the
spur wires to the south groups (fsr_top_spares_routed.png). All four were
drawn from the release 1.3 run's databases; the slice's came out byte for
byte as from the first build.

Reading of the slice's router markers
-------------------------------------

A bare ``drt::check_drc`` on the routed slice of this build finds 150
markers (158 on release 1.2's signed-off slice). scripts/drc_marker_tiles.tcl
runs it, and scripts/drc_marker_tiles.py places each marker against the
checker's tiles of 7 gcells (3.99 um with the slice's 0.57 um gcells):

.. code-block:: text

   drc_marker_tiles: 150 of 150 within 0.1 um of an edge of the checker's tiles (3.990 um)
   drc_marker_tiles: control: 23 at edges of 5-gcell tiles
   drc_marker_tiles: control: 8 at edges of 6-gcell tiles
   drc_marker_tiles: control: 21 at edges of 8-gcell tiles
   drc_marker_tiles: control: 5 at edges of the same tiles shifted by 0.5 gcells
   drc_marker_tiles: every marker lies at an edge of the checker's tiles

Release 1.2's slice gave the same, 158 of 158. Tilings of other sizes or
shifted by part of a gcell catch 3 to 15% of the markers, so the markers
belong to the checker's own tile edges. Sign-off's routing check runs the
checker on two tilings of other sizes and keeps only what both find; it
found none. The markers are the false ones that a bare check reports at
its tiles' edges, and the open item is closed.

Metal-only ECO trials
---------------------

Slice: tests/cases/eco_trial_slice.changes wires the input of
``spare_g05_buf`` from its tie net onto ``_05557_``, the output of the NOR2
beside the group, and leaves its output open. ``make slice-metal-eco`` on
this build's routed slice, on 4 threads:

.. code-block:: text

   metal_eco: 2 nets routed again for the changes: _05557_ spare_g05_low
   metal_eco: 3 other nets rerouted by the router: clknet_0_clk clknet_0_clk_regs clknet_0_u_writeback.data_clk
   metal_eco: 0 router markers left
   base_check: instance lists: 64185 in the base, 64185 in the result, 0 differ
   base_check: XOR of 17 fixed layers took 9.4 s (deep mode, 2 threads)
   base_check: PASS
   metal_eco: fsr_slice PASS, wall time 17 min 33 s

=======  ======  ==================  ===============
mode     corner  setup ps            hold ps
=======  ======  ==================  ===============
func     slow    42.2 to 42.2        30.3 to 30.3
func     fast    162.6 to 162.5      0.9 to 0.5
shift    slow    2889.4 to 2889.4    30.3 to 30.3
shift    fast    3032.1 to 3032.1    0.9 to 0.5
=======  ======  ==================  ===============

The stage times with the flow's own extraction, which reads the base's FF
hold at 0.9 ps where sign-off reads 4.6 ps. The router also rerouted short
pieces of three clock roots, and FF hold moved by 0.4 ps.

Top: tests/cases/eco_trial_top.changes wires the input of
``spare_g00_buf`` onto ``_10113_``, the output of the NAND2 beside the
group. No final top of the committed flow exists yet, so the trial ran on
the second top as finished outside the flow (spare flops on the register
tree), with ``make top-metal-eco`` on 4 threads:

.. code-block:: text

   metal_eco: 2 nets routed again for the changes: _10113_ spare_g00_low
   metal_eco: 7 other nets rerouted by the router: clk_regs clknet_0_clk clknet_0_clk_regs clknet_1_0_0_clk_regs net4535 register_clock_delay_net_04537 register_clock_delay_net_14538
   metal_eco: 0 router markers left
   base_check: instance lists: 87309 in the base, 87309 in the result, 0 differ
   base_check: XOR of 18 fixed layers took 23.2 s (deep mode, 2 threads)
   base_check: PASS
   metal_eco: fsr_top PASS, wall time 28 min 15 s

=======  ======  ==================  ===============
mode     corner  setup ps            hold ps
=======  ======  ==================  ===============
func     slow    -35.6 to -35.5      25.9 to 25.9
func     fast    237.0 to 237.3      5.0 to 5.0
shift    slow    3049.1 to 3049.1    10.5 to 10.4
shift    fast    3305.5 to 3305.5    10.8 to 10.8
=======  ======  ==================  ===============

The stage times the top through the slice views with the flow's
extraction, and reads the base's SS setup at -35.6 ps where that top's
sign-off run read +8.0 ps, so its figures give the change's effect only.
The router rerouted pieces of seven nets beside the change, the clock root
and register-tree nets among them.

