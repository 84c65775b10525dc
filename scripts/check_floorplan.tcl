# holds a placed level and the flow's settings to the floorplan and scan targets of the specification;
# run by openroad with DESIGN, CHECK_DEF, PLATFORM_DIR and, for pre_top, TILE_VIEWS set
set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set flow_dir [file normalize [file dirname [info script]]/../flow]
set stage_dir [file dirname $::env(CHECK_DEF)]
source $flow_dir/$design.tcl

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr ::failures
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_views {
  read_lef [dict get $macro lef]
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }
set tolerance 0.001
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# cells by kind; spares are counted apart, by island and kind
set cell_area 0.0
set cells 0
set slvt 0
set macros {}
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  # fillers and decaps of a finished layout are no logic
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^spare_([a-z]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> island kind]} {
    dict lappend spares $island $inst
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
verdict threshold_mix [expr {$slvt_share <= 28.0}] [format "SLVT %.1f%% of %d cells, at most 28%%" $slvt_share $cells]

# spare islands: each complete, in one box of at most 10 um a side, and within reach of its unit
set spare_count 0
dict for {island members} $spares { incr spare_count [llength $members] }
puts [format "CHECK cells: %d placed cells without the spares, %d spares (%.2f%%)" [expr {$cells - $spare_count}] \
  $spare_count [expr {100.0 * $spare_count / $cells}]]
set expected {}
dict for {master count} $spare_mix {
  dict set expected [string tolower [regsub {x[0-9p]+(DC)?_ASAP7_75t_.*$} $master {}]] $master $count
}
set spare_problems {}
foreach {island units clock} $spare_islands {
  set members [expr {[dict exists $spares $island] ? [dict get $spares $island] : {}}]
  set kinds {}
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach inst $members {
    regexp {^spare_[a-z]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind
    dict incr kinds $kind
    if {![dict exists $expected $kind] || [[$inst getMaster] getName] ne [lindex [dict get $expected $kind] 0]} {
      lappend spare_problems "[$inst getName] is a [[$inst getMaster] getName]"
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set y0 [expr {min($y0, [um [$box yMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
    set y1 [expr {max($y1, [um [$box yMax]])}]
  }
  dict for {kind entry} $expected {
    set found [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    if {$found != [lindex $entry 1]} { lappend spare_problems "$island has $found $kind of [lindex $entry 1]" }
  }
  set unit_x 0.0
  set unit_y 0.0
  set unit_cells 0
  foreach inst [$block getInsts] {
    if {![string match $units [$inst getName]]} continue
    set box [$inst getBBox]
    set unit_x [expr {$unit_x + [um [expr {[$box xMin] + [$box xMax]}]] / 2}]
    set unit_y [expr {$unit_y + [um [expr {[$box yMin] + [$box yMax]}]] / 2}]
    incr unit_cells
  }
  if {![llength $members] || !$unit_cells} {
    lappend spare_problems "$island has [llength $members] spares and $unit_cells cells of $units"
    continue
  }
  set distance [expr {hypot(($x0 + $x1) / 2 - $unit_x / $unit_cells, ($y0 + $y1) / 2 - $unit_y / $unit_cells)}]
  if {$x1 - $x0 > 10.0 || $y1 - $y0 > 10.0} { lappend spare_problems [format "%s spreads over %.1f by %.1f um" $island [expr {$x1 - $x0}] [expr {$y1 - $y0}]] }
  if {$distance > $spare_reach} { lappend spare_problems [format "%s lies %.1f um from %s" $island $distance $units] }
  puts [format "CHECK island %s: %d cells at %.1f %.1f um, %.1f by %.1f um, %.1f um from the centre of %s; %s" $island \
    [llength $members] $x0 $y0 [expr {$x1 - $x0}] [expr {$y1 - $y0}] $distance $units \
    [join [lmap {kind count} $kinds {list $kind $count}] {, }]]
}
set wanted [expr {[llength $spare_islands] / 3 * [tcl::mathop::+ {*}[dict values $spare_mix]]}]
verdict spare_islands [expr {$spare_count == $wanted && [llength $spare_problems] == 0}] \
  "$spare_count spares of $wanted in [dict size $spares] islands; [lrange $spare_problems 0 3]"

# revision tie pairs: both cells of a bit in one row, abutting or one site apart
if {[info exists revision_ties]} {
  set site [um [[[lindex [$block getRows] 0] getSite] getWidth]]
  set ties {}
  foreach inst [$block getInsts] {
    if {[regexp $revision_ties [string map {\\ {}} [$inst getName]] -> bit side]} { dict set ties $bit $side [$inst getBBox] }
  }
  set apart {}
  dict for {bit sides} $ties {
    if {[dict size $sides] != 2} {
      lappend apart $bit
      continue
    }
    set low [dict get $sides low]
    set high [dict get $sides high]
    set gap [expr {max([um [$low xMin]] - [um [$high xMax]], [um [$high xMin]] - [um [$low xMax]])}]
    if {[$low yMin] != [$high yMin] || $gap < -$tolerance || $gap > $site + $tolerance} { lappend apart $bit }
  }
  verdict revision_pairs [expr {[dict size $ties] == $revision_bits && [llength $apart] == 0}] \
    "[dict size $ties] pairs of $revision_bits side by side, apart: $apart"
}

# routing layers and supply pins
set top_layer [lindex [split $routing_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
    }
  }
}
verdict routing_layers [expr {[llength $high_pins] == 0}] "signals on M1 to $top_layer, pins above: [lrange $high_pins 0 4]"

# pins: the edge of each signal pin, by the box it lies on
proc pin_edges {bterm} {
  set edges {}
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend edges [list $x $y]
  }
  return $edges
}
proc on_edge {point edge} {
  lassign $point x y
  lassign $edge x0 y0 x1 y1
  set slack 0.5
  expr {$x >= min($x0, $x1) - $slack && $x <= max($x0, $x1) + $slack && $y >= min($y0, $y1) - $slack && $y <= max($y0, $y1) + $slack}
}
proc pins_on {patterns edges} {
  set stray {}
  set count 0
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    set wanted 0
    foreach pattern $patterns {
      if {$pattern eq $name || [string match $pattern $name]} { set wanted 1 }
    }
    if {!$wanted} continue
    incr count
    foreach point [pin_edges $bterm] {
      set inside 0
      foreach edge $edges {
        if {[on_edge $point $edge]} { set inside 1 }
      }
      if {!$inside} { lappend stray $name }
    }
  }
  list $count $stray
}

if {$design eq "qr_tile"} {
  # square, sized for the starting utilization
  verdict square [expr {abs($die_width - $die_height) < $tolerance}] [format "die %.3f by %.3f um" $die_width $die_height]
  set core [$block getCoreArea]
  set utilization [expr {$cell_area / ([um [$core dx]] * [um [$core dy]])}]
  verdict utilization [expr {$core_utilization == 0.60 && $utilization >= 0.55 && $utilization <= 0.70}] \
    [format "floorplan set for %.2f, placed cells fill %.1f%% of the core" $core_utilization [expr {100 * $utilization}]]

  # starting utilization, on the floorplan stage's cells after the scan swap and the taps: at most the
  # specification's 60%, and above it for a die one step smaller
  set floorplan_def $stage_dir/1_floorplan.def
  set start_area 0.0
  set row_area 0.0
  set unknown {}
  set handle [open $floorplan_def]
  set in_components 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^ROW \S+ (\S+) \d+ \d+ \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> site_name count_x count_y step_x step_y]} {
      set site NULL
      foreach lib [[ord::get_db] getLibs] {
        if {[set found [$lib findSite $site_name]] ne "NULL"} { set site $found }
      }
      if {$site eq "NULL"} {
        lappend unknown $site_name
        continue
      }
      set row_area [expr {$row_area + $count_x * $count_y * [um [$site getWidth]] * [um [$site getHeight]]}]
    } elseif {[regexp {^COMPONENTS } $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      set in_components 0
    } elseif {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        lappend unknown $master_name
        continue
      }
      set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  close $handle
  set readable [expr {$row_area > 0 && $start_area > 0 && [llength $unknown] == 0}]
  if {$readable} {
    set start [expr {$start_area / $row_area}]
    set smaller [expr {$start_area / pow(sqrt($row_area) - $die_step, 2)}]
    verdict start_utilization [expr {$start <= 0.600 && $smaller > 0.600}] \
      [format "%.1f um2 of cells with scan flops, spares and taps fill %.2f%% of the core at the floorplan, at most 60%%; one die step smaller, %.2f%%" \
        $start_area [expr {100 * $start}] [expr {100 * $smaller}]]
  } else {
    verdict start_utilization 0 "floorplan stage unreadable: rows $row_area um2, cells $start_area um2, unknown masters [lrange $unknown 0 4]"
  }

  # signal pins on the north and east edges, in the half next to their corner
  set near_x [expr {$die_width * (1 - $pin_edge_share)}]
  set near_y [expr {$die_height * (1 - $pin_edge_share)}]
  set corner_edges [list [list $near_x $die_height $die_width $die_height] [list $die_width $near_y $die_width $die_height]]
  set signals {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { lappend signals [$bterm getName] }
  }
  lassign [pins_on $signals $corner_edges] count stray
  verdict pin_sides [expr {$count > 0 && [llength $stray] == 0}] "$count signal pins on the north-east corner's edges, others: [lrange $stray 0 4]"

  # supply pins on M6 alone
  set supply_layers {}
  foreach net {VDD VSS} {
    foreach pin [[$block findBTerm $net] getBPins] {
      foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  verdict supply_pins [expr {$supply_layers eq $power_pin_layer}] "supply pins on $supply_layers"
} else {
  # outline: a 2:1 box less its north-east quarter, H = 3A + 2 channels + 2 margins
  set tile [lindex [lmap inst $macros { if {[[$inst getMaster] getName] ne "qr_tile"} continue; set inst }] 0]
  set side [um [[$tile getMaster] getWidth]]
  set points [[$block getDieAreaPolygon] getPoints]
  set outline {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [list [um [$point getX]] [um [$point getY]]]
  }
  if {[lindex $outline 0] eq [lindex $outline end]} { set outline [lrange $outline 0 end-1] }
  set half [expr {$die_height / 2}]
  set expected [list [list 0.0 0.0] [list $die_width 0.0] [list $die_width $half] [list $die_height $half] [list $die_height $die_height] [list 0.0 $die_height]]
  set same [expr {[llength $outline] == 6}]
  foreach point $outline {
    set found 0
    foreach corner $expected {
      if {abs([lindex $point 0] - [lindex $corner 0]) < $tolerance && abs([lindex $point 1] - [lindex $corner 1]) < $tolerance} { set found 1 }
    }
    if {!$found} { set same 0 }
  }
  verdict outline [expr {$same && abs($die_width - 2 * $die_height) < $tolerance && $die_height - 3 * $side <= 32.5}] \
    [format "%.3f by %.3f um less the north-east quarter, H - 3A = %.2f um (at most the plan's 32); corners %s" $die_width $die_height [expr {$die_height - 3 * $side}] $outline]

  # macros: legal orientations, tiles in a ring round the middle slot, SRAM pairs facing their gap
  set turned {}
  set boxes {}
  foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend turned [$inst getName] }
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
  }
  verdict macro_orientation [expr {[llength $macros] == 18 && [llength $turned] == 0}] "[llength $macros] macros, turned otherwise: $turned"

  set tiles [lsort -real -index 3 [lsort -real -index 2 [lsearch -all -inline -index 1 $boxes qr_tile]]]
  set widest 0.0
  set narrowest 1e9
  set middle_used 0
  foreach a $tiles {
    lassign $a name master ax0 ay0 ax1 ay1
    foreach b $tiles {
      lassign $b other master bx0 by0 bx1 by1
      if {$name eq $other} continue
      # neighbours side by side in a row or a column
      if {$ax1 <= $bx0 && $bx0 - $ax1 < $side && min($ay1, $by1) - max($ay0, $by0) > $side / 2} {
        set gap [expr {$bx0 - $ax1}]
        if {$gap < $narrowest} { set narrowest $gap }
        set nearest_x($name) [expr {[info exists nearest_x($name)] ? min($nearest_x($name), $gap) : $gap}]
      }
      if {$ay1 <= $by0 && $by0 - $ay1 < $side && min($ax1, $bx1) - max($ax0, $bx0) > $side / 2} {
        set gap [expr {$by0 - $ay1}]
        if {$gap < $narrowest} { set narrowest $gap }
        set nearest_y($name) [expr {[info exists nearest_y($name)] ? min($nearest_y($name), $gap) : $gap}]
      }
    }
    set center_x [expr {($ax0 + $ax1) / 2}]
    set center_y [expr {($ay0 + $ay1) / 2}]
    if {abs($center_x - $die_height / 2) < $side / 2 && abs($center_y - $die_height / 2) < $side / 2} { set middle_used 1 }
  }
  foreach name [array names nearest_x] { set widest [expr {max($widest, $nearest_x($name))}] }
  foreach name [array names nearest_y] { set widest [expr {max($widest, $nearest_y($name))}] }
  verdict channels [expr {[llength $tiles] == 8 && !$middle_used && $widest <= 12.0 && $narrowest > 0}] \
    [format "8 tiles round the middle slot, channels %.2f to %.2f um, at most 12" $narrowest $widest]

  set srams [lsort -real -index 2 [lsearch -all -inline -index 1 $boxes fakeram_256x128]]
  set facing 1
  set gaps {}
  foreach {left right} $srams {
    set gap [expr {[lindex $right 2] - [lindex $left 4]}]
    lappend gaps [format %.2f $gap]
    if {[lindex $left 6] ne "MY" || [lindex $right 6] ne "R0" || $gap < 16.0 || $gap > 17.0} { set facing 0 }
    if {[lindex $left 2] < $die_height - $tolerance || [lindex $left 5] > $half + $tolerance} { set facing 0 }
  }
  verdict sram_pairs [expr {[llength $srams] == 10 && $facing}] "5 pairs in the south-east arm, pins facing gaps of $gaps um"

  # keep-outs: nothing placed in the macros' halos
  set crowded {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    foreach macro $boxes {
      lassign $macro name master mx0 my0 mx1 my1
      set halo [expr {$master eq "qr_tile" ? 0.0 : $macro_halo - 0.01}]
      if {$x1 > $mx0 - $halo && $x0 < $mx1 + $halo && $y1 > $my0 - $halo && $y0 < $my1 + $halo} { lappend crowded [$inst getName] }
    }
  }
  verdict keep_outs [expr {[llength $crowded] == 0}] "[llength $crowded] cells in macros or their halos: [lrange $crowded 0 4]"

  # pins: west edge at the channel mouths, outputs on the arm's south edge, scan on the outer edges
  set west [list [list 0 0 0 $die_height]]
  set arm_south [list [list $die_height 0 $die_width 0]]
  set outer [list [list 0 $die_height $die_height $die_height] [list 0 0 $die_height 0] [list $die_width 0 $die_width $half]]
  set results {}
  foreach {group patterns edges} [list west {clk hclk rst_n hresetn ld_* ahb_* irq} $west \
                                      south {wo_*} $arm_south \
                                      scan {scan_in* scan_out* scan_en} $outer] {
    lassign [pins_on $patterns $edges] count stray
    lappend results "$group $count"
    if {[llength $stray]} { lappend results "astray: [lrange $stray 0 4]" }
  }
  set notch [list [list $die_height $half $die_height $die_height] [list $die_height $half $die_width $half]]
  set all {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { lappend all [$bterm getName] }
  }
  lassign [pins_on $all $notch] count off_notch
  set on_notch [lmap name $all { if {$name in $off_notch} continue; set name }]
  verdict pin_sides [expr {![string match *astray* $results] && [llength $on_notch] == 0}] "[join $results {, }]; on the notch edges: [lrange $on_notch 0 4]"
}

# scan chains: traced from each scan input to its output
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}
proc next_flop {net} {
  # the scan input that a net feeds, through buffers and inverters that repair put in
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [list flop $inst] }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          foreach deeper [next_flop [$out getNet]] { lappend found $deeper }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
  }
  return $found
}
set total_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr total_flops }
}
set chained 0
set problems {}
set longest 0
foreach {clock range} $scan_chains {
  lassign $range first last
  for {set chain $first} {$chain <= $last} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set clocks {}
    set ending ""
    while {$net ne "NULL" && $length <= $total_flops} {
      set next [next_flop $net]
      set flops [lsearch -all -inline -index 0 $next flop]
      set ports [lsearch -all -inline -index 0 $next port]
      if {[llength $flops] == 1} {
        set inst [lindex $flops 0 1]
        incr length
        lappend clocks [clock_port [$inst findITerm CLK]]
        set net [[$inst findITerm QN] getNet]
      } elseif {[llength $flops] == 0 && [lsearch -exact -index 1 $ports scan_out\[$chain\]] >= 0} {
        set ending scan_out\[$chain\]
        break
      } else {
        break
      }
    }
    set clocks [lsort -unique $clocks]
    if {$ending eq ""} { lappend problems "chain $chain does not reach its output" }
    if {$length == 0 || $length > $scan_max_length} { lappend problems "chain $chain has $length flops" }
    if {$clocks ne $clock} { lappend problems "chain $chain mixes or misses its clock: $clocks" }
    set longest [expr {max($longest, $length)}]
    incr chained $length
  }
}
if {$chained != $total_flops} { lappend problems "$chained of $total_flops scan flops are on the chains" }
verdict scan_chains [expr {[llength $problems] == 0}] "$chained flops, longest chain $longest, at most $scan_max_length; [lrange $problems 0 3]"

# the flow's settings
set layers_ok [expr {$design eq "qr_tile" ? $routing_layers eq "M2-M6" : $routing_layers eq "M2-M7"}]
verdict flow_settings $layers_ok "routing layers $routing_layers"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures of the checks above failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
