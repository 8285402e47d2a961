source [file join [file dirname [info script]] flow.tcl]
source $flow_root/lib/backend.tcl

load_stage 7_place.odb
set_routing
dont_use_flow_cells

# The floorplan draws the core_clk pin upright (0.024 um wide and 0.096 um
# tall) between two M4 tracks, which leaves Rect Only and end-of-line markers
# at the pin after routing; the root pin is redrawn like the other M4 pins, on
# the nearest track.
foreach port [port_names $clock_ports] {
  reshape_edge_pin $port $pin_layer_horizontal
}

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M6; M5's resistance is a third of that.
set_wire_rc -clock -layer $clock_wire_layer

# The macros' clock pins come off their nets, or the tree builder gives them a
# tree of their own, clocked well before the registers.
set macro_iterms [macro_clock_iterms]
foreach iterm $macro_iterms {
  $iterm disconnect
}

# The capture registers come off cap_clk and get the first branch after the
# tree is built, since hold at the capture inputs has only the minimum input
# delay to cover their clock latency.
set capture_registers [dict create]
foreach pin [get_fanout -from [get_ports $capture_ports] -endpoints_only -flat] {
  set register [[sta::sta_to_db_pin $pin] getInst]
  dict set capture_registers [$register getName] [$register findITerm CLK]
}
# in name order, since the handles sort by address, which differs from run to run
set capture_iterms [lmap name [lsort [dict keys $capture_registers]] {dict get $capture_registers $name}]
if {[llength $capture_iterms] != $capture_register_count} {
  utl::error FLW 20 "[llength $capture_iterms] capture registers found, not $capture_register_count"
}
set capture_root [[lindex $capture_iterms 0] getNet]
foreach iterm $capture_iterms {
  $iterm disconnect
}

# tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -repair_clock_nets

# The tree builder leaves a register now and then on a branch net beside the
# buffers that the net drives, a level early; each such register moves to the
# nearest leaf of its branch.
foreach net [branch_nets] {
  set leaves [leaf_nets_below $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_register [$iterm getInst]] || [llength $leaves] == 0} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set nearest [lindex [lsort -real -index 0 [lmap leaf $leaves {list [net_distance $leaf $x $y] $leaf}]] 0 1]
    $iterm disconnect
    $iterm connect $nearest
    puts "clock: [iterm_name $iterm] moved from branch [$net getName] to leaf [$nearest getName]"
  }
}

# capture branch: one buffer at the registers' centre, straight from the port
set block [ord::get_db_block]
set x 0
set y 0
foreach iterm $capture_iterms {
  lassign [[$iterm getInst] getLocation] inst_x inst_y
  incr x $inst_x
  incr y $inst_y
}
set count [llength $capture_iterms]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $capture_buffer] capture_clock_buffer]
$buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
$buffer setPlacementStatus PLACED
set capture_net [odb::dbNet_create $block capture_clock]
$capture_net setSigType CLOCK
[$buffer findITerm A] connect $capture_root
[$buffer findITerm Y] connect $capture_net
foreach iterm $capture_iterms {
  $iterm connect $capture_net
}

# Each macro clock pin hangs on the register leaf nearest to it; the skew
# schedule moves it afterwards.
foreach iterm $macro_iterms {
  lassign [iterm_centre $iterm] pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach net [register_leaf_nets core_clk] {
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [[$load getInst] getLocation] load_x load_y
      set distance [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  puts "clock: [iterm_name $iterm] on [$best getName], [format %.1f [microns $best_distance]] um from its nearest register"
}

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# the record with the tree's own latencies
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_slew
record_stage 8_cts
save_stage 8_cts
