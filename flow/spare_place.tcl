# spare islands and revision tie pairs go beside the cells they would serve, in free rows, legal and
# locked, so that neither the timed placement nor legalization scatters them (they have no wires that
# would hold them); the scan stitch then sees the spare flops at their final places
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# row segments by their y, and the fixed cells on each row
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set fixed_by_row {}
set keep_outs {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [expr {round([dict get $spare_clearance [[$inst getMaster] getName]] * $dbu)}]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    continue
  }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend fixed_by_row $y [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# movable area on a grid of bins, from the first global placement
set bin [expr {2 * $dbu}]
set bin_area {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
  dict incr bin_area $key [expr {[$box dx] * [$box dy]}]
}

proc centroid {pattern} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst isFixed]} continue
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  require {$count > 0} "no cells match $pattern"
  list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

# packs groups of cells into a window with its lower left corner at x0 y0, a site between cells and
# each group in one row; returns the places, or nothing where the window is not free or too small
proc pack {groups x0 y0 width rows} {
  set x1 [expr {$x0 + $width}]
  set y1 [expr {$y0 + $rows * $::row_height}]
  foreach box $::keep_outs {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return {} }
  }
  set places {}
  set queue $groups
  for {set y $y0} {$y < $y1 && [llength $queue]} {incr y $::row_height} {
    set orient ""
    foreach segment [expr {[dict exists $::row_segments $y] ? [dict get $::row_segments $y] : {}}] {
      lassign $segment sx0 sx1 sorient
      if {$sx0 <= $x0 && $sx1 >= $x1} { set orient $sorient }
    }
    if {$orient eq ""} { return {} }
    set taken [expr {[dict exists $::fixed_by_row $y] ? [dict get $::fixed_by_row $y] : {}}]
    set cursor $x0
    while {[llength $queue]} {
      set group [lindex $queue 0]
      set span [expr {-$::site_width}]
      foreach inst $group { incr span [expr {[[$inst getMaster] getWidth] + $::site_width}] }
      # the first gap in the row that holds the whole group
      set start $cursor
      set moved 1
      while {$moved} {
        set moved 0
        foreach interval $taken {
          lassign $interval tx0 tx1
          if {$start < $tx1 + $::site_width && $start + $span > $tx0 - $::site_width} {
            set start [expr {$tx1 + $::site_width}]
            set moved 1
          }
        }
      }
      if {$start + $span > $x1} break
      set x $start
      foreach inst $group {
        lappend places $inst $x $y $orient
        incr x [expr {[[$inst getMaster] getWidth] + $::site_width}]
      }
      set cursor [expr {$x}]
      set queue [lrange $queue 1 end]
    }
  }
  if {[llength $queue]} { return {} }
  return $places
}

proc window_fill {x0 y0 width rows} {
  set area 0.0
  set height [expr {$rows * $::row_height}]
  for {set bx [expr {$x0 / $::bin}]} {$bx <= ($x0 + $width) / $::bin} {incr bx} {
    for {set by [expr {$y0 / $::bin}]} {$by <= ($y0 + $height) / $::bin} {incr by} {
      if {[dict exists $::bin_area [list $bx $by]]} { set area [expr {$area + [dict get $::bin_area [list $bx $by]]}] }
    }
  }
  expr {$area / (double($width) * $height)}
}

# the window nearest the target with the least placed cell area in it, within reach; the window is
# twice the cells' area, a square on the site grid, unless it is given one row a group
proc place_cluster {name groups target reach {rows 0}} {
  set area 0
  foreach group $groups {
    foreach inst $group { incr area [expr {([[$inst getMaster] getWidth] + $::site_width) * $::row_height}] }
  }
  if {$rows == 0} {
    set rows [expr {int(ceil(sqrt(2.0 * $area) / $::row_height))}]
    set width [expr {int(ceil(2.0 * $area / $rows / $::row_height / $::site_width)) * $::site_width}]
  } else {
    # one group a row
    set width [expr {$area / [llength $groups] / $::row_height + $::site_width}]
  }
  set core [$::block getCoreArea]
  lassign $target tx ty
  set reach_dbu [expr {round($reach * $::dbu)}]
  set step [expr {max($width / 2, $::row_height * 4)}]
  set best {}
  set best_score inf
  for {set dx -$reach_dbu} {$dx <= $reach_dbu} {incr dx $step} {
    for {set dy -$reach_dbu} {$dy <= $reach_dbu} {incr dy $step} {
      set x0 [expr {[$core xMin] + (($tx + $dx - $width / 2 - [$core xMin]) / $::site_width) * $::site_width}]
      set y0 [expr {[$core yMin] + (($ty + $dy - $rows * $::row_height / 2 - [$core yMin]) / $::row_height) * $::row_height}]
      if {$x0 < [$core xMin] || $y0 < [$core yMin]} continue
      set distance [expr {hypot($dx, $dy) / $reach_dbu}]
      if {$distance > 1.0} continue
      set score [expr {[window_fill $x0 $y0 $width $rows] + $distance}]
      if {$score >= $best_score} continue
      set places [pack $groups $x0 $y0 $width $rows]
      if {![llength $places]} continue
      set best $places
      set best_score $score
      set best_corner [list $x0 $y0]
    }
  }
  require {[llength $best]} "no free window for $name within $reach um"
  foreach {inst x y orient} $best {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    dict lappend ::fixed_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  }
  lassign $best_corner x0 y0
  lappend ::keep_outs [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $rows * $::row_height}]]
  puts [format "spares: %s at %.2f %.2f um, %.2f by %.2f um, %.1f um from its target" $name \
    [expr {double($x0) / $::dbu}] [expr {double($y0) / $::dbu}] [expr {double($width) / $::dbu}] \
    [expr {double($rows * $::row_height) / $::dbu}] [expr {hypot($x0 + $width / 2 - $tx, $y0 + $rows * $::row_height / 2 - $ty) / $::dbu}]]
}

# islands by their units
foreach {island units clock} $spare_islands {
  set groups {}
  foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match spare_${island}_* [$inst getName]]} continue
    set inst
  }]] {
    lappend groups [list $inst]
  }
  place_cluster $island $groups [centroid $units] $spare_reach
}

# revision tie pairs, one pair a row, by the read multiplexer that their used cells drive
if {[info exists revision_ties]} {
  set pairs {}
  set loads_x 0.0
  set loads_y 0.0
  set loads 0
  set ties {}
  foreach inst [$block getInsts] {
    if {[regexp $revision_ties [string map {\\ {}} [$inst getName]] -> bit side]} { dict set ties $bit $side $inst }
  }
  require {[dict size $ties] == $revision_bits} "found [dict size $ties] revision tie pairs"
  dict for {bit sides} $ties {
    set pair [list [dict get $sides low] [dict get $sides high]]
    lappend pairs $pair
    foreach inst $pair {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
          if {![$iterm isInputSignal]} continue
          set box [[$iterm getInst] getBBox]
          set loads_x [expr {$loads_x + ([$box xMin] + [$box xMax]) / 2.0}]
          set loads_y [expr {$loads_y + ([$box yMin] + [$box yMax]) / 2.0}]
          incr loads
        }
      }
    }
  }
  require {$loads > 0} "the revision tie cells drive nothing"
  place_cluster revision $pairs [list [expr {round($loads_x / $loads)}] [expr {round($loads_y / $loads)}]] $spare_reach [llength $pairs]
}
