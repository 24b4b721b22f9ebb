.. ===========================================================================
.. design_review.rst           Design review findings and their fixes
.. ===========================================================================

###############################
frydek-stm design review record
###############################

1 Reviews
=========

The architecture plan of frydek-stm was reviewed twice before design work.
The design review of the plan gave findings R1 to R9, and the second review of
the plan gave cases S1 to S5. No requirement was eased to answer any of them.
Each entry below gives the failing case as it stood in the plan, its severity,
the fix as the frydek-stm block specification and the frydek-stm block
interface now state it, and the test that is to show the fix. The numbers in
the failing cases are derived from the plan and were not measured.

A finding is serious when a requirement or the chip fails without the fix,
and minor when the plan was wrong or had no margin but no requirement fails.

2 Design review of the plan
===========================

The findings of the design review of the plan are listed below. Sections are
those of the block specification unless the block interface is named.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - R1
     - The collector took one result from every slice per beat, which ran the
       slices in lock step. Slice 0 waited for slice 3, whose row is complete
       480 cycles after its own, and still held row y when row y + 2 had to
       fill the same buffer. At L = 8 a row took 720 to 800 cycles, a ratio of
       1.125 to 1.25 against the goal of 1.02, and a refill in one slice
       stalled all four.
     - serious
     - The slices run independently. A beat carries four consecutive results
       of one quarter with TDEST naming it, and quarters interleave (3.3). The
       collector keeps a FIFO for each slice behind the res_ready credit
       (interface, section 6).
     - workload (row_cycles against the goal, both input TREADYs high through
       pass two while m_axis_tready is high), backpressure
   * - R2
     - Every change of the band start refilled the window. The tilted surface
       d = 40 + x/4 moves the band start by 2 every 8 pixels, which is 20
       changes per slice and row. At about 35 cycles for each 32-stack refill
       the ratio was about 2.1, and a gentle slope still gave 1.07.
     - serious
     - The window holds stacks by column with spare entries and reads only
       the min(abs(1 - s), 32) missing stacks in free read slots, ahead of
       need. Only a step whose stacks cannot be read in time stalls, and only
       that slice. STALLS0 to STALLS3 count the stalls (3.4).
     - tilted (row_cycles on the tilted part, STALLS0 to STALLS3 at 0 on the
       tilted map and within the derived bound on jumps). A jump to columns
       outside the window is read only after the previous pixel has issued,
       so a jump of 96 columns costs 46 cycles at L = 3 (32 reads and 14 of
       latency). Reads started earlier could fill only the 10 spare entries
       of the 42-column window. This is left as it is, because the flat and
       tilted maps meet the goal with no stall.
   * - R3
     - The virus was lighter than the requirement. The schedule writes a fill
       buffer in about 447 of 640 cycles and reads the active one in about
       350, so the row buffers drew an estimated 12 mW per slice against 19 to
       23 mW at one access per cycle. Power was averaged over the whole
       run, whose coarse-map preload of a full map (at least 154 us) is about
       as long as the 32 rows (160 us), and taken from u_slice0, the lightest
       copy. IR would have been judged under too little load.
     - serious
     - Power is averaged over rows 2 to 31, between the times that the
       workload run prints. The slice power settings add the idle-cycle
       access energy of each buffer from its Liberty, and the power of the
       slice comes from u_slice1. The duty reached is stated (9, 10.4).
     - workload (power_start_ns, power_end_ns), sign-off power and ir checks
       in that window. Duty report of each macro and comparison of macro
       power with eight buffers at one access per cycle: planned.
   * - R4
     - scan_en, test_mode and rst_n were registered at the slice boundary and
       became scan flops. During shift the scan_en of a slice followed the
       chain data, so an alternating pattern captured on every other edge,
       and the resets pulsed. With clk stopped an asserted reset never reached
       the slices.
     - serious
     - Only data ports are registered at the slice boundary. clk, rst_n,
       test_mode, scan_en and the scan ports are not (interface, section 6).
       In test_mode the reset synchronizers are bypassed by their reset pins
       (4.3).
     - resets (rst_n asserted and released with clk stopped). Scan shift
       simulation of every chain with alternating and flush patterns:
       planned, after scan stitching.
   * - R5
     - A BIST start from the TAP during pass two changes A_BIST_EN while a
       buffer is accessed, in about 70% of cycles, which the macro datasheet
       forbids. The March test also overwrites the row buffers and the coarse
       map in mid-frame. With A_BIST_CLK on a net of its own the BIST read
       would have been untimed.
     - serious
     - A start is taken only while no pass runs and every pipeline is
       empty, and is otherwise refused with
       MBIST_STATUS.REFUSED (6). The wrapper holds A_MEN and A_BIST_MEN low
       for one cycle on each side of an A_BIST_EN change, and A_CLK and
       A_BIST_CLK are one gated net (5).
     - tap (a start during pass two is refused and the results stay exact, a
       start while idle ends with PASS), assertion a_bist_enable_quiet in
       stm_sram_control, sign-off gatesim (tap run on the final netlist)
   * - R6
     - An 80 um buffer channel faced two pin rows of 348 pins each. It had to
       hold both wrappers, the MBIST engine and about 1 ns of hold delay on
       every macro input (0.85 ns hold at the slow corner), estimated at
       32,000 to 43,000 um2 of cells against 43,300 um2 of room, with 160 nets
       leaving only beside u_buf1.
     - serious
     - The channel is 120 um (7.2). The macro clock pins are clocked about
       0.5 ns ahead of the flops within the 0.8 ns skew, which gives the
       6.5 ns read more time and lowers the input hold requirement to about
       the clock-to-output delay of a flop (4.4, 10.2).
     - check_floorplan (channel, macro positions), sign-off slack check (hold
       at the macro pins at every corner). Global route of the slice at the
       floorplan stage: planned.
   * - R7
     - The slice analysis fed its Metal5 pin straps along their whole length
       and the top analysis put the slice current in at the TopVia1
       crossings, so the drop along a strap between crossings was in neither
       (3.5 mV of the 24 mV for a 2 um strap with crossings every 200 um).
       With no sources given, the top analysis fed every TopMetal1 strap
       instead of the ten via arrays.
     - serious
     - The TopMetal1 pair pitch divides the 880 um slice pitch, so every copy
       sees the same crossings (8.3). The sources of the slice are those
       crossings and the sources of the top are the ten arrays (8.5). S2
       extends this fix.
     - sign-off ir check of the slice (crossings as sources) and of the top
       (arrays as sources). Combined IR of both levels: planned.
   * - R8
     - The macro wrapper was stated to read in two cycles, but had input and
       output registers and read in three. That made the coarse-map fetch six
       cycles with no margin and misled the read-modify-write schedule of the
       pyramid builder.
     - minor
     - The wrapper registers only the read data, which is valid two cycles
       after the access cycle (5). The fetch takes five cycles, with the top
       boundary register as the request stage of the arbiter (3.5, 10.4).
     - assertion in stm_coarse_fetch (every fetch within six cycles), frame
       (pass one at full input rate against the model). Flat timing of both
       levels for the boundary paths: planned.
   * - R9
     - Tiers of 191 um held macros of 191.34 um, so tier 1 ran 0.34 um past
       the core and tier 2 overlapped band 1, with no halo.
     - minor
     - Tiers are 195 um high, with tier 1 flush with the north edge of the
       core (7.1, 10.1).
     - check_floorplan (macros inside the core, halos, no overlap), sign-off
       placement and macros checks

