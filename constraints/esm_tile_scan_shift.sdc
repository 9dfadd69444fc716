# Correlator tile, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock, 25 MHz
set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Shifting holds scan enable high, and test_mode opens every clock gate so
# that each flip-flop sees the shift clock.
set_case_analysis 1 [get_ports {test_mode scan_enable}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_load 0.010 [all_outputs]

set outside [at_mean_arrival clk]

# Scan chains
# The top strings the tile's chains between its own registers and the other
# tiles, so each side takes 40% of the shift cycle.
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports, with the shares of the functional mode
set window_in [get_ports {win_in[*] win_in_valid win_in_first win_in_last}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $window_in
set_input_delay {*}$outside -min 0.0 $window_in

set window_out [get_ports {win_out[*] win_out_valid win_out_first win_out_last}]
set_output_delay {*}$outside -max [expr {0.75 * $period}] $window_out
set_output_delay {*}$outside -min 0.0 $window_out

set_input_delay {*}$outside -max [expr {0.35 * $period}] [get_ports {res_sel[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {res_sel[*]}]
set_output_delay {*}$outside -max [expr {0.35 * $period}] [get_ports {res_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_data[*]}]

set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

set_input_delay {*}$outside -max [expr {0.02 * $period}] [get_ports {tile_index[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {tile_index[*]}]
