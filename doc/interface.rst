==================
Aloe-LIC interface
==================

Aloe-LIC has one clock, one reset, four input streams, two output streams and
the scan ports. All streams use a valid and ready handshake on ``core_clk``.


Ports
=====

==================  ===  =====  ==========================  ========
Port                Dir  Width  Interface                   Budget
==================  ===  =====  ==========================  ========
``core_clk``        in   1      Clock                       clock
``rst_n``           in   1      Reset, active low           async
``cmd_valid``       in   1      Commands                    450 ps
``cmd_ready``       out  1      Commands                    450 ps
``cmd_data``        in   64     Commands                    450 ps
``nbr_valid``       in   1      Neighbor samples            400 ps
``nbr_ready``       out  1      Neighbor samples            400 ps
``nbr_data``        in   128    Neighbor samples            400 ps
``win_valid``       in   1      Reference window            550 ps
``win_ready``       out  1      Reference window            550 ps
``win_data``        in   128    Reference window            550 ps
``pred_in_valid``   in   1      Prediction in               400 ps
``pred_in_ready``   out  1      Prediction in               400 ps
``pred_in_data``    in   128    Prediction in               400 ps
``pred_out_valid``  out  1      Compensated prediction      450 ps
``pred_out_ready``  in   1      Compensated prediction      450 ps
``pred_out_data``   out  128    Compensated prediction      450 ps
``mv_valid``        out  1      Refined vector              500 ps
``mv_ready``        in   1      Refined vector              500 ps
``mv_data``         out  32     Refined vector              500 ps
``scan_en``         in   1      Scan                        shift
``scan_in``         in   16     Scan                        shift
``scan_out``        out  16     Scan                        shift
==================  ===  =====  ==========================  ========

The budget is the external delay of the port in the functional mode, counted
from the mean clock arrival at the block's registers, with a minimum of 0. For
an input it is the time after that arrival by which the input is stable. For an
output it is the time that the receiver needs before the next edge, so the block
drives the output within the rest of the 1.0 ns period. In the shift mode every
port has 20% of the 5.0 ns period, and in the functional mode the scan ports
have 20% of the 1.0 ns period. The budgets assume a ``BUFx2_ASAP7_75t_L``
driving each input and 8 fF on each output. ``rst_n`` is synchronised inside.


Handshake
=========

A transfer takes place at a rising edge of ``core_clk`` at which valid and ready
are both high. Once valid is asserted it stays high, with the data unchanged,
until the transfer. The only exception is reset, which withdraws the block's own
valids. A ready input may rise and fall at any time and may depend on valid.

The block's ready outputs, valid outputs and data outputs come directly from
flip-flops, so a ready output never depends on the valid input of the same
cycle. The ready inputs (``mv_ready``, ``pred_out_ready``) drive, in the same
cycle, only the load enable of the port's output register and the read pointer
of the FIFO behind it.

============================  =================================================
Port                          Sustained rate
============================  =================================================
Commands                      One word a cycle while the block queue has room
Neighbor samples              One beat every second cycle
Reference window              One beat a cycle
Prediction in                 One beat a cycle
Compensated prediction        One beat a cycle
Refined vector                One word a cycle
============================  =================================================

Ready on the neighbor and window ports rises for a block's packet only when
three things hold: the block's command has been accepted, the block's template
slot or window set is free, and the port's previous packet has been written
(for the window, once its write queues have drained). The first beat of the
packet can be taken at the second edge after the last of these, at the
earliest. The prediction port does not wait for a command. It takes beats
whenever the two-beat input buffer of ``apply`` has room, so up to two beats of
a block's prediction can be taken before its command, and they wait there until
the block has been fitted.


Command word
============

The type is in bits 63:62. A block command (type 0) holds these fields.