3 Second review of the plan
===========================

The cases of the second review of the plan are listed below. The fixes of S1
and S2 are in the top grid of the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - S1
     - The VDD via arrays of the chip are 60 um wide and centred at x = 176,
       880, 1584, 2288 and 2992 um. With a 110 um TopMetal1 pair pitch and a
       VDD strap at x = 880, the array at 1584 lies 44 um from the nearest VDD
       strap and over the VSS strap at 1595, and the array at 176 likewise.
       The five centres lie 22 um apart modulo 110, so no strap offset helps,
       and at 55 um every array covers straps of both nets. The vias belong
       to the chip, and block DRC and LVS pass while the chip shorts VDD to
       VSS or leaves a tap open.
     - serious
     - A TopMetal1 landing plate of the array's net is drawn under each
       array. Straps of the other net are cut around it and joined again
       through Metal5 (8.4).
     - check_floorplan and the combined IR solve, which reject an array
       site over TopMetal1 of the other net or over none of its own (seen
       failing on a top without its VDD plates). The sign-off grid, drc and
       lvs checks cannot see this fault.
   * - S2
     - u_slice2 spans x = 1770 to 2630 um and has one VDD array, at 2288,
       which lands on one or two of its about 16 VDD straps. The other straps
       are fed sideways through Metal5 over up to 518 um. The slice analysis
       takes every crossing as an ideal source and sees 27.5 um of Metal5.
       Under uniform load the drop grows with the square of the length, and
       (518 / 27.5)^2 is about 350, so a slice reading of 0.05 mV can stand
       for 18 mV, above the 14.4 mV share of the top. The top analysis sees
       each slice strap as one abstract pin and hides the same drop.
     - serious
     - One resistive solve of both levels, with the Metal5 of the slices
       included and the ten arrays as the only sources, is the binding IR
       figure. A TopMetal1 bus of each net along the tap line joins every
       strap of the net to its arrays (8.4, 8.5).
     - combined IR solve of both levels (make combined-ir), which reports
       each array's current. Its first reading of the final layouts (135 mV
       on VDD) came from a fault of the solve: array points that fell on no
       earlier node of their plate joined no resistor, so three of the ten
       arrays fed the block. With that mended, the final slice of the
       second layout pass under the top of run full-1, at the virus powers
       of run full-1 times 1.25, reads 22.3 mV on VDD and 11.7 mV on VSS
       against 24 mV, every array delivering 57 to 96 mA. The top of run
       full-3 over the slice of run full-2 reads 22.1 mV and 11.8 mV.
   * - S3
     - At L = 8 a row takes 640 cycles and the goal allows 652.8. At a row
       start the 32 right stacks in the window all belong to the old row, and
       with one buffer read per cycle the first pixel needs about 32 cycles
       instead of 4. The row then takes about 668 cycles (1.04). Loading early
       into the 8 spare entries still loses about 16 cycles (656, 1.025). This
       happens on every row of the flat-map virus.
     - serious
     - The window loads the 32 stacks of the next row's first pixel while
       the last pixels of the previous row are matched, and a row start costs
       no stall on a flat map (3.4).
     - workload (row_cycles against the goal, STALLS0 to STALLS3 read as 0),
       tilted
   * - S4
     - A reset of one domain alone could repeat a register write or return
       stale data. In a toggle bridge, rst_n alone after a completed write
       clears the core half while it still sees the request toggle at 1, and
       a pass starts that nobody requested. A four-phase bridge repeats a
       write if rst_n falls between execution and acknowledge, and reg_rst_n
       alone in mid-read can let the old acknowledge answer the next request
       with old data. The plan gave neither the outcome nor a minimum length,
       and the BIST start crossing of the TAP had the same gap.
     - serious
     - The outcome of each reset alone is specified (4.2). After rst_n an
       access that waits for its acknowledge is executed again, and a write may
       take effect twice. reg_rst_n
       resets both halves of the bridge, abandons the access without an
       acknowledge, and the bridge takes a new request only once its core
       half is idle. rst_n drops a pending BIST start, and trst_n leaves a
       running BIST alone. rst_n and reg_rst_n last at least 112 ns and
       trst_n one tck period.
     - resets (each reset alone during a pass, an access and a TAP shift,
       then an access in the first cycle after it, each at its minimum
       length, and a reset started at every cycle offset of one access)
   * - S5
     - trst_n rises with TMS = 1, and the tester then drives TMS = 0, 1, 0, 0
       on the next four TCK edges to reach Shift-DR. A two-flop release
       synchronizer keeps the TAP in reset for the first two edges, so it
       sees 0, 0 and stops in Run-Test/Idle. The IDCODE read fails or a BIST
       command is lost. A bench that first sends five clocks with TMS = 1
       passes.
     - serious
     - trst_n resets the TAP controller and its instruction register
       directly, without a synchronizer. TMS must be held at 1 while trst_n
       rises, and the release is timed against tck as recovery and removal
       (4.2).
     - tap (TMS = 0, 1, 0, 0 on the first TCK edges after trst_n, IDCODE
       0x1F57_D001), sign-off slack check (recovery and removal of trst_n)

