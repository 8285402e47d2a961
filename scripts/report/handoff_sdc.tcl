source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow lib flow.tcl]

# Every corner is loaded, so that each port budget counts from one register,
# the one nearest the mean clock arrival at all of them together.
set corners {ss tt ff}
set ::clock_tree_built 1
read_views $corners 0
read_db $build/final.odb
foreach corner $corners {
  read_spef -corner $corner $build/$top.$corner.spef
}
read_constraints

# The timer writes back what it holds: loops unrolled, the mean-arrival
# references resolved to register pins, and nothing left to source.
set part $::env(OUT).part
write_sdc -no_timestamp -digits 3 $part
set file [open $part]
set written [read $file]
close $file
if {[regexp -line {^\s*source\s} $written]} {
  utl::error FLW 60 "$part still sources another file"
}
set file [open $part w]
puts $file "# $top, mode [lindex [split [file tail $::env(SDC)] .] end-1], written from [file tail $::env(SDC)] on the routed database"
puts $file "# times in ps, capacitances in fF and resistances in kohm, the units of the kit's Liberty"
puts -nonewline $file $written
close $file
file rename -force $part $::env(OUT)
