# the SRAMs' clock pins are taken off the clock net, so that the tree builder puts them on no macro tree
# of their own; they are hung on the register tree once it stands
set block [ord::get_db_block]
set db [ord::get_db]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}
puts "clock: [llength $sram_clocks] SRAM clock pins set aside"

# root buffer in the middle slot, so that the tree spreads from the hub to the eight tiles alike
set dbu [$block getDefUnits]
set tile_side [expr {double([[$db findMaster qr_tile] getWidth]) / $dbu}]
set middle [expr {$margin + 1.5 * $tile_side + $channel}]
set port_net [[$block findBTerm clk] getNet]
set root_net [odb::dbNet_create $block clk_root]
foreach pin [$port_net getITerms] {
  $pin disconnect
  $pin connect $root_net
}
set root [odb::dbInst_create $block [$db findMaster $cts_root_buffer] clk_root_buffer]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
$root setLocation [expr {round($middle * $dbu)}] [expr {round($middle * $dbu)}]
$root setPlacementStatus PLACED
detailed_placement
$root setPlacementStatus FIRM
set_dont_touch [get_cells clk_root_buffer]
set box [$root getBBox]
puts [format "clock: root buffer at %.2f %.2f um" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