4 Change after the RTL freeze
=============================

Two changes reached the RTL after the freeze. Each slice takes the
synchronized rst_n through a register of its own (4.2), because the
synchronizer's net across the die missed setup into a slice's rst_n in
run full-2. The top's crossings of the BIST status word and of the
register bridge's data were mended, because each could deliver a word
that the sending side never held. The cases below were worked through
them.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Case
     - Severity
     - Outcome
     - Test
   * - C1
     - The slices leave reset one clk cycle after the rest of the core. A
       transfer that the top sends to a slice in that cycle would be lost,
       and during shift the register could pulse the slices' reset.
     - none
     - Nothing reaches a slice before a pass starts, which takes a register
       write through the bridge, several cycles after the release. In
       test_mode the slices take rst_n directly, as the synchronizers do.
     - resets (every reset alone with an access in the first cycle after
       it), workload, netlist scan shift of all 20 chains
   * - C2
     - MBIST_STATUS crossed into tck through one synchronizer a bit, while
       BUSY, DONE and PASS change in one clk cycle, so a capture could show
       BUSY 0, DONE 1 and PASS 0 at the end of a passing run. The bridge's
       port flops and read data were cleared directly by a reset that
       reaches their qualifier two gates and a flop later, so a late
       request could execute a cleared access (a window write turned into a
       read of ID or a write of CTRL) and a late acknowledge could carry a
       cleared word.
     - serious
     - The status crosses as one word under a request and acknowledge
       handshake from the TAP (interface 4). The bridge's access and
       read-data flops take no reset, and the port flops load only when a
       request first shows, so a late qualifier captures the access
       requested or the word read (interface 3).
     - crossing_port_reset, crossing_core_reset, crossing_status (``make
       crossings``: each reset's qualifier one clock edge late, the status
       bits skewed by up to one clk period, the handshake's margin
       measured at every copy), crossings-fault (the bits 200 ns late
       must fail), resets, tap, sign-off crossings

