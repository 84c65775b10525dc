source [file dirname [info script]]/common.tcl

# the change goes into the routed top of the frozen release, which make leaves where it built it; only
# metal and vias change: no cell is added, removed, moved or resized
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
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_pins u_regs.irq\$_SDFF_PP0_/D] -digits 1 > $stage_dir/logs/9_irq_start_paths.rpt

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

# the change, a spare cell each: its kind, its island and the nets of its pins (ECO plan in the runs
# record "The SCALED interrupt ECO"). A net is a start net by name, the net on a start cell's pin
# (INSTANCE/PIN), a new net (eco_*), or the name that the table gives a spare flop's QN net, which
# stays its scan chain's link
set change {
  irq_status    registers sdfh  {D eco_status_d QN status_n}
  irq_enable    registers sdfh  {D eco_enable_d QN enable_n}
  status        registers inv   {A status_n Y eco_status}
  status_keep   registers nand2 {A _13901_ B net11232 Y eco_status_keep}
  status_next   registers aoi21 {A1 eco_status A2 eco_status_keep B eco_scaled_event Y eco_status_next_n}
  status_reset  registers nor2  {A net1046 B eco_status_next_n Y eco_status_d}
  enable        registers inv   {A enable_n Y eco_enable}
  enable_hold   registers inv   {A _13899_ Y eco_enable_hold}
  enable_next   registers aoi22 {A1 _13899_ A2 net11232 B1 eco_enable_hold B2 eco_enable Y eco_enable_next_n}
  enable_reset  registers nor2  {A net1046 B eco_enable_next_n Y eco_enable_d}
  irq           registers ao22  {A1 eco_status_d A2 eco_enable_d B1 u_regs.irq$_SDFF_PP0_/D B2 u_regs.irq$_SDFF_PP0_/D Y eco_irq_d}
  read_enable_n registers nand2 {A _11790_ B net12832 Y eco_read_enable_n}
  read_enable   registers inv   {A eco_read_enable_n Y eco_read_enable}
  read_n        registers aoi22 {A1 _13900_ A2 eco_status B1 eco_read_enable B2 eco_enable Y eco_read_n}
  read          registers nor2  {A eco_read_n B _11763_ Y eco_read}
  read_data     registers ao22  {A1 net10202 A2 net10202 B1 eco_read B2 eco_read Y eco_hrdata_2}
  scaled_any    sequencer sdfh  {D eco_any_d QN any_n}
  any           sequencer inv   {A any_n Y eco_any}
  any_next      sequencer ao22  {A1 u_power.run_scaled[31]$_SDFF_PP0_/D A2 u_power.run_scaled[31]$_SDFF_PP0_/D B1 eco_any B2 _13951_ Y eco_any_d}
  event_n       sequencer nand2 {A u_cdc.request_load$_DFFE_PP_/QN B eco_any Y eco_scaled_event_n}
  event         sequencer nor2  {A _13903_ B eco_scaled_event_n Y eco_scaled_event}
}

# the start's nets named above, their drivers and what each carries
set start_net_table {
  _13901_  AND2x2_ASAP7_75t_R  "write of IRQ_STATUS"
  _13899_  AND3x1_ASAP7_75t_R  "write of IRQ_ENABLE"
  net11232 BUFx3_ASAP7_75t_R   "ahb_hwdata[2], by the register port"
  net1046  INVx4_ASAP7_75t_R   "hresetn inverted"
  _11790_  AND2x2_ASAP7_75t_R  "data word bits 1:0 = 10"
  net12832 INVx2_ASAP7_75t_R   "data word bits 3:2 = 10"
  _13900_  AND2x2_ASAP7_75t_R  "data word = IRQ_STATUS"
  _11763_  INVx2_ASAP7_75t_SL  "data phase on a HEADROOM register"
  net10202 BUFx3_ASAP7_75t_R   "ahb_hrdata[2] before the change"
  _13951_  AND2x4_ASAP7_75t_R  "neither rst_n nor run_start, in the rebalancer"
  _13903_  OR3x1_ASAP7_75t_R   "DONE inverted"
}
set start_nets {}
foreach {name driver meaning} $start_net_table {
  dict set start_nets $name $driver
}

# start pins that move to another net: the data input of irq, the read data's buffer, and the enables of
# the two islands' clock gates, which take the enables of the gates of irq and of SCALED's ports
set moves {
  u_regs.irq$_SDFF_PP0_/D     eco_irq_d
  load_slew10996/A            eco_hrdata_2
  spare_registers_icg_0/ENA   u_regs.u_irq_gate.u_icg/ENA
  spare_sequencer_icg_0/ENA   u_power.u_scaled_gate.u_icg/ENA
}

# revision 2: bit 0 goes to its TIELO and bit 1 to its TIEHI; the other cell of each pair takes the
# open net
set revision_swaps {0 1}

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
set handle [open $stage_dir/9_irq_spares.txt w]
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
set handle [open $stage_dir/9_irq_nets.txt w]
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
global_route -congestion_report_file $stage_dir/logs/9_congestion.rpt
detailed_route -output_drc $stage_dir/logs/9_route_drc.rpt -verbose 1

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
drt::check_drc -output_file $stage_dir/logs/9_irq_drc.rpt
set handle [open $stage_dir/logs/9_irq_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
require {$violations == 0} "$violations design rule violations after the change"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/9_irq.spef
read_spef $stage_dir/9_irq.spef
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $stage_dir/logs/9_irq_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/logs/9_irq_hold.rpt
set change_pins [get_pins -quiet [lmap {cell island kind pins} $change { string cat [[dict get $names $cell] getName] /* }]]
report_checks -path_delay max -through $change_pins -group_path_count 20 -digits 1 > $stage_dir/logs/9_irq_change_paths.rpt
report_checks -path_delay min -through $change_pins -group_path_count 20 -digits 1 > $stage_dir/logs/9_irq_change_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/logs/9_irq_limits.rpt

save_stage 9_irq
write_verilog -remove_cells [concat $fill_cells $tap_cell] $stage_dir/9_irq.v
