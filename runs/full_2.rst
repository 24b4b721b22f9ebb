.. ===========================================================================
.. full_2.rst                  Second full pass of both levels
.. ===========================================================================

###################
Run full-2
###################

1 Runs
======

Two builds of both levels from synthesis to GDS, at L = 3, each followed by
sign-off runs:

* run full-2a: the flow of commit b5ec207 with the slice's ECO in two
  rounds, and the RTL of commit 99d3da3 (MBIST compare stage, per-lane step
  select of the coarse matcher). Whole sign-off run of the slice; whole run
  of the top, stopped in its drc check when the machine ran short of memory.
* run full-2: the committed flow (commit 53f81e8: the slice's ECO in four
  rounds), the same RTL. Whole sign-off run of the slice with ``--record``;
  sign-off run of the top limited to slack, electrical, clocks, crossings
  and sdc.

Both builds take their extraction as sign-off reads it: the kit LEF's
20 ohm a via cut, and each corner's own SPEF at 1.12 (slow) and 0.88 (fast)
times the rules' capacitance. Before that the flow extracted with the
platform's 2 ohm a cut and nominal capacitance, and read the top's setup
+0.116 ns where sign-off read -0.205 ns. The outline is unchanged:
slice 1337.76 x 1928.64 um, die 5431.68 x 2715.84 um.

2 Layout
========

The flow's own final reports (the ECO stage; slow corner for setup, fast
for hold):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - slice 2a
     - top 2a
     - slice 2
     - top 2
   * - setup WNS, flow (ns)
     - +0.443
     - +0.166
     - +0.429
     - -0.287
   * - hold WNS, flow (ns)
     - +0.098
     - +0.132
     - +0.098
     - +0.135
   * - slews over the constraint after the ECO
     - 2
     - 0
     - 0
     - 0
   * - flops' clock arrival, slow: mean and latest (ns)
     - 1.94, 2.39
     - 3.77, 4.23
     - see the sign-off run
     - 3.69 mean
   * - router markers, unrouted nets
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The ECO now makes buf_16 of each tree buffer that takes over 0.35 ns on the
clock path of a flop arriving more than 0.3 ns after the mean: behind clock
gates the tree builder had single buffers driving up to 1.5 mm of wire, and
the slice's flops spread from 1.79 to 2.63 ns at the slow corner. Fourteen
such buffers in the slice brought the latest flop from 2.63 to 2.39 ns.

The two top builds differ only in the slice views under them, yet the
second misses setup: the worst paths run from the reset synchronizer into
the slices' rst_n pins and along the lanes of the coarse matcher. The top's
placement and repair are that sensitive; this is open.

3 Sign-off of the slice
=======================

