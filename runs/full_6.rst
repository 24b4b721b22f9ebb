.. ===========================================================================
.. full_6.rst                  Rebuild, clock tree trials and routed alignment
.. ===========================================================================

###################
Run full-6
###################

1 Rebuild
=========

The build machine was replaced, and every result was built again from the
committed files of commit e621fc0, whose flow is that of release-2
(commit a159e38). The rebuild gave release-2's figures to the last digit:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (slow corner unless named)
     - release-2
     - full-6 rebuild
   * - slice ECO: setup, hold (fast), faults
     - +0.406, +0.131 ns, none
     - +0.406, +0.131 ns, none
   * - slice flops' clock arrival (flow)
     - 1.897 to 2.542 ns
     - 1.897 to 2.542 ns
   * - top ECO: setup, hold (fast), faults
     - -0.115, +0.127 ns, none
     - -0.115, +0.127 ns, none
   * - flat clock check: insertion, skew, flop spread
     - 4.571, 1.070, 0.962 ns
     - 4.571, 1.070, 0.962 ns

Wall times at four threads: synthesis 11 s (slice) and 9 s (top), the
slice's floorplan to detailed route 4 minutes, the slice's ECO 21 minutes,
the top's stages to detailed route 3 minutes and its ECO 75 s.

2 Maps
======

``make maps`` draws the global router's congestion report of each level
and the arrival of clk at every flop and macro clock pin of both levels,
from the flat clock check's list of sinks (slow corner, no derate):

