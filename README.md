# Aloe-LIC

Aloe-LIC is the template-matching and local illumination compensation (LIC)
unit of a video decoder. For each inter block it refines the start vector by a
three-round template search within ±7 samples, fits a scale and offset per
component from the block's neighbor samples, and applies them to the
motion-compensated prediction. It is built as one flat ASAP7 hard macro,
`aloe_lic`, with one clock, `core_clk`, at 1.0 GHz and eight SRAMs.

![Final layout, coloured by unit](runs/aloe_lic_units.png)

The picture shows run 007's final database: window banks at the upper left
(dark), template RAMs at the right edge, search lanes (blue), fit (orange),
apply (green) and the window loader (red). `runs/aloe_lic_routed.png` shows
its routing, drawn from the GDS.

**Status: SIGNOFF OPEN, not signed off.** Run 007 took the frozen RTL to a
routed GDS, and `signoff run` ran on it in full, in the `func` and `shift`
modes at SS, TT and FF. Every check passed except two, which stand in
`signoff/pending`:

- setup in `func` at SS: -1.9 ps on 2 of 20,024 endpoints (TNS -3.1 ps);
- slew: 123 pins over the 320 ps Liberty limit at SS (87 at TT, 112 at FF),
  all on seven nets.

The RTL is frozen at commit f28869d. Run 007 built it with the flow of commit
74cb862 (record `runs/007-first-signoff.rst`). The sign-off figures below come
from `signoff run signoff/aloe_lic.toml -D variant=base` on run 007's final
database, with the configuration and pending list of the commit that adds the
run 007 record; `runs/signoff.csv` holds its recorded figures. The own checks
and the views ran on the same database.

The design is flat, so it has one level: sign-off times the whole block in one
session per mode and corner, and no flat-timing script across levels is needed.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Block rate, 16x16 with chroma | at most 256 cycles | 229 cycles | sign-off `bench`, run 007 |
| Dependent neighbors | reported | 388 cycles | sign-off `bench` |
| Block rate at the neighbor deadline | at most 256 cycles | 229 cycles | sign-off `goals` |
| Setup at SS, 1.0 GHz | slack of 0 or more | -1.9 ps on 2 endpoints in `func` (open); TT, FF and `shift` met | sign-off `slack`, run 007 |
| Hold at FF | slack of 0 or more | +1.1 ps, met in both modes at every corner | sign-off `slack`, run 007 |
| Clock insertion and skew | at most 350 ps and 80 ps | SS 291.2 to 347.4 ps, skew 56.2 ps; TT 231.7 to 278.4 ps, 46.7 ps; FF 201.2 to 245.4 ps, 44.2 ps | `make check-clock-tree`, run 007 |
| Outline | 3:2, taller than wide, 52% start | die 142.56 x 213.84 um (30,485 um2), core 138.24 x 207.36 um, 52.17% from the frozen netlist, placed 54.27% | `make check-utilization`, run 007 |
| Pin edges | by interface | commands and window on top, the rest on the right, clock and reset at the lower left, scan at the bottom | `scripts/check_floorplan.tcl` on the CI placement (`make ci`) |
| Layers | signals M1 to M7, M8 and M9 power | met: signals on M2 to M7 (clock M4 to M7), 459,098 um | sign-off `routing`, run 007 |
| Vt mix | SLVT at most 32% of cells | 5.50% (4,740 of 86,245 cells) | `make check-vt-mix`, run 007 |
| Scan | 16 balanced chains, 200 MHz shift | 16 chains of 599 or 600 flops; the pattern shifts through every chain of the final netlist | `make check-scan-shift`, run 007 |
| Static IR drop | at most 3% per rail | VDD 14.8 mV (2.11%), VSS 19.5 mV (2.79%), static at the workload power | sign-off `ir`, run 007 |
| Power | reported | 69.73 mW in the bench workload | sign-off `power`, run 007 |
| Size | about 50,000 cells, ceiling 100,000 | 82,419 synthesized cells at `LANE_SAMPLES` = 2 | sign-off `size`, run 007 |
| Testbench, coverage, mutants | pass | pass | sign-off `bench`, `coverage`, `mutants`, run 007 |
| DRC and LVS | clean | both pass | sign-off `drc`, `lvs`, run 007 |
| Electrical | Liberty slew and capacitance | 123 pins over the slew limit at SS (open); capacitance met | sign-off `electrical`, run 007 |

## What is closed and what is open

Closed: the specification and interface documents (`doc/`), the bit-exact C
model and its generated cases, the RTL at full size and frozen at f28869d, the
self-checking testbench with eleven runs (all pass, with coverage and mutants in
CI), the constraints for the `func` and `shift` modes, the flow from synthesis
to GDS with scan chains, macros, pins, power grid, clock tree and repair hooks,
the content-keyed stage runner, the project's own checks with a fault for
each, and the hand-off views (`make views` passed on run 007). In run 007's
sign-off, equivalence, RTL, structure, crossings, gate-level simulation,
placement, macros, grid, routing, power, IR drop, DRC, LVS, parasitics,
corners, clocks, constraints, exceptions and faults all pass.

Open:
- Setup at SS in `func` misses by 1.9 ps on 2 endpoints. Both paths run from
  `u_search.u_fetch.window_phase[0]` through a BUFx10 that drives 126 loads.
- 123 pins are over the slew limit, on seven nets: five window write-queue
  gate enables, each driven by an x1 gate across the four copies of its clock
  gate, and two buffers of the same fetch phase broadcast. The flow's repair
  ran on estimated parasitics and saw these nets within the limit.
- The ECO stage (`make eco`) repairs both on the routed database. It was
  started on run 007 and reached detailed routing, where the router treats the
  whole design in its first pass; it did not finish, so no ECO database has
  been signed off.
- The tree meets insertion and skew with extracted parasitics, but the register
  branch carries three delay buffers and two root buffers in series (about
  125 ps at SS) to balance the gated branches. The planned M6 and M7 trunk
  with a non-default rule is not built.
- Synthesis merged the per-lane-row copies of the broadcast registers (10
  `scale_row`, 16 `offset_row` and 20 `current_row` flops where the RTL has 30,
  48 and 60). The closure report of run 007 shows positive slack on those nets.
- The size is 82,419 cells against the planned 50,000. The search unit and the
  fit are larger than estimated (run 001). `LANE_SAMPLES` stays at 2.
- The fit runs once at the start vector. When the start vector is several
  samples off, part of the motion is folded into the LIC offset, and the search
  then often stops short of the true displacement. The reference model shows
  this on synthetic data. It follows the specified order of fit and search.
- The sign-off RTL check leaves three compare points of the divider's remainder
  to 20,000 random cycles instead of a proof.
- The DRC deck runs on 66 of the die's 330 windows, as sign-off draws them.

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
