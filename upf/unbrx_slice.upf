# ============================================================================
# unbrx_slice.upf : always-on and switched power domains
# ============================================================================

upf_version 2.0

# ---------------------------------------------------------------- domains
create_power_domain PD_AON -include_scope
create_power_domain PD_SW  -elements {u_cancel}

# ---------------------------------------------------------------- supply ports and nets
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD    -domain PD_AON
create_supply_net VSS    -domain PD_AON
create_supply_net VDD_SW -domain PD_SW
create_supply_net VSS    -domain PD_SW -reuse

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

set_domain_supply_net PD_AON -primary_power_net VDD    -primary_ground_net VSS
set_domain_supply_net PD_SW  -primary_power_net VDD_SW -primary_ground_net VSS

# ---------------------------------------------------------------- isolation
# VDD_SW is switched on the board, so the slice has no switch cell. The
# clamps are AND and OR gates of the always-on logic, written in the RTL
# (partition_clamps); these strategies describe them.
set_isolation iso_sw_low \
  -domain PD_SW \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_signal pwr_iso_en \
  -isolation_sense high \
  -location parent

set_isolation iso_sw_fail \
  -domain PD_SW \
  -elements {u_cancel/bist_fail} \
  -clamp_value 1 \
  -isolation_signal pwr_iso_en \
  -isolation_sense high \
  -location parent

# ---------------------------------------------------------------- power states
add_port_state VDD    -state {ON 1.2}
add_port_state VDD_SW -state {ON 1.2} -state {OFF off}
add_port_state VSS    -state {ON 0.0}

create_pst slice_states -supplies {VDD VDD_SW VSS}
add_pst_state running -pst slice_states -state {ON ON  ON}
add_pst_state sw_off  -pst slice_states -state {ON OFF ON}