* runs/pictures/stm_slice_congestion_full_6.png: 749 gcells over capacity,
  by 1,583 in all as the report counts usage over capacity in each gcell
  (the router's own overflow figure for the same route is 694 tracks).
  All of them lie in the channel between the slice's two row-buffer SRAMs,
  at its west and east ends, where the buffers' pins meet the channel.
* runs/pictures/frydek_stm_congestion_full_6.png: 830 gcells, by 1,375 in
  all (672 tracks by the router's count), in a column at the west end of
  coarse-map bank 2 (x = 2.90 to 3.05 mm) from the SRAM row down to the
  slices' top edge, and in small spots at the east end of bank 1.
* runs/pictures/clock_tree_full_6.png: the tree of the rebuilt release-2
  layouts. The four slices arrive 0.27 ns before the top's flops on
  average. Inside each slice the flops by the window banks on the east
  side come earliest and those beside the row buffers latest. The top's
  latest flops lie in the band under the pyramid's SRAMs, from x = 0.8
  to 1.4 mm.
* runs/pictures/clock_tree_release_3b.png: the same after the routed
  alignment of section 4, from release-3b (section 5): the slices now
  arrive with the top's flops, and the top's late band and each slice's
  early east side remain.

3 Fourth attempt: delay pads that balance the slice's tree
==========================================================

Routed, the slice's flops spread over 0.645 ns (flow, after the ECO), of
which 0.330 ns between the 5th and 95th percentile. The tree stage had
balanced them to 0.20 ns on estimated wires. The flops' routed arrivals
correlate at 0.52 with the tree stage's estimate and at 0.91 with the
global route's (differences of 0.088 and 0.042 ns standard deviation):
the spread comes from detours of the nets between tree buffers, which the
global router already takes. The trials put delay pads
in the tree so that every group of sinks meets the latest flop. None was
taken into the flow.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - trial (slice of the rebuild)
     - outcome (flops' arrival, slow corner, flow)
   * - before: detailed route, then ECO
     - 1.896 to 2.634 ns routed (5th to 95th percentile 1.918 to 2.228);
       1.897 to 2.542 ns after the ECO (1.919 to 2.249)
   * - a: pads in front of tree cells on the routed layout, 970 cells
     - 2.284 to 2.841 ns: each pad reroutes the branch net above it, and
       the new routes moved whole branches by up to 0.4 ns
   * - b: a pad behind each leaf driver for its group, on the routed
       layout: 4,529 pads of 9,609 cells
     - legalization moved other cells and 22,000 nets were to be routed
       again; 2.343 to 2.904 ns after the first round, stopped
   * - c: as b, with every placed cell locked while the pads are
       legalized
     - 417 pad cells landed more than 12 rows from their drivers (up to
       253 um); of the 14,157 nets routed again the router left 185, 133
       and 225 markers after its second to fourth calls; stopped
   * - d: the router's own tree repair on the routed slice, judged by
       skew (-max_skew 0.1 ns)
     - its round took the tree's skew from 552.9 to 468.2 ps (its own
       reading) but raised clock slew to 212 ps (150 ps limit), and was
       undone; with 200 ps allowed, 484.5 ps and 240.8 ps, undone. The
       tree stays as it was
   * - e: pads on the global-routed layout, before detailed routing, after
       8 late branch buffers were made stronger: 4,514 pads of 10,848
       cells, then 951 more
     - routed: 2.274 to 2.782 ns, 5th to 95th percentile 2.416 to 2.571
       (0.155 against 0.310 ns) and 1st to 99th 0.228 against 0.457 ns;
       cell area +7.5% (2,053,396 against 1,909,315 um2 at detailed
       route) and setup at detailed route -0.523 against -0.325 ns.
       The ECO's second round ended with 79 router markers, so its first
       was kept: setup -0.231 ns with 6 slew faults, flops 2.291 to
       2.791 ns (5th to 95th percentile 2.420 to 2.582)

Pads on the routed layout do not converge, because each net routed again
takes a new detour of up to 0.4 ns and pads can only delay. Pads at the
global route (e) halve the bulk of the spread, but leave the earliest and
latest flops where they were, so the full spread falls from 0.738 to 0.508
ns only (0.500 after the ECO, against 0.645), and cost 7.5% of cell area,
clock power, setup slack the ECO did not win back, and a crowded route. All flops of both
levels within 0.25 ns needs the slice's tail and the top's own spread
(0.652 ns) mended as well; the trials do not reach it.

4 Fifth attempt: the top aligned to the slices on the routed layout
===================================================================

The tree stage pads each slice's clock pin until the slice's mean flop
arrival, from its timing view, meets the top's flops, on estimated wires.
Routing made the top's own tree later, so the rebuilt top's flops arrived
0.268 ns after the slices' in the flat check. The top's ECO now pads the
slices' pins once more on the extracted layout, and pads a macro's clock
gate whose lead grew past the setting, in its first round (commit
99e3e37). A first trial aligned on the slice's view alone and overshot:
timed flat, the slices then came 0.075 to 0.143 ns after the top's flops
(spread 0.757, skew 1.063 ns). The flat arrivals lay 0.078 to 0.086 ns
later than the view and the top's extracted pin arrival add up to, so the
alignment adds 0.08 ns to the view's latency (setting slice_clock_bias).
On the rebuild's routed top:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - flat figure, slow corner (fast for hold)
     - before
     - aligned
   * - top flops less slice flops, mean
     - 0.268
     - 0.013
   * - spread of all flops (0.25 at most)
     - 0.962
     - 0.656
   * - skew over flops and macro clock pins (0.8 at most)
     - 1.070
     - 0.955
   * - insertion (5.1 at most)
     - 4.571
     - 4.570
   * - slice clock pins
     - 1.838 to 1.948
     - 2.143 to 2.210
   * - flat hold, fast corner
     - +0.014 (scan_in[18])
     - +0.100
   * - flat setup, func, slow corner
     - +0.206
     - +0.143

The top's ECO kept round 2 (setup -0.115 ns on the reset bypass path that
only the flow times, review K9; hold +0.127 ns; no faults). Skew and
spread now rest on the top's own flops (3.918 to 4.570 ns) and on each
slice's (0.586 ns).

The top's latest flops (u_pyramid.g_camera[1], 4.825 ns in the flow at
its derates) sit behind the pyramid's clock gate, which the clk tree
reaches through eleven buffers at 3.38 ns; the gate's own tree adds 1.1
ns, with 0.30 ns in one of its buffers, 0.20 ns in the leaf buffer and
0.24 ns on one net. A trial made every buffer stronger that takes more than 0.2 ns
(0.35 ns in the flow) on the path of a flop late by 0.3 ns: 27 buffers,
most of them on the trunk, moved the top's flops earlier and wider (3.688
to 4.465 ns flat), and the flat skew grew to 1.123 ns and the spread to
0.805 ns. It was not taken.

