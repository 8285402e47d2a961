set root [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]
source $root/flow/lib/platform.tcl
suppress_message STA 1212
set_thread_count 4
set out $::env(TRIAL_OUT)

foreach library [concat [corner_libraries SS] [macro_libraries {fakeregfile_128x64 fakeram_256x64}]] {
  read_liberty $library
}
if {[file exists $out/tree.odb] && [file mtime $out/tree.odb] > [file mtime $::env(TRIAL_DB)]} {
  read_db $out/tree.odb
  read_sdc $root/constraints/dcu_channel.flow.sdc
  set_propagated_clock [all_clocks]
} else {
  # A trial tree for the clock checks to measure before the flow builds its
  # own; it follows none of the flow's clock settings.
  read_db $::env(TRIAL_DB)
  read_sdc $root/constraints/dcu_channel.flow.sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable
  set_propagated_clock [all_clocks]
  detailed_placement
  write_db $out/tree.odb
}

# a late offset on every register file's write clock, built from buffers
proc delay_pin {pin count cell prefix} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
      -buffer_name ${prefix}_$step -net_name ${prefix}_net_$step
  }
}
proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}
set index 0
foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
  delay_pin [get_pins -of_objects $macro -filter "lib_pin_name == wclk"] 2 BUFx4_ASAP7_75t_L trial_wclk$index
  incr index
}
detailed_placement
write_db $out/scheduled.odb

# bad input: one core flop and one capture port register clocked late
set flop [lindex [get_pins -of_objects [get_cells -hierarchical u_fail_log.*] -filter "is_register_clock"] 0]
delay_pin $flop 16 BUFx4_ASAP7_75t_L trial_late_core
set port_input [get_fanout -from [get_ports {cap_data[0]}] -endpoints_only -flat]
set port_register [get_pins -of_objects [get_cells -of_objects $port_input] -filter "is_register_clock"]
delay_pin $port_register 4 BUFx4_ASAP7_75t_L trial_late_port
detailed_placement
write_db $out/late_sinks.odb
puts "TRIAL DONE"
