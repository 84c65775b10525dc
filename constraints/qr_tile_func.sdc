# times in ps, capacitance in fF

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode: scan shift is off, so scan_en is held low
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# row feed, broadcast, stall and tile number from the hub
set hub_inputs [get_ports {rf_* bc_* stall_in tile_id*}]
set_input_delay {*}$core -max 500 $hub_inputs
set_input_delay {*}$core -min 0 $hub_inputs

# core reset, spread over every register bank of the tile
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# tile output to the hub
set_output_delay {*}$core -max 500 [get_ports po_*]
set_output_delay {*}$core -min 0 [get_ports po_*]

# scan chains, straight to the top's scan ports
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
