# The capture branch is set on placement estimates, and as routed it came out
# late against its -100 ps target at SS (worst capture register -83.3 ps
# against the schedule check's 15 ps window, release 1.3). Its buffers take
# the faster flavour here, one at a time from the port, until its latest
# register is 2 ps inside that window. A flavour keeps every wire, and each
# step costs hold at the FIFO entries, so the branch moves no further.
unset_timing_derate
set capture_window_ps 13.0

proc capture_offsets {corner} {
  global skew_schedule capture_pins
  set total 0.0
  set count 0
  foreach pin [clock_sinks] {
    if {[get_name [lindex [get_property $pin clocks] 0]] ne "cap_clk"} {
      continue
    }
    set scheduled 0
    foreach row $skew_schedule {
      if {[string match [lindex $row 0] [string map {. /} [get_full_name $pin]]]} {
        set scheduled 1
      }
    }
    if {!$scheduled} {
      set total [expr {$total + [sink_arrival $pin $corner]}]
      incr count
    }
  }
  set reference [expr {$total / $count}]
  set offsets {}
  foreach pin $capture_pins {
    lappend offsets [expr {[sink_arrival $pin $corner] - $reference}]
  }
  return $offsets
}

set capture_pins {}
foreach pin [clock_sinks] {
  if {[string match u_cap_input/valid* [string map {. /} [get_full_name $pin]]]
      || [string match u_cap_input/write_data* [string map {. /} [get_full_name $pin]]]} {
    lappend capture_pins $pin
  }
}
set capture_target [lindex [lsearch -inline -exact -index 0 $skew_schedule {u_cap_input/write_data*/CLK}] 1]

# the branch's buffers from the port down
set branch {}
set net [[sta::sta_to_db_pin [lindex $capture_pins 0]] getNet]
while {[set driver [driver_iterm $net]] ne ""} {
  set inst [$driver getInst]
  set branch [linsert $branch 0 $inst]
  set net [[$inst findITerm A] getNet]
}

foreach inst $branch {
  set latest [tcl::mathfunc::max {*}[capture_offsets ss]]
  if {$latest <= $capture_target + $capture_window_ps} {
    break
  }
  set master [[$inst getMaster] getName]
  if {![string match *_L $master]} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [string map {_L _SL} $master]]
  puts [format "eco clock: %s %s to SLVT, capture registers %+.1f ps at SS before against %+g ps" \
    [$inst getName] $master $latest $capture_target]
}
set offsets [capture_offsets ss]
puts [format "eco clock: capture registers %+.1f to %+.1f ps at SS against %+g ps" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $capture_target]

read_constraints
