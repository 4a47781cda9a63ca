# Morlaix-SIL slice power intent

upf_version 2.0

# Supply ports
# The slice sees its switched supply at its own VDD pin. The top ties that
# pin of every instance to VDD_SW.
create_supply_port VDD
create_supply_port VSS
create_supply_net VDD
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS

# One domain for the whole slice
create_power_domain PD_SLICE -include_scope
set_domain_supply_net PD_SLICE -primary_power_net VDD -primary_ground_net VSS

# Supply states
add_port_state VDD -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GROUND 0.00}
