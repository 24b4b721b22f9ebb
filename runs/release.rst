.. ===========================================================================
.. release.rst                 Release runs of make signoff
.. ===========================================================================

###################
Release runs
###################

1 Runs
======

Each release run is ``make signoff`` started in a fresh clone of the
repository, with an empty ``build/`` inside the clone and an empty home
folder, as a new user would start it. Every tool runs at four threads
(three for flat timing).

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - run
     - commit
     - outcome
   * - release-1
     - 797f408
     - The slice signed off (SIGNOFF PASS). The top failed only on three
       rows of the pending list (drc, lvs, levels) under which nothing
       failed any more: its drc ran alone and passed, and its lvs and
       levels found the slice's own run. The combined IR solve read
       36.2 mV (section 3). The clock check failed.
   * - release-2
     - a159e38
     - Both levels signed off (SIGNOFF PASS), the slice with 29 checks
       and the top with 30. Every own check passed but the clock check,
       so ``make signoff`` ended with ``release: 10 passed, 1 failed``
       (failed steps: clock-check), after writing every hand-off view.
   * - release-3
     - 99e3e37
     - Both levels signed off (SIGNOFF PASS). The top's route check failed
       (setup -0.024 ns on a coarse matcher path) and the clock check
       failed: ``release: 9 passed, 2 failed`` (run full-6, section 5).
   * - release-3b
     - 2c094a6
     - The top's steps of the release again in the clone of release-3,
       over release-3's slice: the top signed off (SIGNOFF PASS, setup
       +0.152 ns), every own check passed but the clock check (skew
       0.956 ns, spread 0.657 ns), and the hand-off views were written:
       ``release: 9 passed, 1 failed`` (run full-6, section 5).
   * - release-4
     - 47206d9
     - The slice signed off (SIGNOFF PASS, 29 checks), the slice of
       release-2 to the byte. The top failed its whole sign-off only on
       electrical: five pins over the slew limit on one tie net (run
       full-7, section 4). The run was stopped after the top's sign-off.
   * - release-4b
     - a2b8b75
     - The release's top steps in the clone of release-4, over its slice
       and the slice's sign-off: the top signed off (SIGNOFF PASS, 30
       checks, setup +0.321 ns, hold +0.117 ns), every own check passed
       but the clock check (skew 0.936 ns, spread 0.689 ns), and the
       hand-off views were written: ``release: 10 passed, 1 failed``
       (run full-7, section 5).
   * - release-5
     - c3292aa
     - Both levels signed off (SIGNOFF PASS), the slice with 29 checks,
       the slice of release-2 to the byte, and the top with 30 checks
       (setup +0.339 ns, hold +0.118 ns). Every own check passed but the
       clock check, which now fails only on the flop spread (0.670 ns;
       skew 0.731 ns and insertion 4.239 ns met): ``release: 10 passed,
       1 failed`` (run full-8, section 5).
   * - release-6
     - a78a146
     - Both levels signed off (SIGNOFF PASS), the slice with 29 checks,
       the slice of release-2 to the byte, and the top with 30 checks,
       its drc now with the kit's extra rules, over TopMetal1 landing
       plates as high as the via array sites (setup +0.339 ns, hold
       +0.118 ns). Every own check passed but the clock check, on the
       flop spread alone as in release-5: ``release: 10 passed, 1
       failed`` (run full-9).

Commit b5c3e1d took the three rows out of the pending list, and commit
a159e38 mended the combined IR solve's reading of the top's power.
Neither touches the design, the constraints or the layout scripts, so
release-2 builds the same layouts as release-1.

Both runs built the layouts of run full-5 again to the byte: the slice's
final DEF before the fill equals that of full-5g (sha256 8ad83553...) and
the top's equals that of full-5h (cf278df9...). The top of the release is
therefore full-5h over the slice of full-5g.

Time of release-1, from its logs: slice layout 23 minutes (its ECO 18),
the slice's whole sign-off 64 minutes beside the top's layout (about
6 minutes), the top's whole sign-off 44 minutes, the own checks and the
hand-off 4 minutes: 2 hours 16 minutes in all. Release-2 took 1 hour 53
minutes (slice layout 18, slice sign-off 51, top sign-off 39, the rest 5),
release-5 2 hours 8 minutes (slice layout 24, slice sign-off 58, top
sign-off 43, the rest 4), and release-6 3 hours 31 minutes (slice layout
26, slice sign-off 73 beside the top's layout and beside another run of
the top's drc, top sign-off 108 with the kit's extra rules, whose drc
ran 6,465 s beside the other checks, the rest 4).

The only change in the clone after each run is ``runs/signoff.csv``,
which the sign-off runs renew with ``--record``; the hand-off's MANIFEST
therefore names the commit "with uncommitted changes". The renewed table
is committed from release-2.

2 Verdicts
==========

Sign-off of the slice, release-1 (``--record``):

.. code-block:: text

   PASS  lock, design, size, structure, placement, crossings, antenna, grid,
         equiv, coverage, parasitics, electrical, corners, slack, lvs,
         bench, exceptions, constrained, clocks, sdc, rtl, routing, macros,
         power, ir, drc, gatesim, mutants, goals
   figures: setup_slack_ns=0.45933 hold_slack_ns=0.1282 power_mw=84.489
   SIGNOFF PASS stm_slice: 29 passed; not applicable: frozen, rebuilt,
         levels, faults, record

Sign-off of the top, release-1 (``--record``):

.. code-block:: text

   PASS  (27 checks, among them clocks 22 of 22, slack 48 of 48, ir,
         power, mutants, gatesim, routing)
   FAIL  drc     3 of 6 items passed: nothing fails under the pending rows
                 frydek_stm:drc:rule/metal1_pin_Offgrid,
                 frydek_stm:drc:rule/topmetal1_pin_Offgrid, frydek_stm:drc:run
                 note: black boxes, not checked inside: stm_slice (passed in
                 build/signoff/stm_slice/report.json)
   FAIL  lvs     12 of 13 items passed: nothing fails under the pending row
                 frydek_stm:lvs
   FAIL  levels  1 of 2 items passed: nothing fails under the pending row
                 frydek_stm:levels
   figures: setup_slack_ns=0.022899 hold_slack_ns=0.12063 power_mw=368.17
   SIGNOFF FAIL frydek_stm (not signed off): 27 passed; failed: drc, lvs, levels

Release-2, the slice (``--record``):

.. code-block:: text

   PASS  lock, design, size, structure, antenna, equiv, bench, placement,
         coverage, crossings, parasitics, electrical, corners, slack, lvs,
         grid, exceptions, constrained, clocks, sdc, routing, power, rtl,
         macros, ir, drc, gatesim, mutants, goals
   figures: setup_slack_ns=0.45933 hold_slack_ns=0.1282 power_mw=84.489
   SIGNOFF PASS stm_slice: 29 passed; not applicable: frozen, rebuilt,
         levels, faults, record

Release-2, the top (``--record``):

.. code-block:: text

   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
         note: black boxes, not checked inside: stm_slice (passed in
         build/signoff/stm_slice/report.json)
   PASS  levels       1 of 1 items passed
   PASS  (and lock, design, size, structure, placement, bench, grid,
         crossings, equiv, coverage, antenna, parasitics, electrical,
         power, slack, corners, exceptions, clocks, constrained, sdc,
         routing, macros, ir, gatesim, rtl, mutants, goals)
   figures: setup_slack_ns=0.022899 hold_slack_ns=0.12063 power_mw=368.17
   SIGNOFF PASS frydek_stm: 30 passed; not applicable: frozen, rebuilt,
         faults, record

Release-2, the run's own verdicts (``build/release/verdicts.txt``):

.. code-block:: text

   PASS slice-final
   PASS top-layout-slice-signoff: SIGNOFF PASS stm_slice: 29 passed
   PASS signoff-top: SIGNOFF PASS frydek_stm: 30 passed
   PASS slice-check-route
   PASS top-check-route
   PASS flat-timing
   FAIL clock-check
   PASS combined-ir
   PASS netsim-mbist
   PASS netsim-scan
   PASS handoff
   release: 10 passed, 1 failed

3 Figures
=========

Sign-off, both runs (the layouts are the same):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - stm_slice
     - frydek_stm
   * - setup slack, slow corner, func (ns)
     - +0.459
     - +0.023
   * - hold slack, worst corner and mode (ns)
     - +0.128
     - +0.121
   * - clock latency; port skew (ns); clock slew (ps)
     - 1.987; 0.445; 82.4
     - 4.089; passes (22 of 22 items); 80.4
   * - power at the virus, typical corner (mW)
     - 84.49 (21.45 in the two row buffers)
     - 368.17 with the four slices, 30.22 of the top's own cells
   * - IR drop from the level's pins (mV)
     - 1.06
     - 4.47
   * - DRC violations; LVS
     - 0 with the kit's extra rules; clean
     - 0 (the top's configuration then left the kit's extra rules out);
       clean
   * - router violations; wire length (m)
     - 0; 5.76
     - 0; 7.80
   * - mutants caught; control mutants
     - 86.7% (26 of 30); 100%
     - 86.7% (26 of 30); 85%
   * - RTL lines; branches covered
     - 99.8%; 99.5%
     - 99.6%; 97.5%

The top's binding path runs from u_coarse_map.window_read_delay2 to
u_coarse_map.win_rdata[17] (+0.0229 ns): the window's read strobe of the
coarse map crosses from bank 0's control to the output register over
about 3 mm through a string of inverters.

The project's own checks on the same layouts, release-2 (release-1 gave
the same figures, but for the combined IR solve of section 4):

