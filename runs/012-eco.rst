===============================================================
Run 012: release 1.1, the offset clamp as an ECO on release 1.0
===============================================================

Run 012 makes release 1.1: the LIC offset of every component is clamped to
-512 to 511 (Aloe-LIC specification, Fit arithmetic, step 4), as a scripted
functional ECO on the routed database of release 1.0. It ran in one checkout on
a 15-core machine with 47 GB, in these steps:

1. ``make final`` rebuilt release 1.0's database from synthesis to GDS in an
   empty ``build/`` (commit f23ed42's flow and RTL, which commit bd6ae27 leaves
   unchanged).
2. ``make eco-synth``, ``eco-mutant``, ``eco-bench`` (on the patched RTL, on
   the patched RTL's synthesis and on the ECO's netlist) ran on the patches in
   ``eco/``.
3. ``make eco-stage`` ran the ECO on the routed database (three tries, below;
   the third, variant ``base_eco``, is the one signed off here).
4. ``make signoff ECO=1 RECORD=1 RELEASE=1 JOBS=8`` (commit af151b1, in the
   same checkout, with the flow and ECO stages already built and kept by their
   content keys) signed off release 1.0's configuration on its own database,
   then the ECO's configuration, and ran the own checks, their faults, the
   views and the views reader on the ECO's database.

A single call from a fresh clone with an empty ``build/`` was not run for
release 1.1 (it would take about three hours on this machine); see the
README's open list.


What the patches change
=======================

The RTL patch keeps the fit's 48 offset registers (``u_fit.u_solve.offset``,
three components of 16 bits) with their release names and full values, and
clamps each component where the registers are read, so the search and apply
both take the clamped offset. The model patch clamps the offset in the model,
the case patch adds a ``clamp`` case set that reaches both bounds in luma and
chroma, through the search and through apply, and the bench patch lets a run
take its cases from another folder. On the patched sources:

- ``make eco-model``: the patched model's tests pass; the patched generator run
  on the release model misses all 8 clamp goals and writes the committed cases.
- ``make eco-bench``: 12 of 12 runs pass on the patched RTL, 12 of 12 on its
  synthesis (``eco_rtl/1_2_yosys.v``) and 12 of 12 on the ECO's final netlist.
- ``make eco-mutant``: 4 of 4 killed (bounds 510 and -511, the chroma clamp
  left out, and the release RTL without the clamp).
- ``make eco-synth``: every register, clock gate and macro of the release
  synthesis is kept and none is added. At SS with ideal clocks and no wires the
  worst setup slack to the 48 offset registers is 94.0 ps in the release
  synthesis and 156.5 ps in the patched one, since the registers' inputs did
  not change.


What the ECO script does
========================

``flow/eco_clamp.tcl`` opens the release ``6_final.odb``, times it on the SPEF
that sign-off's parasitics step extracts from it (``make eco-extraction``), and:

1. finds the 48 offset registers by name, and for each one the pins that read
   its inverted output ``QN``. A pin stays on the raw value if it is a scan
   input (or a buffer of the scan chain) or part of the register's enable
   feedback: the cells within four levels after ``QN`` and four before ``D``.
   Inverters of the feedback are followed to the readers behind them. Each
   register has one reader, a gate in front of the parameter queue.
2. adds 87 cells named ``eco_clamp_c<component>_*``, 29 per component: a sign
   buffer and its inverter, six XNOR2 that compare bits 9 to 14 with the sign,
   two AND3 and an AND2 that form "in range", a NOR2 that forms "set to 511",
   nine AO21 that give the inverted clamped bits 0 to 8, and an inverter for
   each bit whose reader takes the true polarity (eight per component). Bits 9
   to 14 of the clamped value equal the sign, so their readers move to the sign
   buffer or its inverter; bit 15 is unchanged. All are LVT.
3. places them beside the registers and readers, and legalizes only them: the
   fillers are taken out first and put back everywhere except under new cells
   (291 left out, 279 new fillers placed by the finish step), and every placed
   cell is locked.
4. lowers every input port's minimum input delay by 20 ps and repairs hold with
   a 2 ps margin, which added 118 hold buffers (HB4xp67), then restores the
   delays.
5. takes up the wires of every net whose pins changed: 396 nets.

Timing in the script's own view (sign-off's SPEF, Steiner estimates for the
changed nets, worst of the slow and fast corners):

================================  ===========  ==========
Step                              Setup (ps)   Hold (ps)
================================  ===========  ==========
Release database                  +32.6        +5.4
Clamp inserted                    +32.6        +5.4
Port minimum delays lowered 20    +32.6        -14.6
Hold repaired, delays restored    +21.3        +11.9
================================  ===========  ==========

