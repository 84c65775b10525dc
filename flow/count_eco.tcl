source [file dirname [info script]]/common.tcl

# the change goes into the routed top of release 1.5, which the previous ECO stage leaves in this folder;
# only metal and vias change: no cell is added, removed, moved or resized
set start_dir $::env(START_DIR)
set ::clock_tree_built 1
read_views $timing_corners
read_db $start_dir/9_irq.odb
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
read_spef $start_dir/9_irq.spef
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_pins u_cdc.u_count_gate.u_icg/ENA] -digits 1 > $stage_dir/logs/10_count_start_paths.rpt
report_checks -path_delay min -through [get_pins u_cdc.u_count_gate.u_icg/ENA] -digits 1 > $stage_dir/logs/10_count_start_hold.rpt

set block [ord::get_db_block]

# the start's cells, places and connections
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins]

# the change: the enable of the counters' clock gate becomes (done & hresetn) | core_reset, one spare
# OAI21 of the sequencer's island, which lies beside the gate (ECO plan in the runs record "The counters'
# capture ECO"). A net is a start net by name, the net on a start cell's pin (INSTANCE/PIN) or a new net
# (eco_*)
set change {
  count_enable  sequencer oai21 {A1 _13903_ A2 net1046 B u_cdc.u_sync_core_reset.stage2$_DFF_P_/QN Y eco_count_enable}
}

# the start's nets named above, their drivers and what each carries
set start_net_table {
  _13903_  OR3x1_ASAP7_75t_R  "DONE inverted"
  net1046  INVx4_ASAP7_75t_R  "hresetn inverted"
}
set start_nets {}
foreach {name driver meaning} $start_net_table {
  dict set start_nets $name $driver
}

# the gate's enable leaves the start's net (acknowledge seen or core reset), which keeps its other loads
set moves {
  u_cdc.u_count_gate.u_icg/ENA  eco_count_enable
}

# no revision bit changes
set revision_swaps {}

proc find_iterm {reference} {
  set slash [string last / $reference]
  set inst [$::block findInst [string range $reference 0 [expr {$slash - 1}]]]
  require {$inst ne "NULL"} "no cell [string range $reference 0 [expr {$slash - 1}]] in the start"
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  require {$iterm ne "NULL"} "no pin $reference in the start"
  return $iterm
}

# the spares, free ones first by index; each island's first flop drives its gate's enable in the start
proc spare_cell {island kind} {
  for {set index 0} {$index < 100} {incr index} {
    set name spare_${island}_${kind}_$index
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} break
    if {[dict exists $::used $name]} continue
    if {$kind eq "sdfh" && [[[$inst findITerm QN] getNet] getName] eq "spare_${island}_gate_enable"} continue
    return $inst
  }
  puts "FLOW ERROR: island $island has no free $kind spare left"
  return "NULL"
}

set used {}
set names {}
set aliases {}
set missing {}
foreach {cell island kind pins} $change {
  set inst [spare_cell $island $kind]
  if {$inst eq "NULL"} {
    lappend missing "$cell ($kind in $island)"
    continue
  }
  dict set used [$inst getName] $cell
  dict set names $cell $inst
  if {[dict exists $pins QN]} {
    dict set aliases [dict get $pins QN] [[$inst findITerm QN] getNet]
  }
}
require {[llength $missing] == 0} "spares missing for [join $missing {, }]"

# every net reference of the change, resolved on the start before any pin moves
proc resolve {reference} {
  if {[dict exists $::aliases $reference]} {
    return [dict get $::aliases $reference]
  }
  if {[string match eco_* $reference]} {
    set net [$::block findNet $reference]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $reference]
    }
    return $net
  }
  if {[string first / $reference] > 0} {
    set net [[find_iterm $reference] getNet]
    require {$net ne "NULL"} "pin $reference has no net in the start"
    return $net
  }
  require {[dict exists $::start_nets $reference]} "net $reference is not one the change names"
  set net [$::block findNet $reference]
  require {$net ne "NULL"} "no net $reference in the start"
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
  }
  require {$driver eq [dict get $::start_nets $reference]} "net $reference is driven by $driver in the start"
  return $net
}

