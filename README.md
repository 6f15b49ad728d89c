# Aloe-LIC

Aloe-LIC is the template-matching and local illumination compensation (LIC)
unit of a video decoder. For each inter block it refines the start vector by a
three-round template search within ±7 samples, fits a scale and offset per
component from the block's neighbor samples, and applies them to the
motion-compensated prediction. It is built as one flat ASAP7 hard macro,
`aloe_lic`, with one clock, `core_clk`, at 1.0 GHz and eight SRAMs.

![Final layout, coloured by unit](runs/aloe_lic_units.png)

The picture shows run 008's final database: window banks at the upper left
(dark), template RAMs at the right edge, search lanes (blue), fit (orange),
apply (green) and the window loader (red). `runs/aloe_lic_routed.png` shows
its routing, drawn from the GDS.

**Status: SIGNOFF OPEN, not signed off.** Run 008 builds the RTL of commit
4c2bfb7 with the flow of commit 3992fb9 to a routed GDS (record
`runs/008-closure.rst`). It closes both of run 007's misses: setup at SS is
now +7.2 ps, and no pin is over any electrical limit. The one miss is the
project's own clock-tree check, which reads 351.8 ps of insertion at SS
against 350 ps. Sign-off's `faults` check then can't show that check failing
on its planted fault, and that item is the one row in `signoff/pending`:

    SIGNOFF OPEN aloe_lic (not signed off): 29 passed; open: faults; not applicable: frozen, antenna, rebuilt, levels

That line comes from `signoff run signoff/aloe_lic.toml -j 10` on run 008's
final database, and `runs/008-signoff.txt` holds its main lines. The run
before it (`--record`, empty pending list, which wrote `runs/signoff.csv`)
passed every check but `faults`. The sign-off figures below come from these
runs, and the own checks and the views ran on the same database. The flow ran
in this checkout from synthesis on committed files, with one exception: the
detailed route ran again alone at fourteen threads after the machine's memory
limit ended its first attempt (see the run record). The single `make signoff`
command has not been run as one chain from a fresh clone; that takes about
four hours of flow. Figures are those of commit 08998f2's configuration and
the run 008 database.

The design is flat, so it has one level: sign-off times the whole block in one
session per mode and corner, and no flat-timing script across levels is needed.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Block rate, 16x16 with chroma | at most 256 cycles | 229 cycles | sign-off `bench` and `goals`, run 008 |
| Dependent neighbors | reported | 388 cycles | sign-off `bench`, run 008 |
| Block rate at the neighbor deadline | at most 256 cycles | 229 cycles | sign-off `goals`, run 008 |
| Setup, 1.0 GHz | slack of 0 or more | `func` SS +7.2 ps, TT +108.5 ps, FF +164.3 ps; `shift` met at every corner; TNS 0 | sign-off `slack`, run 008 |
| Hold | slack of 0 or more | SS +41.5 ps, TT +26.1 ps, FF +15.0 ps in both modes | sign-off `slack`, run 008 |
| Slew and capacitance | Liberty limits (320 ps) | met at every corner, no pin over | sign-off `electrical`, run 008 |
| Clock insertion and skew | at most 350 ps and 80 ps | SS 288.1 to 351.8 ps, skew 63.7 ps (**insertion 1.8 ps over, open**); TT 227.9 to 282.4 ps, 54.5 ps; FF 196.9 to 249.4 ps, 52.6 ps | `make check-clock-tree`, run 008 |
| Outline | 3:2, taller than wide, 52% start | die 142.56 x 213.84 um (30,485 um2), core 138.24 x 207.36 um, 52.18% from the netlist, placed 54.45% | sign-off `goals`, `make check-utilization`, run 008 |
| Pin edges | by interface | commands and window on top, the rest on the right, clock and reset at the lower left, scan at the bottom | `scripts/check_floorplan.tcl` on the CI placement (`make ci`) |
| Layers | signals M1 to M7, M8 and M9 power | met: signals on M2 to M7 (clock M4 to M7), 447,784 um | sign-off `routing`, run 008 |
| Vt mix | SLVT at most 32% of cells | 5.86% (5,313 of 90,595 cells) | `make check-vt-mix`, run 008 |
| Scan | 16 balanced chains, 200 MHz shift | 16 chains of 605 or 606 flops (9,688 in all); the pattern shifts through every chain of the final netlist | `make check-scan-shift`, run 008 |
| Static IR drop | at most 3% per rail | VDD 14.8 mV (2.11%), VSS 19.5 mV (2.79%), static at the workload power, an estimate (typical-only SRAM power) | sign-off `ir`, run 008 |
| Power | reported | 69.74 mW in the bench workload at TT, an estimate (typical-only SRAM power) | sign-off `power`, run 008 |
| Size | about 50,000 cells, ceiling 100,000 | 82,007 synthesized cells, 75,433 without buffers and ties, at `LANE_SAMPLES` = 2 | sign-off `size`, run 008 |
| Testbench, coverage, mutants | pass | pass | sign-off `bench`, `coverage`, `mutants`, run 008 |
| Output stall identity | stalled outputs equal the unstalled run | both ports equal by digest (pred_out 32.5%, mv 32.3% of cycles stalled) | sign-off `bench` (`stalls` run), run 008 |
| DRC and LVS | clean | both pass; the deck ran on 66 of 330 windows, and 26,481 markers in 17 rules that stock blocks also break are not judged | sign-off `drc`, `lvs`, run 008 |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review
(`doc/`), the bit-exact C model and its generated cases, the RTL at full size,
the self-checking testbench with fourteen runs (all pass, with coverage and
mutants in CI), the constraints for the `func` and `shift` modes, the flow
from synthesis to GDS with scan chains, macros, pins, power grid, clock tree
and repair hooks, the content-keyed stage runner, the project's own checks
with a fault for each, the hand-off closure report (`doc/closure_report.rst`)
and the hand-off views (`make views`, run 008). Run 007's two misses are
closed: the fetch-phase select now has one register per window bank, the
broadcast row copies are kept through synthesis, and the flow repairs after
the clock-gate split and with margins over the estimate-to-extraction gap.

