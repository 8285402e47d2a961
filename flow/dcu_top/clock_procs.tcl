# Clock procedures of the top's clock, schedule and ECO stages. Arrivals are
# read with the derates off; the stages before routing estimate the wires of
# each new net, and the ECO times them as extracted.
set clock_estimates 1

proc refresh_clock_parasitics {} {
  if {$::clock_estimates} {
    estimate_parasitics -placement
  }
}

proc mean_arrival {pins {corner ss}} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [sink_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# the latest register of a partition's clock pin, from its slow timing view
proc block_tree_path {block pin} {
  set file [open [block_view $block ss.lib]]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} \
        [string range $text $start $end] -> value]} {
    utl::error FLW 61 "the slow view of $block gives no max_clock_tree_path on $pin"
  }
  return $value
}

proc register_clock_pins {port} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[is_register [[sta::sta_to_db_pin $pin] getInst]] && [ungated_root [[sta::sta_to_db_pin $pin] getNet]] eq $port} {
      lappend pins $pin
    }
  }
  return $pins
}

# a delay buffer ahead of an instance's input, beside it; the new buffer
proc delay_ahead {inst name cell} {
  set input [$inst findITerm A]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins [sta_pin $input] \
    -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
  refresh_clock_parasitics
  return [[driver_iterm [$input getNet]] getInst]
}

# a delay buffer out of the tree; the instance that it fed
proc remove_delay {head} {
  set input_net [[$head findITerm A] getNet]
  set output_net [[$head findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      set next [$iterm getInst]
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $head
  odb::dbNet_destroy $output_net
  refresh_clock_parasitics
  return $next
}

proc sink_name {pin} {
  return [string map {. /} [get_full_name $pin]]
}

proc scheduled {pin} {
  global skew_schedule
  foreach row $skew_schedule {
    if {[string match [lindex $row 0] [sink_name $pin]]} {
      return 1
    }
  }
  return 0
}

# Offsets count from the mean arrival of the clock's unscheduled registers.
# The clock stage balances the partitions' registers to the top's, so the
# top's own registers stand for the whole tree.
proc reference_arrival {clock corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![is_register [$iterm getInst]] || [ungated_root [$iterm getNet]] ne $clock || [scheduled $pin]} {
      continue
    }
    set total [expr {$total + [sink_arrival $pin $corner]}]
    incr count
  }
  return [expr {$total / $count}]
}

# macro clock pins of a row, as database pins
proc row_iterms {pattern} {
  set found {}
  foreach iterm [macro_clock_iterms] {
    if {[string match $pattern [string map {. / \\ {}} [iterm_name $iterm]]]} {
      lappend found $iterm
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 70 "schedule row $pattern matches no macro clock pin; the top schedules macro pins only"
  }
  return $found
}

proc miss {pin target_ss target_ff} {
  return [expr {max(abs([sink_arrival $pin ss] - $target_ss), abs([sink_arrival $pin ff] - $target_ff))}]
}
