Integration notes
=================

Alabaster-FSR is delivered as one hard block, ``fsr_top``, of 298.512 x
329.4 um in ASAP7. It contains four placed copies of the hardened slice
``fsr_slice`` and, in a vertical spine between them, the top's own logic. It
runs at 900 MHz (1.111 ns at SS, 0.63 V, 100 C). You place the top as one
block, land the chip's bumps on its power pads and connect its ports as the
Interface document gives them.

Floorplan
---------

The slices stand in two columns of two, one on each side of the spine.
Every slice outline is 128.736 x 156.6 um. The west column holds
``u_slice_nw`` (slice 0) and ``u_slice_sw`` (slice 2), mirrored about the
vertical axis (MY). The east column holds ``u_slice_ne`` (slice 1) and
``u_slice_se`` (slice 3), placed as drawn (R0). Every slice therefore has its
quad and control pins toward the spine and its wave pins toward the die edge.
No slice is flipped north to south, and the writeback bus runs straight down
each column.

The spine is 30.24 um wide in the floorplan settings (30.264 um as placed,
which ``make check-top-floorplan`` reports). The channel between the north
and south slice of a column is 5.4 um, and so is the strip along every die
edge. The channels carry only the writeback wires and power straps. The top
routes signals on M1 to M7 and the slices on M1 to M6.

====================================================  =========================  =====
pins                                                  edge                       layer
====================================================  =========================  =====
``clk``, resets, ``axi_clk_en``, ``test_mode``, scan  north, at the spine        M5
``rast_*``, ``s_axi_*``                               north, at the spine        M5
``wb_west_in``, ``wb_east_in``                        north, above their column  M5
``wb_west_out``, ``wb_east_out``                      south, below their column  M5
``wave0_*``, ``wave2_*``                              west                       M4
``wave1_*``, ``wave3_*``                              east                       M4
====================================================  =========================  =====

Each writeback and wave pin sits level with the slice pin on its net, and
every writeback bit runs straight from the north edge to the south edge.

Hand-off views
--------------

``make handoff`` collects the views in ``build/handoff``. It expects the flow
and sign-off runs of ``make signoff`` to have finished, and it stops with the
name of each missing file and leaves no ``build/handoff`` behind. The netlists
and SPEF files are those of the sign-off runs.

==========================  ====================================================
view                        file
==========================  ====================================================
slice GDS                   ``fsr_slice/fsr_slice.gds``
slice abstract              ``fsr_slice/fsr_slice.lef``
slice Liberty               ``fsr_slice/fsr_slice_slow.lib``, ``_typical``, ``_fast``
slice netlist and SPEF      ``fsr_slice/fsr_slice.v``, ``fsr_slice/fsr_slice_SS.spef``, ``_TT``, ``_FF``
top GDS, netlist and SPEF   ``fsr_top/fsr_top.gds``, ``fsr_top.v``, ``fsr_top_SS.spef``, ``_TT``, ``_FF``
constraints                 ``constraints/fsr_{slice,top}_{func,shift}.sdc`` and ``budget_table.rst``
flat timing reports         ``flat_timing/``, a report, log and port table for SS and FF in each mode
spare lists                 ``fsr_slice/fsr_slice_spares.csv``, ``fsr_top/fsr_top_spares.csv``
==========================  ====================================================

The top has no abstract or Liberty view of its own. You time it from its
netlist and SPEF under the top SDC, with each slice read either as its
Liberty view or flat from the slice netlist and SPEF, as the flat timing
reports do.

The slice Liberty views are written one corner per OpenROAD session, from the
slice SDC without ``set_driving_cell`` and without the loads that it puts on
the inputs. With several corners loaded, the fast view would take the slow
clock-to-output time and hide hold misses at the top. The OpenROAD command
that writes them, ``write_timing_model``, adds a port's driving cell to every
arc and an input's ``set_load`` to its pin capacitance. With the 5 fF load in,
``quad_data[1]`` read 5.66 fF where its net and the hold buffer on it load
0.69 fF, so the top saw its drivers slower than they are and read hold on that
pin 11 ps better than flat timing did. Each input pin capacitance of the views
is therefore the slice's own load at that pin, and the top's extracted wires
come on top of it. Hold at a slice input still reads about 6 ps better from
the views than flat (+5.2 against -1.0 ps on that pin of the closure build,
+4.1 against -2.6 ps in the release 1.0 run),
since a view holds one hold time per pin where flat timing follows the slew
at the slice's clock and data pins.

