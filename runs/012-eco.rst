==============================================================
Run 012: release 1.1, the offset clamp as an ECO on release 1.0
==============================================================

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
   the third is the result).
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
  clean.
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

SIGNOFF_RESULTS
