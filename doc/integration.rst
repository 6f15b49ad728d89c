==========================
Aloe-LIC integration notes
==========================

Aloe-LIC is delivered as one hard macro, ``aloe_lic``, with one instance in each
decoder pipe. Its outline, a 3:2 rectangle taller than wide, is fixed at RTL
freeze and given by the LEF abstract. Ports, packet formats and reset cycles are
in the interface document, and this note lists what you need to place, connect and
time the macro in the decoder top.


Hand-off views
==============

``make views`` writes the views of the routed block into ``build/views/``.
Each view is made from the flow's final database, or copied from its final
GDS, and is written again only when its own input changes. The step ends with
a list of the views and their sizes.

====================  =======================================================
View                  How it is made
====================  =======================================================
``aloe_lic.gds``      The flow's final GDS, copied.
``aloe_lic.lef``      OpenROAD's abstract. Signal pins are on M4 and M5, and
                      VDD and VSS are the M9 straps. Every layer that the
                      block uses is obstructed over the whole outline.
``aloe_lic.v``        The final netlist with scan flops and stitched chains.
                      Taps, fill and decap cells are left out.
``aloe_lic.spef``     Extracted by OpenRCX with the platform's rule set, as
                      in the flow's final report.
``aloe_lic_ss.lib``   Timing models written by ``write_timing_model`` at
``aloe_lic_tt.lib``   SS (0.63 V, 100 C), TT and FF. Each corner has a
``aloe_lic_ff.lib``   session of its own with only its own libraries, the
                      extracted parasitics and the propagated clock, so the
                      fast view keeps its own clock-to-output.
``aloe_lic.sdc``      The functional constraints as the timer reads them,
                      written by ``write_sdc``.
====================  =======================================================

The SDC is written out rather than copied, because the source constraints
call the sign-off tool's own procedures to find the register nearest the mean
clock arrival. The written file names that register in every port delay
(``-reference_pin``), keeps the driver and load of the port table, and reads
in any SDC timer. It covers the functional mode with ``scan_en`` held low,
and so do the timing models, in which ``scan_en`` has no arcs.

Note these limits when you time the macro at the top:

- The kit's SRAM timing views are typical only. The block's own timing takes
  them with a 10% derate, and every figure that rests on them, at any corner,
  is an estimate.
- ASAP7 has one RC rule set, so one SPEF serves all three corners and the wire
  parasitics do not change between the timing models.
- The timing models are written without a driving cell on any input, the
  clock included, so their arcs start at the pins. Your own clock driver and
  input drivers are timed at the top against the pin capacitances of the
  views.
- The models hold neither the block's OCV derates nor its clock uncertainty.
  Apply your own at the top, as for any other macro.
- The SRAMs have no layout in the kit, so their cells in the GDS are empty.

The closure report that comes with the views gives the measured figures.


Clock entry
===========

``core_clk`` and ``rst_n`` are the lowest pins of the left edge, at the
lower-left corner where the media subsystem's clock spine ends. Route the spine
to that corner. The insertion delay from ``core_clk`` to the registers is at
most 350 ps at every corner, and the Liberty views carry the measured value (to
be measured). Balance the decoder's other units to the value in the views, not
to the limit.


Port budgets
============

Each interface's budget in the port table of the interface document is your
share of the cycle at the top. It counts from the mean clock arrival at the
block's registers, so with balanced clocks it is the time from your own
register's clock. On an input, your launch register, logic and wire must
deliver the data within the budget. On an output, the block delivers the data by
the period minus the budget, and the budget is what you have for wire, logic and
setup at your capture register. Both minimum delays are 0, so hold at the
boundary is met for inputs that change no earlier than the clock arrival, and an
output may change as early as that arrival.

The budgets assume the driver and load given with the port table. A weaker
driver or a larger load needs the block retimed.

Pins are grouped by interface. The reference window and the commands are on the
top edge, the window at the left. Neighbor samples are in the upper half of the
right edge, with prediction in, compensated prediction and refined vector in its
lower half. The scan ports are at the left end of the bottom edge.


Supply
======

The block's VDD and VSS pins are its M9 straps, which run across the die.
Connect your grid to them on M9. Inside the block M8 and M9 carry only the
grid, and signals use M1 to M7. Route none of your signals across the block.

The block's static IR drop is at most 3% per rail, measured from its M9 pins
with 2.0 mW per window SRAM, 1.5 mW per template SRAM and the logic power of the
workload. The drop in your grid up to those pins adds to it, so the level above
must hold the sum within the chip's budget.


Reset
=====

``rst_n`` is active low and asynchronous to ``core_clk``. It feeds only the
synchroniser's first stage, so it has no timing path to check beyond that
stage. Keep ``core_clk`` running during reset, because every reset inside the
block is synchronous. Hold ``rst_n`` low for at least two clock cycles, which
makes sure that at least one edge samples it low. The edges at which the ports
close and reopen are listed under Reset in the interface document.

A reset discards all blocks in flight, and the configuration returns to both
tools off. After each reset you must send the picture and slice packets again,
and then whole packets of new block commands.


What the top must guarantee
===========================

- For every block command, in command order, exactly one neighbor packet, one
  window packet and one prediction packet, each whole and of the length the
  interface document gives for the block's size, also when a template is
  unavailable or a tool is off.
- Valid held high, with the data stable, until the block takes the beat.
- Prediction samples at the scale of the 10-bit samples, without fractional
  bits or bias.
- ``mv_ready`` that does not wait for ``pred_in_ready``, because the block can
  hold ``pred_in_ready`` low until refined vectors have been taken.
- Neighbor and window packets complete at least the fit time before the
  previous block's search ends, for the 256-cycle rate. A neighbor packet sent
  only after the previous block's compensated prediction has left is allowed,
  and only lowers the rate.
- A reset of at least the minimum length above, with the clock running.
- ``scan_en`` low in the functional mode.

The scan chains invert at each flop, because the kit's scan flop has only an
inverted output, so the test patterns must allow for the inversion along each
chain.
