# ==============================================================================
# eco2.mk: ECO 2 on the release 2.0 top, a metal-only change on spare cells
# ==============================================================================

# The source hub and local flag of the armed stamp in ARM_HI, and ID
# 0x54525502 (doc/interface.rst sections 6.3, 7.3 and 11; doc/eco.rst
# section 6). Every cell of the change is a spare of release 2.0.

ECO_LEVEL      := tru_top
ECO_EDIT       := flow/tru_top/eco2.tcl
ECO_MODES      := func_on func_off scan_shift
ECO_METAL_ONLY := 1
