==============================================
Run 007: frozen RTL to GDS, first full sign-off
==============================================

Run 007 builds the frozen RTL of commit f28869d with the flow of commit
74cb862 from synthesis to GDS (``make final``, eight threads). It is the first
run with the window-bank rows and template slots 1.008 um apart, and the first
with a final database. ``signoff run`` ran on it in full in both modes, at SS,
TT and FF, and so did the project's own checks and the hand-off views.

Synthesis to global route
=========================

===================================  ==============  ==============
Item                                 Run 006         Run 007
===================================  ==============  ==============
Synthesized cells                    82,427          82,427
Starting utilization                 52.17%          52.17%
Worst setup at SS after placement    -4.6 ps         +4.6 ps
(with 60 ps extra uncertainty)
Mean arrival, ungated registers      350.8 ps        351.6 ps
Setup WNS at SS after the tree       +1.4 ps         +2.7 ps
Hold buffers at the tree             1,049           114
Setup WNS at SS after global route   +0.04 ps        +0.46 ps
Setup TNS at SS after global route   0               0
Hold buffers at global route         303             284
Global-route wire                    608,576 um      606,090 um
Routing overflow                     0               0
===================================  ==============  ==============

These are the flow's own figures, with estimated parasitics. Stage times:
synthesis 6.1 min, floorplan 4.7 min, placement 36.8 min, clock tree
11.3 min, global route with repair 22.0 min.

Detailed route
==============

=====  ==========  =========
Pass   Violations  Time
=====  ==========  =========
0      11,278      42.5 min
1      1,334       54.1 min
2      657         25.0 min
3      20          9.8 min
4      0           0.9 min
=====  ==========  =========

The router ended clean after 2 h 23 min, with 459,097 um of wire (M2 91,346,
M3 189,095, M4 75,087, M5 89,260, M6 12,475 and M7 1,832 um) and a peak of
27.9 GB. The 1.008 um gap between the bank rows removed the four M4 spacing
violations that run 006 could not clear. The final stage filled the rows,
extracted the parasitics and wrote the GDS.

Sign-off
========

``signoff run signoff/aloe_lic.toml -D variant=base -j 10 --record`` ran first
and wrote ``runs/signoff.csv``. Its verdict was FAIL only because the pending
list still held the rows of run 006, under which nothing failed any more. The
list was then cut to the two real misses, the fault phrase of the four-state
check was corrected (see below), and the run was repeated without
``--record``. The main lines of that second run are in
``runs/007-signoff.txt``.

Worst slack per mode and corner in the second run (sign-off ``slack`` items,
extracted parasitics, 5% OCV):

=====  ======  ===========  =========
Mode   Corner  Setup        Hold
=====  ======  ===========  =========
func   SS      -1.9 ps      +26.4 ps
func   TT      +117.8 ps    +13.9 ps
func   FF      +166.3 ps    +1.1 ps
shift  SS      +824.6 ps    +26.4 ps
shift  TT      +866.1 ps    +13.9 ps
shift  FF      +891.1 ps    +1.1 ps
=====  ======  ===========  =========

Every check passed except these two, which are on the pending list:

- ``slack``: setup in ``func`` at SS is -1.9 ps on 2 of 20,024 endpoints
  (TNS -3.1 ps). The path runs from ``u_search.u_fetch.window_phase[0]``
  through a BUFx10 that drives 126 loads to a search lane's reference register.
  Hold, TT, FF and the ``shift`` mode pass.
- ``electrical``: 123 pins are over the 320 ps Liberty slew limit at SS in both
  modes (87 at TT, 112 at FF), worst 444.6 ps. They lie on seven nets. Five
  are window write-queue gate enables, each driven by an x1 gate across the
  four copies of its clock gate. The other two are buffers of the same fetch
  phase broadcast, a BUFx10 over 126 loads and a BUFx5 over 64. The flow's
  repair saw these nets within the limit with estimated parasitics.

Figures of the second run: static IR drop 14.8 mV on VDD (2.11%) and 19.5 mV
on VSS (2.79%), at 69.73 mW in the bench workload with the SRAMs at the
configured 2.0 and 1.5 mW; worst hold slack +1.1 ps; 459,098 um of signal
wire; 82,419 synthesized cells and 11,749 um2 of cells. The DRC deck ran on 66
of the die's 330 windows, and 26,740 markers in 16 rules that stock blocks
also break were counted apart and not judged.

In the first run the ``faults`` check caught five of the six planted faults.
The sixth, the four-state reset fault, was reported as an error: the phrase it
looked for, "unknown control output", also appears in the passing output
("no unknown control output"). The phrase is now "cycles have an unknown
control output", which only the failing line prints.

