.. ===========================================================================
.. full_4.rst                  Closing pass of both levels
.. ===========================================================================

###################
Run full-4
###################

1 Runs
======

Run full-4 builds both levels again from the unchanged netlists (both
synthesized netlists are byte for byte those of run full-3) with the
layout reading the platform's cell Liberty, as sign-off does. Its builds:

* full-4a: slice and top with the new Liberty, the ECO's new round rule and
  the router's take-up of stuck nets; the top placed at density 0.5 with
  keep-outs under the banks' pins. Whole sign-off of the slice; slack and
  electrical of the top.
* full-4e: the top of full-4a built again without the TopMetal1 buses at
  the tap line. Slack and electrical of the top; combined IR solve.
* full-4b, 4c, 4d: the slice's ECO again with stronger clock buffers where
  the extracted clock slew or lateness is high (section 6).

Trials on the full-3e netlist judged the top's placement regions and
density at placement and global route (section 3).

2 Flow against sign-off
=======================

The flow read the top's setup 0.17 to 0.38 ns worse than sign-off in run
full-3. One path (u_coarse_matcher.feed_left_stack[41] to
u_lane1.product_pair_q[46], layout of full-3d) was timed with one input of
sign-off's set at a time:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - reading
     - path slack (ns)
     - change (ns)
     - worst setup, slow (ns)
   * - flow as in run full-3
     - -0.179
     - -
     - -0.179
   * - the platform's cell Liberty
     - +0.171
     - +0.350
     - +0.171
   * - sign-off's SPEF
     - -0.157
     - +0.023
     - -0.157
   * - case analysis on test_mode and scan_en
     - -0.179
     - 0
     - -0.179
   * - SPEF read before the SDC
     - -0.179
     - 0
     - -0.179 (fast setup +0.141)
   * - every input of sign-off, layout tool
     - +0.193
     - +0.372
     - +0.193
   * - sign-off
     - +0.197
     - +0.376
     - +0.197

The cause is the cell Liberty: the layout read the kit's copy (a later
revision, other delay tables and pin capacitance ranges), sign-off the
platform's. Derates, common path pessimism removal, uncertainty, loads,
the extraction rules and their scaling, and the slice's model were the same
in both. The layout and flat timing now read the platform's copy, and
routed stages extract before the SDC is read. On the full-3d layout the
flow's reports then read setup +0.171 (+0.197), hold +0.398 (+0.379) at
the slow corner and setup +2.887 (+2.895), hold +0.140 (+0.138) at the fast
one, sign-off's figures in brackets. The rest is the extraction engine,
2.1% more capacitance than sign-off's.

The route check also timed rst_n through the synchronizers' test bypass
against the func clock, because the layout leaves test_mode free. It now
holds test_mode and scan_en at 0, as sign-off's func mode does. On the top
of full-4e it reads +0.002 ns where sign-off reads +0.098 ns, on one coarse
matcher path: a gap of 0.096 ns, over the 0.05 ns aimed at, that was not
taken apart further.

3 Top placement
===============

The top's 1.30 mm2 of cells (full-3e) come 0.81 mm2 from the coarse
matcher, 0.13 from the collector, 0.13 from the input and pyramid
builder, 0.08 from the coarse map, 0.06 from the distributor and 0.06 from
the register port and TAP. Registers keep their unit's name, and the other
cells were given to the unit of most of their neighbours.

Placement regions from the data flow were tried first. The placer keeps
every cell that is not in a region out of it, so each region's box also
takes room from the free cells:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - regions
     - wire (m)
     - setup at placement (ns)
     - global-route overflow (tracks)
   * - none (full-3e)
     - 6.50
     - +0.098
     - 1,237
   * - matcher in band 1 and the tier 1 ends; stream column at the corridor;
       each slice's ends above it; register port, TAP and resets west
     - 11.75
     - -5.969
     - not routed
   * - as above, matcher free
     - 9.84
     - -7.716
     - not routed
   * - as above, only the bridge's port side west
     - 9.02
     - -0.566
     - not routed
   * - slice ends without the collector FIFOs and bank controls
     - 8.11
     - +0.405
     - 12,892
   * - stream without the tier 2 gap, slice ends
     - 7.80
     - +0.009
     - 15,217
   * - stream and a small west box only
     - 7.49
     - +0.109
     - 9,571
   * - matcher alone in band 1 and the tier 1 ends
     - 8.70
     - -0.336
     - 25,858

