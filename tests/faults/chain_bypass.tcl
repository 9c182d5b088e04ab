# ==============================================================================
# chain_bypass.tcl: one flop taken off its scan chain
# ==============================================================================

source $::env(FLOW_COMMON)/load.tcl
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]

# The sixth flop of the first chain: its successor's SCD takes the flop's own
# scan input, and the flop holds its state on SCD from its own Q
set stream [open $::env(CHAINS_EXPECTED)]
set lines [lsearch -all -inline -not -regexp [split [read $stream] \n] {^#|^\s*$}]
close $stream
set flop [$block findInst [lindex $lines 5 2]]
set next [$block findInst [lindex $lines 6 2]]
if {$flop eq "NULL" || $next eq "NULL"} {
    error "flops of the list not found in the database"
}
set scan_in [[$flop findITerm SCD] getNet]
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect $scan_in
[$flop findITerm SCD] disconnect
[$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
puts "planted: [$flop getName] off chain [lindex $lines 5 0]"

write_db $::env(STAGE_OUTPUT)
