======================
Aloe-LIC specification
======================

Aloe-LIC refines the start vector of each inter block by template matching and
applies local illumination compensation (LIC) to the block's motion-compensated
prediction. It is built as one flat ASAP7 hard macro, ``aloe_lic``, with one
clock, ``core_clk``, at 1.0 GHz, about 82,000 cells and eight SRAMs. The
enhanced-compression decoder of the TV and streaming SoC has two decoder pipes,
and each pipe holds one instance.

For each block you send one command. The decoder then supplies the
reconstructed neighbor samples around the block, the reference window at the
start vector and, later, the interpolated prediction from motion compensation.
Aloe-LIC returns the refined vector, which motion compensation uses to
interpolate, and the compensated prediction. Ports, packet formats and reset
cycles are given in the Aloe-LIC interface, and what the decoder top needs to
place and time the macro in the Aloe-LIC integration notes.


Releases
========

Release 1.0 is the design as first laid out and signed off. Releases 1.0.1 and
1.0.2 keep its database. Release 1.0.1 adds the clock arrival view, and release
1.0.2 times ``scan_en`` in the shift mode and writes its arcs into the timing
models. Release 1.1 clamps
the LIC offset of every component to the signed range of a 10-bit sample, -512
to 511 (step 4 under Fit arithmetic). The search's adjusted reference samples
and the apply unit's output use the clamped value. The scale, the zero
denominator rule and ``lic_on`` = 0 (scale 64, offset 0) are unchanged, and so
are the ports, packet formats, timing and reset. Release 1.0 reaches offsets of
-8,169 to 9,207, so the two releases differ for a block only where one of its
offsets lies outside -512 to 511. Release 1.1 is made as a functional ECO on release 1.0's routed
database, which stays buildable and signed off as it was.


Units
=====

=====================  =========================================================
Unit                   Function
=====================  =========================================================
``cmd_unit``           Decodes the command stream, holds up to four block
                       commands that the fit has not yet taken, each with its
                       own copy of the settings, and issues them in order.
``nbr_fetch``          Writes each neighbor packet into a template slot, one
                       64-bit word a cycle, and marks the slot complete.
``win_load``           Writes each window packet into a window set through one
                       eight-word write queue per bank, and marks the set loaded
                       once the queues have drained.
``fit``                Sums the nearest template row and column of each
                       component and solves a scale and offset pair per
                       component with one shared divider.
``search``             Runs three rounds of nine candidate lanes and reports the
                       displacement with the lowest SAD.
``apply``              Compensates eight prediction samples a cycle.
Parameter queue        Holds the pairs of up to four fitted blocks until their
                       predictions have been compensated.
mv, pred_out FIFOs     Buffer refined vectors and compensated beats.
``stall_ctrl``         Registers the stall sources and copies them into four
                       groups of units.
``reset_ctrl``         Synchronises ``rst_n`` and forms the port and core resets.
=====================  =========================================================


Block flow
==========

Blocks are counted in command order from the first block command after reset.
Block i uses template slot i mod 2 and window set i mod 2, so even blocks use
slot 0 and set A. ``nbr_fetch`` and ``win_load`` start on a block's packet once
its command has been accepted and its slot or set is free.

The fit of a block starts when its neighbor packet is complete, its window set
is loaded and the parameter queue has a free entry. Until then it waits, and the
wait is not a stall. The fit pushes the three pairs into the parameter queue and
passes the luma pair to the search, which starts on it when the previous
block's search has ended. The search writes the refined vector into the mv FIFO
and releases the block's slot and set in the same cycle. ``apply`` takes the
pairs at the head of the parameter queue, compensates the block's prediction
packet and releases the entry when the last beat of the packet enters its
pipeline. Released at the start of the packet, the entry would let a further
block fit and search, and four untaken vectors could then stall ``apply`` in
the middle of a packet that motion compensation is still delivering.

When ``tm_on`` is 0, or neither template is available, the search returns a zero
displacement within a few cycles, so the refined vector equals the start vector.
When ``lic_on`` is 0 the fit returns scale 64 and offset 0 for all three
components, and search and apply use the samples unchanged.


Cycle budget
------------

A round takes the template one line at a time, first the four rows above (W
samples each) and then the four columns left (H samples each). The lanes take
``LANE_SAMPLES`` samples of a line a cycle. The line's bank must also read the
window samples that the nine candidates span, W + 2s (or H + 2s) samples from
an offset of 0 to 3 within the first word, at one word of four samples a cycle,
into the line's cache half of four words. A line takes the longer of the two
times, or longer in two cases:

- A group whose span needs all four words of the half issues only when the
  half is full, and the word that replaces the one it frees arrives two cycles
  later. At step 4 some groups need all four words. At ``LANE_SAMPLES`` = 2
  the group after such a group needs three, and the lanes keep their rate. At
  3 and 4 lines of 16 or 32 samples wait for the refills.
- A half takes its next line in the cycle after its line ends and reads it from
  the cycle after that. Where the other half then has no word to read or no
  room for one, the bank reads nothing for a cycle.

Run 015 traced the time between the ends of successive lines of a round, in
cycles, at steps 4, 2 and 1. Where two figures are given, the lines alternate
between them. The second line of a round of 16-sample lines takes 7 cycles at
step 4 at ``LANE_SAMPLES`` = 3 and 4. Where the columns differ in length
from the rows, a line can end up to two cycles earlier or later than the table
gives.

============  ====================  ====================  ====================
Line          ``LANE_SAMPLES`` = 2  ``LANE_SAMPLES`` = 3  ``LANE_SAMPLES`` = 4
============  ====================  ====================  ====================
8 samples     5 or 6, 4, 4          5 or 6, 4, 3 or 4     5, 4, 3
16 samples    8, 8, 8               8, 6, 6               8, 6, 5
32 samples    16, 16, 16            14, 11, 11            15, 10, 9
============  ====================  ====================  ====================

