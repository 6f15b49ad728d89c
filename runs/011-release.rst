=====================================================
Run 011: release 1.0.1 from a fresh clone, one call
=====================================================

Run 011 is the one-call release build of release 1.0.1. A fresh clone of commit
abb030f, with an empty ``build/`` and the locked limits beside it, ran
``make signoff RECORD=1 RELEASE=1 JOBS=10`` once, on a 15-core machine with
47 GB and nothing else running. The call built the database from synthesis to
GDS, signed it off, ran the project's own checks and their faults, wrote the
views and read them, and ended with status 0 after 1 h 58 min (wall clock from
``/usr/bin/time``; 703% CPU). Commit abb030f changes no design or flow input
against commit a4129d1, so this is the call that run 010 had to make in two
parts.

Flow
====

The final netlist and DEF are those of runs 009 and 010: the router's
violation counts per pass (18,678, 1,649, 835, 16, 1, 1, 0) and its wire length
(447,321 um) are equal, and sign-off's figures below are too. Stage times are
the sums of each stage's step logs (the flow's ``Elapsed time`` lines). This
machine is faster than run 010's, which also shared its cores with other work,
so the two columns compare machines, not flows:

=========================  ==========  ==========
Stage                      Run 011     Run 010
=========================  ==========  ==========
Synthesis                  2.6 min     5.1 min
Floorplan                  1.3 min     3.0 min
Placement                  17.0 min    35.1 min
Clock tree                 6.5 min     11.6 min
Global route with repair   7.3 min     16.3 min
Detailed route             36.8 min    1 h 39 min
Final stage                4.7 min     10.7 min
=========================  ==========  ==========

The detailed router ran on fourteen threads with a peak resident size of
31,057,128 KB (``5_2_route.log``).

Sign-off
========

The record run gave::

    SIGNOFF PASS aloe_lic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with ``lock`` and ``faults`` (7 of 7) among the passes, and the release run
(``--release``, folder ``build/signoff/release``) gave::

    SIGNOFF PASS aloe_lic: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``runs/signoff.csv`` and ``doc/closure_report.rst`` came out byte-identical to
the committed files (``git status`` in the clone was clean after the call).
The figures line of the record run::

    bench_cycles_per_block=229 bench_dependent_cycles_per_block=388 bench_deadline_cycles_per_block=229
    synth_cells=82007 die_area_um2=30485 core_area_um2=28665 cell_area_um2=12162 wire_length_um=4.4732e+05
    power_mw=69.731 period_ns=1 setup_slack_ns=0.03256 hold_slack_ns=0.005821 timed_endpoints=40796
    exceptions=6 excepted_endpoints=4 max_delays_ns=1

DRC ran on 66 of the die's 330 windows without a violation; 26,471 markers in
17 rules that stock blocks also break were not judged. The excerpt is in
``runs/011-signoff.txt``.

The project's own checks
========================

All passed in the same call, with the figures of run 010: four_state (597
cycles), scan_shift (16 chains of 605 or 606 flops), vt_mix (SLVT 5.90%),
utilization (52.18% start, 54.45% placed), clock_tree (SS 282.7 to 332.3 ps,
skew 49.5 ps; TT 221.2 to 269.6 ps, 48.4 ps; FF 189.9 to 238.3 ps, 48.4 ps,
each corner read from sign-off's SPEF of that corner) and closure_report. The
check-faults step caught all six planted faults.

Views
=====

``make views`` gave ``VIEWS PASS``, with every view the size of run 010's
(GDS 108,467,302 bytes, SPEF 125,237,393, netlist 10,768,599, LEF 105,846,
Liberty 474,128, 473,778 and 473,614 for SS, TT and FF, clock arrival view
988). The clock arrival view holds the rows of run 010:

======  ========  ========  ========  ================
Corner  Mean      Earliest  Latest    Reference
======  ========  ========  ========  ================
SS      270.6 ps  244.8 ps  289.2 ps  270.5 ps
TT      217.9 ps  194.3 ps  235.2 ps  218.1 ps
FF      191.6 ps  168.9 ps  209.7 ps  191.6 ps
======  ========  ========  ========  ================

The views reader took these means from the view, with no figure given by hand,
and passed; the hold of ``pred_in_data[40]`` is met by +30.3 ps at TT and
+22.9 ps at FF. It found the integration notes' clock table equal to the view.
Its two faults (FF row removed; FF mean and earliest moved to 160.0 and
150.0 ps) were caught. The reader's lines are in ``runs/011-views-read.txt``.

What was not run
================

DRC ran on the main run's 66 windows only; seeds 11 and 12 ran on run 009's
identical layout and were not run again.
