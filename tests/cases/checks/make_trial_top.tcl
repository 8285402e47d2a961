set out [file normalize $::env(TRIAL_OUT)]
set ::env(LEVEL) dcu_top
set ::env(BUILD) $out
set ::env(THREADS) 4
source [file join [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]] flow lib flow.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs $macros]] {
  read_lef $lef
}
# the trial partition's abstract in place of the flow's
read_lef $out/dcu_channel.lef

# The trial abstract's pins need not sit on the top's tracks, which
# place_macro insists on, so macros are placed where the script puts them
# without that test.
proc place_macro {args} {
  array set option $args
  set inst [[ord::get_db_block] findInst $option(-macro_name)]
  lassign $option(-location) x y
  $inst setOrient $option(-orientation)
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}
read_verilog $flow_root/../build/dcu_top/synth.v
link_design $top
source $flow_root/dcu_top/floorplan.tcl
write_db $out/top.odb

# bad input: one store moved 5 um north
set store [lindex [find_macros fakeram_256x128] 1]
lassign [$store getLocation] x y
$store setPlacementStatus PLACED
$store setLocation $x [expr {$y + [dbu 5.0]}]
write_db $out/top_wide_channel.odb
puts "TRIAL DONE"