The project's own checks
========================

``make own-checks`` on the final database, with the sign-off run's extracted
parasitics. The clean copies inside the sign-off ``faults`` check extracted
their own and read the same figures:

==============  ======  =========================================================
Check           Result  Figures
==============  ======  =========================================================
four_state      PASS    597 cycles, 8 commands, 86 output transfers, no unknown
                        control output
scan_shift      PASS    16 chains of 599 and 600 flops, 9,592 in all, each
                        shifting the pattern out inverted
vt_mix          PASS    SLVT 4,740 of 86,245 cells, 5.50% (at most 32%)
utilization     PASS    starting 52.17%, placed 54.27%
clock_tree      PASS    see below
closure_report  PASS    see ``007-closure-report.rst``
==============  ======  =========================================================

``make check-faults`` then planted one fault for each of the six checks on
the same database, and each check failed on its fault.

Clock insertion and skew over all 9,592 register and 10 SRAM clock pins,
with extracted parasitics:

======  ========  ========  ========  ========
Corner  Earliest  Latest    Mean      Skew
======  ========  ========  ========  ========
SS      291.2 ps  347.4 ps  319.3 ps  56.2 ps
TT      231.7 ps  278.4 ps  254.3 ps  46.7 ps
FF      201.2 ps  245.4 ps  221.3 ps  44.2 ps
======  ========  ========  ========  ========

The tree meets 350 ps and 80 ps at every corner. The same check on the tree
database, with placement parasitics and the platform's average clock wire, read
355.1 to 441.1 ps (86.0 ps of skew) at SS. The routed clock runs on M4 to M7,
where the wire resistance is well below that average, so the estimate before
routing was pessimistic by about 94 ps at the latest sink.

The closure report at SS, worst slack and worst slew per watched group:

==========================  ======  =======  ========  =========  ========
Group                       Nets    Fanout   Buffers   Setup      Slew
==========================  ======  =======  ========  =========  ========
Stall copies                8       35       5         251.0 ps   154.9 ps
Stall OR outputs            42      2,554    128       224.3 ps   237.4 ps
Core reset copies           4       95       8         415.2 ps   189.9 ps
Port reset                  1       11       4         647.5 ps   138.4 ps
Scale                       10      416      158       155.5 ps   283.3 ps
Offset                      16      80       55        353.8 ps   165.9 ps
Current template samples    20      54       77        155.1 ps   211.1 ps
Reference words             960     5        433       352.6 ps   107.3 ps
==========================  ======  =======  ========  =========  ========

Fanout is the largest number of logic loads behind one driver of the group,
counted through repair buffers. Hold is positive in every group at SS and FF
(worst +5.2 ps at FF, on the reference words).

Hand-off views
==============

``make views`` wrote the GDS, the LEF abstract, the netlist, the SPEF, Liberty
at SS, TT and FF (about 2 min each, each in its own session), and the SDC, and
its listing check passed.

Clock-tree study
================

Three other ways of handling the clock gates were built on run 007's placed
database and measured with the clock-tree check before routing. None is in the
flow:

- Gates held off the net during the tree and hung on taps afterwards: the
  gates piled onto the trunk nets, and the latest sink rose to about 550 ps
  with the M5 clock wire.
- Gates resized to x2 or x3, driving their flops directly, with the builder
  told to skip the gated nets: 7 or 8 buffers from the port to a sink instead
  of 9 to 11, and 265 to 333 ps with the M5 clock wire, but 303 to 431 ps
  (128 ps of skew) with the platform's clock wire, because the gates form a
  sparse tree of their own with long leaf wires.
- The same with larger gate clusters: 165 ps of skew.

The built tree has three delay buffers and two root buffers in series on the
register branch (about 125 ps at SS), which balance it against the gated
branches. With the routed figures above inside the targets, this was not
pursued.

Timing ECO
==========

``make eco`` ran on run 007's routed database after sign-off. With the
extracted parasitics it read -1.9 ps of setup and +1.1 ps of hold, the
sign-off figures. Its slew repair found 7 nets and added 10 buffers, setup
repair swapped one cell to SLVT, and hold repair added 28 buffers. After the
first change the setup figure jumped to +19.2 ps, so the repairs were timed on
estimated parasitics, not on the SPEF. 175 nets lost their wires
for routing again. The detailed router treats the whole design in its first
pass, which took over 40 minutes. The stage did not finish in this session,
so no ECO database exists.
