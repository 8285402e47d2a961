set check_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $check_root/flow/lib/platform.tcl
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

# libraries of one corner
foreach library [concat [corner_libraries $::env(CHECK_CORNER)] [macro_libraries {fakeregfile_128x64 fakeram_256x64 fakeram_256x128}]] {
  read_liberty $library
}

# design
if {$::env(CHECK_DB) ne ""} {
  read_db $::env(CHECK_DB)
} else {
  foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(CHECK_TOP)
}

# parasitics: each level's SPEF on every instance of it; a trial run without
# them takes estimates from the placement, or goes without wires
proc read_parasitics {} {
  if {$::env(CHECK_SPEFS) eq "" && $::env(CHECK_DB) ne ""} {
    source $::platform/setRC.tcl
    estimate_parasitics -placement
  }
  foreach {module spef} $::env(CHECK_SPEFS) {
    if {$module eq $::env(CHECK_TOP)} {
      read_spef $spef
      continue
    }
    set copies [get_cells -hierarchical -filter "ref_name == $module"]
    if {[llength $copies] == 0} {
      error "no instance of $module for $spef"
    }
    foreach copy $copies {
      read_spef -path [get_full_name $copy] $spef
    }
  }
}

# The SPEF goes in ahead of the constraints, so that each port budget counts
# from the register nearest the mean of the routed arrivals, as in sign-off,
# and again after them, since a load that they set reaches no net read before.
read_parasitics

# constraints, with the tree built as in sign-off
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

read_parasitics

# Every driver with loads must be annotated; CTS dummy loads and tie cells
# whose outputs drive no net have no parasitics to annotate.
if {!$::env(CHECK_ESTIMATE)} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0 || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    puts $annotation
    error "the SPEF files leave [llength $missing] loaded drivers without parasitics, e.g. [lindex $missing 0]"
  }
}
