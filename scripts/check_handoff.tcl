# loads the hand-off views as a chip integrator would, from HANDOFF_DIR and the kit alone; run by openroad
# with HANDOFF_DIR, PLATFORM_DIR, CHECK_WORK, CHECK_TOLERANCE and CHECK_PESSIMISM (ps) set. Each part runs in a session of
# its own, since the engine's model and its netlist share a name
set handoff [file normalize $::env(HANDOFF_DIR)]
set platform $::env(PLATFORM_DIR)
set work [file normalize $::env(CHECK_WORK)]
set design pre_top
set tile qr_tile
set corners {SS FF}
set part [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : ""}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]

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

# the SRAM has one typical view, which stands for every corner
proc read_libraries {corner views} {
  set libdir $::platform/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $libdir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  read_liberty $libdir/fakeram_256x128.lib
  foreach view $views {
    read_liberty $::handoff/$view/${view}_$corner.lib
  }
}

proc is_block {inst} {
  set master [[ord::get_db] findMaster [get_property $inst ref_name]]
  expr {$master ne "NULL" && [$master isBlock]}
}

# {early late}: the mean clock arrival at the registers of a clock, blocks left out
proc mean_arrival {clock} {
  set early 0.0
  set late 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[is_block [get_cells -of_objects $pin]]} continue
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} { error "no register takes $clock" }
  list [expr {$early / $count}] [expr {$late / $count}] $count
}

# The SDC's budgets count from the mean clock arrival at the engine's registers, for which it calls the
# sign-off command's at_mean_arrival. Here that arrival is a virtual clock of the same period whose source
# latency is the mean, taken from the netlist, so the model and the netlist read the budgets alike
set uncertainty {}
rename set_clock_uncertainty handoff_set_clock_uncertainty
proc set_clock_uncertainty {args} {
  lappend ::uncertainty $args
  handoff_set_clock_uncertainty {*}$args
}
proc at_mean_arrival {clock} {
  set virtual ${clock}_mean
  if {![llength [get_clocks -quiet $virtual]]} {
    if {![dict exists $::arrival $clock]} {
      set_propagated_clock [get_clocks $clock]
      dict set ::arrival $clock [lrange [mean_arrival $clock] 0 1]
    }
    lassign [dict get $::arrival $clock] early late
    create_clock -name $virtual -period [get_property [get_clocks $clock] period]
    set_clock_latency -source -early $early [get_clocks $virtual]
    set_clock_latency -source -late $late [get_clocks $virtual]
    foreach setting $::uncertainty {
      if {[get_name [lindex $setting end]] eq $clock} {
        handoff_set_clock_uncertainty {*}[lrange $setting 0 end-1] [get_clocks $virtual]
      }
    }
  }
  list -clock $virtual
}

