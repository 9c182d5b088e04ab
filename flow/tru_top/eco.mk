# ==============================================================================
# eco.mk: top ECO stages on the routed database
# ==============================================================================

# Link and ring trees delayed to the core tree, then hold repair under the
# scan-shift constraints, which the functional repair does not see. The hold
# stage times every mode beside scan shift, each from its own constraints
# file beside ECO_SDC_eco_hold.
export ECO_STAGES       = eco_clocks eco_hold
export ECO_SDC_eco_hold = constraints/tru_top.scan_shift.sdc
export ECO_MODES        = func_on func_off scan_shift
