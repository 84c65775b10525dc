source [file dirname [info script]]/common.tcl

read_stage 3_global_place
run_hook 4_place
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
estimate_parasitics -placement

# port buffers, then slew, load and fanout
buffer_ports

# buffer_ports skips an input whose net already drives a buffer, and the timed global placement had put
# rebuffers on some input nets, up to 90 um from their pins; a timing model then holds such a net as one
# lumped load, and read the hold of those inputs up to 8 ps better than the netlist did. Each gets a
# buffer of its own at its pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_nets {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set loads [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
  if {![llength $loads]} continue
  lappend port_nets $name
  if {[llength $loads] == 1 && [string match input* [get_full_name [get_cells -of_objects $loads]]]} continue
  set box [[$block findBTerm $name] getBBox]
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [get_nets $name] -buffer_name input_port -net_name input_port_net \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
foreach port [all_outputs] { lappend port_nets [get_full_name $port] }

# port buffers and port nets are kept, so that repair neither takes a buffer off a port (a setup repair
# once left a port driving logic) nor buffers a net between a pin and its port buffer
set_dont_touch [get_cells {input* output*}]
set_dont_touch [get_nets $port_nets]

# scan_en reaches every scan flop and clock gate; repair skips a net held by case analysis, so the
# hold is lifted while it gets its buffer tree
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# setup; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
global_connect

check_placement
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $stage_dir/logs/4_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/logs/4_place_limits.rpt

save_stage 4_place