Clocks and resets
-----------------

``clk`` is the only clock input. It runs at 1.111 ns in the functional mode
and at 10 ns in the scan shift mode. The AXI clock is made inside the top by
one integrated clock gate at the north end of the spine, with ``axi_clk_en``
as its enable. Drive ``axi_clk_en`` high in every core cycle that ends on a
rising edge of your 450 MHz AXI clock, that is in every other cycle, from
before any reset is released and without a break. The generated clock
``axi_clk`` then passes one ``clk`` pulse in two. It has a period of
2.222 ns and is high for half a core cycle, and your AXI master must use the
same rising edges. Paths between ``clk`` and ``axi_clk`` are timed as
synchronous paths of one core period and need no synchronizer.

``rst_n`` (core) and ``s_axi_aresetn`` (AXI) are asynchronous and active
low. Each has its own synchronizer at the top, which lets you assert either
at any time, and the logic enters and leaves reset on clock edges. No port
accepts a transfer while the logic behind it is in reset. A core reset alone
empties both rasterizer beat registers, the FIFOs, the slices and the
counters, and drops all work in flight. It never touches the writeback bus,
the AXI slave or CONTROL, and AXI transfers go on throughout it. An AXI
reset alone drops the slave's held requests and responses and returns CONTROL
to its default. Quads, waves, the counters and the writeback bus go on, and
passes already open keep their ``wave_beats``. The minimum low time and the
exact edges are given in the Interface document, section Resets.

In test mode (``test_mode`` = 1) the raw reset ports replace the
synchronizer outputs, and the tester controls both resets directly.

Port timing
-----------

The top's ports meet these budgets, counted from the mean clock arrival at
the top's registers (of ``axi_clk`` for the AXI ports). Both levels take
33 ps setup and 8 ps hold uncertainty and 5% OCV.

======================================================  ===========================================
ports                                                   outside delay, in and out
======================================================  ===========================================
rasterizer (``rast_*``)                                 500 ps
waves (``wave*``)                                       450 ps
writeback (``wb_*``)                                    560 ps, 10 fF load on the outputs
AXI4-Lite (``s_axi_*``)                                 1.1 ns of 2.222 ns, on ``axi_clk``
``axi_clk_en``, ``scan_en``, ``scan_in``, ``scan_out``  500 ps
``rst_n``, ``s_axi_aresetn``                            1.111 ns to the synchronizer, no hold check
every port in the shift mode                            3.0 ns of 10 ns
======================================================  ===========================================

Drive every input with the strength of a ``BUFx4_ASAP7_75t_R`` or more. The
outputs other than the writeback bus are timed with 5 fF. Bits 44, 48, 101
and 150 of every ``waveN_data`` are tied low and have no timing arc, because
lane b carries only pixels of node bank b (Interface document, section Wave
beat).

One slice constraint set holds in all four placements. Its budgets were
revised twice: once after the first top placement, to leave the top room for
the ``scan_en`` tree and for port buffers on the wave and writeback outputs,
and once from flat timing with extracted parasitics across both levels, by a
stated rule (Design specification, section Revised budgets). The table gives
the set after the second revision, as scripts/budget_derive.py writes it
into the slice constraints. Each budget counts from the mean clock arrival
at the slice's registers; the inside share is the cycle less 33 ps and the
maximum outside delay. Slice ports are driven by a ``BUFx4_ASAP7_75t_R`` and
loaded with 5 fF, or 10 fF on the writeback bus.

==============================================================================  ==============  ===============  =============
slice ports                                                                     func max / min  shift max / min  inside (func)
==============================================================================  ==============  ===============  =============
``rst_n``, ``cfg_wave_beats``, ``quad_valid``, ``quad_data``, ``quad_last`` in  453 / -19 ps    453 / -19 ps     625 ps
``quad_ready`` out                                                              741 / 52 ps     741 / 52 ps      337 ps
``event_*`` out                                                                 692 / 1 ps      692 / 1 ps       386 ps
``wave_ready`` in                                                               547 / -45 ps    3,098 / -45 ps   531 ps
``wave_*`` out                                                                  528 / 20 ps     3,078 / 20 ps    550 ps
``wb_in``                                                                       721 / -47 ps    3,161 / -47 ps   357 ps
``wb_out``                                                                      667 / -8 ps     3,107 / -8 ps    411 ps
``scan_en`` in                                                                  700 / 0 ps      3,269 / 43 ps    378 ps
``scan_in`` in                                                                  801 / -17 ps    3,301 / -17 ps   277 ps
``scan_out`` out                                                                700 / 0 ps      3,361 / 88 ps    378 ps
==============================================================================  ==============  ===============  =============

