.. ===========================================================================
.. integration.rst             Integration notes for the chip
.. ===========================================================================

############################
frydek-stm integration notes
############################

1 Block
=======

frydek-stm is a hard block for IHP SG13G2 with a 128 MHz core clock. It
contains four placed copies of the hardened slice (stm_slice) and the top
logic around them, and it is delivered as one macro. Function, formats and
registers are given in the frydek-stm block specification and the frydek-stm
block interface.

The outline of the first cut is listed below. Once the hand-off exists, its
LEF is the reference.

====================== ===================================================
item                   value
====================== ===================================================
outline                5431.68 x 2715.84 um, origin at the south-west corner
core                   10 um inside the outline
signal routing         Metal1 to Metal5
supply grid            TopMetal1
reserved for the chip  TopMetal2
supply nets            VDD at 1.2 V, VSS
====================== ===================================================

2 Pins
======

The pins lie on the north and west edges. The east and south edges carry no
pins.

====== ============================ ============================================
edge   span                         pins
====== ============================ ============================================
north  corridor about 140 um wide   clk, rst_n, s_axis_left_*, s_axis_right_*,
       at the centre                m_axis_*
west   y = 1940 to 2703 um          reg_*, tck, trst_n, tms, tdi, tdo,
                                    test_mode, scan_en, scan_in[19:0],
                                    scan_out[19:0]
====== ============================ ============================================

The stream and register ports are registered at the boundary. The block is
timed against the external delays below, with inputs driven by sg13g2_buf_4
and outputs loaded with 10 fF on the streams and 20 fF elsewhere.

================== ====== ================== ============
ports              mode   external delay     period (ns)
                          (ns)
================== ====== ================== ============
s_axis_*, m_axis_* func   0 to 3.5           7.8125
reg_*              func   0 to 8.0           20.0
tms, tdi, tdo      func   0 to 20.0          50.0
scan_in, scan_out  func   0 to 0.5           7.8125
every port         shift  0 to 16.0          40.0
================== ====== ================== ============

tdo changes on the falling edge of tck.

3 Supply
========

The supply grid of the block is made of vertical TopMetal1 straps over the
whole die, VDD and VSS in pairs at a pitch of 113.16 um, and two TopMetal1
buses along the centreline join every strap of a net to its sites. The chip
connects to it only at the ten via array sites below. Each site is 60 x 30
um, centred on y = 1357.92 um, and lies over a TopMetal1 landing plate of its
net.

===== ==============================================
net   site centre x (um)
===== ==============================================
VDD   271.6, 1357.9, 2444.3, 3530.6, 4616.9
VSS   814.8, 1901.1, 2987.4, 4073.8, 5160.1
===== ==============================================

The block draws nothing on TopVia2 or TopMetal2, and the chip may route
TopMetal2 across it. Outside the sites the TopMetal1 below can belong to either
net, so a TopVia2 placed anywhere else can short VDD to VSS.

The IR budget of the block is counted from the sites. It is 2% of 1.2 V at
1.25 times the power of the power virus, which is 1.6% (19.2 mV) per rail at
the virus power (block specification, section 10.3). The drop in the chip
grid up to the sites is outside this budget.

4 Clocks
========

The three clocks are asynchronous to each other, and the block synchronizes
every crossing between them.

======== ========== ============ =============================================
clock    frequency  period (ns)  insertion delay
======== ========== ============ =============================================
clk      128 MHz    7.8125       at most 5.1 ns at the slow corner to every
                                 flop and macro clock pin, skew at most 0.8 ns
reg_clk  50 MHz     20.0         no budget
tck      20 MHz     50.0         no budget
======== ========== ============ =============================================

The chip clock tree should balance clk against the insertion delay that the
Liberty views give. Of the 5.1 ns, 2.6 ns is budgeted from the clk port to the
slice clock pins and 2.2 ns inside the slices. The flops of the top, the
boundary flops included, are balanced to the mean arrival at the slice flops.
In shift all three clock ports carry the same 25 MHz shift clock.

5 Resets
========

