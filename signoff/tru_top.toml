# ==============================================================================
# tru_top.toml: always-on top sign-off configuration
# ==============================================================================

include = "signoff/tru_top.limits.toml"
design  = "designs/tru_top.json"

# ------------------------------------------------------------------------------
# Flow results
# ------------------------------------------------------------------------------

[files]
synth = "build/tru_top/synth/tru_top.v"
def   = "build/tru_top/final/tru_top.def"
gds   = "build/tru_top/final/tru_top.gds"

# ------------------------------------------------------------------------------
# Macros and the hardened slice
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "tru_slice"
lef  = "build/tru_slice/final/tru_slice.lef"
gds  = "build/tru_slice/final/tru_slice.gds"
lib  = { slow = "build/tru_slice/final/tru_slice_slow.lib", typical = "build/tru_slice/final/tru_slice_typ.lib", fast = "build/tru_slice/final/tru_slice_fast.lib" }

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func_on"
sdc  = ["constraints/tru_top.func_on.sdc"]

[[mode]]
name = "func_off"
sdc  = ["constraints/tru_top.func_off.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/tru_top.scan_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the locked limits
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["pwr_off_req"]
output_ns = [0.0, 2.0]             # a level to the board regulator

# The functional budgets stay in force in scan shift, at the 40 ns test clock.
[[timing.port]]
name      = ["prb*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 3.3]

[[timing.port]]
name      = ["lrx_*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = ["ltx_*"]
modes     = ["scan_shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["ring_*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name      = ["up_*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]

# ------------------------------------------------------------------------------
# Scan, added by the flow
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "drain_start_ns"
to_ns    = "drain_end_ns"
