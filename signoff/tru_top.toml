# ==============================================================================
# tru_top.toml: always-on top sign-off configuration
# ==============================================================================

include  = "signoff/tru_top.limits.toml"
design   = "designs/tru_top.json"
patience = 3                       # the die is 9.5 mm2 with four slices drawn flat

# ------------------------------------------------------------------------------
# Flow results
# ------------------------------------------------------------------------------

[files]
synth = "build/tru_top/synth/tru_top.v"
def   = "build/tru_top/final/tru_top.def"
gds   = "build/tru_top/final/tru_top.gds"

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
stages = 3
reason = "Gray-coded FIFO pointers, each through three flops, one more than the side reset's synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_rx.u_fifo.wr_side_sync_n", "u_link_rx.u_fifo.rd_side_sync_n", "u_link_tx.u_fifo.wr_side_sync_n", "u_link_tx.u_fifo.rd_side_sync_n"]
reason = "each FIFO side's reset, which the other side must see before it leaves its own reset"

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
reason = "asserted asynchronously in their own domain and released through two-flop reset synchronisers; a link FIFO side takes the other domain's reset through a flop that it clears and one more flop on its own clock, and holds it for at least three edges"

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
