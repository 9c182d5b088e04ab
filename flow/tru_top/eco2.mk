# ==============================================================================
# eco2.mk: ECO 2 on the release 2.0 top, a metal-only change on spare cells
# ==============================================================================

# The source hub and local flag of the armed stamp in ARM_HI, and ID
# 0x54525502 (doc/interface.rst sections 6.3, 7.3 and 11; doc/eco.rst
# section 6). Every cell of the change is a spare of release 2.0.

ECO_LEVEL := tru_top
ECO_EDIT  := flow/tru_top/eco2.tcl
ECO_MODES := func_on func_off scan_shift

# The spare groups hold one o21ai each, so a patch that uses ten of them
# spreads over ten groups and reaches 281 um from its sites. Without it the
# patch takes 55 cells within 169 um.
ECO_PATCH_CELLS := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_inv_1 sg13g2_buf_2
ECO_SPARE_LIMIT := 300

# Only wiring and vias change: no cell is added, removed, moved or resized,
# and the stage stops on a miss instead of repairing it
ECO_METAL_ONLY := 1

# TopMetal1 holds the grid and the clock trunks and stays as released, so
# the nets routed again get no room on it. A lower top routing layer would
# route the 74 nets with TopMetal1 wire anew, the clock trunks among them.
ECO_HELD_LAYERS := TopMetal1

# Masks that must come out as released: every layer below Metal1, TopMetal1
# and TopMetal2 with their vias, and the placed cells
ECO_MASKS_HELD := NWell nBuLay Activ GatPoly pSD nSD Cont ThickGateOx TopVia1 TopMetal1 TopVia2 TopMetal2 "cells placed"
