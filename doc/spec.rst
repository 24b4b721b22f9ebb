.. ===========================================================================
.. spec.rst                    frydek-stm block specification
.. ===========================================================================

##############################
frydek-stm block specification
##############################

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
  ``o = -sign(A) * floor((2^F abs(A) + B) / (2 B))``, which is the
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
ROWS/4 coarse rows and sets STATUS.DONE1 1,313 clk cycles after the last
input beat, which is always one of the left stream. Software then sets
CTRL.PASS2, sends the same frame again and reads the results from the output
stream. Pass two ends with the last output beat, which sets STATUS.DONE2. The
coarse map can also be written through the register window and pass two
started without pass one.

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
pixel boundary may fall inside a cycle when L does not divide 32. A row starts
in a cycle of its own, so a row of a slice takes ceil(5120 / L) cycles when
the window has every stack that it needs (640 at L = 8, 1707 at L = 3). The throughput goal is ``row_cycles * L / 5120 <= 1.02``, where
row_cycles is the mean number of cycles per 640-pixel row of pass two.

The window holds right stacks by column, with spare entries beyond the 32 that
a pixel needs. A step from pixel x to x + 1 with band start moving by s needs
``n = min(abs(1 - s), 32)`` right stacks that are not held yet. These are read
from the active row buffer in its read slots that the left stack does not use,
ahead of need, as soon as the band of the coarse cell is known. Only a step
whose missing stacks cannot be read in time stalls the slice, and only that
slice. The first pixel of a row needs 32 stacks: the window loads them while
the previous row's last pixels are matched, so a row start costs no stall when
the coarse map is flat. STALLS (block interface, section 3.1) counts these
stall cycles.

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
clock. Each slice takes the synchronized rst_n through one more register of
its own, placed beside it, and leaves reset one clk cycle after the rest of
the core. trst_n resets the TAP controller and its instruction register directly,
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
           The coarse map must be written again, or pass one run, before a
           pass two that follows rst_n.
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
four, and 2.2 ns inside the slice. All flops should lie within 0.25 ns of
each other. The top's macro clock pins lead the mean arrival at the top's
flops by about 0.4 ns, inside the 0.8 ns of skew. This gives the 6.5 ns
macro read that much more, and lowers the hold requirement of the macro
inputs (0.85 ns at the slow corner) by as much. Because a slice's flops end
up to 0.41 ns after their own mean and the top's flops about 0.31 ns after
theirs, the slices' flops are clocked about 0.15 ns ahead of the top's flops
in the mean, which keeps the latest flop within 0.8 ns of the earliest macro
pin.

5 Memories
==========

All 18 macros are IHP single-port SRAMs with BIST ports, used only through
stm_sram_512x64 and stm_sram_256x32. The wrapper ties A_DLY to 1, drives A_CLK
and A_BIST_CLK from one gated clock net, and registers the read data in a flop
next to the pin row. Read data is valid two cycles after the access cycle. It
keeps A_MEN and A_BIST_MEN low one cycle before and one cycle after each
change of A_BIST_EN, as the macro's datasheet requires.

================================== ======= ===== ================================
instance                           macro   count use
================================== ======= ===== ================================
u_slice*/u_buf0, u_buf1            512x64  8     ping-pong row buffers of a slice
u_pyr_sum_left, u_pyr_sum_right    512x64  2     running 4x4 sums
u_coarse_row_{left,right}_{lo,hi}  256x32  4     finished coarse row, shots 0-3, 4-7
u_cmap_bank0..3                    512x64  4     coarse map
================================== ======= ===== ================================

A row buffer holds one row of its slice: the 160 left stacks of its columns
and the right stacks of columns 160 k - 127 to 160 k + 159 that exist (160 for
slice 0, 287 for the others). A slice fills one buffer while it matches the
row held in the other.

The running sums hold, for each coarse column, the eight shot sums of up to 16
samples (12 bits each, 96 bits in two words). Coarse-map bank k holds coarse
columns 40 k to 40 k + 39 of every coarse row. Word ``4 yc + w`` holds columns
``40 k + 10 w + p`` for p = 0 to 9 in bits 6 p + 5 to 6 p. Pass one writes
bits 63 to 60 as 0.

6 Memory BIST
=============

