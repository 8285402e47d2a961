set root [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]
source $root/flow/lib/platform.tcl
suppress_message STA 1212
set out $::env(TRIAL_OUT)

foreach library [concat [corner_libraries $::env(TRIAL_CORNER)] [macro_libraries {fakeregfile_128x64 fakeram_256x64}]] {
  read_liberty $library
}
read_db $::env(TRIAL_DB)
# estimated SPEF, standing in for the extracted one until the partition is routed
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out/$::env(TRIAL_CORNER).spef
if {$::env(TRIAL_CORNER) eq "SS"} {
  write_verilog $out/dcu_channel.v
}
puts "TRIAL DONE"