Sign-off's functional mode holds ``scan_en`` at 0, so ``scan_en`` and
``scan_out`` have no timed path there and keep their earlier budgets; the
flows time ``scan_en`` free at 700 ps. The budget table in the hand-off gives
the worst flat slack of each slice port in each of the four instances, and
how the budget splits it between the slice and the top.

Writeback bus
~~~~~~~~~~~~~

Each column's bus enters at the north die edge, is registered once in the
band across the middle of the north slice, crosses the 5.4 um channel on M5,
is registered in the south slice and leaves at the south die edge. The bus
has no reset and no ready, and its latency is two edges (Interface document,
section Writeback bus). The north slice keeps 411 ps for ``wb_out`` and the
south slice 357 ps for ``wb_in``, which leaves 1,111 - 33 - 411 - 357 = 310 ps
for the wire across the channel and its buffers. At the north die edge the
top has 721 - 560 = 161 ps between its port and the slice pin, and at the
south edge 667 - 560 = 107 ps between the slice pin and its port.

Power grid
----------

The top has no supply pins other than its bump pads. Its grid is built as
follows, with every pitch given per rail.

======  ==========  ================================  =====================
layer   direction   straps                            where
======  ==========  ================================  =====================
M1, M2  horizontal  rails along the rows              spine and edge strips
M5      vertical    0.12 um every 2.7 um              spine and edge strips
M6      horizontal  0.288 um every 5.4 um             spine and edge strips
M7      vertical    0.544 um every 10.8 um            outside the slices
M7      vertical    0.544 um every 2.7 um, a VDD and  over each slice
                    VSS pair centred on the middle
                    of the slice
M8      horizontal  1.6 um every 8 um                 whole die
M9      vertical    1.6 um every 8 um                 whole die
======  ==========  ================================  =====================

The power pins of a slice are horizontal M6 straps, 29 per rail, 0.288 um
wide every 5.4 um, and the top's M7 straps over the slice join them. The
routing limit of M1 to M7 applies to signals. M8 and M9 carry only the grid
from the chip's bumps and hold no signal, so they are the power interface to
the chip and not a breach of that limit.

The chip must land one bump per rail every 40 um on the array below. The two
rails share the bump columns and alternate by row, 20 um apart. A bump
position is used where its pad lies inside the core, which is 1.08 um inside
the die edge. Each bump feeds a 16 um square pad, made of the two M9 straps
of its rail under it.

====  =========================  ==================================
rail  columns (x)                rows (y)
====  =========================  ==================================
VDD   69.768 um and every 40 um  144.7 um and every 40 um
      (29.768 to 269.768 um)     (24.7 to 304.7 um)
VSS   the same                   164.7 um, the middle of the die,
                                 and every 40 um (44.7 to 284.7 um)
====  =========================  ==================================

The column at 69.768 um runs through the middle of the west slices, and the
column at 229.768 um lies about 1 um east of the middle of the east slices.

The static drop limit is 3% per rail of a 0.70 V supply. Because the drops
of the two levels add, 0.8% (5.6 mV) is kept inside a slice and 2.2%
(15.4 mV) at the top. Each slice counts at 77.6 mW, which is 111 mA per
rail at 0.70 V, from the slice's sign-off run. That run counts each of its
eight 256x64 node banks at 3.55 mW, the kit's Liberty figure of 2.55 mW with
1.0 mW added to reach the specification's 3.5 mW. Each of its eight 64x64
tables counts at its Liberty figure of 4.97 mW, which is above the
specification's 2.0 mW.

The early grid analysis of the placed top (``make top-ir``, recorded in the
Top static IR drop run record) gave these drops at that load:

===========================================================================  =====  =====
grid, 77.6 mW a slice                                                        VDD    VSS
===========================================================================  =====  =====
as built, M7 every 2.7 um over the slices, shared bump columns               0.87%  1.03%
previous, M7 every 10.8 um everywhere, bumps of the rails offset diagonally  2.57%  2.03%
===========================================================================  =====  =====

The sign-off figures are in the README.

Scan
----

