==========================
Aloe-LIC integration notes
==========================

Aloe-LIC is delivered as one hard macro, ``aloe_lic``, with one instance in each
decoder pipe. Its outline, a 3:2 rectangle taller than wide, is fixed at RTL
freeze and given by the LEF abstract. Ports, packet formats and reset cycles are
in the Aloe-LIC interface, and the floorplan and clock tree in the Aloe-LIC
specification. This note tells you what to do with the views when you place,
connect, time and verify the macro in the decoder top.

Every figure from a run is in one of three tables, the view table under
Hand-off views, the clock table under Clock and the table under Figures at the
end, and each names its run. The views come from run 014, the release 1.0.2
build, which is signed off. Release 1.0.2 keeps the database of release 1.0
(run 009), times ``scan_en`` in the shift mode and gives the timing models its
arcs.

Release 1.1 clamps the LIC offset (specification, Releases) and changes no
port, budget, outline or pin. It is made as an ECO on this database, which adds
87 clamp cells beside the fit and 118 hold buffers that give every input port
at least 20 ps of hold at FF (+21.4 ps at the worst port, against +5.8 ps in
release 1.0.1). Its database is not yet signed off: sign-off finds shorts left
by the ECO route (run 012). Until it is, the views and figures in this note are
those of release 1.0.2.


Hand-off views
==============

``make views`` writes the views of the routed block into ``build/views/``. Each
view is made from the flow's final database, or copied from its final GDS, and
is written again only when its own input changes. The step ends with a list of
the views and their sizes.

=======================  =========================================================  ===========
View                     How it is made                                             Run 014
                                                                                    (bytes)
=======================  =========================================================  ===========
``aloe_lic.gds``         The flow's final GDS, copied.                              108,467,302
``aloe_lic.lef``         OpenROAD's abstract. The 655 signal pins are on M4 (left   105,846
                         and right edges) and M5 (top and bottom edges), and VDD
                         and VSS are the M9 straps. Every layer that the block
                         uses is obstructed over the whole outline.
``aloe_lic.v``           The final netlist with scan flops and stitched chains.     10,768,599
                         Taps, fill and decap cells are left out.
``aloe_lic.spef``        Extracted by OpenRCX with the platform's rule set, as      125,237,395
                         in the flow's final report.
``aloe_lic_ss.lib``      Timing models written by ``write_timing_model`` at         474,617
``aloe_lic_tt.lib``      SS (0.63 V, 100 C), TT and FF. Each corner has a           474,267
``aloe_lic_ff.lib``      session of its own with only its own libraries, the        474,103
                         extracted parasitics and the propagated clock, so the
                         fast view keeps its own clock-to-output. The constraints
                         are read without a driving cell on any input.
``aloe_lic_clock.csv``   The clock arrival at the registers from the ``core_clk``   988
                         pin, per corner, measured in each timing model's
                         session (see Clock).
``aloe_lic_func.sdc``    The functional constraints as the timer reads them,        340,637
                         written by ``write_sdc``.
``aloe_lic_shift.sdc``   The scan shift constraints (5.0 ns, ``scan_en`` free),     341,248
                         written the same way.
=======================  =========================================================  ===========

The SDC files are written out rather than copied, because the source
constraints call the sign-off tool's own procedures to find the register
nearest the mean clock arrival. Each written file names that register in every
port delay (``-reference_pin``), keeps the driver and load of the port table,
sources no other file and reads in any SDC timer. The timing models are
written with ``scan_en`` free, so they carry its setup and hold arcs beside
those of the other ports, and the same models serve both modes. The functional
view holds ``scan_en`` low. The shift view leaves it free and gives it, like
every port, 20% of the 5.0 ns period, so the top times the enable's fall before
capture and its rise before the next shift.

Note these limits when you time the macro at the top:

- The kit's SRAM timing views are typical only. The block's own timing takes
  them with a 10% derate, and every figure that rests on them, at any corner,
  is an estimate.
- ASAP7 has one RC rule set, so one SPEF serves all three corners and the wire
  parasitics do not change between the timing models.
- The timing models are written without a driving cell on any input, the clock
  included, so their arcs start at the pins. A driving cell in the constraints
  would have added its delay to every arc. Time your own clock driver and input
  drivers at the top against the pin capacitances of the views.
- The models hold neither the block's OCV derates nor its clock uncertainty.
  Apply your own at the top, as for any other macro.

The closure report that comes with the views gives the measured slack, fanout
and transition of the stall, reset and broadcast nets.


Clock
=====

``core_clk`` and ``rst_n`` are the lowest pins of the left edge, at the
lower-left corner where the media subsystem's clock spine ends. Route the spine
to that corner.

The port budgets count from the mean clock arrival at the block's registers,
so for the budgets to mean what they say at the top, your clock must reach your
own launching and capturing registers at that same time. Balance the decoder's
other units to the arrival at the ``core_clk`` pin plus the mean in the table
below, for each corner, not to the 350 ps limit. Every register counts, because
the global stall puts each of them on a port path.

