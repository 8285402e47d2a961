set top dcu_channel
set macros {fakeregfile_128x64 fakeram_256x64}
set blocks {}
set block_macros {}
set clock_period_ps 888.9

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# outline
# Sized from the synthesis at FIFO_DEPTH 24: 2,974 um2 of cells once scanned,
# grown by 12% for the tree, repair and hold buffers (hold alone is held under
# 8%), plus 62 um2 of taps and 1,826 um2 of macros, is 5,219 um2, which fills
# 56% of a 96.55 x 96.39 um core. The height makes the partition pitch at the
# top, with its 6 um gap, 24 M6 strap pitches.
set partition_gap 6.0
set strap_pitch 4.32
set die_width 97.632
set die_height [expr {24 * $strap_pitch - $partition_gap}]
set target_utilization 0.56
set growth_allowance 0.12
set core_margin 0.54
set macro_halo 2.0

# scan chains by index, each on one clock root
set scan_chains {core_clk core_clk cap_clk ring_clk}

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
