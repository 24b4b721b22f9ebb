.. ===========================================================================
.. full_1.rst                  First full pass of both levels to GDS
.. ===========================================================================

###################
Run full-1
###################

1 Run
=====

Run full-1 took both levels from synthesis to GDS at L = 3 and ran the
sign-off command on each. The slice came from the layout scripts of commit
51253d2 (built just before it was committed), and the top from the same
scripts with the TopMetal1 tap buses, on the slice's final views. Each level
then had one whole sign-off run: the slice with every check, and the top with
the kit's extra DRC rules left out for their run time.

The outline is 2:1: the slice is 1337.76 x 1928.64 um and the die 5431.68 x
2715.84 um. The synthesized slice fills 62.9% of its free area at the start.

2 Layout
========

The layout figures below are the flow's own reports on the final databases
(slow corner for setup, fast corner for hold).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - stm_slice
     - frydek_stm
   * - setup WNS, flow (ns)
     - +0.009
     - -0.015
   * - hold WNS, flow (ns)
     - +0.098
     - +0.135
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - flops' clock arrival, slow (ns)
     - 1.85 to 2.43
     - see the clock check
   * - SRAM clock pins ahead of the flops' mean (ns)
     - 0.43
     - -0.07 to 0.54
   * - layout run time (s)
     - about 700
     - 743

The flow times only the func mode. Its ECO took the slice from -0.951 to
+0.009 ns and the top from -1.082 to -0.015 ns.

3 Sign-off of the slice
=======================

The whole run of the slice (before the configuration listed the scan ports
as inserted, the slice's port budgets and the unread coarse-map bits) gave
the results below.

.. code-block:: text

   PASS  lock, design, size, bench, placement, grid, crossings, coverage,
         antenna, macros, parasitics, corners, routing, exceptions,
         constrained, power, lvs, ir, gatesim
   FAIL  structure    cm_resp_data[63:60] unread (now allowed, zero by format)
   FAIL  electrical   2 pins over 300 fF (314.3 fF worst)
   FAIL  slack        setup/func/slow -0.234 ns, 12 of 28968 endpoints
   FAIL  clocks       port_skew/func/slow 0.79 ns (at most 0.5)
   FAIL  sdc          no port budgets in the configuration (now given)
   FAIL  equiv, rtl   scan ports not listed as inserted (now listed)
   FAIL  mutants      24 of 30 caught (at least 26)

Power was 62.9 mW at the typical corner over the workload's window, of
which the row buffers drew 1.0 mW. The configuration now adds 10.24 mW for
each buffer, their write energy at every cycle, which the requirement asks
for. The slice's own IR drop, with its TopVia1 crossings as ideal sources,
was 0.68 mV on VDD and 0.44 mV on VSS. That figure leaves out the current
that crosses a slice sideways, which only the combined solve sees.

The flow's +0.009 ns became -0.234 ns in sign-off, whose parasitics come
from its own extraction. The worst path runs from
u_window.g_second_run.pick_second_rows[0] to operand_right_stack[135].

4 Sign-off of the top
=====================

The whole run of the top, with the kit's extra DRC rules left out, was
stopped after 90 minutes, before drc, mutants and the record check had
ended. The top's mutants passed their bars in a separate run (coverage and
mutants only). The checks that ended gave the results below.

.. code-block:: text

   PASS  lock, design, size, antenna, grid, equiv, bench, placement,
         parasitics, corners, routing, coverage, clocks, constrained, rtl,
         power, ir, gatesim, macros
   FAIL  structure    reg_addr[1:0] unread (now allowed: word addresses)
   FAIL  crossings    105 crossings not listed (now listed with schemes)
   FAIL  electrical   SRAM A_DIN slew 0.699 ns (at most 0.595), one pin
                      at 300 fF
   FAIL  slack        func setup -0.314 ns into u_cmap_bank3 A_DIN; shift
                      hold -2.70 ns, output hold -2.33 ns, removal -2.12 ns
   FAIL  exceptions   one delay bound without a reason beside it (given)
   FAIL  sdc          scan ports and trst_n without a func budget in the
                      configuration (given), stream load in shift (mended)
   ERROR lvs          the slice is not signed off, so its inside is unshown

The top's own cells drew 29.0 mW over the workload's window. The shift
misses come from the reg_clk and tck trees, which end about 3 ns before the
clk tree while shift drives all three from one clock.

The combined IR solve of both levels (make combined-ir, top 29.0 mW, each
slice 83.4 mW, times 1.25) reads 135 mV on VDD and 34 mV on VSS against
its 24 mV limit on the final layouts, with the low drop only around the array nearest each slice. The
same solve on the placed top with the slice of the clock-tree stage read
21 mV with buses at assumed powers, so the cause lies between those inputs
and is not found yet.

5 Own checks
============

All of these ran on the final netlists and parasitics of run full-1.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - check
     - result
     - state
   * - equivalence of the routed netlists to the RTL
     - slice EQUIVALENT in 22 s, top EQUIVALENT in 8 s
     - passed
   * - memory BIST through the TAP, 18 macros at 128 MHz
     - 10 of 10 checks, PASS with no FAIL bits
     - passed
   * - scan shift through all 20 chains
     - 40 of 40 pattern checks, chains 3572/3572/3572/3571 a slice and
       2735/2734/2734/2734 at the top
     - passed
   * - four-state reset run of the netlists
     - no control output unknown after reset
     - passed
   * - route check
     - slice 0 markers, 0 unrouted, slow setup +0.009, fast hold +0.107
     - passed
   * - clock check, slow corner
     - insertion 3.79 ns (limit 5.1), skew 1.23 ns (limit 0.8), flop spread
       0.95 ns, the top's flops 0.43 ns after the slices'
     - failed
   * - flat timing
     - func: slow setup -0.015 ns, fast hold -0.007 ns; shift: hold -2.31 ns
       on paths from reg_clk and tck
     - failed

The four-state run first reported scan_out[16] as unknown after reset.
Outside shift that port shows the last register of chain 16, which is a data
register without reset, so scan_out is no longer counted as a control output.

6 Open after this run
=====================

* Slice setup at sign-off (-0.234 ns), two capacitance violations and the
  port skew of 0.79 ns: an ECO with margin against sign-off's extraction.
* Shift-mode hold and removal on paths from reg_clk and tck: the shift
  clock reaches those trees about 3 ns before the clk tree, and the flow
  repairs only func.
* Clock skew over the whole block (1.23 ns) and the top's flops behind the
  slices'.
* Slice mutants: 24 of 30 caught.
