set root [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]
source $root/flow/lib/platform.tcl
suppress_message STA 1212
set_thread_count 4
set out $::env(TRIAL_OUT)

foreach library [concat [corner_libraries FF] [macro_libraries {fakeregfile_128x64 fakeram_256x64}]] {
  read_liberty $library
}
read_db $out/tree.odb
read_sdc $root/constraints/dcu_channel.flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement
# A margin far beyond the flow's, so that the hold buffers exceed their budget.
set_dont_use $dont_use_cells
repair_timing -hold -hold_margin 100 -max_buffer_percent 100
detailed_placement
write_db $out/hold_heavy.odb
puts "TRIAL DONE"
