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

# The slice is fed where the top's TopMetal2 comb crosses its TopMetal1 straps,
# for the placement that leaves the load farthest from the feed.
# Feed points, written by flow/tru_slice/ir_sources.tcl
# VDD_CAP as placed in R180, 475 points
sources.VDD_CAP = [
    ["TopMetal1", 1642.30, 201.64],
    ["TopMetal1", 1642.30, 221.64],
    ["TopMetal1", 1642.30, 241.64],
    ["TopMetal1", 1642.30, 261.64],
    ["TopMetal1", 1642.30, 281.64],
    ["TopMetal1", 1642.30, 301.64],
    ["TopMetal1", 1642.30, 321.64],
    ["TopMetal1", 1642.30, 341.64],
    ["TopMetal1", 1642.30, 361.64],
    ["TopMetal1", 1642.30, 381.64],
    ["TopMetal1", 1642.30, 401.64],
    ["TopMetal1", 1642.30, 421.64],
    ["TopMetal1", 1642.30, 441.64],
    ["TopMetal1", 1642.30, 461.64],
    ["TopMetal1", 1642.30, 481.64],
    ["TopMetal1", 1642.30, 501.64],
    ["TopMetal1", 1642.30, 521.64],
    ["TopMetal1", 1642.30, 541.64],
    ["TopMetal1", 1642.30, 561.64],
    ["TopMetal1", 1642.30, 581.64],
    ["TopMetal1", 1642.30, 601.64],
    ["TopMetal1", 1642.30, 621.64],
    ["TopMetal1", 1642.30, 641.64],
    ["TopMetal1", 1642.30, 661.64],
    ["TopMetal1", 1642.30, 681.64],
    ["TopMetal1", 1642.30, 701.64],
    ["TopMetal1", 1642.30, 721.64],
    ["TopMetal1", 1642.30, 741.64],
    ["TopMetal1", 1642.30, 761.64],
    ["TopMetal1", 1642.30, 781.64],
    ["TopMetal1", 1642.30, 801.64],
    ["TopMetal1", 1642.30, 821.64],
    ["TopMetal1", 1642.30, 841.64],
    ["TopMetal1", 1642.30, 861.64],
    ["TopMetal1", 1642.30, 881.64],
    ["TopMetal1", 1642.30, 901.64],
    ["TopMetal1", 1642.30, 921.64],
    ["TopMetal1", 1642.30, 941.64],
    ["TopMetal1", 1642.30, 961.64],
    ["TopMetal1", 1642.30, 981.64],
    ["TopMetal1", 1642.30, 1001.64],
    ["TopMetal1", 1642.30, 1021.64],
    ["TopMetal1", 1642.30, 1041.64],
    ["TopMetal1", 1642.30, 1061.64],
    ["TopMetal1", 1642.30, 1081.64],
    ["TopMetal1", 1642.30, 1101.64],
    ["TopMetal1", 1642.30, 1121.64],
    ["TopMetal1", 1592.30, 1101.44],
    ["TopMetal1", 1592.30, 1021.44],
    ["TopMetal1", 1592.30, 941.44],
    ["TopMetal1", 1592.30, 861.44],
    ["TopMetal1", 1592.30, 781.44],
    ["TopMetal1", 1592.30, 701.44],
    ["TopMetal1", 1592.30, 621.44],
    ["TopMetal1", 1592.30, 541.44],
    ["TopMetal1", 1592.30, 461.44],
    ["TopMetal1", 1592.30, 381.44],
    ["TopMetal1", 1592.30, 301.44],
    ["TopMetal1", 1592.30, 221.44],
    ["TopMetal1", 1542.30, 1101.44],
    ["TopMetal1", 1542.30, 1021.44],
    ["TopMetal1", 1542.30, 941.44],
    ["TopMetal1", 1542.30, 861.44],
    ["TopMetal1", 1542.30, 781.44],
    ["TopMetal1", 1542.30, 701.44],
    ["TopMetal1", 1542.30, 621.44],
    ["TopMetal1", 1542.30, 541.44],
    ["TopMetal1", 1542.30, 461.44],
    ["TopMetal1", 1542.30, 381.44],
    ["TopMetal1", 1542.30, 301.44],
    ["TopMetal1", 1542.30, 221.44],
    ["TopMetal1", 1492.30, 1101.44],
    ["TopMetal1", 1492.30, 1021.44],
    ["TopMetal1", 1492.30, 941.44],
    ["TopMetal1", 1492.30, 861.44],
    ["TopMetal1", 1492.30, 781.44],
    ["TopMetal1", 1492.30, 701.44],
    ["TopMetal1", 1492.30, 621.44],
    ["TopMetal1", 1492.30, 541.44],
    ["TopMetal1", 1492.30, 461.44],
    ["TopMetal1", 1492.30, 381.44],
    ["TopMetal1", 1492.30, 301.44],
    ["TopMetal1", 1492.30, 221.44],
    ["TopMetal1", 1442.30, 1101.44],
    ["TopMetal1", 1442.30, 1021.44],
    ["TopMetal1", 1442.30, 941.44],
    ["TopMetal1", 1442.30, 861.44],
    ["TopMetal1", 1442.30, 781.44],
    ["TopMetal1", 1442.30, 701.44],
    ["TopMetal1", 1442.30, 621.44],
    ["TopMetal1", 1442.30, 541.44],
    ["TopMetal1", 1442.30, 461.44],
    ["TopMetal1", 1442.30, 381.44],
    ["TopMetal1", 1442.30, 301.44],
    ["TopMetal1", 1442.30, 221.44],
    ["TopMetal1", 1442.30, 141.44],
    ["TopMetal1", 1442.30, 61.44],
    ["TopMetal1", 1392.30, 1101.44],
    ["TopMetal1", 1392.30, 1021.44],
    ["TopMetal1", 1392.30, 941.44],
    ["TopMetal1", 1392.30, 861.44],
    ["TopMetal1", 1392.30, 781.44],
    ["TopMetal1", 1392.30, 701.44],
    ["TopMetal1", 1392.30, 621.44],
    ["TopMetal1", 1392.30, 541.44],
    ["TopMetal1", 1392.30, 461.44],
    ["TopMetal1", 1392.30, 381.44],
    ["TopMetal1", 1392.30, 301.44],
    ["TopMetal1", 1392.30, 221.44],
    ["TopMetal1", 1392.30, 141.44],
    ["TopMetal1", 1392.30, 61.44],
    ["TopMetal1", 1342.30, 1101.44],
    ["TopMetal1", 1342.30, 1021.44],
    ["TopMetal1", 1342.30, 941.44],
    ["TopMetal1", 1342.30, 861.44],
    ["TopMetal1", 1342.30, 781.44],
    ["TopMetal1", 1342.30, 701.44],
    ["TopMetal1", 1342.30, 621.44],
    ["TopMetal1", 1342.30, 541.44],
    ["TopMetal1", 1342.30, 461.44],
    ["TopMetal1", 1342.30, 381.44],
    ["TopMetal1", 1342.30, 301.44],
    ["TopMetal1", 1342.30, 221.44],
    ["TopMetal1", 1342.30, 141.44],
    ["TopMetal1", 1342.30, 61.44],
    ["TopMetal1", 1292.30, 1101.44],
    ["TopMetal1", 1292.30, 1021.44],
    ["TopMetal1", 1292.30, 941.44],
    ["TopMetal1", 1292.30, 861.44],
    ["TopMetal1", 1292.30, 781.44],
    ["TopMetal1", 1292.30, 701.44],
    ["TopMetal1", 1292.30, 621.44],
    ["TopMetal1", 1292.30, 541.44],
    ["TopMetal1", 1292.30, 461.44],
    ["TopMetal1", 1292.30, 381.44],
    ["TopMetal1", 1292.30, 301.44],
    ["TopMetal1", 1292.30, 221.44],
    ["TopMetal1", 1292.30, 141.44],
    ["TopMetal1", 1292.30, 61.44],
    ["TopMetal1", 1242.30, 1101.44],
    ["TopMetal1", 1242.30, 1021.44],
    ["TopMetal1", 1242.30, 941.44],
    ["TopMetal1", 1242.30, 861.44],
    ["TopMetal1", 1242.30, 781.44],
    ["TopMetal1", 1242.30, 701.44],
    ["TopMetal1", 1242.30, 621.44],
    ["TopMetal1", 1242.30, 541.44],
    ["TopMetal1", 1242.30, 461.44],
    ["TopMetal1", 1242.30, 381.44],
    ["TopMetal1", 1242.30, 301.44],
    ["TopMetal1", 1242.30, 221.44],
    ["TopMetal1", 1242.30, 141.44],
    ["TopMetal1", 1242.30, 61.44],
    ["TopMetal1", 1192.30, 1101.44],
    ["TopMetal1", 1192.30, 1021.44],
    ["TopMetal1", 1192.30, 941.44],
    ["TopMetal1", 1192.30, 861.44],
    ["TopMetal1", 1192.30, 781.44],
    ["TopMetal1", 1192.30, 701.44],
    ["TopMetal1", 1192.30, 621.44],
    ["TopMetal1", 1192.30, 541.44],
    ["TopMetal1", 1192.30, 461.44],
    ["TopMetal1", 1192.30, 381.44],
    ["TopMetal1", 1192.30, 301.44],
    ["TopMetal1", 1192.30, 221.44],
    ["TopMetal1", 1192.30, 141.44],
    ["TopMetal1", 1192.30, 61.44],
    ["TopMetal1", 1142.30, 1101.44],
    ["TopMetal1", 1142.30, 1021.44],
    ["TopMetal1", 1142.30, 941.44],
    ["TopMetal1", 1142.30, 861.44],
    ["TopMetal1", 1142.30, 781.44],
    ["TopMetal1", 1142.30, 701.44],
    ["TopMetal1", 1142.30, 621.44],
    ["TopMetal1", 1142.30, 541.44],
    ["TopMetal1", 1142.30, 461.44],
    ["TopMetal1", 1142.30, 381.44],
    ["TopMetal1", 1142.30, 301.44],
    ["TopMetal1", 1142.30, 221.44],
    ["TopMetal1", 1142.30, 141.44],
    ["TopMetal1", 1142.30, 61.44],
    ["TopMetal1", 1092.30, 1101.44],
    ["TopMetal1", 1092.30, 1021.44],
    ["TopMetal1", 1092.30, 941.44],
    ["TopMetal1", 1092.30, 861.44],
    ["TopMetal1", 1092.30, 781.44],
    ["TopMetal1", 1092.30, 701.44],
    ["TopMetal1", 1092.30, 621.44],
    ["TopMetal1", 1092.30, 541.44],
    ["TopMetal1", 1092.30, 461.44],
    ["TopMetal1", 1092.30, 381.44],
    ["TopMetal1", 1092.30, 301.44],
    ["TopMetal1", 1092.30, 221.44],
    ["TopMetal1", 1092.30, 141.44],
    ["TopMetal1", 1092.30, 61.44],
    ["TopMetal1", 1042.30, 1101.44],
    ["TopMetal1", 1042.30, 1021.44],
    ["TopMetal1", 1042.30, 941.44],
    ["TopMetal1", 1042.30, 861.44],
    ["TopMetal1", 1042.30, 781.44],
    ["TopMetal1", 1042.30, 701.44],
    ["TopMetal1", 1042.30, 621.44],
    ["TopMetal1", 1042.30, 541.44],
    ["TopMetal1", 1042.30, 461.44],
    ["TopMetal1", 1042.30, 381.44],
    ["TopMetal1", 1042.30, 301.44],
    ["TopMetal1", 1042.30, 221.44],
    ["TopMetal1", 1042.30, 141.44],
    ["TopMetal1", 1042.30, 61.44],
    ["TopMetal1", 992.30, 1101.44],
    ["TopMetal1", 992.30, 1021.44],
    ["TopMetal1", 992.30, 941.44],
    ["TopMetal1", 992.30, 861.44],
    ["TopMetal1", 992.30, 781.44],
    ["TopMetal1", 992.30, 701.44],
    ["TopMetal1", 992.30, 621.44],
    ["TopMetal1", 992.30, 541.44],
    ["TopMetal1", 992.30, 461.44],
    ["TopMetal1", 992.30, 381.44],
    ["TopMetal1", 992.30, 301.44],
    ["TopMetal1", 992.30, 221.44],
    ["TopMetal1", 992.30, 141.44],
    ["TopMetal1", 992.30, 61.44],
    ["TopMetal1", 942.30, 1101.44],
    ["TopMetal1", 942.30, 1021.44],
    ["TopMetal1", 942.30, 941.44],
    ["TopMetal1", 942.30, 861.44],
    ["TopMetal1", 942.30, 781.44],
    ["TopMetal1", 942.30, 701.44],
    ["TopMetal1", 942.30, 621.44],
    ["TopMetal1", 942.30, 541.44],
    ["TopMetal1", 942.30, 461.44],
    ["TopMetal1", 942.30, 381.44],
    ["TopMetal1", 942.30, 301.44],
    ["TopMetal1", 942.30, 221.44],
    ["TopMetal1", 942.30, 141.44],
    ["TopMetal1", 942.30, 61.44],
    ["TopMetal1", 892.30, 1101.44],
    ["TopMetal1", 892.30, 1021.44],
    ["TopMetal1", 892.30, 941.44],
    ["TopMetal1", 892.30, 861.44],
    ["TopMetal1", 892.30, 781.44],
    ["TopMetal1", 892.30, 701.44],
    ["TopMetal1", 892.30, 621.44],
    ["TopMetal1", 892.30, 541.44],
    ["TopMetal1", 892.30, 461.44],
    ["TopMetal1", 892.30, 381.44],
    ["TopMetal1", 892.30, 301.44],
    ["TopMetal1", 892.30, 221.44],
    ["TopMetal1", 892.30, 141.44],
    ["TopMetal1", 892.30, 61.44],
    ["TopMetal1", 842.30, 1101.44],
    ["TopMetal1", 842.30, 1021.44],
    ["TopMetal1", 842.30, 941.44],
    ["TopMetal1", 842.30, 861.44],
    ["TopMetal1", 842.30, 781.44],
    ["TopMetal1", 842.30, 701.44],
    ["TopMetal1", 842.30, 621.44],
    ["TopMetal1", 842.30, 541.44],
    ["TopMetal1", 842.30, 461.44],
    ["TopMetal1", 842.30, 381.44],
    ["TopMetal1", 842.30, 301.44],
    ["TopMetal1", 842.30, 221.44],
    ["TopMetal1", 842.30, 141.44],
    ["TopMetal1", 842.30, 61.44],
    ["TopMetal1", 792.30, 1101.44],
    ["TopMetal1", 792.30, 1021.44],
    ["TopMetal1", 792.30, 941.44],
    ["TopMetal1", 792.30, 861.44],
    ["TopMetal1", 792.30, 781.44],
    ["TopMetal1", 792.30, 701.44],
    ["TopMetal1", 792.30, 621.44],
    ["TopMetal1", 792.30, 541.44],
    ["TopMetal1", 792.30, 461.44],
    ["TopMetal1", 792.30, 381.44],
    ["TopMetal1", 792.30, 301.44],
    ["TopMetal1", 792.30, 221.44],
    ["TopMetal1", 792.30, 141.44],
    ["TopMetal1", 792.30, 61.44],
    ["TopMetal1", 742.30, 1101.44],
    ["TopMetal1", 742.30, 1021.44],
    ["TopMetal1", 742.30, 941.44],
    ["TopMetal1", 742.30, 861.44],
    ["TopMetal1", 742.30, 781.44],
    ["TopMetal1", 742.30, 701.44],
    ["TopMetal1", 742.30, 621.44],
    ["TopMetal1", 742.30, 541.44],
    ["TopMetal1", 742.30, 461.44],
    ["TopMetal1", 742.30, 381.44],
    ["TopMetal1", 742.30, 301.44],
    ["TopMetal1", 742.30, 221.44],
    ["TopMetal1", 742.30, 141.44],
    ["TopMetal1", 742.30, 61.44],
    ["TopMetal1", 692.30, 1101.44],
    ["TopMetal1", 692.30, 1021.44],
    ["TopMetal1", 692.30, 941.44],
    ["TopMetal1", 692.30, 861.44],
    ["TopMetal1", 692.30, 781.44],
    ["TopMetal1", 692.30, 701.44],
    ["TopMetal1", 692.30, 621.44],
    ["TopMetal1", 692.30, 541.44],
    ["TopMetal1", 692.30, 461.44],
    ["TopMetal1", 692.30, 381.44],
    ["TopMetal1", 692.30, 301.44],
    ["TopMetal1", 692.30, 221.44],
    ["TopMetal1", 692.30, 141.44],
    ["TopMetal1", 692.30, 61.44],
    ["TopMetal1", 642.30, 1101.44],
    ["TopMetal1", 642.30, 1021.44],
    ["TopMetal1", 642.30, 941.44],
    ["TopMetal1", 642.30, 861.44],
    ["TopMetal1", 642.30, 781.44],
    ["TopMetal1", 642.30, 701.44],
    ["TopMetal1", 642.30, 621.44],
    ["TopMetal1", 642.30, 541.44],
    ["TopMetal1", 642.30, 461.44],
    ["TopMetal1", 642.30, 381.44],
    ["TopMetal1", 642.30, 301.44],
    ["TopMetal1", 642.30, 221.44],
    ["TopMetal1", 642.30, 141.44],
    ["TopMetal1", 642.30, 61.44],
    ["TopMetal1", 592.30, 1101.44],
    ["TopMetal1", 592.30, 1021.44],
    ["TopMetal1", 592.30, 941.44],
    ["TopMetal1", 592.30, 861.44],
    ["TopMetal1", 592.30, 781.44],
    ["TopMetal1", 592.30, 701.44],
    ["TopMetal1", 592.30, 621.44],
    ["TopMetal1", 592.30, 541.44],
    ["TopMetal1", 592.30, 461.44],
    ["TopMetal1", 592.30, 381.44],
    ["TopMetal1", 592.30, 301.44],
    ["TopMetal1", 592.30, 221.44],
    ["TopMetal1", 592.30, 141.44],
    ["TopMetal1", 592.30, 61.44],
    ["TopMetal1", 542.30, 1101.44],
    ["TopMetal1", 542.30, 1021.44],
    ["TopMetal1", 542.30, 941.44],
    ["TopMetal1", 542.30, 861.44],
    ["TopMetal1", 542.30, 781.44],
    ["TopMetal1", 542.30, 701.44],
    ["TopMetal1", 542.30, 621.44],
    ["TopMetal1", 542.30, 541.44],
    ["TopMetal1", 542.30, 461.44],
    ["TopMetal1", 542.30, 381.44],
    ["TopMetal1", 542.30, 301.44],
    ["TopMetal1", 542.30, 221.44],
    ["TopMetal1", 542.30, 141.44],
    ["TopMetal1", 542.30, 61.44],
    ["TopMetal1", 492.30, 1101.44],
    ["TopMetal1", 492.30, 1021.44],
    ["TopMetal1", 492.30, 941.44],
    ["TopMetal1", 492.30, 861.44],
    ["TopMetal1", 492.30, 781.44],
    ["TopMetal1", 492.30, 701.44],
    ["TopMetal1", 492.30, 621.44],
    ["TopMetal1", 492.30, 541.44],
    ["TopMetal1", 492.30, 461.44],
    ["TopMetal1", 492.30, 381.44],
    ["TopMetal1", 492.30, 301.44],
    ["TopMetal1", 492.30, 221.44],
    ["TopMetal1", 492.30, 141.44],
    ["TopMetal1", 492.30, 61.44],
    ["TopMetal1", 442.30, 1101.44],
    ["TopMetal1", 442.30, 1021.44],
    ["TopMetal1", 442.30, 941.44],
    ["TopMetal1", 442.30, 861.44],
    ["TopMetal1", 442.30, 781.44],
    ["TopMetal1", 442.30, 701.44],
    ["TopMetal1", 442.30, 621.44],
    ["TopMetal1", 442.30, 541.44],
    ["TopMetal1", 442.30, 461.44],
    ["TopMetal1", 442.30, 381.44],
    ["TopMetal1", 442.30, 301.44],
    ["TopMetal1", 442.30, 221.44],
    ["TopMetal1", 442.30, 141.44],
    ["TopMetal1", 442.30, 61.44],
    ["TopMetal1", 392.30, 1101.44],
    ["TopMetal1", 392.30, 1021.44],
    ["TopMetal1", 392.30, 941.44],
    ["TopMetal1", 392.30, 861.44],
    ["TopMetal1", 392.30, 781.44],
    ["TopMetal1", 392.30, 701.44],
    ["TopMetal1", 392.30, 621.44],
    ["TopMetal1", 392.30, 541.44],
    ["TopMetal1", 392.30, 461.44],
    ["TopMetal1", 392.30, 381.44],
    ["TopMetal1", 392.30, 301.44],
    ["TopMetal1", 392.30, 221.44],
    ["TopMetal1", 392.30, 141.44],
    ["TopMetal1", 392.30, 61.44],
    ["TopMetal1", 342.30, 1101.44],
    ["TopMetal1", 342.30, 1021.44],
    ["TopMetal1", 342.30, 941.44],
    ["TopMetal1", 342.30, 861.44],
    ["TopMetal1", 342.30, 781.44],
    ["TopMetal1", 342.30, 701.44],
    ["TopMetal1", 342.30, 621.44],
    ["TopMetal1", 342.30, 541.44],
    ["TopMetal1", 342.30, 461.44],
    ["TopMetal1", 342.30, 381.44],
    ["TopMetal1", 342.30, 301.44],
    ["TopMetal1", 342.30, 221.44],
    ["TopMetal1", 342.30, 141.44],
    ["TopMetal1", 342.30, 61.44],
    ["TopMetal1", 292.30, 1101.44],
    ["TopMetal1", 292.30, 1021.44],
    ["TopMetal1", 292.30, 941.44],
    ["TopMetal1", 292.30, 861.44],
    ["TopMetal1", 292.30, 781.44],
    ["TopMetal1", 292.30, 701.44],
    ["TopMetal1", 292.30, 621.44],
    ["TopMetal1", 292.30, 541.44],
    ["TopMetal1", 292.30, 461.44],
    ["TopMetal1", 292.30, 381.44],
    ["TopMetal1", 292.30, 301.44],
    ["TopMetal1", 292.30, 221.44],
    ["TopMetal1", 292.30, 141.44],
    ["TopMetal1", 292.30, 61.44],
    ["TopMetal1", 242.30, 1101.44],
    ["TopMetal1", 242.30, 1021.44],
    ["TopMetal1", 242.30, 941.44],
    ["TopMetal1", 242.30, 861.44],
    ["TopMetal1", 242.30, 781.44],
    ["TopMetal1", 242.30, 701.44],
    ["TopMetal1", 242.30, 621.44],
    ["TopMetal1", 242.30, 541.44],
    ["TopMetal1", 242.30, 461.44],
    ["TopMetal1", 242.30, 381.44],
    ["TopMetal1", 242.30, 301.44],
    ["TopMetal1", 242.30, 221.44],
    ["TopMetal1", 242.30, 141.44],
    ["TopMetal1", 242.30, 61.44],
    ["TopMetal1", 192.30, 1101.44],
    ["TopMetal1", 192.30, 1021.44],
    ["TopMetal1", 192.30, 941.44],
    ["TopMetal1", 192.30, 861.44],
    ["TopMetal1", 192.30, 781.44],
    ["TopMetal1", 192.30, 701.44],
    ["TopMetal1", 192.30, 621.44],
    ["TopMetal1", 192.30, 541.44],
    ["TopMetal1", 192.30, 461.44],
    ["TopMetal1", 192.30, 381.44],
    ["TopMetal1", 192.30, 301.44],
    ["TopMetal1", 192.30, 221.44],
    ["TopMetal1", 192.30, 141.44],
    ["TopMetal1", 192.30, 61.44],
    ["TopMetal1", 142.30, 1101.44],
    ["TopMetal1", 142.30, 1021.44],
    ["TopMetal1", 142.30, 941.44],
    ["TopMetal1", 142.30, 861.44],
    ["TopMetal1", 142.30, 781.44],
    ["TopMetal1", 142.30, 701.44],
    ["TopMetal1", 142.30, 621.44],
    ["TopMetal1", 142.30, 541.44],
    ["TopMetal1", 142.30, 461.44],
    ["TopMetal1", 142.30, 381.44],
    ["TopMetal1", 142.30, 301.44],
    ["TopMetal1", 142.30, 221.44],
    ["TopMetal1", 142.30, 141.44],
    ["TopMetal1", 142.30, 61.44],
    ["TopMetal1", 92.30, 1101.44],
    ["TopMetal1", 92.30, 1021.44],
    ["TopMetal1", 92.30, 941.44],
    ["TopMetal1", 92.30, 861.44],
    ["TopMetal1", 92.30, 781.44],
    ["TopMetal1", 92.30, 701.44],
    ["TopMetal1", 92.30, 621.44],
    ["TopMetal1", 92.30, 541.44],
    ["TopMetal1", 92.30, 461.44],
    ["TopMetal1", 92.30, 381.44],
    ["TopMetal1", 92.30, 301.44],
    ["TopMetal1", 92.30, 221.44],
    ["TopMetal1", 92.30, 141.44],
    ["TopMetal1", 92.30, 61.44],
]
# VSS as placed in R0, 510 points
sources.VSS = [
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
    ["TopMetal1", 1617.30, 201.64],
    ["TopMetal1", 1617.30, 221.64],
    ["TopMetal1", 1617.30, 241.64],
    ["TopMetal1", 1617.30, 261.64],
    ["TopMetal1", 1617.30, 281.64],
    ["TopMetal1", 1617.30, 301.64],
    ["TopMetal1", 1617.30, 321.64],
    ["TopMetal1", 1617.30, 341.64],
    ["TopMetal1", 1617.30, 361.64],
    ["TopMetal1", 1617.30, 381.64],
    ["TopMetal1", 1617.30, 401.64],
    ["TopMetal1", 1617.30, 421.64],
    ["TopMetal1", 1617.30, 441.64],
    ["TopMetal1", 1617.30, 461.64],
    ["TopMetal1", 1617.30, 481.64],
    ["TopMetal1", 1617.30, 501.64],
    ["TopMetal1", 1617.30, 521.64],
    ["TopMetal1", 1617.30, 541.64],
    ["TopMetal1", 1617.30, 561.64],
    ["TopMetal1", 1617.30, 581.64],
    ["TopMetal1", 1617.30, 601.64],
    ["TopMetal1", 1617.30, 621.64],
    ["TopMetal1", 1617.30, 641.64],
    ["TopMetal1", 1617.30, 661.64],
    ["TopMetal1", 1617.30, 681.64],
    ["TopMetal1", 1617.30, 701.64],
    ["TopMetal1", 1617.30, 721.64],
    ["TopMetal1", 1617.30, 741.64],
    ["TopMetal1", 1617.30, 761.64],
    ["TopMetal1", 1617.30, 781.64],
    ["TopMetal1", 1617.30, 801.64],
    ["TopMetal1", 1617.30, 821.64],
    ["TopMetal1", 1617.30, 841.64],
    ["TopMetal1", 1617.30, 861.64],
    ["TopMetal1", 1617.30, 881.64],
    ["TopMetal1", 1617.30, 901.64],
    ["TopMetal1", 1617.30, 921.64],
    ["TopMetal1", 1617.30, 941.64],
    ["TopMetal1", 1617.30, 961.64],
    ["TopMetal1", 1617.30, 981.64],
    ["TopMetal1", 1617.30, 1001.64],
    ["TopMetal1", 1617.30, 1021.64],
    ["TopMetal1", 1617.30, 1041.64],
    ["TopMetal1", 1617.30, 1061.64],
    ["TopMetal1", 1617.30, 1081.64],
    ["TopMetal1", 1617.30, 1101.64],
    ["TopMetal1", 1617.30, 1121.64],
    ["TopMetal1", 1567.30, 225.00],
    ["TopMetal1", 1567.30, 305.00],
    ["TopMetal1", 1567.30, 385.00],
    ["TopMetal1", 1567.30, 465.00],
    ["TopMetal1", 1567.30, 545.00],
    ["TopMetal1", 1567.30, 625.00],
    ["TopMetal1", 1567.30, 705.00],
    ["TopMetal1", 1567.30, 785.00],
    ["TopMetal1", 1567.30, 865.00],
    ["TopMetal1", 1567.30, 945.00],
    ["TopMetal1", 1567.30, 1025.00],
    ["TopMetal1", 1567.30, 1105.00],
    ["TopMetal1", 1517.30, 225.00],
    ["TopMetal1", 1517.30, 305.00],
    ["TopMetal1", 1517.30, 385.00],
    ["TopMetal1", 1517.30, 465.00],
    ["TopMetal1", 1517.30, 545.00],
    ["TopMetal1", 1517.30, 625.00],
    ["TopMetal1", 1517.30, 705.00],
    ["TopMetal1", 1517.30, 785.00],
    ["TopMetal1", 1517.30, 865.00],
    ["TopMetal1", 1517.30, 945.00],
    ["TopMetal1", 1517.30, 1025.00],
    ["TopMetal1", 1517.30, 1105.00],
    ["TopMetal1", 1467.30, 65.00],
    ["TopMetal1", 1467.30, 145.00],
    ["TopMetal1", 1467.30, 225.00],
    ["TopMetal1", 1467.30, 305.00],
    ["TopMetal1", 1467.30, 385.00],
    ["TopMetal1", 1467.30, 465.00],
    ["TopMetal1", 1467.30, 545.00],
    ["TopMetal1", 1467.30, 625.00],
    ["TopMetal1", 1467.30, 705.00],
    ["TopMetal1", 1467.30, 785.00],
    ["TopMetal1", 1467.30, 865.00],
    ["TopMetal1", 1467.30, 945.00],
    ["TopMetal1", 1467.30, 1025.00],
    ["TopMetal1", 1467.30, 1105.00],
    ["TopMetal1", 1417.30, 65.00],
    ["TopMetal1", 1417.30, 145.00],
    ["TopMetal1", 1417.30, 225.00],
    ["TopMetal1", 1417.30, 305.00],
    ["TopMetal1", 1417.30, 385.00],
    ["TopMetal1", 1417.30, 465.00],
    ["TopMetal1", 1417.30, 545.00],
    ["TopMetal1", 1417.30, 625.00],
    ["TopMetal1", 1417.30, 705.00],
    ["TopMetal1", 1417.30, 785.00],
    ["TopMetal1", 1417.30, 865.00],
    ["TopMetal1", 1417.30, 945.00],
    ["TopMetal1", 1417.30, 1025.00],
    ["TopMetal1", 1417.30, 1105.00],
    ["TopMetal1", 1367.30, 65.00],
    ["TopMetal1", 1367.30, 145.00],
    ["TopMetal1", 1367.30, 225.00],
    ["TopMetal1", 1367.30, 305.00],
    ["TopMetal1", 1367.30, 385.00],
    ["TopMetal1", 1367.30, 465.00],
    ["TopMetal1", 1367.30, 545.00],
    ["TopMetal1", 1367.30, 625.00],
    ["TopMetal1", 1367.30, 705.00],
    ["TopMetal1", 1367.30, 785.00],
    ["TopMetal1", 1367.30, 865.00],
    ["TopMetal1", 1367.30, 945.00],
    ["TopMetal1", 1367.30, 1025.00],
    ["TopMetal1", 1367.30, 1105.00],
    ["TopMetal1", 1317.30, 65.00],
    ["TopMetal1", 1317.30, 145.00],
    ["TopMetal1", 1317.30, 225.00],
    ["TopMetal1", 1317.30, 305.00],
    ["TopMetal1", 1317.30, 385.00],
    ["TopMetal1", 1317.30, 465.00],
    ["TopMetal1", 1317.30, 545.00],
    ["TopMetal1", 1317.30, 625.00],
    ["TopMetal1", 1317.30, 705.00],
    ["TopMetal1", 1317.30, 785.00],
    ["TopMetal1", 1317.30, 865.00],
    ["TopMetal1", 1317.30, 945.00],
    ["TopMetal1", 1317.30, 1025.00],
    ["TopMetal1", 1317.30, 1105.00],
    ["TopMetal1", 1267.30, 65.00],
    ["TopMetal1", 1267.30, 145.00],
    ["TopMetal1", 1267.30, 225.00],
    ["TopMetal1", 1267.30, 305.00],
    ["TopMetal1", 1267.30, 385.00],
    ["TopMetal1", 1267.30, 465.00],
    ["TopMetal1", 1267.30, 545.00],
    ["TopMetal1", 1267.30, 625.00],
    ["TopMetal1", 1267.30, 705.00],
    ["TopMetal1", 1267.30, 785.00],
    ["TopMetal1", 1267.30, 865.00],
    ["TopMetal1", 1267.30, 945.00],
    ["TopMetal1", 1267.30, 1025.00],
    ["TopMetal1", 1267.30, 1105.00],
    ["TopMetal1", 1217.30, 65.00],
    ["TopMetal1", 1217.30, 145.00],
    ["TopMetal1", 1217.30, 225.00],
    ["TopMetal1", 1217.30, 305.00],
    ["TopMetal1", 1217.30, 385.00],
    ["TopMetal1", 1217.30, 465.00],
    ["TopMetal1", 1217.30, 545.00],
    ["TopMetal1", 1217.30, 625.00],
    ["TopMetal1", 1217.30, 705.00],
    ["TopMetal1", 1217.30, 785.00],
    ["TopMetal1", 1217.30, 865.00],
    ["TopMetal1", 1217.30, 945.00],
    ["TopMetal1", 1217.30, 1025.00],
    ["TopMetal1", 1217.30, 1105.00],
    ["TopMetal1", 1167.30, 65.00],
    ["TopMetal1", 1167.30, 145.00],
    ["TopMetal1", 1167.30, 225.00],
    ["TopMetal1", 1167.30, 305.00],
    ["TopMetal1", 1167.30, 385.00],
    ["TopMetal1", 1167.30, 465.00],
    ["TopMetal1", 1167.30, 545.00],
    ["TopMetal1", 1167.30, 625.00],
    ["TopMetal1", 1167.30, 705.00],
    ["TopMetal1", 1167.30, 785.00],
    ["TopMetal1", 1167.30, 865.00],
    ["TopMetal1", 1167.30, 945.00],
    ["TopMetal1", 1167.30, 1025.00],
    ["TopMetal1", 1167.30, 1105.00],
    ["TopMetal1", 1117.30, 65.00],
    ["TopMetal1", 1117.30, 145.00],
    ["TopMetal1", 1117.30, 225.00],
    ["TopMetal1", 1117.30, 305.00],
    ["TopMetal1", 1117.30, 385.00],
    ["TopMetal1", 1117.30, 465.00],
    ["TopMetal1", 1117.30, 545.00],
    ["TopMetal1", 1117.30, 625.00],
    ["TopMetal1", 1117.30, 705.00],
    ["TopMetal1", 1117.30, 785.00],
    ["TopMetal1", 1117.30, 865.00],
    ["TopMetal1", 1117.30, 945.00],
    ["TopMetal1", 1117.30, 1025.00],
    ["TopMetal1", 1117.30, 1105.00],
    ["TopMetal1", 1067.30, 65.00],
    ["TopMetal1", 1067.30, 145.00],
    ["TopMetal1", 1067.30, 225.00],
    ["TopMetal1", 1067.30, 305.00],
    ["TopMetal1", 1067.30, 385.00],
    ["TopMetal1", 1067.30, 465.00],
    ["TopMetal1", 1067.30, 545.00],
    ["TopMetal1", 1067.30, 625.00],
    ["TopMetal1", 1067.30, 705.00],
    ["TopMetal1", 1067.30, 785.00],
    ["TopMetal1", 1067.30, 865.00],
    ["TopMetal1", 1067.30, 945.00],
    ["TopMetal1", 1067.30, 1025.00],
    ["TopMetal1", 1067.30, 1105.00],
    ["TopMetal1", 1017.30, 65.00],
    ["TopMetal1", 1017.30, 145.00],
    ["TopMetal1", 1017.30, 225.00],
    ["TopMetal1", 1017.30, 305.00],
    ["TopMetal1", 1017.30, 385.00],
    ["TopMetal1", 1017.30, 465.00],
    ["TopMetal1", 1017.30, 545.00],
    ["TopMetal1", 1017.30, 625.00],
    ["TopMetal1", 1017.30, 705.00],
    ["TopMetal1", 1017.30, 785.00],
    ["TopMetal1", 1017.30, 865.00],
    ["TopMetal1", 1017.30, 945.00],
    ["TopMetal1", 1017.30, 1025.00],
    ["TopMetal1", 1017.30, 1105.00],
    ["TopMetal1", 967.30, 65.00],
    ["TopMetal1", 967.30, 145.00],
    ["TopMetal1", 967.30, 225.00],
    ["TopMetal1", 967.30, 305.00],
    ["TopMetal1", 967.30, 385.00],
    ["TopMetal1", 967.30, 465.00],
    ["TopMetal1", 967.30, 545.00],
    ["TopMetal1", 967.30, 625.00],
    ["TopMetal1", 967.30, 705.00],
    ["TopMetal1", 967.30, 785.00],
    ["TopMetal1", 967.30, 865.00],
    ["TopMetal1", 967.30, 945.00],
    ["TopMetal1", 967.30, 1025.00],
    ["TopMetal1", 967.30, 1105.00],
    ["TopMetal1", 917.30, 65.00],
    ["TopMetal1", 917.30, 145.00],
    ["TopMetal1", 917.30, 225.00],
    ["TopMetal1", 917.30, 305.00],
    ["TopMetal1", 917.30, 385.00],
    ["TopMetal1", 917.30, 465.00],
    ["TopMetal1", 917.30, 545.00],
    ["TopMetal1", 917.30, 625.00],
    ["TopMetal1", 917.30, 705.00],
    ["TopMetal1", 917.30, 785.00],
    ["TopMetal1", 917.30, 865.00],
    ["TopMetal1", 917.30, 945.00],
    ["TopMetal1", 917.30, 1025.00],
    ["TopMetal1", 917.30, 1105.00],
    ["TopMetal1", 867.30, 65.00],
    ["TopMetal1", 867.30, 145.00],
    ["TopMetal1", 867.30, 225.00],
    ["TopMetal1", 867.30, 305.00],
    ["TopMetal1", 867.30, 385.00],
    ["TopMetal1", 867.30, 465.00],
    ["TopMetal1", 867.30, 545.00],
    ["TopMetal1", 867.30, 625.00],
    ["TopMetal1", 867.30, 705.00],
    ["TopMetal1", 867.30, 785.00],
    ["TopMetal1", 867.30, 865.00],
    ["TopMetal1", 867.30, 945.00],
    ["TopMetal1", 867.30, 1025.00],
    ["TopMetal1", 867.30, 1105.00],
    ["TopMetal1", 817.30, 65.00],
    ["TopMetal1", 817.30, 145.00],
    ["TopMetal1", 817.30, 225.00],
    ["TopMetal1", 817.30, 305.00],
    ["TopMetal1", 817.30, 385.00],
    ["TopMetal1", 817.30, 465.00],
    ["TopMetal1", 817.30, 545.00],
    ["TopMetal1", 817.30, 625.00],
    ["TopMetal1", 817.30, 705.00],
    ["TopMetal1", 817.30, 785.00],
    ["TopMetal1", 817.30, 865.00],
    ["TopMetal1", 817.30, 945.00],
    ["TopMetal1", 817.30, 1025.00],
    ["TopMetal1", 817.30, 1105.00],
    ["TopMetal1", 767.30, 65.00],
    ["TopMetal1", 767.30, 145.00],
    ["TopMetal1", 767.30, 225.00],
    ["TopMetal1", 767.30, 305.00],
    ["TopMetal1", 767.30, 385.00],
    ["TopMetal1", 767.30, 465.00],
    ["TopMetal1", 767.30, 545.00],
    ["TopMetal1", 767.30, 625.00],
    ["TopMetal1", 767.30, 705.00],
    ["TopMetal1", 767.30, 785.00],
    ["TopMetal1", 767.30, 865.00],
    ["TopMetal1", 767.30, 945.00],
    ["TopMetal1", 767.30, 1025.00],
    ["TopMetal1", 767.30, 1105.00],
    ["TopMetal1", 717.30, 65.00],
    ["TopMetal1", 717.30, 145.00],
    ["TopMetal1", 717.30, 225.00],
    ["TopMetal1", 717.30, 305.00],
    ["TopMetal1", 717.30, 385.00],
    ["TopMetal1", 717.30, 465.00],
    ["TopMetal1", 717.30, 545.00],
    ["TopMetal1", 717.30, 625.00],
    ["TopMetal1", 717.30, 705.00],
    ["TopMetal1", 717.30, 785.00],
    ["TopMetal1", 717.30, 865.00],
    ["TopMetal1", 717.30, 945.00],
    ["TopMetal1", 717.30, 1025.00],
    ["TopMetal1", 717.30, 1105.00],
    ["TopMetal1", 667.30, 65.00],
    ["TopMetal1", 667.30, 145.00],
    ["TopMetal1", 667.30, 225.00],
    ["TopMetal1", 667.30, 305.00],
    ["TopMetal1", 667.30, 385.00],
    ["TopMetal1", 667.30, 465.00],
    ["TopMetal1", 667.30, 545.00],
    ["TopMetal1", 667.30, 625.00],
    ["TopMetal1", 667.30, 705.00],
    ["TopMetal1", 667.30, 785.00],
    ["TopMetal1", 667.30, 865.00],
    ["TopMetal1", 667.30, 945.00],
    ["TopMetal1", 667.30, 1025.00],
    ["TopMetal1", 667.30, 1105.00],
    ["TopMetal1", 617.30, 65.00],
    ["TopMetal1", 617.30, 145.00],
    ["TopMetal1", 617.30, 225.00],
    ["TopMetal1", 617.30, 305.00],
    ["TopMetal1", 617.30, 385.00],
    ["TopMetal1", 617.30, 465.00],
    ["TopMetal1", 617.30, 545.00],
    ["TopMetal1", 617.30, 625.00],
    ["TopMetal1", 617.30, 705.00],
    ["TopMetal1", 617.30, 785.00],
    ["TopMetal1", 617.30, 865.00],
    ["TopMetal1", 617.30, 945.00],
    ["TopMetal1", 617.30, 1025.00],
    ["TopMetal1", 617.30, 1105.00],
    ["TopMetal1", 567.30, 65.00],
    ["TopMetal1", 567.30, 145.00],
    ["TopMetal1", 567.30, 225.00],
    ["TopMetal1", 567.30, 305.00],
    ["TopMetal1", 567.30, 385.00],
    ["TopMetal1", 567.30, 465.00],
    ["TopMetal1", 567.30, 545.00],
    ["TopMetal1", 567.30, 625.00],
    ["TopMetal1", 567.30, 705.00],
    ["TopMetal1", 567.30, 785.00],
    ["TopMetal1", 567.30, 865.00],
    ["TopMetal1", 567.30, 945.00],
    ["TopMetal1", 567.30, 1025.00],
    ["TopMetal1", 567.30, 1105.00],
    ["TopMetal1", 517.30, 65.00],
    ["TopMetal1", 517.30, 145.00],
    ["TopMetal1", 517.30, 225.00],
    ["TopMetal1", 517.30, 305.00],
    ["TopMetal1", 517.30, 385.00],
    ["TopMetal1", 517.30, 465.00],
    ["TopMetal1", 517.30, 545.00],
    ["TopMetal1", 517.30, 625.00],
    ["TopMetal1", 517.30, 705.00],
    ["TopMetal1", 517.30, 785.00],
    ["TopMetal1", 517.30, 865.00],
    ["TopMetal1", 517.30, 945.00],
    ["TopMetal1", 517.30, 1025.00],
    ["TopMetal1", 517.30, 1105.00],
    ["TopMetal1", 467.30, 65.00],
    ["TopMetal1", 467.30, 145.00],
    ["TopMetal1", 467.30, 225.00],
    ["TopMetal1", 467.30, 305.00],
    ["TopMetal1", 467.30, 385.00],
    ["TopMetal1", 467.30, 465.00],
    ["TopMetal1", 467.30, 545.00],
    ["TopMetal1", 467.30, 625.00],
    ["TopMetal1", 467.30, 705.00],
    ["TopMetal1", 467.30, 785.00],
    ["TopMetal1", 467.30, 865.00],
    ["TopMetal1", 467.30, 945.00],
    ["TopMetal1", 467.30, 1025.00],
    ["TopMetal1", 467.30, 1105.00],
    ["TopMetal1", 417.30, 65.00],
    ["TopMetal1", 417.30, 145.00],
    ["TopMetal1", 417.30, 225.00],
    ["TopMetal1", 417.30, 305.00],
    ["TopMetal1", 417.30, 385.00],
    ["TopMetal1", 417.30, 465.00],
    ["TopMetal1", 417.30, 545.00],
    ["TopMetal1", 417.30, 625.00],
    ["TopMetal1", 417.30, 705.00],
    ["TopMetal1", 417.30, 785.00],
    ["TopMetal1", 417.30, 865.00],
    ["TopMetal1", 417.30, 945.00],
    ["TopMetal1", 417.30, 1025.00],
    ["TopMetal1", 417.30, 1105.00],
    ["TopMetal1", 367.30, 65.00],
    ["TopMetal1", 367.30, 145.00],
    ["TopMetal1", 367.30, 225.00],
    ["TopMetal1", 367.30, 305.00],
    ["TopMetal1", 367.30, 385.00],
    ["TopMetal1", 367.30, 465.00],
    ["TopMetal1", 367.30, 545.00],
    ["TopMetal1", 367.30, 625.00],
    ["TopMetal1", 367.30, 705.00],
    ["TopMetal1", 367.30, 785.00],
    ["TopMetal1", 367.30, 865.00],
    ["TopMetal1", 367.30, 945.00],
    ["TopMetal1", 367.30, 1025.00],
    ["TopMetal1", 367.30, 1105.00],
    ["TopMetal1", 317.30, 65.00],
    ["TopMetal1", 317.30, 145.00],
    ["TopMetal1", 317.30, 225.00],
    ["TopMetal1", 317.30, 305.00],
    ["TopMetal1", 317.30, 385.00],
    ["TopMetal1", 317.30, 465.00],
    ["TopMetal1", 317.30, 545.00],
    ["TopMetal1", 317.30, 625.00],
    ["TopMetal1", 317.30, 705.00],
    ["TopMetal1", 317.30, 785.00],
    ["TopMetal1", 317.30, 865.00],
    ["TopMetal1", 317.30, 945.00],
    ["TopMetal1", 317.30, 1025.00],
    ["TopMetal1", 317.30, 1105.00],
    ["TopMetal1", 267.30, 65.00],
    ["TopMetal1", 267.30, 145.00],
    ["TopMetal1", 267.30, 225.00],
    ["TopMetal1", 267.30, 305.00],
    ["TopMetal1", 267.30, 385.00],
    ["TopMetal1", 267.30, 465.00],
    ["TopMetal1", 267.30, 545.00],
    ["TopMetal1", 267.30, 625.00],
    ["TopMetal1", 267.30, 705.00],
    ["TopMetal1", 267.30, 785.00],
    ["TopMetal1", 267.30, 865.00],
    ["TopMetal1", 267.30, 945.00],
    ["TopMetal1", 267.30, 1025.00],
    ["TopMetal1", 267.30, 1105.00],
    ["TopMetal1", 217.30, 65.00],
    ["TopMetal1", 217.30, 145.00],
    ["TopMetal1", 217.30, 225.00],
    ["TopMetal1", 217.30, 305.00],
    ["TopMetal1", 217.30, 385.00],
    ["TopMetal1", 217.30, 465.00],
    ["TopMetal1", 217.30, 545.00],
    ["TopMetal1", 217.30, 625.00],
    ["TopMetal1", 217.30, 705.00],
    ["TopMetal1", 217.30, 785.00],
    ["TopMetal1", 217.30, 865.00],
    ["TopMetal1", 217.30, 945.00],
    ["TopMetal1", 217.30, 1025.00],
    ["TopMetal1", 217.30, 1105.00],
    ["TopMetal1", 167.30, 65.00],
    ["TopMetal1", 167.30, 145.00],
    ["TopMetal1", 167.30, 225.00],
    ["TopMetal1", 167.30, 305.00],
    ["TopMetal1", 167.30, 385.00],
    ["TopMetal1", 167.30, 465.00],
    ["TopMetal1", 167.30, 545.00],
    ["TopMetal1", 167.30, 625.00],
    ["TopMetal1", 167.30, 705.00],
    ["TopMetal1", 167.30, 785.00],
    ["TopMetal1", 167.30, 865.00],
    ["TopMetal1", 167.30, 945.00],
    ["TopMetal1", 167.30, 1025.00],
    ["TopMetal1", 167.30, 1105.00],
    ["TopMetal1", 117.30, 65.00],
    ["TopMetal1", 117.30, 145.00],
    ["TopMetal1", 117.30, 225.00],
    ["TopMetal1", 117.30, 305.00],
    ["TopMetal1", 117.30, 385.00],
    ["TopMetal1", 117.30, 465.00],
    ["TopMetal1", 117.30, 545.00],
    ["TopMetal1", 117.30, 625.00],
    ["TopMetal1", 117.30, 705.00],
    ["TopMetal1", 117.30, 785.00],
    ["TopMetal1", 117.30, 865.00],
    ["TopMetal1", 117.30, 945.00],
    ["TopMetal1", 117.30, 1025.00],
    ["TopMetal1", 117.30, 1105.00],
]
# End of feed points
