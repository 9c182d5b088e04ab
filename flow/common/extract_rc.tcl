# ==============================================================================
# extract_rc.tcl: routed parasitics by the open extractor
# ==============================================================================

# The cut resistances come from the technology LEF, as read here
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RC_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RC_SPEF)
puts "extracted [llength [[ord::get_db_block] getNets]] nets into $::env(RC_SPEF)"
