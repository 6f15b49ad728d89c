# Aloe-LIC

Aloe-LIC is the template-matching and local illumination compensation (LIC)
unit of a video decoder. For each inter block it refines the start vector by a
three-round template search within ±7 samples, fits a scale and offset per
component from the block's neighbor samples, and applies them to the
motion-compensated prediction. It is built as one flat ASAP7 hard macro,
`aloe_lic`, with one clock, `core_clk`, at 1.0 GHz and eight SRAMs.

![Placed layout, coloured by unit](runs/aloe_lic_placed.png)

The picture shows the placed design of run 002: window banks at the upper left
(dark), template RAMs at the right edge, search lanes (blue), fit (orange),
apply (green) and the window loader (red).

**Status: not signed off.** The RTL, testbench, reference model and the flow
through placement are complete. The clock tree, routing, GDS and the full
sign-off run are open. The figures below come from commit dfad368 (RTL) and
commit da3a061 (flow), and the clock tree figures from run 003.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Block rate, 16x16 with chroma | at most 256 cycles | 229 cycles | bench `workload`, `make bench` |
| Dependent neighbors | reported | 388 cycles | bench `dependent` |
| Block rate at the neighbor deadline | at most 256 cycles | 229 cycles | bench `deadline` |
| Clock | 1.0 GHz, setup at SS, hold at FF | placed WNS -1.8 ps at SS with 60 ps extra margin; not routed | run 002 |
| Clock insertion and skew | at most 350 ps and 80 ps | 411 ps and 73 ps at SS, placement parasitics (open) | run 003 |
| Outline | 3:2, taller than wide, 52% start | core 138.24 x 207.36 um (3:2), die 142.56 x 211.68 um (1.485, open); 51.96% from the synthesized netlist, 54.4% once scan flops and taps are in (open) | run 002, `make check-utilization` |
| Pin edges | by interface | commands and window on top, the rest on the right, clock and reset at the lower left, scan at the bottom; checked by `scripts/check_floorplan.tcl` | run 002 |
| Layers | signals M1 to M7, M8 and M9 power | set in the flow; not routed yet | none yet |
| Vt mix | SLVT at most 32% of cells | 4.2% after placement | run 002 |
| Scan | 16 balanced chains, 200 MHz shift | 16 chains of 599 or 600 flops | run 002 |
| Static IR drop | at most 3% per rail | not run | none yet |
| Size | about 50,000 cells, ceiling 100,000 | 82,467 synthesized cells at `LANE_SAMPLES` = 2 | run 001 |
| Testbench, coverage, mutants | pass | pass: lines and branches over 90%, 30 of 30 and 20 of 20 mutants caught | `make function` |

## What is closed and what is open

Closed: the specification and interface documents (`doc/`), the bit-exact C
model and its generated cases, the RTL at full size, the self-checking
testbench with eleven runs (all pass, with coverage and mutants), the
constraints for the `func` and `shift` modes, and the flow through placement
with scan chains, macros, pins and power grid placed by the project's own
scripts.

Open:
- The clock tree does not meet insertion yet: 411 ps at SS against 350, with
  73 ps of skew, after splitting the large clock gates (run 003). The planned
  M6 and M7 trunk from the corner port is not built.
- Routing, GDS, the full `signoff run` in both modes and the project's own
  sign-off scripts on the final database have not run to completion. Detailed
  routing of run 004 was still running when these figures were taken.
- Synthesis merged the per-lane-row copies of the broadcast registers: the
  netlist has 10 `scale_row`, 16 `offset_row` and 20 `current_row` flops where
  the RTL has 30, 48 and 60, so the planned fanout split is lost until the
  copies are kept. The closure report script found this on the tree database.
- The die is not exactly 3:2 (the core is), and the starting utilization
  counts 52% before the scan swap and 54.4% after it. The project's
  utilization check fails on both and they are listed in `signoff/pending`.
- The size is 82,467 cells against the planned 50,000. The search unit and the
  fit are larger than estimated (run 001). `LANE_SAMPLES` stays at 2, the
  value nearest the plan, and the size estimate is corrected.
- The fit runs once at the start vector. When the start vector is several
  samples off, part of the motion is folded into the LIC offset, and the search
  then often stops short of the true displacement. The reference model shows
  this on synthetic data. It follows the specified order of fit and search.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off, required),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with the slang frontend,
Verilator, Icarus Verilog, OpenROAD, KLayout and gcc.

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the reference model and its committed cases, runs the testbench,
coverage and mutants under `signoff`, runs the flow through global placement
with the floorplan, scan and supply checks, and runs `signoff run --early` on
the placed database.

Other targets:

| Target | What it does |
|---|---|
| `make model` | Builds the C model and writes the cases in `tests/cases/` |
| `make bench` | Runs the eleven testbench runs under `signoff` |
| `make place`, `cts`, `route`, `final` | Runs the flow to that stage in `build/flow` |
| `make signoff` | Runs the flow to GDS, `signoff run` and the project's own checks |
| `make picture` | Draws `runs/aloe_lic_placed.png` from the placed database |

`build/` holds every generated file and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` holds the SRAM models |
| `tb/` | Self-checking testbench |
| `model/` | C reference model and the case generator |
| `tests/cases/` | Generated test cases |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Flow settings and hook scripts |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, run records and the layout picture |
