# The clock stage balances the top's register tree and places the store pins
# on placement estimates. As routed, the register tree came out 40 ps sooner
# at SS than estimated and the store pins 17 ps sooner (run top-clean), which
# left the top's registers ahead of the partitions' and the store pins off
# their schedule. Both are set again here on the extracted wires, with delay
# cells added or taken out at the heads of their branches. The nets that
# those cells split are timed without wires until they are routed, and the
# release top's registers then came out 19 ps later at SS. The step
# therefore changes the flavour of the delay cells already in the tree first,
# which keeps every wire, and when it had to add or take out cells it runs
# once more in the ECO's second round, with flavour changes only.
source $flow_root/dcu_top/clock_procs.tcl
set clock_estimates 0
unset_timing_derate

# an instance name that the database does not hold yet
proc eco_name {prefix} {
  set block [ord::get_db_block]
  for {set index 1} {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_${index}_net] ne "NULL"} {incr index} {}
  return ${prefix}_$index
}

# the first instance of a sink's branch below the spine
proc branch_head {iterm port} {
  set inst [[driver_iterm [$iterm getNet]] getInst]
  for {set step 0} {$step < 100} {incr step} {
    set input [single_input $inst]
    set driver [driver_iterm [$input getNet]]
    if {$driver eq "" || [string match ${port}_spine* [[$driver getInst] getName]]} {
      return $inst
    }
    set inst [$driver getInst]
  }
  utl::error FLW 80 "no spine buffer ahead of [iterm_name $iterm]"
}

# The cells between a sink and the spine that match a pattern, or with no
# pattern, those that drive nothing else.
proc delay_chain {iterm port {pattern ""}} {
  set chain {}
  set inst [[driver_iterm [$iterm getNet]] getInst]
  for {set step 0} {$step < 100} {incr step} {
    set sinks 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
          incr sinks [$load isInputSignal]
        }
      }
    }
    if {$pattern eq "" ? $sinks == 1 : [string match $pattern [$inst getName]]} {
      lappend chain $inst
    }
    set input [single_input $inst]
    if {$input eq ""} {
      set input [$inst findITerm CLK]
    }
    set driver [driver_iterm [$input getNet]]
    if {$driver eq "" || [string match ${port}_spine* [[$driver getInst] getName]]} {
      return $chain
    }
    set inst [$driver getInst]
  }
  utl::error FLW 82 "no spine buffer ahead of [iterm_name $iterm]"
}

# A delay cell changes its threshold flavour in place, on the same footprint
# and pins, so that the extracted wires stay valid and no net is routed
# again. One step moves a BUFx2 by about 3 to 6 ps at SS. The flavours are
# listed slowest first, and a cell moves one step at a time.
set flavors {R L SL}

proc flavor_step {inst direction} {
  global flavors
  if {![regexp {^(.*_)(R|L|SL)$} [[$inst getMaster] getName] -> base flavor]} {
    return 0
  }
  set index [expr {[lsearch $flavors $flavor] - $direction}]
  if {$index < 0 || $index >= [llength $flavors]} {
    return 0
  }
  set master [[ord::get_db] findMaster $base[lindex $flavors $index]]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# one flavour step along a chain, from its cells farthest from L first
proc chain_step {chain direction} {
  set outer [expr {$direction > 0 ? "SL" : "R"}]
  foreach pass {outer any} {
    foreach inst $chain {
      if {$pass eq "outer" && ![string match *_$outer [[$inst getMaster] getName]]} {
        continue
      }
      if {[flavor_step $inst $direction]} {
        return $inst
      }
    }
  }
  return ""
}

# Flavour steps along a store pin's chain while they bring it closer to its
# target at both corners; each is judged by the change in the pin's arrival.
proc flavour_pass {chain pin error_ss error_ff} {
  global schedule_tolerance_ps clock_swaps
  for {set step 1} {$step <= 2 * [llength $chain]} {incr step} {
    set before [expr {max(abs($error_ss), abs($error_ff))}]
    if {$before <= $schedule_tolerance_ps / 2.0} {
      break
    }
    set direction [expr {$error_ss + $error_ff > 0 ? -1 : 1}]
    set arrival_ss [sink_arrival $pin ss]
    set arrival_ff [sink_arrival $pin ff]
    set stepped [chain_step $chain $direction]
    if {$stepped eq ""} {
      break
    }
    set after_ss [expr {$error_ss + [sink_arrival $pin ss] - $arrival_ss}]
    set after_ff [expr {$error_ff + [sink_arrival $pin ff] - $arrival_ff}]
    if {max(abs($after_ss), abs($after_ff)) >= $before} {
      flavor_step $stepped [expr {-$direction}]
      break
    }
    set error_ss $after_ss
    set error_ff $after_ff
    incr clock_swaps
  }
  return [list $error_ss $error_ff]
}

# the delay of a clock cell, input to output, at a corner
proc delay_of {inst corner} {
  return [expr {[sink_arrival [sta_pin [$inst findITerm Y]] $corner] - [sink_arrival [sta_pin [$inst findITerm A]] $corner]}]
}

set clock_changes 0
set clock_swaps 0
set block [ord::get_db_block]

# the delay at SS and FF of a delay cell in the tree, for moves judged ahead
if {$clock_splits} {
  set delay_cell_delay {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $schedule_delay && [regexp {^schedule|_balance_} [$inst getName]]} {
      set delay_cell_delay [list [delay_of $inst ss] [delay_of $inst ff]]
      break
    }
  }
  if {[llength $delay_cell_delay] == 0} {
    utl::error FLW 83 "no $schedule_delay in the clock tree to measure"
  }
  puts [format "eco clock: a delay cell takes %.1f / %.1f ps at SS / FF" {*}$delay_cell_delay]
}