Open:
- Clock insertion at SS is 351.8 ps against the specification's 350 ps, on an
  SRAM clock pin, with registers up to 350.6 ps (`make check-clock-tree`, run
  008; skew 63.7 ps is within 80, and TT and FF pass). Run 007 had 347.4 ps.
  The gated branches, which the register branch's delay buffers balance, were
  not shortened. Because the check fails on the clean database, sign-off's
  `faults` check can't show it failing on its planted fault, and that item is
  the one row in `signoff/pending`.
- Release 1.0: `signoff run --release` has not been run, and the README's
  figures have not been rebuilt from a fresh clone with `make signoff`.
- The ECO stage (`make eco`) times the routed database on sign-off's own SPEF
  and repairs it, and its router step routes only the changed nets with every
  other net's wiring held as obstructions. That step routed 40 nets of run 007
  clean, with no overlap, in 15 minutes, but on run 007's ECO (74 nets, 36 new
  cells) it first crashed on the new cells' pins and then ran out of memory
  beside the flow's own router. No ECO database exists, and run 008 needs none.
- The clock tree meets insertion and skew, but its register branch still
  carries three delay buffers and two root buffers in series to balance the
  gated branches, and the planned M6 and M7 trunk with a non-default rule is
  not built (the specification's clocking section gives the reason).
- The size is 82,015 synthesized cells against the planned 50,000. The search
  unit and the fit are larger than estimated (run 001). `LANE_SAMPLES` stays
  at 2.
- The fit runs once at the start vector. When the start vector is several
  samples off, part of the motion is folded into the LIC offset, and the search
  then often stops short of the true displacement. The reference model shows
  this on synthetic data. It follows the specified order of fit and search.
- The sign-off RTL check leaves three compare points of the divider's remainder
  to 20,000 random cycles instead of a proof.
- The DRC deck runs on 66 of the die's 330 windows, as sign-off draws them.
  Runs of the `drc` check with seeds 11 and 12 (`--only drc --seed N`, own
  `--out`) were started on run 008 and had checked 58 and 55 of their 66
  windows when this commit was made; their results are not recorded.
- The `mv` side of the output stall is exercised only by the `mv_backpressure`
  and `long_stall` runs, which compare with the model; a random third of stall
  cycles never fills the `mv` FIFO to its threshold in the `stalls` run.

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
| `make bench` | Runs the fourteen testbench runs under `signoff` |
| `make function` | Runs the testbench, coverage and mutants under `signoff` (the goals need the layout's die area, so the whole run judges them) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Runs the flow to that stage in `build/flow`; a stage runs again only when the content of its inputs changes |
| `make signoff` | Runs the flow to GDS, `signoff run`, the project's own checks, their faults and the views; fails at the end if any step failed. With `ECO=1` it runs the ECO stage first and judges its database, and `SIGNOFF_FLAGS="--release --record"` makes the sign-off run the release run |
| `make eco` | Extracts the routed database with sign-off's parasitics step, repairs it on that SPEF and routes the changed nets (variant `base_eco`) |
| `make own-checks` | Runs the project's own checks on the final database |
| `make check-faults` | Plants one fault for each own check and expects each check to fail |
| `make views` | Writes the hand-off views into `build/views/`: GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF, and the SDC of both modes |
| `make check-views-read` | Reads the views in `build/views/` as the top does: LEF pins, supply straps and obstructions, the timing models' port arcs against the budgets, and the SDC files |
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
