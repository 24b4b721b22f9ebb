.. ===========================================================================
.. full_8.rst                  Clock balance of the top and release-5
.. ===========================================================================

###################
Run full-8
###################

1 Cause
=======

The project's clock check had failed on every layout of the top: skew over
flops and macro clock pins 0.936 ns against 0.8 ns in release-4b. The flat
list of sinks shows where it comes from.

.. code-block:: text

   group                sinks      min     mean      max
   top flops            10824    3.754    3.954    4.261
   top macros              20    3.410    3.482    3.711
   u_slice1 flops       14289    3.760    3.933    4.346
   u_slice2 flops       14289    3.658    3.831    4.244
   skew, flops and macros                      0.936     0.80

The latest sink is a flop of slice 1 and the earliest the clock pin of the
top's SRAM u_pyr_sum_left, which led the top's flop mean by 0.544 ns. A
slice's flops end 0.413 ns after their own mean and the top's 0.307 ns
after theirs, so slices balanced to the top's mean and SRAM leads of up to
0.55 ns cannot fit into 0.8 ns.

The top's ECO aligned the slices' clock pins and the SRAMs' clock gates
once, in its first round, just after the late tree buffers had been made
stronger and before their nets were routed again. That rerouting moved the
arrivals by up to 0.11 ns: the round's log put slice 2 0.006 ns from the
top's mean, where the final layout has it 0.123 ns ahead and slice 1 0.021
ns ahead. The alignment could also only add pads, so a slice or an SRAM
that ended early could not be brought back.

2 Fix
=====

Commit c3292aa changes the top's ECO alone (the slice's ECO calls none of
it, and the slice came out to the byte).

* Every round measures the extracted layout again and moves each slice's
  clock pin and each SRAM's clock gate toward its target, by adding pads
  or by removing pads that an earlier step inserted.
* Each slice's flop mean goes to 0.14 ns ahead of the top's
  (slice_clock_offset), and each top SRAM's clock pin to a lead of 0.39 to
  0.45 ns (macro_clock_lead_range), each within 0.03 ns.
* A round that moved clock pins is kept while it misses no setup or hold
  and adds no slew, load or fanout fault.
* Pads leave through the repair commands: a plain delete of a pad that an
  earlier round inserted left the repair with a dangling instance.

The specification's clock budget (sections 4.4 and 10.2) now states these
leads.

3 Trials
========

Each trial ran the top's ECO from the routed stage of release-4b, over the
same slice, then the final stage and the flat clock check. The first two
stopped with "dbInst_getMaster: the object was destroyed": the SRAM loop
iterated over a list of instances taken before a pad in it was removed,
and then a removed pad was still known to the repair.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure (flat, slow corner)
     - release-4b
     - offset -0.12, lead 0.40-0.45
     - offset -0.14, lead 0.39-0.45
     - limit
   * - insertion delay
     - 4.346 ns
     - 4.256 ns
     - 4.239 ns
     - 5.1 ns
   * - skew, flops and macros
     - 0.936 ns
     - 0.809 ns
     - 0.731 ns
     - 0.8 ns
   * - spread of all flops
     - 0.689 ns
     - 0.687 ns
     - 0.670 ns
     - 0.25 ns
   * - top flops less slice flops, mean
     - +0.088 ns
     - +0.116 ns
     - +0.170 ns
     - -
   * - ECO kept: setup, hold
     - +0.255, +0.120 ns
     - +0.258, +0.124 ns
     - +0.249, +0.124 ns
     - -

With the first setting a pad moved slices 2 and 3 from about 0.17 to 0.08
ns ahead of the top, and the SRAM u_coarse_row_right_lo stayed at a lead
of 0.472 ns because one pad overshot the window. The second setting keeps
both slices early and lets that pad in. Flat timing of the second trial:
func setup +0.338 ns at the slow corner and hold +0.049 ns at the fast
corner (+0.368 and +0.004 ns in release-4b). Its layout is the top of
release-5 to the byte (DEF before fill sha256 95df0edf...).

The spread of all flops stays at about 0.67 ns, because each slice's own
flops spread over 0.586 ns and the top's over about 0.5 ns; that part of
the plan is still missed.

4 Tests and CI
==============

