.. ===========================================================================
.. full_5.rst                  Slice clock tree and whole runs
.. ===========================================================================

###################
Run full-5
###################

1 Runs
======

Run full-5 takes the slice's placement of run full-4a (the netlists are
unchanged) and rebuilds its clock tree and routing until the slice passes
sign-off's clock check. The builds full-5a to 5g each change one thing
from the tree stage on. Both levels of full-5g got a whole sign-off run
(section 4). The flow as committed builds the slice of full-5g and the
top of full-5h, which differs from full-5g's top only in its leaf
clusters.

A first release run (``make signoff`` from a fresh clone of commit
13bed2b, the flow of full-4a) built the slice again to the byte (setup
+0.384 ns, hold +0.127 ns, no faults after four ECO rounds) and the top as
full-4e (setup -0.063 ns in the flow). It was stopped during the slice's
sign-off once full-5g had passed the clock check, since its slice was
known to fail there.

2 Cause
=======

The slice of full-4a failed sign-off's clock check at two kinds of pins:

.. code-block:: text

   FAIL  clocks  port_skew/func/slow_1p08V_125C/clk: 0.59747 ns (at most 0.5),
                 u_window.g_preload[7].raw_q[40]/CLK at 2.76, mean 2.163
                 slew/func/typ_1p20V_25C: 222.5 ps (at most 150), 3 of 14289 pins

The 148 clock gates of the slice each clock a group whose registers are
spread over most of the slice (a window bank's 96 entry registers span
about 1.0 x 1.3 mm, because each is placed by the lanes that read it). The
tree under a gate is four levels deep, and its nets between buffers reach
1.5 mm. The flow's own figures show where the spread comes from:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage of full-4a (slow corner)
     - flop arrival, mean
     - latest
     - latest less mean
   * - tree (estimated wires)
     - 2.143
     - 2.233
     - 0.090
   * - detailed route (extracted)
     - 2.252
     - 2.922
     - 0.670
   * - ECO
     - 2.260
     - 2.882
     - 0.622

The tree builder balanced the tree to 188.6 ps on estimated wires. Once
routed, the nets between the gated tree's buffers carried up to three
times the capacitance that their pin span gives (clknet_0__000198_: 0.355
pF over a span of 599 um, against a median of 0.19 fF for each um of span
over all clock nets), from detours and neighbours on the crowded Metal2
and Metal3. One such net put 0.69 ns into a single stage of the latest
flop's clock path. The clock slew pins are leaves of gated groups whose
eight sinks lie up to 450 um apart.

3 Trials
========

Each trial starts from the same placement. Latest less mean is the flow's
reading at the slow corner, as in section 2.

.. list-table::
   :header-rows: 1
   :widths: 26 24 25 25

   * - build and change
     - after detailed route
     - after the ECO
     - sign-off
   * - full-4a (before)
     - 0.670
     - 0.622; setup +0.384, hold +0.127 ns, no faults
     - port skew 0.597 ns, clock slew 222.5 ps at 3 pins
   * - repair_clock_tree on full-5a's routed layout
     - the tool changed no clock cell
     - -
     - -
   * - copies of clock gates allowed to the tree builder
     - the tree came out unchanged (3025 buffers, no copy)
     - -
     - -
   * - full-5a: tree nets on Metal3 to Metal5, each clock net held to 1.2
       to 1.5 times its pin span
     - 0.548; setup -0.124 ns
     - round 1 left 94 router markers (same-net spacing); round 0 kept
     - -
   * - full-5b: 5a with double width and spacing on the 815 nets between
       tree buffers
     - global route failed (GRT-0232) after repair
     - -
     - -
   * - full-5c: a tree buffer at least every 250 um
     - 5,083 buffers, latency 3.19 to 3.34 ns; global route failed in
       the channel between the row buffers (GRT-0116)
     - -
     - -
   * - full-5d: every 160 um
     - 7,592 buffers, latency 4.06 to 4.30 ns; stopped
     - -
     - -
   * - full-5e: tree nets on Metal3 to Metal5, length held on those nets
       only
     - 0.562
     - stopped
     - -
   * - full-5f: tree nets on Metal3 to Metal5 alone
     - 0.535; overflow 1,119
     - 0.477; round 3 left markers, round 2 kept: setup +0.115, hold
       +0.092 ns, 8 slew faults
     - port skew passes; clock slew 256.26 ps at 5 pins; 8 pins over the
       1 ns slew limit
   * - full-5g: 5f with leaf clusters at most 120 um across
     - 0.564; overflow 694
     - 0.464; three rounds: setup +0.406, hold +0.131 ns, no faults
     - clocks pass: port skew 0.445 ns, clock slew 82.4 ps; setup
       +0.459, hold +0.128 ns; electrical passes

