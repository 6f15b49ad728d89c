=============================================
Run 010: release 1.0.1, clock arrival in views
=============================================

Run 010 is the release build of release 1.0.1. The first call, ``make signoff
RECORD=1 RELEASE=1 JOBS=10`` in a fresh clone of commit c7127ed with an empty
``build/`` and the locked limits beside it, built the database from synthesis
to GDS and failed sign-off's ``faults`` check alone. The clone was then
fast-forwarded to commit a4129d1, which fixes that fault and changes no flow
input, and the same command ran again, keeping every flow stage by its content
stamp. The second call ended with status 0 after 1 h 9 min.
Commit a4129d1 also carries release 1.1's work in progress, which no step of
the release flow reads. One call from a fresh clone of a4129d1 with an empty
``build/`` was not run in this session.

Release 1.0's call (run 009) ended with status 2, because the views reader, its
last step, could not decide the hold budget of ``pred_in_data[40]`` at FF
without the mean clock arrival at the registers. The views carried no such
figure, and the mean that decided it was derived by hand in run 009's record.
Commit c7127ed makes the views carry it. The session that writes each corner's
timing model now also measures the clock arrival at the registers, with the
model's constraints and SPEF and no driving cell, and ``make views`` joins the
three corners into ``aloe_lic_clock.csv``. The views reader takes the mean from
that file and fails when it is missing or unparsed, and the clock table of the
integration notes is generated from the file and compared with it. The
clock-tree check now reads sign-off's SPEF of its own corner by name. No flow
input changed, so the database is run 009's.

Flow
====

The final netlist and DEF are byte-identical to run 009's, and the router's
violation counts per pass (18,678, 1,649, 835, 16, 1, 1, 0) and its wire
length (447,320 um) are equal. Stage times from the first call's logs,
with the ECO work of release 1.1 sharing the machine at two to eight threads:

=========================  ==========  ==========
Stage                      Run 010     Run 009
=========================  ==========  ==========
Synthesis                  5.1 min     8.0 min
Floorplan                  3.0 min     3.9 min
Placement                  35.1 min    42.2 min
Clock tree                 11.6 min    16.7 min
Global route with repair   16.3 min    17.8 min
Detailed route             1 h 39 min  1 h 59 min
Final stage                10.7 min    10.5 min
=========================  ==========  ==========

The detailed router ran on fourteen threads with a peak of 30.3 GB.

Sign-off
========