With the matcher north of tier 2, all the other units' horizontal wires
crowd band 2 (overflow along band 2 from x = 1500 to 4000 um). Without
regions, the overflow of full-3e lay in band 2 under bank 2, where 2,399
of the 2,974 nets through it span less than 500 um: the coarse matcher's
own logic meeting the bank's pins. The regions were dropped (commits
89c7e7e and its revert), and the density and the banks' pin rows were
tried instead, on the netlist of full-3e with the platform's Liberty:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - placement
     - wire (m)
     - overflow (tracks)
   * - density 0.55
     - 6.64
     - 3,696
   * - density 0.50
     - 6.91
     - 549
   * - density 0.42
     - 7.44
     - 1,326
   * - density 0.50, each bank's top 40 um of band 2 at 30%
     - -
     - 333
   * - as above, and the mouths of the tier 2 gaps at 30%
     - -
     - 3,207

The flow keeps density 0.5 and the keep-out under the banks. Over the
slice of full-4a the top's global route left 426 tracks (full-4a) and 500
(full-4e), all at the east mouth of the middle tier 2 gap (x = 2900 to
3100 um), where the stream and the coarse map's wires turn along the bands.
The slice left 1,134. Detailed routing ended without markers at both
levels.

4 Top grid and IR drop
======================

A VSS bus along the tap line cut every VDD strap, and the VDD current of
the southern two thirds of the slices crossed the cut on the slices'
Metal4: 249.8 mA against 117.3 mA of VSS the other way, about 10 mV lost in
the crossing. The combined solve at 1.25 times the virus power, with the
powers of full-3d's sign-off:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - top grid
     - VDD (mV)
     - VSS (mV)
     - layout
   * - buses as built
     - 22.15
     - 11.77
     - full-3d
   * - buses swapped
     - 11.63
     - 22.16
     - full-3d, grid replaced
   * - no buses
     - 16.02
     - 15.24
     - full-3d, grid replaced
   * - no buses, a second set of straps over the die
     - 10.33
     - 10.89
     - full-3d, grid replaced
   * - no buses (flow)
     - 15.96
     - 15.23
     - full-4e over full-4a, each with the power of its own sign-off
       power check

The flow now draws no bus. The second set of straps was left out: the top
built with it lost 1.2 ns of setup in its flow, because the clock tree's
repair moved other cells off the sagging rails. The solve now reads each
level's power from its sign-off report, and refuses a report that does not
list the layout's instances unless the run is marked as an estimate.

5 Top clock tree
================

A tree designed from the floorplan was built on the full-3e placement in a
trial that is not in the flow: a trunk from the clk pin down the corridor
to a hub in the middle tier 2 gap, matched row trees to each band and to
the four slice pins, a copy of each clock gate for each region that its
flops fall in, each SRAM's gate beside its clock pin, branches balanced on
their flops' mean, and pads trimmed on the extracted layout. The clock
check, flat at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (ns)
     - full-3d
     - trial
     - limit
   * - insertion
     - 3.949
     - 4.065
     - 5.1
   * - skew over flops and macro pins
     - 1.763
     - 0.984
     - 0.8
   * - spread of all flops
     - 0.832
     - 0.642
     - 0.25
   * - top SRAMs' lead on the mean flop
     - 0.04 to 1.27
     - 0.44 to 0.54
     - 0.4 to 0.55