Holding the nets between tree buffers to the upper layers took 0.13 ns off
the routed spread (full-5f), and length bounds added nothing but router
markers in the ECO. The slew pins needed smaller leaf clusters: at 120 um
the tree has 5,627 buffers against 3,025, a latency of 1.78 to 1.96 ns
against 1.94 to 2.13 ns and a largest register slew of 112 ps against 135
ps on estimated wires, and the slice's standard cell area rises by 0.9%
(1,949,099 against 1,932,261 um2). Global-route overflow fell from 1,134
to 694 tracks, since the shorter leaves cross fewer crowded edges.
Sign-off's partial run of full-5g (clocks, slack, electrical):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   pass  port_skew/func/slow_1p08V_125C/clk 0.44508 ns (at most 0.5),
         u_buffer.macro_wdata[19]/CLK at 2.432, mean 1.987
   pass  slew/func/typ_1p20V_25C 82.411 ps (at most 150)
   pass  port_skew/func/typ_1p20V_25C/clk 0.36709 ns
   pass  port_skew/func/fast_1p32V_m40C/clk 0.31014 ns

The flow now routes the tree's nets between buffers on Metal3 to Metal5
(commit 29c349b) and bounds the leaf clusters at 120 um (commit 74369dc).

4 Whole runs
============

The flow of commit 74369dc builds full-5g. Its slice was built in its own
folder from the full-4a placement, and the top was then built over it
from synthesis. Both whole runs read that folder.

4.1 Slice
---------

Whole sign-off of the full-5g slice with ``--record`` (64 minutes, -j 4):

.. code-block:: text

   PASS  lock, design, size, structure, placement, grid, equiv, coverage,
         antenna, bench, macros, crossings, lvs, rtl, parasitics,
         electrical, corners, slack, routing, exceptions, constrained,
         clocks, sdc, power, drc, ir, gatesim, mutants, goals
   N/A   frozen, rebuilt, levels, faults, record
   SIGNOFF PASS stm_slice: 29 passed

Figures of run full-5g (slice): setup +0.459 ns, hold +0.128 ns, port
skew 0.445 ns, clock slew 82.4 ps, clock latency 1.987 ns (slow), power
84.5 mW at the typical corner (21.4 mW of it the row buffers), IR drop
1.06 mV over its pins, 0 DRC violations with the kit's extra rules, LVS
clean, mutants 26 of 30 caught, 99.8% of lines and 99.5% of branches
covered. The project's route check of the slice: 0 router markers, 0
unrouted nets, setup +0.406 ns and hold +0.296 ns (slow), hold +0.131 ns
(fast).

4.2 Top
-------

The top of full-5g, built over that slice with the flow of commit
74369dc: the flow's ECO ended at setup +0.137 ns and hold +0.134 ns with
no faults, global-route overflow 723 tracks, and the route check passed
(0 markers, 0 unrouted nets). Whole sign-off with ``--record`` (84
minutes, -j 4):

