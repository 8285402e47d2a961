source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] lib flow.tcl]
source $flow_root/lib/backend.tcl

load_stage 7_place.odb
set_routing
dont_use_flow_cells

# The floorplan draws the capture pins and core_clk centred on the die's edge,
# half outside it and upright to their layer; each is redrawn inside the die,
# on its track, like the pins that the pin placer drew.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        reshape_edge_pin [$bterm getName] [[$box getTechLayer] getName]
      }
    }
  }
}

set_wire_rc -clock -layer $clock_wire_layer

# The partitions' clock pins come off their nets, so that the tree builder
# sees only the top's own registers; the store clock pins come off too, or
# they get a tree of their own, clocked well before the registers.
set partitions [find_macros [lindex $blocks 0]]
set partition_iterms [dict create]
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set port [ungated_root [$iterm getNet]]
    if {$port ni [concat $spine_ports $capture_clock_ports]} {
      continue
    }
    dict lappend partition_iterms $port $iterm
    $iterm disconnect
  }
}
foreach port [concat $spine_ports $capture_clock_ports] {
  if {![dict exists $partition_iterms $port]} {
    utl::error FLW 60 "$port reaches no partition pin straight"
  }
}
set macro_iterms [dict create]
foreach iterm [macro_clock_iterms] {
  dict lappend macro_iterms [ungated_root [$iterm getNet]] $iterm
  $iterm disconnect
}

# tree of the top's registers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -repair_clock_nets
repair_clock_nets -max_wire_length $clock_wire_length_um

# the capture clocks: each port's net straight to its partition's pin
foreach port $capture_clock_ports {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [dict get $partition_iterms $port] {
    $iterm connect $net
  }
  puts "clock: $port straight to [join [lmap iterm [dict get $partition_iterms $port] {iterm_name $iterm}] {, }]"
}

# A net never takes the name of an instance: the SPEF writer maps both to
# one name, and the timer then reads the net's nodes as pins of the instance.
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

# repeaters evenly along an L from x0 y0 to x1 y1, across first and then
# along, short of the end, where the spine starts; the nets in order
proc repeater_chain {name input_net x0 y0 x1 y1} {
  global spine_buffer spine_repeater_um
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / double([dbu $spine_repeater_um])))}]
  set nets [list $input_net]
  for {set index 1} {$index < $count} {incr index} {
    set travel [expr {$length * $index / $count}]
    if {$travel <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $travel : -$travel)}]
      set y $y0
    } else {
      set x $x1
      set rest [expr {$travel - abs($x1 - $x0)}]
      set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
    }
    lappend nets [clock_buffer ${name}_$index $spine_buffer $x $y [lindex $nets end]]
  }
  return $nets
}

# A binary tree on one line: a buffer at the middle of its pins drives the
# buffers of the lower and the upper half, and a buffer drives one pin, since
# a pair of partition pins a partition pitch apart slowed the edge past the
# clock-path limit. Halves of equal count are equally far from their middle, so every pin
# is reached alike. A macro pin gets a buffer of its own beside it, which
# the schedule delays.
proc spine {name input_net iterms x} {
  global spine_buffer spine_pin_buffer macro_clock_pins spine_repeater_um
  set iterms [lsort -integer -command {apply {{a b} {expr {[lindex [iterm_centre $a] 1] - [lindex [iterm_centre $b] 1]}}}} $iterms]
  set net [clock_buffer $name $spine_buffer $x [mean_y $iterms] $input_net]
  if {[llength $iterms] <= 1} {
    foreach iterm $iterms {
      if {[dict exists $macro_clock_pins [[[$iterm getInst] getMaster] getName]]} {
        lassign [iterm_centre $iterm] pin_x pin_y
        set box [[$iterm getInst] getBBox]
        set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
        set pin_net [clock_buffer ${name}_[[$iterm getMTerm] getName] $spine_pin_buffer \
          [expr {$pin_x + $side * [dbu 2.0]}] $pin_y $net]
        $iterm connect $pin_net
      } else {
        $iterm connect $net
      }
    }
    return
  }
  set half [expr {[llength $iterms] / 2}]
  set lower [lrange $iterms 0 [expr {$half - 1}]]
  set upper [lrange $iterms $half end]
  set y [mean_y $iterms]
  set length [expr {max(abs([mean_y $lower] - $y), abs([mean_y $upper] - $y))}]
  set stages [expr {int(ceil($length / double([dbu $spine_repeater_um])))}]
  spine ${name}_0 [spine_feed ${name}_0_feed $net $x $y [mean_y $lower] $stages] $lower $x
  spine ${name}_1 [spine_feed ${name}_1_feed $net $x $y [mean_y $upper] $stages] $upper $x
}