=======  =======  ============================================================
Bits     Field    Meaning
=======  =======  ============================================================
63:62    type     0
61:49    y        Luma row of the block's top-left sample, unsigned
48:36    x        Luma column of the block's top-left sample, unsigned
35:34    hlog     log2(H) - 3, where 3 is taken as 2
33:32    wlog     log2(W) - 3, where 3 is taken as 2
31:16    mvy      Start vector, vertical, signed integer luma samples
15:0     mvx      Start vector, horizontal, signed integer luma samples
=======  =======  ============================================================

W and H are 8, 16 or 32, in any combination. A picture packet (type 1) and a
slice packet (type 2) write the five configuration settings below, and their
other bits are ignored. A type 3 word is accepted and dropped.

==================  ====  =====  =====  ======================================
Setting             Type  Bits   Reset  Use
==================  ====  =====  =====  ======================================
``pic_lic_enable``  1     0      0      LIC for the picture
``pic_tm_enable``   1     1      0      Template matching for the picture
``slice_y0``        2     12:0   0      First luma row of the slice
``lic_enable``      2     16     0      LIC for the slice
``tm_enable``       2     17     0      Template matching for the slice
==================  ====  =====  =====  ======================================

These settings are the only architecturally visible registers, and they cannot
be read back. When a block command is accepted, it takes its own copy of them.
For the block:

- ``lic_on`` = ``pic_lic_enable`` and ``lic_enable``,
- ``tm_on`` = ``pic_tm_enable`` and ``tm_enable``,
- the above template is available when y > ``slice_y0``, unsigned,
- the left template is available when x > 0.


Packets
=======

For every block command, in command order, exactly one neighbor packet, one
window packet and one prediction packet arrive, and one refined vector and one
compensated prediction packet leave. Their lengths depend only on W and H, and
an unavailable template or a tool that is off changes nothing in them.

Samples travel in 16-bit containers, eight to a beat, sample 0 in bits 15:0.
Neighbor and window samples are unsigned 10-bit values in bits 9:0, and bits
15:10 are sent as 0 and ignored. Prediction samples are signed 16-bit integers
at the scale of the 10-bit samples, without fractional bits or bias, so a
prediction sample of 300 means luma level 300.

The neighbor and window packets are streams of 64-bit words of four samples.
Word 0 of a beat is in bits 63:0 and word 1 in bits 127:64. Each line starts on
a new word and is padded with zero samples to whole words. Both packets always
have an even number of words for the legal sizes, so a line may start in either
word of a beat but a packet does not end in the middle of one.


Neighbor packet
---------------

The neighbor packet carries the current picture's reconstruction.

========  ====================================================  ===========
Lines     Contents                                              Words each
========  ====================================================  ===========
0 to 3    Luma rows y-4 to y-1, W samples, left to right        W/4
4 to 7    Luma columns x-4 to x-1, H samples, top to bottom     H/4
8, 9      Cb row above and Cb column left of the chroma block   W/8, H/8
10, 11    Cr row above and Cr column left of the chroma block   W/8, H/8
========  ====================================================  ===========

The chroma row has W/2 samples and the chroma column H/2. A packet has
5(W + H)/4 words. When x is 1 to 3, or y is ``slice_y0`` + 1 to
``slice_y0`` + 3, part of the luma rows or columns lies outside the picture or
the slice. Those samples carry whatever the decoder sends, and the search uses
them as sent.


Window packet
-------------

The window packet carries the reference picture around the start vector. Below,
X = x + mvx and Y = y + mvy.

========  =============================================================  ==========
Lines     Contents                                                       Words each
========  =============================================================  ==========
0 to 17   Line i is row Y-11+i, columns X-7 to X+W+6 (W+14 samples)      6, 8, 12
18 to 35  Line 18+j is column X-11+j, rows Y-7 to Y+H+6, top to bottom   6, 8, 12
36, 37    Cb row above and Cb column left of the chroma block            W/8, H/8
38, 39    Cr row above and Cr column left of the chroma block            W/8, H/8
========  =============================================================  ==========

A luma line of the above band takes 6, 8 or 12 words for W = 8, 16 or 32, and a
line of the left band the same for H. The reference cache pads the picture's
edges, so each line is complete at any position.


