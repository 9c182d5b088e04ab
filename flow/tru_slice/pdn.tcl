# ==============================================================================
# pdn.tcl: slice power grid on VDD_CAP and VSS
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

set power  $::env(POWER_NET)
set ground $::env(GROUND_NET)

add_global_connection -net $power  -pin_pattern {^VDD$}        -power
add_global_connection -net $power  -pin_pattern {^VDD!$}       -power
add_global_connection -net $power  -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net $ground -pin_pattern {^VSS$}        -ground
add_global_connection -net $ground -pin_pattern {^VSS!$}       -ground
global_connect

set_voltage_domain -name CORE -power $power -ground $ground

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# TopMetal1 straps run the full height and are the block's supply pins. The
# Metal1 rails run parallel to Metal5, so they reach the TopMetal1 straps
# through via stacks. Metal5 straps cross the whole slice, SRAMs included,
# and join TopMetal1 at every crossing.
# A Metal5 strap that lies on a rail cuts that rail's via stacks to
# TopMetal1, whichever its net, so every strap is centred between two rails.
# Straps of 1.6 um already cut the neighbouring rails' stacks (the via pads
# need two cuts there), so they stay at 1.2 um. The pairs repeat every ten
# rows.
set row_height 3.78
set m5_width   1.2
set m5_pitch   [expr {10 * $row_height}]
set m5_offset  [expr {$row_height / 2 - $m5_width / 2}]
set m5_spacing [expr {5 * $row_height - $m5_width}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width 5.00 -spacing 20.00 -pitch 50.0 -offset 12.5 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4; the core grid's Metal5
# straps cross them and only need the vias.
define_pdn_grid -name sram -macro -cells $::env(SRAM) -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen
