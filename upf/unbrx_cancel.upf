# ============================================================================
# unbrx_cancel.upf : switched partition supplies
# ============================================================================

upf_version 2.0

create_power_domain PD_SW -include_scope

create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD_SW -domain PD_SW
create_supply_net VSS    -domain PD_SW

connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

add_port_state VDD_SW -state {ON 1.2} -state {OFF off}
add_port_state VSS    -state {ON 0.0}