At ``LANE_SAMPLES`` = 2 the lanes set the time of every line of 16 or 32
samples, so a round of such lines takes 2(W + H) cycles, and a search takes
three rounds and about 35 cycles more.

The search time below is the refined vector's latency with ``tm_on`` = 1 less
its latency with ``tm_on`` = 0. Each latency is counted at the ports from the
block's last neighbor or window beat, with every block sent only after the one
before it has left. Run 013 (testbench run ``cycle_figures``) measured two
blocks of each shape, and where they differ both figures are given. The
latency with ``tm_on`` = 0 is the same at both values.

==================  =================  =================  =================
Block (W x H)       Search,            Search,            Latency with
                    ``LANE_SAMPLES``   ``LANE_SAMPLES``   ``tm_on`` = 0
                    = 2                = 4
==================  =================  =================  =================
8x8                 141                127                63
8x16                184, 185           155                65
16x8                183                155                65
16x16               226, 227           183                67
8x32                280                217                69
32x8                279, 280           216                69
16x32               322                244                71
32x16               322, 323           244                71
32x32               419                305                75
16x16, above only   130                107                62
==================  =================  =================  =================

The next block's window loads into the other set at one beat a cycle while the
search runs, and its fit follows the load. The window of block i+1 can load
only once the search of block i-1 has released its set, so two block intervals
last at least one search, one window packet and one fit. The interval is
therefore about the longer of the search time and half the sum of the search,
the window packet and the latency with ``tm_on`` = 0. Where the search is the
longer, the interval is the search time and two cycles. Run 013 measured the
interval at full rate on 16 blocks that alternate the two blocks of the shape.

=======  ==============  ==================  ==================
Block    Window packet   Interval,           Interval,
                         ``LANE_SAMPLES``    ``LANE_SAMPLES``
                         = 2                 = 4
=======  ==============  ==================  ==================
8x8      110 beats       156                 148
16x16    148 beats       229                 198
32x32    224 beats       421                 307
=======  ==============  ==================  ==================

Only the 16x16 interval is held to a limit, 256 cycles. The workload run, over
32 different 16x16 blocks, also gives 229 cycles at ``LANE_SAMPLES`` = 2 as
``cycles_per_block``, and 198 at 4.

These intervals need the next block's fit to start in time. Its neighbor packet,
like its window packet, must be complete at least the fit time before the
previous block's search ends. A slot becomes
writable when the search two blocks earlier ends, and a 16x16 neighbor packet
takes 40 cycles to write, so a decoder that has the neighbors ready has most of
a search time to send them. The deadline run checks this margin.

When block N+1's left template is the reconstruction of block N, the decoder can
send N+1's neighbor packet only after N's compensated prediction has left. N's
search, N's 48 output beats, N+1's 40-cycle neighbor packet and N+1's fit then
follow one another. The dependent run reports this interval as
``dependent_cycles_per_block`` (see Measured figures), and it is not held to
256.


Memories
========

=================================  ======================  ===========  ==================
Instances                          Macro                   Size (um)    Use
=================================  ======================  ===========  ==================
``u_tmpl_ram0``, ``u_tmpl_ram1``   ``fakeregfile_128x64``  8.36 x 33.6  Template slots 0, 1
``u_win_ram_a0`` to ``a2``         ``fakeram_256x64``      16.72 x 42   Window set A
``u_win_ram_b0`` to ``b2``         ``fakeram_256x64``      16.72 x 42   Window set B
=================================  ======================  ===========  ==================

The regfile has one read and one write port. The window macro has a single port
for one read or one write a cycle, without a write mask. Both read
synchronously, so the data of a read enabled at one edge are used in the
following cycle. A regfile read and write of the same address in one cycle
returns the old word, and nothing relies on it. All signal pins lie on the
macro's left edge on M4, and the supply pins are M4 stripes across the macro.
Each macro sits behind its own wrapper (``tmpl_ram``, ``win_ram``). Simulation
uses behavioural models written for the project, because the kit's regfile
model has different ports and its window macro model ORs writes together.

==============  ===============================================================
Slot word       Contents (k is the word within the line, four samples a word)
==============  ===============================================================
8r + k          Luma row above, r = 0 to 3 for rows y-4 to y-1
32 + 8c + k     Luma column left, c = 0 to 3 for columns x-4 to x-1
64 + k          Cb nearest row
68 + k          Cb nearest column
72 + k          Cr nearest row
76 + k          Cr nearest column
80 to 127       Not used
==============  ===============================================================

Window line L (0 to 39, numbered as in the window packet) is held in bank L mod 3
of its set at word 12(L div 3) + k. Twelve words are reserved per line because
the longest line, 46 samples of a 32-wide band, takes 12 words. Bank 0 receives
14 of the 40 lines and uses fewer than 168 of its 256 words. No search step is a
multiple of three, so the lines L - s, L and L + s of one round always lie in
three different banks and are read in parallel.

Consecutive lines go to consecutive banks. A line of w words arrives at two
words a cycle and its bank writes one a cycle, so the bank's write queue peaks
at w/2 words, six for the 12-word lines, and drains while the next two lines go
to the other banks. Because ``win_ready`` comes from a register, one more beat
of two words can arrive after the queue asks to stop, which gives the eight
entries of each queue.


Fit arithmetic
==============

The fit runs once per block at the start vector, before the block's search. The
outputs are bit-exact to the reference model, which follows this section and
the next two. With M = min(W, H), the fit takes these samples for each available
side, where i counts from 0.

=========  =====  ===========================  ======================  ============
Component  Side   Current (neighbor packet)    Reference (window)      Samples
=========  =====  ===========================  ======================  ============
Luma       above  Row y-1, W samples           Line 10, from sample 7  M at i(W/M)
Luma       left   Column x-1, H samples        Line 28, from sample 7  M at i(H/M)
Cb, Cr     above  Nearest row, W/2 samples     Line 36 (Cb), 38 (Cr)   M/2 at i(W/M)
Cb, Cr     left   Nearest column, H/2 samples  Line 37 (Cb), 39 (Cr)   M/2 at i(H/M)
=========  =====  ===========================  ======================  ============

The index counts from the first sample used, which is sample 7 on lines 10 and
28 and sample 0 elsewhere. An unavailable side contributes nothing, so the
sample count n is 0, M or 2M for luma and 0, M/2 or M for chroma. When it is not
zero it is a power of two, 2^k, between 4 and 64. With x the reference sample
and y the current sample, the fit forms::

   Sx = sum of x     Sy = sum of y     Sxy = sum of x*y     Sxx = sum of x*x
   num = n*Sxy - Sx*Sy
   den = n*Sxx - Sx*Sx

and solves each component as follows.

1. If n is 0 or ``lic_on`` is 0, scale is 64 and offset is 0.
2. Otherwise, if den is 0, scale is 64.
3. Otherwise scale is num*64/den truncated toward zero and clamped to -512..511.
4. In cases 2 and 3, offset = clamp((Sy - ((scale*Sx) >> 6)) >> k, -512, 511),
   where both shifts are arithmetic and round toward minus infinity. The clamp
   is new in release 1.1; release 1.0 used the unclamped value.

Scale is a signed 10-bit value with six fractional bits, so 64 is unity. The
divider first tests \|num\|*64 >= 512*den. When the test holds, the quotient
would reach 512 or more, and scale is clamped to 511 or -512 by the sign of num.
Otherwise a restoring division gives the nine magnitude bits of \|num\|*64/den,
and the sign is applied afterwards, which truncates toward zero. The test and
the nine steps take ten cycles per component.

===========================  =====================  ===============
Value                        Range                  Bits
===========================  =====================  ===============
n                            0, 4 to 64             7, unsigned
Sx, Sy                       0 to 65,472            17, unsigned
Sxx, Sxy                     0 to 66,977,856        26, unsigned
n*Sxy, Sx*Sy, n*Sxx, Sx*Sx   below 2^32             32, unsigned
num                          magnitude below 2^32   34, signed
den                          below 2^32             33, unsigned
\|num\|*64                   below 2^38             38, unsigned
scale                        -512 to 511            10, signed
scale*Sx                     magnitude below 2^25   26, signed
offset before the clamp      -8,169 to 9,207        16, signed
offset                       -512 to 511            10, signed
===========================  =====================  ===============

A sample is at most 1023 and n is at most 64. Sx and Sy therefore stay at or
below 64 x 1023, and Sxx and Sxy at or below 64 x 1023^2, which is below 2^26.
Each of the four products is at most (64 x 1023)^2, below 2^32. Their difference
num needs 33 bits with its sign, and den, which is never negative, needs 32. The
datapath carries one guard bit more in each. The offset before the clamp is
lowest with Sy = 0, Sx at its maximum and scale 511, and highest with both sums
at their maximum and scale -512. The clamp to the signed range of a 10-bit
sample changes it only where it lies outside -512 to 511. The fit's offset
registers keep the 16-bit value before the clamp, and the clamp sits where the
search and apply read them, so both use the clamped value.


Search
======

The search works on luma with the block's luma pair. A sample unit adjusts a
reference sample r and adds its absolute difference from the current sample to
the lane's SAD::

   adj(r) = clamp(((scale*r) >> 6) + offset, 0, 1023)
   SAD   += |cur - adj(r)|

For a candidate displacement (dy, dx) the SAD covers the available templates.

- Above template, rows r = 0 to 3 and columns c = 0 to W-1. The current sample is
  sample c of above row r, and the reference sample is sample 7 + c + dx of
  window line 7 + r + dy.
- Left template, columns c = 0 to 3 and rows r = 0 to H-1. The current sample is
  sample r of left column c, and the reference sample is sample 7 + r + dy of
  window line 25 + c + dx.

The centre starts at (0, 0), the start vector, and the rounds use steps s = 4, 2
and 1. Each round evaluates the nine candidates (cy + ay*s, cx + ax*s) with ay
and ax in {-1, 0, 1}, and lane (ay + 1)*3 + (ax + 1) evaluates candidate
(ay, ax), so lanes are numbered row by row, dy first. The candidate with the
lowest SAD becomes the next centre. A tie is won by the centre (lane 4), then by
the lowest lane index. After the third round the displacement (dy, dx) lies
within -7 to 7 in each direction. The product scale*r takes 20 bits with sign,
adj(r) before the clamp 16 bits, and a SAD of at most 256 x 1023 = 261,888 fits
18 bits.

Each of the nine lanes holds ``LANE_SAMPLES`` sample units. Scale, offset and the
current template samples are broadcast to all lanes from registers that are
replicated once per lane row (``scale_row``, ``offset_row`` and
``current_row``, three copies each). The copies are marked ``keep``, because
synthesis otherwise merges equal registers and puts every sample unit back
behind one driver. The current samples come from the slot's read port, one word
of four samples a cycle.

In the above band the three candidate rows of a template row read lines L - s, L
and L + s, one from each bank, and in the left band the three candidate columns
do the same. Each bank feeds its own line cache of eight words, in two halves of
four that take alternate lines. The half holding the current line refills as
the lanes move along it, while the other half fetches the first words of the
next line in the read cycles that the current line leaves. A crossbar gives
each lane its ``LANE_SAMPLES`` samples at the lane's offset within the line,
from the cache of the lane's row in the above band and of its column in the
left band.

The fetch phase (``window_phase`` in ``u_search.u_fetch``) selects the window
of samples in all three line caches. It is copied once per bank
(``bank_phase[0]`` to ``bank_phase[2]``, marked ``keep``), and each line cache
takes its own copy, so that no single register drives the selects of all
three caches. An assertion checks in every cycle out of reset that each copy
equals ``window_phase``.

