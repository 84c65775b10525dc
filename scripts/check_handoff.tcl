# loads the hand-off views as a chip integrator would, from HANDOFF_DIR and the kit alone; run by the timer
# that CHECK_TIMER names, with HANDOFF_DIR, PLATFORM_DIR, CHECK_WORK, CHECK_TOLERANCE and CHECK_PESSIMISM (ps) set. Each part runs in a session of
# its own, since the engine's model and its netlist share a name; both modes are timed at SS and FF
set handoff [file normalize $::env(HANDOFF_DIR)]
set platform $::env(PLATFORM_DIR)
set work [file normalize $::env(CHECK_WORK)]
set design pre_top
set tile qr_tile
set corners {SS FF}
set modes {func shift}
set part [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : ""}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : ""}]

proc verdict {name ok detail} {
  puts [format "%s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc tech_lef {} {
  set found [glob -nocomplain $::handoff/$::design/*_overlap.lef]
  if {[llength $found] != 1} {
    error "found [llength $found] technology LEFs with the OVERLAP layer in $::handoff/$::design"
  }
  return [lindex $found 0]
}

proc read_lefs {} {
  read_lef [tech_lef]
  foreach vt {L R SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::platform/lef/fakeram_256x128.lef
  read_lef $::handoff/$::tile/$::tile.lef
  read_lef $::handoff/$::design/$::design.lef
}

# a level's Liberty view of a mode and corner
proc view_file {level mode corner} {
  return $::handoff/$level/[expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}].lib
}

# the SRAM has one typical view, which stands for every corner
proc read_libraries {corner mode views} {
  set libdir $::platform/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $libdir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  read_liberty $libdir/fakeram_256x128.lib
  foreach view $views {
    read_liberty [view_file $view $mode $corner]
  }
}

proc is_block {inst} {
  set master [[ord::get_db] findMaster [get_property $inst ref_name]]
  expr {$master ne "NULL" && [$master isBlock]}
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend names [get_full_name $source] }
  }
  return $names
}

proc propagate {} {
  foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]]} { set_propagated_clock $clock }
  }
}

# {port {setup hold}} of every port but the clocks and scan_en; an input that drives nothing has no path
proc port_slacks {} {
  set found {}
  set clocks [clock_ports]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks || $name eq "scan_en"} continue
    set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
    if {[get_property $port direction] eq "input" && ![llength $loads]} {
      dict set found $name {INF INF}
      continue
    }
    dict set found $name [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $found
}

proc write_slacks {file slacks} {
  set handle [open $file w]
  dict for {port values} $slacks { puts $handle "$port $values" }
  close $handle
}

proc unconstrained {} {
  sta::with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} { lappend names $name }
  }
  return $names
}

# the handed SDC's derate lines, and each of them again at 1
proc derate_lines {file} {
  set handle [open $file]
  set lines [regexp -all -inline -line {^\s*set_timing_derate\s.*$} [read $handle]]
  close $handle
  return $lines
}

proc clear_derates {lines} {
  foreach line $lines {
    uplevel #0 [regsub {(-(?:cell|net)_delay)\s+[\d.]+} $line {\1 1.0}]
  }
}

# {port {late early}}: the arrival at each output, or with a cell named the delay of its arc on the path
proc output_delays {{cell ""}} {
  set found {}
  foreach port [all_outputs] {
    set values {}
    foreach side {max min} {
      set end [find_timing_paths -to $port -path_delay $side]
      if {![llength $end]} {
        lappend values -
        continue
      }
      set points [get_property $end points]
      if {$cell eq ""} {
        lappend values [get_property [lindex $points end] arrival]
        continue
      }
      # the path's points start at the cell's output, and its clock pin has the launch edge's arrival
      set times [lmap point $points {
        if {![string match $cell/* [get_full_name [get_property $point pin]]]} continue
        get_property $point arrival
      }]
      set clock_port [get_full_name [get_property [get_property $end startpoint_clock] sources]]
      set launch [get_property [get_pins $cell/$clock_port] arrival_${side}_rise]
      lappend values [expr {[llength $times] ? [lindex $times end] - $launch : "-"}]
    }
    dict set found [get_full_name $port] $values
  }
  return $found
}

# area of a box outside an outline of boxes
proc outside {box outline} {
  lassign $box x0 y0 x1 y1
  set covered 0
  foreach part $outline {
    lassign $part a b c d
    set w [expr {min($x1, $c) - max($x0, $a)}]
    set h [expr {min($y1, $d) - max($y0, $b)}]
    if {$w > 0 && $h > 0} { incr covered [expr {$w * $h}] }
  }
  expr {($x1 - $x0) * ($y1 - $y0) - $covered}
}

# the engine's LEF and the tile's as a chip's tools read them
if {$part eq "lef"} {
  read_lefs
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set handle [open $work/lef_shapes.txt w]
  foreach name [list $design $tile] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      verdict lef_$name 0 "no macro $name"
      continue
    }
    set width [$master getWidth]
    set height [$master getHeight]
    puts $handle "size $name [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]"
    set outline {}
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getType] eq "OVERLAP"} {
        lappend outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $outline]} { set outline [list [list 0 0 $width $height]] }
    foreach box $outline { puts $handle "outline $name [lmap value $box { expr {double($value) / $dbu}}]" }
    set area 0
    foreach box $outline { lassign $box x0 y0 x1 y1; incr area [expr {($x1 - $x0) * ($y1 - $y0)}] }

    set stray_obs 0
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getType] eq "OVERLAP"} continue
      if {[outside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $outline] > 0} { incr stray_obs }
    }
    set pins 0
    set stray_pins {}
    set layers {}
    foreach mterm [$master getMTerms] {
      incr pins
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          dict incr layers $layer
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          puts $handle "pin $name [$mterm getName] [$mterm getSigType] $layer [lmap value $rect { expr {double($value) / $dbu}}]"
          if {[outside $rect $outline] > 0} { lappend stray_pins [$mterm getName] }
        }
      }
    }
    set shape [expr {$area == $width * $height ? "rectangle" : "[llength $outline] boxes of the OVERLAP layer, [format %.0f [expr {100.0 * $area / ($width * $height)}]]% of the box"}]
    verdict lef_$name [expr {[$master getType] eq "BLOCK" && $pins > 0}] \
      "CLASS [$master getType], [expr {double($width) / $dbu}] by [expr {double($height) / $dbu}] um, $shape"
    verdict lef_${name}_inside [expr {!$stray_obs && ![llength $stray_pins]}] \
      "$stray_obs obstructions and [llength [lsort -unique $stray_pins]] pins outside the outline ([lrange [lsort -unique $stray_pins] 0 4])"
    verdict lef_${name}_pins [expr {$pins > 0}] "$pins pins, shapes [join [lmap {layer count} $layers { list $count on $layer }] {, }]"
  }
  close $handle
  exit 0
}

# the netlist linked on the kit's cells and the tile's and SRAM's views, timed with its parasitics
if {$part eq "netlist"} {
  read_lefs
  read_libraries $corner $mode [list $tile]
  read_verilog $handoff/$design/$design.v
  link_design $design
  set leaves 0
  set unresolved {}
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    incr leaves
    if {[$inst liberty_cell] eq "NULL" || [[ord::get_db] findMaster [get_property $inst ref_name]] eq "NULL"} {
      lappend unresolved [get_full_name $inst]
    }
  }
  verdict link_${mode}_$corner [expr {$leaves > 0 && ![llength $unresolved]}] \
    "$leaves cells, [llength $unresolved] without a view ([lrange $unresolved 0 4])"

  set spef [glob -nocomplain $handoff/$design/$design*.spef]
  if {[llength $spef] != 1} {
    verdict parasitics_${mode}_$corner 0 "found [llength $spef] SPEF files"
    exit 1
  }
  read_spef [lindex $spef 0]
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set loaded {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+/\S+)$} $line -> name]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      set loads 0
      if {[llength $net] && $net ne "NULL"} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      }
      if {$loads} { lappend loaded $name }
    }
  }
  regexp {Found (\d+) unannotated} $text -> none
  regexp {Found (\d+) partially} $text -> partial
  verdict parasitics_${mode}_$corner [expr {![llength $loaded] && $partial == 0}] \
    "[file tail [lindex $spef 0]]: $none drivers without parasitics, [llength $loaded] of them with loads, $partial partly annotated"

  read_sdc $handoff/$design/${design}_${mode}_$corner.sdc
  propagate
  # ports whose worst paths start or end in a tile are told apart, since their arcs come through the tile's model
  set slacks [port_slacks]
  dict for {port values} $slacks {
    set kind own
    if {[get_property [get_ports $port] direction] eq "input"} {
      set ends [lmap path [find_timing_paths -from [get_ports $port] -path_delay min_max] { get_property $path endpoint }]
    } else {
      set ends [lmap path [find_timing_paths -to [get_ports $port] -path_delay min_max] { get_property $path startpoint }]
    }
    foreach pin $ends {
      if {![get_property $pin is_port] && [is_block [get_cells -of_objects $pin]]} { set kind tile }
    }
    dict set slacks $port [concat $values $kind]
  }
  write_slacks $work/netlist_${mode}_$corner.txt $slacks
  set missing [unconstrained]
  verdict netlist_constrained_${mode}_$corner [expr {![llength $missing]}] "[llength $missing] unconstrained endpoints ([lrange $missing 0 4])"
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  verdict netlist_budgets_${mode}_$corner [expr {$setup >= 0 && $hold >= 0}] [format "setup %.1f ps, hold %.1f ps" $setup $hold]

  # arrivals at the outputs with every derate at 1, against which the model's own arcs are held
  clear_derates [derate_lines $handoff/$design/${design}_${mode}_$corner.sdc]
  write_slacks $work/netlist_bare_${mode}_$corner.txt [output_delays]
  exit 0
}

# the engine's Liberty model in a wrapper of the same ports, with the same budgets
if {$part eq "model"} {
  read_lefs
  read_libraries $corner $mode [list $design]
  set text [read [set handle [open $handoff/$design/$design.v]]]
  close $handle
  if {![regexp "module $design \\(" $text]} { error "no module $design in the netlist" }
  set ports {}
  set wrapper "module ${design}_model ("
  set declarations {}
  foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {
    lappend ports $name
    lappend declarations " $direction $range$name;"
  }
  set handle [open $work/${design}_model.v w]
  puts $handle "module ${design}_model ([join $ports {, }]);"
  puts $handle [join $declarations \n]
  puts $handle " $design u_model ([join [lmap port $ports { format .%s(%s) $port $port }] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $work/${design}_model.v
  link_design ${design}_model

  read_sdc $handoff/$design/${design}_${mode}_$corner.sdc
  propagate

  set missing [unconstrained]
  verdict model_constrained_${mode}_$corner [expr {![llength $missing]}] "[llength $missing] unconstrained endpoints ([lrange $missing 0 4])"
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  verdict model_budgets_${mode}_$corner [expr {$setup >= 0 && $hold >= 0}] [format "setup %.1f ps, hold %.1f ps" $setup $hold]

  # port by port against the netlist: inputs' setup and hold, outputs' clock-to-output
  set model [port_slacks]
  write_slacks $work/model_${mode}_$corner.txt $model
  set handle [open $work/netlist_${mode}_$corner.txt]
  set netlist {}
  foreach line [split [string trim [read $handle]] \n] {
    dict set netlist [lindex $line 0] [lrange $line 1 3]
  }
  close $handle
  # a model that reads worse than the netlist is safe for the chip, within a bound that keeps it useful;
  # one that reads better may do so only by the tolerance
  set tolerance $::env(CHECK_TOLERANCE)
  set pessimism $::env(CHECK_PESSIMISM)
  foreach {group kind direction} {own input in own output out tile tile_input in tile tile_output out} {
    foreach side {0 1} check {setup hold} {
      set better 0.0
      set better_at ""
      set worse 0.0
      set worse_at ""
      set compared 0
      set untimed {}
      foreach port [expr {$direction eq "in" ? [all_inputs] : [all_outputs]}] {
        set name [get_full_name $port]
        if {![dict exists $model $name] || ![dict exists $netlist $name] || [lindex [dict get $netlist $name] 2] ne $group} continue
        set a [lindex [dict get $model $name] $side]
        set b [lindex [dict get $netlist $name] $side]
        set timed_a [string is double -strict $a]
        set timed_b [string is double -strict $b]
        if {$timed_a && abs($a) > 1e20} { set timed_a 0 }
        if {$timed_b && abs($b) > 1e20} { set timed_b 0 }
        if {!$timed_a || !$timed_b} {
          if {$timed_a != $timed_b} { lappend untimed $name }
          continue
        }
        incr compared
        if {$a - $b > $better} {
          set better [expr {$a - $b}]
          set better_at $name
        }
        if {$a - $b < $worse} {
          set worse [expr {$a - $b}]
          set worse_at $name
        }
      }
      verdict model_${mode}_${kind}_${check}_$corner [expr {$compared > 0 && $better <= $tolerance && -$worse <= $pessimism && ![llength $untimed]}] \
        [format "%d ports, model less netlist from %+.1f ps at %s to %+.1f ps at %s (at most +%s, at least -%s ps); %d timed on one side only" \
          $compared $worse $worse_at $better $better_at $tolerance $pessimism [llength $untimed]]
    }
  }

  # the cell derate is counted once, where the chip's constraints reach the model's cell: each
  # clock-to-output arc must grow by exactly the SDC's derate, and without it give the netlist's
  # underated arrival, which it would miss by the derate if the arcs held one of their own
  set sdc_derates [derate_lines $handoff/$design/${design}_${mode}_$corner.sdc]
  set expected {}
  foreach line $sdc_derates {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+([\d.]+)\s*$} $line -> side value]} {
      dict set expected $side $value
    }
  }
  set derated [output_delays u_model]
  set arrival [output_delays]
  clear_derates $sdc_derates
  set bare [output_delays u_model]
  set bare_arrival [output_delays]
  set handle [open $work/netlist_bare_${mode}_$corner.txt]
  set netlist_bare {}
  foreach line [split [string trim [read $handle]] \n] {
    dict set netlist_bare [lindex $line 0] [lrange $line 1 2]
  }
  close $handle
  set arcs 0
  set ratios {late {} early {}}
  set apart {}
  set worst_at ""
  dict for {port values} $bare {
    foreach side {late early} index {0 1} {
      set without [lindex $values $index]
      set with [lindex [dict get $derated $port] $index]
      if {![string is double -strict $without] || ![string is double -strict $with] || $without <= 0} continue
      incr arcs
      dict lappend ratios $side [expr {$with / $without}]
      if {$side eq "late" && ($worst_at eq "" || $with > [lindex [dict get $derated $worst_at] 0])} { set worst_at $port }
      if {[dict exists $netlist_bare $port] && [string is double -strict [lindex [dict get $netlist_bare $port] $index]]} {
        lappend apart [expr {[lindex [dict get $bare_arrival $port] $index] - [lindex [dict get $netlist_bare $port] $index]}]
      }
    }
  }
  set ok [expr {$arcs > 0 && [dict size $expected] == 2 && [llength $apart] > 0}]
  set text {}
  foreach side {late early} {
    set values [dict get $ratios $side]
    if {![llength $values] || ![dict exists $expected $side]} {
      set ok 0
      lappend text "no $side derate"
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {abs($low - [dict get $expected $side]) > 0.0005 || abs($high - [dict get $expected $side]) > 0.0005} { set ok 0 }
    lappend text [format "%s x%.4f to x%.4f (SDC %s)" $side $low $high [dict get $expected $side]]
  }
  set low [expr {[llength $apart] ? [tcl::mathfunc::min {*}$apart] : 0}]
  set high [expr {[llength $apart] ? [tcl::mathfunc::max {*}$apart] : 0}]
  if {-$low > $tolerance || $high > $tolerance} { set ok 0 }
  verdict model_${mode}_output_derate_$corner $ok [format "%d clock-to-output arcs of u_model, %s; without derates the model's arrivals less the netlist's %+.1f to %+.1f ps (within %s); at %s %.1f ps as timed, %.1f ps without" \
    $arcs [join $text {, }] $low $high $tolerance $worst_at \
    [expr {$worst_at eq "" ? 0 : [lindex [dict get $derated $worst_at] 0]}] [expr {$worst_at eq "" ? 0 : [lindex [dict get $bare $worst_at] 0]}]]
  exit 0
}

# the driver: every part in a session of its own, every warning read, one verdict a check
file mkdir $work
set failures 0
set checks 0
proc record {line} {
  puts $line
  incr ::checks
  if {[string match FAIL* $line]} { incr ::failures }
}

# files, and the corner that each Liberty view says it is for
set files {}
foreach level [list $design $tile] {
  foreach suffix {.gds .lef .v} {
    lappend files $handoff/$level/$level$suffix
  }
  foreach mode $modes {
    foreach view_corner {SS TT FF} {
      lappend files [view_file $level $mode $view_corner] $handoff/$level/${level}_${mode}_$view_corner.sdc
    }
  }
}
set absent [lmap file $files { if {[file exists $file]} continue; set file }]
set spefs [glob -nocomplain $handoff/$design/*.spef $handoff/$tile/*.spef]
record [format "%s  handoff_files: %d of %d views, %d SPEF%s" [expr {![llength $absent] && [llength $spefs] >= 2 ? "PASS" : "FAIL"}] \
  [expr {[llength $files] - [llength $absent]}] [llength $files] [llength $spefs] \
  [expr {[llength $absent] ? " (missing [lmap file [lrange $absent 0 2] { file tail $file }])" : ""}]]
foreach level [list $design $tile] {
  foreach mode $modes {
    foreach view_corner {SS TT FF} {
      set file [view_file $level $mode $view_corner]
      set name [file rootname [file tail $file]]
      set kit [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${view_corner}_nldm_*.lib]
      if {![file exists $file] || [llength $kit] != 1} {
        record "FAIL  liberty_$name: [file tail $file] or the kit's $view_corner library is missing"
        continue
      }
      set header {}
      foreach path [list $file [lindex $kit 0]] {
        set handle [open $path]
        set text [read $handle 20000]
        close $handle
        set library ""
        set voltage ""
        set temperature ""
        regexp {library\s*\(\s*"?(\w+)"?\s*\)} $text -> library
        regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage
        regexp {nom_temperature\s*:\s*(-?[\d.]+)} $text -> temperature
        lappend header $library $voltage $temperature
      }
      lassign $header library voltage temperature - kit_voltage kit_temperature
      set ok [expr {$library eq $name && $voltage ne "" && $voltage == $kit_voltage && $temperature == $kit_temperature}]
      record [format "%s  liberty_%s: library %s at %s V, %s C; the kit's %s cells at %s V, %s C" [expr {$ok ? "PASS" : "FAIL"}] \
        $name $library $voltage $temperature $view_corner $kit_voltage $kit_temperature]
    }
  }
}

# warnings that the kit's own libraries give on every read, and the tile's tied identity, which its view
# cannot see
set known {STA-1212 STA-3793}

# the parts run side by side, each in a process of its own, which leaves its exit status beside its log
proc start_part {name command} {
  set log $::work/$name.log
  file delete $log $log.status
  exec sh -c {log=$1; shift; "$@" > "$log" 2>&1; echo $? > "$log.status"} sh $log {*}$command &
}

# a part's verdicts, and one of its own on how the session ended and what it warned of
proc finish_part {name} {
  set log $::work/$name.log
  while {![file exists $log.status]} { after 1000 }
  after 200
  set handle [open $log.status]
  set status [string trim [read $handle]]
  close $handle
  set handle [open $log]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {^(PASS|FAIL)  } $line]} { record $line }
  }
  set unknown {}
  foreach {line id} [regexp -all -inline -line {^\[(?:WARNING|ERROR) (\S+)\].*$} $text] {
    if {$id ni $::known} { lappend unknown $line }
  }
  foreach line [regexp -all -inline -line {^(?:Error|Warning):.*$} $text] { lappend unknown $line }
  set unknown [lsort -unique $unknown]
  set stopped [expr {$status ne "0"}]
  record [format "%s  session_%s: %s, %d warnings or errors beyond the kit's own%s" \
    [expr {(!$stopped && ![llength $unknown]) ? "PASS" : "FAIL"}] $name \
    [expr {$stopped ? "stopped with status $status: [lindex [split [string trim $text] \n] end]" : "ran through"}] \
    [llength $unknown] [expr {[llength $unknown] ? " ([lindex $unknown 0])" : ""}]]
}

# the LEF and the netlists first, then the models against the netlists and the GDS against the LEF
set timer [list {*}$::env(CHECK_TIMER) [file normalize [info script]]]
set timed {}
foreach mode $modes {
  foreach corner $corners { lappend timed ${mode}_$corner [list $mode $corner] }
}
set env(CHECK_PART) lef
start_part lef $timer
set env(CHECK_PART) netlist
dict for {name setting} $timed {
  lassign $setting env(CHECK_MODE) env(CHECK_CORNER)
  start_part netlist_$name $timer
}
finish_part lef
dict for {name setting} $timed { finish_part netlist_$name }

set env(CHECK_PART) model
dict for {name setting} $timed {
  lassign $setting env(CHECK_MODE) env(CHECK_CORNER)
  start_part model_$name $timer
}
unset env(CHECK_PART)
set script [file join [file dirname [file normalize [info script]]] check_handoff_gds.py]
start_part gds [list klayout -b -r $script -rd handoff=$handoff -rd shapes=$work/lef_shapes.txt \
  -rd lyt=$platform/KLayout/asap7.lyt -rd "levels=$design $tile"]
dict for {name setting} $timed { finish_part model_$name }
finish_part gds

if {$failures} {
  puts "HANDOFF CHECK FAIL: $failures of $checks checks failed"
  exit 1
}
puts "HANDOFF CHECK PASS: $checks checks"
