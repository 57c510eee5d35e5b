Design review
=============

Before any design work the plan was reviewed against the requirements alone,
by working concrete cases through it step by step (ordinary traffic, limits
and mode changes, and budgets across boundaries and corners) and recomputing
its budgets. Only faults that could be shown with a failing case were kept.
The plan was fixed as below before the RTL was written, and each fix is
covered by the run named. A second reading of the plan against the
requirements, after the RTL was written, added finding 9, which the RTL then
had to follow.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A pass closed by a last flag handed its buffer to dispatch while the
       last quad's node and table writes were still in flight. With the
       ports switched by role the writes were dropped. Had they passed,
       dispatch would have read the stale table word on the same edge, so a
       list ended one fragment early, or, for a first fragment, a count of 0
       less one (511) walked stale nodes.
     - high
     - A buffer leaves the sorting role only when the writes of its last quad
       have landed (plan, Slice, Buffers).
     - Murphi append and dispatch models; ``+test=handoff``
   * - 2
     - Every touched pixel kept one empty pre-allocated node, so four
       full-coverage layers (1,024 fragments) closed full at quad 193 with
       768 fragments.
     - medium
     - When a bank has no node left to pre-allocate, a fragment fills its
       pixel's pre-allocated node and seals the pixel, and dispatch walks by
       count. A pass closes full only when a covered pixel has no slot (plan,
       Capacity).
     - ``+test=capacity``
   * - 3
     - The throughput figure of 15.2 fragments per cycle was unreachable with
       bins of 128 to 192 quads. Alternating 192 and 128 gives 13.2, and
       evenly spread sizes about 14.9.
     - high
     - The workload uses equal bins of 192 quads, with the bound
       16N/(N + L) derived. The cost of unequal bins is stated as a limit of
       two buffers (plan, Throughput).
     - ``+test=workload``, ``FIGURE fragments_per_cycle`` at least 15.2
   * - 4
     - ``wave_bin_last`` on every pass end left the shader unable to tell a
       pass closed full from the end of its bin, so it wrote the tile back
       early or never wrote back the last bin.
     - medium
     - ``wave_bin_last`` marks only the last pass of a bin. A pass closed
       full ends with ``wave_last`` alone (Interface, Passes and bins).
     - ``+test=capacity``
   * - 5
     - A core reset cleared the writeback valid bits, so beats in the column
       registers and beats arriving during the reset were lost, although the
       bus cannot refuse a beat.
     - high
     - The writeback register has no reset and no reset touches the bus
       (plan, Writeback).
     - ``+test=writeback``; four-state simulation
   * - 6
     - Synchronous-reset registers fed by an asynchronously asserted
       synchronizer saw the reset edge between clock edges. A beat could be
       taken on the reset edge, the slices reset a cycle after the top, and a
       half-reset output queue could send a corrupt beat.
     - medium
     - Both resets are asserted and released on clock edges, through one
       register after each synchronizer, and reach the top and every slice
       on the same edge. Ready outputs are gated by the registered reset
       (plan, Resets).
     - ``+test=core_reset``, ``+test=axi_reset``
   * - 7
     - With ``QUAD_FIFO_DEPTH`` at 10 to 12 the top had 4,200 to 4,750 flops,
       more than 8 chains of 500, and a fixed set of 40 scan ports could not
       carry more chains.
     - medium
     - The top's chain count follows its flop count once the depth is set,
       and every chain has its own top port (plan, Scan).
     - CI floorplan and scan check (chain lengths); scan shift simulation
   * - 8
     - 44 mW of macros per slice gives about 2.7 W/mm\ :sup:`2` over the
       slices. Fed at points 40 um apart, the top's drop came to 2.3 to 2.9%,
       over its share.
     - high
     - Each bump feeds a pad-sized area of the top straps. The limit is
       split 0.8% in the slice and 2.2% at the top, confirmed by a grid
       analysis at the first floorplan (plan, Power grid).
     - top sign-off IR check; grid analysis on the first floorplan, recorded
       in the run records
   * - 9
     - With ``cfg_wave_beats`` at 7 and every bank holding one fragment at
       pixels 0 to 6 and 8 and two at pixel 7, the first wave popped pixels
       0 to 7. Pixel 7 was still in flight when the second wave took pixel 8,
       so the second wave ended after one beat and pixel 7 went out alone in
       a third. A pixel popped in one wave must be eligible in the next.
     - medium
     - A short wave ends only when no lane has a valid pixel outside it,
       counting pixels in flight from the previous wave, decided when its
       newest beat is in D2 (plan, Dispatch pipeline).
     - ``+test=hazard`` directed case; short-wave check in the wave
       scoreboard of every run

