# a routed level as a block: its LEF, and one timing view a session, since with several corners
# loaded every view would take the slow corner's clock-to-output
source [file dirname [info script]]/common.tcl

set corner $::env(VIEW_CORNER)
set view_dir $stage_dir/views
read_views $corner
read_db $stage_dir/8_eco.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $stage_dir/8_eco.spef
run_hook views

report_clock_latency -digits 1
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
