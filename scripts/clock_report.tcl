source [file dirname [file normalize [info script]]]/../flow/common.tcl
source $flow_dir/clock_nets.tcl

set report_stage $::env(CLOCK_STAGE)
set report_file $stage_dir/logs/clock_report_$report_stage.txt
require {[file exists $stage_dir/$report_stage.odb]} "no database $stage_dir/$report_stage.odb"

set ::clock_tree_built 1
read_stage $report_stage {SS FF}

# extraction with the couplings kept, read for each corner
set spef $stage_dir/logs/clock_report_$report_stage.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

# nets of the trees and their sinks
set ports [clock_ports]
lassign [clock_tree_nets $ports] upper leaves
require {[llength $upper] > 0 && [llength $leaves] > 0} "no clock tree found from $ports"
set net_class [dict create]
foreach net $upper {
  dict set net_class [$net getName] upper
}
foreach net $leaves {
  dict set net_class [$net getName] leaf
}

set sinks {}
foreach net [concat $upper $leaves] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![clock_tree_cell [$iterm getInst]]} {
      lappend sinks [get_pins [$iterm getName /]]
    }
  }
}
require {[llength $sinks] > 0} "the trees have no sinks"

set lines {}
proc line {args} {
  lappend ::lines [join $args " "]
}
line design $design stage $report_stage ports $ports
line upper_nets [llength $upper] leaf_nets [llength $leaves] sinks [llength $sinks]

# rules on the clock nets
foreach class {upper leaf} {
  set rules [dict create]
  foreach name [dict keys [dict filter $net_class value $class]] {
    set rule [[[ord::get_db_block] findNet $name] getNonDefaultRule]
    dict incr rules [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
  }
  line rules $class $rules
}

# skew as the timer counts it, with the constraints' uncertainty and derates
foreach corner {SS FF} check {setup hold} {
  with_output_to_variable text [list report_clock_skew -$check -corner $corner -digits 1]
  foreach row [split $text \n] {
    if {[regexp {^Clock (\S+)} $row match clock]} continue
    if {[regexp "^\\s*(-?\[0-9.\]+) $check skew" $row match skew]} {
      line skew $corner $check $clock $skew
    }
  }
}

# insertion delay at the sinks, rising edge, late (the slow corner) and early (the fast corner), and
# the sinks' slew at the slow corner
foreach clock [all_clocks] {
  set late {}
  set early {}
  set slews {}
  foreach pin $sinks {
    if {[get_name $clock] ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
    lappend slews [get_property $pin slew_max]
  }
  if {![llength $late]} continue
  foreach corner {SS FF} arrivals [list [lsort -real $late] [lsort -real $early]] {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    line latency $corner [get_name $clock] sinks [llength $arrivals] \
      min [format %.1f [lindex $arrivals 0]] mean [format %.1f $mean] max [format %.1f [lindex $arrivals end]] \
      spread [format %.1f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
  set slews [lsort -real $slews]
  line slew SS [get_name $clock] mean [format %.1f [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]] \
    max [format %.1f [lindex $slews end]]
}

# coupling and total capacitance of each clock net, from the SPEF (pF)
set names [dict create]
set total [dict create]
set coupling [dict create]
set channel [open $spef]
set section header
while {[gets $channel text] >= 0} {
  if {$section eq "header" && $text eq "*NAME_MAP"} {
    set section names
  } elseif {[string match "\*D_NET *" $text]} {
    lassign $text keyword key capacitance
    set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
    set net [expr {[dict exists $net_class $name] ? $name : ""}]
    if {$net ne ""} {
      dict set total $net $capacitance
      dict set coupling $net 0.0
    }
    set section net
  } elseif {$section eq "names" && [string match "\**" $text]} {
    lassign $text key name
    dict set names $key [string map {\\ ""} $name]
  } elseif {$section in {net cap} && $text in {*CONN *CAP *RES *END}} {
    set section [expr {$text eq "*CAP" ? "cap" : "net"}]
  } elseif {$section eq "cap" && $net ne "" && [llength $text] == 4} {
    dict set coupling $net [expr {[dict get $coupling $net] + [lindex $text 3]}]
  }
}
close $channel

set details {}
foreach class {upper leaf} {
  set class_total 0.0
  set class_coupling 0.0
  set counted 0
  foreach name [dict keys [dict filter $net_class value $class]] {
    if {![dict exists $total $name]} continue
    incr counted
    set net_total [expr {1000 * [dict get $total $name]}]
    set net_coupling [expr {1000 * [dict get $coupling $name]}]
    set class_total [expr {$class_total + $net_total}]
    set class_coupling [expr {$class_coupling + $net_coupling}]
    lappend details [list $class $name $net_total $net_coupling]
  }
  line capacitance $class nets $counted total_fF [format %.1f $class_total] coupling_fF [format %.1f $class_coupling] \
    share [format %.3f [expr {$counted ? $class_coupling / $class_total : 0}]] \
    mean_coupling_fF [format %.3f [expr {$counted ? $class_coupling / $counted : 0}]]
}
require {[llength $details] == [dict size $net_class]} "the SPEF lacks [expr {[dict size $net_class] - [llength $details]}] clock nets"

set channel [open $report_file w]
puts $channel [join $lines \n]
puts $channel "\nclass net total_fF coupling_fF"
foreach row [lsort -real -decreasing -index 3 $details] {
  lassign $row class name net_total net_coupling
  puts $channel [format "%s %s %.3f %.3f" $class $name $net_total $net_coupling]
}
close $channel
puts [join $lines \n]