5 Release-3 and 3b
==================

Release-3 is ``make signoff`` from a fresh clone of commit 99e3e37, with an
empty ``build/`` inside the clone and an empty home folder (2 h 37 min):

.. code-block:: text

   PASS slice-final (1226 s)
   PASS top-layout-slice-signoff (4600 s): SIGNOFF PASS stm_slice: 29 passed
   PASS signoff-top (3264 s): SIGNOFF PASS frydek_stm: 30 passed
   PASS slice-check-route
   FAIL top-check-route: setup -0.024 ns at the slow corner
   PASS flat-timing
   FAIL clock-check: skew 0.955 ns, spread of all flops 0.656 ns
   PASS combined-ir, netsim-mbist, netsim-scan, handoff
   release: 9 passed, 2 failed

Its slice is the slice of release-2 to the byte (the same DEF). Its top is
the aligned top of section 4. Sign-off of the top: setup +0.0256 ns,
hold +0.120 ns, power 368.30 mW, IR 4.475 mV over its pins. The route
check found u_coarse_matcher.u_normalizer.root_stage[0].more.remainder_q[3]
0.024 ns short at the slow corner, where sign-off's own extraction read
the whole top at +0.0256 ns; the same path had +0.031 ns in the route
check of the release-2 layouts. The flow's ECO had timed it at -0.024 ns
too, but with test_mode left free the reset's test bypass (-0.115 ns,
review K9) stayed its worst path, and its later rounds repair only the
worst path, which no repair mends. The ECO now judges and repairs setup
with test_mode and scan_en held at 0, as sign-off's func mode times it,
and hold with both free (commit 2c094a6). On the same routed top the ECO
ended at setup +0.105 ns and hold +0.127 ns, and the route check agrees
(+0.105 ns).

Release-3b runs the release's top steps again in the clone of release-3,
pulled to commit 2c094a6: the top's layout from placement on, its whole
sign-off and the project's own checks. The slice's ECO stage was held
with ``make -o`` (its flow differs from 99e3e37 only in a setting that
the slice does not set), so the slice and its whole sign-off run are
those of release-3.

.. code-block:: text

   PASS top-final (371 s), top-views (38 s)
   PASS signoff-top (3277 s): SIGNOFF PASS frydek_stm: 30 passed
   PASS top-check-route: setup +0.105 ns (slow), hold +0.127 ns (fast)
   PASS flat-timing
   FAIL clock-check: skew 0.956 ns, spread of all flops 0.657 ns
   PASS combined-ir, netsim-mbist, netsim-scan, handoff
   release: 9 passed, 1 failed

Sign-off of the top of release-3b: setup +0.152 ns (+0.023 in release-2),
hold +0.126 ns, port skew 0.563 ns, clock slew 80.7 ps, clk insertion
4.093 ns (slow, mean over the top's registers), power 368.30 mW (337.99
mW of it the macros and slices), IR 4.475 mV over its pins, 0 DRC
violations, LVS clean, mutants 26 of 30, 99.6% of lines and 97.5% of
branches covered. Own checks on the same layouts: flat timing in func
setup +0.405 ns (slow) and hold +0.100 ns (fast), in shift setup +1.259
ns and hold +0.100 ns; the clock check's insertion 4.571 ns, skew 0.956
ns, spread 0.657 ns, top less slices 0.016 ns; the combined IR solve
16.24 mV on VDD and 15.41 mV on VSS (the arrays deliver 57.5 to 97.4 mA);
memory BIST of all 18 macros and scan shift of all 20 chains on the
netlists pass.

6 Open
======

* The clock check: skew 0.956 ns against 0.8 ns and all flops within
  0.657 ns against 0.25 ns (release-3b). Each slice's own flops spread
  over 0.586 ns and the top's over 0.652 ns, from detours of the tree's
  nets in global routing; the trials of section 3 do not reach the limit.
* Global-route overflow, 694 tracks in the slice and 672 at the top, at
  the places that the maps of section 2 show; detailed routing ends
  without markers.
* No whole ``make signoff`` from a fresh clone of commit 2c094a6 has run;
  release-3b is the top's part of it over release-3's slice.