One March C- engine (stm_mbist) serves each group of equal macros: one in each
slice for its two buffers, one for the pyramid sums, one for the coarse rows
and one for the coarse map. An engine writes and reads through the macros'
BIST ports at 128 MHz. A start is taken from the TAP only while no pass runs
and every pipeline is empty. The sources' TVALID does not matter, because both
TREADYs are then low. Otherwise the start is refused and MBIST_STATUS.REFUSED
is set. Each engine reports done and fail, and the TAP reads them as
MBIST_STATUS.

An engine runs the six March C- elements below over the N words of its
macros, all macros of its group in parallel, one access per clk cycle, which
makes 10 N accesses.

======= ========== ==========================
element direction  operations at each address
======= ========== ==========================
M0      up         write 0
M1      up         read 0, write 1
M2      up         read 1, write 0
M3      down       read 0, write 1
M4      down       read 1, write 0
M5      up         read 0
======= ========== ==========================

BIST enable rises two cycles before the first access and falls two cycles
after the last, and the engine reports done 10 N + 6 cycles after its start.
Read data is compared two cycles after its access, each macro's word in a
registered stage beside that macro, and fail takes the OR of the stages one
cycle later: a mismatch of the last read sets fail one cycle before done
rises, so fail is final whenever done is high.
The engines of the top start in the same cycle. Each slice's engine starts
one cycle later, behind the slice's input register, and its done reaches the
top one cycle later again, behind the slice's output register, so a slice's
done rises exactly two cycles after that of the coarse map. A run over the
512-word groups ends 5126 clk cycles (40.05 us) after the start.

The row buffers and the coarse map hold no valid data after a BIST run.

7 Floorplan
===========

7.1 Die and regions
-------------------

The block is a 2:1 rectangle with its origin at the south-west corner, and
the core lies about 10 um inside the die edge. The slice outline is sized so
that the synthesized slice starts at 63% of its free area (the core less its
macros and their halos), and the die follows from the slice row and the
regions of the top. At L = 3 the slice outline is 1337.76 x 1928.64 um, whose
free area of 2,264,572 um2 the 65,178 synthesized cells fill to 62.9% (run
full-1), and the die is 5431.68 x 2715.84 um, an area of 14.75 mm2. The
regions are listed below from south to north.

========== ================ ===================================================
region     y (um)           content
========== ================ ===================================================
slice row  11.3 to 1940.0   u_slice0 to u_slice3 in R0 at x = 10.08 + 1357.92 k,
                            with 20.16 um between slices
band 2     1940.0 to 2126.3 distributor, coarse-map arbiter and wrappers,
                            collector, registers, TAP, MBIST control
tier 2     2126.3 to 2321.3 u_cmap_bank0 to u_cmap_bank3, bank k centred over
                            slice k
band 1     2321.3 to 2507.7 input registers, pyramid builder, coarse matcher
tier 1     2507.7 to 2702.7 coarse rows, running sums and the stream pin
                            corridor
========== ================ ===================================================

The two bands share the height that the slice row and the tiers leave, and
the top's synthesized cells fill them to 58.4% at the start.

Tier 1 holds, from the west, u_coarse_row_left_lo, u_coarse_row_left_hi,
u_pyr_sum_left, the stream pin corridor, u_pyr_sum_right,
u_coarse_row_right_lo and u_coarse_row_right_hi. Its macros are flush with the
north edge of the core. A tier is 195 um high, which is the macro height of
191.34 um plus a halo on the pin side. Every top macro is placed in R0 with its
pin row facing south, towards the band that uses it.

7.2 Slice
---------

The two row buffers of a slice sit at its south edge as a facing pair. u_buf0
is placed at the bottom in MX and u_buf1 above it in R0, so that both pin rows
face a 120 um channel between the macros. The channel holds both wrappers, the
read multiplexer and the MBIST engine of the slice. No room is kept in it for
hold buffers, because the macros are clocked early (section 4.4). The channel
reaches the logic region through the gaps beside u_buf1. The window is placed
at the centre of the logic region with the lanes around it, and the slice
ports run along the north edge of the slice.

7.3 Pins
--------

The pins of the block are placed on two edges.

====== ============================ ============================================
edge   span                         pins
====== ============================ ============================================
north  corridor about 140 um wide   clk, rst_n, s_axis_left_*, s_axis_right_*,
       at the centre                m_axis_*
west   y = 1940 to 2703 um          reg_*, tck, trst_n, tms, tdi, tdo,
                                    test_mode, scan_en, scan_in, scan_out
====== ============================ ============================================

Stream data passes from band 1 to band 2 through the gaps between the tier 2
macros.

7.4 Macro orientation
---------------------

