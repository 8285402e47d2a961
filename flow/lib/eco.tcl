source [file join [file dirname [info script]] flow.tcl]
source $flow_root/lib/backend.tcl
source $flow_root/$::env(LEVEL)/place.tcl
source $flow_root/$::env(LEVEL)/eco.tcl

# The stage is a chain of processes that flow/lib/eco_driver.py starts one
# after another, none of them while another holds a design: ECO_STEP start
# names the nets and queues the first extraction and round, each round
# repairs, routes and queues what comes next, a full route runs where an
# incremental one failed, and extract.tcl writes the SPEF between them. A
# step queues the processes that follow it in $build/12_eco.next, one a line:
# the script, then LOG=file for its output if it has one, then its
# environment as NAME=value. The last round writes 12_eco.odb.part, which the
# driver renames once every process has ended.
set eco_script [info script]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]
if {$step ni {start round route}} {
  utl::error FLW 67 "ECO_STEP is '$step', not start, round or route: the ECO stage runs under flow/lib/eco_driver.py"
}

proc queue_next {steps} {
  global build
  set file [open $build/12_eco.next.part w]
  foreach step $steps {
    puts $file [join $step " "]
  }
  close $file
  file rename -force $build/12_eco.next.part $build/12_eco.next
}

proc extraction_step {odb log} {
  global build flow_root
  return [list $flow_root/lib/extract.tcl LOG=$build/$log DB=$build/$odb SPEF=$build/12_eco.spef]
}

# the full route of a round: the round's database without signal wires in,
# routed from its guides out
if {$step eq "route"} {
  set round $::env(ECO_ROUND)
  read_db $build/12_eco.round$round.unrouted.odb
  set_routing
  detailed_route -output_drc $build/12_eco.round$round.full.drc.rpt -drc_report_iter_step 5 -verbose 1
  set markers [report_route_violations $build/12_eco.round$round.full.drc.rpt]
  if {$markers > 0} {
    utl::error FLW 62 "$markers route markers after the ECO's full detailed route"
  }
  set antenna_nets [check_antennas -report_file $build/12_eco.round$round.full.antenna.rpt]
  if {$antenna_nets > 0} {
    utl::error FLW 63 "$antenna_nets nets break the antenna rules after the ECO's full detailed route"
  }
  global_connect
  write_db $build/12_eco.round$round.odb.part
  file rename -force $build/12_eco.round$round.odb.part $build/12_eco.round$round.odb
  file delete $build/12_eco.round$round.unrouted.odb
  exit
}

# Sign-off read the same hold as the flow's extraction at every register and
# macro input of the routed top (run top-chain-end), so the ECO needs no
# margin against sign-off there. It still aims a few ps above zero, for the
# nets that a repair splits, which it times without wires until they are
# routed and extracted again. Where a level's own hold margin is larger, that
# margin is the target. Paths from input ports are not covered, because
# sign-off picks the register at the mean clock arrival for each corner alone
# and read them up to 15 ps worse than the flow, which picks one for both.
if {![info exists eco_hold_margin_ps]} {
  set eco_hold_margin_ps 4
}
set hold_target_ps [expr {max($hold_margin_ps, $eco_hold_margin_ps)}]

# Extraction runs in a process of its own, since it rewrites the routed
# wires of the process that runs it and the next detailed route then reroutes
# every net. The kit has one set of rules, so one SPEF serves every corner.

proc eco_figures {} {
  global hold_target_ps
  set figures {}
  foreach name [get_scenes] {
    set scene [sta::find_scene $name]
    dict set figures setup $name [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    dict set figures hold $name [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  }
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_target_ps -group_path_count 1000000 \
      -endpoint_path_count 1] {
    dict set short [get_full_name [get_property $path endpoint]] 1
  }
  dict set figures short [dict size $short]
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]

  # sta::max_fanout_violation_count crashes in this release, so the report is counted
  tee -variable checks -quiet {report_check_types -max_fanout -violators}
  dict set figures fanout [regexp -all {VIOLATED} $checks]
  return $figures
}

proc eco_summary {figures} {
  global hold_target_ps
  set setup [lmap {name slack} [dict get $figures setup] {format "%s %+.1f" $name $slack}]
  set hold [lmap {name slack} [dict get $figures hold] {format "%s %+.1f" $name $slack}]
  return [format "setup %s ps, hold %s ps, %d hold endpoints under %.1f ps, %d slew, %d capacitance, %d fanout" \
    [join $setup ", "] [join $hold ", "] [dict get $figures short] $hold_target_ps \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]]
}

