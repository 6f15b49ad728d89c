=============================================
Run 008: broadcast copies and repair margins
=============================================

Run 008 builds the RTL of commit 4c2bfb7 with the flow of commit 3992fb9 from
synthesis to GDS. It carries the fixes for run 007's two sign-off misses.

- The fetch-phase select has one register per window bank
  (``u_search.u_fetch.bank_phase``), each driving only its bank's line-cache
  select. Run 007's sign-off slack report gave setup -1.9 ps at SS on 2 of
  20,024 endpoints (TNS -3.1 ps), both from ``u_search.u_fetch.window_phase[0]``
  through a BUFx10 of 126 loads into a lane's reference register.
- ``keep`` on the broadcast row registers holds the planned copies through
  synthesis. Run 007's netlist had 10 ``scale_row``, 16 ``offset_row`` and 20
  ``current_row`` flops for 30, 48 and 60 in the RTL.
- The tree step runs ``repair_design`` after it splits the clock gates, and
  every repair has margins: slew 30%, capacitance 20%, setup 10 ps and hold
  20 ps. Run 007's sign-off found 123 pins over the 320 ps slew limit on seven
  nets that the flow's estimates had passed. Five were write-queue gate enables
  that the gate split stretched from one x1 driver to four gate copies after
  the last repair.

The bench (14 runs), coverage and mutants passed on this RTL before the run
(``make function``).

Synthesis to global route
=========================

===================================  ==============  ==============
Item                                 Run 007         Run 008
===================================  ==============  ==============
Synthesized cells                    82,427          82,015
``scale_row``, ``offset_row``,       10, 16, 20      30, 48, 60
``current_row`` flops
Fetch-phase select flops             2               6
Starting utilization                 52.17%          52.18%
Worst setup at SS after placement    +4.6 ps         +1.3 ps
(60 ps extra uncertainty)
Slew misses repaired after the       not run         21 (38 buffers,
gate split                                           8 resized)
Setup WNS at SS after the tree       +2.7 ps         +2.6 ps
Hold buffers at the tree             114             95
Slew misses repaired at global       15              36 (15 buffers,
route                                                21 resized)
Setup WNS at SS after global route   +0.46 ps        +10.06 ps
Hold buffers at global route         284             459
Global-route wire                    606,090 um      597,603 um
Routing overflow                     0               0
===================================  ==============  ==============

These are the flow's own figures, on estimated parasitics. Synthesis kept the
copies, and ``window_phase`` itself was merged into one of the three
``bank_phase`` copies, which then also serves the fetch's own phase logic.
Stage times: synthesis 6.1 min, floorplan 3.1 min, placement 33 min, clock
tree 13.2 min, global route with repair 20.8 min.

Detailed route
==============

The first detailed route, at eight threads beside other router jobs, was
ended by the machine's memory limit in its second pass (the kernel stopped
the router at 28.7 GB). The route stage was then run alone from the global
route database at fourteen threads (``do-5_2_route`` and the fill and copy
steps of ``do-route``, with ``NUM_CORES=14``), and the stage runner's stamps
were set from the unchanged inputs (``stage.py --adopt``). The make targets
still give eight threads, so a rebuild with ``make`` routes at eight.

=====  ==========  =========
Pass   Violations  Time
=====  ==========  =========
0      18,239      26.8 min
1      1,598       30.9 min
2      859         14.0 min
3      10          6.7 min
4      0           0.1 min
=====  ==========  =========

The router ended clean after 1 h 26 min (pin access 5.6 min), with 447,784 um
of wire (M2 90,754, M3 187,957, M4 73,170, M5 83,041, M6 10,508 and M7 2,352
um) and a peak of 30.8 GB. The final stage reported setup +14.23 ps at SS and
a slew slack of +55.6 ps on the flow's own extraction, where run 007's final
stage had read -1.86 ps against sign-off's -1.9 ps.

Sign-off
========

``signoff run signoff/aloe_lic.toml --record -j 8`` ran on the final database
with an empty pending list and wrote ``runs/signoff.csv``. Every check passed
but ``faults``:

- ``slack``, all 36 items. Setup in ``func`` at SS is +7.2 ps, from the port
  ``win_data[75]`` through its hold buffer into a window write-queue entry
  register, and run 007's fetch-phase paths no longer lead. Hold is +15.0 ps at
  FF.
- ``electrical``, all 13 items. No pin is over a limit; the worst slew is
  264.4 ps at SS, on a scan enable pin of the prediction FIFO.