The table is the clock arrival view, ``aloe_lic_clock.csv``, which ``make
views`` measures in the session of each corner's timing model. It has the same
constraints and SPEF as that model and no driving cell, so its figures start at
the ``core_clk`` pin, as the models' arcs do. A driver at the top adds its own
delay ahead of the pin. The reference is the register that the SDC view names
in every port delay, and it lies within a few picoseconds of the mean. The
timing models give the shortest and longest branch of the tree, SRAM clock pins
included, as ``min_clock_tree_path`` and ``max_clock_tree_path`` on
``core_clk``.

.. clock arrival table start

======  =========  =============  ===========  ==============
Corner  Mean (ps)  Earliest (ps)  Latest (ps)  Reference (ps)
======  =========  =============  ===========  ==============
SS      270.6      244.8          289.2        270.5
TT      217.9      194.3          235.2        218.1
FF      191.6      168.9          209.7        191.6
======  =========  =============  ===========  ==============

The table is generated from ``aloe_lic_clock.csv`` of run 010, the release 1.0.1
build, over 9688 registers. The reference is
``u_search.g_bank[1].u_cache.g_half[1].g_word[1].stored[29]$_DFFE_PN_/CLK``, the
register that the SDC view names in every port delay.

.. clock arrival table end

Sign-off's clock check reads the same tree with the ``BUFx2_ASAP7_75t_L`` of the
port table driving ``core_clk``, so its mean is later by that driver's delay.
The insertion delay and skew over every register and SRAM clock pin are given
under Clock in the Aloe-LIC specification.


Port budgets
============

Each interface's budget in the port table of the Aloe-LIC interface is your
share of the cycle at the top. It counts from the mean clock arrival at the
block's port registers, so with balanced clocks it is the time from your own
register's clock. On an input, your launch register, logic and wire must
deliver the data within the budget. On an output, the block delivers the data
by the period minus the budget, and the budget is what you have for wire, logic
and setup at your capture register. Both minimum delays are 0, so hold at the
boundary is met for inputs that change no earlier than the clock arrival, and
an output may change as early as that arrival.

The budgets assume the ``BUFx2_ASAP7_75t_L`` driver and the 8 fF load of the
port table. A weaker driver or a larger load needs the block retimed. Some
input pins load their driver with far more than a gate input (see Figures).

Pins are grouped by interface. The reference window and the commands are on the
top edge, the window at the left above the bank rows and the commands at the
right. The right edge holds, from the top down and below the template RAMs,
neighbor samples, prediction in, compensated prediction and refined vector. The
scan ports are at the left end of the bottom edge. The exact spans are under
Floorplan in the Aloe-LIC specification.


Reset
=====

``rst_n`` is active low and asynchronous to ``core_clk``. It feeds only the
synchroniser's first stage, and the constraints bound that path to one clock
period from the pin without a hold check, so you need not time it against the
clock. Keep ``core_clk`` running during reset, because every reset inside the
block is synchronous. Hold ``rst_n`` low for at least two clock cycles, which
makes sure that at least one edge samples it low.

The last transfer before reset can complete at the third edge after the first
edge that samples ``rst_n`` low, and the first transfer after reset at the fifth
edge after the first edge that samples it high again. Even the shortest reset
therefore takes the block off its ports for two edges. The edges are listed
under Reset in the Aloe-LIC interface. A reset discards all blocks in flight,
and the configuration returns to both tools off. After each reset you must send
the picture and slice packets again, and then whole packets of new block
commands.


Scan
====

Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]`` while ``scan_en`` is
high, and shift at up to 200 MHz. Each port has 20% of the 5.0 ns period in the
shift mode. Hold ``scan_en`` low in the functional mode, and reset the block
after a shift before you send it traffic.

Chain k takes the flops of the k-th of sixteen stripes of the die, counted from
the left, so its length comes from the netlist, and the lowest-numbered chains
take one flop more when the count does not divide by sixteen. The kit's scan
flop has only an inverted output, so the data invert at each flop, and a chain
with an odd number of flops returns the pattern inverted. Build your patterns
from the chain lengths and polarities in the Figures table, which the scan shift
check measured on the final netlist by shifting a pattern through every chain.


Supply
======

The block's VDD and VSS pins are its M9 straps. Each rail has seven straps,
1.6 um wide at a pitch of 21.6 um, each VSS strap 3.2 um left of a VDD strap,
and they run the height of the core. Connect your grid to them on M9. The LEF
abstract obstructs M9 over the whole outline apart from the straps, and the
straps stop 2.15 um above the bottom edge and 4.31 um below the top edge, so
your M9 straps over the block must lie exactly on the block's straps, or join
them from above. Inside the block M8 and M9 carry only the grid, and signals
use M2 to M7. Route none of your signals across the block.

The block's static IR drop was analysed with ideal supplies at its seven M9
straps per rail, 2.0 mW for each window SRAM, 1.5 mW for each template SRAM, and
the logic power that the workload run's activity gives. The limit is 3% per
rail. The drop in your grid up to the straps adds to the block's own, so if the
3% is to hold from the bumps to the cells, your grid may take only what the
block leaves. The block's figures and that remainder are in the Figures table.
All of them are estimates, because the SRAM power is the assumed load and the
activity comes from a run without glitches.


