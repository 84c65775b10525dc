# scan chains by location: the flops of each clock are cut into column bands and then
# row bands, one band a chain, and each chain runs as a serpentine through its band
set block [ord::get_db_block]

proc clock_source {iterm} {
  # follows a clock pin back through buffers, inverters and clock gates to a port
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm A] }
    if {$clock_pin eq "NULL"} { return "" }
    set iterm $clock_pin
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  require {$source ne ""} "scan flop [$inst getName] has no clock port"
  dict lappend flops $source $inst
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  require {$bterm ne "NULL"} "no port $name"
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# the RTL ties scan outputs low: take away the tie cells and port buffers that drive nothing now
proc drop_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} return
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} return
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan]
    $pin connect $net
  }
  return $net
}

set chain_lengths {}
foreach {clock range} $scan_chains {
  require {[dict exists $flops $clock]} "no scan flops on $clock"
  set members [dict get $flops $clock]
  lassign $range first last
  set count [expr {$last - $first + 1}]
  set total [llength $members]
  require {$total <= $count * $scan_max_length} "$total flops on $clock do not fit $count chains of $scan_max_length"

  # bands: columns first, then rows within each column
  set columns [expr {int(ceil(sqrt($count)))}]
  while {$count % $columns} { incr columns }
  set rows [expr {$count / $columns}]
  set placed [lmap inst $members { list $inst {*}[center $inst] }]
  set by_x [lsort -integer -index 1 $placed]
  set chain $first
  for {set column 0} {$column < $columns} {incr column} {
    set from [expr {$column * $total / $columns}]
    set to [expr {($column + 1) * $total / $columns - 1}]
    set band [lsort -integer -index 2 [lrange $by_x $from $to]]
    set band_total [llength $band]
    for {set row 0} {$row < $rows} {incr row} {
      set from [expr {$row * $band_total / $rows}]
      set to [expr {($row + 1) * $band_total / $rows - 1}]
      set cell [lrange $band $from $to]

      # serpentine: rows of about ten flops, alternate rows reversed
      set order {}
      set lines [lsort -integer -index 2 $cell]
      for {set start 0; set turn 0} {$start < [llength $lines]} {incr start 10; incr turn} {
        set line [lsort -integer -index 1 [lrange $lines $start [expr {$start + 9}]]]
        if {$turn % 2} { set line [lreverse $line] }
        lappend order {*}[lmap entry $line {lindex $entry 0}]
      }

      # keep a synchronizer's first stage off the end of a chain: the last flop that is none moves to the
      # end, since two first stages can end a chain together
      set tail [llength $order]
      while {[incr tail -1] > 0 && [string match $scan_not_last [[lindex $order $tail] getName]]} {}
      require {![string match $scan_not_last [[lindex $order $tail] getName]]} "every flop of a chain is a synchronizer's first stage"
      if {$tail < [llength $order] - 1} {
        set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
      }

      set previous [port_net scan_in\[$chain\]]
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
      }
      set out_port [$block findBTerm scan_out\[$chain\]]
      set old [$out_port getNet]
      if {$old ne "NULL"} {
        $out_port disconnect
        drop_dead_driver $old
      }
      $out_port connect $previous
      dict set chain_lengths $chain [llength $order]
      incr chain
    }
  }
}
dict for {chain length} $chain_lengths {
  puts "scan: chain $chain has $length flops"
}
