# ==============================================================================
# tru_top_eco2.drc_extra.toml: ECO 2 top DRC with the kit's extra rules
# ==============================================================================

# The ECO's sign-off leaves the kit's extra rules out at this size, as a
# release does. This configuration runs the drc check alone with them, once
# on the ECO's GDS, into an output folder of its own.
include  = "signoff/tru_top.limits.toml"
name     = "tru_top-eco2"
design   = "designs/tru_top_eco2.json"
patience = 4

[files]
synth = "build/tru_top_eco2/synth/tru_top.v"
def   = "build/tru_top_eco2/final/tru_top.def"
gds   = "build/tru_top_eco2/final/tru_top.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name   = "tru_slice"
lef    = "build/tru_slice/final/tru_slice.lef"
gds    = "build/tru_slice/final/tru_slice.gds"
lib    = { slow = "build/tru_slice/final/tru_slice_slow.lib", typical = "build/tru_slice/final/tru_slice_typ.lib", fast = "build/tru_slice/final/tru_slice_fast.lib" }
report = "build/signoff/tru_slice/report.json"

[[mode]]
name = "func_on"
sdc  = ["constraints/tru_top.func_on.sdc"]