Prediction packets
------------------

The prediction packet in and the compensated prediction packet out have the same
layout. The luma plane (H rows of W samples in raster order) is followed by the
Cb plane and the Cr plane (H/2 rows of W/2 samples each). The planes are packed
continuously at eight samples a beat, so an 8-wide block carries two chroma rows
of four samples in one beat. A packet has 3WH/16 beats, and a beat never mixes
components.


Beats per packet
----------------

=====  ========================  =========================  =========================
       Neighbor, W = 8 16 32     Window, W = 8 16 32        Prediction, W = 8 16 32
=====  ========================  =========================  =========================
H 8    10, 15, 25                110, 129, 167              12, 24, 48
H 16   15, 20, 30                129, 148, 186              24, 48, 96
H 32   25, 30, 40                167, 186, 224              48, 96, 192
=====  ========================  =========================  =========================


Refined vector
--------------

=======  ==================================================================
Bits     Field
=======  ==================================================================
31:16    Refined vertical component, mvy + dy, modulo 2^16
15:0     Refined horizontal component, mvx + dx, modulo 2^16
=======  ==================================================================

The displacement (dy, dx) lies within -7 to 7 in each direction and is (0, 0)
when the search is skipped. The refined vector follows the Search section of the
specification, and the compensated prediction follows its Fit arithmetic and
Apply sections. Both are bit-exact to the reference model.

Release 1.1 clamps the LIC offset to -512 to 511 (specification, Fit
arithmetic, step 4). The ports, packet formats, handshakes, budgets and reset
cycles are those of release 1.0. Only the values change, and only for blocks
whose offset before the clamp lies outside that range: their refined vector can
differ, since the search's adjusted reference samples use the clamped offset,
and so can their compensated prediction.


Shared resources and ordering
=============================

The table gives the outcome wherever two requests can meet on one address or
resource, and says where their order is free. Blocks are counted from the first
block command after reset, and block i uses template slot i mod 2 and window
set i mod 2.

=================================  ==============================================
Where requests meet                Outcome
=================================  ==============================================
Packets on different ports         Each input port takes its own packets in
                                   command order. Across ports the order is free
                                   within the limits given under Back-pressure.
A packet before its block          The neighbor and window ports keep ready low
                                   until the block's command has been accepted
                                   and its slot or set is free. The prediction
                                   port takes up to two beats ahead of the
                                   block's fit, even before its command.
The two output ports               Each carries its blocks in command order, and
                                   the two are independent. A block's
                                   compensated prediction can leave before its
                                   refined vector when its prediction arrives
                                   early.
Command queue full                 The queue holds four blocks that the fit has
                                   not yet taken. The fit takes a block when it
                                   starts on it (Block flow in the Aloe-LIC
                                   specification). ``cmd_ready`` falls after the
                                   edge that accepts the fourth and rises after
                                   the edge at which the fit takes one. It is
                                   low for every command type meanwhile, because
                                   it comes from a register and cannot see the
                                   word.
Configuration and queued blocks    A packet applies only to block commands
                                   accepted after it. Blocks already accepted
                                   keep their copies.
Template slot, write port          ``nbr_fetch`` is the only writer. Slot i mod 2
                                   is written only after the search of block i-2
                                   has released it.
Template slot, read port           The fit and the search share it. They never
                                   read one slot in the same cycle, because a
                                   block's fit ends before its search starts and
                                   the next block's fit reads the other slot.
                                   Neither reads a slot before its last word has
                                   been written.
Window bank port                   Each bank has one port for a write or a read.
                                   Set i mod 2 is loaded only after the search of
                                   block i-2 has released it, and the fit and
                                   the search read a set only after it counts as
                                   loaded, so the loader, the fit and the search
                                   never meet on a bank.
Write queues and fit reads         A set counts as loaded only when its three
                                   write queues have drained, so the fit never
                                   reads a word that is still queued.
Fit and search hand-off            A fitted block waits in a one-entry register
                                   until the search takes it. The next block's
                                   fit can run during the current search, so the
                                   fit is at most one block ahead of the search.
