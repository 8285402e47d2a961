set flow_root [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/lib/platform.tcl
source $flow_root/$::env(LEVEL)/setup.tcl

set build $::env(BUILD)
set_thread_count $::env(THREADS)
suppress_message STA 1212

proc read_views {corners {with_lefs 1}} {
  global tech_lef cell_lefs macros blocks
  if {$with_lefs} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [macro_lefs $macros]] {
      read_lef $lef
    }
    foreach block $blocks {
      read_lef [block_view $block lef]
    }
  }

  # std cells first, so that the SDC is read in their units (ps, fF)
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_args {}
    if {[llength $corners] > 1} {
      set corner_args [list -corner $corner]
    }
    set views [corner_libraries [string toupper $corner]]
    lappend views {*}[macro_libraries $macros]
    foreach block $blocks {
      lappend views [block_view $block $corner.lib]
    }
    foreach view $views {
      read_liberty {*}$corner_args $view
    }
  }
}

proc block_view {block kind} {
  global flow_root
  return [file dirname $flow_root]/build/$block/$block.$kind
}

# clock-path transition limits, as the constraints set them
set clock_limits [dict create]
if {[info commands set_max_transition_as_read] eq ""} {
  rename set_max_transition set_max_transition_as_read
  proc set_max_transition {args} {
    set_max_transition_as_read {*}$args
    if {"-clock_path" ni $args} {
      return
    }
    lassign [lsearch -all -inline -not -glob $args -*] value objects
    foreach clock $objects {
      dict set ::clock_limits [get_name $clock] $value
    }
  }
}

# ports that set_max_delay paths start from, as the constraints name them
set max_delay_ports {}
if {[info commands set_max_delay_as_read] eq ""} {
  rename set_max_delay set_max_delay_as_read
  proc set_max_delay {args} {
    set_max_delay_as_read {*}$args
    set from [lsearch -exact $args -from]
    if {$from < 0} {
      return
    }
    foreach object [lindex $args [expr {$from + 1}]] {
      if {![catch {get_full_name $object} name] && [llength [get_ports -quiet $name]] > 0} {
        lappend ::max_delay_ports $name
      }
    }
  }
}

proc clock_limits {} {
  foreach clock [all_clocks] {
    if {![dict exists $::clock_limits [get_name $clock]]} {
      utl::error FLW 90 "the constraints set no clock-path transition limit on [get_name $clock]"
    }
  }
  return $::clock_limits
}

# pins of the trees over their clock's limit, as the timer estimates them
proc report_clock_slew {} {
  set limits [clock_limits]
  set over 0
  set worst {0 ""}
  foreach pin [get_pins -hierarchical *] {
    foreach clock [get_property $pin clocks] {
      set slew [get_property $pin slew_max]
      if {$slew > [dict get $limits [get_name $clock]]} {
        incr over
      }
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
    }
  }
  puts [format "clock slew: %d pins over their clock's limit, slowest %s at %.1f ps" $over [lindex $worst 1] [lindex $worst 0]]
}

# a constraint that matches nothing stops the stage
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC)
  }
  tee -variable sdc_log -quiet [list read_sdc $sdc]
  puts $sdc_log
  set misses [regexp -all -inline -line {^.*STA-0\d+.*not found.*$} $sdc_log]
  if {[llength $misses] > 0} {
    utl::error FLW 1 "[llength $misses] constraints in $sdc match nothing"
  }
}

proc set_parasitics {} {
  global platform extra_layer_rc
  source $platform/setRC.tcl
  if {[info exists extra_layer_rc]} {
    foreach {layer resistance} $extra_layer_rc {
      set_layer_rc -layer $layer -resistance $resistance -capacitance 1.4e-01
    }
  }
}

proc load_stage {odb {corners {ss}}} {
  global build
  read_views $corners 0
  read_db $build/$odb
  read_constraints
  set_parasitics
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb.part
  file rename -force $build/$name.odb.part $build/$name.odb
}

proc dont_use_flow_cells {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}

