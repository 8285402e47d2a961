source [file join [file dirname [info script]] flow.tcl]
source $flow_root/$::env(LEVEL)/place.tcl
source $flow_root/lib/scan.tcl

load_stage 4_scan.odb
set_routing
dont_use_flow_cells

buffer_ports
global_placement -density $placement_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# The placer can pull a port register towards its fanout and away from its
# pin (the capture valid register went 47 um into the FIFO logic), where the
# one short clock branch that serves the port registers no longer reaches it
# in time. Such a register goes back beside its pin before legalization.
if {[info exists port_register_ports]} {
  set block [ord::get_db_block]
  foreach pin [get_fanout -from [get_ports $port_register_ports] -endpoints_only -flat] {
    set register [[sta::sta_to_db_pin $pin] getInst]
    set port [lindex [get_fanin -to $pin -startpoints_only -flat] 0]
    set bterm [$block findBTerm [get_full_name $port]]
    set pin_box [$bterm getBBox]
    lassign [$register getLocation] x y
    set reach [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$reach > [dbu $port_register_reach_um]} {
      puts [format "port register %s moved from %.1f um off its pin" [$register getName] [microns $reach]]
      $register setLocation [expr {[$pin_box xMax] + [dbu 1.0]}] [$pin_box yMin]
    }
  }
}
stitch_scan_chains $scan_chains scan_in scan_out

global_connect
estimate_parasitics -placement
record_stage 5_global_place
save_stage 5_global_place
