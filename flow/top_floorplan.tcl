source [file dirname [info script]]/common.tcl

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
run_hook 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# outline from the tile's side
set tile_master [[ord::get_db] findMaster qr_tile]
set side [um [$tile_master getWidth]]
require {[$tile_master getWidth] == [$tile_master getHeight]} "the tile is not square"
set height [expr {3 * $side + [tcl::mathop::+ {*}$row_channels] + 2 * $margin}]
require {abs(3 * $side + [tcl::mathop::+ {*}$column_channels] + 2 * $margin - $height) < 0.001} "the west square is not square"
set width [expr {2 * $height}]
set half [expr {$height / 2}]
puts [format "floorplan: tile %.3f um, outline %.3f by %.3f um less the north-east quarter" $side $width $height]
set die [list 0 0 $width 0 $width $half $height $half $height $height 0 $height]
set low $core_margin
set core [list $low $low [expr {$width - $low}] $low [expr {$width - $low}] [expr {$half - $low}] \
  [expr {$height - $low}] [expr {$half - $low}] [expr {$height - $low}] [expr {$height - $low}] $low [expr {$height - $low}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# tiles: a ring of eight in the west square, the middle slot left to the hub; each corner goes on the
# placement grid and, after its flip, onto the M4 and M5 tracks of its pins (0.048 um from 0.012); a
# flipped copy's pins land at its corner plus the side less their offset, so its corner takes twice the
# tracks' offset less the side, modulo the pitch (half a pitch for a side of whole pitches); a corner
# halfway between two points goes to the upper one, which widens the wire channel
proc on_grid {value grid pitch flipped} {
  set step [expr {round($grid * 1000)}]
  set track [expr {round($pitch * 1000)}]
  set want [expr {$flipped ? (24 - round($::side * 1000)) % $track : 0}]
  set best ""
  foreach k [list [expr {int(floor($value * 1000 / $step))}] [expr {int(ceil($value * 1000 / $step))}]] {
    for {set n [expr {$k - 8}]} {$n <= $k + 8} {incr n} {
      set candidate [expr {$n * $step}]
      if {$candidate % $track != $want} continue
      if {$best eq "" || abs($candidate - $value * 1000) < abs($best - $value * 1000) + 0.5} { set best $candidate }
    }
  }
  return [expr {$best / 1000.0}]
}
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qr_tile"} continue
  $inst getName
}]]
require {[llength $tiles] == 8} "found [llength $tiles] tiles"
foreach name $tiles {
  regexp {u_tile_([0-7])} $name -> index
  lassign [dict get $tile_slots u_tile_$index] column row orient
  set x [on_grid [expr {$margin + $column * $side + [tcl::mathop::+ 0 {*}[lrange $column_channels 0 $column-1]]}] 0.054 0.048 [expr {$orient in {MY R180}}]]
  set y [on_grid [expr {$margin + $row * $side + [tcl::mathop::+ 0 {*}[lrange $row_channels 0 $row-1]]}] 0.27 0.048 [expr {$orient in {MX R180}}]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# SRAMs: steering first, nearest the hub, then weights; left of each pair mirrored, so both face the gap;
# their M4 pins go on the tracks, as the tiles' do
set srams [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  $inst getName
}]]
require {[llength $srams] == 10} "found [llength $srams] SRAMs"
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set pair_width [expr {2 * $sram_width + $sram_gap}]
set pairs [llength $sram_pairs]
set pair_space [expr {2 * $macro_halo}]
set corridor [expr {$height - $margin - $pairs * $pair_width - ($pairs - 1) * $pair_space}]
require {$corridor >= $sram_corridor} "the SRAM pairs leave [format %.2f $corridor] um at the arm's west end"
set site 0.054
set row_height 0.27
set y [expr {$low + floor(($half - $margin - $sram_height - $low) / $row_height) * $row_height}]
set top_y $y
set y [on_grid $y $row_height 0.048 0]
if {$y > $top_y} { set y [expr {$y - 2.16}] }
set x [expr {$height + $corridor}]
foreach pair $sram_pairs {
  lassign $pair left right
  set left_x [expr {$low + floor(($x - $low) / $site) * $site}]
  set right_x [expr {$low + ceil(($x + $sram_width + $sram_gap - $low) / $site) * $site}]
  place_macro -macro_name [lindex $srams $left] -location [list $left_x $y] -orientation MY -exact
  place_macro -macro_name [lindex $srams $right] -location [list $right_x $y] -orientation R0 -exact
  set x [expr {$x + $pair_width + $pair_space}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
check_macros

# the channel between the two tiles of the wire channel is kept free of placed cells; the blockage is
# soft, since the row's taps lie under it
if {[info exists wire_channel]} {
  set channel_tiles [lmap slot $wire_channel {
    set found ""
    dict for {name place} $tile_slots {
      if {[lrange $place 0 1] eq $slot} { set found [$block findInst $name] }
    }
    set found
  }]
  lassign [lmap inst $channel_tiles { $inst getBBox }] lower upper
  create_blockage -soft -region [list [um [$lower xMin]] [um [$lower yMax]] [um [$lower xMax]] [um [$upper yMin]]]
  puts [format "floorplan: wire channel %.2f um wide" [um [expr {[$upper yMin] - [$lower yMax]}]]]
}

# pins: streams, AHB-Lite, clocks and resets at the west channel mouths, outputs on the arm's south
# edge, scan on the north edge and the outer south and east edges, none on the notch edges
set mouths {}
foreach row {0 1} {
  set from [expr {$margin + ($row + 1) * $side + [tcl::mathop::+ 0 {*}[lrange $row_channels 0 $row-1]]}]
  lappend mouths [format "left:%.3f-%.3f" $from [expr {$from + [lindex $row_channels $row]}]]
}
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return $names
}
set west_core [ports {clk rst_n ld_*}]
set west_fabric [ports {hclk hresetn ahb_* irq}]
set_io_pin_constraint -pin_names $west_core -region [lindex $mouths 0]
set_io_pin_constraint -pin_names $west_fabric -region [lindex $mouths 1]
set_io_pin_constraint -pin_names [ports wo_*] -region [format "bottom:%.3f-%.3f" $height $width]

# tile chains leave by the nearest outer edge, the top's own by the arm's east edge and the north edge
set north {}
set south {}
foreach name $tiles {
  regexp {u_tile_([0-7])} $name -> index
  set row [lindex [dict get $tile_slots u_tile_$index] 1]
  for {set chain [expr {$tile_chains * $index}]} {$chain < $tile_chains * ($index + 1)} {incr chain} {
    if {$row == 0} {
      lappend south scan_in\[$chain\] scan_out\[$chain\]
    } else {
      lappend north scan_in\[$chain\] scan_out\[$chain\]
    }
  }
}
set east {}
foreach {clock range} $scan_chains {
  lassign $range first last
  for {set chain $first} {$chain <= $last} {incr chain} {
    if {$clock eq "clk"} {
      lappend east scan_in\[$chain\] scan_out\[$chain\]
    } else {
      lappend north scan_in\[$chain\] scan_out\[$chain\]
    }
  }
}
set_io_pin_constraint -pin_names $north -region [format "top:0-%.3f" $height]
set_io_pin_constraint -pin_names $south -region [format "bottom:0-%.3f" $height]
set_io_pin_constraint -pin_names [concat $east [ports scan_en]] -region right:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/scan_swap.tcl
source $flow_dir/spares.tcl

save_stage 1_floorplan
