set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$design.tcl

# cells that crowd the pins, and flops without a scan twin, are never added by repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# options of hold repair beyond the margin, which a stage's hook may give
set hold_repair_args {}

# fillers and decaps of each threshold, since a gap takes the implant of its neighbours
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

proc corner_libraries {corner} {
  set libdir $::platform/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $libdir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  foreach macro $::macro_views {
    lappend files [dict get $macro lib_$corner]
  }
  return $files
}

proc read_views {{corners SS}} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macro_views {
    read_lef [dict get $macro lef]
  }
  if {[llength $corners] == 1} {
    foreach lib [corner_libraries $corners] {
      read_liberty $lib
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
  set_dont_use $::dont_use
}

# behind the tree, the port budgets follow the clock's mean arrival, so the tree is marked built first
proc read_stage {name {corners SS}} {
  read_views $corners
  read_db $::stage_dir/$name.odb
  read_sdc $::env(FLOW_SDC)
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
  spare_gates_open
  source $::platform/setRC.tcl
}

# the spare clock gates are timed open, as in shift, so that their flops and the chain links through
# them are timed and repaired; in function both their enables are low and the flops hold
proc spare_gates_open {} {
  set pins [get_pins -quiet spare_*_icg_*/SE]
  if {[llength $pins]} {
    set_case_analysis 1 $pins
  }
}

proc save_stage {name} {
  write_db $::stage_dir/$name.odb
  write_def $::stage_dir/$name.def
}

proc run_hook {name} {
  set file $::env(HOOK_DIR)/$name.tcl
  if {[file exists $file]} {
    source $file
  }
}

# stops the stage on a failed check, so that make keeps no database
proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "FLOW ERROR: $message"
    puts stderr "FLOW ERROR: $message"
    exit 1
  }
}

# every block lies fixed inside the core, on the placement grid, in a legal orientation and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    require {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "macro $name is not fixed"
    require {[$inst getOrient] in {R0 MX MY R180}} "macro $name is turned [$inst getOrient]"
    require {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} "macro $name leaves the core"
    require {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0} "macro $name is off the site grid"
    foreach {other xl yl xh yh} $boxes {
      require {[$box xMax] <= $xl || [$box xMin] >= $xh || [$box yMax] <= $yl || [$box yMin] >= $yh} "macros $name and $other overlap"
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
