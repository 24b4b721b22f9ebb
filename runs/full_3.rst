.. ===========================================================================
.. full_3.rst                  Third pass of the top over the full-2 slice
.. ===========================================================================

###################
Run full-3
###################

1 Runs
======

Run full-3 builds the top again over the slice of run full-2, whose
netlist and placement the changes below leave unchanged (the synthesized
slice and its placed DEF are byte for byte those of run full-2). Four top
builds share synthesis, placement and clock tree:

* full-3a: the flow of commit 6ef097f, with hold repaired on global
  routes. Stopped in its ECO.
* full-3b: no hold repair on global routes (commit 7705ce6); the ECO
  keeps its best round. Sign-off runs of slack, electrical, crossings and
  sdc.
* full-3c: as full-3b, with ECO rounds after the first that repair only
  hold and the slews and loads within 10% of their limits. Whole sign-off
  run with ``--record``.
* full-3d: as full-3c, with the worst setup path repaired in the later
  rounds too, and six rounds. Whole sign-off run with ``--record``; the
  project's own checks.
* full-3e: as full-3d, built again from the power grid on with the supply
  pin boxes snapped to the 5 nm grid (commit 487f487). No sign-off run.

2 Changes and their causes
==========================

**Slice reset.** Sign-off of run full-2 missed setup by 0.147 ns from
u_core_reset_sync.stage2 to u_slice0/rst_n: the synchronizer's net crossed
the die, behind a 0.61 ns hold cell and the test bypass, and the slice's
model asks for its reset 2.03 ns ahead of its clock pin. Each slice now
takes the reset from a register of its own beside it (commit 153300f), and
the reset paths into the slices have 0.33 to 1.25 ns of slack on global
routes.

**Scan chain ends.** Chain 18 ended on u_port_reset_sync.stage2, which the
crossing check rejects. The stitch now puts the main clock's rising edge
last and ends each chain on a single register that is no synchronizer
stage and no source of a crossing. The top's chains end on coarse-matcher
registers:

.. code-block:: text

   scan chain 16: 2745 flops, last u_coarse_matcher.u_lane0.out_score[23]
   scan chain 17: 2745 flops, last u_coarse_matcher.u_best.out_gm[21]
   scan chain 18: 2745 flops, last u_coarse_matcher.u_subpixel.slope_abs_q[20]
   scan chain 19: 2744 flops, last u_coarse_matcher.u_subpixel.slope_abs_q[11]

**Scan budgets.** The scan ports now give the outside 0.5 ns of the func
cycle. The early run on the new placement passes sdc (24 of 24 items).

**Hold on global routes.** In full-3a the global-route stage found 2,063
ends short of hold and inserted 4,915 delay cells. On the extracted layout
the same paths had 0.72 ns (u_coarse_matcher.feed_right_stack[127]) and
1.15 ns (u_coarse_map.u_cmap_bank2.u_control.read_issued) of hold slack at
the fast corner, and missed setup by 1.0 and 1.1 ns behind up to 2.45 ns
of delay cells. The top now repairs hold only at the clock tree and on the
extracted layout.

**ECO rounds.** The top's cells fill two bands 188 um high above the
slices across the whole die, and the coarse matcher spreads over 4.4 mm of
it. Global routing ends with horizontal overflow over slice 2, and every
ECO round reroutes through it: the rounds of full-3a went -0.524, -0.713
and -0.653 ns. The ECO now keeps its best round and stops at one that is
no better, and after the first round it touches few nets.

3 Layout
========

The flow's own figures (setup at the slow corner, hold at the fast one):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - stage
     - full-3a
     - full-3b
     - full-3c
     - full-3d
   * - clock tree: setup, hold (ns)
     - +0.089, +0.172
     - same
     - same
     - same
   * - detailed route: setup WNS, TNS (ns)
     - -1.119, -65.0
     - -0.712, -6.5
     - same
     - same
   * - ECO rounds: setup (ns) and slew faults
     - -0.524/58, -0.713/88, -0.653/61 (stopped)
     - -0.172/43, then -0.314/61 (round 1 kept)
     - -0.172/43, -0.271/34, -0.562/14, -0.322/2
     - -0.172/43, -0.175/28, -0.418/17, -0.183/1, -0.179/1, then
       -0.180/1 (round 5 kept)
   * - final: setup, hold (ns)
     - not reached
     - -0.172, +0.115
     - -0.322, +0.131
     - -0.179, +0.131

4 Sign-off of the top
=====================

Run full-3b, sign-off limited to slack, electrical, crossings and sdc:
setup and hold met in both modes at every corner; crossings and sdc met;
electrical failed on 40 pins over the 1 ns slew limit (worst 1.566 ns).

Run full-3c, sign-off limited to slack and electrical: setup -0.016 ns at
one endpoint (u_coarse_matcher.feed_left_stack[43] to
u_coarse_matcher.u_lane1.product_pair_q[47]), hold +0.138 ns; 2 pins over
the slew limit (_057269_/A2 at 1.744 ns, load_slew39359/A at 1.056 ns).

