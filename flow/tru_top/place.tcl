# ==============================================================================
# place.tcl: top placement guides
# ==============================================================================

# Clock gates stay as instantiated; the tree builder buffers behind them
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]

# The clamp gates are the isolation of the slice outputs and keep their form.
# Synthesis keeps the clamp modules' nets, so the gates are their drivers.
set clamp_nets [get_nets -hierarchical u_clamp*]
set clamps {}
foreach pin [get_pins -of_objects $clamp_nets -filter "direction == output"] {
    set cell [$pin instance]
    if {![get_property $cell is_macro] && [get_full_name $cell] ni $clamps} {
        lappend clamps [get_full_name $cell]
    }
}
if {[llength $clamps] == 0} {
    error "no clamp cells found"
}
set_dont_touch [get_cells $clamps]
puts "clamp cells held: [llength $clamps]"
