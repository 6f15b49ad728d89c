=======================================================
Run 013: search time and block interval at the ports
=======================================================

The cycle budget of the specification rested on the lanes alone: a round of
2(W + H) cycles at ``LANE_SAMPLES`` = 2 and a 16x16 interval of 220 to 225
cycles. Each window bank reads one word of four samples a cycle, and a line of
a round spans W + 2s samples from its offset in the first word, so a line of 8
samples at step 4 needs five reads against four cycles in the lanes, and at
``LANE_SAMPLES`` = 4 every line waits for its reads. Run 013 measures the search
time and the block interval at the ports, at ``LANE_SAMPLES`` = 2 and 4.

The checkout was commit 16e7fe8, whose RTL is that of commit 4c2bfb7, with the
testbench run ``cycle_figures`` added. That run plays the first 19 blocks of the
``sizes`` case (every shape twice, then a 16x16 block at x = 0 with the above
template only) and sends each block's neighbor and window packets only after
the block before it has left. It takes each refined vector's latency from the
last neighbor or window beat before it. It plays the blocks once as generated
(``tm_on`` = 1) and, after a reset, once with ``pic_tm_enable`` and
``tm_enable`` cleared in the case's packets, when each vector must equal its
start vector. The search time is the difference. It then plays 16 blocks at
full rate that alternate the two blocks of one shape, for 8x8, 16x16 and
32x32, and gives the mean interval between the ends of their compensated
predictions from the fifth block on, rounded up, as the workload run does. The
run fails when the case does not hold these blocks or a latency is missing.

Commands
========

All commands ran from the root of a copy of the checkout with a ``build/``
folder of its own. Sign-off built the bench and ran its eleven runs, and its
binary ran the new run at ``LANE_SAMPLES`` = 2::

    signoff run signoff/aloe_lic.toml --only design,bench --out build/signoff/bench -j 4
    build/signoff/bench/bench/obj/bench +verilator+seed+1 +test=cycle_figures +period_ns=1

The bench may not override parameters, so for ``LANE_SAMPLES`` = 4 the top was
copied with the parameter's default changed, and built with sign-off's
Verilator command line (``build/signoff/bench/bench/build.log.cmd``) on that
copy::

    mkdir -p build/sim_ls4
    sed 's/parameter int LANE_SAMPLES = 2/parameter int LANE_SAMPLES = 4/' rtl/aloe_lic.sv > build/sim_ls4/aloe_lic.sv
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir build/sim_ls4/obj --cc --main --exe \
      --prefix Vbench --top-module aloe_lic_tb -o bench --x-initial unique --x-assign unique \
      --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl -I. -j 4 --build \
      build/signoff/bench/bench/models.sv build/sim_ls4/aloe_lic.sv \
      $(ls rtl/*.sv | grep -v rtl/aloe_lic.sv) tb/aloe_lic_tb.sv tb/stream_sink.sv tb/stream_source.sv \
      build/signoff/bench/design/probe.sv
    build/sim_ls4/obj/bench +verilator+seed+1 +test=cycle_figures +period_ns=1

The runs ``workload``, ``deadline`` and ``dependent`` ran with both binaries in
the same way (``+test=workload`` and so on).

Results
=======

Sign-off's bench check passed with the new run in the testbench::

    PASS  bench        14 of 14 items passed, 31 s
    figures: bench_cycles_per_block=229 bench_dependent_cycles_per_block=388 bench_deadline_cycles_per_block=229

Lines of ``cycle_figures`` at ``LANE_SAMPLES`` = 2::

    block 4, 16x16: vector latency 294 with the search, 67 without, search 227 cycles
    block 13, 16x16: vector latency 293 with the search, 67 without, search 226 cycles
    block 18, 16x16: vector latency 192 with the search, 62 without, search 130 cycles
    FIGURE interval_cycles_16x16 229
    BENCH PASS

Search cycles, with both blocks of a shape where they differ, and the vector
latency with ``tm_on`` = 0, which was the same at both values:

==================  ===================  ===================  ==============
Block (W x H)       ``LANE_SAMPLES`` 2   ``LANE_SAMPLES`` 4   ``tm_on`` = 0
==================  ===================  ===================  ==============
8x8                 141                  127                  63
8x16                184, 185             155                  65
16x8                183                  155                  65
16x16               226, 227             183                  67
8x32                280                  217                  69
32x8                279, 280             216                  69
16x32               322                  244                  71
32x16               322, 323             244                  71
32x32               419                  305                  75
16x16, above only   130                  107                  62
==================  ===================  ===================  ==============

Block intervals in cycles:

============================  =======================  ===================  ===================
Figure                        Specification before     ``LANE_SAMPLES`` 2   ``LANE_SAMPLES`` 4
============================  =======================  ===================  ===================
8x8, full rate                about 160                156                  148
16x16, full rate              220 to 225               229                  198
32x32, full rate              about 410                421                  307
16x16, workload run           220 to 225               229                  198
Dependent run                 388 (run 009)            388                  344
============================  =======================  ===================  ===================

Where the lanes set every line (16- and 32-sample lines at 2), a search is
three rounds of 2(W + H) cycles and 34 or 35 cycles more: 227 for 16x16, 323
for 16x32 and 419 for 32x32. The 8x8 search (141) is ten cycles over that, and
each of its eight lines at step 4 needs five reads against four cycles in the
lanes. At 4 the search of a 16x16 block falls from 227 to 183 cycles, not to
about half. The 16x16 interval at 4 (198) is longer than its search, because
two intervals last at least one search, one window packet of 148 beats and one
fit, and (183 + 148 + 67) / 2 is 199. The 16x16 interval meets the 256-cycle
limit at both values.

What was not measured
=====================

- The deadline run also ran at 4 and gave 206 cycles, but its neighbor
  hold-back is set for the search at 2, so it does not test the deadline at 4.
- ``LANE_SAMPLES`` = 3 was not simulated, and no netlist was simulated.
- The intervals of the six shapes that are not square were not measured.
- Each shape was measured on two blocks only. The search time differed by one
  cycle between the two blocks of four shapes, so other blocks can differ too.
- The run is not among the bench's runs in ``design.json``, so sign-off, CI,
  coverage and mutants do not run it.