set connections {}
foreach {cell island kind pins} $change {
  set inst [dict get $names $cell]
  foreach {pin reference} $pins {
    if {$pin eq "QN"} continue
    lappend connections [$inst findITerm $pin] [resolve $reference]
  }
}
foreach {reference target} $moves {
  lappend connections [find_iterm $reference] [resolve $target]
}

foreach bit $revision_swaps {
  set high [find_iterm u_regs.g_revision\[$bit\].u_bit.u_high/H]
  set low [find_iterm u_regs.g_revision\[$bit\].u_bit.u_low/L]
  lappend connections $high [$low getNet] $low [$high getNet]
}

# ties, spares and the revision's cells are kept from repair; they are released for the change and kept
# again after it
set kept {}
foreach {iterm net} $connections {
  foreach object [list $net [$iterm getNet] [$iterm getInst]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
}
foreach {iterm net} $connections {
  $iterm disconnect
}
foreach {iterm net} $connections {
  $iterm connect $net
}
foreach object $kept {
  $object setDoNotTouch 1
}

# the spares used, by island and kind
set handle [open $stage_dir/10_count_spares.txt w]
foreach {cell island kind pins} $change {
  puts $handle [format "%-14s %-10s %-6s %s" $cell $island $kind [[dict get $names $cell] getName]]
}
close $handle

# the changed nets: every net whose pins differ from the start's
set pins_after [net_pins]
set changed {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set changed $name 1
  }
}
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name]} {
    dict set changed $name 1
  }
}
set handle [open $stage_dir/10_count_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $handle "$name [llength [dict get $pins_after $name]]"
}
close $handle
puts "changed nets: [dict size $changed]"

# every other net keeps its wiring: it is marked special until the changed nets are routed, so that the
# router takes its wires as fixed and neither moves nor lays them again
proc wire_signature {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lappend shapes [[$shape getTechVia] getName] {*}[$shape getViaXY]
    } else {
      lappend shapes [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
  return $shapes
}

set held {}
set signatures {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  dict set signatures [$net getName] [wire_signature $wire]
  $net setSpecial
  lappend held $net
}
puts "nets held: [llength $held]"

foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# the changed nets alone are routed, with the route stage's share of each layer kept back
set_global_routing_layer_adjustment $routing_layers $route_adjustment
global_route -congestion_report_file $stage_dir/logs/10_congestion.rpt
detailed_route -output_drc $stage_dir/logs/10_route_drc.rpt -verbose 1

foreach net $held {
  $net clearSpecial
}

# the held nets' wiring is checked shape by shape against the start's
set moved_wires 0
dict for {name shapes} $signatures {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_signature $wire] ne $shapes} {
    puts "wiring changed: $name"
    incr moved_wires
  }
}
require {$moved_wires == 0} "$moved_wires nets outside the change lost their start wiring"

# cells: none added, removed, moved or resized
set cell_changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "cell added: $name"
    incr cell_changes
    continue
  }
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_cells $name]} {
    puts "cell moved or resized: $name"
    incr cell_changes
  }
}
require {$cell_changes == 0 && [llength [$block getInsts]] == [dict size $start_cells]} "the change touched $cell_changes cells of the start"

# design rules over the whole top, the held wiring with the new
drt::check_drc -output_file $stage_dir/logs/10_count_drc.rpt
set handle [open $stage_dir/logs/10_count_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
require {$violations == 0} "$violations design rule violations after the change"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/10_count.spef
read_spef $stage_dir/10_count.spef
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $stage_dir/logs/10_count_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/logs/10_count_hold.rpt
set change_pins [get_pins -quiet [lmap {cell island kind pins} $change { string cat [[dict get $names $cell] getName] /* }]]
report_checks -path_delay max -through $change_pins -group_path_count 20 -digits 1 > $stage_dir/logs/10_count_change_paths.rpt
report_checks -path_delay min -through $change_pins -group_path_count 20 -digits 1 > $stage_dir/logs/10_count_change_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/logs/10_count_limits.rpt

save_stage 10_count
write_verilog -remove_cells [concat $fill_cells $tap_cell] $stage_dir/10_count.v