proc eco_met {figures} {
  foreach slack [dict values [dict get $figures setup]] {
    if {$slack < 0} {
      return 0
    }
  }
  foreach count {short slew capacitance fanout} {
    if {[dict get $figures $count] > 0} {
      return 0
    }
  }
  return 1
}

proc report_worst_paths {file} {
  global eco_corners
  report_checks -path_delay max -scenes [lindex $eco_corners 0] -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file
  foreach corner $eco_corners {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  }
}

# A cell that only changes its threshold flavour keeps its footprint and
# pins, so its wires stay.
proc flavor_swap {before after} {
  return [expr {$before ne $after && [regsub {_(R|L|SL)$} $before {}] eq [regsub {_(R|L|SL)$} $after {}]}]
}

proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_terminals {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terminals [lmap iterm [$net getITerms] {iterm_name $iterm}]
    lappend terminals {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set nets [$net getName] [lsort $terminals]
  }
  return $nets
}

# A net named as an instance cannot be told apart from it in the SPEF or the
# netlist, so such a net takes the suffix _net, as the tree's nets do.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set new ${name}_net
    for {set index 1} {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {incr index} {
      set new ${name}_net$index
    }
    puts "eco: net $name renamed $new"
    $net rename $new
    incr renamed
  }
  return $renamed
}

# A net named as an instance is renamed ahead of the first extraction, so
# the SPEF names what the rounds hold.
if {$step eq "start"} {
  read_db $build/11_route.odb
  set renamed [rename_clashing_nets]
  set input 11_route.odb
  if {$renamed > 0} {
    set input 12_eco.round0.odb
    write_db $build/$input.part
    file rename -force $build/$input.part $build/$input
  }
  queue_next [list [extraction_step $input 12_eco.extract.log] \
    [list $eco_script ECO_STEP=round ECO_ROUND=1 ECO_INPUT=$input ECO_CHANGED=$renamed ECO_CLOCK_AGAIN=0]]
  exit
}

# Each round runs in a process of its own, since a second detailed route in
# one process crashed the router in pin access (signal 11). A round reads the
# database and the SPEF that the steps before it wrote, and a round past the
# first reports the one before it on them.
set round $::env(ECO_ROUND)
set input_odb $::env(ECO_INPUT)
load_routing_stage $input_odb $eco_corners
set_routing
dont_use_flow_cells
set block [ord::get_db_block]
foreach corner $eco_corners {
  read_spef -corner $corner $build/12_eco.spef
}
report_parasitic_annotation
set changed [expr {$round > 1 ? 1 : $::env(ECO_CHANGED)}]
set figures [eco_figures]
if {$round > 1} {
  set previous [expr {$round - 1}]
  set record [open $build/12_eco.round$previous.changes]
  set changes [read -nonewline $record]
  close $record
  puts [format "stage 12_eco round %d: %s; %s, %d s" $previous [eco_summary $figures] [dict get $changes counts] \
    [expr {[clock seconds] - [dict get $changes start]}]]
}
if {$round > $eco_rounds} {
  puts "eco: round $round is past the last, so the last round's result is timed with no repair"
} else {
  puts [format "eco: round %d of at most %d, hold target %.1f ps, setup margin %.1f ps, on %s" \
    $round $eco_rounds $hold_target_ps $setup_margin [join $eco_corners " and "]]
}
puts "stage 12_eco round $round before: [eco_summary $figures]"

# Markers that the route stage's last iterations could not clear (one metal
# spacing at a macro edge in the release 1.3 partition) have their nets routed
# again from the guides here, where a short route starts from them afresh.
set marker_nets {}
if {$round == 1 && [file exists $build/11_route.drc.rpt]} {
  set report [open $build/11_route.drc.rpt]
  foreach line [split [read $report] \n] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $marker_nets} {
        lappend marker_nets $name
      }
    }
  }
  close $report
  if {[llength $marker_nets] > 0} {
    puts "eco: [llength $marker_nets] nets at the route stage's markers are routed again: [join $marker_nets { }]"
  }
}
if {$round == 1} {
  report_corners 12_eco.before
  report_worst_paths $build/12_eco.before.paths.txt
}

