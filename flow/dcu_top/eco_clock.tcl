# The clock stage balances the top's register tree and places the store pins
# on placement estimates. As routed, the register tree came out 40 ps sooner
# at SS than estimated and the store pins 17 ps sooner (run top-clean), which
# left the top's registers ahead of the partitions' and the store pins off
# their schedule. Both are set again here on the extracted wires, with delay
# cells added or taken out at the heads of their branches.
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

set clock_changes 0
set block [ord::get_db_block]
set partitions [find_macros [lindex $blocks 0]]
foreach port $spine_ports {
  set partition_pins [lmap partition $partitions {sta_pin [$partition findITerm $port]}]
  set registers [register_clock_pins $port]
  set target_offset [expr {[block_tree_path [lindex $blocks 0] $port] - [dict get $partition_register_lead_ps $port]}]
  set head [branch_head [sta::sta_to_db_pin [lindex $registers 0]] $port]
  set direction 0
  for {set step 1} {$step <= 6} {incr step} {
    set difference [expr {[mean_arrival $partition_pins] + $target_offset - [mean_arrival $registers]}]
    puts [format "eco clock %s: partition pins %.1f ps, registers %.1f ps, target %.1f ps" $port \
      [mean_arrival $partition_pins] [mean_arrival $registers] [expr {[mean_arrival $partition_pins] + $target_offset}]]
    if {abs($difference) <= $balance_tolerance_ps / 2.0 || $difference * $direction < 0} {
      break
    }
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
    set head [branch_head $iterm $clock]
    for {set step 1} {$step <= 6} {incr step} {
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
puts "eco clock: $clock_changes delay cells added or taken out"

read_constraints
