.. ===========================================================================
.. full_7.rst                  Crossing mend, new top and release-4
.. ===========================================================================

###################
Run full-7
###################

1 Cause
=======

Two crossings of the top could deliver a word that the sending side never
held. Zero-delay simulation samples every bit cleanly, so no test had
shown either; they follow from the structure.

* MBIST_STATUS crossed into tck through a two-stage synchronizer a bit.
  At the end of a passing run BUSY falls and DONE and PASS rise in one clk
  cycle, and the constraints bound these paths only by the 7.8125 ns
  maximum delay. A tck edge inside the bits' arrival spread could leave
  the TAP's copy at BUSY 0, DONE 1, PASS 0 for one tck period, and a
  Capture-DR then shifted it out. The same held at a start, a refused
  start and a FAIL bit set in mid-run.
* The register bridge's port flops (port_we, port_word, port_wdata) were
  cleared by the port reset directly, while the request that qualifies
  them in clk clears only after the clk reset synchronizer, the test mux,
  the bridge's AND gate and the request synchronizer's own clear. A clk
  edge in that gap could start an access from cleared or half-cleared
  port flops (a window write to 0x8004 became a read of ID, or a write of
  CTRL). The read data (access_rdata) had the same fault against the
  acknowledge in reg_clk under rst_n: reg_ack could rise with a cleared
  word.

The sign-off configuration waived both: the status entry's reason said the
bits settle before DONE, and one reset entry waived every crossing from
both bridge reset synchronizers with a reason about the release only.

2 Fix
=====

Commit 444f28c changes stm_regs and stm_tap only.

* The TAP asks for the status word by toggling status_want. The core
  loads bist_status and answers on status_given, and status_seen copies
  the word once the answer is synchronized into tck. The TAP asks again
  only after the copy, so the word is stable whenever it is copied.
  bist_status takes no reset, so a core reset, which clears status_given
  at once, cannot change a word that the TAP may be copying. Each side
  waits three cycles after its reset before it acts on the other side's
  synchronized level.
* The port flops take no reset and load only when a request first shows
  (reg_req high, port_req low), so they hold the requested access across
  reg_rst_n, whatever the requester drives in its own reset. access_rdata
  takes no reset. No other register's data crosses into another reset
  domain: the access registers, the coarse-map window and the BIST engines
  share clk and rst_n with their qualifiers.

The sign-off configuration lists the handshake's levels as synchronizers,
bist_status to status_seen as a qualified crossing, and each bridge reset
entry with the two synchronizer flops that it reaches.

3 Tests
=======

``make crossings`` runs three tests of the testbench that force the
arrival order that the layout allows. They reach inside the design, which
the sign-off bench may not, so they build only with CROSSING_FORCES.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - test
     - model
     - RTL before the fix (7a980f7)
   * - crossing_port_reset
     - reg_rst_n in the clk cycle in which a write to 0x8004 or 0x000C
       starts, the bridge's clk reset held one clk edge late, the
       requester dropping reg_req and changing address and data
     - fails: "an access that was never requested started: read of word
       0000, data 00000000; requested: write of word 2001"
   * - crossing_core_reset
     - rst_n in the reg_clk period at whose end a read of ID or ROWS is
       acknowledged, the bridge's reg_clk reset held one edge late
     - fails: "reg_ack rose with 00000000, expected 53544d01"
   * - crossing_status
     - the status bits delayed into the TAP by up to one clk period each,
       four BIST runs with refused starts polled through MBIST_STATUS, a
       TCK low phase stretched so that an edge falls in the spread, and
       an rst_n just before a TCK edge
     - fails: "status_seen 002 at the TAP, a word that the core's status
       never held" (00f or 006 as well)

Each test fails at seeds 1, 2 and 3 on the RTL before the fix and passes
at the same seeds on the fixed RTL (``make crossings``, 5 s). The eight
runs of the sign-off bench, xprop and the netlist runs pass.

Sign-off's mutant draw follows the RTL, and with the fix the top caught 25
of 30 mutants of the whole draw (83.3 %, 85 % needed). One survivor
inverted the test bypass of the core's reset synchronizer, so that the
core left reset with rst_n itself, which no port showed. The resets test
now checks the acknowledge of a read that waits across rst_n at 20
release phases, against the edges that the release takes: the core's
two clk synchronizer edges, the port half's two reg_clk edges and the
handshake's own (commit 47206d9). That mutant now fails at 15 phases, 20
ns early, and the top catches 26 of 30 (sign-off coverage and mutants
in the working build, 1044 s). The four that survive change nothing that
a port can see: a distributor stage loading data whose valid bits are
clear (12), a read enable of a BIST write, which the macro model then
treats as a write-through that the read register never samples (23), a
window slot register left out of reset that every row writes before it
is read (28), and a read register of a coarse-row macro clocked every
cycle, which only loads the value that the macro holds (30).

Weak points: on the fixed RTL no status change has a TCK edge inside its
skew, because the core loads the word two to three clk cycles after the
request, so crossing_status shows that every copy is a word the core held
but does not measure the handshake's margin. Two failure messages of the
bench (in finish_pass and watch_map_during_pass_one) join their format
strings, which Verilator prints as garbage; they have never fired. A clk
edge at 3.90625 ns rounds to 3.906 ns at the bench's precision, so clk
edges meet reg_clk or TCK edges at rare instants, against the bench's
comment on its clocks.

4 Layouts
=========