Shift at 10 ns with ``scan_en`` and ``test_mode`` at 1. ``scan_in`` and
``scan_out`` carry 40 chains of at most 500 flops, one bit of each per chain.
Bits 8n+7 to 8n are the eight chains of slice n, and bits 39 to 32 are the
top's own eight chains of 370 or 371 flops. The top's chains are ordered
leaf by leaf of its clock tree, so their flop order differs from build to
build; the netlist in the hand-off gives it.

Chains are built from ``SDFH`` flops, which have only an inverted output, so
a chain inverts its data once per flop. Each ``scan_out`` is its chain's
last flop gated by ``scan_en``, and it reads 0 outside shift. Every clock
gate, the AXI clock gate included, takes ``scan_en`` as its test enable, so
``axi_clk`` follows ``clk`` during shift.

Scan protocol: the scan enable is slow (launch-off-capture), and no capture
is at speed. Raise ``scan_en`` and shift at 10 ns; lower ``scan_en`` and
leave at least one whole shift cycle (10 ns) with no clock edge; pulse one
capture edge; raise ``scan_en`` again at least one shift cycle before the
next shift edge. The constraints time it so:

* Functional mode: the hand-off's constraints/scan_en_idle.sdc, read ahead
  of the functional constraints of each level, holds ``scan_en`` at 0. Hold
  ``scan_en``, ``test_mode`` and every ``scan_in`` bit low in functional
  operation.
* Shift mode: ``scan_en`` is free with the shift budget of 3.0 ns, and its
  transitions into every scan flop's enable and every clock gate's test
  enable are timed against the 10 ns shift clock, with both the shift and
  the capture paths.

A tester that lowers ``scan_en`` after the last shift edge and captures one
core period later (launch-off-shift) is outside these constraints.

Spare cells
-----------

Both levels hold groups of spare cells, so that a fix after the base layers
are made needs new metal masks only (Design specification, Spare cells and
metal-only changes). Each group holds two scan flops, a NAND2, a NOR2, an
AOI21, an OAI21, an XOR2, an AO22 as a 2-input multiplexer, an inverter, two
buffers and the tie cell that holds every input of the group low. The
document Spare cells (generated by scripts/spare_list.py with ``make
spare-list``, from the release 1.3 run) lists every group by level with its
place, as built on the base; the release 1.4 run's base lists are the same.
``make handoff`` copies the lists of the build as
``fsr_slice/fsr_slice_spares.csv`` and ``fsr_top/fsr_top_spares.csv``. Both
are written from the final databases by scripts/spare_check.tcl, which also
holds each level to 1 to 2% of its standard cells in spares and every logic
cell within 30 um of a complete, unused group.

A spare flop's clock pin is already on a clock, so a fix that uses one
rewires only its ``D`` and ``QN``. At the slice it is on a leaf of the
register tree. At the top it is on the register leaf or slice clock trunk
nearest to it, or, for a group more than 30 um from both, behind one or
more spur buffers (``clock_spur_N``) on a trunk. A flop on a trunk or spur
is clocked about as the slice that the trunk serves, ahead of the top's
registers, and the fix is timed with that arrival. The spare flops are off
the scan chains while their ``SE`` sits on the tie net. A fix that uses one
must also put it on a chain in the same change list (``SI`` from a
neighbour's ``QN``, ``SE`` on the scan enable net), since the scan checks
hold every flop with a free ``SE`` to a chain. At the top, the groups serve
the spine. The port buffers along the die's edges are up to about 150 um
from a group, so a fix at a top port is made at the spine end of its net.

Metal-only changes
------------------

A metal-only change rewires instances that are already placed, the spares
among them, and leaves every layer below Metal1 as it was. The stage that
makes one is described in the document Metal-only ECO. The procedure is:

#. Write a change list of ``net``, ``disconnect`` and ``connect`` lines
   (tests/cases/eco_trial_slice.changes is one). Take the cells from the
   group nearest to the logic that you change, and wire a slow path's fix
   through a spare buffer or inverter, since the stage creates no cell.
#. Run ``make slice-metal-eco ECO_CHANGES=FILE`` or ``make top-metal-eco
   ECO_CHANGES=FILE`` on the routed build. The stage refuses a list that
   would add, remove, move, resize or swap an instance, before it reads a
   database.
#. Read ``build/metal_eco/LEVEL``: the nets routed again, the worst slack
   before and after in both modes at both corners, and sign-off's
   ``frozen`` check against the base, which the stage runs and which must
   pass.
#. For a slice change, merge the new slice GDS into the top with
   ``ECO_SLICE_GDS`` and write the slice views again before timing the top.
#. Sign off the changed level in full, with a configuration of the
   revision that has a ``[frozen]`` table against its base, as release
   1.4's top had (document Metal-only ECO, section Metal revision of a
   release). The tree holds only the frozen-only configurations
   signoff/fsr_slice_eco.toml and signoff/fsr_top_eco.toml, which the stage
   uses.

