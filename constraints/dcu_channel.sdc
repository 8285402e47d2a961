# constraint_mode is func or shift for sign-off and hand-off, flow for
# implementation (scan_en left free, so that repair sees the shift paths
# through the entry clock gates), and views for the partition's timing
# views (as flow, without drivers, loads or port budgets).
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

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cap_clk -period $capture_period [get_ports cap_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

foreach {clock period} [list core_clk $core_period cap_clk $capture_period ring_clk $ring_period] {
  set_clock_uncertainty -setup [expr {ceil(0.03 * $period)}] [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# clock-path transition
# 80 ps is the largest library slew at which no sink's setup and hold window
# and no tree buffer's delay grows by more than 10 ps over the routed trees'
# worst register clock slew at SS (specification, Clock-path transition).
set_max_transition 80 -clock_path [get_clocks {core_clk cap_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable
if {$constraint_mode eq "func"} {
  # Functional mode holds scan_en low, so that the scan flops take D and the
  # entry clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$constraint_mode eq "shift"} {
  # Shift mode holds scan_en high, so that every chain shifts and every entry
  # clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# The views mode has none: write_timing_model would count a driving cell into
# every arc, and the views' generator sets the input slews itself.
if {$constraint_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays take 10% each way.
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set capture [at_mean_arrival cap_clk]

# clock domain crossings
# The three clocks are asynchronous. Each crossing is a Gray pointer or a
# handshake into a two-stage synchronizer, or a FIFO word or ring request
# held stable until its synchronized qualifier arrives, so its path is held
# within one core_clk period (the shortest) and its hold check is cut.
foreach {launch latch} {cap_clk core_clk core_clk cap_clk ring_clk core_clk core_clk ring_clk} {
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks $launch] -to [get_clocks $latch]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $latch]
}

# A word captured after the start must carry the new run mark, which changes
# one core_clk edge before the start. Its path may therefore take one core
# period less the core tree's insertion beyond the capture registers' (595 ps
# at most against about 100 ps), so it is held to 350 ps.
set_max_delay -ignore_clock_latency 350 -from [get_cells {run_mark*}] -to [get_cells {u_cap_input.write_mark*}]

# resets
# Each raw reset asserts at once and is released through dcu_reset_sync in
# its own domain, so it is bounded to one core_clk period and its hold cut.
set resets [get_ports {core_rst_n cap_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $resets
set_false_path -hold -from $resets

# port budgets
# write_timing_model sets every port delay and load aside while it writes a
# view, and the views' generator times each input from its pin alone, so
# the views mode has no port budgets.
if {$constraint_mode eq "views"} {
  return
}

# capture port
# Source synchronous, so the budget counts from the forwarded clock at its pin.
set capture_inputs [get_ports {cap_valid cap_data[*]}]
set_input_delay -clock cap_clk -max 800 $capture_inputs
set_input_delay -clock cap_clk -min 150 $capture_inputs

# expected codes and run control
# exp_* come from the store output register about 40 um away at the top and
# ctl_* from the sequencer's registers, each straight into an input register
# here, so the top's wire takes 60% of the period.
set registered_inputs [get_ports {exp_valid exp_data[*] ctl_arm ctl_start ctl_abort rdo_cmd_valid rdo_cmd_kind[*]}]
set_input_delay {*}$core -max [expr {0.60 * $core_period}] $registered_inputs
set_input_delay {*}$core -min 0 $registered_inputs

# rdo_ready comes from a top register and passes through the readout's
# handshake logic here, so the top's wire takes 40% of the period.
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports rdo_ready]
set_input_delay {*}$core -min 0 [get_ports rdo_ready]

# Every one of these outputs leaves a register here and ends on a top
# register, so the top's wire and setup take 60% of the period.
set registered_outputs [get_ports {exp_req sts_ready sts_done sts_fail rdo_cmd_ready rdo_valid rdo_data[*] rdo_last}]
set_output_delay {*}$core -max [expr {0.60 * $core_period}] $registered_outputs
set_output_delay {*}$core -min 0 $registered_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan ports
# A tester shifts chains 0 and 1 on core_clk, 2 on cap_clk and 3 on
# ring_clk, and takes a quarter of the period on each side of the partition.
foreach {chain arrival period} [list 0 $core $core_period 1 $core $core_period 2 $capture $capture_period 3 $ring $ring_period] {
  set_input_delay {*}$arrival -max [expr {0.25 * $period}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$arrival -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$arrival -max [expr {0.25 * $period}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$arrival -min 0 [get_ports "scan_out\[$chain\]"]
}
if {$constraint_mode eq "flow"} {
  set_input_delay {*}$core -max [expr {0.25 * $core_period}] [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}
