.. ===========================================================================
.. interface.rst               Ports, registers and TAP of frydek-stm
.. ===========================================================================

###########################
frydek-stm block interface
###########################

1 Ports
=======

The stream and register ports are registered at the boundary, with no logic
before the first flop or after the last one. The table lists every port of
frydek_stm.

======================== ===== ===== ======== ==================================
port                     dir   bits  clock    function
======================== ===== ===== ======== ==================================
clk                      in    1     -        core clock, 128 MHz
rst_n                    in    1     async    core reset, active low
s_axis_left_tdata        in    64    clk      left pixel stack
s_axis_left_tvalid       in    1     clk      left beat valid
s_axis_left_tready       out   1     clk      left beat taken
s_axis_left_tlast        in    1     clk      pixel 639 of a row
s_axis_left_tuser        in    1     clk      pixel 0 of row 0
s_axis_right_tdata       in    64    clk      right pixel stack
s_axis_right_tvalid      in    1     clk      right beat valid
s_axis_right_tready      out   1     clk      right beat taken
s_axis_right_tlast       in    1     clk      pixel 639 of a row
s_axis_right_tuser       in    1     clk      pixel 0 of row 0
m_axis_tdata             out   64    clk      four results
m_axis_tvalid            out   1     clk      output beat valid
m_axis_tready            in    1     clk      output beat taken
m_axis_tdest             out   2     clk      quarter (slice) of the beat
m_axis_tlast             out   1     clk      last beat of the quarter's row
m_axis_tuser             out   1     clk      first beat of the quarter's frame
reg_clk                  in    1     -        register port clock, 50 MHz
reg_rst_n                in    1     async    register port reset, active low
reg_req                  in    1     reg_clk  request
reg_we                   in    1     reg_clk  1 for a write
reg_addr                 in    16    reg_clk  byte address
reg_wdata                in    32    reg_clk  write data
reg_ack                  out   1     reg_clk  acknowledge
reg_rdata                out   32    reg_clk  read data, valid with reg_ack
tck                      in    1     -        TAP clock, 20 MHz
trst_n                   in    1     tck      TAP reset, active low
tms                      in    1     tck      TAP mode select
tdi                      in    1     tck      TAP data in
tdo                      out   1     tck      TAP data out, changes on the falling edge
test_mode                in    1     static   1 in scan
scan_en                  in    1     static   1 to shift
scan_in                  in    20    clk      scan chain inputs
scan_out                 out   20    clk      scan chain outputs
======================== ===== ===== ======== ==================================

The outputs take the values below while a reset is asserted.

==================================== ========= =================================
outputs                              reset     value
==================================== ========= =================================
s_axis_left_tready,                  rst_n     0
s_axis_right_tready, m_axis_tvalid
m_axis_tdata, tdest, tlast, tuser    rst_n     0
reg_ack, reg_rdata                   reg_rst_n 0 (rst_n leaves both as they are)
tdo                                  trst_n    0
==================================== ========= =================================

2 Streams
=========

Both input streams and the output stream follow AXI4-Stream: a beat moves in
a cycle in which TVALID and TREADY are both high. The input's TREADY may wait
for TVALID. The input streams' TDATA, TVALID, TLAST and TUSER go straight into
flops, and TREADY comes from a flop, so the input holds a two-beat skid
buffer. m_axis_tready is captured in a flop and also drives the enables of
the output register through one gate, because AXI4-Stream lets a beat leave
in the cycle in which TREADY rises. The formats and the order of beats are
given in the block specification, sections 3.2 and 3.3.

Both input TREADYs are low while no pass runs. A pass takes exactly ROWS x
640 beats from each input and then holds TREADY low, so a beat offered after
the frame is never taken. The right stream leads the left one by 160 beats,
and either stream runs ahead of that lead by at most three beats (the port
flop and the skid buffer). The core checks TUSER and TLAST of each beat when
it takes the beat from the skid buffer, and a wrong marker sets its ERRORS
bit two clk cycles later. The frame goes on by count.