# A delay cell takes about 25 ps at SS, and the nets it splits read no wire
# until they are extracted again, so it goes only where setup has twice that
# above its margin.
set hold_delay_cell BUFx2_ASAP7_75t_R
set hold_delay_setup_ps 50
# A flavour swap is timed on the extracted wires, which it keeps, so it needs
# only a small allowance above the setup margin.
set hold_flavor_setup_ps 5
# the top's incremental routes ended clean in four iterations
set eco_route_iterations 5

# A cell that takes a slower threshold flavour keeps its footprint, pins and
# wires, so hold endpoints are first mended so, on the cells that drive their
# paths, where setup allows. Only what is left gets delay cells, whose nets
# must be routed again.
proc slower_flavor {master} {
  global dont_use_cells
  if {![regexp {^(.*)_(SL|L)$} $master -> base flavor]} {
    return ""
  }
  set name [expr {$flavor eq "SL" ? "${base}_L" : "${base}_R"}]
  # the repair's dont-use list bars a kind of cell, not another flavour of
  # one that the design already holds (a scan flop)
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name] && ![string match $pattern $master]} {
      return ""
    }
  }
  return [lindex [get_lib_cells -quiet */$name] 0]
}

proc wired_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set nets [$net getName] 1
    }
  }
  return $nets
}

# nets routed before the ECO that have no wire now
proc lost_wires {wired} {
  set lost {}
  foreach name [dict keys $wired] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      lappend lost $name
    }
  }
  return $lost
}

