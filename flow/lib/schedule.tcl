source [file join [file dirname [info script]] flow.tcl]
source $flow_root/lib/backend.tcl

load_routing_stage 8_cts.odb {ss ff}
set_routing
dont_use_flow_cells
estimate_parasitics -placement

# Offsets are the tree's own delays, as the schedule is checked, so the
# derates come off for this stage and the constraints are read again at its end.
unset_timing_derate

proc schedule_name {pin} {
  return [string map {. /} [get_full_name $pin]]
}

proc pin_clock {pin} {
  return [get_name [lindex [get_property $pin clocks] 0]]
}

proc row_sinks {pattern} {
  set found {}
  foreach pin [clock_sinks] {
    if {[string match $pattern [schedule_name $pin]]} {
      lappend found $pin
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 30 "schedule row $pattern matches no clock sink"
  }
  return $found
}

# offsets count from the mean arrival of the clock's unscheduled sinks
proc reference_arrival {clock corner} {
  global skew_schedule
  set total 0.0
  set count 0
  foreach pin [clock_sinks] {
    if {[pin_clock $pin] ne $clock} {
      continue
    }
    set scheduled 0
    foreach row $skew_schedule {
      if {[string match [lindex $row 0] [schedule_name $pin]]} {
        set scheduled 1
      }
    }
    if {!$scheduled} {
      set total [expr {$total + [sink_arrival $pin $corner]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [sink_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc next_buffer_name {} {
  global offset_buffers
  incr offset_buffers
  return clock_offset_$offset_buffers
}

# a delay buffer ahead of a driver of the tree, placed beside it
proc delay_driver {inst} {
  global schedule_delay
  set input [$inst findITerm A]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $schedule_delay -load_pins [sta_pin $input] \
    -location [list [microns $x] [microns $y]] -buffer_name [next_buffer_name] -net_name clock_offset
  estimate_parasitics -placement
}

# Each macro clock pin gets a buffer of its own beside the pin.
proc buffer_macro_pin {iterm} {
  global schedule_driver
  lassign [iterm_centre $iterm] pin_x pin_y
  set box [[$iterm getInst] getBBox]
  set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
  set location [list [microns [expr {$pin_x + $side * [dbu 2.5]}]] [microns $pin_y]]
  insert_buffer -buffer_cell $schedule_driver -load_pins [sta_pin $iterm] -location $location \
    -buffer_name [next_buffer_name] -net_name clock_offset
  estimate_parasitics -placement
}

# The head of the pin's buffers is fed from the latest tree net that lets the
# pin arrive by the target, and delay buffers ahead of the head make up the rest.
proc tune_macro_pin {iterm target} {
  global schedule_tolerance_ps tap_distance_um
  set pin [sta_pin $iterm]
  set clock [pin_clock $pin]
  lassign [iterm_centre $iterm] pin_x pin_y
  set head [[driver_iterm [$iterm getNet]] getInst]
  while {[string match clock_offset_* [[[driver_iterm [[$head findITerm A] getNet]] getInst] getName]]} {
    set head [[driver_iterm [[$head findITerm A] getNet]] getInst]
  }
  set input [$head findITerm A]
  set tap [$input getNet]

  if {[sink_arrival $pin ss] > $target + $schedule_tolerance_ps / 2.0} {
    set tap_arrival [sink_arrival [sta_pin [driver_iterm $tap]] ss]
    set chain_delay [expr {[sink_arrival $pin ss] - [sink_arrival [sta_pin $input] ss]}]
    set candidates {}
    foreach net [tree_nets $clock] {
      set arrival [sink_arrival [sta_pin [driver_iterm $net]] ss]
      if {$arrival < $tap_arrival && $arrival + $chain_delay - $schedule_tolerance_ps <= $target
          && [net_distance $net $pin_x $pin_y] <= [dbu $tap_distance_um]} {
        lappend candidates [list $arrival $net]
      }
    }
    set current $tap
    set tap ""
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      $input disconnect
      $input connect [lindex $candidate 1]
      estimate_parasitics -placement
      if {[sink_arrival $pin ss] <= $target + $schedule_tolerance_ps / 2.0} {
        set tap [lindex $candidate 1]
        break
      }
    }
    # The estimate above takes the present tap's wire for every net, so a
    # nearer net that drives later can still serve where it has a shorter
    # wire. Every net in reach is tried before the pin is left late.
    if {$tap eq ""} {
      set best $current
      $input disconnect
      $input connect $current
      estimate_parasitics -placement
      set best_arrival [sink_arrival $pin ss]
      foreach net [tree_nets $clock] {
        if {$net eq $current || [net_distance $net $pin_x $pin_y] > [dbu $tap_distance_um]} {
          continue
        }
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set arrival [sink_arrival $pin ss]
        if {$arrival < $best_arrival} {
          set best $net
          set best_arrival $arrival
        }
      }
      $input disconnect
      $input connect $best
      estimate_parasitics -placement
      set tap $best
      if {$best_arrival > $target + $schedule_tolerance_ps / 2.0} {
        utl::warn FLW 31 "no tree net within $tap_distance_um um of [iterm_name $iterm] lets it arrive by [format %.1f $target] ps"
      }
    }
  }
  set delays {}
  while {[sink_arrival $pin ss] < $target - $schedule_tolerance_ps / 2.0} {
    delay_driver $head
    set head [[driver_iterm [[$head findITerm A] getNet]] getInst]
    lappend delays $head
  }
  trim_delays $delays $pin $target
  puts [format "schedule: %s from %s, %.1f ps at SS against %.1f ps" \
    [iterm_name $iterm] [$tap getName] [sink_arrival $pin ss] $target]
}

# ungated nets of a clock's tree that its buffers drive
proc tree_nets {clock} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clock_offset* [$net getName]]} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[ungated_root $net] eq $clock} {
      lappend nets $net
    }
  }
  return $nets
}

# Registers on a branch of their own are moved together, by delay buffers
# ahead of the branch's driver; every register on the branch must be scheduled
# to the same target.
# A delay buffer moves a pin by more than the tolerance, so an overshoot is
# trimmed by taking delay buffers to the faster flavour.
proc trim_delays {delays pins target} {
  global schedule_tolerance_ps schedule_delay
  set faster [[ord::get_db] findMaster [string map {_L _SL} $schedule_delay]]
  foreach delay $delays {
    if {[mean_arrival $pins ss] <= $target + $schedule_tolerance_ps / 2.0} {
      break
    }
    $delay swapMaster $faster
    estimate_parasitics -placement
  }
}

proc offset_branch {pins target} {
  global schedule_tolerance_ps
  set nets [lsort -unique [lmap pin $pins {[[sta::sta_to_db_pin $pin] getNet] getName}]]
  if {[llength $nets] != 1} {
    utl::error FLW 32 "scheduled registers lie on [llength $nets] nets, not on one branch"
  }
  set net [[ord::get_db_block] findNet [lindex $nets 0]]
  if {[llength [$net getITerms]] != [llength $pins] + 1} {
    utl::error FLW 33 "branch [$net getName] drives sinks outside its schedule rows"
  }
  set driver [[driver_iterm $net] getInst]
  if {[mean_arrival $pins ss] > $target + $schedule_tolerance_ps / 2.0} {
    utl::error FLW 34 "branch [$net getName] arrives at [format %.1f [mean_arrival $pins ss]] ps, after its target of [format %.1f $target] ps"
  }
  set delays {}
  while {[mean_arrival $pins ss] < $target - $schedule_tolerance_ps / 2.0} {
    delay_driver $driver
    set driver [[driver_iterm [[$driver findITerm A] getNet]] getInst]
    lappend delays $driver
  }
  trim_delays $delays $pins $target
  puts [format "schedule: branch %s, %.1f ps at SS against %.1f ps" [$net getName] [mean_arrival $pins ss] $target]
}

# Offsets count from the references before any offset. Later buffers load
# the tree nets that earlier ones were fed from, so every macro pin is tuned
# again once all rows are in place, from the references as they then stand.
proc row_targets {corner} {
  global skew_schedule
  set references [dict create]
  set targets [dict create]
  foreach row $skew_schedule {
    lassign $row pattern ss_target ff_target reason
    set pins [row_sinks $pattern]
    set clock [pin_clock [lindex $pins 0]]
    if {![dict exists $references $clock]} {
      dict set references $clock [reference_arrival $clock $corner]
    }
    set offset [expr {$corner eq "ss" ? $ss_target : $ff_target}]
    dict set targets $pattern [expr {[dict get $references $clock] + $offset}]
  }
  return $targets
}

proc row_macro_iterms {pins pattern} {
  set macro_pins {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
    }
  }
  if {[llength $macro_pins] > 0 && [llength $macro_pins] != [llength $pins]} {
    utl::error FLW 35 "schedule row $pattern mixes macro pins and registers"
  }
  return $macro_pins
}

