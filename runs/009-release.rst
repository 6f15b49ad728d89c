======================================
Run 009: register-trunk rebalance, 1.0
======================================

Run 009 is the release build. It was made by ``make signoff`` in a fresh clone
of commit c4502a1 with an empty ``build/``, from synthesis to GDS, and it
carries one flow change against run 008: the register-trunk rebalance of the
clock tree (commit ff134fa). The RTL is that of run 008 (commit 4c2bfb7).

Run 008 missed the clock insertion limit at SS by 1.8 ps. With sign-off's SPEF
its latest ungated flop arrived at 350.6 ps, 20.7 ps after the latest gated
flop (329.9 ps), and an SRAM clock pin hung on the register branch arrived at
351.8 ps. The tree builder balances the register branch against the gated
branches by its own delay model, and it had put three BUFx24 delay buffers in
series on the register trunk. The same gap showed on estimated parasitics at
the tree step (382.8 against 359.6 ps, with the flow's M5 clock wire), so it
can be corrected there.

After the tree, ``flow/cts_post.tcl`` now compares the latest arrivals of the
two branches and takes a series delay buffer off the register trunk while
that brings them closer. The SRAM clock buffers are hung afterwards, on the
new tree. The route stage also runs on fourteen threads now, as run 008's
repeated route did, so that ``make`` gives the routed database in one pass.

Tree step and global route
==========================

::

    Clock tree: 4973 ungated flops up to 372.5 ps, 4836 gated flops up to 359.6 ps
    Clock tree: delaybuf_15_core_clk taken off the register trunk, 22.3 ps
    Clock tree: 4973 ungated flops up to 351.7 ps, 4836 gated flops up to 359.6 ps

=====================================  ==============  ==============
Item (flow's own figures, estimates)   Run 008         Run 009
=====================================  ==============  ==============
Synthesized cells                      82,015          82,015
Worst setup at SS after placement      +1.28 ps        +1.28 ps
Setup WNS at SS after the tree         +2.62 ps        +4.88 ps
Hold WNS after the tree                +16.24 ps       +18.42 ps
Hold buffers at the tree               95              302
Setup WNS at SS after global route     +10.06 ps       +10.51 ps
Hold buffers at global route           459             320
Global-route wire                      597,603 um      596,992 um
Routing overflow                       0               0
=====================================  ==============  ==============

Placement is the same as run 008's, since its inputs did not change. The
earlier register branch gave the tree step more hold work, between gated and
ungated flops, and left global route with less. On run 008's placement the
same tree step gave the same figures (variant ``cts7``), and so did a global
route of that tree at six threads.

Detailed route
==============

=====  ==========
Pass   Violations
=====  ==========
0      18,678
1      1,649
2      835
3      16
4, 5   1
6      0
=====  ==========

The router ended clean after 1 h 59 min at fourteen threads, with a peak of
31.2 GB and 447,320 um of wire. Stage times from the logs: synthesis 8.0 min,
floorplan 3.9 min, placement 42.2 min, clock tree 16.7 min, global route with
repair 17.8 min, detailed route 1 h 59 min, final stage 10.5 min. Run 008's
repeated route took 1 h 26 min at the same thread count.

Sign-off
========

The clean clone's first ``make signoff`` passed ``--release`` and ``--record``
to one sign-off run, which ``signoff`` refuses, since a release compares with
the record::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The make target was changed (commit 35e372f) to record first and then run the
release bars in a second run. The clone was fast-forwarded to that commit,
which changes no flow input, and ``make signoff RECORD=1 RELEASE=1 JOBS=10``
ran again. Every flow stage was kept by its content stamp. The record run
gave::

    SIGNOFF PASS aloe_lic: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Worst slack per mode and corner (sign-off ``slack`` items, extracted
parasitics, 5% OCV), with TNS 0 everywhere:

=====  ======  ===========  =========
Mode   Corner  Setup        Hold
=====  ======  ===========  =========
func   SS      +32.6 ps     +30.3 ps
func   TT      +136.7 ps    +15.4 ps
func   FF      +183.5 ps    +5.8 ps
shift  SS      +820.0 ps    +30.3 ps
shift  TT      +861.1 ps    +15.4 ps
shift  FF      +885.1 ps    +5.8 ps
=====  ======  ===========  =========

The worst setup path at SS now runs from ``u_apply.scale[9]`` into a
multiplier slice of lane 3, and the worst hold at FF from the port
``pred_in_data[59]`` into the apply buffer (``009-worst-paths.txt``). Hold at
FF fell from +15.0 to +5.8 ps. That path starts at a port, whose minimum input
delay is the budget's 0 ps, so the flow's 20 ps hold margin at the register
paths does not reach it.

Other figures: no pin over any electrical limit (worst slew 245.9 ps at SS);
static IR drop 14.8 mV on VDD (2.11%) and 19.5 mV on VSS (2.79%) at 69.73 mW
in the bench workload at TT; 447,321 um of signal wire; 82,007 synthesized
cells and 12,162 um2 of cells; DRC clean on 66 of the die's 330 windows, with
26,471 markers in 17 rules that stock blocks also break counted apart and not
judged; LVS clean.

The project's own checks
========================

==============  ======  =========================================================
Check           Result  Figures
==============  ======  =========================================================
four_state      PASS    597 cycles, 8 commands, 86 output transfers
scan_shift      PASS    16 chains, 606 flops (0 to 7, not inverting) and 605
                        (8 to 15, inverting), 9,688 in all
vt_mix          PASS    SLVT 5,311 of 89,949 cells, 5.90% (at most 32%)
utilization     PASS    starting 52.18%, placed 54.45%
clock_tree      PASS    SS latest 332.3 ps, skew 49.5 ps
closure_report  PASS    every target met
==============  ======  =========================================================

Clock insertion and skew over all 9,688 register and 10 SRAM clock pins, with
sign-off's SPEF:

======  ========  ========  ========  ========  ========
Corner  Earliest  Latest    Mean      Skew      Run 008
======  ========  ========  ========  ========  ========
SS      282.7 ps  332.3 ps  311.5 ps  49.5 ps   351.8 ps
TT      221.2 ps  269.6 ps  247.4 ps  48.4 ps   282.4 ps
FF      189.9 ps  238.3 ps  215.0 ps  48.4 ps   249.4 ps
======  ========  ========  ========  ========  ========

The last column is run 008's latest sink. At SS the registers arrive at 282.7
to 332.0 ps and the SRAM clock pins at 302.0 to 332.3 ps, 17.7 ps inside the
limit, and skew fell from 63.7 to 49.5 ps.

``make check-faults`` caught all six planted faults. The clock-tree fault is
now caught on a database that passes the check without it, and the pending
row of run 008 is gone.

Release run
===========

The release run (``--release``, folder ``build/signoff/release``) ran beside
the own checks and gave::

    SIGNOFF PASS aloe_lic: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Its main lines are in ``009-signoff.txt``. It compared its figures with the
record run's and found them equal (``record``, 18 items), and ``faults``
passed 7 of 7. The clone has no locked copy beside it, so ``lock`` had
nothing to compare there. In this checkout, ``signoff lock`` reads
``LOCK PASS``.

DRC with other seeds
====================

``signoff run signoff/aloe_lic.toml --only drc --seed N -D variant=base`` ran
on the final database with its own ``--out`` for seeds 11 and 12:

=========  ========  ==========  ==========================================
Draw       Windows   Violations  Markers not judged (rules stock blocks break)
=========  ========  ==========  ==========================================
Main run   66        0           26,471 in 17 rules
Seed 11    66        0           25,382 in 16 rules
Seed 12    66        0           26,445 in 18 rules
=========  ========  ==========  ==========================================

Each draw passed ``gds/wires`` and ``gds/cells`` too. How many windows the
three draws share was not counted, so at most 198 of the 330 windows have
been checked.

Views
=====

``make views`` wrote every view (``VIEWS PASS``):

======================  ============
View                    Bytes
======================  ============
``aloe_lic.gds``        108,467,302
``aloe_lic.lef``        105,846
``aloe_lic.v``          10,768,599
``aloe_lic.spef``       125,237,392
``aloe_lic_ss.lib``     474,128
``aloe_lic_tt.lib``     473,778
``aloe_lic_ff.lib``     473,614
``aloe_lic_func.sdc``   340,637
``aloe_lic_shift.sdc``  285,132
======================  ============

The views reader (``make check-views-read``), the last step of ``make
signoff``, failed on one item, so the call ended with status 2::

    VIEWS READ FAIL: FF: hold of pred_in_data[40] meets its budget only for part of the mean-arrival range (margin -3.2 to +49.5 ps); give the mean arrival to decide it

Without a mean arrival, the reader bounds it by the model's shortest and
longest clock-tree paths, and at the shortest (165.5 ps at FF) the hold arc of
``pred_in_data[40]`` (160.7 ps) leaves -3.2 ps. Sign-off's clock check gives
the port registers' mean arrival (289.3, 230.1 and 200.1 ps at SS, TT and FF)
with the port table's driver on ``core_clk``, and its earliest port register,
``u_mv_fifo.out_data[26]``, at 264, 207 and 178 ps. The same register, timed
as the views are written (no driver, the same constraints and SPEF), arrives at
262.8, 208.5 and 181.3 ps. Shifting the mean by that difference gives 288.1,
231.6 and 203.4 ps in the models' own frame. With these, the reader passes
(``009-views-read.txt``), and the hold of ``pred_in_data[40]`` at FF is met by
34.7 ps. Sign-off's own hold check of that port, which counts from the mean
arrival, passes at FF too. The reader's printout also notes that the models'
``area`` attribute lacks its closing semicolon and that VDD and VSS are plain
pins in the models, and both are left as written by OpenSTA.