The review also worked through the following and found them sound: the
splitter's lane order, the tail forward one and two quads apart, the
three-cycle in-flight window, the buffer states without deadlock, the
credit-counted output queue under any ``wave_ready`` pattern, the SRAM-bound
loops at the slow corner (about 780 ps of logic room), the writeback hops
against a 600 ps slice budget, the rasterizer path to the south FIFOs, the pin
count at the north end of the spine, and the timed one-cycle crossings
between ``clk`` and ``axi_clk``. It estimated 4,000 to 5,000 hold buffers per
slice on the SRAM inputs at the fast corner, about 20% over the cell
estimate. The slice outline that it checked, about 142 um square, was later
set by the macro stack to 128.736 x 156.6 um, aspect 0.822 (plan, Floorplan).

Results
-------

The covering runs stand as follows. Bench figures are from ``make bench``
on the RTL, flow figures from the run records.

==  =====================================================  ==========================================
#   covering run                                           result
==  =====================================================  ==========================================
1   Murphi models; ``+test=handoff``                       models clean; run passes
2   ``+test=capacity``                                     passes
3   ``+test=workload``                                     passes, 15.852 fragments per cycle
4   ``+test=capacity``                                     passes
5   ``+test=writeback``; four-state simulation             passes; RTL and final netlists pass
6   ``+test=core_reset``, ``+test=axi_reset``              pass
7   floorplan and scan check; scan shift simulation        slice 8 chains of 353 or 354, top 8 chains
                                                           of 370 or 371; all 40 shift on final netlists
8   early grid analysis; top sign-off IR check             2.10% early (estimate); sign-off VDD 3.76%,
                                                           open (runs/top_freeze.rst)
9   ``+test=hazard``; short-wave check in every run        fail on the first version (9 of 12 runs);
                                                           all runs pass with the decision in D2
==  =====================================================  ==========================================


Spare cells and metal-only changes
----------------------------------

The spare groups and the metal-only change stage (Design specification,
Spare cells and metal-only changes) bring risks of their own. Each has a
guard in the flow or the stage and a check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 32 32 32

   * - #
     - Risk
     - Guard
     - Covered by
   * - S1
     - A dont_touch spare flop on the clock net stops the tree builder
       (ODB-0370).
     - The flops are set dont_touch only after the tree is built
       (flow/scripts/spare_hold.tcl).
     - the clock tree stage of both levels in every flow run
   * - S2
     - A repair sizes, buffers, removes or swaps a spare, or legalization
       moves one or puts another cell on its sites.
     - Groups are ``FIRM`` and dont_touch, their tie nets dont_touch.
     - spare_check on each final database: every group holds the mix by
       master, every input on its tie net, every output open
   * - S3
     - Spare flops break the scan counts, or a used spare flop stays off
       the chains.
     - Flops are counted apart only while ``SE`` is on the tie net.
     - floorplan check (CI) and scan shift simulation (own checks)
   * - S4
     - Too few groups, too many, or logic out of their reach.
     - Groups placed until every placed cell is within 28 um.
     - spare_check limits (1 to 2%, 30 um) on the final databases; its bad
       input in CI (half the groups removed)
   * - S5
     - The groups' sites and tie wires cost timing or routing at either
       level, or the tie cell's load breaks an electrical limit.
     - Each group has its own tie cell, 25 inputs on a short net.
     - sign-off of both levels (slack, electrical, routing) and flat timing
   * - S6
     - The spares add leakage or drop.
     - Gates in RVT.
     - sign-off power and IR at both levels, against release 1.2
   * - S7
     - A change list adds, removes, moves, resizes or swaps an instance.
     - The stage refuses the list before it reads a database, and compares
       every instance with the base after the edits.
     - its bad input in CI (a list that resizes a cell)
   * - S8
     - A metal-only change alters a base layer, or the router moves a cell.
     - The stage compares every instance's master, location and orientation
       with the base after the edits and after routing, and ends with
       sign-off's frozen check (base layers, pins, outline) against the
       base.
     - both trials; release 1.4's development runs and release run
   * - S9
     - Rerouting the changed nets moves neighbouring wires and the clock
       trunks, and timing moves with them.
     - Only the changed nets are taken up. The stage times both modes at
       every corner before and after, and runs no repair.
     - both trials (timing before and after)

