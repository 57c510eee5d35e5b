# Alabaster-FSR

Alabaster-FSR is the tile-bin fragment sorter of a mobile GPU. It takes four 72-bit quads per cycle
from the rasterizer, sorts their fragments into per-pixel linked lists, one 16x16-pixel bin at a
time, and sends each closed bin to its shader cluster as waves of up to 32 fragments with no pixel
twice. The top, `fsr_top`, holds four copies of one hardened slice, `fsr_slice`, each with 16 SRAM
macros (eight `fakeram_256x64` node banks and eight `fakeregfile_64x64` pixel tables in two bin
buffers). It is built in ASAP7 at 900 MHz (1.111 ns at SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts and the project's own Tcl hooks.

**Status: not signed off.** The slice, `fsr_slice`, has a SIGNOFF PASS. The top, `fsr_top`, has
SIGNOFF OPEN: every check passes but its static IR drop, which misses its share. Flat timing across
both levels misses by up to 29 ps. The RTL is frozen at commit 19ccdd7 (see runs/index.rst). What is open is listed in
`signoff/pending` and under [Open items](#open-items).

![Routed top: four slices around the spine](runs/fsr_top_routed.png)

## Targets and results

Figures name the run that made them; the records are in `runs/`. The RTL is at the commit that
carries this README.

| target | specification | measured | from |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | PASS, 28 checks | slice sign-off run, runs/slice_freeze.rst |
| slice setup at 1.111 ns, SS / TT / FF | slack at least 0 | +15.2 / +86.7 / +118.4 ps | slice sign-off run |
| slice hold, SS / TT / FF | slack at least 0 | +21.4 / +12.1 / +4.9 ps | slice sign-off run |
| top setup, func SS / TT / FF | slack at least 0 | +6.9 / +121.1 / +177.9 ps | top sign-off run, runs/top_freeze.rst |
| top hold, func SS / TT / FF | slack at least 0 | +15.0 / +8.9 / +2.3 ps | top sign-off run |
| flat timing across both levels, SS and FF | slack at least 0 | setup -28.9 ps (SS), hold -10.0 ps (FF) (**missed**) | `make flat-timing`, runs/top_freeze.rst |
| throughput, equal bins of 192 quads | at least 15.2 fragments/cycle | 15.852 | `make bench`, `+test=workload` |
| bench runs | all pass | 12 of 12 at both levels | `make bench`, both sign-off runs |
| coverage, lines and branches | at least 90% | slice 100%, 100%; top 100%, 99.1% | both sign-off runs |
| mutants | 85% of 30, 70% of 20 in control | slice 100% and 100%; top 90.0% and 95.0% | both sign-off runs |
| slice cells | about 23,000 (limit 46,000) | 15,799 at synthesis, 17,879 placed | slice sign-off run |
| top cells | about 16,000 (limit 32,000) | 15,906 at `QUAD_FIFO_DEPTH` 5 | top sign-off run |
| slice outline | aspect 0.8 to 1.2, 50% start | 128.736 x 156.6 um, aspect 0.822, 50.0% | runs/slice_placement.rst |
| channels between slices | at most 12 um | 5.4 um (spine 30.264 um) | `make check-top-floorplan` |
| placed WNS at SS | no worse than -55 ps | slice -3.7 ps, top 0.0 ps | runs/slice_freeze.rst, runs/top_freeze.rst |
| SLVT share | at most 32% | slice 11.2%, top 9.5%, flat 10.8% | `make vt-share` on the final netlists |
| static IR drop | slice 0.8%, top 2.2% | slice 0.70%; top VDD 3.76% (**missed**) | both sign-off runs |
| DRC, LVS | no marker beyond a stock block's | both levels 0 beyond stock, LVS passes | both sign-off runs (top DRC on 198 of 990 windows) |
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
| `make ci` | the test command (about 19 minutes on a 15-core machine): bench, coverage and mutants at both levels, slice placement and its floorplan check, early constraint checks of both levels, the RTL reset check, and each own check on its bad input |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-eco`, `slice-views` | the slice flow by stage; `slice-eco` repairs router markers and then setup on the routed database |
| `make top-place`, `top-cts`, `top-route`, `top-final`, `top-eco` | the top flow by stage, on the slice views; `top-eco` runs the repair rounds on the routed top |
| `make signoff` | every level from a clean build to GDS with its repair rounds, both sign-off runs, the own checks and the hand-off views (hours; not in CI) |
| `make own-checks` | flat timing and the budget table, scan shift, reset check, Vt share, top floorplan |
| `make handoff` | copies the slice LEF, Liberty, GDS, netlist and SPEF, the top GDS, netlist and SPEF, the SDC by mode, the budget table and the flat timing reports into `build/handoff`, and fails, naming each missing file, when any is absent |
| `make model` | the Murphi models |

## Open items

Each open item stands in `signoff/pending` with its figure and cause.

- The top misses its static IR share: VDD 3.76% and VSS 2.97% against 2.2%, worst inside
  `u_slice_se`. Sign-off counts each slice at 113.6 mW (the specification's memory power added to
  each macro's own), 1.8 times the load of the early grid analysis, which gave 2.10%. The current
  reaches the slices' M6 pins through M7 straps of 0.544 um at a 10.8 um pitch from bumps 40 um
  apart. Sign-off adds the specification's 3.5 and 2.0 mW to each memory's own Liberty power
  (about 60 mW a slice), so the memories count at 104.2 mW a slice where the specification gives
  44 mW for IR. A denser M7 over the slices is the next run; it has not been tried.
- Flat timing across both levels misses where the slice views pass: setup -28.9 ps at SS on
  `scan_en` into `u_slice_se` (-18.1 ps into `u_slice_sw`) and hold -10.0 ps at FF on `quad_data`
  into `u_slice_nw` (-4.6 ps into `u_slice_ne`). Flat, the slices' flops are clocked about 80 ps
  after the top's FIFO registers at FF. The trunks were balanced on the flow's estimate of the top
  registers' arrival (480.8 ps at SS), which sign-off puts at 437.6 ps, and the port budgets'
  reference then moves to the slices' later mean. Balancing the trunks on sign-off's arrivals is
  the next run. The table of every slice port is runs/flat_budget_table.rst.
- The flow's hold repair at the top runs with both corners loaded, where the generated `axi_clk`
  takes the slow latency at the fast corner. It inserted about 3,650 hold buffers on paths that
  sign-off finds met. Repairing hold with one corner loaded is not done yet.
- Four mutants survive at the top (the slice catches all of its own). Two only add table reads whose
  data nothing uses, one repeats a node bank's last write after dispatch has read that node, and one forces a term of the
  short-wave decision that is already implied where it matters, so no test can tell it apart.
- The top's DRC runs on 198 of its 990 windows of 10 um, as the sign-off command samples a large
  die; the other windows are not checked.
- The slice budgets were revised once, after the first top placement, not after flat timing with
  extracted parasitics as the plan intended (doc/plan.rst, Revised budgets).
