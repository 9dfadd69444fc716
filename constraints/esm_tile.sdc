# Correlator tile, functional mode

source /opt/signoff/sdc.tcl

# Compute clock
set period 7.518
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Scan shift and the clock gates' test enable are timed in the scan shift
# mode, so functional timing holds both off.
set_case_analysis 0 [get_ports {test_mode scan_enable}]

# Drivers and loads
# The clock port is driven by the top's trunk buffer, every other input by an
# ordinary register or buffer.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_load 0.010 [all_outputs]

set outside [at_mean_arrival clk]

# Window from the west neighbour
# It leaves the neighbour's east register (or the top's corrected-sample
# register) and crosses a 10 um channel, so the outside takes 60% of the cycle.
set window_in [get_ports {win_in[*] win_in_valid win_in_first win_in_last}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $window_in
set_input_delay {*}$outside -min 0.0 $window_in

# Window to the east neighbour
# Straight from the east register. The outside keeps 75% of the cycle, which
# leaves this side the register's clock-to-output and a short wire.
set window_out [get_ports {win_out[*] win_out_valid win_out_first win_out_last}]
set_output_delay {*}$outside -max [expr {0.75 * $period}] $window_out
set_output_delay {*}$outside -min 0.0 $window_out

# Result readout
# The top drives res_sel from a register and captures res_data in a register,
# each with 35% of the cycle, so the tile's multiplexer has 30%.
set_input_delay {*}$outside -max [expr {0.35 * $period}] [get_ports {res_sel[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {res_sel[*]}]
set_output_delay {*}$outside -max [expr {0.35 * $period}] [get_ports {res_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_data[*]}]

# Reset
# The reset comes from the top's reset synchronizer through its reset tree.
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Position strap
# The top ties tile_index to each instance's number, so it never changes and
# the outside needs only a token 2% of the cycle.
set_input_delay {*}$outside -max [expr {0.02 * $period}] [get_ports {tile_index[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {tile_index[*]}]

# Scan chains, idle in this mode
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
