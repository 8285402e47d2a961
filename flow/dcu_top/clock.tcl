# tree cells and wires
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_sink_cluster 20
set clock_cluster_diameter 20
# A BUFx8 of the tree fed six leaf buffers over 160 um at 100 ps of slew
# (SS, placement estimate), past the clock-path limit; the tree's nets are
# cut into shorter wires after it is built.
set clock_wire_length_um 60

# The partitions' core_clk and ring_clk pins hang on balanced spines in the
# channel between the partition column and the stores, built by script, with
# repeaters on the way from the port. The capture clocks go straight from their
# west ports to the partitions, with no buffer.
set spine_buffer BUFx12_ASAP7_75t_L
set spine_pin_buffer BUFx8_ASAP7_75t_L
set spine_channel_offset_um 3.0
set spine_repeater_um 75.0
set capture_clock_ports {cap_clk0 cap_clk1 cap_clk2 cap_clk3}
set spine_ports {core_clk ring_clk}

# The top's registers are balanced at SS to the mean arrival of the partitions'
# registers: the spine's arrival at the partition pins, plus the latest
# register inside the partition (max_clock_tree_path of its timing view), less
# the lead below. The view gives only the extremes; on the routed partition
# the registers arrived on average 34 ps before the latest on core_clk (133 to
# 214 ps, mean 180 ps, at SS) and 1 ps before it on ring_clk. Delay buffers
# ahead of the top's tree, or of the spine when the tree is the later, make up
# the difference.
set partition_register_lead_ps {core_clk 34 ring_clk 1}
set balance_delay BUFx2_ASAP7_75t_L
set register_tap_distance_um 100.0
set balance_tolerance_ps 10.0

# the store clock pins come off for the tree and hang on the core_clk spine
set macro_clock_pins {
  fakeram_256x128 {clk}
}

# offsets are delay cells ahead of each macro clock pin's own spine buffer
set schedule_delay BUFx2_ASAP7_75t_L
set schedule_tolerance_ps 10.0

# skew schedule: sink pins, target arrival against the registers at SS and at
# FF in ps (negative is early), reason; an offset built from the spine's
# buffers is about 0.55 times as large at FF as at SS
set skew_schedule {
  {u_exp_store/u_ram*/u_macro/clk -100 -55 "the store's read data reaches the first bus register sooner"}
}
