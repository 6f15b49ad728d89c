# Aloe-LIC

Aloe-LIC is the template-matching and local illumination compensation (LIC)
unit of a video decoder. For each inter block it refines the start vector by a
three-round template search within ±7 samples, fits a scale and offset per
component from the block's neighbor samples, and applies them to the
motion-compensated prediction. It is built as one flat ASAP7 hard macro,
`aloe_lic`, with one clock, `core_clk`, at 1.0 GHz and eight SRAMs.

![Final layout, coloured by unit](runs/aloe_lic_units.png)

The picture shows run 009's final database, to which run 010's is
byte-identical: window banks at the upper left (dark), template RAMs at the
right edge, search lanes (blue), fit (orange), apply (green) and the window
loader (red). `runs/aloe_lic_routed.png` shows its routing, drawn from the GDS.

**Status: release 1.0.2 is signed off (SIGNOFF PASS) at commit 419d187;
release 1.1 is built but not signed off.** Release 1.0.2 keeps release 1.0's
database and times `scan_en` in the shift mode, which both modes had held
constant, and its timing models carry the arcs of `scan_en`. Run 014 (record
`runs/014-scan-enable.rst`) rebuilt the database in this checkout from an empty
`build/` with `make final`, with the router's and sign-off's figures of run
011, and then ran `make signoff RECORD=1 RELEASE=1 JOBS=8`, which ended with
status 0 after 1 h 23 min. Its record run gave

    SIGNOFF PASS aloe_lic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and its release run (`--release`, own folder) gave

    SIGNOFF PASS aloe_lic: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks, their six faults, the views, the views reader and its three
faults passed in the same call. The 9,924 scan-enable and test-enable pins
have setup +3,308.7 ps at SS and hold +15.3 ps at FF from `scan_en`, so no
repair was needed. `doc/closure_report.rst` came out byte-identical to the
committed file. Run 014 was not a fresh clone.

Release 1.1 (the LIC offset clamp as an ECO on release 1.0's routed database)
was judged in run 012 (record `runs/012-eco.rst`) at commit 16e7fe8, with the
constraints of release 1.0.1. `make signoff ECO=1 RECORD=1 RELEASE=1 JOBS=8`
then gave

    SIGNOFF FAIL aloe_lic_eco (not signed off): 28 passed; failed: routing, lvs; not applicable: antenna, rebuilt, levels, record

`equiv` proves the ECO's netlist against the patched RTL's synthesis, `rtl`
against the patched RTL, `frozen` keeps ports, pins, pin order, outline, clock
tree and placement, and the goals on `cells_added` (205) and `nets_rerouted`
pass. Setup is met at +19.7 ps (SS), hold at +11.9 ps (FF), and the worst hold
at an input port at FF rose from +5.8 to +21.4 ps. What fails is the ECO route:
4 shorts and 9 spacing violations between the rerouted nets and the wiring that
the route held, around the clamp cells. The ECO's scripts and patches
(`flow/eco_*`, `eco/`) stay in the tree outside CI, and were not run again
with release 1.0.2's constraints. See the open list.

**Release 1.0.1: signed off (SIGNOFF PASS), commit abb030f.** Run 011
is the release build (record `runs/011-release.rst`). A fresh clone of commit
abb030f with an empty `build/` and the locked limits beside it ran
`make signoff RECORD=1 RELEASE=1 JOBS=10` once, from synthesis to GDS, sign-off,
the own checks and the views. The call ended with status 0 after 1 h 58 min on
a 15-core machine. Its record run gave

    SIGNOFF PASS aloe_lic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and its release run (`--release`, own folder) gave

    SIGNOFF PASS aloe_lic: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's own checks (four-state, scan shift through 16 chains, Vt mix,
utilization and outline, clock insertion and skew, closure report), their six
faults, the views, the views reader and its two faults passed in the same call,
on the same database. `runs/signoff.csv` and `doc/closure_report.rst` came out
byte-identical to the committed files. `signoff/pending` is empty. Release
1.0.1 changes no design input against release 1.0 (run 009), and the database
and sign-off figures of runs 010 and 011 are equal to run 009's. What it adds is
the clock arrival view, `aloe_lic_clock.csv`, written with the timing models,
from which the views reader takes the mean clock arrival, so that no figure is
given by hand. Run 010 made the same database in two calls (`runs/010-release.rst`).
Every figure below comes from run 011 unless the row says otherwise, and the
RTL is that of commit 4c2bfb7. Run 014 gave the same figures on the same
database.