Macros are placed in R0 or MX only. Their supply pins are vertical Metal4
stripes, which the horizontal Metal5 straps of the grid must cross. R0 puts the
pin row at the south edge of the macro and MX at its north edge.

8 Power grid
============

8.1 Layers
----------

Signals are routed on Metal1 to Metal5. TopMetal1 carries the supply grid of
the block, and TopMetal2 is left to the chip. The supply layers are used as
follows.

========== ========== =========================================================
layer      direction  use
========== ========== =========================================================
Metal1     horizontal standard-cell rails
Metal4     vertical   straps in the slices and in the regions of the top
Metal5     horizontal straps crossing the Metal4 supply pins of the macros,
                      and the supply pins of the slice
TopMetal1  vertical   top grid over the whole die, landing plates and branches
TopMetal2  none       reserved for the chip
========== ========== =========================================================

8.2 Slice grid
--------------

The slice grid consists of Metal1 rails, vertical Metal4 straps and horizontal
Metal5 straps. Metal5 straps run over both buffers and cross their Metal4
supply pins. The supply pins of the slice are its Metal5 straps, which span
the full width of the slice.

8.3 Top grid
------------

The top grid consists of vertical TopMetal1 straps over the whole die, the
slices included, joined by TopVia1 to every slice Metal5 strap that they
cross. The regions of the top have the same Metal1, Metal4 and Metal5
structure as the slice. A VDD and VSS pair of TopMetal1 straps has a pitch of
113.16 um, one twelfth of the 1357.92 um slice pitch, so the four slices see
the same crossings and one slice analysis holds for every copy.

8.4 Supply taps
---------------

The TopMetal2 straps of the chip reach the block at ten via arrays of 60 x 30
um on the east-west centreline y = H/2 = 1357.92 um. Array k (k = 0 to 9) is
centred at x = (k + 0.5) W/10 and carries VDD for even k and VSS for odd k,
which gives the centres below.

===== ============== ==============================================
net   arrays k       centre x (um)
===== ============== ==============================================
VDD   0, 2, 4, 6, 8  271.6, 1357.9, 2444.3, 3530.6, 4616.9
VSS   1, 3, 5, 7, 9  814.8, 1901.1, 2987.4, 4073.8, 5160.1
===== ============== ==============================================

The arrays fall differently over each slice, and no regular strap pattern
puts every array over straps of its own net alone. A TopMetal1 landing plate
of the array's net is therefore drawn under each array and covers it fully.
It reaches east and west to the nearby straps of its net. Straps of the other
net are cut around the plate, and their ends stay joined through the Metal5
straps that they cross.

The plate is exactly as high as the array, 30 um. The kit requires slits in
TopMetal1 that is wider than 30 um in both directions (rule Slt.c.TM1), and
no slit can stand under the array, which fills its site with TopVia2. The
chip's array therefore keeps the kit's TopMetal1 enclosure of TopVia2
(0.5 um, rule TV2.c) inside the 60 x 30 um site.

No TopMetal1 bus runs along the centreline. A bus of one net would cut
every strap of the other net, whose current would then cross the cut on the
slices' Metal4: with a VSS bus south of the arrays, the VDD current of the
southern two thirds of the slices took that way, and VDD dropped twice as far
as VSS. Plates are drawn in the top grid only.

8.5 IR drop
-----------

The IR limit and its split between the levels are derived in section 10.3.
The share of the top covers the drop from the via arrays to every top cell and
slice pin, and the share of the slice the drop from its pins to every cell.
Each level is analysed with its sources where the current enters it. The
sources of the top are the ten via arrays and nothing else. The sources of the
slice are the TopVia1 crossings on its Metal5 straps, so that the drop along a
strap between crossings falls in the share of the slice.

Neither analysis sees the current that crosses a slice sideways on Metal5. A
slice has one or two arrays of each net above it, and most of its TopMetal1
straps are fed through Metal5 from the straps under an array, over up to 518
um in u_slice2. The slice analysis treats every crossing as an ideal source,
and the top analysis sees each slice strap as one abstract pin. The binding
figure is therefore one resistive solve of both levels, with the Metal5 of the
slices included and the ten arrays as the only sources, and it must stay
within the combined share of section 10.3. Hot spots are cleared with added
straps and vias and by spreading clock buffers, without losing timing.

9 Power virus
=============

The power virus is the workload run of the testbench. It runs 32 rows of pass
two (ROWS = 32) with independent uniform random shots in both images, against
a flat coarse map that is written through the coarse-map window before the
pass, and m_axis_tready is held high. On a flat map no lane stalls and the
window needs one new right stack per pixel. The activity of this run is used
for the power and IR analysis of both levels. The run prints the figures
below.

=============== ===============================================================
figure          meaning
=============== ===============================================================
lanes           L
row_cycles      mean cycles per 640-pixel row of pass two over rows 2 to 31,
                judged against the throughput goal of section 3.4
power_start_ns  simulation time at the start of row 2
power_end_ns    simulation time at the end of row 31
=============== ===============================================================

Power is averaged between power_start_ns and power_end_ns only, to keep the
coarse-map preload and the filling of the first row buffers out of it.

The requirement counts every slice macro as accessed in every cycle, which the
schedule does not reach. In a row of 1707 cycles at L = 3 the fill buffer is
written 447 times (26%) and the active buffer is read 352 times (21%), as
derived in section 10.4. The power settings of the slice therefore add to each
buffer its write energy in every cycle (80.0 pJ from the typical Liberty of the
macro, 10.24 mW at 128 MHz) on top of the activity of the workload run. Power
and IR then count every slice macro as accessed in every cycle, and the
accesses that the workload makes are counted twice.

The run also prints the fill duty of each slice over the power window
(fill_duty0 to fill_duty3), the share of its cycles in which the slice's fill
buffer takes a stack. The window spans 30 output rows but only 29 input rows,
because the frame ends one row before the last output row. The duty of
slices 1 to 3 is therefore at most about 29/30 of 447/1707, or 0.253, and
that of slice 0, which holds 320 words a row, about 0.181. The workload run of
the top's sign-off (run full-3d) measured 0.175, 0.247, 0.250 and 0.253.

The power of the slice is taken from u_slice1, whose window is full. u_slice0
is the lightest copy, because it has no right pixels left of column 0.

10 Sizes and margins
====================

The figures of this section are derived from the macro outlines of the PDK,
the first-cut floorplan and the schedule. A figure that was measured names
the run that measured it.

10.1 Areas
----------

The areas of the macros, the die and the slice are listed below.

========================== ================= ==========
item                       size (um)         area (mm2)
========================== ================= ==========
macro 512x64               784.48 x 191.34   0.150
macro 256x32               416.64 x 118.78   0.049
14 macros 512x64                             2.101
4 macros 256x32                              0.198
all 18 macros                                2.299
die                        5431.68 x 2715.84 14.752
slice                      1337.76 x 1928.64 2.580
free area of the slice     core less both    2.265
                           buffers, halos
slice cells at 62.9%                         1.425
========================== ================= ==========

The first cut of the plan (a 3520 x 1760 um die with 860 x 1080 um slices)
left 0.40 mm2 for the cells of a slice. The synthesized slice at L = 3 holds
1.43 mm2 of cells, so the slice outline was grown until they fill 63% of its
free area, and the die grew with it to keep its 2:1 shape. The outline, the
free area and the cell area are measured on the floorplan (run full-1).

The regions fit the core as follows.

================== ======================================== ==========
check              sum (um)                                 room (um)
================== ======================================== ==========
core height        1080 + 2 x 135 + 2 x 195 = 1740          1740
slice row          4 x 860 + 3 x 20 = 3500                  3500
tier 1             4 x 416.64 + 2 x 784.48 + 140 = 3375.52  3500
tier 2             4 x 784.48 = 3137.92                     3500
tier height        191.34 + 3.66 halo = 195                 195
buffer stack       2 x 191.34 + 120 = 502.68                1080
buffer width       784.48                                   860
================== ======================================== ==========

The banks of tier 2 leave gaps of 95.52 um for the stream data, and each
buffer leaves 75.52 um beside it for the nets of the channel.

10.2 Clock tree
---------------

The insertion delay and skew of section 4.4 are split as follows, at the slow
corner.

======================================== ===========
item                                     delay (ns)
======================================== ===========
limit on insertion delay                 5.1
clk port to the slice clock pins         2.6
slice clock pin to flops and macros      2.2
margin                                   0.3
limit on skew                            0.8
spread of all flops                      0.25
lead of the top's macro clock pins       about 0.4
slices' flops ahead of the top's, mean   about 0.15
======================================== ===========

The spread of the flops and the lead of the macros together take about
0.65 ns of the 0.8 ns skew. A macro read launched 0.4 ns early has
7.8125 + 0.4 - 6.5 = 1.71 ns left for the wire to the read-data flop, its
setup time and the clock uncertainty. The hold requirement of 0.85 ns on the
macro inputs falls by the same lead to about 0.45 ns.

