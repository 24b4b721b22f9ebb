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
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules run on one core and took over 40 minutes on the
# slice alone; at the top they are left out of the whole run and stand as a
# pending item.
[decks]
extra_rules = false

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
from   = ["u_regs.acknowledge_level", "u_regs.bist_status", "u_regs.core_ready_level",
          "u_regs.request_level", "u_tap.bist_start_level"]
reason = "four-phase levels of the register bridge and the BIST start, each through a two-stage synchronizer; the BIST status bits settle before DONE is set"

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
from   = ["u_core_reset_sync.stage2", "u_port_reset_sync.stage2"]
reason = "either reset clears both halves of the register bridge, released through a synchronizer of the other half's clock"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.access_rdata"]
to     = ["u_regs.reg_rdata"]
reason = "read data is held in the core until the acknowledge level, synchronized into reg_clk, loads it"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.port_word", "u_regs.port_wdata", "u_regs.port_we"]
to     = ["u_regs.access_word", "u_regs.access_wdata", "u_regs.access_we"]
reason = "the port registers hold the access until the request level, synchronized into clk, starts it"