Run full-3d, sign-off limited to slack and electrical: setup +0.197 ns,
hold +0.138 ns; one pin over the slew limit, _057269_/A2 at 1.599 ns
(slow), 1.393 ns (typical) and 1.208 ns (fast). Its net runs 275 um from
load_slew48104 (a buf_16) to _057269_, and the router takes it west to
x = 2970 um and up to y = 2305 um through the crowded band, about 1.5 mm
of wire. The repairs price the net by its placement and leave it.

The flow reads the top's setup 0.17 to 0.38 ns worse than sign-off on
every layout of run full-3 (full-3d: -0.179 against +0.197 ns). The cause
is not found; the route check's slack miss is listed as the project's own
pending row.

Run full-3d, whole run with ``--record`` (1 h 53 min, the kit's rules
without the extra ones; drc alone 90 minutes and up to 31 GB):

.. code-block:: text

   PASS  lock, design, size, placement, structure, antenna, bench, grid,
         crossings, equiv, parasitics, slack, corners, exceptions,
         constrained, clocks, sdc, power, rtl, routing, coverage, macros,
         gatesim, ir, mutants, goals
   OPEN  electrical   _057269_/A2 at 1.599 ns (at most 1), listed
   OPEN  lvs          inside/stm_slice: nothing shows that this macro is
                      clean: give its SPICE as netlist, or give its gds and
                      sign that off first
   OPEN  levels       stm_slice: no run of its own has judged this GDS
   FAIL  drc          rule/metal1_pin_Offgrid: 8192 markers or more
                      rule/topmetal1_pin_Offgrid: 32 markers
   N/A   record       27 figures written to runs/signoff.csv

Figures of run full-3d: setup +0.197 ns, hold +0.138 ns, power 30.98 mW at
the typical corner (the top's own cells; the slices are counted in their
own run), 63,507 synthesized cells, 7.74 m of signal wire.

This is the top's first drc that ended. Its two findings:

* metal1_pin_Offgrid: every marker is a text label off the 5 nm grid in
  the kit's SRAM subcells (RM_IHPSG13_1P_BLDRV, RSC_IHPSG13_WLDRVX8,
  RSC_IHPSG13_WLDRVX4, RSC_IHPSG13_CBUFX8). The kit's macros are black
  boxes where they stand in the top, but the slice's GDS carries its two
  macros with their whole hierarchy, and the slice has not signed off, so
  they are checked there.
* topmetal1_pin_Offgrid: eight of the ten supply pin boxes lay off the
  5 nm grid (241.584 to 301.584 um for the first array), because the
  array centres fall on tenths of the die width (5431.68 um). The plates
  under them end on strap edges and are on the grid. The flow now snaps
  the pin boxes to the grid (flow/top_grid.tcl); see run full-3e.

5 Own checks
============

On the layouts of run full-3d over the slice of run full-2:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - check
     - result
     - state
   * - equivalence of the routed top to the RTL
     - EQUIVALENT
     - passed
   * - router markers, unrouted nets, final slack (make top-check-route)
     - 0 and 0; setup -0.179 ns in the flow (listed), hold met
     - passed with the listed miss
   * - flat timing of both netlists with each level's parasitics
     - func setup +0.137 ns (slow), hold +0.038 ns (fast); shift met;
       reg_addr[0] and [1] unread and unconstrained
     - passed
   * - insertion delay and skew (make clock-check)
     - insertion 3.949 ns (limit 5.1); skew over flops and macros 1.763 ns
       (limit 0.8); spread of all flops 0.832 ns (limit 0.25)
     - failed
   * - netlist BIST, scan shift of all 20 chains, four-state reset
     - 10 of 10, 40 of 40, 1 of 1
     - passed
   * - combined IR solve, 1.25 times the virus power (top 31.0 mW of run
       full-3, each slice 83.1 mW of run full-2)
     - VDD 22.14 mV, VSS 11.77 mV against 24 mV; each array 57 to 96 mA
     - passed
   * - fault runs of flat timing (grown boundary load, dropped slice net,
       missing file, empty list of unread inputs)
     - each rejected
     - passed

The clock check fails at the top: the macros lead the top's mean flop by
0.04 to 1.27 ns where the plan asks about 0.5 ns, and the top's flops
spread from 3.165 to 3.949 ns at the slow corner. Sign-off's own clock check, which holds the port registers
to the mean arrival, passes.

6 Run full-3e
=============

The top built again from the power grid on with the snapped pin boxes went
through the same six ECO rounds (round 5 kept, -0.179 ns and one slew
fault in the flow). Its final DEF equals that of run full-3d line for line
outside the PINS section, where the ten supply pin boxes moved by 1 to
3 nm onto the 5 nm grid. The sign-off figures of run full-3d therefore
stand for it; its drc has not been run.

7 Not run, and open
===================

* The slice was not built again: its netlist and placement are unchanged,
  and its sign-off of run full-2 stands, with the mutants bar open.
* The top's lvs needs the slice signed off or a SPICE netlist of it.
* One slew pin, the clock tree's skew and spread at the top (own check),
  and the flow's pessimism against sign-off stay open.
* The picture runs/pictures/frydek_stm_final.png shows the top of run
  full-3d; stm_slice_final.png shows the slice of run full-2.