5 Findings of the closing runs
==============================

The closing runs of both levels gave the findings below. Each names the run
or test that shows it, and the figures are those of that run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Case
     - Severity
     - Fix
     - Test
   * - K1
     - A slice mutant loads the MBIST engine's timer with 2 at the start,
       so the run ends two cycles late, against done at 10 N + 6 cycles
       after the start (6). The slice's ports show it only through the
       TAP and register crossings.
     - minor
     - Assertions in stm_mbist hold the run's start, each step, its
       length and the enables to their cycles. At the top, each slice's
       done must rise exactly two cycles after the coarse map's, behind
       the slice's input and output registers (6).
     - tap fails on the mutant (sign-off mutants, 26 of 30 caught); the
       slice assertions fail it in tap and resets when the change is
       applied to the RTL
   * - K2
     - A slice mutant inverts the write enable of one window slot's low
       column, so a column is released before the last lane that needs it
       has read it (3.4).
     - minor
     - An assertion in stm_window checks at every lane read that the
       column is still inside the window range. No port of the slice
       shows the mutant, and the mutants check runs the slice as a netlist
       without assertions, so it survives there.
     - 7 of 8 bench runs fail with the change applied to the RTL
   * - K3
     - Mutants 11, 20, 30 and 31 of the slice's draw survive (runs
       full-5g and release-1; run full-4 drew 5 in place of 31, which
       changed a column count that the fill logic never reads). 11 holds
       A_BIST_MEN high while A_BIST_EN is high, and 30 leaves one window
       entry without a reset. Both break the wording of 5 and 4.2 without
       an effect, because the gated clock does not tick and every entry is
       loaded before it is read. 20 is K2. 31 sets bit 1 of the previous
       row that the window's second read run gives bank 1 when the
       following pixel's top entry lies in bank 0. With L = 3 the second
       run holds at most two lanes, which read the entry's bank and the
       bank before it (0 and 2), so no lane takes bank 1 from that run:
       31 changes no result and breaks no rule of the specification.
     - none
     - None. 26 of 30 meets the bar of 26.
     - sign-off mutants of the slice. For 31, a one-off run outside the
       repository (not committed) applied the change to bank 1's row in
       the RTL and counted, in the workload and tilted runs with the
       sign-off's simulator, the cycles in which a lane takes the second
       run while the rows differ (1,664 and 308 to 640 in each slice)
       and those in which such a lane's stack differs (none); the same
       change applied to banks 1 and 2 failed every bench run.
   * - K4
     - The top's units given placement regions from the data flow (coarse
       matcher in band 1 and the tier 1 ends, stream units at the
       corridor, each slice's ends above it, the bridge by the west pins)
       gave 7.5 to 11.8 m of wire against 6.5 m without regions, and
       global-route overflow of 9,571 to 25,858 tracks against 1,237. The
       coarse matcher holds 0.8 of the top's 1.3 mm2 of cells, more than
       band 1 takes at any density that routes.
     - minor
     - No regions. The placement density is 0.5, and each bank's top
       40 um of band 2 keeps its cells to 30%.
     - run full-4 (regions trials and the top's global route)
   * - K5
     - The layout read the kit's cell Liberty, sign-off the platform's
       copy, an earlier revision. The flow read the top's setup 0.17 to
       0.38 ns worse than sign-off in run full-3.
     - minor
     - The layout and flat timing read the platform's Liberty, and routed
       stages extract before the SDC is read, as sign-off does.
     - full-3d reports within 0.026 ns of sign-off
   * - K6
     - A VSS bus along the tap line cut every VDD strap, so the VDD
       current of the southern two thirds of the slices crossed 40 um of
       slice Metal4: 22.15 mV on VDD against 11.77 mV on VSS.
     - minor
     - No TopMetal1 bus runs along the tap line (8.4).
     - combined IR solve, run full-4
   * - K7
     - ECO rounds were judged with hold met first, and kept a round with
       18 slew faults and setup -0.477 ns over one with 9 faults and
       +0.328 ns whose hold was 0.014 ns short. A router call that gave
       back the same wiring stopped the ECO with shorts.
     - minor
     - A round counts as better on fewer limit faults first, then on less
       slack missed. A stuck call takes up the marked nets and routes
       them again.
     - slice ECO of run full-4
   * - K8
     - Each of the slice's 148 clock gates clocks registers spread over
       most of the slice, so the tree under a gate has nets of up to 1.5
       mm between its buffers. Routed among crowded Metal2 and Metal3
       wires, these carried up to three times the capacitance of their
       pin span, and the flops' clock arrivals spread from 0.09 ns after
       the tree to 0.67 ns after the latest. Leaves with eight sinks up
       to 450 um apart gave 222.5 ps of clock slew (150 at most).
     - major
     - The nets between tree buffers route on Metal3 to Metal5, and leaf
       clusters span 120 um at most. Bounds on clock net length, wider
       clock nets, buffer spacing, the tree tool's own repair and copies
       of the gates were tried and dropped.
     - sign-off clocks of run full-5g: port skew 0.445 ns, clock slew
       82.4 ps
   * - K9
     - The top's flow read its final setup slack 0.141 ns under sign-off
       in run full-5h (-0.115 against +0.023 ns). The flow's worst path
       runs from rst_n through the test bypass multiplexer of the slices'
       reset (slice_rst_n is rst_n while test_mode is high) to u_slice0's
       rst_n pin, bounded by the reset's one-period limit. The flow leaves
       test_mode free so that shift paths get hold repair, and so times
       this path in func; sign-off's func mode holds test_mode at 0, where
       the path does not exist, and its shift mode gives rst_n 16 ns. On
       paths that both time, the figures agree: the endpoint that binds
       sign-off (u_coarse_map.win_rdata[17], +0.0229 ns) reads +0.021 ns
       in the flow. In run full-5g, where the bypass path did not bind,
       the flow's worst was +0.137 ns and the endpoint that binds sign-off
       (u_coarse_matcher.feed_right_stack[1]) read +0.155 ns against
       +0.200 ns.
     - minor
     - None in the design; the bypass path is real in shift, where
       sign-off times it. The top's ECO judges and repairs setup with
       test_mode and scan_en held at 0, as sign-off's func mode does, and
       hold with both free: left free, the bypass stayed the worst path
       and the ECO's later rounds, which repair only the worst path, left
       a coarse matcher path 0.024 ns short at the route check of
       release-3.
     - final slack reports of the top's flow and sign-off's func mode at
       the slow corner, runs full-5g and full-5h; the route check of
       release-3 (-0.024 ns) and of the rebuilt top of run full-6 with
       the change (+0.105 ns, the flow's own figure)
   * - K10
     - Once the slice's own sign-off run lay under the project's root, the
       top's power check counted each slice with that run's 84.49 mW in
       its macro share (368.17 mW in all, 337.99 mW in macros), where the
       earlier runs counted the slices at nothing. The combined IR solve
       read the top's figures as the top's own, so it gave the slices'
       338 mW to the top's ten SRAMs as well as drawing the slices' own
       current, and read 36.2 mV on each rail.
     - major
     - The solve takes the slices' share out of the top's figures when
       the power check's note says that it counted them, and stops when
       no note says how the slice was counted.
     - combined IR of release-1 (36.22 mV VDD, 36.24 mV VSS) and of the
       mended solve on the same layouts (16.24 mV, 15.41 mV); the solve
       fails on a report whose note gives another slice power and on one
       without the note
   * - K11
     - Over both levels, the top's flops arrived 0.268 ns after the
       slices' (flat clock check of the release-2 layouts): the tree stage
       matched them on estimated wires, and routing made the top's own
       tree later. Flat hold at the fast corner was met by 0.014 ns only,
       from scan_in[18] into a slice. Each level's own flops spread
       further (the top's over 0.652 ns, each slice's over 0.586 ns),
       from detours of the nets between tree buffers that the global
       router already takes.
     - major
     - The top's ECO pads each slice's clock pin once more on the
       extracted layout until the slice's flops meet the top's, with 0.08
       ns added to the latency of the slice's timing view as the flat
       timing measured it, and pads a macro's clock gate whose lead grew
       past the setting. Skew 0.956 ns and spread 0.657 ns still miss 0.8
       and 0.25 ns. Delay pads in the slice's tree on the routed layout
       and at the global route, and the router's own tree repair, were
       tried and not taken (run full-6, section 3).
     - flat clock check and flat timing of release-3b: top less slices
       0.016 ns (0.268 in release-2), spread 0.657 ns (0.962), skew 0.956
       ns (1.070), flat hold +0.100 ns (+0.014)
   * - K12
     - Once the registers without reset tied about 90 RESET_B pins high,
       the repair buffered the one tie-high net across the top through a
       chain of rebuffer cells, and sign-off found five pins of that net
       over the 1 ns slew limit (1.292 ns at worst). The flow, which sees
       no transition on a constant net, reported none.
     - major
     - The top's floorplan gives each tied pin a tie cell of its own. The
       cells add to the global route's crowding (1,946 tracks over
       capacity against 467), and detailed routing still ends without
       markers.
     - sign-off electrical of release-4 (5 pins over) and release-4b (19
       of 19 items)
   * - K13
     - The skew over flops and macro pins missed 0.8 ns (0.936 ns in
       release-4b): the latest sinks are slice flops, which end 0.41 ns
       after their slice's mean, and the earliest are top SRAM clock
       pins, which led the top's flops by up to 0.544 ns. The ECO aligned
       both once, on arrivals that its first round's rerouting then moved
       by up to 0.11 ns, and could only add pads.
     - major
     - Every ECO round of the top measures the extracted layout again and
       pads or unpads each slice's clock pin to 0.14 ns ahead of the top's
       flop mean and each SRAM's clock gate to a lead of 0.39 to 0.45 ns,
       on the flow's derated timing (specification 10.2). The flops still
       spread over about 0.67 ns against the plan's 0.25 ns.
     - flat clock check of release-5: skew 0.731 ns, insertion 4.239 ns
       (run full-8)

6 Tests
=======

The tests named above are listed below with their state after run full-1.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Test
     - Kind
     - State
   * - workload, frame, tilted, backpressure, regs, tap, resets, markers
     - runs of the testbench tb/frydek_stm_tb.sv
     - pass on the RTL, and on the netlists in sign-off's gatesim
   * - crossing_port_reset, crossing_core_reset, crossing_status
     - runs of the testbench with CROSSING_FORCES (``make crossings``)
     - pass on the RTL; each fails on the RTL before review C2's fix, and
       crossing_status fails with the status bits 150 or 200 ns late
   * - a_bist_enable_quiet, coarse-map fetch within six cycles
     - assertions in stm_sram_control and stm_coarse_fetch
     - held in every run of the bench
   * - check_floorplan, utilization
     - scripts of the layout flow
     - pass (62.9% of the slice's free area)
   * - sign-off checks of both levels
     - whole sign-off runs
     - run full-1, misses listed in the sign-off pending list
   * - combined IR of both levels
     - resistive solve with the ten arrays as sources
     - 22.3 mV VDD, 11.7 mV VSS (second-pass slice, run full-1 top)
   * - flat timing of both levels
     - timing run of the top with the slice netlists and parasitics
     - built, func setup -0.015 ns and shift hold misses
   * - macro duty and macro power
     - report from the workload activity
     - fill duty from the bench; the buffers are counted at one access
       every cycle in the slice's power settings
   * - scan shift simulation
     - simulation of every chain on the final netlists
     - passes (40 of 40)
