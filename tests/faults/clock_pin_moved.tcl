# ==============================================================================
# clock_pin_moved.tcl: SRAM clock pin on another clock's leaf
# ==============================================================================

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# First SRAM and the clock at its pin
# ------------------------------------------------------------------------------

set sram NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM)} {
        set sram $inst
        break
    }
}
if {$sram eq "NULL"} {
    error "no $::env(SRAM) in the design"
}
set pin  [[sta::db_inst_to_sta $sram] find_pin A_CLK]
set own  [lmap clock [get_property $pin clocks] {get_name $clock}]

# ------------------------------------------------------------------------------
# Leaf of another clock
# ------------------------------------------------------------------------------

# A register's clock pin sits on a leaf net of its tree
set leaf NULL
foreach clock [all_clocks] {
    if {[get_name $clock] ni $own} {
        set register [lindex [all_registers -clock $clock -clock_pins] 0]
        set leaf [[sta::sta_to_db_pin $register] getNet]
        set other [get_name $clock]
        break
    }
}
if {$leaf eq "NULL"} {
    error "no clock besides $own at this level"
}

set iterm [sta::sta_to_db_pin $pin]
set from  [[$iterm getNet] getName]
$iterm disconnect
$iterm connect $leaf

set record [open $::env(FAULT_PIN) w]
puts $record [get_full_name $pin]
close $record
puts "planted: [get_full_name $pin] moved from $from ($own) to [$leaf getName] ($other)"
write_db $::env(STAGE_OUTPUT)
