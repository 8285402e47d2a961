set placement_density 0.65
set setup_margin 0

# capture port registers within this reach of their pins
set port_register_ports {cap_valid cap_data[*]}
set port_register_reach_um 15.0
