# Alabaster-FSR

Alabaster-FSR is the tile-bin fragment sorter of a mobile GPU. It takes four 72-bit quads per cycle
from the rasterizer, sorts their fragments into per-pixel linked lists, one 16x16-pixel bin at a
time, and sends each closed bin to its shader cluster as waves of up to 32 fragments with no pixel
twice. The top, `fsr_top`, holds four copies of one hardened slice, `fsr_slice`, each with 16 SRAM
macros (eight `fakeram_256x64` node banks and eight `fakeregfile_64x64` pixel tables in two bin
buffers). It is built in ASAP7 at 900 MHz (1.111 ns at SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts and the project's own Tcl hooks.

**Status: not signed off.** Both levels have SIGNOFF PASS on the build recorded in
runs/top_closure.rst (flow and sign-off scripts of the commit that carries this README, RTL frozen
at 19ccdd7). Flat timing across both levels, the project's own check, still misses hold by 1.0 ps
at FF on `quad_data` into `u_slice_ne`; every other own check passes. The miss stands in
`signoff/pending` and under [Open items](#open-items).

![Routed top: four slices around the spine](runs/fsr_top_routed.png)

## Targets and results

Figures name the run that made them; the records are in `runs/`. The RTL is at the commit that
carries this README.

| target | specification | measured | from |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | PASS, 30 checks | slice sign-off run, runs/top_closure.rst |
| top sign-off | SIGNOFF PASS | PASS, 29 checks | top sign-off run, runs/top_closure.rst |
| slice setup at 1.111 ns, SS / TT / FF | slack at least 0 | +15.2 / +86.7 / +118.4 ps | slice sign-off run |
| slice hold, SS / TT / FF | slack at least 0 | +21.4 / +12.1 / +4.9 ps | slice sign-off run |
| top setup, func SS / TT / FF | slack at least 0 | +12.8 / +121.5 / +183.8 ps | top sign-off run |
| top hold, func SS / TT / FF | slack at least 0 | +19.9 / +9.0 / +2.2 ps | top sign-off run |
| flat timing across both levels, SS and FF | slack at least 0 | SS setup +1.6 ps, hold +1.2 ps; FF hold -1.0 ps (**missed**) | `make flat-timing`, runs/flat_budget_table.rst |
| throughput, equal bins of 192 quads | at least 15.2 fragments/cycle | 15.852 | `make bench`, `+test=workload` |
| bench runs | all pass | 12 of 12 at both levels | `make bench`, both sign-off runs |
| coverage, lines and branches | at least 90% | slice 100%, 100%; top 100%, 99.1% | both sign-off runs |
| mutants | 85% of 30, 70% of 20 in control | slice 100% and 100%; top 90.0% and 95.0% | both sign-off runs |
| slice cells | about 23,000 (limit 46,000) | 15,799 at synthesis, 17,879 placed | slice sign-off run |
| top cells | about 16,000 (limit 32,000) | 15,906 at synthesis, 23,077 final (4,797 hold buffers) | top sign-off run, runs/top_closure.rst |
| slice outline | aspect 0.8 to 1.2, 50% start; at most 20,200 um2 | 128.736 x 156.6 um (20,160 um2), aspect 0.822 | slice sign-off run |
| top die | at most 99,500 um2 | 298.512 x 329.4 um (98,330 um2) | top sign-off run |
| channels between slices | at most 12 um | 5.4 um (spine 30.264 um) | `make check-top-floorplan` |
| placed WNS at SS | no worse than -55 ps | slice -3.7 ps, top +6.7 ps | runs/slice_freeze.rst, runs/top_closure.rst |
| SLVT share | at most 32% | slice 11.2%, top 9.1%, flat 10.7% | `make vt-share` on the final netlists |
| static IR drop | slice 0.8%, top 2.2% | slice VDD 0.50%, VSS 0.47%; top VDD 0.87%, VSS 1.38% | both sign-off runs, runs/top_ir.rst |
| DRC, LVS | no marker beyond a stock block's | both levels 0 beyond stock, LVS passes | both sign-off runs (top DRC on sampled windows) |
| scan shift, every chain | pass | 8 slice chains, 40 top chains | `make scan-shift` on the final netlists |
| no control output unknown after reset | pass | RTL and final netlists pass | `make reset-xcheck` |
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
| `make top-place`, `top-cts`, `top-route`, `top-final`, `top-eco`, `top-eco-hold` | the top flow by stage, on the slice views; `top-cts` repairs hold with the fast corner alone, `top-eco` measures the slice trunks on extracted wires and runs the repair rounds on the routed top, one corner each, and `top-eco-hold` pads hold at SS and FF |
| `make top-ir` | the early static drop of the placed top from the bump pads, with each slice at its sign-off power |
| `make signoff` | every level from a clean build to GDS with its repair rounds, both sign-off runs, the own checks and the hand-off views (hours; not in CI) |
| `make own-checks` | flat timing and the budget table, scan shift, reset check, Vt share, top floorplan |
| `make handoff` | copies the slice LEF, Liberty, GDS, netlist and SPEF, the top GDS, netlist and SPEF, the SDC by mode, the budget table and the flat timing reports into `build/handoff`, and fails, naming each missing file, when any is absent |
| `make model` | the Murphi models |

## Open items

Each open item stands in `signoff/pending` with its figure and cause.

- Flat timing across both levels misses hold by 1.0 ps at FF, in both modes, on `quad_data` into
  `u_slice_ne`, where the slice views pass the same path at the top. Every other slice port meets
  its flat slack in all four instances (runs/flat_budget_table.rst). Three attempts are recorded
  in runs/top_closure.rst: the trunks balanced on placement estimates (-10.0 ps at RTL freeze), a
  placement fence for the south FIFOs (dropped, since global routing overflowed), and the trunks
  balanced on the extracted routed top with hold rounds at SS and FF (this build).
- The final hold round at FF used a 25 ps margin and put in 2,334 buffers, so the top ends with
  23,077 cells (4,797 hold buffers) against 22,005 at RTL freeze, although the one-corner repair
  after the tree put in 2,399 where the two-corner repair had put in about 3,650. A margin fitted
  to the endpoints that sign-off names was not tried.
- Four mutants survive at the top (the slice catches all of its own). Two only add table reads whose
  data nothing uses, one repeats a node bank's last write after dispatch has read that node, and one forces a term of the
  short-wave decision that is already implied where it matters, so no test can tell it apart.
- The top's DRC runs on 198 of its 990 windows of 10 um, as the sign-off command samples a large
  die; the other windows are not checked.
- The slice budgets were revised once, after the first top placement, not after flat timing with
  extracted parasitics as the plan intended (Design specification, section Revised budgets).
