# Sampler top, scan shift mode

source /opt/signoff/sdc.tcl

# Both clocks at 25 MHz
set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]

set cfg_clk_period 40.0
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]

set_clock_uncertainty -setup 0.225 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk cfg_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Every clock gate passes its clock and every scan flip-flop takes its scan
# input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

source constraints/esm_sampler_interface.sdc
