# each SRAM clock pin joins the leaf of the core clock's register tree nearest to it; a leaf behind a
# clock gate would gate the SRAM too, so only leaves that buffers alone join to the port count
proc clock_port_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set drives_flops 0
  foreach pin [$net getITerms] {
    if {[string match SDFH* [[[$pin getInst] getMaster] getName]] && [[$pin getMTerm] getName] eq "CLK"} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops && [clock_port_of $net] eq "clk"} {
    lappend leaves $inst
  }
}
require {[llength $leaves] > 0} "no leaf of the core clock's tree"

# a leaf farther than reach gets a twin beside the SRAM, on the same parent net, so the pin keeps a leaf's arrival
set reach [expr {20 * $dbu}]
set twins 0
foreach pin $sram_clocks {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set sram [[$pin getInst] getName]
  if {$best_distance <= $reach} {
    $pin connect [[$best findITerm Y] getNet]
    puts [format "clock: %s on %s, %.1f um away" $sram [$best getName] [expr {double($best_distance) / $dbu}]]
    continue
  }
  set twin [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$twins]
  set net [odb::dbNet_create $block clknet_sram_$twins]
  $net setSigType CLOCK
  [$twin findITerm A] connect [[$best findITerm A] getNet]
  [$twin findITerm Y] connect $net
  $pin connect $net
  $twin setLocation [expr {$x + 2 * $dbu}] $y
  $twin setPlacementStatus PLACED
  incr twins
  puts [format "clock: %s on a twin of %s, which is %.1f um away" $sram [$best getName] [expr {double($best_distance) / $dbu}]]
}
if {$twins} {
  detailed_placement
}