# Both halves get as many repeaters, so that they stay alike; the last
# net of the chain from y0 toward y1
proc spine_feed {name net x y0 y1 stages} {
  global spine_buffer
  for {set index 1} {$index < $stages} {incr index} {
    set net [clock_buffer ${name}_$index $spine_buffer $x [expr {$y0 + ($y1 - $y0) * $index / $stages}] $net]
  }
  return $net
}

# the mean y of pins
proc mean_y {iterms} {
  set total 0
  foreach iterm $iterms {
    incr total [lindex [iterm_centre $iterm] 1]
  }
  return [expr {$total / [llength $iterms]}]
}

# Spines run from a repeater beside the port along the channel east of the
# partition column. The store clock pins, which face the channel, hang on the
# core_clk spine beside the partitions' pins; the schedule delays them from
# there.
set spine_x [expr {[[[lindex $partitions 0] getBBox] xMax] + [dbu $spine_channel_offset_um]}]
set core [$block getCoreArea]
set register_roots [dict create]
set trunk_nets [dict create]
foreach port $spine_ports {
  set port_net [[$block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend register_roots $port [$iterm getInst]
    }
  }
  set pin_box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + [dbu 2]), [$core xMax] - [dbu 2])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + [dbu 2]), [$core yMax] - [dbu 2])}]
  set iterms [dict get $partition_iterms $port]
  if {[dict exists $macro_iterms $port]} {
    lappend iterms {*}[dict get $macro_iterms $port]
  }
  set head [clock_buffer ${port}_spine_head $spine_buffer $x $y $port_net]
  set trunk [repeater_chain ${port}_spine_feed $head $x $y $spine_x [mean_y $iterms]]
  spine ${port}_spine [lindex $trunk end] $iterms $spine_x
  dict set trunk_nets $port [concat [list $port_net] $trunk]
  puts "clock: $port spine at x [format %.2f [microns $spine_x]] um to [join [lmap iterm $iterms {iterm_name $iterm}] {, }]"
}

# The tree builder leaves a register now and then on a branch net beside the
# buffers that it drives, a level early; each moves to the nearest leaf below.
foreach net [branch_nets] {
  set leaves [leaf_nets_below $net]
  if {[llength $leaves] == 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_register [$iterm getInst]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set nearest [lindex [lsort -real -index 0 [lmap leaf $leaves {list [net_distance $leaf $x $y] $leaf}]] 0 1]
    $iterm disconnect
    $iterm connect $nearest
    puts "clock: [iterm_name $iterm] moved from branch [$net getName] to leaf [$nearest getName]"
  }
}

global_connect
detailed_placement
check_placement -verbose

# Balance at SS, clock arrivals without derates, as the skew is checked.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
unset_timing_derate

