# Sampler top, functional mode

source /opt/signoff/sdc.tcl

# Compute clock, 133 MHz
set clk_period 7.518
create_clock -name clk -period $clk_period [get_ports clk]

# Configuration clock, 50 MHz, asynchronous to clk
set cfg_clk_period 20.0
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]

set_clock_uncertainty -setup 0.225 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk cfg_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Scan shift and the clock gates' test enable are timed in the scan shift
# mode, so functional timing holds both off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

source constraints/esm_sampler_interface.sdc
