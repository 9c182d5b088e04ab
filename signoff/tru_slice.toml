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
# Slice bench
# ------------------------------------------------------------------------------

# The slice alone against its read acceptance, which the merger no longer
# depends on, so that no top-level run can see it fail
[[extra_bench]]
top      = "slice_tb"
files    = ["tb/slice_tb.sv"]
plusargs = ["+test=reads"]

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

# The slice is fed where the top's TopMetal2 comb crosses its TopMetal1 straps,
# for the placement that leaves the load farthest from the feed.
# Feed points, written by flow/tru_slice/ir_sources.tcl
# VDD_CAP as placed in MY, 488 points
sources.VDD_CAP = [
    ["TopMetal1", 1692.30, 201.64],
    ["TopMetal1", 1692.30, 221.64],
    ["TopMetal1", 1692.30, 241.64],
    ["TopMetal1", 1692.30, 261.64],
    ["TopMetal1", 1692.30, 281.64],
    ["TopMetal1", 1692.30, 301.64],
    ["TopMetal1", 1692.30, 321.64],
    ["TopMetal1", 1692.30, 341.64],
    ["TopMetal1", 1692.30, 361.64],
    ["TopMetal1", 1692.30, 381.64],
    ["TopMetal1", 1692.30, 401.64],
    ["TopMetal1", 1692.30, 421.64],
    ["TopMetal1", 1692.30, 441.64],
    ["TopMetal1", 1692.30, 461.64],
    ["TopMetal1", 1692.30, 481.64],
    ["TopMetal1", 1692.30, 501.64],
    ["TopMetal1", 1692.30, 521.64],
    ["TopMetal1", 1692.30, 541.64],
    ["TopMetal1", 1692.30, 561.64],
    ["TopMetal1", 1692.30, 581.64],
    ["TopMetal1", 1692.30, 601.64],
    ["TopMetal1", 1692.30, 621.64],
    ["TopMetal1", 1692.30, 641.64],
    ["TopMetal1", 1692.30, 661.64],
    ["TopMetal1", 1692.30, 681.64],
    ["TopMetal1", 1692.30, 701.64],
    ["TopMetal1", 1692.30, 721.64],
    ["TopMetal1", 1692.30, 741.64],
    ["TopMetal1", 1692.30, 761.64],
    ["TopMetal1", 1692.30, 781.64],
    ["TopMetal1", 1692.30, 801.64],
    ["TopMetal1", 1692.30, 821.64],
    ["TopMetal1", 1692.30, 841.64],
    ["TopMetal1", 1692.30, 861.64],
    ["TopMetal1", 1692.30, 881.64],
    ["TopMetal1", 1692.30, 901.64],
    ["TopMetal1", 1692.30, 921.64],
    ["TopMetal1", 1692.30, 941.64],
    ["TopMetal1", 1692.30, 961.64],
    ["TopMetal1", 1692.30, 981.64],
    ["TopMetal1", 1692.30, 1001.64],
    ["TopMetal1", 1692.30, 1021.64],
    ["TopMetal1", 1692.30, 1041.64],
    ["TopMetal1", 1692.30, 1061.64],
    ["TopMetal1", 1692.30, 1081.64],
    ["TopMetal1", 1692.30, 1101.64],
    ["TopMetal1", 1692.30, 1121.64],
    ["TopMetal1", 1692.30, 1141.64],
    ["TopMetal1", 1692.30, 1161.64],
    ["TopMetal1", 1642.30, 265.00],
    ["TopMetal1", 1642.30, 345.00],
    ["TopMetal1", 1642.30, 425.00],
    ["TopMetal1", 1642.30, 505.00],
    ["TopMetal1", 1642.30, 585.00],
    ["TopMetal1", 1642.30, 665.00],
    ["TopMetal1", 1642.30, 745.00],
    ["TopMetal1", 1642.30, 825.00],
    ["TopMetal1", 1642.30, 905.00],
    ["TopMetal1", 1642.30, 985.00],
    ["TopMetal1", 1642.30, 1065.00],
    ["TopMetal1", 1592.30, 265.00],
    ["TopMetal1", 1592.30, 345.00],
    ["TopMetal1", 1592.30, 425.00],
    ["TopMetal1", 1592.30, 505.00],
    ["TopMetal1", 1592.30, 585.00],
    ["TopMetal1", 1592.30, 665.00],
    ["TopMetal1", 1592.30, 745.00],
    ["TopMetal1", 1592.30, 825.00],
    ["TopMetal1", 1592.30, 905.00],
    ["TopMetal1", 1592.30, 985.00],
    ["TopMetal1", 1592.30, 1065.00],
    ["TopMetal1", 1542.30, 265.00],
    ["TopMetal1", 1542.30, 345.00],
    ["TopMetal1", 1542.30, 425.00],
    ["TopMetal1", 1542.30, 505.00],
    ["TopMetal1", 1542.30, 585.00],
    ["TopMetal1", 1542.30, 665.00],
    ["TopMetal1", 1542.30, 745.00],
    ["TopMetal1", 1542.30, 825.00],
    ["TopMetal1", 1542.30, 905.00],
    ["TopMetal1", 1542.30, 985.00],
    ["TopMetal1", 1542.30, 1065.00],
    ["TopMetal1", 1492.30, 25.00],
    ["TopMetal1", 1492.30, 105.00],
    ["TopMetal1", 1492.30, 185.00],
    ["TopMetal1", 1492.30, 265.00],
    ["TopMetal1", 1492.30, 345.00],
    ["TopMetal1", 1492.30, 425.00],
    ["TopMetal1", 1492.30, 505.00],
    ["TopMetal1", 1492.30, 585.00],
    ["TopMetal1", 1492.30, 665.00],
    ["TopMetal1", 1492.30, 745.00],
    ["TopMetal1", 1492.30, 825.00],
    ["TopMetal1", 1492.30, 905.00],
    ["TopMetal1", 1492.30, 985.00],
    ["TopMetal1", 1492.30, 1065.00],
    ["TopMetal1", 1442.30, 25.00],
    ["TopMetal1", 1442.30, 105.00],
    ["TopMetal1", 1442.30, 185.00],
    ["TopMetal1", 1442.30, 265.00],
    ["TopMetal1", 1442.30, 345.00],
    ["TopMetal1", 1442.30, 425.00],
    ["TopMetal1", 1442.30, 505.00],
    ["TopMetal1", 1442.30, 585.00],
    ["TopMetal1", 1442.30, 665.00],
    ["TopMetal1", 1442.30, 745.00],
    ["TopMetal1", 1442.30, 825.00],
    ["TopMetal1", 1442.30, 905.00],
    ["TopMetal1", 1442.30, 985.00],
    ["TopMetal1", 1442.30, 1065.00],
    ["TopMetal1", 1392.30, 25.00],
    ["TopMetal1", 1392.30, 105.00],
    ["TopMetal1", 1392.30, 185.00],
    ["TopMetal1", 1392.30, 265.00],
    ["TopMetal1", 1392.30, 345.00],
    ["TopMetal1", 1392.30, 425.00],
    ["TopMetal1", 1392.30, 505.00],
    ["TopMetal1", 1392.30, 585.00],
    ["TopMetal1", 1392.30, 665.00],
    ["TopMetal1", 1392.30, 745.00],
    ["TopMetal1", 1392.30, 825.00],
    ["TopMetal1", 1392.30, 905.00],
    ["TopMetal1", 1392.30, 985.00],
    ["TopMetal1", 1392.30, 1065.00],
    ["TopMetal1", 1342.30, 25.00],
    ["TopMetal1", 1342.30, 105.00],
    ["TopMetal1", 1342.30, 185.00],
    ["TopMetal1", 1342.30, 265.00],
    ["TopMetal1", 1342.30, 345.00],
    ["TopMetal1", 1342.30, 425.00],
    ["TopMetal1", 1342.30, 505.00],
    ["TopMetal1", 1342.30, 585.00],
    ["TopMetal1", 1342.30, 665.00],
    ["TopMetal1", 1342.30, 745.00],
    ["TopMetal1", 1342.30, 825.00],
    ["TopMetal1", 1342.30, 905.00],
    ["TopMetal1", 1342.30, 985.00],
    ["TopMetal1", 1342.30, 1065.00],
    ["TopMetal1", 1292.30, 25.00],
    ["TopMetal1", 1292.30, 105.00],
    ["TopMetal1", 1292.30, 185.00],
    ["TopMetal1", 1292.30, 265.00],
    ["TopMetal1", 1292.30, 345.00],
    ["TopMetal1", 1292.30, 425.00],
    ["TopMetal1", 1292.30, 505.00],
    ["TopMetal1", 1292.30, 585.00],
    ["TopMetal1", 1292.30, 665.00],
    ["TopMetal1", 1292.30, 745.00],
    ["TopMetal1", 1292.30, 825.00],
    ["TopMetal1", 1292.30, 905.00],
    ["TopMetal1", 1292.30, 985.00],
    ["TopMetal1", 1292.30, 1065.00],
    ["TopMetal1", 1242.30, 25.00],
    ["TopMetal1", 1242.30, 105.00],
    ["TopMetal1", 1242.30, 185.00],
    ["TopMetal1", 1242.30, 265.00],
    ["TopMetal1", 1242.30, 345.00],
    ["TopMetal1", 1242.30, 425.00],
    ["TopMetal1", 1242.30, 505.00],
    ["TopMetal1", 1242.30, 585.00],
    ["TopMetal1", 1242.30, 665.00],
    ["TopMetal1", 1242.30, 745.00],
    ["TopMetal1", 1242.30, 825.00],
    ["TopMetal1", 1242.30, 905.00],
    ["TopMetal1", 1242.30, 985.00],
    ["TopMetal1", 1242.30, 1065.00],
    ["TopMetal1", 1192.30, 25.00],
    ["TopMetal1", 1192.30, 105.00],
    ["TopMetal1", 1192.30, 185.00],
    ["TopMetal1", 1192.30, 265.00],
    ["TopMetal1", 1192.30, 345.00],
    ["TopMetal1", 1192.30, 425.00],
    ["TopMetal1", 1192.30, 505.00],
    ["TopMetal1", 1192.30, 585.00],
    ["TopMetal1", 1192.30, 665.00],
    ["TopMetal1", 1192.30, 745.00],
    ["TopMetal1", 1192.30, 825.00],
    ["TopMetal1", 1192.30, 905.00],
    ["TopMetal1", 1192.30, 985.00],
    ["TopMetal1", 1192.30, 1065.00],
    ["TopMetal1", 1142.30, 25.00],
    ["TopMetal1", 1142.30, 105.00],
    ["TopMetal1", 1142.30, 185.00],
    ["TopMetal1", 1142.30, 265.00],
    ["TopMetal1", 1142.30, 345.00],
    ["TopMetal1", 1142.30, 425.00],
    ["TopMetal1", 1142.30, 505.00],
    ["TopMetal1", 1142.30, 585.00],
    ["TopMetal1", 1142.30, 665.00],
    ["TopMetal1", 1142.30, 745.00],
    ["TopMetal1", 1142.30, 825.00],
    ["TopMetal1", 1142.30, 905.00],
    ["TopMetal1", 1142.30, 985.00],
    ["TopMetal1", 1142.30, 1065.00],
    ["TopMetal1", 1092.30, 25.00],
    ["TopMetal1", 1092.30, 105.00],
    ["TopMetal1", 1092.30, 185.00],
    ["TopMetal1", 1092.30, 265.00],
    ["TopMetal1", 1092.30, 345.00],
    ["TopMetal1", 1092.30, 425.00],
    ["TopMetal1", 1092.30, 505.00],
    ["TopMetal1", 1092.30, 585.00],
    ["TopMetal1", 1092.30, 665.00],
    ["TopMetal1", 1092.30, 745.00],
    ["TopMetal1", 1092.30, 825.00],
    ["TopMetal1", 1092.30, 905.00],
    ["TopMetal1", 1092.30, 985.00],
    ["TopMetal1", 1092.30, 1065.00],
    ["TopMetal1", 1042.30, 25.00],
    ["TopMetal1", 1042.30, 105.00],
    ["TopMetal1", 1042.30, 185.00],
    ["TopMetal1", 1042.30, 265.00],
    ["TopMetal1", 1042.30, 345.00],
    ["TopMetal1", 1042.30, 425.00],
    ["TopMetal1", 1042.30, 505.00],
    ["TopMetal1", 1042.30, 585.00],
    ["TopMetal1", 1042.30, 665.00],
    ["TopMetal1", 1042.30, 745.00],
    ["TopMetal1", 1042.30, 825.00],
    ["TopMetal1", 1042.30, 905.00],
    ["TopMetal1", 1042.30, 985.00],
    ["TopMetal1", 1042.30, 1065.00],
    ["TopMetal1", 992.30, 25.00],
    ["TopMetal1", 992.30, 105.00],
    ["TopMetal1", 992.30, 185.00],
    ["TopMetal1", 992.30, 265.00],
    ["TopMetal1", 992.30, 345.00],
    ["TopMetal1", 992.30, 425.00],
    ["TopMetal1", 992.30, 505.00],
    ["TopMetal1", 992.30, 585.00],
    ["TopMetal1", 992.30, 665.00],
    ["TopMetal1", 992.30, 745.00],
    ["TopMetal1", 992.30, 825.00],
    ["TopMetal1", 992.30, 905.00],
    ["TopMetal1", 992.30, 985.00],
    ["TopMetal1", 992.30, 1065.00],
    ["TopMetal1", 942.30, 25.00],
    ["TopMetal1", 942.30, 105.00],
    ["TopMetal1", 942.30, 185.00],
    ["TopMetal1", 942.30, 265.00],
    ["TopMetal1", 942.30, 345.00],
    ["TopMetal1", 942.30, 425.00],
    ["TopMetal1", 942.30, 505.00],
    ["TopMetal1", 942.30, 585.00],
    ["TopMetal1", 942.30, 665.00],
    ["TopMetal1", 942.30, 745.00],
    ["TopMetal1", 942.30, 825.00],
    ["TopMetal1", 942.30, 905.00],
    ["TopMetal1", 942.30, 985.00],
    ["TopMetal1", 942.30, 1065.00],
    ["TopMetal1", 892.30, 25.00],
    ["TopMetal1", 892.30, 105.00],
    ["TopMetal1", 892.30, 185.00],
    ["TopMetal1", 892.30, 265.00],
    ["TopMetal1", 892.30, 345.00],
    ["TopMetal1", 892.30, 425.00],
    ["TopMetal1", 892.30, 505.00],
    ["TopMetal1", 892.30, 585.00],
    ["TopMetal1", 892.30, 665.00],
    ["TopMetal1", 892.30, 745.00],
    ["TopMetal1", 892.30, 825.00],
    ["TopMetal1", 892.30, 905.00],
    ["TopMetal1", 892.30, 985.00],
    ["TopMetal1", 892.30, 1065.00],
    ["TopMetal1", 842.30, 25.00],
    ["TopMetal1", 842.30, 105.00],
    ["TopMetal1", 842.30, 185.00],
    ["TopMetal1", 842.30, 265.00],
    ["TopMetal1", 842.30, 345.00],
    ["TopMetal1", 842.30, 425.00],
    ["TopMetal1", 842.30, 505.00],
    ["TopMetal1", 842.30, 585.00],
    ["TopMetal1", 842.30, 665.00],
    ["TopMetal1", 842.30, 745.00],
    ["TopMetal1", 842.30, 825.00],
    ["TopMetal1", 842.30, 905.00],
    ["TopMetal1", 842.30, 985.00],
    ["TopMetal1", 842.30, 1065.00],
    ["TopMetal1", 792.30, 25.00],
    ["TopMetal1", 792.30, 105.00],
    ["TopMetal1", 792.30, 185.00],
    ["TopMetal1", 792.30, 265.00],
    ["TopMetal1", 792.30, 345.00],
    ["TopMetal1", 792.30, 425.00],
    ["TopMetal1", 792.30, 505.00],
    ["TopMetal1", 792.30, 585.00],
    ["TopMetal1", 792.30, 665.00],
    ["TopMetal1", 792.30, 745.00],
    ["TopMetal1", 792.30, 825.00],
    ["TopMetal1", 792.30, 905.00],
    ["TopMetal1", 792.30, 985.00],
    ["TopMetal1", 792.30, 1065.00],
    ["TopMetal1", 742.30, 25.00],
    ["TopMetal1", 742.30, 105.00],
    ["TopMetal1", 742.30, 185.00],
    ["TopMetal1", 742.30, 265.00],
    ["TopMetal1", 742.30, 345.00],
    ["TopMetal1", 742.30, 425.00],
    ["TopMetal1", 742.30, 505.00],
    ["TopMetal1", 742.30, 585.00],
    ["TopMetal1", 742.30, 665.00],
    ["TopMetal1", 742.30, 745.00],
    ["TopMetal1", 742.30, 825.00],
    ["TopMetal1", 742.30, 905.00],
    ["TopMetal1", 742.30, 985.00],
    ["TopMetal1", 742.30, 1065.00],
    ["TopMetal1", 692.30, 25.00],
    ["TopMetal1", 692.30, 105.00],
    ["TopMetal1", 692.30, 185.00],
    ["TopMetal1", 692.30, 265.00],
    ["TopMetal1", 692.30, 345.00],
    ["TopMetal1", 692.30, 425.00],
    ["TopMetal1", 692.30, 505.00],
    ["TopMetal1", 692.30, 585.00],
    ["TopMetal1", 692.30, 665.00],
    ["TopMetal1", 692.30, 745.00],
    ["TopMetal1", 692.30, 825.00],
    ["TopMetal1", 692.30, 905.00],
    ["TopMetal1", 692.30, 985.00],
    ["TopMetal1", 692.30, 1065.00],
    ["TopMetal1", 642.30, 25.00],
    ["TopMetal1", 642.30, 105.00],
    ["TopMetal1", 642.30, 185.00],
    ["TopMetal1", 642.30, 265.00],
    ["TopMetal1", 642.30, 345.00],
    ["TopMetal1", 642.30, 425.00],
    ["TopMetal1", 642.30, 505.00],
    ["TopMetal1", 642.30, 585.00],
    ["TopMetal1", 642.30, 665.00],
    ["TopMetal1", 642.30, 745.00],
    ["TopMetal1", 642.30, 825.00],
    ["TopMetal1", 642.30, 905.00],
    ["TopMetal1", 642.30, 985.00],
    ["TopMetal1", 642.30, 1065.00],
    ["TopMetal1", 592.30, 25.00],
    ["TopMetal1", 592.30, 105.00],
    ["TopMetal1", 592.30, 185.00],
    ["TopMetal1", 592.30, 265.00],
    ["TopMetal1", 592.30, 345.00],
    ["TopMetal1", 592.30, 425.00],
    ["TopMetal1", 592.30, 505.00],
    ["TopMetal1", 592.30, 585.00],
    ["TopMetal1", 592.30, 665.00],
    ["TopMetal1", 592.30, 745.00],
    ["TopMetal1", 592.30, 825.00],
    ["TopMetal1", 592.30, 905.00],
    ["TopMetal1", 592.30, 985.00],
    ["TopMetal1", 592.30, 1065.00],
    ["TopMetal1", 542.30, 25.00],
    ["TopMetal1", 542.30, 105.00],
    ["TopMetal1", 542.30, 185.00],
    ["TopMetal1", 542.30, 265.00],
    ["TopMetal1", 542.30, 345.00],
    ["TopMetal1", 542.30, 425.00],
    ["TopMetal1", 542.30, 505.00],
    ["TopMetal1", 542.30, 585.00],
    ["TopMetal1", 542.30, 665.00],
    ["TopMetal1", 542.30, 745.00],
    ["TopMetal1", 542.30, 825.00],
    ["TopMetal1", 542.30, 905.00],
    ["TopMetal1", 542.30, 985.00],
    ["TopMetal1", 542.30, 1065.00],
    ["TopMetal1", 492.30, 25.00],
    ["TopMetal1", 492.30, 105.00],
    ["TopMetal1", 492.30, 185.00],
    ["TopMetal1", 492.30, 265.00],
    ["TopMetal1", 492.30, 345.00],
    ["TopMetal1", 492.30, 425.00],
    ["TopMetal1", 492.30, 505.00],
    ["TopMetal1", 492.30, 585.00],
    ["TopMetal1", 492.30, 665.00],
    ["TopMetal1", 492.30, 745.00],
    ["TopMetal1", 492.30, 825.00],
    ["TopMetal1", 492.30, 905.00],
    ["TopMetal1", 492.30, 985.00],
    ["TopMetal1", 492.30, 1065.00],
    ["TopMetal1", 442.30, 25.00],
    ["TopMetal1", 442.30, 105.00],
    ["TopMetal1", 442.30, 185.00],
    ["TopMetal1", 442.30, 265.00],
    ["TopMetal1", 442.30, 345.00],
    ["TopMetal1", 442.30, 425.00],
    ["TopMetal1", 442.30, 505.00],
    ["TopMetal1", 442.30, 585.00],
    ["TopMetal1", 442.30, 665.00],
    ["TopMetal1", 442.30, 745.00],
    ["TopMetal1", 442.30, 825.00],
    ["TopMetal1", 442.30, 905.00],
    ["TopMetal1", 442.30, 985.00],
    ["TopMetal1", 442.30, 1065.00],
    ["TopMetal1", 392.30, 25.00],
    ["TopMetal1", 392.30, 105.00],
    ["TopMetal1", 392.30, 185.00],
    ["TopMetal1", 392.30, 265.00],
    ["TopMetal1", 392.30, 345.00],
    ["TopMetal1", 392.30, 425.00],
    ["TopMetal1", 392.30, 505.00],
    ["TopMetal1", 392.30, 585.00],
    ["TopMetal1", 392.30, 665.00],
    ["TopMetal1", 392.30, 745.00],
    ["TopMetal1", 392.30, 825.00],
    ["TopMetal1", 392.30, 905.00],
    ["TopMetal1", 392.30, 985.00],
    ["TopMetal1", 392.30, 1065.00],
    ["TopMetal1", 342.30, 25.00],
    ["TopMetal1", 342.30, 105.00],
    ["TopMetal1", 342.30, 185.00],
    ["TopMetal1", 342.30, 265.00],
    ["TopMetal1", 342.30, 345.00],
    ["TopMetal1", 342.30, 425.00],
    ["TopMetal1", 342.30, 505.00],
    ["TopMetal1", 342.30, 585.00],
    ["TopMetal1", 342.30, 665.00],
    ["TopMetal1", 342.30, 745.00],
    ["TopMetal1", 342.30, 825.00],
    ["TopMetal1", 342.30, 905.00],
    ["TopMetal1", 342.30, 985.00],
    ["TopMetal1", 342.30, 1065.00],
    ["TopMetal1", 292.30, 25.00],
    ["TopMetal1", 292.30, 105.00],
    ["TopMetal1", 292.30, 185.00],
    ["TopMetal1", 292.30, 265.00],
    ["TopMetal1", 292.30, 345.00],
    ["TopMetal1", 292.30, 425.00],
    ["TopMetal1", 292.30, 505.00],
    ["TopMetal1", 292.30, 585.00],
    ["TopMetal1", 292.30, 665.00],
    ["TopMetal1", 292.30, 745.00],
    ["TopMetal1", 292.30, 825.00],
    ["TopMetal1", 292.30, 905.00],
    ["TopMetal1", 292.30, 985.00],
    ["TopMetal1", 292.30, 1065.00],
    ["TopMetal1", 242.30, 25.00],
    ["TopMetal1", 242.30, 105.00],
    ["TopMetal1", 242.30, 185.00],
    ["TopMetal1", 242.30, 265.00],
    ["TopMetal1", 242.30, 345.00],
    ["TopMetal1", 242.30, 425.00],
    ["TopMetal1", 242.30, 505.00],
    ["TopMetal1", 242.30, 585.00],
    ["TopMetal1", 242.30, 665.00],
    ["TopMetal1", 242.30, 745.00],
    ["TopMetal1", 242.30, 825.00],
    ["TopMetal1", 242.30, 905.00],
    ["TopMetal1", 242.30, 985.00],
    ["TopMetal1", 242.30, 1065.00],
    ["TopMetal1", 192.30, 25.00],
    ["TopMetal1", 192.30, 105.00],
    ["TopMetal1", 192.30, 185.00],
    ["TopMetal1", 192.30, 265.00],
    ["TopMetal1", 192.30, 345.00],
    ["TopMetal1", 192.30, 425.00],
    ["TopMetal1", 192.30, 505.00],
    ["TopMetal1", 192.30, 585.00],
    ["TopMetal1", 192.30, 665.00],
    ["TopMetal1", 192.30, 745.00],
    ["TopMetal1", 192.30, 825.00],
    ["TopMetal1", 192.30, 905.00],
    ["TopMetal1", 192.30, 985.00],
    ["TopMetal1", 192.30, 1065.00],
    ["TopMetal1", 142.30, 25.00],
    ["TopMetal1", 142.30, 105.00],
    ["TopMetal1", 142.30, 185.00],
    ["TopMetal1", 142.30, 265.00],
    ["TopMetal1", 142.30, 345.00],
    ["TopMetal1", 142.30, 425.00],
    ["TopMetal1", 142.30, 505.00],
    ["TopMetal1", 142.30, 585.00],
    ["TopMetal1", 142.30, 665.00],
    ["TopMetal1", 142.30, 745.00],
    ["TopMetal1", 142.30, 825.00],
    ["TopMetal1", 142.30, 905.00],
    ["TopMetal1", 142.30, 985.00],
    ["TopMetal1", 142.30, 1065.00],
    ["TopMetal1", 92.30, 25.00],
    ["TopMetal1", 92.30, 105.00],
    ["TopMetal1", 92.30, 185.00],
    ["TopMetal1", 92.30, 265.00],
    ["TopMetal1", 92.30, 345.00],
    ["TopMetal1", 92.30, 425.00],
    ["TopMetal1", 92.30, 505.00],
    ["TopMetal1", 92.30, 585.00],
    ["TopMetal1", 92.30, 665.00],
    ["TopMetal1", 92.30, 745.00],
    ["TopMetal1", 92.30, 825.00],
    ["TopMetal1", 92.30, 905.00],
    ["TopMetal1", 92.30, 985.00],
    ["TopMetal1", 92.30, 1065.00],
]
# VSS as placed in MX, 528 points
sources.VSS = [
    ["TopMetal1", 1717.30, 201.64],
    ["TopMetal1", 1717.30, 221.64],
    ["TopMetal1", 1717.30, 241.64],
    ["TopMetal1", 1717.30, 261.64],
    ["TopMetal1", 1717.30, 281.64],
    ["TopMetal1", 1717.30, 301.64],
    ["TopMetal1", 1717.30, 321.64],
    ["TopMetal1", 1717.30, 341.64],
    ["TopMetal1", 1717.30, 361.64],
    ["TopMetal1", 1717.30, 381.64],
    ["TopMetal1", 1717.30, 401.64],
    ["TopMetal1", 1717.30, 421.64],
    ["TopMetal1", 1717.30, 441.64],
    ["TopMetal1", 1717.30, 461.64],
    ["TopMetal1", 1717.30, 481.64],
    ["TopMetal1", 1717.30, 501.64],
    ["TopMetal1", 1717.30, 521.64],
    ["TopMetal1", 1717.30, 541.64],
    ["TopMetal1", 1717.30, 561.64],
    ["TopMetal1", 1717.30, 581.64],
    ["TopMetal1", 1717.30, 601.64],
    ["TopMetal1", 1717.30, 621.64],
    ["TopMetal1", 1717.30, 641.64],
    ["TopMetal1", 1717.30, 661.64],
    ["TopMetal1", 1717.30, 681.64],
    ["TopMetal1", 1717.30, 701.64],
    ["TopMetal1", 1717.30, 721.64],
    ["TopMetal1", 1717.30, 741.64],
    ["TopMetal1", 1717.30, 761.64],
    ["TopMetal1", 1717.30, 781.64],
    ["TopMetal1", 1717.30, 801.64],
    ["TopMetal1", 1717.30, 821.64],
    ["TopMetal1", 1717.30, 841.64],
    ["TopMetal1", 1717.30, 861.64],
    ["TopMetal1", 1717.30, 881.64],
    ["TopMetal1", 1717.30, 901.64],
    ["TopMetal1", 1717.30, 921.64],
    ["TopMetal1", 1717.30, 941.64],
    ["TopMetal1", 1717.30, 961.64],
    ["TopMetal1", 1717.30, 981.64],
    ["TopMetal1", 1717.30, 1001.64],
    ["TopMetal1", 1717.30, 1021.64],
    ["TopMetal1", 1717.30, 1041.64],
    ["TopMetal1", 1717.30, 1061.64],
    ["TopMetal1", 1717.30, 1081.64],
    ["TopMetal1", 1717.30, 1101.64],
    ["TopMetal1", 1717.30, 1121.64],
    ["TopMetal1", 1717.30, 1141.64],
    ["TopMetal1", 1717.30, 1161.64],
    ["TopMetal1", 1667.30, 201.64],
    ["TopMetal1", 1667.30, 221.64],
    ["TopMetal1", 1667.30, 241.64],
    ["TopMetal1", 1667.30, 261.64],
    ["TopMetal1", 1667.30, 281.64],
    ["TopMetal1", 1667.30, 301.64],
    ["TopMetal1", 1667.30, 321.64],
    ["TopMetal1", 1667.30, 341.64],
    ["TopMetal1", 1667.30, 361.64],
    ["TopMetal1", 1667.30, 381.64],
    ["TopMetal1", 1667.30, 401.64],
    ["TopMetal1", 1667.30, 421.64],
    ["TopMetal1", 1667.30, 441.64],
    ["TopMetal1", 1667.30, 461.64],
    ["TopMetal1", 1667.30, 481.64],
    ["TopMetal1", 1667.30, 501.64],
    ["TopMetal1", 1667.30, 521.64],
    ["TopMetal1", 1667.30, 541.64],
    ["TopMetal1", 1667.30, 561.64],
    ["TopMetal1", 1667.30, 581.64],
    ["TopMetal1", 1667.30, 601.64],
    ["TopMetal1", 1667.30, 621.64],
    ["TopMetal1", 1667.30, 641.64],
    ["TopMetal1", 1667.30, 661.64],
    ["TopMetal1", 1667.30, 681.64],
    ["TopMetal1", 1667.30, 701.64],
    ["TopMetal1", 1667.30, 721.64],
    ["TopMetal1", 1667.30, 741.64],
    ["TopMetal1", 1667.30, 761.64],
    ["TopMetal1", 1667.30, 781.64],
    ["TopMetal1", 1667.30, 801.64],
    ["TopMetal1", 1667.30, 821.64],
    ["TopMetal1", 1667.30, 841.64],
    ["TopMetal1", 1667.30, 861.64],
    ["TopMetal1", 1667.30, 881.64],
    ["TopMetal1", 1667.30, 901.64],
    ["TopMetal1", 1667.30, 921.64],
    ["TopMetal1", 1667.30, 941.64],
    ["TopMetal1", 1667.30, 961.64],
    ["TopMetal1", 1667.30, 981.64],
    ["TopMetal1", 1667.30, 1001.64],
    ["TopMetal1", 1667.30, 1021.64],
    ["TopMetal1", 1667.30, 1041.64],
    ["TopMetal1", 1667.30, 1061.64],
    ["TopMetal1", 1667.30, 1081.64],
    ["TopMetal1", 1667.30, 1101.64],
    ["TopMetal1", 1667.30, 1121.64],
    ["TopMetal1", 1667.30, 1141.64],
    ["TopMetal1", 1667.30, 1161.64],
    ["TopMetal1", 1617.30, 1099.24],
    ["TopMetal1", 1617.30, 1019.24],
    ["TopMetal1", 1617.30, 939.24],
    ["TopMetal1", 1617.30, 859.24],
    ["TopMetal1", 1617.30, 779.24],
    ["TopMetal1", 1617.30, 699.24],
    ["TopMetal1", 1617.30, 619.24],
    ["TopMetal1", 1617.30, 539.24],
    ["TopMetal1", 1617.30, 459.24],
    ["TopMetal1", 1617.30, 379.24],
    ["TopMetal1", 1617.30, 299.24],
    ["TopMetal1", 1617.30, 219.24],
    ["TopMetal1", 1567.30, 1099.24],
    ["TopMetal1", 1567.30, 1019.24],
    ["TopMetal1", 1567.30, 939.24],
    ["TopMetal1", 1567.30, 859.24],
    ["TopMetal1", 1567.30, 779.24],
    ["TopMetal1", 1567.30, 699.24],
    ["TopMetal1", 1567.30, 619.24],
    ["TopMetal1", 1567.30, 539.24],
    ["TopMetal1", 1567.30, 459.24],
    ["TopMetal1", 1567.30, 379.24],
    ["TopMetal1", 1567.30, 299.24],
    ["TopMetal1", 1567.30, 219.24],
    ["TopMetal1", 1517.30, 1099.24],
    ["TopMetal1", 1517.30, 1019.24],
    ["TopMetal1", 1517.30, 939.24],
    ["TopMetal1", 1517.30, 859.24],
    ["TopMetal1", 1517.30, 779.24],
    ["TopMetal1", 1517.30, 699.24],
    ["TopMetal1", 1517.30, 619.24],
    ["TopMetal1", 1517.30, 539.24],
    ["TopMetal1", 1517.30, 459.24],
    ["TopMetal1", 1517.30, 379.24],
    ["TopMetal1", 1517.30, 299.24],
    ["TopMetal1", 1517.30, 219.24],
    ["TopMetal1", 1517.30, 139.24],
    ["TopMetal1", 1517.30, 59.24],
    ["TopMetal1", 1467.30, 1099.24],
    ["TopMetal1", 1467.30, 1019.24],
    ["TopMetal1", 1467.30, 939.24],
    ["TopMetal1", 1467.30, 859.24],
    ["TopMetal1", 1467.30, 779.24],
    ["TopMetal1", 1467.30, 699.24],
    ["TopMetal1", 1467.30, 619.24],
    ["TopMetal1", 1467.30, 539.24],
    ["TopMetal1", 1467.30, 459.24],
    ["TopMetal1", 1467.30, 379.24],
    ["TopMetal1", 1467.30, 299.24],
    ["TopMetal1", 1467.30, 219.24],
    ["TopMetal1", 1467.30, 139.24],
    ["TopMetal1", 1467.30, 59.24],
    ["TopMetal1", 1417.30, 1099.24],
    ["TopMetal1", 1417.30, 1019.24],
    ["TopMetal1", 1417.30, 939.24],
    ["TopMetal1", 1417.30, 859.24],
    ["TopMetal1", 1417.30, 779.24],
    ["TopMetal1", 1417.30, 699.24],
    ["TopMetal1", 1417.30, 619.24],
    ["TopMetal1", 1417.30, 539.24],
    ["TopMetal1", 1417.30, 459.24],
    ["TopMetal1", 1417.30, 379.24],
    ["TopMetal1", 1417.30, 299.24],
    ["TopMetal1", 1417.30, 219.24],
    ["TopMetal1", 1417.30, 139.24],
    ["TopMetal1", 1417.30, 59.24],
    ["TopMetal1", 1367.30, 1099.24],
    ["TopMetal1", 1367.30, 1019.24],
    ["TopMetal1", 1367.30, 939.24],
    ["TopMetal1", 1367.30, 859.24],
    ["TopMetal1", 1367.30, 779.24],
    ["TopMetal1", 1367.30, 699.24],
    ["TopMetal1", 1367.30, 619.24],
    ["TopMetal1", 1367.30, 539.24],
    ["TopMetal1", 1367.30, 459.24],
    ["TopMetal1", 1367.30, 379.24],
    ["TopMetal1", 1367.30, 299.24],
    ["TopMetal1", 1367.30, 219.24],
    ["TopMetal1", 1367.30, 139.24],
    ["TopMetal1", 1367.30, 59.24],
    ["TopMetal1", 1317.30, 1099.24],
    ["TopMetal1", 1317.30, 1019.24],
    ["TopMetal1", 1317.30, 939.24],
    ["TopMetal1", 1317.30, 859.24],
    ["TopMetal1", 1317.30, 779.24],
    ["TopMetal1", 1317.30, 699.24],
    ["TopMetal1", 1317.30, 619.24],
    ["TopMetal1", 1317.30, 539.24],
    ["TopMetal1", 1317.30, 459.24],
    ["TopMetal1", 1317.30, 379.24],
    ["TopMetal1", 1317.30, 299.24],
    ["TopMetal1", 1317.30, 219.24],
    ["TopMetal1", 1317.30, 139.24],
    ["TopMetal1", 1317.30, 59.24],
    ["TopMetal1", 1267.30, 1099.24],
    ["TopMetal1", 1267.30, 1019.24],
    ["TopMetal1", 1267.30, 939.24],
    ["TopMetal1", 1267.30, 859.24],
    ["TopMetal1", 1267.30, 779.24],
    ["TopMetal1", 1267.30, 699.24],
    ["TopMetal1", 1267.30, 619.24],
    ["TopMetal1", 1267.30, 539.24],
    ["TopMetal1", 1267.30, 459.24],
    ["TopMetal1", 1267.30, 379.24],
    ["TopMetal1", 1267.30, 299.24],
    ["TopMetal1", 1267.30, 219.24],
    ["TopMetal1", 1267.30, 139.24],
    ["TopMetal1", 1267.30, 59.24],
    ["TopMetal1", 1217.30, 1099.24],
    ["TopMetal1", 1217.30, 1019.24],
    ["TopMetal1", 1217.30, 939.24],
    ["TopMetal1", 1217.30, 859.24],
    ["TopMetal1", 1217.30, 779.24],
    ["TopMetal1", 1217.30, 699.24],
    ["TopMetal1", 1217.30, 619.24],
    ["TopMetal1", 1217.30, 539.24],
    ["TopMetal1", 1217.30, 459.24],
    ["TopMetal1", 1217.30, 379.24],
    ["TopMetal1", 1217.30, 299.24],
    ["TopMetal1", 1217.30, 219.24],
    ["TopMetal1", 1217.30, 139.24],
    ["TopMetal1", 1217.30, 59.24],
    ["TopMetal1", 1167.30, 1099.24],
    ["TopMetal1", 1167.30, 1019.24],
    ["TopMetal1", 1167.30, 939.24],
    ["TopMetal1", 1167.30, 859.24],
    ["TopMetal1", 1167.30, 779.24],
    ["TopMetal1", 1167.30, 699.24],
    ["TopMetal1", 1167.30, 619.24],
    ["TopMetal1", 1167.30, 539.24],
    ["TopMetal1", 1167.30, 459.24],
    ["TopMetal1", 1167.30, 379.24],
    ["TopMetal1", 1167.30, 299.24],
    ["TopMetal1", 1167.30, 219.24],
    ["TopMetal1", 1167.30, 139.24],
    ["TopMetal1", 1167.30, 59.24],
    ["TopMetal1", 1117.30, 1099.24],
    ["TopMetal1", 1117.30, 1019.24],
    ["TopMetal1", 1117.30, 939.24],
    ["TopMetal1", 1117.30, 859.24],
    ["TopMetal1", 1117.30, 779.24],
    ["TopMetal1", 1117.30, 699.24],
    ["TopMetal1", 1117.30, 619.24],
    ["TopMetal1", 1117.30, 539.24],
    ["TopMetal1", 1117.30, 459.24],
    ["TopMetal1", 1117.30, 379.24],
    ["TopMetal1", 1117.30, 299.24],
    ["TopMetal1", 1117.30, 219.24],
    ["TopMetal1", 1117.30, 139.24],
    ["TopMetal1", 1117.30, 59.24],
    ["TopMetal1", 1067.30, 1099.24],
    ["TopMetal1", 1067.30, 1019.24],
    ["TopMetal1", 1067.30, 939.24],
    ["TopMetal1", 1067.30, 859.24],
    ["TopMetal1", 1067.30, 779.24],
    ["TopMetal1", 1067.30, 699.24],
    ["TopMetal1", 1067.30, 619.24],
    ["TopMetal1", 1067.30, 539.24],
    ["TopMetal1", 1067.30, 459.24],
    ["TopMetal1", 1067.30, 379.24],
    ["TopMetal1", 1067.30, 299.24],
    ["TopMetal1", 1067.30, 219.24],
    ["TopMetal1", 1067.30, 139.24],
    ["TopMetal1", 1067.30, 59.24],
    ["TopMetal1", 1017.30, 1099.24],
    ["TopMetal1", 1017.30, 1019.24],
    ["TopMetal1", 1017.30, 939.24],
    ["TopMetal1", 1017.30, 859.24],
    ["TopMetal1", 1017.30, 779.24],
    ["TopMetal1", 1017.30, 699.24],
    ["TopMetal1", 1017.30, 619.24],
    ["TopMetal1", 1017.30, 539.24],
    ["TopMetal1", 1017.30, 459.24],
    ["TopMetal1", 1017.30, 379.24],
    ["TopMetal1", 1017.30, 299.24],
    ["TopMetal1", 1017.30, 219.24],
    ["TopMetal1", 1017.30, 139.24],
    ["TopMetal1", 1017.30, 59.24],
    ["TopMetal1", 967.30, 1099.24],
    ["TopMetal1", 967.30, 1019.24],
    ["TopMetal1", 967.30, 939.24],
    ["TopMetal1", 967.30, 859.24],
    ["TopMetal1", 967.30, 779.24],
    ["TopMetal1", 967.30, 699.24],
    ["TopMetal1", 967.30, 619.24],
    ["TopMetal1", 967.30, 539.24],
    ["TopMetal1", 967.30, 459.24],
    ["TopMetal1", 967.30, 379.24],
    ["TopMetal1", 967.30, 299.24],
    ["TopMetal1", 967.30, 219.24],
    ["TopMetal1", 967.30, 139.24],
    ["TopMetal1", 967.30, 59.24],
    ["TopMetal1", 917.30, 1099.24],
    ["TopMetal1", 917.30, 1019.24],
    ["TopMetal1", 917.30, 939.24],
    ["TopMetal1", 917.30, 859.24],
    ["TopMetal1", 917.30, 779.24],
    ["TopMetal1", 917.30, 699.24],
    ["TopMetal1", 917.30, 619.24],
    ["TopMetal1", 917.30, 539.24],
    ["TopMetal1", 917.30, 459.24],
    ["TopMetal1", 917.30, 379.24],
    ["TopMetal1", 917.30, 299.24],
    ["TopMetal1", 917.30, 219.24],
    ["TopMetal1", 917.30, 139.24],
    ["TopMetal1", 917.30, 59.24],
    ["TopMetal1", 867.30, 1099.24],
    ["TopMetal1", 867.30, 1019.24],
    ["TopMetal1", 867.30, 939.24],
    ["TopMetal1", 867.30, 859.24],
    ["TopMetal1", 867.30, 779.24],
    ["TopMetal1", 867.30, 699.24],
    ["TopMetal1", 867.30, 619.24],
    ["TopMetal1", 867.30, 539.24],
    ["TopMetal1", 867.30, 459.24],
    ["TopMetal1", 867.30, 379.24],
    ["TopMetal1", 867.30, 299.24],
    ["TopMetal1", 867.30, 219.24],
    ["TopMetal1", 867.30, 139.24],
    ["TopMetal1", 867.30, 59.24],
    ["TopMetal1", 817.30, 1099.24],
    ["TopMetal1", 817.30, 1019.24],
    ["TopMetal1", 817.30, 939.24],
    ["TopMetal1", 817.30, 859.24],
    ["TopMetal1", 817.30, 779.24],
    ["TopMetal1", 817.30, 699.24],
    ["TopMetal1", 817.30, 619.24],
    ["TopMetal1", 817.30, 539.24],
    ["TopMetal1", 817.30, 459.24],
    ["TopMetal1", 817.30, 379.24],
    ["TopMetal1", 817.30, 299.24],
    ["TopMetal1", 817.30, 219.24],
    ["TopMetal1", 817.30, 139.24],
    ["TopMetal1", 817.30, 59.24],
    ["TopMetal1", 767.30, 1099.24],
    ["TopMetal1", 767.30, 1019.24],
    ["TopMetal1", 767.30, 939.24],
    ["TopMetal1", 767.30, 859.24],
    ["TopMetal1", 767.30, 779.24],
    ["TopMetal1", 767.30, 699.24],
    ["TopMetal1", 767.30, 619.24],
    ["TopMetal1", 767.30, 539.24],
    ["TopMetal1", 767.30, 459.24],
    ["TopMetal1", 767.30, 379.24],
    ["TopMetal1", 767.30, 299.24],
    ["TopMetal1", 767.30, 219.24],
    ["TopMetal1", 767.30, 139.24],
    ["TopMetal1", 767.30, 59.24],
    ["TopMetal1", 717.30, 1099.24],
    ["TopMetal1", 717.30, 1019.24],
    ["TopMetal1", 717.30, 939.24],
    ["TopMetal1", 717.30, 859.24],
    ["TopMetal1", 717.30, 779.24],
    ["TopMetal1", 717.30, 699.24],
    ["TopMetal1", 717.30, 619.24],
    ["TopMetal1", 717.30, 539.24],
    ["TopMetal1", 717.30, 459.24],
    ["TopMetal1", 717.30, 379.24],
    ["TopMetal1", 717.30, 299.24],
    ["TopMetal1", 717.30, 219.24],
    ["TopMetal1", 717.30, 139.24],
    ["TopMetal1", 717.30, 59.24],
    ["TopMetal1", 667.30, 1099.24],
    ["TopMetal1", 667.30, 1019.24],
    ["TopMetal1", 667.30, 939.24],
    ["TopMetal1", 667.30, 859.24],
    ["TopMetal1", 667.30, 779.24],
    ["TopMetal1", 667.30, 699.24],
    ["TopMetal1", 667.30, 619.24],
    ["TopMetal1", 667.30, 539.24],
    ["TopMetal1", 667.30, 459.24],
    ["TopMetal1", 667.30, 379.24],
    ["TopMetal1", 667.30, 299.24],
    ["TopMetal1", 667.30, 219.24],
    ["TopMetal1", 667.30, 139.24],
    ["TopMetal1", 667.30, 59.24],
    ["TopMetal1", 617.30, 1099.24],
    ["TopMetal1", 617.30, 1019.24],
    ["TopMetal1", 617.30, 939.24],
    ["TopMetal1", 617.30, 859.24],
    ["TopMetal1", 617.30, 779.24],
    ["TopMetal1", 617.30, 699.24],
    ["TopMetal1", 617.30, 619.24],
    ["TopMetal1", 617.30, 539.24],
    ["TopMetal1", 617.30, 459.24],
    ["TopMetal1", 617.30, 379.24],
    ["TopMetal1", 617.30, 299.24],
    ["TopMetal1", 617.30, 219.24],
    ["TopMetal1", 617.30, 139.24],
    ["TopMetal1", 617.30, 59.24],
    ["TopMetal1", 567.30, 1099.24],
    ["TopMetal1", 567.30, 1019.24],
    ["TopMetal1", 567.30, 939.24],
    ["TopMetal1", 567.30, 859.24],
    ["TopMetal1", 567.30, 779.24],
    ["TopMetal1", 567.30, 699.24],
    ["TopMetal1", 567.30, 619.24],
    ["TopMetal1", 567.30, 539.24],
    ["TopMetal1", 567.30, 459.24],
    ["TopMetal1", 567.30, 379.24],
    ["TopMetal1", 567.30, 299.24],
    ["TopMetal1", 567.30, 219.24],
    ["TopMetal1", 567.30, 139.24],
    ["TopMetal1", 567.30, 59.24],
    ["TopMetal1", 517.30, 1099.24],
    ["TopMetal1", 517.30, 1019.24],
    ["TopMetal1", 517.30, 939.24],
    ["TopMetal1", 517.30, 859.24],
    ["TopMetal1", 517.30, 779.24],
    ["TopMetal1", 517.30, 699.24],
    ["TopMetal1", 517.30, 619.24],
    ["TopMetal1", 517.30, 539.24],
    ["TopMetal1", 517.30, 459.24],
    ["TopMetal1", 517.30, 379.24],
    ["TopMetal1", 517.30, 299.24],
    ["TopMetal1", 517.30, 219.24],
    ["TopMetal1", 517.30, 139.24],
    ["TopMetal1", 517.30, 59.24],
    ["TopMetal1", 467.30, 1099.24],
    ["TopMetal1", 467.30, 1019.24],
    ["TopMetal1", 467.30, 939.24],
    ["TopMetal1", 467.30, 859.24],
    ["TopMetal1", 467.30, 779.24],
    ["TopMetal1", 467.30, 699.24],
    ["TopMetal1", 467.30, 619.24],
    ["TopMetal1", 467.30, 539.24],
    ["TopMetal1", 467.30, 459.24],
    ["TopMetal1", 467.30, 379.24],
    ["TopMetal1", 467.30, 299.24],
    ["TopMetal1", 467.30, 219.24],
    ["TopMetal1", 467.30, 139.24],
    ["TopMetal1", 467.30, 59.24],
    ["TopMetal1", 417.30, 1099.24],
    ["TopMetal1", 417.30, 1019.24],
    ["TopMetal1", 417.30, 939.24],
    ["TopMetal1", 417.30, 859.24],
    ["TopMetal1", 417.30, 779.24],
    ["TopMetal1", 417.30, 699.24],
    ["TopMetal1", 417.30, 619.24],
    ["TopMetal1", 417.30, 539.24],
    ["TopMetal1", 417.30, 459.24],
    ["TopMetal1", 417.30, 379.24],
    ["TopMetal1", 417.30, 299.24],
    ["TopMetal1", 417.30, 219.24],
    ["TopMetal1", 417.30, 139.24],
    ["TopMetal1", 417.30, 59.24],
    ["TopMetal1", 367.30, 1099.24],
    ["TopMetal1", 367.30, 1019.24],
    ["TopMetal1", 367.30, 939.24],
    ["TopMetal1", 367.30, 859.24],
    ["TopMetal1", 367.30, 779.24],
    ["TopMetal1", 367.30, 699.24],
    ["TopMetal1", 367.30, 619.24],
    ["TopMetal1", 367.30, 539.24],
    ["TopMetal1", 367.30, 459.24],
    ["TopMetal1", 367.30, 379.24],
    ["TopMetal1", 367.30, 299.24],
    ["TopMetal1", 367.30, 219.24],
    ["TopMetal1", 367.30, 139.24],
    ["TopMetal1", 367.30, 59.24],
    ["TopMetal1", 317.30, 1099.24],
    ["TopMetal1", 317.30, 1019.24],
    ["TopMetal1", 317.30, 939.24],
    ["TopMetal1", 317.30, 859.24],
    ["TopMetal1", 317.30, 779.24],
    ["TopMetal1", 317.30, 699.24],
    ["TopMetal1", 317.30, 619.24],
    ["TopMetal1", 317.30, 539.24],
    ["TopMetal1", 317.30, 459.24],
    ["TopMetal1", 317.30, 379.24],
    ["TopMetal1", 317.30, 299.24],
    ["TopMetal1", 317.30, 219.24],
    ["TopMetal1", 317.30, 139.24],
    ["TopMetal1", 317.30, 59.24],
    ["TopMetal1", 267.30, 1099.24],
    ["TopMetal1", 267.30, 1019.24],
    ["TopMetal1", 267.30, 939.24],
    ["TopMetal1", 267.30, 859.24],
    ["TopMetal1", 267.30, 779.24],
    ["TopMetal1", 267.30, 699.24],
    ["TopMetal1", 267.30, 619.24],
    ["TopMetal1", 267.30, 539.24],
    ["TopMetal1", 267.30, 459.24],
    ["TopMetal1", 267.30, 379.24],
    ["TopMetal1", 267.30, 299.24],
    ["TopMetal1", 267.30, 219.24],
    ["TopMetal1", 267.30, 139.24],
    ["TopMetal1", 267.30, 59.24],
    ["TopMetal1", 217.30, 1099.24],
    ["TopMetal1", 217.30, 1019.24],
    ["TopMetal1", 217.30, 939.24],
    ["TopMetal1", 217.30, 859.24],
    ["TopMetal1", 217.30, 779.24],
    ["TopMetal1", 217.30, 699.24],
    ["TopMetal1", 217.30, 619.24],
    ["TopMetal1", 217.30, 539.24],
    ["TopMetal1", 217.30, 459.24],
    ["TopMetal1", 217.30, 379.24],
    ["TopMetal1", 217.30, 299.24],
    ["TopMetal1", 217.30, 219.24],
    ["TopMetal1", 217.30, 139.24],
    ["TopMetal1", 217.30, 59.24],
    ["TopMetal1", 167.30, 1099.24],
    ["TopMetal1", 167.30, 1019.24],
    ["TopMetal1", 167.30, 939.24],
    ["TopMetal1", 167.30, 859.24],
    ["TopMetal1", 167.30, 779.24],
    ["TopMetal1", 167.30, 699.24],
    ["TopMetal1", 167.30, 619.24],
    ["TopMetal1", 167.30, 539.24],
    ["TopMetal1", 167.30, 459.24],
    ["TopMetal1", 167.30, 379.24],
    ["TopMetal1", 167.30, 299.24],
    ["TopMetal1", 167.30, 219.24],
    ["TopMetal1", 167.30, 139.24],
    ["TopMetal1", 167.30, 59.24],
    ["TopMetal1", 117.30, 1099.24],
    ["TopMetal1", 117.30, 1019.24],
    ["TopMetal1", 117.30, 939.24],
    ["TopMetal1", 117.30, 859.24],
    ["TopMetal1", 117.30, 779.24],
    ["TopMetal1", 117.30, 699.24],
    ["TopMetal1", 117.30, 619.24],
    ["TopMetal1", 117.30, 539.24],
    ["TopMetal1", 117.30, 459.24],
    ["TopMetal1", 117.30, 379.24],
    ["TopMetal1", 117.30, 299.24],
    ["TopMetal1", 117.30, 219.24],
    ["TopMetal1", 117.30, 139.24],
    ["TopMetal1", 117.30, 59.24],
]
# End of feed points
