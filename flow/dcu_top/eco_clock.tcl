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

set clock_changes 0
set clock_swaps 0
set block [ord::get_db_block]
set partitions [find_macros [lindex $blocks 0]]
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
  # beyond the tolerance, and in the first round only, since the nets that
  # they split are timed without wires. A trial and its undo would leave a
  # net unannotated too.
  set head [branch_head [sta::sta_to_db_pin [lindex $registers 0]] $port]
  set direction 0
  set previous ""
  set difference [expr {[mean_arrival $partition_pins] + $target_offset - [mean_arrival $registers]}]
  set steps [expr {$clock_splits && abs($difference) > $balance_tolerance_ps ? 6 : 0}]
  for {set step 1} {$step <= $steps} {incr step} {
    set difference [expr {[mean_arrival $partition_pins] + $target_offset - [mean_arrival $registers]}]
    puts [format "eco clock %s: partition pins %.1f ps, registers %.1f ps, target %.1f ps" $port \
      [mean_arrival $partition_pins] [mean_arrival $registers] [expr {[mean_arrival $partition_pins] + $target_offset}]]

    # a move past the target that left the registers farther off is undone
    if {$difference * $direction < 0 && abs($difference) > abs($previous)} {
      if {$direction > 0} {
        set head [remove_delay $head]
      } else {
        set head [delay_ahead $head [eco_name ${port}_balance_eco] $balance_delay]
      }
      incr clock_changes
      puts [format "eco clock %s: the last move undone, registers %.1f ps" $port [mean_arrival $registers]]
      break
    }
    if {abs($difference) <= $balance_tolerance_ps / 2.0 || $difference * $direction < 0} {
      break
    }
    set previous $difference
    set direction [expr {$difference > 0 ? 1 : -1}]
    if {$direction > 0} {
      set head [delay_ahead $head [eco_name ${port}_balance_eco] $balance_delay]
    } elseif {[string match ${port}_balance* [$head getName]]} {
      set head [remove_delay $head]
    } else {
      utl::warn FLW 81 "$port registers arrive late, with no delay cell ahead of their tree to take out"
      break
    }
    incr clock_changes
  }
}

# store pins to their schedule, from the registers' new mean
foreach row $skew_schedule {
  lassign $row pattern ss_offset ff_offset reason
  foreach iterm [row_iterms $pattern] {
    set clock [ungated_root [$iterm getNet]]
    set target_ss [expr {[reference_arrival $clock ss] + $ss_offset}]
    set target_ff [expr {[reference_arrival $clock ff] + $ff_offset}]
    set pin [sta_pin $iterm]

    # flavour steps first
    set chain [delay_chain $iterm $clock]
    for {set step 1} {$step <= 2 * [llength $chain]} {incr step} {
      set before [miss $pin $target_ss $target_ff]
      if {$before <= $schedule_tolerance_ps / 2.0} {
        break
      }
      set late [expr {[sink_arrival $pin ss] - $target_ss + [sink_arrival $pin ff] - $target_ff > 0}]
      set direction [expr {$late ? -1 : 1}]
      set stepped [chain_step $chain $direction]
      if {$stepped eq ""} {
        break
      }
      if {[miss $pin $target_ss $target_ff] >= $before} {
        flavor_step $stepped [expr {-$direction}]
        break
      }
      incr clock_swaps
    }

    set head [branch_head $iterm $clock]
    set steps [expr {$clock_splits && [miss $pin $target_ss $target_ff] > $schedule_tolerance_ps ? 6 : 0}]
    for {set step 1} {$step <= $steps} {incr step} {
      set before [miss $pin $target_ss $target_ff]
      set late [expr {[sink_arrival $pin ss] - $target_ss + [sink_arrival $pin ff] - $target_ff > 0}]
      if {$late && [string match schedule* [$head getName]]} {
        set head [remove_delay $head]
        if {[miss $pin $target_ss $target_ff] >= $before} {
          set head [delay_ahead $head [eco_name schedule_eco] $schedule_delay]
          break
        }
      } elseif {!$late} {
        set head [delay_ahead $head [eco_name schedule_eco] $schedule_delay]
        if {[miss $pin $target_ss $target_ff] >= $before} {
          set head [remove_delay $head]
          break
        }
      } else {
        break
      }
      incr clock_changes
    }
    puts [format "eco clock %s: %.1f / %.1f ps at SS / FF against %.1f / %.1f ps" [iterm_name $iterm] \
      [sink_arrival $pin ss] [sink_arrival $pin ff] $target_ss $target_ff]
  }
}
puts "eco clock: $clock_swaps flavour steps, $clock_changes delay cells added or taken out"

read_constraints
