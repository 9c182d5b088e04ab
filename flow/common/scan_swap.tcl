# ==============================================================================
# scan_swap.tcl: replace flops by their scan twins
# ==============================================================================

# Each flop becomes the scan flop of the same drive with its data, clock,
# reset and outputs kept. SCE goes to scan_en and SCD to the flop's own Q,
# which holds the chain open until it is stitched by location.
set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
    error "scan enable net $::env(SCAN_ENABLE_PORT) not found"
}

set swapped 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $old_master]} {
        continue
    }
    set new_master [$db findMaster [dict get $scan_twin $old_master]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    if {[dict exists $nets Q]} {
        set own_q [dict get $nets Q]
    } else {
        set own_q [odb::dbNet_create $block ${name}_scan_hold]
        [$scan_inst findITerm Q] connect $own_q
    }
    [$scan_inst findITerm SCD] connect $own_q
    incr swapped
}
puts "scan flops: $swapped"