A round's turnaround runs from the cycle in which its last template sample
enters the lanes to the cycle in which the next round's first read data arrive,
stalled cycles not counted. It must not exceed nine cycles, because three
dependent rounds share each block's budget, and an assertion in the search
checks it. Eight cycles are used:

1. first multiply stage of scale*r,
2. second multiply stage,
3. adjust (shift, add offset, clamp),
4. absolute difference and SAD accumulation,
5. first compare stage over the nine SADs,
6. second compare stage with the tie rule,
7. next centre and read address,
8. SRAM read.

The search reports (dy, dx) in one cycle without stall. The refined vector is
the start vector plus the displacement, modulo 2^16.


Apply
=====

``apply`` computes, with an arithmetic shift::

   out = saturate(((scale*p) >> 6) + offset, -32768, 32767)

Luma beats use the luma pair and chroma beats the pair of their component, since
a beat does not mix components. The prediction is at the scale of the 10-bit
samples, without fractional bits or bias, so the offset is added unchanged. The
product scale*p takes 26 bits with sign, and the shifted value and the sum
before saturation take 20 bits.


Stall
=====

The stall is the only back-pressure inside the pipeline. Its sources are two
registers, one set while the pred_out FIFO holds two or more beats and one set
while the mv FIFO holds four or more vectors. Each source is copied into four
registers, one for each group of units below, and synthesis keeps the copies.
Each group ORs its two copies, so it sees the stall one cycle after the source
register changes. The reset copies of the next section are spread over the same
four groups.

=====  ====================================  ===========================================
Copy   Stall drives                          Core reset drives
=====  ====================================  ===========================================
0      ``search``                            ``cmd_unit``, ``nbr_fetch``, ``win_load``
1      ``fit``                               ``search``
2      ``apply``                             ``fit`` and the parameter queue
3      The pred_out FIFO's write enable      ``apply``, both output FIFOs, ``stall_ctrl``
=====  ====================================  ===========================================

The stall holds every pipeline register of ``fit``, ``search`` and ``apply`` and
the enable of every clock gate in those units. It also gates each SRAM read
enable driven by the fit or the search, but never a loader's write. It does not
hold ``cmd_unit``, ``nbr_fetch``, ``win_load`` and its write queues, the input
registers, the parameter queue, the output FIFOs or the read capture registers.

A read issued in the cycle before a stall returns its data while the read stage
is held. Each read port therefore has a capture register, not held by the stall,
that takes the read data in the cycle after each read. The read stage resumes
from it after release, so no word is lost or read twice.

An event from a held unit to a free-running one takes effect only in a cycle
without stall. These events are the release of a slot and a set, the push into
and the release from the parameter queue, and the writes into the output FIFOs.
Events the other way (a complete slot, a loaded set, a block issued by
``cmd_unit``, a pair at the head of the parameter queue) stay pending until the
held unit takes them. Without the first rule, an event that a stalled unit keeps
asserting would act on each stalled cycle and could release a slot twice.

After the write that brings a FIFO to its threshold, the level is registered as
the source and then copied into the groups, so two more writes can land. A FIFO
therefore needs its threshold plus two entries. Each FIFO also has its port
register behind the entries, which holds the beat or vector on offer. The
level counts the entries, not the port register.

========  =========  =======  ================================================
FIFO      Threshold  Entries  Reason
========  =========  =======  ================================================
mv        4          8        Threshold equal to the parameter-queue depth
pred_out  2          4        Threshold plus the two writes in flight
========  =========  =======  ================================================

With a threshold of four, the mv FIFO raises the stall only when motion
compensation has taken none of the queued blocks' vectors, and ``apply`` then
has no prediction to wait for. A lower threshold deadlocks against a motion
compensation that takes its next vector only after delivering the current
prediction, because the stall holds ``apply`` and ``pred_in_ready`` falls.

The requirements also name an unwritten neighbor template as a stall source.
Here it is a start condition of the fit, as described under Block flow. A global
stall on a late template would hold block N's ``apply`` while the decoder waits
for N's compensated prediction before it sends N+1's neighbors, and each would
wait for the other. A full parameter queue is a start condition in the same way.


Reset and clock gating
======================

``rst_n`` is asynchronous at the port. It passes a two-flop synchroniser, then
one register that forms the port reset, then the four registers of the core
reset, one for each group in the table under Stall. With the edges numbered as
in the Reset section of the Aloe-LIC interface, the port reset is asserted
after edge 2 and released after edge r+2, and the core reset is asserted after
edge 3 and released after edge r+3. The port reset clears the handshake
registers of all ports one cycle before the core reset clears the control
registers. The core reset also holds the handshake registers, so they rise one
edge after the core has left reset. Only control registers are reset,
synchronously, because the kit's scan flops have no asynchronous reset. Data
registers and SRAM contents keep their values and are written before they are
read again.

Clock gates sit behind the ``clock_gate`` wrapper around the kit's ICGx1 cell.
The RTL has 38 of them: one for the datapath of ``fit``, one for the datapath
of ``apply``, one for each entry of the two output FIFOs (8 and 4) and one for
each entry of the three window write queues (24). The search has none, and its
registers hold on the stall through their enables. The ``fit`` and ``apply``
gates open only without stall, a FIFO entry's gate opens on its write, and the
write-queue gates follow the registered beat position of the loader.
``scan_en`` drives the test enable of all gates. While the core reset is
asserted it overrides the stall and forces on the ``fit`` and ``apply`` gates,
so a one-cycle reset during a stall still clears ``apply``.


Floorplan
=========

The die is a 3:2 rectangle, taller than wide, sized for 52% starting
utilization of standard cells and macros together. The plan sized it for
50,000 cells.

