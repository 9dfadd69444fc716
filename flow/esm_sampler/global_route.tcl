# Top global route: macro-edge diodes, routing, repair and antennas
source flow/load.tcl
source flow/tree.tcl
source flow/esm_sampler/views.tcl
source flow/esm_sampler/clock_tree.tcl
source flow/esm_sampler/diodes.tcl

read_db $build/4_cts.odb
read_tree_constraints
set_routing_layers -signal $::env(SIGNAL_LAYER_RANGE) -clock $::env(CLOCK_LAYER_RANGE)

# Diodes at the macro edges
macro_edge_diodes grt
global_connect
detailed_placement

# Routing resources
# Metal2 and Metal3 carry most of the pin access, so they keep more of their
# tracks in reserve.
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Nets that cross the tile row between the strips can go over a tile only on
# TopMetal1, and most go round through the west region, several times longer
# than placement assumed. The worst nets by slack take the short way first.
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) \
    -critical_nets_percentage $::env(CRITICAL_NETS_PERCENT) \
    -congestion_report_file $reports/global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_timing_summary global_route_before_repair

# Repair on global-route parasitics
# The kit's Liberty allows slews of several nanoseconds, so the long routed
# nets count as clean. Repair here holds data nets to a slew of the flow's
# own and repairs the setup misses that such nets cause, then hold. Cells
# that repair adds or moves are routed again incrementally.
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
repair_design
repair_timing -setup -setup_margin 0 -max_passes $::env(GLOBAL_ROUTE_SETUP_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
macro_edge_diodes grt_repair
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_repair_congestion.rpt

# Antennas
repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS)
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.txt

estimate_parasitics -global_routing
report_timing_summary global_route
report_top_clock global_route {slow fast}
report_utilization global_route

write_db $build/5_1_grt.odb