The slice's synthesis now reads the files of the slice's design file, and
gives the same netlist. Built again over the changed top netlist and
settings, the slice is the slice of release-2 and release-3 to the byte
(final DEF before fill sha256 8ad83553...), and release-4 built it so
again.

The top was built anew from synthesis, twice. The first build (top of
release-4) kept the flow as it was. Its whole sign-off failed only the
electrical check: five pins over the 1 ns slew limit, all on one tie-high
net, which the repair had buffered across the top through a chain of
rebuffer cells once about 90 RESET_B pins of the registers without reset
were tied to it. The flow sees no transition on a constant net and
reported none.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 484 s
         fail slew/func/slow_1p08V_125C: 5 pins over; worst
         u_regs.u_core_reset_sync.stage1$_DFF_PP0_/D 1.292 ns (at most 1),
         u_regs.port_word[9]$_DFFE_PP_/RESET_B 1.285 ns (at most 1)
   SIGNOFF FAIL frydek_stm (not signed off): 29 passed; failed: electrical

The top's floorplan now gives each tied load a tie cell of its own (882
tie-high and 48 tie-low cells, commit a2b8b75), and the second build is
the top of release-4b. Flow figures, slow corner setup and fast corner
hold:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - first build
     - tie cells (release-4b)
     - release-3b
   * - detailed route: setup, hold
     - -0.532, -0.033 ns
     - -1.615, -0.063 ns
     - -
   * - ECO kept: setup, hold, faults
     - round 2: +0.153, +0.128 ns, none
     - round 1: +0.255, +0.120 ns, none
     - +0.105, +0.127 ns
   * - route check: setup, hold
     - +0.153, +0.128 ns
     - +0.255, +0.120 ns
     - +0.105, +0.127 ns
   * - flat timing, func: setup (slow), hold (fast)
     - +0.557, +0.086 ns
     - +0.368, +0.004 ns
     - +0.405, +0.100 ns
   * - clock check: insertion, skew, flop spread
     - 4.557, 1.022, 0.627 ns
     - 4.346, 0.936, 0.689 ns
     - 4.571, 0.956, 0.657 ns
   * - top flops less slice flops, mean
     - -0.017 ns
     - +0.088 ns
     - +0.016 ns
   * - global route overflow
     - 467 tracks
     - 1,946 tracks
     - 672 tracks

The tie cells crowd global routing: 2,066 gcells over capacity by 3,409
(runs/pictures/frydek_stm_congestion_full_7.png), in the column at the
west end of coarse-map bank 2 as before and in new spots around bank 1
and between bank 1 and the pyramid's left SRAMs. Detailed routing ends
without markers. The flat hold margin at the fast corner fell to +0.004
ns, on the input port s_axis_right_tdata[10] into its port register, which
the top's sign-off, with the port budget's zero minimum input delay, reads
at a hold slack of +0.117 ns over the whole top. The map of the tree's
arrivals is runs/pictures/clock_tree_full_7.png. The final picture of the
top, runs/pictures/frydek_stm_final.png, now shows the top of release-5
(run full-8), which differs only by the ECO's clock pads.

A partial sign-off of the first build in a scratch build passed crossings
(10 of 10 items, with the narrowed entries), structure, equiv, rtl,
gatesim and sdc.

5 Release-4 and 4b
==================

Release-4 is ``make signoff`` in a fresh clone with an empty ``build/``
and an empty home folder. It was started at commit a8f85c7 and stopped
after its slice layout, when the top's mutant check in the working build
had caught only 25 of 30. The clone was pulled to commit 47206d9, which
changes only the testbench, and ``make signoff`` started again; it built
the slice again, to the same DEF, because its top synthesis had been
removed.

.. code-block:: text

   PASS slice-final (1326 s)
   PASS top-layout-slice-signoff (3470 s): SIGNOFF PASS stm_slice: 29 passed
   FAIL signoff-top (2989 s): SIGNOFF FAIL frydek_stm: 29 passed; failed: electrical

The slice's figures equal those of release-3 (setup +0.459 ns, hold +0.128
ns, power 84.5 mW, mutants 26 of 30). The top's failure is the tie net of
section 4. The run was stopped there.

Release-4b runs the release's top steps at commit a2b8b75 in the same
clone, over release-4's slice and its whole sign-off. The top's layout is
that of the working build to the byte (DEF before fill sha256
bf2f1792...).

.. code-block:: text

   PASS top-final (329 s), top-views (34 s)
   PASS signoff-top (3117 s): SIGNOFF PASS frydek_stm: 30 passed
   PASS slice-check-route, top-check-route
   PASS flat-timing: func setup +0.368 ns slow, hold +0.004 ns fast
   FAIL clock-check: insertion 4.346, skew 0.936, spread 0.689 ns
   PASS combined-ir: VDD 16.21 mV, VSS 15.39 mV (24 mV)
   PASS netsim-mbist (10 of 10), netsim-scan (40 of 40), handoff
   release: 10 passed, 1 failed

Sign-off of the top: setup +0.321 ns, hold +0.117 ns, power 368.2 mW,
IR over its pins 4.48 mV, port skew 0.540 ns, clock slew 93.2 ps,
crossings 10 of 10, mutants 26 of 30, coverage 99.6% of lines and 97.5%
of branches, drc 0 and lvs clean. runs/signoff.csv holds the figures of
both runs (``--record``).

Not run: a whole ``make signoff`` of commit a2b8b75 from a fresh clone,
and the continuous-integration steps on these commits before landing.