Release 1.4
-----------

Release 1.4 is signed off (runs/release_1_4.rst: one clean ``make
signoff`` of 613a89d, SIGNOFF PASS at both levels). Its top is release
1.3's with its base layers unchanged: every
cell, fill cell and pin of release 1.3's routed top and its outline are as
they were, and only metal and vias differ. A die whose base layers were
made for release 1.3 takes release 1.4's metal masks. The slice is release
1.3's. Seen from the ports, two things change (Interface document,
sections Register map and FIFO full history):

* STATUS bits 11 to 8 are new. Bit 8+n is set once quad FIFO n has been
  full and stays set until a COUNTER_CLEAR write with bit n, or a core
  reset. The AXI reset leaves it. Software that polls STATUS now sees a
  FIFO that filled between two reads.
* ID reads 0x4653_5202, so software tells release 1.4 from 1.3
  (0x4653_5201) by the low byte.

Ports, constraints, timing budgets, pins and the power grid are those of
release 1.3. The release 1.4 hand-off gave the top's spare list for the
base (``fsr_top_spares.csv``) and for the revised top
(``fsr_top_1_4_spares.csv``, which marks the five groups in use).

Release 1.5
-----------

Release 1.5 keeps release 1.4's function, which is now part of the RTL,
and builds both levels from the RTL again, so its top is a new layout on
every layer and takes a full mask set, not a metal revision of release
1.4. Every spare cell of each level is unused. Nothing changes at the
ports: ports, constraints, timing budgets, pins, outlines and the power
grid are release 1.4's. The layout inside each level changes: hold
repair uses the kit's hold buffers, and a recovery round slows paths with
setup slack to spare (Design specification, section Area recovery). The
slice's views in views/ are the second release 1.5 run's
(runs/release_1_5.rst); inside the slice the worst setup slack at SS is
+16.6 ps (release 1.4: +38.8), the outputs' against their budgets
+27.3 ps, and the worst hold slack at FF +6.2 ps (release 1.4: +4.6). The
slice of that run holds 23 spare groups of 12. Release 1.4 stays buildable from commit
613a89d and release 1.3 from e688585.

Known limits
------------

* Release 1.4 is signed off: in one clean ``make signoff`` both levels, with their spare cells and
  the top's metal revision on release 1.3's base layers, have SIGNOFF PASS and flat timing across
  both levels meets both modes at SS and FF, on the slice budgets rebudgeted from extracted flat
  timing in release 1.2. The README gives the figures.
* At the slices' inputs the views read hold up to 6.3 ps better than flat timing at FF, timed from
  the same port reference pins (runs/view_gap_ff_func.rst, release 1.2 run). The top was repaired
  with a 10 ps margin there, and flat timing met FF hold with +6.9 ps in the release 1.3 and 1.4
  runs (the gap itself was not measured on those runs). When you time the top
  through the views, keep that margin; the hand-off's flat timing reports give the real figures.
* The sign-off SDC library counts every port budget from the register clock pin nearest the mean
  clock arrival. Flat timing counts the slices' flops into that mean, so its port budgets sit 14.8 ps
  later at FF than those of the top timed through the views (release 1.1 run).
* Every figure that rests on the SRAM macros is an estimate, because the kit
  gives them typical views only. The constraints derate their delays by 10%
  at every corner.
* ASAP7 has one set of RC rules. The SS, TT and FF SPEF files of a level
  are therefore the same.
* Four mutants of the top survive, which no test at the ports can tell apart
  from the design. The README lists them.
* The top's DRC in the release 1.4 run covers one draw of 198 of its 990
  windows of 10 um each, and the slice's 42 of its 208; the rest is not
  checked.
* Equal bins of N quads take at most N + 3 cycles each on a slice. The
  workload of equal bins of 192 quads gave 15.852 fragments per cycle
  (``make bench``, ``+test=workload``) against the 15.2 required. Bins of unequal size cost
  more, because a bin cannot open until the buffer of the bin two back is
  free. The Design specification, section Throughput, gives the estimates.
* The known gaps of the testbench are listed in the Design specification,
  section Verification.