proc read_budgets {sdc} {
  set text [read [set handle [open $sdc]]]
  close $handle
  set budgets $::work/[file tail $sdc]
  set handle [open $budgets w]
  puts $handle [regsub -line {^source .*sdc\.tcl\s*$} $text "# at_mean_arrival is the load check's"]
  close $handle
  read_sdc $budgets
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
  read_libraries $corner [list $tile]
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
  verdict link_$corner [expr {$leaves > 0 && ![llength $unresolved]}] \
    "$leaves cells, [llength $unresolved] without a view ([lrange $unresolved 0 4])"

  set spef [glob -nocomplain $handoff/$design/$design*.spef]
  if {[llength $spef] != 1} {
    verdict parasitics_$corner 0 "found [llength $spef] SPEF files"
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
  verdict parasitics_$corner [expr {![llength $loaded] && $partial == 0}] \
    "[file tail [lindex $spef 0]]: $none drivers without parasitics, [llength $loaded] of them with loads, $partial partly annotated"

  set arrival {}
  read_budgets $handoff/$design/${design}_func.sdc
  propagate
  set handle [open $work/arrival_$corner.txt w]
  dict for {clock times} $arrival {
    lassign [mean_arrival $clock] early late count
    puts $handle "$clock $early $late $count"
    puts [format "arrival %s %s: %.1f ps early, %.1f ps late, mean of %d registers" $corner $clock $early $late $count]
  }
  close $handle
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
  write_slacks $work/netlist_$corner.txt $slacks
  set missing [unconstrained]
  verdict netlist_constrained_$corner [expr {![llength $missing]}] "[llength $missing] unconstrained endpoints ([lrange $missing 0 4])"
  puts [format "netlist %s: setup %.1f ps, hold %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  exit 0
}

# the engine's Liberty model in a wrapper of the same ports, with the same budgets
if {$part eq "model"} {
  read_lefs
  read_libraries $corner [list $design]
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

  set arrival {}
  set handle [open $work/arrival_$corner.txt]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line clock early late
    dict set arrival $clock [list $early $late]
  }
  close $handle
  read_budgets $handoff/$design/${design}_func.sdc
  propagate

  set missing [unconstrained]
  verdict model_constrained_$corner [expr {![llength $missing]}] "[llength $missing] unconstrained endpoints ([lrange $missing 0 4])"
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  verdict model_budgets_$corner [expr {$setup >= 0 && $hold >= 0}] [format "setup %.1f ps, hold %.1f ps" $setup $hold]

  # port by port against the netlist: inputs' setup and hold, outputs' clock-to-output
  set model [port_slacks]
  write_slacks $work/model_$corner.txt $model
  set handle [open $work/netlist_$corner.txt]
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
      verdict model_${kind}_${check}_$corner [expr {$compared > 0 && $better <= $tolerance && -$worse <= $pessimism && ![llength $untimed]}] \
        [format "%d ports, model less netlist from %+.1f ps at %s to %+.1f ps at %s (at most +%s, at least -%s ps); %d timed on one side only" \
          $compared $worse $worse_at $better $better_at $tolerance $pessimism [llength $untimed]]
    }
  }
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
  foreach suffix {.gds .lef .v _func.sdc _shift.sdc _SS.lib _TT.lib _FF.lib} {
    lappend files $handoff/$level/$level$suffix
  }
}
set absent [lmap file $files { if {[file exists $file]} continue; set file }]
set spefs [glob -nocomplain $handoff/$design/*.spef $handoff/$tile/*.spef]
record [format "%s  handoff_files: %d of %d views, %d SPEF" [expr {![llength $absent] && [llength $spefs] >= 2 ? "PASS" : "FAIL"}] \
  [expr {[llength $files] - [llength $absent]}] [llength $files] [llength $spefs]]
foreach level [list $design $tile] {
  foreach view_corner {SS TT FF} {
    set file $handoff/$level/${level}_$view_corner.lib
    set kit [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${view_corner}_nldm_*.lib]
    if {![file exists $file] || [llength $kit] != 1} {
      record "FAIL  liberty_${level}_$view_corner: [file tail $file] or the kit's $view_corner library is missing"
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
    set ok [expr {$library eq "${level}_$view_corner" && $voltage ne "" && $voltage == $kit_voltage && $temperature == $kit_temperature}]
    record [format "%s  liberty_%s_%s: library %s at %s V, %s C; the kit's %s cells at %s V, %s C" [expr {$ok ? "PASS" : "FAIL"}] \
      $level $view_corner $library $voltage $temperature $view_corner $kit_voltage $kit_temperature]
  }
}

# warnings that the kit's own libraries give on every read
set known {STA-1212}
proc run_part {name command} {
  set log $::work/$name.log
  set status [catch {exec {*}$command > $log 2>@1} message]
  set handle [open $log]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {^(PASS|FAIL)  } $line]} { record $line } elseif {[regexp {^(arrival|netlist) } $line]} { puts $line }
  }
  set unknown {}
  foreach {line id} [regexp -all -inline -line {^\[(?:WARNING|ERROR) (\S+)\].*$} $text] {
    if {$id ni $::known} { lappend unknown $line }
  }
  foreach line [regexp -all -inline -line {^(?:Error|Warning):.*$} $text] { lappend unknown $line }
  set unknown [lsort -unique $unknown]
  record [format "%s  session_%s: %s, %d warnings or errors beyond the kit's own%s" \
    [expr {(!$status && ![llength $unknown]) ? "PASS" : "FAIL"}] $name [expr {$status ? "stopped: [lindex [split $message \n] end]" : "ran through"}] \
    [llength $unknown] [expr {[llength $unknown] ? " ([lindex $unknown 0])" : ""}]]
}

set openroad [list openroad -no_init -no_splash -threads 1 -exit [file normalize [info script]]]
set env(CHECK_PART) lef
run_part lef $openroad
foreach corner $corners {
  set env(CHECK_CORNER) $corner
  set env(CHECK_PART) netlist
  run_part netlist_$corner $openroad
  set env(CHECK_PART) model
  run_part model_$corner $openroad
}
unset env(CHECK_PART)

# the GDS against the LEF
set script [file join [file dirname [file normalize [info script]]] check_handoff_gds.py]
run_part gds [list klayout -b -r $script -rd handoff=$handoff -rd shapes=$work/lef_shapes.txt \
  -rd lyt=$platform/KLayout/asap7.lyt -rd "levels=$design $tile"]

if {$failures} {
  puts "HANDOFF CHECK FAIL: $failures of $checks checks failed"
  exit 1
}
puts "HANDOFF CHECK PASS: $checks checks"
