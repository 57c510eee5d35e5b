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

![Placed top: four slices around the spine](runs/fsr_top_placed.png)

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| clock | 1.111 ns at SS | slice routed: see runs/index.rst | slice back-end runs |
| throughput, equal bins of 192 quads | at least 15.2 fragments/cycle | not yet measured by the testbench | `+test=workload` |
| slice cells | about 23,000 (limit 46,000) | 16,122 at synthesis | first synthesis |
| top cells | about 16,000 (limit 32,000) | 15,906 at `QUAD_FIFO_DEPTH` 5 | first synthesis |
| slice outline | aspect 0.8 to 1.2, 50% start | 128.736 x 156.6 um, aspect 0.822, 50.0% | slice placement |
| channels between slices | at most 12 um | 5.4 um | top placement |
| SLVT share | at most 32% | slice 12.8%, top 14.5%, flat 13.1% (placed) | `make vt-share` |
| placed WNS at SS | no worse than -55 ps | slice -31.9 ps | slice placement |
| static IR drop | slice 0.8%, top 2.2% | top grid 2.10% (early estimate) | runs/top_grid_early.rst |

Figures rest on the kit's typical-only SRAM views and are estimates where the records say so.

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
| `make ci` | the test command: bench and design checks of both levels, mutants, slice placement and its floorplan check, early constraint checks of both levels, the RTL reset check, and each own check on its bad input |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-views` | the slice flow by stage |
| `make top-place`, `top-cts`, `top-route`, `top-final` | the top flow by stage, on the slice views |
| `make own-checks` | flat timing and the budget table, scan shift, reset check, Vt share, top floorplan |
| `make model` | the Murphi models |

## Open items

- The testbench does not pass yet at either level, so mutants and coverage are not judged.
- The bench compiles to about 113 MB of C++ and takes 15 to 25 minutes to build, which is far over
  what sign-off and CI allow.
- Neither level has a whole sign-off run recorded in runs/.
