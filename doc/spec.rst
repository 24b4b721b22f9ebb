.. ===========================================================================
.. spec.rst                    frydek-stm block specification
.. ===========================================================================

#############################
frydek-stm block specification
#############################

1 Design
========

frydek-stm is a coarse-to-fine space-time stereo matcher for IHP SG13G2 at
128 MHz. It takes two rectified 640x480 camera images in which every pixel
carries a temporal stack of eight 8-bit projector shots (64 bits), and returns
one 16-bit disparity and confidence result for every left pixel.

A frame is matched in two passes over the same input data. In pass one the
pyramid builder averages 4x4 blocks of each camera into a 160-column coarse
image and the coarse matcher searches 32 coarse disparities for every coarse
pixel. The results go to the coarse map. In pass two the frame streams in
again, four identical fine slices each own 160 columns, and each slice
searches a 32-candidate band centred on the upsampled coarse result.

The block is built as two levels. The slice (stm_slice) is one hardened
partition that is placed four times (u_slice0 to u_slice3). The top
(frydek_stm) holds the input, the pass-one units, the coarse map, the
distributor, the collector, the registers, the TAP and its memory BIST
control.

The size parameter is LANES (L) in stm_pkg, the number of correlator lanes of a
slice. A slice tests L candidates per cycle, so the block sustains L/8 pixel
per cycle in pass two. Pass one has its own four coarse lanes and sustains one
pixel per cycle for every L.

2 Algorithm
===========

The reference model (model/stm_model_pkg.sv) and the RTL are bit-exact to the
definitions of this section. All arithmetic is on integers. ``>>`` is a shift
towards minus infinity and ``floor`` rounds towards minus infinity.

2.1 Stacks and normalizers
--------------------------

A stack s has eight unsigned 8-bit shots s[0] to s[7], shot k in bits
8k+7:8k of its 64-bit word. The following quantities are defined for every
stack.

============== ================================== ======= =====================
quantity       definition                         bits    range
============== ================================== ======= =====================
S(s)           sum of s[k]                        11      0 to 2040
Q(s)           sum of s[k]^2                      20      0 to 520200
V(s)           8 Q(s) - S(s)^2                    20      0 to 1040400
q(s)           floor(sqrt(V(s)))                  10      0 to 1020
R(s)           min(floor(2^20 / q(s)), 2^20 - 1)  20      only where V(s) > 0
============== ================================== ======= =====================

A stack with V(s) = 0 (all shots equal) has no normalizer and takes part in no
valid candidate.

2.2 Candidate score
-------------------

A candidate pairs a left stack a with a right stack b. Its score is

============== ============================================ ======= ============
quantity       definition                                   bits    signed
============== ============================================ ======= ============
P(a, b)        sum of a[k] b[k]                             20      no
N(a, b)        8 P(a, b) - S(a) S(b)                        22      yes
G(a, b)        (N(a, b) R(b)) >> 8                          24      yes
============== ============================================ ======= ============

G is proportional to the zero-mean normalized correlation of a and b, with the
left stack's normalizer left out. R(a) is the same for all candidates of one
left pixel, so it changes no ranking and no parabola, and it is applied once
for the confidence. The product N R needs 42 bits and G always fits 24 bits
because abs(N) is at most sqrt(V(a) V(b)).

A candidate is valid where both V(a) and V(b) are above zero and the right
column is not below 0. Among the valid candidates of a pixel, the one with
the largest G wins, and of equal scores the smaller disparity wins. A pixel
without a valid candidate (including every pixel with V(a) = 0) is invalid.

2.3 Parabolic refinement
------------------------

For the winner d* with score g0 and its neighbours' scores gm (d* - 1) and gp
(d* + 1), let A = gm - gp and B = 2 g0 - gm - gp. Because g0 is the largest,
B >= abs(A). The refinement is

* zero when d* is the first or the last candidate of the search, when either
  neighbour is invalid, or when B = 0;
* otherwise, in units of 1/2^F pixel,
  ``o = -sign(A) * floor((2^(F+1) abs(A) + B) / (2 B))``, which is the
  offset A / (2 (gm - 2 g0 + gp)) rounded to the nearest step, halves away
  from zero.

The fine result uses F = 4 (o from -8 to 8), the coarse result F = 1 (o from
-1 to 1).

2.4 Confidence
--------------

The confidence of a valid pixel is ``min(max((g0 R(a)) >> 27, 0), 31)``, the
normalized correlation of the winner scaled to 0 to 31. An invalid pixel has
confidence 0.

2.5 Pass one
------------

The coarse stack of coarse pixel (xc, yc) of each camera has, for every shot
k, ``(sum of the 16 samples of pixels (4 xc + i, 4 yc + j), i and j from 0 to 3,
+ 8) >> 4``.