m_axis_tvalid rises only in pass two. Once it is high, the beat (TDATA,
TDEST, TLAST and TUSER) stays unchanged until it is taken. STATUS.DONE2 is
set after the last beat of the frame has been taken. rst_n abandons a pass,
and the beats that it had not yet sent are lost.

3 Register port
===============

The register port is a four-phase handshake on reg_clk. The requester raises
reg_req with reg_we, reg_addr and reg_wdata stable, and holds them until
reg_ack is high. The block raises reg_ack with reg_rdata valid (for a read)
once the access has been executed in the core domain. The requester then
drops reg_req, and the block drops reg_ack. A new request may start only after
reg_ack is low. Addresses are byte addresses of 32-bit registers, and bits 1:0
are ignored.

An access to a register is acknowledged at most five reg_clk and four clk
cycles after reg_req rises, and a window access at most nine clk cycles later,
its wait for a busy bank included (131 ns and 202 ns at the nominal clocks).
It is executed in the core domain exactly once, except across a reset (block
specification, section 4.2). reg_ack stays high until reg_req falls, and only
reg_rst_n clears it earlier. reg_rdata is defined with the reg_ack of a read
and holds its value until the next acknowledge.

The outcome of an access across a reset is given below.

============================== =================================================
case                           outcome
============================== =================================================
rst_n before the acknowledge   The access is executed again after the release,
                               and acknowledged then. A write may have taken
                               effect once before the reset as well.
rst_n after the acknowledge    The access is not executed again. reg_ack stays
                               high until reg_req falls.
reg_rst_n before the           The access is abandoned without an acknowledge.
acknowledge                    If it had reached the core, it still ends there,
                               so an abandoned write may or may not have taken
                               effect. The core's registers keep their values.
request right after a release  Held until both halves of the bridge are ready,
                               then executed and acknowledged.
============================== =================================================

3.1 Register map
----------------

The registers below are in the core domain. Reads of an unlisted address
return 0 and writes to it are ignored.

======== ========== ====== =========== =========================================
address  name       access reset       function
======== ========== ====== =========== =========================================
0x0000   ID         RO     0x5354_4D01 block identity
0x0004   CTRL       WO     0           bit 0 PASS1, bit 1 PASS2: write 1 to
                                       start a pass; bits 31:2 are ignored;
                                       reads return 0
0x0008   STATUS     RO     0           see below
0x000C   ROWS       RW     480         bits 8:0, rows of a frame, a multiple
                                       of 4 from 4 to 480
0x0010   ERRORS     RW1C   0           see below
0x0014   LANES      RO     3           L
0x0020   STALLS0    RO     0           stall cycles of slice 0 since the last
                                       accepted start
0x0024   STALLS1    RO     0           the same for slice 1
0x0028   STALLS2    RO     0           the same for slice 2
0x002C   STALLS3    RO     0           the same for slice 3
======== ========== ====== =========== =========================================

Writes to RO registers are ignored, and unused bits read as 0. rst_n returns
every register to its reset value, and reg_rst_n changes none of them.

ROWS stores any value of bits 8:0 and reads it back as written. The value is
checked only when a pass starts, and the start copies it into the pass, so a
write while a pass runs takes effect at the next start. STALLS counts the
cycles in which the slice had a pixel to match and its lanes were idle for
want of a stack. A slice that waits for its next row to arrive from the inputs
does not count. An accepted start clears all four, and a read never sees a
carry between the two 16-bit halves half done.

STATUS holds these bits.

===== ========== ================================================================
bit   name       meaning
===== ========== ================================================================
0     BUSY1      pass one runs
1     BUSY2      pass two runs
2     DONE1      pass one has ended (both DONE bits are cleared by any accepted
                 start)
3     DONE2      pass two has ended, with its last output beat taken
4     BIST       a memory BIST run is in progress
===== ========== ================================================================

ERRORS holds these bits, each set by its event and cleared by writing 1.

