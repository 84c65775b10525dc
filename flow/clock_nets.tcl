# clock nets from the ports down: a net whose loads include a cell of the tree (buffer, inverter,
# clock gate) lies above the leaves, any other net is a leaf and drives only sinks (registers, SRAM and
# tile clock pins)
set clock_tree_masters {BUF* INV* ICG* HB*}

proc clock_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern $::clock_tree_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc clock_tree_nets {ports} {
  set block [ord::get_db_block]
  set upper {}
  set leaves {}
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set below {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![clock_tree_cell $inst]} continue
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend below [$pin getNet]
        }
      }
    }
    if {[llength $below]} {
      lappend upper $net
      lappend queue {*}$below
    } else {
      lappend leaves $net
    }
  }
  return [list $upper $leaves]
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return [lsort -unique $ports]
}