For every coarse pixel of the left image the coarse matcher tests disparities
dc = 0 to 31 against right coarse pixel xc - dc (invalid where xc - dc < 0).
The coarse result is ``m = min(max(2 dc* + o, 0), 63)`` with the F = 1
refinement, in half coarse pixels. An invalid coarse pixel gives m = 0.

2.6 Pass two
------------

The left pixel (x, y) takes m of coarse cell (x >> 2, y >> 2) and searches the
band of 32 disparities that starts at ``b = min(max(2 m - 16, 0), 96)``:
candidates d = b to b + 31, each against right pixel x - d (invalid where
x - d < 0). The disparity result is ``16 d* + o`` in 7.4 format (11 bits, 0 to
2032). An invalid pixel gives disparity 0 and confidence 0.

The 16-bit result is ``{disparity[10:0], confidence[4:0]}``.

3 Operation
===========

3.1 Passes
----------

Software writes ROWS and then sets CTRL.PASS1 to start pass one. The block
then takes ROWS rows of 640 pixels of each camera, builds the coarse map of
ROWS/4 coarse rows and sets STATUS.DONE1. Software then sets CTRL.PASS2, sends
the same frame again and reads the results from the output stream. Pass two
ends with the last output beat, which sets STATUS.DONE2. The coarse map can
also be written through the register window and pass two started without pass
one.

A frame has ROWS rows, a multiple of 4 from 4 to 480 (default 480). Every row
has exactly 640 pixels.

3.2 Input streams
-----------------

Both input streams carry one pixel per beat, row by row, starting at column 0.
TUSER marks pixel 0 of row 0 and TLAST marks pixel 639 of every row. The block
counts rows and columns itself, so the markers are checked, not used. A
missing or misplaced TUSER sets ERRORS.FRAME and a missing or misplaced TLAST
sets ERRORS.ROW. The frame goes on by count.

The input takes a right pixel of column x + 160 (of the same row, or of the
next row for x >= 480) in the cycle in which it takes the left pixel of column
x. So the right stream runs 160 pixels ahead of the left one. At the start of
a frame the first 160 right pixels are taken alone, and at its end the last
160 left pixels. TREADY is low on both streams while no pass runs.

3.3 Output stream
-----------------

An output beat carries four consecutive results of one quarter of the row.
TDEST gives the quarter q (the slice), and result i of the beat (columns
160 q + 4 j + i) is in bits 16 i + 15 to 16 i. A quarter's row is 40 beats, and
TLAST marks its last beat. TUSER marks the first beat of each quarter in a
frame. Beats of different quarters interleave in the order in which the slices
finish them. Beats of one quarter keep their order.

3.4 Pass-two throughput
-----------------------

Each slice issues its candidates as one continuous stream, L per cycle, so a
pixel boundary may fall inside a cycle when L does not divide 32. A row of a
slice takes 160 * 32 / L cycles when the window has all right stacks that it
needs. The throughput goal is ``row_cycles * L / 5120 <= 1.02``, where
row_cycles is the mean number of cycles per 640-pixel row of pass two.

The window holds right stacks by column, with spare entries beyond the 32 that
a pixel needs. A step from pixel x to x + 1 with band start moving by s needs
``n = min(abs(1 - s), 32)`` right stacks that are not held yet. These are read
from the active row buffer in its read slots that the left stack does not use,
ahead of need, as soon as the band of the coarse cell is known. Only a step
whose missing stacks cannot be read in time stalls the slice, and only that
slice. The first pixel of a row needs 32 stacks: the window loads them while
the previous row's last pixels are matched, so a row start costs no stall when
the coarse map is flat. STALLS counts the cycles in which a slice had a pixel
to match and its lanes were idle for want of a right stack.

3.5 Coarse-map fetch
--------------------

A slice reads the coarse map a row ahead of need, four words of its own bank
for each coarse row. A fetch takes five cycles without contention: the slice's
request register, the top's boundary register (the arbiter's request stage),
the macro, the wrapper's read-data register, the top's response register and
the slice's response register. The arbiter gives slice reads the first
priority, so a fetch never takes more than six cycles.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

All three clocks are asynchronous to each other.

========= ========= ============ ==================================
clock     port      period (ns)  domain
========= ========= ============ ==================================
clk       clk       7.8125       everything but the two bridges
reg_clk   reg_clk   20.0         register port handshake
tck       tck       50.0         TAP
========= ========= ============ ==================================

4.2 Resets
----------

Each domain has its own active-low reset. rst_n and reg_rst_n are asserted
asynchronously and released through a two-stage synchronizer of their own
clock. trst_n resets the TAP controller and its instruction register directly,
without a synchronizer, so that the TAP acts on the first TCK edge after
release. TMS must be held at 1 while trst_n rises, and the release is timed
against tck as recovery and removal.

No port accepts a transfer while the logic behind it is in reset. The reset
of one domain alone has this effect:

========== ===================================================================
reset      effect
========== ===================================================================
rst_n      Every core register returns to its reset value, a pass in progress
           is abandoned, both input TREADYs and the output TVALID are low. The
           register-port bridge's core half is reset, and an access that is
           waiting for its acknowledge is executed again once rst_n has ended
           (a write may have taken effect once before the reset as well). A
           BIST start command that is pending in the TAP crossing is dropped.
reg_rst_n  The bridge is reset in both domains: reg_ack falls, an access in
           progress is abandoned without an acknowledge, and the core's
           registers keep their values. After the release the bridge takes the
           next request only once its core half reports that it is idle.
trst_n     The TAP returns to Test-Logic-Reset with IDCODE selected. A BIST run
           in progress goes on. The BIST start crossing sees no new request.
========== ===================================================================

The minimum reset lengths cover the two-stage synchronizers of every domain
that a reset must reach, with one cycle of margin each:

========== ===================================================================
reset      minimum length
========== ===================================================================
rst_n      4 clk cycles plus 4 reg_clk cycles (112 ns at the nominal clocks)
reg_rst_n  4 reg_clk cycles plus 4 clk cycles (112 ns)
trst_n     one tck period (50 ns)
========== ===================================================================

4.3 Modes
---------

Static timing has two modes. In func all three clocks run with test_mode and
scan_en at 0. Memory BIST is an activity of func: it runs at 128 MHz on clk,
started and read through the TAP. In shift, test_mode and scan_en are 1 and
the three clock ports carry the 25 MHz shift clock.

Scan is full scan with sg13g2_sdfrbpq_1, four chains in each slice and four at
the top, the chains of each level within 10% of each other in length. Scan
chain 4k + j is chain j of slice k, and chains 16 to 19 are the top's. A chain
that passes between clock domains has a lockup latch at each change. In
test_mode the reset synchronizers are bypassed by their reset pins and every
clock gate is open.

Lanes, row buffers and pass-one units have clock gates (sg13g2_slgcp_1) that
close while they are idle.

4.4 Clock tree
--------------

Insertion delay from the clk port is at most 5.1 ns to every flop and macro
clock pin at the slow corner, and skew at most 0.8 ns. The budget is 2.6 ns
from the port to the slice clock pins, through a tree that is equal to all
four, and 2.2 ns inside the slice. The top's flops are balanced to the mean
arrival at the slices' flops, and all flops lie within 0.25 ns of each other.
The macros' clock pins are clocked about 0.5 ns ahead of the flops, inside the
0.8 ns of skew. This gives the 6.5 ns macro read 0.5 ns more, and lowers the
hold requirement of the macro inputs (0.85 ns at the slow corner) to about the
launching flop's own clock-to-output delay.

5 Memories
==========

All 18 macros are IHP single-port SRAMs with BIST ports, used only through
stm_sram_512x64 and stm_sram_256x32. The wrapper ties A_DLY to 1, drives A_CLK
and A_BIST_CLK from one gated clock net, and registers the read data in a flop
next to the pin row. Read data is valid two cycles after the access cycle. It
keeps A_MEN and A_BIST_MEN low one cycle before and one cycle after each
change of A_BIST_EN, as the macro's datasheet requires.

================================ ======= ===== ==================================
instance                         macro   count use
================================ ======= ===== ==================================
u_slice*/u_buf0, u_buf1          512x64  8     ping-pong row buffers of a slice
u_pyr_sum_left, u_pyr_sum_right  512x64  2     running 4x4 sums
u_coarse_row_{left,right}_{lo,hi} 256x32 4     finished coarse row, shots 0-3, 4-7
u_cmap_bank0..3                  512x64  4     coarse map
================================ ======= ===== ==================================

A row buffer holds one row of its slice: the 160 left stacks of its columns
and the right stacks of columns 160 k - 127 to 160 k + 159 that exist (160 for
slice 0, 287 for the others). A slice fills one buffer while it matches the
row held in the other.

The running sums hold, for each coarse column, the eight shot sums of up to 16
samples (12 bits each, 96 bits in two words). Coarse-map bank k holds coarse
columns 40 k to 40 k + 39 of every coarse row. Word ``4 yc + w`` holds columns
``40 k + 10 w + p`` for p = 0 to 9 in bits 6 p + 5 to 6 p, and bits 63 to 60
are zero.

6 Memory BIST
=============

One March C- engine (stm_mbist) serves each group of equal macros: one in
each slice for its two buffers, one for the pyramid sums, one for the coarse
rows and one for the coarse map. An engine writes and reads through the macros' BIST ports
at 128 MHz. A start is taken from the TAP only while no pass runs, both
inputs are held off and every pipeline is empty. Otherwise it is refused and
MBIST_STATUS.REFUSED is set. Each engine reports done and fail, and the TAP
reads them as MBIST_STATUS.

The row buffers and the coarse map hold no valid data after a BIST run.