set partitions [find_macros [lindex $blocks 0]]
set reference_correction {}
foreach port $spine_ports {
  set partition_pins [lmap partition $partitions {sta_pin [$partition findITerm $port]}]
  set registers [register_clock_pins $port]
  set target_offset [expr {[block_tree_path [lindex $blocks 0] $port] - [dict get $partition_register_lead_ps $port]}]

  # flavour steps first, while they bring the registers closer
  set chain [delay_chain [sta::sta_to_db_pin [lindex $registers 0]] $port ${port}_balance*]
  for {set step 1} {$step <= 2 * [llength $chain]} {incr step} {
    set difference [expr {[mean_arrival $partition_pins] + $target_offset - [mean_arrival $registers]}]
    if {abs($difference) <= $balance_tolerance_ps / 2.0} {
      break
    }
    set direction [expr {$difference > 0 ? 1 : -1}]
    set stepped [chain_step $chain $direction]
    if {$stepped eq ""} {
      break
    }
    set after [expr {[mean_arrival $partition_pins] + $target_offset - [mean_arrival $registers]}]
    if {abs($after) >= abs($difference)} {
      flavor_step $stepped [expr {-$direction}]
      break
    }
    incr clock_swaps
  }
  puts [format "eco clock %s: partition pins %.1f ps, registers %.1f ps, target %.1f ps, after flavour steps" $port \
    [mean_arrival $partition_pins] [mean_arrival $registers] [expr {[mean_arrival $partition_pins] + $target_offset}]]

  # Cells are added or taken out only where the flavours leave the registers
  # beyond the tolerance, and in the first round only. A net whose pins
  # change loses its extracted wire, so each move is judged by the delay of
  # the cell that it adds or takes out, not by timing again, and the second
  # round measures the result on the routed wires.
  set head [branch_head [sta::sta_to_db_pin [lindex $registers 0]] $port]
  set difference [expr {[mean_arrival $partition_pins] + $target_offset - [mean_arrival $registers]}]
  set moved_ss 0.0
  set moved_ff 0.0
  set before_ss [mean_arrival $registers ss]
  set before_ff [mean_arrival $registers ff]
  set steps [expr {$clock_splits && abs($difference) > $balance_tolerance_ps ? 6 : 0}]
  for {set step 1} {$step <= $steps && abs($difference - $moved_ss) > $balance_tolerance_ps / 2.0} {incr step} {
    if {$difference - $moved_ss > 0} {
      if {abs($difference - $moved_ss - [lindex $delay_cell_delay 0]) >= abs($difference - $moved_ss)} {
        break
      }
      set head [delay_ahead $head [eco_name ${port}_balance_eco] $balance_delay]
      set moved_ss [expr {$moved_ss + [delay_of $head ss]}]
      set moved_ff [expr {$moved_ff + [delay_of $head ff]}]
    } elseif {[string match ${port}_balance* [$head getName]]} {
      set delay_ss [delay_of $head ss]
      if {abs($difference - $moved_ss + $delay_ss) >= abs($difference - $moved_ss)} {
        break
      }
      set moved_ff [expr {$moved_ff - [delay_of $head ff]}]
      set head [remove_delay $head]
      set moved_ss [expr {$moved_ss - $delay_ss}]
    } else {
      utl::warn FLW 81 "$port registers arrive late, with no delay cell ahead of their tree to take out"
      break
    }
    incr clock_changes
    puts [format "eco clock %s: registers %+.1f ps from their target once routed, by the delay cells" $port \
      [expr {$moved_ss - $difference}]]
  }

  # the store pins' targets count from the registers' mean as it will be routed
  dict set reference_correction $port ss [expr {$before_ss + $moved_ss - [mean_arrival $registers ss]}]
  dict set reference_correction $port ff [expr {$before_ff + $moved_ff - [mean_arrival $registers ff]}]
}

