# ==============================================================================
# pdn.tcl: top power grid on VDD_AON, VDD_CAP and VSS
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

set power       $::env(POWER_NET)
set slice_power $::env(SLICE_POWER_NET)
set ground      $::env(GROUND_NET)

add_global_connection -net $power       -pin_pattern {^VDD$}        -power
add_global_connection -net $power       -pin_pattern {^VDD!$}       -power
add_global_connection -net $power       -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net $ground      -pin_pattern {^VSS!?$}      -ground
add_global_connection -net $slice_power -inst_pattern {u_slice.*} -pin_pattern {^VDD_CAP$} -power
global_connect

set_voltage_domain -name CORE -power $power -ground $ground -secondary_power $slice_power

# ------------------------------------------------------------------------------
# Always-on grid
# ------------------------------------------------------------------------------

# Rails feed TopMetal1 straps in the margins, the centre channel and the
# spine; the slices' own TopMetal1 cuts them above the array. TopMetal2
# straps run the length of the spine only, since TopMetal2 above the slices
# belongs to their combs.
set row_height   3.78
set spine_bottom [expr {[lindex [[[ord::get_db_block] findInst u_slice2] getLocation] 1] / 1000.0 + [expr {double([[[ord::get_db] findMaster $::env(SLICE)] getHeight]) / 1000.0}]}]
set spine_straps [expr {$::env(SPINE_ROWS) * $row_height / 40.0}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -nets [list $power $ground]
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 15.0 -pitch 40.0 -offset 5.0 -nets [list $power $ground]
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 15.0 -pitch 40.0 \
    -offset [expr {$spine_bottom + 5.0}] -number_of_straps [expr {int($spine_straps)}] -nets [list $power $ground]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells $::env(SRAM) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.2 -spacing 17.7 -pitch 37.8 -offset 1.0 -nets [list $power $ground]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# Slice combs
# ------------------------------------------------------------------------------

# East-west TopMetal2 fingers of VDD_CAP and VSS, interleaved, cross every
# TopMetal1 strap of each slice and join them by vias.
define_pdn_grid -name slices -macro -instances {u_slice0 u_slice1 u_slice2 u_slice3} \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid slices -layer TopMetal2 -width 5.0 -spacing 35.0 -pitch 80.0 -offset 20.0 \
    -nets [list $slice_power $ground]
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

pdngen
