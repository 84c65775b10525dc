set failures {}

proc stop {message} {
  puts "COUPLING TIMING FAIL $::run: $message"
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

# run
set run "(no run)"
set level [setting COUPLING_LEVEL]
set mode [setting COUPLING_MODE]
set corner [setting COUPLING_CORNER]
set run "$level $mode $corner"
if {$level ni {qr_tile pre_top flat} || $mode ni {func shift} || $corner ni {SS FF}} {
  stop "the level must be qr_tile, pre_top or flat, the mode func or shift, and the corner SS or FF"
}

# setup is judged at the slow corner and hold at the fast one
set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]

set platform [setting PLATFORM_DIR]
set out_dir [setting COUPLING_OUT]
file mkdir $out_dir
set sdc [input_file COUPLING_SDC]
set unannotated_limit [setting COUPLING_UNANNOTATED_LIMIT]
set path_count [setting COUPLING_PATHS]
if {$level in {qr_tile flat}} {
  set tile_netlist [input_file COUPLING_TILE_NETLIST]
  set tile_spef [input_file COUPLING_TILE_SPEF]
}
if {$level in {pre_top flat}} {
  set top_netlist [input_file COUPLING_TOP_NETLIST]
  set top_spef [input_file COUPLING_TOP_SPEF]
}
if {$level eq "pre_top"} {
  set tile_view [input_file COUPLING_TILE_VIEW]
}

# libraries of the corner
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
if {$level ne "qr_tile"} {
  read_liberty $lib_dir/fakeram_256x128.lib
}
if {$level eq "pre_top"} {
  read_liberty $tile_view
}

# netlists
switch $level {
  qr_tile {
    read_verilog $tile_netlist
    link_design qr_tile
  }
  pre_top {
    read_verilog $top_netlist
    link_design pre_top
  }
  flat {
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design -hier pre_top
  }
}

# the linker can give each copy of the tile a module name of its own (qr_tile_u_tile_1)
set tiles {}
if {$level eq "flat"} {
  foreach instance [get_cells -filter is_hierarchical *] {
    if {[string match qr_tile* [get_property $instance ref_name]]} {
      lappend tiles [get_full_name $instance]
    }
  }
  set tiles [lsort -dictionary $tiles]
  if {$tiles ne {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}} {
    stop "the top holds the tile netlist as {$tiles}, not as u_tile_0 to u_tile_7"
  }
}

# a cell without a timing model would cut every path through it
set masters {}
foreach instance [get_cells -hierarchical -filter !is_hierarchical *] {
  dict incr masters [get_property $instance ref_name]
}
foreach master [dict keys $masters] {
  if {![llength [get_lib_cells -quiet */$master]] && ![string match TAPCELL* $master]} {
    stop "[dict get $masters $master] instances of $master have no timing model"
  }
}

# parasitics of every level; options go to each read
proc read_parasitics {args} {
  if {$::level eq "qr_tile"} {
    read_spef {*}$args $::tile_spef
    return
  }
  read_spef {*}$args $::top_spef
  foreach tile $::tiles {
    read_spef {*}$args -path $tile $::tile_spef
  }
}

# the constraints pick their reference registers with the coupling counted once, as at sign-off
read_parasitics
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
if {[llength [get_clocks -quiet clk]] != 1} {
  stop "the constraints define no clock clk"
}
if {![sta::crpr_enabled]} {
  stop "clock reconvergence pessimism removal is off"
}

# every net that drives a load must have parasitics, tie cells and open pins aside
set listing ""
with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
set summary [lsearch -all -inline [split $listing \n] Found*]
if {[llength $summary] != 2} {
  stop "the parasitic annotation report has no summary"
}
if {[scan [lindex $summary 0] "Found %d" unannotated] != 1 || [scan [lindex $summary 1] "Found %d" partial] != 1} {
  stop "cannot read the parasitic annotation summary"
}
set missing 0
set missing_example ""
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
  if {![llength $net] || $net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    continue
  }
  incr missing
  set missing_example $name
}
if {$missing > $unannotated_limit} {
  fail "$missing loaded nets without parasitics, more than $unannotated_limit, such as the one driven by $missing_example"
}

