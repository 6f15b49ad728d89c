=====================================================
Run 014: scan_en timed in the shift mode, release 1.0.2
=====================================================

Up to release 1.0.1 both sign-off modes held ``scan_en`` by case analysis, at 0
in ``func`` and at 1 in ``shift``. Its input delays timed nothing, and no path
from the port to the scan-enable pins of the 9,688 scan flops or the test-enable
pins of the 236 clock-gate copies was checked at any corner. The hand-off views
had the same gap: the timing models were written with ``scan_en`` held low and
had no arc on it, and the shift-mode SDC view held it high. The flow itself
timed the net only in its own functional session at 1 GHz, on estimated
parasitics.

The shift mode now leaves ``scan_en`` free, so sign-off times its fall before
capture and its rise before the next shift against the 1000 ps budget of the
5.0 ns period, and times the shift and capture paths for both of its values.
``func`` still holds it at 0. The change touches no design input, and the
flow's database is that of run 011.

Changes
=======

- ``constraints/aloe_lic_shift.sdc``: the case analysis on ``scan_en`` is
  gone. Sign-off counts five exceptions, against six.
- ``signoff/aloe_lic_common.toml``, which both sign-off configurations include:
  a ``[[crossing]]`` entry for the shift mode. With ``scan_en`` free, the
  first run of this record failed ``crossings`` with ``rst_n`` reaching
  ``u_reset_ctrl.u_sync.meta`` on capture cycles, the same asynchronous input
  as in the functional mode.
- Timing models: written with ``scan_en`` free, and each must carry a setup and
  a hold arc on it. The shift-mode SDC view must hold no value on ``scan_en``,
  and the functional view must hold it at 0.
- The views reader times ``scan_en`` at its shift budget from each model's
  arcs, and a third views fault (the FF model's hold arcs on ``scan_en`` given
  another type) must be caught.
- The placed-design check runs ``check_setup`` after each mode's SDC, not
  only after the last.

Flow
====

``make final`` in this checkout, from an empty ``build/``, on a 15-core machine
(Xeon at 2.0 GHz, 47 GB) that is slower than run 011's. The router's violation
counts per pass (18,678, 1,649, 835, 16, 1, 1, 0) and its wire length
(447,320 um) are run 011's. The detailed route took 1 h 41 min 57 s at fourteen
threads, peak 31,050,748 KB, against run 011's 36.8 min on its machine.

Sign-off
========

``make signoff RECORD=1 RELEASE=1 JOBS=8`` then ran in the same checkout and
ended with status 0 after 1 h 23 min. The record run gave::

    SIGNOFF PASS aloe_lic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: ... setup_slack_ns=0.03256 hold_slack_ns=0.005821 timed_endpoints=50720 exceptions=5 excepted_endpoints=4 max_delays_ns=1

and the release run (``--release``, own folder) gave::

    SIGNOFF PASS aloe_lic: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Against run 011 the record changes in two figures only: ``exceptions`` from 6
to 5 and ``timed_endpoints`` from 40,796 to 50,720, since the shift mode now
times the scan-enable pins and the functional data paths as well. Every slack
figure is run 011's. ``crossings`` passed 6 of 6 with the shift-mode entry, and
``faults`` 7 of 7. A first call, before that entry, failed ``crossings`` alone
and was stopped, so this is the second.

scan_en paths
=============

Sign-off's shift-mode slack rows (``timing/shift/CORNER/sta.tsv``) give each
endpoint's worst path and its startpoint. 9,924 endpoints take their worst
path from ``scan_en`` at every corner, the ``SE`` pins of the 9,688 scan flops
and the 236 clock-gate copies. The ``func`` mode has none, as before.

=======  ======  ===========  =========  ====================================================================
Corner   Check   Pins         Slack      Worst endpoint
=======  ======  ===========  =========  ====================================================================
SS       setup   flops        +3393.6    ``u_param_queue.entry[2][4]$_DFFE_PP_/SE``
SS       setup   clock gates  +3308.7    ``u_fit.u_clock_gate.u_icg_copy57/SE``
SS       hold    flops        +34.3      ``u_search.g_bank[2].u_cache.g_half[0].g_word[0].stored[35]$_DFFE_PP_/SE``
SS       hold    clock gates  +303.3     ``u_win_load.g_queue[1].u_queue.g_entry[2].u_clock_gate.u_icg_copy3/SE``
FF       setup   flops        +3560.5    ``u_param_queue.entry[2][4]$_DFFE_PP_/SE``
FF       setup   clock gates  +3501.8    ``u_fit.u_clock_gate.u_icg_copy57/SE``
FF       hold    flops        +15.3      ``u_search.g_bank[2].u_cache.g_half[0].g_word[0].stored[35]$_DFFE_PP_/SE``
FF       hold    clock gates  +196.1     ``u_win_load.g_queue[1].u_queue.g_entry[2].u_clock_gate.u_icg_copy3/SE``
=======  ======  ===========  =========  ====================================================================

Slacks are in ps. At TT the worst hold is +19.7 ps at the same flop. The
constraints of run 011 held ``scan_en`` in both modes, so its sign-off had no
such row. The shift mode's worst setup is still the reset bound (+820.0 ps at
SS) and its worst hold that of ``func`` (+5.8 ps at FF, from
``pred_in_data[59]``). Every ``scan_en`` path is met, so no repair was made and
the database is unchanged.

The rows were counted with::

    awk -F'\t' '$1 == "slack" && $7 == "scan_en"' build/signoff/aloe_lic/timing/shift/FF/sta.tsv

Views
=====

In the same call the own checks and their six faults passed, and
``make views`` gave ``VIEWS PASS``. Each timing model reports ``scan_en has
setup and hold arcs``, and each has one setup and one hold arc more than run
011's (472 and 471), with every other arc unchanged. The shift-mode SDC view
holds nothing on ``scan_en``. The views reader passed and times ``scan_en``
from the models at its shift budget, with the clock arrival view's mean:

======  =========  =========  ========  =========
Corner  Setup arc  Margin     Hold arc  Margin
======  =========  =========  ========  =========
SS      325.4 ps   +3374.0    190.5 ps  +72.1
TT      268.2 ps   +3483.9    160.0 ps  +49.9
FF      232.4 ps   +3546.0    142.1 ps  +41.5
======  =========  =========  ========  =========

The reader's hold margin at FF (+41.5 ps) is wider than sign-off's +15.3 ps.
The models carry no OCV derate, and the reader counts from the mean clock
arrival, so the two are not the same measure. The gap was not analysed further. Its three faults were caught, the
new one with ``aloe_lic_ff.lib: no hold arc on scan_en``. The reader's lines
are in ``runs/014-views-read.txt``.

The placed-design check, run on this database's ``3_place.odb`` with a shift
SDC whose output delays were removed, failed as it should::

    FAIL: check_setup reports unconstrained or unclocked paths with shift_no_outputs.sdc

and passed with the committed files, as it did in CI's placement.

What was not run
================

- The release 1.1 ECO configuration (``signoff/aloe_lic_eco.toml``) includes
  the same modes and crossing entries, but its database was not rebuilt in
  this checkout, and it was not run.
- DRC ran on the 66 windows that sign-off draws, as in run 011.
