source [file dirname [info script]]/common.tcl

# the last misses are mended on the routed, extracted database; fillers make way first
set ::clock_tree_built 1
read_stage 7_final $timing_corners
set_extraction_rules_file $platform/rcx_patterns.rules
read_spef $stage_dir/7_final.spef
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
remove_fillers

# scan_en free, as in the earlier repairs, so that shift paths keep their hold
unset_case_analysis [get_ports scan_en]
run_hook 8_eco

# repair under the coupling bound: late paths with every coupling capacitance twice, early paths with
# none, as the coupling check times them; what the repair touched is routed again
# a second round repairs on the new routes, which moved slack by up to 17 ps after the first
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

for {set round 1} {$round <= $coupling_repair_rounds} {incr round} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stage_dir/8_coupling.spef
  read_spef -max -coupling_reduction_factor 2 $stage_dir/8_coupling.spef
  read_spef -min -coupling_reduction_factor 0 $stage_dir/8_coupling.spef

  set pins_before [net_pins]
  global_route -start_incremental
  repair_timing -setup -setup_margin $coupling_setup_margin

  # hold buffers stay under the top's limit; the repair stops adding them at what is left
  set instances [[ord::get_db_block] getInsts]
  set hold_buffers 0
  foreach inst $instances {
    if {[string match hold* [$inst getName]]} { incr hold_buffers }
  }
  set hold_room [expr {$coupling_hold_buffer_limit - $hold_buffers}]
  puts "coupling repair round $round: $hold_buffers hold buffers, room for $hold_room"
  if {$hold_room > 0} {
    set capped [catch {repair_timing -hold -hold_margin $coupling_hold_margin -hold_missed_only \
      -max_buffer_percent [expr {100.0 * $hold_room / [llength $instances]}]} message]
    if {$capped} {
      require {[string match *RSZ-0060* $message]} "hold repair under the coupling bound: $message"
      puts "coupling repair round $round: hold repair stopped at the buffer limit"
    }
  }
  detailed_placement
  set touched 0
  dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  global_route -end_incremental -congestion_report_file $stage_dir/logs/8_congestion_coupling_$round.rpt
  puts "coupling repair round $round: $touched nets to route again"
  detailed_route -output_drc $stage_dir/logs/8_route_drc_$round.rpt -verbose 1
}

set_case_analysis 0 [get_ports scan_en]

filler_placement $fill_cells
global_connect
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/8_eco.spef
read_spef $stage_dir/8_eco.spef
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $stage_dir/logs/8_eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/logs/8_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/logs/8_eco_limits.rpt

save_stage 8_eco
write_verilog -remove_cells [concat $fill_cells $tap_cell] $stage_dir/8_eco.v