====================================  ===============
Item                                  Area (um^2)
====================================  ===============
Six window macros, 16.72 x 42.0 um    4,213
Two template macros, 8.36 x 33.6 um   562
50,000 cells at about 0.13 um^2       about 6,500
Sum divided by 0.52                   about 21,700
====================================  ===============

A 3:2 rectangle of that area is about 120 um wide and 180 um tall. The
synthesized netlist is larger than planned, so the outline was derived again
from it at RTL freeze, and the floorplan script repeats the derivation from
the synthesized netlist at every floorplan.

Every edge lies on a 2.16 um grid, which holds whole sites (0.054 um), rows
(0.270 um) and the tracks of M1 to M5 (0.036 and 0.048 um). One grid step, m,
separates the core from the die on each side for the pins and their first
wires. A die of width w and height 1.5w then holds a core of (w - 2m)(1.5w - 2m),
so the core area A that the cells and macros need at 52% gives
w = (5m + sqrt(m^2 + 6A)) / 3. The width is rounded up to a multiple of two grid
steps, which keeps the height on the grid, and the core takes the whole inner
width. The core height is A divided by that width, rounded to the nearest grid
step, so the starting utilization lands slightly above or below 52%. The height
left over is split evenly above and below the core, with an odd step above.

==============================================  =====================================
Outline, run 007                                Value
==============================================  =====================================
Synthesized netlist                             82,427 instances (82,419 cells, 8 SRAMs)
Standard-cell area                              10,179 um^2
Macro area                                      4,775 um^2
Core area A needed at 52%                       28,758 um^2
Die width w from A                              142.06 um
Die                                             142.56 x 213.84 um (30,485 um^2)
Core                                            138.24 x 207.36 um at (2.16, 2.16)
Core area                                       28,665 um^2
Starting utilization                            52.17%
Utilization after placement                     54.27%
Cell and macro area left before the die steps   107 um^2
Area left before the core height steps          29 um^2
==============================================  =====================================

Runs 008 and 009 kept this die and core. The netlist has 82,007 cells besides the eight
SRAMs, and its utilization is 52.18% at the start and 54.45% after placement.

The die stays 142.56 x 213.84 um for 14,140 to 15,060 um^2 of cells and
macros. Above that it steps to the next size (4.32 um wider and 6.48 um
taller), and because the die area is held to 30,485 um^2 at sign-off, the
netlist must stay inside that range. Within it, the core height steps once,
from 207.36 to 209.52 um, when the cells and macros pass 14,984 um^2. The
macros and the right edge's pin spans below then move up by 2.16 um with the
core's top edge.


Macros
------

The macro script finds the SRAMs by master and instance name and places them
from the core's edges. The positions below are those of run 007.

==========================  ===========  ====================  ====================
Macro                       Orientation  Lower left (um)       Upper right (um)
==========================  ===========  ====================  ====================
``u_win_ram_a0.u_macro``    MY           2.160, 157.488        18.880, 199.488
``u_win_ram_b0.u_macro``    R0           38.860, 157.488       55.580, 199.488
``u_win_ram_a1.u_macro``    MY           2.160, 114.480        18.880, 156.480
``u_win_ram_b1.u_macro``    R0           38.860, 114.480       55.580, 156.480
``u_win_ram_a2.u_macro``    MY           2.160, 71.472         18.880, 113.472
``u_win_ram_b2.u_macro``    R0           38.860, 71.472        55.580, 113.472
``u_tmpl_ram0.u_macro``     R0           132.040, 165.888      140.400, 199.488
``u_tmpl_ram1.u_macro``     R0           132.040, 131.280      140.400, 164.880
==========================  ===========  ====================  ====================

The window sets stand in three rows at the upper left, row k holding banks Ak
and Bk. The top row ends 10 um below the core's top edge, snapped down to the
48 nm M4 pitch so that every SRAM pin lies on a track, which leaves a band under
the top edge for ``win_load``. The rows stand 1.008 um (21 M4 tracks) apart,
because with abutting rows the lowest read-data pin of each bank lies within
the M4 spacing of the bank below, which the router could not mend. Three rows
take 3 x 42 + 2 x 1.008 = 128.02 um of height. Bank Ak is mirrored so that its
pins face east, and bank Bk faces west across a channel of 19.98 um (20 um on
the site grid), so a row takes 16.72 + 19.98 + 16.72 = 53.42 um from the core's
left edge. The floorplan check holds the lowest row in the upper two thirds of
the core, which run 007 meets by 0.19 um.

The template RAMs stand flush with the core's right edge, pins facing west, the
upper one level with the top bank row and the two 1.008 um apart, both in the
upper half of the core. Every macro has a 2 um halo without rows.

The channel width follows from the routing that it carries. ``win_load`` reaches
each row from the north with 64 data bits, 8 address bits and about 4 enables,
so the top row's channel carries about 228 vertical nets for all three rows. The
vertical layers M5 (48 nm pitch) and M7 (64 nm pitch) give 416 and 312 tracks
across 20 um. With half of them taken by the power straps and the clock, about
364 remain for 228 nets, while a 10 um channel would leave 182. The channel
logic (about 1,300 cells of line cache, capture register, set select and
crossbar, and about 370 hold delay cells at the 148 macro data inputs) fills
about a quarter of the channel's 840 um^2. Each channel also carries a soft
placement blockage of 50% density, because the wires and hold buffers of every
bank pin need room beside that logic. The sample buses leave each channel
eastward over bank Bk on M6, where 656 tracks cross the 42 um height.


Logic placement
---------------

Global placement places the logic without region constraints. In run 007 it
put the units as below, and the plan's 3x3 lane cluster at the die's centre did
not form as a block.

======================================  =================================================
Unit                                    Where run 007 placed it
======================================  =================================================
``win_load`` and its write queues       The band under the top edge and the three bank
                                        channels
``search``                              East of the banks over the whole height, and the
                                        lower left under the banks
