# gatesyn script for either level; make passes the settings in the environment
set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
set libdir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(NUM_THREADS)

# libraries: slow corner, LVT first since the first file sets the units, macros last
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $libdir/asap7sc7p5t_[format $group $vt]
  }
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# plain rising flops with QN only, so that each has a scan twin (SDFH) of the same size;
# no x1p/xp cells, which crowd the pins; clock gates only where the RTL places them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# registers keep their names and polarity for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay, the always-enabled ones too, and so do the revision's tie cells,
# the unused one of each pair included
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}
set ties [get_cells -hierarchical -filter "ref_name =~ TIE*"]
if {[llength $ties]} {
  set_dont_touch $ties
}

synthesize -stages $out/stages
report_results
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/synth.v
