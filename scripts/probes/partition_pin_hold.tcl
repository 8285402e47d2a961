# Hold slack at each input pin of each partition copy. On the partition's
# timing view (PROBE_VIEW names it) it is the pin's own check; flat, it is
# the worst path through the pin, timed as the flat timing check times it.
if {$::env(PROBE_VIEW) ne ""} {
  read_liberty $::env(PROBE_VIEW)
  source [file join [file dirname [info script]] .. checks session.tcl]
  set through -to
} else {
  source [file join [file dirname [info script]] .. checks flat_timing.tcl]
  set through -through
}
set partitions [get_cells -hierarchical -filter "ref_name == dcu_channel"]
if {[llength $partitions] == 0} {
  error "no instance of dcu_channel"
}
foreach pin [get_pins -of_objects $partitions -filter "direction == input"] {
  set name [get_full_name $pin]
  if {[regexp {/(core|cap|ring)_clk$} $name]} {
    continue
  }
  foreach path [find_timing_paths -path_delay min $through $pin -group_path_count 1 -endpoint_path_count 1] {
    puts [format "PIN\t%s\t%.1f\t%s\t%s" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts "PROBE DONE"
