# ==============================================================================
# tru_slice.toml: capture slice sign-off configuration
# ==============================================================================

include = "signoff/tru_slice.limits.toml"
design  = "designs/tru_slice.json"

# ------------------------------------------------------------------------------
# Flow results
# ------------------------------------------------------------------------------

[files]
synth = "build/tru_slice/synth/tru_slice.v"
def   = "build/tru_slice/final/tru_slice.def"
gds   = "build/tru_slice/final/tru_slice.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The slice is tested inside the top's bench, which also holds the top's SRAMs.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tru_slice.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/tru_slice.scan_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets, derived from the top's spine timing
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["prb_*"]
modes     = ["func", "scan_shift"]
input_ns  = [0.0, 4.0]             # top probe port 3.3 + input buffer, wire and skew

[[timing.port]]
name      = ["rst_n", "ts_*", "trg_arm", "trg_stamp", "ctl_*", "cfg_*", "rd_req", "rd_addr", "bist_start"]
modes     = ["func", "scan_shift"]
input_ns  = [0.0, 3.0]             # spine register, fan-out to four slices and wire

[[timing.port]]
name      = ["trg_hit"]
modes     = ["func", "scan_shift"]
output_ns = [0.0, 4.0]             # clamp, four-way combine and wire into a spine register

[[timing.port]]
name      = ["rd_data", "rd_valid", "st_*", "bist_done", "bist_fail"]
modes     = ["func", "scan_shift"]
output_ns = [0.0, 3.5]             # clamp and wire into a spine register

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["scan_shift"]
input_ns  = [0.0, 13.0]            # top scan port 10.0 + wire across the top and clamp
output_ns = [0.0, 13.0]

[[timing.port]]
name    = ["clk_core"]
driver  = "sg13g2_buf_8"

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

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
from_ns  = "capture_start_ns"
to_ns    = "capture_end_ns"
