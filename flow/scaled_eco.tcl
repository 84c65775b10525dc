source [file dirname [info script]]/common.tcl

# the change goes into the routed top of the frozen release, which make leaves where it built it
set start_dir $::env(START_DIR)
set ::clock_tree_built 1
read_views $timing_corners
read_db $start_dir/8_eco.odb
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
read_spef $start_dir/8_eco.spef
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer M5
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the start's cells with their places, and the buffers on the output ports
set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} continue
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
}
set port_buffers {}
foreach port [all_outputs] {
  set bterm [$block findBTerm [get_full_name $port]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match output* [[$iterm getInst] getName]]} {
      set inst [$iterm getInst]
      lappend port_buffers [$bterm getName] [$inst getName] [[$inst getMaster] getName]
    }
  }
}
require {[llength $port_buffers] == 3 * [llength [all_outputs]]} "an output port of the start has no port buffer"

remove_fillers
global_route -start_incremental

# the changed netlist takes over the registers' and ports' signals; port buffers and port nets are
# released for it, since it rebuilds the cones up to the ports
set port_nets [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]
unset_dont_touch [get_cells {input* output*}]
unset_dont_touch [get_nets $port_nets]
run_hook 9_scaled_netlist

# an output port whose cone changed comes back driven by new logic: its start buffer returns, by name,
# on its old site, so that the port keeps its driver and load
set restored 0
foreach {port name master} $port_buffers {
  if {[$block findInst $name] ne "NULL"} continue
  lassign [dict get $start_cells $name] status x y orient
  set net [[$block findBTerm $port] getNet]
  set inner [odb::dbNet_create $block ${name}_eco]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  [$inst findITerm A] connect $inner
  [$inst findITerm Y] connect $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr restored
}
puts "port buffers restored: $restored"
set_dont_touch [get_cells {input* output*}]
set_dont_touch [get_nets $port_nets]
global_connect

# new registers start beside the start register that follows them on their scan chain, which the
# chain's order puts where the registers belong; between their data pins a new gate's registers had
# strung out over 170 um. Each new clock gate then sits among its registers and takes its clock, and
# every new scan cell its scan enable, from the nearest start register on an ungated leaf of that clock
proc driver_of {net} {
  if {$net eq "NULL"} { return "NULL" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

proc chain_next {inst} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set next "NULL"
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
    }
    if {$next eq "NULL" || [dict exists $::start_cells [$next getName]]} { return $next }
    set inst $next
  }
  return "NULL"
}

# the clock port behind a clock pin, or "" where a clock gate lies on the way
proc ungated_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set inst [driver_of $net]
    if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} { return "" }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc nearest_register {x y clock} {
  set best "NULL"
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $::start_cells [$inst getName]]} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best ne "NULL" && $distance >= $best_distance} continue
    if {$clock ne "" && [ungated_source [$inst findITerm CLK]] ne $clock} continue
    set best $inst
    set best_distance $distance
  }
  return $best
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL" && [$old getWire] ne "NULL"} {
    odb::dbWire_destroy [$old getWire]
  }
  $iterm disconnect
  $iterm connect $net
}

# new cells go into free sites near their place; the start's cells are locked meanwhile
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend added $inst
  }
}
foreach inst $added {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set next [chain_next $inst]
  if {$next ne "NULL"} {
    $inst setLocation {*}[$next getLocation]
  }
}
foreach inst $added {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  $inst setLocation $x $y
  set clock [ungated_source [$inst findITerm CLK]]
  require {$clock ne ""} "new clock gate [$inst getName] takes no ungated clock"
  set register [nearest_register $x $y $clock]
  require {$register ne "NULL"} "no register on an ungated leaf of $clock"
  move_pin $inst CLK [[$register findITerm CLK] getNet]
  puts "[$inst getName] takes its clock from the leaf of [$register getName]"
}
foreach inst $added {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL"} continue
  set register [nearest_register {*}[$inst getLocation] ""]
  move_pin $inst SE [[$register findITerm SE] getNet]
}
# a site's gap on both sides of each new cell, since the router found no access to the pins of a start
# cell that a new cell abutted
set_placement_padding -instances [get_cells [lmap inst $added { $inst getName }]] -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
puts "cells added: [llength $added]"

# a new clock gate's registers get a tree of their own, balanced as the flow's tree; the start's
# clock nets are left as they are
set gated_nets {}
foreach inst $added {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {[llength [$net getITerms]] > 2} {
    lappend gated_nets [$net getName]
  }
}
if {[llength $gated_nets]} {
  set before [llength [$block getInsts]]
  clock_tree_synthesis -clk_nets $gated_nets -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew {*}$cts_options
  set_propagated_clock [all_clocks]
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $added $inst] < 0} {
      lappend added $inst
    }
  }
  detailed_placement
  puts "tree cells for [join $gated_nets {, }]: [expr {[llength [$block getInsts]] - $before}]"
}

