set block [ord::get_db_block]
set db [ord::get_db]

# root buffer in the middle slot, so that the tree spreads from the hub to the eight tiles alike; the
# SRAMs' clock pins stay on the net, and the tree builder gives each a leaf of the register tree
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