===== ========== ================================================================
bit   name       event
===== ========== ================================================================
0     START      a pass start while a pass or BIST runs (the start is refused)
1     FRAME      TUSER missing on pixel 0 of row 0, or present elsewhere
2     ROW        TLAST missing on pixel 639, or present elsewhere
3     ROWS       a pass start with ROWS not a multiple of 4 in 4 to 480
                 (the start is refused)
===== ========== ================================================================

ERRORS keeps a bit set when its event falls in the cycle of a clearing write.
A write of 0 to a bit leaves it as it is. A write of CTRL is handled as
follows.

=============================================== ================================
CTRL write                                      outcome
=============================================== ================================
0                                               nothing
PASS1 or PASS2 alone, no pass or BIST runs,     the pass starts: BUSY of the
ROWS valid                                      pass set, DONE1, DONE2 and
                                                STALLS cleared
PASS1 or PASS2 while a pass or BIST runs        refused, ERRORS.START; a running
                                                pass goes on
PASS1 or PASS2 with ROWS invalid                refused, ERRORS.ROWS
both bits                                       nothing starts, ERRORS.START,
                                                and ERRORS.ROWS as well with
                                                ROWS invalid
a refused start with ROWS invalid as well       both ERRORS bits
=============================================== ================================

3.2 Coarse-map window
---------------------

Addresses 0x8000 to 0xBFFF give software access to the coarse map. Address
bits 13:12 select the bank, bits 11:3 the word (0 to 479) and bit 2 the half
(0 for bits 31:0, 1 for bits 63:32). A write replaces only the addressed half.
Bits 63:60 are stored and read back as written. Pass one writes them 0 and
pass two ignores them.
Words 480 to 511 read as 0 and ignore writes. The window shares each bank with
the slices' fetches and the coarse matcher's writes (section 5).

4 TAP
=====

The TAP follows IEEE 1149.1 with a 4-bit instruction register, captured as
0001. Registers shift least significant bit first. An instruction takes
effect in Update-IR, and Test-Logic-Reset, reached by trst_n or by five TCK
cycles with TMS at 1, selects IDCODE and clears START. tdo changes on the
falling edge of TCK and is 0 outside Shift-IR and Shift-DR, because the block
has no output enable for it.

============ ====== ====== ======================================================
instruction  code   bits   data register
============ ====== ====== ======================================================
IDCODE       0001   32     0x1F57_D001, selected after reset
MBIST_CTRL   0010   1      bit 0 START: captures the current START, and
                           Update-DR loads it; a rising edge starts BIST of all
                           18 macros
MBIST_STATUS 0011   16     see below (read only, Update-DR has no effect)
BYPASS       1111   1      captures 0; every other code selects it too
============ ====== ====== ======================================================

START crosses into clk through a two-stage synchronizer. A rising edge seen
there starts a run if the core is idle, and is refused otherwise. For three
clk cycles after rst_n the edge detector only loads the level, so a START
that stayed at 1 across rst_n starts nothing. MBIST_STATUS crosses into tck
as one word under a request and acknowledge handshake, so every capture is a
word that the core held, at most 8 tck and 4 clk cycles old. While rst_n is
low a capture gives the last word handed across before rst_n, and from 8 tck
and 4 clk cycles after rst_n ends it gives 0.

MBIST_STATUS holds these bits.

======== =========== ============================================================
bits     name        meaning
======== =========== ============================================================
0        BUSY        a BIST run is in progress
1        DONE        the last BIST run has ended
2        REFUSED     the last start was refused because the core was not idle
3        PASS        the last run ended with no failure
10:4     FAIL        one bit for each engine: slices 0 to 3, pyramid sums, coarse
                     rows, coarse map
15:11    -           0
======== =========== ============================================================

An accepted start clears DONE, REFUSED, PASS and FAIL and sets BUSY, and the
end of the run clears BUSY, sets DONE, and sets PASS if no engine failed. A
refused start sets REFUSED and changes nothing else, so DONE and PASS of the
last run stay, and the end of a run keeps REFUSED. A FAIL bit is set during
the run, when its engine's compare fails. rst_n clears every bit in the core
and stops a run in progress. trst_n clears none, and a run goes on across it.

5 Shared resources
==================