Every reset is active low and asserted asynchronously. No port accepts a
transfer while the logic behind it is in reset. The minimum lengths below
cover the synchronizers of every domain that a reset must reach.

========== ======== ================================ =========================
reset      domain   release                          minimum length
========== ======== ================================ =========================
rst_n      clk      two-stage synchronizer on clk    4 clk and 4 reg_clk
                                                     cycles (112 ns)
reg_rst_n  reg_clk  two-stage synchronizer on        4 reg_clk and 4 clk
                    reg_clk                          cycles (112 ns)
trst_n     tck      direct, timed against tck as     one tck period (50 ns)
                    recovery and removal
========== ======== ================================ =========================

TMS must be held at 1 while trst_n rises, and the TAP then acts on the first
TCK edge after the release. A reset of one domain alone has the effects given
in the block specification, section 4.2. Note that a register access
interrupted by rst_n is executed again after the reset, and a write can take
effect twice. In test_mode the reset synchronizers are bypassed by their reset
pins.

6 Scan
======

The block has full scan with sg13g2_sdfrbpq_1 in 20 chains. scan_in[i] and
scan_out[i] are the ends of chain i. Chain 4 k + j is chain j of slice k, and
chains 16 to 19 belong to the top. The chains of each level are within 10% of
each other in length, and a lockup latch is placed at each change of clock
domain along a chain. In test_mode every clock gate is open. The timing modes
of the block are listed below.

====== ========== ======== ======================================================
mode   test_mode  scan_en  clocks
====== ========== ======== ======================================================
func   0          0        clk at 128 MHz, reg_clk at 50 MHz, tck at 20 MHz
shift  1          1        25 MHz shift clock on clk, reg_clk and tck
====== ========== ======== ======================================================

Capture cycles, with test_mode at 1 and scan_en at 0, are not a timing mode of
the block. The chain lengths are known once the chains are stitched.

7 Memory BIST
=============

Memory BIST of all 18 macros is started and read through the TAP. It runs at
128 MHz on clk, which must therefore run. A start is taken only while no pass
runs, both inputs are held off and every pipeline is empty, and is otherwise
refused. The row buffers and the coarse map hold no valid data after a run,
so pass one must run, or the coarse map must be written again, before the
next pass two. A run is controlled through the TAP instructions below.

====== ============= ====== ===================================================
step   instruction   code   action
====== ============= ====== ===================================================
1      IDCODE        0001   after reset, read 0x1F57_D001
2      MBIST_CTRL    0010   shift 0 and then 1 into START, whose rising edge
                            starts the run
3      MBIST_STATUS  0011   read until BUSY is 0 and DONE is 1
4      MBIST_STATUS  0011   PASS at 1 with FAIL (bits 10:4) at 0 means no
                            failure, REFUSED at 1 means the core was not idle
====== ============= ====== ===================================================

The FAIL bits name the engine that found a failure, in the order slices 0 to
3, pyramid sums, coarse rows and coarse map.

8 Hand-off views
================

make writes the hand-off views to build/handoff/. They are listed below.

============ ===================================================================
view         content
============ ===================================================================
GDS          layout of the block with the four slices merged
LEF          abstract with the outline, pins, obstructions and supply sites
Liberty      timing at the slow corner (1.08 V, 125 C) and the fast corner
             (1.32 V, -40 C)
netlist      final Verilog netlist
SPEF         parasitics extracted from the final layout
SDC          constraints of the func and shift modes
IR map       static drop of VDD and VSS at the virus power
============ ===================================================================

9 Status
========

Both levels are laid out to GDS, and the block's LEF and timing views of
the slow, typical and fast corners come from ``make layout``. The figures
of the latest layouts, and what is still open, are in the repository's run
records (run full-2). The items open for the chip are:

* No level has reached SIGNOFF PASS yet; the open items are listed with
  their reasons in the sign-off pending list and the run record.
* The block's timing views are written from the final layout without port
  drivers; the chip's own drivers and loads apply.
* The supply sites are the ten TopMetal1 pins on the centreline listed in
  section 3; the block's IR figure holds only with every site connected.