.. code-block:: text

   PASS  lock, design, size, structure, placement, antenna, crossings,
         bench, equiv, grid, coverage, parasitics, electrical, slack,
         corners, exceptions, constrained, sdc, power, rtl, macros, ir,
         routing, gatesim, mutants, goals
   FAIL  clocks  port_skew/func/slow_1p08V_125C/clk: 0.57722 ns (at most 0.5),
                 u_collector.m_axis_tvalid/CLK at 4.207, mean 3.629;
                 69 of 212 port registers over
   FAIL  drc     error run: klayout exited with -9 (rule GFil.d, 18 GB)
   OPEN  lvs     inside/stm_slice: nothing shows that this macro is clean
   OPEN  levels  stm_slice: no run of its own has judged this GDS
   SIGNOFF FAIL frydek_stm (not signed off): 26 passed

Figures of run full-5g (top): setup +0.200 ns (slow, func), hold +0.134
ns (fast), power of the top's own cells 29.9 mW, IR drop 0.85 mV over its
pins, mutants 26 of 30, 99.6% of lines and 97.5% of branches covered.

* clocks: the 120 um bound on leaf clusters, set for both levels, spread
  the top's flops from 0.615 ns (full-4e) to 1.076 ns in the flow, and
  the output stream's registers came late.
* drc: the memory limit ended the deck. Two partial lvs runs had been
  started beside it, which took the memory that the deck needed; it has
  not run alone on a full-5 layout.
* lvs and levels: both look for a run of the slice that judged the same
  GDS file. The slice's report lists a checksum for every input under the
  project's root, and the whole runs of full-5 were given the build
  folder by an absolute path outside the root, so the slice's GDS is not
  among them. This reading is taken from the report and was not tried
  again: ``make signoff`` gives both levels the build folder inside the
  root.

4.3 Top without the bound (full-5h)
-----------------------------------

The bound on leaf clusters became a setting of the slice alone (commit
496eba3), which leaves the slice's tree as in full-5g. The top was built
again over the full-5g slice: the flow's ECO ended at setup -0.118 ns on
rst_n through the test bypass, which no mode times (run full-4, section
7), hold +0.127 ns, no faults, overflow 672 tracks. Sign-off's partial run
(clocks, slack, electrical):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       22 of 22 items passed
   figures: setup_slack_ns=0.022899 hold_slack_ns=0.12063

Setup is met by 0.023 ns at the slow corner, against +0.200 ns in
full-5g.

4.4 Project checks
------------------

On the layouts of full-5g: route check of both levels passed; flat timing
of both levels passed (func setup +0.356 ns at the slow corner, hold
+0.047 ns at the fast corner; shift setup +1.645 ns, hold +0.047 ns); the
netlist runs passed (memory BIST of all 18 macros through the TAP, done
within 41.4 us; scan shift of all 20 chains, every pattern intact). The
clock check failed:

.. code-block:: text

   group                sinks      min     mean      max
   top flops            10821    3.340    3.659    4.303
   u_slice0 flops       14289    3.215    3.388    3.801
   insertion delay                             4.303     5.10
   skew, flops and macros                      1.103     0.80
   spread of all flops                         1.103     0.25

The combined IR solve was not run on full-5 layouts, because its reading
of the top's power needs the top's whole run to pass its power check on
the same layout; the top's power check passed (29.9 mW against 29.7 mW in
full-4e) but the solve was not run for lack of time. The figures of
full-4e stand.

5 Not run, and open
===================

* Neither the top nor the slice of full-5h has a whole run: the slice of
  full-5g signed off, and the committed flow builds that slice again; its
  top (full-5h) has passed clocks, slack and electrical only.
* Top drc has not run alone on a full-5 layout; lvs and levels wait for a
  whole run of both levels with the build folder under the project root.
* The top's clock check (skew 1.103 ns, flop spread 1.103 ns) and global
  route overflow (694 tracks in the slice, 672 to 723 at the top) stay
  open.
* The flow read the top's setup 0.063 ns under sign-off in full-5g and
  0.141 ns under it in full-5h.
* ``make signoff`` from a fresh clone was started on commit 13bed2b and
  stopped after its slice layout (section 1).
