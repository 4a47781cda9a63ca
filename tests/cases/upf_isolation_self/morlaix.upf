# Morlaix-SIL power intent

upf_version 2.0

# Supply ports
# VDD_SW comes from the board regulator, which switches it. The die has no
# power switch, so no create_power_switch stands here.
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# Top domain, always on
create_power_domain PD_TOP -include_scope
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS

# Slice domain
create_power_domain PD_SW -elements {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# Supply pins of the slice instances
# Each slice is a hardened block whose own intent is in morlaix_slice.upf.
connect_supply_net VDD_SW -ports {u_slice0/VDD u_slice1/VDD u_slice2/VDD u_slice3/VDD u_slice4/VDD u_slice5/VDD u_slice6/VDD u_slice7/VDD}
connect_supply_net VSS -ports {u_slice0/VSS u_slice1/VSS u_slice2/VSS u_slice3/VSS u_slice4/VSS u_slice5/VSS u_slice6/VSS u_slice7/VSS}

# Slice outputs isolated in the parent
# The clamps are cell_clamp instances in the RTL (AND2x2_ASAP7_75t_R on VDD),
# so each strategy describes cells that already exist and implementation must
# insert none. Slice s has its own enable, clamp_open[s], which is low while
# the slice is off and drives every output of that slice to 0 at the top.
foreach slice {0 1 2 3 4 5 6 7} {
  set_isolation iso_slice$slice -domain PD_SW -elements u_slice$slice -applies_to outputs \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -clamp_value 0 -isolation_signal clamp_open\[$slice\] -isolation_sense low \
    -location self
  use_interface_cell clamp$slice -strategy iso_slice$slice -domain PD_SW \
    -lib_cells AND2x2_ASAP7_75t_R
}

# Supply states
add_port_state VDD -state {ON 0.70}
add_port_state VDD_SW -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GROUND 0.00}

# Power states of the block
create_pst morlaix_states -supplies {VDD VDD_SW VSS}
add_pst_state on -pst morlaix_states -state {ON ON GROUND}
add_pst_state off -pst morlaix_states -state {ON OFF GROUND}