The design is flat, so it has one level: sign-off times the whole block in one
session per mode and corner, and no flat-timing script across levels is needed.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Block rate, 16x16 with chroma | at most 256 cycles | 229 cycles | sign-off `bench` and `goals`, run 011 |
| Dependent neighbors | reported | 388 cycles | sign-off `bench`, run 011 |
| Block rate at the neighbor deadline | at most 256 cycles | 229 cycles | sign-off `goals`, run 011 |
| Setup, 1.0 GHz | slack of 0 or more | `func` SS +32.6 ps, TT +136.7 ps, FF +183.5 ps; `shift` SS +820.0 ps; TNS 0 in both modes | sign-off `slack`, run 011 |
| Hold | slack of 0 or more | SS +30.3 ps, TT +15.4 ps, FF +5.8 ps in both modes | sign-off `slack`, run 011 |
| `scan_en` in `shift`, 20% of 5.0 ns | slack of 0 or more | 9,924 scan-enable and test-enable pins: setup SS +3,308.7 ps, hold FF +15.3 ps | sign-off `slack` (`timing/shift`), run 014 |
| Slew and capacitance | Liberty limits (320 ps) | met at every corner, no pin over, worst slew 245.9 ps | sign-off `electrical`, run 011 |
| Clock insertion and skew | at most 350 ps and 80 ps | SS 282.7 to 332.3 ps, skew 49.5 ps; TT 221.2 to 269.6 ps, 48.4 ps; FF 189.9 to 238.3 ps, 48.4 ps | `make check-clock-tree`, run 011 |
| Outline | 3:2, taller than wide, 52% start | die 142.56 x 213.84 um (30,485 um2), core 138.24 x 207.36 um, 52.18% from the netlist, placed 54.45% | sign-off `goals`, `make check-utilization`, run 011 |
| Pin edges | by interface | commands and window on top, the rest on the right, clock and reset at the lower left, scan at the bottom | `make check-views-read` on the LEF abstract, run 011; `scripts/check_floorplan.tcl` on the CI placement |
| Layers | signals M1 to M7, M8 and M9 power | met: signals on M2 to M7 (clock M4 to M7), 447,321 um | sign-off `routing`, run 011 |
| Vt mix | SLVT at most 32% of cells | 5.90% (5,311 of 89,949 cells) | `make check-vt-mix`, run 011 |
| Scan | 16 balanced chains, 200 MHz shift | 16 chains of 605 or 606 flops (9,688 in all); the pattern shifts through every chain of the final netlist | `make check-scan-shift`, run 011 |
| Static IR drop | at most 3% per rail | VDD 14.8 mV (2.11%), VSS 19.5 mV (2.79%), static at the workload power, an estimate (typical-only SRAM power) | sign-off `ir`, run 011 |
| Power | reported | 69.73 mW in the bench workload at TT, an estimate (typical-only SRAM power) | sign-off `power`, run 011 |
| Size | about 50,000 cells, ceiling 100,000 | 82,007 synthesized cells, 75,433 without buffers and ties, at `LANE_SAMPLES` = 2 | sign-off `size`, run 011 |
| Testbench, coverage, mutants | pass | pass | sign-off `bench`, `coverage`, `mutants`, run 011 |
| Output stall identity | stalled outputs equal the unstalled run | both ports equal by digest (pred_out 32.5%, mv 32.3% of cycles stalled), on the RTL and the final netlist | sign-off `bench` and `gatesim` (`stalls` run), run 011 |
| DRC and LVS | clean | both pass. The deck ran on 66 of 330 windows in the main run and on 66 more windows each with seeds 11 and 12 on run 009's identical layout, all without a violation; 26,471, 25,382 and 26,445 markers in 16 to 18 rules that stock blocks also break are not judged | sign-off `drc` and `lvs`, run 011; `--only drc --seed 11`, `--seed 12`, run 009 |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review
(`doc/`), the bit-exact C model and its generated cases, the RTL at full size,
the self-checking testbench with fourteen runs (all pass, with coverage and
mutants in CI), the constraints for the `func` and `shift` modes, the flow
from synthesis to GDS with scan chains, macros, pins, power grid, clock tree
and repair hooks, the content-keyed stage runner, the project's own checks
with a fault for each, the hand-off closure report (`doc/closure_report.rst`,
generated on runs 010 and 011), the hand-off views (`make views`) with the clock
arrival view, their reader (`make check-views-read`), and sign-off and
release 1.0.1 on run 011, and sign-off of release 1.0.2 on run 014.

