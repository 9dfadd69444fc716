# Sampler top: drivers, loads, port budgets and clock crossings of both modes

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk cfg_clk}]
set_load 0.010 [get_ports {adc_trim[*]}]
set_load 0.020 [get_ports {cs_data[*] cs_valid}]
set_load 0.010 [get_ports {cfg_ack cfg_rdata[*]}]
set_load 0.010 [get_ports {scan_out[*]}]

set compute [at_mean_arrival clk]
set configuration [at_mean_arrival cfg_clk]

# ADC samples in and converter trims out, on clk
set adc_in [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$compute -max 3.0 $adc_in
set_input_delay {*}$compute -min 0.0 $adc_in
set_output_delay {*}$compute -max 3.4 [get_ports {adc_trim[*]}]
set_output_delay {*}$compute -min 0.0 [get_ports {adc_trim[*]}]

# Corrected samples to the conditioner, on clk
set conditioner [get_ports {cs_data[*] cs_valid}]
set_output_delay {*}$compute -max 3.75 $conditioner
set_output_delay {*}$compute -min 0.0 $conditioner

# Register port, on cfg_clk
set port_in [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set port_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$configuration -max 10.0 $port_in
set_input_delay {*}$configuration -min 0.0 $port_in
set_output_delay {*}$configuration -max 10.0 $port_out
set_output_delay {*}$configuration -min 0.0 $port_out

# Scan chains
# Chains 0 to 6 run on clk and chain 7 on cfg_clk. The tester gets 40% of
# the period on each side.
set compute_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$compute -max [expr {0.4 * $clk_period}] $compute_scan_in
set_input_delay {*}$compute -min 0.0 $compute_scan_in
set_output_delay {*}$compute -max [expr {0.4 * $clk_period}] $compute_scan_out
set_output_delay {*}$compute -min 0.0 $compute_scan_out
set_input_delay {*}$configuration -max [expr {0.4 * $cfg_clk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$configuration -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$configuration -max [expr {0.4 * $cfg_clk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$configuration -min 0.0 [get_ports {scan_out[7]}]

# Crossings between clk and cfg_clk
# Each crossing is bounded to one compute period, clock latency aside, and
# has no hold check, as the receiving side samples it asynchronously. One
# period keeps the first synchronizer stage a full cycle to settle, and lets
# held data arrive well before the request or acknowledge that qualifies it
# has passed its two synchronizer stages.
set crossing_bound 7.518

# Request level into the compute domain's synchronizer
set request_level [get_cells {u_register_port.request_level_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $request_level -to [get_clocks clk]
set_false_path -hold -from $request_level -to [get_clocks clk]

# Held write, address and write data, taken by the compute domain only once
# the synchronized request has risen, and held until the acknowledge
set held_request [get_cells {u_register_port.held_write_reg u_register_port.held_address[*]_reg u_register_port.held_write_data[*]_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# Acknowledge level into the configuration domain's synchronizer
set acknowledge_level [get_cells {u_register_port.acknowledge_level_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $acknowledge_level -to [get_clocks cfg_clk]
set_false_path -hold -from $acknowledge_level -to [get_clocks cfg_clk]

# Read data, taken by the configuration domain only once the synchronized
# acknowledge has risen, and held until the request falls
set held_response [get_cells {u_register_port.held_response[*]_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_response -to [get_clocks cfg_clk]
set_false_path -hold -from $held_response -to [get_clocks cfg_clk]

# Each domain's synchronized reset, into the other domain's synchronizer
set compute_reset_sync [get_pins {u_register_port.u_compute_reset_sync.chain[0]_reg/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $compute_reset_sync
set_false_path -hold -from [get_clocks clk] -to $compute_reset_sync
set configuration_reset_sync [get_pins {u_register_port.u_configuration_reset_sync.chain[0]_reg/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to $configuration_reset_sync
set_false_path -hold -from [get_clocks cfg_clk] -to $configuration_reset_sync

# Asynchronous resets
# rst_n and cfg_rst_n are asserted at any time and reach only their reset
# synchronizers, whose release is timed inside each domain.
set resets [get_ports {rst_n cfg_rst_n}]
set_max_delay $crossing_bound -from $resets
set_false_path -hold -from $resets

# Result read, a multicycle of two
# The register bank sets the tile result select as an access starts and
# takes the selected result into the response two edges later; no access
# starts while one is under way, so the select holds over both cycles. The
# assertion result_select_holds in the register bank checks this in every
# bench run. The path runs out to the farthest tile's readout multiplexer
# and back.
set result_select [get_cells {u_register_bank.result_select[*]_reg u_register_bank.result_tile[*]_reg u_register_bank.result_present_reg}]
set result_capture [get_cells {u_register_port.held_response[*]_reg u_register_bank.result_high[*]_reg}]
set_multicycle_path 2 -setup -from $result_select -to $result_capture
set_multicycle_path 1 -hold -from $result_select -to $result_capture

# Register read, a multicycle of two
# The register bank takes its read hits, lane select and word select as an
# access starts and answers a register read two edges later, and the
# register port loads zero as a write's response. No access starts while one
# is under way, so the hits hold over both cycles. The assertion
# register_hits_hold in the register bank checks this in every bench run.
# The read gathers counts, settings and loop values from across the die.
set register_hits [get_cells {u_register_bank.*_hit_reg u_register_bank.lane_hit[*]_reg u_register_port.access_address[0]_reg}]
set register_response [get_cells {u_register_port.held_response[*]_reg}]
set_multicycle_path 2 -setup -from $register_hits -to $register_response
set_multicycle_path 1 -hold -from $register_hits -to $register_response
