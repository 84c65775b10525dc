source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
read_stage 5_cts $timing_corners
run_hook 6_route
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer M5

# clock routing rule
# it is given only now, on the built and repaired tree, since repair after the tree has stopped on
# ruled clock nets (ODB-0445, GRT-0183); it replaces the tree's own rule, whose double spacing on
# M1 to M3 as well crowded the top's hub at global route
source $flow_dir/clock_nets.tcl
set tech [ord::get_db_tech]
lassign [split $clock_routing_layers -] bottom_layer top_layer
set clock_bottom [[$tech findLayer $bottom_layer] getRoutingLevel]
set clock_top [[$tech findLayer $top_layer] getRoutingLevel]
set rule_widths {}
set rule_spacings {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  set clock_layer [expr {$level >= $clock_bottom && $level <= $clock_top}]
  lappend rule_widths [$layer getName] *[expr {$clock_layer ? $clock_rule_width : 1}]
  lappend rule_spacings [$layer getName] *[expr {$clock_layer ? $clock_rule_spacing : 1}]
}
create_ndr -name clock_tree -width $rule_widths -spacing $rule_spacings

lassign [clock_tree_nets [clock_ports]] clock_upper clock_leaves
foreach net $clock_upper {
  assign_ndr -ndr clock_tree -net [$net getName]
}
foreach net $clock_leaves {
  if {$clock_leaf_rule eq "default"} {
    $net setNonDefaultRule NULL
  } else {
    assign_ndr -ndr $clock_leaf_rule -net [$net getName]
  }
}
puts "clock rule: [llength $clock_upper] nets above the leaves on clock_tree, [llength $clock_leaves] leaves on $clock_leaf_rule"

# data routing rule
# long nets and the input ports' nets get twice the spacing on the upper layers, since most of their
# capacitance is to their neighbours and a switching neighbour can double it
if {$data_rule_length > 0} {
  source $flow_dir/data_nets.tcl
  set tech [ord::get_db_tech]
  set rule_widths {}
  set rule_spacings {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set ruled [expr {[$layer getName] in $data_rule_layers}]
    lappend rule_widths [$layer getName] *1
    lappend rule_spacings [$layer getName] *[expr {$ruled ? $data_rule_spacing : 1}]
  }
  create_ndr -name data_spacing -width $rule_widths -spacing $rule_spacings
  set data_nets [long_data_nets $data_rule_length]
  foreach net $data_nets {
    assign_ndr -ndr data_spacing -net [$net getName]
  }
  puts "data rule: [llength $data_nets] nets on data_spacing"
}

# global route, with a share of each layer kept back for the detailed router
set_global_routing_layer_adjustment $routing_layers $route_adjustment
global_route -congestion_report_file $stage_dir/logs/6_congestion.rpt

# repair on the routes' parasitics, with a tenth of each slew limit in hand since a routed net of the top
# came out 1% over the limit at sign-off; scan_en free again for the shift paths' hold
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/logs/6_congestion_repaired.rpt
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $stage_dir/logs/6_global_route_paths.rpt
save_stage 6_1_global_route

# detailed route; the kit's technology LEF has no antenna rules, so there is nothing to check or cure
detailed_route -output_drc $stage_dir/logs/6_route_drc.rpt -verbose 1
run_hook 6_detail_route

save_stage 6_route
