# ==============================================================================
# tru_top_eco1.toml: top after ECO 1, sign-off configuration
# ==============================================================================

include  = "signoff/tru_top.limits.toml"
name     = "tru_top-eco1"
design   = "designs/tru_top_eco1.json"
patience = 3                       # the die is 9.5 mm2 with four slices drawn flat

# ------------------------------------------------------------------------------
# Flow results
# ------------------------------------------------------------------------------

[files]
synth = "build/tru_top_eco1/synth/tru_top.v"
def   = "build/tru_top_eco1/final/tru_top.def"
gds   = "build/tru_top_eco1/final/tru_top.gds"

# The kit's extra rules on the whole die take over an hour; they are left out
# as they are at a release of this size.
[decks]
extra_rules = false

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

# The scan ports keep their shift budget in the functional modes, where the
# chains' last flops still drive them.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func_on", "func_off"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_rx.u_fifo.wr_gray_q", "u_link_rx.u_fifo.rd_gray_q", "u_link_tx.u_fifo.wr_gray_q", "u_link_tx.u_fifo.rd_gray_q"]
reason = "Gray-coded FIFO pointers, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_link_rx.u_fifo.store_q*", "u_link_tx.u_fifo.store_q*"]
reason = "FIFO words, read only behind the synchronised write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_tx.busy_q"]
reason = "transmitter busy flag, a level"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_rx.overflow_q"]
reason = "receive overflow toggle, changed again only after the core's copy has come back"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_rx.overflow_seen_q"]
reason = "the core's copy of the overflow toggle, returned to the link side as its acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_ring.u_node.req", "u_reg_ring.u_node.dropped", "u_reg_ring.u_file.ack"]
reason = "ring request and drop flag into the core, acknowledge back, each a level held until answered"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_ring.u_node.frame*", "u_reg_ring.u_file.rsp_rdata", "u_reg_ring.u_file.rsp_error"]
reason = "access fields held while the request is high, response held while the acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_good"]
reason = "supply good from the board, through two flops in the sequencer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_lnk_n", "rst_ring_n", "u_rst_core.sync_q", "u_rst_lnk.sync_q"]
modes  = ["func_on", "func_off"]
reason = "asserted asynchronously, released through two-flop reset synchronisers; each side of a link FIFO also waits for the other side's reset"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_lnk_n", "rst_ring_n"]
modes  = ["scan_shift"]
reason = "in test mode the reset synchronisers pass the port reset straight through so that shift never clears a chain; the resets are held high while shifting"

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

# Each slice counts at its capture peak while the merger drains. Its timing
# views carry no power, so the plan's estimate of 65 mW a slice stands in.
macro_mw.tru_slice = 65.0

# ------------------------------------------------------------------------------
# ECO 1 on the release 1.1 database
# ------------------------------------------------------------------------------

[frozen]
start  = "build/tru_top/final/tru_top.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 removes the cells of the old counter and overflow cones, and adds ten flops on existing clock leaves below the fanout limit"
# The removed start cells and the added flops, as the ECO stage lists them in
# build/tru_top_eco1/reports/eco1_frozen_except.txt (written by
# flow/tru_top/eco1_patch.tcl), copied here
except = [
    "_17991_", "_17995_", "_17996_", "_17998_", "_18000_", "_18002_", "_18004_",
    "_18005_", "_18014_", "_18017_", "_18018_", "_18021_", "_18022_", "_18025_",
    "_18026_", "_18030_", "_18031_", "_18034_", "_18035_", "_18039_", "_18040_",
    "_18042_", "_18044_", "_18046_", "_18055_", "_18057_", "_18060_", "_18061_",
    "_18063_", "_18066_", "_18068_", "_18069_", "_18088_", "_18092_", "_18094_",
    "_18095_", "_18097_", "_18100_", "_18101_", "_18102_", "_28269_", "_13893_",
    "_17994_", "_18003_", "_18015_", "_18019_", "_18023_", "_18024_", "_18029_",
    "_18032_", "_18041_", "_18045_", "_18064_", "_18065_", "_18090_", "_18091_",
    "_18098_", "_18099_", "_13884_", "_18001_", "_18016_", "_18020_", "_18043_",
    "_18062_", "_18096_", "_13878_", "_13880_", "_13883_", "_17999_", "_18038_",
    "_18059_", "_18093_", "_13875_", "_13879_", "_13882_", "_17997_", "_18036_",
    "_18037_", "_18058_", "max_length14897", "_17992_", "_18033_", "_18056_",
    "rebuffer5058", "_18028_", "_18087_", "rebuffer5118", "rebuffer10273",
    "_17993_", "_18013_", "_18054_", "_18071_", "max_length13572",
    "max_length14053", "_17990_", "_18012_", "_18050_", "_18073_", "_18074_",
    "rebuffer12019", "_17985_", "_18011_", "_18048_", "_18049_", "_18072_",
    "_17984_", "_18008_", "_18009_", "_18010_", "_17982_", "_17983_", "_18007_",
    "_18006_", "u_link_rx.overflow_flag_q$_DFFE_PP0P_",
    "u_link_rx.overflow_pending_q$_DFFE_PP0P_",
    "u_link_rx.overflow_seen_q$_DFF_PP0_",
    "u_link_rx.u_overflow_ack_sync.meta_q$_DFF_PP0_",
    "u_link_rx.u_overflow_ack_sync.sync_q$_DFF_PP0_",
    "u_reg_ring.u_file.clear_crc_errors$_DFF_PP0_",
    "u_reg_ring.u_file.clear_frame_errors$_DFF_PP0_",
    "u_reg_ring.u_file.clear_link_returns$_DFF_PP0_",
    "u_reg_ring.u_file.clear_rx_overflow$_DFF_PP0_",
    "u_reg_ring.u_file.clear_tx_drops$_DFF_PP0_",
]

# ------------------------------------------------------------------------------
# ECO goals, bounded from make eco1-estimate before the layout run (297 cells
# added, 113 removed, 516 nets): cells within a third of the estimate, nets
# within a half, since the router also moves neighbouring nets
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
min    = 198
max    = 396

[[goal]]
figure = "cells_removed"
min    = 75
max    = 150

[[goal]]
figure = "nets_rerouted"
min    = 344
max    = 774

[[goal]]
figure = "cells_moved"
max    = 0
