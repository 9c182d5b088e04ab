# ==============================================================================
# share_ties.tcl: tie cells shared by nearby loads
# ==============================================================================

# laypnr's repair_tie_fanout gives every load a tie cell of its own and
# ignores -max_fanout; its share_tie_cells then merges neighbours.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    share_tie_cells $library/$cell/$port -max_fanout $::env(TIE_FANOUT) \
        -max_wire_length $::env(TIE_WIRE_LENGTH) -separation 5
}