``fit``                                 Between the lanes and the template RAMs
``nbr_fetch``                           The right edge below the template RAMs
``cmd_unit``                            Under the top edge, at the left end of the
                                        command pins
``apply`` and the pred_out FIFO         The lower right, beside their pins
Parameter queue, mv FIFO                The middle of the die
======================================  =================================================


Pins
----

The pin script reads the macros' places. The window pins span the top edge above
the banks, and the commands take the right 40% of the top edge, less 2 um at the
corner. On the right edge each interface gets four M4 tracks (0.192 um) a pin
and 2 um more, and the groups stack downward from 1 um below the foot of the
template RAMs, 1 um apart. Pins on the left and right edges are on M4, those on
the top and bottom edges on M5, at least four tracks apart.

======  ================================  ====  ===========================
Edge    Interface                         Pins  Span, run 007 (um)
======  ================================  ====  ===========================
Top     Reference window                  130   2.00 to 55.58
Top     Commands                          66    85.54 to 140.56
Right   Neighbor samples                  130   103.32 to 130.28
Right   Prediction in                     130   75.36 to 102.32
Right   Compensated prediction            130   47.40 to 74.36
Right   Refined vector                    34    37.87 to 46.40
Left    ``core_clk``, ``rst_n``           2     2.00 to 5.00
Bottom  ``scan_en``, ``scan_in``,         33    2.00 to 71.28
        ``scan_out``
======  ================================  ====  ===========================

Spans are measured along the edge from the lower-left corner. The right edge's
424 pins take 92.4 um of the core's height, below the template RAMs and beside
``nbr_fetch`` and ``apply``.


Clock
=====

``core_clk`` enters on the left edge at the lower-left corner, where the media
subsystem's clock spine ends. The flow's tree builder builds the tree between
two of the project's scripts, one run before it and one after it, and the
clock is routed on M4 to M7. Insertion delay must stay at or below 350 ps and
skew at or below 80 ps at every corner.

=========================  ======================================================
Part                       As built
=========================  ======================================================
Root                       BUFx24, SLVT, with the buffers that the builder adds on
                           the long wire from the corner
Tree buffers               BUFx16f, BUFx12 and BUFx8, all SLVT
Leaves                     BUFx16f over clusters of up to 24 flops within 60 um
Clock gates                Split at the tree step into copies of at most 24
                           flops each, one leaf cluster, and moved to SLVT
Gated branches             A tree over the gate copies, then a short tree below
                           each copy
Register branch            A tree over the ungated flops, behind delay buffers
                           that balance it against the gated branches, less
                           those that the flow takes off after the tree
SRAM clock pins            Held off the net during the tree, then each given a
                           BUFx12 hung on the register tree
Routing                    M4 to M7, without a non-default rule
=========================  ======================================================