The layout flow sets these leads on its own derated timing of the top, at
0.39 to 0.45 ns for each macro and 0.14 ns for each slice. The flat clock
check of release-5 reads them as 0.33 to 0.42 ns (0.25 ns for
u_coarse_row_right_hi, whose clock gate the tree reaches late) and 0.12 to
0.19 ns.

10.3 IR drop
------------

The IR limit holds at 1.25 times the virus power. Static drop is linear in
current, and the limit scales to the virus power as below, per rail at 1.2 V.

============================================== ========= =========
condition                                      share (%) drop (mV)
============================================== ========= =========
limit at 1.25 times the virus power            2.0       24.0
both levels at the virus power                 1.6       19.2
top, from the arrays to top cells, slice pins  1.2       14.4
slice, from its pins to every cell             0.4       4.8
============================================== ========= =========

The combined solve of both levels (section 8.5) is held to 1.6%.

10.4 Schedule
-------------

A slice row of pass two takes ceil(160 x 32 / L) cycles when the window holds
every stack that it needs, because a row starts in a cycle of its own. At
L = 3 that is ceil(1706.7) = 1707 cycles, and the ratio of section 3.4 is
1707 x 3 / 5120 = 1.0002. The goal of 1.02 allows 1.02 x 5120 / 3 = 1740.8
cycles, a margin of 33.8 cycles per row. The workload run of the testbench
measures 1707 cycles a row, a ratio of 1.0002 and no stall cycle in any
slice (sign-off bench of the top, run full-3d), and the tilted map also runs
at 1707 cycles a row.

The use of a row buffer in one row at L = 3 is listed below.

================================================ ======= ==========
use                                              count   out of
================================================ ======= ==========
left stacks held                                 160
right stacks held (160 k - 127 to 160 k + 159)   287
words held                                       447     512 words
writes while filling                             447     1707 cycles
reads of left stacks                             160
reads of right stacks on a flat map              160
reads for the first pixel of the next row        32
reads while active                               352     1707 cycles
================================================ ======= ==========

A pixel takes 32 / 3 = 10.7 cycles of the lanes and needs at most two reads
on a flat map, its left stack and one new right stack, so a buffer is read
in about a fifth of the cycles and has read slots to spare for the steps of
a tilted map.

A buffer of u_slice0 holds only 320 words, because the slice has no right
columns below 0.

A coarse-map fetch passes the registers below, one per clock edge.

===== =======================================================================
edge  register
===== =======================================================================
0     slice request register
1     top boundary register, the request stage of the arbiter
2     macro, address taken
3     read-data register of the wrapper
4     top response register
5     slice response register
===== =======================================================================

The fetch thus takes five cycles, one less than the limit of section 3.5.

Pass one matches a coarse row in 160 x 32 / 4 = 1280 cycles on its four
coarse lanes. A coarse row is built from four input rows, which arrive in
2560 cycles at one pixel per cycle, and the coarse matcher is therefore busy
half of the time.

10.5 Planned size
-----------------

L is chosen from 3 to 8. The plan sized the block at L = 8 for about 124,000
cells placed over all levels, with 48,000 synthesized cells for the slice and
56,000 for the top. The two trial syntheses of the slice gave 96,993 cells at
L = 8 and 65,180 at L = 3 (runs trial-l8 and place-l3), so a lane costs about
6,400 cells and about 46,000 cells of the slice do not depend on L. The
largest of these is the window, which holds two sets of 40 stacks with their
normalizers so that row starts and slopes cost no stall. No L from 3 to 8
brings the slice near 48,000 cells. The design is therefore built at L = 3,
the smallest lane count, which still meets the throughput goal (section
10.4), and the planned size is what L = 3 synthesizes:

======================================= ========= ========= ===============
item                                    first     planned   run
                                        plan      (L = 3)
======================================= ========= ========= ===============
slice, synthesized cells                48,000    65,190    full-2
top, synthesized cells                  56,000    63,507    full-3d
all levels, synthesized cells           248,000   324,267   four slices
                                                            and the top
all levels, placed cells                124,000   about     place-l3
                                                  370,000
======================================= ========= ========= ===============

Sign-off holds the synthesized cells of each level to 1.5 times the plan's
figure, which its limits keep (72,000 for the slice and 84,000 for the top),
and both levels pass it (runs full-2 and full-3d). The placed count stays
about three times the plan's, and this is open.
