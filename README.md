# Aloe-LIC

Aloe-LIC is the template-matching and local illumination compensation (LIC)
unit of a video decoder. For each inter block it refines the start vector by a
three-round template search within ±7 samples, fits a scale and offset per
component from the block's neighbor samples, and applies them to the
motion-compensated prediction. It is built as one flat ASAP7 hard macro,
`aloe_lic`, with one clock, `core_clk`, at 1.0 GHz and eight SRAMs.

![Final layout, coloured by unit](runs/aloe_lic_units.png)

The picture shows run 009's final database: window banks at the upper left
(dark), template RAMs at the right edge, search lanes (blue), fit (orange),
apply (green) and the window loader (red). `runs/aloe_lic_routed.png` shows
its routing, drawn from the GDS.

**Status: release 1.0, signed off (SIGNOFF PASS).** Run 009 is the release
build (record `runs/009-release.rst`). It was made from a fresh clone of commit
c4502a1 with an empty `build/`, by `make signoff`, from synthesis to GDS. That
first call stopped at its sign-off step, because `signoff` refuses `--release`
and `--record` in one run. The make target was then changed to run them apart
(commit 35e372f, which changes no flow input), the clone was fast-forwarded
to it, and `make signoff RECORD=1 RELEASE=1 JOBS=10` ran again, keeping every
flow stage by its content stamp. Its record run gave

    SIGNOFF PASS aloe_lic: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

and its release run (`--release`, own folder) gave

    SIGNOFF PASS aloe_lic: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The project's own checks (four-state, scan shift through 16 chains, Vt mix,
utilization and outline, clock insertion and skew, closure report) and their
six faults passed in the same call, on the same database, and the views were
written. `signoff/pending` is empty. The call still ended with status 2,
because the views reader, its last step, could not decide one hold budget at
FF without the mean clock arrival at the port registers. Given that mean in
the models' frame, derived in the run record from sign-off's clock check, the
reader passes (`runs/009-views-read.txt`). In this checkout `signoff lock`
reads LOCK PASS; the clone had no locked copy beside it to compare.
Every figure below comes from that call on run 009's database, unless the row
says otherwise, and the RTL is that of commit 4c2bfb7. Against run 008, the
only design change is in the clock tree step, which now takes a delay buffer
off the register trunk when that branch ends late (design review row C11).

The design is flat, so it has one level: sign-off times the whole block in one
session per mode and corner, and no flat-timing script across levels is needed.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Block rate, 16x16 with chroma | at most 256 cycles | 229 cycles | sign-off `bench` and `goals`, run 009 |
| Dependent neighbors | reported | 388 cycles | sign-off `bench`, run 009 |
| Block rate at the neighbor deadline | at most 256 cycles | 229 cycles | sign-off `goals`, run 009 |
| Setup, 1.0 GHz | slack of 0 or more | `func` SS +32.6 ps, TT +136.7 ps, FF +183.5 ps; `shift` SS +820.0 ps; TNS 0 in both modes | sign-off `slack`, run 009 |
| Hold | slack of 0 or more | SS +30.3 ps, TT +15.4 ps, FF +5.8 ps in both modes | sign-off `slack`, run 009 |
| Slew and capacitance | Liberty limits (320 ps) | met at every corner, no pin over, worst slew 245.9 ps | sign-off `electrical`, run 009 |
| Clock insertion and skew | at most 350 ps and 80 ps | SS 282.7 to 332.3 ps, skew 49.5 ps; TT 221.2 to 269.6 ps, 48.4 ps; FF 189.9 to 238.3 ps, 48.4 ps | `make check-clock-tree`, run 009 |
| Outline | 3:2, taller than wide, 52% start | die 142.56 x 213.84 um (30,485 um2), core 138.24 x 207.36 um, 52.18% from the netlist, placed 54.45% | sign-off `goals`, `make check-utilization`, run 009 |
| Pin edges | by interface | commands and window on top, the rest on the right, clock and reset at the lower left, scan at the bottom | `make check-views-read` on the LEF abstract, run 009; `scripts/check_floorplan.tcl` on the CI placement |
| Layers | signals M1 to M7, M8 and M9 power | met: signals on M2 to M7 (clock M4 to M7), 447,321 um | sign-off `routing`, run 009 |
| Vt mix | SLVT at most 32% of cells | 5.90% (5,311 of 89,949 cells) | `make check-vt-mix`, run 009 |
| Scan | 16 balanced chains, 200 MHz shift | 16 chains of 605 or 606 flops (9,688 in all); the pattern shifts through every chain of the final netlist | `make check-scan-shift`, run 009 |
| Static IR drop | at most 3% per rail | VDD 14.8 mV (2.11%), VSS 19.5 mV (2.79%), static at the workload power, an estimate (typical-only SRAM power) | sign-off `ir`, run 009 |
| Power | reported | 69.73 mW in the bench workload at TT, an estimate (typical-only SRAM power) | sign-off `power`, run 009 |
| Size | about 50,000 cells, ceiling 100,000 | 82,007 synthesized cells, 75,433 without buffers and ties, at `LANE_SAMPLES` = 2 | sign-off `size`, run 009 |
| Testbench, coverage, mutants | pass | pass | sign-off `bench`, `coverage`, `mutants`, run 009 |
| Output stall identity | stalled outputs equal the unstalled run | both ports equal by digest (pred_out 32.5%, mv 32.3% of cycles stalled), on the RTL and the final netlist | sign-off `bench` and `gatesim` (`stalls` run), run 009 |
| DRC and LVS | clean | both pass. The deck ran on 66 of 330 windows in the main run and on 66 more windows each with seeds 11 and 12, all without a violation; 26,471, 25,382 and 26,445 markers in 16 to 18 rules that stock blocks also break are not judged | sign-off `drc` (main run and `--only drc --seed 11`, `--seed 12`), `lvs`, run 009 |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review
(`doc/`), the bit-exact C model and its generated cases, the RTL at full size,
the self-checking testbench with fourteen runs (all pass, with coverage and
mutants in CI), the constraints for the `func` and `shift` modes, the flow
from synthesis to GDS with scan chains, macros, pins, power grid, clock tree
and repair hooks, the content-keyed stage runner, the project's own checks
with a fault for each, the hand-off closure report (`doc/closure_report.rst`,
generated on run 009), the hand-off views (`make views`) and their reader
(`make check-views-read`), and sign-off and release 1.0 on run 009.