# one line per stage for the run table
proc record_stage {stage} {
  global build
  set block [ord::get_db_block]
  set std_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set std_area [expr {$std_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set record [open $build/$stage.metrics w]
  puts $record "stage $stage"
  puts $record "cells $cells"
  puts $record "std_area_um2 [format %.1f $std_area]"
  puts $record "macro_area_um2 [format %.1f $macro_area]"
  puts $record "core_area_um2 [format %.1f $core_area]"
  puts $record "utilization_pct [format %.1f [expr {100.0 * ($std_area + $macro_area) / $core_area}]]"
  puts $record "wns_ps [format %.1f $wns]"
  puts $record "tns_ps [format %.1f $tns]"
  close $record
  puts "stage $stage: $cells cells, utilization [format %.1f [expr {100.0 * ($std_area + $macro_area) / $core_area}]]%, WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"
}

# The tracks are made once, at the floorplan: make_tracks adds a copy of every
# grid to those that the block already holds, and a routed partition that had
# gathered nine copies over its stages was read with ten by its ECO.
proc set_routing {} {
  global platform signal_layers clock_layers
  if {[llength [[ord::get_db_block] getTrackGrids]] == 0} {
    source $platform/openRoad/make_tracks.tcl
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.25
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# The routed utilization is predicted from the netlist: every DFFHQN becomes an
# SDFH, taps are added, and cells grow by the allowance for tree, repair and hold.
proc report_outline_estimate {} {
  global target_utilization growth_allowance
  set block [ord::get_db_block]
  set std_area 0.0
  set macro_area 0.0
  set scan_growth 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set scan_growth [expr {$scan_growth + [master_area SDFHx${drive}_ASAP7_75t_$vt] - $area}]
    }
    if {[$master getType] ne "CORE_WELLTAP"} {
      set std_area [expr {$std_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set rows [llength [$block getRows]]
  set tap_area [expr {$rows * (2 + [microns [$core dx]] / 25.0) * [master_area TAPCELL_ASAP7_75t_L]}]
  set routed [expr {($std_area + $scan_growth) * (1 + $growth_allowance) + $tap_area + $macro_area}]
  set needed [expr {$routed / $target_utilization}]
  puts [format "outline estimate: cells %.0f um2, scan swap %+.0f um2, taps %.0f um2, growth %.0f%%, macros %.0f um2" \
    $std_area $scan_growth $tap_area [expr {100 * $growth_allowance}] $macro_area]
  puts [format "outline estimate: routed area %.0f um2 needs a core of %.0f um2 (%.1f um square) at %.0f%%; this core is %.0f um2, giving %.1f%%" \
    $routed $needed [expr {sqrt($needed)}] [expr {100 * $target_utilization}] $core_area [expr {100 * $routed / $core_area}]]
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# the nearest origin below (or above) y that keeps a macro's M4 pins on their tracks
proc macro_track_y {y {direction down}} {
  set pitch [dbu 0.048]
  set rounding [expr {$direction eq "up" ? $pitch - 1 : 0}]
  return [microns [expr {(([dbu $y] + $rounding) / $pitch) * $pitch}]]
}

# every supply pin on its net, and each net's grid in one piece; before
# legalization the cells' rails do not yet touch the grid, so only the grid is traced
proc check_supplies {{grid_only 0}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 2 "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}[expr {$grid_only ? "-floorplanning" : ""}]
  }
}

proc report_slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || [[$inst getMaster] isBlock]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  puts [format "slvt share: %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
  return [expr {double($slvt) / $cells}]
}

proc check_unconstrained {} {
  tee -variable report -quiet {check_setup -verbose -unconstrained_endpoints}
  if {[string trim $report] ne ""} {
    puts $report
    utl::error FLW 3 "unconstrained endpoints"
  }
}

# macros placed, inside the core, apart, and with their M4 pins on the tracks
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set layer [[ord::get_db_tech] findLayer M4]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] track_origin track_count track_step
  set faults 0
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      puts "macro $name is not placed"
      incr faults
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macro $name overlaps [$other getName]"
        incr faults
      }
    }
    lappend placed $inst
    set off_track 0
    foreach centre [pin_centres_y $inst $layer] {
      if {($centre - $track_origin) % $track_step != 0} {
        incr off_track
      }
    }
    if {$off_track > 0} {
      puts "macro $name has $off_track M4 pins off the routing tracks"
      incr faults
    }
  }
  if {$faults > 0} {
    utl::error FLW 4 "$faults illegal macro placements"
  }
}

# pin centres in y on one layer, for the orientations that keep pins horizontal
proc pin_centres_y {inst layer} {
  set box [$inst getBBox]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  set centres {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $layer} {
          continue
        }
        set y [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
        lappend centres [expr {$flipped ? [$box yMax] - $y : [$box yMin] + $y}]
      }
    }
  }
  return $centres
}
