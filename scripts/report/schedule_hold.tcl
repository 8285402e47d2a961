source [file join [file dirname [file dirname [file normalize [info script]]]] checks session.tcl]

set units [[ord::get_db_block] getDbUnitsPerMicron]

proc cell_area {name} {
  global units
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# the hold buffers in a chain ahead of a pin
proc hold_chain {pin} {
  set found {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      break
    }
    set inst [get_cells -of_objects $drivers]
    if {![string match hold* [get_name $inst]]} {
      break
    }
    lappend found [get_full_name $inst]
    set pin [get_pins -of_objects $inst -filter "direction == input"]
    if {[llength $pin] != 1} {
      break
    }
  }
  return $found
}

# ends as {pin slack} pairs, read at once, since a later search frees the path ends
proc report_side {row side ends} {
  set pins [dict create]
  set buffers [dict create]
  set worst "-"
  foreach {pin slack} $ends {
    dict set pins [get_full_name $pin] 1
    foreach buffer [hold_chain $pin] {
      dict set buffers $buffer 1
    }
    if {$worst eq "-" || $slack < $worst} {
      set worst $slack
    }
  }
  set area 0.0
  foreach buffer [dict keys $buffers] {
    set area [expr {$area + [cell_area $buffer]}]
  }
  puts [join [list HOLD $row $side [dict size $pins] [dict size $buffers] [format %.4f $area] \
    [expr {$worst eq "-" ? "-" : [format %.2f $worst]}]] \t]
}

# scheduled clock pins by schedule row
set rows [dict create]
set file [open $::env(REPORT_SINKS)]
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] row name
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $name"
  }
  dict lappend rows $row $pin
}
close $file

dict for {row clock_pins} $rows {
  # data pins with a check against one of the row's clock pins
  set captured {}
  foreach clock_pin $clock_pins {
    foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"] {
      if {[llength [get_property $pin clocks]] > 0 || [catch {get_timing_edges -from $clock_pin -to $pin} edges]
          || [llength $edges] == 0} {
        continue
      }
      foreach path_end [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] {
        lappend captured $pin [get_property $path_end slack]
      }
    }
  }
  report_side $row capture $captured

  # endpoints that the row's clock pins launch into
  set launched {}
  foreach path_end [find_timing_paths -path_delay min -from $clock_pins -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend launched [get_property $path_end endpoint] [get_property $path_end slack]
  }
  report_side $row launch $launched
}
puts "SESSION DONE"
