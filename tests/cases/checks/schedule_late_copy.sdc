source [file join [file dirname [info script]] .. .. .. constraints dcu_top.func.sdc]

# A load of 150 fF on the net into one copy's lane 1 read clock delays that
# pin alone, since the pin has a clock buffer of its own.
set_load 150 [get_nets -of_objects [get_pins {u_channel2/g_lane[1].u_hist_lane.u_ram.u_macro/rclk}]]