set offset_buffers 0
set targets [row_targets ss]
set branches [dict create]
foreach row $skew_schedule {
  set pattern [lindex $row 0]
  set pins [row_sinks $pattern]
  set macro_pins [row_macro_iterms $pins $pattern]
  if {[llength $macro_pins] == 0} {
    dict lappend branches [dict get $targets $pattern] {*}$pins
  }
  foreach iterm $macro_pins {
    buffer_macro_pin $iterm
    tune_macro_pin $iterm [dict get $targets $pattern]
  }
}
dict for {target pins} $branches {
  offset_branch $pins $target
}

set targets [row_targets ss]
foreach row $skew_schedule {
  set pattern [lindex $row 0]
  foreach iterm [row_macro_iterms [row_sinks $pattern] $pattern] {
    tune_macro_pin $iterm [dict get $targets $pattern]
  }
}

# Legalization moves a macro pin's buffer by a few ps, mostly later, so a pin
# that still arrives after its target takes the faster flavour of the buffer
# beside it.
set faster_driver [[ord::get_db] findMaster [string map {_L _SL} $schedule_driver]]
foreach row $skew_schedule {
  set pattern [lindex $row 0]
  foreach iterm [row_macro_iterms [row_sinks $pattern] $pattern] {
    set pin [sta_pin $iterm]
    set head [[driver_iterm [$iterm getNet]] getInst]
    if {[sink_arrival $pin ss] > [dict get $targets $pattern] && [[$head getMaster] getName] eq $schedule_driver} {
      $head swapMaster $faster_driver
      estimate_parasitics -placement
      puts [format "schedule: %s on a faster buffer, %.1f ps at SS against %.1f ps" \
        [iterm_name $iterm] [sink_arrival $pin ss] [dict get $targets $pattern]]
    }
  }
}

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# each sink against its row's targets, from the references after legalization
set misses 0
foreach row $skew_schedule {
  lassign $row pattern ss_target ff_target reason
  set pins [row_sinks $pattern]
  set clock [pin_clock [lindex $pins 0]]
  foreach corner {ss ff} target [list $ss_target $ff_target] {
    set reference [reference_arrival $clock $corner]
    foreach pin $pins {
      set offset [expr {[sink_arrival $pin $corner] - $reference}]
      set miss [expr {abs($offset - $target) > $schedule_tolerance_ps}]
      incr misses $miss
      puts [format "schedule %s at %s: %s %+.1f ps against %+g ps%s" $pattern $corner \
        [schedule_name $pin] $offset $target [expr {$miss ? " (off target)" : ""}]]
    }
  }
}
report_clock_latency_summary
if {$misses > 0} {
  utl::error FLW 36 "$misses scheduled sinks are more than $schedule_tolerance_ps ps off their targets"
}

read_constraints
report_corners 8_schedule
record_stage 8_schedule
save_stage 8_schedule
