=========================================
Run 005: clock tree and routing, stopped
=========================================

The placed database of run 002 (RTL dfad368) was taken through the clock tree,
global routing and detailed routing with the tree scripts of run 003 (commit
e65e075 and later) on eight threads. Global routing derated M2 and M3 more than run 004 did (0.55 and 0.45,
against 0.40 and 0.25), because run 004 had left M2 and M3 at 41% and 46% and
M4 to M7 under 12%, and its detailed router ended the first pass with 21,243
violations after 38 minutes.

Clock tree and global route
===========================

The tree repeats run 003: the same skew and slack, and 4,038 hold buffers.

==================================  ===============  ===============
Item                                After the tree   After global route
==================================  ===============  ===============
Setup WNS at SS                     -27.7 ps         -22.1 ps
Setup TNS at SS                     not reported     -139.6 ps
Hold at FF, after repair            +7.5 ps          +10.0 ps
Hold buffers inserted               4,038            439
Mean arrival, ungated registers     372.5 ps         not reported
Routing overflow                    not run          0
==================================  ===============  ===============

Global-route usage moved up as intended: 47% on M2, 53% on M3, 17% on M4, 23%
on M5, 4% on M6 and 0.4% on M7 of the derated capacity, with 599,296 um of
wire. The 13 endpoints left after repair were all window write-queue clock
gates. A timing session on the routed-global database showed the cause:

::

    550.0  946.4 v input external delay
     23.1  969.5 v win_valid (in)
    ...
     11.2 1155.7 v u_win_load.g_queue[2].u_queue.g_entry[5].u_clock_gate.u_icg/ENA
      0.7 1201.4 ^ u_win_load.g_queue[2].u_queue.g_entry[5].u_clock_gate.u_icg/CLK
    -46.1 1125.2   library setup time
    -30.5          slack (VIOLATED)

The window port leaves 450 ps of the cycle after its 550 ps input delay, which
counts from the mean register clock (396 ps here), while a clock gate's clock
arrives at about 200 ps. The gate enables were formed from ``win_valid``, so
they lost the difference. The RTL was changed before the freeze so that the
gates and the entry data select follow the registered beat position alone
(commit f28869d, run 006).

Detailed route
==============

The detailed router converged more slowly than expected, and the run was
stopped in its fourth pass to free memory for run 006, which carries the frozen
RTL and takes the place of this run. No GDS or sign-off run exists for run 005.

=====  ==========  =========  ===========
Pass   Violations  Time       Peak memory
=====  ==========  =========  ===========
0      18,916      31.8 min   25.4 GB
1      1,773       39.0 min   27.4 GB
2      861         19.5 min   27.4 GB
3      605 at 30%  stopped    n/a
=====  ==========  =========  ===========

The first pass ended with 18,916 violations against run 004's 21,243, so the
heavier M2 and M3 derating helped a little. The passes ran beside the
placement and tree of run 006 on the same cores, which lengthened them.