The CI of commit 8cd8909 failed one step, netsim-faults: the reset fault
case walks back from m_axis_tvalid to its flop through buffers, and the new
top drives that port through a hold-repair delay cell. The walk now passes
delay cells as well (commit b30c46d), and the four-state netlist run
rejects the fault netlist as before ("m_axis_tvalid is unknown" at
3.906 ns).

crossing_status now measures the status handshake's margin at every copy
into status_seen, from the last forced arrival of a changed bit to the TCK
edge that loads the copy (commit a93c006). With bits up to one clk period
late the smallest margin is 121.0, 96.0 and 121.2 ns at seeds 1 to 3 (TCK
at 50 ns). ``make crossings-fault`` runs the test with bits 200 ns late
and passes only on a copy taken before the last bit came (commit 706e6ff,
in CI since 5c6f6e1). Skews of 60 and 100 ns pass and 150 ns fails, so the
handshake holds up to about two TCK periods. With the default skew no TCK
edge falls between a change's first and last bit, because the core changes
its word while TCK is high, so straddles are exercised only by the longer
skews.

``make ci`` in a fresh clone of commit 5c6f6e1 with an empty home folder
(without the package step of .ci/run) ended with ``ci: 26 passed, 0
failed`` in 79 minutes. That commit has the top of release-4b. The same
command in a fresh clone of commit d8d43ba, which has the flow of release-5
and built its layouts to the byte, ended with ``ci: 26 passed, 0 failed``
in 83 minutes.

5 Release-5
===========

Release-5 is ``make signoff`` in a fresh clone of commit c3292aa, with an
empty ``build/`` and an empty home folder. It built the slice of every
release since release-2 to the byte (DEF before fill sha256 8ad83553...)
and the top of the second trial of section 3 to the byte.

.. code-block:: text

   PASS slice-final (1439 s)
   PASS top-layout-slice-signoff (3455 s): SIGNOFF PASS stm_slice: 29 passed
   PASS signoff-top (2573 s): SIGNOFF PASS frydek_stm: 30 passed
   PASS slice-check-route, top-check-route
   PASS flat-timing: func setup +0.338 ns slow, hold +0.049 ns fast
   FAIL clock-check: insertion 4.239, skew 0.731, spread 0.670 ns
        FAIL: flops spread over 0.670 ns, more than 0.25 ns
   PASS combined-ir: VDD 16.21 mV, VSS 15.39 mV (24 mV)
   PASS netsim-mbist (10 of 10), netsim-scan (40 of 40), handoff
   release: 10 passed, 1 failed

Sign-off of the top: setup +0.339 ns (feed_right_stack[180] to a product
register of lane 2 in the coarse matcher), hold +0.118 ns (the coarse
map's BIST address into its SRAM, fast corner), power 368.2 mW, IR over
its pins 4.48 mV, port skew 0.127 ns on clk, clock slew 92.8 ps,
crossings 10 of 10, mutants 26 of 30, coverage 99.6% of lines and 97.5%
of branches, drc 0 and lvs clean. The slice's figures are those of
release-2 to release-4. runs/signoff.csv holds the figures of both runs
(``--record``).

The flat clock check reads the top's SRAM leads as 0.33 to 0.42 ns (0.25
ns for u_coarse_row_right_hi, whose clock gate the tree reaches late) and
the slices' flops 0.12 to 0.19 ns ahead of the top's, where the ECO's own
derated timing set 0.39 to 0.45 and about 0.14 ns.

The release's route check reads the top at setup +0.249 ns and hold
+0.124 ns, and flat timing gives shift setup +1.579 ns and hold +0.049 ns.
The flat hold margin is that of the input port scan_in[19] into a flop of
the coarse matcher. Global routing is that of release-4b (1,946 tracks
over capacity at the top), since only the ECO changed. The map of the
tree's arrivals is runs/pictures/clock_tree_release_5.png, and the top's
final picture runs/pictures/frydek_stm_final.png.

In the same clone after the release, the continuous-integration steps that
the release does not run passed on its layouts: equiv-top, netsim-xprop,
netsim-faults, top-check-faults, crossings, crossings-fault and
combined-ir-fault (ci-combined-ir-fault itself needs CI's own power run
and stopped on its missing report there).

Not met: the flop spread of the plan (0.25 ns).
