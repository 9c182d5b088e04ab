# ==============================================================================
# abstract.tcl: LEF abstract of a placed level
# ==============================================================================

source $::env(FLOW_COMMON)/load.tcl
read_db $::env(STAGE_INPUT)

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
puts "stage abstract written"
