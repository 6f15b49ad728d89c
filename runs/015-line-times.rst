=======================================================
Run 015: line times of the search at each lane width
=======================================================

The Cycle budget gave a line of a round the longer of two times, the lanes'
time and the window bank's read time, and said that at ``LANE_SAMPLES`` = 4 the
reads set the time of every line. By that rule, the searches that run 013
measured at 4 leave from 31 (8x8) to 65 (32x32) cycles beyond their three
rounds, where at 2 every shape leaves 34 to 37. Run 015 traces the end of every
line of every round in the testbench run ``cycle_figures`` at ``LANE_SAMPLES`` =
2, 3 and 4, and prints every cycle of the window reads and group issue, to find
where the cycles go.

The checkout was commit 1694f77, whose RTL is that of commit 4c2bfb7. The trace
is a module bound into ``search_fetch``; it only reads the unit's signals, and
the search and interval figures of ``cycle_figures`` at 2 and 4 are
those of run 013.

Commands
========

All commands ran from the root of a copy of the checkout with a ``build/``
folder of its own. Sign-off built the bench, and its model and probe files were
used for the three traced builds::

    signoff run signoff/aloe_lic.toml --only design,bench --out build/signoff/bench -j 4
    build/trace/sim.sh 2 "" ""
    build/trace/sim.sh 3 "" ""
    build/trace/sim.sh 4 "" ""
    build/trace/ls2/obj/bench +verilator+seed+1 +test=cycle_figures +period_ns=1 +trace_cycles=200 > build/trace/ls2/cycle_figures_cycles.log
    (the same at 3 and 4)
    python3 build/trace/table.py build/trace/ls{2,3,4}/cycle_figures.log