# every endpoint must be timed
set listing ""
with_output_to_variable listing {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp -nocase {unconstrained|endpoint|^warning} $name]} {
    continue
  }
  lappend unconstrained $name
}
if {[regexp -nocase {unconstrained} $listing] || [llength $unconstrained]} {
  fail "unconstrained endpoints: [llength $unconstrained], such as [lindex $unconstrained 0]"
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

# broadcast and stall paths: from the ports of a tile, or through the tiles' pins at the top
if {$level eq "qr_tile"} {
  set broadcast [get_ports bc_*]
  set stall [get_ports stall_in]
} else {
  set broadcast [get_pins u_tile_*/bc_*]
  set stall [get_pins u_tile_*/stall_in]
}

# worst path ends of the run, with what re-times each path alone: its startpoint and the pins behind it
proc worst_ends {} {
  set ends [find_timing_paths -path_delay $::side -group_path_count $::path_count -endpoint_path_count 1 -sort_by_slack]
  lrange $ends 0 [expr {$::path_count - 1}]
}

proc path_record {end} {
  set pins {}
  set arrivals {}
  foreach point [get_property $end points] {
    lappend pins [get_property $point pin]
    lappend arrivals [get_property $point arrival]
  }
  dict create end $end start [get_property $end startpoint] pins $pins arrivals $arrivals \
    arrival [get_property $end arrival] required [get_property $end required] slack [get_property $end slack]
}

# the stage whose delay the bound moves most: a driver's arc and the net after it, named by its output
proc largest_stage {record again} {
  set pins [dict get $record pins]
  set bound [dict get $record arrivals]
  set once [lmap point [get_property $again points] {get_property $point arrival}]
  set stages {}
  set stage [lindex $pins 0]
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    if {[get_property $pin direction] eq "output"} {
      set stage $pin
    }
    set change [expr {([lindex $bound $index] - [lindex $bound $index-1]) - ([lindex $once $index] - [lindex $once $index-1])}]
    dict set stages $stage [expr {[dict exists $stages $stage] ? [dict get $stages $stage] + $change : $change}]
  }
  set largest ""
  dict for {stage change} $stages {
    if {$largest eq "" || abs($change) > abs([dict get $stages $largest])} {
      set largest $stage
    }
  }
  set cell [get_cells -quiet -of_objects $largest]
  set kind [expr {[llength $cell] ? [get_property $cell ref_name] : "port"}]
  format "%+.1f %s (%s)" [dict get $stages $largest] [get_full_name $largest] $kind
}

# the worst path of each set: all, port paths, paths between registers, broadcast and stall
set sets [list all {} inputs [list -from [all_inputs]] outputs [list -to [all_outputs]] \
  registers [list -from [all_registers] -to [all_registers]] broadcast [list -through $broadcast] stall [list -through $stall]]