# A tree buffer whose pins see an edge within this margin of the clock-path
# limit, as placement estimates it, takes the root's cell: routing slowed such
# edges by up to 10 ps (a BUFx8 feeding ten leaf buffers over 97 um, 72.9 ps
# estimated and 82.8 ps routed at SS, against 80 ps).
set clock_slew_margin_ps 15.0
set limits [clock_limits]
set strongest [[ord::get_db] findMaster $clock_root_buffer]
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [driver_iterm $net]] eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {![is_tree_buffer $inst] || [$inst getMaster] eq $strongest} {
    continue
  }
  set worst 0.0
  set limit 1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta_pin $iterm]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    foreach clock [get_property $pin clocks] {
      set limit [expr {min($limit, [dict get $limits [get_name $clock]])}]
    }
  }
  if {$worst > $limit - $clock_slew_margin_ps} {
    puts [format "clock: %s %s to %s, its net's edge %.1f ps at SS against %g ps" [$inst getName] \
      [[$inst getMaster] getName] [$strongest getName] $worst $limit]
    $inst swapMaster $strongest
    incr upsized
  }
}
if {$upsized > 0} {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

source $flow_root/dcu_top/clock_procs.tcl

foreach port $spine_ports {
  set pin_name [[[lindex [dict get $partition_iterms $port] 0] getMTerm] getName]
  set partition_pins [lmap iterm [dict get $partition_iterms $port] {sta_pin $iterm}]
  set registers [register_clock_pins $port]
  set lead [dict get $partition_register_lead_ps $port]
  set target_offset [expr {[block_tree_path [lindex $blocks 0] $pin_name] - $lead}]
  set roots [dict get $register_roots $port]
  if {[llength $roots] != 1} {
    utl::error FLW 62 "$port drives [llength $roots] trees of registers, not one"
  }
  set register_head [lindex $roots 0]
  set spine_head [$block findInst ${port}_spine_head]

  # The tree hangs on the latest net of the trunk ahead of the spine, near
  # the tree's root, that lets the registers arrive by the target, so that
  # the common path is long and the spine's halves stay alike.
  set root_input [$register_head findITerm A]
  lassign [$register_head getLocation] root_x root_y
  foreach net [lreverse [dict get $trunk_nets $port]] {
    if {$net ne [lindex [dict get $trunk_nets $port] 0] && [net_distance $net $root_x $root_y] > [dbu $register_tap_distance_um]} {
      continue
    }
    $root_input disconnect
    $root_input connect $net
    estimate_parasitics -placement
    if {[mean_arrival $registers] <= [mean_arrival $partition_pins] + $target_offset + $balance_tolerance_ps / 2.0} {
      break
    }
  }
  puts "balance $port: tree of [llength $registers] registers fed from [[$root_input getNet] getName]"
  set delays 0
  while 1 {
    set partition_arrival [mean_arrival $partition_pins]
    set register_arrival [mean_arrival $registers]
    set difference [expr {$partition_arrival + $target_offset - $register_arrival}]
    puts [format "balance %s: partition pins %.1f ps, registers %.1f ps, target %.1f ps" $port \
      $partition_arrival $register_arrival [expr {$partition_arrival + $target_offset}]]
    if {abs($difference) <= $balance_tolerance_ps / 2.0} {
      break
    }
    if {$delays > 0 && $difference * $direction < 0} {
      break
    }
    set direction [expr {$difference > 0 ? 1 : -1}]
    incr delays
    if {$direction > 0} {
      set register_head [delay_ahead $register_head ${port}_balance_$delays $balance_delay]
    } else {
      set spine_head [delay_ahead $spine_head ${port}_balance_$delays $balance_delay]
    }
    if {$delays > 40} {
      utl::error FLW 63 "$port not balanced after 40 delay buffers"
    }
  }
  set arrivals [lsort -real [lmap pin $partition_pins {sink_arrival $pin ss}]]
  puts [format "balance %s: %d delay buffers, partition pins %.1f to %.1f ps, %d registers from %.1f ps, lead %g ps" $port \
    $delays [lindex $arrivals 0] [lindex $arrivals end] [llength $registers] [mean_arrival $registers] $lead]
}

global_connect
detailed_placement
check_placement -verbose

# the record with the tree's own latencies
read_constraints
estimate_parasitics -placement
report_clock_latency_summary
read_constraints
estimate_parasitics -placement
report_clock_slew
record_stage 8_cts
save_stage 8_cts
