=============
Design review
=============

The plan was checked against the requirements before design work by working
concrete cases through it, and checked again once the specification had been
written. Rows R1 to R14 come from the first check and S1 to S5 from the second.
Each row gives a case that failed, its severity, the fix or the reason for none,
and the testbench run or sign-off check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 10 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Block N+1 lies right of block N, and its left columns exist only once N
       is reconstructed. A fit that started on the partial packet raised the
       stall, held N's apply, and N's prediction never left.
     - Serious
     - Fit and search start only on a complete neighbor packet. A late
       template is a start wait and never raises the stall.
     - dependent
   * - R2
     - In the same dependent case block N+1 waits for N's search, N's 48
       output beats, its own 40-cycle packet and its fit, far beyond 256
       cycles.
     - Serious, target kept
     - The 256-cycle rate is stated for neighbor packets that are complete in
       time. The dependent rate is measured and reported, not held to 256.
     - workload, dependent
   * - R3
     - With the vector FIFO stalling at two entries, motion compensation with
       a 600-cycle latency that takes its next vector only after delivering a
       prediction let vectors pile up. The stall held apply,
       ``pred_in_ready`` fell and nothing drained.
     - Serious
     - The vector threshold is at least the parameter-queue depth of four,
       and a full parameter queue delays the fit start instead of stalling.
     - mc_latency, mv_backpressure
   * - R4
     - A stall during a bank read held the line cache while the macro output
       moved on and the held address was read again, so one word arrived
       twice and another was lost.
     - Serious
     - The stall gates every read enable of fit and search, and a capture
       register per read port, not held by the stall, keeps the read data.
     - stalls
   * - R5
     - The stall reached the write queues' clock gates while ``win_ready``
       stayed high, and a 20-cycle stall dropped about 40 window words.
     - Serious
     - The stall reaches only fit, search and apply. Loader gates follow their
       own enables, and a FIFO is written only without stall.
     - stalls
   * - R6
     - Apply added the offset shifted by a prediction shift. With p = 8192,
       scale 64, offset 10 and a shift of 4 it gave 8352 against the required
       8202.
     - Moderate
     - The shift is removed, and apply computes ((scale*p) >> 6) + offset
       with saturation.
     - sizes, workload
   * - R7
     - Four-word line caches left room for one word of the next line at step
       4, so each of seven line changes cost two or three cycles and a 16x16
       block took 235 to 252 cycles.
     - Moderate
     - Eight-word line caches in two halves, used on alternate lines.
     - workload
   * - R8
     - A ready input seen only through a flop cannot tell the output register
       in time that a beat was taken, so the beat is sent twice or lost.
     - Minor
     - A ready input drives the output register's load enable and the FIFO
       read pointer directly, and only a registered copy feeds the stall.
     - stalls, mv_backpressure, pred_backpressure
   * - R9
     - Reset reached the control registers at the third edge, while a ready
       cleared by the same copy still accepted a beat at that edge, which was
       then discarded.
     - Moderate
     - Port handshake registers drop one cycle before the logic behind them
       enters reset and rise one cycle after it leaves.
     - reset
   * - R10
     - Above about 57,500 cells at ``LANE_SAMPLES`` = 2 the nearest-50,000
       rule picked 1, and a 16x16 block then took over 400 cycles.
     - Moderate, partly taken
     - The value is chosen from 2 to 4. A larger value is kept as function,
       not size padding, because it shortens the search and the requirements
       accept 1 to 4.
     - synthesis run record (cell counts per LANE_SAMPLES)
   * - R11
     - ``win_ready`` seemed unable to meet 550 ps out once the 350 ps insertion
       delay was counted in the output path.
     - Serious as reported, not taken
     - None. Budgets count from the mean clock arrival at the registers, which
       leaves about 420 ps for clock-to-output, buffering and wire.
     - sign-off timing, port budgets, both modes
   * - R12
     - A path closed to +50 ps at placement with ideal clocks can end at
       -45 ps after 80 ps of skew and clock OCV.
     - Moderate
     - Placement carries 60 ps of extra setup uncertainty, removed after the
       tree, and the target stays worst slack above -50 ps.
     - placement run record
   * - R13
     - The SRAMs' 50 ps hold, with derate and uncertainty, needs about 63 ps
       against 41 ps from a flop at FF. The 732 macro inputs need two or three
       delay cells each, which also slow the address paths at SS.
     - Minor
     - About 1,500 delay cells are counted, and the kit's HB delay cells are
       allowed near the macros.
     - sign-off hold at FF and the routed run record
   * - R14
     - The template regfile's single 64-bit write port cannot take a 128-bit
       beat every cycle.
     - Minor
     - The neighbor port takes a beat every second cycle, 40 cycles for a
       16x16 packet, within the block budget.
     - workload
   * - S1
     - Prediction samples had no stated scale, so the offset could be applied
       at the wrong scale.
     - Moderate
     - The prediction is at the 10-bit sample scale with no fractional bits and
       no bias, so the offset adds unchanged, as the required formula says.
     - sizes, workload
   * - S2
     - An event from a held unit to a free-running loader repeated on every
       cycle of a long stall and freed a slot twice.
     - Serious
     - Every such event is qualified by no stall, and events the other way
       stay pending until taken.
     - long_stall
   * - S3
     - A one-cycle reset during a stall did not clock the gated registers of
       apply, which kept its old beats.
     - Serious
     - Reset overrides the stall and forces on the clock-gate enables of reset
       registers.
     - reset
   * - S4
     - The prediction packet layout was undefined, and an 8-wide block allowed
       either 12 or 16 beats.
     - Moderate
     - Planes are packed continuously, 3*W*H/16 beats.
     - sizes, workload
   * - S5
     - The neighbor deadline for the 256-cycle rate left out the fit time, so
       a packet that met it still made the block late.
     - Minor
     - A neighbor packet must be complete at least the fit time before the
       previous block's search ends.
     - deadline (each 16x16 neighbor packet starts 125 cycles after the
       previous refined vector leaves, the latest start that meets the
       deadline; its rate is held to 256 cycles)