# path ends lapse when the parasitics are read again, so only their figures are kept
proc worst_by_set {} {
  set found {}
  foreach {name filter} $::sets {
    set end [worst_of [find_timing_paths {*}$filter -path_delay $::side -group_path_count 1]]
    if {$end eq ""} {
      dict set found $name [list "" none ""]
    } else {
      dict set found $name [list [get_property $end slack] [slack_text $end] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $found
}

# with the coupling counted once
set once [worst_by_set]

# under the bound: late paths see each coupling capacitance twice, early paths none
read_parasitics -max -coupling_reduction_factor 2
read_parasitics -min -coupling_reduction_factor 0
set bound [worst_by_set]

set records {}
set bound_broadcast [worst_of [find_timing_paths -through $broadcast -path_delay $side -group_path_count 1]]
set bound_stall [worst_of [find_timing_paths -through $stall -path_delay $side -group_path_count 1]]
foreach end [concat [worst_ends] [list $bound_broadcast $bound_stall]] {
  if {$end ne ""} {
    lappend records [path_record $end]
  }
}

report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -fields {cap slew net} -digits 1 > $out_dir/$check.rpt
report_checks -through $broadcast -path_delay $side -fields {cap slew net} -digits 1 > $out_dir/broadcast.rpt
report_checks -through $stall -path_delay $side -fields {cap slew net} -digits 1 > $out_dir/stall.rpt

foreach {what name} [list $check all "broadcast $check" broadcast "stall $check" stall] {
  lassign [dict get $bound $name] slack text endpoint
  if {$slack eq ""} {
    fail "$what: no path"
  } elseif {$slack < 0} {
    fail "$what: slack $text ps at $endpoint"
  }
}

# each path again with the coupling counted once, for the delay that the bound adds
read_parasitics
proc once_again {record} {
  set through {}
  foreach pin [lrange [dict get $record pins] 1 end-1] {
    lappend through -through $pin
  }
  set ends [find_timing_paths -from [dict get $record start] {*}$through \
    -to [lindex [dict get $record pins] end] -path_delay $::side -group_path_count 1 -endpoint_path_count 1]
  set again [worst_of $ends]
  if {$again eq "" || [lmap point [get_property $again points] {get_property $point pin}] ne [dict get $record pins]} {
    return ""
  }
  return $again
}

# report
set report [open $out_dir/coupling.rpt w]
proc line {text} {
  puts $::report $text
  puts $text
}

line "timing with coupling: $level in $mode at $corner, $check"
switch $level {
  qr_tile {
    line "netlist $tile_netlist"
    line "parasitics $tile_spef"
  }
  pre_top {
    line "netlist $top_netlist, tiles by $tile_view"
    line "parasitics $top_spef"
  }
  flat {
    line "netlists $top_netlist and $tile_netlist, as $tiles"
    line "parasitics $top_spef and $tile_spef, read once for each tile"
  }
}
line "constraints $sdc"
line "instances [llength [get_cells -hierarchical -filter !is_hierarchical *]]"
line "parasitics missing at $unannotated drivers and in part at $partial, of which $missing drive a load (limit $unannotated_limit)"
line "coupling capacitance: late paths twice, early paths none, common clock path credited back"
line "left out: timing windows (every neighbour switches at the worst moment), glitches on quiet nets"
line ""

line [format "%-10s %12s %12s  %s" paths "$check once" bound "endpoint under the bound"]
foreach {name filter} $sets {
  line [format "%-10s %12s %12s  %s" $name [lindex [dict get $once $name] 1] {*}[lrange [dict get $bound $name] 1 2]]
}
line ""

line [format "%8s %8s %8s %8s %8s  %s" bound once arrival data required "endpoint (startpoint); stage moved most"]
foreach record $records {
  set again [once_again $record]
  if {$again eq ""} {
    fail "the path to [get_full_name [lindex [dict get $record pins] end]] is lost with the coupling counted once"
    continue
  }
  set arrival [expr {[dict get $record arrival] - [get_property $again arrival]}]
  set launch [expr {[lindex [dict get $record arrivals] 0] - [get_property [lindex [get_property $again points] 0] arrival]}]
  line [format "%+8.1f %+8.1f %+8.1f %+8.1f %+8.1f  %s (%s); %s" [dict get $record slack] [get_property $again slack] \
    $arrival [expr {$arrival - $launch}] [expr {[dict get $record required] - [get_property $again required]}] \
    [get_full_name [lindex [dict get $record pins] end]] [get_full_name [dict get $record start]] [largest_stage $record $again]]
}
line "arrival, its part from the startpoint on, and required time: under the bound less with the coupling counted once, in ps"
line ""

line "run time [format %.0f [sta::elapsed_run_time]] s, memory [format %.0f [expr {[sta::memory_usage] / 1048576.0}]] MB"
foreach failure $failures {
  line "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
proc figure {found name} {
  lindex [dict get $found $name] 1
}
line "COUPLING TIMING $verdict $run: $check [figure $bound all] ps, broadcast [figure $bound broadcast] ps,\
 stall [figure $bound stall] ps (once [figure $once all], [figure $once broadcast], [figure $once stall])"
close $report

exit [expr {[llength $failures] ? 1 : 0}]
