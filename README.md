# Alabaster-FSR

Alabaster-FSR is the tile-bin fragment sorter of a mobile GPU. It takes four 72-bit quads per cycle
from the rasterizer, sorts their fragments into per-pixel linked lists, one 16x16-pixel bin at a
time, and sends each closed bin to its shader cluster as waves of up to 32 fragments with no pixel
twice. The top, `fsr_top`, holds four copies of one hardened slice, `fsr_slice`, each with 16 SRAM
macros (eight `fakeram_256x64` node banks and eight `fakeregfile_64x64` pixel tables in two bin
buffers). It is built in ASAP7 at 900 MHz (1.111 ns at SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts and the project's own Tcl hooks.

**Release 1.1** (the Release 1.1 run record, runs/release_1_1.rst: one `make signoff` of commit
2eca4a6 from a clean checkout, 191 minutes). **Status: not signed off.** `fsr_slice` has SIGNOFF
PASS, and its views and figures rebuilt equal to the committed ones. `fsr_top` has SIGNOFF FAIL:
30 checks pass, `clocks` and `electrical` among them, and `slack` fails on one shift-mode hold
endpoint at SS by 0.25 ps, with `record` failing against the release 1.0 figures that the records
still held. Flat timing met both modes at SS and FF, scan shift, the reset check, the Vt share and
the floorplan check passed, and the hand-off passed. The flow since then (commit 9701685) ends with
a sixth repair round for that endpoint; on a copy of the same top it gave `fsr_top` SIGNOFF PASS
(runs/top_causes.rst), but no clean run of it has been made. The release 1.0 misses are fixed at
their causes (runs/top_causes.rst). Every open item stands in `signoff/pending` and under
[Open items](#open-items).

![Routed top: four slices around the spine](runs/fsr_top_routed.png)

## Targets and results

Figures name the run that made them; the records are in `runs/`. The RTL is frozen at 19ccdd7.
The placed WNS row comes from earlier runs. The build of 8af3eb8 is the first build of the current
flow (runs/top_causes.rst), not a clean `make signoff`.

| target | specification | measured | from |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | PASS, 30 checks | release 1.1 run, slice sign-off |
| top sign-off | SIGNOFF PASS | **FAIL**: 30 checks pass; `slack` (one shift-mode hold endpoint at SS, -0.25 ps) and `record` (stale figures) fail. PASS on the trial with the sixth round | release 1.1 run; runs/top_causes.rst |
| slice setup at 1.111 ns, SS / TT / FF | slack at least 0 | +39.6 / +133.2 / +158.0 ps | build of 8af3eb8, slice sign-off |
| slice hold, SS / TT / FF | slack at least 0 | +21.4 / +12.1 / +4.9 ps | build of 8af3eb8, slice sign-off |
| top setup, func SS / TT / FF | slack at least 0 | +26.9 / +139.8 / +196.0 ps | release 1.1 run, top sign-off |
| top hold, func SS / TT / FF; shift SS / TT / FF | slack at least 0 | +7.8 / +8.3 / +8.6 ps; **-0.25** / +5.0 / +4.6 ps (trial with the sixth round: +8.8 / +8.8 / +8.1 ps) | release 1.1 run, top sign-off; runs/top_causes.rst |
| flat timing across both levels, SS and FF | slack at least 0 | func: SS setup +39.6 ps, hold +19.0 ps, FF hold +4.9 ps; shift: SS hold +10.3 ps, FF hold +4.9 ps | release 1.1 run, `make flat-timing`, runs/flat_budget_table.rst (from the trial database) |
| throughput, equal bins of 192 quads | at least 15.2 fragments/cycle | 15.852 | build of 8af3eb8, `+test=workload` |
| bench runs | all pass | every bench item passes (15 of 15) at both levels | build of 8af3eb8, both sign-off runs |
| coverage, lines and branches | at least 90% | slice 100%, 100%; top 100%, 99.1% | build of 8af3eb8, both sign-off runs |
| mutants | 85% of 30, 70% of 20 in control | slice 100% and 100%; top 90.0% and 95.0% | build of 8af3eb8, both sign-off runs |
| slice cells | about 23,000 (limit 46,000) | 15,799 at synthesis, 17,879 placed | build of 8af3eb8, slice sign-off |
| top cells | about 16,000 (limit 32,000) | 15,906 at synthesis, 20,876 placed (23,529 in release 1.0) | release 1.1 run, top sign-off |
| slice outline | aspect 0.8 to 1.2, 50% start; at most 20,200 um2 | 128.736 x 156.6 um (20,160 um2), aspect 0.822 | build of 8af3eb8, slice sign-off |
| top die | at most 99,500 um2 | 298.512 x 329.4 um (98,330 um2) | build of 8af3eb8, top sign-off |
| channels between slices | at most 12 um | 5.4 um (spine 30.264 um) | build of 8af3eb8, `make check-top-floorplan` |
| placed WNS at SS | no worse than -55 ps | slice -3.7 ps, top +6.7 ps | runs/slice_freeze.rst, runs/top_closure.rst |
| SLVT share | at most 32% | slice 11.2%, top 10.0%, flat 10.9% | build of 8af3eb8, `make vt-share` |
| static IR drop | slice 0.8%, top 2.2% | slice VDD 0.50%, VSS 0.47%; top VDD 0.87%, VSS 1.44% | build of 8af3eb8, both sign-off runs |
| DRC, LVS | no marker beyond a stock block's | both levels 0 beyond stock, LVS passes | build of 8af3eb8, both sign-off runs (top DRC on sampled windows) |
| scan shift, every chain | pass | 8 slice chains, 40 top chains | build of 8af3eb8, `make scan-shift` |
| no control output unknown after reset | pass | RTL and final netlists pass | build of 8af3eb8, `make reset-xcheck` |
| writeback latency | two edges | two edges, also through a core reset | `+test=writeback` |

Figures that rest on the kit's typical-only SRAM views are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `macros/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench `fsr_tb` and its reference model |
| `model/` | Murphi models of the append and dispatch pipelines (`make model`, outside CI) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS settings and hooks: `flow/slice`, `flow/top`, shared scripts in `flow/scripts` |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `scripts/` | the project's own checks (floorplan, flat timing, scan shift, reset, Vt share) |
| `doc/` | the specification (`plan.rst`, `interface.rst`, `models.rst`) and the review table |
| `runs/` | the table of runs, their records and layout pictures |
| `tests/` | inputs of the project's own checks and its own models of two kit cells, all in `tests/cases` |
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
| `make ci` | the test command (about 16 minutes on a 15-core machine): bench, coverage and mutants at both levels, slice placement and its floorplan check, early constraint checks of both levels, the RTL reset check, and each own check on its bad input |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-eco`, `slice-views` | the slice flow by stage; `slice-eco` repairs router markers and then setup on the routed database |
| `make top-place`, `top-cts`, `top-route`, `top-final`, `top-eco` | the top flow by stage, on the slice views; after the tree, `top-cts` moves far registers to their nearest leaf, reorders the top's scan chains leaf by leaf and repairs hold with the fast corner alone; `top-eco` measures the slice trunks on extracted wires and runs three repair rounds on the routed top, each on a corner's extracted wires and routed once (SS slew and setup, FF hold, SS hold, slew and setup) |
| `make slice-images`, `slice-routed-image` | pictures of the placed slice and of the routed slice with its memories, cells, writeback band and upper wires |
| `make top-ir` | the early static drop of the placed top from the bump pads, with each slice at its sign-off power |
| `make signoff` | every level from a clean build to GDS with its repair rounds, both sign-off runs, the own checks and the hand-off views; 235 minutes on a 15-core machine in the release 1.0 run (the current flow's top took 78 minutes to its repaired database in the build of 8af3eb8, against 140); lists every step that did not pass and then fails (not in CI) |
| `make own-checks` | flat timing and the budget table, scan shift, reset check, Vt share, top floorplan |
| `make handoff` | copies the slice LEF, Liberty, GDS, netlist and SPEF, the top GDS, netlist and SPEF, the SDC by mode, the budget table and the flat timing reports into `build/handoff`, and fails, naming each missing file, when any is absent |
| `make model` | the Murphi models |

## Open items

Each open item stands in `signoff/pending` with its figure and cause.

- Top sign-off, `slack`, in the release 1.1 run: one shift-mode hold endpoint at SS
  (`s_axi_wdata[1]` into `u_axi_slave.write_data[1]`) misses by 0.25 ps, after the last round's
  setup repair sped it up. The sixth round added at 9701685 closed it on the trial database; no
  clean run of it has been made.
- Top sign-off, `record`, in the release 1.1 run: the recorded top figures were release 1.0's.
- The top's figures in runs/signoff.csv come from the trial run of the five rounds (`--record`),
  which failed one endpoint by 0.25 ps. The release 1.1 run's top gave the same figures (cell area
  2,730.1 um2, 320.33 mW, setup +26.9 ps, hold -0.25 ps), but its checkout predates them.
- In the release 1.1 run `make flat-timing` failed although all four sessions met: its budget table
  still wanted a timed path through `scan_en` and `scan_out` in the functional mode (fixed at
  603d505).
- At the slices' inputs the views now read hold 9 to 11 ps worse than flat timing at FF, where in
  release 1.0 they read about 6.5 ps better; the top pads some inputs that flat timing finds met.
- Whether the top's registers need the 180 ps of insertion delay that the balance to the slices
  gives them was reasoned (runs/top_causes.rst) and not measured.
- Four mutants survive at the top (the slice catches all of its own). Two only add table reads whose
  data nothing uses, one repeats a node bank's last write after dispatch has read that node, and one forces a term of the
  short-wave decision that is already implied where it matters, so no test can tell it apart.
- The top's DRC runs on 198 of its 990 windows of 10 um, as the sign-off command samples a large
  die; the other windows are not checked.
- The slice budgets were revised once, after the first top placement, not after flat timing with
  extracted parasitics as the plan intended (Design specification, section Revised budgets).
