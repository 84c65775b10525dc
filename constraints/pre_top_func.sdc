# times in ps, capacitance in fF

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation; the SRAM has only a typical view, so it gets twice the margin
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# functional mode: scan shift is off, so scan_en is held low
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# weight-load stream from the beam-weight manager across the die
set_input_delay {*}$core -max 450 [get_ports {ld_valid ld_data*}]
set_input_delay {*}$core -min 0 [get_ports {ld_valid ld_data*}]
set_output_delay {*}$core -max 450 [get_ports ld_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ready]

# weight output stream to the adjacent beamforming datapath
set_input_delay {*}$core -max 400 [get_ports wo_ready]
set_input_delay {*}$core -min 0 [get_ports wo_ready]
set_output_delay {*}$core -max 400 [get_ports {wo_valid wo_data* wo_last}]
set_output_delay {*}$core -min 0 [get_ports {wo_valid wo_data* wo_last}]

# AHB-Lite register port and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -max 900 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 900 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]

# resets, synchronous to their clocks at the pins
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max 1000 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# scan chains: 0 to 231 on clk, 232 to 239 on hclk
set core_scan_in {}
set core_scan_out {}
set fabric_scan_in {}
set fabric_scan_out {}
for {set chain 0} {$chain < 240} {incr chain} {
  if {$chain < 232} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
  } else {
    lappend fabric_scan_in scan_in\[$chain\]
    lappend fabric_scan_out scan_out\[$chain\]
  }
}
set_input_delay {*}$core -max 300 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 300 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 300 [get_ports $fabric_scan_in]
set_input_delay {*}$fabric -min 0 [get_ports $fabric_scan_in]
set_output_delay {*}$fabric -max 300 [get_ports $fabric_scan_out]
set_output_delay {*}$fabric -min 0 [get_ports $fabric_scan_out]

# clock domain crossings: clk and hclk are asynchronous, and every crossing passes a two-flop
# synchronizer or a word that is held while its synchronized request is seen, so each path is bounded
# to one core period, which keeps the captured word ahead of the request, and has no hold check

# core status and acknowledge into the register port
set_max_delay 1000 -from [get_clocks clk] -to [get_clocks hclk] -ignore_clock_latency
# register port requests and held configuration into the core
set_max_delay 1000 -from [get_clocks hclk] -to [get_clocks clk] -ignore_clock_latency
# no hold relation between asynchronous clocks, core to fabric
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# no hold relation between asynchronous clocks, fabric to core
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