Open:
- Release 1.0.2 was built and signed off in this checkout in two calls
  (`make final`, then `make signoff RECORD=1 RELEASE=1`), not from a fresh
  clone in one call. Its database has run 011's router and sign-off figures,
  but was not compared byte by byte with run 011's.
- The release 1.1 configuration (`signoff/aloe_lic_eco.toml`) includes the
  same shift mode and crossing entries as release 1.0.2, but its database was
  not rebuilt and it was not run with them; its last run is run 012's.
- Release 1.1 is not signed off. Its ECO route leaves shorts and spacing
  violations that its own router did not report: the route runs on a cropped
  copy in which every other net's wiring is held as routing blockages, and the
  router put access vias of the new cells onto held wiring that crosses them,
  and kept only the plain spacing from blockages (corner and end-of-line rules
  are broken). A second try that also routes again every net crossing a new
  cell on M1 or M2 was started (variant `base_eco2`, see `runs/012-eco.rst`);
  it stayed at 13 violations and was killed by the kernel for memory while the
  sign-off call ran beside it, so nothing is recorded from it. The remedy still
  to try is a repair pass of the detailed router on the full block after the
  splice.
- On the ECO's views, the views reader's fault `mean_moved` is missed: it moves
  the FF mean by the hold margin that release 1.0.1 had at `pred_in_data[40]`,
  and the ECO's port hold buffers widened that margin. `mean_removed` is caught.
- Release 1.1 from a fresh clone in one call (`make signoff ECO=1 RECORD=1
  RELEASE=1`) was not run; run 012's call reused this checkout's flow and ECO
  results. Its views (`build/views/`) and closure report were written from the
  failing ECO database; `doc/closure_report.rst` and the integration notes
  still describe release 1.0.1, and run 012's closure report is kept as
  `runs/012-closure-report.rst`. The closure report also found no starting
  utilization figure in the ECO's sign-off report.
- `runs/signoff.csv` holds the ECO configuration's figures from run 012's
  failing record run; they are to be recorded again once it passes.
- The ECO route is bounded but not small: 15 min and 26.6 GB at fourteen
  threads against 40 min and 30.9 GB for the full route on the same machine,
  since the held wiring becomes 1.4 to 1.7 million blockages.
- The clamp reaches only luma through the search, since the search uses the
  luma fit alone. The clamp also acts in the release workload cases (7 of their
  96 fits lie above 511), not only under strong brightness changes.