Where requests can meet on one address or resource, the outcome is as
follows.

================================== ===========================================
case                               outcome
================================== ===========================================
register-port access to a coarse-  A bank serves slice fetches first, then
map bank during a pass             coarse-matcher writes, then the window.
                                   The window access waits for a free cycle
                                   of its bank and is executed, and its order
                                   against the pass's own accesses to the
                                   same word is free.
two slices on one bank             Cannot happen: slice k reads only bank k.
coarse-matcher write against a     The write goes first and a read of the
window read of one word            same word in a later cycle returns the new
                                   data. A window read during pass one
                                   returns the old word or the new one, and
                                   never the old one after the new one.
coarse-matcher write against a     Each write takes effect when it reaches
window write of one word           the bank, and the later one stands. A
                                   window write replaces only its half.
slice fetches against coarse-      Cannot happen: pass one and pass two never
matcher writes                     run together.
window access during a BIST run    Acknowledged, but the macros take no
                                   access while BIST runs: a write is lost
                                   and a read returns no defined data.
BIST start against traffic         Refused while a pass runs or a pipeline
                                   holds data (MBIST_STATUS.REFUSED, no
                                   access to any macro).
BIST start during a BIST run       Refused (MBIST_STATUS.REFUSED), and the
                                   run goes on.
BIST start in the clk cycle of an  The pass starts and the BIST start is
accepted pass start                refused.
pass start during BIST             Refused (ERRORS.START).
CTRL write while a pass runs       Refused (ERRORS.START), the pass goes on.
marker error in the cycle of a     The bit stays set.
clearing write of ERRORS
================================== ===========================================

6 Slice ports
=============

The slice (stm_slice) is placed four times. Its data ports are registered on
both sides of the boundary. clk, rst_n, test_mode, scan_en and the scan ports
are not registered. rst_n is the top's synchronized core reset.

================= ===== ===== ===================================================
port              dir   bits  function
================= ===== ===== ===================================================
clk               in    1     core clock
rst_n             in    1     core reset (synchronized by the top)
test_mode         in    1     scan test mode
scan_en           in    1     scan shift enable
scan_in           in    4     scan chain inputs
scan_out          out   4     scan chain outputs
cfg_index         in    2     slice index k, tied at the top
row_start         in    1     one-cycle pulse: pass two begins
row_done          out   1     one-cycle pulse: a row buffer was released
row_busy          out   1     the slice holds pixels or results of the pass
row_stall         out   1     the lanes were idle for want of a right stack
fill_left_valid   in    1     a left pixel is on the bus
fill_left_column  in    10    its column, 0 to 639
fill_left_data    in    64    its stack
fill_right_valid  in    1     a right pixel is on the bus
fill_right_column in    10    its column, 0 to 639
fill_right_data   in    64    its stack
cm_req_valid      out   1     coarse-map read request
cm_req_addr       out   9     word of bank k
cm_resp_valid     in    1     response, four cycles after cm_req_valid
cm_resp_data      in    64    coarse-map word
res_valid         out   1     a result
res_data          out   16    {disparity[10:0], confidence[4:0]}
res_ready         in    1     the collector has room (see below)
bist_start        in    1     one-cycle pulse: start the slice's BIST
bist_done         out   1     the slice's BIST has ended (held until next start)
bist_fail         out   1     a compare failed (held until next start)
================= ===== ===== ===================================================

A coarse-map fetch takes five cycles from the slice's request register to
its response register (specification, section 3.5), so cm_resp_valid
follows cm_req_valid at the ports by four cycles without contention.

The distributor sends a row to a slice only while the slice has a free
buffer. It counts the rows whose first pixel it has sent to slice k, the
slice pulses row_done for every buffer that it releases, and a new row may
start for slice k while fewer than two rows are outstanding. The pixels of a
row reach a slice in column order.

res_ready is a credit signal. The slice sends a result only in a cycle in
which its registered copy of res_ready is high. The collector drops res_ready
while its FIFO for that slice has fewer than eight free entries, which covers
the results that are in flight across both boundary registers.