Through the clamp, the worst setup path (``offset[47]`` to the parameter queue)
has +410.0 ps at SS and the worst hold path +42.1 ps at FF. The setup figure
after repair is a window-loader register behind the ``win_data`` port, whose
input delay the hold buffers lengthened; the hold figure is a window bank's
address pin at FF.


The ECO route
=============

``flow/eco_clamp_route.py`` crops the block to windows 5 um around each changed
net, holds every other net's wiring in the windows as routing blockages, routes
the changed nets there in detail (``detailed_route`` at 14 threads, 10 passes
at most) and copies their wires back into the full block. Where violations
remain, the nets whose held wiring lies within 0.5 um of them are given back
to the router with their wires taken up, and it runs again.

========================================  ==========  ============  =========
Route                                     Nets        Wall clock    Peak RSS
========================================  ==========  ============  =========
ECO, first pass (10 violations left)      396         7 min 02 s    21.1 GB
ECO, second pass (clean)                  468         8 min 03 s    26.6 GB
ECO, both                                             15 min 05 s
Release 1.0, full route (``5_2_route``)   all         40 min 26 s   30.9 GB
========================================  ==========  ============  =========

All four at 14 threads on this machine; the full route is this run's rebuild
of release 1.0 (step 1). The ECO route takes 37% of the full route's time but
most of its memory, since the held wiring becomes about 1.7 million blockages.
The second pass gave back 72 held nets, four of them clock nets
(``clknet_1_0__leaf_u_fit.gated_clk_copy3``, ``clknet_4_13_0_core_clk_regs``,
``clknet_leaf_103_core_clk_regs``, ``clknet_leaf_41_core_clk``), whose cells,
places and sinks are unchanged.

``flow/eco_clamp_check.py`` then reads both final netlists: each of the 48
readers reads the clamped bit in its polarity from the component's 16
registers alone (98,304 cases), and the 157 feedback cells and scan loads are
unchanged. ``ECO check PASS``.


What failed on the way
======================

- The first ECO of this session moved every non-scan load of the registers,
  including the enable feedback. The bench and gate-level simulation passed,
  because the clamp is idempotent, but sign-off's ``equiv`` and ``rtl`` found
  45 registers whose next state differed (bit 15 of each component was not
  moved). The script now keeps the feedback.
- That ECO held the other nets as special nets in the cropped copy. The router
  reported no violation, but sign-off's ``routing``, ``lvs`` and ``drc`` found
  5 shorts and 38 corner-spacing violations around the clamp: the router had
  put vias of the changed nets onto held special wires. Blockages in their
  place are respected.
