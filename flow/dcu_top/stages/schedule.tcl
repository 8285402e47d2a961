source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] lib flow.tcl]
source $flow_root/lib/backend.tcl

load_routing_stage 8_cts.odb {ss ff}
set_routing
dont_use_flow_cells
estimate_parasitics -placement

# Offsets are the tree's own delays, as the schedule is checked, so the
# derates come off for this stage and the constraints are read again at its end.
unset_timing_derate

source $flow_root/dcu_top/clock_procs.tcl

proc next_name {} {
  global schedule_buffers
  incr schedule_buffers
  return schedule_$schedule_buffers
}

# The clock stage hangs each scheduled macro pin on a spine buffer of its
# own; delay cells go ahead of that buffer while each brings the pin nearer
# to both corners' targets.
proc schedule_pin {iterm target_ss target_ff} {
  set pin [sta_pin $iterm]
  set head [[driver_iterm [$iterm getNet]] getInst]
  if {[sink_arrival $pin ss] > $target_ss + $::schedule_tolerance_ps} {
    utl::error FLW 72 "[iterm_name $iterm] arrives at [format %.1f [sink_arrival $pin ss]] ps before any delay, after its target of [format %.1f $target_ss] ps"
  }
  set count 0
  while 1 {
    set before [miss $pin $target_ss $target_ff]
    set head [delay_ahead $head [next_name] $::schedule_delay]
    if {[miss $pin $target_ss $target_ff] >= $before} {
      set head [remove_delay $head]
      break
    }
    incr count
  }
  puts [format "schedule: %s with %d delay cells, %.1f / %.1f ps at SS / FF against %.1f / %.1f ps" \
    [iterm_name $iterm] $count [sink_arrival $pin ss] [sink_arrival $pin ff] $target_ss $target_ff]
}

# targets from the references before any offset
set schedule_buffers 0
set references [dict create]
foreach row $skew_schedule {
  lassign $row pattern ss_offset ff_offset reason
  foreach iterm [row_iterms $pattern] {
    set clock [ungated_root [$iterm getNet]]
    if {![dict exists $references $clock]} {
      dict set references $clock [list [reference_arrival $clock ss] [reference_arrival $clock ff]]
    }
    lassign [dict get $references $clock] reference_ss reference_ff
    schedule_pin $iterm [expr {$reference_ss + $ss_offset}] [expr {$reference_ff + $ff_offset}]
  }
}

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# each sink against its row's targets, from the references after legalization
set misses 0
foreach row $skew_schedule {
  lassign $row pattern ss_offset ff_offset reason
  foreach iterm [row_iterms $pattern] {
    set pin [sta_pin $iterm]
    set clock [ungated_root [$iterm getNet]]
    foreach corner {ss ff} target [list $ss_offset $ff_offset] {
      set offset [expr {[sink_arrival $pin $corner] - [reference_arrival $clock $corner]}]
      set off [expr {abs($offset - $target) > $schedule_tolerance_ps}]
      incr misses $off
      puts [format "schedule %s at %s: %s %+.1f ps against %+g ps%s" $pattern $corner \
        [sink_name $pin] $offset $target [expr {$off ? " (off target)" : ""}]]
    }
  }
}
report_clock_latency_summary
if {$misses > 0} {
  utl::error FLW 73 "$misses scheduled sinks are more than $schedule_tolerance_ps ps off their targets"
}

read_constraints
report_corners 8_schedule
record_stage 8_schedule
save_stage 8_schedule
