# =============================================================================
# tru_slice.upf: single switched domain of the slice
# =============================================================================

upf_version 2.0
set_design_top tru_slice
set_scope .

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

create_supply_port VDD_CAP
create_supply_port VSS

create_supply_net  VDD_CAP
create_supply_net  VSS

connect_supply_net VDD_CAP -ports VDD_CAP
connect_supply_net VSS     -ports VSS

create_supply_set  SS_CAP -function {power VDD_CAP} -function {ground VSS}

# -----------------------------------------------------------------------------
# Domain
# -----------------------------------------------------------------------------

create_power_domain PD_SLICE -include_scope \
    -supply {primary SS_CAP}

add_port_state VDD_CAP -state {ON 1.2} -state {OFF off}
add_port_state VSS     -state {GND 0.0}

create_pst SLICE_PST -supplies {VDD_CAP VSS}
add_pst_state SLICE_ON  -pst SLICE_PST -state {ON  GND}
add_pst_state SLICE_OFF -pst SLICE_PST -state {OFF GND}
