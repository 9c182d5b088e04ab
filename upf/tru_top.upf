# =============================================================================
# tru_top.upf: power domains and isolation of the top
# =============================================================================

upf_version 2.0
set_design_top tru_top
set_scope .

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

create_supply_port VDD_AON
create_supply_port VDD_CAP
create_supply_port VSS

create_supply_net  VDD_AON
create_supply_net  VDD_CAP
create_supply_net  VSS

connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_CAP -ports VDD_CAP
connect_supply_net VSS     -ports VSS

create_supply_set  SS_AON -function {power VDD_AON} -function {ground VSS}
create_supply_set  SS_CAP -function {power VDD_CAP} -function {ground VSS}

# -----------------------------------------------------------------------------
# Domains
# -----------------------------------------------------------------------------

create_power_domain PD_TOP -include_scope \
    -supply {primary SS_AON}

create_power_domain PD_CAP -elements {u_slice0 u_slice1 u_slice2 u_slice3} \
    -supply {primary SS_CAP}

# -----------------------------------------------------------------------------
# Power state table
# -----------------------------------------------------------------------------

add_port_state VDD_AON -state {ON 1.2}
add_port_state VDD_CAP -state {ON 1.2} -state {OFF off}
add_port_state VSS     -state {GND 0.0}

create_pst TRU_PST -supplies {VDD_AON VDD_CAP VSS}
add_pst_state SLICES_ON  -pst TRU_PST -state {ON ON  GND}
add_pst_state SLICES_OFF -pst TRU_PST -state {ON OFF GND}

# -----------------------------------------------------------------------------
# Isolation
# -----------------------------------------------------------------------------

# The clamps are AND gates written in the RTL (module clamp, one instance per
# slice in the top), so this strategy records them and no cell is inserted for
# it. test_mode overrides the enable and isolates only while pwr_good is low.
set_isolation ISO_CAP -domain PD_CAP \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_supply_set SS_AON \
    -isolation_signal u_trig_seq/u_pwr_seq/clamp_en_q \
    -isolation_sense high \
    -location parent

# No retention strategy: the master configuration is kept in the always-on
# register file and reloaded after power-up, and trace contents are lost.
