.. ===========================================================================
.. full_9.rst                  Landing plates and the kit's extra rules at the top
.. ===========================================================================

###################
Run full-9
###################

1 Cause
=======

The top's GDS of commit 30d8883 breaks the kit's rule Slt.c.TM1 (TopMetal1
wider than 30 um in both directions needs slits) at the ten TopMetal1
landing plates under the chip's via arrays. Each plate reached 2 um beyond
its 60 x 30 um site on every side, so it was 34 um high, and 350 to 463 um
wide where it reaches the nearby straps of its net. The rule belongs to the
kit's extra rules (sg13g2_maximal), which the top's sign-off configuration
left out, so the top's drc passed in every release up to release-5.

2 Fix
=====

* Commit 08bbb2c: each plate is exactly as high as its site, 30 um, and
  keeps its 2 um margin east and west only. No slit can stand inside a
  site, which the chip's array fills, so the chip's TopVia2 cuts keep the
  kit's TopMetal1 enclosure (0.5 um, TV2.c) inside the site (specification
  8.4, integration notes section 6).
* Commit a78a146: the top's sign-off runs the kit's extra rules, as the
  slice's always did.

3 Layout
========

Both levels were built again on a new machine at commit 08bbb2c
(``make slice-final``, then ``make top-final top-views``, four threads):
slice 25 minutes with synthesis, top 8 minutes. The slice's final DEF
equals release-5's to the byte (sha256 8ad83553...). The top's (98d62d4f...)
differs from release-5's by the plates; global routing ends with the same
overflow as release-5 (1,946 tracks at the top, 694 in the slice). The
plates' extents from the grid stage's log:

===== ===== ======================
array net   plate x (um)
===== ===== ======================
0     VDD   89.16 to 438.64
1     VSS   598.38 to 1061.02
2     VDD   1107.60 to 1570.24
3     VSS   1729.98 to 2079.46
4     VDD   2239.20 to 2701.84
5     VSS   2748.42 to 3211.06
6     VDD   3370.80 to 3720.28
7     VSS   3880.02 to 4229.50
8     VDD   4389.24 to 4851.88
9     VSS   4898.46 to 5361.10
===== ===== ======================

Each spans y = 1342.92 to 1372.92 um, the sites' own height.

4 The plates against the kit's decks
====================================

A window of 540 x 150 um around each of the ten sites was cut out of the
top's final GDS with KLayout (clip, flattened into one cell), once as it is
and once with the 2 um strips above and below each site that the plates
had before. On the TopMetal1, TopVia1, TopVia2 and slit layers of the
windows alone, the kit's sg13g2_maximal.drc gave 10 markers of Slt.c.TM1
on the earlier plates, one on each, and none on the new ones (under
3 seconds each). The kit's run_drc.py on the whole windows, main rules and
extra rules, gave 61,222 markers, every one of them within 2 um of a
window's edge, where the cut leaves parts of cells and wires; its extra
rules were stopped after 35 minutes, so that part of the window run is
incomplete. The scripts of these window runs are not in the repository;
the top's sign-off drc below is the complete run.

Sign-off drc of the top with the extra rules (``signoff run
signoff/frydek_stm.toml --only drc -j 4``, at commit a78a146, over the
layout above and the slice's whole sign-off run of the same build) took
1 hour 48 minutes, most of it in one part of the extra rules (front-end
rules, flat, on one core):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6497 s
         note: black boxes, not checked inside: stm_slice (passed in build/signoff/stm_slice/report.json)
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
         note: density was not checked

The extra rules' report of that run holds 49 markers of rules M2.d (24),
M3.d (1) and M4.d (24), all within 4 um of the slices' north edges, on
pieces of the slice's own metal near its edge, and drc counts none of
them (its note: the slice is a black box, not checked inside; the slice's
own whole run, with the extra rules, passed). The band of the slice's
metal that the check reads there holds only part of it: at
(3905.600, 1932.465) um a 0.104 um2 Metal2 wire without the two via pads
under it. In the merged GDS each of seven marked pieces that were looked
up belongs to a polygon of 0.1449 um2 or more, and a count of M1.d to
M5.d with KLayout over the top's own shapes and a 15 um band along every
slice and SRAM edge of the merged GDS (a script that is not kept in the
repository) found no polygon under the minimum area.

5 Release-6
===========

``make signoff`` in a fresh clone of commit a78a146, with an empty
``build/`` and an empty home folder, four threads, 3 hours 31 minutes
(``runs/release.rst``). It built the same layouts as above (the top's
final DEF sha256 98d62d4f...) and signed off both levels:

.. code-block:: text

   PASS slice-final
   PASS top-layout-slice-signoff: SIGNOFF PASS stm_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS signoff-top: SIGNOFF PASS frydek_stm: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS slice-check-route
   PASS top-check-route
   PASS flat-timing
   FAIL clock-check
   PASS combined-ir
   PASS netsim-mbist
   PASS netsim-scan
   PASS handoff

The top's drc in that run: ``PASS drc 3 of 3 items passed, 6465 s``, with
the same notes as above. The top's sign-off figures that the README
lists equal release-5's (setup +0.339 ns, hold +0.118 ns, power
368.22 mW, clock slew 92.8 ps, mutants 26 of 30, coverage 99.6% and
97.5%); its IR drop over its pins reads 4.50 mV (4.48 mV in release-5).
Flat timing: func setup +0.338 ns at the slow corner, hold +0.049 ns at
the fast corner. The clock check fails on the flop spread alone, as in
release-5: insertion 4.239 ns (5.1), skew 0.731 ns (0.8), spread 0.670 ns
(0.25).

The plates' 4 um less height shows in the combined IR solve at 1.25 times
the virus power:

.. code-block:: text

   VDD worst 16.39 mV at (2735.0, 34.0) um     (16.21 mV in release-5)
     VDD in top        10.62 mV
   VSS worst 15.84 mV at (2350.2, 22.6) um     (15.39 mV in release-5)
     VSS in top        10.97 mV
   arrays deliver 57.9 to 97.8 mA each; limit 24.0 mV per rail: PASS

The picture runs/pictures/frydek_stm_final.png shows this top (from the
final DEF of the build in section 3, equal to release-6's).

6 Not run, and open
===================

* ``make ci`` in a fresh clone of commit 857e4bb with an empty home
  folder (without the package step of .ci/run) ended with ``ci: 26
  passed, 0 failed`` in 79 minutes.
* The window runs of section 4 are not kept as a check: the top's drc
  with the kit's extra rules is the check of record.
* The open items of the README (flop spread, global-route overflow, cell
  count at L = 3, scan capture) are unchanged.