# repair_design buffers on estimated wires, which read a long routed net
# lighter than extracted (a 100 um net of the top: 266 ps at its load against
# the 260 ps limit, none estimated), so a buffer whose load is still over its
# limit takes the smallest stronger buffer of its flavour that meets it
proc slew_by_drive {} {
  global dont_use_cells
  tee -variable report -quiet {report_check_types -max_slew -violators -digits 1}
  set resized 0
  foreach {line pin limit} [regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $report] {
    set load [get_pins -quiet $pin]
    if {$load eq ""} {
      utl::warn FLW 66 "slew over the limit at port $pin, which no buffer drives"
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    set cell [get_cells -quiet -of_objects $driver]
    if {[llength $driver] != 1 || ![regexp {^BUFx(\d+)f?_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> drive flavor]} {
      utl::warn FLW 66 "slew over the limit at $pin, whose driver is not a buffer"
      continue
    }
    set old [get_property $cell ref_name]
    set fixed 0
    foreach size {6f 8 10 12f 16f} {
      set master BUFx${size}_ASAP7_75t_$flavor
      if {[string trimright $size f] <= $drive || [llength [get_lib_cells -quiet */$master]] == 0} {
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      if {[get_property $load slew_max] <= $limit} {
        set fixed 1
        break
      }
    }
    if {$fixed} {
      puts "eco: [get_full_name $cell] $old to [get_property $cell ref_name] for the slew at $pin"
      incr resized
    } else {
      replace_cell $cell [lindex [get_lib_cells */$old] 0]
      utl::warn FLW 66 "no stronger buffer brings the slew at $pin under its limit"
    }
  }
  return $resized
}

proc pin_slack {pin bound} {
  set slack [get_property $pin slack_$bound]
  return [expr {[string is double -strict $slack] ? $slack : 1e30}]
}

proc hold_by_flavor {target setup_floor} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      lappend endpoints $pin
    }
  }
  set swapped 0
  set tried {}
  foreach endpoint $endpoints {
    while {[pin_slack $endpoint min] < $target} {
      set candidate ""
      set path [lindex [find_timing_paths -to $endpoint -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {![dict exists $tried $name] && [slower_flavor [get_property $cell ref_name]] ne ""} {
          set candidate $cell
          break
        }
      }
      if {$candidate eq ""} {
        break
      }
      dict set tried $name 1
      set before [pin_slack $endpoint min]
      set inputs {}
      foreach pin [get_pins -of_objects $candidate -filter "direction == input"] {
        dict set inputs [get_full_name $pin] [pin_slack $pin min]
      }
      set old [get_lib_cells */[get_property $candidate ref_name]]
      replace_cell $candidate [slower_flavor [get_property $candidate ref_name]]
      set keep [expr {[pin_slack $endpoint min] > $before}]
      foreach pin [get_pins -of_objects $candidate] {
        if {[pin_slack $pin max] < $setup_floor} {
          set keep 0
        }
        if {[dict exists $inputs [get_full_name $pin]]
            && [pin_slack $pin min] < min([dict get $inputs [get_full_name $pin]], $target)} {
          set keep 0
        }
      }
      if {$keep} {
        puts [format "eco: %s takes %s for hold at %s (%.1f to %.1f ps)" $name [get_property $candidate ref_name] \
          [get_full_name $endpoint] $before [pin_slack $endpoint min]]
        incr swapped
      } else {
        replace_cell $candidate [lindex $old 0]
      }
    }
  }
  puts "eco: $swapped cells took a slower flavour for hold"
  return $swapped
}

# A level's own clock settings, if it has them, are set again on the
# extracted wires ahead of the first repair. Its delay cells split nets that
# are timed without wires until they are routed, so the clock is measured
# again in the next round when the step changed anything.
set clock_script $flow_root/$::env(LEVEL)/eco_clock.tcl
set clock_pending [expr {[file exists $clock_script]
  && ($round == 1 || ([info exists ::env(ECO_CLOCK_AGAIN)] && $::env(ECO_CLOCK_AGAIN)))}]
set clock_changes 0
set flavour_script $flow_root/$::env(LEVEL)/eco_flavours.tcl
set flavour_pending [expr {$round == 1 && [file exists $flavour_script]}]

if {$round <= $eco_rounds && ($clock_pending || $flavour_pending || ![eco_met $figures] || [llength $marker_nets] > 0)} {
  set start [clock seconds]
  set cells [cell_snapshot]
  set terminals [net_terminals]
  set wired [wired_nets]

  # The incremental global route takes the wires off every net of a cell
  # that changes while it runs, a flavour swap too (five nets of one flop
  # lost theirs and went to sign-off unrouted), so the swaps for hold come
  # first.
  # A level's own flavour steps come ahead of the hold swaps, which then see
  # the clock as it will be, and ahead of the incremental global route, under
  # which a changed cell loses its wires.
  if {$flavour_pending} {
    source $flavour_script
  }
  hold_by_flavor $hold_target_ps [expr {$setup_margin + $hold_flavor_setup_ps}]
  global_route -start_incremental
  if {$clock_pending} {
    set clock_splits [expr {$round == 1}]
    source $clock_script
  }

  # repair on the extracted parasitics
  repair_design
  slew_by_drive
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin $hold_target_ps -setup_margin $setup_margin

  # Hold repair can leave endpoints (RSZ-0064) where a buffer at the driver
  # would cost its other loads setup. Each gets a delay cell of its own.
  for {set pass 1} {$pass <= 2} {incr pass} {
    set inserted 0
    set seen {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_target_ps -group_path_count 1000000 \
        -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port] || [dict exists $seen [get_full_name $pin]]} {
        continue
      }
      dict set seen [get_full_name $pin] 1
      set setup_slack [get_property $pin slack_max]
      if {[string is double -strict $setup_slack] && $setup_slack < $setup_margin + $hold_delay_setup_ps} {
        puts [format "eco: %s left at %.1f ps of hold, for want of setup" [get_full_name $pin] [get_property $path slack]]
        continue
      }
      insert_buffer -buffer_cell $hold_delay_cell -load_pins $pin -buffer_name hold_eco${round}_ \
        -net_name hold_eco${round}_net_
      incr inserted
    }
    puts "eco: pass $pass put $inserted delay cells ahead of hold endpoints"
    if {$inserted == 0} {
      break
    }
  }
  incr changed [rename_clashing_nets]

  # what the repair changed
  set added 0
  set resized 0
  set swapped 0
  set reroute {}
  dict for {name terms} [net_terminals] {
    if {![dict exists $terminals $name] || [dict get $terminals $name] ne $terms} {
      dict set reroute $name 1
    }
  }
  foreach name $marker_nets {
    if {[$block findNet $name] ne "NULL"} {
      dict set reroute $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      incr added
    } elseif {[flavor_swap [lindex [dict get $cells $name] 0] [[$inst getMaster] getName]]} {
      incr swapped
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
  set lost 0
  if {$added + $resized + $removed + [dict size $reroute] == 0} {
    global_route -end_incremental
    set lost [llength [lost_wires $wired]]
  }
  if {$added + $resized + $removed + [dict size $reroute] + $lost == 0} {
    if {$swapped > 0} {
      incr changed
      set figures [eco_figures]
    }
    puts "stage 12_eco round $round: [eco_summary $figures]; $swapped cells changed flavour in place, nothing routed again"
  } else {
    if {$lost > 0} {
      puts "eco: $lost nets of cells that changed flavour lost their wires, so they are routed again"
    } else {
      # only new and resized cells move
      set locked {}
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
            && ([lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
                || [flavor_swap [lindex [dict get $cells $name] 0] [[$inst getMaster] getName]])} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      detailed_placement
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      check_placement -verbose
      global_connect

      # nets whose pins changed or moved lose their wires
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lrange [dict get $cells $name] 1 2] eq [list [$inst getLocation] [$inst getOrient]]
            && ([lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
                || [flavor_swap [lindex [dict get $cells $name] 0] [[$inst getMaster] getName]])} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] 1
          }
        }
      }
      foreach name [dict keys $reroute] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      global_route -end_incremental -congestion_report_file $build/12_eco.round$round.congestion.rpt
    }

    # A detailed route of a routed partition kept violations that it could
    # not mend (354 on M1 and M2, with or without a change), and each retry of
    # DRT-1231 in the same session added as many again. So the incremental
    # route gets a few iterations, and if it ends with markers or on DRT-1231,
    # every signal wire goes and a process of its own, after this one, routes
    # the whole block from the guides, as the route stage does.
    set drc_report $build/12_eco.round$round.drc.rpt
    set failed [catch {tee -file $build/12_eco.round$round.route.log [list detailed_route \
      -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter $eco_route_iterations -verbose 1]} message]
    if {$failed && $message ne "DRT-1231"} {
      error $message
    }
    set markers [expr {$failed ? 0 : [report_route_violations $drc_report]}]
    set rerouted [expr {$failed || $markers > 0}]
    set steps {}
    if {$rerouted} {
      puts "eco: the incremental route ended [expr {$failed ? {on DRT-1231} : "with $markers markers"}], so every signal net is routed again"
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      write_db $build/12_eco.round$round.unrouted.odb.part
      file rename -force $build/12_eco.round$round.unrouted.odb.part $build/12_eco.round$round.unrouted.odb
      lappend steps [list $eco_script ECO_STEP=route ECO_ROUND=$round]
      set markers 0
    } else {
      set antenna_nets [check_antennas -report_file $build/12_eco.round$round.antenna.rpt]
      if {$antenna_nets > 0} {
        utl::error FLW 63 "$antenna_nets nets break the antenna rules after the ECO's detailed routing"
      }
      write_db $build/12_eco.round$round.odb.part
      file rename -force $build/12_eco.round$round.odb.part $build/12_eco.round$round.odb
    }

    # The new wiring is extracted and the next round times it: it repairs
    # again if the round's figures fall short or the clock is to be measured
    # again, and otherwise, or past the last round, it ends the stage.
    set record [open $build/12_eco.round$round.changes w]
    puts $record [list start $start counts [format \
      "%d cells added, %d resized, %d changed flavour, %d removed, %d nets routed again, %d markers" \
      $added $resized $swapped $removed [dict size $reroute] $markers]]
    close $record
    lappend steps [extraction_step 12_eco.round$round.odb 12_eco.round$round.extract.log]
    lappend steps [list $eco_script ECO_STEP=round ECO_ROUND=[expr {$round + 1}] ECO_INPUT=12_eco.round$round.odb \
      ECO_CHANGED=1 ECO_CLOCK_AGAIN=[expr {$round == 1 && $clock_changes > 0}]]
    queue_next $steps
    exit
  }
}

# every net with a load keeps a wire
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 65 "[llength $unrouted] nets with loads have no wire after the ECO, e.g. [join [lrange $unrouted 0 4] {, }]"
}

if {![eco_met $figures]} {
  utl::warn FLW 64 "the ECO ends short of its targets: [eco_summary $figures]"
}
report_corners 12_eco
report_worst_paths $build/12_eco.paths.txt
report_hold_buffers
record_stage 12_eco

# The driver renames the part once this process has ended; an unchanged
# database is kept as it was routed.
if {$changed > 0} {
  write_db $build/12_eco.odb.part
} else {
  file copy -force $build/11_route.odb $build/12_eco.odb.part
}