Parameter queue                    The fit is the only writer and starts only
                                   while an entry is free, so its push always
                                   finds room. A push and a release in the same
                                   cycle both take effect.
Prediction buffer                  Beats wait in the two-beat buffer of
                                   ``apply``, which the stall does not hold. A
                                   beat leaves it only while the block's pair is
                                   at the head of the parameter queue and there
                                   is no stall.
Output FIFOs                       A write and a read in one cycle both take
                                   effect. A write happens only without stall,
                                   and a full FIFO is never written.
Reset and stall                    Reset wins.
=================================  ==============================================


Back-pressure
=============

When ``mv_ready`` or ``pred_out_ready`` is low, the output FIFO behind it fills,
and at its threshold the fit, search and apply are held (thresholds and depths
are under Stall in the Aloe-LIC specification). The input ports keep accepting
while there is room. Commands are taken while the block queue has a free entry,
neighbor and window packets while a slot or set is free and the write queues
have room, and prediction beats until the input buffer of ``apply`` is full.
When ready returns, the outputs continue with the next beat. Whatever the ready
pattern and however long it is held low, the output streams carry the same
words in the same order as without back-pressure, and no beat is lost or
repeated.

The block makes progress as long as its environment keeps these rules:

- For every block command, in command order, exactly one neighbor packet, one
  window packet and one prediction packet arrive whole, each of the length
  that Beats per packet gives for the block's size. The block has no time-out,
  so a missing or short packet stops it.
- No packet of block i waits for a command word after the command of block
  i+3, for a neighbor or window packet of block i+2 or later, or for more than
  the first two beats of block i's own prediction packet. The command queue,
  the template slots and window sets, and the input buffer of ``apply`` hold
  no more than that.
- ``mv_ready`` may wait for the prediction port to take the packets of earlier
  blocks, but never for a beat of the block's own prediction packet or of a
  later one.
- ``pred_out_ready`` rises again after any time low.

A neighbor packet that is sent only after the previous block's compensated
prediction has left is allowed, and only lowers the rate. The 256-cycle block
rate needs each neighbor and window packet to be complete at least the fit time
before the previous block's search ends (Cycle budget in the Aloe-LIC
specification).


Reset
=====

``rst_n`` is asynchronous at the port. Edge 0 is the first rising edge of
``core_clk`` that samples it low, and edge r is the first that samples it high
again. The clock must run during reset, and while the ports are closed your
valids and data may change freely.

=============  ==============================================================
Edge           Effect
=============  ==============================================================
0 to 3         Transfers complete normally. Edge 3 is the last edge at which
               one can complete on any port.
3 to r+3       The ready outputs, ``mv_valid`` and ``pred_out_valid`` are
               cleared at each edge.
4 to r+3       The core's control registers are cleared at each edge.
r+4            The ready and valid outputs may rise at this edge.
r+5            First edge at which a transfer can complete.
=============  ==============================================================

The shortest reset is ``rst_n`` sampled low at a single edge (r = 1), and it
resets everything. Output beats and vectors that complete at edge 3 or earlier
are correct results of their blocks. Input beats taken up to edge 3 are
discarded with everything else in flight, and no further part of an unfinished
block leaves. After reset the settings are 0, so both tools are off until you
send picture and slice packets again. Block counting restarts, so the next block
uses slot 0 and set A, and you restart with whole packets of new block
commands. Data outputs are not reset and are unknown until their first valid.


Scan
====

While ``scan_en`` is high, every clock gate passes the clock and the sixteen
chains shift from ``scan_in[k]`` to ``scan_out[k]`` at up to 200 MHz. The chains
exist only in the netlist. In the RTL ``scan_in`` is unused and ``scan_out`` is
tied low. Their lengths and polarity are given in the Aloe-LIC integration
notes. ``scan_en`` must be low in the functional mode. A shift leaves every
register, the settings included, at an arbitrary value, so a reset must follow
before functional traffic.
