# margins and clock-to-output delays of a view's arcs, as write_timing_model
# measures them: from an input delay of 0 at the pin alone, or an output delay
# of 0 at the pin alone, on the clock of the arc's related pin. Outputs are
# measured at several loads, between which the view's delays and transitions
# are fitted.

proc port_clock {port_name} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port_name} {
        return $clock
      }
    }
  }
  utl::error FLW 93 "no clock on port $port_name"
}

# the margin of a check that a path from a port ends on; under set_max_delay
# -ignore_clock_latency the parent times the path without the clock's
# latency too, so there the latency is left out (write_timing_model does not)
proc end_margin {end check} {
  global latency_free_path_delays
  if {$check eq "setup" && $latency_free_path_delays && [$end is_path_delay]} {
    return [expr {[$end data_arrival_time] + [$end margin]}]
  } elseif {$check eq "setup"} {
    return [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
  }
  return [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
}

# A path from a port shares no clock path with its capture, so within one
# clock its margin (or its arrival at an output) and its slack add up to the
# same number on every path; that number is read off a few paths, and each
# port's value then follows from its slack.
proc slack_offset {ends quantity} {
  set offsets {}
  foreach end $ends {
    lappend offsets [expr {[apply $quantity $end] + [$end slack]}]
  }
  if {[llength $offsets] == 0} {
    return ""
  }
  set offsets [lsort -real $offsets]
  if {[lindex $offsets end] - [lindex $offsets 0] > 1e-14} {
    utl::error FLW 91 "the slack offsets of one clock spread over [sta::time_sta_ui [expr {[lindex $offsets end] - [lindex $offsets 0]}]] ps"
  }
  return [lindex $offsets 0]
}

proc port_slack {port path_delay edge} {
  set slack [get_property $port slack_${path_delay}_$edge]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return [sta::time_ui_sta $slack]
}

proc measure_arcs {arcs spef} {
  set values [dict create]
  set inputs [dict create]
  set outputs [dict create]
  foreach {kind pin clock_port} $arcs {
    if {$kind eq "output"} {
      dict lappend outputs $clock_port $pin
    } elseif {$pin in $::max_delay_ports} {
      # ports under set_max_delay one at a time, from their worst path alone
      set clock [port_clock $clock_port]
      set_input_delay 0 -clock $clock [get_ports $pin]
      foreach check {setup hold} path_delay {max min} {
        foreach edge {rise fall} {
          set ends [find_timing_paths -${edge}_from [get_ports $pin] -rise_to $clock -path_delay $path_delay \
            -group_path_count 1 -endpoint_path_count 1]
          dict set values [list check $pin $clock_port $check $edge] [lmap end $ends {end_margin $end $check}]
        }
      }
      unset_input_delay -clock $clock [get_ports $pin]
    } else {
      dict lappend inputs $clock_port $pin
    }
  }

  dict for {clock_port pins} $inputs {
    set clock [port_clock $clock_port]
    set ports [get_ports $pins]
    set_input_delay 0 -clock $clock $ports
    foreach check {setup hold} path_delay {max min} {
      set ends [find_timing_paths -from $ports -rise_to $clock -path_delay $path_delay -group_path_count 20 -endpoint_path_count 1]
      set offset [slack_offset $ends [list end "end_margin \$end $check"]]
      foreach pin $pins {
        foreach edge {rise fall} {
          set slack [port_slack [get_ports $pin] $path_delay $edge]
          dict set values [list check $pin $clock_port $check $edge] \
            [expr {$slack eq "" || $offset eq "" ? "" : $offset - $slack}]
        }
      }
    }
    unset_input_delay -clock $clock $ports
  }

  dict for {clock_port pins} $outputs {
    set clock [port_clock $clock_port]
    set ports [get_ports $pins]
    set_output_delay 0 -clock $clock $ports
    foreach load $::view_output_loads_ff {
      # A load set after the parasitics drops the port nets' own wires (the
      # driver then sees the bare load), so they are read again.
      set_load $load $ports
      read_spef $spef
      foreach bound {max min} sign {-1 1} {
        set ends [find_timing_paths -rise_from $clock -to $ports -path_delay $bound -group_path_count 20 -endpoint_path_count 1]
        set offset [slack_offset $ends [list end "expr {-($sign) * \[\$end data_arrival_time\]}"]]
        foreach pin $pins {
          foreach edge {rise fall} {
            set slack [port_slack [get_ports $pin] $bound $edge]
            dict set values [list output $pin $clock_port $bound@$load $edge] \
              [expr {$slack eq "" || $offset eq "" ? "" : $sign * ($slack - $offset)}]
            dict set values [list transition $pin $clock_port $bound@$load $edge] \
              [expr {$slack eq "" ? "" : [sta::time_ui_sta [get_property [get_ports $pin] slew_${bound}_$edge]]}]
          }
        }
      }
    }
    unset_output_delay -clock $clock $ports
  }
  return $values
}

# input slews: each clock port at its clock-path limit scaled by one factor,
# every other input at the data pins' limit scaled by the other
proc set_input_slews {clock_limits clock_scale data_limit data_scale} {
  set clock_ports {}
  dict for {clock limit} $clock_limits {
    foreach source [get_property [get_clocks $clock] sources] {
      set port [get_ports [get_full_name $source]]
      set_input_transition [expr {$clock_scale * $limit}] $port
      lappend clock_ports [get_full_name $port]
    }
  }
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      set_input_transition [expr {$data_scale * $data_limit}] $port
    }
  }
}

# Each arc is measured with the constraints' derates twice: with the clock
# ports at their limit and ideal data inputs, which gives the largest hold
# margin and clock-to-output delay, and the other way round, which gives the
# largest setup margin and the smallest clock-to-output delay. The worse value
# of the two holds for any slews within the limits that the view states. It
# is measured once more as write_timing_model measures it, without derates
# and at ideal slews, for the generator's check against the model.
proc write_view_arcs {arcs spef file clock_limits data_limit} {
  global latency_free_path_delays
  foreach clock [all_clocks] {
    foreach other [all_clocks] {
      if {$other ne $clock} {
        set_false_path -from $clock -to $other
      }
    }
  }
  set latency_free_path_delays 1
  set measured {}
  foreach {clock_scale data_scale} {1 0 0 1} {
    set_input_slews $clock_limits $clock_scale $data_limit $data_scale
    lappend measured [measure_arcs $arcs $spef]
  }
  set_input_slews $clock_limits 0 $data_limit 0
  unset_timing_derate
  set latency_free_path_delays 0
  set raw [measure_arcs $arcs $spef]

  set stream [open $file w]
  dict for {key raw_value} $raw {
    set values [lmap values $measured {dict get $values $key}]
    if {$raw_value eq "" && [join $values ""] eq ""} {
      continue
    }
    if {$raw_value eq "" || "" in $values} {
      utl::error FLW 94 "[join $key] has a path only under some of the derates and slews"
    }
    if {[string match min* [lindex $key 3]]} {
      set worst [tcl::mathfunc::min {*}$values]
    } else {
      set worst [tcl::mathfunc::max {*}$values]
    }
    # write_timing_model takes the largest margin of every path under
    # set_max_delay, which the worst slack does not give, so those are not
    # compared with it
    if {[lindex $key 1] in $::max_delay_ports && [lindex $key 3] eq "setup"} {
      set raw_text -
    } else {
      set raw_text [format %.5f [sta::time_sta_ui $raw_value]]
    }
    puts $stream [join [concat $key [format %.5f [sta::time_sta_ui $worst]] $raw_text] \t]
  }
  close $stream
}
