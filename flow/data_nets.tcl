# signal nets whose pins span more than a length (half perimeter of their pins' box, in um), and the
# nets that the input ports' buffers drive
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  return [expr {double($span) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc port_buffer_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return $nets
}

# a chain link feeds scan inputs alone and shifts at 100 MHz; at the top such links were routed round
# the spaced nets into 470 ps of slew
proc scan_link {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "SI"} { return 0 }
    incr loads
  }
  return [expr {$loads > 0}]
}

proc long_data_nets {length} {
  set chosen [dict create]
  foreach net [port_buffer_nets] {
    dict set chosen [$net getName] $net
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[pin_span $net] > $length && ![scan_link $net]} {
      dict set chosen [$net getName] $net
    }
  }
  set nets {}
  foreach net [dict values $chosen] {
    if {[$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
