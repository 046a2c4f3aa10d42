# Power intent of ubc_top with the switched domain on the wrong partitions
# and a supply port that the top does not have. read_upf takes it without a
# complaint; scripts/check_upf.py must reject it.

set_design_top ubc_top

create_power_domain PD_AON
create_power_domain PD_SW -elements {u_branch1 u_branch2}

create_supply_port VDD_AON
create_supply_port VDD_SWITCH
create_supply_port VSS

create_supply_net VDD_AON -domain PD_AON
create_supply_net VDD_SW -domain PD_SW
create_supply_net VSS -domain PD_AON
create_supply_net VSS -domain PD_SW -reuse

connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_SW -ports VDD_SWITCH
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

set_isolation iso_pair -domain PD_SW -applies_to outputs \
  -isolation_power_net VDD_AON -isolation_ground_net VSS -clamp_value 0
set_isolation_control iso_pair -domain PD_SW \
  -isolation_signal u_pair_ctrl/pair_iso -isolation_sense high -location parent
