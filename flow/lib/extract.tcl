source [file join [file dirname [info script]] flow.tcl]
source $flow_root/lib/backend.tcl

# one routed database in, its SPEF out; no timing is loaded
read_db $::env(DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(SPEF).part
file rename -force $::env(SPEF).part $::env(SPEF)
