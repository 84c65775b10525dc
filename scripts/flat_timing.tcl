set skew_limit 100.0
set failures {}
set notes {}

proc stop {message} {
  puts "FLAT TIMING FAIL $::corner: $message"
  exit 1
}

proc fail {message} {
  lappend ::failures $message
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set file [setting $name]
  if {![file isfile $file] || ![file readable $file]} {
    stop "$name names $file, which cannot be read"
  }
  return $file
}

proc flag {name} {
  expr {[info exists ::env($name)] && $::env($name) eq "1"}
}

# inputs
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : ""}]
if {$corner ni {SS FF}} {
  stop "FLAT_CORNER must be SS or FF"
}
set platform [setting PLATFORM_DIR]
set out_dir [setting FLAT_OUT]
file mkdir $out_dir
set top_netlist [input_file FLAT_TOP_NETLIST]
set tile_netlist [input_file FLAT_TILE_NETLIST]
set sdc [input_file FLAT_SDC]

# parasitics can be left out only on request, and the verdict then says so
set parasitics [expr {![flag FLAT_NO_PARASITICS]}]
if {$parasitics} {
  set top_spef [input_file FLAT_TOP_SPEF]
  set tile_spef [input_file FLAT_TILE_SPEF]
} else {
  lappend notes "no parasitics"
}
set propagated [expr {![flag FLAT_IDEAL_CLOCK]}]
if {!$propagated} {
  lappend notes "ideal clock"
}

# libraries of the corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# both levels, linked with hierarchy, which read_spef -path needs
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier pre_top

# the linker can give each copy of the tile a module name of its own (qr_tile_u_tile_1)
set tiles {}
foreach instance [get_cells -filter is_hierarchical *] {
  if {[string match qr_tile* [get_property $instance ref_name]]} {
    lappend tiles [get_full_name $instance]
  }
}
set tiles [lsort -dictionary $tiles]
if {$tiles ne {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}} {
  stop "the top holds the tile netlist as {$tiles}, not as u_tile_0 to u_tile_7"
}

# a cell without a timing model would cut every path through it, and only the taps may have none
set masters {}
foreach instance [get_cells -filter !is_hierarchical *] {
  dict incr masters [get_property $instance ref_name]
}
foreach master [dict keys $masters] {
  if {![llength [get_lib_cells -quiet */$master]] && ![string match TAPCELL* $master]} {
    stop "[dict get $masters $master] instances of $master have no timing model"
  }
}

if {$parasitics} {
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
}

# port budgets count from the mean clock arrival once a tree is there, as at sign-off
if {$propagated} {
  set clock_tree_built 1
}

# sign-off sees each tile as its Liberty model, so its port reference is taken over the top's own
# registers. The tiles' registers are hidden from the constraints while they pick theirs, since they
# see the clock earlier and every port budget would count from an earlier edge
rename all_registers flat_all_registers
proc all_registers {args} {
  lmap object [flat_all_registers {*}$args] {
    if {[lindex [split [get_full_name $object] /] 0] in $::tiles} continue
    set object
  }
}
set port_reference {}
if {[catch {
  read_sdc $sdc
  if {$propagated} {
    foreach clock [all_clocks] {
      set words [at_mean_arrival [get_name $clock]]
      set at [lsearch -exact $words -reference_pin]
      if {$at >= 0} {
        dict set port_reference [get_name $clock] [list [get_full_name [lindex $words $at+1]] [mean_clock_arrival [get_name $clock]]]
      }
    }
  }
} message]} {
  rename all_registers {}
  rename flat_all_registers all_registers
  stop "cannot read $sdc: $message"
}
rename all_registers {}
rename flat_all_registers all_registers
if {$propagated} {
  set_propagated_clock [all_clocks]
}
if {[llength [get_clocks -quiet clk]] != 1} {
  stop "the constraints define no clock clk"
}

# every net that drives a load must have parasitics, tie cells and open pins aside
proc unannotated_loads {listing} {
  set count 0
  set example ""
  foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -quiet $name]
    } else {
      stop "cannot read the annotation report at \"$name\""
    }
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      continue
    }
    incr count
    set example $name
  }
  list $count $example
}

if {$parasitics} {
  with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
  set summary [lsearch -all -inline [split $listing \n] Found*]
  if {[llength $summary] != 2} {
    stop "the parasitic annotation report has no summary"
  }
  lassign [unannotated_loads $listing] missing example
  if {[scan [lindex $summary 0] "Found %d" unannotated] != 1 || [scan [lindex $summary 1] "Found %d" partial] != 1} {
    stop "cannot read the parasitic annotation summary"
  }
  if {$missing} {
    fail "$missing loaded nets without parasitics, such as the one driven by $example"
  }
}

