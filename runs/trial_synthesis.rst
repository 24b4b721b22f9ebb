.. ===========================================================================
.. trial_synthesis.rst         Trial synthesis and the choice of L
.. ===========================================================================

###################################
Trial synthesis and the choice of L
###################################

1 Runs
======

The first synthesis ran at the planned L = 8 (run trial-l8), and both levels
were floorplanned, scan-swapped and placed at full size. The same RTL was
then built at L = 3 (run place-l3, commit 0db4b45 with LANES = 3). Cell
counts are the synthesis tool's, buffers included.

=============================== ========== ========== ==========
figure                          trial-l8   place-l3   plan
=============================== ========== ========== ==========
slice cells, synthesized        96,993     65,180     48,000
slice registers                 16,492     -          -
slice cells, placed             107,151    74,052     -
top cells, synthesized          62,917     62,971     56,000
top cells, placed               73,774     73,992     -
all levels, placed              402,378    370,196    124,000
slice outline (um)              860x3738   860x2998   860x1080
=============================== ========== ========== ==========

2 Choice
========

A slice costs about 5,050 cells a lane (eight 8x8 products, the numerator
and the 22x20 normalizing product), and its window, normalizer, best and
subpixel units are about 25,000 more. At every L from 3 to 8 the four
copies and the top stay far above 124,000 cells, so L = 3 is the size
that comes nearest. It sustains 3/8 pixel per cycle in pass two (1707
cycles a row).

The target of about 124,000 cells as placed is missed by a factor of three.
The largest single unit is the slice's window (about 36,000 cells at L = 8),
which holds two sets of 40 stacks with their normalizers so that row starts
and slopes cost no stall. Narrower normalizers and a window without the
stored sums are the first candidates for a smaller slice. Until then the
slice outline is about 860 x 2,998 um, and the die grows with it.

3 Timing
========

Both levels meet setup after placement at the slow corner at either L. The
worst paths at both levels are macro reads into the wrapper's read-data
register (the macro's own 6.78 ns read), which the early macro clock of the
clock tree is to relieve. The deepest flop-to-flop paths are the subpixel
divider in the slice (about 38 cells, +0.48 ns) and the coarse lanes'
normalizing product at the top (about 29 cells, +0.51 ns).