# store pins to their schedule, from the registers' new mean
foreach row $skew_schedule {
  lassign $row pattern ss_offset ff_offset reason
  foreach iterm [row_iterms $pattern] {
    set clock [ungated_root [$iterm getNet]]
    set target_ss [expr {[reference_arrival $clock ss] + [dict get $reference_correction $clock ss] + $ss_offset}]
    set target_ff [expr {[reference_arrival $clock ff] + [dict get $reference_correction $clock ff] + $ff_offset}]
    set pin [sta_pin $iterm]

    # flavour steps first
    set error_ss [expr {[sink_arrival $pin ss] - $target_ss}]
    set error_ff [expr {[sink_arrival $pin ff] - $target_ff}]
    lassign [flavour_pass [delay_chain $iterm $clock] $pin $error_ss $error_ff] error_ss error_ff

    # A cell is added or taken out where the flavours leave the pin beyond
    # the tolerance, if that brings the two corners' errors closer in sum,
    # since the SS and FF offsets differ and the flavour steps that follow
    # move SS about three times as far as FF. Moves go one way only.
    set head [branch_head $iterm $clock]
    set steps [expr {$clock_splits && max(abs($error_ss), abs($error_ff)) > $schedule_tolerance_ps ? 6 : 0}]
    set late [expr {$error_ss + $error_ff > 0}]
    for {set step 1} {$step <= $steps && ($error_ss + $error_ff > 0) == $late} {incr step} {
      if {$late} {
        if {![string match schedule* [$head getName]]} {
          break
        }
        lassign [list [delay_of $head ss] [delay_of $head ff]] delay_ss delay_ff
      } else {
        lassign [lmap delay $delay_cell_delay {expr {-$delay}}] delay_ss delay_ff
      }
      if {abs($error_ss - $delay_ss) + abs($error_ff - $delay_ff) >= abs($error_ss) + abs($error_ff)
          || max(abs($error_ss - $delay_ss), abs($error_ff - $delay_ff)) >= 1.5 * $schedule_tolerance_ps} {
        break
      }
      if {$delay_ss > 0} {
        set head [remove_delay $head]
      } else {
        set head [delay_ahead $head [eco_name schedule_eco] $schedule_delay]
        lassign [list [expr {-[delay_of $head ss]}] [expr {-[delay_of $head ff]}]] delay_ss delay_ff
      }
      set error_ss [expr {$error_ss - $delay_ss}]
      set error_ff [expr {$error_ff - $delay_ff}]
      incr clock_changes
    }

    # flavour steps again after cells were added or taken out, judged by
    # the change that each makes
    if {$step > 1} {
      lassign [flavour_pass [delay_chain $iterm $clock] $pin $error_ss $error_ff] error_ss error_ff
      puts [format "eco clock %s: %+.1f / %+.1f ps from the target at SS / FF once routed, by the delay cells" \
        [iterm_name $iterm] $error_ss $error_ff]
    }
    puts [format "eco clock %s: %.1f / %.1f ps at SS / FF against %.1f / %.1f ps" [iterm_name $iterm] \
      [sink_arrival $pin ss] [sink_arrival $pin ff] $target_ss $target_ff]
  }
}
puts "eco clock: $clock_swaps flavour steps, $clock_changes delay cells added or taken out"

read_constraints