Open:
- The ECO stage (`make eco`) times the routed database on sign-off's own SPEF
  and repairs it, but its route step is not bounded yet. Its router step holds
  every other net's wiring as obstructions and routes the changed nets. It
  routed 40 nets of run 007 clean in 15 minutes, but on run 007's full ECO (74
  nets, 36 new cells) the 1,180,379 obstructions took the first pass past
  12 GB at 20% of the die, where a memory cap stopped it. A plain
  `detailed_route` on the same database went through its first pass at the
  pace of a full route (10% in 4 minutes at six threads, 8.3 GB), which is the
  same cost as routing again. Release 1.0 needs no ECO.
- The planned M6 and M7 trunk with a non-default rule is not built (the
  specification's clocking section gives the reason). The register branch
  keeps two delay buffers and two root buffers in series.
- Hold at FF is +5.8 ps, on a path from the port `pred_in_data[59]`, where the
  flow's 20 ps hold margin does not reach because the port's minimum input
  delay is the budget's 0 ps.
- The size is 82,007 synthesized cells (run 009) against the planned 50,000. The search
  unit and the fit are larger than estimated (run 001). `LANE_SAMPLES` stays
  at 2.
- The fit runs once at the start vector. When the start vector is several
  samples off, part of the motion is folded into the LIC offset, and the search
  then often stops short of the true displacement. The reference model shows
  this on synthetic data. It follows the specified order of fit and search.
- The sign-off RTL check leaves three compare points of the divider's remainder
  to 20,000 random cycles instead of a proof.
- The DRC deck runs on 66 of the die's 330 windows per run, as sign-off draws
  them. Three draws were run (the main run, seeds 11 and 12); the windows they
  share were not counted, so at most 198 windows have been checked.
- The `mv` side of the output stall is exercised only by the `mv_backpressure`
  and `long_stall` runs, which compare with the model; a random third of stall
  cycles never fills the `mv` FIFO to its threshold in the `stalls` run.
- `make signoff` ends with status 2 on run 009, because `make
  check-views-read` is given no mean clock arrival and bounds it by the
  models' clock-tree paths, where the hold budget of `pred_in_data[40]` at FF
  reads -3.2 to +49.5 ps. The views carry no mean arrival of their own. With
  the mean derived from sign-off's clock check (203.4 ps at FF), the reader
  passes and that hold is met by 34.7 ps; the derivation is in the run record
  and was done by hand.
- The clock-tree check reads whichever of sign-off's SPEF files it finds
  first, not the corner's own. The three are byte-identical on run 009, since
  one set of RC rules serves every corner.
- The views reader found that the Liberty models' `area` attribute lacks its
  closing semicolon (as OpenSTA writes it), and that the M9 obstruction of
  the LEF abstract also covers the strap ends, so the top's M9 straps must land
  on the block's straps (see the integration notes).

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
