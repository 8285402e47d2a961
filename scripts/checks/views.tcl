# VIEWS_TASK is pins (slack at each partition pin, on the view when
# VIEWS_LIBRARY names one, else flat) or ports (the top's own margins at its
# ports, flat, for its view).
if {$::env(VIEWS_LIBRARY) ne ""} {
  read_liberty $::env(VIEWS_LIBRARY)
}

# Port delays that count from a register nearest a clock's mean arrival
# would count from a register inside a partition when flat. The flat session
# takes the view session's registers (VIEWS_REFERENCES), so that both time
# the top's ports alike and differ only inside the partitions.
set views_references [dict create {*}$::env(VIEWS_REFERENCES)]
foreach command {set_input_delay set_output_delay} {
  rename $command ${command}_as_read
  proc $command {args} "views_port_delay $command \$args"
}
# OpenSTA reads the commands of the calling frames as lists, so the wrappers
# call on with eval and not with {*}.
proc views_port_delay {command arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at >= 0} {
    set clock [get_name [get_clocks [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]]]
    set pin [get_full_name [lindex $arguments [expr {$at + 1}]]]
    if {[dict exists $::views_references $clock]} {
      set pin [dict get $::views_references $clock]
      lset arguments [expr {$at + 1}] [get_pins $pin]
    }
    puts "REFERENCE\t$clock\t$pin"
  }
  eval [linsert $arguments 0 ${command}_as_read]
}

# Ports that the constraints name in a path exception are timed under it,
# not by a register's check, and are left out of the port margins.
set views_exceptions [dict create]
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename $command ${command}_as_read
  proc $command {args} "views_exception $command \$args"
}
proc views_exception {command arguments} {
  set at [lsearch -exact $arguments -from]
  if {$at >= 0} {
    foreach object [lindex $arguments [expr {$at + 1}]] {
      if {[sta::object_type $object] eq "Port"} {
        dict set ::views_exceptions [get_full_name $object] $command
      }
    }
  }
  eval [linsert $arguments 0 ${command}_as_read]
}

source [file join [file dirname [info script]] session.tcl]
sta::set_thread_count 4

proc worst_slack {objects} {
  set worst {}
  foreach min_max {max min} {
    set slack INF
    foreach object $objects {
      set value [get_property $object slack_$min_max]
      if {[string is double -strict $value] && abs($value) < 1e20 && ($slack eq "INF" || $value < $slack)} {
        set slack $value
      }
    }
    lappend worst $slack
  }
  return $worst
}

# leaf loads of the net outside a partition pin, inside the partition or out
# of it; the top's output ports count among the loads
proc pin_loads {pin instance inside} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set loads {}
  foreach load [sta::net_load_pins $net] {
    if {([string first "$instance/" [get_full_name $load]] == 0) == $inside} {
      lappend loads $load
    }
  }
  return $loads
}

if {$::env(VIEWS_TASK) eq "pins"} {
  set partitions [get_cells -hierarchical -filter "ref_name == dcu_channel"]
  if {[llength $partitions] == 0} {
    error "no instance of dcu_channel"
  }
  # A pin's slack takes the largest reconvergence credit that its launch
  # clock could earn, which through a view is more than any of its paths earns
  # (28 ps at u_channel2/rdo_data[50], run top-1.3). Both sides share the clock
  # path up to the partition's pin, so the credit is left out of both.
  set sta_crpr_enabled 0
  report_checks -path_delay min_max -group_path_count 1 > /dev/null
  foreach partition $partitions {
    set instance [get_full_name $partition]
    foreach pin [get_pins -of_objects $partition] {
      set direction [get_property $pin direction]
      if {$direction eq "input" && $::env(VIEWS_LIBRARY) ne ""} {
        set objects [list $pin]
      } else {
        set objects [pin_loads $pin $instance [expr {$direction eq "input"}]]
      }
      puts "PIN\t[get_full_name $pin]\t$direction\t[llength $objects]\t[join [worst_slack $objects] \t]"
    }
  }
} else {
  # scan_en by mode, as the sign-off constraints hold it
  set_case_analysis $::env(VIEWS_SCAN_EN) [get_ports scan_en]
  set data_inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set_load $::env(VIEWS_LOAD) $outputs
  foreach clock [all_clocks] {
    set others [lsearch -all -inline -not -exact [all_clocks] $clock]
    if {[llength $others] > 0} {
      set_false_path -from $clock -to $others
    }
  }

  # clock to output, one clock at a time so that each arrival counts from
  # its own clock's edge
  foreach clock [all_clocks] {
    set_output_delay 0 -clock $clock $outputs
    foreach port $outputs {
      foreach min_max {min max} {
        foreach transition {rise fall} {
          foreach path_end [find_timing_paths -from $clock -${transition}_to $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
            puts "OUTPUT\t[get_full_name $port]\t[get_name $clock]\t$min_max\t$transition\t[sta::time_sta_ui [$path_end data_arrival_time]]\t[get_full_name [get_property $path_end startpoint]]"
          }
        }
      }
    }
    unset_output_delay -clock $clock $outputs
  }

  # input margins, one clock at a time, from the slack at each port: a path
  # from a port has no common clock path, so its slack and its margin differ
  # by the clock's period and uncertainty alone, an offset taken from a few
  # of the clock's own path ends. Paths between clocks are false here.
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set_input_delay 0 -clock $clock $data_inputs
    foreach min_max {min max} {
      set check [expr {$min_max eq "min" ? "hold" : "setup"}]
      set offsets {}
      foreach path_end [find_timing_paths -from $data_inputs -to $clock -path_delay $min_max -group_path_count 20 -endpoint_path_count 1] {
        if {![$path_end is_check]} {
          continue
        }
        set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
        set clock_delay [sta::time_sta_ui [$path_end target_clk_delay]]
        set library [sta::time_sta_ui [$path_end margin]]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$min_max eq "min"} {
          lappend offsets [expr {-$slack - ($clock_delay + $library - $arrival)}]
        } else {
          lappend offsets [expr {-$slack - ($arrival - $clock_delay + $library)}]
        }
      }
      if {[llength $offsets] == 0} {
        continue
      }
      set offsets [lsort -real $offsets]
      puts "OFFSET\t$name\t$check\t[lindex $offsets 0]\t[lindex $offsets end]\t[llength $offsets]"
      set offset [lindex $offsets 0]
      foreach port $data_inputs {
        if {[dict exists $views_exceptions [get_full_name $port]]} {
          continue
        }
        foreach transition {rise fall} {
          set slack [get_property $port slack_${min_max}_${transition}]
          if {[string is double -strict $slack] && abs($slack) < 1e20} {
            puts "INPUT\t[get_full_name $port]\t$name\t$check\t$transition\t[expr {-$slack - $offset}]"
          }
        }
      }
    }
    unset_input_delay -clock $clock $data_inputs
  }
  foreach port [dict keys $views_exceptions] {
    puts "EXCEPTION\t$port\t[dict get $views_exceptions $port]"
  }
}
puts "SESSION DONE"
