=========
Flow runs
=========

One row per run that decided something. Slack is at SS for setup and FF for
hold, in ps. Area is the standard-cell and macro area in um2.

=====  ========  ================  ==========  =========  ========  ==========  =========  ======  ======================================
Run    Commit    Stage reached     WNS         TNS        Hold      Overflow    DRC        Area    Record
=====  ========  ================  ==========  =========  ========  ==========  =========  ======  ======================================
001    dfad368   synthesis         not timed   not timed  not run   not run     not run    14,827  ``001-lane-samples.rst``
002    dfad368   placement         -1.8        -32        clean     not run     not run    14,799  ``002-placement.rst``
003    dfad368   clock tree        -27.7       not run    +7.5      not run     not run    n/a     ``003-clock-tree.rst``
004    dfad368   global route      -21.5       -99        clean     0           not run    n/a     ``004-first-tree-global-route.rst``
005    dfad368   detailed route    -22.1       -140       +10.0     0           605 left   n/a     ``005-first-full-pass.rst``
006    f28869d   detailed route    +0.04       0          +10.0     0           4 left     16,629  ``006-frozen-rtl.rst``
007    74cb862   sign-off          -1.9        -3.1       +1.1      0           clean      16,524  ``007-first-signoff.rst``
008    3992fb9   sign-off          +7.2        0          +15.0     0           clean      17,111  ``008-closure.rst``
009    c4502a1   release           +32.6       0          +5.8      0           clean      17,049  ``009-release.rst``
010    c7127ed   release           +32.6       0          +5.8      0           clean      17,049  ``010-release.rst``
011    abb030f   release           +32.6       0          +5.8      0           clean      17,049  ``011-release.rst``
012    2452da6   ECO sign-off      +19.7       0          +11.9     0           4 shorts   17,069  ``012-eco.rst``
013    16e7fe8   RTL simulation    not timed   not timed  not run   not run     not run    n/a     ``013-cycle-figures.rst``
014    419d187   release           +32.6       0          +5.8      0           clean      17,049  ``014-scan-enable.rst``
015    1694f77   RTL simulation    not timed   not timed  not run   not run     not run    n/a     ``015-line-times.rst``
=====  ========  ================  ==========  =========  ========  ==========  =========  ======  ======================================

Run 002 includes the extra 60 ps of pre-tree setup uncertainty. Runs 003 to 005 give
the flow's own figures after the tree and global route, not sign-off figures.
Run 004 used the tree scripts from before run 003's changes. Run 005 was stopped in
detailed routing, so its DRC column gives the router's count when it stopped. Run 006
gives the flow's global-route figures and the router's count after its last pass;
its routed database was lost before the final stage. Run 007 builds the RTL of f28869d
with the flow of 74cb862 and gives sign-off figures with extracted parasitics.
Run 008 builds the RTL of 4c2bfb7 with the flow of 3992fb9 and gives sign-off
figures. Its area is the final report's design area, on which run 007 read
16,636 um2.
Run 009 builds the same RTL with the flow of ff134fa (register-trunk rebalance)
from a fresh clone of c4502a1, and is signed off for release 1.0.
Run 010 builds the same RTL and flow from a fresh clone of c7127ed, which adds
the clock arrival view, and gives a database byte-identical to run 009's.
Run 011 builds the same RTL and flow from a fresh clone of abb030f in one
``make signoff RECORD=1 RELEASE=1`` call, which ended with status 0, and gives a
database and sign-off figures equal to runs 009 and 010.
Run 012 rebuilds release 1.0's database (sign-off figures equal to run 011's) and applies the
release 1.1 offset clamp as an ECO on it; its DRC column gives sign-off's
``routing`` and ``lvs`` shorts, with 9 spacing violations besides, so release
1.1 is not signed off.
Run 013 simulates the RTL of 4c2bfb7 with the testbench run ``cycle_figures`` at
``LANE_SAMPLES`` = 2 and 4, and gives the search time and block interval of each
block size at the ports.
Run 014 rebuilds release 1.0's database (router and sign-off figures equal to
run 011's) with the shift mode timing ``scan_en``, and is signed off for release
1.0.2.
Run 015 simulates the RTL of 4c2bfb7 at ``LANE_SAMPLES`` = 2, 3 and 4 with a
trace of the search's line ends, and gives the time of each line of a round.