- The planned M6 and M7 trunk with a non-default rule is not built (the
  specification's clocking section gives the reason). The register branch
  keeps two delay buffers and two root buffers in series.
- Release 1.0.1's hold at FF is +5.8 ps, on a path from the port
  `pred_in_data[59]`, where the flow's 20 ps hold margin does not reach because
  the port's minimum input delay is the budget's 0 ps. The release 1.1 ECO adds
  that margin (+21.4 ps at the worst port in run 012), but is not signed off.
- The size is 82,007 synthesized cells (run 011) against the planned 50,000. The search
  unit and the fit are larger than estimated (run 001). `LANE_SAMPLES` stays
  at 2.
- The requirements say that search time scales inversely with `LANE_SAMPLES`.
  With the single-port window banks it does not above 2: each bank reads one
  word of four samples a cycle into a cache half of four words, and at 4 every
  line of a round waits for its reads or, at step 4, for the half's refills
  (run 015). Run 013 measured the 8x8, 16x16 and 32x32 searches at 141, 226 to 227
  and 419 cycles at 2, and at 127, 183 and 305 cycles at 4. The 16x16 block
  interval is 229 and 198 cycles, within the 256-cycle limit at both values.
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
- Release 1.0.1's one-call build (run 011) ran on a faster machine than run 010's;
  its stage times compare machines, not flows.
- The timing models count hold at the ports from the clock arrival view's
  mean. At FF the hold budget of `pred_in_data[40]` is met by 22.9 ps there.
  Run 009's record had derived the means by hand as 288.1, 231.6 and
  203.4 ps, 11.8 to 17.5 ps later than the measured 270.6, 217.9 and
  191.6 ps, so its 34.7 ps for that budget was too high.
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
| `make signoff` | Runs the flow to GDS, `signoff run`, the project's own checks, their faults, the views, the views reader and its faults; fails at the end if any step failed. `RECORD=1` records the sign-off run's figures, `RELEASE=1` adds a `--release` run in `build/signoff/release`. `ECO=1` (release 1.1) also signs off release 1.0's configuration on its own database (and with `--release` if `RELEASE=1`), runs the ECO stage, the patched RTL's synthesis and the ECO's design description, and then judges the ECO's database with `signoff/aloe_lic_eco.toml` |
| `make eco-stage` | Release 1.1: runs `make eco` when the routed database, the ECO scripts or their settings changed, and keeps its result otherwise |
| `make eco` | Extracts the routed release database with sign-off's parasitics step, adds the offset clamp and the port hold buffers on that SPEF, routes the changed nets on a cropped copy, writes the GDS (variant `base_eco`) and checks the clamp on the netlists |
| `make eco-sources`, `eco-model`, `eco-design`, `eco-bench`, `eco-mutant`, `eco-synth` | Apply the patches of `eco/` to a copy under `build/eco/src`, test the patched model and cases, write the ECO's design description (`build/eco/design.json`), run the bench on the patched RTL (or on `ECO_NETLIST`), kill the clamp mutants, and synthesize the patched RTL (variant `eco_rtl`) |
| `make own-checks` | Runs the project's own checks on the final database |
| `make check-faults` | Plants one fault for each own check and expects each check to fail |
| `make views` | Writes the hand-off views into `build/views/`: GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF, the clock arrival view, and the SDC of both modes |
| `make check-views-read` | Reads the views in `build/views/` as the top does: LEF pins, supply straps and obstructions, the timing models' port arcs against the budgets at the clock arrival view's mean (`scan_en` at its shift budget), and the SDC files; and compares the clock table of the integration notes with the clock arrival view |
| `make check-views-faults` | Runs the views reader on a clock arrival view without its FF row, on one whose FF mean is too early, and on an FF timing model without hold arcs on `scan_en`, and expects each to fail |
| `make doc-clock-table RUN_NAME=...` | Regenerates the clock table of the integration notes from `build/views/aloe_lic_clock.csv` |
| `make picture` | Draws the final layout by unit and its routing from the GDS into `runs/` (`ECO=1 FLOW_VARIANT=base_eco`: the ECO's, with the clamp cells in magenta) |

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
| `signoff/` | Sign-off configurations (release 1.0 and the release 1.1 ECO, with their shared settings), locked limits and open items |
| `eco/` | Release 1.1: the RTL, model, case and bench patches, their mutants, and the scripts that test and synthesize the patched copy |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, run records, sign-off figures and the layout picture |