The flops inside one slice spread over 0.552 ns and the slice's macros lead
its mean flop by 0.47 ns, so one slice alone has about 0.88 ns of skew,
which no top tree can remove. The gate copies also left the top's
equivalence job undecided (52 copied gates without a partner). The trial
was not taken into the flow; the clock check stays open.

6 Slice
=======

With the Liberty that sign-off reads, the slice's ECO found 18 slew faults
and setup -0.477 ns on the routed layout. The old round rule (hold met
first) kept that state over round 1 (setup +0.328 ns, 9 faults, hold 0.014
ns short), and round 2 left 44 router markers that four calls gave back
unchanged. The new rule and the take-up of the marked nets gave, over four
rounds, setup +0.384 ns, hold +0.127 ns and no faults (full-4a).

Whole sign-off of the full-4a slice with ``--record``: 28 checks passed,
mutants among them (26 of 30), drc, lvs, gatesim, power and ir; clocks
failed:

.. code-block:: text

   FAIL  clocks  port_skew/func/slow_1p08V_125C/clk: 0.59747 ns (at most 0.5),
                 u_window.g_preload[7].raw_q[40]/CLK at 2.76, mean 2.163
                 slew/func/typ_1p20V_25C: 222.5 ps (at most 150), 3 of 14289 pins

Both come from gated leaves that reach sinks 450 um apart. The ECO now
makes such buffers sg13g2_buf_16 before its first round:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - build
     - buffers made stronger
     - flow after the ECO
   * - full-4b: flop clock pins over 0.13 ns
     - 122 (87 for slew)
     - setup +0.363, hold +0.126 ns, one slew fault (a leaf's input
       at 1.21 ns)
   * - full-4c: tree buffer inputs over 0.13 ns too
     - 378 (370 for slew)
     - round 1 left 22 slew faults; round 0 kept. Dropped
   * - full-4d: tree buffer inputs over 0.6 ns
     - 123 (88 for slew)
     - round 1 setup +0.358, hold -0.227 ns, 12 slew faults; round 2
       +0.184, +0.117 ns, 4 faults; round 3 left router markers, and
       round 2 was kept

Sign-off of the full-4d slice (stopped after its timing checks) found the
clock check worse and the slews broken:

.. code-block:: text

   FAIL  electrical  slew/func/slow: 4 pins over; worst rebuffer375/A 1.767 ns
   FAIL  clocks      port_skew/func/slow/clk: 0.75039 ns (at most 0.5), 8 registers
                     slew/func/typ: 179.75 ps (at most 150), 2 pins

The stronger buffers were taken out of the flow again (commit 0ac75d7), so
that the flow builds the slice of full-4a.

7 Top
=====

The top of full-4a over its slice: the flow's ECO ended at setup -0.098 ns
on rst_n through the test bypass, which no mode times (section 2); 0 slew
faults. Sign-off slack and electrical: setup +0.215 ns, hold +0.131 ns, no
pin over a limit (the slew pin of run full-3 is gone).

The top of full-4e (no tap buses): flow -0.063 ns on the same kind of path,
route check +0.002 ns (func), sign-off slack and electrical: setup +0.098
ns, hold +0.122 ns, no pin over a limit.

8 Not run, and open
===================

* Neither level has a whole sign-off run that ends in SIGNOFF PASS. The
  flow as committed builds the slice of full-4a, which failed only its
  clock check; the repairs tried for it (full-4b to 4d) made it worse.
* The top has no whole sign-off run in full-4: its lvs and levels wait for
  the slice, and its drc (90 minutes) was not run on the snapped pin boxes.
* The clock check's flop spread and skew stay open (section 5).
* Global-route overflow stays: 426 to 500 tracks at the top, 1,134 in the
  slice.
* The route check reads 0.096 ns below sign-off on the top of full-4e.
* The own checks (flat timing, clock check, netlist BIST and scan) were
  not run on full-4e, and ``make signoff`` was not run from a clean
  checkout.