# the worst of a set of path ends, or an empty string
proc worst_of {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc slack_text {end} {
  if {$end eq ""} {
    return "none"
  }
  format %+.1f [get_property $end slack]
}

proc end_name {end} {
  get_full_name [get_property $end endpoint]
}

proc start_name {end} {
  get_full_name [get_property $end startpoint]
}

proc check_slack {what end} {
  if {$end eq ""} {
    fail "$what: no path"
  } elseif {[get_property $end slack] < 0} {
    fail "$what: slack [slack_text $end] ps at [end_name $end]"
  }
}

# report
set report [open $out_dir/flat.rpt w]
proc line {text} {
  puts $::report $text
  puts $text
}

line "flat timing of pre_top at $corner, clock [expr {$propagated ? "propagated" : "ideal"}]"
line "top netlist $top_netlist"
line "tile netlist $tile_netlist, as $tiles"
if {$parasitics} {
  line "top parasitics $top_spef"
  line "tile parasitics $tile_spef, read once for each tile"
  line "parasitics missing at $unannotated drivers and in part at $partial, of which $missing drive a load"
} else {
  line "parasitics none: wires are ideal"
}
line "constraints $sdc"
dict for {clock reference} $port_reference {
  line [format "port reference of %s %s, mean arrival of the top's registers %.1f ps" $clock {*}$reference]
}
line "instances [llength [get_cells -filter !is_hierarchical *]]"
line ""

# worst slack by level
set setup_all [worst_of [find_timing_paths -path_delay max -group_path_count 1]]
set hold_all [worst_of [find_timing_paths -path_delay min -group_path_count 1]]
check_slack "setup" $setup_all
check_slack "hold" $hold_all

set levels [list top [concat [get_cells -regexp -filter !is_hierarchical {[^/]+}] [all_outputs]]]
foreach tile $tiles {
  lappend levels $tile [get_cells $tile/*]
}
line [format "%-10s %10s %10s  %s" level setup hold "worst setup endpoint"]
foreach {level objects} $levels {
  set setup [worst_of [find_timing_paths -to $objects -path_delay max -group_path_count 1]]
  set hold [worst_of [find_timing_paths -to $objects -path_delay min -group_path_count 1]]
  line [format "%-10s %10s %10s  %s" $level [slack_text $setup] [slack_text $hold] [expr {$setup eq "" ? "" : [end_name $setup]}]]
  if {$setup eq "" || $hold eq ""} {
    fail "$level: no timed path"
  }
}
line [format "%-10s %10s %10s  %s" all [slack_text $setup_all] [slack_text $hold_all] [end_name $setup_all]]
line ""

# port paths, whose budgets count from the port reference
line [format "%-10s %10s %10s  %s" ports setup hold "worst hold port"]
foreach {kind direction ports} [list inputs -from [all_inputs -no_clocks] outputs -to [all_outputs]] {
  set setup [worst_of [find_timing_paths $direction $ports -path_delay max -group_path_count 1]]
  set hold [worst_of [find_timing_paths $direction $ports -path_delay min -group_path_count 1]]
  set port ""
  if {$hold ne ""} {
    set port [expr {$kind eq "inputs" ? [start_name $hold] : [end_name $hold]}]
  }
  line [format "%-10s %10s %10s  %s" $kind [slack_text $setup] [slack_text $hold] $port]
}
line ""

# broadcast lane into every tile
set bc_setup {}
set bc_hold {}
line [format "%-10s %9s %9s %7s %10s %10s" broadcast ports endpoints starts setup hold]
set idle_ports {}
foreach tile $tiles {
  set through [get_pins $tile/bc_*]
  set used 0
  foreach pin $through {
    if {[llength [find_timing_paths -through $pin -path_delay max]]} {
      incr used
    } else {
      dict set idle_ports [string range [get_full_name $pin] [string length $tile/] end] 1
    }
  }
  set late [find_timing_paths -through $through -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  set early [find_timing_paths -through $through -path_delay min -group_path_count 100000 -endpoint_path_count 1]
  set starts {}
  foreach end [concat $late $early] {
    dict set starts [start_name $end] 1
    if {![string match u_hub* [start_name $end]]} {
      fail "broadcast into $tile starts outside the hub, at [start_name $end]"
    }
    if {![string match $tile/* [end_name $end]]} {
      fail "broadcast into $tile ends outside it, at [end_name $end]"
    }
  }
  set setup [worst_of $late]
  set hold [worst_of $early]
  check_slack "broadcast setup into $tile" $setup
  check_slack "broadcast hold into $tile" $hold
  line [format "%-10s %9s %9d %7d %10s %10s" $tile "$used of [llength $through]" [llength $late] [dict size $starts] [slack_text $setup] [slack_text $hold]]
  lappend bc_setup $setup
  lappend bc_hold $hold
}
line "broadcast ports without a timed path: [join [lsort -dictionary [dict keys $idle_ports]] {, }]"
set bc_setup [worst_of $bc_setup]
set bc_hold [worst_of $bc_hold]
line ""

# stall register into every tile
set stall_registers {}
set stall_starts {}
set stall_setup {}
set stall_hold {}
line [format "%-10s %-34s %10s %10s" stall "tile register" setup hold]
foreach tile $tiles {
  set through [get_pins $tile/stall_in]
  set late [find_timing_paths -through $through -path_delay max -group_path_count 100 -endpoint_path_count 1]
  set early [find_timing_paths -through $through -path_delay min -group_path_count 100 -endpoint_path_count 1]
  set registers {}
  foreach end [concat $late $early] {
    dict set stall_starts [get_full_name [get_cells -of_objects [get_property $end startpoint]]] 1
    dict set registers [get_full_name [get_cells -of_objects [get_property $end endpoint]]] 1
  }
  set setup [worst_of $late]
  set hold [worst_of $early]
  check_slack "stall setup into $tile" $setup
  check_slack "stall hold into $tile" $hold
  if {[dict size $registers] != 1} {
    fail "stall_in of $tile reaches [dict size $registers] registers, not one"
  }
  dict set stall_registers $tile [dict keys $registers]
  line [format "%-10s %-34s %10s %10s" $tile [join [dict keys $registers]] [slack_text $setup] [slack_text $hold]]
  lappend stall_setup $setup
  lappend stall_hold $hold
}
if {[dict size $stall_starts] != 1} {
  fail "stall_in of the tiles comes from [dict size $stall_starts] registers, not one"
}
line "stall register of the top: [join [dict keys $stall_starts] {, }]"
line ""

# stall on to the clock gates, next cycle
line [format "%-10s %11s %10s %10s %9s %10s %10s" "stall next" gates setup hold registers setup hold]
set unreached {}
foreach tile $tiles {
  if {[llength [dict get $stall_registers $tile]] != 1} {
    continue
  }
  set register [get_cells [dict get $stall_registers $tile]]
  foreach kind {gate register} {
    foreach delay {max min} {
      set ends($kind,$delay) {}
    }
  }
  foreach delay {max min} {
    foreach end [find_timing_paths -from $register -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      set kind [expr {[get_property [get_cells -of_objects [get_property $end endpoint]] is_clock_gate] ? "gate" : "register"}]
      lappend ends($kind,$delay) $end
    }
  }
  set reached {}
  foreach end $ends(gate,max) {
    dict set reached [get_full_name [get_cells -of_objects [get_property $end endpoint]]] 1
  }
  set gates [get_cells -quiet -filter is_clock_gate $tile/*]
  foreach gate $gates {
    set name [get_full_name $gate]
    if {![dict exists $reached $name]} {
      dict set unreached [string range $name [string length $tile/] end] 1
    }
  }
  if {![dict size $reached]} {
    fail "the stall register of $tile reaches no clock gate"
  }
  foreach kind {gate register} {
    set next_setup($kind) [worst_of $ends($kind,max)]
    set next_hold($kind) [worst_of $ends($kind,min)]
    if {[llength $ends($kind,max)]} {
      check_slack "stall setup to the ${kind}s of $tile" $next_setup($kind)
      check_slack "stall hold to the ${kind}s of $tile" $next_hold($kind)
      lappend stall_setup $next_setup($kind)
      lappend stall_hold $next_hold($kind)
    }
  }
  line [format "%-10s %11s %10s %10s %9d %10s %10s" $tile "[dict size $reached] of [llength $gates]" \
    [slack_text $next_setup(gate)] [slack_text $next_hold(gate)] [llength $ends(register,max)] [slack_text $next_setup(register)] [slack_text $next_hold(register)]]
}
line "clock gates that the stall does not reach: [join [dict keys $unreached] {, }]"
set stall_setup [worst_of $stall_setup]
set stall_hold [worst_of $stall_hold]
line ""

# clk skew over both levels
# each sink's latency is taken midway between early and late, so the derates do not widen the spread
set skew_text "not measured"
if {$propagated} {
  set sinks [all_registers -clock clk -clock_pins]
  foreach gate [get_cells -filter is_clock_gate *] {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      if {[get_property $pin is_clock] && "clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        lappend sinks $pin
      }
    }
  }
  set latest ""
  set earliest ""
  set unclocked 0
  set kinds {register 0 gate 0 macro 0}
  foreach pin $sinks {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
      dict incr kinds gate
    } elseif {[get_property $cell is_memory]} {
      dict incr kinds macro
    } else {
      dict incr kinds register
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      incr unclocked
      continue
    }
    set latency [expr {($late + $early) / 2.0}]
    # a clock gate sits inside the tree, ahead of its own registers, so it is reported and not counted
    if {[get_property $cell is_clock_gate]} {
      if {![info exists gate_range]} {
        set gate_range [list $latency $latency]
      }
      set gate_range [list [expr {min([lindex $gate_range 0], $latency)}] [expr {max([lindex $gate_range 1], $latency)}]]
      continue
    }
    set level [lindex [split [get_full_name $pin] /] 0]
    if {$level ni $tiles} {
      set level top
    }
    if {![info exists range($level)]} {
      set range($level) [list $latency $latency 0]
    }
    lassign $range($level) low high count
    set range($level) [list [expr {min($low, $latency)}] [expr {max($high, $latency)}] [incr count]]
    if {$latest eq "" || $latency > $latest} {
      set latest $latency
      set latest_pin [get_full_name $pin]
    }
    if {$earliest eq "" || $latency < $earliest} {
      set earliest $latency
      set earliest_pin [get_full_name $pin]
    }
  }
  if {$unclocked} {
    fail "$unclocked clk sinks have no clock arrival"
  }
  foreach level [concat top $tiles] {
    if {![info exists range($level)]} {
      fail "no clk sink in $level"
    }
  }
  if {$latest ne ""} {
    set skew [expr {$latest - $earliest}]
    set skew_text [format "%.1f ps" $skew]
    line [format "%-10s %7s %10s %10s" "clk sinks" count earliest latest]
    foreach level [concat top $tiles] {
      if {[info exists range($level)]} {
        lassign $range($level) low high count
        line [format "%-10s %7d %10.1f %10.1f" $level $count $low $high]
      }
    }
    line "clk latency from [format %.1f $earliest] ps at $earliest_pin to [format %.1f $latest] ps at $latest_pin"
    line "clk sinks by kind: [dict get $kinds register] registers, [dict get $kinds gate] clock gates, [dict get $kinds macro] SRAMs"
    if {[info exists gate_range]} {
      line [format "clock gates, not counted in the skew: latency %.1f to %.1f ps" {*}$gate_range]
    }
    line "clk skew [format %.1f $skew] ps across [llength $sinks] sinks, limit [format %.0f $skew_limit] ps"
    if {$skew > $skew_limit} {
      fail "clk skew $skew_text over the limit of [format %.0f $skew_limit] ps"
    }
  }
} else {
  line "clk skew not measured: the clock is ideal"
}
line ""

# paths behind the figures
report_checks -path_delay max -group_path_count 5 -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold.rpt
report_checks -through [get_pins u_tile_*/bc_*] -path_delay min_max -digits 1 > $out_dir/broadcast.rpt
report_checks -through [get_pins u_tile_*/stall_in] -path_delay min_max -digits 1 > $out_dir/stall.rpt

line "run time [format %.0f [sta::elapsed_run_time]] s, memory [format %.0f [expr {[sta::memory_usage] / 1048576.0}]] MB"

foreach failure $failures {
  line "FAIL $failure"
}

set figures [format "setup %s ps, hold %s ps, broadcast %s/%s ps, stall %s/%s ps, skew %s" \
  [slack_text $setup_all] [slack_text $hold_all] [slack_text $bc_setup] [slack_text $bc_hold] \
  [slack_text $stall_setup] [slack_text $stall_hold] $skew_text]
if {[llength $notes]} {
  append figures " ([join $notes {, }])"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
line "FLAT TIMING $verdict $corner: $figures"
close $report

exit [expr {[llength $failures] ? 1 : 0}]
