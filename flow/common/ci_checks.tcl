# ==============================================================================
# ci_checks.tcl: constraints, macros and supplies of a placed level
# ==============================================================================

source $::env(FLOW_COMMON)/load.tcl
read_db $::env(STAGE_INPUT)

set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL $text"
}

proc overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Any warning while the constraints are read counts, since a name that
# matches nothing is only a warning.
tee -variable sdc_log "read_sdc $::env(SDC_FILE)"
foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "constraints: $line"
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The spare flops have their clock pins tied, so exactly they may be listed
# as unclocked, and their count must match the spares placed.
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : ""}]
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {$spare_prefix ne "" && [string match "${spare_prefix}*" [$inst getName]]
        && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
        incr spare_flops
    }
}
set unclocked 0
set spare_clocks 0
tee -variable setup_log "check_setup -verbose -unconstrained_endpoints -no_clock"
foreach line [split $setup_log "\n"] {
    set text [string trim $line]
    if {$text eq ""} {
        continue
    }
    if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $text -> unclocked]} {
        continue
    }
    if {$spare_prefix ne "" && [string match "${spare_prefix}*/CLK" $text]} {
        incr spare_clocks
        continue
    }
    fail "endpoints: $line"
}
if {$unclocked != $spare_clocks || $spare_clocks != $spare_flops} {
    fail "endpoints: $unclocked unclocked register pins, $spare_clocks of them spare flops, $spare_flops spare flops placed"
}
puts "unclocked register pins: $unclocked, all of them spare flops"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {![$macro isFixed]} {
        fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [overlap [$blockage getBBox] $box]} {
            fail "macro $name overlaps a placement blockage"
        }
    }
    foreach other $macros {
        if {$other ne $macro && [overlap [$other getBBox] $box]} {
            set pair [lsort [list $name [$other getName]]]
            if {![info exists reported($pair)]} {
                set reported($pair) 1
                fail "macros [join $pair { and }] overlap"
            }
        }
    }
}
puts "macros checked: [llength $macros]"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        } elseif {[$net getSigType] ne $kind} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
puts "supply pins checked: $supply_pins"

foreach net [list $::env(POWER_NET) $::env(GROUND_NET)] {
    if {[catch {check_power_grid -floorplanning -net $net} message]} {
        fail "grid of $net: $message"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
    error "$failures flow checks failed"
}
puts "stage ci_checks passed"