Before the tree, every clock gate is split by location into copies, each of
which drives at most 24 flops and is placed at their centre. Each copy keeps the
gate's enable and test enable. A gate over more than one cluster needs a subtree
of its own, and the builder then delays every other branch to match it. In run
003, with the 38 gates unsplit (the fit's gate alone drove 1,441 flops), the
builder added 19 delay buffers and insertion reached 504 ps at SS.

The builder puts the gate copies on one branch and the ungated flops on
another, and balances the two with delay buffers. A gate copy's flops sit
below the gate and its short tree, so the register branch ends up with three
delay buffers and two root buffers in series, about 125 ps at SS. The tree is
built from SLVT buffers, because the LVT tree of the first runs reached 411 ps
at SS.

The builder's own delay model leaves the register branch late. In run 008 its
latest flop arrived 20.7 ps after the latest gated flop at SS, and together
with an SRAM clock pin on that branch it set the insertion delay at 351.8 ps.
After the tree, the flow therefore compares the latest arrivals of the two
branches on estimated parasitics, and takes a series delay buffer off the
register trunk while that brings them closer. In run 009 it took one BUFx24
off (22.3 ps by the estimate), so the branch keeps two delay buffers and two
root buffers in series. The gated flops then set the latest arrival.

The ten SRAM clock pins (one per window bank, and the read and write clocks of
each template RAM) are taken off the net before the tree. The builder would
otherwise put them on a macro tree of their own, clocked well ahead of the flops
around them, and every SRAM input would need more hold delay cells. After the
tree each pin gets a BUFx12 of its own, because the macro pin loads 25 fF and
would slow every flop on a shared leaf. The buffer is hung on the tap of the
ungated tree where its arrival meets the mean arrival of the ungated flops,
counting 0.15 ps of delay and 0.1 ps of cost per micron of stub and 5 ps of cost
for each pin already on the tap. Only nets fed from ``core_clk`` through buffers
are taps, never a gated leaf.

During the tree the flow estimates the clock wire with M5's resistance rather
than the platform's average of 51 ohm/um, which is closer to the routed clock on
M4 to M7. After the tree the constraints are read again with the clock
propagated, and the extra 60 ps of pre-tree setup uncertainty is dropped. Slew
and capacitance are then repaired, because each split gate's enable net now
reaches every copy of the gate from the driver that served one gate before.
Setup and hold follow.

==============================================  ==============================
Tree of run 007                                 Value
==============================================  ==============================
Clock gates after splitting                     236
Ungated flops, leaf clusters                    4,877 in 204 clusters
Buffers of the register branch                  227
Buffers of the gate branch                      74, and 3 below each copy
Delay buffers added to balance the branches     17
==============================================  ==============================

=======  ========  ========  ========  ========  ==============  =============
Run 009  Earliest  Latest    Mean      Skew      Under 350 ps    Under 80 ps
=======  ========  ========  ========  ========  ==============  =============
SS       282.7     332.3     311.5     49.5      17.7            30.5
TT       221.2     269.6     247.4     48.4      80.4            31.6
FF       189.9     238.3     215.0     48.4      111.7           31.6
=======  ========  ========  ========  ========  ==============  =============

The arrivals are in ps over all 9,688 register and 10 SRAM clock pins, with
sign-off's extracted parasitics, from the project's clock-tree check. It takes
the late rising arrival with the 5% late derate and the port table's BUFx2
driver on ``core_clk``, so the figures read slightly high. The last two columns
are the margins to the limits.

At SS the registers arrive at 282.7 to 332.0 ps and the SRAM clock pins at
302.0 to 332.3 ps. Run 008, whose register branch kept all three delay
buffers, read 288.1 to 351.8 ps at SS and missed the limit by 1.8 ps. With the
platform's average clock wire and placement parasitics, the same check read
355.1 to 441.1 ps at SS on the tree database of run 007, about 94 ps above that
run's routed figure at the latest sink.

The plan's trunk on M6 and M7 with a non-default rule, from the corner to the
centroid of the registers, is not built. The other arrangements of the gated
branches that were measured on run 007's placed database all did worse:

- With the gates held off the net during the tree and hung on taps afterwards,
  the gates piled onto the trunk nets and the latest sink rose to about 550 ps.
- With the gates resized to x2 or x3 and driving their flops directly, and the
  builder told to skip the gated nets, the tree read 303 to 431 ps (128 ps of
  skew) with the platform's clock wire, because the gates form a sparse tree of
  their own with long leaf wires.
- The same with larger gate clusters gave 165 ps of skew.

A trunk with a non-default rule was neither built nor measured, so what it would
take off the register branch is not known.


Power grid
==========

========  ===================================================  ========  ========
Layer     Use                                                  Width     Pitch
========  ===================================================  ========  ========
M1, M2    Rails along the standard-cell rows                   0.018     0.54
M5        Upright straps over the whole core, which also        0.12      5.4
          cross the SRAMs and feed their M4 supply pins
M6        Straps that join M5 to the upper grid                 0.288     5.4
M7        Sparse straps that carry the top grid down to M6      0.544     21.6
M8        Top grid                                              1.6       21.6
M9        Top grid, and the block's VDD and VSS pins            1.6       21.6
========  ===================================================  ========  ========

Widths and pitches are in um, and each pitch holds one VDD and one VSS strap.
The via arrays between M6 and M7 and between M8 and M9 are given a wider cut
pitch, because the default arrays fail the layout checks. Signals route on M2
to M7 and the clock on M4 to M7, so M8 and M9 carry only the grid.

Static IR drop must stay at or below 3% on each rail. The analysis assumes
2.0 mW for each 256x64 SRAM and 1.5 mW for each 128x64 SRAM at full load, 15 mW
for the eight, and the logic power that the workload run's activity gives. The
measured drop is given under Supply in the Aloe-LIC integration notes.


Timing
======

============================  ==================================================
Item                          Setting
============================  ==================================================
Modes                         ``func`` at 1.0 ns, ``shift`` at 5.0 ns
Setup                         SS, 0.63 V, 100 C
Hold                          FF, and SS
Uncertainty                   30 ps setup, 8 ps hold
On-chip variation             5%
SRAM timing views             Typical only, derated by 10%
Port budgets                  From the mean clock arrival at the registers
Before the clock tree         60 ps of extra setup uncertainty
Repair margins                30% on slew, 20% on capacitance, 10 ps on setup,
                              20 ps on hold
============================  ==================================================

The port budgets are listed with the ports in the Aloe-LIC interface. Because
they count from the mean clock arrival at the registers, not from the clock pin,
the insertion delay is not part of them. An output with a 550 ps budget, such as
``win_ready``, leaves its register 1000 - 550 - 30 = 420 ps for clock-to-output,
buffering and wire.

Deep paths are cut in the RTL until the worst placed slack at SS is above
-50 ps, with scan flops, clock gates and the extra 60 ps in. The extra margin
stands for the skew and clock OCV that the tree adds, and it is removed once the
tree is built.

The flow repairs on estimated parasitics, and sign-off extracts them from the
routed layout. Run 007 met every limit on the flow's estimates, while its
sign-off found 123 pins over the slew limit on seven nets, setup 1.9 ps short at
SS and only 1.1 ps of hold slack at FF. Each repair of slew and capacitance
therefore works to 30% and 20% inside the Liberty limits, and each timing repair
keeps 10 ps of setup and 20 ps of hold margin. With these margins the sign-off
of run 009 found no pin over a limit at any corner, setup met by 32.6 ps at SS
and hold by 5.8 ps at FF. That hold path starts at the port ``pred_in_data[59]``,
whose minimum input delay is the budget's 0 ps, so the margin of the flow's
repair does not carry over to it.

The SRAMs need 50 ps of hold in their typical-only view, 55 ps with the derate
and 63 ps with the hold uncertainty, while a flop gives about 41 ps at FF. Each
of the 732 macro inputs other than clocks was therefore expected to need two or
three delay cells, and the kit's HB delay cells are allowed near the macros for
this. About 1,500 such cells are counted in the size estimate. The flow
inserted far fewer hold buffers (see Measured figures). Figures that rest on
the SRAM views are estimates.

The stall copies, the reset copies and the broadcast registers (scale, offset
and current template samples) are the high-fanout nets watched at each stage.
The closure report lists, at SS and FF, the worst slack, fanout and transition
of the stall nets and the broadcast nets.


Scan and threshold voltage
==========================

Sixteen chains, balanced to within one flop, shift at 200 MHz from
``scan_in[15:0]`` to ``scan_out[15:0]`` while ``scan_en`` is high. The scan ports
are declared in the RTL, with ``scan_out`` tied low there, and the flow stitches
the chains by placement. Synthesis maps the flops to types that have a scan
equivalent, and a script swaps them for the kit's scan flop after floorplan.
That flop has only an inverted output, so the data invert at each stage of a
chain, and a chain with an odd number of flops returns its pattern inverted.

The stitching script cuts the placed die into sixteen stripes of equal flop
count, left to right, and chain k takes stripe k. Each chain climbs the left
half of its stripe and comes back down the right half, so both of its ends lie
near the bottom edge with the scan ports. When the flop count does not divide
by sixteen, the lowest-numbered chains take one flop more. The first stage of
the reset synchroniser ends no chain.

LVT is the primary flavour. SLVT is used for the clock tree, the clock gates
and critical paths, for at most 32% of the cells.


Size estimate
=============

=================================  ===========
Part at ``LANE_SAMPLES`` = 2       Cells
=================================  ===========
18 sample units and the lanes      15,000
Line caches and crossbar           4,000
``fit``                            6,000
``apply``                          9,000
Loaders, queues and control        6,000
Hold delay cells at SRAM inputs    1,500
Total                              about 41,500
=================================  ===========

The lanes and the fit take about half of this estimate, less than the two thirds
that the requirements assume. A larger ``LANE_SAMPLES`` moves the share toward
two thirds.

``LANE_SAMPLES`` is set after the first synthesis to the value from 2 to 4 whose
cell count comes nearest 50,000. The value 1 is excluded, because a 16x16 block
would then take over 400 cycles. If 2 already exceeds 50,000, the planned size
is corrected and the function is kept. A larger value is not logic added to
reach a size, because it shortens the search. It shortens it by less than in
proportion, because each window bank reads one word a cycle and a group can
wait for its cache half to refill (Cycle budget). At
3 the template rows of 8, 16 and 32 samples do not divide evenly, and the last
group of each row is partly idle.

================  ================  ==========================
``LANE_SAMPLES``  Cells (run 001)   16x16 search, cycles
================  ================  ==========================
2                 82,858            227
3                 96,025            195
4                 105,334           185
================  ================  ==========================

Every value lies above 50,000 cells, so ``LANE_SAMPLES`` is 2 and the size
estimate is corrected to about 83,000 cells. The search unit (about 30,600
cells) and the fit (about 14,000) were underestimated.


Cached-memory arrangement
=========================

The window path follows the cached-memory architecture of section 2 of "Area
Efficient 128-point FFT Processor using Mixed Radix 4-2 for OFDM Applications"
(K. Umapathy and D. Rajaveerappa, IJERA vol. 2 issue 5, 2012). There a small
register cache between a single-port main memory and the computation element
lets memory accesses overlap computation, and efficiency depends on keeping the
two in balance. In Aloe-LIC the single-port window banks are the main memory,
the two halves of each line cache take the place of the register pair, and the
nine lanes are the shared arithmetic. One half is consumed while the other is
filled, which hides the bank reads behind the lanes' work. At ``LANE_SAMPLES`` =
2 a lane row consumes two samples of its line a cycle while the bank delivers
four. At 4 the two are equal, and any lost read cycle shows in the round time.

Section 3 of the same paper adds a double buffer so that the processor does not
wait for data, and keeps single-port memories because a dual-port SRAM takes
about twice the area. The two window sets serve the same purpose here, since one
set is loaded and fitted while the other is searched.


RTL freeze
==========

The RTL was frozen at commit f28869d, after the first full run through routing
(run 005) called for two changes: the partial products of ``mult_pipe`` sit in
registers of their own, and the window write queues open their clock gates from
the registered beat position rather than from ``win_valid``. The outline above
is derived from the netlist of that commit. From the freeze on, an RTL change
needs a reason from a report, a review finding or a failing test, and is
recorded in the run table.

Two changes were made after the freeze, both for run 008 and both from run
007's sign-off reports. The fetch phase is copied once per bank, and the
broadcast copies of scale, offset and current samples are kept through
synthesis (see Search). Runs 008 and 009 build the RTL of commit 4c2bfb7, which
holds both. Their failing cases are in the Aloe-LIC design review.


Measured figures
================

The figures below come from run 009, the RTL of commit 4c2bfb7 built to GDS from
a fresh checkout and signed off for release 1.0. The clock tree's figures are under
Clock, the outline's under Floorplan, and the supply and port figures in the
Aloe-LIC integration notes.

===============================================  ==========================  ==========================
Figure                                           Source                      Run 009
===============================================  ==========================  ==========================
``cycles_per_block``, 16x16 with chroma          Testbench, workload         229
``dependent_cycles_per_block``                   Testbench, dependent        388
Cycles per block at the neighbor deadline        Testbench, deadline         229
Synthesized cells at ``LANE_SAMPLES`` = 2        Sign-off size               82,007 (75,433 without
                                                                             buffers and ties)
Broadcast and fetch-phase flops in the netlist   Flow                        30 ``scale_row``, 48
                                                                             ``offset_row``, 60
                                                                             ``current_row``, 6
                                                                             ``bank_phase``
Registers                                        Sign-off size               9,688
Placed cells, taps, fill and decap aside         Own check                   89,949
Standard-cell area after routing                 Sign-off                    12,162 um^2
Worst setup slack at SS, ``func``                Sign-off timing             +32.6 ps, from
                                                                             ``u_apply.scale[9]`` to a
                                                                             multiplier slice
Worst setup slack at SS, ``shift``               Sign-off timing             +820.0 ps
Worst hold slack at FF, both modes               Sign-off timing             +5.8 ps, from
                                                                             ``pred_in_data[59]``
Pins over the 320 ps slew limit                  Sign-off electrical         None at any corner, worst
                                                                             245.9 ps at SS
Hold buffers inserted by the flow                Flow                        302 at the tree, 320 at
                                                                             global route
SLVT share of cells                              Own check                   5.90% (5,311 of 89,949)
Scan chains                                      Own check                   16 of 605 or 606 flops,
                                                                             9,688 in all
Signal wire                                      Sign-off routing            447,321 um on M2 to M7
===============================================  ==========================  ==========================

In the netlist ``window_phase`` is merged into one of the ``bank_phase`` copies.
Run 007's RTL gave the same three cycle counts.
