# ==============================================================================
# eco_spare_chain.tcl: trial spare flop with a planted chain fault
# ==============================================================================

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open.tcl

set block [ord::get_db_block]
source $::env(FLOW_COMMON)/chain_trace.tcl
source $::env(FLOW_COMMON)/eco_timing.tcl
source $::env(FLOW_COMMON)/eco_spares.tcl

# CHAIN_PLANT names the fault: none, the flop left off its chain
# (unstitched), the chain cut after it (short), or the flop after next taking
# its SCD from the spare's Q too (fork)
set plant $::env(CHAIN_PLANT)
set trial_stitch [expr {$plant ne "unstitched"}]
set touched {}
source tests/faults/eco_spare_trial.tcl

if {$plant in {short fork}} {
    set entry [dict get $::eco_used_spares $spare]
    set chain [dict get $entry chain]
    set flops [dict get [level_chains] $chain]
    set next [lsearch -exact [lmap inst $flops {plain [$inst getName]}] [dict get $entry before]]
    set before [lindex $flops $next]
    if {$plant eq "short"} {
        move_pin $before SCD [output_net $before Q]
        puts "planted: chain $chain cut after $spare, [plain [$before getName]] holds its own Q"
    } else {
        set after_next [lindex $flops $next+1]
        move_pin $after_next SCD [output_net $flop Q]
        puts "planted: [plain [$after_next getName]] on the Q of $spare beside [plain [$before getName]]"
    }
}

write_used_spares $::env(CHAIN_PLANT_USED)
write_db $::env(STAGE_OUTPUT)