The first call's record run passed every check but one::

    ERROR faults       5 of 7 items passed, 478 s
            error closure_group_missing: the command fails without the fault: make[1]: *** [scripts/checks.mk:42: check-closure-nets] Error 1
            error clock_root_delay: the command fails without the fault: make[1]: *** [scripts/checks.mk:34: check-clock-tree] Error 1
    SIGNOFF FAIL aloe_lic (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

Sign-off runs each fault's command first without the fault, in its own copy
of the project. There the sign-off folder exists but holds no parasitics, and
commit c7127ed's new rule, which takes sign-off's SPEF of the check's own
corner by name, stopped on the missing files::

    CORNER SS FAIL: sign-off's SS parasitics build/signoff/aloe_lic/parasitics/SS.spef are missing

Commit a4129d1 applies the rule only once sign-off's parasitics folder exists,
and the checks extract their own SPEF without it, as before. A missing corner
file in an existing folder still stops them. The first call was stopped there,
and the second call's record run gave::

    SIGNOFF PASS aloe_lic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with ``faults`` at 7 of 7. The release run (``--release``, folder
``build/signoff/release``) gave::

    SIGNOFF PASS aloe_lic: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record run wrote ``runs/signoff.csv`` byte-identical to run 009's. Worst
slack per mode and corner (extracted parasitics, 5% OCV), with TNS 0
everywhere, is unchanged:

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

The project's own checks
========================

The second call's own checks on the same database, all passing:

==============  ======  =========================================================
Check           Result  Figures
==============  ======  =========================================================
four_state      PASS    597 cycles, 8 commands, 86 output transfers
scan_shift      PASS    16 chains of 605 or 606 flops, 9,688 in all
vt_mix          PASS    SLVT 5,311 of 89,949 cells, 5.90% (at most 32%)
utilization     PASS    starting 52.18%, placed 54.45%
clock_tree      PASS    SS 282.7 to 332.3 ps, skew 49.5 ps, read from SS.spef
closure_report  PASS    every target met
==============  ======  =========================================================

The clock-tree check read ``SS.spef``, ``TT.spef`` and ``FF.spef`` each in its
own corner's session, and gave run 009's figures (TT 221.2 to 269.6 ps, FF
189.9 to 238.3 ps). The regenerated closure report is byte-identical to the
committed one. ``make check-faults`` caught all six planted faults.

Views and the clock arrival view
================================

``make views`` wrote every view (``VIEWS PASS``). Every view is the same size
as run 009's, except the SPEF, whose date line is one character longer, and the
new clock arrival view:

======================  ============
View                    Bytes
======================  ============
``aloe_lic.gds``        108,467,302
``aloe_lic.lef``        105,846
``aloe_lic.v``          10,768,599
``aloe_lic.spef``       125,237,393
``aloe_lic_ss.lib``     474,128
``aloe_lic_tt.lib``     473,778
``aloe_lic_ff.lib``     473,614
``aloe_lic_clock.csv``  988
``aloe_lic_func.sdc``   340,637
``aloe_lic_shift.sdc``  285,132
======================  ============

The clock arrival view, measured over the 9,688 registers in each model's
session:

======  ========  ========  ========  ================
Corner  Mean      Earliest  Latest    Reference
======  ========  ========  ========  ================
SS      270.6 ps  244.8 ps  289.2 ps  270.5 ps
TT      217.9 ps  194.3 ps  235.2 ps  218.1 ps
FF      191.6 ps  168.9 ps  209.7 ps  191.6 ps
======  ========  ========  ========  ================

The reference is ``u_search.g_bank[1].u_cache.g_half[1].g_word[1].stored[29]``,
the register that ``aloe_lic_func.sdc`` names in every port delay. Sign-off's
clock check, which drives ``core_clk`` with the port table's
``BUFx2_ASAP7_75t_L``, gives means of 289.3, 230.1 and 200.1 ps. The views
reader took the means from the view and passed (the two ``pred_in_*`` rows
are those of TT and FF)::

    read_views:   SS: mean 270.6 ps over 9688 registers, reference u_search.g_bank[1].u_cache.g_half[1].g_word[1].stored[29]$_DFFE_PN_/CLK at 270.5 ps
    read_views:   TT: mean 217.9 ps over 9688 registers, reference u_search.g_bank[1].u_cache.g_half[1].g_word[1].stored[29]$_DFFE_PN_/CLK at 218.1 ps
    read_views:   FF: mean 191.6 ps over 9688 registers, reference u_search.g_bank[1].u_cache.g_half[1].g_word[1].stored[29]$_DFFE_PN_/CLK at 191.6 ps
        pred_in_*                     129     400       45.0  pred_in_valid   352.1  +307.1  met        179.6  pred_in_data[40]  209.9   +30.3  met
        pred_in_*                     129     400       31.4  pred_in_valid   378.4  +347.0  met        160.7  pred_in_data[40]  183.6   +22.9  met
    VIEWS READ PASS
    clock arrival: the table of doc/integration.rst equals the view

The means that run 009's record derived by hand (288.1, 231.6 and 203.4 ps)
were 11.8 to 17.5 ps later than the measured ones. That derivation shifted
sign-off's mean by one register's difference between the two frames, and the
step that went wrong was not traced. With the measured mean the hold budget of
``pred_in_data[40]`` at FF is met by 22.9 ps, not the 34.7 ps given there.

``make check-views-faults`` ran the reader on a copy of the views without the
FF row and on one whose FF mean and earliest arrival were moved to 160.0 and
150.0 ps, and both failed as they must::

    FAULT mean_removed caught: ...no row for FF...
    FAULT mean_moved caught: ...FF: hold of pred_in_data[40] misses its budget...
    CHECK views_faults PASS: 2 of 2 caught

The integration notes' clock table was generated from the same view (``make
doc-clock-table``), and the reader's comparison found them equal.

What was not run
================

DRC ran on the main run's 66 windows only. Seeds 11 and 12 were not run again,
since the layout is byte-identical to run 009's, on which they passed. One
call from a fresh clone of a4129d1 with an empty ``build/`` was not run, and
the second call's flow stages were kept from the first call's build of
c7127ed by their content stamps.
