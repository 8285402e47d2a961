source [file join [file dirname [info script]] flow.tcl]
source $flow_root/lib/backend.tcl

load_routing_stage 12_eco.odb {ss}
record_stage final

# Filler only: decap cells put in after routing can break spacing to the wires.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

save_stage final
write_def $build/final.def.part
file rename -force $build/final.def.part $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v.part
file rename -force $build/final.v.part $build/final.v
