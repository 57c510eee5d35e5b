# Alabaster-FSR

Alabaster-FSR is the tile-bin fragment sorter of a mobile GPU. It takes four 72-bit quads per cycle
from the rasterizer, sorts their fragments into per-pixel linked lists, one 16x16-pixel bin at a
time, and sends each closed bin to its shader cluster as waves of up to 32 fragments with no pixel
twice. The top, `fsr_top`, holds four copies of one hardened slice, `fsr_slice`, each with 16 SRAM
macros (eight `fakeram_256x64` node banks and eight `fakeregfile_64x64` pixel tables in two bin
buffers). It is built in ASAP7 at 900 MHz (1.111 ns at SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts and the project's own Tcl hooks.

**Status: not signed off.** No level has a SIGNOFF PASS yet. What is open is listed in
`signoff/pending` and under [Open items](#open-items).

![Routed top: four slices around the spine](runs/fsr_top_routed.png)

## Targets and results

Figures name the run that made them; the records are in `runs/`. The RTL is at the commit that
carries this README.

| target | specification | measured | from |
|---|---|---|---|
| slice setup at 1.111 ns, SS / TT / FF | slack at least 0 | +3.5 / +68.3 / +100.2 ps | slice sign-off run, runs/slice_backend.rst |
| slice hold, SS / TT / FF | slack at least 0 | +22.1 / +12.9 / +4.8 ps | slice sign-off run |
| throughput, equal bins of 192 quads | at least 15.2 fragments/cycle | 15.852 | `make bench`, `+test=workload` |
| bench runs | all pass | 12 of 12 at both levels, about 1 s | `make bench` |
| coverage, lines and branches | at least 90% | 100%, 100% (slice) | slice sign-off run |
| mutants | 85% of 30, 70% of 20 in control | slice 93.3% and 100%; top 90.0% and 95% | `make bench` |
| slice cells | about 23,000 (limit 46,000) | 16,122 at synthesis, 18,233 placed | runs/first_synthesis.rst, sign-off run |
| top cells | about 16,000 (limit 32,000) | 15,906 at `QUAD_FIFO_DEPTH` 5 | runs/first_synthesis.rst |
| slice outline | aspect 0.8 to 1.2, 50% start | 128.736 x 156.6 um, aspect 0.822, 50.0% | runs/slice_placement.rst |
| channels between slices | at most 12 um | 5.4 um | top placement, `make check-top-floorplan` |
| placed WNS at SS | no worse than -55 ps | slice -31.9 ps | runs/slice_placement.rst |
| SLVT share | at most 32% | slice 13.0% (routed); top 14.5%, flat 13.1% (placed) | sign-off run, `make vt-share` |
| static IR drop | slice 0.8%, top 2.2% | slice 1.51% (**missed**); top 2.10% (early estimate) | slice sign-off run, runs/top_grid_early.rst |
| DRC, LVS | no marker beyond a stock block's | slice LVS passes; DRC not run | slice sign-off run |
| top placed WNS at SS | no worse than -55 ps | -17.9 ps on the post-tree slice views | runs/top_backend.rst |
| top to GDS | whole sign-off run | routed, 0 router markers; first run invalid on timing (trunk net names) | runs/top_backend.rst |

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
| `tests/` | inputs of the project's own checks (`tests/cases`) and cell models for them |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD,
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Yosys with `read_slang`, Verilator,
Icarus Verilog and Python 3. `make model` also needs Debian's `rumur`. Only SIGNOFF PASS is signed off.

## Building

`build/` holds every result and is not committed. Make it a link to a folder under `/var/cache` if
you want results to outlive the checkout.

| command | what it does |
|---|---|
| `make ci` | the test command (about 19 minutes on a 15-core machine): bench, coverage and mutants at both levels, slice placement and its floorplan check, early constraint checks of both levels, the RTL reset check, and each own check on its bad input |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-views` | the slice flow by stage |
| `make top-place`, `top-cts`, `top-route`, `top-final` | the top flow by stage, on the slice views |
| `make own-checks` | flat timing and the budget table, scan shift, reset check, Vt share, top floorplan |
| `make model` | the Murphi models |

## Open items

Each open item stands in `signoff/pending` with its figure and cause.

- The slice misses its static IR share (1.51% against 0.8%) at the buffer A pixel tables, which meet
  only one M5 strap pair each. The committed grid has M5 pairs at half the pitch; its run routed
  with no marker, but its drop and sign-off have not been run.
- Four mutants survive at the top and two at the slice. Three only change how fragments are grouped
  into waves, which the specification leaves free. Two only add table reads whose data nothing uses,
  and one writes a node bank's data back after dispatch has read the node. No port shows them.
- The slice's DRC (the flow's KLayout deck) has not been run, and its figures are not recorded in
  `runs/signoff.csv`.
- The top is routed to GDS, but its first sign-off run errs on seven checks because the clock trunk
  buffers and their nets shared names. The script is fixed and the routed database patched; the
  final stage and the run are to be repeated. Slew after routing (46 pins at SS) and the reset paths
  in shift mode (removal -93 ps) need a repair round on the routed top.
- Flat timing across both levels has run only on placed netlists with estimated parasitics
  (scan_en misses by up to 38.6 ps there).
- The routed slice predates the `scan_en` gate on each `scan_out`, so the four-state check on its
  netlist still shows `scan_out` unknown after reset; the next rebuild carries the gate.
- The slice budgets were revised once, after the first top placement, not after flat timing with
  extracted parasitics as the plan intended (doc/plan.rst, Revised budgets).
