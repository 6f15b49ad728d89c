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
apply (green) and the window loader (red). Run 006 keeps that arrangement on
the 3:2 die.

**Status: not signed off.** No final database or GDS exists yet, so the full
`signoff run` has not run. Run 006 took the frozen RTL through detailed routing
(four violations left), and its routed database was lost before the final
stage.

The RTL is frozen at commit f28869d. The figures below come from run 006, which
built that RTL with the flow of the same commit (flow figures at global route,
estimated parasitics), and from `make function` on that commit. Later commits
change the checks, documents, ECO stage and pictures, and keep the window-bank
rows 1.008 um apart (commit 2278a8f).

The design is flat, so it has one level: sign-off times the whole block in one
session per mode and corner, and no flat-timing script across levels is needed.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Block rate, 16x16 with chroma | at most 256 cycles | 229 cycles | bench `workload`, `make function` |
| Dependent neighbors | reported | 388 cycles | bench `dependent` |
| Block rate at the neighbor deadline | at most 256 cycles | 229 cycles | bench `deadline` |
| Setup at SS, 1.0 GHz | slack of 0 or more | +0.04 ps after global-route repair, flow figure (TNS 0); not yet timed by sign-off (open) | sign-off, run 006 |
| Hold at FF | slack of 0 or more | met with the flow's 10 ps margin after global-route repair, flow figure; not yet timed by sign-off (open) | sign-off, run 006 |
| Clock insertion and skew | at most 350 ps and 80 ps | 355.6 to 458.7 ps at SS, skew 103.1 ps, on the tree database with placement parasitics (open) | `make check-clock-tree`, run 006 |
| Outline | 3:2, taller than wide, 52% start | die 142.56 x 213.84 um (30,485 um2), core 138.24 x 207.36 um, 52.17% from the frozen netlist | run 006, `make check-utilization` |
| Pin edges | by interface | commands and window on top, the rest on the right, clock and reset at the lower left, scan at the bottom | run 006, `scripts/check_floorplan.tcl` |
| Layers | signals M1 to M7, M8 and M9 power | set in the flow (signals M2 to M7 routed, clock M4 to M7); not yet judged on a final database | sign-off `routing`, run 006 |
| Vt mix | SLVT at most 32% of cells | not measured on a final database (placed run 002: 4.2%) | `make check-vt-mix`, run 006 |
| Scan | 16 balanced chains, 200 MHz shift | 16 chains of 599 or 600 flops; shift script passed on run 002's placed netlist; not yet run on a final netlist | `make check-scan-shift`, run 006 |
| Static IR drop | at most 3% per rail | not run (open) | sign-off `ir`, run 006 |
| Size | about 50,000 cells, ceiling 100,000 | 82,427 synthesized cells at `LANE_SAMPLES` = 2 | run 006 |
| Testbench, coverage, mutants | pass | pass: 100% of lines and 99.8% of branches, 30 of 30 and 20 of 20 mutants caught | `make function` on f28869d |
| DRC and LVS | clean | 4 M4 spacing violations left by the router at the abutting bank rows; DRC and LVS decks not run (open) | sign-off `drc`, `lvs`, run 006 |

## What is closed and what is open

Closed: the specification and interface documents (`doc/`), the bit-exact C
model and its generated cases, the RTL at full size and frozen at f28869d, the
self-checking testbench with eleven runs (all pass, with coverage and mutants in
CI), the constraints for the `func` and `shift` modes, the flow with scan
chains, macros, pins, power grid, clock tree and repair hooks, the content-keyed
stage runner, and the project's own checks with a fault for each. The ECO stage
and the hand-off views target are written, but neither has run on a final
database. The outline is derived from the frozen netlist:
die 142.56 x 213.84 um, core 138.24 x 207.36 um, 52.17% starting utilization.

Open:
- No final database or GDS, so the full `signoff run` in both modes, the own
  checks on the final database, the views and `runs/signoff.csv` are still to
  come. Run 006's routed database was lost when the chained `make final` found
  a floorplan input changed and cleared every later stage. The stage runner now
  moves such results aside instead of deleting them.
- Run 006's router left four M4 spacing violations, each between the lowest
  read-data pin of a window bank and the bank abutting it below. The bank rows
  and template slots are now 1.008 um apart; this is not yet routed.
- The clock tree misses its insertion and skew targets on the tree database
  (355.6 to 458.7 ps and 103.1 ps at SS with placement parasitics). The clock
  gates sit near the root with two buffer levels under each, and the free
  registers get about 67 ps of delay buffers to match. The planned M6 and M7
  trunk with a non-default rule from the corner port is not built.
- The ECO stage (`make eco`) has not run yet.
- Synthesis merged the per-lane-row copies of the broadcast registers (10
  `scale_row`, 16 `offset_row` and 20 `current_row` flops where the RTL has 30,
  48 and 60). The closure report of run 004's tree showed positive slack on
  those nets, so the copies were not kept at freeze.
- The size is 82,427 cells against the planned 50,000. The search unit and the
  fit are larger than estimated (run 001). `LANE_SAMPLES` stays at 2.
- The fit runs once at the start vector. When the start vector is several
  samples off, part of the motion is folded into the LIC offset, and the search
  then often stops short of the true displacement. The reference model shows
  this on synthetic data. It follows the specified order of fit and search.
- The sign-off RTL check leaves three compare points of the divider's remainder
  to 20,000 random cycles instead of a proof.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off, required),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with the slang frontend,
Verilator, Icarus Verilog, OpenROAD, KLayout, Python 3 and gcc.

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
| `make function` | Runs the testbench, coverage, mutants and goals under `signoff` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Runs the flow to that stage in `build/flow`; a stage runs again only when the content of its inputs changes |
| `make signoff` | Runs the flow to GDS, `signoff run`, the project's own checks, their faults and the views; fails at the end if any step failed |
| `make own-checks` | Runs the project's own checks on the final database |
| `make check-faults` | Plants one fault for each own check and expects each check to fail |
| `make views` | Writes the hand-off views into `build/views/` |
| `make picture` | Draws the final layout by unit and its routing from the GDS into `runs/` |

`FLOW_VARIANT` selects the flow variant (default `base`) for the flow, the
checks and `signoff run` (`-D variant=...`). `build/` holds every generated file
and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` holds the SRAM models |
| `tb/` | Self-checking testbench |
| `model/` | C reference model and the case generator |
| `tests/cases/` | Generated test cases |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Flow settings, hook scripts and the stage runner |
| `scripts/` | The project's own checks, their faults and the view writers |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, run records, sign-off figures and the layout picture |
