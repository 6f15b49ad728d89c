=============
Design review
=============

The plan was checked against the requirements before design work by working
concrete cases through it, and checked again once the specification had been
written. Rows R1 to R14 come from the first check and S1 to S5 from the second.
Rows C1 to C11 are the changes to the plan made during closure, each found in
the run named in its failing case. C8 to C10 are the changes made for run 008,
and C11 the change made for run 009, the release build, which covers them all.
Each row gives a case that failed, its severity, the fix or the reason for
none, and the testbench run, check or flow run that covers it.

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
   * - C1
     - The tree builder put the 38 clock gates on a tree of their own and
       balanced it against the register tree with 19 delay buffers, because
       the fit's gate alone drove 1,441 flops. Insertion reached 504 ps at
       SS against 350 (run 003).
     - Serious
     - Each gate is split at the tree step into copies of at most 24 flops,
       one leaf cluster, placed at their centre and sharing the gate's
       enables.
     - Clock-tree check and sign-off clocks, equivalence and scan shift on
       the final netlist, run 007
   * - C2
     - With the gates split, the LVT tree still reached 411 ps at SS
       (run 003).
     - Serious
     - The tree is built from SLVT buffers with a BUFx24 root, BUFx16f leaves
       and clusters of up to 24 flops within 60 um, and the gates move to
       SLVT.
     - Clock-tree check and Vt mix check, run 007
   * - C3
     - Hung straight on register leaves, each SRAM clock pin added 25 fF to
       its leaf and arrived about 50 ps after the flops around it (run 003).
       Left to the builder, the SRAMs would get a macro tree clocked ahead of
       the flops. A first hook hung the template RAMs on a leaf of the fit's
       gated clock (run 004).
     - Moderate
     - The ten SRAM clock pins are held off the net during the tree. Each
       then gets its own BUFx12 on the tap of the ungated tree where it meets
       the ungated flops' mean arrival, never on a gated leaf.
     - Clock-tree check and sign-off hold at FF, run 007
   * - C4
     - The alternatives to the built tree, measured on run 007's placed
       database, missed the targets. Gates hung on taps after the tree put
       the latest sink at about 550 ps, and x2 or x3 gates driving their flops
       directly gave 128 ps of skew, 165 ps with larger clusters.
     - Minor
     - The built tree stands in place of the plan's trunk on M6 and M7 with a
       non-default rule, with three delay buffers and two root buffers in
       series on its register branch. It met both limits at every corner in
       run 007. In run 008 its latest sink at SS, an SRAM clock pin, is 1.8 ps
       over the 350 ps insertion limit. The trunk itself was neither built nor
       measured.
     - Clock-tree check, run 007, and in run 008 the same check, which fails
       at SS
   * - C5
     - The window write-queue gate enables were formed from ``win_valid``,
       whose 550 ps budget leaves 450 ps of the cycle, while the gates' clock
       arrived about 200 ps ahead of the registers' mean. The enables missed
       setup by 30.5 ps (run 005).
     - Moderate
     - The gates and the entry data select follow the registered beat
       position alone, and ``win_valid`` reaches only the write pointers and
       beat counters. The change went into the RTL before the freeze.
     - Sign-off setup at SS, run 007, and the stalls and workload runs
   * - C6
     - With the bank rows abutting, the lowest read-data pin of each upper
       bank lay within the M4 spacing of the bank below, and four spacing
       violations outlived 63 router passes (run 006).
     - Serious
     - The bank rows and the template RAMs stand 1.008 um (21 M4 tracks)
       apart.
     - Detailed route, sign-off routing and DRC, run 007, and the floorplan
       check in CI
   * - C7
     - The first synthesis at ``LANE_SAMPLES`` = 2 counted 82,858 cells
       against the planned 50,000 (run 001). The netlist at freeze would fill
       the plan's 21,700 um2 core to about 69% instead of 52%.
     - Serious
     - The outline is derived from the synthesized netlist at RTL freeze
       (142.56 x 213.84 um), and the floorplan script derives it again at
       every floorplan.
     - Utilization check and the die area goal of sign-off, run 007
   * - C8
     - Setup missed by 1.9 ps at SS on 2 endpoints in run 007's sign-off.
       Both paths ran from ``u_search.u_fetch.window_phase[0]`` through a
       BUFx10 of 126 loads to a lane's reference register, because one
       register drove the window select of all three line caches.
     - Moderate
     - The fetch phase is copied once per window bank
       (``u_search.u_fetch.bank_phase[0..2]``, kept through synthesis), and
       each line cache takes its own copy. An assertion checks that each copy
       equals ``window_phase``.
     - Sign-off setup at SS, run 008, met by 7.2 ps. The fetch-phase paths no
       longer lead. The testbench runs with the assertion, coverage and
       mutants pass.
   * - C9
     - Synthesis merged the per-row broadcast copies, leaving 10
       ``scale_row``, 16 ``offset_row`` and 20 ``current_row`` flops for the
       RTL's 30, 48 and 60. The Scale group reached 416 loads behind one
       driver at 283 ps of slew (run 007 closure report).
     - Moderate
     - The copies carry ``keep``, so each lane row keeps its own registers
       through synthesis.
     - The synthesized netlist of run 008, which has all 30, 48 and 60
       copies, and the testbench, coverage and mutants, which pass.
   * - C10
     - Run 007's sign-off found 123 pins over the 320 ps slew limit on seven
       nets, which the flow's repair had passed on estimated parasitics. Five
       were window write-queue gate enables, each driven by an x1 gate across
       the four copies of its clock gate, and two were buffers of the
       fetch-phase broadcast.
     - Serious
     - The flow repairs slew and capacitance after the gates are split at the
       tree step. Each repair of slew and capacitance works 30% and 20% inside
       the limits, and each timing repair keeps 10 ps of setup and 20 ps of
       hold margin.
     - Sign-off electrical and slack checks, run 008. No pin is over the
       slew limit at any corner, and hold is met by 15.0 ps at FF.
   * - C11
     - The clock insertion at SS read 351.8 ps in run 008 against the
       specification's 350 ps, at an SRAM clock pin hung on the register
       branch, with registers up to 350.6 ps. The tree builder had balanced
       the register branch late, so that its latest flop arrived 20.7 ps after
       the latest gated flop.
     - Moderate
     - After the tree, the flow compares the latest arrivals of the register
       branch and the gated branches and takes series delay buffers off the
       register trunk while that brings them closer. Run 009 took one off.
     - The clock-tree check at SS, TT and FF on run 009, with sign-off's
       extracted parasitics.
