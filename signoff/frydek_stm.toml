# ============================================================================
# frydek_stm.toml             Sign-off configuration of the top level
# ============================================================================
include = "signoff/frydek_stm.limits.toml"
design  = "designs/frydek_stm.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/frydek_stm/synth/frydek_stm.v"
def   = "$build/frydek_stm/final/frydek_stm.def"
gds   = "$build/frydek_stm/final/frydek_stm.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/frydek_stm.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/frydek_stm.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "stm_slice"
lef  = "$build/stm_slice/final/stm_slice.lef"
gds  = "$build/stm_slice/final/stm_slice.gds"
lib  = { slow = "$build/stm_slice/final/stm_slice_slow.lib", typical = "$build/stm_slice/final/stm_slice_typ.lib", fast = "$build/stm_slice/final/stm_slice_fast.lib" }
# The slice's own whole run, in which drc and lvs passed on this GDS
report = "$build/signoff/stm_slice/report.json"

# ----------------------------------------------------------------------------
# Layout additions and allowances
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched by location after the first global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between the clock domains of a scan chain"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port addresses 32-bit words, so the byte address bits are unused"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# In func the scan ports carry no test data, so the outside keeps only the
# chip's wiring to its own pins, 0.5 ns. trst_n is timed against tck like
# the other TAP inputs.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name     = ["trst_n"]
modes    = ["func"]
input_ns = [0.0, 20.0]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge_level", "u_regs.core_ready_level", "u_regs.request_level",
          "u_regs.status_given", "u_tap.bist_start_level", "u_tap.status_want"]
reason = "single-bit levels of the register bridge's four-phase handshake, the BIST start and the BIST status handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_port_reset_sync.stage1", "u_port_reset_sync.stage2"]
reason = "reg_rst_n is asserted asynchronously and released through its reg_clk synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "rst_n is asserted asynchronously and released through its clk synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage2"]
to     = ["u_regs.u_core_reset_sync.stage1", "u_regs.u_core_reset_sync.stage2"]
reason = "the core reset clears the bridge's reg_clk half at once and is released there through a reg_clk synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_port_reset_sync.stage2"]
to     = ["u_regs.u_port_reset_sync.stage1", "u_regs.u_port_reset_sync.stage2"]
reason = "the port reset clears the bridge's clk half at once and is released there through a clk synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.access_rdata"]
to     = ["u_regs.reg_rdata"]
reason = "read data takes no reset and holds the word read until the acknowledge level, synchronized into reg_clk, loads it into reg_rdata"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.port_word", "u_regs.port_wdata", "u_regs.port_we"]
to     = ["u_regs.access_word", "u_regs.access_wdata", "u_regs.access_we"]
reason = "the port registers take no reset and load only when a request first shows, so they hold the requested access, across reg_rst_n too, until the request level, synchronized into clk, starts it"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.bist_status"]
to     = ["u_tap.status_seen"]
reason = "the status word takes no reset, is loaded before status_given answers the TAP's request and holds until the next request, which the TAP makes only after status_seen, enabled by the synchronized answer, has copied it"
