# Power intent of ubc_top
# The pair's outputs are clamped by the ubc_clamp instances of the RTL, so the
# isolation strategy below describes cells that already exist; there is no
# switch cell, because the board switches VDD_SW.

set_design_top ubc_top

# Domains
create_power_domain PD_AON
create_power_domain PD_SW -elements {u_branch2 u_branch3}

# Supplies
create_supply_port VDD_AON
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD_AON -domain PD_AON
create_supply_net VDD_SW -domain PD_SW
create_supply_net VSS -domain PD_AON
create_supply_net VSS -domain PD_SW -reuse

connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# Power states
add_port_state VDD_AON -state {ON 1.2}
add_port_state VDD_SW -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0}

create_pst ubc_states -supplies {VDD_AON VDD_SW VSS}
add_pst_state four_branch -pst ubc_states -state {ON ON GND}
add_pst_state two_branch -pst ubc_states -state {ON OFF GND}

# Clamp low on every output of the pair, on VDD_AON in the parent
set_isolation iso_pair -domain PD_SW -applies_to outputs \
  -isolation_power_net VDD_AON -isolation_ground_net VSS -clamp_value 0
set_isolation_control iso_pair -domain PD_SW \
  -isolation_signal u_pair_ctrl/pair_iso -isolation_sense high -location parent