# a new clock gate on a leaf put its registers 60 ps after the latest of the start's, past the 100 ps of
# skew across the hierarchy; it moves up the tree to the net whose arrival, with the gate and its own
# tree, brings its registers nearest the start registers' median clock arrival
proc pin_arrival {inst pin} {
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  get_property [get_pins $name/$pin] arrival_max_rise
}

proc gate_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} { return "NULL" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} { return "NULL" }
  }
  return "NULL"
}

if {[llength $gated_nets]} {
  estimate_parasitics -placement
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $start_cells [$inst getName]]} continue
    if {[ungated_source [$inst findITerm CLK]] ne "" || [gate_of $inst] ne "NULL"} {
      lappend arrivals [pin_arrival $inst CLK]
    }
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  foreach net_name $gated_nets {
    set gate [driver_of [$block findNet $net_name]]
    set sinks {}
    foreach inst $added {
      if {[string match SDFH* [[$inst getMaster] getName]] && [gate_of $inst] eq $gate} {
        lappend sinks [pin_arrival $inst CLK]
      }
    }
    set below [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks] - [pin_arrival $gate CLK]}]
    set best_net [[$gate findITerm CLK] getNet]
    set best_error [expr {abs([pin_arrival $gate CLK] + $below - $target)}]
    set driver [driver_of $best_net]
    while {$driver ne "NULL" && [$driver findITerm A] ne "NULL" && ![string match ICG* [[$driver getMaster] getName]]} {
      set error [expr {abs([pin_arrival $driver Y] + $below - $target)}]
      set net [[$driver findITerm Y] getNet]
      if {$error < $best_error} {
        set best_net $net
        set best_error $error
      }
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
    move_pin $gate CLK $best_net
    puts [format "%s: clock from %s, registers %.1f ps from the start's median of %.1f ps" \
      [$gate getName] [$best_net getName] $best_error $target]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 0]
  }
}

# nets with a new or moved pin are routed again, from the guides of the incremental global route
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/logs/9_congestion.rpt
detailed_route -output_drc $stage_dir/logs/9_route_drc.rpt -verbose 1

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/9_changed.spef
read_spef $stage_dir/9_changed.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $stage_dir/logs/9_changed_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/logs/9_changed_hold.rpt

# the change lengthens the register port's read multiplexer, whose path to ahb_hrdata kept 5.8 ps at the
# flow's margin of 5 ps; the new gates are sized for 25 ps
set eco_setup_margin 25

# the new word's gates stand in free sites away from the read data's port buffers, and at that margin the
# path to ahb_hrdata[26] kept 6.8 ps of its handed budget at SS, where the start had 511 ps and no port
# less than 72 ps. The repair is asked for eco_read_data_margin more on the read data ports alone, which
# only new cells take up, and their budget is restored after it
set eco_read_data_margin 100
set read_data [get_ports ahb_hrdata*]
set fabric_reference [at_mean_arrival hclk]
set_output_delay {*}$fabric_reference -max [expr {900 + $eco_read_data_margin}] $read_data

# repair with the start's cells locked, so that only new buffers and sizes of new cells come;
# scan_en free, as in the earlier repairs, so that shift paths keep their hold
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
unset_case_analysis [get_ports scan_en]
run_hook 9_scaled
set_case_analysis 0 [get_ports scan_en]
set_output_delay {*}$fabric_reference -max 900 $read_data
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 0]
  }
}

filler_placement $fill_cells
global_connect
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/9_scaled.spef
read_spef $stage_dir/9_scaled.spef
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $stage_dir/logs/9_scaled_paths.rpt
report_checks -path_delay max -to $read_data -digits 1 > $stage_dir/logs/9_scaled_read_data.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/logs/9_scaled_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/logs/9_scaled_limits.rpt

# what the change did to the start: cells added, removed, moved and resized
set moved {}
set resized {}
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $fill_cells} continue
  dict set present $name 1
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] status x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend moved $name
  }
}
set removed [lsort [lmap name [dict keys $start_cells] { expr {[dict exists $present $name] ? [continue] : $name} }]]
set handle [open $stage_dir/9_scaled_cells.txt w]
puts $handle "cells added [expr {[dict size $present] - [dict size $start_cells] + [llength $removed]}]"
puts $handle "cells removed [llength $removed]"
puts $handle "cells moved [llength $moved]"
foreach name $removed { puts $handle "removed $name" }
foreach name $moved { puts $handle "moved $name" }
close $handle

save_stage 9_scaled
write_verilog -remove_cells [concat $fill_cells $tap_cell] $stage_dir/9_scaled.v
