# Alabaster-FSR

Alabaster-FSR is the tile-bin fragment sorter of a mobile GPU. It takes four 72-bit quads per cycle
from the rasterizer, sorts their fragments into per-pixel linked lists, one 16x16-pixel bin at a
time, and sends each closed bin to its shader cluster as waves of up to 32 fragments with no pixel
twice. The top, `fsr_top`, holds four copies of one hardened slice, `fsr_slice`, each with 16 SRAM
macros (eight `fakeram_256x64` node banks and eight `fakeregfile_64x64` pixel tables in two bin
buffers). It is built in ASAP7 at 900 MHz (1.111 ns at SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts and the project's own Tcl hooks.

**Release 1.0** (tag `v1.0`). **Status: not signed off.** The release figures come from one
`make signoff` run of commit bf9b3db from a clean checkout (the Release 1.0 run record,
runs/release_1_0.rst); later commits change documents and records only. In that run `fsr_slice`
has SIGNOFF PASS (also with `--release`) and rebuilt bit for bit against its committed views.
`fsr_top` has SIGNOFF FAIL on two single pins: a clock slew of 83.9 ps (limit 60) at the core reset
synchronizer and a signal slew of 0.342 ns (limit 0.32) on a buffer that drives `quad_valid` of
`u_slice_sw`. Flat timing across both levels misses setup by 33.9 ps at SS on `scan_en` into
`u_slice_se` and hold by 2.6 ps at FF on `quad_data[1]` into `u_slice_ne`. Scan shift, the reset
check, the Vt share, the floorplan check and the hand-off pass. Every miss stands in
`signoff/pending` and under [Open items](#open-items). An earlier build (the Top closure record)
had SIGNOFF PASS at both levels and a 1.0 ps flat hold miss, but not from a clean checkout.

![Routed top: four slices around the spine](runs/fsr_top_routed.png)

## Targets and results

Figures name the run that made them; the records are in `runs/`. The RTL is frozen at 19ccdd7.
The placed WNS row comes from earlier runs, which the release run does not report.

| target | specification | measured | from |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | PASS, 30 checks | release 1.0 run |
| top sign-off | SIGNOFF PASS | **FAIL**: 28 checks pass, `clocks` and `electrical` fail on one pin each | release 1.0 run |
| slice setup at 1.111 ns, SS / TT / FF | slack at least 0 | +15.2 / +86.7 / +118.4 ps | release 1.0 run, slice sign-off |
| slice hold, SS / TT / FF | slack at least 0 | +21.4 / +12.1 / +4.9 ps | release 1.0 run, slice sign-off |
| top setup, func SS / TT / FF | slack at least 0 | +9.2 / +110.3 / +159.9 ps | release 1.0 run, top sign-off |
| top hold, func SS / TT / FF | slack at least 0 | +17.7 / +11.3 / +4.1 ps | release 1.0 run, top sign-off |
| flat timing across both levels, SS and FF | slack at least 0 | SS setup -33.9 ps (**missed**), hold +19.6 ps; FF hold -2.6 ps (**missed**) | release 1.0 run, `make flat-timing`, runs/flat_budget_table.rst |
| throughput, equal bins of 192 quads | at least 15.2 fragments/cycle | 15.852 | release 1.0 run, `+test=workload` |
| bench runs | all pass | 12 of 12 at both levels | release 1.0 run, both sign-off runs |
| coverage, lines and branches | at least 90% | slice 100%, 100%; top 100%, 99.1% | release 1.0 run, both sign-off runs |
| mutants | 85% of 30, 70% of 20 in control | slice 100% and 100%; top 90.0% and 95.0% | release 1.0 run, both sign-off runs |
| slice cells | about 23,000 (limit 46,000) | 15,799 at synthesis, 17,879 placed | release 1.0 run, slice sign-off |
| top cells | about 16,000 (limit 32,000) | 15,906 at synthesis, 23,529 final (5,298 hold buffers) | release 1.0 run, top sign-off |
| slice outline | aspect 0.8 to 1.2, 50% start; at most 20,200 um2 | 128.736 x 156.6 um (20,160 um2), aspect 0.822 | release 1.0 run, slice sign-off |
| top die | at most 99,500 um2 | 298.512 x 329.4 um (98,330 um2) | release 1.0 run, top sign-off |
| channels between slices | at most 12 um | 5.4 um (spine 30.264 um) | release 1.0 run, `make check-top-floorplan` |
| placed WNS at SS | no worse than -55 ps | slice -3.7 ps, top +6.7 ps | runs/slice_freeze.rst, runs/top_closure.rst |
| SLVT share | at most 32% | slice 11.2%, top 8.7%, flat 10.6% | release 1.0 run, `make vt-share` |
| static IR drop | slice 0.8%, top 2.2% | slice VDD 0.50%, VSS 0.47%; top VDD 0.87%, VSS 1.72% | release 1.0 run, both sign-off runs |
| DRC, LVS | no marker beyond a stock block's | both levels 0 beyond stock, LVS passes | release 1.0 run, both sign-off runs (top DRC on sampled windows) |
| scan shift, every chain | pass | 8 slice chains, 40 top chains | release 1.0 run, `make scan-shift` |
| no control output unknown after reset | pass | RTL and final netlists pass | release 1.0 run, `make reset-xcheck` |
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
| `make signoff` | every level from a clean build to GDS with its repair rounds, both sign-off runs, the own checks and the hand-off views; 235 minutes on a 15-core machine in the release 1.0 run; lists every step that did not pass and then fails (not in CI) |
| `make own-checks` | flat timing and the budget table, scan shift, reset check, Vt share, top floorplan |
| `make handoff` | copies the slice LEF, Liberty, GDS, netlist and SPEF, the top GDS, netlist and SPEF, the SDC by mode, the budget table and the flat timing reports into `build/handoff`, and fails, naming each missing file, when any is absent |
| `make model` | the Murphi models |

## Open items

Each open item stands in `signoff/pending` with its figure and cause.

- Top sign-off, `clocks`: the second stage of the core reset synchronizer hangs on a leaf buffer
  75 um away and sees 83.9 ps of clock slew at TT (limit 60). Not repaired in this release.
- Top sign-off, `electrical`: a BUFx2 from placement drives `quad_valid` of `u_slice_sw` over 51 fF
  of wire, 0.342 ns of slew at SS (limit 0.32). Not repaired in this release.
- Flat timing across both levels misses setup by 33.9 ps at SS on `scan_en` into `u_slice_se`
  (28.9 ps into `u_slice_sw`), where the top's own run reads +9.2 ps from the slice views, and hold
  by 2.6 ps at FF on `quad_data[1]` into `u_slice_ne` (+4.1 ps from the views). The views now
  leave out the slice SDC's input loads, which had hidden 11 ps of hold at the top; a view still
  takes an ideal clock edge at the slice's `clk`, and flat timing counts the port budgets from the
  mean register arrival over both levels. The attempts are listed in `signoff/pending`.
- The top's FF hold round at a 25 ps margin put in 2,409 buffers, so the top ends with 23,529 cells
  (5,298 hold buffers). A margin fitted to the endpoints that sign-off names was not tried.
- Four mutants survive at the top (the slice catches all of its own). Two only add table reads whose
  data nothing uses, one repeats a node bank's last write after dispatch has read that node, and one forces a term of the
  short-wave decision that is already implied where it matters, so no test can tell it apart.
- The top's DRC runs on 198 of its 990 windows of 10 um, as the sign-off command samples a large
  die; the other windows are not checked.
- The slice budgets were revised once, after the first top placement, not after flat timing with
  extracted parasitics as the plan intended (Design specification, section Revised budgets).