SRAMs without layout
====================

The kit gives the two SRAMs (``fakeram_256x64`` and ``fakeregfile_128x64``) as
LEF abstracts and typical-only Liberty views, without layout. Their cells in the
block's GDS are empty, and sign-off took them as black boxes at their LEF pins.
For the top this means:

- Fill. The block's GDS has no metal fill. The flow placed filler cells in the
  rows but ran no density fill. Any fill your process needs must be added over
  the block, and kept out of the eight SRAM outlines (listed under Floorplan in
  the Aloe-LIC specification), where the macros' own layout will sit.
- DRC. A DRC run sees only the wires that end at each SRAM's pins. The spacing
  between those wires and the macros' own shapes is not checked until the real
  SRAM layout is merged. Sign-off's DRC also covered only part of the die (see
  Figures).
- LVS. Treat the SRAMs as black boxes matched at their LEF pins. Sign-off's LVS
  traced the metal and vias to the cells' pins and extracted no devices,
  because the kit has no LVS deck.
- Timing and power. Every path through an SRAM, the worst hold path among them,
  and the power and IR drop rest on the typical-only views and the assumed SRAM
  load, so they are estimates.


What the top must do
====================

- Keep the handshake rules and the packet order of the Aloe-LIC interface,
  including the rules under its Back-pressure section, such as ``mv_ready``
  never waiting for ``pred_in_ready``.
- Drive every input with at least a ``BUFx2_ASAP7_75t_L`` and load every output
  with at most 8 fF, or have the block retimed.
- Balance your clock to the mean arrival of the clock arrival view.
- Keep ``core_clk`` running during reset, and hold ``rst_n`` low for at least
  two cycles.
- Hold ``scan_en`` low in the functional mode, and reset the block after a
  scan shift.
- Keep your grid's drop up to the block's M9 straps within the share of the IR
  budget that the block leaves.
- Keep fill out of the SRAM outlines, and treat the SRAMs as black boxes in DRC
  and LVS until their layout is merged.


Figures
=======

The figures of run 010 follow, from ``signoff run`` on its final database, the
project's own checks on the same database, and ``make views``. The insertion
delay and skew at every corner are under Clock in the Aloe-LIC specification.
A figure marked as an estimate rests on the SRAMs' typical-only views or on the
assumed SRAM power.

.. list-table::
   :header-rows: 1
   :widths: 34 36 18 12

   * - Figure
     - Run 010
     - Source
     - Estimate
   * - Latest clock arrival at SS, any clock pin (limit 350 ps)
     - 332.3 ps, at an SRAM clock pin
     - Clock-tree check
     - Yes
   * - Worst setup slack at SS, ``func``
     - +32.6 ps, from ``u_apply.scale[9]`` to a multiplier slice of lane 3
     - Sign-off timing
     - No
   * - Pins over the 320 ps slew limit
     - None at any corner. The worst slew is 245.9 ps at SS.
     - Sign-off electrical
     - No
   * - Worst hold slack at FF, both modes
     - +5.8 ps, from ``pred_in_data[59]`` into the apply buffer
     - Sign-off timing
     - No
   * - Worst setup slack of an output at SS
     - +240.2 ps, ``mv_data[29]``
     - Sign-off timing
     - No
   * - Worst hold slack of an output at FF
     - +40.3 ps, ``scan_out[13]``
     - Sign-off timing
     - No
   * - ``scan_en`` to the 9,924 scan-enable and test-enable pins, ``shift``
     - Setup +3,308.7 ps at SS, hold +15.3 ps at FF (run 014)
     - Sign-off timing
     - No
   * - Reference register of the port delays in ``aloe_lic_func.sdc``
     - ``u_search.g_bank[1].u_cache.g_half[1].g_word[1].stored[29]``
     - ``make views``
     - No
   * - Largest input pin capacitance
     - 17.0 fF on ``pred_in_data[38]``
     - SS timing model
     - No
   * - Scan chains 0 to 7
     - 606 flops each, pattern out true
     - Scan shift check
     - No
   * - Scan chains 8 to 15
     - 605 flops each, pattern out inverted
     - Scan shift check
     - No
   * - Static IR drop, VDD
     - 14.8 mV, 2.11%
     - Sign-off IR drop
     - Yes
   * - Static IR drop, VSS
     - 19.5 mV, 2.79%
     - Sign-off IR drop
     - Yes
   * - Share of the 3% left for your grid
     - 0.89% on VDD, 0.21% on VSS
     - Derived from the two rows above
     - Yes
   * - Power in the bench workload
     - 69.73 mW
     - Sign-off power
     - Yes
   * - DRC
     - Clean on 66 of the die's 330 windows, and on 66 more each with seeds
       11 and 12, with 26,471, 25,382 and 26,445 markers in 16 to 18 rules
       that stock blocks also break counted apart
     - Sign-off DRC
     - No
   * - LVS
     - Clean
     - Sign-off LVS
     - No
