# ==============================================================================
# picture.tcl: layout picture from a placed DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 1600 $::env(PICTURE)
