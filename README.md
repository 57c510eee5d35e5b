# Alabaster-FSR

Alabaster-FSR is the tile-bin fragment sorter of a mobile GPU. It takes four 72-bit quads per cycle
from the rasterizer, sorts their fragments into per-pixel linked lists, one 16x16-pixel bin at a
time, and sends each closed bin to its shader cluster as waves of up to 32 fragments with no pixel
twice. The top, `fsr_top`, holds four copies of one hardened slice, `fsr_slice`, each with 16 SRAM
macros (eight `fakeram_256x64` node banks and eight `fakeregfile_64x64` pixel tables in two bin
buffers). It is built in ASAP7 at 900 MHz (1.111 ns at SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts and the project's own Tcl hooks.

**Release 1.5: three runs made, not signed off.** Release 1.5 rebuilds both levels from the RTL and
takes area out of hold fixing (Design specification, section Area recovery). The tree holds
release 1.4's function folded into its RTL and testbench: STATUS bits 11:8 keep each quad FIFO's
full history until a COUNTER_CLEAR or a core reset, and ID reads 0x4653_5202 (Interface document,
section FIFO full history). `make signoff` builds the slice and the top from that RTL and signs off
the top that the top flow routes. It applies no metal revision, so every layer of the top is made
again, and every spare cell of each level is unused. Hold repair uses the kit's hold buffers
HB4xp67 and HB2xp67 ahead of BUFx2 and keeps setup slack for the later setup repairs, the slice
moves its hold chains beside their loads and shares one tie cell a memory and polarity, setup
repairs after hold repair remove no buffer, and a routed round on each level recovers setup slack
above a 25 ps guard band, gives the drivers that it pushed over the slew limit their masters back
and mends slew after it. The breakdown of release 1.4 that this starts from is
runs/breakdown_1_4.rst and the development is runs/area_1_5.rst. The first release run, of
d2b24cf, stopped in the top's fifth routed round (runs/release_1_5_first.rst). The second, one
`make signoff` of e9c1f0f from a clean checkout (runs/release_1_5.rst), meets the slice's area
target (2,505.1 um2, at most 2,516), its hold-cell target (813, at most 922) and its power target
(77.773 mW); its slice sign-off failed only `rebuilt` and `goals`, on the committed views and a
pending row that the run made stale, and with those brought to the run the same slice has SIGNOFF
PASS (its record run). But the slice's setup at SS came out at +16.6 ps, under the guard band's
+20 ps floor; a guard round that now ends the slice's rounds took a copy of it to +26.7 ps, as it
did in the third run below. Its top, at 2,649.5 um2 in the flow's count (target at most 2,650) with 557 hold cells and no port over the slew limit, has SIGNOFF FAIL: `slack` fails with functional setup at SS at -8.6 ps on 7 endpoints from the slice output `event_bin` into the top's event counters, and `levels` with the slice's report; its area (2,649.49 um2) and power (320.82 mW) goals pass. Flat SS functional setup is +11.5 ps, under the +15 ps floor; that run's other own checks and hand-off were not recorded. The third release run, of 953258b (runs/release_1_5_third.rst), built the slice with the guard round: SS setup +26.7 ps, and its sign-off failed only `rebuilt`, on the views that are now committed; its top was stopped in detailed routing, unfinished. With the guard round, a clean `make signoff` of 6dd5a3e gives the top 2,660.3 um2, over its 2,650 target, and `signoff/pending` lists that goal as a miss. Release 1.4 stays the signed-off release.

To rebuild a signed-off release, check out its commit and run `make signoff` there: release 1.4
from 613a89d (`git checkout 613a89d && make signoff`) and release 1.3 from e688585.

**Release 1.4** (runs/release_1_4.rst: one `make signoff` of commit 613a89d from a clean checkout
and an empty build, 208 minutes at the fixed thread counts) is the last signed-off release. It is a
metal revision of release 1.3's top on release 1.3's base layers, which adds the STATUS history and
the new ID. The run rebuilt release 1.3's slice and top from the committed files, held the rebuilt
top to release 1.3's committed digests (DEF, and GDS with its dates zeroed), and applied the change
in metal and vias alone: 24 spare cells in five groups were wired in, and every cell, fill cell, pin
and the outline of release 1.3's routed top stayed (Design specification, section Release 1.4, a
metal revision; doc/metal_eco.rst). At that commit the tree's RTL and testbench were release 1.3's,
and the change was a patch applied to a copy of them, with a change list of spare cells. `fsr_slice`
has SIGNOFF PASS (30 checks) and is release 1.3's byte for byte; the changed `fsr_top` has SIGNOFF
PASS (32 checks) with sign-off's `frozen` check against the base passing (no cell added, removed,
resized or moved; 62 nets routed again, 60 of them named by the change, no clock net), equivalence
with the resynthesised RTL, the new testbench on the RTL and both netlists, and 11 of 11 faults in
the changed logic caught. Every own check passed: flat timing across both levels in both modes at SS
and FF, the budget table, scan shift through every chain (the 4 used spare flops on chains 34 and
35), the reset check on the changed RTL and the final netlists, the Vt share, the top floorplan
check and the spare check (PASS on both bases; on the changed top a report: 24 in use, 216 unused,
15 complete groups). The development of the revision, four tries, is in runs/metal_1_4.rst. The
weaknesses that stay are listed under [Open items](#open-items).

**Release 1.3** (runs/release_1_3.rst: one clean `make signoff` of commit e688585, SIGNOFF PASS at
both levels, 220 minutes) came before it, and is the base of release 1.4. It adds spare cells to
both levels and a metal-only ECO stage, and changes no function: each level holds 20 groups of 12
tied-off spare cells (1.27% of the slice's standard cells, 1.19% of the top's), placed by the flow
and held fixed through every repair, with every logic cell within 30 um of a complete group (Design
specification, section Spare cells and metal-only changes; the spare list by level is
doc/spare_cells.rst). The development of the top's spare arrangement, four attempts, is in
runs/spares_1_3.rst.

**Release 1.2** (runs/release_1_2.rst: one clean `make signoff` of commit 908b742, SIGNOFF PASS at
both levels, 226 minutes) came before it, with the slice port budgets
rebudgeted once from flat timing with extracted parasitics across both levels (Design
specification, section Revised budgets; runs/rebudget_1_2.rst). Release 1.1 (runs/release_1_1.rst,
commit 2c564e9) came before that.

![Routed top of release 1.4: four slices around the spine, the used spare cells in light blue](runs/fsr_top_1_4_routed.png)

## Targets and results

Figures name the run that made them; the records are in `runs/`. The RTL was frozen at 19ccdd7,
and release 1.4's change to it at 9c34ec5. The freeze is declared again at 83bcd86, the commit that folds
release 1.4's change into the tree. The placed WNS row comes from earlier runs. "Release 1.4 run" is
the clean `make signoff` of 613a89d (runs/release_1_4.rst); its slice is release 1.3's byte for
byte, and its top is release 1.3's with the metal revision. "Release 1.5 run" is the second
release 1.5 run, the clean `make signoff` of e9c1f0f (runs/release_1_5.rst); "first 1.5 run" is
that of d2b24cf (runs/release_1_5_first.rst).

| target | specification | measured | from |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF FAIL, 28 checks passed; failed: `rebuilt` (the committed views were the first 1.5 run's) and `goals` (a pending row with nothing left to hold); with this run's views committed and the row removed, its record run on the same slice: SIGNOFF PASS, 29 checks | release 1.5 run, slice sign-off and record run |
| top sign-off | SIGNOFF PASS | PASS, 32 checks, `frozen` against release 1.3's top among them | release 1.4 run, top sign-off |
| hold cells, slice (release 1.5) | at most 922, 60% of release 1.4's 1,537 | 813 (794 HB4xp67, 10 HB2xp67, 9 other); met | release 1.5 run, `make cell-breakdown` |
| hold cells, top's own (release 1.5) | at most 979, 60% of release 1.4's 1,633 | 557 in the flow's count after the last round; met, not signed off (the top's `slack` fails) | release 1.5 run, top flow logs |
| slice standard-cell area (release 1.5) | at most 2,516 um2 | 2,505.1 um2 (release 1.4: 2,567.4; first 1.5 run: 2,546.5); met, with shared tie cells (-33.6 um2) and no buffers after the recovery | release 1.5 run, slice sign-off |
| top standard-cell area (release 1.5) | at most 2,650 um2 | 2,649.49 um2 (release 1.4: 2,690.2; first 1.5 run's continued top: 2,672.3); the goal passes, not signed off. With the slice's guard round, which that run did not have, a clean `make signoff` of 6dd5a3e gives 2,660.3 um2: a miss by 10.3 um2, listed in `signoff/pending` | release 1.5 run, top sign-off; the sign-off of 6dd5a3e's top |
| slice power on the workload (release 1.5) | below release 1.4's 78.268 mW on this testbench | 77.773 mW; met | release 1.5 run, slice sign-off |
| top power on the workload (release 1.5) | below release 1.4's 322.70 mW | 320.82 mW; the goal passes, not signed off | release 1.5 run, top sign-off |
| slice setup at 1.111 ns, SS / TT / FF | slack at least 0; at SS at least +20 ps (release 1.5 guard band) | +16.6 / +111.1 / +147.1 ps (release 1.4: +38.8 / +115.5 / +157.8); the guard band's floor missed by 3.4 ps. With the guard round: +26.7 / +110.9 / +147.1 ps, the floor met | release 1.5 run, slice sign-off; third release 1.5 run, slice sign-off (runs/release_1_5_third.rst) |
| slice hold, SS / TT / FF | slack at least 0 | +30.1 / +15.8 / +6.2 ps (release 1.4: +30.3 / +15.4 / +4.6) | release 1.5 run, slice sign-off |
| top setup, func SS / TT / FF | slack at least 0 | +46.4 / +162.7 / +228.5 ps (release 1.3: +46.2 / +162.8 / +228.3) | release 1.4 run, top sign-off |
| top hold, func SS / TT / FF; shift SS / TT / FF | slack at least 0 | +32.1 / +20.4 / +11.2 ps; +19.8 / +16.8 / +11.2 ps (release 1.3: shift +20.2 / +17.2 / +11.2) | release 1.4 run, top sign-off |
| flat timing across both levels, SS and FF | slack at least 0 | func: SS setup +26.3 ps, hold +30.3 ps, FF hold +6.9 ps; shift: SS hold +30.3 ps, FF hold +6.9 ps | release 1.4 run, `make flat-timing`; runs/flat_budget_table.rst |
| throughput, equal bins of 192 quads | at least 15.2 fragments/cycle | 15.852 | release 1.4 run, `+test=workload` |
| bench runs | all pass | every bench item passes (15 of 15) at both levels; the top's on the release 1.4 testbench, whose `+test=axi,history` run tests the STATUS history and the ID | release 1.4 run, both sign-off runs |
| coverage, lines and branches | at least 90% | slice 100%, 100%; top 100%, 99.1% | release 1.4 run, both sign-off runs |
| mutants | 85% of 30, 70% of 20 in control | slice 100% and 100%; top 90.0% and 95.0% | release 1.4 run, both sign-off runs |
| faults in the full history and ID logic | each fails the bench | 11 of 11 | release 1.4 run, top sign-off |
| slice cells | about 23,000 (limit 46,000) | 15,799 at synthesis, 18,952 placed with 240 spare cells (18,901 in release 1.2) | release 1.4 run, slice sign-off |
| top cells | about 16,000 (limit 32,000) | 15,901 at synthesis of the changed RTL (15,906 in release 1.3), 20,121 placed with 240 spare cells and 3 spur buffers (19,897 in release 1.2) | release 1.4 run, top sign-off |
| slice outline | aspect 0.8 to 1.2, 50% start; at most 20,200 um2 | 128.736 x 156.6 um (20,160 um2), aspect 0.822 | release 1.4 run, slice sign-off |
| top die | at most 99,500 um2 | 298.512 x 329.4 um (98,330 um2) | release 1.4 run, top sign-off |
| channels between slices | at most 12 um | 5.4 um (spine 30.264 um) | release 1.4 run, `make check-top-floorplan` |
| placed WNS at SS | no worse than -55 ps | slice -3.7 ps, top +6.7 ps | runs/slice_freeze.rst, runs/top_closure.rst |
| SLVT share | at most 32% | slice 10.6%, top 10.2%, flat 10.5% | release 1.4 run, `make vt-share` |
| static IR drop | slice 0.8%, top 2.2% | slice VDD 0.50%, VSS 0.59%; top VDD 0.88%, VSS 1.46% | release 1.4 run, both sign-off runs |
| DRC, LVS | no marker beyond a stock block's | both levels 0 beyond stock, LVS passes | release 1.4 run, both sign-off runs (DRC on sampled windows: slice 42 of 208, top 198 of 990) |
| scan shift, every chain | pass | 8 slice chains, 40 top chains; the 4 used spare flops of the top on chains 34 and 35, the other 36 and the slice's 40 off them | release 1.4 run, `make scan-shift` |
| no control output unknown after reset | pass | the changed RTL and the final netlists pass | release 1.4 run, `make reset-xcheck` |
| writeback latency | two edges | two edges, also through a core reset | `+test=writeback` |
| `rast_ready` by the rasterizer port rule, every cycle | pass | seeds 1 and 2 pass on the RTL (about 5,950 cycles each, every case of the rule reached); fails at cycle 37 on the ready fault | `make ready-rule`, `make ready-rule-cases` on the RTL of 9f0fac5 |
| spare cells, slice | 1 to 2% of the standard cells; every logic cell within 30 um of a complete group | 20 groups, 240 of 18,952 cells (1.27%), 35.3 um2; logic 25.1 um, port buffers 30.0 um | release 1.4 run, `make spare-check` |
| spare cells, top | as for the slice | base: 20 groups, 240 of 20,121 cells (1.19%), 35.3 um2; logic 17.9 um, port buffers 145.8 um (not held). Changed top, reported and not held: 24 in use in groups 00, 04, 08, 13 and 15, 216 unused, 15 complete groups, logic 70.5 um | release 1.4 run, `make spare-check` |

Figures that rest on the kit's typical-only SRAM views are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `macros/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench `fsr_tb` and its reference model |
| `model/` | Murphi models of the append and dispatch pipelines (`make model`, outside CI) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS settings and hooks: `flow/slice`, `flow/top`, shared scripts in `flow/scripts`, the metal-only ECO stage in `flow/eco` |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `scripts/` | the project's own checks (floorplan, flat timing, scan shift, reset, rasterizer ready rule, Vt share) |
| `doc/` | the specification (`plan.rst`, `interface.rst`, `models.rst`) and the review table |
| `runs/` | the table of runs, their records and layout pictures |
| `tests/` | inputs of the project's own checks and of the ECO stage's, its own models of two kit cells and the faults that sign-off plants in the full history and ID logic, all in `tests/cases` |
| `views/` | the slice's Liberty at three corners, generated by `make slice-views` and compared with each rebuild by the slice's sign-off run |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD,
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Yosys with `read_slang`, Verilator,
Icarus Verilog and Python 3. `make model` also needs Debian's `rumur`. Only SIGNOFF PASS is signed off.
`.ci/run` installs with apt-get each Debian package that CI needs and lacks, such as Icarus Verilog
and Verilator, and stops with a one-line message when a tool that no package provides is absent.

## Building

`build/` holds every result and is not committed. Make it a link to a folder under `/var/cache` if
you want results to outlive the checkout.

| command | what it does |
|---|---|
| `make ci` | the test command (about 10 minutes on a 15-core machine): bench, coverage and mutants at both levels, slice placement and its floorplan check, early constraint checks of both levels, the RTL reset check, the rasterizer ready rule on the RTL and on a copy with a ready fault, each own check on its bad input, the spare check on the placed slice and on a copy with half its groups removed, and the ECO cases |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-eco`, `slice-views` | the slice flow by stage; `slice-eco` repairs router markers, then setup on the routed database, then slew and hold on its extracted wires |
| `make top-place`, `top-cts`, `top-route`, `top-final`, `top-eco` | the top flow by stage, on the slice views; after the tree, `top-cts` moves far registers to their nearest leaf, reorders the top's scan chains leaf by leaf and repairs hold with the fast corner alone; `top-eco` measures the slice trunks on extracted wires and runs six repair rounds on the routed top, each on one corner's extracted wires and routed once: SS output ports over 280 ps of slew (a buffer half way along the wire), trunks, slew and setup; FF functional hold; FF shift-mode hold; SS shift-mode hold; SS functional hold, slew and setup; then (`top-eco-recover`) slack recovery at SS and FF functional hold; and (`top-eco-last`) SS output ports, slew and shift-mode hold again |
| `make slice-images`, `slice-routed-image` | pictures of the placed slice and of the routed slice with its memories, cells, writeback band and upper wires |
| `make top-ir` | the early static drop of the placed top from the bump pads, with each slice at its sign-off power |
| `make signoff` | every level from the RTL and a clean build to GDS with its repair rounds, both sign-off runs, the own checks and the hand-off views; lists every step that did not pass and then fails (not in CI). In the release 1.4 run, which also applied that release's metal revision, it took 208 minutes on a 15-core machine with nothing beside it (slice 71, top 83, metal revision 22, top sign-off, own checks and hand-off 32) |
| `make ready-rule` | a testbench of `fsr_top` that predicts `rast_ready` in every cycle from the rule of the Interface document, section Rasterizer port, with a model of the waiting beat, the splitter's lanes and each FIFO, and compares every quad that a slice takes with that model; two seeds on the RTL, about 40 s (part of CI, with `make ready-rule-cases`, where it must fail on tests/cases/ready_rule_fault.patch) |
| `make own-checks` | flat timing and the budget table, scan shift, reset check, Vt share, top floorplan, spare cells (`make spare-check`: count, share and spread of the spare groups on each final database, and the lists for the hand-off) |
| `make spare-list` | writes doc/spare_cells.rst from the lists of the last spare check |
| `make slice-metal-eco ECO_CHANGES=FILE`, `top-metal-eco` | applies a change list of `net`, `connect` and `disconnect` lines to the routed level, routes the changed nets again, times both modes at both corners before and after, writes the GDS and runs sign-off's `frozen` check against the base (doc/metal_eco.rst) |
| `make metal-eco METAL_DIGESTS=FILE METAL_PATCH=FILE METAL_CHANGES=FILE` | a metal revision of a released top: checks the rebuilt top against the release's digests (`metal-base-check`), writes the RTL and testbench copy with the revision's patch (`metal-sources`), resynthesises it (`metal-synth`) and applies the change list; release 1.4 was built this way at 613a89d |
| `make eco-cases` | the change-list checks and the base identity check on their bad inputs (part of CI) |
| `make budgets-check` | applies the budget rule of scripts/budget_derive.py to runs/budget_port_times.csv and fails when the slice constraints, the slice sign-off port entries or the Design specification's budget table differ from it (part of CI) |
| `make ir-worst-point` | a report, not a check: the worst VSS and VDD points of a sign-off run (`IR_RUN`, default the slice's), the rail and via stacks under each, the cells on that rail with their currents, the nearest straps and the most loaded dead ends of the rails |
| `make view-gap` | a measurement, not a check: hold at every slice input through the views and flat, both timed from the same port reference pins (runs/view_gap_ff_func.rst) |
| `make insertion-probe` | a measurement, not a check: flat timing with the delay ahead of the top's register tree set to zero |
| `make handoff` | copies the slice LEF, Liberty, GDS, netlist and SPEF, the top GDS, netlist and SPEF, the SDC by mode, the budget table, the flat timing reports and the spare lists of both levels into `build/handoff`, and fails, naming each missing file, when any is absent |
| `make model` | the Murphi models |

## Open items

Each is a known weakness with its figure and cause. None fails a sign-off check in the release 1.4
run. Release 1.5 is not signed off (runs/release_1_5.rst, runs/release_1_5_first.rst,
runs/release_1_5_third.rst), and
`signoff/pending` lists the top's old record and its area goal, a miss.

- Release 1.5's slice setup at SS, +16.6 ps in the second release run, is under the guard band's
  +20 ps floor. The recovery round began at +24.1 ps on its extracted wires; the recovery and the
  last round route again the nets that they change, and which change took the 7.5 ps was not
  traced. A guard round on the wires extracted after the last round (setup to 25 ps, then hold)
  took a copy of that slice to +26.7 ps with 7 cells resized; it ends the slice's rounds now, and
  the third release run's slice, built with it, has +26.7 ps (runs/release_1_5_third.rst).
- With the slice's guard round, the top's standard-cell area comes out at 2,660.3 um2 in a clean
  `make signoff` of 6dd5a3e, 10.3 um2 over the 2,650 target (`signoff/pending`). The second release
  run's top, on a slice without the round, met it by 0.5 um2, so the target has no margin against
  a change in the slice's views. Which of the top's rounds take the extra cells was not traced,
  and no change to meet the target has been made.
- In the second release run the slice's spare step placed 23 groups of 12, not 20: it adds groups
  until every logic cell lies within 30 um of a complete group, which took 23 on that placement
  (1.69% of the cells, within the 1 to 2% that it keeps).
- The second release 1.5 run's top misses functional setup at SS by 8.6 ps on 7 endpoints, from
  `u_slice_se/event_bin` through a BUFx2 that drives 24.3 fF into the event counters of slice port
  3; the flow's rounds had setup met there, and which round left the weak buffer was not traced. A
  guard round at SS on extracted wires, as the slice now has, was not tried on the top. Its output
  ports are within the slew limit with the port-slew repeaters (the continued top of the first
  run had `scan_out[22]` at 408 ps).

- At the slices' inputs the views read hold up to 6.3 ps better than flat timing at FF in the
  release 1.2 run (`quad_data`; `wb_in` +0.9 to +4.8 ps), against 9.4 ps in release 1.1
  (runs/view_gap_ff_func.rst, equal in the release 1.2 run and the development build that the
  file was first drawn from). The gap sits at the boundary: through the view, the top's driver sees
  the net's inside wire as one pin capacitance (the BUFx2 into `u_slice_nw/wb_in[60]` read 21.3 ps
  there and 14.9 ps flat in release 1.1), and the view's own arcs carry the inside wire from the
  pin; how the view's writer splits that wire was not traced further. The top's FF hold round pads
  the slice inputs with a 10 ps margin, which covers it, and flat timing met FF hold with +6.6 ps;
  the gap is not closed in the views themselves, and a top built with a margin fitted down to it
  was not run. `make view-gap` was not run on the release 1.3 or 1.4 run, whose flat FF hold is +6.9 ps. Earlier records called the views 9 to 11 ps pessimistic there: that comparison took
  the ports' budgets from two different reference pins (runs/top_causes.rst, correction).
- On the rebudgeted set the release 1.2 slice had 1,734 hold buffers (782 in release 1.1), mostly at
  `wb_in`, whose minimum budget carries the top's early arrival (runs/release_1_2.rst). Release
  1.5's slice has 813 in its second release run, 259 of them on `wb_in`, with the kit's hold
  buffers and the chains beside their loads; its `wb_in` paths keep +37.5 ps of setup at SS.
- The top's spare flops hang on the slice clock trunks and register leaves, three groups through spur
  buffers, so they are clocked up to about 290 ps ahead of the top's registers. Sign-off's top clock
  skew figure counts them (291.6 ps in the release 1.4 run, 291.3 in release 1.3, 24.7 in release 1.2); they start and end
  no timed path, and port skew is 19.6 ps. A change that uses one is timed with its arrival. The
  arrangement took four attempts (runs/spares_1_3.rst): groups by the edge port buffers overflowed
  global routing, spare flops on the register tree stretched it and failed port skew, and flops on
  a long trunk branch broke the clock slew limit.
- The top's spread limit is held for its logic, not for its port buffers. Every top cell outside the
  spine is a buffer on a port, in strips along the die edges, up to about 150 um from a group. A fix
  at a top port is made at the spine end of its net. At the slice the port buffers are served too,
  and the farthest of them, a hold buffer on `wb_in[17]`, is 30.0 um from a group, the limit itself.
- The slice's worst static drop on VSS rose from 0.46% to 0.59% (limit 0.8%) in the build with
  spares. The clock tree put a level-4 buffer (BUFx24, 43.4 uA) and its dummy load `clkload7` at
  the end of a 2.7 um VSS rail fed from one side only, because the VSS strap of that M5 pair lies
  in the node bank's halo (runs/ir_trace_1_4.rst, `make ir-worst-point`). The grid has such dead
  ends beside the memories in every build, and release 1.1's worst VSS point was on one too. In
  the release 1.5 run the same point reads 0.475%, and the slice's worst drop is on VDD (0.497%).
  Neither fix (straps or halo moved, or those row ends kept free of clock buffers) has been tried.
- The metal-only ECO stage times the top through the slice views, with the flow's extraction, at
  the slow and fast corners only, so its figures can differ from sign-off's by about 10 ps. It
  keeps the wires of nets that a change does not name by routing with the clock tree's
  non-default rules held back, so a changed net keeps only the default spacing from a clock net
  (in the release 1.4 run five changed nets were routed beside the `clk` port net and two nets of
  the register clock delay chain, 24 to 93 nm from them on M3 and M4, where the base had them 72 nm
  or more away or not at all; their extracted loads rose slightly and shift-mode hold at SS and TT
  fell by 0.4 ps);
  the router still took up 2 unnamed signal nets in release 1.4's change (none in the one-net
  trials at either level). For a change at either level the tree holds only the frozen-only
  configurations signoff/fsr_slice_eco.toml and signoff/fsr_top_eco.toml, with no modes, ports or
  goals, so a revision is signed off in full by a configuration of its own, as release 1.4's top was.
- Release 1.4's top has no complete spare group within 30 um of the north end of the spine (the
  farthest logic cell 70.5 um from one), since the change used the groups there. Release 1.5 builds
  the top from the RTL with every spare cell unused. The bench checks
  STATUS bits 11:8 exactly in directed tests and loosely in random traffic, no test covers a
  COUNTER_CLEAR whose response is lost in an AXI reset (the Interface document lets it clear the
  bits or not), and no ATPG was run, so no test coverage figure is given for the new logic.
- The top's registers need the insertion delay that balances them to the slices: without it the
  release 1.1 top missed flat SS setup by 104.2 ps and hold by up to 142.0 ps (`make
  insertion-probe`). A top built for clocks without that delay was not built.
- The bench does not compare `rast_ready` with the rasterizer port rule: with the splitter's ready
  fault (tests/cases/ready_rule_fault.patch), which holds ready low in cycles in which the rule keeps
  it high, every bench item passes (15 of 15, 15.849 fragments per cycle on the workload, from
  `signoff run --only design,bench` on a patched copy of 9f0fac5). `make ready-rule` catches it
  and runs in CI, on the RTL only; it has not been run on the final netlists.
- Four mutants survive at the top (the slice catches all of its own). Two only add table reads whose
  data nothing uses, one repeats a node bank's last write after dispatch has read that node, and one forces a term of the
  short-wave decision that is already implied where it matters, so no test can tell it apart.
- The top's DRC runs on 198 of its 990 windows of 10 um, as the sign-off command samples a large
  die, and the slice's on 42 of its 208. A second draw of 198 (`--seed 2`) on the release 1.2
  run's GDS passed too (runs/release_1_2.rst); it was not repeated on the release 1.3 or 1.4 run. The
  draws overlap, and the rest of the die is not checked.
