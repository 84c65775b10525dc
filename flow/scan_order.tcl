# chains ordered again once the tree is built: each chain keeps its flops, which are taken leaf by leaf
# in falling order of clock arrival, so that a shift path never runs into a later clock than its own
# by more than the tolerance. Ordered by place alone, the top's chains crossed between leaves of
# different arrival at almost every turn, and their hold at FF took 5,853 buffers
set block [ord::get_db_block]

proc chain_step {net} {
  # the scan input or scan output that a net feeds, through the buffers and inverters of repair
  set found {}
  set passed {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
          lappend passed $inst
        }
      }
    }
  }
  list $found $passed
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest {point entries} {
  # index of the entry whose place is nearest to the point
  set best 0
  set best_distance inf
  set index 0
  foreach entry $entries {
    set d [distance $point [lindex $entry 1]]
    if {$d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  return $best
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# early arrivals, which with both corners loaded are the fast corner's, where hold is signed off
set arrival {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
  dict set arrival $name [get_property $pin arrival_min_rise]
}

# the drivers above a leaf net up to the clock port, nearest first, each with its early arrival
proc ancestry {net} {
  set drivers {}
  for {set depth 0} {$depth < 64 && [llength [$net getBTerms]] == 0} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
    lappend drivers [list [$inst getName] [get_property $pin arrival_min_rise]]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return $drivers
}

# how far a link from leaf a to leaf b runs into a later clock at FF: the capture's late arrival less
# the launch's early one, less the pessimism that the common path gives back. Late arrivals are the
# early ones scaled by the constraints' derates (1.05 over 0.95) on every stage of the tree
set late_factor [expr {1.05 / 0.95}]
proc link_skew {a b} {
  set above {}
  foreach entry [dict get $::leaf_info $b ancestry] { dict set above [lindex $entry 0] [lindex $entry 1] }
  set common 0.0
  foreach entry [dict get $::leaf_info $a ancestry] {
    if {[dict exists $above [lindex $entry 0]]} {
      set common [lindex $entry 1]
      break
    }
  }
  expr {$::late_factor * [dict get $::leaf_info $b latest] - [dict get $::leaf_info $a earliest] - ($::late_factor - 1.0) * $common}
}

set leaf_ancestry {}
set passed_buffers {}
set length_before 0
set length_after 0
set leaf_turns 0
set late_turns 0
foreach {clock range} $scan_chains {
  lassign $range first last
  for {set chain $first} {$chain <= $last} {incr chain} {

    # the chain as stitched
    set in_port [$block findBTerm scan_in\[$chain\]]
    set head [$in_port getNet]
    foreach iterm [$head getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match input* [$inst getName]]} {
        set head [[$inst findITerm Y] getNet]
      }
    }
    set flops {}
    set net $head
    set previous [bterm_center $in_port]
    while 1 {
      lassign [chain_step $net] found passed
      lappend passed_buffers {*}$passed
      require {[llength $found] == 1} "chain $chain forks or ends at [$net getName]: $found"
      lassign [lindex $found 0] kind object
      if {$kind eq "port"} break
      set place [center $object]
      incr length_before [distance $previous $place]
      set previous $place
      lappend flops $object
      set net [[$object findITerm QN] getNet]
    }
    require {[$object getName] eq "scan_out\[$chain\]"} "chain $chain ends at [$object getName]"
    set out_port $object

    # leaves of the tree, each with its flops of this chain and their earliest and latest arrival
    set members {}
    foreach inst $flops {
      set name [string map {\\ {}} [$inst getName]]
      require {[dict exists $arrival $name]} "no clock arrival at $name"
      set leaf_net [[$inst findITerm CLK] getNet]
      dict lappend members [$leaf_net getName] [list $inst [center $inst] [dict get $arrival $name]]
      if {![dict exists $leaf_ancestry [$leaf_net getName]]} {
        dict set leaf_ancestry [$leaf_net getName] [ancestry $leaf_net]
      }
    }
    set leaf_info {}
    dict for {leaf entries} $members {
      set times [lmap entry $entries {lindex $entry 2}]
      dict set leaf_info $leaf [dict create members $entries earliest [tcl::mathfunc::min {*}$times] \
        latest [tcl::mathfunc::max {*}$times] ancestry [dict get $leaf_ancestry $leaf]]
    }

    # from the latest leaf on, the next leaf is the nearest one that the link can reach within the
    # allowed skew, or failing that the one with the least skew
    set remaining [dict keys $leaf_info]
    set current [lindex [lsort -real -decreasing -index 1 [lmap leaf $remaining {
      list $leaf [dict get $leaf_info $leaf latest]}]] 0 0]
    set order {}
    set point [bterm_center $in_port]
    while 1 {
      set entries [dict get $leaf_info $current members]
      while {[llength $entries]} {
        set index [nearest $point $entries]
        lassign [lindex $entries $index] inst place
        lappend order $inst
        incr length_after [distance $point $place]
        set point $place
        set entries [lreplace $entries $index $index]
      }
      set remaining [lsearch -all -inline -not -exact $remaining $current]
      if {![llength $remaining]} break
      set best ""
      set best_key {}
      foreach leaf $remaining {
        set skew [link_skew $current $leaf]
        set entries [dict get $leaf_info $leaf members]
        set d [distance $point [lindex $entries [nearest $point $entries] 1]]
        if {$skew <= $scan_order_skew} {
          set key [list 0 $d]
        } else {
          set key [list 1 $skew]
        }
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
            ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
          set best $leaf
          set best_key $key
        }
      }
      if {[lindex $best_key 0]} { incr late_turns }
      set current $best
      incr leaf_turns
    }

    # keep a synchronizer's first stage off the end of a chain: the last flop that is none moves to the
    # end, since two first stages can end a chain together
    set tail [llength $order]
    while {[incr tail -1] > 0 && [string match $scan_not_last [[lindex $order $tail] getName]]} {}
    require {![string match $scan_not_last [[lindex $order $tail] getName]]} "every flop of a chain is a synchronizer's first stage"
    if {$tail < [llength $order] - 1} {
      set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
    }

    # stitch: each scan input on the output net of the flop before it
    set net $head
    foreach inst $order {
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $net
      set net [[$inst findITerm QN] getNet]
    }
    set out_net [$out_port getNet]
    set driver "NULL"
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] && [string match output* [[$iterm getInst] getName]]} { set driver [$iterm getInst] }
    }
    if {$driver ne "NULL"} {
      set pin [$driver findITerm A]
      $driver setDoNotTouch 0
      $pin disconnect
      $pin connect $net
      $driver setDoNotTouch 1
    } else {
      $out_port disconnect
      $out_port connect $net
    }
  }
}

# buffers and inverters of the old links that now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  set kept {}
  foreach inst [lsort -unique $passed_buffers] {
    set net [[$inst findITerm Y] getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      incr loads [llength [$net getBTerms]]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set again 1
    } else {
      lappend kept $inst
    }
  }
  set passed_buffers $kept
}

set dbu [$block getDbUnitsPerMicron]
puts [format "scan order: %d leaf turns, %d beyond the allowed skew, shift wire %.0f um before and %.0f um after, %d buffers removed" \
  $leaf_turns $late_turns [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] $removed]
