# clock-path slew limits, recorded as the constraints set them
set clock_slew_limits [dict create]
rename set_max_transition set_max_transition_as_read
proc set_max_transition {args} {
  global clock_slew_limits
  set_max_transition_as_read {*}$args
  if {[lsearch -exact $args -clock_path] < 0} {
    return
  }
  lassign [lsearch -all -inline -not -glob $args -*] value objects
  foreach object $objects {
    if {[catch {get_name $object} name] || [llength [get_clocks -quiet $name]] == 0} {
      error "set_max_transition -clock_path on $object, which is not a clock"
    }
    if {![dict exists $clock_slew_limits $name] || $value < [dict get $clock_slew_limits $name]} {
      dict set clock_slew_limits $name $value
    }
  }
}

source [file join [file dirname [info script]] session.tcl]

# every pin that a clock reaches: buffers, gates, muxes and sinks
set worst [dict create]
set count [dict create]
set over [dict create]
foreach pin [get_pins -hierarchical *] {
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    set slew [get_property $pin slew_max]
    dict incr count $name
    if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slew [get_full_name $pin]]
    }
    if {[dict exists $clock_slew_limits $name] && $slew > [dict get $clock_slew_limits $name]} {
      dict incr over $name
    }
  }
}

# A clock without a limit is reported with the limit "none", which fails.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $worst $name]} {
    error "the clock $name reaches no pin"
  }
  lassign [dict get $worst $name] slew pin
  set limit [expr {[dict exists $clock_slew_limits $name] ? [dict get $clock_slew_limits $name] : "none"}]
  set over_count [expr {[dict exists $over $name] ? [dict get $over $name] : 0}]
  puts "CLOCK_SLEW\t$name\t$limit\t$slew\t$pin\t[dict get $count $name]\t$over_count"
}
puts "SESSION DONE"
