# ==============================================================================
# eco2.tcl: ECO 2 wired onto the spare cells of release 2.0
# ==============================================================================

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc eco_inst {block name} {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco2: no instance $name in the start database"
    }
    return $inst
}

# Each pin leaves its old net, a spare's tie included, for the net of the
# patch, and both nets are routed again. A spare taken into use is no longer
# held by dont_touch.
proc eco_connect {block name pin net_name kind} {
    upvar touched touched
    set inst [eco_inst $block $name]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2: $name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    set net [$block findNet [db_name $net_name]]
    if {$net eq "NULL"} {
        if {$kind ne "new"} {
            error "eco2: existing net $net_name is not in the start database"
        }
        set net [odb::dbNet_create $block $net_name]
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set touched [$net getName] $net
}

# ------------------------------------------------------------------------------
# Allocation from make eco-plan
# ------------------------------------------------------------------------------

set allocation [open $::env(ECO_ALLOCATION)]
set flops {}
set connections 0
while {[gets $allocation line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    lassign $line kind a b c d
    switch $kind {
        flop    { lappend flops $b $c }
        cell    { eco_inst $block $b }
        connect { eco_connect $block $a $b $c $d; incr connections }
        default { error "eco2: unread allocation line: $line" }
    }
}
close $allocation
puts "eco2: [expr {[llength $flops] / 2}] spare flops, $connections pins connected"

# ------------------------------------------------------------------------------
# Spare flops into service
# ------------------------------------------------------------------------------

# Each new register takes a clk_core leaf, the reset tree of the register
# that it sits beside in the RTL, and the scan enable, and is stitched into
# the nearest link of a clk_core chain
foreach {spare like} $flops {
    set reset [[[eco_inst $block $like] findITerm RESET_B] getNet]
    connect_spare_flop $spare clk_core [$reset getName]
    stitch_spare_flop $spare
}