``build/trace/sim.sh`` copies the top with the parameter's default changed and
builds it with sign-off's Verilator command line, with the trace module added::

    #!/bin/bash
    # Build the bench with the line trace, as sign-off builds it, with LANE_SAMPLES = $1
    set -e
    lanes=$1
    out=build/trace/ls$lanes
    mkdir -p $out
    sed "s/parameter int LANE_SAMPLES = 2/parameter int LANE_SAMPLES = $lanes/" rtl/aloe_lic.sv > $out/aloe_lic.sv
    grep -c "parameter int LANE_SAMPLES = $lanes" $out/aloe_lic.sv
    files=$(ls rtl/*.sv | grep -v 'rtl/aloe_lic.sv')
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $out/obj --cc --main --exe --prefix Vbench --top-module aloe_lic_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl -I. build/signoff/bench/bench/models.sv $out/aloe_lic.sv $files tb/aloe_lic_tb.sv tb/stream_sink.sv tb/stream_source.sv build/signoff/bench/design/probe.sv build/trace/line_trace.sv -j 4 --build > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }
    $out/obj/bench +verilator+seed+1 +test=cycle_figures +period_ns=1 $2 > $out/cycle_figures$3.log 2>&1
    tail -3 $out/cycle_figures$3.log

``build/trace/line_trace.sv``::

    // Line-end trace for run 015: binds into search_fetch and prints, at each
    // line end after the first of a round, the cycles since the line before it
    // ended, with the step, the line's samples and its first window phase.
    module line_trace #(parameter int LS = 2) (
      input logic       clk,
      input logic       rst,
      input logic       stall,
      input logic       round_start,
      input logic       group_valid,
      input logic       group_end,
      input logic [3:0] group_line,
      input logic [5:0] group_sample,
      input logic [5:0] group_length,
      input logic [3:0] step,
      input logic [1:0] window_phase,
      input logic       window_read,
      input logic       window_half,
      input logic       active_half,
      input logic [1:0][2:0] window_count,
      input logic [1:0][3:0] window_left,
      input logic [3:0] assigned_line,
      input logic [2:0] window_need
    );
      longint cycle = 0;
      longint last_end = 0;
      int     line_phase = 0;
      int     stall_cycles = 0;
      // With +trace_cycles=N, every cycle from the first round start until the
      // (N+1)th is printed too.
      int     trace_rounds = 0;
      int     rounds = 0;
      initial void'($value$plusargs("trace_cycles=%d", trace_rounds));
      always @(posedge clk) begin
        if (!rst && !stall && round_start) rounds <= rounds + 1;
        if (!rst && rounds > 0 && rounds <= trace_rounds)
          $display("CYCLE %0d step=%0d line=%0d assigned=%0d sample=%0d phase=%0d need=%0d count=%0d/%0d left=%0d/%0d read=%0d half=%0d group=%0d end=%0d",
                   cycle, step, group_line, assigned_line, group_sample, window_phase, window_need,
                   window_count[0], window_count[1], window_left[0], window_left[1],
                   window_read, window_half, group_valid, group_valid && group_end);
      end
      always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst && stall) stall_cycles <= stall_cycles + 1;
        if (!rst && !stall && group_valid && group_sample == 0) line_phase <= window_phase;
        if (!rst && !stall && group_valid && group_end) begin
          if (group_line != 0)
            $display("LINE ls=%0d step=%0d samples=%0d line=%0d phase=%0d cycles=%0d stalls=%0d",
                     LS, step, group_length, group_line,
                     (group_sample == 0) ? window_phase : line_phase, cycle - last_end, stall_cycles);
          last_end <= cycle;
        end
      end
    endmodule
    bind search_fetch line_trace #(.LS(LANE_SAMPLES)) u_line_trace (.*);

``build/trace/table.py``::

    # Tabulate the line times of the run 015 trace by step, samples and first phase
    import re, sys, collections
    for path in sys.argv[1:]:
        rows = collections.defaultdict(collections.Counter)
        stalls = set()
        for text in open(path):
            if not text.startswith("LINE "):
                continue
            f = dict(kv.split("=") for kv in text.split()[1:])
            rows[(int(f["step"]), int(f["samples"]), int(f["phase"]))][int(f["cycles"])] += 1
            stalls.add(f["stalls"])
        print(f"== {path}: stall counts seen {sorted(stalls)}")
        for k in sorted(rows, key=lambda k: (-k[0], k[1], k[2])):
            print(f"step {k[0]} samples {k[1]:2d} phase {k[2]}: " + ", ".join(f"{c} cycles x{n}" for c, n in sorted(rows[k].items())))

A line's time is the number of cycles from the end of the line before it in
the same round to its own end; the first line of each round is not timed. The
trace counts the cycles in which the search was stalled; it counted none.

Results
=======

All three runs ended with ``BENCH PASS``. The searches and intervals in cycles,
from each run's ``FIGURE`` lines:

==================  ============  ============  ============
Figure              2             3             4
==================  ============  ============  ============
8x8 search          141           135           127
16x16 search        227           193           183
32x32 search        419           323           305
8x8 interval        156           152           148
16x16 interval      229           203           198
32x32 interval      421           325           307
==================  ============  ============  ============

Line times, as the table script prints them (offset is the window phase of the
line's first group; each figure is followed by the number of lines that took
it)::

    LANE_SAMPLES = 2,: stall counts seen ['0']
    step 4 samples  8 phase 3: 4 cycles x4, 5 cycles x84, 6 cycles x66
    step 4 samples 16 phase 3: 8 cycles x155, 10 cycles x2
    step 4 samples 32 phase 3: 16 cycles x152, 18 cycles x2
    step 2 samples  8 phase 1: 4 cycles x154
    step 2 samples 16 phase 1: 8 cycles x157
    step 2 samples 32 phase 1: 16 cycles x154
    step 1 samples  8 phase 0: 4 cycles x89
    step 1 samples  8 phase 2: 4 cycles x65
    step 1 samples 16 phase 0: 8 cycles x82
    step 1 samples 16 phase 2: 8 cycles x75
    step 1 samples 32 phase 0: 16 cycles x54
    step 1 samples 32 phase 2: 16 cycles x100
    LANE_SAMPLES = 3,: stall counts seen ['0']
    step 4 samples  8 phase 3: 4 cycles x2, 5 cycles x86, 6 cycles x66
    step 4 samples 16 phase 3: 7 cycles x27, 8 cycles x128, 9 cycles x2
    step 4 samples 32 phase 3: 14 cycles x150, 15 cycles x2, 16 cycles x2
    step 2 samples  8 phase 1: 3 cycles x4, 4 cycles x150
    step 2 samples 16 phase 1: 6 cycles x155, 7 cycles x2
    step 2 samples 32 phase 1: 11 cycles x152, 12 cycles x2
    step 1 samples  8 phase 0: 3 cycles x46, 4 cycles x43
    step 1 samples  8 phase 2: 3 cycles x42, 4 cycles x23
    step 1 samples 16 phase 0: 6 cycles x82
    step 1 samples 16 phase 2: 6 cycles x73, 7 cycles x2
    step 1 samples 32 phase 0: 11 cycles x52, 12 cycles x2
    step 1 samples 32 phase 2: 11 cycles x100
    LANE_SAMPLES = 4,: stall counts seen ['0']
    step 4 samples  8 phase 3: 3 cycles x2, 4 cycles x2, 5 cycles x146, 6 cycles x4
    step 4 samples 16 phase 3: 7 cycles x27, 8 cycles x128, 9 cycles x2
    step 4 samples 32 phase 3: 15 cycles x150, 16 cycles x2, 17 cycles x2
    step 2 samples  8 phase 1: 4 cycles x154
    step 2 samples 16 phase 1: 6 cycles x157
    step 2 samples 32 phase 1: 10 cycles x154
    step 1 samples  8 phase 0: 3 cycles x89
    step 1 samples  8 phase 2: 3 cycles x65
    step 1 samples 16 phase 0: 5 cycles x82
    step 1 samples 16 phase 2: 5 cycles x75
    step 1 samples 32 phase 0: 9 cycles x54
    step 1 samples 32 phase 2: 9 cycles x100

The outlying figures, two to four lines in each row, are all lines 4 and 5 of
blocks whose columns differ in length from their rows, and line 1 (the second
line of a round) at step 4 for 16 samples at 3 and 4. Each line's read time is
the number of four-sample words that its span covers: at steps 4, 2 and 1 it
is 5, 4 and 3 for 8 samples, 7, 6 and 5 for 16 and 11, 10 and 9 for 32. The
lanes take 4, 8 and 16 cycles at 2, 3, 6 and 11 at 3, and 2, 4 and 8 at 4.
Every line but the outliers takes at least the longer of the two. The lines
that take longer are:

- Lines of 16 and 32 samples at step 4 at 3 and 4 (8 and 14 cycles at 3, 8 and
  15 at 4, against 7 and 11).
- Lines of 8 samples at step 4 at 2 and 3, which alternate between 5 and 6
  cycles against 5.
- Lines of 8 samples at step 1 at 3, which alternate between 3 and 4 cycles
  against 3.

Cycle traces
============

The fields are the line and the last line handed to a cache half, the group's
first sample and window phase, the words it needs, the words held and the words
still to read in half 0 and half 1, whether the bank reads and for which half,
and whether a group issues and whether it ends the line.

A 16-sample column at step 4, ``LANE_SAMPLES`` = 4, block 1 (8x16). Every group
needs all four words of the half. It issues when the half is full and frees one
word. The read that replaces it issues in the same cycle, and the half is full
again two cycles later, so the groups issue every second cycle::

    CYCLE 551 step=4 line=6 assigned=6 sample=0 phase=3 need=4 count=3/0 left=3/0 read=0 half=1 group=0 end=0
    CYCLE 552 step=4 line=6 assigned=7 sample=0 phase=3 need=4 count=4/0 left=3/7 read=1 half=0 group=1 end=0
    CYCLE 553 step=4 line=6 assigned=7 sample=4 phase=3 need=4 count=3/0 left=2/7 read=1 half=1 group=0 end=0
    CYCLE 554 step=4 line=6 assigned=7 sample=4 phase=3 need=4 count=4/0 left=2/6 read=1 half=0 group=1 end=0
    CYCLE 555 step=4 line=6 assigned=7 sample=8 phase=3 need=4 count=3/1 left=1/6 read=1 half=1 group=0 end=0
    CYCLE 556 step=4 line=6 assigned=7 sample=8 phase=3 need=4 count=4/1 left=1/5 read=1 half=0 group=1 end=0
    CYCLE 557 step=4 line=6 assigned=7 sample=12 phase=3 need=4 count=3/2 left=0/5 read=1 half=1 group=0 end=0
    CYCLE 558 step=4 line=6 assigned=7 sample=12 phase=3 need=4 count=4/2 left=0/4 read=1 half=1 group=1 end=1
    LINE ls=4 step=4 samples=16 line=6 phase=3 cycles=8 stalls=0

Rows of 8 samples at step 4, ``LANE_SAMPLES`` = 2, block 0 (8x8). Line 0 ended
in cycle 198 and emptied half 0. Line 2 was handed to half 0 in cycle 199 and
is read from cycle 200. In cycle 199 half 1 holds three words with a fourth in
flight, so it has no room, and the bank reads nothing. The next idle cycle is
210, so two lines take 11 cycles for 10 reads::

    CYCLE 199 step=4 line=1 assigned=1 sample=0 phase=3 need=4 count=0/3 left=0/1 read=0 half=0 group=0 end=0
    CYCLE 200 step=4 line=1 assigned=2 sample=0 phase=3 need=4 count=0/4 left=5/1 read=1 half=1 group=1 end=0
    CYCLE 201 step=4 line=1 assigned=2 sample=2 phase=1 need=3 count=0/3 left=5/0 read=1 half=0 group=1 end=0
    CYCLE 202 step=4 line=1 assigned=2 sample=4 phase=3 need=4 count=0/4 left=4/0 read=1 half=0 group=1 end=0
    CYCLE 203 step=4 line=1 assigned=2 sample=6 phase=1 need=3 count=1/3 left=3/0 read=1 half=0 group=1 end=1
    LINE ls=2 step=4 samples=8 line=1 phase=3 cycles=5 stalls=0
    CYCLE 204 step=4 line=2 assigned=2 sample=0 phase=3 need=4 count=2/0 left=2/0 read=1 half=0 group=0 end=0
    CYCLE 205 step=4 line=2 assigned=3 sample=0 phase=3 need=4 count=3/0 left=1/5 read=1 half=1 group=0 end=0
    CYCLE 206 step=4 line=2 assigned=3 sample=0 phase=3 need=4 count=4/0 left=1/4 read=1 half=0 group=1 end=0
    CYCLE 207 step=4 line=2 assigned=3 sample=2 phase=1 need=3 count=3/1 left=0/4 read=1 half=1 group=1 end=0
    CYCLE 208 step=4 line=2 assigned=3 sample=4 phase=3 need=4 count=4/1 left=0/3 read=1 half=1 group=1 end=0
    CYCLE 209 step=4 line=2 assigned=3 sample=6 phase=1 need=3 count=3/2 left=0/2 read=1 half=1 group=1 end=1
    LINE ls=2 step=4 samples=8 line=2 phase=3 cycles=6 stalls=0
    CYCLE 210 step=4 line=3 assigned=3 sample=0 phase=3 need=4 count=0/3 left=0/1 read=0 half=0 group=0 end=0
    CYCLE 211 step=4 line=3 assigned=4 sample=0 phase=3 need=4 count=0/4 left=5/1 read=1 half=1 group=1 end=0

Rows of 8 samples at step 1, ``LANE_SAMPLES`` = 3, block 0. Half 1 has read all
of line 3 by cycle 297, when line 2 ends. Line 4 is handed to half 0 in cycle
298 and read from cycle 299, so the bank reads nothing in cycle 298 and line 3
ends only in cycle 300::

    CYCLE 294 step=1 line=2 assigned=2 sample=0 phase=2 need=2 count=1/0 left=1/0 read=1 half=0 group=0 end=0
    CYCLE 295 step=1 line=2 assigned=3 sample=0 phase=2 need=2 count=2/0 left=0/3 read=1 half=1 group=1 end=0
    CYCLE 296 step=1 line=2 assigned=3 sample=3 phase=1 need=2 count=2/0 left=0/2 read=1 half=1 group=1 end=0
    CYCLE 297 step=1 line=2 assigned=3 sample=6 phase=0 need=1 count=1/1 left=0/1 read=1 half=1 group=1 end=1
    LINE ls=3 step=1 samples=8 line=2 phase=2 cycles=4 stalls=0
    CYCLE 298 step=1 line=3 assigned=3 sample=0 phase=2 need=2 count=0/2 left=0/0 read=0 half=0 group=1 end=0
    CYCLE 299 step=1 line=3 assigned=4 sample=3 phase=1 need=2 count=0/2 left=3/0 read=1 half=0 group=1 end=0
    CYCLE 300 step=1 line=3 assigned=4 sample=6 phase=0 need=1 count=0/1 left=2/0 read=1 half=0 group=1 end=1
    LINE ls=3 step=1 samples=8 line=3 phase=2 cycles=3 stalls=0

What was not measured
=====================

- ``LANE_SAMPLES`` = 3 is outside the two configurations that are kept, and
  only this run simulated it. No netlist was simulated at 3 or 4.
- The trace covers the lines of the 19 blocks of ``cycle_figures`` and of its
  three interval runs. Other blocks were not traced.
- The trace module and its scripts are kept in this record only. The testbench,
  sign-off, CI, coverage and mutants do not run them.
