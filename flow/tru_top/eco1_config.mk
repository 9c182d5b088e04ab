# ==============================================================================
# eco1_config.mk: settings of the top's functional ECO 1
# ==============================================================================

# ------------------------------------------------------------------------------
# Start and patched design
# ------------------------------------------------------------------------------

ECO1_START_DIR = $(BUILD)/tru_top/final
ECO1_PATCHES   = $(sort $(wildcard eco/*.patch))

# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

# Registers whose next state the RTL change rewrites. Added registers, and
# those whose cones read an added or removed register, are found from the
# netlists and need no entry.
ECO1_REGISTERS = u_link_rx.crc_errors_q* u_link_rx.frame_errors_q* \
                 u_link_tx.tx_drops_q* u_trig_seq.link_returns_q* \
                 u_link_rx.overflow_q u_link_rx.u_overflow_sync.*

# OLD:NEW pairs. Registers whose patched cones read NEW where the start's
# read OLD, and differ in nothing else, keep their cones: the loads of OLD
# in those cones move to NEW. LINK_ERR bit 24 of the read mux reads the core
# side flag in place of the synchronizer's output.
ECO1_RECONNECT = u_link_rx.u_overflow_sync.sync_q:u_link_rx.overflow_flag_q

ECO1_PREFIX    = eco1_

# ------------------------------------------------------------------------------
# Placement and clock
# ------------------------------------------------------------------------------

# A clock leaf takes a new flop only below the kit's fanout limit of 8,
# which binds the tree's leaves as well
ECO1_CLOCK_FANOUT = 8
ECO1_FANOUT       = 8
ECO1_FANOUT_BUFFER = sg13g2_buf_2
