# ==============================================================================
# tru_slice.drc_extra.toml: slice DRC with the kit's extra rules
# ==============================================================================

# A release run of the slice leaves the kit's extra rules out at its size.
# This configuration runs the drc check alone with them, once on the release
# GDS, into an output folder of its own.
include = "signoff/tru_slice.limits.toml"
name    = "tru_slice"
design  = "designs/tru_slice.json"

[files]
synth = "build/tru_slice/synth/tru_slice.v"
def   = "build/tru_slice/final/tru_slice.def"
gds   = "build/tru_slice/final/tru_slice.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/tru_slice.func.sdc"]
