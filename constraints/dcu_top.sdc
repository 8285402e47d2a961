# constraint_mode is func or shift for sign-off and hand-off, flow for
# implementation (scan_en left free, so that repair sees the shift paths),
# and views for timing views (as flow, without drivers, loads or port
# budgets).
if {![info exists constraint_mode]} {
  set constraint_mode flow
}
if {$constraint_mode ni {func shift flow views}} {
  error "constraint_mode is $constraint_mode, not func, shift, flow or views"
}

# clocks
if {$constraint_mode eq "shift"} {
  set core_period 10000.0
  set capture_period 10000.0
} else {
  set core_period 888.9
  set capture_period 1818.2
}
set ring_period 10000.0
set capture_clocks {cap_clk0 cap_clk1 cap_clk2 cap_clk3}

create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach clock $capture_clocks {
  create_clock -name $clock -period $capture_period [get_ports $clock]
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup [expr {ceil(0.03 * $core_period)}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {ceil(0.03 * $capture_period)}] [get_clocks $capture_clocks]
set_clock_uncertainty -setup [expr {ceil(0.03 * $ring_period)}] [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# clock-path transition
# 80 ps is the largest library slew at which no sink's setup and hold window
# and no tree buffer's delay grows by more than 10 ps over the routed trees'
# worst register clock slew at SS (specification, Clock-path transition).
set_max_transition 80 -clock_path [get_clocks [concat core_clk $capture_clocks ring_clk]]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable
if {$constraint_mode eq "func"} {
  # Functional mode holds scan_en low, so that the scan flops take D and the
  # clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$constraint_mode eq "shift"} {
  # Shift mode holds scan_en high, so that every chain shifts and every clock
  # gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# The views mode has none: write_timing_model would count a driving cell into
# every arc, and the views' generator sets the input slews itself.
if {$constraint_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

# Implementation keeps slews 60 ps under the library's 320 ps at SS: on the
# first routed top, extraction read the 310 um net from the channel to the
# four partitions' rdo_cmd_kind[1] pins 11% slower than the global-route
# estimate, past the limit.
if {$constraint_mode eq "flow"} {
  set_max_transition 260 [current_design]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The store macros have a typical view only, so their delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Timed flat, with the partitions' netlists in place of their timing views,
# the partitions' own capture clock crossings and macro derates apply as
# their constraints give them.
set partitions [get_cells -quiet -hierarchical -filter "ref_name == dcu_channel"]
if {[llength $partitions] > 0 && [llength [get_cells -quiet [get_full_name [lindex $partitions 0]]/*]] > 0} {
  foreach capture_clock $capture_clocks {
    foreach {launch latch} [list $capture_clock core_clk core_clk $capture_clock] {
      set_max_delay -ignore_clock_latency $core_period -from [get_clocks $launch] -to [get_clocks $latch]
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $latch]
    }
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
  }
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# clock domain crossings
# ring_clk and core_clk are asynchronous. The ring head's request and
# acknowledge pass through two-stage synchronizers, and its request and reply
# words are held stable until the synchronized handshake arrives, so each
# path is held within one core_clk period and its hold check is cut.
foreach {launch latch} {ring_clk core_clk core_clk ring_clk} {
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks $launch] -to [get_clocks $latch]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $latch]
}

# resets
# Each raw reset asserts at once and is released through dcu_reset_sync in
# its own domain, so it is bounded to one core_clk period and its hold cut.
set resets [get_ports {core_rst_n cap_rst_n0 cap_rst_n1 cap_rst_n2 cap_rst_n3 ring_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $resets
set_false_path -hold -from $resets

# scan_en changes only between shift and capture, while the tester runs
# every root at the 10 ns shift period, so its paths get one shift period in
# place of the functional clock it is timed against in the flow and views
# modes. Hold keeps its check.
if {$constraint_mode in {flow views}} {
  set_max_delay 10000 -from [get_ports scan_en]
}

# port budgets
# write_timing_model sets every port delay and load aside while it writes a
# view, and the views' generator times each input from its pin alone, so
# the views mode has no port budgets.
if {$constraint_mode eq "views"} {
  return
}

# capture ports
# Source synchronous, so each budget counts from its forwarded clock at the pin.
foreach clock $capture_clocks {
  set channel [string index $clock end]
  set capture_inputs [get_ports "cap_valid$channel cap_data$channel\[*\]"]
  set_input_delay -clock $clock -max 800 $capture_inputs
  set_input_delay -clock $clock -min 150 $capture_inputs
}

# Implementation times the host and sequencer inputs 80 ps later than their
# budgets. The assembled block counts a budget from the mean arrival of every
# register, the partitions' included, and flat timing of the routed top (run
# top-clean) put that reference 62 ps later at SS than the top alone did.
if {$constraint_mode eq "flow"} {
  set input_flow_margin 80
} else {
  set input_flow_margin 0
}

# host streams
set host_inputs [get_ports {host_up_valid host_up_data[*] host_dn_ready}]
set_input_delay {*}$core -max [expr {400 + $input_flow_margin}] $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set host_outputs [get_ports {host_up_ready host_dn_valid host_dn_data[*]}]
set_output_delay {*}$core -max 450 $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# sequencer
set_input_delay {*}$core -max [expr {350 + $input_flow_margin}] [get_ports seq_trigger]
set_input_delay {*}$core -min 0 [get_ports seq_trigger]
set_output_delay {*}$core -max 350 [get_ports {seq_done seq_fail}]
set_output_delay {*}$core -min 0 [get_ports {seq_done seq_fail}]

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan ports
# A tester shifts chains 0 and 1 on core_clk, 2 to 5 on cap_clk0 to cap_clk3
# and 6 on ring_clk, and takes a quarter of the period on each side.
set chains [list 0 $core $core_period 1 $core $core_period]
foreach clock $capture_clocks chain {2 3 4 5} {
  lappend chains $chain [list -clock $clock] $capture_period
}
lappend chains 6 $ring $ring_period
foreach {chain arrival period} $chains {
  set_input_delay {*}$arrival -max [expr {0.25 * $period}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$arrival -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$arrival -max [expr {0.25 * $period}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$arrival -min 0 [get_ports "scan_out\[$chain\]"]
}
if {$constraint_mode eq "flow"} {
  set_input_delay {*}$core -max [expr {0.25 * $core_period}] [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}
