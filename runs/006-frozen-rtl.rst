===================================
Run 006: frozen RTL, from synthesis
===================================

Run 006 builds the frozen RTL of commit f28869d from synthesis with the flow of
that commit (``make cts FLOW_VARIANT=frozen``, then global and detailed routing
and the final stage) on eight threads. Three things changed from run 005:

- The window write queues open their clock gates from the registered beat
  position, so ``win_valid`` reaches only the write pointers and the beat
  counters (run 005 lost 30.5 ps on the gate enables).
- The multiplier slices keep their partial products in registers of their own,
  which the sign-off RTL check pairs by name.
- The die is 3:2 (142.56 x 213.84 um) and the core is unchanged. The clock
  tree is built from SLVT buffers, and each clock gate is split into copies of
  at most 24 flops, one leaf cluster, so that a gated branch needs no subtree.

Synthesis to global route
=========================

===================================  ==============  ==============
Item                                 Run 005         Run 006
===================================  ==============  ==============
Synthesized cells                    82,467          82,427
Starting utilization                 51.96%          52.17%
Worst setup at SS after placement    -1.8 ps         -4.6 ps
(with 60 ps extra uncertainty)
Clock gates after splitting          38 split in 2   236
Mean arrival, ungated registers      372.5 ps        350.8 ps
Setup WNS at SS after the tree       -27.7 ps        +1.4 ps
Hold buffers at the tree             4,038           1,049
Setup WNS at SS after global route   -22.1 ps        +0.04 ps
Setup TNS at SS after global route   -139.6 ps       0
Hold buffers at global route         439             303
Global-route wire                    599,296 um      608,576 um
Routing overflow                     0               0
===================================  ==============  ==============

The flow's figures use estimated parasitics and the clock wire of M5. The
project's clock-tree script reads the tree database with the platform's
average clock wire, which is more pessimistic, and gives at SS an insertion
from 355.6 to 458.7 ps with 103.1 ps of skew (TT: 287.0 to 389.8 ps, FF:
252.1 to 358.7 ps). The clock-gate pins still arrive at about 207 ps, since
the tree builder places each gate near the root and builds its branch below it.

Stage times: synthesis 7.6 min, floorplan 4.3 min, placement 32 min, clock
tree 8.7 min, global route with repair 20.1 min.

Sign-off checks on the synthesized netlist and the global-route database
(``signoff run --only size,structure,crossings,equiv,rtl,gatesim`` with the
database of global route) passed size, structure, crossings, equivalence and
gate-level simulation of all eleven runs from four starts on both netlists.

Detailed route
==============

The detailed router ran alone on eight threads and took about three hours.

=====  ==========  =========
Pass   Violations  Time
=====  ==========  =========
0      18,832      38.0 min
1      1,729       57.6 min
2      895         25.8 min
3      30          10.7 min
4      7           n/a
5      6           n/a
7      4           n/a
8-63   4           about 2.6 min for every five passes
=====  ==========  =========

The last four violations never cleared. Each is an M4 spacing violation between
the lowest read-data pin of an upper window bank and the bank below it:

::

    violation type: Metal Spacing
        srcs: inst:u_win_ram_a2.u_macro net:u_win_ram_a1.read_data\[0\]
        bbox = (18.8560, 115.4880) - (18.8800, 115.5360) on Layer M4

The banks of each set were placed in abutting rows, and ``read_data[0]`` lies
at the bottom edge of each bank, so its wire cannot leave the pin without
coming within the M4 spacing of the bank below. The specification gives the
rows a 2 um halo, which the macro script left out. The script now keeps the
rows, and the template slots, 1.008 um apart (commit 2278a8f), which still
holds the lowest bank in the upper two thirds of the core, and the floorplan
check passes on a trial floorplan. The four violations stay in this run's
database.

The routed database was lost
============================

The route step was chained to ``make final`` for the same variant, and the
macro fix above was committed while the router was still running. When the
chain reached ``make final``, the stage runner found the floorplan's inputs
changed, as they were, and cleared the floorplan and every later stage before
starting the floorplan again. The routed database, three hours of detailed
routing, was deleted with them, and the run was stopped. No GDS, final database
or sign-off run exists for run 006.

The stage runner now moves the results of a stage that runs again, and of every
later stage, into a folder ending in ``_previous`` instead of deleting them.