.. code-block:: text

   route check       slice: 0 router markers, 0 unrouted nets
                     top:   0 router markers, 0 unrouted nets
   flat timing       slow: func setup +0.2063, hold +0.2805; shift setup +1.4785
                     fast: func setup +2.4637, hold +0.0142; shift hold +0.0142
                     flat_timing: PASS at slow, PASS at fast
   clock check       insertion 4.571 ns (5.10), skew over flops and macros
                     1.070 ns (0.80), spread of all flops 0.962 ns (0.25):
                     FAIL, 2 findings
   combined IR       VDD 16.24 mV at (2735.0, 34.0) um, VSS 15.41 mV at
                     (2350.2, 22.6) um, limit 24.0 mV per rail: PASS
   netlist BIST      all 18 macros through the TAP, run ended within 41.4 us:
                     mbist: 10 passed, 0 failed
   netlist scan      all 20 chains: scan: 40 passed, 0 failed
   hand-off          every view collected, MANIFEST written

Flat hold at the fast corner, +0.0142 ns, is thin. Its path runs from
the port scan_in[18], with its minimum input delay of 0, to the first
flop of chain 18 (u_coarse_matcher.u_subpixel.slope_abs_q[19]); the next
is scan_in[19] at +0.028 ns, and the first path that is not a scan input
lies at +0.056 ns (s_axis_right_tdata[12]). The paths between the levels
hold by 0.18 ns or more.

Clock check, slow corner, late arrivals in ns:

.. code-block:: text

   group                sinks      min     mean      max
   top flops            10821    3.917    4.118    4.571
   top macros              20    3.501    3.742    4.018
   u_slice0 flops       14289    3.718    3.891    4.304
   u_slice1 flops       14289    3.715    3.888    4.301
   u_slice2 flops       14289    3.664    3.837    4.250
   u_slice3 flops       14289    3.608    3.781    4.194
   top flops less slice flops, mean            0.268

Each slice's flops alone spread over 0.586 ns, more than the 0.25 ns that
the specification allows over all flops of both levels.

Global routing ended with 694 tracks over capacity in the slice and 672
at the top, and detailed routing ended clean at both. The top's
overflow lies mostly around the west end of coarse-map bank 2
(x 2,950 to 3,150 um, y 1,800 to 2,450 um): the registers of that bank's
control and of coarse matcher lanes 2 and 3 were placed above the bank's
macro and are fed from cells below it, so their wires turn round the
macro's end in the channel between the banks.

4 Combined IR solve
===================

In release-1 the solve failed at 36.2 mV on each rail, with the worst
points at the top's SRAMs of the pyramid row. Once the slice's own run lay
under the project's root, the top's power check counted each slice with
that run's 84.49 mW, inside its macro share (368.17 mW, 337.99 mW of it in
macros), where the earlier runs counted the slices at nothing. The solve
took the top's figures as the top's own and gave the slices' 338 mW to the
top's ten SRAMs, on top of the four slices' own currents. It now takes the
slices' share out of the top's figures when the power check's note says
that it counted them, and stops when the note says neither way (commit
a159e38; shown failing on a report whose note gives another slice power,
and on one without the note). The mended solve on the release-1 layouts
and reports: VDD 16.24 mV, VSS 15.41 mV against 24 mV, 10% margin kept
(21.6 mV), with the arrays delivering 57.5 to 97.3 mA each. Release-2
ran the mended solve itself and gave the same figures; its maps, with the
scale in mV, the ten arrays and the slice outlines marked, are
runs/pictures/combined_ir_vdd_release_2.png and
combined_ir_vss_release_2.png. The worst points lie on the south edge of
slices 1 and 2, farthest from the arrays on the tap line.

5 Not run, and open
===================

* The project's clock check fails: skew 1.070 ns over flops and macro
  pins (0.8 ns at most) and a spread of 0.962 ns over all flops (0.25 ns
  at most); insertion 4.571 ns meets its 5.1 ns. It is the only open row
  of the pending list. The slice's own tree spreads its flops over 0.586
  ns, so the limit over both levels needs the slice's tree rebuilt as
  well as the top's. Attempts so far: the stock tree (full-3d, 1.763 ns),
  a tree from the floorplan (trial of full-4, 0.984 ns, not taken into
  the flow because its gate copies left the equivalence undecided), and
  the slice's leaf bound applied to both levels (full-5g, 1.103 ns).
* Flat hold at the fast corner is met by 0.014 ns, at a scan input port
  (section 3).
* Global-route overflow (694 tracks in the slice, 672 at the top) stays;
  detailed routing ends clean at both levels.
* Scan capture is not timed and no test patterns are delivered; the
  timing models were not compared with a flat run of the block.
* Not run in the release: the four-state reset runs of the RTL (``make
  xprop``) and of the netlists (``make netsim-xprop``, which ``make
  netsim`` runs beside BIST and scan; the release runs only those two),
  and the early checks of the placed levels. CI runs each of them on its
  own layouts.
