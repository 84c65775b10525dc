set block [ord::get_db_block]
set db [ord::get_db]

# root buffer in the middle slot, so that the tree spreads from the hub to the eight tiles alike
set dbu [$block getDefUnits]
set tile_side [expr {double([[$db findMaster qr_tile] getWidth]) / $dbu}]
set middle_x [expr {$margin + 1.5 * $tile_side + [lindex $column_channels 0]}]
set middle_y [expr {$margin + 1.5 * $tile_side + [lindex $row_channels 0]}]
set port_net [[$block findBTerm clk] getNet]
set root_net [odb::dbNet_create $block clk_root]
foreach pin [$port_net getITerms] {
  set inst [$pin getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $pin disconnect
  $pin connect $root_net
  $inst setDoNotTouch $kept
}
set root [odb::dbInst_create $block [$db findMaster $cts_root_buffer] clk_root_buffer]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
$root setLocation [expr {round($middle_x * $dbu)}] [expr {round($middle_y * $dbu)}]
$root setPlacementStatus PLACED
detailed_placement
$root setPlacementStatus FIRM
set_dont_touch [get_cells clk_root_buffer]
set box [$root getBBox]
puts [format "clock: root buffer at %.2f %.2f um" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