Run full-2a, whole run (39 minutes for drc with the kit's extra rules):

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, crossings,
         antenna, coverage, grid, equiv, macros, parasitics, corners,
         slack, exceptions, constrained, clocks, sdc, lvs, gatesim,
         power, routing, ir, rtl, drc
   FAIL  electrical   2 pins over the 1 ns slew limit (1.2, 1.03 ns)
   OPEN  mutants      25 of 30 caught, 26 needed
   FAIL  record       figures not yet in runs/signoff.csv

Figures of run full-2a: setup +0.571 ns, hold +0.130 ns (fast), port skew
0.439 ns (at most 0.5), clock skew 0.574 ns, clock latency 1.83 ns (slow),
power 83.0 mW at the typical corner (21.4 mW of it the row buffers at one
access every cycle), IR drop 0.835 mV over its pins, 0 DRC violations.

Run full-2 (four ECO rounds), whole run with ``--record`` (43 minutes for
drc with the extra rules):

.. code-block:: text

   PASS  lock, design, size, structure, grid, antenna, crossings,
         coverage, placement, bench, equiv, parasitics, corners, slack,
         macros, lvs, power, exceptions, constrained, clocks, sdc,
         routing, ir, rtl, gatesim, drc
   FAIL  electrical   all 19 limits met; failed only on the pending row
                      for the two slews of run full-2a, which the run read
                      at its start (the row is removed since)
   OPEN  mutants      25 of 30 caught, 26 needed
   N/A   record       25 figures written to runs/signoff.csv

Figures of run full-2: setup +0.563 ns, hold +0.130 ns, port skew 0.433 ns,
clock skew 0.569 ns, clock latency 1.83 ns, power 83.1 mW (21.4 mW of it
the row buffers), IR drop 0.84 mV over its pins, 0 DRC violations, 99.8%
of lines and 99.5% of branches covered.

4 Sign-off of the top
=====================

Run full-2a, whole run, stopped in drc (the top's drc took 13 GB beside
the slice's run and a layout build, and memory ran out):

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, grid, antenna,
         equiv, coverage, parasitics, electrical, slack, corners, macros,
         exceptions, clocks, constrained, power, routing, gatesim, ir,
         rtl, mutants
   FAIL  crossings    chain ends listed in the configuration had moved
                      (the list now follows the stitch's log)
   FAIL  sdc          scan ports without a share of the func cycle
   OPEN  lvs          the slice has not passed a whole run
   not ended: drc, record, levels, goals, faults

Setup and hold met at every corner in both modes at sign-off, with the
per-lane step select (the shared 3-bit step had missed by 1.2 ns at the
routed top) and the registered MBIST compare (-0.205 ns before).

Run full-2, limited run:

.. code-block:: text

   PASS  electrical
   FAIL  slack        setup -0.147 ns, u_core_reset_sync.stage2 to
                      u_slice0/rst_n, 10 of 24330 endpoints
   FAIL  crossings    chain 18 ends on u_port_reset_sync.stage2, which
                      reaches scan_out[18]
   FAIL  sdc          scan ports without a share of the func cycle

A drc-only run of the full-2 top (the kit's rules without the extra ones)
had not ended after 37 minutes and was stopped before the session closed,
so the top's DRC is still unshown.

A first full-2 top with a 1 ns func share on the scan ports missed setup
by 0.8 ns in the flow (other paths, other placement); the share was taken
back and is listed as pending.

5 Own checks
============

On the layouts of run full-2:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - check
     - result
     - state
   * - equivalence of the routed netlists to the RTL
     - slice and top EQUIVALENT
     - passed
   * - router markers, unrouted nets, final slack (make check-route)
     - 0 and 0 at both levels; slice +0.429 / +0.098 ns, top -0.287 ns
       (pending) / +0.135 ns
     - slice passed, top pending
   * - netlist BIST, scan shift of all 20 chains, four-state reset
     - 10 of 10, 40 of 40, 1 of 1
     - passed
   * - combined IR solve, 1.25 times the virus power (top 29.0 mW of run
       full-1, each slice 83.4 mW)
     - VDD 22.2 mV, VSS 11.7 mV against 24 mV; each array 57 to 96 mA
     - passed
   * - fault runs (BIST stuck cells, open scan input, missing plates,
       floorplan faults)
     - each rejected
     - passed

The netlist runs now use a copy of the kit's cell models whose flops drive
Q 50 ps after the clock edge, and the scan bench measures shift cycles:
the TAP's falling-edge TDO flop heads its chain and takes its bit half a
cycle early, so that chain shifts in one cycle fewer than it has flops.

The combined solve had read 135 mV because seven of the ten arrays fed
nothing: their points were attached to the plates after the wires were cut
into segments. That fault of the solve is mended and the solve now fails a
tap that joins no segment.

6 Record
========

The figures of the slice's run full-2 are in runs/signoff.csv, written by
the sign-off command (``--record``). The top has no figures there: no
whole run of the top has ended.

A third top over the same slice, with 0.1 ns func shares on the scan ports
for the sdc check, ended its ECO at -0.489 ns in the flow and was not
kept; the shares stay at 0 and the sdc miss stays listed.

Pictures: runs/pictures/stm_slice_final.png and frydek_stm_final.png show
the final layouts of run full-2a.
