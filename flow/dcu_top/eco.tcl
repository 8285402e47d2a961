# post-route repair rounds on the sign-off parasitics, one per corner
set eco_corners {ss ff}
# The clock is measured again in the second round, once the first round's
# delay cells are routed, so hold repair may need a third.
set eco_rounds 3
set hold_margin_ps 0

# Hold at FF lost up to 19 ps from global routing to extraction on the first
# routed top (scan_in[2] into channel 0, whose view asks 58 ps of hold), so
# the repair on global-route parasitics aims that much higher.
set route_hold_allowance_ps 20

# A partition's timing view is written without the derates of its interior,
# so a hold check at a partition pin asks up to 16 ps less than the same path
# timed flat (run top-1.0, 632 partition input pins compared: most read 7 to
# 8 ps short, the expected-data pins of channel 0 up to 16.1 ps). Hold repair
# therefore aims that much higher at every partition pin: the stages that read
# these settings (repair, global route and the ECO) give the partitions' clock
# pins a hold uncertainty 16 ps above the constraints' own, which replaces the
# clock's at those pins and nowhere else. The constraints themselves, and so
# sign-off, keep theirs; the flat timing check judges the result.
set partition_hold_allowance_ps 16
rename read_constraints read_level_constraints
proc read_constraints {args} {
  global partition_hold_allowance_ps
  read_level_constraints {*}$args
  set sdc [file join [file dirname $::env(SDC)] dcu_top.sdc]
  set text [read [set file [open $sdc]]][close $file]
  if {![regexp {\nset_clock_uncertainty -hold (\d+(?:\.\d+)?) \[all_clocks\]} $text -> clock_hold_uncertainty_ps]} {
    utl::error FLW 84 "$sdc sets no hold uncertainty on all clocks"
  }
  set clock_pins {}
  foreach partition [get_cells -quiet -hierarchical -filter "ref_name == dcu_channel"] {
    foreach name {core_clk cap_clk ring_clk} {
      lappend clock_pins [get_pins [get_full_name $partition]/$name]
    }
  }
  if {[llength $clock_pins] != 12} {
    utl::error FLW 85 "found [llength $clock_pins] partition clock pins, not 12"
  }
  set_clock_uncertainty -hold [expr {$clock_hold_uncertainty_ps + $partition_hold_allowance_ps}] $clock_pins
  puts "eco: hold uncertainty [expr {$clock_hold_uncertainty_ps + $partition_hold_allowance_ps}] ps at [llength $clock_pins] partition clock pins"
}
