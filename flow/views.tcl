# the placed tile as a block of the top: its LEF, and one timing view a session, since with
# several corners loaded every view would take the slow corner's clock-to-output
source [file dirname [info script]]/common.tcl

set corner $::env(VIEW_CORNER)
set view_dir $stage_dir/views
read_views $corner
read_db $stage_dir/4_place.odb
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
run_hook views
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