The covering runs of these stand as follows, from the release 1.3 run
(runs/release_1_3.rst), the development builds of the spare groups
(runs/spares_1_3.rst) and CI.

==  =====================================================  ==========================================
#   covering run                                           result
==  =====================================================  ==========================================
S1  clock tree stage, both levels                          passes; slice: 40 spare flops on leaves;
                                                           top: on leaves, trunks and 3 spur buffers
S2  spare check, final databases                           slice and top pass (20 complete groups
                                                           each)
S3  floorplan check (CI), scan shift simulation            CI: 2,826 flops in 8 chains, 40 spare flops
                                                           off them; scan shift passes on both levels
                                                           with spares (fourth top arrangement)
S4  spare check limits; its bad input in CI                slice 1.27%, logic 25.1 um, port buffers
                                                           30.0 um; the bad input fails (0.70%,
                                                           62.5 um)
S5  sign-off of both levels, flat timing                   slice SIGNOFF PASS; top: groups by its edge
                                                           port buffers overflowed global routing
                                                           (9,573); spine groups on the register tree
                                                           stop in round 5 (RSZ-0074) and fail port
                                                           skew; flops on leaves and trunks: two spare
                                                           flop clock pins at 99 ps slew; with spur
                                                           buffers, release 1.3 run: both levels
                                                           SIGNOFF PASS, flat timing met in both
                                                           modes at SS and FF
S6  sign-off power and IR against release 1.2              slice +0.19 mW (clock), leakage unchanged,
                                                           VSS drop 0.46 to 0.59%; top 322.7 mW
                                                           against 321.9, VSS drop 1.37 to 1.46%
S7  ECO cases in CI                                        the resize list is refused by line and
                                                           instance
S8  trials; release 1.4 runs                               both trials on the release 1.3 run's
                                                           databases passed the XOR check of release
                                                           1.3 and sign-off's frozen check; every
                                                           release 1.4 run, development and release,
                                                           passes the frozen check (no cell added,
                                                           removed, resized or moved)
S9  trials                                                 slice: FF hold 0.9 to 0.5 ps, three clock
                                                           roots rerouted; top: at most 1.2 ps, 31
                                                           nets rerouted; with the clock rules held
                                                           back (release 1.4 development), no other
                                                           net rerouted and slack unchanged at either
                                                           level
==  =====================================================  ==========================================

Release 1.4
-----------

The metal revision of release 1.4 (Design specification, section Release
1.4, a metal revision) was worked through in the same way, by cases on the
RTL change, on the base netlist and on the spare groups that implement it.

.. list-table::
   :header-rows: 1
   :widths: 4 32 32 32

   * - #
     - Failing case
     - Fix
     - Covered by
   * - M1
     - A FIFO full for one ``clk`` cycle between two ``axi_clk`` edges is
       missed by a history register on ``axi_clk``.
     - The register runs on ``clk``, in ``fsr_counters``.
     - directed test of a one-cycle full FIFO, on RTL and on both netlists
   * - M2
     - A FIFO full at a clear's edges sets the bit again, so a clear seems
       not to work, or a FIFO still full after the clear reads 0.
     - The clear wins at W+1 and W+2, as for the counters, and a full FIFO
       sets the bit again from W+3.
     - directed tests of full at the clear's edges and across a clear;
       the fault in which the set wins
   * - M3
     - The used spare flops hang on a slice trunk, up to 290 ps ahead of
       the read data register, and the history read misses hold.
     - Only groups whose flops hang on register leaves are used.
     - the stage's slack at every changed pin; sign-off slack at every
       corner
   * - M4
     - The used spare flops stay off the chains, so the new registers are
       neither controllable nor observable in test, or a new chain hop
       misses hold in shift.
     - Each joins a top chain between two flops of its own leaf.
     - scan shift simulation; sign-off hold in the shift mode
   * - M5
     - The ID's bit 0 term is removed in a way that also drops CONTROL's or
       STATUS's bit 0.
     - Bit 0's CONTROL term takes an exact address 1 decode, and its
       STATUS term the existing STATUS decode.
     - equivalence with the resynthesised RTL; the bench's register reads
   * - M6
     - A base net is taken with the wrong polarity (the base's flops drive
       only ``QN``).
     - Every base net in the change list is read from the netlist's cones.
     - equivalence and the RTL check; the bench on the final netlist
   * - M7
     - The rebuilt base is not release 1.3's (a tool or script change), so
       the change list lands on another netlist.
     - The base identity check stops the build.
     - its cases in CI; the rebuild of e688585's top
   * - M8
     - A new net's wire breaks the slew limit, since a spare gate is weak.
     - The status read strobe, which reaches four groups, is driven by a
       spare strong buffer.
     - sign-off electrical
   * - M9
     - The router takes up wires that the change does not name, clock roots
       among them, and skew or timing moves.
     - The stage lists them, sign-off's frozen check counts them, and both
       time the result.
     - the stage's timing before and after; sign-off clocks and slack

