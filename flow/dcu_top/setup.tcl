set top dcu_top
set macros {fakeram_256x128}
set blocks {dcu_channel}
set block_macros {fakeregfile_128x64 fakeram_256x64}
set clock_period_ps 888.9

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# outline
set partition_gap 6.0
set strap_pitch 4.32
set edge_margin 8.64
set store_gap 10.0
set partition_channel 9.5

# Rows west of the partitions hold the capture ports' buffers; without them the
# buffers land east of the column and their nets cross the partitions.
set port_strip 4.32
set ring_head_height 8.64
set core_margin 0.54
set macro_halo 2.0
set target_utilization 0.56
set growth_allowance 0.16

# scan chains by index, each on one clock root; the RTL joins the partitions'
# chains, and the top's own flops follow them
set scan_chains {core_clk core_clk cap_clk0 cap_clk1 cap_clk2 cap_clk3 ring_clk}

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021); these are the extraction rules' values.
set extra_layer_rc {M8 8.4e-3 M9 8.9e-3}

# timing views
# Their checks hold for an input slew up to this at every data pin, which
# the views state as each pin's max_transition; a scalar check cannot follow
# the slew, and a 187 ps edge at a partition pin of run top-1.1 read 22 ps of
# setup better through the view than flat.
set view_input_transition_ps 100
# Clock-to-output delays are fitted between the load that the constraints
# give every output and four times that: a delay that follows the driver's
# table drifted 3.9 ps from the design at a partition output's top load
# (rdo_data of channel 3, run top-1.1) when fitted at one load.
set view_output_loads_ff {10 40}
