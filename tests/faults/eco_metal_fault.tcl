# ==============================================================================
# eco_metal_fault.tcl: trial spare edit with one metal-only fault
# ==============================================================================

# ECO_FAULT names the fault: a start cell moved, a buffer added as timing
# repair would add it, the used flop left off the chains, or a load 1.85 mm
# away on its Q. With none, the trial edit stands alone.
set fault $::env(ECO_FAULT)
set trial_stitch [expr {$fault ne "off_chain"}]
source tests/faults/eco_spare_trial.tcl

switch $fault {
    moved {
        set site [[lindex [$block getRows] 0] getSite]
        lassign [$counter getLocation] x y
        $counter setLocation [expr {$x + [$site getWidth]}] $y
        puts "planted: [plain [$counter getName]] moved by one site"
    }
    added {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_trial_buffer]
        set net [odb::dbNet_create $block eco_trial_buffer_net]
        lassign [$flop getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        move_pin $buffer A [output_net $inverter Y]
        move_pin $buffer X $net
        move_pin $flop D $net
        puts "planted: eco_trial_buffer on the D of $spare"
    }
    off_chain {
        puts "planted: $spare in service and not stitched"
    }
    far_load {
        move_pin [$block findInst spare_23_inv_1_0] A [output_net $flop Q]
        puts "planted: spare_23_inv_1_0 on the Q of $spare"
    }
    none {
        puts "planted: nothing beside the trial edit"
    }
    default {
        error "unknown fault $fault"
    }
}
