source [file join [file dirname [info script]] flow.tcl]
source $flow_root/lib/backend.tcl
source $flow_root/lib/view_arcs.tcl
suppress_message STA 1010

# one view a process: VIEW is lef, netlist, spef, liberty or arcs (with CORNER)
set view $::env(VIEW)
set views_sdc [file join [file dirname $::env(SDC)] $top.views.sdc]

switch $view {
  lef {
    read_db $build/final.odb
    write_abstract_lef -bloat_occupied_layers $build/$top.lef.part
    file rename -force $build/$top.lef.part $build/$top.lef
  }
  netlist {
    read_db $build/final.odb
    write_verilog -remove_cells $fill_cells $build/$top.v.part
    file rename -force $build/$top.v.part $build/$top.v
  }
  spef {
    # The kit has one set of extraction rules, so every corner's SPEF is the
    # same extraction. The routed timing of both corners is reported from it.
    load_routing_stage final.odb {ss ff}
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build/$top.spef.part
    foreach corner {ss tt ff} {
      file copy -force $build/$top.spef.part $build/$top.$corner.spef
    }
    file delete $build/$top.spef.part
    foreach corner {ss ff} {
      read_spef -corner $corner $build/$top.$corner.spef
    }
    report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/final.paths.txt
    report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $build/final.paths.txt
    report_hold_buffers
    report_corners final
  }
  liberty {
    # one corner a process keeps each view's own clock-to-output delays
    set corner $::env(CORNER)
    set ::clock_tree_built 1
    read_views [list $corner] 0
    read_db $build/final.odb
    read_sdc $views_sdc
    read_spef $build/$top.$corner.spef
    write_timing_model -library_name ${top}_$corner -cell_name $top $build/$top.$corner.model.lib

    # write_timing_model sets the constraints' derates aside, so the view's
    # arcs are measured again with them and folded into the view. That runs in
    # a process of its own (VIEW arcs), after this one has ended, since a load
    # set after write_timing_model reached no delay.
  }
  arcs {
    set corner $::env(CORNER)
    set ::clock_tree_built 1
    read_views [list $corner] 0
    read_db $build/final.odb
    read_sdc $views_sdc
    read_spef $build/$top.$corner.spef
    set model $build/$top.$corner.model.lib
    set arcs [exec python3 $flow_root/lib/view_arcs.py arcs $model]

    # every output is also measured with no load, because most partition
    # outputs see under 2 fF at the top, and a fit continued below 10 fF made
    # the early edge at u_channel0/exp_req 31 ps slower than flat at FF (run top-1.3)
    set view_output_loads_ff [lsort -real -unique [concat 0 $view_output_loads_ff]]
    write_view_arcs [split $arcs "\t\n"] $build/$top.$corner.spef $build/$top.$corner.arcs.tsv [clock_limits] $view_input_transition_ps
    set clock_transitions {}
    dict for {clock limit} [clock_limits] {
      foreach source [get_property [get_clocks $clock] sources] {
        lappend clock_transitions --clock-transition [get_full_name $source]=$limit
      }
    }
    # the parent derates the view's arcs by the level's own global factors
    set sdc [file join [file dirname $::env(SDC)] $top.sdc]
    set text [read [set file [open $sdc]]][close $file]
    if {![regexp {\nset_timing_derate -early ([\d.]+)\n} $text -> early] || ![regexp {\nset_timing_derate -late ([\d.]+)\n} $text -> late]} {
      utl::error FLW 92 "$sdc sets no global early and late derates"
    }
    puts [exec python3 $flow_root/lib/view_arcs.py fold $model $build/$top.$corner.arcs.tsv $build/$top.$corner.lib.part \
      --early-derate $early --late-derate $late --output-loads {*}$view_output_loads_ff \
      --data-transition $view_input_transition_ps {*}$clock_transitions]
    file rename -force $build/$top.$corner.lib.part $build/$top.$corner.lib
  }
  default {
    utl::error FLW 50 "unknown view $view"
  }
}
