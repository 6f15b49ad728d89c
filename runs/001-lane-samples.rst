=====================================
Run 001: cell count by LANE_SAMPLES
=====================================

The first synthesis of the full design sets ``LANE_SAMPLES``. The RTL of commit
dfad368 was synthesized three times with the flow's own synthesis step (Yosys
with the slang frontend, ``SYNTH_ARGS = -noabc``, an empty adder map, LVT cells
only, the SS Liberty), once for each value, by overriding the top parameter on
the make command line (``VERILOG_TOP_PARAMS``). Nothing else differed.

=================  ========  ==========  ===============  ==========  ====================
``LANE_SAMPLES``   Cells     Flip-flops  Buffers and       Cell area   16x16 search, cycles
                                         inverters         (um2)
=================  ========  ==========  ===============  ==========  ====================
2                  82,858    9,592       13,673           14,827      227
3                  96,025    10,408      15,274           16,394      195
4                  105,334   11,036      16,304           17,553      185
=================  ========  ==========  ===============  ==========  ====================

Cell counts include the eight SRAM macros. Cell area includes the macros
(4,680 um2). The search cycles are the search unit's measured block time from
its take to its result, both templates available.

Every value lies above the planned 50,000 cells, and 2 lies nearest. The value
1 was not synthesized because a 16x16 block would take 419 cycles to search,
against the 256-cycle block budget. ``LANE_SAMPLES`` stays at 2, and the size
estimate is corrected to about 83,000 cells instead of cutting function. This
is within the specification's ceiling of 100,000 synthesized cells.

The estimate missed mainly in the search unit, which synthesizes to about
30,600 cells against about 19,000 planned for the lanes, caches and crossbar,
and in the fit, about 14,000 against 6,000. One sample unit (Booth multiply,
adjust, clamp, absolute difference and SAD add) is about 960 cells. ABC adds
about 13,700 buffers and inverters. The search unit and the fit together hold
about two thirds of the logic, as the requirements expect.

Not run: placement of the values 3 and 4.