- With blockages, the first pass ended with 10 violations (two shorts against
  blockages and end-of-line spacing between ``in_range`` and ``set_one`` at
  two AO21 pins); the second pass, with the nearby held nets given back, was
  clean in the router's view. Sign-off still found the same 4 shorts and 9
  spacing violations (below): the router put access vias of new cells onto
  held M2 wiring that crosses them (``_005301_``'s VIA23 at 97.713, 97.389 um
  lies on a blockage from ``net9018``'s M2 wire), and it keeps only plain
  spacing from blockages, not the corner and end-of-line rules.
- The earlier clamp ahead of the registers (before this run) missed setup at
  SS by 44.2 ps.
- The first ``make signoff ECO=1`` call of this run failed the release
  configuration's ``faults``: the fault copies inherited the call's exported
  settings (the patched RTL for the four-state check, and the real
  ``build/checks``, which two parallel runs then shared). Sign-off runs now
  start without them.
- ``flow/eco_clamp_check.py`` was seen to fail on two bad inputs: the release
  netlist in place of the ECO's (``_114825_/B reads 0 for offset 0x0200``) and
  the first ECO's netlist (``feedback cell _110969_ ... changed``).


Sign-off
========

Release 1.0's configuration on its own database, in the call (plain run and
``--release`` run)::

    SIGNOFF FAIL aloe_lic (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

Its ``faults`` check failed on ``four_state_reset``: the fault copies
inherited the call's ``ECO=1``, so the four-state check read the patched RTL
instead of the faulted one. Commit 2452da6 starts sign-off without the command
line's variables; ``signoff run signoff/aloe_lic.toml -D variant=base --only
faults`` then gave ``PASS faults 7 of 7``. Its figures equal run 011's
(``record`` 18 of 18 within the bars; every figure of the line is the same).

The ECO's configuration, record run::

    SIGNOFF FAIL aloe_lic_eco (not signed off): 28 passed; failed: routing, lvs; not applicable: antenna, rebuilt, levels, record

    bench_cycles_per_block=229 bench_dependent_cycles_per_block=388 bench_deadline_cycles_per_block=229
    synth_cells=81786 die_area_um2=30485 core_area_um2=28665 cell_area_um2=12183 wire_length_um=4.4829e+05
    power_mw=69.758 period_ns=1 setup_slack_ns=0.01967 hold_slack_ns=0.011943 timed_endpoints=40796
    exceptions=6 excepted_endpoints=4 max_delays_ns=1

- Passing: ``equiv`` (6 of 6, the ECO netlist against ``eco_rtl/1_synth.v``),
  ``rtl`` (against the patched RTL), ``frozen`` (ports, pins, pin order,
  outline, clock tree, placement: 0 changes), ``goals`` (``cells_added`` 205,
  ``nets_rerouted`` 459 against 468), ``bench`` and ``gatesim`` (12 runs each,
  the clamp run among them, on the synthesis and the final netlist), ``slack``,
  ``drc`` (66 windows), ``faults`` (7 of 7) and the rest.
- ``routing`` failed: Short/M2 4, Corner_Spacing/M4 2, Lef58EolKeepOut/M2 3,
  Lef58EolKeepOut/M3 3, Lef58SpacingEndOfLine/M3 1, all within about 3 um of
  the clamp cells except one at 126.8, 79.3 um (a hold buffer's net).
- ``lvs`` failed on the same 4 shorts: ``_005301_`` to ``net9018``,
  ``_005302_`` to ``net16221``, ``_005300_`` to ``_043863_``, ``_002009_`` to
  ``eco_clamp_c0_sign_out``.

Timing against release 1.0 (sign-off, ``func``):

==================================  ===========  ==========================
Figure (sign-off, ``func``)         Release 1.0  ECO
==================================  ===========  ==========================
Setup, SS                           +32.6 ps     +19.7 ps (``win_data[7]``)
Setup, TT                           +136.7 ps    +136.8 ps
Setup, FF                           +183.5 ps    +183.2 ps
Hold, SS                            +30.3 ps     +42.7 ps
Hold, TT                            +15.4 ps     +25.2 ps
Hold, FF                            +5.8 ps      +11.9 ps
Worst hold from an input port, FF   +5.8 ps      +21.4 ps
==================================  ===========  ==========================

The port figures come from ``flow/eco_timing.tcl`` at FF on sign-off's FF
SPEF of each database (``runs/012-port-hold.txt``). The worst hold at FF is
now a register path to a window bank's address (+11.9 ps), which the ECO did
not touch.

The own checks on the ECO database, in the call: four-state (on the patched
RTL), scan shift, Vt mix, utilization and clock tree passed; the closure report
failed with 4 misses, sign-off FAIL and LVS among them, and found no starting
utilization figure in the ECO's sign-off report (``runs/012-closure-report.rst``,
generated by ``make check-closure-report`` and copied here, since
``doc/closure_report.rst`` stays release 1.0.1's). The own checks' faults were caught 6 of 6.
The views were written from the ECO database (``VIEWS PASS``) and read back
(``VIEWS READ PASS``: pins, straps, port budgets at the clock arrival view's
means, SDC, and the integration notes' clock table, which the ECO's clock
arrival matches). Of the views reader's two faults, ``mean_removed`` was caught
and ``mean_moved`` was missed: it moves the FF mean so that the hold budget of
``pred_in_data[40]`` fails by the margin release 1.0.1 had, and the ECO's port
hold buffers have widened that margin past the move. The fault is sized for
release 1.0.1's views and stays as it is; it is a listed miss on the ECO's
views. The ECO configuration's ``--release`` run gave
``SIGNOFF FAIL aloe_lic_eco (not signed off): 29 passed; failed: routing, lvs``.
The call ended with status 2.


Next try
========

Variant ``base_eco2`` (``make eco ECO_VARIANT=base_eco2``, this commit's
scripts) also routes again the 243 held nets whose M1 or M2 wiring crosses a
new or changed cell. Its ECO step gave the same 87 clamp cells
and 118 hold buffers; its cropped route held 1,406,260 blockages and stayed at
13 violations over its first passes, and was then killed by the kernel for
memory at 28 GB, since the sign-off call above ran beside it. Nothing is
recorded from it. The remedy still to try is a repair pass of the detailed
router on the full block after the splice, which sees every rule between real
nets.