- ``faults``, 5 of 7. Two clean copies failed without their fault. The
  clock-tree check fails on the final database itself (see below). The closure
  report, in its new form, reads the sign-off report, which does not yet exist
  while sign-off runs its faults. That check now has a scope that judges the
  watched nets alone (``make check-closure-nets``), which is what its fault
  needs, and the faults entry runs it.

Worst slack per mode and corner (sign-off ``slack`` items, extracted
parasitics, 5% OCV):

=====  ======  ===========  =========
Mode   Corner  Setup        Hold
=====  ======  ===========  =========
func   SS      +7.2 ps      +41.5 ps
func   TT      +108.5 ps    +26.1 ps
func   FF      +164.3 ps    +15.0 ps
shift  SS      +809.6 ps    +41.5 ps
shift  TT      +850.6 ps    +26.1 ps
shift  FF      +874.1 ps    +15.0 ps
=====  ======  ===========  =========

Other figures: static IR drop 14.8 mV on VDD (2.11%) and 19.5 mV on VSS
(2.79%), at 69.74 mW in the bench workload at TT; 447,785 um of signal wire;
82,007 synthesized cells and 12,224 um2 of cells; DRC clean on 66 of the die's
330 windows, with 26,481 markers in 17 rules that stock blocks also break
counted apart and not judged; LVS clean.

Seven nets of run 007
=====================

Run 007's sign-off listed 123 pins over the slew limit on seven nets. In run
008 no pin at any corner is over the limit. Five of the nets were write-queue
gate enables, now repaired at the tree step after the gate split; the other
two were fetch-phase broadcast buffers, now split over the three
``bank_phase`` copies.

==========================================================  ============  ============
Net (run 007)                                               Run 007, SS   Run 008, SS
==========================================================  ============  ============
Gate enable, ``g_queue[1].g_entry[3]`` (x1 AO21, 4 gates)    444.6 ps     under 264.4 ps
Other four gate enables (``g_queue[1].g_entry[1,2]``,        up to 435 ps under 264.4 ps
``g_queue[2].g_entry[0,4]``)
Fetch phase, BUFx10 over 126 loads                           over 320 ps  under 264.4 ps
Fetch phase, BUFx5 over 64 loads                             over 320 ps  under 264.4 ps
==========================================================  ============  ============

The run 008 column gives the sign-off bound, the worst pin of the whole
design, rather than each net's own figure; the closure report gives the
watched nets' transitions per copy.

Second sign-off run
===================

With the closure check's nets scope in the faults entry and one pending row
for the clock-tree fault, ``signoff run signoff/aloe_lic.toml -j 10`` gave:

::

    SIGNOFF OPEN aloe_lic (not signed off): 29 passed; open: faults; not applicable: frozen, antenna, rebuilt, levels

Its main lines are in ``008-signoff.txt``, and its worst paths at SS and FF
in ``008-worst-paths.txt``. The closure check's clean copy passed, and so did
``record`` against the first run's figures.

The project's own checks
========================

==============  ======  =========================================================
Check           Result  Figures
==============  ======  =========================================================
four_state      PASS    597 cycles, 8 commands, 86 output transfers
scan_shift      PASS    16 chains, 606 flops (0 to 7, not inverting) and 605
                        (8 to 15, inverting), 9,688 in all
vt_mix          PASS    SLVT 5,313 of 90,595 cells, 5.86% (at most 32%)
utilization     PASS    starting 52.18%, placed 54.45%
clock_tree      FAIL    SS insertion 351.8 ps above 350
==============  ======  =========================================================

``make check-faults`` caught all six planted faults. The clock-tree fault is
caught only in the sense that the check fails; it fails on the clean database
too, so this run does not show the fault as the cause.

Clock insertion and skew over all 9,688 register and 10 SRAM clock pins, with
sign-off's SPEF:

======  ========  ========  ========  ========
Corner  Earliest  Latest    Mean      Skew
======  ========  ========  ========  ========
SS      288.1 ps  351.8 ps  321.3 ps  63.7 ps
TT      227.9 ps  282.4 ps  254.9 ps  54.5 ps
FF      196.9 ps  249.4 ps  221.4 ps  52.6 ps
======  ========  ========  ========  ========

The latest sink at SS is an SRAM clock pin (SRAM pins 317.3 to 351.8 ps,
registers 288.1 to 350.6 ps). Run 007 read 347.4 ps. Nothing in this run
shortened the gated branches, which the register branch's delay buffers
balance, so the limit is missed by 1.8 ps. This stays open.