The covering runs of these stand as follows, from the release 1.4 run
(runs/release_1_4.rst: one clean ``make signoff`` of 613a89d) and, where
named, release 1.4's development tries on the release 1.3 run's databases
(runs/metal_1_4.rst) and CI.

==  =====================================================  ==========================================
#   covering run                                           result
==  =====================================================  ==========================================
M1  bench, gatesim                                         the one-cycle full test passes on the RTL
                                                           and both netlists; the fault that sets the
                                                           bit only at ``axi_clk`` edges fails it
M2  bench; faults                                          13 cases around W pass; the set-wins and
                                                           one-edge-clear faults fail the bench
M3  stage timing; sign-off slack                           new paths at least +407.5 ps setup (SS)
                                                           and +20.2 ps hold (FF); sign-off slack
                                                           39 of 39 items
M4  scan shift; sign-off shift hold                        chains 34 and 35 one and three flops
                                                           longer, every chain shifts; shift hold
                                                           FF +11.2 ps, new hops +20.2 ps or more
M5  equiv; bench                                           equiv 6 of 6 items; the ID, CONTROL and
                                                           STATUS reads pass
M6  equiv, rtl, gatesim                                    all pass against the resynthesised RTL
M7  eco-cases; rebuild of e688585's top; release run       the changed GDS and a missing one fail;
                                                           the rebuilt top equals release 1.3's, in
                                                           the development rebuild and in the
                                                           release run
M8  sign-off electrical                                    failed in try 2 (341 ps against 320) and
                                                           passes with the strong buffer (try 4 and
                                                           the release run)
M9  stage; sign-off frozen, clocks, slack                  2 unnamed nets rerouted, no clock net;
                                                           the stage's worst slack within 0.3 ps,
                                                           sign-off's within 0.4 ps of release 1.3's
                                                           in both modes at every corner; port skew
                                                           19.6 ps in both
==  =====================================================  ==========================================

Release 1.5
-----------

