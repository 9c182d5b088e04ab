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

# ------------------------------------------------------------------------------
# Buffers beside the slice inputs
# ------------------------------------------------------------------------------

# The repair cannot buffer a net that reaches a slice pin, because it may not
# edit the pins of a block without timing, and the antenna check sees a long
# wire into a slice pin without the diode beside it wherever the router joins
# that diode only on Metal5. Every slice input but the clock therefore gets a
# buffer of its own, put in once and moved back beside its pin at every stage,
# and the net before it is left to the repair.
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_4]

proc pin_centre {inst iterm} {
    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    [$inst getTransform] apply $rect
    list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]
}

# Beside a slice pin: in the row above the slice or the row below it
proc beside_pin {slice x y} {
    set box [$slice getBBox]
    expr {$y > [$box yMax] - 100000 ? [$box yMax] : [$box yMin] - 3780}
}

set slice_buffers 0
foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne $::env(SLICE)} {
        continue
    }
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk_core"} {
            continue
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        lassign [pin_centre $slice $iterm] x y
        if {$driver ne "NULL" && [string match input_buffer_* [$driver getName]]} {
            $driver setLocation $x [beside_pin $slice $x $y]
            $driver setPlacementStatus PLACED
            continue
        }
        set name [string map {[ _ ] _} "input_buffer_[$slice getName]_[[$iterm getMTerm] getName]"]
        set inst [odb::dbInst_create $block $buffer $name]
        set buffered [odb::dbNet_create $block ${name}_out]
        set held [$slice isDoNotTouch]
        $slice setDoNotTouch 0
        $iterm disconnect
        $iterm connect $buffered
        $slice setDoNotTouch $held
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $buffered
        $inst setLocation $x [beside_pin $slice $x $y]
        $inst setPlacementStatus PLACED
        incr slice_buffers
    }
}
if {$slice_buffers > 0} {
    puts "buffers beside slice inputs: $slice_buffers"
}


# ------------------------------------------------------------------------------
# Antenna diodes at the slices
# ------------------------------------------------------------------------------

# The slice's abstract states no gate or diffusion area, so the antenna check
# cannot see the gates behind a slice input or judge the wires into the gates
# that a slice output drives. Each such pin gets a diode of its own beside it,
# put in once and moved back beside its pin at every stage before the cells
# are legalized again.
set diode       [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]

proc diode_beside {name net x y} {
    set name [string map {[ _ ] _ . _ $ _ \\ {}} $name]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $::block $::diode $name]
        [$inst findITerm A] connect $net
    }
    $inst setLocation [expr {$x - $::diode_width / 2}] $y
    $inst setPlacementStatus PLACED
    return $inst
}

set diodes 0
foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne $::env(SLICE)} {
        continue
    }
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin eq "clk_core"} {
            continue
        }
        lassign [pin_centre $slice $iterm] x y
        set y [beside_pin $slice $x $y]
        if {[$iterm isInputSignal]} {
            diode_beside "antenna_[$slice getName]_$pin" $net $x $y
            incr diodes
            continue
        }
        foreach sink [$net getITerms] {
            set gate [$sink getInst]
            if {$gate eq $slice || ![$sink isInputSignal] || [[$gate getMaster] getName] eq [$diode getName]} {
                continue
            }
            lassign [$gate getLocation] gate_x gate_y
            diode_beside "antenna_[$gate getName]_[[$sink getMTerm] getName]" $net $gate_x $gate_y
            incr diodes
        }
    }
}
global_connect
puts "antenna diodes at the slices: $diodes"

# The short net from each slice input buffer to its pin is held, so that the
# repair puts no buffer of its own there while the placer has the buffer
# elsewhere
set held [get_nets -quiet input_buffer_*_out]
if {[llength $held] > 0} {
    set_dont_touch $held
}
