=====================
Run 003: clock tree
=====================

The placed database of run 002 (``3_place.odb``, 81,489 cells, 9,592 flops,
38 clock gates and ten SRAM clock pins) was given a new clock tree. The first
tree missed both clock targets, so its cause was traced and the tree scripts
were changed. Skew now meets its target, but insertion delay is still up to
411 ps at SS against the 350 ps target.

All figures are from ``estimate_parasitics -placement`` with clock wires
estimated on M5, in ps, before timing repair. SS is the late arrival with the
slow Liberty and the 1.05 derate. FF is the early arrival with the fast Liberty
and the 0.95 derate. TT is the late arrival with the typical Liberty.
Insertion and skew are taken over every register and SRAM clock pin, from the
``core_clk`` port. Clock-gate pins are left out of the
skew, because a gate is always clocked ahead of its own flops.

Cause
=====

The tree builder treats every clock gate as a macro sink. It put the 38 gates
on a tree of their own and then balanced that tree against the register tree
with delay buffers. The depth of that balance is set by the largest gated
subtree. The ``u_fit`` gate drives 1,441 flops and the ``u_apply`` gate 778,
and each needs an ``ICGx1`` and four or five buffer levels behind it. Every
free flop was therefore delayed to match, through three ``delaybuf`` cells
ahead of the register tree root:

::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 38 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 4877 sinks.
   [INFO CTS-0010]  Clock net "u_fit.gated_clk" has 1441 sinks.
   [INFO CTS-0010]  Clock net "u_apply.g_lane\[0\].u_mult.clk" has 778 sinks.
   [INFO CTS-0037] Total number of delay buffers: 19

The balance was also coarse. The free flops ended 8 ps later than the gated
ones on average, with 79 ps of spread among the gated flops alone. The SRAM
clock pins were hung straight on register leaves, and each adds 25 fF to its
leaf, so they arrived about 50 ps after the flops around them. With
``-no_insertion_delay`` the builder hangs every gate on a register leaf
instead, and the gated flops then arrive about 150 ps after the free ones,
which is worse.

About 110 ps of every path is the trunk from the corner port to the tree root
(two buffers that ``-repair_clock_nets`` inserts), and the six levels of
``BUFx8`` and ``BUFx12`` below it took 35 to 45 ps each.

Fix
===

The changes are in the clock tree scripts and in one flow setting:

* ``cts_pre.tcl`` splits every clock gate with more than 96 flops into copies
  of the same gate, one for each tile of up to 96 flops, placed at the tile's
  centroid. Each copy shares the gate's ``CLK``, ``ENA`` and ``SE`` nets. The
  ``u_fit`` gate becomes 16 gates, ``u_apply`` 9, and each ``u_pred_fifo``
  entry 2, which gives 65 gates in all. No gated subtree is then deeper than
  the write-queue entries' (72 flops).
* ``config.mk`` replaces ``CTS_BUF_LIST`` with ``CTS_ARGS``, which adds a
  ``BUFx24`` root, ``BUFx16f`` leaves and clusters of up to 24 flops within
  60 um. The register tree drops from six levels to four.
* ``cts_post.tcl`` gives each SRAM clock pin its own ``BUFx12`` and hangs that
  buffer on the ungated tree where its arrival meets the mean arrival of the
  free flops, instead of on the nearest leaf. The choice counts 0.15 ps for
  each micron of stub wire.

The lines changed in ``config.mk`` are the ``CTS_BUF_LIST`` line of the clock
tree section, which is replaced by the two comment lines and the three lines
of ``CTS_ARGS``. No other stage's setting changed.

Results
=======

================================  ==========  ==========
Item                              Before      After
================================  ==========  ==========
Insertion at SS, min              389         338
Insertion at SS, max              504         411
Insertion at SS, mean             434         377
Skew at SS                        115         73
Insertion at FF, min              209         189
Insertion at FF, max              294         230
Skew at FF                        85          41
Insertion at TT, min to max       not run     263 - 319
Skew at TT                        not run     56
Worst flop clock slew at TT       not run     40
Free flops at SS, min to max      417 - 459   362 - 411
Gated flops at SS, min to max     389 - 468   338 - 398
SRAM clock pins at SS             469 - 504   354 - 408
Clock-gate pins at SS             221 - 373   226 - 282
Delay buffers inserted by CTS     19          7
================================  ==========  ==========

The "before" column is the tree of the base run (``4_cts.odb``). The "after"
column is the same placed database through the new scripts, in a session of
its own that reads the libraries as ``cts.tcl`` does.

``report_clock_skew`` still reads about 200 ps for setup after the change,
because it counts the clock-gate pins as sinks:

::

    391.11 source latency u_pred_fifo.write_ptr[0]$_SDFFE_PP0P_/CLK ^
   -209.07 target latency u_pred_fifo.g_entry[2].u_clock_gate.u_icg/CLK ^
    200.98 setup skew

Timing repair
=============

The clock stage was run again through ORFS with the new scripts
(``make do-4_1_cts`` with ``DESIGN_CONFIG=flow/config.mk``, four threads, the
flow's ``DONT_USE_CELLS``), on a copy of the base run's placed database. It
ended without error.

==========================================  ==========  ==========
Item                                        Before      After
==========================================  ==========  ==========
Hold-violating endpoints at hold repair     3,972       3,998
Hold buffers inserted                       72          4,038
Worst setup slack at SS after repair        -17.7       -27.7
Worst hold slack at FF after repair         -24.5       +7.5
==========================================  ==========  ==========

Hold now closes. The repair stopped after 72 buffers on the old tree
(``RSZ-0064``), and with the lower skew it padded every scan hop, for 2.6% more
area. Setup got 10 ps worse. The worst endpoint throughout the setup repair
was the enable of a window write-queue gate:

::

   [INFO RSZ-0094] Found 557 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -27.67
   worst slack min 7.48

These gates are now clocked up to 180 ps ahead of the flops that drive their
enables, so the enable paths have that much less of the period.

Unchecked and open
==================

* Insertion delay misses the 350 ps target by 61 ps at SS. The trunk from the
  corner is the next item to shorten. The M6 and M7 trunk with a non-default
  rule from the plan was not built, and ``set_wire_rc -clock`` still estimates
  the whole tree on M5.
* The TT figures of the old tree were not measured. The TT session of the new
  tree read only the typical Liberty, with the late derate.
* Setup misses by 27.7 ps at the write-queue gate enables. Registering the
  enables closer to the gates, or hanging those gates later in the tree, are
  the candidates, and neither was tried.
* The gate copies have not been through sign-off's equivalence check or the
  scan shift simulation. Each copy has the gate's own enable and test enable,
  so the function is unchanged, but the netlist now has 65 gates where the RTL
  has 38.
* The figures are from placement-based parasitics. Routed figures will differ.