The area recovery of release 1.5 (Design specification, section Area
recovery) was worked through by cases on release 1.4's breakdown, on the
kit's hold buffers and on the repairs that follow hold repair in the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 32 32 32

   * - #
     - Failing case
     - Fix
     - Covered by
   * - A1
     - The router finds no access to the narrow hold buffers' pins, so the
       build ends with markers, or with shorts that DRC or LVS finds.
     - none needed if they route clean; otherwise the cells stay barred
     - a trial slice placed, routed and detail-routed with them; sign-off
       ``drc`` and ``lvs`` on it
   * - A2
     - On ``wb_in``, which keeps +41 ps of setup at SS, one HB4xp67 costs
       more setup than the two BUFx2 that it replaces, and the slice misses
       its setup floor.
     - HB4xp67 is offered only where 50 ps of setup stay, HB2xp67 (two
       BUFx2's delay, one BUFx2's area) next, BUFx2 last, the last two
       keeping 40 ps before routing and 25 ps in the routed rounds.
     - the breakdown's ``wb_in`` row (SS setup) on the build; sign-off
       setup at SS
   * - A3
     - A setup repair after hold repair removes a hold cell or sizes it up,
       the last hold round pads the path again, and the cells come back.
     - Setup repairs after the first hold repair remove no buffer. Hold
       cells keep the setup margin of the later setup repairs where they
       can, so that those repairs find them on no path under their margin.
     - slice tries 1, 4, 5 and 6 (runs/area_1_5.rst); the hold-cell count
       of the release build; sign-off hold at every corner
   * - A4
     - Power recovery slows every path to about zero and ignores its setup
       margin, so the guard band is spent.
     - The recovery runs with the setup uncertainty raised by 25 ps.
     - sign-off setup at SS at each level (at least +20 ps); flat SS
       functional setup (at least +15 ps)
   * - A5
     - The slice's recovery slows its input paths to within the guard band
       of their budgets, and the views' gap at the slice inputs takes the
       rest.
     - The guard band sits above the floor; flat timing judges the inputs.
     - ``make view-gap`` and ``make flat-timing`` on the release build
   * - A6
     - The hold buffers and the recovered cells move current, and the drop
       rises where they crowd a rail.
     - none beyond the grid
     - sign-off ``ir`` at both levels; ``make ir-worst-point``
   * - A7
     - The power target moves with the workload and not the design, since
       release 1.4's slice figure came from the testbench before the patch.
     - Release 1.4's slice was run again on the release 1.5 testbench
       (78.268 mW), and the goals compare the same workload.
     - runs/breakdown_1_4.rst; sign-off ``power`` and its goals
   * - A8
     - The top's hold repair after the tree times FF alone and puts a hold
       buffer where SS setup can't take it (``scan_en`` 65 ps short).
     - The rounds at SS size such cells up; the routed rounds at FF alone
       offer plain buffers only.
     - the top trial (runs/area_1_5.rst); sign-off setup at SS
   * - A9
     - The recovery, which judges setup alone, trades a hold cell for a
       smaller buffer.
     - Hold cells are held in the recovery, and hold is padded after it.
     - sign-off hold at every corner in both modes
   * - A10
     - The recovery downsizes drivers past the slew limit, and the paths
       behind a slowed edge lose the guard band.
     - The drivers of pins over the limit, and the drivers ahead of them,
       get their masters from before the recovery back; slew, capacitance
       and setup to the guard band are then repaired in the recovery round.
     - slice try 5 (980 pins over); the second release 1.5 run, where the
       undo took 1,261 pins at the slice and 634 at the top back under the
       limit, and both levels' ``electrical`` passed (runs/release_1_5.rst);
       the top's ``slack`` failed there (-8.6 ps at SS), a miss, not traced
       to the recovery
   * - A11
     - A hold cell left on the wire from its driver drives a long wire with
       its weak output, so the path is slow at SS and the setup repair sizes
       the cell up.
     - The slice's new hold chains go beside their loads.
     - the test on the slice's global routes (runs/area_1_5.rst); the
       breakdown's ``wb_in`` row on the release build
   * - A12
     - One tie cell driving all the constant pins of a memory strings a net
       along the memory's pin column, and the router leaves markers there,
       or ``drc`` or ``lvs`` finds a short.
     - none needed if it routes clean; otherwise one tie cell a pin again
     - the second release 1.5 run's slice: its routing repair's markers
       (none on a tie net), sign-off ``drc`` (two draws) and ``lvs``
       (runs/release_1_5.rst)
   * - A13
     - The recovery round and the last round route again the nets that they
       change, and setup at SS ends under the guard band's floor after the
       recovery judged it above.
     - A guard round on the wires extracted after the last round repairs
       setup to 25 ps, then hold.
     - the second release 1.5 run's slice, +16.6 ps, a miss; the guard round
       on the development copy of it, +26.7 ps (runs/release_1_5.rst); the
       third release 1.5 run's slice, built with the round, +26.7 ps
       (runs/release_1_5_third.rst)
   * - A14
     - An output port's wire runs far along a channel between slices, whose
       resistance sets the slew whatever the driver, and the slew repair,
       which times its own wire estimate, leaves it over the limit.
     - A repeater half way along each output port's wire whose extracted
       slew exceeds 280 ps, in the top's first and last rounds.
     - the first run's continued top, ``scan_out[22]`` at 408 ps, a miss;
       the second release 1.5 run's top, 3 repeaters and ``electrical``
       passing (runs/release_1_5.rst)
