# a routed level as a block: its LEF, and one timing view a session, since with several corners
# loaded every view would take the slow corner's clock-to-output; each mode has views of its own
source [file dirname [info script]]/common.tcl

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view_dir $stage_dir/views
set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
read_views $corner
read_db $stage_dir/8_eco.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $stage_dir/8_eco.spef
run_hook views

report_clock_latency -digits 1
write_timing_model -library_name $library -cell_name $design $view_dir/$library.lib
if {$corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# mean clock arrival at the registers, hardened blocks and SRAMs aside, early and late, which the
# handed constraints' port budgets count from; it is taken with the mode's drivers on the ports, as
# sign-off times the level, since an ideal edge at the clock port reached the top's registers 12 to
# 15 ps early at SS
set handle [open $::env(MODE_SDC)]
set drivers [regexp -all -inline -line {^\s*set_driving_cell\s.*$} [read $handle]]
close $handle
require {[llength $drivers] > 0} "no set_driving_cell in $::env(MODE_SDC)"
foreach line $drivers { eval $line }
set handle [open $view_dir/${design}_${mode}_$corner.arrival w]
foreach clock [all_clocks] {
  set early 0.0
  set late 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {$master ne "NULL" && [$master isBlock]} continue
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    incr count
  }
  require {$count > 0} "no register takes [get_name $clock]"
  puts $handle [format "%s %.3f %.3f %d" [get_name $clock] [expr {$early / $count}] [expr {$late / $count}] $count]
}
close $handle
